# ============================================================================
# eco_route.tcl   Detailed routing and report of the revision
# ============================================================================

# Worst setup slack of clk at the slow corner, worst hold at both corners
proc slack_line {label} {
  set setup [find_timing_paths -path_delay max -scenes slow -path_group clk -group_path_count 1]
  set setup [get_property [lindex $setup 0] slack]
  set hold {}
  foreach scene {slow fast} {
    lappend hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene \
      -group_path_count 1] 0] slack]
  }
  format "%-8s setup of clk %7.1f ps at the slow corner, hold %6.1f ps slow, %6.1f ps fast" \
    $label $setup {*}$hold
}

# Nets of the pins that the router's pin access left without an access point
proc nets_without_access {log} {
  set block [ord::get_db_block]
  set names {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
    if {[regexp {net (\S+?)\.?$} $line -> name]} {
      lappend names $name
    } elseif {[regexp {[Pp]in (\S+)/(\S+)} $line -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend names [[[$inst findITerm $pin] getNet] getName]
      }
    }
  }
  lsort -unique $names
}

# ----------------------------------------------------------------------------
# Detailed routing of the whole database
# ----------------------------------------------------------------------------

# The router keeps every wire of the base that meets the rules and takes up
# the changed nets, whose wires are gone, and any net in conflict with them.
# It can stop with DRT-1231 on a pin of a net that was not changed. The
# nets are then listed in eco_access_nets.txt, and a new session (ECO_PASS,
# from the Makefile) takes their wires off too and routes again, because a
# second detailed_route in one session stopped with DRT-0053.
proc route_eco {pass} {
  set reports $::env(BUILD)/reports
  file delete $::env(BUILD)/5_2_route.odb
  set failed [catch {tee -variable log [list detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 24 -verbose 1]} message]
  if {$failed} {
    set access_nets [nets_without_access "$log\n$message"]
    if {[llength $access_nets] == 0} {
      error $message
    }
    set net_file [open $::env(BUILD)/eco_access_nets.txt a]
    puts $net_file [join $access_nets \n]
    close $net_file
    set report [open $reports/eco.rpt a]
    puts $report "Routing pass $pass: stopped with DRT-1231 on [llength $access_nets] nets\
      ([join $access_nets {, }])"
    close $report
    utl::warn FLW 617 "Pass $pass stopped with DRT-1231; [llength $access_nets] nets lose their wires\
      in the next pass."
    return
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    utl::error FLW 608 "The detailed router's violation count was not found in its log."
  }
  set violations [lindex $counts end]
  if {![design_is_routed -verbose]} {
    utl::error FLW 609 "Some nets are not routed."
  }
  write_db $::env(BUILD)/5_2_route.odb

  # Report
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/eco.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(BUILD)/eco.spef
  }
  set report [open $reports/eco.rpt a]
  puts $report "Routing pass $pass: markers after each iteration [join [lmap {line count} $counts {set count}] {, }]"
  puts $report "Detailed routing violations: $violations"
  puts $report "[slack_line after] (extracted)"
  close $report
  if {$violations > 0} {
    utl::warn FLW 610 "ECO routing ends with $violations violations."
  }
}

# ----------------------------------------------------------------------------
# A further pass
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_PASS)]} {
  source $::env(FLOW_SCRIPTS)/setup.tcl
  set ::clock_tree_built 1
  load_design $::env(BUILD)/5_1_grt.odb
  set block [ord::get_db_block]

  set net_file [open $::env(BUILD)/eco_access_nets.txt]
  foreach name [lsort -unique [split [string trim [read $net_file]] \n]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 615 "No net $name in the revision."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $net_file
  route_eco $::env(ECO_PASS)
}
