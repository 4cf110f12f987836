# ============================================================================
# port_groups.tcl   Release 1.2's port-group margins, the port step's targets
# ============================================================================

# Sourced by port_chains.tcl, vt_swap.tcl, vt_ports.tcl and the port-margin
# check. Release 1.2's worst slack of each port group in func, in ps, for
# its base and its revision: setup and hold at SS, setup and hold at FF
# (Curlew-CFE integration notes of release 1.2, section 6.3, run 021). A
# new base may take at most 5 ps from any of them, each revision from its
# own. The revision is made on the base by metal alone and inherits its
# margins, so the flow holds every port of a group to port_allowance under
# the larger of the two figures, measured one corner a session as the port
# report and sign-off time it; the 0.5 ps left covers the revision's
# rerouting beside the port paths (0.4 to 0.5 ps on iq_data, iq_ready and
# scan_out in run 019).
set port_reference "release 1.2's"
set port_groups {
  {iq_data[*]}                            287.5   63.4  391.1  26.2    287.8   62.6  391.6  25.8
  {iq_valid iq_first iq_last iq_reject}   283.2   69.1  392.7  28.1    272.9   68.6  384.4  27.9
  {iq_ready}                              322.4  158.9  428.5  72.3    321.8  159.4  428.1  72.6
  {px_ready}                               30.0   54.5  228.7  20.2     30.3   54.0  228.9  19.8
  {px_valid}                              290.8  140.4  379.9  69.7    290.5  140.7  379.7  69.9
  {px_data[*]}                            316.1   83.7  397.3  35.3    317.4   83.5  398.0  35.2
  {haddr[*]}                             1070.0   33.2 1189.5  15.6   1069.2   33.7 1189.4  15.6
  {htrans[*]}                            1090.3   32.0 1198.5  13.9   1089.4   32.6 1198.4  13.9
  {hwdata[*]}                             932.2   35.8 1076.8  13.0    931.6   36.1 1076.6  13.1
  {hsize[*]}                             1054.2   57.0 1179.8  27.1   1053.3   57.8 1179.7  27.1
  {hresetn hsel hwrite hready}            861.3   40.3 1073.6  18.5    860.1   40.9 1073.3  18.5
  {hrdata[*]}                             976.6  122.7 1136.4  59.3    950.4  122.4 1122.8  59.3
  {hreadyout hresp}                      1158.4  128.9 1240.8  62.4   1159.2  128.2 1240.9  62.4
  {scan_in[*]}                            408.3   29.3  520.2  21.4    408.0   28.7  520.1  21.5
  {scan_out[*]}                           281.4  159.1  442.8  79.4    281.0  159.5  442.5  79.6
}
set port_allowance 4.5
# Ports on whose paths the revision puts gates of its own, with the setup
# in ps that those gates take at SS and at FF. The revision's ID bit puts a
# spare OR2x2 in series on hrdata[8], after the read multiplexer. In run 026
# it took 32.3 ps at SS (the port's slack 977.5 ps in the base, 945.2 in the
# revision, timed one corner a session on the finished layouts); the two
# revisions' timing models of that run differ on the hclk-to-hrdata[8] arc
# by 30.7 ps at SS and 15.7 at FF, so 16.5 ps is taken at FF, scaled as at
# SS. The flow holds such a port's setup also to the revision's figure less
# port_allowance plus the gates' share, so that the revision keeps its own
# margin where the base keeps the larger.
set revision_gates {
  {hrdata[8]}  {32.3 16.5}
}
# The four checks of a port, in the order of the figures above
set port_checks {{max SS} {min SS} {max FF} {min FF}}

# The groups with one revision's figures (base or revision), or with the
# larger of the two (flow)
proc reference_groups {revision} {
  set groups {}
  foreach {patterns setup_ss hold_ss setup_ff hold_ff eco_setup_ss eco_hold_ss eco_setup_ff eco_hold_ff} \
      $::port_groups {
    set base [list $setup_ss $hold_ss $setup_ff $hold_ff]
    set eco  [list $eco_setup_ss $eco_hold_ss $eco_setup_ff $eco_hold_ff]
    switch $revision {
      base     { set figures $base }
      revision { set figures $eco }
      flow     { set figures [lmap a $base b $eco {expr {max($a, $b)}}] }
      default  { error "No revision $revision in the port groups' table." }
    }
    lappend groups $patterns {*}$figures
  }
  return $groups
}

# Each port of the groups with its four targets, in group order. A port of
# revision_gates has its setup targets raised to the revision's figures
# less port_allowance plus the gates' share where that is the larger.
proc port_targets {} {
  set targets [dict create]
  foreach {patterns setup_ss hold_ss setup_ff hold_ff} [reference_groups flow] \
      {- - - - - eco_setup_ss - eco_setup_ff -} $::port_groups {
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      set port_figures [list $setup_ss $hold_ss $setup_ff $hold_ff]
      if {[dict exists $::revision_gates $name]} {
        lassign [dict get $::revision_gates $name] gate_ss gate_ff
        lset port_figures 0 [expr {max($setup_ss, $eco_setup_ss + $gate_ss)}]
        lset port_figures 2 [expr {max($setup_ff, $eco_setup_ff + $gate_ff)}]
      }
      dict set targets $name [lmap figure $port_figures {
        expr {$figure - $::port_allowance}
      }]
    }
  }
  foreach name [dict keys $::revision_gates] {
    if {![dict exists $targets $name]} {
      error "Port $name of revision_gates is in no port group of the design."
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
