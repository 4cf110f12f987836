# ============================================================================
# vt_swap.tcl   Threshold-voltage swaps on the routed layout
# ============================================================================

# The routed layout's last setup and hold misses are mended here, on its
# extracted parasitics, by swapping cells between threshold-voltage
# flavours: LVT to SLVT on setup paths, LVT or SLVT to RVT on hold paths.
# The kit's flavours of one cell share size, pins and blockages and differ
# only in their implant layers, so no wire moves and the stage needs no
# routing. Every stage reads the RVT Liberty, held back by dont_use, and
# its LEF is added to the database here.
#
# The Makefile runs it in three steps (VT_STEP), each a session:
#   swap   extracts the routed database, chooses the swaps and lists them,
#          without writing the database, since extraction rewrites the
#          router's patches in it;
#   apply  makes the listed swaps on the routed database as it was routed
#          and writes 5_3_vt.odb;
#   check  times the result again on the same parasitics under the SDC
#          that FLOW_SDC names, once for each mode, and reports.

source $::env(FLOW_SCRIPTS)/setup.tcl

set step       $::env(VT_STEP)
set build      $::env(BUILD)
set reports    $build/reports
set swap_list  $build/5_3_vt_swaps.txt
set spef       $build/5_3_vt.spef
if {$step ni {swap apply check}} {
  utl::error FLW 700 "VT_STEP is swap, apply or check, not $step."
}

set ::clock_tree_built 1
load_design [expr {$step eq "check" ? "$build/5_3_vt.odb" : "$build/5_2_route.odb"}]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

# Targets at the extracted layout. The specification's limits are +20 ps of
# setup at SS and +10 ps of hold in every corner; run 016's extraction here
# read its worst hold within 0.1 ps of sign-off's, and the targets keep 5 ps
# of setup and 2 ps of hold in hand for the difference.
set setup_target 25.0
set hold_target  12.0
# A swap may leave no pin of the swapped cell under these, so that mending
# one side never makes a new near miss on the other. The slew bound keeps
# the route stage's 10% margin under Liberty's 320 ps.
set setup_floor  40.0
set hold_floor   14.0
set slew_limit   288.0
# Bound on the work, far above run 016's few misses
set max_swaps    3000

# ----------------------------------------------------------------------------
# RVT and parasitics
# ----------------------------------------------------------------------------

set rvt_lef [string map {_28_L_ _28_R_} $::env(SC_LEF)]
if {$rvt_lef eq $::env(SC_LEF) || ![file exists $rvt_lef]} {
  utl::error FLW 701 "No RVT LEF beside $::env(SC_LEF)."
}
if {[$db findLib [file rootname [file tail $rvt_lef]]] eq "NULL"} {
  read_lef -library $rvt_lef
}

# The apply step needs no timing.
if {$step eq "apply"} {
  set list_file [open $swap_list]
  set applied 0
  foreach line [split [string trim [read $list_file]] \n] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 709 "Swap list line not found in the routed database: $line"
    }
    $inst swapMaster $master
    incr applied
  }
  close $list_file
  write_db $build/5_3_vt.odb
  utl::info FLW 710 "$applied swaps made on the routed database."
  exit 0
}
foreach flavour {L SL R} {
  if {[llength [get_lib_cells -quiet BUFx2_ASAP7_75t_$flavour]] == 0} {
    utl::error FLW 702 "No Liberty for the ${flavour} flavour; flow_vars.tcl lists every flavour."
  }
}

# The stage's own extraction, the same as the finish stage's, read for both
# corners. The check step reads it back, since swaps move no wire.
if {$step eq "swap"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
# The port budgets count from each clock's mean register arrival, so the
# SDC is read again over the extracted tree. Read before the parasitics,
# px_ready's setup read +25.1 ps here in a trial on run 016 and +20.9 ps
# at sign-off.
read_constraints

# ----------------------------------------------------------------------------
# Timing queries
# ----------------------------------------------------------------------------

# Worst slack over every path group
proc worst_slack {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 703 "No constrained $side path at the $scene corner."
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc count_under {side scene limit} {
  llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]
}

proc summary {label} {
  format "%-7s setup at the slow corner %7.1f ps (%d endpoints under %.0f), hold at the fast\
    corner %6.1f ps (%d under %.0f), at the slow corner %6.1f ps" $label \
    [worst_slack max slow] [count_under max slow $::setup_target] $::setup_target \
    [worst_slack min fast] [count_under min fast $::hold_target] $::hold_target \
    [worst_slack min slow]
}

# Flavour of a cell and its twin in another flavour, "" where the kit has none
proc flavour_of {inst} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
    return $flavour
  }
  return ""
}

