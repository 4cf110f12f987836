# ============================================================================
# eco.tcl   Pulse-reject revision on the routed base
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set ::clock_tree_built 1
load_design $::env(BASE)/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file delete $::env(BUILD)/eco_access_nets.txt
regexp {_([A-Z]+)$} $::env(TAP_CELL_NAME) -> vt

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_location [$inst getName] [$inst getLocation]
}

foreach {scene corner} {slow SS fast FF} {
  read_spef -corner $scene $::env(BASE)/6_final_$corner.spef
}
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set slack_before [slack_line before]

# The global router follows every edit below and routes the changed nets
# again at the end, around the base's routes.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist access
# ----------------------------------------------------------------------------

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 601 "No instance $name in the base."
  }
  return $inst
}

proc net_of {name pin} {
  set iterm [[inst_of $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 602 "$name/$pin has no net."
  }
  $iterm getNet
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Every net whose pins change loses its wires and is routed again.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Cells: spares first
# ----------------------------------------------------------------------------

# A spare of the wanted master nearest the given place is taken over: its
# tie cell and tie net go, and it becomes an ordinary cell under a new
# name. Where no spare is left within reach, a new cell is placed there for
# the legalizer. Each cell is given as its master and {pin net} pairs, the
# output last. The new flip-flops are new cells on their neighbour's clock
# leaf, because a spare flop hangs on whatever leaf the tree gave it, and
# its scan hop to the neighbour would then cross leaves.
set spare_reach 40.0
set added {}
set spares_used {}

proc spares_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]
        && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_cell {name master location pins {use_spare 1}} {
  set master_name ${master}_ASAP7_75t_$::vt
  lassign $location x y
  set best ""
  set best_distance [expr {$use_spare ? $::spare_reach : -1}]
  foreach spare [spares_of $master_name] {
    lassign [location_of $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set spare_name [$best getName]
    $best setDoNotTouch 0
    set tie [$::block findInst ${spare_name}_tie]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      set low [[$tie findITerm L] getNet]
      odb::dbInst_destroy $tie
    }
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        $iterm disconnect
      }
    }
    if {$tie ne "NULL" && [llength [$low getITerms]] == 0} {
      odb::dbNet_destroy $low
    }
    $best rename $name
    lappend ::spares_used "$spare_name as $name"
    set inst $best
  } else {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::added $name
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 603 "$master has no pin $pin."
    }
    connect $iterm $net
  }
  return $inst
}

# Nets take another stem than the cells, because a SPEF reader takes
# NAME:NODE for a pin of instance NAME wherever one exists.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  touch $net
  return $net
}

# ----------------------------------------------------------------------------
# Reject flag at the input stage
# ----------------------------------------------------------------------------

# iq_reject gets a port register beside the other iq_* registers, on their
# clock leaf. The base leaves the port unread, so its net has no load yet.
set first_port   [inst_of u_input/first_port]
set input_leaf   [net_of u_input/first_port CLK]
set reject_port  [eco_cell u_input/reject_port SDFHx1 [location_of $first_port] \
  [list CLK $input_leaf] 0]

# The port's path gets the same cells as iq_first's, its input buffer and
# the hold buffers that the base's repair put ahead of first_port, because
# both registers share their leaf and their port budget. The base left the
# unread port without even an input buffer.
set chain {}
set net [net_of u_input/first_port D]
while {[driver_of $net] ne "NULL"} {
  set driver [[driver_of $net] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 613 "[$driver getName] on iq_first's path is not a buffer."
  }
  set chain [linsert $chain 0 $driver]
  set net [[$driver findITerm A] getNet]
}
if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] iq_first] < 0} {
  utl::error FLW 614 "first_port's D path does not start at iq_first."
}
set net [$block findNet iq_reject]
set index 0
foreach buffer $chain {
  set next [new_net eco_reject_path_$index]
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] -> master
  eco_cell eco_reject_path_$index $master [location_of $buffer] [list A $net Y $next] 0
  set net $next
  incr index
}
connect [$reject_port findITerm D] $net
set input_path_count [llength $chain]

# ----------------------------------------------------------------------------
# Pulse flag in the sequencer
# ----------------------------------------------------------------------------

