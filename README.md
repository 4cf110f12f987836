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

![Routed layout, run 011](runs/011_routed.png)

This is release 1.0, signed off. Both revisions were built by one `make
signoff` from a clean clone of commit `657f533` (run 011,
runs/011_release_build.rst), and on that build both pass `signoff run
--release`: SIGNOFF PASS for the base (30 checks) and for the pulse-reject
revision (31 checks), in `func` and `shift` at SS, TT and FF, with every
own check passing and `signoff/pending` empty. Every figure below comes
from that run. Run 011 closed the last open item, the clock slew of one
leaf clock net that run 010 routed on M2 and M3 (60.3 ps at TT against 60
ps): the tree stage now moves each leaf buffer that stands more than 15 um
from its registers' centre to that centre, and the same pin reads 14.0 ps.

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off views of both revisions
are in `handoff/`, with a manifest of every delivered file, and the release
notes are doc/release_notes.rst.

## Targets and results

The following table gives each target with the figure of run 011
(commit `657f533`).

| Target | Specification | Base | Pulse-reject revision |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +23.2 ps at SS, +156.9 ps at TT, +229.6 ps at FF (extracted) | +24.0 ps at SS, +154.7 ps at TT, +228.1 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +856.6 ps at SS (finish stage, extracted) | +856.4 ps |
| Hold, every corner and mode | no violation, 8 ps uncertainty | +19.6 ps at SS, +13.5 ps at TT, +4.6 ps at FF | +20.2 ps at SS, +13.5 ps at TT, +5.5 ps at FF |
| Shift mode | 100 MHz | setup +808.9 ps; `scan_en` within its 30% budget (hold +37.0 ps at FF) | setup +808.9 ps; `scan_en` hold +37.3 ps at FF |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized, 47,101 placed, 12 macros | 43,352 synthesized, 47,141 placed |
| Starting utilization | 53% | 52.95% at the floorplan, 55.81% routed | 55.82% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um | the same (frozen) |
| SLVT share | at most 35% of cells | 0.34% (162 cells) | 0.34% |
| Static IR drop | at most 3% a rail | 0.69% (workload at TT, 86.4 mW) | 0.69% (86.4 mW) |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; DRC and LVS pass; no shape on a reserved M7 track | the same |
| Electrical | Liberty's slew, capacitance and fanout | passes; worst `scan_en` load 185.2 ps at SS | passes; 185.2 ps |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | tree pins 63.6 ps at SS, 58.5 ps at TT, 57.5 ps at FF (own check); register clock pins 37.2 ps at TT (sign-off) | the same |
| Clock tree | balanced by the tree builder | 1,578 builder cells, 50 leaf buffers moved to their registers, 18 slew copies, 21 gate delays, 3 buffers lifted one level; skew 64.6 ps at SS; clock power 6.2 mW at TT | frozen |
| Port-register skew | 30 ps | -12.4 to +16.1 ps at SS, -12.9 to +12.6 ps at TT, -13.5 to +10.6 ps at FF | -12.3 to +15.6 ps at SS, -12.9 to +12.2 ps at TT, -13.5 to +10.3 ps at FF |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops in chains 0 and 1, shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | at most 150 cells added or moved | | 54 added, 0 moved, 525 nets rerouted; equivalent to the patched RTL; routing and DRC pass |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document, integration notes, release
notes and plan review table, the reference model and its vectors at one
lane, the frozen one-lane RTL, the testbench (twelve runs, coverage 99.7% of
lines and 99.3% of branches, mutants 30/30 and 19/20), constraints for
`func` and `shift`, the revision's RTL patch, model and vectors, the own
stages from synthesis to GDS for both revisions, `make signoff` from a
clean clone for both, `make views` and the hand-off folder with its
manifest, and release 1.0 itself: both revisions signed off with the
release bars in run 011. Run 009 closed the scan-enable slew and the
revision's routing, run 010 the port-register skew without an overloaded
clock net, and run 011 the clock slew of the leaf nets.

Open: nothing is pending. Passed with little to spare, and named in the
integration notes: hold inside the block at FF (+4.6 ps in the base, on a
shift path between two leaves), one upper net of the line buffer's gated
clock (58.5 ps at TT on the own check against 60 ps) and `px_ready`'s
setup at SS (+23.2 ps, also the worst setup path). The time file of
synthesis is rewritten by the own checks' `make` calls, so the closing
table of `make signoff` shows under a second for it (record of run 011,
section 7).

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

`make signoff` took 3 h 24 min in run 011 (peak 22.2 GB), the layout
stages on six threads and the routing stages on eight, on a machine that
ran each step 1.1 to 1.9 times as long as run 010's: synthesis 72 s,
floorplan 91 s, placement 337 s, clock trees 1,063 s, routing 3,962 s
(22.2 GB), finish 119 s, the revision's synthesis 64 s, ECO 1,007 s and a
second routing pass of 2,922 s after DRT-1231 on one net, its finish 98 s,
the base's sign-off 775 s (9.0 GB) and own checks 411 s, the revision's
sign-off 811 s (10.5 GB) and own checks 445 s. `make views` took 354 s,
and the two release runs side by side 1,687 s and 1,635 s. `make signoff`
returns a failing status because its `rebuilt` check runs before the
views are written; the release runs pass it.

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
