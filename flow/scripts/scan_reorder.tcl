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

# The buffer whose input is on the chain's last QN net, on the way from that
# net to the scan_out port
proc scan_tail_entry {chain last} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set last_net [[$last findITerm QN] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        if {[$input getNet] eq $last_net} {
            return $input
        }
        set net [$input getNet]
    }
    error "scan_reorder: scan_out\[$chain\] is not reached from the last flop of its chain"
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

# Leaves of one chain, visited nearest first from the scan input
proc scan_leaf_order {flops start} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set order {}
    set point $start
    while {[dict size $leaves]} {
        set best ""
        set best_distance inf
        dict for {leaf members} $leaves {
            foreach flop $members {
                lassign [scan_center $flop] fx fy
                set distance [expr {abs($fx - [lindex $point 0]) + abs($fy - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set part [scan_nearest_order [dict get $leaves $best] $point]
        dict unset leaves $best
        lappend order {*}$part
        set point [scan_center [lindex $part end]]
    }

    # A first stage never drives the chain's scan output
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![scan_is_first_stage [lindex $order $index]]} break
    }
    if {$index < 0} {
        error "scan_reorder: a chain holds only synchronizer first stages"
    }
    set last [lindex $order $index]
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

set scan_summary {}
set scan_removed 0
set scan_orders [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set old [scan_walk $chain]
    if {[llength $old] == 0} {
        error "scan_reorder: chain $chain has no flip-flop"
    }
    set head [[[lindex $old 0] findITerm SI] getNet]
    set start [scan_center [lindex $old 0]]
    lassign [scan_leaf_order $old $start] new leaves
    set tail [scan_tail_entry $chain [lindex $old end]]

    set shift_nets {}
    foreach flop $old {
        set si [$flop findITerm SI]
        lappend shift_nets [$si getNet]
        $si disconnect
    }
    set previous $head
    foreach flop $new {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    foreach net [lsort -unique $shift_nets] {
        scan_remove_unloaded $net
    }

    if {[llength [scan_walk $chain]] != [llength $old]} {
        error "scan_reorder: chain $chain changed length"
    }
    dict set scan_orders $chain $new
    lappend scan_summary [format "chain %2d: %4d flops, %3d leaves, leaf changes %4d before, %4d after" \
        $chain [llength $new] $leaves [scan_leaf_changes $old] [scan_leaf_changes $new]]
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
foreach line $scan_summary {
    puts "scan_reorder: $line"
}
