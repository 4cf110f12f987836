# ============================================================================
# eco.tcl   Pulse-reject revision on the routed base, on metal and vias alone
# ============================================================================

# The revision is built from the base's spare cells only. The script
# connects spares, takes their inputs off their tie cells where the change
# uses them, and routes the changed nets. No cell is added, removed, moved,
# resized or renamed, and the fill stays, so the base layers are those of
# the base. The map of the change onto the spares is the Curlew-CFE
# specification, section 14.4, and eco.rpt gives it as built.

source $::env(FLOW_SCRIPTS)/setup.tcl

set ::clock_tree_built 1
load_design $::env(BASE)/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file delete $::env(BUILD)/eco_access_nets.txt

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every cell's master, place and orientation, to show at the end that none
# of them changed
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set start_state [cell_state]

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

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 604 "No net $name in the base."
  }
  return $net
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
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

# Nets take another stem than the cells, because a SPEF reader takes
# NAME:NODE for a pin of instance NAME wherever one exists.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  touch $net
  return $net
}

# The output net of an inverter that reads the given net, where the base
# has one: the true value of a register that has only QN. The routing
# stage's hold repair can put a buffer between the register and its
# inverter (line[1] in run 025), so the search goes on through buffers.
proc inverter_after {net depth} {
  set buffered {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[string match INV* $master]} {
      return [$output getNet]
    }
    if {[string match BUF* $master]} {
      lappend buffered [$output getNet]
    }
  }
  if {$depth < 3} {
    foreach next $buffered {
      set inverse [inverter_after $next [expr {$depth + 1}]]
      if {$inverse ne ""} {
        return $inverse
      }
    }
  }
  return ""
}

proc inverse_of {net} {
  set inverse [inverter_after $net 0]
  if {$inverse eq ""} {
    utl::error FLW 621 "No inverter reads [$net getName], directly or through buffers."
  }
  return $inverse
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The spares of every group, free until the change takes one. A spare is
# taken by master and by distance from the place where its function is
# needed, and keeps its name, place and tie cell: the inputs that the
# function uses leave the tie net, the others stay on it.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_[0-9]+$} [$inst getName]]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
set spare_map {}

# A spare is looked for within 60 um of its place, about the width of the
# sequencer's group and its registers.
proc take_spare {role master target pins {leaf ""} {reach 60.0}} {
  set master_name ${master}_ASAP7_75t_L
  if {![dict exists $::free_spares $master_name]} {
    utl::error FLW 622 "No spare $master is left for $role."
  }
  set best ""
  foreach spare [dict get $::free_spares $master_name] {
    if {$leaf ne "" && [[$spare findITerm CLK] getNet] ne $leaf} continue
    set spare_distance [distance [location_of $spare] $target]
    if {$best eq "" || $spare_distance < $best_distance} {
      set best $spare
      set best_distance $spare_distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    utl::error FLW 623 "No spare $master within $reach um of [format {(%.1f, %.1f)} {*}$target]\
      for $role[expr {$leaf eq "" ? "" : " on [$leaf getName]"}]."
  }
  dict set ::free_spares $master_name [lsearch -all -inline -not -exact \
    [dict get $::free_spares $master_name] $best]

  set dont_touch [$best isDoNotTouch]
  $best setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 603 "$master has no pin $pin."
    }
    connect $iterm $net
  }
  $best setDoNotTouch $dont_touch
  lappend ::spare_map [list $role $best]
  return $best
}

# Farthest load of a spare's output, or farthest driver of its inputs,
# for the map
proc reach_of {inst {side output}} {
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {$side eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$side eq "output" ? [$load isInputSignal] : [$load isOutputSignal]} {
        set farthest [expr {max($farthest, [distance [location_of $inst] [location_of [$load getInst]]])}]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      set port [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]]
      set farthest [expr {max($farthest, [distance [location_of $inst] $port])}]
    }
  }
  return $farthest
}

# ----------------------------------------------------------------------------
# Reject flag at the input stage
# ----------------------------------------------------------------------------

