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

![Routed layout, run 007](runs/007_routed.png)

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1), and the RTL is frozen again
with one lane (specification, section 10.2). Run 007 rebuilt both revisions
from a clean clone with `make signoff` and signed them off (runs/007). The
base passes every sign-off check but one, the slew of 34 scan-enable pins
(340.6 ps at SS against Liberty's 320 ps). The revision, rebuilt on that
base in run 008 with a routing pass over the changed nets' neighbours
(runs/008), also misses two corner-spacing markers where its routing meets
held nets, one of which the DRC deck finds too. All stand in
`signoff/pending`, so both verdicts are SIGNOFF OPEN and neither revision
is signed off. Of the own checks, only the port-register skew misses, by
4.2 ps at SS. The base's figures come from run 007 on commit `46692f6`, the
revision's from run 008 on `e01ebff`. The clock tree stage has since been
changed to end the scan-enable delay chain on a strong buffer, which has
not been routed yet.

## Targets and results

The following table gives each target with the figure of the run named.

| Target | Specification | Base, run 007 | Pulse-reject revision, run 008 |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +16.1 ps at SS, +181.8 ps at TT, +242.8 ps at FF (extracted) | the same to 1 ps |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +856.5 ps at SS (finish stage, extracted) | the same |
| Hold, every corner and mode | no violation, 8 ps uncertainty | +22.8 ps at SS, +16.0 ps at TT, +6.5 ps at FF | the same |
| Shift mode | 100 MHz | setup +841.7 ps; hold as above; `scan_en` within its 30% budget (hold +31.4 ps at FF) | the same |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane), bench `test=workload` | 1.0 |
| Pixel rate | 0.25 pixels a lane a cycle | 0.25, bench `test=workload` | 0.25 |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized, 47,205 placed with 1,536 hold buffers, 12 macros | 43,352 synthesized, 47,246 placed |
| Starting utilization | 53% | 52.95% at the floorplan, 55.83% routed | 55.84% routed |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um | the same (frozen) |
| SLVT share | at most 35% of cells | 0.35% (165 cells) | 0.35% |
| Static IR drop | at most 3% a rail | 0.58% VDD, 0.62% VSS (workload at TT, 86.3 mW) | the same |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; DRC and LVS pass; no shape on a reserved M7 track | LVS passes; 2 corner-spacing markers, one also a DRC marker (pending) |
| Electrical | Liberty's slew, capacitance and fanout | 34 scan-enable pins at 340.6 ps of slew at SS (pending) | the same |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | 59.6 ps at SS, 54.7 ps at TT | the same |
| Clock tree | balanced by the tree builder | 1,578 builder cells, 24 slew copies and buffers, 21 gate delays; skew 62.9 ps at SS; clock power 6.1 mW at TT | frozen |
| Port-register skew | 30 ps | +34.2 ps at SS (pending), +25.7 ps at TT, +20.9 ps at FF | +34.2 ps at SS (pending), +25.6 ps at TT, +20.9 ps at FF |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 281 to 365 flops, shift simulation passes | the two new flops in chains 0 and 1, shift simulation passes through all 5,735 flops |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | passes on the patched RTL and the revision's netlist |
| ECO size | at most 150 cells added or moved | | 55 added (48 new, 7 spares), 0 moved, 130 nets rerouted; equivalent to the patched RTL |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document, integration notes and
plan review table (with the one-lane plan and the pulse-reject revision
reviewed again), the reference model and its vectors at one lane, the
frozen one-lane RTL, the testbench (twelve runs, coverage 99.7% of lines
and 99.3% of branches, mutants 30/30 and 19/20), constraints for `func`
and `shift`, the revision's RTL patch, model and vectors, the own stages
from synthesis to GDS for both revisions, `make signoff` from a clean
clone for both, and `make views` for both.

Open, in `signoff/pending` with its figure and cause:

- electrical (both revisions): 34 scan-enable pins at 340.6 ps of slew at
  SS, driven by the last buffer (BUFx2) of the scan-enable delay chain; the
  tree stage now ends the chain on a BUFx12f (66 ps on its estimate), not
  yet routed.
- routing and drc (revision): 2 corner-spacing markers where the ECO's
  routing meets nets that it held as fixed wiring, one of them also found by
  the DRC deck.
- check-clock-tree: port-register skew +34.2 ps at SS on the last flop of
  a scan chain.

Four mutants change nothing at the ports (a clock gate held open, bank
enables with no effect on the data), and the bench may not reach inside
the design, so they stay survivors (tb/README.rst, section 7.2); the
mutant bars pass.

`make signoff` took, on six threads: synthesis 48 s, floorplan 58 s,
placement 227 s, clock trees 648 s, routing 3,861 s (peak 21.4 GB),
finish 91 s, the revision's synthesis 48 s, ECO 249 s and a second
routing pass 73 s, its finish 82 s, the base's sign-off 633 s (8.9 GB) and
own checks 318 s, the revision's sign-off 762 s (10.5 GB) and own checks
357 s (runs/007). It returns a failing status while a check fails.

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
hand-off views of both revisions, and `make picture` the layout picture of
the run records. A stage runs again only when the content of its inputs
changes.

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
