# ============================================================================
# scan_reorder.tcl   Order each scan chain by clock leaf once the tree is built
# ============================================================================

# The chains are stitched by location at placement, before the clock tree
# exists, so a chain steps from one leaf to another at almost every flop.
# Run 003 needed 3,398 hold buffers on scan inputs for that, and 3,501 more
# chained behind them. Each chain keeps its flip-flops here, and only their
# order changes: the leaves that a chain touches are visited one after the
# other, nearest first, and the flops of a leaf in nearest-neighbour order,
# so that a shift path leaves its leaf only once per leaf. A synchronizer's
# first stage stays off the end of its chain. The new order goes to a chain
# file of its own, which the scan shift check of the final netlist reads.
#
# A chain's first and last flops are port registers in shift, so each is
# picked by its clock arrival, 10 ps ahead of its clock's mean, because the
# extracted tree of run 004 put the latest port registers up to 50 ps after
# the mean. The last flop is also one that reset loads, since run 004's
# four-state run of the final netlist saw scan_out unknown after reset where
# a chain ended on a data register.

set block [ord::get_db_block]

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flip-flop whose SI a net reaches, directly or through the buffers that
# repair put on long shift wires, or "" at the end of a chain
proc scan_next_flop {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            lappend found $inst
        } elseif {$depth < 6 && [$iterm isInputSignal] && [string match BUF* $master]} {
            set next [scan_next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$next ne ""} {
                lappend found $next
            }
        }
    }
    if {[llength $found] > 1} {
        error "scan_reorder: net [$net getName] reaches [llength $found] scan inputs"
    }
    lindex $found 0
}

proc scan_walk {chain} {
    set order {}
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while {[set flop [scan_next_flop $net]] ne ""} {
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $order] > 100000} {
            error "scan_reorder: chain $chain does not end"
        }
    }
    return $order
}

# The buffer on the way from the chain's last QN net to the scan_out port
# from which on the buffers carry the shift path alone: the one whose input
# net has other loads, nearest the port, or else the one on the QN net. Its
# input moves to the new last flop. In run 023 a wire buffer on that way also
# drove a functional inverter, which moved with the whole way to the new last
# flop while the first buffer was taken.
proc scan_tail_entry {chain last} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set last_net [[$last findITerm QN] getNet]
    set entry ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set input_net [$input getNet]
        if {$entry eq "" && ($input_net eq $last_net || [scan_net_loads $input_net] > 1)} {
            set entry $input
        }
        if {$input_net eq $last_net} {
            return $entry
        }
        set net $input_net
    }
    error "scan_reorder: scan_out\[$chain\] is not reached from the last flop of its chain"
}

# Inputs and ports that a net drives
proc scan_net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A buffer left without a load once the shift wires have moved is removed,
# and so is the buffer ahead of it if that is left without a load too.
proc scan_remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::scan_removed
        set net $input
    }
}

proc scan_is_first_stage {inst} {
    regexp {[/.]first_stage(\$\S*)?$} [$inst getName]
}

proc scan_nearest_order {flops start} {
    lassign $start x y
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign [scan_center $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        lassign [scan_center $flop] x y
    }
    return $order
}

# Offset (ps) of a flop's clock arrival from the arrival aimed at
proc scan_offset {flop} {
    lassign [dict get $::scan_arrival $flop] clock time
    expr {abs($time - [dict get $::scan_aim $clock])}
}

# First flop: of the 32 nearest the scan input, the one closest in arrival.
# A chain's only flop that can end it is never taken, because a flop given
# by another chain for its end can also be the one closest in arrival
# (run 023 stopped so).
proc scan_head {flops start} {
    set tails [scan_reset_flops $flops]
    if {[llength $tails] == 1} {
        set flops [lsearch -all -inline -exact -not $flops [lindex $tails 0]]
    }
    set near [lrange [lsort -real -index 1 [lmap flop $flops {
        lassign [scan_center $flop] x y
        list $flop [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
    }]] 0 31]
    set best ""
    set best_offset inf
    foreach entry $near {
        set offset [scan_offset [lindex $entry 0]]
        if {$offset < $best_offset} {
            set best [lindex $entry 0]
            set best_offset $offset
        }
    }
    return $best
}

# Last flop: one that reset loads and that is no synchronizer first stage,
# closest in arrival, with 0.1 ps for each um from the end of the order
proc scan_tail {order} {
    lassign [scan_center [lindex $order end]] ex ey
    set best ""
    set best_score inf
    foreach flop [lrange $order 1 end] {
        if {![dict exists $::scan_reset_loaded $flop] || [scan_is_first_stage $flop]} continue
        lassign [scan_center $flop] x y
        set score [expr {[scan_offset $flop] + 0.1 * (abs($x - $ex) + abs($y - $ey)) / $::dbu}]
        if {$score < $best_score} {
            set best $flop
            set best_score $score
        }
    }
    return $best
}

# Mean clock arrival (ps) of some flops
proc scan_leaf_arrival {flops} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [lindex [dict get $::scan_arrival $flop] 1]}]
    }
    expr {$sum / [llength $flops]}
}
set scan_hop_band 3.0