# iq_reject gets a port register on the leaf of first_port, the register of
# iq_first beside it, so that both share their port budget. The base leaves
# the port unread. The delay ahead of the register comes from the
# sequencer group's spare BUFx2, about 22 ps each at SS and 10 ps at FF on
# their short wires. Release 1.1's revision held iq_reject's group to
# +73.7 ps of hold at SS and +24.5 ps at FF (integration notes, section
# 6.3), and 1.2 may take at most 5 ps from either: in run 019, five stages
# gave +40.5 ps at SS and +15.6 ps at FF, with setup at +321 ps at SS and
# +408 ps at FF against 1.1's +261.9 and +381.9 ps, so seven stages are
# used. The group keeps five BUFx2 and two MAJx2, each of the latter a
# buffer with two inputs on its signal, for the hold stages of a second
# change of this size.
set first_port  [inst_of u_input/first_port]
set input_leaf  [net_of u_input/first_port CLK]
set reject_port [take_spare "iq_reject port register" SDFHx1 [location_of $first_port] {} $input_leaf]
set reject_qn   [new_net eco_reject_port_qn]
connect [$reject_port findITerm QN] $reject_qn

set hold_stages {BUFx2 {A} BUFx2 {A} BUFx2 {A} BUFx2 {A} BUFx2 {A} BUFx2 {A} BUFx2 {A}}
set net [net_named iq_reject]
set index 0
foreach {master inputs} $hold_stages {
  set next [new_net eco_reject_path_$index]
  set pins {}
  foreach pin $inputs {
    lappend pins $pin $net
  }
  take_spare "iq_reject hold stage $index" $master [location_of $reject_port] [concat $pins [list Y $next]]
  set net $next
  incr index
}
connect [$reject_port findITerm D] $net

# ----------------------------------------------------------------------------
# Pulse flag in the sequencer
# ----------------------------------------------------------------------------

