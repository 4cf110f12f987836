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

![Routed layout, run 005 (two lanes, before the change to one)](runs/005_routed.png)

The slice has one lane since the lane count was set to the one nearest the
planned size (specification, section 10.1). The RTL is frozen again with
one lane (specification, section 10.2). The one-lane floorplan, clock tree
and ECO method were tried in run 006 (runs/006). The two-lane layout of run
005 passed the whole sign-off, and its figures no longer describe the
design. The one-lane layout and both revisions' sign-off come from `make
signoff` on a clean clone, which had not finished when these figures were
written.

## Targets and results

The following table gives each target with the figure of the run named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | +32.3 ps at SS after placement (ideal clocks); routed figure not yet measured | runs/006 |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +872 ps at SS after placement | runs/006 |
| Hold, every corner and mode | no violation, 8 ps uncertainty | not yet measured on the one-lane layout | |
| Shift mode | 100 MHz | not yet measured on the one-lane layout | |
| Input rate | 1 sample a lane a cycle | 1.0 (one lane) | bench `test=workload` |
| Pixel rate | 1 pixel every 2 cycles a slice at two lanes, 0.25 a lane a cycle | 0.25 a cycle | bench `test=workload` |
| Size | about 50,000 cells, 12 macros | 43,465 cells synthesized (one lane), 12 macros | specification 10.2 |
| Starting utilization | 53% | 52.95% at the floorplan | runs/006 |
| Outline | 1.5:1, from the frozen netlist | die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um | runs/006 |
| Accumulator stages | read, add and write in one cycle each | +506, +465, +535 ps at placement | runs/006 |
| SLVT share | at most 35% of cells | not yet measured on the one-lane layout | |
| Static IR drop | at most 3% a rail | 1.58% VDD, 1.27% VSS at placement (slow corner, default activity) | runs/006 |
| Routing | signals M1 to M7, every third M7 track free | no global route overflow at placement; routed figure not yet measured | runs/006 |
| Clock tree | balanced by the tree builder | 1,578 tree cells, register arrivals 317 to 389 ps at SS (estimate, builder alone) | runs/006 |
| Port-register skew | 30 ps | not yet measured on the one-lane layout | |
| Pulse-reject revision | ECO, at most 150 cells added or moved | 47 cells in a dry run on a placed trial (40 new, 7 spares) | runs/006 |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document and plan review table (with
the one-lane plan and the pulse-reject revision reviewed again), the
reference model and its vectors at one lane, the frozen one-lane RTL, the
testbench (twelve runs, coverage 99.7% of lines and 99.3% of branches,
mutants 30/30 and 19/20), constraints for `func` and `shift`, the
revision's RTL patch, model and vectors, and the own stages from synthesis
to GDS for both revisions.

Open:

- The one-lane layout's sign-off and own checks, and the revision's
  sign-off, from one `make signoff` on a clean clone.
- Four mutants change nothing at the ports (a clock gate held open, bank
  enables with no effect on the data), and the bench may not reach inside
  the design, so they stay survivors (tb/README.rst, section 7.2). The
  mutant bars pass.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog and Python 3.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/curlew_cfe.toml --only lock,design,bench,coverage,mutants`,
synthesis, the floorplan and placement stages, `signoff run --early` on the
placed database and `scripts/check_floorplan.tcl`, in about 15 minutes on six
threads. `build/` holds every output and is not committed.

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
