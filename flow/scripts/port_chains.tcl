# ============================================================================
# port_chains.tcl   Port paths mended on the routed layout
# ============================================================================

# The routing stage's hold repair gives each iq input a chain of seven
# BUFx2 behind its port buffer. Where the chain runs along the edge, the
# chain's wire adds to its cells, and in run 021 thirteen iq_data inputs
# and iq_valid read 387 to 389 ps of setup at FF with 76 to 81 ps of hold
# at SS before the threshold-voltage stage, against the port targets of then
# (release 1.1's figures less 4.5 ps) of 392.5 and 63.6 ps. Flavour
# swaps alone trade about 3 ps of hold at SS for each ps of setup at FF
# there (SLVT), too little to meet both; the stage then left those ports
# 0.1 to 0.6 ps beyond release 1.1's figures less 5 ps. A BUFx2 less takes
# about 11 ps at FF and 19 at SS, and RVT on a remaining buffer gives about
# 3 ps at FF for 9 to 10 at SS back, so the two together meet both.
#
# This stage takes one hold buffer out of each input whose setup at FF is
# under its target by more than session_spread (below) while its hold at SS
# is over its own: the buffer nearest
# the capture register among those that both the worst hold path at SS and
# the worst setup path at FF pass. It joins the buffer's loads to its input
# net and routes the joined nets again. The flavours stay with the
# threshold-voltage stage, whose port step holds every port to its targets
# one corner a session. Here both corners are timed in one session, which
# read port slacks up to 2.3 ps away from sessions of one corner on this
# layout (vt_swap.rpt, run 021), so a shortfall must be larger than that to
# count. In run 021 the chosen inputs were 3.9 to 7.3 ps under their setup
# target at FF one corner a session; px_ready, the nearest of the others,
# read 0.2 ps over it there and under it here, with hold at SS 1.0 ps over
# its target, which a buffer less would take about 19 ps under.
set session_spread 2.3
#
# Extraction rewrites the router's patches in the database it reads (run
# 022's first try of this stage: 1,291,853 markers after the router's
# first pass), so the Makefile runs the stage in two sessions (CHAINS_STEP):
#   extract  extracts the routed database and writes 5_2_chains_before.spef;
#   route    reads that SPEF, chooses the inputs, takes the buffers off,
#            routes, writes 5_2_chains.odb, and only then extracts again
#            for the report.
#
# In:  5_2_route.odb, eco/access_nets.txt
# Out: 5_2_chains.odb, reports/port_chains.rpt

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/port_groups.tcl

set ::clock_tree_built 1
load_design $::env(BUILD)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

set build   $::env(BUILD)
set step    $::env(CHAINS_STEP)
set block   [ord::get_db_block]
set reports $build/reports
set before_spef $build/5_2_chains_before.spef
set after_spef  $build/5_2_chains.spef
if {$step ni {extract route}} {
  utl::error FLW 778 "CHAINS_STEP is extract or route, not $step."
}

# The stage's own extraction, the same as the threshold-voltage stage's.
# The SDC is read again over it, since the port budgets count from each
# clock's mean register arrival.
define_process_corner -ext_model_index 0 X
proc extract_to {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_constraints
}

if {$step eq "extract"} {
  file delete $before_spef
  extract_to $before_spef
  exit 0
}
file delete $build/5_2_chains.odb $after_spef $reports/port_chains.rpt
if {![file exists $before_spef]} {
  utl::error FLW 779 "[file tail $before_spef] is missing; the extract step writes it."
}

# The worst of the paths that find_timing_paths returns, one for each path
# group (the first is not the worst: the scenes hold both modes' groups)
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Worst slack in ps of one check from an input port, "" where it has no path
proc port_slack {port side scene} {
  set path [worst_path [find_timing_paths -from [get_ports $port] -path_delay $side \
              -scenes $scene -group_path_count 1]]
  if {$path eq ""} {
    return ""
  }
  expr {[get_property $path slack]}
}

# Worst slack in ps of one check over the whole block
proc block_slack {side scene} {
  get_property [worst_path [find_timing_paths -path_delay $side -scenes $scene \
    -group_path_count 1]] slack
}

# The four checks in port_groups.tcl's order: setup and hold at SS, at FF
proc port_figures {port} {
  list [port_slack $port max slow] [port_slack $port min slow] \
       [port_slack $port max fast] [port_slack $port min fast]
}

proc figures_text {figures} {
  join [lmap figure $figures {expr {$figure eq "" ? "     -" : [format %6.1f $figure]}}] " "
}