# A pulse begins at the tile's first beat or where depth and line are both
# zero. The registers have only QN, which is high for a zero bit, and the
# base has an inverter after each, whose output is the bit itself.
set depth_qn {}
set line_q {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend depth_qn [net_of "u_sequencer/depth\\\[$bit\\\]" QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend line_q [inverse_of [net_of "u_sequencer/line\\\[$bit\\\]" QN]]
}
set counter [location_of [inst_of {u_sequencer/depth\[0\]}]]

# depth == 0: NAND2 of each pair of QN, NOR2 of two NAND2, AND2 of both
set pair_nand {}
foreach {low high} {0 1 2 3 4 5 6 7} {
  set net [new_net eco_depth_nand_$low]
  take_spare "depth bits $low and $high zero, inverted" NAND2x1 $counter \
    [list A [lindex $depth_qn $low] B [lindex $depth_qn $high] Y $net]
  lappend pair_nand $net
}
set quad_zero {}
foreach {low high} {0 1 2 3} {
  set first [expr {2 * $low}]
  set net [new_net eco_depth_zero_$first]
  take_spare "depth bits $first to [expr {$first + 3}] zero" NOR2x1 $counter \
    [list A [lindex $pair_nand $low] B [lindex $pair_nand $high] Y $net]
  lappend quad_zero $net
}
set depth_zero [new_net eco_depth_zero]
take_spare "depth zero" AND2x2 $counter [list A [lindex $quad_zero 0] B [lindex $quad_zero 1] Y $depth_zero]

# line == 0: OR2 of each pair of bits, NOR2 of both
set pair_or {}
foreach {low high} {0 1 2 3} {
  set net [new_net eco_line_or_$low]
  take_spare "line bits $low and $high, any set" OR2x2 $counter \
    [list A [lindex $line_q $low] B [lindex $line_q $high] Y $net]
  lappend pair_or $net
}
set line_zero [new_net eco_line_zero]
take_spare "line zero" NOR2x1 $counter [list A [lindex $pair_or 0] B [lindex $pair_or 1] Y $line_zero]

set position_zero [new_net eco_position_zero]
take_spare "depth and line zero" AND2x2 $counter [list A $depth_zero B $line_zero Y $position_zero]
set pulse_begin [new_net eco_pulse_begin]
take_spare "pulse begins" OR2x2 $counter [list A [net_named beat_first] B $position_zero Y $pulse_begin]
set pulse_begin_n [new_net eco_pulse_begin_n]
take_spare "pulse begins, inverted" INVx1 $counter [list A $pulse_begin Y $pulse_begin_n]

# The flag register, on the same leaf as the port register when a spare
# there is free
set pulse_reject [take_spare "pulse flag register" SDFHx1 [location_of $reject_port] {} $input_leaf]
set pulse_qn [new_net eco_pulse_reject_qn]
connect [$pulse_reject findITerm QN] $pulse_qn

# reject_now: the port flag at a pulse's first beat, else the held flag.
# Both registers give QN, so an AOI22 gives the flag itself.
set here [location_of $pulse_reject]
set reject_now [new_net eco_reject_now]
take_spare "reject_now" AOI22x1 $here [list A1 $pulse_begin A2 $reject_qn B1 $pulse_begin_n \
  B2 $pulse_qn Y $reject_now]
set reject_now_n [new_net eco_reject_now_n]
take_spare "reject_now, inverted" INVx1 $here [list A $reject_now Y $reject_now_n]

# The flag loads at every accepted beat: D = beat_valid ? reject_now :
# pulse_reject, as an AOI22 of the inverted flag and the held QN. The base
# inverts beat_valid already.
set beat_valid   [net_named beat_valid]
set beat_valid_n [inverse_of $beat_valid]
set pulse_d [new_net eco_pulse_reject_d]
take_spare "pulse flag next state" AOI22x1 $here [list A1 $beat_valid A2 $reject_now_n \
  B1 $beat_valid_n B2 $pulse_qn Y $pulse_d]
connect [$pulse_reject findITerm D] $pulse_d

# ----------------------------------------------------------------------------
# Zero samples of a rejected pulse
# ----------------------------------------------------------------------------

# Each sample register bit loads through an AO21 in the base: D = enable &
# beat_data | ~(QN | enable), where enable is beat_valid through the
# buffers that repair put in. The AO21's enable input alone takes
# beat_valid & ~reject_now, which loads zero on a rejected beat and leaves
# the hold term as it is. One AND2 for each of the base's enable nets
# serves that net's bits.
# Whether a net is the target or carries it through repair or hold buffers
proc carries {net target} {
  while {$net ne $target} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set keep_pins [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [inst_of "u_sequencer/sample_data\\\[$bit\\\]"]
  set gate [[driver_of [[$flop findITerm D] getNet]] getInst]

  # Hold repair may have put buffers between the AO21 and the register.
  while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
  }
  # Repair may have swapped the AND's two inputs, which are alike.
  set data [net_named "beat_data\\\[$bit\\\]"]
  if {![string match AO21* [[$gate getMaster] getName]]} {
    utl::error FLW 624 "sample_data\[$bit\] does not load beat_data\[$bit\] through an AO21."
  }
  if {[carries [[$gate findITerm A2] getNet] $data]} {
    set enable_pin [$gate findITerm A1]
  } elseif {[carries [[$gate findITerm A1] getNet] $data]} {
    set enable_pin [$gate findITerm A2]
  } else {
    utl::error FLW 624 "sample_data\[$bit\] does not load beat_data\[$bit\] through an AO21."
  }
  dict lappend keep_pins [$enable_pin getNet] $enable_pin
}

set enable_index 0
dict for {enable pins} $keep_pins {
  # The enable net must be beat_valid through buffers.
  set net $enable
  while {$net ne $beat_valid} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 626 "The sample registers' enable [$enable getName] is not beat_valid."
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set centre {0.0 0.0}
  foreach iterm $pins {
    lassign [location_of [$iterm getInst]] x y
    lassign $centre cx cy
    set centre [list [expr {$cx + $x / [llength $pins]}] [expr {$cy + $y / [llength $pins]}]]
  }
  set keep [new_net eco_sample_keep_$enable_index]
  take_spare "sample load unless rejected, [llength $pins] bits" AND2x2 $centre \
    [list A $enable B $reject_now_n Y $keep]
  foreach iterm $pins {
    connect $iterm $keep
  }
  incr enable_index
}

# ----------------------------------------------------------------------------
# Revision in the ID register
# ----------------------------------------------------------------------------

# ID bit 8 reads 1 in the revision: the read select of ID is ORed into the
# read data ahead of hrdata[8]'s port buffer, by an OR2 of the register
# file's group. The select's own inverter (an INVx1 after read_select[0])
# already drives the port buffers of the bits that only ID sets, and in
# run 012 a 100 um wire more on it read 335 ps of slew at SS, over
# Liberty's 320 ps. The OR2 therefore takes the select from the output of
# one of those port buffers (a BUFx2 whose input is the select itself, so
# its port carries the select), the one nearest hrdata[8]'s.
set port_net    [net_named {hrdata[8]}]
set port_buffer [[driver_of $port_net] getInst]
set read_data   [[$port_buffer findITerm A] getNet]
set id_select   [inverse_of [net_of {u_registers/read_select\[0\]} QN]]
set select_port ""
foreach iterm [$id_select getITerms] {
  set buffer [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] != 1} continue
  set buffer_distance [distance [location_of $buffer] [location_of $port_buffer]]
  if {$select_port eq "" || $buffer_distance < $select_distance} {
    set select_port $output
    set select_distance $buffer_distance
  }
}
if {$select_port eq ""} {
  utl::error FLW 628 "No port buffer carries the read select of ID."
}
set id_data [new_net eco_id_revision]
take_spare "ID revision bit" OR2x2 [location_of $port_buffer] \
  [list A $read_data B $select_port Y $id_data]
