# ============================================================================
# check_floorplan.tcl   Floorplan, pin, layer and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization  53.0
set utilization_margin  0.5
set target_aspect       1.5
set channel_range       {13.5 14.5}
set back_gap_range      {1.5 2.5}
set min_halo            1.0
set stack_gap           2.16
set scan_chains         16
set fabric_chain        15
set top_signal_layer    7
set m7_pitch            0.064
set m7_offset           0.016

# West to east, with the orientation that turns each macro's pins to its
# channel.
set macro_row {
  {line_bank 0 MY} {line_bank 1 R0} {line_bank 2 MY} {line_bank 3 R0}
  {lag_bank 0 MY}  {lag_bank 1 R0}  {lag_bank 2 MY}  {lag_bank 3 R0}
}
set stacked {{power_bank 0 lag_bank 0 MY} {power_bank 1 lag_bank 1 R0}
             {power_bank 2 lag_bank 2 MY} {power_bank 3 lag_bank 3 R0}}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Starting utilization, from the floorplan before any cell is added
# ----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_db getDbuPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set core [$floorplan_block getCoreArea]
set start_utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {abs($start_utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.2f%% of the core (cells, taps and macros of the synthesized netlist)" $start_utilization]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_db $::env(PLACED)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
utl::info FLW 301 [format "Placed utilization %.2f%%" \
  [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]]

set aspect [expr {double([$die dx]) / [$die dy]}]
check die_aspect [expr {abs($aspect - $target_aspect) < 0.01}] \
  [format "%.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [regexp {(line_bank|lag_bank|power_bank)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    dict set banks "$kind $index" $inst
  }
}
check macro_count [expr {[dict size $banks] == 12}] "[dict size $banks] bank macros found"

if {[dict size $banks] == 12} {
  set bad {}
  set previous_right ""
  set channels {}
  set gaps {}
  foreach entry $macro_row {
    lassign $entry kind index orient
    set inst [dict get $banks "$kind $index"]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend bad "$kind\[$index\] is [$inst getOrient], not $orient"
    }
    if {[$box yMin] != [$core yMin]} {
      lappend bad "$kind\[$index\] is not on the core's south edge"
    }
    if {$previous_right ne ""} {
      set space [um [expr {[$box xMin] - $previous_right}]]
      if {$orient eq "R0"} {
        lappend channels [format %.3f $space]
      } else {
        lappend gaps [format %.3f $space]
      }
    } elseif {[$box xMin] != [$core xMin]} {
      lappend bad "$kind\[$index\] is not on the core's west edge"
    }
    set previous_right [$box xMax]
  }
  foreach entry $stacked {
    lassign $entry kind index base_kind base_index orient
    set inst [dict get $banks "$kind $index"]
    set box [$inst getBBox]
    set base [[dict get $banks "$base_kind $base_index"] getBBox]
    set flush [expr {$orient eq "MY" ? [$box xMax] == [$base xMax] : [$box xMin] == [$base xMin]}]
    set gap [expr {double([$box yMin] - [$base yMax]) / $dbu}]
    if {[$inst getOrient] ne $orient || abs($gap - $stack_gap) > 1e-6 || !$flush} {
      lappend bad "$kind\[$index\] does not stand $stack_gap um above $base_kind\[$base_index\] at its pin edge (gap $gap um)"
    }
  }
  check macro_orientation [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad "; "] : "pins of every pair face their channel"}]

  set channel_ok [expr {[llength $channels] == 4}]
  foreach width $channels {
    set channel_ok [expr {$channel_ok && $width >= [lindex $channel_range 0] && $width <= [lindex $channel_range 1]}]
  }
  check macro_channels $channel_ok "channels $channels um"
  set gap_ok [expr {[llength $gaps] == 3}]
  foreach width $gaps {
    set gap_ok [expr {$gap_ok && $width >= [lindex $back_gap_range 0] && $width <= [lindex $back_gap_range 1]}]
  }
  check macro_back_gaps $gap_ok "gaps $gaps um"

  set bad {}
  set grid [$tech getManufacturingGrid]
  set macros [dict values $banks]
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend bad "[$inst getName] off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend bad "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  check macro_legal [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "on grid, inside the core, fixed, no overlap"}]

  # Keep-outs: no standard cell within the halo of a macro
  set halo [expr {round($min_halo * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax]
          && [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  check macro_halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $min_halo um of a macro [lrange $intruders 0 4]"

  # Channel mouths: a soft blockage across the top of each channel
  set mouths 0
  foreach pair {{line_bank 0 line_bank 1} {line_bank 2 line_bank 3} {lag_bank 0 lag_bank 1} {lag_bank 2 lag_bank 3}} {
    set left [[dict get $banks [lrange $pair 0 1]] getBBox]
    set right [[dict get $banks [lrange $pair 2 3]] getBBox]
    set top [$left yMax]
    foreach macro $macros {
      if {[[$macro getBBox] xMax] == [$left xMax]} {
        set top [expr {max($top, [[$macro getBBox] yMax])}]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin]
          && [$box yMin] < $top && [$box yMax] > $top && [$blockage isSoft]} {
        incr mouths
        break
      }
    }
  }
  check channel_mouths [expr {$mouths == 4}] "$mouths of 4 channel mouths under a soft blockage"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of every port by its interface. Test pins stand at the east end of the
# north edge, east of every other north pin.
proc port_edge {name} {
  switch -regexp $name {
    {^iq_}                  { return west }
    {^px_}                  { return east }
    {^(scan_|test_mode$)}   { return north_east }
    {^(h|clk$|rst_n$)}      { return north }
  }
  return none
}

set bad {}
set along [dict create]
set side [dict create]
set north_other 0
set north_test inf
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    lappend bad "$name has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set direction [$layer getDirection]
  set edge [port_edge $name]
  dict set side $name [string map {north_east north} $edge]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    west {
      set ok [expr {[$box xMin] == [$die xMin] && $direction eq "HORIZONTAL"}]
      dict set along $name $y
    }
    east {
      set ok [expr {[$box xMax] == [$die xMax] && $direction eq "HORIZONTAL"}]
      dict set along $name $y
    }
    north - north_east {
      set ok [expr {[$box yMax] == [$die yMax] && $direction eq "VERTICAL"}]
      dict set along $name $x
      if {$edge eq "north"} {
        set north_other [expr {max($north_other, $x)}]
      } else {
        set north_test [expr {min($north_test, $x)}]
      }
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend bad "$name on [$layer getName] at ([um $x], [um $y]) is not on its $edge edge"
  }
  if {[$layer getRoutingLevel] > $top_signal_layer} {
    lappend bad "$name on [$layer getName]"
  }
}
if {$north_test <= $north_other} {
  lappend bad "test pins are not at the east end of the north edge"
}
check pin_sides [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[dict size $along] pins on their edges and layers"}]

# Bus bits run in order along the edge, with no other pin among them
set bad {}
foreach bus {iq_data px_data haddr htrans hsize hwdata hrdata scan_in scan_out} {
  set positions {}
  dict for {name position} $along {
    if {[regexp "^$bus\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend positions [list $index $position]
    }
  }
  set previous -inf
  foreach bit [lsort -integer -index 0 $positions] {
    if {[lindex $bit 1] <= $previous} {
      lappend bad "$bus\[[lindex $bit 0]\] out of order"
      break
    }
    set previous [lindex $bit 1]
  }
  set bus_side [dict get $side [lsearch -inline -regexp [dict keys $along] "^$bus\\\["]]
  set first [lindex [lsort -integer -index 0 $positions] 0 1]
  set last [lindex [lsort -integer -index 0 $positions] end 1]
  dict for {name position} $along {
    if {![regexp "^$bus\\\[" $name] && $position > $first && $position < $last
        && [dict get $side $name] eq $bus_side} {
      lappend bad "$name lies inside $bus"
      break
    }
  }
}
check pin_order [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join $bad "; "] : "bus bits in order and together"}]

# ----------------------------------------------------------------------------
# Routing layers and reserved M7 tracks
# ----------------------------------------------------------------------------

set bad {}
if {[$block getMaxRoutingLayer] > $top_signal_layer || [$block getMinRoutingLayer] < 1} {
  lappend bad "signal layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend bad "[$term getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
check routing_layers [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signals M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer], supply pins on M9"}]

# A reserved track is every third from the die's left edge. A shape must
# keep the minimum spacing from a wire of minimum width on it, so it may not
# come closer than 48 nm to the track's centre line.
set m7 [$tech findLayer M7]
set pitch  [expr {round($m7_pitch * $dbu)}]
set offset [expr {round($m7_offset * $dbu) + [$die xMin]}]
set reach  [expr {round(($m7_pitch / 2 + $m7_pitch / 4) * $dbu)}]
proc on_reserved {x_low x_high} {
  set first [expr {int(ceil(double($x_low - $::reach - $::offset) / (3 * $::pitch)))}]
  set track [expr {$::offset + 3 * $::pitch * $first}]
  expr {$track < $x_high + $::reach && $track > $x_low - $::reach}
}

# x spans of a routed wire's shapes on one layer: segments at the layer's
# width, via enclosures, and patches as a point of that width
proc wire_spans {wire layer} {
  set spans {}
  set half [expr {[$layer getWidth] / 2}]
  set decoder $::wire_decoder
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set x [lindex [$decoder getPoint] 0]
      if {$last ne "" && [$decoder getLayer] eq $layer} {
        lappend spans [list [expr {min($last, $x) - $half}] [expr {max($last, $x) + $half}]]
      }
      set last $x
    } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA] && $last ne ""} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend spans [list [expr {$last + [$box xMin]}] [expr {$last + [$box xMax]}]]
        }
      }
    } elseif {$op == $::odb::dbWireDecoder_RECT && $last ne "" && [$decoder getLayer] eq $layer} {
      lappend spans [list [expr {$last - $half}] [expr {$last + $half}]]
    }
  }
  return $spans
}
set wire_decoder [odb::dbWireDecoder]

