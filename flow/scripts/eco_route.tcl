# ============================================================================
# eco_route.tcl   Routing of the revision's changed nets alone
# ============================================================================

# The router would take up every net again, so every net outside the given
# list is held as fixed special wiring while the listed ones are routed,
# and gets its own wiring back afterwards. Run as a script of its own, it
# routes again the nets of the last pass together with the held nets that
# its markers name: in the same session a second detailed_route stopped
# with DRT-0053, and the two-lane trial left one M2 short against a held
# net.

proc hold_other_nets {routed {kept_wires {}}} {
  set keep [dict create]
  foreach net $routed {
    dict set keep [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  foreach net $kept_wires {
    dict set keep [$net getName] 1
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    set kept [odb::dbWire_create $net 1]
    $kept append $wire
    set special [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    $wire append [$net getGlobalWire]
    odb::dbWire_destroy [$net getGlobalWire]
  }
}

# Routes the nets given with every other net held, and returns the
# router's last violation count. The router keeps the base's pin access:
# run with its own on this database, it stopped with a segmentation fault
# while writing access points back.
proc route_only {routed {kept_wires {}}} {
  set held [hold_other_nets $routed $kept_wires]
  set ::held_count [llength $held]
  global_route -verbose
  tee -variable log [list detailed_route -output_drc $::env(BUILD)/reports/eco_drc.rpt \
    -droute_end_iter 24 -verbose 1 -no_pin_access]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    utl::error FLW 608 "The detailed router's violation count was not found in its log."
  }
  release_nets $held
  if {![design_is_routed -verbose]} {
    utl::error FLW 609 "Some nets are not routed."
  }
  lindex $counts end
}

# Nets with a wire shape within a given distance (dbu) of a shape of the
# given nets, on the same layer. The held nets are special wiring to the
# router, and it does not apply the corner-spacing rule against them, so
# run 007's revision kept eight such markers that the router never
# reported. A last pass routes the changed nets' neighbours as ordinary
# nets, keeping their wires, so that the router checks the two against each
# other. On run 007's revision this left two of the eight markers, at the
# neighbours' own edge; a second ring of neighbours gave the router 48
# markers that it did not clear.
proc neighbours_of {nets distance} {
  set bin 2000
  set bins [dict create]
  set own [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    dict set own [$net getName] 1
    if {[$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set box [list [expr {[$shape xMin] - $distance}] [expr {[$shape yMin] - $distance}] \
          [expr {[$shape xMax] + $distance}] [expr {[$shape yMax] + $distance}]]
        for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
          for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
            dict lappend bins "$layer $x $y" $box
          }
        }
      }
    }
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $own [$net getName]]} continue
    $path_iterator begin [$net getWire]
    set near 0
    while {!$near && [$path_iterator getNextPath $path]} {
      while {!$near && [$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set key "[[$shape getTechLayer] getName] [expr {[$shape xMin] / $bin}] [expr {[$shape yMin] / $bin}]"
        if {![dict exists $bins $key]} continue
        foreach box [dict get $bins $key] {
          if {[$shape xMin] <= [lindex $box 2] && [$shape xMax] >= [lindex $box 0]
              && [$shape yMin] <= [lindex $box 3] && [$shape yMax] >= [lindex $box 1]} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# A further pass
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_PASS)]} {
  source $::env(FLOW_SCRIPTS)/setup.tcl
  set ::clock_tree_built 1
  load_design $::env(BUILD)/5_2_route.odb
  set block [ord::get_db_block]

  set names [dict create]
  set net_file [open $::env(BUILD)/eco_nets.txt]
  foreach name [split [string trim [read $net_file]] \n] {
    dict set names $name 1
  }
  close $net_file
  set routed {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 615 "No net $name in the revision."
    }
    lappend routed $net
  }

  set freed {}
  if {$::env(ECO_PASS) eq "neighbours"} {
    set neighbours [neighbours_of $routed 100]
    set freed [lmap net $neighbours {$net getName}]
    set violations [route_only {} [concat $routed $neighbours]]
  } else {
    set marker_file [open $::env(BUILD)/reports/eco_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $marker_file]] {
      if {![dict exists $names $name]} {
        dict set names $name 1
        lappend freed $name
        lappend routed [$block findNet $name]
      }
    }
    close $marker_file
    set violations [route_only $routed]
  }
  write_db $::env(BUILD)/5_2_route.odb
  set net_file [open $::env(BUILD)/eco_nets.txt w]
  puts $net_file [join [lsort [dict keys $names]] \n]
  close $net_file
  set report [open $::env(BUILD)/reports/eco.rpt a]
  if {$::env(ECO_PASS) eq "neighbours"} {
    puts $report "Neighbour pass: [llength $freed] nets within 0.1 um of a changed net checked and routed\
      with their wires kept, detailed routing violations: $violations"
  } else {
    puts $report "Pass $::env(ECO_PASS): [llength $freed] held nets freed around markers\
      ([join $freed {, }]), [llength $routed] nets routed, detailed routing violations: $violations"
  }
  close $report
}
