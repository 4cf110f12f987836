# ============================================================================
# cts.tcl   Clock trees, early SRAM clocks and timing repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

load_design $::env(BUILD)/3_place.odb
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
regexp {_([A-Z]+)$} $::env(TAP_CELL_NAME) -> vt

proc instance_count {} {
  llength [$::block getInsts]
}
set placed_count [instance_count]

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The macros' clock pins (25 fF each) would load the register tree, so they
# are left out of it and get their own buffers once the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    utl::error FLW 301 "[$inst getName]/clk is not on the clk port's net."
  }
  $pin disconnect
  lappend srams $inst
}
if {[llength $srams] != 12} {
  utl::error FLW 302 "Found [llength $srams] SRAM macros, expected 12."
}

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where
# the trunks are routed.
set_wire_rc -clock -layer M5

# The tree builder takes the clock gates' clock pins for macros and builds
# each gate's subtree on its own. Run 005 gathered the gates two at a time
# within 40 um, which the one-lane trial of run 006 found 25 ps later at the
# tail than the builder's own clustering (413 against 389 ps at the slow
# corner), so the builder clusters them itself. Left to its sink buffer's
# capacitance it put about eight registers on a leaf, and release 1.1's 730
# leaves and the levels above them drew most of the tree's 6.1 mW on the
# workload (run 014). Twenty registers within 50 um a leaf took the tree
# stage's clock network from 5.0 to 4.0 mW on release 1.1's placement
# (run 015). The builder's dummy loads (about 550) took 13 ps off the 99th
# percentile of the register arrivals, for 0.43 mW of release 1.1's power,
# and gate balancing below takes up the difference, so none is added. Extracted
# clock wires came out slower than the M5 estimate and broke the slew limit
# in run 003 with buffers 30 um apart, so they stand 25 um apart.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 25 \
  -repair_clock_nets \
  -dont_use_dummy_load
set tree_count [expr {[instance_count] - $placed_count}]

# ----------------------------------------------------------------------------
# Builder delay buffers
# ----------------------------------------------------------------------------

# The builder balances the register tree against the clock gates' tree
# with chains of delay buffers made of its root buffer, a BUFx16f with
# 2.3 fF of input, which switches at the full clock rate. Inside a chain,
# where one drives only the next, a BUFx2 gives about the same delay into
# the next one's 0.5 fF for about a sixth of the energy. The last of a
# chain drives the tree below and stays as it is.
set delay_buffer BUFx2_ASAP7_75t_$vt
set delay_swaps 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? [[$iterm getInst] getName] : [continue]}
  }]
  if {[llength $loads] == 1 && [string match *delaybuf_* [lindex $loads 0]]} {
    $inst swapMaster [[ord::get_db] findMaster $delay_buffer]
    incr delay_swaps
  }
}
utl::info FLW 319 "$delay_swaps builder delay buffers made $delay_buffer."

# ----------------------------------------------------------------------------
# Leaf drivers at their loads
# ----------------------------------------------------------------------------

# The global router gives a clock net the clock layers (M4 to M7) only if
# it drives no register; a leaf net takes the signal layers from M2 up.
# The builder left some leaf buffers of the small gated subtrees far from
# their registers (up to 60 um from their centre), and in run 010 one such
# net of the estimator's capture clock ran about 25 um on M2 and M3 and
# read 60.3 ps at TT, where the estimate had 31.7 ps and run 009's route
# of the same net 39.0 ps. A leaf buffer whose registers' centre lies more
# than 15 um away moves to that centre, so that the long wire is its input,
# which the clock layers carry. On run 010's placement this moved 50 leaf
# buffers, and the routed and extracted base read at most 40.2 ps at TT on
# a leaf net and 58.5 ps on the tree (an upper net of the line buffer's
# gated clock), against 60 ps.
set leaf_reach 15.0
set leaf_moves 0
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} {
    dict set register_clock_pins [$iterm getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![dict exists $register_clock_pins [$iterm getName]]} {
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$leaf || $count == 0} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set box [$inst getBBox]
  set from_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set from_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {(abs($x - $from_x) + abs($y - $from_y)) / $dbu <= $leaf_reach} continue
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
  incr leaf_moves
}
utl::info FLW 318 "$leaf_moves leaf buffers moved to their registers' centre."

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree is traced from each clock port through buffers, inverters and
# clock gates down to the register clock pins. Run 003's routed tree broke
# the slow corner's clock-path limit (75 ps) at a clock gate's clock pin
# (110 ps) and at a leaf buffer (84 ps), where one wire ran to far loads.
# The estimate here reads lower than the routed wire, so the loads of a
# net that read over 50 ps get a buffer of their own at their centre,
# ahead of gate balancing, which then counts its delay.
set slew_target   50.0
set slew_buffer   BUFx8_ASAP7_75t_$vt