# A pulse begins at the tile's first beat or where depth and line are both
# zero. The registers have only QN, which is high for a zero bit.
set depth0   [inst_of {u_sequencer/depth\[0\]}]
set here     [location_of $depth0]
set zero_net {}
foreach group {{depth 0 3} {depth 4 7} {line 0 3}} {
  lassign $group name low high
  set pins {}
  set pin_names {A B C D}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend pins [lindex $pin_names [expr {$bit - $low}]] [net_of "u_sequencer/$name\\\[$bit\\\]" QN]
  }
  set net [new_net eco_${name}_zero_$low]
  eco_cell eco_${name}_zero_$low AND4x1 $here [concat $pins [list Y $net]]
  lappend zero_net $net
}
set all_zero [new_net eco_pulse_zero]
eco_cell eco_pulse_zero AND3x1 $here [list A [lindex $zero_net 0] B [lindex $zero_net 1] \
  C [lindex $zero_net 2] Y $all_zero]
set pulse_begin [new_net eco_pulse_begin]
eco_cell eco_pulse_begin OR2x2 $here [list A [$block findNet beat_first] B $all_zero Y $pulse_begin]
set pulse_begin_n [new_net eco_pulse_begin_n]
eco_cell eco_pulse_begin_n INVx1 $here [list A $pulse_begin Y $pulse_begin_n]

# The flag register, on the sequencer's own leaf
set pulse_reject [eco_cell u_sequencer/pulse_reject SDFHx1 $here \
  [list CLK [net_of {u_sequencer/depth\[0\]} CLK]] 0]
set reject_qn [new_net eco_reject_port_qn]
connect [$reject_port findITerm QN] $reject_qn
set pulse_qn [new_net eco_pulse_reject_qn]
connect [$pulse_reject findITerm QN] $pulse_qn

# reject_now, active low: the port flag at a pulse's first beat, else the
# held flag
set reject_now_n [new_net eco_reject_now_n]
eco_cell eco_reject_now AO22x1 $here [list A1 $pulse_begin A2 $reject_qn B1 $pulse_begin_n \
  B2 $pulse_qn Y $reject_now_n]

# The flag loads at every accepted beat.
set valid_n [new_net eco_beat_valid_n]
eco_cell eco_beat_valid_n INVx1 $here [list A [$block findNet beat_valid] Y $valid_n]
set pulse_d_n [new_net eco_pulse_reject_d_n]
eco_cell eco_pulse_reject_hold AO22x1 $here [list A1 [$block findNet beat_valid] A2 $reject_now_n \
  B1 $valid_n B2 $pulse_qn Y $pulse_d_n]
set pulse_d [new_net eco_pulse_reject_d]
eco_cell eco_pulse_reject_d INVx1 $here [list A $pulse_d_n Y $pulse_d]
connect [$pulse_reject findITerm D] $pulse_d

# ----------------------------------------------------------------------------
# Zero samples of a rejected pulse
# ----------------------------------------------------------------------------

# Each beat_data bit reaches the sample register through one gate, which
# now takes it through an AND with reject_now low. A buffer carries the
# flag to the 32 gates.
set sample_count 0
set sample_x 0.0
set sample_y 0.0
foreach inst [$block getInsts] {
  if {[string match {u_sequencer/sample_data*} [$inst getName]]} {
    lassign [location_of $inst] x y
    set sample_x [expr {$sample_x + $x}]
    set sample_y [expr {$sample_y + $y}]
    incr sample_count
  }
}
set sample_centre [list [expr {$sample_x / $sample_count}] [expr {$sample_y / $sample_count}]]
set zero_flag [new_net eco_sample_zero_n]
eco_cell eco_sample_zero_buffer BUFx6f $sample_centre [list A $reject_now_n Y $zero_flag]

for {set bit 0} {$bit < 32} {incr bit} {
  set data [$block findNet "beat_data\\\[$bit\\\]"]
  if {$data eq "NULL"} {
    utl::error FLW 604 "No net beat_data\[$bit\] in the base."
  }
  set loads {}
  foreach iterm [$data getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    utl::error FLW 605 "beat_data\[$bit\] has no load."
  }
  set zeroed [new_net eco_beat_data_zeroed_$bit]
  eco_cell eco_sample_zero_$bit AND2x2 [location_of [[lindex $loads 0] getInst]] \
    [list A $data B $zero_flag Y $zeroed]
  foreach iterm $loads {
    connect $iterm $zeroed
  }
}

# ----------------------------------------------------------------------------
# Revision in the ID register
# ----------------------------------------------------------------------------

# ID bit 8 reads 1 in the revision. The read select of ID is ORed into the
# logic ahead of hrdata[8]'s port buffer.
set port_net [$block findNet {hrdata[8]}]
set port_buffer [[$port_net getFirstOutput] getInst]
set read_data [[$port_buffer findITerm A] getNet]
set id_select [new_net eco_id_select]
eco_cell eco_id_select INVx1 [location_of $port_buffer] \
  [list A [net_of {u_registers/read_select\[0\]} QN] Y $id_select]
