# ============================================================================
# eco_route.tcl   Detailed routing and report of the revision
# ============================================================================

# Worst setup slack of clk at the slow corner, worst hold at both corners
proc slack_line {label} {
  set setup [find_timing_paths -path_delay max -scenes slow -path_group clk -group_path_count 1]
  set setup [get_property [lindex $setup 0] slack]
  set hold {}
  foreach scene {slow fast} {
    lappend hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene \
      -group_path_count 1] 0] slack]
  }
  format "%-8s setup of clk %7.1f ps at the slow corner, hold %6.1f ps slow, %6.1f ps fast" \
    $label $setup {*}$hold
}

# Nets of the pins that the router's pin access left without an access point
proc nets_without_access {log} {
  set block [ord::get_db_block]
  set names {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
    if {[regexp {net (\S+?)\.?$} $line -> name]} {
      lappend names $name
    } elseif {[regexp {[Pp]in (\S+)/(\S+)} $line -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend names [[[$inst findITerm $pin] getNet] getName]
      }
    }
  }
  lsort -unique $names
}

# ----------------------------------------------------------------------------
# Clock wiring through the revision's routing
# ----------------------------------------------------------------------------

# The revision changes no clock net, so its routing leaves every clock wire
# of the base as it is and keeps the changed nets off the tracks beside
# them. A clock stub that the router moves, or a changed net that runs
# beside a clock wire, moves the clock at the registers that it reaches,
# the port registers among them, whose margins the specification's
# section 12 holds to the release before.

# The nets of the clock network: those of signal type CLOCK or with a
# non-default rule, those on a clock pin (USE CLOCK, or a macro's clk),
# and the nets before them through cells of one input or a clock pin
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set queue {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set clock [expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}]
    if {!$clock} {
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" ||
            ([[$iterm getInst] isBlock] && [string equal -nocase [$mterm getName] clk])} {
          set clock 1
          break
        }
      }
    }
    if {$clock} {
      dict set nets [$net getName] $net
      lappend queue $net
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inputs {}
      set clock_inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
        if {[[$input getNet] getSigType] in {POWER GROUND}} continue
        lappend inputs $input
        if {[[$input getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_inputs $input
        }
      }
      if {[llength $clock_inputs] > 0} {
        set inputs $clock_inputs
      } elseif {[llength $inputs] != 1} {
        continue
      }
      foreach input $inputs {
        set before [$input getNet]
        if {![dict exists $nets [$before getName]]} {
          dict set nets [$before getName] $before
          lappend queue $before
        }
      }
    }
  }
  return [lmap net [dict values $nets] {
    if {[$net getWire] eq "NULL"} continue
    set net
  }]
}

# A wire as the list of its codes, in order
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint] [$decoder getProperty]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getProperty]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # A patch's four offsets follow its code in the wire's data
        set at [$decoder getJunctionId]
        if {([$wire getOpcode $at] & 0x1f) != 14} {
          utl::error FLW 634 "The patch of [[$wire getNet] getName] at code $at was not found."
        }
        lappend ops [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$at + $k}]}]]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      default {
        utl::error FLW 630 "Wire code $op of [[$wire getNet] getName] is not known."
      }
    }
  }
  rename $decoder ""
  return $ops
}

# The codes with every path of wire type $type
proc ops_of_type {ops type} {
  lmap op $ops {
    switch [lindex $op 0] {
      path - junction { lreplace $op 2 2 $type }
      short - vwire   { lreplace $op 3 3 $type }
      default         { set op }
    }
  }
}

# Writes a net's wire from codes, and checks that it reads back the same
proc encode_wire {net ops} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  foreach op $ops {
    if {[lindex $op 0] in {point point_ext} && [lindex $op end] != 0} {
      utl::error FLW 635 "A point of [$net getName] has a property, which the wire's copy does not keep."
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set rule {}
    if {[lindex $ops [expr {$i + 1}] 0] eq "rule"} {
      set rule [list [lindex $ops [expr {$i + 1}] 1]]
    }
    switch [lindex $op 0] {
      path      { lassign $op - layer type;     $encoder newPath $layer $type {*}$rule }
      junction  { lassign $op - id type;        $encoder newPath $id $type {*}$rule }
      short     { lassign $op - id layer type;  $encoder newPathShort $id $layer $type {*}$rule }
      vwire     { lassign $op - id layer type;  $encoder newPathVirtualWire $id $layer $type {*}$rule }
      point     { lassign $op - x y property;   $encoder addPoint $x $y }
      point_ext { lassign $op - x y ext property; $encoder addPoint $x $y $ext }
      via       { $encoder addVia [lindex $op 1] }
      tech_via  { $encoder addTechVia [lindex $op 1] }
      rect      { $encoder addRect {*}[lrange $op 1 end] }
      iterm     { $encoder addITerm [lindex $op 1] }
      bterm     { $encoder addBTerm [lindex $op 1] }
      rule      {}
    }
  }
  $encoder end
  rename $encoder ""
  if {[wire_ops $wire] ne $ops} {
    utl::error FLW 631 "The wire of [$net getName] did not read back as written."
  }
}

