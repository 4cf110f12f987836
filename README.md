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

![Routed layout of the metal-only pulse-reject revision of release 1.3.2, run 027](runs/027_routed_eco.png)

The RTL repairs release 1.2's configuration and status crossings
(`rtl/cfe_crossing.v`). A receiver takes the first bundle that it
captures after its own reset only as the reference of its event count
and uses the other fields from the second bundle on, so a set applied
while the core is in reset is used by the next tile, and STATUS shows no
state from before a reset of either side (interface datasheet, sections
5.3, 7 and 8). The bench checks each of the three faults that this
removes, and each check failed on the RTL before the repair.

Release 1.3.2 is the layout of the repaired RTL, run 027
(runs/027_release_1_3_2.rst), and the hand-off folder holds its views.
Both revisions pass `signoff run --release` (SIGNOFF PASS, 30 and 31
checks) and every own check, `check-port-margins` among them: each
keeps all 60 port-group margins within 5 ps of release 1.2's same
revision, as the specification's section 12 asks. It replaces release
1.3.1 (run 026, commit `10f7bf5`, views of commit `39819b0`), whose
revision took 5.2 ps from `hrdata`'s setup at SS, and release 1.3 (run
025, commits `000d6dc` and `19f6a85`, views of commit `a03112b`), which
took up to 57.0 ps from release 1.2's port margins.

Run 027 is a clean clone built from synthesis in an empty build folder.
The clone was made at commit `b99d4d9` and brought to `3d94854` while
its routing stage ran; `3d94854` changes the port-chain stage and the
port targets, no input of a stage before the port-chain stage, so every
stage from the port-chain stage on ran at `3d94854`. `make finish` and
`make eco` built the layouts, `make write-views` the views, and the
steps of `make signoff SIGNOFF_ARGS=--record` ran by hand side by side:
`signoff run --record` on each revision, which wrote `runs/signoff.csv`,
the own checks by their make targets, `signoff run --release` on both
configurations and `make handoff`. The commits after `3d94854` change
only documents, run records, the hand-off folder, `runs/signoff.csv` and
`signoff/pending`, no stage's input, so they rebuild the same layout.
Every figure below is run 027's unless it names another run.

Releases 1.2 (run 021, commit `f33b0d5`), 1.1 (run 013, commit
`6d132fa`) and 1.0 (run 011, commit `657f533`) stay buildable from those
commits, and their hand-off folders are those of commits `b907fcd`,
`c387d39` and `314fb1f`. Release 1.2 has the three crossing faults that
1.3 removes. Each revision since 1.1 is a metal-only change on its base:
it connects 28 spares of the base, takes their inputs off their tie
cells, and routes the changed nets, with no cell added, removed, moved,
resized or renamed (sign-off's `frozen` check with `base_layers`;
specification, section 14.4).

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off folder `handoff/` holds
the views of both revisions of release 1.3.2 with a manifest of every
delivered file, and the release notes, doc/release_notes.rst, describe
release 1.3.2, with releases 1.2, 1.1 and 1.0 in their last sections.

## Targets and results

The following table gives each target with the figures of run 027 for the
base and the metal-only pulse-reject revision. Release 1.2's figures are
in the release notes, section 9.

