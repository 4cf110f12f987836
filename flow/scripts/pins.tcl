# ============================================================================
# pins.tcl   Port placement by interface and edge
# ============================================================================

source $::env(FLOW_SCRIPTS)/pin_order.tcl

# ----------------------------------------------------------------------------
# Layers and pitches
# ----------------------------------------------------------------------------

# East and west pins sit on M4 tracks (horizontal), north pins on M5 tracks
# (vertical). A pin takes one track in eight, and groups are kept apart by
# four more.
set edge_layer     {west M4 east M4 north M5}
set track_offset   {M4 0.012 M5 0.012}
set track_pitch    {M4 0.048 M5 0.048}
set pin_pitch      0.384
set group_gap      1.536
set pin_depth      0.240
set pin_width      0.024

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

proc ports_of {interface} {
  lindex [lsearch -index 0 -inline $::pin_order $interface] 2
}

proc span {interface} {
  expr {[llength [ports_of $interface]] * $::pin_pitch}
}

# Start of each interface along its edge, in um from the die's south or west
# corner. The input stream is centred between the macro row and the core's
# top, beside the input stage, and the pixel stream at mid height. On the
# north edge the AHB bus lies left of the middle, the core clock at the
# middle and test at the east end.
set west_length [expr {[span input_data] + [span input_control] + $group_gap}]
set west_start  [expr {($macro_top + $core_ury - $west_length) / 2}]
if {$west_start < $macro_top + 2.0} {
  utl::error FLW 120 "Input stream pins do not fit above the macro row."
}

set group_start [dict create \
  input_data    $west_start \
  input_control [expr {$west_start + [span input_data] + $group_gap}] \
  pixel         [expr {($die_height - [span pixel]) / 2}] \
  fabric        [expr {0.35 * $die_width - [span fabric] / 2}] \
  core_clock    [expr {$die_width / 2}] \
  test          [expr {$die_width - 10.0 - [span test]}] \
]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins go on tracks, so each position is rounded up to the next track.
proc snap_to_track {position layer} {
  set offset [dict get $::track_offset $layer]
  set pitch [dict get $::track_pitch $layer]
  expr {$offset + ceil(($position - $offset) / $pitch - 1e-6) * $pitch}
}

foreach group $pin_order {
  lassign $group interface edge names
  set layer [dict get $edge_layer $edge]
  set position [snap_to_track [dict get $group_start $interface] $layer]
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $position] \
          -pin_size [list $pin_depth $pin_width]
      }
      east {
        place_pin -pin_name $name -layer $layer \
          -location [list [expr {$die_width - $pin_depth / 2}] $position] \
          -pin_size [list $pin_depth $pin_width]
      }
      north {
        place_pin -pin_name $name -layer $layer \
          -location [list $position [expr {$die_height - $pin_depth / 2}]] \
          -pin_size [list $pin_width $pin_depth]
      }
    }
    set position [expr {$position + $pin_pitch}]
  }
}