# The clock nets' wires as FIXED, so that the detailed router keeps them
# as they are; returns each net with its codes
proc hold_clock_wires {nets} {
  set held [dict create]
  foreach net $nets {
    set ops [wire_ops [$net getWire]]
    dict set held [$net getName] [list $net $ops]
    encode_wire $net [ops_of_type $ops FIXED]
  }
  return $held
}

# The clock nets' wires as ROUTED again, after a check that the router
# left each one as it was
proc release_clock_wires {held} {
  set moved {}
  dict for {name entry} $held {
    lassign $entry net ops
    if {[$net getWire] eq "NULL" || [wire_ops [$net getWire]] ne [ops_of_type $ops FIXED]} {
      lappend moved $name
      continue
    }
    encode_wire $net $ops
  }
  if {[llength $moved] > 0} {
    utl::error FLW 632 "The routing of the revision changed the wires of [llength $moved] clock\
      nets: [join [lrange $moved 0 9] {, }]"
  }
}

# The shapes of a wire from its codes: {layer xlo ylo xhi yhi kind} for
# each segment (with its half width at either end), via and patch
proc ops_shapes {ops} {
  set shapes {}
  set layer ""
  set last {}
  set points [dict create]
  set half 0
  foreach op $ops {
    switch [lindex $op 0] {
      path - short - vwire {
        set layer [lindex $op [expr {[lindex $op 0] eq "path" ? 1 : 2}]]
        set half [expr {[$layer getWidth] / 2}]
        set last {}
      }
      junction {
        set last {}
      }
      rule {
        set half [expr {max($half, [[lindex $op 1] getWidth] / 2)}]
      }
      point - point_ext {
        lassign $op - x y
        if {[llength $last] == 2} {
          lassign $last x0 y0
          lappend shapes [list $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}] segment]
        }
        set last [list $x $y]
      }
      via - tech_via {
        if {[llength $last] != 2} continue
        set via [lindex $op 1]
        lassign $last x y
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
        }
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
        set half [expr {[$layer getWidth] / 2}]
      }
      rect {
        if {[llength $last] != 2} continue
        lassign $last x y
        lassign $op - x1 y1 x2 y2
        lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch]
      }
    }
  }
  return $shapes
}

# 0 to n - 1
proc iota {n} {
  set list {}
  for {set i 0} {$i < $n} {incr i} {
    lappend list $i
  }
  return $list
}

# The grid squares, of side $::guard_grid, that a box touches
proc grid_keys {layer xlo ylo xhi yhi} {
  set keys {}
  set g $::guard_grid
  for {set gx [expr {$xlo / $g}]} {$gx <= $xhi / $g} {incr gx} {
    for {set gy [expr {$ylo / $g}]} {$gy <= $yhi / $g} {incr gy} {
      lappend keys "$layer,$gx,$gy"
    }
  }
  return $keys
}

