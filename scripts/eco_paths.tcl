# ============================================================================
# eco_paths.tcl   Setup, hold and slew of the paths that the revision changed
# ============================================================================

# Reads the nets that the ECO stage changed (eco_nets.txt of the revision)
# and reports, for each of them, the worst setup and hold slack of the
# paths through it and the largest slew on its pins, in the base and in the
# revision, in each mode at SS, TT and FF. A net that the base does not
# have reads "new" there. It is a record for the run reports, not a check.

set base_build $::env(BASE_BUILD)
set eco_build  $::env(ECO_BUILD)
set modes      {func shift}
set corners    {SS TT FF}
set report_file $eco_build/reports/eco_paths.rpt

# ----------------------------------------------------------------------------
# Every layout, mode and corner, one session each
# ----------------------------------------------------------------------------

# A session holds exactly one corner, because with several loaded the fast
# corner took slow delays.
if {![info exists ::env(SIDE)]} {
  set net_file $eco_build/eco_nets.txt
  if {![file exists $net_file]} {
    puts "FAIL: $net_file is missing"
    exit 1
  }
  set failed {}
  set rows {}
  foreach side {base revision} {
    foreach mode $modes {
      foreach corner $corners {
        set ::env(SIDE) $side
        set ::env(MODE) $mode
        set ::env(CORNER) $corner
        set channel [file tempfile data_file]
        close $channel
        set ::env(ECO_PATHS_DATA) $data_file
        set status [catch {exec openroad -no_init -threads $::env(NUM_CORES) -exit [info script] \
          >& $data_file.log} message]
        set data [open $data_file]
        set session_rows [split [string trim [read $data]] \n]
        close $data
        set log [open $data_file.log]
        set lines [split [string trim [read $log]] \n]
        close $log
        file delete $data_file $data_file.log
        if {$status || [llength $session_rows] == 0} {
          puts [join [lrange $lines end-8 end] \n]
          lappend failed "$side $mode $corner"
          continue
        }
        lappend rows {*}$session_rows
      }
    }
  }
  unset ::env(SIDE) ::env(MODE) ::env(CORNER) ::env(ECO_PATHS_DATA)

  # Rows: side mode corner net setup hold slew
  set table [dict create]
  foreach row $rows {
    lassign $row side mode corner net setup hold slew
    dict set table "$mode $corner" $net $side [list $setup $hold $slew]
  }
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "Changed paths of [file tail $eco_build] against [file tail $base_build]: for each net that the ECO stage changed,"
  puts $report "the worst setup and hold slack (ps) of the paths through it and the largest slew (ps) on its pins."
  puts $report "new: the base has no such net; -: no constrained path passes the net in this mode"
  set summary {}
  dict for {key nets} $table {
    lassign $key mode corner
    puts $report "\n$mode $corner"
    puts $report [format "  %-44s %9s %9s %9s   %9s %9s %9s" net "setup" "hold" "slew" "setup" "hold" "slew"]
    puts $report [format "  %-44s %29s   %29s" "" "base" "revision"]
    set worst [dict create base {} revision {}]
    foreach net [lsort [dict keys $nets]] {
      set values {}
      foreach side {base revision} {
        if {[dict exists $nets $net $side]} {
          set triple [dict get $nets $net $side]
        } else {
          set triple {new new new}
        }
        lappend values {*}$triple
        lassign $triple setup hold slew
        set current [dict get $worst $side]
        lassign [concat $current {{} {} {}}] worst_setup worst_hold worst_slew
        foreach name {setup hold} {
          set value [set $name]
          set previous [set worst_$name]
          if {[string is double -strict $value] && ($previous eq "" || $value < $previous)} {
            set worst_$name $value
          }
        }
        if {[string is double -strict $slew] && ($worst_slew eq "" || $slew > $worst_slew)} {
          set worst_slew $slew
        }
        dict set worst $side [list $worst_setup $worst_hold $worst_slew]
      }
      puts $report [format "  %-44s %9s %9s %9s   %9s %9s %9s" $net {*}$values]
    }
    puts $report [format "  %-44s %9s %9s %9s   %9s %9s %9s" "worst" {*}[dict get $worst base] \
      {*}[dict get $worst revision]]
    lappend summary [format "%-5s %-2s base setup %s hold %s slew %s, revision setup %s hold %s slew %s" \
      $mode $corner {*}[dict get $worst base] {*}[dict get $worst revision]]
  }
  puts $report "\nWorst over the changed nets"
  puts $report [join $summary \n]
  foreach session $failed {
    puts $report "\n$session: FAIL"
  }
  close $report
  puts [join $summary \n]
  puts "eco_paths: report $report_file"
  if {[llength $failed]} {
    puts "eco_paths: FAIL in [llength $failed] sessions ([join $failed {, }])"
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# One layout, mode and corner
# ----------------------------------------------------------------------------

set root   [file dirname [file dirname [file normalize [info script]]]]
set side   $::env(SIDE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set build  [dict get [list base $base_build revision $eco_build] $side]
set layout $build/6_final.odb
set spef   $build/6_final_$corner.spef
set sdc    $root/constraints/curlew_cfe_$mode.sdc
foreach file [list $layout $spef $sdc $base_build/flow_vars.tcl $eco_build/eco_nets.txt] {
  if {![file exists $file]} {
    puts "FAIL $side $mode $corner: $file is missing"
    exit 1
  }
}

source $base_build/flow_vars.tcl
switch -- $corner {
  SS { set libraries $::env(WC_NLDM_LIB_FILES) }
  FF { set libraries $::env(BC_NLDM_LIB_FILES) }
  TT {
    set libraries {}
    foreach lib $::env(WC_NLDM_LIB_FILES) {
      set typical [string map {_SS_ _TT_} $lib]
      if {$typical eq $lib || ![file exists $typical]} {
        puts "FAIL $side $mode $corner: no typical library for $lib"
        exit 1
      }
      lappend libraries $typical
    }
  }
}

read_db $layout
define_corners $corner
source $::env(PLATFORM_TCL)
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $sdc]
if {[regexp -line {^.*(?:not found|no match|no valid objects).*$} $sdc_log miss]} {
  puts "FAIL $side $mode $corner: the SDC names objects that do not exist: $miss"
  exit 1
}

set block [ord::get_db_block]
set net_file [open $eco_build/eco_nets.txt]
set names [split [string trim [read $net_file]] \n]
close $net_file

proc slack_through {net delay} {
  set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "" || abs($worst) > 1e6} {
    return "-"
  }
  format %.1f $worst
}

set out [open $::env(ECO_PATHS_DATA) w]
foreach name $names {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} continue
  set net [get_nets -quiet [string map {"\\" ""} $name]]
  if {[llength $net] == 0} {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0} {
    puts $out [list $side $mode $corner $name - - -]
    continue
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $out [list $side $mode $corner $name [slack_through $net max] [slack_through $net min] \
    [format %.1f $slew]]
}
close $out
