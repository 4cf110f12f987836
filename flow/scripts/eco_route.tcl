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

proc hold_other_nets {routed} {
  set keep [dict create]
  foreach net $routed {
    dict set keep [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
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
proc route_only {routed} {
  set held [hold_other_nets $routed]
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
  set marker_file [open $::env(BUILD)/reports/eco_drc.rpt]
  set freed {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $marker_file]] {
    if {![dict exists $names $name]} {
      dict set names $name 1
      lappend freed $name
    }
  }
  close $marker_file

  set routed {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 615 "No net $name in the revision."
    }
    lappend routed $net
  }
  set violations [route_only $routed]
  write_db $::env(BUILD)/5_2_route.odb
  set net_file [open $::env(BUILD)/eco_nets.txt w]
  puts $net_file [join [lsort [dict keys $names]] \n]
  close $net_file
  set report [open $::env(BUILD)/reports/eco.rpt a]
  puts $report "Pass $::env(ECO_PASS): [llength $freed] held nets freed around markers ([join $freed {, }]),\
    [llength $routed] nets routed, detailed routing violations: $violations"
  close $report
}
