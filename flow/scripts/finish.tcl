# ============================================================================
# finish.tcl   Fill, final views, parasitics and GDS
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set ::clock_tree_built 1
# The base's threshold-voltage stage or the revision's routing, as the
# Makefile names it
load_design $::env(FINISH_INPUT)

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set build   $::env(BUILD)
set design  $::env(DESIGN)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. The placer fills beside each cell with
# a filler of the same threshold voltage, so every flavour's are offered.
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# Every site of every row must now be taken, by a cell or by a macro that
# stands over the row.
set cells_at [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
    continue
  }
  set box [$inst getBBox]
  dict lappend cells_at [$box yMin] [list [$box xMin] [$box getDX]]
}
set row_gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set used 0
  if {[dict exists $cells_at [$box yMin]]} {
    foreach cell [dict get $cells_at [$box yMin]] {
      lassign $cell x width
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        incr used $width
      }
    }
  }
  foreach macro $macros {
    if {[$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
      incr used [expr {max(0, min([$macro xMax], [$box xMax]) - max([$macro xMin], [$box xMin]))}]
    }
  }
  if {$used < [$box dx]} {
    incr row_gaps
  }
}
if {$row_gaps > 0} {
  utl::error FLW 501 "$row_gaps rows still have empty sites after filling."
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build/6_final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The technology file names its LEFs by absolute path, because KLayout
# resolves relative ones from the DEF's folder and drops every via it can't
# find with only a warning. The macros have no layout and stay empty cells.
# The threshold-voltage stage adds RVT to synthesis's LVT and SLVT, so the
# stream reads the LEF and the layout library of each flavour that the
# cells use. Without a cell's LEF the DEF reader can't place a flipped
# instance of it.
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set lyt_file [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
foreach tag [dict keys $flavours] {
  set lef [string map [list _28_L_ _28_${tag}_] $::env(SC_LEF)]
  if {$lef ni $lefs} {
    lappend lefs $lef
  }
}
set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
if {![regsub {<lef-files>.*?</lef-files>} $lyt $lef_entries lyt]} {
  utl::error FLW 502 "The platform's KLayout technology file names no LEF."
}
set lyt_file [open $build/klayout.lyt w]
puts -nonewline $lyt_file $lyt
close $lyt_file

set cell_gds {}
foreach tag [lsort [dict keys $flavours]] {
  lappend cell_gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
      -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build/6_final.gds \
      -rd tech_file=$build/klayout.lyt -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py 2>@1} stream_log]} {
  utl::report $stream_log
  utl::error FLW 503 "Streaming 6_final.gds failed."
}
utl::report $stream_log

# The GDS must hold every instance of the database as an instance of its
# cell, and the routing's vias, which KLayout places as cells named VIA_*.
set count_script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
cells = 0
vias = 0
for inst in top.each_inst():
    if inst.cell.name.startswith("VIA"):
        vias += inst.size()
    else:
        cells += inst.size()
print(top.name, cells, vias)
}
set counts [exec $::env(PYTHON_EXE) -c $count_script $build/6_final.gds]
lassign $counts gds_top gds_instances gds_vias
set db_instances [llength [$block getInsts]]
if {$gds_top ne $design || $gds_instances != $db_instances || $gds_vias == 0} {
  utl::error FLW 504 "6_final.gds has top cell $gds_top, $gds_instances cell instances\
    (database $db_instances) and $gds_vias via instances."
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so the same parasitics are
# written under the name of each timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build/6_final_$corner.spef
}
read_spef -corner slow $build/6_final_SS.spef
read_spef -corner fast $build/6_final_FF.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage finish
set report [open $build/reports/finish.rpt a]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts $report "\nFiller cells: $fillers"
puts $report "GDS: top cell $gds_top, $gds_instances cell instances, $gds_vias via instances"
close $report
foreach scene {slow fast} {
  report_clock_skew -scenes $scene >> $build/reports/finish.rpt
  report_clock_skew -hold -scenes $scene >> $build/reports/finish.rpt
}
