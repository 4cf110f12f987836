# Curlew-CFE

Curlew-CFE is one color-flow velocity estimator slice of an ultrasound imaging
ASIC, implemented from RTL to layout in ASAP7 at a 1.0 GHz core clock. It takes
wall-filtered baseband IQ tile by tile (16 lines by 256 depth samples, for each
pulse of an ensemble of 8 to 64), forms each pixel's slow-time and fast-time
lag-one autocorrelation and power in one correlator lane, accumulates them in
twelve SRAM macros, and on the final pulse turns them into a velocity (slow-time
phase over the measured center frequency), a power and flags. Configuration and
status are on an AHB-Lite slave at 400 MHz. The level is one flat block,
`curlew_cfe`, delivered in two revisions: the base, which ignores
`iq_reject`, and the pulse-reject revision, made as an ECO on the base's
routed database.

![Routed layout of the pulse-reject revision, run 012](runs/012_routed_eco.png)

Release 1.0 is signed off: both revisions were built by one `make
signoff` from a clean clone of commit `657f533` (run 011,
runs/011_release_build.rst) and passed `signoff run --release`. Its
pulse-reject revision placed 47 new cells, which needs new base layers,
and stays buildable from `657f533`.

Release 1.1 is in preparation and is not yet released. Its pulse-reject
revision is a metal-only change on the 1.0 base: it connects 24 spare
gates and 2 spare flip-flops of the base, takes their inputs off their
tie cells, and routes the changed nets, with no cell added, removed,
moved, resized or renamed (specification, section 14.4). The base's
netlists no longer carry the checkout's path, and the base is 1.0's
layout: sign-off's `frozen` check finds 0 changes between run 012's base
and run 011's. In run 012 (runs/012_metal_only_eco.rst), a development
build, the base was built from a clean clone of commit `5b30935` and
passed sign-off (SIGNOFF PASS, 29 checks). The revision's first routing,
from commit `1e860a4`, failed `electrical` (334.8 ps of slew at SS on the
`ID` bit's select, against 320 ps); commit `002c879` mends it, and its
second routing, on a copy of the same base, passed every check (SIGNOFF
PASS, 30 checks, `frozen` 11/11 with 0 cells changed). Both sign-offs ran
without `--release`. Still open for 1.1 is its release build: one
`make signoff SIGNOFF_ARGS=--record` from a clean clone of one commit,
`signoff run --release` on both configurations and `make handoff`. The
hand-off folder holds run 012's views and reports, the release 1.1
candidate; release 1.0's hand-off is that of commit `314fb1f`.

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off views of both revisions
are in `handoff/`, with a manifest of every delivered file, and the release
notes are doc/release_notes.rst.

## Targets and results

The following table gives each target with the figures of run 012: the
base, which is release 1.0's layout and repeats run 011's figures, and the
metal-only pulse-reject revision of release 1.1 (its second routing,
commit `002c879`). Release 1.0's own revision (run 011) is in the release
notes, section 4.

| Target | Specification | Base | Pulse-reject revision, metal-only |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +23.2 ps at SS, +156.9 ps at TT, +229.6 ps at FF (extracted) | +24.4 ps at SS, +156.5 ps at TT, +228.9 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +856.6 ps at SS (finish stage, extracted) | +784.3 ps at SS (the `ID` bit's path across the die) |
| Hold, every corner and mode | no violation, 8 ps uncertainty | +19.6 ps at SS, +13.5 ps at TT, +4.6 ps at FF | +20.2 ps at SS, +13.5 ps at TT, +5.8 ps at FF |
| Shift mode | 100 MHz | setup +808.9 ps; `scan_en` within its 30% budget (hold +37.0 ps at FF) | setup +808.9 ps |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized, 47,101 placed, 12 macros | 47,101 placed (the base's cells; 26 spares now in use) |
| Starting utilization | 53% | 52.95% at the floorplan, 55.81% routed | 55.81% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um | the same (frozen) |
| SLVT share | at most 35% of cells | 0.34% (162 cells) | 0.34% |
| Static IR drop | at most 3% a rail | 0.69% at 86.4 mW (workload at TT): macros 67.2 mW (their Liberty power, 34.4 mW, with the specification's 32.8 mW added by sign-off), logic 19.2 mW (combinational 9.2, sequential 3.9, clock 6.1); conservative, about 0.42% by current at the specification's macro figures | 0.69% at 86.4 mW (the same composition) |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; DRC and LVS pass; no shape on a reserved M7 track | 0 router markers; DRC and LVS pass; layers V7 to M9 unchanged |
| Electrical | Liberty's slew, capacitance and fanout | passes; worst `scan_en` load 185.2 ps at SS | passes; the largest slew of a changed net 228.4 ps at SS (`hrdata[24]`, which now also feeds the `ID` bit) |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | tree pins 63.6 ps at SS, 58.5 ps at TT, 57.5 ps at FF (own check); register clock pins 37.2 ps at TT (sign-off) | the same (frozen tree) |
| Clock tree | balanced by the tree builder | 1,578 builder cells, 50 leaf buffers moved to their registers, 18 slew copies, 21 gate delays, 3 buffers lifted one level; skew 64.6 ps at SS; clock power 6.1 mW at TT | frozen: 0 changes |
| Port-register skew | 30 ps | -12.4 to +16.1 ps at SS, -12.9 to +12.6 ps at TT, -13.5 to +10.6 ps at FF | -12.4 to +15.7 ps at SS, -12.8 to +12.2 ps at TT, -13.4 to +10.3 ps at FF, 124 port registers with the `iq_reject` port register (-5.5 ps at SS) |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops, spares, in chain 0 after `first_port` (366 flops); shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | at most 150 cells added or moved; metal-only for 1.1 | | metal-only: 0 cells added, removed, moved or resized (`frozen` 11/11 with `base_layers`), 24 spare gates and 2 spare SDFHx1 connected, 489 nets rerouted; equivalent to the patched RTL |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document, integration notes, release
notes and plan review table, the reference model and its vectors at one
lane, the frozen one-lane RTL, the testbench (twelve runs, coverage 99.7% of
lines and 99.3% of branches, mutants 30/30 and 19/20), constraints for
`func` and `shift`, the revision's RTL patch, model and vectors, the own
stages from synthesis to GDS for both revisions, `make views` and the
hand-off folder with its manifest, and release 1.0 itself: both revisions
signed off with the release bars in run 011. For release 1.1, run 012
closed the netlist names without the checkout's path (two clean clones in
different folders repeat through the tree stage byte for byte, and the
base is 1.0's layout by sign-off's `frozen` check), the map of the
pulse-reject change onto the base's spares (specification, section
14.4), the metal-only ECO stage and its sign-off configuration, `make
signoff` writing the views before its checks, and the composition of the
power figures.

Open: the release build of 1.1 (one `make signoff SIGNOFF_ARGS=--record`
from a clean clone of one commit, `signoff run --release` on both
configurations, `make handoff`), which is also to show that `make
signoff` ends with SIGNOFF PASS and exit status 0 for both revisions on a
clean clone, and that the final netlist, database and GDS repeat in
another folder. Nothing is pending in `signoff/pending`.
Passed with little to spare, and named in the integration notes: hold
inside the block at FF (+4.6 ps in the base, on a shift path between two
leaves), one upper net of the line buffer's gated clock (58.5 ps at TT
on the own check against 60 ps) and `px_ready`'s setup at SS (+23.2 ps,
also the worst setup path).

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

