# ============================================================================
# vt_clock_slew.tcl   Clock-tree slew at TT, mended by threshold voltage
# ============================================================================

# The threshold-voltage stage's second session, which the Makefile runs
# between the swap and apply sessions of vt_swap.tcl. The specification
# holds every clock-tree pin to 60 ps of slew at TT, a corner that no other
# stage times. Run 018's base read 60.8 ps at the input of
# clkbuf_leaf_20_u_accumulator/data_clk and 60.7 ps at lag bank 3's SRAM
# clock pin, each at the end of a long two-pin net from a BUFx12f, and
# taking that driver from LVT to SLVT brought them to 59.8 and 59.6 ps,
# the worst setup and hold within 0.1 ps of what they were. This session
# reads the routed layout with the swaps that the first session listed,
# at SS, TT and FF on that session's parasitics, and swaps the LVT driver
# of each tree pin over the target to SLVT. A swap stays only where the
# pin's slew falls, no tree pin then exceeds its limit at any corner, and
# the worst setup at SS and hold at SS and FF stay at the first session's
# targets or, where already under them, do not fall. The kept swaps are
# added to the list.

set build     $::env(BUILD)
set reports   $build/reports
set swap_list $build/5_3_vt_swaps.txt
set spef      $build/5_3_vt.spef
source $build/flow_vars.tcl
set_thread_count $::env(NUM_CORES)

# 1 ps under the specification's 60 ps, for the difference between this
# session's parasitics and the final layout's
set typical_target 59.0
set typical_limit  60.0
set setup_target   25.0
set hold_target    12.0

set corners {SS TT FF}
set typical_libs {}
foreach lib $::env(WC_NLDM_LIB_FILES) {
  set typical [string map {_SS_ _TT_} $lib]
  if {$typical eq $lib || ![file exists $typical]} {
    utl::error FLW 720 "No typical library for $lib."
  }
  lappend typical_libs $typical
}
set libraries [dict create \
  SS [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  TT [concat $typical_libs $::env(ADDITIONAL_LIBS)] \
  FF [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]

read_db $build/5_2_chains.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set rvt_lef [string map {_28_L_ _28_R_} $::env(SC_LEF)]
if {[$db findLib [file rootname [file tail $rvt_lef]]] eq "NULL"} {
  read_lef -library $rvt_lef
}
define_corners {*}$corners
source $::env(PLATFORM_TCL)
foreach corner $corners {
  foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# The first session's swaps, made in this session only
if {![file exists $swap_list] || ![file exists $spef]} {
  utl::error FLW 721 "The first session's swap list or parasitics are missing."
}
set list_file [open $swap_list]
set listed [split [string trim [read $list_file]] \n]
close $list_file
foreach line $listed {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 722 "Swap list line not found in the routed database: $line"
  }
  $inst swapMaster $master
}

foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------

# Every input pin on a clock net from each clock port down to the register,
# gate and macro clock pins; a net's slew is largest at its loads
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set tree_pins {}
set visited [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins [$iterm getName]]
        lappend tree_pins $pin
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
}
if {[llength $tree_pins] == 0} {
  utl::error FLW 723 "No clock tree found."
}

proc slew_of {pin corner} {
  set vertex [lindex [$pin vertices] end]
  tcl::mathfunc::max {*}[lmap edge {rise fall} {
    $vertex slew_scenes_string $edge [get_scenes $corner] max 0 3
  }]
}

# The SDC's clock-path limit at SS and FF, and the lower of it and 60 ps at TT
set sdc_file [open $::env(FLOW_SDC)]
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} [read $sdc_file] -> sdc_limit]} {
  utl::error FLW 724 "The SDC sets no clock-path transition limit."
}
close $sdc_file
set limits [dict create SS $sdc_limit TT [expr {min($sdc_limit, $typical_limit)}] FF $sdc_limit]

proc tree_over {} {
  set over 0
  foreach pin $::tree_pins {
    foreach corner $::corners {
      if {[slew_of $pin $corner] > [dict get $::limits $corner]} {
        incr over
      }
    }
  }
  return $over
}

proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc timing_state {} {
  list [worst max SS] [worst min SS] [worst min FF]
}

# A swap may not take a figure under its target, or further under it
proc timing_kept {before after} {
  foreach old $before new $after target [list $::setup_target $::hold_target $::hold_target] {
    if {$new < $target && $new < $old - 0.05} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set over_before [tree_over]
set state_before [timing_state]
set candidates {}
foreach pin $tree_pins {
  set slew [slew_of $pin TT]
  if {$slew > $typical_target} {
    lappend candidates [list $pin $slew]
  }
}

set kept {}
set aside {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate pin slew_before
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set label [format "%s %.1f ps" [get_full_name $pin] $slew_before]
  if {$driver eq "" || ![regexp {^(.*)_ASAP7_75t_L$} [[$driver getMaster] getName] -> base]} {
    lappend aside "$label: no LVT driver"
    continue
  }
  set master [$driver getMaster]
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet ${base}_ASAP7_75t_SL]] == 0} {
    lappend aside "$label: no SLVT twin of [$master getName]"
    continue
  }
  set state [timing_state]
  set over [tree_over]
  $driver swapMaster $twin
  set slew_after [slew_of $pin TT]
  set state_after [timing_state]
  if {$slew_after < $slew_before && [tree_over] <= $over && [timing_kept $state $state_after]} {
    lappend kept [format "  %-60s %-24s -> %-24s clock slew %s, %.1f ps after" [$driver getName] \
      [$master getName] [$twin getName] $label $slew_after]
    lappend listed [list [$driver getName] [$twin getName]]
  } else {
    $driver swapMaster $master
    lappend aside [format "%s: the SLVT driver gave %.1f ps, timing %s" $label $slew_after \
      [lmap figure $state_after {format %.1f $figure}]]
  }
}

set worst_typical 0.0
foreach pin $tree_pins {
  set worst_typical [expr {max($worst_typical, [slew_of $pin TT])}]
}
set state_after [timing_state]

set report [open $reports/vt_swap.rpt a]
puts $report "\nClock-tree slew at TT, target $typical_target ps ([llength $tree_pins] tree pins,\
  pins over a limit at any corner: $over_before before, [tree_over] after, worst at TT [format %.1f $worst_typical] ps)"
puts $report [format "Setup at SS, hold at SS and FF: %s before, %s after" \
  [lmap figure $state_before {format %.1f $figure}] [lmap figure $state_after {format %.1f $figure}]]
puts $report "Driver swaps kept: [llength $kept]"
if {[llength $kept]} {
  puts $report [join $kept \n]
}
puts $report "Pins over the target left as they are: [llength $aside]"
foreach line $aside {
  puts $report "  $line"
}
close $report

set list_file [open $swap_list w]
foreach line $listed {
  if {$line ne ""} {
    puts $list_file $line
  }
}
close $list_file
utl::info FLW 725 "Clock-tree slew at TT: [llength $kept] driver swaps, worst [format %.1f $worst_typical] ps."
