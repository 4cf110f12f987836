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

![Routed layout of the metal-only pulse-reject revision of release 1.3.1, run 026](runs/026_routed_eco.png)

The RTL repairs release 1.2's configuration and status crossings
(`rtl/cfe_crossing.v`). A receiver takes the first bundle that it
captures after its own reset only as the reference of its event count
and uses the other fields from the second bundle on, so a set applied
while the core is in reset is used by the next tile, and STATUS shows no
state from before a reset of either side (interface datasheet, sections
5.3, 7 and 8). The bench checks each of the three faults that this
removes, and each check failed on the RTL before the repair.

Release 1.3.1 is the layout of the repaired RTL, run 026
(runs/026_release_1_3_1.rst), and the hand-off folder holds its views. It
replaces release 1.3 (run 025, commits `000d6dc` and `19f6a85`, views
of commit `a03112b`), which took up to 57.0 ps from release 1.2's port
margins where the specification's section 12 allows 5 ps. Both
revisions pass `signoff run --release` (SIGNOFF PASS, 30 and 31
checks). The base passes every own check, `check-port-margins` among
them. The revision passes every own check but `check-port-margins`,
which fails on one margin of 60: `hrdata`'s setup at SS, 945.2 ps
against release 1.2's revision's 950.4, 5.2 ps under (below, Open).

Run 026 is a clean clone built from synthesis in an empty build folder.
The clone was made at commit `f5065a4` and brought to `10f7bf5` while
its routing stage ran; `10f7bf5` changes the ECO stage's routing and the
specification, no input of a stage before the ECO stage, so every stage
from the port-chain stage on ran at `10f7bf5`. `make finish`, `make
eco` and `make views` built the layouts and views, and the steps of
`make signoff SIGNOFF_ARGS=--record` ran by hand side by side: `signoff
run --record` on each revision, which wrote `runs/signoff.csv`, the own
checks by their make targets, then `make handoff-views`, `signoff run
--release` on both configurations and `make handoff`. The commits after
`10f7bf5` change only documents, run records, the hand-off folder,
`runs/signoff.csv` and `signoff/pending`, no stage's input, so they
rebuild the same layout. Every
figure below is run 026's unless it names another run.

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
the views of both revisions of release 1.3.1 with a manifest of every
delivered file, and the release notes, doc/release_notes.rst, describe
release 1.3.1, with releases 1.2, 1.1 and 1.0 in their last sections.

## Targets and results

The following table gives each target with the figures of run 026 for the
base and the metal-only pulse-reject revision. Release 1.2's figures are
in the release notes, section 9.