In run 012, on the machine of run 011, the base's stages took synthesis
72 s, floorplan 71 s, placement 309 s, clock trees 1,142 s, routing
4,854 s (22.3 GB) and finish 137 s, the layout stages on six threads and
the routing on eight. The metal-only revision took its synthesis 125 s,
its ECO 3,848 s in one pass (24.4 GB; the first routing took 1,160 s and a second pass of 3,493 s after DRT-1231) and its finish 126 s. `make signoff`
after the stages took 3,332 s (views 309 s, the base's sign-off 927 s and
own checks 502 s, the revision's sign-off 1,317 s and own checks 524 s);
its closing table now gives synthesis its own time (72 s), where run
011's showed under a second.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog and Python 3.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/curlew_cfe.toml --only lock,design,bench,coverage,mutants`,
the pulse-reject revision's bench on its patched RTL (`signoff run
signoff/curlew_cfe_eco.toml --only design,bench`), synthesis, the floorplan
and placement stages, `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`, in 9 to 14 minutes on six threads (526 s on the machine of run 010, 800 s on that of run 011). `build/` holds every output and is not committed.

`make signoff` builds every stage of the base to the GDS, then the
pulse-reject revision (`make eco`: the patches of `eco/` applied to a copy
of the RTL, its synthesis, and `flow/scripts/eco.tcl`, the metal-only
change on the base's final database), writes the views of both (`make
views`), runs the whole sign-off and the project's own checks on each
revision, prints each step's time and peak memory, and exits with a
failing status only if a check failed. The own checks are
utilization and SLVT share, reserved M7 tracks, clock slew at every tree pin
in every corner and mode, port-register skew and clock latency, the scan
shift simulation through every chain and the four-state reset run. `make
signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, whose figures
sign-off's record check compares later runs with. `make views` writes the
hand-off views of both revisions, `make handoff-views` copies them into
`handoff/`, and `make handoff` adds each revision's sign-off report and
writes `handoff/manifest.rst` (`scripts/write_manifest.py`). `make
port-margins` reports each port group's setup and hold slack for the
integration notes, `make test-net-slew` the slew of the test, reset and
tie nets, `make eco-paths` the setup, hold and slew of every net that the
revision changed, in both revisions, `make picture` the layout picture of
the run records and `make eco-picture` a close picture of the changed
region. A stage, the views included, runs again only when the content of
its inputs changes.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, plan review, constraints and synthesis notes |
| `rtl/` | Verilog, one module a file |
| `tb/` | testbench and the macros' simulation models |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | generated vectors, scan shift and four-state checks |
| `constraints/` | SDC for each mode |
| `flow/` | synthesis configuration and the own OpenROAD stages, the ECO stage among them |
| `eco/` | patches of the pulse-reject revision |
| `scripts/` | own checks of the layout |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run records and layout pictures |
| `handoff/` | hand-off views of both revisions, their sign-off reports and the manifest |