# Keeps the three tracks on either side of each clock wire free where it runs
# in the preferred direction on the layers from M3 to M7 in the area of the
# change (the changed nets' route guides and 5 um round them): a routing
# obstruction is put on each free stretch of each of these tracks, at
# least four pitches long, away from every other shape by its layer's
# spacing across and two pitches along. Returns the obstructions, which are taken off
# after routing.
proc guard_clock_tracks {clock_nets changed_names} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::guard_grid [expr {2 * $dbu}]
  set ::guard_tracks 3
  set reach [expr {5 * $dbu}]

  # The area of the change, in squares of 5 um
  set area [dict create]
  set area_grid [expr {5 * $dbu}]
  foreach name $changed_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 633 "No changed net $name in the revision."
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set gx [expr {([$box xMin] - $reach) / $area_grid}]} {$gx <= ([$box xMax] + $reach) / $area_grid} {incr gx} {
        for {set gy [expr {([$box yMin] - $reach) / $area_grid}]} {$gy <= ([$box yMax] + $reach) / $area_grid} {incr gy} {
          dict set area "$gx,$gy" 1
        }
      }
    }
  }

  # The clock wires to keep clear
  set guarded {}
  foreach net $clock_nets {
    foreach shape [ops_shapes [wire_ops [$net getWire]]] {
      lassign $shape layer xlo ylo xhi yhi kind
      if {$kind ne "segment"} continue
      set level [$layer getRoutingLevel]
      if {$level < 3 || $level > 7} continue
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set length [expr {$horizontal ? $xhi - $xlo : $yhi - $ylo}]
      set width  [expr {$horizontal ? $yhi - $ylo : $xhi - $xlo}]
      if {$length <= $width || $length < $dbu} continue
      set inside 0
      for {set gx [expr {$xlo / $area_grid}]} {$gx <= $xhi / $area_grid && !$inside} {incr gx} {
        for {set gy [expr {$ylo / $area_grid}]} {$gy <= $yhi / $area_grid} {incr gy} {
          if {[dict exists $area "$gx,$gy"]} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        lappend guarded $shape
      }
    }
  }

  # The squares that the tracks beside them touch
  set wanted [dict create]
  set strips {}
  foreach shape $guarded {
    lassign $shape layer xlo ylo xhi yhi
    set pitch [$layer getPitch]
    set half [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set centre [expr {$horizontal ? ($ylo + $yhi) / 2 : ($xlo + $xhi) / 2}]
    foreach track [concat [lmap k [iota $::guard_tracks] {expr {-1 - $k}}] [lmap k [iota $::guard_tracks] {expr {1 + $k}}]] {
      set middle [expr {$centre + $track * $pitch}]
      set across [list [expr {$middle - $half}] [expr {$middle + $half}]]
      set along [expr {$horizontal ? [list $xlo $xhi] : [list $ylo $yhi]}]
      lappend strips [list $layer $horizontal $across $along [lrange $shape 1 4]]
      lassign $across alo ahi
      lassign $along llo lhi
      set box [expr {$horizontal ? [list $llo $alo $lhi $ahi] : [list $alo $llo $ahi $lhi]}]
      foreach key [grid_keys [$layer getName] {*}$box] {
        dict set wanted $key 1
      }
    }
  }

  # Every other shape in those squares
  set found [dict create]
  set add_shape {{layer xlo ylo xhi yhi} {
    upvar found found wanted wanted
    foreach key [grid_keys $layer $xlo $ylo $xhi $yhi] {
      if {[dict exists $wanted $key]} {
        dict lappend found $key [list $xlo $ylo $xhi $yhi]
      }
    }
  }}
  set names [lsort -unique [lmap key [dict keys $wanted] {lindex [split $key ,] 0}]]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$sbox getTechLayer]]
          }
          foreach layer $layers {
            if {$layer eq "NULL" || [$layer getName] ni $names} continue
            apply $add_shape [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          }
        }
      }
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    foreach shape [ops_shapes [wire_ops [$net getWire]]] {
      lassign $shape layer xlo ylo xhi yhi
      if {[$layer getName] ni $names} continue
      apply $add_shape [$layer getName] $xlo $ylo $xhi $yhi
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni $names} continue
        apply $add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ni $names} continue
    apply $add_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    foreach name $names {
      apply $add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # The free stretches of each strip
  set obstructions {}
  set length 0
  foreach strip $strips {
    lassign $strip layer horizontal across along own
    lassign $across alo ahi
    lassign $along llo lhi
    set pitch [$layer getPitch]
    set spacing [$layer getSpacing]
    set box [expr {$horizontal ? [list $llo $alo $lhi $ahi] : [list $alo $llo $ahi $lhi]}]
    set cuts {}
    foreach key [grid_keys [$layer getName] {*}$box] {
      if {![dict exists $found $key]} continue
      foreach other [dict get $found $key] {
        if {$other eq $own} continue
        lassign $other oxlo oylo oxhi oyhi
        set olo [expr {$horizontal ? $oylo : $oxlo}]
        set ohi [expr {$horizontal ? $oyhi : $oxhi}]
        if {$ohi <= $alo - $spacing || $olo >= $ahi + $spacing} continue
        set clo [expr {($horizontal ? $oxlo : $oylo) - 2 * $pitch}]
        set chi [expr {($horizontal ? $oxhi : $oyhi) + 2 * $pitch}]
        if {$chi <= $llo || $clo >= $lhi} continue
        lappend cuts [list $clo $chi]
      }
    }
    set free {}
    set start $llo
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut clo chi
      if {$clo > $start} {
        lappend free [list $start $clo]
      }
      set start [expr {max($start, $chi)}]
    }
    if {$start < $lhi} {
      lappend free [list $start $lhi]
    }
    foreach stretch $free {
      lassign $stretch flo fhi
      if {$fhi - $flo < 4 * $pitch} continue
      set rect [expr {$horizontal ? [list $flo $alo $fhi $ahi] : [list $alo $flo $ahi $fhi]}]
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
      set length [expr {$length + $fhi - $flo}]
    }
  }
  set ::guard_summary [format "%d clock wires in the area of the change, %d obstructions over %.1f um of track" \
    [llength $guarded] [llength $obstructions] [expr {double($length) / $dbu}]]
  return $obstructions
}

