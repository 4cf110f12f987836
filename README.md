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

![Routed layout of the metal-only pulse-reject revision of release 1.2, run 021](runs/021_routed_eco.png)

The RTL at this commit differs from release 1.2's in the configuration
and status crossings (`rtl/cfe_crossing.v`). A receiver now takes the
first bundle that it captures after its own reset only as the reference
of its event count and uses the other fields from the second bundle on,
so a set applied while the core is in reset is used by the next tile,
and STATUS shows no state from before a reset of either side (interface
datasheet, sections 5.3, 7 and 8). The bench checks each of the three
faults that this removes, and each check failed on the RTL before the
repair. The repaired RTL has no signed-off layout yet. Its first layout,
run 023 (runs/023_crossing_rebuild.rst), was routed and finished, but
the sign-off of its base failed `equiv`, `rtl` and `gatesim`, because
the clock-tree stage's scan reorder had moved one functional load with a
scan chain's old end (`flow/scripts/scan_reorder.tcl` is mended since, and equivalence
passes on the clock-tree database that it now gives),
so the layout must be built again from the clock-tree stage on. Release
1.2 below is the last signed-off design, and it is built from the RTL
before the repair, whose crossings have those three faults.

Release 1.2 is signed off. Both revisions were built by one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit `f33b0d5`, which
ended with SIGNOFF PASS for both and exit status 0, and both passed
`signoff run --release` on that build (run 021,
runs/021_release_build.rst). It is a new base tape-out of release 1.1's
RTL behind the same interface: the logic draws 16.90 mW on the workload
at TT against 1.1's 19.19 mW, hold inside the block keeps +12.0 ps at FF
against 1.1's +4.6 ps, and the pin file equals 1.1's byte for byte (the
abstract gains RVTN and RVTP obstructions, since RVT cells are now used).
Its pulse-reject revision is a metal-only change on that base: it
connects 28 spares of the base, takes their inputs off their tie cells,
and routes the changed nets, with no cell added, removed, moved, resized
or renamed (sign-off's `frozen` check with `base_layers`; specification,
section 14.4). One target is open: five port-group margins at the `iq_*`
inputs fall 0.1 to 0.6 ps more than the 5 ps that the specification
lets release 1.2 take from 1.1's (below).

Release 1.1 was built from commit `6d132fa` (run 013,
runs/013_release_build.rst) and release 1.0 from commit `657f533` (run
011, runs/011_release_build.rst); both stay buildable from those
commits. Release 1.1's base is 1.0's layout, and its revision the first
metal-only one; release 1.0's revision placed 47 new cells. Their
hand-off folders are those of commits `c387d39` and `314fb1f`.

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen with one
lane (specification, section 10.2). The hand-off folder `handoff/` holds
the views of both revisions of release 1.2 with a manifest of every
delivered file, and the release notes, doc/release_notes.rst, describe
release 1.2, with 1.1 and 1.0 in their last sections.

## Targets and results

The following table gives each target with the figures of run 021, the
release build of 1.2 from commit `f33b0d5` (the RTL before the crossing
repair), for the base and the
metal-only pulse-reject revision. Release 1.1's figures are in the
release notes, section 9.

