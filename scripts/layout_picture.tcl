# ============================================================================
# layout_picture.tcl   Picture of the routed layout for the run records
# ============================================================================

read_db $::env(BUILD)/6_final.odb

# Signal wiring on M2 to M7 over the cells, without the supply nets, which
# would cover the picture.
save_image -width 100 -display_option {Nets/Power false} $::env(BUILD)/6_final.png
save_image -width 100 -display_option {Nets/Ground false} $::env(BUILD)/6_final.png
save_image -width 900 -display_option {Layers/M1 false} $::env(BUILD)/6_final.png