# The cells of a port's worst path, from its end (a path lists its pins
# from the end). The path to an output begins in the clock tree: its cells
# end with the launch register, and the tree's buffers are left out.
proc path_insts {port side scene} {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  set path [[worst_path [find_timing_paths [expr {$input ? "-from" : "-to"}] [get_ports $port] \
                          -path_delay $side -scenes $scene -group_path_count 1]] path]
  set insts {}
  foreach pin [$path pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
    if {!$input && [[$inst getMaster] isSequential]} break
  }
  return $insts
}

# The hold buffers that lie on both the port's worst hold path at SS and
# its worst setup path at FF, nearest the capture register first. Hold
# repair names its buffers hold<N>. A buffer on the hold path alone would
# take hold away and give no setup.
proc hold_chain {port} {
  set setup_insts [path_insts $port max fast]
  set chain {}
  foreach inst [path_insts $port min slow] {
    if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
        && [lsearch -exact $setup_insts $inst] >= 0} {
      lappend chain $inst
    }
  }
  return $chain
}

read_parasitics $before_spef
set before_setup [block_slack max slow]

# ----------------------------------------------------------------------------
# Choice of inputs
# ----------------------------------------------------------------------------

set chosen {}
set rows [dict create]
dict for {name targets} [port_targets] {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} continue
  set figures [port_figures $name]
  lassign $figures setup_ss hold_ss setup_ff hold_ff
  lassign $targets target_setup_ss target_hold_ss target_setup_ff target_hold_ff
  if {$setup_ff eq "" || $hold_ss eq ""} continue
  if {$setup_ff >= $target_setup_ff - $session_spread} continue
  if {$hold_ss <= $target_hold_ss} {
    dict set rows $name [format "  %-14s %s  left: hold at SS is not over its target" $name [figures_text $figures]]
    continue
  }
  set chain [hold_chain $name]
  if {[llength $chain] < 2} {
    dict set rows $name [format "  %-14s %s  left: %d hold buffers on its worst hold and setup paths" $name \
      [figures_text $figures] [llength $chain]]
    continue
  }
  lappend chosen [list $name [lindex $chain 0] $figures [llength $chain]]
}

# ----------------------------------------------------------------------------
# Hold buffers onto outputs that hold too little
# ----------------------------------------------------------------------------

# Flavours give a port a few ps at a time. An output whose hold falls short
# of its target by more than session_spread at either corner takes hold
# buffers in front of its port buffer, one at a time, while its setup keeps
# setup_room over its target, until its hold is hold_room over its target
# at both corners. The room lets the threshold-voltage stage, which trims
# with flavours, take a shared launch register to a faster flavour for
# another port.
set setup_room 10.0
set hold_room   4.0
set max_port_buffers 6
# Setup that a BUFx2 takes from a port path, at SS and FF, until one is
# timed
set buffer_cost {25.0 0.0 12.0 0.0}
global_route -start_incremental