proc clock_tree_pins {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set pins {}
  set visited [dict create]
  foreach port {clk hclk} {
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins [$iterm getName]]
        lappend pins $pin
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $sinks [get_full_name $pin]]} continue
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] end]
  set slews {}
  foreach edge {rise fall} {
    lappend slews [$vertex slew_scenes_string $edge [get_scenes $scene] max 0 3]
  }
  tcl::mathfunc::max {*}$slews
}

# Clock tree nets with the pins over the target, worst slew first
proc slow_clock_nets {target} {
  sta::worst_slack_cmd max
  set nets [dict create]
  foreach pin [clock_tree_pins] {
    set slew [pin_slew $pin slow]
    if {$slew > $target} {
      dict lappend nets [[sta::sta_to_db_pin $pin] getNet] [list $pin $slew]
    }
  }
  return $nets
}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $pins] / $::dbu}] [expr {$y / [llength $pins] / $::dbu}]
}

# A net over the target whose driver is a tree buffer is split between the
# buffer and copies of it on the same input, each taking the loads of one
# part of the net from west to east (or south to north, along its longer
# side), at most eight, so that no register gains a level. In the trials of
# run 006 a buffer added below such a net clocked the west edge's input
# registers 40 ps after the mean, and where it stood at the far pins it took
# the same slew on its own input and chained four to six deep. A net that a
# clock gate or the port drives still gets a buffer, halfway between the
# driver and its pins, which halves the wire on each side.
set slew_copies 0
proc split_clock_net {net driver} {
  set inst [$driver getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $loads {
    list [lindex [pins_centre [list [get_pins [$iterm getName]]]] $axis] $iterm
  }]]
  set parts [expr {max(2, int(ceil([llength $loads] / 8.0)))}]
  set size [expr {int(ceil([llength $loads] / double($parts)))}]
  set input [[$inst findITerm A] getNet]
  lassign [location_of $inst] driver_x driver_y
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    set group [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $entry 1}]
    lassign [pins_centre [lmap iterm $group {get_pins [$iterm getName]}]] x y
    incr ::slew_copies
    set copy [odb::dbInst_create $::block [$inst getMaster] clock_slew_copy_$::slew_copies]
    $copy setLocation [expr {round(($driver_x + $x) / 2 * $::dbu)}] [expr {round(($driver_y + $y) / 2 * $::dbu)}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $::block clock_slew_part_$::slew_copies]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

proc repair_clock_slew {target label} {
  foreach round {1 2} {
    set over [slow_clock_nets $target]
    lappend ::slew_report "$label round $round: [dict size $over] clock nets with pins over $target ps"
    if {[dict size $over] == 0} break
    dict for {net entries} $over {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        split_clock_net $net $driver
        continue
      }
      set pins [lmap entry $entries {lindex $entry 0}]
      set location [pins_centre $pins]
      if {$driver ne "NULL"} {
        lassign [location_of [$driver getInst]] driver_x driver_y
        lassign $location x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 10.0} {
          set location [list [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]]
        }
      }
      insert_buffer -buffer_cell $::slew_buffer -load_pins $pins -location $location \
        -buffer_name clock_slew_buffer -net_name clock_slew
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  lappend ::slew_report "$label: [dict size [slow_clock_nets $target]] clock nets left with pins over $target ps"
}

set before [instance_count]
set slew_report {}
repair_clock_slew $slew_target "tree"
set slew_count [expr {[instance_count] - $before}]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latest arrival (ps) of a rising clock edge at a pin in one scene. The
# arrivals are brought up to date first, because the tree changes between
# calls.
proc clock_arrival {pin scene} {
  sta::worst_slack_cmd max
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $scene \\S+ \\S+ \\^ \\(clock prop" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 306 "No propagated clock arrives at [get_full_name $pin] in scene $scene."
  }
  return $arrival
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Clock and arrival of the rising edge at a register's clock pin
proc sink_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > [lindex $found 1]} {
        set found [list $clock $time]
      }
    }
  }
  $paths finish
  return $found
}

