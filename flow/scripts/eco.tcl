# ============================================================================
# eco.tcl   Timing ECO on the routed database, with extracted parasitics
# ============================================================================

# The route stage repairs on global-route estimates, and the routed wires
# then read a few ps different: run 003 missed hold by up to 3.6 ps on 14
# endpoints at the fast corner and broke Liberty's slew limit by up to 1% on
# one net. This stage extracts the routed wires, repairs slew and hold
# against them, and routes again only the nets that the edits touched. With
# nothing to mend, the routed database passes through unchanged.

source $::env(FLOW_SCRIPTS)/setup.tcl

set ::clock_tree_built 1
load_design $::env(BUILD)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set build   $::env(BUILD)
set reports $build/reports

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics, as at finish.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef -corner slow $::build/eco.spef
  read_spef -corner fast $::build/eco.spef
}

# Worst slack (ps) of one kind at one corner, over every path group
proc worst_slack {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 601 "No constrained $delay path in scene $scene."
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc slew_violations {} {
  sta::max_slew_violation_count
}

proc summary {label} {
  format "%-8s setup slow %7.1f ps, hold fast %6.1f ps, hold slow %6.1f ps, slew violations %d" $label \
    [worst_slack max slow] [worst_slack min fast] [worst_slack min slow] [slew_violations]
}

extract_routed
set before_line [summary before]
utl::info FLW 602 $before_line

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance's location and cell before the edits, to find what moved
# or was resized
proc instance_state {inst} {
  list [$inst getLocation] [[$inst getMaster] getName]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [instance_state $inst]
}

set needed [expr {[worst_slack min fast] < 0 || [worst_slack min slow] < 0 || [slew_violations] > 0}]
if {!$needed} {
  utl::info FLW 605 "Nothing to repair on the routed database."
}

# The global router keeps no state in the database, so the routed design is
# routed globally again, which gives every net its guides back. Incremental
# global routing then follows the edits.
set hold_margin 5
if {$needed} {
  global_route -allow_congestion
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $hold_margin -verbose
}

set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $placed [$inst getName]] ne [instance_state $inst]} {
    incr resized
  }
}

set touched_nets 0
if {[llength $added] > 0 || $resized > 0} {
  # Only new cells move: the others are locked while the new ones are
  # legalized, and set back to placed afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell loses its wires and is
  # routed again.
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [instance_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set touched_nets [dict size $nets]
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  tee -variable log [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 24 -verbose 1]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  set violations [expr {[llength $counts] ? [lindex $counts end] : 0}]
  if {![design_is_routed -verbose]} {
    utl::error FLW 603 "Some nets are not routed after the ECO."
  }
  extract_routed
} else {
  if {$needed} {
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  }
  set violations "not routed again"
}

set after_line [summary after]
utl::info FLW 604 $after_line
write_db $build/5_3_eco.odb

set report [open $reports/eco.rpt w]
puts $report "ECO on the routed database, extracted parasitics at both corners"
puts $report $before_line
puts $report $after_line
puts $report "Cells added: [llength $added], resized or moved by repair: $resized, nets routed again: $touched_nets, router violations: $violations"
foreach inst $added {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
close $report
file delete $build/eco.spef
