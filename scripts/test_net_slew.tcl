# ============================================================================
# test_net_slew.tcl   Slew of the test, reset and tie nets at SS
# ============================================================================

# The functional SDC holds scan_en and test_mode constant, and the tree stage
# builds the scan enable chain, so these nets, the resets' fan-out and the
# tie nets are listed here with the worst slew at their loads. The figures
# are for the run records. Electrical limits are judged by sign-off.

set build  $::env(BUILD)
set root   [file dirname [file dirname [file normalize [info script]]]]
set layout $build/6_final.odb
set spef   $build/6_final_SS.spef
set sdc    $root/constraints/curlew_cfe_func.sdc
set output $build/reports/test_net_slew.rpt

foreach file [list $layout $spef $sdc $build/flow_vars.tcl] {
  if {![file exists $file]} {
    puts "FAIL test_net_slew: $file is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Layout at the slow corner
# ----------------------------------------------------------------------------

source $build/flow_vars.tcl
read_db $layout
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets by origin
# ----------------------------------------------------------------------------

# A port's nets: its own and every net behind buffers and inverters from it
proc buffered_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set groups [dict create]
foreach port {scan_en test_mode rst_n hresetn} {
  dict set groups $port [buffered_nets [[$block findBTerm $port] getNet]]
}
set reset_net [$block findNet reset]
if {$reset_net eq "NULL"} {
  puts "FAIL test_net_slew: no net named reset"
  exit 1
}
dict set groups reset [buffered_nets $reset_net]
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ties [$iterm getNet]
      }
    }
  }
}
dict set groups ties $ties

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $output w]
puts $file [format "%-10s %6s %6s %9s  %s" group nets loads slew_ps worst_load]
set failed 0
dict for {group nets} $groups {
  set loads 0
  set worst 0.0
  set worst_pin "-"
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set pin [get_pins -quiet [$iterm getName]]
      set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
      if {$slew eq ""} {
        puts "FAIL test_net_slew: no slew at [$iterm getName]"
        incr failed
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  if {[llength $nets] == 0} {
    puts "FAIL test_net_slew: no net in group $group"
    incr failed
  }
  set line [format "%-10s %6d %6d %9.1f  %s" $group [llength $nets] $loads $worst $worst_pin]
  puts $file $line
  puts $line
}
close $file
if {$failed} {
  exit 1
}