# The kit's RVT views of the XOR, XNOR and half-adder cells differ between
# SS and FF in their arcs (STA-1111), so those cells are not swapped to RVT.
proc twin_of {inst flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> base]} {
    return NULL
  }
  if {$flavour eq "R" && [regexp {^(XOR|XNOR|HA)} $base]} {
    return NULL
  }
  set name ${base}_ASAP7_75t_$flavour
  if {[llength [get_lib_cells -quiet $name]] == 0} {
    return NULL
  }
  $::db findMaster $name
}

# The signal pins of a cell, as STA objects
proc signal_pins {sta_inst} {
  set pins {}
  foreach pin [get_pins -of_objects $sta_inst] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    lappend pins $pin
  }
  return $pins
}

proc pin_state {pins} {
  lmap pin $pins {
    list [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max] \
      [get_property $pin direction]
  }
}

# Cells of a path, launch first, with the delay of each through it. The
# capture register is left out; ports have no cell.
proc path_cells {path} {
  set cells {}
  set previous ""
  set end_inst [[get_property $path endpoint] instance]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set inst [$pin instance]
      if {$inst ne $end_inst && [get_property $pin direction] eq "output"} {
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        lappend cells [list $inst $delay]
      }
    }
    set previous $arrival
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swaps {}
set swap_pairs {}
proc log_swap {inst from to reason} {
  lappend ::swaps [format "  %-60s %-24s -> %-24s %s" [$inst getName] $from $to $reason]
  lappend ::swap_pairs [$inst getName] $to
}