| Target | Specification | Base | Pulse-reject revision, metal-only |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV; at least +20 ps at SS | setup +28.1 ps at SS (`px_ready`'s input path), +158.0 ps at TT, +226.6 ps at FF (extracted) | +28.9 ps at SS, +158.0 ps at TT, +226.6 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +913.6 ps at SS (finish stage, extracted) | `hrdata`, with the `ID` bit, +947.8 ps at SS |
| Hold, every corner and mode | at least +10 ps, 8 ps uncertainty | +32.5 ps at SS, +22.0 ps at TT, +12.4 ps at FF | +32.5 ps at SS, +22.0 ps at TT, +12.4 ps at FF |
| Shift mode | 100 MHz | setup +778.7 ps; `scan_en` within its 30% budget (hold +64.5 ps at FF) | setup +778.7 ps |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,378 cells synthesized, 47,305 placed, 12 macros | 47,305 placed (the base's cells; 28 spares now in use) |
| Starting utilization | 53% | 55.59% routed | 55.59% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.338 x 151.470 um, as 1.1 and 1.2 | the same (frozen) |
| SLVT share | at most 35% of cells | 0.02% (9 cells) | 0.02% |
| Logic power | at most 17.3 mW on the workload at TT, the macros left out | 16.652 mW (1.2: 16.897 mW; 1.1: 19.192 mW); by group for run 025 in the release notes, section 2.1 | 16.660 mW |
| Static IR drop | at most 3% a rail | 0.36% at 83.8 mW (workload at TT): macros 67.2 mW (their Liberty power with the specification's 32.8 mW added by sign-off), logic 16.7 mW; conservative, about 0.21% by current at the specification's macro figures (run 025) | 0.36% at 83.8 mW |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; LVS passes; DRC passes on the 77 of 384 windows that sign-off's draw covered (47,285 markers in the 15 rules that stock blocks also break, not judged; release notes, section 6); no shape on a reserved M7 track | the same on sign-off's draw (47,291 markers not judged); masks M1 to M7 and V1 to V6 changed, V7 to M9 unchanged |
| Electrical | Liberty's slew, capacitance and fanout | passes | passes |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | 66.7 ps at SS, 58.2 ps at TT, 58.7 ps at FF at the worst of 7,677 tree pins (own check) | the same (frozen tree) |
| Clock tree | balanced by the tree builder | 687 builder buffers, 40 delay buffers, 56 gate delays, 39 slew copies, 44 SRAM chain cells, no dummy load (run 025, whose tree stage had the same inputs and report); clock power 3.73 mW at TT | frozen: 0 changes, every clock wire kept |
| Port-register skew | 30 ps | clk -20.8 ps at SS, -18.5 ps at TT, -18.1 ps at FF at the worst of 123 port registers; hclk -7.4 ps at SS | clk -20.7 ps at SS over 124 port registers, with the `iq_reject` port register; hclk -7.4 ps |
| Port margins | no margin more than 5 ps under the release before (1.2), each revision against its own | met: 60 of 60 within 5 ps, the most taken 4.5 ps (`iq_data` hold at FF) | met: 60 of 60 within 5 ps, the most taken 4.4 ps (`iq_ready` hold at FF, `px_valid` setup at SS); `hrdata` setup at SS 2.6 ps under (run 026: 5.2) |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops, spares, in chain 0 after `first_port`; shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | metal-only | | 0 cells added, removed, moved or resized (`frozen` 11/11 with `base_layers`), 28 spares connected, 298 nets rerouted; equivalent to the patched RTL |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document, integration notes, release
notes and plan review table, the reference model and its vectors at one
lane, the frozen one-lane RTL, the testbench (twelve runs, coverage 99.7% of
lines and 99.3% of branches, mutants 30/30 and 19/20), constraints for
`func` and `shift`, the revision's RTL patch, model and vectors, the own
stages from synthesis to GDS for both revisions, `make views` and the
hand-off folder with its manifest, and releases 1.0 (run 011, commit
`657f533`), 1.1 (run 013, commit `6d132fa`) and 1.2 (run 021, commit
`f33b0d5`), each with both revisions passing `signoff run --release`
and every own check. Release 1.3 (run 025) passed `signoff run
--release` in both revisions and failed `check-port-margins` in both;
release 1.3.1 (run 026, commit `10f7bf5`) failed it in the revision
alone. Release 1.3.2 (run 027, commit `3d94854`) replaces both, with
both revisions passing `signoff run --release` and every own check.
The port margins of the specification's section 12, open since release
1.2 (runs 018, 020, 022, 025 and 026), are met in both revisions: the
port-chain stage sizes up output paths short of setup as it does input
paths, and the port targets allow for the setup that the revision's
`ID` gate takes from `hrdata[8]` (commit `3d94854`), after the mends of
commits `f5065a4` (the port step weighs every port on a swapped cell;
hold buffers in front of short outputs) and `10f7bf5` (the revision's
routing keeps every clock wire of the base).
Release 1.3.2 holds the repair of the crossings in the RTL with five bench
checks of the faults that it removes (tb/README.rst, section 3) and the
documents' rules for resets, the core's pipeline, flow control, framing,
pixel latency, stopped clocks and the FIRST flag (interface datasheet,
sections 3, 5 and 8).

Open:

- DRC covers the 77 of the die's 384 windows of sign-off's draw on each
  revision's GDS (release notes, section 6); no seed was drawn in run
  027, and the other 307 windows were not checked on this layout.

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

In run 027, on eleven routing threads, the stages took: synthesis 83 s,
floorplan 86 s, placement 371 s, clock trees 1,352 s, routing 6,351 s
(23.2 GB), the port-chain stage 5,058 s (23.0 GB, most of it the
detailed routing of its 38 nets), the threshold-voltage stage 110 s and
its clock and port sessions 105, 107 and 114 s, finish 165 s, the
revision's synthesis 97 s, its ECO 4,694 s in one pass (25.7 GB) and
its finish 191 s, the views 224 s a revision, the record runs 3,389 s
(base, four jobs, beside the ECO) and 1,837 s (revision, eight jobs),
and the release runs 3,142 s (base, four jobs) and 1,267 s
(revision, twelve jobs) (runs/027_release_1_3_2.rst).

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
in every corner and mode, port-group margins against the release before,
port-register skew and clock latency, the scan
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
region. `make power-table` runs the workload on a layout's netlist
(`scripts/workload_activity.py`) and gives its logic power at TT by what
draws it (`scripts/power_table.tcl`; `POWER_LAYOUT` and
`POWER_PARASITICS` point it at an earlier stage), `make hold-buffers`
the clocking of the paths that the hold buffers pad, `make
gate-arrivals` the core clock's arrival at the registers of each clock
gate at SS and FF, and `make iq-chain-probe` what one hold buffer less
and RVT swaps on an `iq_*` input's chain would give, in its session
only. A stage, the views
included, runs again only when the content of its inputs changes.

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
| `scripts/` | own checks and reports of the layout |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run records and layout pictures |
| `handoff/` | hand-off views of both revisions, their sign-off reports and the manifest |
