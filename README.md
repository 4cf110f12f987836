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

![Routed layout of the metal-only pulse-reject revision of the release 1.3 candidate, run 024](runs/024_routed_eco.png)

The RTL repairs release 1.2's configuration and status crossings
(`rtl/cfe_crossing.v`). A receiver takes the first bundle that it
captures after its own reset only as the reference of its event count
and uses the other fields from the second bundle on, so a set applied
while the core is in reset is used by the next tile, and STATUS shows no
state from before a reset of either side (interface datasheet, sections
5.3, 7 and 8). The bench checks each of the three faults that this
removes, and each check failed on the RTL before the repair.

The layout of the repaired RTL is the release 1.3 candidate, run 024
(runs/024_crossing_layout.rst), and the hand-off folder holds its views.
It is not signed off. Both revisions pass `signoff run --release` (SIGNOFF
PASS) and every own check but one: the clock slew at TT, 70.0 ps on
`power_bank[3]`'s SRAM clock pin and 64.3 ps on `power_bank[2]`'s, against
60 ps (release notes, section 7). Run 024 was built in one folder over
three commits: synthesis to placement at `939731a`, the clock-tree stage
at `f48ab45`, and routing, the revision, views, `make signoff
SIGNOFF_ARGS=--record` and the release runs at `b907fcd`. `make` found
the earlier stages' inputs unchanged at `b907fcd`, so the build is that
commit's, but no clean clone of it was built in one run. Every figure
below is run 024's unless it names another run.

The clock-tree stage (`flow/scripts/cts.tcl`) was changed after run 024
so that each SRAM clock chain ends in a BUFx12f beside the macro's pin,
where it had stood up to 35 um away. On run 024's placement the mended
stage put the estimated slew of every SRAM clock pin at 25 to 26 ps at SS
(run 024: up to 66.4 ps), and after global routing at 19.1 to 21.4 ps at
TT on the routing estimate, where run 024's database read up to 87.6 ps
(runs/024_crossing_layout.rst, section 3). Finished from that stage
with the port-chain stage mended as well (it stopped when no input needed
a buffer taken off), the trial's base passes the own clock-slew check at
58.1 ps at TT, with setup +26.9 ps at SS and hold +12.7 ps at FF at the
finish stage; it was not signed off and has no revision. The checkout therefore builds a new
layout from the clock-tree stage on, which has not been signed off, and
its `make signoff` fails `rebuilt` until the hand-off folder holds that
layout's views. Run 024's layout rebuilds from commit `b907fcd`.

Release 1.2 (run 021, commit `f33b0d5`) is the last signed-off release,
and it has the three crossing faults. Both of its revisions passed
`signoff run --release` on one `make signoff SIGNOFF_ARGS=--record` of a
clean clone, and its hand-off folder and notes are those of commit
`b907fcd`. Release 1.1 was built from commit `6d132fa` (run 013) and
release 1.0 from commit `657f533` (run 011); both stay buildable from
those commits, and their hand-off folders are those of commits `c387d39`
and `314fb1f`. Each revision since 1.1 is a metal-only change on its
base: it connects 28 spares of the base, takes their inputs off their
tie cells, and routes the changed nets, with no cell added, removed,
moved, resized or renamed (sign-off's `frozen` check with `base_layers`;
specification, section 14.4).

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off folder `handoff/` holds
the views of both revisions of the release 1.3 candidate with a manifest
of every delivered file, and the release notes, doc/release_notes.rst,
describe the candidate, with releases 1.2, 1.1 and 1.0 in their last
sections.

## Targets and results

The following table gives each target with the figures of run 024 for the
base and the metal-only pulse-reject revision. Release 1.2's figures are
in the release notes, section 9.

