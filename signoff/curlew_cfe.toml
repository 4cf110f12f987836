# ============================================================================
# curlew_cfe.toml   Sign-off configuration of the slice
# ============================================================================

include = "signoff/curlew_cfe.limits.toml"
design  = "design.json"
patience = 4

# The layout under judgement; -D layout=... points a partial run at an
# earlier stage's database while the flow is being closed.
[vars]
layout = "build/curlew_cfe/6_final"

[files]
synth = "build/curlew_cfe/1_synth.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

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
names  = ["iq_reject"]
reason = "pulse reject is read only by the pulse-reject revision"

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
committed = "handoff/base/curlew_cfe.lef"
built     = "build/curlew_cfe/views/curlew_cfe.lef"

[[rebuilt]]
committed = "handoff/base/curlew_cfe_*.lib"
built     = "build/curlew_cfe/views/curlew_cfe_*.lib"

[[rebuilt]]
committed = "handoff/base/curlew_cfe_*.sdc"
built     = "build/curlew_cfe/views/curlew_cfe_*.sdc"

[[rebuilt]]
committed = "handoff/base/curlew_cfe_pins.txt"
built     = "build/curlew_cfe/views/curlew_cfe_pins.txt"
