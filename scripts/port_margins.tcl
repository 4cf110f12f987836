# ============================================================================
# port_margins.tcl   Setup and hold slack of every port group
# ============================================================================

set build       $::env(BUILD)
set layout      [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/6_final.odb"}]
set modes       {func shift}
set corners     {SS TT FF}
set report_file $build/reports/port_margins.rpt

# ----------------------------------------------------------------------------
# Every mode and corner, one session each
# ----------------------------------------------------------------------------

# A session holds exactly one corner, because with several loaded the fast
# corner took slow delays. Without MODE and CORNER this script runs itself
# once for each pair and keeps each session's rows and output in temporary
# files, so that only the report is written into the build.
if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
  set failed_sessions {}
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      set data_channel [file tempfile data_file]
      close $data_channel
      set log_channel [file tempfile log_file]
      close $log_channel
      set ::env(PORT_MARGINS_DATA) $data_file
      set status [catch {exec openroad -no_init -threads $::env(NUM_CORES) -exit [info script] >& $log_file} message]

      set log [open $log_file]
      set lines [split [string trim [read $log]] \n]
      close $log
      set failures [lsearch -all -inline -regexp $lines {^(FAIL|\[ERROR)}]
      set data [open $data_file]
      set session_rows [split [string trim [read $data]] \n]
      close $data
      file delete $data_file $log_file

      # A session that fails without saying why shows its last lines
      if {$status} {
        if {[llength $failures] == 0} {
          set failures [concat [lrange $lines end-8 end] [list $message]]
        }
        lappend failures "FAIL $mode $corner: the session failed"
      } elseif {[llength $session_rows] == 0} {
        lappend failures "FAIL $mode $corner: the session timed no port group"
      }
      if {[llength $failures]} {
        puts [join $failures \n]
        lappend failed_sessions "$mode $corner"
      }
      lappend rows {*}$session_rows
    }
  }
  unset ::env(MODE) ::env(CORNER) ::env(PORT_MARGINS_DATA)

  # Table of the revision
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "Port margins of [file tail $build], worst slack in ps of the paths from each input group and to each output group"
  puts $report "held: every port of the group is held by case analysis, false: the constraints make the check false"
  puts $report ""
  set row_format "%-5s %-6s %-12s %-3s %5s  %8s %-5s %-15s %-48s  %8s %-5s %-15s %-48s  %s"
  puts $report [format $row_format mode corner group dir ports setup clock port far_end hold clock port far_end note]
  set worst [dict create setup {} hold {}]
  set previous ""
  foreach row $rows {
    lassign $row mode corner group direction count \
      setup setup_clock setup_port setup_pin hold hold_clock hold_port hold_pin note
    if {$previous ne "" && $previous ne "$mode $corner"} {
      puts $report ""
    }
    set previous "$mode $corner"
    puts $report [format $row_format $mode $corner $group $direction $count \
      $setup $setup_clock $setup_port $setup_pin $hold $hold_clock $hold_port $hold_pin $note]
    foreach side {setup hold} {
      set slack [set $side]
      if {![string is double -strict $slack]} continue
      set current [dict get $worst $side]
      if {$current eq "" || $slack < [lindex $current 0]} {
        dict set worst $side [list $slack "$mode $corner $group $direction"]
      }
    }
  }
  foreach session $failed_sessions {
    puts $report "\n$session: FAIL, see the output of make port-margins"
  }
  close $report

  set figures {}
  foreach side {setup hold} {
    if {[dict get $worst $side] ne ""} {
      lassign [dict get $worst $side] slack where
      lappend figures "worst $side $slack ps ($where)"
    }
  }
  puts "port_margins: [join [concat [list "[llength $rows] rows"] $figures] {, }], report $report_file"
  if {[llength $failed_sessions]} {
    puts "port_margins: FAIL in [llength $failed_sessions] of [expr {[llength $modes] * [llength $corners]}] sessions ([join $failed_sessions {, }])"
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Layout, libraries and parasitics of one corner and mode
# ----------------------------------------------------------------------------

set root   [file dirname [file dirname [file normalize [info script]]]]
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $root/constraints/curlew_cfe_$mode.sdc
set spef   [file rootname $layout]_$corner.spef
foreach file [list $layout $sdc $spef $build/flow_vars.tcl] {
  if {![file exists $file]} {
    puts "FAIL $mode $corner: $file is missing"
    exit 1
  }
}

source $build/flow_vars.tcl
set libraries {}
switch -- $corner {
  SS { set libraries $::env(WC_NLDM_LIB_FILES) }
  FF { set libraries $::env(BC_NLDM_LIB_FILES) }
  TT {
    foreach lib $::env(WC_NLDM_LIB_FILES) {
      set typical [string map {_SS_ _TT_} $lib]
      if {$typical eq $lib || ![file exists $typical]} {
        puts "FAIL $mode $corner: no typical library for $lib"
        exit 1
      }
      lappend libraries $typical
    }
  }
  default {
    puts "FAIL $mode $corner: no such corner"
    exit 1
  }
}

read_db $layout
define_corners $corner
source $::env(PLATFORM_TCL)
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_spef $spef

# The flow stops on an SDC object that does not exist, and so does this
# report, because a missing port delay would show as a group without paths.
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc]
set misses [regexp -all -inline -line {^.*(?:not found|no match|no valid objects).*$} $sdc_log]
if {[llength $misses] > 0} {
  puts "FAIL $mode $corner: the SDC names objects that do not exist"
  puts [join $misses \n]
  exit 1
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# A bus is one group. Single-bit ports of the two streams and of the AHB-Lite
# bus are grouped by interface, and every other single-bit port stands alone.
set interfaces {iq_* iq_control px_* px_control h* ahb_control}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set groups [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set group [regsub {\[[0-9]+\]$} $name ""]
  if {$group eq $name} {
    foreach {pattern interface} $interfaces {
      if {[string match $pattern $name]} {
        set group $interface
        break
      }
    }
  }
  set direction [dict get {input in output out} [get_property $port direction]]
  dict lappend groups "$group $direction" $name
}

# Ports whose setup or hold is false by the constraints, taken from the
# constraints as applied. Only exceptions that name nothing but ports on one
# side are read, which covers the asynchronous reset.
set channel [file tempfile written_sdc]
close $channel
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set constraints [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $written_sdc
set false_ports [dict create]
foreach line [split $constraints \n] {
  if {![string match set_false_path* $line] || [string match *-through* $line]} continue
  set sides {setup hold}
  if {[string match "* -setup*" $line]} {
    set sides setup
  } elseif {[string match "* -hold*" $line]} {
    set sides hold
  }
  set from [regexp -inline {\-from \[get_ports \{([^\}]*)\}\]} $line]
  set to [regexp -inline {\-to \[get_ports \{([^\}]*)\}\]} $line]
  if {[llength $from] && ![string match "* -to *" $line]} {
    set names [lindex $from 1]
  } elseif {[llength $to] && ![string match "* -from *" $line]} {
    set names [lindex $to 1]
  } else {
    continue
  }
  foreach name $names {
    foreach side $sides {
      dict set false_ports $name $side 1
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Worst path of a set of ports, as {slack clock port far_end}, or {} if none
proc worst_path {direction ports side} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $option [get_ports $ports] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$direction eq "in"} {
      set clock [get_property $path startpoint_clock]
      set worst [list $slack $clock [get_full_name $start] [get_full_name $end]]
    } else {
      set clock [get_property $path endpoint_clock]
      set worst [list $slack $clock [get_full_name $end] [get_full_name $start]]
    }
  }
  if {[llength $worst]} {
    lset worst 1 [expr {[lindex $worst 1] eq "" ? "-" : [get_name [lindex $worst 1]]}]
  }
  return $worst
}

