# ============================================================================
# port_groups.tcl   Release 1.1's port-group margins, the port step's targets
# ============================================================================

# Sourced by vt_swap.tcl and vt_ports.tcl. Release 1.1's worst slack of each
# port group in func, in ps: setup and hold at SS, setup and hold at FF
# (Curlew-CFE integration notes, section 6.3, run 013). Each figure is the
# larger of the base's and the revision's, since the revision is made on
# this base by metal alone and inherits its margins. Release 1.2 may take
# at most 5 ps from any of them: every port of a group is held to
# port_allowance under its group's figure, measured one corner a session
# as the port report and sign-off time it, and the 0.5 ps left covers the
# revision's rerouting beside the port paths (0.4 to 0.5 ps on iq_data,
# iq_ready and scan_out in run 019).
set port_groups {
  {iq_data[*]}                          287.1   68.1  397.0  20.9
  {iq_valid iq_first iq_last iq_reject} 286.2   73.7  397.9  25.5
  {iq_ready}                            327.3  157.7  422.2  76.8
  {px_ready}                             24.4   57.8  229.6  20.9
  {px_valid}                            287.5  144.9  375.2  74.0
  {px_data[*]}                          316.9   87.1  396.3  38.0
  {haddr[*]}                           1070.3   34.6 1190.6  11.5
  {htrans[*]}                          1092.7   33.0 1200.6  10.6
  {hwdata[*]}                           916.7   38.7 1071.2  15.1
  {hsize[*]}                           1055.4   58.8 1181.4  24.5
  {hresetn hsel hwrite hready}          857.3   42.2 1060.2  15.6
  {hrdata[*]}                           957.1  126.9 1131.4  63.2
  {hreadyout hresp}                    1160.7  126.4 1240.5  62.8
  {scan_in[*]}                          397.7   33.2  517.2  23.8
  {scan_out[*]}                         285.0  134.0  446.7  65.1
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
