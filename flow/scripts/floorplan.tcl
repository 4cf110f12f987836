# ============================================================================
# floorplan.tcl   Die, macro row, pins, taps and power grid
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

load_design $::env(BUILD)/1_synth.v

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan settings
# ----------------------------------------------------------------------------

# The core stands 2.16 um in from the die edge, 8 rows, 40 sites and 45 M4
# tracks, so a macro on the core's south edge has its pins on M4 tracks. The
# halo is the keep-out in which tapcell cuts the rows around each macro.
set site           asap7sc7p5t
set site_width     0.054
set row_height     0.270
set margin         2.160
set aspect         1.5
set utilization    0.53
set channel        14.0
set back_gap       2.0
set stack_gap      2.16
set halo           1.08
set tap_distance   25
set tap_master     $::env(TAP_CELL_NAME)

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set bank_master {line_bank fakeram_256x128 lag_bank fakeram_256x128 power_bank fakeram7_256x32}
set banks [dict create]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {![regexp {(line_bank|lag_bank|power_bank)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    utl::error FLW 130 "Macro [$inst getName] belongs to no bank."
  }
  if {[$master getName] ne [dict get $bank_master $kind]} {
    utl::error FLW 131 "[$inst getName] is a [$master getName]."
  }
  dict set banks "$kind $index" $inst
  set macro_area [expr {$macro_area + $area}]
}
if {[dict size $banks] != 12} {
  utl::error FLW 132 "Found [dict size $banks] of the 12 bank macros."
}

# West to east: the line-buffer banks beside the input stage and the lane,
# then the accumulator banks ahead of the estimator. Each pair faces one
# channel: the left column is mirrored so that its pins face right, and a
# power bank stands on its lag bank, flush with the pin edge. The lane
# reaches all four banks of each kind, so the two accumulator channels sit
# side by side and the shared adders above their common back gap are at
# most one pair from either channel. Stacked flush, the two macros' edge
# pins (rd_out[0] of the power bank against the lag bank's top pin) broke
# the M4 spacing rule in run 003, so a gap of one M4 track and row period
# (2.16 um) stands between them.
set macro_columns {
  {{line_bank 0} MY}                    {{line_bank 1} R0}
  {{line_bank 2} MY}                    {{line_bank 3} R0}
  {{lag_bank 0} {power_bank 0} MY}      {{lag_bank 1} {power_bank 1} R0}
  {{lag_bank 2} {power_bank 2} MY}      {{lag_bank 3} {power_bank 3} R0}
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Round up to the site grid of the core.
proc snap_to_site {x} {
  expr {$::core_llx + ceil(($x - $::core_llx) / $::site_width - 1e-6) * $::site_width}
}

proc place_macro_row {} {
  set x $::core_llx
  set y $::core_lly
  set ::channels {}
  foreach {left right} $::macro_columns {
    set pin_edge_left 0
    foreach column [list $left $right] {
      set orient [lindex $column end]
      set lower [dict get $::banks [lindex $column 0]]
      set width [um [[$lower getMaster] getWidth]]
      set height [um [[$lower getMaster] getHeight]]
      place_macro -macro_name [$lower getName] -location [list $x $y] -orientation $orient -exact
      if {[llength $column] == 3} {
        set upper [dict get $::banks [lindex $column 1]]
        set upper_x [expr {$orient eq "MY" ? $x + $width - [um [[$upper getMaster] getWidth]] : $x}]
        place_macro -macro_name [$upper getName] \
          -location [list $upper_x [expr {$y + $height + $::stack_gap}]] \
          -orientation $orient -exact
        set height [expr {$height + $::stack_gap + [um [[$upper getMaster] getHeight]]}]
      }
      if {$orient eq "MY"} {
        set pin_edge_left [expr {$x + $width}]
        set x [snap_to_site [expr {$x + $width + $::channel}]]
      } else {
        lappend ::channels [list $pin_edge_left $x [expr {$y + $height}]]
        set x [snap_to_site [expr {$x + $width + $::back_gap}]]
      }
    }
  }
  set row_end [expr {$x - $::back_gap}]
  if {$row_end > $::core_urx - 20.0} {
    utl::error FLW 133 "The macro row ends at $row_end um and leaves no room east of it."
  }
  return $row_end
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The core holds cells, taps and macros at the target utilization. The taps
# depend on the rows that the macros leave, so the floorplan is built once
# without them, and again with the tap area that the first pass found.
proc build_floorplan {tap_area} {
  set area [expr {($::cell_area + $::macro_area + $tap_area) / $::utilization}]
  set m $::margin
  set height [expr {(5.0 * $m + sqrt($m * $m + 6.0 * $area)) / 3.0}]
  set rows [expr {round(($height - 2.0 * $m) / $::row_height)}]
  set ::die_height [expr {round((2.0 * $m + $rows * $::row_height) * 1000) / 1000.0}]
  set ::die_width  [expr {round($::aspect * $::die_height * 1000) / 1000.0}]
  set ::core_llx $m
  set ::core_lly $m
  set ::core_urx [expr {$::die_width - $m}]
  set ::core_ury [expr {$::die_height - $m}]

  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $::die_width $::die_height] \
    -core_area [list $::core_llx $::core_lly $::core_urx $::core_ury]
  set ::macro_row_end [place_macro_row]

  tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
    -halo_width_x $::halo -halo_width_y $::halo
  set taps 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
  }
  return $taps
}

set tap_area [build_floorplan 0.0]
set tap_area [build_floorplan $tap_area]

set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set start_utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
utl::info FLW 140 [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $core_area]
utl::info FLW 141 [format "Cells %.1f um2, taps %.1f um2, macros %.1f um2: utilization %.2f%%" \
  $cell_area $tap_area $macro_area $start_utilization]
utl::info FLW 142 [format "Macro row ends at %.3f um" $macro_row_end]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

# The chip owns every third M7 track from the die's left edge, so the router
# gets only the other two of each three.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_pitch  0.064
set m7_offset 0.016
set m7_tracks [odb::dbTrackGrid_create $block $m7]
set m7_count [expr {int(($die_width - $m7_offset) / (3 * $m7_pitch))}]
foreach free {1 2} {
  $m7_tracks addGridPatternX [expr {round(($m7_offset + $free * $m7_pitch) * $dbu)}] $m7_count \
    [expr {round(3 * $m7_pitch * $dbu)}]
}
$m7_tracks addGridPatternY [expr {round($m7_offset * $dbu)}] \
  [expr {int(($die_height - $m7_offset) / $m7_pitch) + 1}] [expr {round($m7_pitch * $dbu)}]
set_routing_rules

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Cells at the top of a channel would close the way out for its wires, so
# global placement keeps the mouth free. The blockage is soft, because the
# detailed placer counts cells under a hard one, taps included, as outside
# the rows.
set mouth_depth 4.32
foreach channel $channels {
  lassign $channel left right top
  create_blockage -region [list $left [expr {$top - $mouth_depth}] $right [expr {$top + $mouth_depth}]] \
    -soft
}

# ----------------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------------

set macro_top [expr {$core_lly + [um [[[dict get $banks {line_bank 0}] getMaster] getHeight]]}]
source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set macros [dict values $banks]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < round($core_llx * $dbu) || [$box yMin] < round($core_lly * $dbu)
      || [$box xMax] > round($core_urx * $dbu) || [$box yMax] > round($core_ury * $dbu)} {
    utl::error FLW 150 "[$inst getName] lies outside the core."
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 151 "[$inst getName] is off the manufacturing grid."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 152 "[$inst getName] overlaps [$other getName]."
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD)/2_floorplan.odb