set failed 0
set rows {}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key group direction
  set ports [dict get $groups $key]

  # Ports held by case analysis start and end no path
  set timed {}
  set held {}
  foreach name $ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
    if {$value in {0 1}} {
      lappend held "$name=$value"
    } else {
      lappend timed $name
    }
  }

  set row [list $mode $corner $group $direction [llength $ports]]
  set notes {}
  if {[llength $held]} {
    lappend notes "held [join $held { }]"
  }
  foreach side {setup hold} {
    set path_delay [dict get {setup max hold min} $side]
    if {[llength $timed] == 0} {
      lappend row held - - -
      continue
    }
    set worst [worst_path $direction $timed $path_delay]
    if {[llength $worst]} {
      lset worst 0 [format %.1f [lindex $worst 0]]
      lappend row {*}$worst
      continue
    }
    set declared [lmap name $timed {dict exists $false_ports $name $side}]
    if {0 ni $declared} {
      lappend row false - - -
      lappend notes "$side false by the constraints"
    } else {
      lappend row none - - -
      puts "FAIL $mode $corner $group $direction: no timed $side path"
      incr failed
    }
  }
  lappend row [expr {[llength $notes] ? [join $notes {, }] : "-"}]
  lappend rows $row
}

if {[info exists ::env(PORT_MARGINS_DATA)]} {
  set data [open $::env(PORT_MARGINS_DATA) w]
  puts $data [join $rows \n]
  close $data
} else {
  puts [join $rows \n]
}
puts "port_margins $mode $corner: [llength $rows] groups, $failed without a timed path"
exit [expr {$failed ? 1 : 0}]
