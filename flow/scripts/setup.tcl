# ============================================================================
# setup.tcl   Libraries, corners and constraints for every stage
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(BUILD)/flow_vars.tcl

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------

# The macros have a typical view only, so both corners read it and the SDC
# derates it.
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The first stage reads the netlist over the LEFs and sets the routing
# layers once it has tracks. Later ones read their predecessor's database,
# which holds the LEFs and tracks already.
proc load_design {file} {
  if {[file extension $file] eq ".odb"} {
    read_db $file
    read_constraints
    set_routing_rules
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $file
    link_design $::env(DESIGN)
    read_constraints
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the SDC names must exist, so a "not found" or "no match"
# warning while it is read stops the stage.
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
  set misses [regexp -all -inline -line {^.*(?:not found|no match|no valid objects).*$} $sdc_log]
  if {[llength $misses] > 0} {
    utl::error FLW 101 "SDC names objects that do not exist:\n[join $misses \n]"
  }

  # The platform gives M8 and M9 no resistance, which stops the drop
  # analysis. They take M7's 0.4 ohm a square at their 40 nm width.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-01
}

# Any finding of check_setup, an unconstrained endpoint above all, stops the
# stage.
proc require_clean_setup {} {
  tee -variable setup_log {check_setup -verbose}
  set findings [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $setup_log]
  if {[llength $findings] > 0} {
    utl::error FLW 102 "check_setup is not clean:\n[join $findings \n]"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
# power grid.
proc set_routing_rules {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total negative slack of each clock's paths at the slow corner,
# then the worst paths in full, and hold at the fast corner.
proc report_stage {stage} {
  set file $::env(BUILD)/reports/$stage.rpt
  set out [open $file w]
  puts $out [format "%-12s %10s %10s %10s" group wns_ps tns_ps failing]
  foreach group {clk hclk {path delay}} {
    # A path end lives only until the next search, so its slack is read at once.
    set worst [find_timing_paths -path_delay max -scenes slow -path_group [list $group] \
      -group_path_count 1]
    if {[llength $worst] == 0} continue
    set worst [get_property [lindex $worst 0] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -scenes slow -path_group [list $group] \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    set line [format "%-12s %10.1f %10.1f %10d" [string map {" " _} $group] $worst $total $failing]
    puts $out $line
    utl::info FLW 190 "$stage setup $line"
  }
  set hold [find_timing_paths -path_delay min -scenes fast -group_path_count 1]
  if {[llength $hold]} {
    set line [format "hold at the fast corner, worst %.1f ps" [get_property [lindex $hold 0] slack]]
    puts $out $line
    utl::info FLW 191 "$stage $line"
  }
  close $out

  report_design_area >> $file
  report_checks -scenes slow -path_delay max -group_path_count 3 \
    -fields {slew cap fanout} -format full_clock_expanded >> $file
  report_checks -scenes fast -path_delay min -group_path_count 3 >> $file
}

# ----------------------------------------------------------------------------
# Clock tree structure
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Clock gate above a leaf driver, or the clock port where no gate is met
proc clock_gate_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set inst [$driver getInst]
  }
  return ""
}

proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------

# Endpoints within the hold repair margin at each corner, grouped by the
# pin that they end on and by how launch and capture are clocked: from one
# leaf net, from two leaves under one clock gate (or both ungated), across
# gates, or from a port. The mean clock latencies of a group tell a short
# data path (equal latencies) from a tree that clocks the capture late.
proc hold_pin_kind {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return sram
  }
  switch [[$iterm getMTerm] getName] {
    SI      { return scan }
    D       { return data }
    ENA     { return gate }
    default { return other }
  }
}

proc hold_clocking {start end} {
  set launch [clock_net_of [[sta::sta_to_db_pin $start] getInst]]
  set capture [clock_net_of [[sta::sta_to_db_pin $end] getInst]]
  if {$launch eq "NULL" || $capture eq "NULL"} {
    return unknown
  }
  if {$launch eq $capture} {
    return leaf
  }
  expr {[gate_of_net $launch] eq [gate_of_net $capture] ? "gate" : "across"}
}

proc gate_of_net {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
  }
  clock_gate_of [$driver getInst]
}

proc report_hold_endpoints {stage margin} {
  set out [open $::env(BUILD)/reports/${stage}_hold.rpt w]
  puts $out "Hold endpoints within $margin ps, before hold repair"
  puts $out "Clock latency (ps) is the mean at launch and at capture."
  puts $out [format "%-6s %-6s %-8s %7s %9s %9s %9s" corner pin clocking count worst_ps launch capture]
  foreach scene {fast slow} {
    set groups [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set slack [get_property $path slack]
      set capture [expr {[$path target_clk_delay] * 1e12}]
      set launch [expr {$capture + [$path clk_skew] * 1e12}]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[sta::sta_to_db_pin $end] eq "NULL"} {
        set key "output port"
      } elseif {[sta::sta_to_db_pin $start] eq "NULL"} {
        set key "[hold_pin_kind $end] port"
      } else {
        set key "[hold_pin_kind $end] [hold_clocking $start $end]"
      }
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 inf 0.0 0.0]
      }
      lassign [dict get $groups $key] count worst launch_sum capture_sum
      dict set groups $key [list [incr count] [expr {min($worst, $slack)}] \
        [expr {$launch_sum + $launch}] [expr {$capture_sum + $capture}]]
    }
    foreach key [lsort [dict keys $groups]] {
      lassign [dict get $groups $key] count worst launch_sum capture_sum
      puts $out [format "%-6s %-6s %-8s %7d %9.1f %9.1f %9.1f" $scene {*}$key $count $worst \
        [expr {$launch_sum / $count}] [expr {$capture_sum / $count}]]
    }
  }
  close $out
}
