.. ============================================================================
.. release_notes.rst   Curlew-CFE release 1.2
.. ============================================================================

=====================================
Curlew-CFE release notes, version 1.2
=====================================

1. Design
=========

Curlew-CFE is one color-flow velocity estimator slice of an ultrasound
imaging ASIC, hardened in ASAP7 as the flat block ``curlew_cfe`` with one
correlator lane and twelve SRAM macros. The core clock ``clk`` runs at
1.0 GHz and the AHB-Lite fabric clock ``hclk`` at 400 MHz. The die is
233.685 x 155.790 um.

Release 1.2 is a new base tape-out of release 1.1's RTL behind the same
interface: every layer is new, the function is unchanged, and the logic
draws 12% less power on the workload with 2.6 times the hold margin at FF.
Two revisions are released. The base revision ignores ``iq_reject``. The
pulse-reject revision reads it (Curlew-CFE specification, section 14) and
is a metal-only change on the base's routed database: it connects spare
cells that the base holds and routes the changed nets, and adds, removes,
moves, resizes and renames no cell, so the base's layers (every cell,
tap, tie, decap and fill) serve both revisions, and either revision fits
the same place in the chip. The following table gives the ``ID``
register value and the folders of each revision.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 18 26 26 14 16

   * - Revision
     - Build folder
     - Hand-off folder
     - ``ID`` (0x00)
     - ``iq_reject``
   * - base
     - ``build/curlew_cfe``
     - ``handoff/base``
     - 0xCFE1_0001
     - ignored
   * - pulse reject
     - ``build/curlew_cfe_eco``
     - ``handoff/pulse_reject``
     - 0xCFE1_0101
     - read on each pulse's first beat

Both revisions were built by one ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit ``f33b0d5`` (run 021), and both pass
``signoff run --release`` (SIGNOFF PASS) on that build. Every figure in
these notes comes from that run unless it names another. Release 1.1
(section 9) was built from commit ``6d132fa`` and release 1.0 (section
10) from commit ``657f533``; both stay buildable from those commits.

2. Changes from release 1.1
===========================

- The logic draws 16.90 mW on the workload at TT, against 19.19 mW in
  release 1.1 (specification: at most 17.3 mW, the macros left out). The
  clock network went from 6.15 to 3.79 mW: no dummy loads, leaves of up
  to 20 registers within 50 um, the SRAMs' clock chains built whole, and
  BUFx2 inside the tree builder's delay chains (section 2.1).
- Hold keeps +12.0 ps at FF in the base and +12.2 ps in the revision
  (specification: at least +10 ps in every mode and corner; 1.1: +4.6
  and +5.8 ps). The routing stage repairs hold to 15 ps, and to 22 ps on
  paths between two leaves of the tree, where the routed tree's skew is
  read least well; a threshold-voltage stage on the routed layout mends
  the last setup and hold misses, the tree's clock slew at TT and the
  port margins by swapping cells between the kit's flavours, moving no
  wire (specification, section 12; section 2.3).
- The base holds four spare groups: the two along the accumulator
  channels, as in 1.1, a sequencer group sized for two changes of the
  pulse-reject change's size with BUFx2 for their hold stages, and a new
  group beside the register file (section 2.4).
- The revision's ``ID`` bit takes the register file's group, 25.7 um from
  what it reads, where 1.1's crossed about 100 um of the die, and
  ``iq_reject``'s hold is met by seven spare BUFx2 (section 2.5).
- The abstract gains RVTN and RVTP obstructions over the whole block,
  since the base now uses RVT cells; it is otherwise equal to release
  1.1's, and the pin file is equal to 1.1's byte for byte (section 3).
- The timing models keep 1.1's form (each corner written in a session of
  its own, inputs without a driving cell), with the new base's figures:
  clock insertion, port margins and hold (integration notes, sections 2
  and 6).

2.1 Power by lever
------------------

Sign-off's ``power`` check prices the workload at TT on the extracted
layout. ``make power-table`` (``scripts/power_table.tcl``) breaks the
logic's part down by what draws it, from sign-off's own instance figures;
release 1.1's table is run 014's, on run 013's release build, and 1.2's is
run 021's. Each lever was judged at the tree stage on the tree-stage
netlist with the workload's activity and the placement's parasitics
(run 015, whose estimate of release 1.1's tree-stage database read 19.23
mW against 19.19 mW at sign-off) and is measured here on the routed and
extracted layout as the difference of its groups.