# Swaps a cell to the twin and keeps it only if every signal pin of it
# stays above the floors: setup for a hold swap, hold for a setup swap, and
# slew for both. A pin already under a floor may not get worse.
proc try_swap {sta_inst flavour reason {accept ""}} {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {[$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [flavour_of $inst] in [list "" $flavour]} { return 0 }
  set twin [twin_of $inst $flavour]
  if {$twin eq "NULL"} { return 0 }
  set pins [signal_pins $sta_inst]
  set before [pin_state $pins]
  $inst swapMaster $twin
  foreach old $before new [pin_state $pins] {
    lassign $old max0 min0 slew0 direction
    lassign $new max1 min1 slew1
    set bad [expr {$flavour eq "R"
      ? ($max1 < $::setup_floor && $max1 < $max0)
      : ($min1 < $::hold_floor && $min1 < $min0)}]
    if {!$bad && $direction eq "output" && $slew1 > $::slew_limit && $slew1 > $slew0} {
      set bad 1
    }
    # A register's own checks at its data pins
    if {!$bad && $direction eq "input" && $flavour eq "R" && $min1 < $::hold_target && $min1 < $min0} {
      set bad 1
    }
    if {$bad} {
      $inst swapMaster $master
      return 0
    }
  }
  if {$accept ne "" && ![{*}$accept]} {
    $inst swapMaster $master
    return 0
  }
  log_swap $inst [$master getName] [$twin getName] $reason
  return 1
}

# Mends the worst endpoint under the target again and again. An endpoint
# whose path offers no swap that is kept is set aside and reported.
proc mend {side scene target flavour} {
  set set_aside [dict create]
  set slack_property [dict get {max slack_max min slack_min} $side]
  while {[llength $::swaps] < $::max_swaps} {
    set chosen ""
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $target] {
      set end [get_property $path endpoint]
      set end_name [get_full_name $end]
      if {[dict exists $set_aside $end_name]} continue
      set chosen $end
      set slack [get_property $path slack]
      set cells [path_cells $path]
      break
    }
    if {$chosen eq ""} break
    # Setup takes the slowest stages first. Hold starts at the capture
    # end, whose cells serve the fewest other paths, and takes the launch
    # register last.
    if {$side eq "max"} {
      set order [lmap cell [lsort -real -decreasing -index 1 $cells] {lindex $cell 0}]
    } else {
      set order [lreverse [lmap cell $cells {lindex $cell 0}]]
    }
    set kept 0
    foreach sta_inst $order {
      if {[try_swap $sta_inst $flavour [format "%s %s %.1f ps" $side $end_name $slack]]} {
        incr kept
        if {[get_property $chosen $slack_property] >= $target} break
      }
    }
    if {$kept == 0} {
      dict set set_aside $end_name [format "%.1f" [get_property $chosen $slack_property]]
    }
  }
  return $set_aside
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Release 1.1's worst slack of each port group in func, in ps: setup and
# hold at SS, setup and hold at FF (Curlew-CFE integration notes, section
# 6.3, run 013). Release 1.2 may take at most 5 ps from any of them, so
# every port of a group is held to 4.5 ps under its group's figure, which
# leaves 0.5 ps for the difference between this stage's timing and the
# port report's (0.4 ps on iq_data[26] in run 017). A port's setup and
# hold pull against each other: a swap is kept only if it lessens the
# port's shortfall and puts no other of its checks under its target.
set port_groups {
  {iq_data[*]}                   285.0   67.3  396.7  20.9
  {iq_valid iq_first iq_last}    286.2   72.8  397.9  25.5
  {iq_ready}                     327.3  157.7  422.2  75.8
  {px_ready}                      23.2   55.9  229.6  20.9
  {px_valid}                     287.5  144.9  373.9  74.0
  {px_data[*]}                   316.9   87.1  395.8  37.5
  {haddr[*]}                    1070.2   34.6 1190.6  11.5
  {htrans[*]}                   1092.7   33.0 1200.6  10.6
  {hwdata[*]}                    916.5   38.7 1071.2  15.1
  {hsize[*]}                    1055.2   58.8 1181.4  24.5
  {hresetn hsel hwrite hready}   857.2   41.7 1060.2  15.4
  {hrdata[*]}                    957.1  126.7 1131.4  63.2
  {hreadyout hresp}             1160.7  126.3 1240.5  62.7
  {scan_in[*]}                   395.8   33.2  517.1  23.8
  {scan_out[*]}                  285.0  134.0  446.7  64.8
}
set port_allowance 4.5
set port_checks {{max slow} {min slow} {max fast} {min fast}}

# Worst slack of each of the four checks on the paths from or to a port,
# "" where the port has no such path
proc port_slacks {port} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  lmap check $::port_checks {
    lassign $check side scene
    set paths [find_timing_paths -path_delay $side -scenes $scene $option $port -group_path_count 1]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}
  }
}

proc port_deficit {slacks targets} {
  set deficit 0.0
  foreach slack $slacks target $targets {
    if {$slack ne "" && $slack < $target} {
      set deficit [expr {$deficit + $target - $slack}]
    }
  }
  return $deficit
}

# A swap on a port's path is kept if it lessens the port's shortfall and
# takes none of its four checks under its target or further under it.
proc port_accept {port targets before} {
  set after [port_slacks $port]
  foreach old $before new $after target $targets {
    if {$old eq ""} continue
    if {$new < $target && $new < $old - 0.05} { return 0 }
  }
  expr {[port_deficit $after $targets] < [port_deficit $before $targets] - 0.05}
}

# Mends each port of a group until its four checks meet their targets or
# its paths offer no swap that is kept.
proc mend_ports {} {
  set set_aside [dict create]
  foreach {patterns setup_ss hold_ss setup_ff hold_ff} $::port_groups {
    set targets [lmap figure [list $setup_ss $hold_ss $setup_ff $hold_ff] {
      expr {$figure - $::port_allowance}
    }]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      while {[llength $::swaps] < $::max_swaps} {
        set slacks [port_slacks $port]
        if {[port_deficit $slacks $targets] <= 0.0} break
        # The check furthest under its target first
        set worst -1
        set worst_gap 0.0
        foreach slack $slacks target $targets index {0 1 2 3} {
          if {$slack ne "" && $target - $slack > $worst_gap} {
            set worst $index
            set worst_gap [expr {$target - $slack}]
          }
        }
        lassign [lindex $::port_checks $worst] side scene
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene $option $port \
          -group_path_count 1] 0]
        set cells [path_cells $path]
        set flavour [expr {$side eq "max" ? "SL" : "R"}]
        set reason [format "%s %s %s %.1f ps (port)" $side $scene $name [lindex $slacks $worst]]
        set kept 0
        foreach cell [lsort -real -decreasing -index 1 $cells] {
          set before [port_slacks $port]
          if {[try_swap [lindex $cell 0] $flavour $reason [list port_accept $port $targets $before]]} {
            incr kept
            break
          }
        }
        if {$kept == 0} {
          dict set set_aside $name [lmap slack [port_slacks $port] {
            expr {$slack eq "" ? "-" : [format %.1f $slack]}
          }]
          break
        }
      }
    }
  }
  return $set_aside
}

