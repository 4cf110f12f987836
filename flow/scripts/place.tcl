# ============================================================================
# place.tcl   Scan, placement, spares and setup repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

load_design $::env(BUILD)/2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
regexp {_([A-Z]+)$} $::env(TAP_CELL_NAME) -> vt

# ----------------------------------------------------------------------------
# Scan flip-flops and port buffers
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# The functional SDC holds scan_en and test_mode by case analysis, and both
# buffer_ports and repair_design skip a net under it. Both ports switch in
# scan, and scan_en drives every scan flop and clock gate, so they are freed
# for the port buffers and the electrical repair, and held again for the
# timing-driven steps.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

remove_buffers
buffer_ports
set_case_analysis 0 $test_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Cells with their padding fill about 0.46 of the free rows. A bin density
# of 0.60 leaves room for the buffers and sizing that repair adds.
global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each accumulator channel keeps spares for the pulse-reject revision. Gates
# are dont_touch so that repair leaves them alone. Flip-flops stay free,
# because the tree builder stops on a dont_touch sink, and hang on the core
# clock with every input tied low.
set spare_gates {
  NAND2x1 4  NOR2x1 4  INVx1 4   AND2x2 4   OR2x2 4   AO21x1 2
  OA21x2 2   AOI22x1 2 OAI22x1 2 XOR2x1 2   XNOR2x1 2 MAJx2 2  BUFx2 2
}
set spare_flops 4
set clock_net [[$block findBTerm clk] getNet]

# A spare and its own tie cell, placed for the legalizer to settle
proc spare {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_$::vt] $name]
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$::vt] ${name}_tie]
  set low [odb::dbNet_create $::block ${name}_low]
  [$tie findITerm L] connect $low
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      $iterm connect $low
    }
  }
  foreach cell [list $inst $tie] {
    $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $cell setPlacementStatus PLACED
  }
  return $inst
}

proc macro_box {kind index} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "$kind\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 201 "No macro $kind\[$index\]."
}

# The spares stand in two columns along each accumulator channel, gates
# first and the flip-flops in the middle. The revision's change turned out
# cheapest at the sequencer's sample register (specification, section 14),
# so a third group stands around that register, wherever placement put it.
set spare_count [expr {[tcl::mathop::+ {*}[dict values $spare_gates]] + $spare_flops}]
set spare_gate_list {}
set spare_groups {}
foreach {channel left right} {0 0 1 1 2 3} {
  set left_box  [macro_box lag_bank $left]
  set right_box [macro_box lag_bank $right]
  lappend spare_groups channel$channel [list \
    [expr {[$left_box xMax] / double($dbu) + 2.0}] [expr {[$right_box xMin] / double($dbu) - 3.0}] \
    [expr {[$left_box yMin] / double($dbu) + 6.0}] [expr {[$left_box yMax] / double($dbu) - 6.0}]]
}
set sample_x 0.0
set sample_y 0.0
set sample_count 0
foreach inst [$block getInsts] {
  if {[string match u_sequencer/sample_data* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set sample_x [expr {$sample_x + $x / double($dbu)}]
    set sample_y [expr {$sample_y + $y / double($dbu)}]
    incr sample_count
  }
}
if {$sample_count == 0} {
  utl::error FLW 202 "No sample register in u_sequencer."
}
set sample_x [expr {$sample_x / $sample_count}]
set sample_y [expr {$sample_y / $sample_count}]
lappend spare_groups sequencer [list [expr {$sample_x - 3.0}] [expr {$sample_x + 3.0}] \
  [expr {$sample_y - 10.0}] [expr {$sample_y + 10.0}]]

foreach {group box} $spare_groups {
  lassign $box x_low x_high y_low y_high
  set step [expr {($y_high - $y_low) / ($spare_count - 1)}]
  set index 0
  dict for {master number} $spare_gates {
    for {set copy 0} {$copy < $number} {incr copy} {
      set x [expr {$index % 2 ? $x_high : $x_low}]
      lappend spare_gate_list [spare spare_${group}_$index $master $x [expr {$y_low + $index * $step}]]
      incr index
    }
  }
  for {set copy 0} {$copy < $spare_flops} {incr copy} {
    set flop [spare spare_${group}_$index SDFHx1 [expr {($x_low + $x_high) / 2}] \
      [expr {$y_low + $index * $step}]]
    [$flop findITerm CLK] connect $clock_net
    incr index
  }
}

# Supplies first, because global_connect skips dont_touch cells
global_connect
foreach gate $spare_gate_list {
  $gate setDoNotTouch 1
  [$block findInst [$gate getName]_tie] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
require_clean_setup

unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 100 -verbose

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD)/3_place.odb
report_stage place

# Accumulator read-modify-write stages, worst setup slack of each at the slow
# corner: read from the banks to the read word, add to the sums, write back
# to the banks
set accumulator_banks [get_cells -hierarchical {*lag_bank*u_macro *power_bank*u_macro}]
set read_word [get_cells -hierarchical *read_word*]
set sum_word [get_cells -hierarchical *sum_word*]
set report [open $::env(BUILD)/reports/place.rpt a]
puts $report "\nAccumulator stages, worst setup slack at the slow corner (ps)"
foreach {stage from to} [list read $accumulator_banks $read_word add $read_word $sum_word \
                           write $sum_word $accumulator_banks] {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
  puts $report [format "  %-6s %8.1f  %s" $stage [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $report

# Cells and macros without the grid. save_image takes one display option a
# call and keeps it for the next, so a small first picture turns the layers
# off.
save_image -width 100 -display_option {Layers/* false} $::env(BUILD)/3_place.png
save_image -width 800 -display_option [list {Misc/Detailed view} true] $::env(BUILD)/3_place.png

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# A global route of the placed cells for its overflow figures only. The
# database above is written without it.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD)/reports/place_congestion.rpt
estimate_parasitics -global_routing
report_stage place_grt

# ----------------------------------------------------------------------------
# Static IR drop estimate
# ----------------------------------------------------------------------------

# Cells take their power from the slow corner at the default activity, and
# each macro the power that the specification gives it. The grid is fed from
# its M9 pins.
set macro_power {fakeram_256x128 3.5e-3 fakeram7_256x32 1.2e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
report_power -scene slow > $::env(BUILD)/reports/place_power.rpt
foreach net {VDD VSS} {
  tee -file $::env(BUILD)/reports/place_ir_$net.rpt [list analyze_power_grid -net $net -corner slow]
}
