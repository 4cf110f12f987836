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

![Routed layout, run 009](runs/009_routed.png)

This is release 1.0. Both revisions were built by one `make signoff` from a
clean clone of commit `f04256e` (run 009, runs/009_release_build.rst), and
every figure below comes from that run. Release 1.0 is not signed off.
Each revision passes every sign-off check but one: the clock slew of one
net at the west edge, where the clock tree stage moved 21 of the input
port registers to bring the port-register skew within its limit, reads
79.6 ps at TT in the base and 81.8 ps in the revision against the
specification's 60 ps. That item stands in `signoff/pending` with the
three attempts at the port-register skew behind it, and release 1.0
carries it. `signoff run --release` therefore fails on both revisions.
The scan-enable slew of run 007, the port-register skew and the
revision's corner-spacing markers are closed.

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off views of both revisions
are in `handoff/`, with a manifest of every delivered file, and the release
notes are doc/release_notes.rst.

## Targets and results

The following table gives each target with the figure of run 009
(commit `f04256e`).

| Target | Specification | Base | Pulse-reject revision |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +21.6 ps at SS, +184.2 ps at TT, +245.0 ps at FF (extracted) | +21.6 ps at SS, +183.7 ps at TT, +244.1 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +857.3 ps at SS (finish stage, extracted) | the same to 1 ps |
| Hold, every corner and mode | no violation, 8 ps uncertainty | +20.0 ps at SS, +14.1 ps at TT, +5.7 ps at FF | +20.1 ps at SS, +14.2 ps at TT, +5.5 ps at FF |
| Shift mode | 100 MHz | setup +844.2 ps; `scan_en` within its 30% budget (hold +33.8 ps at FF) | setup +844.2 ps; `scan_en` hold +34.5 ps at FF |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized, 47,334 placed, 12 macros | 43,352 synthesized, 47,377 placed |
| Starting utilization | 53% | 52.95% at the floorplan, 55.86% routed | 55.87% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um | the same (frozen) |
| SLVT share | at most 35% of cells | 0.35% (164 cells) | 0.35% |
| Static IR drop | at most 3% a rail | 0.62% (workload at TT, 86.4 mW) | 0.62% (86.5 mW) |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; DRC and LVS pass; no shape on a reserved M7 track | the same |
| Electrical | Liberty's slew, capacitance and fanout | passes; worst `scan_en` load 177.1 ps at SS | passes |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | 81.2 ps at SS, 79.6 ps at TT on one net (pending) | 83.4 ps at SS, 81.8 ps at TT (pending) |
| Clock tree | balanced by the tree builder | 1,578 builder cells, 24 slew copies and buffers, 21 gate delays; skew 78.1 ps at SS; clock power 6.2 mW at TT | frozen |
| Port-register skew | 30 ps | -17.1 ps at SS, -14.2 ps at TT, +15.9 ps at FF | -16.6 ps at SS, -14.2 ps at TT, +17.2 ps at FF |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops in chains 0 and 1, shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | at most 150 cells added or moved | | 57 added, 0 moved, 520 nets rerouted; equivalent to the patched RTL; routing and DRC pass |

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
revisions), the port-register skew (within 17.2 ps at every corner) and
the revision's routing (no router or DRC marker).

Open, in `signoff/pending` with its figure and cause, and carried by
release 1.0:

- clocks (both revisions) and the own clock slew check: 21 clock pins of
  the input port registers at 79.6 ps of slew at TT (81.8 ps in the
  revision) against 60 ps, and 81.2 ps at SS against 75 ps. The tree stage
  moved those registers, which read more than 10 ps late on its estimate,
  onto one slew copy's net. A cap on the registers a net may take was
  tried on the tree stage's estimate and left a port register 54.9 ps
  late, so it was not built (runs/009, section 3).

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

`make signoff` took 2 h 47 min in run 009, the layout stages on six threads
and the routing stages on eight: synthesis 50 s, floorplan 50 s, placement
195 s, clock trees 679 s, routing 3,425 s (peak 22.1 GB), finish 104 s, the
revision's synthesis 60 s, ECO 778 s and a second routing session 2,414 s
(21.9 GB), its finish 86 s, the base's sign-off 650 s (8.7 GB) and own
checks 359 s, the revision's sign-off 761 s (9.4 GB) and own checks 356 s.
`make views` took 269 s. It returns a failing status while a check fails.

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
