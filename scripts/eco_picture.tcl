# ============================================================================
# eco_picture.tcl   Close picture of the region that the revision changed
# ============================================================================

# Draws the revision's final layout around the sequencer's spare group,
# with the nets that the ECO stage made highlighted, for the run records.
# AREA gives the box in um, "x0 y0 x1 y1". The highlight needs the GUI, so
# the script runs under openroad -gui (make eco-picture), offscreen.
read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]

# Every net that the revision made is named eco_*, and iq_reject is the
# port that it reads. The base's nets that the change touched are in
# eco_nets.txt too, but are drawn as the rest.
foreach name {eco_* iq_reject} {
  if {[llength [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] $name]] == 0} {
    puts "FAIL eco_picture: no net $name in [file tail $::env(BUILD)]"
    exit 1
  }
  select -type Net -name $name -highlight 0
}
# Only the highlighted nets are drawn, over the cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true

set area [expr {[info exists ::env(AREA)] ? $::env(AREA) : "0 100 60 135"}]
save_image -area $area -width 1200 -display_option {Layers/M1 false} $::env(BUILD)/eco_region.png
puts "eco_picture: $::env(BUILD)/eco_region.png"
exit 0