# Leaves of one chain, from the first flop
proc scan_leaf_order {flops start} {
    set head [scan_head $flops $start]
    set leaves [dict create]
    foreach flop $flops {
        if {$flop ne $head} {
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
        }
    }
    set order [list $head]
    set point [scan_center $head]
    set head_leaf [[$head findITerm CLK] getNet]
    if {[dict exists $leaves $head_leaf]} {
        set part [scan_nearest_order [dict get $leaves $head_leaf] $point]
        dict unset leaves $head_leaf
        lappend order {*}$part
        set point [scan_center [lindex $order end]]
    }
    # The next leaf is the nearest that is clocked no later than the last
    # one, so that a hop between leaves cannot miss hold: in the first
    # one-lane trial of run 006, 726 scan inputs came within the hold margin
    # at the fast corner, launched 60 ps before their capture on average.
    # Where every leaf left is later, the chain goes on at the latest.
    set time [scan_leaf_arrival [list $head]]
    while {[dict size $leaves]} {
        set best ""
        set best_distance inf
        set latest ""
        set latest_time -inf
        dict for {leaf members} $leaves {
            set leaf_time [scan_leaf_arrival $members]
            if {$leaf_time > $latest_time} {
                set latest $leaf
                set latest_time $leaf_time
            }
            if {$leaf_time > $time + $::scan_hop_band} continue
            foreach flop $members {
                lassign [scan_center $flop] fx fy
                set distance [expr {abs($fx - [lindex $point 0]) + abs($fy - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            set best $latest
        }
        set time [scan_leaf_arrival [dict get $leaves $best]]
        set part [scan_nearest_order [dict get $leaves $best] $point]
        dict unset leaves $best
        lappend order {*}$part
        set point [scan_center [lindex $part end]]
    }

    set last [scan_tail $order]
    if {$last eq ""} {
        error "scan_reorder: a chain of [llength $order] flops from [[lindex $order 0] getName]\
            holds no flop that reset loads, other than first stages and its first flop\
            ([llength [scan_reset_flops $order]] in all)"
    }
    set index [lsearch -exact $order $last]
    set order [lreplace $order $index $index]
    lappend order $last
    return [list $order [dict size [scan_leaf_count $flops]]]
}

proc scan_leaf_count {flops} {
    set leaves [dict create]
    foreach flop $flops {
        dict set leaves [[$flop findITerm CLK] getNet] 1
    }
    return $leaves
}

# Number of SI pins whose flop is on another leaf than the flop before it
proc scan_leaf_changes {order} {
    set changes 0
    set previous ""
    foreach flop $order {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

# Chain clocks from the chain file of the stitch
set scan_chain_file $::env(BUILD)/scan_chains.txt
set scan_clock [dict create]
set stream [open $scan_chain_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\d+)\s+\d+\s+(\S+)\s+[01]\s+\S+} $line -> chain clock]} {
        dict set scan_clock $chain $clock
    }
}
close $stream
if {[dict size $scan_clock] != 16} {
    error "scan_reorder: $scan_chain_file lists [dict size $scan_clock] chains, not 16"
}

# Flops that reset loads: the core reset net held high and hresetn low make
# every reset register's D pin a constant. A flop behind a clock gate is left
# out, because its gate need not open during reset.
set reset_net [$block findNet reset]
if {$reset_net eq "NULL" || [$reset_net getFirstOutput] eq "NULL"} {
    error "scan_reorder: no driven net named reset"
}
set reset_pin [get_pins [[$reset_net getFirstOutput] getName]]
set hresetn_port [get_ports hresetn]
set_case_analysis 1 $reset_pin
set_case_analysis 0 $hresetn_port
set scan_reset_loaded [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[sta::pin_sim_logic_value [get_pins [[$inst findITerm D] getName]]] ni {0 1}} continue
    set gate [clock_gate_of [[driver_of [[$inst findITerm CLK] getNet]] getInst]]
    if {$gate in {clk hclk}} {
        dict set scan_reset_loaded $inst 1
    }
}
unset_case_analysis $reset_pin
unset_case_analysis $hresetn_port
if {[dict size $scan_reset_loaded] == 0} {
    error "scan_reorder: no flop is loaded by reset"
}

# Clock arrivals, read before the chains are rewired, which leaves the
# timing graph to be levelled again
set scan_stats [clock_stats]
set scan_arrival [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set found [sink_arrival [get_pins [[$inst findITerm CLK] getName]]]
    if {$found eq ""} {
        error "scan_reorder: no clock arrives at [$inst getName]"
    }
    dict set scan_arrival $inst $found
}

# Arrival aimed at for the first and last flops
set scan_aim [dict map {clock stats} $scan_stats {expr {[lindex $stats 1] - 10.0}}]

set scan_summary {}
set scan_removed 0
set scan_orders [dict create]
# Chains as stitched, with their scan input nets and output buffers
set scan_old [dict create]
set scan_heads [dict create]
set scan_tails [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set old [scan_walk $chain]
    if {[llength $old] == 0} {
        error "scan_reorder: chain $chain has no flip-flop"
    }
    dict set scan_old $chain $old
    dict set scan_heads $chain [[[lindex $old 0] findITerm SI] getNet]
    dict set scan_tails $chain [scan_tail_entry $chain [lindex $old end]]
}

# A chain without a flop that reset loads within 15 ps of the aim takes
# the nearest such flop from another chain of its clock that has two or
# more. In the first one-lane trial of run 006 the chains in the
# estimator's corner held only late ones and ended 80 ps after the mean.
# Where no chain can spare one, a chain keeps its own flops that reset
# loads, whatever their arrival, and only a chain with none at all takes
# one of any arrival.
set scan_tail_band 15.0
proc scan_reset_flops {flops {band inf}} {
    set found {}
    foreach flop $flops {
        if {[dict exists $::scan_reset_loaded $flop] && ![scan_is_first_stage $flop]
            && [scan_offset $flop] <= $band} {
            lappend found $flop
        }
    }
    return $found
}
set scan_members $scan_old
set scan_donated 0
for {set chain 0} {$chain < 16} {incr chain} {
    set members [dict get $scan_members $chain]
    if {[llength [scan_reset_flops $members $scan_tail_band]]} continue
    set band $scan_tail_band
    set spare_chains 0
    dict for {donor flops} $scan_members {
        if {$donor != $chain && [dict get $scan_clock $donor] eq [dict get $scan_clock $chain]
            && [llength [scan_reset_flops $flops $band]] >= 2} {
            incr spare_chains
        }
    }
    if {$spare_chains == 0} {
        if {[llength [scan_reset_flops $members]]} continue
        set band inf
    }
    lassign [scan_center [lindex $members end]] x y
    set best ""
    set best_distance inf
    dict for {donor flops} $scan_members {
        if {$donor == $chain || [dict get $scan_clock $donor] ne [dict get $scan_clock $chain]} continue
        set candidates [scan_reset_flops $flops $band]
        if {[llength $candidates] < 2} continue
        foreach flop $candidates {
            lassign [scan_center $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best [list $donor $flop]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "scan_reorder: no flop that reset loads can end chain $chain"
    }
    lassign $best donor flop
    set flops [dict get $scan_members $donor]
    set index [lsearch -exact $flops $flop]
    dict set scan_members $donor [lreplace $flops $index $index]
    dict set scan_members $chain [concat $members [list $flop]]
    incr scan_donated
}

# Every shift connection is cut before any chain is stitched again, since
# a flop may have changed chains.
set shift_nets {}
dict for {chain old} $scan_old {
    foreach flop $old {
        set si [$flop findITerm SI]
        lappend shift_nets [[$si getNet] getName]
        $si disconnect
    }
}
for {set chain 0} {$chain < 16} {incr chain} {
    set old [dict get $scan_old $chain]
    set members [dict get $scan_members $chain]
    lassign [scan_leaf_order $members [scan_center [lindex $old 0]]] new leaves
    set previous [dict get $scan_heads $chain]
    foreach flop $new {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set tail [dict get $scan_tails $chain]
    $tail disconnect
    $tail connect $previous
    dict set scan_orders $chain $new

    set ends {}
    foreach flop [list [lindex $new 0] [lindex $new end]] {
        lassign [dict get $scan_arrival $flop] clock time
        lappend ends [expr {$time - [lindex [dict get $scan_stats $clock] 1]}]
    }
    lappend scan_summary [format "chain %2d: %4d flops, %3d leaves, leaf changes %4d before, %4d after,\
        first and last flop %+.1f and %+.1f ps from the mean" \
        $chain [llength $new] $leaves [scan_leaf_changes $old] [scan_leaf_changes $new] {*}$ends]
}
# A net may already be gone with a buffer removed ahead of another
foreach name [lsort -unique $shift_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        scan_remove_unloaded $net
    }
}
dict for {chain order} $scan_orders {
    if {[llength [scan_walk $chain]] != [llength $order]} {
        error "scan_reorder: chain $chain does not hold its [llength $order] flops"
    }
}

set stream [open $::env(BUILD)/scan_chains_cts.txt w]
puts $stream "# Written by flow/scripts/scan_stitch.tcl and reordered by flow/scripts/scan_reorder.tcl"
puts $stream "# chain position clock inverted instance"
puts $stream "# SI takes the QN of the flop before it, so a flop whose inverted column"
puts $stream "# is 1 holds its bit inverted; scan_out\[chain\] carries the last QN."
dict for {chain order} $scan_orders {
    set position 0
    foreach inst $order {
        puts $stream [format "%2d %5d %-4s %d %s" $chain $position [dict get $scan_clock $chain] \
                          [expr {$position % 2}] [string map {\\ {}} [$inst getName]]]
        incr position
    }
}
close $stream
lappend scan_summary "$scan_removed shift-path buffers left without a load and removed"
lappend scan_summary "[dict size $scan_reset_loaded] flops loaded by reset, $scan_donated moved to a chain without one"
foreach line $scan_summary {
    puts "scan_reorder: $line"
}
