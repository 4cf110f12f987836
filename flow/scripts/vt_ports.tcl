# ============================================================================
# vt_ports.tcl   Port slacks of the threshold-voltage stage, one corner a session
# ============================================================================

# The threshold-voltage stage's port step (vt_swap.tcl, VT_STEP=ports)
# times SS and FF in one session, and there the port budgets, which the
# SDC counts from the register nearest the mean clock arrival at every
# loaded corner, read up to 1 ps away from a session that holds one corner,
# as the port report and sign-off do: in run 019, iq_reject's hold read
# 39.5 ps at SS and 14.6 ps at FF with both corners loaded and 40.5 and
# 15.6 ps alone. This session reads the routed layout with the swaps listed
# so far at the corner that PORT_CORNER names (SS or FF), on the stage's
# parasitics, under the functional SDC, and writes each port's worst setup
# and hold slack to 5_3_vt_ports_CORNER.txt, which the port step takes as
# the measure of its targets. With PORT_REPORT set, the FF session also
# adds both corners' shortfalls against the targets to vt_swap.rpt, with
# the label that PORT_REPORT gives.

set build     $::env(BUILD)
set corner    $::env(PORT_CORNER)
set swap_list $build/5_3_vt_swaps.txt
set spef      $build/5_3_vt.spef
set out_file  $build/5_3_vt_ports_$corner.txt
source $build/flow_vars.tcl
source $::env(FLOW_SCRIPTS)/port_groups.tcl
set_thread_count $::env(NUM_CORES)
file delete $out_file

if {![string match *_func.sdc $::env(FLOW_SDC)]} {
  utl::error FLW 730 "The port groups' figures are functional-mode budgets, not [file tail $::env(FLOW_SDC)]."
}
set libraries [dict create SS $::env(WC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $libraries $corner]} {
  utl::error FLW 731 "PORT_CORNER is SS or FF, not $corner."
}

read_db $build/5_2_chains.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set rvt_lef [string map {_28_L_ _28_R_} $::env(SC_LEF)]
if {[$db findLib [file rootname [file tail $rvt_lef]]] eq "NULL"} {
  read_lef -library $rvt_lef
}
define_corners $corner
source $::env(PLATFORM_TCL)
foreach lib [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# The swaps listed so far, made in this session only
foreach file [list $swap_list $spef] {
  if {![file exists $file]} {
    utl::error FLW 732 "$file is missing."
  }
}
set list_file [open $swap_list]
foreach line [split [string trim [read $list_file]] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 733 "Swap list line not found in the routed database: $line"
  }
  $inst swapMaster $master
}
close $list_file

read_spef $spef
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
if {[regexp -line {^.*(?:not found|no match|no valid objects).*$} $sdc_log miss]} {
  utl::error FLW 734 "The SDC names an object that does not exist: $miss"
}

# Worst setup and hold slack of the paths from or to each port, "-" where
# there is none
set targets [port_targets]
set out [open $out_file w]
dict for {name port_targets} $targets {
  set port [get_ports $name]
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side $option $port -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  puts $out [list $name {*}$slacks]
}
close $out
utl::info FLW 735 "Port slacks at $corner of [dict size $targets] ports written to [file tail $out_file]."

# Shortfalls of both corners against the targets
if {[info exists ::env(PORT_REPORT)] && $corner eq "FF"} {
  set measured [dict create]
  foreach measured_corner {SS FF} {
    set in [open $build/5_3_vt_ports_$measured_corner.txt]
    foreach line [split [string trim [read $in]] \n] {
      dict lappend measured [lindex $line 0] {*}[lrange $line 1 2]
    }
    close $in
  }
  set short {}
  set worst 0.0
  dict for {name port_targets} $targets {
    set slacks [lmap slack [dict get $measured $name] {expr {$slack eq "-" ? "" : $slack}}]
    set deficit [port_deficit $slacks $port_targets]
    if {$deficit > 0.0} {
      set worst [expr {max($worst, $deficit)}]
      set gaps {}
      foreach slack $slacks target $port_targets check {{setup SS} {hold SS} {setup FF} {hold FF}} {
        if {$slack ne "" && $slack < $target} {
          lappend gaps [format "%s %.1f ps (target %.1f)" $check $slack $target]
        }
      }
      lappend short "  $name: [join $gaps {, }]"
    }
  }
  set report [open $build/reports/vt_swap.rpt a]
  puts $report "\nPort groups $::env(PORT_REPORT), one corner a session: [llength $short] ports under\
    their targets ($port_reference figure less $port_allowance ps), largest shortfall [format %.1f $worst] ps"
  if {[llength $short]} {
    puts $report [join $short \n]
  }
  close $report
}