proc output_figures {port} {
  set figures {}
  foreach {side scene} {max slow min slow max fast min fast} {
    set path [worst_path [find_timing_paths -to [get_ports $port] -path_delay $side \
                -scenes $scene -group_path_count 1]]
    lappend figures [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
  return $figures
}

proc short_of {figures targets checks room} {
  foreach index $checks {
    set figure [lindex $figures $index]
    if {$figure ne "" && $figure < [lindex $targets $index] + $room} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set added {}
set edited_insts {}
set buffer_index 0
dict for {name targets} [port_targets] {
  set port [get_ports $name]
  if {[get_property $port direction] ne "output"} continue
  set figures [output_figures $name]
  if {![short_of $figures $targets {1 3} [expr {-$session_spread}]]} continue
  set driver [driver_of [[$block findBTerm $name] getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    dict set rows $name [format "  %-14s %s  left: no port buffer" $name [figures_text $figures]]
    continue
  }
  set before_figures $figures
  set count 0
  set cost $buffer_cost
  while {$count < $max_port_buffers && [short_of $figures $targets {1 3} $hold_room]} {
    if {[short_of [lmap figure $figures step $cost {expr {$figure eq "" ? "" : $figure - $step}}] \
          $targets {0 2} $setup_room]} break
    set load [$driver findITerm A]
    lassign [$driver getLocation] x y
    set buffer_name port_hold[incr buffer_index]
    set load_pin [get_pins [$driver getName]/A]
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $load_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set new_buffer [driver_of [[$driver findITerm A] getNet]]
    if {$new_buffer eq "" || ![string match ${buffer_name}* [$new_buffer getName]]} {
      utl::error FLW 782 "No new buffer in front of [$driver getName] on $name."
    }
    lappend edited_insts $new_buffer
    incr count
    set previous $figures
    set figures [output_figures $name]
    set cost [lmap old $previous new $figures default $buffer_cost {
      expr {$old eq "" || $new eq "" ? $default : max($default, $old - $new)}
    }]
  }
  if {$count == 0} {
    dict set rows $name [format "  %-14s %s  left: its setup has no room for a hold buffer" $name \
      [figures_text $figures]]
    continue
  }
  lappend added [list $name $before_figures $figures $count]
  utl::info FLW 783 "$name: $count hold buffers, [figures_text $before_figures] before,\
    [figures_text $figures] after, as timed here"
}

# ----------------------------------------------------------------------------
# Larger drivers on port paths short of setup
# ----------------------------------------------------------------------------

# An input left short of its setup target by more than session_spread,
# with too few hold buffers to give one up, or an output so short that
# took no hold buffers, has the cells of its worst setup path sized up one
# step at a time, the step that gains the most first, while no pin of the
# cell falls under the hold floor, the port's hold stays over its targets
# and no other port whose paths pass the cell falls further under its
# targets. The port buffers' trees, built for slew, fan out to dozens of
# loads (hwdata[1]: 66 and 41), and the read multiplexer of hrdata runs
# behind one read-select inverter with 17 loads (run 026: INVx1,
# 123.6 ps of slew at SS), which hrdata[8]'s target, raised for the
# revision's ID gate (port_groups.tcl), asks more of.
set hold_floor 14.0
set setup_aim   2.0
set max_sizes   8
set dont_use_patterns $::env(DONT_USE_CELLS)

proc drive_of {name} {
  if {![regexp {x(\d+)(?:p(\d+))?f?_ASAP7} $name -> whole fraction]} {
    if {[regexp {xp(\d+)_ASAP7} $name -> fraction]} {
      return [expr {"0.$fraction" + 0.0}]
    }
    return ""
  }
  expr {$fraction eq "" ? double($whole) : "$whole.$fraction" + 0.0}
}

# The next two sizes of a cell in its own function and flavour
proc larger_masters {inst} {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master_name -> family flavour]} {
    return {}
  }
  set drive [drive_of $master_name]
  set pins [lib_pin_names $master_name]
  set larger [dict create]
  foreach cell [get_lib_cells -quiet ${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[dict exists $larger $name]} continue
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name]} continue
    set used 1
    foreach pattern $::dont_use_patterns {
      if {[string match $pattern $name]} { set used 0 }
    }
    set size [drive_of $name]
    if {!$used || $size eq "" || $size <= $drive || [lib_pin_names $name] ne $pins} continue
    dict set larger $name $size
  }
  set ranked [lsort -real -stride 2 -index 1 $larger]
  lrange [dict keys $ranked] 0 1
}

proc lib_pin_names {cell_name} {
  lsort -unique [lmap pin [get_lib_pins -of_objects [get_lib_cells -quiet $cell_name]] {
    get_property $pin name}]
}

proc setup_deficit {figures targets} {
  set deficit 0.0
  foreach index {0 2} {
    set figure [lindex $figures $index]
    if {$figure ne "" && $figure < [lindex $targets $index] + $::setup_aim} {
      set deficit [expr {$deficit + [lindex $targets $index] + $::setup_aim - $figure}]
    }
  }
  return $deficit
}

# A port's four figures, whichever its direction
proc figures_of {name} {
  if {[get_property [get_ports $name] direction] eq "input"} {
    return [port_figures $name]
  }
  output_figures $name
}

# The other ports with targets whose timing a larger cell can change: the
# input ports behind its inputs, the output ports after its outputs, and
# the ports after the drivers of its inputs, which take its larger input
# load
proc related_ports {inst asking} {
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 0} continue
    if {[$iterm isOutputSignal]} {
      set found [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set found [get_fanin -to $pin -startpoints_only -flat]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver]} {
        lappend found {*}[get_fanout -from $driver -endpoints_only -flat]
      }
    }
    foreach object $found {
      if {![$object is_top_level_port]} continue
      set name [get_full_name $object]
      if {$name ne $asking && [dict exists $::targets_of $name] && $name ni $ports} {
        lappend ports $name
      }
    }
  }
  return $ports
}

# Each related port's shortfall against its four targets
proc related_deficits {ports} {
  lmap name $ports {port_deficit [figures_of $name] [dict get $::targets_of $name]}
}