connect [$port_buffer findITerm A] $id_data
set id_report "ID bit 8 takes the read select of ID from port [[lindex [$select_port getBTerms] 0] getName]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Both new flops join the chain of first_port right after it, the port
# register first, so that the chain's ends stay where the base has them.
# Each takes the QN of the flop before it and the scan enable of
# first_port, and the last one's QN feeds first_port's former successor.
# The chain file gains both flops, and every flop after them in the chain
# keeps its polarity, since two inversions are added.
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
  # successor. The new flop takes the neighbour's QN and drives that path
  # from its own QN, buffers and all.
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
  lappend ::chain_report "[$flop getName] in chain $chain at [expr {$position + 1}], after [$neighbour getName]"
}

set chain_report {}
join_chain $reject_port $first_port
join_chain $pulse_reject $reject_port
set chain_file [open $::env(BUILD)/scan_chains_cts.txt w]
puts -nonewline $chain_file [join $chain_lines \n]
close $chain_file

# ----------------------------------------------------------------------------
# Nothing placed
# ----------------------------------------------------------------------------

# Every cell of the base keeps its master, place, orientation and status,
# and no cell is added or removed.
set end_state [cell_state]
set changed {}
dict for {name state} $start_state {
  if {![dict exists $end_state $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $end_state $name] ne $state} {
    lappend changed "$name changed"
  }
}
dict for {name state} $end_state {
  if {![dict exists $start_state $name]} {
    lappend changed "$name added"
  }
}
if {[llength $changed] > 0} {
  utl::error FLW 627 "The change touched the base layers: [join [lrange $changed 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Global routing of the changed nets
# ----------------------------------------------------------------------------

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
puts $report "Cells added: 0, removed: 0, moved: 0, resized: 0; spares used: [llength $spare_map]"
puts $report "Nets changed: [dict size $touched]"
puts $report $slack_before
puts $report "Scan: [join $chain_report {; }]"
puts $report $id_report
puts $report "\nSpare map: function, spare, master, place (um), farthest driver and load (um)"
foreach row $spare_map {
  lassign $row role inst
  puts $report [format "  %-40s %-22s %-20s (%6.1f, %6.1f) %6.1f %6.1f" $role [$inst getName] \
    [[$inst getMaster] getName] {*}[location_of $inst] [reach_of $inst input] [reach_of $inst]]
}
puts $report "\nSpares left, by master:"
dict for {master spares} $free_spares {
  puts $report [format "  %-22s %2d" $master [llength $spares]]
}
puts $report ""
close $report

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# ECO_STAGE=global stops here, for a look at the global route.
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) eq "global"} {
  exit 0
}

# The nets of eco/access_nets.txt lose their wires as well, and are
# listed for any further pass.
set root [file dirname [file dirname $::env(FLOW_SCRIPTS)]]
set access_file [open $root/eco/access_nets.txt]
set access_nets {}
foreach line [split [read $access_file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  # The database keeps the brackets of flattened names escaped
  set iterm [$block findITerm [string map {\[ \\\[ \] \\\]} $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 629 "No connected pin $name of eco/access_nets.txt in the base."
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend access_nets [$net getName]
}
close $access_file
if {[llength $access_nets] > 0} {
  set net_file [open $::env(BUILD)/eco_access_nets.txt w]
  puts $net_file [join $access_nets \n]
  close $net_file
  set report [open $reports/eco.rpt a]
  puts $report "Wires taken off before routing, from eco/access_nets.txt: [join $access_nets {, }]"
  close $report
}
route_eco 1
