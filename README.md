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

![Routed layout of the metal-only pulse-reject revision, runs 012 and 013](runs/012_routed_eco.png)

Release 1.1 is signed off. Both revisions were built by one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit `6d132fa`, which
ended with SIGNOFF PASS for both and exit status 0, and both passed
`signoff run --release` on that build (run 013,
runs/013_release_build.rst). Its base is release 1.0's layout, now with
netlists that carry no path of the checkout, so its files repeat in a
build in any folder. Its pulse-reject revision is a metal-only change on
that base: it connects 24 spare gates and 2 spare flip-flops of the base,
takes their inputs off their tie cells, and routes the changed nets, with
no cell added, removed, moved, resized or renamed (sign-off's `frozen`
check with `base_layers`; specification, section 14.4).

Release 1.0 was built from commit `657f533` (run 011,
runs/011_release_build.rst); its pulse-reject revision placed 47 new
cells, which needs new base layers, and stays buildable from that commit.
Its hand-off folder is that of commit `314fb1f`.

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off folder `handoff/` now
holds the views of both revisions of the release 1.2 candidate (run 020),
with a manifest of every delivered file; release 1.1's folder is that of
commit `c387d39`. The release notes, doc/release_notes.rst, describe
release 1.1.

## Targets and results

The following table gives each target with the figures of run 013, the
release build of 1.1 from commit `6d132fa`: the base, which is release
1.0's layout and repeats run 011's figures, and the metal-only
pulse-reject revision. Every final file of run 013 equals run 012's
(runs/013_release_build.rst, section 2). Release 1.0's own revision (run
011) is in the release notes, section 8.