.. list-table:: Logic power by lever, workload at TT (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lever
     - Judged at the tree stage (run 015)
     - Routed, 1.2 against 1.1 (runs 014 and 021)
     - Groups
   * - no dummy loads (551 cells); their pins off the leaf nets
     - -0.434 (dummy loads) and part of the row below
     - -0.432
     - clock: dummy loads
   * - leaves of up to 20 registers within 50 um (730 leaf nets to 525)
     - -1.355 (builder buffers), +0.290 (slew copies), +0.084 (gate
       balancing)
     - -1.337, +0.273, +0.064
     - clock: builder buffers, slew repair buffers, gate balancing delays
   * - SRAM clock chains built whole, a BUFx12f at each pin (112 cells
       to 28)
     - -0.753
     - -0.744
     - clock: SRAM clock chains
   * - BUFx2 inside the builder's delay chains
     - -0.191
     - -0.189
     - clock: builder delay buffers
   * - hold margin for paths between leaves (2,420 hold buffers to 3,885)
     - judged at global route for hold, not for power (run 015, section 3)
     - +0.111
     - hold buffers
   * - spare plan (398 cells with their ties, against 246)
     - not priced
     - +0.005
     - spares and their ties
   * - the rest: clock gates and other tree cells, registers, logic,
       repair and port buffers
     - not priced
     - -0.048
     - the other groups of section 2.2
   * - total
     - 19.23 to 16.86 (-2.37)
     - 19.192 to 16.897 (-2.295)
     -

Group figures are rounded to 1 uW, so the rows add up to the total within
2 uW. The threshold-voltage stage's 144 swaps fall in the groups of their
cells; it was not priced on its own, and leakage fell from 0.061 to 0.059
mW in all. Two levers were judged and left out: ``repair_timing -recover_power``
after the tree (0.02 mW at the tree stage, with hclk setup down from
+853 to +698 ps) and smaller leaves of 14 registers within 40 um (0.13
mW more). An RVT pass by slack was not run as a power lever: leakage is
0.06 mW of the 16.9 mW at TT, sign-off's power corner, so it could save
at most that; the threshold-voltage stage uses RVT where hold needs it.
No lever needed the RTL: the workload streams a tile every cycle, the
gates of the lane, the line buffer and the accumulator are open 99.55%
of it, and no register was found that is clocked while its data is
unused (run 014, section 3).

2.2 Power by group
------------------

.. list-table:: Logic power by group, workload at TT (mW)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - 1.1 cells
     - 1.1 (run 014)
     - 1.2 cells
     - 1.2 (run 021)
     - Change
   * - clock: builder buffers
     - 983
     - 3.911
     - 697
     - 2.574
     - -1.337
   * - clock: SRAM clock chains
     - 112
     - 1.080
     - 28
     - 0.336
     - -0.744
   * - clock: dummy loads
     - 551
     - 0.432
     - 0
     - 0
     - -0.432
   * - clock: builder delay buffers
     - 43
     - 0.417
     - 42
     - 0.228
     - -0.189
   * - clock: slew repair buffers
     - 18
     - 0.189
     - 51
     - 0.462
     - +0.273
   * - clock: gate balancing delays
     - 21
     - 0.047
     - 61
     - 0.111
     - +0.064
   * - clock: clock gates and other tree cells
     - 92
     - 0.073
     - 92
     - 0.080
     - +0.007
   * - hold buffers
     - 2,420
     - 0.271
     - 3,885
     - 0.382
     - +0.111
   * - registers (5,733)
     - 5,733
     - 3.859
     - 5,733
     - 3.835
     - -0.024
   * - logic by unit: ``lane[0].u_lane``
     - 15,833
     - 5.932
     - 15,833
     - 5.925
     - -0.007
   * - logic by unit: the other eight units and the top
     - 19,337
     - 1.255
     - 19,336
     - 1.253
     - -0.002
   * - repair buffers of placement, tree and routing
     - 1,495
     - 1.670
     - 1,526
     - 1.647
     - -0.023
   * - port buffers and the scan enable chain
     - 217
     - 0.042
     - 219
     - 0.043
     - +0.001
   * - spares and their ties
     - 246
     - 0.015
     - 398
     - 0.020
     - +0.005
   * - total
     - 47,101
     - 19.192
     - 47,901
     - 16.897
     - -2.295

The clock network draws 3.791 mW (1.1: 6.149). Its 525 leaf nets carry
2,826 fF of register clock pins and 2,314 fF of wire (1.1: 730 nets,
3,614 and 2,252 fF). Leakage is 0.059 mW (1.1: 0.061). The spare groups
leak 0.2 uW, and their 16 SDFHx1 on the tree draw most of the group's
0.020 mW. Every clock gate of the data path is open 99.55% of the
workload (the accumulator's and line buffer's data gates, the lane's
input, delay, operand, product and partial gates), the lane's output gate
24.9%, the estimator's lag gate 12.5%, and the rest 12.5% or less
(``make power-table``, run 021).

Sign-off's ``power`` reads 84.10 mW in all on the workload at TT: 67.20
mW for the twelve macros, their own Liberty power of 34.4 mW with the
specification's 32.8 mW (3.5 mW for each ``fakeram_256x128`` and 1.2 mW
for each ``fakeram7_256x32``) added to every instance, and 16.90 mW for
the logic, of which 9.25 mW combinational, 3.86 mW sequential and 3.79
mW clock. The revision reads 84.11 mW, the logic 16.90 mW.