set id_data [new_net eco_id_revision]
eco_cell eco_id_revision OR2x2 [location_of $port_buffer] [list A $read_data B $id_select Y $id_data]
connect [$port_buffer findITerm A] $id_data

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each new flop joins the chain of the register that it stands beside,
# right after it, so that the chain's ends stay where the base has them.
# It takes the neighbour's QN and scan enable, and its own QN feeds the
# neighbour's former successor. The chain file gains the flop, and every
# flop after it in the chain changes polarity.
set chain_lines {}
set chain_file [open $::env(BUILD)/scan_chains_cts.txt]
foreach line [split [read $chain_file] \n] {
  lappend chain_lines $line
}
close $chain_file

# The chain file names instances as the netlist does, without the
# database's escapes before brackets.
proc file_name {name} {
  string map {"\\\[" "\[" "\\\]" "\]"} $name
}

proc database_name {name} {
  string map {"\[" "\\\[" "\]" "\\\]"} $name
}

proc chain_entry {name} {
  foreach line $::chain_lines {
    if {[string index $line 0] eq "#" || [llength $line] != 5} continue
    if {[lindex $line 4] eq $name} {
      return $line
    }
  }
  utl::error FLW 606 "$name is in no scan chain."
}

proc join_chain {flop neighbour} {
  lassign [chain_entry [file_name [$neighbour getName]]] chain position clock inverted
  set successor ""
  foreach line $::chain_lines {
    if {[llength $line] == 5 && [lindex $line 0] == $chain && [lindex $line 1] == $position + 1} {
      set successor [lindex $line 4]
    }
  }
  if {$successor eq ""} {
    utl::error FLW 607 "[$neighbour getName] ends chain $chain, which must keep its end."
  }
  # The shift path from the neighbour may pass hold buffers before the
  # successor. The new flop takes the neighbour's QN, on the same leaf, and
  # drives that path from its own QN, buffers and all.
  set neighbour_qn [[$neighbour findITerm QN] getNet]
  set pin [[inst_of [database_name $successor]] findITerm SI]
  while {[$pin getNet] ne $neighbour_qn} {
    set driver [driver_of [$pin getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 612 "The shift path into $successor does not come from [$neighbour getName]."
    }
    set pin [[$driver getInst] findITerm A]
  }
  connect $pin [[$flop findITerm QN] getNet]
  connect [$flop findITerm SI] $neighbour_qn
  connect [$flop findITerm SE] [[$neighbour findITerm SE] getNet]

  set lines {}
  foreach line $::chain_lines {
    if {[llength $line] == 5 && [string index $line 0] ne "#" && [lindex $line 0] == $chain} {
      lassign $line line_chain line_position line_clock line_inverted line_name
      if {$line_position > $position} {
        set line [format "%2d %5d %-4s %d %s" $chain [expr {$line_position + 1}] $line_clock \
          [expr {1 - $line_inverted}] $line_name]
      }
      lappend lines $line
      if {$line_position == $position} {
        lappend lines [format "%2d %5d %-4s %d %s" $chain [expr {$position + 1}] $clock \
          [expr {1 - $inverted}] [file_name [$flop getName]]]
      }
    } else {
      lappend lines $line
    }
  }
  set ::chain_lines $lines
  lappend ::chain_report "[$flop getName] in chain $chain after [$neighbour getName]"
}

set chain_report {}
join_chain $reject_port $first_port
join_chain $pulse_reject $depth0
set chain_file [open $::env(BUILD)/scan_chains_cts.txt w]
puts -nonewline $chain_file [join $chain_lines \n]
close $chain_file

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Only the new cells move. The fill goes first, and the finish stage places
# it again, under the same names wherever nothing new stands.
remove_fillers
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
dict for {name location} $start_location {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    lappend moved $name
  }
}

# ----------------------------------------------------------------------------
# Global routing of the changed nets
# ----------------------------------------------------------------------------

global_connect
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
foreach net [dict values $touched] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 616 "Changed net [$net getName] has no route guides."
  }
}
write_db $::env(BUILD)/5_1_grt.odb
set net_file [open $::env(BUILD)/eco_nets.txt w]
puts $net_file [join [lsort [dict keys $touched]] \n]
close $net_file

set report [open $reports/eco.rpt w]
puts $report "Cells added: [llength $added], spares used: [llength $spares_used], cells moved: [llength $moved]"
puts $report "Nets changed: [dict size $touched]"
puts $report $slack_before
puts $report "Scan: [join $chain_report {; }]"
puts $report "\nSpares used:\n  [join $spares_used "\n  "]"
puts $report "\nCells added:\n  [join $added "\n  "]"
puts $report "\nCells moved:\n  [join $moved "\n  "]\n"
close $report

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

route_eco 1