set hits {}
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach span [wire_spans $wire $m7] {
      incr shapes
      if {[on_reserved {*}$span]} {
        lappend hits "[$net getName] wire at [um [lindex $span 0]]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set spans {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m7} {
            lappend spans [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
      foreach span $spans {
        incr shapes
        if {[on_reserved {*}$span]} {
          lappend hits "[$net getName] at [um [lindex $span 0]]"
        }
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        incr shapes
        if {[on_reserved [$box xMin] [$box xMax]]} {
          lappend hits "pin [$term getName]"
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    incr shapes
    if {[on_reserved [$box xMin] [$box xMax]]} {
      lappend hits "obstruction at [um [$box xMin]]"
    }
  }
}
check m7_reserved [expr {[llength $hits] == 0 && $shapes > 0}] \
  "[llength $hits] of $shapes M7 shapes on reserved tracks [lrange $hits 0 4]"

set grid [$block findTrackGrid $m7]
set bad 0
set tracks 0
if {$grid ne "NULL"} {
  foreach x [$grid getGridX] {
    incr tracks
    if {($x - $offset) % (3 * $pitch) == 0} {
      incr bad
    }
  }
}
check m7_tracks [expr {$tracks > 0 && $bad == 0}] "$bad of $tracks router M7 tracks on reserved positions"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A clock pin's source port, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $master
    }
  }
  return none
}

# The next scan input along a net, through a buffer if need be
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set bad {}
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next [next_scan_input $net]
    if {$next eq ""} {
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained $object]} {
      lappend bad "chain $chain loops at [$object getName]"
      break
    }
    dict set chained $object $chain
    set port [clock_port [[$object findITerm CLK] getNet]]
    if {$port ne $expected} {
      lappend bad "chain $chain holds [$object getName] on $port"
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend bad "chain $chain ends at '$end' after $length flops"
  }
  lappend lengths $length
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]
      && ![string match spare_* [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  lappend bad "[llength $loose] scan flops on no chain, [lrange $loose 0 2]"
}
check scan_chains [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$scan_chains chains, chain $fabric_chain on hclk, lengths $lengths"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