2.3 Hold and setup
------------------

Release 1.1's hold misses at FF were paths between two leaves of the
tree, most of them across clock gates, where the capture clock came 50 to
60 ps after the launch. ``make hold-buffers`` gives the clocking of every
hold buffer's path (runs 014 and 016): paths across gates see the
subtrees' latency gap, which gate balancing aligns at SS only, while
paths within one leaf see none. Balancing the gated subtrees alone
therefore does not remove the hold buffers: the gap scales differently
from SS to FF. The routing stage repairs hold to 15 ps, as 1.1 did, and
gives the capture registers of paths between two leaves 7 ps more for the
repair only; the SRAMs are clocked about 19 ps before their drivers at FF
(run 016), so their inputs take fewer buffers than in 1.1.

After routing, the threshold-voltage stage swaps cells between LVT, SLVT
and RVT on the extracted layout: 144 swaps in run 021, 83 to SLVT, 59 to
RVT and 2 back to LVT, of which 28 for setup and hold, 3 for the tree's
clock slew at TT and 113 for the port margins. The flavours of one cell
share size, pins and blockages, so no wire moves. SLVT cells are 0.24% of
all cells (114).

.. list-table:: Worst slack, run 021 (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Base
     - Pulse-reject revision
     - Release 1.1 base
   * - setup of ``clk`` at SS, TT, FF
     - +25.1, +159.1, +228.7
     - +25.2, +160.1, +228.9
     - +23.2, +156.9, +229.6
   * - hold at SS, TT, FF, both modes
     - +27.5, +20.7, +12.0
     - +26.9, +20.8, +12.2
     - +19.6, +13.5, +4.6
   * - setup in ``shift`` at SS
     - +803.8
     - +803.8
     - +808.9

The chip is timed flat, and flat timing read a block's inner hold 4 to 6
ps worse than the block alone; the +12.0 ps at FF leaves +6 to +8 ps
there (integration notes, section 6.3).

2.4 Spare plan of the base
--------------------------

Every spare is created after global placement and legalized with the
rest. The gates are ``dont_touch``, so that repair leaves them alone; the
flip-flops stay free, since the tree builder stops on a ``dont_touch``
sink, and hang on the core clock's tree. Each spare has its own TIELO
cell, which holds all its inputs low (196 ties).
The following table gives the groups (specification, section 14.4).

.. list-table:: Spare groups of the base
   :header-rows: 1
   :widths: 22 24 54

   * - Group
     - Place (um)
     - Cells
   * - two accumulator channels, between the lag banks 0 and 1 and 2 and 3
     - x 119 to 129 and 169 to 178, y 8 to 80
     - 36 gates each: four each of NAND2x1, NOR2x1, INVx1, AND2x2 and
       OR2x2, two each of AO21x1, OA21x2, AOI22x1, OAI22x1, XOR2x1,
       XNOR2x1, MAJx2 and BUFx2; four SDFHx1
   * - sequencer, around its sample register
     - x 14 to 20, y 102 to 130
     - 72 gates: eight each of NAND2x1 and AND2x2, six each of NOR2x1,
       INVx1 and OR2x2, four each of AO21x1, OA21x2, AOI22x1, OAI22x1,
       XOR2x1 and XNOR2x1, two MAJx2 and 12 BUFx2; four SDFHx1
   * - register file, around its read select (new)
     - x 74 to 80, y 140 to 153
     - 36 gates: four each of NAND2x1, NOR2x1, INVx1, AND2x2, OR2x2 and
       BUFx4, two each of AO21x1, OA21x2, AOI22x1, OAI22x1, XOR2x1 and
       XNOR2x1; four SDFHx1

The sequencer's group holds twice what the pulse-reject change takes
there in logic, and its 12 BUFx2 and two MAJx2 give seven hold stages to
each of two such changes. In all: 180 gates and 16 SDFHx1, 0.020 mW on
the workload (section 2.2).

2.5 Spare map of the revision
-----------------------------

The ECO stage's report (``eco.rpt``) gives the map as built: 28 spares,
the farthest connection but the ``ID`` bit's 46.4 um (the depth counter
to a NAND2).