# ----------------------------------------------------------------------------
# Gate balancing
# ----------------------------------------------------------------------------

# Buffers and their nets take different stems, because a SPEF reader takes
# NAME:NODE for a pin of instance NAME wherever one exists.

set sink_names [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} {
    dict set sink_names [$iterm getName] [get_full_name $pin]
  }
}

# Leaf driver name -> {clock mean_ps sink_pins}
proc clock_leaves {} {
  sta::worst_slack_cmd max
  set sinks [dict create]
  dict for {iterm_name name} $::sink_names {
    set pin [get_pins $name]
    set found [sink_arrival $pin]
    set source [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$found eq "" || $source eq "NULL"} continue
    dict lappend sinks [[$source getInst] getName] [list {*}$found $pin]
  }
  dict map {leaf entries} $sinks {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    list [lindex $entries 0 0] [expr {$sum / [llength $entries]}] [lmap entry $entries {lindex $entry 2}]
  }
}

proc clock_stats {} {
  sta::worst_slack_cmd max
  set times [dict create]
  dict for {iterm_name name} $::sink_names {
    set found [sink_arrival [get_pins $name]]
    if {$found ne ""} {
      dict lappend times [lindex $found 0] [lindex $found 1]
    }
  }
  dict map {clock values} $times {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]
  }
}