proc port_summary {} {
  set short 0
  set worst_gap 0.0
  foreach {patterns setup_ss hold_ss setup_ff hold_ff} $::port_groups {
    set targets [lmap figure [list $setup_ss $hold_ss $setup_ff $hold_ff] {
      expr {$figure - $::port_allowance}
    }]
    foreach port [get_ports $patterns] {
      set deficit [port_deficit [port_slacks $port] $targets]
      if {$deficit > 0.0} {
        incr short
        set worst_gap [expr {max($worst_gap, $deficit)}]
      }
    }
  }
  format "ports under their group's target: %d, largest shortfall %.1f ps" $short $worst_gap
}

set before_line [summary before]
utl::info FLW 704 $before_line

if {$step eq "check"} {
  set report [open $reports/vt_swap.rpt a]
  puts $report "\nThe written database under [file tail $::env(FLOW_SDC)]:"
  puts $report [string map {before {result }} $before_line]
  # The port groups' figures are functional-mode budgets.
  if {[string match *_func.sdc $::env(FLOW_SDC)]} {
    puts $report "Port groups: [port_summary]"
  }
  close $report
} else {
  set port_before [port_summary]
  set setup_aside [mend max slow $setup_target SL]
  set hold_aside  [mend min fast $hold_target R]
  set port_aside  [mend_ports]
  set port_after  [port_summary]
  # Hold swaps can take setup paths below their target only down to the
  # setup floor, so a second setup round finds nothing new unless a swap
  # did; it runs to show that.
  set setup_aside [dict merge $setup_aside [mend max slow $setup_target SL]]
  set after_line [summary after]
  utl::info FLW 705 $after_line

  set counts [dict create]
  foreach line $swaps {
    dict incr counts [lrange $line 1 3]
  }
  set report [open $reports/vt_swap.rpt w]
  puts $report "Threshold-voltage swaps on the routed layout, targets: setup $setup_target ps\
    at the slow corner, hold $hold_target ps at the fast corner"
  puts $report $before_line
  puts $report $after_line
  puts $report "Port groups, before: $port_before"
  puts $report "Port groups, after:  $port_after"
  puts $report "\nSwaps: [llength $swaps]"
  dict for {kind count} $counts {
    puts $report [format "  %-24s -> %-24s %5d" [lindex $kind 0] [lindex $kind 2] $count]
  }
  puts $report "\nEndpoints set aside (no swap kept): setup [dict size $setup_aside], hold [dict size $hold_aside]"
  dict for {name slack} [dict merge $setup_aside $hold_aside] {
    puts $report "  $name $slack ps"
  }
  puts $report "Ports set aside under their targets (setup and hold at SS, at FF): [dict size $port_aside]"
  dict for {name slacks} $port_aside {
    puts $report "  $name $slacks"
  }
  puts $report "\nCell, from, to, and the endpoint that asked for it:"
  puts $report [join $swaps \n]
  close $report

  if {[llength $swaps] >= $max_swaps} {
    utl::error FLW 706 "The stage reached its bound of $max_swaps swaps."
  }
  set list_file [open $swap_list w]
  foreach {name master} $swap_pairs {
    puts $list_file [list $name $master]
  }
  close $list_file
}

# Limits that the swaps must not break
tee -variable checks_log {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {VIOLATED} $checks_log]} {
  utl::error FLW 707 "Slew or capacitance violations after the swaps:\n$checks_log"
}
set worst_setup [worst_slack max slow]
set worst_hold  [expr {min([worst_slack min fast], [worst_slack min slow])}]
if {$worst_setup < $setup_target || $worst_hold < $hold_target} {
  utl::warn FLW 708 [format "Targets not met: setup %.1f ps, hold %.1f ps (%s)." \
    $worst_setup $worst_hold [file tail $::env(FLOW_SDC)]]
}