proc hold_kept {inst figures targets {related {}} {related_before {}}} {
  foreach index {1 3} {
    set figure [lindex $figures $index]
    if {$figure ne "" && $figure < [lindex $targets $index]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [get_property $pin slack_min] < $::hold_floor} {
      return 0
    }
  }
  foreach before $related_before after [related_deficits $related] {
    if {$after > $before + 0.05} {
      return 0
    }
  }
  return 1
}

set resized {}
set targets_of [port_targets]
set skipped_ports [concat [lmap entry $chosen {lindex $entry 0}] [lmap entry $added {lindex $entry 0}]]
dict for {name targets} $targets_of {
  if {$name in $skipped_ports} continue
  set figures [figures_of $name]
  if {[setup_deficit $figures $targets] <= $session_spread} continue
  set before_figures $figures
  set steps {}
  while {[llength $steps] < $max_sizes && [setup_deficit $figures $targets] > 0.0} {
    set side [expr {[lindex $figures 0] < [lindex $targets 0] + $setup_aim ? "slow" : "fast"}]
    set best ""
    foreach inst [path_insts $name max $side] {
      if {[regexp {^(port_)?hold\d+$} [$inst getName]] || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      if {[$master isSequential]} continue
      set larger_list [larger_masters $inst]
      if {[llength $larger_list] == 0} continue
      set related [related_ports $inst $name]
      set related_before [related_deficits $related]
      foreach larger $larger_list {
        replace_cell [$inst getName] $larger
        set trial [figures_of $name]
        set gain [expr {[setup_deficit $figures $targets] - [setup_deficit $trial $targets]}]
        if {$gain > 0.5 && [hold_kept $inst $trial $targets $related $related_before]
            && ($best eq "" || $gain > [lindex $best 0])} {
          set best [list $gain $inst [$master getName] $larger $trial]
        }
        replace_cell [$inst getName] [$master getName]
      }
    }
    if {$best eq ""} break
    lassign $best gain inst from to figures
    replace_cell [$inst getName] $to
    lappend steps "[$inst getName] $from -> $to"
    if {$inst ni $edited_insts} {
      lappend edited_insts $inst
    }
  }
  if {[llength $steps] == 0} {
    dict set rows $name [format "  %-14s %s  left: no larger cell on its worst setup path gains\
      within the hold limits" $name [figures_text $figures]]
    continue
  }
  lappend resized [list $name $before_figures $figures $steps]
  utl::info FLW 784 "$name: [join $steps {, }]; [figures_text $before_figures] before,\
    [figures_text $figures] after, as timed here"
}

# No change: the routed database goes on unchanged
if {[llength $chosen] == 0 && [llength $edited_insts] == 0} {
  # file copy keeps the routed database's date, which would leave the copy
  # older than this stage's stamp and start the stage again at every make
  file copy -force $build/5_2_route.odb $build/5_2_chains.odb
  file mtime $build/5_2_chains.odb [clock seconds]
  set report [open $reports/port_chains.rpt w]
  puts $report "Port paths changed: 0 (both corners timed in one session, ps)"
  puts $report "No port falls short of its targets by more than $session_spread ps in a way\
    that this stage mends; 5_2_chains.odb is 5_2_route.odb unchanged."
  if {[dict size $rows]} {
    puts $report "\nPorts short of a target and left as they are:"
    puts $report [join [dict values $rows] \n]
  }
  close $report
  utl::info FLW 770 "No port path to change; 5_2_chains.odb is the routed database unchanged."
  exit
}
if {[llength $chosen]} {
  utl::info FLW 780 "Hold buffers to take off: [join [lmap entry $chosen {
    format "%s on %s" [[lindex $entry 1] getName] [lindex $entry 0]}] {, }]"
}

# ----------------------------------------------------------------------------
# The buffers leave the netlist
# ----------------------------------------------------------------------------

# The global router follows the edits and routes the joined nets again at
# the end, around every other net's wires.
set joined {}
set removed {}
foreach entry $chosen {
  lassign $entry name inst
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net  [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    utl::error FLW 771 "[$inst getName] on $name is not connected on both sides."
  }
  if {[llength [$out_net getBTerms]] > 0} {
    utl::error FLW 772 "[$inst getName] on $name drives a port."
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  $input disconnect
  $output disconnect
  lappend removed "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set joined [$in_net getName] $in_net
}

# ----------------------------------------------------------------------------
# New and larger cells placed
# ----------------------------------------------------------------------------

# Every other cell is locked, so that legalization moves only the new
# buffers and the resized drivers, and the clock tree stays where it is.
if {[llength $edited_insts]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $edited_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
foreach inst $edited_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set joined [$net getName] $net
    }
  }
}