| Target | Specification | Base | Pulse-reject revision, metal-only |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV; at least +20 ps at SS | setup +37.0 ps at SS, +163.4 ps at TT, +230.0 ps at FF (extracted) | +37.0 ps at SS, +162.5 ps at TT, +229.1 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +897.2 ps at SS (finish stage, extracted) | +897.1 ps at SS; `hrdata`, with the `ID` bit, +945.2 ps |
| Hold, every corner and mode | at least +10 ps, 8 ps uncertainty | +27.4 ps at SS, +22.4 ps at TT, +13.0 ps at FF | +27.4 ps at SS, +22.4 ps at TT, +13.1 ps at FF |
| Shift mode | 100 MHz | setup +779.1 ps; `scan_en` within its 30% budget (hold +53.5 ps at FF) | setup +779.0 ps |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,378 cells synthesized, 47,463 placed, 12 macros | 47,463 placed (the base's cells; 28 spares now in use) |
| Starting utilization | 53% | 55.63% routed | 55.63% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.338 x 151.470 um, as 1.1 and 1.2 | the same (frozen) |
| SLVT share | at most 35% of cells | 0.07% (35 cells) | 0.07% |
| Logic power | at most 17.3 mW on the workload at TT, the macros left out | 16.638 mW (1.2: 16.897 mW; 1.1: 19.192 mW); by group in the release notes, section 2.1 | 16.648 mW |
| Static IR drop | at most 3% a rail | 0.66% at 83.8 mW (workload at TT): macros 67.2 mW (their Liberty power with the specification's 32.8 mW added by sign-off), logic 16.6 mW; conservative, about 0.39% by current at the specification's macro figures | 0.66% at 83.8 mW |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; LVS passes; DRC passes on the 182 of 384 windows that sign-off's draw and four seeds covered (46,987 to 48,014 markers a draw in the 14 to 15 rules that stock blocks also break, not judged; release notes, section 6); no shape on a reserved M7 track | the same; masks M1 to M6 and V1 to V5 changed, V6 to M9 unchanged |
| Electrical | Liberty's slew, capacitance and fanout | passes | passes; the largest slew of a changed net 208.5 ps at SS (a spare NAND2 of the register file's group driving a NOR2 98 um away; Liberty's limit 320 ps) |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | **not met at TT**: 73.9 ps at SS, 70.0 ps at TT, 67.9 ps at FF at `power_bank[3]`'s SRAM clock pin, `power_bank[2]`'s 64.3 ps at TT (own check) | not met at TT: 72.1, 68.2 and 66.1 ps (frozen tree) |
| Clock tree | balanced by the tree builder | 687 builder buffers, 40 delay buffers, 56 gate delays, 38 slew copies, 29 SRAM chain cells, no dummy load; clock power 3.67 mW at TT | frozen: 0 changes |
| Port-register skew | 30 ps | clk -16.0 ps at SS, -14.5 ps at TT, -14.3 ps at FF at the worst of 123 port registers; hclk -8.0 ps at SS | clk -15.9 ps at SS over 124 port registers, with the `iq_reject` port register |
| Port margins | no group more than 5 ps under the release before the new base (1.2) | **not met**: seven margins in four groups, `hwdata` setup at SS the most (-34.7 ps) | **not met**: ten margins in seven groups |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops, spares, in chain 0 after `first_port`; shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | metal-only | | 0 cells added, removed, moved or resized (`frozen` 11/11 with `base_layers`), 28 spares connected, 428 nets rerouted; equivalent to the patched RTL |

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
`f33b0d5`), each with both revisions passing `signoff run --release` on
a `make signoff` build of a clean clone. Since release 1.2: the repair
of the crossings in the RTL with five bench checks of the faults that it
removes (tb/README.rst, section 3), the documents' rules for resets, the
core's pipeline, flow control, framing, pixel latency, stopped clocks and
the FIRST flag (interface datasheet, sections 3, 5 and 8), and the
layout of the repaired RTL in both revisions, run 024, with SIGNOFF PASS
from `signoff run --release` on each.

Open:

- Clock slew at TT, in `signoff/pending`. Run 024's SRAM clock chains
  ended in a BUFx12f up to 35 um from the macro's pin, and two pins read
  70.0 and 64.3 ps at TT against 60 ps (68.2 and 64.3 ps in the
  revision). The clock-tree stage is mended (above); the layout from it
  must be routed, its revision made, both signed off with the own checks
  and the hand-off folder renewed, which is release 1.3.
- Port margins, in `signoff/pending` after three attempts on release
  1.2's base (runs 018, 020 and 022; best: run 022, `iq_ready`'s hold at
  FF in the revision 5.5 ps under release 1.1's). The specification lets
  a new base take at most 5 ps from any port group's margin of the
  release before it. Against release 1.2's figures run 024's base takes
  more from seven margins: `hwdata`'s setup at SS and FF (-34.7 and -9.6
  ps), `px_valid`'s setup at SS and hold at FF (-7.4 and -6.6 ps),
  `scan_in`'s setup at SS and FF (-7.6 and -6.7 ps) and `scan_out`'s
  hold at FF (-12.0 ps); the revision also takes more from `iq_data`'s
  hold at FF, the IQ control inputs' setup at SS and `hrdata`'s setup
  (integration notes, section 6.3; runs/024_crossing_layout.rst, section
  4). The threshold-voltage stage's port step still aims at release
  1.1's figures less 4.5 ps (`flow/scripts/port_groups.tcl`), where the
  specification names the release before; against 1.1's figures the base
  misses three margins. The `iq_*` inputs pass chains of hold buffers
  from the routing stage's repair, on which every flavour swap moves hold
  at SS about three times as far as setup at FF; the port-chain stage
  (`make chains`, `flow/scripts/port_chains.tcl`) takes one buffer off an
  input whose setup at FF is clearly under its target, and in run 024 it
  took one off `px_ready`. `hwdata[1]`'s setup loss lies on the register
  file's `applied_power_floor` bits, which the new placement put farther
  from the port and which no stage aims at.
- DRC covers 182 of the die's 384 windows, in sign-off's draw and four
  seeds on each revision's GDS (release notes, section 6); the other 202
  were not checked.
- No clean clone of run 024's commit was built in one run.

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

In run 024, on eleven routing threads, the stages took: synthesis 52 s,
floorplan 58 s, placement 228 s, clock trees 945 s, routing 3,053 s
(23.0 GB), the port-chain stage 2,001 s, the threshold-voltage stage's
timed sessions 385 s, finish 115 s, the revision's ECO 2,065 s in one
pass (24.9 GB), `make views` 312 s, and the sign-off of the base and of
the revision 782 s and 712 s; the release runs of both revisions, side
by side, took 1,164 s and 1,211 s (runs/024_crossing_layout.rst).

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
