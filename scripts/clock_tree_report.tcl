# ============================================================================
# clock_tree_report.tcl   Insertion delay, skew and port register skew
# ============================================================================

set root    [file dirname [file dirname [file normalize [info script]]]]
set build   $::env(BUILD)
set layout  [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/6_final.odb"}]
set modes   {func shift}
set corners {SS TT FF}
set report_file $build/reports/clock_tree.rpt

# Largest distance of a port register's clock arrival from the mean of its
# clock's registers. The 5% of the period allowed by the kit's rule is
# printed beside it.
set port_limit 30.0

proc section_file {mode} {
  return "$::report_file.$mode"
}

# ----------------------------------------------------------------------------
# Every mode, one session each
# ----------------------------------------------------------------------------

# Each mode is timed in a session of its own, with the slow, typical and
# fast corners loaded together. Without MODE this script runs itself once
# for each mode and judges the sections that they write.
if {![info exists ::env(MODE)]} {
  set failed 0
  foreach mode $modes {
    file delete [section_file $mode]
    set ::env(MODE) $mode
    if {[catch {exec openroad -no_init -threads $::env(NUM_CORES) -exit [info script] >@ stdout 2>@ stderr}]} {
      puts "FAIL $mode: the session of this mode failed or found a miss"
      incr failed
    }
  }
  unset ::env(MODE)

  set report [open $report_file w]
  foreach mode $modes {
    set lines {}
    if {[file exists [section_file $mode]]} {
      set section [open [section_file $mode]]
      set lines [split [string trim [read $section]] \n]
      close $section
    }
    foreach clock {clk hclk} {
      foreach corner $corners {
        if {[llength [lsearch -all -glob $lines "$mode $corner $clock *"]] != 1} {
          puts "FAIL $mode $corner $clock: no measurement"
          incr failed
        }
      }
    }
    puts $report [join $lines \n]
  }
  close $report
  puts "Clock tree report: $report_file"
  if {$failed} {
    puts "clock_tree_report: $failed failures"
    exit 1
  }
  puts "clock_tree_report: port registers within $port_limit ps of their clock's mean"
  exit 0
}

# ----------------------------------------------------------------------------
# Layout, libraries and parasitics of one mode
# ----------------------------------------------------------------------------

set mode $::env(MODE)
set sdc  $root/constraints/curlew_cfe_$mode.sdc
set spefs [dict create]
foreach corner $corners {
  dict set spefs $corner "[file rootname $layout]_$corner.spef"
}
foreach file [concat $layout $sdc $build/flow_vars.tcl [dict values $spefs]] {
  if {![file exists $file]} {
    puts "FAIL $mode: $file is missing"
    exit 1
  }
}

source $build/flow_vars.tcl
set typical_libs {}
foreach lib $::env(WC_NLDM_LIB_FILES) {
  set typical [string map {_SS_ _TT_} $lib]
  if {$typical eq $lib || ![file exists $typical]} {
    puts "FAIL $mode: no typical library for $lib"
    exit 1
  }
  lappend typical_libs $typical
}
set libraries [dict create \
  SS [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  TT [concat $typical_libs $::env(ADDITIONAL_LIBS)] \
  FF [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]

read_db $layout
define_corners {*}$corners
source $::env(PLATFORM_TCL)
foreach corner $corners {
  foreach lib [dict get $libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrival of the rising edge at a clock pin, midway between its earliest
# and latest path, as {clock {corner ps}}.
proc arrivals {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend times "$clock $corner" [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  set found [dict create]
  dict for {key values} $times {
    lassign $key clock corner
    dict set found $clock $corner \
      [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

sta::worst_slack_cmd max
set block [ord::get_db_block]

# Register clock pins by clock, without clock gates. Macros are kept apart.
set registers [dict create]
set macros [dict create]
set register_of [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} continue
  set found [arrivals $pin]
  if {[dict size $found] == 0} {
    puts "FAIL $mode: no propagated clock at [get_full_name $pin]"
    exit 1
  }
  dict for {clock times} $found {
    if {[[$inst getMaster] isBlock]} {
      dict set macros $clock [get_full_name $pin] $times
    } else {
      dict set registers $clock [get_full_name $pin] $times
      dict set register_of [$inst getName] [get_full_name $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers at the far end of a timed path from an input port or to an
# output port. Clock ports and ports held by case analysis start no path.
# In shift, scan_en reaches every scan flip-flop, so it is judged by its own
# port budget below, and the port registers are those of the other ports,
# the first and last flop of each chain among them.
set port_registers [dict create]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set inputs [lsearch -all -inline -not -exact $inputs hclk]
if {$mode eq "shift"} {
  set inputs [lsearch -all -inline -not -exact $inputs scan_en]
}
foreach {direction ports} [list -from [get_ports $inputs] -to [all_outputs]] {
  set paths [find_timing_paths $direction $ports -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    if {[sta::object_type $pin] ne "Pin"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $register_of [$inst getName]]} {
      dict set port_registers [dict get $register_of [$inst getName]] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set failed 0
set clock_means [dict create]
set section [open [section_file $mode] w]
set offsets_file [open $build/reports/port_registers.rpt.$mode w]
puts $offsets_file [format "%-6s %-5s %-56s %s" mode clock register_clock_pin \
  [join [lmap corner $corners {format "%8s" $corner}] " "]]
foreach clock {clk hclk} {
  if {![dict exists $registers $clock]} {
    puts "FAIL $mode: no register on $clock"
    exit 1
  }
  set period [get_property [get_clocks $clock] period]
  set corner_mean [dict create]
  foreach corner $corners {
    set times {}
    dict for {pin corner_times} [dict get $registers $clock] {
      lappend times [dict get $corner_times $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set corner_mean $corner $mean
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]

    set worst 0.0
    set worst_pin ""
    set ports 0
    dict for {pin corner_times} [dict get $registers $clock] {
      if {![dict exists $port_registers $pin]} continue
      incr ports
      set offset [expr {[dict get $corner_times $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    set line [format "%s %s %s registers %d insertion %.1f %.1f %.1f skew %.1f port_registers %d worst_offset %+.1f at %s limit %.1f (5%% %.1f)" \
      $mode $corner $clock [llength $times] $low $mean $high [expr {$high - $low}] $ports $worst \
      [expr {$worst_pin eq "" ? "-" : $worst_pin}] $port_limit [expr {0.05 * $period}]]
    puts $section $line
    if {abs($worst) > $port_limit} {
      puts "FAIL $line"
      incr failed
    } else {
      puts "PASS $line"
    }

    if {[dict exists $macros $clock]} {
      dict for {pin corner_times} [dict get $macros $clock] {
        puts $section [format "  %s %s macro %s insertion %.1f lead %.1f" $mode $corner $pin \
          [dict get $corner_times $corner] [expr {$mean - [dict get $corner_times $corner]}]]
      }
    }
  }
  dict set clock_means $clock $corner_mean
}
# Offsets of every port register from its clock's mean, ps
dict for {clock pins} $registers {
  dict for {pin corner_times} $pins {
    if {![dict exists $port_registers $pin]} continue
    set offsets {}
    foreach corner $corners {
      lappend offsets [format "%+8.1f" [expr {[dict get $corner_times $corner] - [dict get $clock_means $clock $corner]}]]
    }
    puts $offsets_file [format "%-6s %-5s %-56s %s" $mode $clock $pin [join $offsets " "]]
  }
}
close $offsets_file

# scan_en against its 30% budget in shift, worst setup and hold slack
if {$mode eq "shift"} {
  foreach corner $corners {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -scenes $corner \
        -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "FAIL $mode $corner: no timed path from scan_en"
        exit 1
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    set line [format "%s %s scan_en setup_slack %.1f hold_slack %.1f" $mode $corner {*}$slacks]
    puts $section $line
    if {[tcl::mathfunc::min {*}$slacks] < 0} {
      puts "FAIL $line"
      incr failed
    } else {
      puts "PASS $line"
    }
  }
}
close $section
exit [expr {$failed ? 1 : 0}]
