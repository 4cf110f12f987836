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

![Routed layout, run 004](runs/004_routed.png)

The design is **not signed off**. It has been taken to a routed GDS and the
whole sign-off has run on it in both modes at the SS, TT and FF corners
(run 004, whose layout the scripts of commit `1af7b20` rebuild). Sign-off fails on one check, slack, by one hold path, and three of the
project's own checks fail; all four stand in `signoff/pending`. The RTL is
frozen (specification, section 10.2). The figures below come from the runs
named in each row.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.0 GHz, setup uncertainty 30 ps, 5% OCV | setup +28.9 ps at SS, +191 ps at TT, +252 ps at FF (extracted) | runs/004 |
| Fabric clock `hclk` | 400 MHz, setup uncertainty 75 ps | +848 ps at SS | runs/004 |
| Hold, every corner and mode | no violation, 8 ps uncertainty | -10.0 ps at SS, -8.7 ps at FF, on `scan_in[3]` to the first flop of chain 3 only (1 or 2 of 16,621 endpoints); all else met | runs/004 |
| Shift mode | 100 MHz | setup +822 ps; hold as above | runs/004 |
| Input rate | 1 sample a lane a cycle | 1.0 (2.0 samples a cycle, 2 lanes) | bench `test=workload` |
| Pixel rate | 1 pixel every 2 cycles a slice | 0.25 a lane a cycle (0.5 a cycle) | bench `test=workload` |
| Size | about 50,000 cells, 12 macros | 67,114 cells synthesized (two lanes, specification 10.1), 78,769 after layout with 6,523 hold buffers, 12 macros | runs/001, runs/004 |
| Starting utilization | 53% | 53.00% placed, 57.58% routed | runs/004 |
| Outline | 1.5:1, from the frozen netlist | die 250.695 x 167.130 um (41,899 um2), core 246.375 x 162.810 um | runs/004 |
| SLVT share | at most 35% of cells | 0.23% (180 cells) | runs/004 |
| Static IR drop | at most 3% a rail | 0.44% VDD, 0.43% VSS (sign-off, workload at TT, 104.2 mW) | runs/004 |
| Routing | signals M1 to M7, every third M7 track free | 0 router markers; sign-off DRC and LVS pass; no shape on a reserved M7 track | runs/004 |
| Clock slew | SDC clock-path limit (75 ps) at SS, 60 ps at TT | 80.1 ps at SS on 17 pins, 60.8 ps at TT on 2 (one divider subtree); register clock pins 43.8 ps at TT | runs/004 |
| Port-register skew | 30 ps | 36.1 ps at SS in `func`, 50.2 ps in `shift` | runs/004 |
| Scan | 16 chains, 15 on `clk`, 1 on `hclk` | 16 chains (281 to 494 flops), shift simulation passes on the final netlist | runs/004 |
| Pulse-reject revision | ECO on the routed database | not started | |

The design is one flat level, so sign-off's timing is already flat timing.

## Closed and open

Closed: the specification, interface document and plan review table, the
reference model and its vectors, the frozen RTL, the testbench (eleven runs,
coverage 99.7% of lines and 99.3% of branches, mutants 30/30 and 19/20),
constraints for `func` and `shift`, and the own stages from synthesis to
GDS. On the final layout of run 004, sign-off passes every check but slack:
bench, design, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, clocks, electrical, sdc, constrained, exceptions and goals. Of the
own checks, utilization, SLVT share, reserved M7 tracks, the scan shift
simulation and the four-state run on the RTL pass.

Open, each in `signoff/pending` with its figure and cause:

- slack: hold -10.0 ps at SS from `scan_in[3]` to `u_crossing/tile_count[4]/SI`.
- check-clock-slew: 80.1 ps at SS and 60.8 ps at TT at the inputs of one
  divider clock subtree.
- check-clock-tree: port-register skew 36.1 ps (`func`) and 50.2 ps (`shift`).
- check-four-state: on the final netlist `scan_out` is unknown after reset,
  because a chain can end on a flop that reset does not load.

The hold count (6,523 buffers, most on scan inputs between small clock
leaves) is high, a post-route repair stage is still missing (the incremental
detailed route diverged on the reloaded database, runs/004), and the
pulse-reject revision is not started. `make signoff` has not yet been run
end to end from a clean checkout. Its stages, run one after the other by
make in one build on six threads, took: floorplan 61 s, placement 347 s,
clock trees 1,225 s, routing 5,990 s (30.3 GB peak), finish 112 s, sign-off
1,039 s (11.0 GB), own checks about 525 s. Synthesis was reused there; on
CI's clean clone of the same inputs it took 43 s.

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
check. `make views` writes the hand-off views, and `make picture` the layout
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
