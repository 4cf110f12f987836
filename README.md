# Curlew-CFE

Curlew-CFE is one color-flow velocity estimator slice of an ultrasound imaging
ASIC, implemented from RTL to layout in ASAP7 at a 1.0 GHz core clock. It takes
wall-filtered baseband IQ tile by tile (16 lines by 256 depth samples, for each
pulse of an ensemble of 8 to 64), forms each pixel's slow-time and fast-time
lag-one autocorrelation and power in two correlator lanes, accumulates them in
twelve SRAM macros, and on the final pulse turns them into a velocity (slow-time
phase over the measured center frequency), a power and flags. Configuration and
status are on an AHB-Lite slave at 400 MHz. The level is one flat block,
`curlew_cfe`.

![Routed layout, run 005](runs/005_routed.png)

The layout of run 005 passes the project's sign-off command (SIGNOFF PASS,
29 checks passed, runs/005). `make signoff` rebuilt it from a clean clone of
commit `ebeacc1` to GDS and ran the whole sign-off in both modes at the SS,
TT and FF corners, then the project's own checks. One own check fails: the
port-register skew, 42.9 ps at SS against the specification's 30 ps. It
stands in `signoff/pending`. The RTL is frozen (specification, section
10.2). The figures below come from the runs named in each row.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +41.8 ps at SS, +189 ps at TT, +250 ps at FF (extracted) | runs/005 |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +852 ps at SS (finish stage, extracted) | runs/005 |
| Hold, every corner and mode | no violation, 8 ps uncertainty | +6.0 ps at SS, +10.2 ps at TT, +0.1 ps at FF | runs/005 |
| Shift mode | 100 MHz | setup +823 ps; hold as above | runs/005 |
| Input rate | 1 sample a lane a cycle | 1.0 (2.0 samples a cycle, 2 lanes) | bench `test=workload` |
| Pixel rate | 1 pixel every 2 cycles a slice | 0.25 a lane a cycle (0.5 a cycle) | bench `test=workload` |
| Size | about 50,000 cells, 12 macros | 67,114 cells synthesized (two lanes, specification 10.1), 78,716 after layout with 6,465 hold buffers, 12 macros | runs/001, runs/005 |
| Starting utilization | 53% | 53.00% placed, 57.58% routed | runs/005 |
| Outline | 1.5:1, from the frozen netlist | die 250.695 x 167.130 um (41,899 um2), core 246.375 x 162.810 um | runs/004 |
| SLVT share | at most 35% of cells | 0.23% (180 cells) | runs/005 |
| Static IR drop | at most 3% a rail | 0.44% VDD, 0.43% VSS (sign-off, workload at TT, 104.2 mW) | runs/005 |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; sign-off DRC and LVS pass; no shape on a reserved M7 track | runs/005 |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | 52.6 ps at SS, 47.0 ps at TT, at an SRAM clock pin | runs/005 |
| Port-register skew | 30 ps | 42.9 ps at SS in `func` (the last flop of scan chain 2), 49.9 ps in `shift`; sign-off's limit of 50 ps passes | runs/005 |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 16 chains (281 to 495 flops), shift simulation passes on the final netlist | runs/005 |
| Reset | no unknown control output after reset | four-state run passes on the RTL and the final netlist | runs/005 |
| Pulse-reject revision | ECO on the routed database | not started | |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document and plan review table, the
reference model and its vectors, the frozen RTL, the testbench (eleven runs,
coverage 99.7% of lines and 99.3% of branches, mutants 30/30 and 19/20),
constraints for `func` and `shift`, the own stages from synthesis to GDS,
and `make signoff` from a clean checkout. On the final layout of run 005
every sign-off check passes. Of the own checks, utilization, SLVT share,
reserved M7 tracks, clock slew, the scan shift simulation and the
four-state run on the RTL and the final netlist pass.

Open, in `signoff/pending` with its figure and cause:

- check-clock-tree: port-register skew 42.9 ps at SS in `func`, on the last
  flop of scan chain 2, and 49.9 ps in `shift`, where `scan_en` makes every
  `clk` flop a port register, so only a tighter tree (88.5 ps of spread at
  SS) can meet 30 ps.

Hold at FF has 0.1 ps in hand at an SRAM write-data pin, and the route stage
repairs hold against port budgets whose reference arrival it reads before
any parasitics exist (runs/005, section 5). The pulse-reject revision is not
started.

`make signoff` took 2 h 22 min from a clean clone, the layout stages on six
threads, with a peak of 30.7 GB in detailed routing: synthesis 50 s,
floorplan 57 s, placement 272 s, clock trees 1,217 s, routing 5,561 s,
finish 113 s, sign-off 686 s (11.1 GB), own checks about 565 s (runs/005).
It returns a failing status while an own check fails.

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

`make signoff` builds every stage to the GDS (`make finish`), runs the whole
sign-off and then the project's own checks, and prints each step's time and
peak memory: utilization and SLVT share,
reserved M7 tracks, clock slew at every tree pin in every corner and mode,
clock skew and latency, the scan shift simulation and the four-state reset
check. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`,
whose figures sign-off's record check compares later runs with. `make views`
writes the hand-off views, and `make picture` the layout
picture of the run records. A stage runs again only when
the content of its inputs changes.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, plan review, constraints and synthesis notes |
| `rtl/` | Verilog, one module a file |
| `tb/` | testbench and the macros' simulation models |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | generated vectors, scan shift and four-state checks |
| `constraints/` | SDC for each mode |
| `flow/` | synthesis configuration and the own OpenROAD stages |
| `scripts/` | own checks of the layout |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run records and layout pictures |