| Target | Specification | Base | Pulse-reject revision, metal-only |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV; at least +20 ps at SS | setup +30.0 ps at SS (`px_ready`'s input path), +158.6 ps at TT, +226.9 ps at FF (extracted) | +30.7 ps at SS, +158.6 ps at TT, +226.9 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +913.4 ps at SS (finish stage, extracted) | `hrdata`, with the `ID` bit, +945.2 ps at SS |
| Hold, every corner and mode | at least +10 ps, 8 ps uncertainty | +32.6 ps at SS, +22.0 ps at TT, +12.4 ps at FF | +32.6 ps at SS, +22.0 ps at TT, +12.4 ps at FF |
| Shift mode | 100 MHz | setup +778.7 ps; `scan_en` within its 30% budget (hold +64.4 ps at FF) | setup +778.7 ps |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,378 cells synthesized, 47,305 placed, 12 macros | 47,305 placed (the base's cells; 28 spares now in use) |
| Starting utilization | 53% | 55.59% routed | 55.59% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.338 x 151.470 um, as 1.1 and 1.2 | the same (frozen) |
| SLVT share | at most 35% of cells | 0.03% (12 cells) | 0.03% |
| Logic power | at most 17.3 mW on the workload at TT, the macros left out | 16.652 mW (1.2: 16.897 mW; 1.1: 19.192 mW); by group for run 025 in the release notes, section 2.1 | 16.660 mW |
| Static IR drop | at most 3% a rail | 0.36% at 83.8 mW (workload at TT): macros 67.2 mW (their Liberty power with the specification's 32.8 mW added by sign-off), logic 16.7 mW; conservative, about 0.21% by current at the specification's macro figures (run 025) | 0.36% at 83.8 mW |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; LVS passes; DRC passes on the 77 of 384 windows that sign-off's draw covered (47,281 markers in the 15 rules that stock blocks also break, not judged; release notes, section 6); no shape on a reserved M7 track | the same on sign-off's draw (47,287 markers not judged); masks M1 to M7 and V1 to V6 changed, V7 to M9 unchanged |
| Electrical | Liberty's slew, capacitance and fanout | passes | passes |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | 66.7 ps at SS, 58.2 ps at TT, 58.7 ps at FF at the worst of 7,677 tree pins (own check) | the same (frozen tree) |
| Clock tree | balanced by the tree builder | 687 builder buffers, 40 delay buffers, 56 gate delays, 39 slew copies, 44 SRAM chain cells, no dummy load (run 025, whose tree stage had the same inputs and report); clock power 3.73 mW at TT | frozen: 0 changes, every clock wire kept |
| Port-register skew | 30 ps | clk -20.8 ps at SS, -18.5 ps at TT, -18.1 ps at FF at the worst of 123 port registers; hclk -7.4 ps at SS | clk -20.7 ps at SS over 124 port registers, with the `iq_reject` port register; hclk -7.4 ps |
| Port margins | no margin more than 5 ps under the release before (1.2), each revision against its own | met: 60 of 60 within 5 ps, the most taken 4.5 ps (`iq_data` hold at FF) | **not met** by 0.2 ps: 59 of 60 within 5 ps; `hrdata` setup at SS 5.2 ps under (in `signoff/pending`, within the 5.6 ps allowed there) |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops, spares, in chain 0 after `first_port`; shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | metal-only | | 0 cells added, removed, moved or resized (`frozen` 11/11 with `base_layers`), 28 spares connected, 296 nets rerouted; equivalent to the patched RTL |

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
release 1.3.1 (run 026, commit `10f7bf5`) replaces it, with both
revisions passing `signoff run --release` and every own check but the
revision's `check-port-margins`.
Release 1.3.1 holds the repair of the crossings in the RTL with five bench
checks of the faults that it removes (tb/README.rst, section 3) and the
documents' rules for resets, the core's pipeline, flow control, framing,
pixel latency, stopped clocks and the FIRST flag (interface datasheet,
sections 3, 5 and 8).

Open:

- Port margins, in `signoff/pending` after five attempts (runs 018, 020
  and 022 on release 1.2's base, runs 025 and 026 on release 1.3's). The
  specification lets a new base take at most 5 ps from any port group's
  margin of the release before it, and its revision at most 5 ps from
  the same revision's (section 12). Run 026's base keeps all 60 margins
  within 5 ps of release 1.2's base; its revision keeps 59 and takes 5.2
  ps from `hrdata`'s setup at SS (945.2 ps against 950.4, at
  `hrdata[8]`). The revision's `ID` bit puts a spare OR2x2
  (`spare_registers_19`, 31.3 ps) in series on `hrdata[8]`, behind the
  base's read-select inverter `u_registers/_1258_` (INVx1, 17 loads,
  123.6 ps of slew), and the port targets leave the revision 0.5 ps, so
  no stage aims the base's `hrdata[8]` path at the gate that the
  revision adds. The loss is within the 5.6 ps by which release 1.2
  missed 1.1, which is what the pending row may hold. The mend, the
  base's `hrdata[8]` path aimed at the revision's figure, is in the flow
  and in no finished layout yet: the port targets raise `hrdata[8]`'s
  setup by what the revision's gate takes (`flow/scripts/port_groups.tcl`),
  and the port-chain stage sizes up the cells of an output's setup path
  as it does an input's, while no other port that the cell reaches falls
  further under its targets.
  The mends of run 025's causes are in the flow and in run 026: the port
  step weighs every port on a swapped cell, the port-chain stage sizes
  up short input paths and puts hold buffers in front of short outputs
  (commit `f5065a4`), and the revision's routing keeps every clock wire
  of the base and the tracks beside them in the area of the change free
  (commit `10f7bf5`), so that the revision's clock tree, port-register
  skew and AHB-Lite and IQ hold margins equal the base's.
- DRC covers the 77 of the die's 384 windows of sign-off's draw on each
  revision's GDS (release notes, section 6); no seed was drawn in run
  026, and the other 307 windows were not checked on this layout.

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

In run 026, on eleven routing threads, the stages took: synthesis 109 s,
floorplan 102 s, placement 435 s, clock trees 1,568 s, routing 6,462 s
(23.1 GB), the port-chain stage 4,247 s (23.7 GB, most of it the
detailed routing of its 33 nets), the threshold-voltage stage 134 s and
its clock and port sessions 110, 111 and 107 s, finish 143 s, the
revision's synthesis 70 s, its ECO 4,579 s in one pass (26.1 GB) and
its finish 167 s, `make views` 453 s, the record runs 3,235 s (base,
four jobs, beside the ECO) and 2,092 s (revision, eight jobs), and the
release runs 3,667 s (base, four jobs) and 1,902 s (revision, eight jobs)
(runs/026_release_1_3_1.rst).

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