proc sink_spread {} {
  set times [dict create]
  dict for {leaf info} [clock_leaves] {
    lassign $info clock mean pins
    foreach pin $pins {
      dict lappend times $clock [lindex [sink_arrival $pin] 1]
    }
  }
  dict map {clock values} $times {
    format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
}


# The tree builder balances the levels below each clock gate, but its
# latency estimate left the gates' subtrees 56 ps apart in their mean
# arrival at the slow corner in the trial of run 006, the ungated registers
# in the middle. A gate whose registers arrive early on average gets delay
# buffers ahead of its clock pin, which moves its whole subtree at once.
# Each clock aims at the mean of its ungated registers. A subtree that
# arrives late is left as it is, because only the builder can shorten it.
set gate_buffer  BUFx2_ASAP7_75t_$vt
set gate_step    15.0
set gate_band    8.0

# Clock gate (or clock port, for ungated registers) -> {clock mean_ps count}
proc gate_groups {} {
  set groups [dict create]
  dict for {leaf info} [clock_leaves] {
    lassign $info clock mean pins
    set gate [clock_gate_of [$::block findInst $leaf]]
    set count [llength $pins]
    if {[dict exists $groups $gate]} {
      lassign [dict get $groups $gate] clock sum total
      dict set groups $gate [list $clock [expr {$sum + $mean * $count}] [expr {$total + $count}]]
    } else {
      dict set groups $gate [list $clock [expr {$mean * $count}] $count]
    }
  }
  dict map {gate entry} $groups {
    lassign $entry clock sum total
    list $clock [expr {$sum / $total}] $total
  }
}

proc gate_spread {groups} {
  set means [lmap entry [dict values $groups] {lindex $entry 1}]
  format "%.1f to %.1f ps over %d subtrees" [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means] [llength $means]
}

set spread_before [sink_spread]
set gates_before [gate_groups]
set before [instance_count]
foreach round {1 2} {
  set groups [gate_groups]
  foreach gate [dict keys $groups] {
    lassign [dict get $groups $gate] clock mean
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} continue
    set target [lindex [dict get $groups $clock] 1]
    set deficit [expr {$target - $gate_band - $mean}]
    set count [expr {$round == 1 ? int(floor($deficit / $gate_step)) : int(round($deficit / $gate_step))}]
    if {$count <= 0} continue
    set entry [get_pins [[$inst findITerm CLK] getName]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $gate_buffer -load_pins $entry -location [location_of $inst] \
        -buffer_name clock_gate_delay -net_name clock_gate_delayed
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
set balance_count [expr {[instance_count] - $before}]
set spread_after [sink_spread]
set gates_after [gate_groups]

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM is clocked ahead of the registers that drive its inputs, so
# that its 55 ps input hold needs no delay cells. Its buffer taps the
# ungated part of the register tree at the net whose arrival plus the
# delay of its own buffers comes closest to that lead. The first buffer
# stands at the tap's driver, which keeps the tap net's slew within the
# limit, and its repeaters carry the clock to the macro. Their delay depends
# on the distance, so the tap is chosen again with the delay measured until
# the lead holds.
# The lead is set 10 ps above the 70 ps wanted, because the routed SRAM
# clock came out about that much later than its estimate.
set sram_lead    80.0
set lead_margin  10.0
set sram_buffer  BUFx8_ASAP7_75t_$vt

# Run 003 drove each macro over one wire from its tap, up to 317 ps of slew
# at the slow corner (limit 75). The tap buffer now starts a chain of
# repeaters, one every 35 um at most, whose last stands near the macro pin.
# Release 1.1's chains had BUFx16f taps and BUFx12f repeaters every 25 um;
# these smaller ones kept the pins' slew within 65 ps at the slow corner on
# the tree stage's estimate (run 015).
set sram_segment  35.0
set sram_repeater BUFx6f_ASAP7_75t_$vt
set sram_driver   BUFx12f_ASAP7_75t_$vt

# The clk port's own net counts from the port, at time zero.
proc net_arrival {net scene} {
  set source [driver_of $net]
  if {$source eq "NULL"} {
    return 0.0
  }
  clock_arrival [get_pins [$source getName]] $scene
}

# Nets above the uppermost clock gate on the way from a register's clock
# pin to the clk port, lowest first, each with the number of tree levels
# between it and the register and whether it carries the port's polarity.
proc ungated_nets {clock_pin} {
  set chain {}
  set levels 0
  set inversions 0
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  while {$net ne "NULL"} {
    lappend chain [list $net $levels $inversions]
    set source [driver_of $net]
    if {$source eq "NULL"} break
    set cell [[[$source getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set chain {}
      set input [[$source getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set input [[$source getInst] findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set input [[$source getInst] findITerm A]
      incr inversions
    } else {
      utl::error FLW 303 "Clock path through [[$source getInst] getName] ($cell) is not a buffer, inverter or clock gate."
    }
    incr levels
    set net [$input getNet]
  }
  lmap entry $chain {
    lassign $entry net levels below
    list $net $levels [expr {($inversions - $below) % 2 == 0}]
  }
}

proc sram_drivers {sram} {
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::object_type $start] eq "Port"} continue
    set inst [[sta::sta_to_db_pin $start] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend drivers $start
    }
  }
  return $drivers
}

# Location (um) of a net's driver, where the SRAM buffer that taps the
# net is placed
proc tap_location {net} {
  set source [driver_of $net]
  if {$source eq "NULL"} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  } else {
    set box [[$source getInst] getBBox]
  }
  list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]
}

# Chain from a tap net to a macro's clock pin: the tap buffer at the tap's
# driver, then repeaters on the straight line to the pin, and beside the pin
# a driver strong enough for its 25 fF. Up to run 024 the driver stood as
# far as one segment from the pin, and there two SRAM clock pins read 70.0
# ps of slew at TT after routing, against 60. A chain built for an
# earlier tap is taken out first. insert_buffer puts each buffer in the
# macro's module, so its name carries that module's path; in release 1.1
# the chains of earlier taps were matched without it, stayed on the tree
# and switched with no load.
proc build_sram_chain {clock_pin tap} {
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set source [driver_of $net]
    if {$source eq "NULL"} break
    set inst [$source getInst]
    if {![string match *sram_clock_buffer* [$inst getName]]} break
    set input [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {$iterm ne $source} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    [$inst findITerm A] disconnect
    $source disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $tap
  estimate_parasitics -placement

  lassign [tap_location $tap] tx ty
  set box [$clock_pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set count [expr {max(1, int(ceil((abs($px - $tx) + abs($py - $ty)) / $::sram_segment)))}]
  set pin [get_pins [$clock_pin getName]]
  for {set index 0} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set location [list [expr {$tx + $fraction * ($px - $tx)}] [expr {$ty + $fraction * ($py - $ty)}]]
    if {$index == $count} {
      set cell $::sram_driver
    } elseif {$index == 0} {
      set cell $::sram_buffer
    } else {
      set cell $::sram_repeater
    }
    insert_buffer -buffer_cell $cell \
      -load_pins $pin -location $location -buffer_name sram_clock_buffer -net_name sram_clock
  }
}

set sram_table {}
foreach sram $srams {
  set name [$sram getName]
  set drivers [sram_drivers $sram]
  if {[llength $drivers] == 0} {
    utl::error FLW 304 "No register drives the inputs of $name."
  }
  set candidates [dict create]
  foreach pin $drivers {
    foreach entry [ungated_nets $pin] {
      lassign $entry net levels upright
      if {$upright && ![dict exists $candidates $net]} {
        dict set candidates $net $levels
      }
    }
  }
  if {[dict size $candidates] == 0} {
    utl::error FLW 305 "No ungated clock net found above the drivers of $name."
  }

  set clock_pin [$sram findITerm clk]

  # The estimated parasitics are renewed after each edit, because the
  # next choice is made on the changed tree. The tap that came nearest the
  # lead is kept.
  set buffer_delay 30.0
  set tap ""
  set tried [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set target [expr {[mean_arrival $drivers slow] - $sram_lead - $buffer_delay}]
    set best ""
    dict for {net levels} $candidates {
      set miss [expr {abs([net_arrival $net slow] - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
    set next [lindex $best 1]
    if {[dict exists $tried $next]} break

    build_sram_chain $clock_pin $next
    estimate_parasitics -placement
    set tap $next
    set sram_arrival [clock_arrival [get_pins [$clock_pin getName]] slow]
    set buffer_delay [expr {$sram_arrival - [net_arrival $tap slow]}]
    set miss [expr {abs([mean_arrival $drivers slow] - $sram_arrival - $sram_lead)}]
    dict set tried $tap $miss
    if {$miss <= $lead_margin} break
  }
  set kept [lindex [lsort -real -stride 2 -index 1 $tried] 0]
  if {$kept ne $tap} {
    build_sram_chain $clock_pin $kept
    estimate_parasitics -placement
  }
  lappend sram_table [list $name $drivers [$kept getName] [dict get $candidates $kept]]
}

detailed_placement
estimate_parasitics -placement
set sram_slews {}
foreach sram $srams {
  lappend sram_slews [format "%.1f" [pin_slew [get_pins [[$sram findITerm clk] getName]] slow]]
}

# ----------------------------------------------------------------------------
# Clock slew after balancing
# ----------------------------------------------------------------------------

# Balancing and the SRAM taps load the tree again. In run 004 one slew
# buffer came to drive the sixteen lowest buffers of the divider's step
# clock (85 ps here, 80 ps extracted at SS), so the slew is repaired once
# more on the finished tree. Each buffer added now delays a balanced leaf,
# so only nets over 60 ps are taken, 15 ps under the slow corner's limit.
set late_slew_target 60.0
set before [instance_count]
repair_clock_slew $late_slew_target "finished tree"
set late_slew_count [expr {[instance_count] - $before}]

# ----------------------------------------------------------------------------
# Scan enable delay
# ----------------------------------------------------------------------------

# In shift, scan_en has its port budget against both clocks, from each
# clock's mean register arrival. Launched at the hclk mean (about 160 ps at
# the slow corner), it reached the clk flip-flops' SE pins up to 282 ps
# before their own clock in run 003, so shift hold failed at every corner.
# The functional SDC holds scan_en at 0, so the flow's hold repair does not
# see these paths. A chain of buffers behind the scan_en port buffer delays
# the whole network by the latest clk register arrival less the hclk mean,
# plus a margin for the derates and the extracted tree. Shift setup has the
# 10 ns period, and in function scan_en is constant, so the delay costs no
# timing there.
set se_buffer  BUFx2_ASAP7_75t_$vt
set se_margin  60.0


# Earliest data arrival (ps) at a pin in one scene
proc data_arrival_min {pin scene} {
  sta::worst_slack_cmd min
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $scene " [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time < $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 307 "No data arrives at [get_full_name $pin] in scene $scene."
  }
  return $arrival
}

set stats [clock_stats]
set se_target [expr {[lindex [dict get $stats clk] 2] - [lindex [dict get $stats hclk] 1] + $se_margin}]
set se_port_net [[$block findBTerm scan_en] getNet]
set se_loads [$se_port_net getITerms]
if {[llength $se_loads] != 1 || ![string match BUF* [[[[lindex $se_loads 0] getInst] getMaster] getName]]} {
  utl::error FLW 308 "scan_en does not drive one port buffer."
}
set se_root [[lindex $se_loads 0] getInst]
set se_pins {}
foreach iterm [[[$se_root findITerm Y] getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend se_pins [get_pins [$iterm getName]]
  }
}
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
estimate_parasitics -placement
set se_start [data_arrival_min [get_pins [[$se_root findITerm Y] getName]] slow]
set se_delay 0.0
set se_count 0
while {$se_delay < $se_target} {
  if {$se_count >= 60} {
    utl::error FLW 309 "60 buffers delay scan_en by only $se_delay ps of $se_target."
  }
  insert_buffer -buffer_cell $se_buffer -load_pins $se_pins -location [location_of $se_root] \
    -buffer_name scan_enable_delay -net_name scan_enable_delayed
  incr se_count
  estimate_parasitics -placement
  set se_end [[driver_of [[sta::sta_to_db_pin [lindex $se_pins 0]] getNet]] getName]
  set se_delay [expr {[data_arrival_min [get_pins $se_end] slow] - $se_start}]
}

# The chain's last buffer drives every load that the port buffer drove, in
# run 007 36 SE pins over 14 x 23 um from a BUFx2 at 340.6 ps of slew, over
# Liberty's 320. A strong buffer at the loads' centre takes them over. The
# slew is read here with scan_en free, because the functional SDC holds it
# constant and no repair sees it.
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$vt -load_pins $se_pins -location [pins_centre $se_pins] \
  -buffer_name scan_enable_drive -net_name scan_enable_driven
incr se_count
estimate_parasitics -placement
set se_slew 0.0
foreach pin $se_pins {
  set se_slew [expr {max($se_slew, [pin_slew $pin slow])}]
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port budgets count from each clock's mean register arrival, and leaf
# balancing aims every leaf at the latest, so the registers on port paths
# tend to arrive late: run 007's extracted tree put u_accumulator's
# bank_enable[0] 34.2 ps and u_queue's pointers 29.4 ps after the clk mean
# at SS, against the specification's 30 ps. Moving single registers did
# not serve. Run 007 offered them only other leaf nets and none was near
# enough (0 of 327 moved). Run 009 let them onto any tree net below their
# gate: the skew passed (+9.1 ps at SS), but each moved register's stub
# loaded a long net one or two levels up, and at TT one such net read
# 79.6 ps (31 loads) and three more 57.5 to 58.9 ps, against 60 ps, where
# run 007 had none over 50.1 ps.
#
# So the tree is lifted instead of the registers: the buffer that drives a
# late port register's leaf takes its input from the net above, which
# skips one buffer delay and adds one buffer pin, not a stub for each
# register, to that net. Where that is not enough, the buffer above it is
# lifted, or the one above that, so that a group of late leaves below one
# buffer moves as a whole: run 009's late u_queue registers sat on three
# leaves below one slew copy, and lifting one leaf alone slowed the other
# two. A register counts as late from 20 ps after its clock's mean on this
# estimate, which reads late: on run 009's placement it put u_queue's
# read_pointer[0] at +44.5 ps, where run 007's extracted tree had +29.4
# ps, and u_input's data ports at +25, against +15.3 extracted. A lift is kept
# if its late registers come at least 5 ps earlier, no clock's latest port
# register comes later, none comes more than 25 ps before its mean, and no
# input pin of the net that it joins reads over the finished tree's 60 ps;
# otherwise it is undone.
set port_late        20.0
set port_early       25.0
set port_slew_target 60.0

proc port_registers {} {
  set registers [dict create]
  set inputs [lmap port [all_inputs] {get_full_name $port}]
  set inputs [lsearch -all -inline -not -regexp $inputs {^h?clk$}]
  foreach {direction ports kind} [list -from [get_ports $inputs] endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path $kind]
      if {[sta::object_type $pin] ne "Pin"} continue
      set clock_pin [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
      if {$clock_pin ne "NULL" && [dict exists $::sink_names [$clock_pin getName]]} {
        dict set registers [$clock_pin getName] $clock_pin
      }
    }
  }
  return $registers
}

# Register clock pin -> {clock offset_ps} from the clock's mean
proc port_offsets {registers means} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  dict for {name iterm} $registers {
    lassign [sink_arrival [get_pins [dict get $::sink_names $name]]] clock time
    dict set offsets $name [list $clock [expr {$time - [dict get $means $clock]}]]
  }
  return $offsets
}

# The worst late and early offsets (ps) over all port registers of each clock
proc port_extremes {offsets} {
  set extremes [dict create]
  dict for {name entry} $offsets {
    lassign $entry clock offset
    if {![dict exists $extremes $clock]} {
      dict set extremes $clock [list $offset $offset]
    }
    lassign [dict get $extremes $clock] late early
    dict set extremes $clock [list [expr {max($late, $offset)}] [expr {min($early, $offset)}]]
  }
  return $extremes
}

# Worst slew (ps) at the slow corner over the input pins of a net
proc net_input_slew {net} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set worst [expr {max($worst, [pin_slew [get_pins [$iterm getName]] slow])}]
    }
  }
  return $worst
}

set port_means [dict map {clock stats} [clock_stats] {lindex $stats 1}]
set port_list [port_registers]
set port_before [port_offsets $port_list $port_means]

# Leaf buffers of late port registers, latest first, each with its late
# registers
set late_leaves [dict create]
foreach entry [lsort -real -decreasing -index 1 [lmap {name entry} $port_before {list $name [lindex $entry 1]}]] {
  lassign $entry name offset
  if {$offset <= $port_late} break
  set leaf [driver_of [[dict get $port_list $name] getNet]]
  if {$leaf eq "NULL"} continue
  dict lappend late_leaves [$leaf getInst] $name
}

# The latest offset (ps) among some port registers
proc port_worst {offsets names} {
  tcl::mathfunc::max {*}[lmap name $names {lindex [dict get $offsets $name] 1}]
}

# Lifts a buffer one level: its input joins its driver's input net. Kept
# if the given registers come at least 5 ps earlier, no clock's latest port
# register comes later, none comes more than port_early before its mean,
# and the slew of the joined net stays within the target; otherwise undone.
proc try_lift {buffer names} {
  set input [$buffer findITerm A]
  set from [$input getNet]
  set above [driver_of $from]
  if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
    return "[$buffer getName]: no buffer above it in the tree"
  }
  set to [[[$above getInst] findITerm A] getNet]
  set old [port_extremes $::port_current]
  set old_worst [port_worst $::port_current $names]
  $input disconnect
  $input connect $to
  estimate_parasitics -placement
  set trial [port_offsets $::port_list $::port_means]
  set new [port_extremes $trial]
  set new_worst [port_worst $trial $names]
  set slew [net_input_slew $to]
  set keep [expr {$slew <= $::port_slew_target && $new_worst <= $old_worst - 5.0}]
  dict for {clock extremes} $new {
    lassign $extremes late early
    lassign [dict get $old $clock] old_late old_early
    if {$late > $old_late + 0.05 || $early < -$::port_early} {
      set keep 0
    }
  }
  set summary [format "%s onto %s: slew %.1f ps, its late registers %+.1f -> %+.1f ps, port registers %s" \
    [$buffer getName] [$to getName] $slew $old_worst $new_worst \
    [join [lmap {clock extremes} $new {format "%s %+.1f/%+.1f" $clock {*}$extremes}] ", "]]
  if {$keep} {
    set ::port_current $trial
    return "$summary: kept"
  }
  $input disconnect
  $input connect $from
  estimate_parasitics -placement
  return "$summary: undone"
}

# Each late leaf is lifted, or else the buffer above it, or the one above
# that, so that a group of late leaves below one buffer moves as a whole.
set port_lifts {}
set port_current $port_before
set lifted [dict create]
dict for {leaf names} $late_leaves {
  if {[port_worst $port_current $names] <= $port_late} continue
  set buffer $leaf
  for {set level 0} {$level < 3} {incr level} {
    if {![string match BUF* [[$buffer getMaster] getName]] || [dict exists $lifted $buffer]} break
    dict set lifted $buffer 1
    set result [try_lift $buffer $names]
    lappend port_lifts $result
    if {[string match "*: kept" $result]} break
    set above [driver_of [[$buffer findITerm A] getNet]]
    if {$above eq "NULL"} break
    set buffer [$above getInst]
  }
}
set port_means [dict map {clock stats} [clock_stats] {lindex $stats 1}]
set port_after [port_offsets $port_list $port_means]
set port_moved [llength [lsearch -all -glob $port_lifts "*: kept"]]

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers, so the SDC
# is read again. It also sources the platform's RC, whose clock estimate is
# replaced once more.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The scan enable chain, the scan order and the port registers' leaves are
# all made after placement's repair, and the functional SDC holds scan_en
# and test_mode constant, so repair_design would pass over their nets. Run
# 007 left 34 scan enable pins at 340.6 ps of slew at SS. Both ports are
# freed for this repair, as at placement.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set before [instance_count]
repair_design -slew_margin 10 -cap_margin 10
set design_count [expr {[instance_count] - $before}]
set_case_analysis 0 $test_ports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired against the slow corner and hold against the fast one,
# both loaded in this session. The hold margin covers the step from these
# estimates to extracted parasitics. The routing stage repairs hold again
# with its own margins, and 15 ps here put 2,190 hold buffers on the new
# base against 1,487 at 10 ps on release 1.1's placement, so it stays 10.
set hold_margin 10

set before [instance_count]
repair_timing -setup -repair_tns 100 -verbose
set setup_count [expr {[instance_count] - $before}]

report_hold_endpoints cts $hold_margin
set before [instance_count]
repair_timing -hold -hold_margin $hold_margin -verbose
set hold_count [expr {[instance_count] - $before}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage cts
set report [open $::env(BUILD)/reports/cts.rpt a]

puts $report "\nLeaf buffers moved to their registers' centre: $leaf_moves"
puts $report "Cells added: tree $tree_count, clock slew $slew_count, gate balancing $balance_count,\
  clock slew after balancing $late_slew_count, electrical repair $design_count, setup repair $setup_count,\
  hold repair $hold_count"
puts $report "Clock slew repair at the slow corner (estimate): [join $slew_report {; }]"
puts $report "SRAM clock pin slew at the slow corner (estimate, ps): $sram_slews"
puts $report [format "Scan enable delay: %d buffers, %.1f ps at the slow corner (estimate) for %.1f wanted,\
  worst slew at its first loads %.1f ps" $se_count $se_delay $se_target $se_slew]
puts $report "Scan chains ordered by clock leaf:\n  [join $scan_summary "\n  "]"
puts $report "Register clock arrivals at the slow corner before gate balancing: $spread_before"
puts $report "Register clock arrivals at the slow corner after gate balancing: $spread_after"
puts $report "Clock gate subtree means at the slow corner: [gate_spread $gates_before] before,\
  [gate_spread $gates_after] after"
set port_range {}
foreach offsets [list $port_before $port_after] {
  set values [lmap entry [dict values $offsets] {lindex $entry 1}]
  lappend port_range [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set moves [open $::env(BUILD)/reports/cts_port_moves.rpt w]
puts $moves "# Port registers at the tree stage: offset from the clock's mean at the slow corner (estimate, ps)"
puts $moves "# Buffers above late port registers, each lifted one level or left as it was:"
foreach lift $port_lifts {
  puts $moves "#   $lift"
}
puts $moves [format "%-56s %-5s %8s %8s  %s" register clock before after leaf]
dict for {name entry} $port_before {
  lassign $entry clock before
  set iterm [dict get $port_list $name]
  puts $moves [format "%-56s %-5s %+8.1f %+8.1f  %s" [dict get $::sink_names $name] $clock $before \
    [lindex [dict get $port_after $name] 1] [[[driver_of [$iterm getNet]] getInst] getName]]
}
close $moves
puts $report [format "Port registers: %d, %d buffers lifted one level; offset from the mean at the slow corner\
  %+.1f to %+.1f ps before, %+.1f to %+.1f ps after (estimate)" [dict size $port_list] $port_moved {*}$port_range]

puts $report "\nSRAM clocks (ps, rising edge)"
puts $report [format "%-44s %7s %8s %8s %8s %6s  %s" sram drivers lead_ss lead_ff sram_ss levels tap]
foreach row $sram_table {
  lassign $row name drivers tap levels
  set pin [get_pins [[[$block findInst $name] findITerm clk] getName]]
  set leads {}
  foreach scene {slow fast} {
    lappend leads [expr {[mean_arrival $drivers $scene] - [clock_arrival $pin $scene]}]
  }
  puts $report [format "%-44s %7d %8.1f %8.1f %8.1f %6d  %s" $name [llength $drivers] {*}$leads \
    [clock_arrival $pin slow] $levels $tap]
}
close $report

foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $::env(BUILD)/reports/cts.rpt
  report_clock_skew -scenes $scene >> $::env(BUILD)/reports/cts.rpt
  report_clock_skew -hold -scenes $scene >> $::env(BUILD)/reports/cts.rpt
}
report_cts -out_file $::env(BUILD)/reports/cts_tree.rpt

write_db $::env(BUILD)/4_cts.odb
