# ============================================================================
# views.tcl   Hand-off abstract, timing models and mode constraints
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(BUILD)/flow_vars.tcl

set build  $::env(BUILD)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set sdc    $::env(FLOW_SDC)
set mode   [string map [list ${design}_ ""] [file rootname [file tail $sdc]]]
set views  $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

# One corner a session, because with both loaded the fast model took the
# slow clock-to-output.
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
define_corners $corner
source $::env(PLATFORM_TCL)
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_db $build/6_final.odb
read_spef $build/6_final_[dict get {slow SS fast FF} $corner].spef

# The parasitics are read first, so that the port budgets are counted from
# the mean clock arrival of the extracted tree.
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Abstract and mode constraints
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The abstract covers every occupied layer whole, which would close the
  # chip's reserved M7 tracks over the block. Its M7 obstruction is replaced
  # by strips between those tracks, each kept a minimum wire and spacing
  # clear of the track's centre line, as check_m7_tracks.tcl requires of
  # every block shape.
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set m7     [[ord::get_db_tech] findLayer M7]
  set reach  [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set offset [expr {round(0.016 * $dbu)}]
  set group  [expr {3 * round(0.064 * $dbu)}]
  set width  [[[ord::get_db_block] getDieArea] xMax]

  set lef_file [open $views/$design.lef]
  set lef [read $lef_file]
  close $lef_file
  set m7_obstruction {(\n    LAYER M7 ;\n) +RECT +\S+ +(\S+) +\S+ +(\S+) ;\n}
  if {![regexp $m7_obstruction $lef -> layer_line y_low y_high]} {
    utl::error FLW 701 "The abstract has no single M7 obstruction to open."
  }
  set strips {}
  for {set track $offset} {$track < $width} {incr track $group} {
    set left [expr {$track + $reach}]
    set right [expr {min($track + $group - $reach, $width)}]
    if {$right > $left} {
      lappend strips [format "     RECT  %.3f %s %.3f %s ;" \
        [expr {double($left) / $dbu}] $y_low [expr {double($right) / $dbu}] $y_high]
    }
  }
  regsub $m7_obstruction $lef "$layer_line[join $strips \n]\n" lef
  set lef_file [open $views/$design.lef w]
  puts -nonewline $lef_file $lef
  close $lef_file
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The inputs get an ideal drive, since the model would otherwise count the
# SDC's driving cell into every arc.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib
