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

![Routed layout, run 010](runs/010_routed.png)

This is release 1.0 in progress. The figures below come from run 010, in
which both revisions were built by one `make signoff` from a clean clone of
commit `b3a6a79` (runs/010_release_build.rst). In that run each revision
passed every sign-off check but one, by 0.3 ps: one leaf net of the
estimator's gated capture clock, whose driver stood 44 um from its
farthest register, was routed on M2 and M3 and read 60.3 ps of clock slew
at TT in the base (60.4 ps in the revision) on three pins, against the
specification's 60 ps, so `signoff run --release` failed on both. Commit
`657f533` moves every leaf buffer of the clock tree that stands more than
15 um from its registers' centre to that centre right after the tree
builder; a routed trial of the base on run 010's placement read at most
58.5 ps at TT and passed sign-off's `clocks` check. With it the pending
list is empty, and the release build of both revisions from a clean clone
of `657f533` (run 011) has not yet been recorded here, so release 1.0 is
not signed off until its record lands. The port-register skew (+22.3 ps
at SS against 30 ps), the scan-enable slew and the revision's
corner-spacing markers stay closed in run 010.

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off views of both revisions
are in `handoff/`, with a manifest of every delivered file, and the release
notes are doc/release_notes.rst.

## Targets and results

The following table gives each target with the figure of run 010
(commit `b3a6a79`).

| Target | Specification | Base | Pulse-reject revision |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +24.5 ps at SS, +181.4 ps at TT, +248.8 ps at FF (extracted) | +24.6 ps at SS, +182.4 ps at TT, +248.6 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +857.7 ps at SS (finish stage, extracted) | +857.8 ps |
| Hold, every corner and mode | no violation, 8 ps uncertainty | +27.3 ps at SS, +17.0 ps at TT, +7.0 ps at FF | +27.3 ps at SS, +17.0 ps at TT, +6.2 ps at FF |
| Shift mode | 100 MHz | setup +811.0 ps; `scan_en` within its 30% budget (hold +35.2 ps at FF) | setup +811.0 ps; `scan_en` hold +37.2 ps at FF |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized, 47,207 placed, 12 macros | 43,352 synthesized, 47,247 placed |
| Starting utilization | 53% | 52.95% at the floorplan, 55.83% routed | 55.85% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um | the same (frozen) |
| SLVT share | at most 35% of cells | 0.42% (198 cells) | 0.42% |
| Static IR drop | at most 3% a rail | 0.69% (workload at TT, 86.4 mW) | 0.70% (86.4 mW) |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; DRC and LVS pass; no shape on a reserved M7 track | the same |
| Electrical | Liberty's slew, capacitance and fanout | passes; worst `scan_en` load 180.4 ps at SS | passes |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | 64.4 ps at SS; 60.3 ps at TT on three pins of one leaf net (pending) | 64.4 ps at SS; 60.4 ps at TT (pending) |
| Clock tree | balanced by the tree builder | 1,578 builder cells, 24 slew copies and buffers, 21 gate delays, 3 buffers lifted one level; skew 57.2 ps at SS; clock power 6.2 mW at TT | frozen |
| Port-register skew | 30 ps | +22.3 ps at SS, +18.2 ps at TT, +15.6 ps at FF | +23.1 ps at SS, +19.1 ps at TT, +16.3 ps at FF |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops in chains 0 and 1, shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | at most 150 cells added or moved | | 54 added, 0 moved, 526 nets rerouted; equivalent to the patched RTL; routing and DRC pass |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document, integration notes, release
notes and plan review table, the reference model and its vectors at one
lane, the frozen one-lane RTL, the testbench (twelve runs, coverage 99.7% of
lines and 99.3% of branches, mutants 30/30 and 19/20), constraints for
`func` and `shift`, the revision's RTL patch, model and vectors, the own
stages from synthesis to GDS for both revisions, `make signoff` from a
clean clone for both, `make views` and the hand-off folder with its
manifest. Run 009 closed the scan-enable slew (electrical passes on both
revisions) and the revision's routing (no router or DRC marker), and run
010 keeps the port-register skew within 23.1 ps at every corner without
overloading a clock net.

Open: the clock slew item of run 010 (both revisions, and the own clock
slew check): three clock pins of one leaf net read 60.3 ps at TT (60.4 ps
in the revision) against 60 ps, because the net's driver stood 44 um from
its farthest register and the global router, which keeps the clock layers
only for clock nets that drive no register, ran it about 25 um on M2 and
M3. Commit `657f533` carries the remedy (leaf buffers moved to their
registers' centre; 58.5 ps at TT in a routed trial of the base) and empties
`signoff/pending`; the item closes only when a release build of both
revisions from that commit signs off (record of run 010, section 4).

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

`make signoff` took 2 h 37 min in run 010, the layout stages on six threads
and the routing stages on eight: synthesis 45 s, floorplan 48 s, placement
203 s, clock trees 714 s, routing 3,216 s (peak 22.4 GB), finish 82 s, the
revision's synthesis 41 s, ECO 2,553 s (22.8 GB), its finish 84 s, the
base's sign-off 695 s (8.9 GB) and own checks 378 s, the revision's
sign-off 952 s (10.5 GB) and own checks 358 s.
`make views` took 232 s. It returns a failing status while a check fails.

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
`scripts/check_floorplan.tcl`, in about 10 minutes on six threads. `build/` holds every output and is not committed.

`make signoff` builds every stage of the base to the GDS, then the
pulse-reject revision (`make eco`: the patches of `eco/` applied to a copy
of the RTL, its synthesis, and `flow/scripts/eco.tcl` on the base's final
database), runs the whole sign-off and the project's own checks on each
revision, and prints each step's time and peak memory. The own checks are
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
tie nets, and `make picture` the layout picture of the run records. A stage
runs again only when the content of its inputs changes.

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