.. list-table:: Functions of the change and their spares, run 021
   :header-rows: 1
   :widths: 44 40 16

   * - Function
     - Spares (sequencer's group unless named)
     - Farthest driver or load (um)
   * - ``iq_reject`` port register and pulse flag
     - 2 SDFHx1 on ``first_port``'s clock leaf, in scan chain 0 after
       ``first_port``
     - 36.2
   * - hold on ``iq_reject``
     - 7 BUFx2 in a chain
     - 21.1
   * - ``depth == 0``
     - 4 NAND2x1, 2 NOR2x1, 1 AND2x2
     - 46.4
   * - ``line == 0``
     - 2 OR2x2, 1 NOR2x1
     - 36.9
   * - pulse begin and its inverse; depth and line zero
     - 1 OR2x2, 1 INVx1, 1 AND2x2
     - 40.8
   * - ``reject_now`` and its inverse, the pulse flag's next state
     - 2 AOI22x1, 1 INVx1
     - 42.4
   * - sample clear (the enables of the sample register's own AO21s)
     - 2 AND2x2
     - 43.0
   * - ``ID`` revision bit
     - 1 OR2x2 of the register file's group, its select from the
       ``hrdata[24]`` port buffer
     - 25.7

Left in the sequencer's group: 4 NAND2x1, 3 NOR2x1, 4 INVx1, 4 AND2x2, 3
OR2x2, 4 each of AO21x1, OA21x2, OAI22x1, XOR2x1 and XNOR2x1, 2 AOI22x1,
2 MAJx2, 5 BUFx2 and 2 SDFHx1. The register file's group keeps 35 gates
and its four SDFHx1, and the channel groups are whole.

``make eco-paths`` (``runs/021_eco_paths.txt``) gives every changed net's
worst setup, hold and slew before and after, in both modes at SS, TT and
FF. On ``iq_reject``'s chain: setup +272.9 ps at SS and +384.4 ps at FF,
hold +84.0 ps at SS; ``hrdata``, which now carries the ``ID`` bit, keeps
+950.4 ps of setup at SS (1.1's revision: +783.4 ps). The largest slew of
a changed net is 182.5 ps at SS (Liberty's limit 320 ps), on
``u_sequencer/_0038_``, the QN of the depth counter's bit 4, which now
also drives a NAND2 of the depth-zero test 43.9 um away; ``beat_valid``,
which now also drives the two AND2 of the sample load, reads 136.3 ps.
Over all changed nets the revision keeps +259.9 ps of setup and +48.7 ps
of hold at SS, +384.4 and +19.6 ps at FF (base: +351.4, +49.7, +565.8
and +20.4 ps on the same nets).

2.6 Frozen figures and masks
----------------------------

Sign-off's ``frozen`` check compares the revision with the base's final
database.

.. list-table:: ``frozen``, pulse-reject revision against the base, run 021
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - ``base_layers``, ``placement``, ``clock_tree``
     - 0 changes
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - 0 changes
   * - layers V7, M8, V8, M9
     - 0 changes
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (goal ``metal_only`` 0, at most 0)
   * - nets rerouted
     - 476 (the 78 changed nets and those that the detailed router's
       iterations routed again around them)

``make eco-layers`` compares the revision's routing with the base's
from the DEF files; in run 021 its report equals run 020's line for line
(``runs/020_eco_layers.txt``): the
78 changed nets have new wiring on V1 to M5, and the router moved the
wiring of 401 unchanged nets of 48,964, on V1 to M7. V7, V8, M8, M9 and
the supply grid are unchanged, so the revision's masks are M1 to M7 and
V1 to V6.

3. Deliverables
===============

Each revision delivers the files in the following table. The views in the
hand-off folder are committed. The routed database, GDS, netlist and
parasitics are not committed, because the project keeps no layout or
netlist in its repository. make rebuilds them from the release commit,
and the manifest (``handoff/manifest.rst``) gives the size and SHA-256 of
every file of both revisions.

.. list-table:: Deliverables of each revision
   :header-rows: 1
   :widths: 22 48 30

   * - Deliverable
     - File
     - Make target
   * - routed database
     - ``6_final.odb`` in the build folder
     - ``make signoff``
   * - layout
     - ``6_final.gds`` in the build folder
     - ``make signoff``
   * - netlist
     - ``6_final.v`` in the build folder, without fill and tap cells
     - ``make signoff``
   * - parasitics
     - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef`` in the
       build folder
     - ``make signoff``
   * - abstract
     - ``curlew_cfe.lef`` in the hand-off folder
     - ``make views handoff-views``
   * - timing models
     - ``curlew_cfe_func_slow.lib``, ``curlew_cfe_func_fast.lib``,
       ``curlew_cfe_shift_slow.lib``, ``curlew_cfe_shift_fast.lib`` in the
       hand-off folder
     - ``make views handoff-views``
   * - constraints
     - ``curlew_cfe_func.sdc``, ``curlew_cfe_shift.sdc`` in the hand-off
       folder
     - ``make views handoff-views``
   * - pin order
     - ``curlew_cfe_pins.txt`` in the hand-off folder
     - ``make views handoff-views``
   * - sign-off report
     - ``signoff_report.json`` in the hand-off folder, from the release run
     - ``signoff run --release``, ``make handoff``

The pin file of each revision equals release 1.1's byte for byte. The
abstract equals 1.1's but for two obstructions over the whole block, on
RVTN and RVTP, since the base now uses RVT cells; a chip floorplan that
placed 1.1's abstract takes 1.2's in the same place, and no chip cell may
stand over the block on those layers either.

The GDS and the SPEF files carry the date of their build (the GDS library
and structure dates and the SPEF ``*DATE`` line), so they do not repeat
byte for byte. The manifest also gives the sum of their content without
the date, and no file names the checkout's path, so these sums repeat in
a build of the release commit in any folder: run 021, in ``/work/rel12``,
wrote the same database, GDS, netlist and SPEF content as run 020, the
candidate, built in ``/work/dev20b`` (record of run 021, section 2). The kit has one set of extraction rules, so the three SPEF files
of a revision hold the same parasitics, and the manifest shows one
content sum for them.

4. Rebuilding
=============

Every deliverable is rebuilt from a clean clone of the release commit with
the installed tools named in the README, the layout stages on six threads
and the routing stages on eight. The following table gives the steps in
their order, with their time and peak memory in run 021.

.. list-table:: Release build
   :header-rows: 1
   :widths: 34 36 15 15

   * - Command
     - Writes
     - Time
     - Peak memory
   * - ``make signoff SIGNOFF_ARGS=--record``
     - both revisions' databases, GDS, netlists and SPEF, their views,
       sign-off reports and own checks
     - 3 h 29 min
     - 24.1 GB
   * - ``signoff run signoff/curlew_cfe.toml --release`` and ``signoff run
       signoff/curlew_cfe_eco.toml --release``, side by side
     - the release runs' reports
     - 1,616 s and 1,648 s
     - 8.7 GB and 11.0 GB
   * - ``make handoff``
     - the views and release reports in ``handoff/``, and the manifest
     - 12 s
     - 0.3 GB

``make signoff`` writes the views of both revisions itself (``make
views``), before its checks. The rebuilt check of the release run
compares each committed view with the one just written: Liberty figures
may differ by 1% or 0.5 ps, and every other view must be equal.

5. Targets and results
======================

The following table gives each target of the specification with the
figure of each revision in run 021 (commit ``f33b0d5``).

.. list-table:: Targets and results, run 021
   :header-rows: 1
   :widths: 16 24 30 30

   * - Target
     - Specification
     - Base
     - Pulse-reject revision, metal-only
   * - Core clock ``clk``
     - 1.0 GHz, setup uncertainty 30 ps, 5% OCV; at least +20 ps at SS
       for release 1.2
     - setup +25.1 ps at SS, +159.1 ps at TT, +228.7 ps at FF (extracted)
     - +25.2 ps at SS, +160.1 ps at TT, +228.9 ps at FF
   * - Fabric clock ``hclk``
     - 400 MHz, setup uncertainty 75 ps
     - +860.3 ps at SS (finish stage, extracted)
     - +859.9 ps at SS; ``hrdata``, with the ``ID`` bit, +950.4 ps
   * - Hold, every corner and mode
     - at least +10 ps, 8 ps uncertainty
     - +27.5 ps at SS, +20.7 ps at TT, +12.0 ps at FF
     - +26.9 ps at SS, +20.8 ps at TT, +12.2 ps at FF
   * - Shift mode
     - 100 MHz
     - setup +803.8 ps at SS; ``scan_en`` within its 30% budget (hold
       +104.0 ps at SS, +49.2 ps at FF, ``make port-margins``)
     - setup +803.8 ps
   * - Input rate
     - 1 sample a lane a cycle
     - 1.0 (one lane), bench ``test=workload``
     - 1.0
   * - Pixel rate
     - 0.25 pixels a lane a cycle
     - 0.25, bench ``test=workload``
     - 0.25
   * - Size
     - about 50,000 cells, 12 macros
     - 43,465 cells synthesized, 47,901 placed, 12 macros
     - 47,901 placed (the base's cells; 28 spares now in use)
   * - Starting utilization
     - 53%
     - 55.74% routed
     - 55.74% routed
   * - Outline
     - 1.5:1, from the frozen netlist
     - die 233.685 x 155.790 um (36,406 um2), as 1.1
     - the same (frozen)
   * - SLVT share
     - at most 35% of cells
     - 0.24% (114 cells)
     - 0.24%
   * - Logic power
     - at most 17.3 mW on the workload at TT, the macros left out
     - 16.897 mW (1.1: 19.192 mW)
     - 16.903 mW
   * - Static IR drop
     - at most 3% a rail
     - 0.54% at 84.1 mW (workload at TT; macros 67.2 mW as section 2.2
       gives; conservative, see section 8)
     - 0.54% at 84.1 mW
   * - Routing
     - signals M1 to M7, every third M7 track free
     - 0 router markers; LVS passes; DRC as section 6 gives; no shape on
       a reserved M7 track
     - the same; the revision's masks M1 to M7 and V1 to V6
   * - Electrical
     - Liberty's slew, capacitance and fanout
     - passes
     - passes; the largest slew of a changed net 182.5 ps at SS (a
       depth counter output that now also drives a spare NAND2)
   * - Clock slew
     - SDC clock-path limit (75 ps) at SS, 60 ps at TT
     - 64.4 ps at SS, 59.8 ps at TT, 59.5 ps at FF at every one of 7,703
       tree pins (own check)
     - 64.4, 59.8 and 59.4 ps (the tree is frozen)
   * - Clock tree
     - balanced by the tree builder
     - 697 builder buffers, 42 delay buffers, 61 gate balancing delays,
       51 slew repair copies, 28 SRAM chain cells, 91 clock gates; no
       dummy load; clock power 3.79 mW at TT
     - frozen: 0 changes
   * - Port-register skew
     - 30 ps
     - clk +25.6 ps at SS, +17.3 ps at TT, -15.6 ps at FF at the worst of
       121 port registers; hclk -8.5 ps at SS
     - clk +26.0 ps at SS over 122 port registers, the ``iq_reject``
       port register among them
   * - Port margins
     - no group more than 5 ps under release 1.1's (section 7)
     - two groups over: ``iq_data`` setup at FF -5.6 ps,
       ``iq_valid``'s group setup at FF -5.2 ps
     - three over: ``iq_data`` hold at SS -5.5 ps and setup at FF -5.4
       ps, ``iq_valid``'s group hold at SS -5.1 ps
   * - Scan
     - 16 chains, 15 on ``clk``, 1 on ``hclk``
     - 281 to 365 flops, 5,733 in all; shift simulation passes
     - the two new flops, spares, in chain 0 after ``first_port``; shift
       simulation passes through all 5,735 flops
   * - Reset
     - no unknown control output after reset
     - four-state run passes on the RTL and the final netlist
     - passes on the patched RTL and the revision's netlist
   * - ECO size
     - metal-only
     -
     - 0 cells added, removed, moved or resized, 28 spares connected,
       476 nets rerouted; equivalent to the patched RTL

6. DRC as it ran
================

"DRC passes" in these notes means the windows that were drawn, not the
whole die. Sign-off's ``drc`` cuts the die into 384 windows of about 10
um and runs the kit's deck on 77 of them, a fifth, as it draws them for
this kit; ``--seed N`` draws others. Each draw counts the markers of the
rules that stock blocks also break as ``drc_stock_markers``, without
judging them, and fails on any other marker. On the release GDS of each
revision (run 021), the release run's own draw and ``signoff run ...
--only drc --seed N`` for N = 11 to 14, each with its own ``--out``, all
passed with ``drc_violations`` 0, covering 188 of the 384 windows
together; the other 196 windows were not checked. Each draw gave the
same windows and markers as on run 020's GDS, whose content is the
same.

.. list-table:: DRC draws, run 021
   :header-rows: 1
   :widths: 24 14 20 20

   * - Draw
     - Windows
     - Stock markers, base
     - Stock markers, revision
   * - sign-off's own draw
     - 77
     - 47,546
     - 47,569
   * - ``--seed 11``
     - 77
     - 46,654
     - 46,682
   * - ``--seed 12``
     - 77
     - 48,102
     - 48,130
   * - ``--seed 13``
     - 77
     - 47,749
     - 47,736
   * - ``--seed 14``
     - 77
     - 47,492
     - 47,529
   * - all five
     - 188 of 384
     -
     -

The markers of the base's own draw by rule: V4.M5.AUX.2 17,206,
V7.M8.AUX.2 12,839, V2.M3.AUX.2 7,921, V5.M6.AUX.2 3,400, M1.S.2 2,425,
LIG.S.4-5 2,313, V1.S.4 489, M4.S.5 316, M1.S.6 272, LIG.LISD.S.7 184,
V0.S.1 99, M5.S.5 54, M4.S.3 22 and M4.S.4 6; seeds 11 and 14 also
count 11 of GATE.S.1. ``runs/021_drc_windows.txt`` gives every draw's
windows and markers by rule (``runs/021_drc_windows.txt``, by
``scripts/drc_windows.py``). LVS runs on the whole layout and passes;
the kit has no LVS deck, so sign-off traces the GDS's metal and vias to
the cells' pins and extracts no device, and the SRAMs are black boxes
taken as their LEF pins.

7. Open items
=============

- Port margins. The specification lets release 1.2 take at most 5 ps
  from any port group's margin in release 1.1's integration notes. Two
  groups of the base and three of the revision fall by 5.1 to 5.6 ps,
  0.1 to 0.6 ps over, all at the ``iq_*`` inputs: in the base
  ``iq_data`` setup at FF (391.1 ps against 396.7) and ``iq_valid``'s
  group's setup at FF (392.7 against 397.9); in the revision ``iq_data``
  hold at SS (62.6 against 68.1) and setup at FF (391.6 against 397.0),
  and ``iq_valid``'s group's hold at SS (68.6 against 73.7). These inputs
  pass chains of seven or eight hold buffers from the routing stage's
  repair, and no flavour swap lifts setup at FF there without taking
  about three times as much hold at SS; two forms of the
  threshold-voltage stage's port step missed them (runs 018 and 020).
  Each margin is still large against its budget: setup at FF keeps over
  390 ps of the 450 ps budget and hold at SS over 62 ps. A probe
  (``make iq-chain-probe``; record of run 021, section 7) points to the
  mend for a later base: one hold buffer less on each chain and two to
  four of the others made RVT, since removing a BUFx2 gains its whole
  delay at FF and an RVT swap gives back hold at SS at about three times
  what it takes at FF. It read 0.9 to 5.9 ps more setup at FF with hold
  at SS kept, an estimate; the change needs new wires on the base.
- DRC covers 188 of the 384 windows (section 6).
- Passed with little to spare: the clock slew at TT on one net of the
  tree, 59.8 ps against the own check's 60 ps, and setup at SS, +25.1 ps
  inside the lane's multiplier against the +20 ps that release 1.2
  keeps.

The following are known and left as they are:

- The revision's detailed routing routes the whole database again, so
  sign-off counts 476 nets rerouted against the base, the 78 changed
  ones among them, and 401 unchanged nets move on V1 to M7.
- ``hrdata[24]``'s port net also drives the wire to the ``ID`` bit's OR2,
  so the revision's timing views differ from the base's for that port.

8. Not delivered
================

The following are not part of the release:

- a layout of the SRAM macros (``fakeram_256x128``, ``fakeram7_256x32``),
  which have none in the kit and are empty cells in ``6_final.gds``, so the
  chip's stream-out must supply them
- timing models at the typical corner, and power or leakage data in the
  timing models
- the DEF of the final layout, which the finish stage writes but the
  manifest does not list
- any file of the ASAP7 kit, which the views name but do not contain

Figures that rest on the SRAMs' typical-only timing views and on their
assumed power are estimates (integration notes, section 9). Sign-off
counts each macro at its Liberty power (about 2.9 mW, 34.4 mW for the
twelve) and adds the specification's figure for it (32.8 mW for the
twelve), so the workload power of 84.1 mW holds about 34 mW more than the
specification's figures give (49.7 mW), and the IR drop of 0.54% is
taken at about 1.7 times that current. The drop is therefore
conservative; scaled by current it would be about 0.32%, an estimate
that no run measured.

9. Release 1.1
==============

Release 1.1 was built by one ``make signoff SIGNOFF_ARGS=--record`` from
a clean clone of commit ``6d132fa`` (run 013), and both revisions passed
``signoff run --release`` on that build; its hand-off folder and manifest
are those of commit ``c387d39``. Its base is release 1.0's layout, cell
for cell and wire for wire, with netlists that carry no path of the
checkout, and its pulse-reject revision was the first metal-only one: 24
spare gates and 2 spare SDFHx1 of the sequencer's group, 489 nets
rerouted. It predates the specification's limits on logic power and
hold, and misses both. The following table gives its main figures (run
013); its full notes are those of commit ``6d132fa``.

.. list-table:: Release 1.1, run 013 (commit ``6d132fa``)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Base
     - Pulse-reject revision, metal-only
   * - setup of ``clk`` at SS, TT, FF (ps)
     - +23.2, +156.9, +229.6
     - +24.4, +156.5, +228.9
   * - hold at SS, TT, FF (ps)
     - +19.6, +13.5, +4.6
     - +20.2, +13.5, +5.8
   * - logic power, workload at TT (mW)
     - 19.19 (sign-off's ``power`` 86.40, macros 67.20)
     - 19.2
   * - cells placed, SLVT share
     - 47,101, 0.34%
     - the same; 26 spares in use
   * - static IR drop
     - 0.69%
     - 0.69%
   * - clock tree
     - 1,578 builder cells, 551 dummy loads, 6.15 mW
     - frozen
   * - DRC
     - sign-off's draw of 77 windows (47,339 stock markers) and four
       seeds (run 014)
     - sign-off's draw (47,373 stock markers)

10. Release 1.0
===============

Release 1.0 was built by one ``make signoff`` from a clean clone of
commit ``657f533`` (run 011), and both revisions passed ``signoff run
--release`` on that build; its hand-off folder and manifest are those of
commit ``314fb1f``. Its base is the layout of release 1.1's base (the
netlists differ only in the 176 net names that carried the checkout's
path). Its pulse-reject revision places 47 new cells and uses 7 spares,
so it needs new base layers; it stays buildable from ``657f533``. Its
netlist, database and GDS repeat only in a checkout of the same path.
Its figures are in the release notes of commit ``6d132fa``, section 8:
the base's are release 1.1's, and its revision read setup +24.0 ps at
SS and hold +5.5 ps at FF, with 54 cells added and 525 nets rerouted.
