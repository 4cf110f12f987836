# ============================================================================
# iq_chain_probe.tcl   What one hold buffer less on an input's chain would give
# ============================================================================

# A probe for the port margins of the iq_* inputs, which pass chains of
# hold buffers from the routing stage's repair. For each port that PORTS
# names, it reads the worst hold at SS and setup at FF from the port, takes
# the chain's buffer nearest the capture register out of the netlist (its
# loads join its input net), and then swaps the chain's other buffers to
# RVT one at a time, from the register back, until hold at SS is at least
# what it was. It prints each step and the change of both figures.
#
# It changes the database in this session only and writes nothing. Both
# corners are loaded in one session, which read port slacks up to 1 ps
# away from sessions of one corner on this layout (vt_ports.tcl), and the
# joined net keeps the parasitics of the buffer's input net, without the
# wire from the removed buffer to its loads, so the gain is an estimate of
# what a scripted change with a new route would give.
#
#   BUILD   build folder of the revision (6_final.odb and its SPEF files)
#   SDC     the functional SDC
#   PORTS   the input ports to probe

source $::env(BUILD)/flow_vars.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]

read_db $::env(BUILD)/6_final.odb
define_corners SS FF
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner FF $lib
}
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BUILD)/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_slack {port kind corner} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $kind \
              -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 760 "No $kind path from $port at $corner."
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# The buffers of the worst hold path at SS, from the capture register back
# (a path lists its pins from the end)
proc chain_of {port} {
  set path [[lindex [find_timing_paths -from [get_ports $port] -path_delay min \
                       -corner SS -group_path_count 1] 0] path]
  set cells {}
  foreach pin [$path pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {[string match BUFx2_* [[$inst getMaster] getName]]
        && [lsearch $cells [$inst getName]] < 0} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

proc figures {port} {
  return [format "hold SS %6.1f  setup FF %6.1f  hold FF %6.1f" \
    [port_slack $port min SS] [port_slack $port max FF] [port_slack $port min FF]]
}

foreach port $::env(PORTS) {
  set hold_ss  [port_slack $port min SS]
  set setup_ff [port_slack $port max FF]
  set cells [chain_of $port]
  if {[llength $cells] < 2} {
    utl::error FLW 761 "$port has [llength $cells] buffers on its worst hold path."
  }
  puts "$port: [llength $cells] BUFx2 on its worst hold path"
  puts [format "  %-34s %s" "as built" [figures $port]]

  # The buffer nearest the register leaves the netlist
  set inst  [$block findInst [lindex $cells 0]]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  foreach iterm [concat $loads [list $input $output]] {
    $iterm disconnect
  }
  foreach iterm $loads {
    $iterm connect $in_net
  }
  puts [format "  %-34s %s" "without [$inst getName] ([[$inst getMaster] getName])" [figures $port]]

  foreach name [lrange $cells 1 end] {
    if {[port_slack $port min SS] >= $hold_ss} break
    set cell [$block findInst $name]
    set master [[$cell getMaster] getName]
    if {[string match *_75t_R $master]} continue
    $cell swapMaster [$db findMaster [regsub {_75t_(SL|L)$} $master _75t_R]]
    puts [format "  %-34s %s" "$name to RVT" [figures $port]]
  }
  puts [format "  change: hold at SS %+.1f ps, setup at FF %+.1f ps" \
    [expr {[port_slack $port min SS] - $hold_ss}] [expr {[port_slack $port max FF] - $setup_ff}]]
}