foreach net [dict values $joined] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
foreach net [dict values $joined] {
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 773 "Net [$net getName] of a changed port path has no route guides."
  }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router stops with DRT-1231 on the scan-enable pin of one register
# whose net no change here touches, as it did in every ECO stage on this
# base; the nets of eco/access_nets.txt lose their wires first, as there,
# and are routed again with the joined nets (run 022's first routing here
# stopped so after 39 minutes). The thread count is fixed by the session,
# so the result repeats, and the router keeps the routing stage's bound
# of 24 passes.
set root [file dirname [file dirname $::env(FLOW_SCRIPTS)]]
set access_file [open $root/eco/access_nets.txt]
set access_nets {}
foreach line [split [read $access_file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  # The database keeps the brackets of flattened names escaped
  set iterm [$block findITerm [string map {\[ \\\[ \] \\\]} $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 781 "No connected pin $name of eco/access_nets.txt in the routed base."
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend access_nets [$net getName]
}
close $access_file
tee -variable log [list detailed_route -output_drc $reports/port_chains_drc.rpt \
  -droute_end_iter 24 -verbose 1]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {[llength $counts] == 0} {
  utl::error FLW 774 "The detailed router's violation count was not found in its log."
}
set violations [lindex $counts end]
if {![design_is_routed -verbose]} {
  utl::error FLW 775 "Some nets are not routed."
}
write_db $build/5_2_chains.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_to $after_spef
read_parasitics $after_spef
set after_setup [block_slack max slow]
set hold_after [list [block_slack min slow] [block_slack min fast]]

set report [open $reports/port_chains.rpt w]
puts $report "Port paths changed: [expr {[llength $chosen] + [llength $added] + [llength $resized]}]\
  (both corners timed in one session, ps)"
puts $report "Columns: setup at SS, hold at SS, setup at FF, hold at FF; targets are $port_reference figures less $port_allowance ps"
set table_format "  %-14s %-27s %-27s %-27s %s"
puts $report "\nHold buffers taken off input chains: [llength $chosen]"
puts $report [format $table_format port targets before after "buffer taken off, of the hold buffers on both paths"]
foreach entry $chosen removed_text $removed {
  lassign $entry name inst figures count
  puts $report [format "  %-14s %s  %s  %s  %s of %d" $name \
    [figures_text [dict get [port_targets] $name]] [figures_text $figures] \
    [figures_text [port_figures $name]] $removed_text $count]
}
puts $report "\nHold buffers put in front of output port buffers: [llength $added]"
puts $report [format $table_format port targets before after "buffers"]
foreach entry $added {
  lassign $entry name figures estimate count
  puts $report [format "  %-14s %s  %s  %s  %d" $name \
    [figures_text [dict get [port_targets] $name]] [figures_text $figures] \
    [figures_text [output_figures $name]] $count]
}
puts $report "\nPort paths with drivers sized up: [llength $resized]"
puts $report [format $table_format port targets before after "cells"]
foreach entry $resized {
  lassign $entry name figures estimate steps
  puts $report [format "  %-14s %s  %s  %s  %s" $name \
    [figures_text [dict get [port_targets] $name]] [figures_text $figures] \
    [figures_text [figures_of $name]] [join $steps {, }]]
}
foreach entry $resized {
  dict unset rows [lindex $entry 0]
}
if {[dict size $rows]} {
  puts $report "\nPorts short of a target and left as they are:"
  puts $report [join [dict values $rows] \n]
}
puts $report [format "\nWorst setup at SS %.1f ps before, %.1f after; hold at SS %.1f, at FF %.1f after" \
  $before_setup $after_setup {*}$hold_after]
puts $report "Nets routed again: [dict size $joined]; wires taken off before routing, from\
  eco/access_nets.txt: [join $access_nets {, }]"
puts $report "Detailed routing: markers after each pass [join [lmap {line count} $counts {set count}] {, }]"
puts $report "Detailed routing violations: $violations"
close $report

if {$violations > 0} {
  utl::warn FLW 776 "Detailed routing ends with $violations violations."
}
utl::info FLW 777 "[llength $chosen] hold buffers taken off input chains, [llength $added] outputs\
  given hold buffers, [llength $resized] port paths given larger drivers; 5_2_chains.odb written."
