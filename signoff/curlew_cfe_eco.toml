# ============================================================================
# curlew_cfe_eco.toml   Sign-off configuration of the pulse-reject revision
# ============================================================================

include = "signoff/curlew_cfe.limits.toml"
design  = "eco/design.json"
patience = 4

# The revision's RTL and bench are the patched copies that make writes to
# build/curlew_cfe_eco/src. Its layout is the base layout after the ECO
# script, and files.synth is the patched RTL synthesized for equivalence.
[vars]
layout = "build/curlew_cfe_eco/6_final"

[files]
synth = "build/curlew_cfe_eco/1_synth.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# ---------------------------------------------------------------------------
# Frozen base layout and the revision's own targets
# ---------------------------------------------------------------------------
# The revision is a metal-only change: every cell of the base, fill and
# spares included, keeps its master, place and orientation, the clock tree
# and the pins stay, and the supply layers above the signal layers are
# untouched. Only signal wires and vias, up to M7, change.
[frozen]
start  = "build/curlew_cfe/6_final.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "metal_only"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 150

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/curlew_cfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/curlew_cfe_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros, simulated by the project's own models
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ---------------------------------------------------------------------------
# Scan, added by the flow
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike"

[[allow]]
what   = "constant_output"
names  = ["hrdata[28]", "hrdata[29]"]
reason = "no register has a bit set there: ID is 0xCFE1 in its upper half and every other register is narrower"

[[allow]]
what   = "constant_output"
names  = ["px_data[46]", "px_data[47]"]
reason = "pixel flag bits 6 and 7 are reserved and read as 0"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage"]
modes  = ["func"]
reason = "core reset, an outside pin, synchronized by cfe_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.config_request", "u_crossing.config_acknowledge", "u_crossing.status_request", "u_crossing.status_acknowledge", "u_crossing.core_configured"]
reason = "four-phase request and acknowledge of both bundles, and the core's configured level, each through cfe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.hold_enable", "u_crossing.hold_ensemble", "u_crossing.hold_f_demod", "u_crossing.hold_power_floor", "u_crossing.hold_power_ceiling", "u_crossing.hold_abort_count", "u_crossing.hold_config_fresh"]
reason = "configuration bundle, held while the request is high and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.hold_ready", "u_crossing.hold_tile_active", "u_crossing.hold_error_count", "u_crossing.hold_tile_count", "u_crossing.hold_status_fresh"]
reason = "status bundle, held while the request is high and captured on the synchronized request"

# ---------------------------------------------------------------------------
# Committed hand-off views, equal to the ones just built
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/pulse_reject/curlew_cfe.lef"
built     = "build/curlew_cfe_eco/views/curlew_cfe.lef"

[[rebuilt]]
committed = "handoff/pulse_reject/curlew_cfe_*.lib"
built     = "build/curlew_cfe_eco/views/curlew_cfe_*.lib"

[[rebuilt]]
committed = "handoff/pulse_reject/curlew_cfe_*.sdc"
built     = "build/curlew_cfe_eco/views/curlew_cfe_*.sdc"

[[rebuilt]]
committed = "handoff/pulse_reject/curlew_cfe_pins.txt"
built     = "build/curlew_cfe_eco/views/curlew_cfe_pins.txt"