# The nets that the router is to route: those with pins and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Detailed routing of the whole database
# ----------------------------------------------------------------------------

# The router keeps every wire of the base that meets the rules and takes up
# the changed nets, whose wires are gone, and any net in conflict with them;
# the clock nets' wires are held as they are and the tracks beside them
# kept free in the area of the change (above).
# It can stop with DRT-1231 on a pin of a net that was not changed. The
# nets are then listed in eco_access_nets.txt, and a new session (ECO_PASS,
# from the Makefile) takes their wires off too and routes again, because a
# second detailed_route in one session stopped with DRT-0053.
proc route_eco {pass} {
  set reports $::env(BUILD)/reports
  file delete $::env(BUILD)/5_2_route.odb
  set held [hold_clock_wires [clock_network_nets]]
  set guards [guard_clock_tracks [lmap {name entry} $held {lindex $entry 0}] [unrouted_nets]]
  set failed [catch {tee -variable log [list detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 24 -verbose 1]} message]
  foreach obstruction $guards {
    odb::dbObstruction_destroy $obstruction
  }
  set report [open $reports/eco.rpt a]
  puts $report "Routing pass $pass: [dict size $held] clock nets held as they are; $::guard_summary"
  close $report
  if {$failed} {
    set access_nets [nets_without_access "$log\n$message"]
    if {[llength $access_nets] == 0} {
      error $message
    }
    set net_file [open $::env(BUILD)/eco_access_nets.txt a]
    puts $net_file [join $access_nets \n]
    close $net_file
    set report [open $reports/eco.rpt a]
    puts $report "Routing pass $pass: stopped with DRT-1231 on [llength $access_nets] nets\
      ([join $access_nets {, }])"
    close $report
    utl::warn FLW 617 "Pass $pass stopped with DRT-1231; [llength $access_nets] nets lose their wires\
      in the next pass."
    return
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    utl::error FLW 608 "The detailed router's violation count was not found in its log."
  }
  set violations [lindex $counts end]
  release_clock_wires $held
  if {![design_is_routed -verbose]} {
    utl::error FLW 609 "Some nets are not routed."
  }
  write_db $::env(BUILD)/5_2_route.odb

  # Report
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/eco.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(BUILD)/eco.spef
  }
  set report [open $reports/eco.rpt a]
  puts $report "Routing pass $pass: markers after each iteration [join [lmap {line count} $counts {set count}] {, }]"
  puts $report "Detailed routing violations: $violations"
  puts $report "[slack_line after] (extracted)"
  close $report
  if {$violations > 0} {
    utl::warn FLW 610 "ECO routing ends with $violations violations."
  }
}

# ----------------------------------------------------------------------------
# A further pass
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_PASS)]} {
  source $::env(FLOW_SCRIPTS)/setup.tcl
  set ::clock_tree_built 1
  load_design $::env(BUILD)/5_1_grt.odb
  set block [ord::get_db_block]

  set net_file [open $::env(BUILD)/eco_access_nets.txt]
  foreach name [lsort -unique [split [string trim [read $net_file]] \n]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 615 "No net $name in the revision."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $net_file
  route_eco $::env(ECO_PASS)
}
