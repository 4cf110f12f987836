# ============================================================================
# port_groups.tcl   Release 1.2's port-group margins, the port step's targets
# ============================================================================

# Sourced by port_chains.tcl, vt_swap.tcl and vt_ports.tcl. Release 1.2's
# worst slack of each port group in func, in ps: setup and hold at SS,
# setup and hold at FF (Curlew-CFE integration notes of release 1.2,
# section 6.3, run 021). Each figure is the larger of the base's and the
# revision's, since the revision is made on this base by metal alone and
# inherits its margins. A new base may take at most 5 ps from any of them:
# every port of a group is held to port_allowance under its group's
# figure, measured one corner a session as the port report and sign-off
# time it, and the 0.5 ps left covers the revision's rerouting beside the
# port paths (0.4 to 0.5 ps on iq_data, iq_ready and scan_out in run 019).
set port_reference "release 1.2's"
set port_groups {
  {iq_data[*]}                          287.8   63.4  391.6  26.2
  {iq_valid iq_first iq_last iq_reject} 283.2   69.1  392.7  28.1
  {iq_ready}                            322.4  159.4  428.5  72.6
  {px_ready}                             30.3   54.5  228.9  20.2
  {px_valid}                            290.8  140.7  379.9  69.9
  {px_data[*]}                          317.4   83.7  398.0  35.3
  {haddr[*]}                           1070.0   33.7 1189.5  15.6
  {htrans[*]}                          1090.3   32.6 1198.5  13.9
  {hwdata[*]}                           932.2   36.1 1076.8  13.1
  {hsize[*]}                           1054.2   57.8 1179.8  27.1
  {hresetn hsel hwrite hready}          861.3   40.9 1073.6  18.5
  {hrdata[*]}                           976.6  122.7 1136.4  59.3
  {hreadyout hresp}                    1159.2  128.9 1240.9  62.4
  {scan_in[*]}                          408.3   29.3  520.2  21.5
  {scan_out[*]}                         281.4  159.5  442.8  79.6
}
set port_allowance 4.5
# The four checks of a port, in the order of the figures above
set port_checks {{max SS} {min SS} {max FF} {min FF}}

# Each port of the groups with its four targets, in group order
proc port_targets {} {
  set targets [dict create]
  foreach {patterns setup_ss hold_ss setup_ff hold_ff} $::port_groups {
    foreach port [get_ports -quiet $patterns] {
      dict set targets [get_full_name $port] [lmap figure [list $setup_ss $hold_ss $setup_ff $hold_ff] {
        expr {$figure - $::port_allowance}
      }]
    }
  }
  return $targets
}

# How far a port's four slacks fall short of their targets in all; a check
# without paths ("") counts nothing
proc port_deficit {slacks targets} {
  set deficit 0.0
  foreach slack $slacks target $targets {
    if {$slack ne "" && $slack < $target} {
      set deficit [expr {$deficit + $target - $slack}]
    }
  }
  return $deficit
}