| Target | Specification | Base | Pulse-reject revision, metal-only |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +23.2 ps at SS, +156.9 ps at TT, +229.6 ps at FF (extracted) | +24.4 ps at SS, +156.5 ps at TT, +228.9 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +856.6 ps at SS (finish stage, extracted) | +784.3 ps at SS (the `ID` bit's path across the die) |
| Hold, every corner and mode | at least +10 ps, 8 ps uncertainty (release 1.1 was held to no violation) | +19.6 ps at SS, +13.5 ps at TT, +4.6 ps at FF | +20.2 ps at SS, +13.5 ps at TT, +5.8 ps at FF |
| Shift mode | 100 MHz | setup +808.9 ps; `scan_en` within its 30% budget (hold +37.0 ps at FF) | setup +808.9 ps |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized, 47,101 placed, 12 macros | 47,101 placed (the base's cells; 26 spares now in use) |
| Starting utilization | 53% | 52.95% at the floorplan, 55.81% routed | 55.81% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um | the same (frozen) |
| SLVT share | at most 35% of cells | 0.34% (162 cells) | 0.34% |
| Logic power | at most 17.3 mW on the workload at TT, the macros left out (release 1.1 had no such limit) | 19.2 mW, not met | 19.2 mW, not met |
| Static IR drop | at most 3% a rail | 0.69% at 86.4 mW (workload at TT): macros 67.2 mW (their Liberty power, 34.4 mW, with the specification's 32.8 mW added by sign-off), logic 19.2 mW (combinational 9.2, sequential 3.9, clock 6.1); conservative, about 0.42% by current at the specification's macro figures | 0.69% at 86.4 mW (the same composition) |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; LVS passes; DRC passes on the 77 of 384 windows that sign-off drew (47,339 markers in the 15 rules that stock blocks also break, not judged; by rule in run 014's record), and on four more draws; no shape on a reserved M7 track | 0 router markers; LVS passes; DRC passes on the same windows (47,373 stock markers); layers V7 to M9 unchanged |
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
hand-off folder with its manifest, release 1.0 (both revisions signed
off with the release bars in run 011, commit `657f533`) and release 1.1
(run 013, commit `6d132fa`): netlists without the checkout's path, so
that the final database, GDS, netlist and SPEF of both revisions repeat
in a build in another folder (run 013 against run 012); the base as 1.0's
layout by sign-off's `frozen` check; the map of the pulse-reject change
onto the base's spares (specification, section 14.4); the metal-only ECO
stage and its sign-off configuration; `make signoff` writing the views
before its checks and ending with SIGNOFF PASS and exit status 0 for
both revisions on a clean clone; both revisions passing `signoff run
--release`; and the composition of the power figures. For release 1.2:
the power of release 1.1 by what draws it, made by `make power-table`
(run 014), the clock-tree levers judged at the tree stage (run 015), the
new base with both new limits met (runs 016 to 018), the
threshold-voltage stage, the spare plan of the new base and the metal-only
revision on it.

Open: the specification now limits the logic's power on the workload at
TT to 17.3 mW and asks for at least +10 ps of hold slack in every mode and
corner, so that flat timing of the chip, which reads a block's inner hold
a few ps worse, still passes. Release 1.1 was built before both limits and
misses them (19.2 mW, and +4.6 ps at FF in the base); it stays the
released design until release 1.2, a new base of the same RTL, is
released. Passed with little to spare in 1.1, and named in its
integration notes: one upper net of the line buffer's gated clock (58.5
ps at TT on the own check against 60 ps) and `px_ready`'s setup at SS
(+23.2 ps, also the worst setup path).

The new base of release 1.2 is built, and its candidate views are in the
hand-off folder (run 020, runs/020_candidate_1_2.rst, commit `f09d5dc`), but it is not released: the
release build of that commit is still to be made. It rebuilds the clock tree
for power (no dummy loads, leaves of up to 20 registers, the SRAM clock
chains rebuilt whole, BUFx2 inside the delay chains; runs 014 and 015),
repairs hold at routing with a margin for paths between leaves, and mends
its last setup and hold misses, its clock slew at TT and its port margins
in a threshold-voltage stage on the routed layout, which swaps cells
between the kit's flavours and moves no wire (specification, section 12;
runs 017 to 020). It has a spare group beside the register file and a
sequencer group for two changes (specification, section 14.4). Run 018
built both revisions from a clean clone of commit `3e753c9` with `make
signoff`; run 020 ran commits `f7302e3` (the port step one corner a
session, after the clock-slew session) and `c387d39` (seven hold stages
on `iq_reject`) on run 018's routed base:

- the base draws 16.90 mW of logic on the workload at TT (release 1.1:
  19.19 mW; sign-off's `power` 84.10 mW in all, the macros 67.20 mW),
  and holds +12.0 ps of hold at FF, +25.1 ps of setup at SS; both new
  goals pass in both revisions (run 020);
- the revision is metal-only on it: 28 spares connected, the `ID` bit's
  OR2 from the register file's group 25.7 um from what it reads, 0 cells
  added, removed, moved or resized, `frozen` 11 of 11, 476 nets
  rerouted (run 020);
- every check of sign-off passes in both revisions (run 020, with the
  candidate's views in the hand-off folder; without `--release`), and
  every own check passes in both: clock slew 59.8 ps at TT against 60 ps;
- the LEF abstract differs from release 1.1's only by RVTN and RVTP
  obstructions over the block, since RVT cells are now used; the pin
  file is equal byte for byte;
- DRC: on run 020's GDS of each revision, sign-off's draw and four
  `--seed` draws (11 to 14) found nothing beyond the 14 to 15 rules that
  stock blocks also break (46,654 to 48,130 markers a draw, counted by
  sign-off as `drc_stock_markers` and not judged), over 188 of the die's
  384 windows together; the other 196 windows were not checked (run 020,
  section 7; runs/020_drc_windows.txt). "DRC passes" in this README
  means these draws, not the whole die. They stand for the release GDS
  only if it equals run 020's.

Still open for release 1.2:

- Port margins. Release 1.2 may take at most 5 ps from any port group's
  margin in release 1.1's integration notes (section 6.3). In run 020 two
  groups of each revision fall by a little more, all at the `iq_*`
  inputs: in the base, `iq_data` setup at FF by 5.6 ps and `iq_valid`'s
  group's setup at FF by 5.2 ps; in the revision, `iq_data` hold at SS by
  5.5 ps and setup at FF by 5.4 ps, and `iq_valid`'s group's hold at SS
  by 5.1 ps. Every other group is within 5 ps in both (`iq_reject`'s
  hold, 33.2 ps short in run 019, now passes). These inputs pass chains
  of hold buffers from the routing stage's repair, on which every
  flavour swap moves hold at SS about 3.4 times as far as setup at FF,
  so the threshold-voltage stage cannot lift one without the other. Two
  forms of the stage's port step were tried (runs 018 and 020). The
  kit's RVT hold cells (HB1xp67 to HB4xp67, barred by the flow's
  dont_use list today) are 2.0 to 2.1 times as slow at SS as at FF,
  against 1.73 for the LVT BUFx2 of today's chains (Liberty, run 020,
  section 7), so a hold repair of these inputs with them would keep
  their hold at SS with less delay at FF by about a tenth of the
  chain's delay at SS (an estimate from Liberty, not yet timed); that changes
  cells and needs a new routed base or a scripted ECO stage on it, and a
  new candidate.
- The release itself: a clean-clone `make signoff SIGNOFF_ARGS=--record`
  of the candidate commit, `signoff run --release` on both revisions,
  four more DRC draws of each release GDS, `make handoff`, and the 1.2
  release notes, integration notes and run record. Release 1.1 stays the
  released design until then, and the release notes and integration
  notes describe it.

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

In run 020, on the machine of run 018, the threshold-voltage stage took
1,176 s (three measures of every port and two port rounds among its
sessions), finish 182 s, the revision's ECO 3,966 s in one pass (24.5
GB), `make views` 333 s, and the sign-off of the base and of the
revision with `--record` 994 s and 1,040 s.

In run 018, on a new machine of the same kind, the new base's stages
took synthesis 62 s, floorplan 84 s, placement 247 s, clock trees 879 s,
routing 4,402 s (22.5 GB), the threshold-voltage stage 181 s and finish
120 s; the revision's ECO took 3,535 s in one pass (24.8 GB), and `make
signoff SIGNOFF_ARGS=--record` 3 h 38 min in all.

In run 013, on the machine of runs 011 and 012, the base's stages took
synthesis 81 s, floorplan 91 s, placement 392 s, clock trees 1,132 s,
routing 4,793 s (22.1 GB) and finish 152 s, the layout stages on six
threads and the routing on eight. The metal-only revision took its
synthesis 84 s, its ECO 3,915 s in one pass (24.2 GB) and its finish
147 s. `make signoff SIGNOFF_ARGS=--record` took 4 h 1 min in all, of
which 3,624 s after the stages (views 406 s, the base's sign-off 1,060 s
and own checks 570 s, the revision's sign-off 1,063 s and own checks
525 s); the release runs of both revisions, side by side, took 1,496 s and 1,497 s.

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
region. `make power-table` runs the workload on a layout's netlist
(`scripts/workload_activity.py`) and gives its logic power at TT by what
draws it (`scripts/power_table.tcl`; `POWER_LAYOUT` and
`POWER_PARASITICS` point it at an earlier stage), `make hold-buffers`
the clocking of the paths that the hold buffers pad, and `make
gate-arrivals` the core clock's arrival at the registers of each clock
gate at SS and FF. A stage, the views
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