| Target | Specification | Base | Pulse-reject revision, metal-only |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV; at least +20 ps at SS | setup +25.1 ps at SS, +159.1 ps at TT, +228.7 ps at FF (extracted) | +25.2 ps at SS, +160.1 ps at TT, +228.9 ps at FF |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +860.3 ps at SS (finish stage, extracted) | +859.9 ps at SS; `hrdata`, with the `ID` bit, +950.4 ps |
| Hold, every corner and mode | at least +10 ps, 8 ps uncertainty | +27.5 ps at SS, +20.7 ps at TT, +12.0 ps at FF | +26.9 ps at SS, +20.8 ps at TT, +12.2 ps at FF |
| Shift mode | 100 MHz | setup +803.8 ps; `scan_en` within its 30% budget (hold +49.2 ps at FF) | setup +803.8 ps |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized, 47,901 placed, 12 macros | 47,901 placed (the base's cells; 28 spares now in use) |
| Starting utilization | 53% | 55.74% routed | 55.74% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.338 x 151.470 um, as 1.1 | the same (frozen) |
| SLVT share | at most 35% of cells | 0.24% (114 cells) | 0.24% |
| Logic power | at most 17.3 mW on the workload at TT, the macros left out | 16.897 mW (1.1: 19.192 mW); by lever and group in the release notes, section 2 | 16.903 mW |
| Static IR drop | at most 3% a rail | 0.54% at 84.1 mW (workload at TT): macros 67.2 mW (their Liberty power, 34.4 mW, with the specification's 32.8 mW added by sign-off), logic 16.9 mW (combinational 9.25, sequential 3.86, clock 3.79); conservative, about 0.32% by current at the specification's macro figures | 0.54% at 84.1 mW |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; LVS passes; DRC passes on the 188 of 384 windows that sign-off's draw and four seeds covered (46,654 to 48,130 markers a draw in the 14 to 15 rules that stock blocks also break, not judged; release notes, section 6); no shape on a reserved M7 track | the same; masks M1 to M7 and V1 to V6 changed, V7 to M9 unchanged |
| Electrical | Liberty's slew, capacitance and fanout | passes | passes; the largest slew of a changed net 182.5 ps at SS (a depth counter output that now also drives a spare NAND2; Liberty's limit 320 ps) |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | tree pins 64.4 ps at SS, 59.8 ps at TT, 59.5 ps at FF (own check) | the same (frozen tree) |
| Clock tree | balanced by the tree builder | 697 builder buffers, 42 delay buffers, 61 gate delays, 51 slew copies, 28 SRAM chain cells, no dummy load; clock power 3.79 mW at TT | frozen: 0 changes |
| Port-register skew | 30 ps | clk +25.6 ps at SS, +17.3 ps at TT, -15.6 ps at FF at the worst of 121 port registers; hclk -8.5 ps at SS | clk +26.0 ps at SS over 122 port registers, with the `iq_reject` port register |
| Port margins | no group more than 5 ps under release 1.1's | not met: `iq_data` setup at FF -5.6 ps, `iq_valid`'s group setup at FF -5.2 ps | not met: `iq_data` hold at SS -5.5 ps and setup at FF -5.4 ps, `iq_valid`'s group hold at SS -5.1 ps |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops, spares, in chain 0 after `first_port`; shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | metal-only | | 0 cells added, removed, moved or resized (`frozen` 11/11 with `base_layers`), 28 spares connected, 476 nets rerouted; equivalent to the patched RTL |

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
a `make signoff` build of a clean clone. For release 1.2: the power of
release 1.1 by what draws it (`make power-table`, run 014), the
clock-tree levers judged at the tree stage (run 015), the new base with
both new limits met (runs 016 to 018), the threshold-voltage stage with
its clock-slew and port steps (runs 017 to 020), the spare plan of the new
base with a group beside the register file and a sequencer group for two
changes, the metal-only revision on it, and the DRC draws as they ran.
Since release 1.2: the repair of the crossings in the RTL with five
bench checks of the faults that it removes (tb/README.rst, section 3),
and the documents' rules for resets, the core's pipeline, flow control,
framing, pixel latency, stopped clocks and the FIRST flag (interface
datasheet, sections 3, 5 and 8).

Open:

- The repaired crossings' layout. Run 023 built the base of the
  repaired RTL to its finished database (setup +42.3 ps at SS, hold
  +12.1 ps at FF, finish stage) and its sign-off passed every check but
  `equiv`, `rtl` and `gatesim` (one register's next state, from the scan
  reorder's fault, mended since), the two power checks, which run the
  workload on that netlist, and `rebuilt` and `record`, which compare
  with release 1.2. The base must be laid out again from the clock-tree
  stage, then the pulse-reject revision made on it as a metal-only
  change, both signed off with the own checks, and the hand-off folder
  renewed; the revision's ECO on run 023's base was stopped unfinished.
- Port margins, listed in `signoff/pending` after three attempts. The
  specification lets release 1.2 take at most 5 ps
  from any port group's margin in release 1.1's integration notes. Five
  margins at the `iq_*` inputs take 5.1 to 5.6 ps (run 021; integration
  notes, section 6.3): in the base `iq_data` setup at FF (391.1 ps
  against 396.7) and `iq_valid`'s group's setup at FF (392.7 against
  397.9); in the revision `iq_data` hold at SS (62.6 against 68.1) and
  setup at FF (391.6 against 397.0) and `iq_valid`'s group's hold at SS
  (68.6 against 73.7). These inputs pass chains of seven or eight hold
  buffers from the routing stage's repair, on which every flavour swap
  moves hold at SS about three times as far as setup at FF, so the
  threshold-voltage stage cannot lift one without the other; two forms
  of its port step missed them (runs 018 and 020). A probe on run 020's
  base with `scripts/iq_chain_probe.tcl` (run 021's record, section 7)
  took one buffer out of a chain and swapped two to four of the others to
  RVT until hold at SS was back: setup at FF rose by 5.9 ps on
  `iq_data[26]`, 4.2 ps on `iq_data[19]` and 0.9 ps on `iq_valid`
  (whose swaps overshot hold at SS by 7.2 ps), with hold at FF 1.0 to
  4.7 ps lower and still above its group's worst (`make
  iq-chain-probe`; both corners in one session and the joined net
  without the removed wire, so an estimate). That
  mend changes cells and wires on the routed base, so it needs a scripted
  ECO stage before the threshold-voltage stage and a new base. Run 022
  (`runs/022_port_chains.rst`, a candidate on run 021's routed base, not
  a release) made that third attempt as a stage of its own, `make chains`
  (`flow/scripts/port_chains.tcl`), which takes one hold buffer off each
  input whose setup at FF is clearly under its target: 14 buffers off. In
  both of its revisions every `iq_*` input group is within 5 ps of release
  1.1's (`iq_data` setup at FF 393.3 ps in the base, -3.4; hold at SS
  64.0 ps in the revision, -4.1), but the port step left `iq_ready`'s
  hold at FF in the revision at 71.3 ps against 1.1's 76.8 (-5.5), where
  every flavour swap on its path moves it 3 ps or more. Release 1.2 stays
  the build of run 021. On run 023's new base the stage took one buffer
  off, on `px_ready`, which put its hold at SS 6.6 ps under 1.1's, and
  after the threshold-voltage stage `px_valid`'s hold at FF (-11.0 ps)
  and `hwdata`'s setup at SS and FF (-28.0 and -14.5 ps) miss as well
  (`make port-margins` on the base; runs/023_crossing_rebuild.rst).
- `scripts/drc_windows.py` now takes a clip's window as the grid square
  that all of its shapes touch; it has not yet run on a sign-off draw in
  that form.
- DRC covers 188 of the die's 384 windows, in sign-off's draw and four
  seeds on each revision's GDS (release notes, section 6); the other 196
  were not checked.

Passed with little to spare, and named in the integration notes: the
clock slew of one net of the tree, 59.8 ps at TT on the own check
against 60 ps, and setup at SS, +25.1 ps inside the lane's multiplier
against the +20 ps that release 1.2 keeps.

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

In run 021, on the machine of runs 018 and 020, `make signoff
SIGNOFF_ARGS=--record` took 3 h 29 min in all: synthesis 57 s, floorplan
86 s, placement 262 s, clock trees 1,064 s, routing 3,852 s (22.5 GB),
the threshold-voltage stage's timed sessions 371 s, finish 103 s, the
revision's ECO 3,181 s in one pass (24.1 GB), `make views` 309 s, and
the sign-off of the base and of the revision 899 s and 891 s; the
release runs of both revisions, side by side, took 1,616 s and 1,648 s,
and each DRC seed 663 to 732 s on four threads (runs/021_release_build.rst).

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
