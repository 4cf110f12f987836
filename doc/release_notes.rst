.. ============================================================================
.. release_notes.rst   Curlew-CFE release 1.3 candidate
.. ============================================================================

===============================================
Curlew-CFE release notes, version 1.3 candidate
===============================================

1. Design
=========

Curlew-CFE is one color-flow velocity estimator slice of an ultrasound
imaging ASIC, hardened in ASAP7 as the flat block ``curlew_cfe`` with one
correlator lane and twelve SRAM macros. The core clock ``clk`` runs at
1.0 GHz and the AHB-Lite fabric clock ``hclk`` at 400 MHz. The die is
233.685 x 155.790 um.

Release 1.3 is a new base tape-out of release 1.2's RTL with the
configuration and status crossings repaired (section 2). Every layer is
new, and the block keeps 1.2's outline, pins, floorplan, power grid and
flow. These notes describe its candidate, run 024, whose views the
hand-off folder holds. The candidate is not signed off: sign-off passes
on both revisions, but the project's own clock-slew check reads 70.0 ps
at TT on one SRAM clock pin and 64.3 ps on another, against the 60 ps
limit at TT (constraints notes, section 2; section 7 here). Release 1.2 (section 9)
remains the last signed-off release, and it has the three crossing
faults that the candidate removes (section 9.1). Two revisions are
delivered. The base revision ignores
``iq_reject``. The pulse-reject revision reads it (Curlew-CFE
specification, section 14) and is a metal-only change on the base's
routed database: it connects spare cells that the base holds and routes
the changed nets, and adds, removes, moves, resizes and renames no cell,
so the base's layers (every cell, tap, tie, decap and fill) serve both
revisions, and either revision fits the same place in the chip. The
following table gives the ``ID`` register value and the folders of each
revision.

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

Both revisions were built in run 024 and pass ``signoff run --release``
(SIGNOFF PASS) on that build, and every own check passes on both but the
clock slew at TT. Run 024 began as run 023, a clean clone of commit
``939731a`` in an empty build folder, whose stages were carried
to commit ``b907fcd`` in the same folder: synthesis, floorplan and
placement ran at ``939731a``, the clock-tree stage at ``f48ab45``, and
routing and every later stage, both revisions' views, ``make signoff
SIGNOFF_ARGS=--record`` and the release runs at ``b907fcd``. A stage
runs again when the content of its inputs changes, and the inputs of the
first three stages and of the clock-tree stage are the same at
``b907fcd``, so the build is that of ``b907fcd`` (record of run 024,
section 1). No build of a clean clone in one run was made for the
candidate, and the clock-tree stage was changed after it (section 7).
Every figure in these notes comes from run 024 unless it names
another. Release 1.2 (section 9) was built from
commit ``f33b0d5``, release 1.1 (section 10) from ``6d132fa`` and
release 1.0 (section 11) from ``657f533``, and each stays buildable
from its commit.

2. Changes from release 1.2
===========================

- A receiver of either crossing now takes the first bundle that it
  captures after its own reset only as the reference of its event count,
  and the other fields from the second bundle on, which the sender always
  loads after that release. The fabric's copies of READY and TILE_ACTIVE
  are cleared while the synchronized configured state is low. This
  removes the three faults of release 1.2 that section 9.1 lists.
- ``iq_ready`` rises one configuration handshake later after a core
  reset: it can first be high after the 22nd ``clk`` edge after
  ``rst_n`` rises, and is high by the 26th, or the 33rd if
  synchronizers resolve late (interface datasheet, section 8.1).
  READY, TILE_ACTIVE and ``TILE_COUNT`` read 0 for one more status
  handshake after a fabric reset (interface datasheet, section 8.2).
- The crossing repair adds no flip-flop. Synthesis gives 43,378 cells
  (1.2: 43,465), and the finished base holds 47,463 (1.2: 47,901), 273
  fewer hold buffers among them.
- The layout stages are 1.2's with two changes. A port-chain stage after
  detailed routing takes one of the routing stage's hold buffers off
  each input whose setup at FF falls short of its port target while its
  hold at SS exceeds its own, and routes the joined nets again. In run
  024 it took one buffer off ``px_ready``. The clock-tree stage's scan
  reorder now moves, with a chain's end, only the buffers that carry the
  shift path alone.
- The pin file and the abstract are equal to release 1.2's byte for
  byte.
- The timing models keep 1.2's form, with the new base's figures: clock
  insertion, port margins and hold (integration notes, sections 2 and 6).

The following table compares the main figures of the base in both
releases (runs 021 and 024).

.. list-table:: Release 1.2 and the 1.3 candidate, base
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 021)
     - 1.3 candidate (run 024)
   * - setup of ``clk`` at SS, TT, FF (ps)
     - +25.1, +159.1, +228.7
     - +37.0, +163.4, +230.0
   * - hold at SS, TT, FF (ps)
     - +27.5, +20.7, +12.0
     - +27.4, +22.4, +13.0
   * - logic power, workload at TT (mW)
     - 16.90
     - 16.64
   * - static IR drop
     - 0.54%
     - 0.66%
   * - cells placed; hold buffers
     - 47,901; 3,885
     - 47,463; 3,612
   * - SLVT share
     - 0.24% (114 cells)
     - 0.07% (35 cells)
   * - threshold-voltage stage swaps
     - 144
     - 91
   * - clock slew at TT, worst tree pin (ps)
     - 59.8
     - 70.0 (not met)
   * - port groups more than 5 ps under release 1.1's
     - two (5.2 and 5.6 ps)
     - three (6.2 to 19.0 ps)
   * - port margins more than 5 ps under release 1.2's
     -
     - seven, in four groups (6.6 to 34.7 ps)
   * - revision: nets rerouted; masks
     - 476; M1 to M7, V1 to V6
     - 428; M1 to M6, V1 to V5

2.1 Power by group
------------------

``make power-table`` breaks sign-off's logic power on the workload at TT
down by what draws it, from sign-off's own instance figures. The
following table compares the candidate with release 1.2, in the groups
of release 1.2's notes.

.. list-table:: Logic power by group, workload at TT (mW)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - 1.2 cells
     - 1.2 (run 021)
     - 1.3 cells
     - 1.3 (run 024)
     - Change
   * - clock: builder buffers
     - 697
     - 2.574
     - 687
     - 2.583
     - +0.009
   * - clock: SRAM clock chains
     - 28
     - 0.336
     - 29
     - 0.347
     - +0.011
   * - clock: builder delay buffers
     - 42
     - 0.228
     - 40
     - 0.223
     - -0.005
   * - clock: slew repair buffers
     - 51
     - 0.462
     - 38
     - 0.339
     - -0.123
   * - clock: gate balancing delays
     - 61
     - 0.111
     - 56
     - 0.097
     - -0.014
   * - clock: clock gates and other tree cells
     - 92
     - 0.080
     - 92
     - 0.079
     - -0.001
   * - hold buffers
     - 3,885
     - 0.382
     - 3,612
     - 0.318
     - -0.064
   * - registers
     - 5,733
     - 3.835
     - 5,733
     - 3.834
     - -0.001
   * - logic by unit: ``lane[0].u_lane``
     - 15,833
     - 5.925
     - 15,833
     - 5.880
     - -0.045
   * - logic by unit: the other eight units and the top
     - 19,336
     - 1.253
     - 19,265
     - 1.253
     - 0
   * - repair buffers of placement, tree and routing
     - 1,526
     - 1.647
     - 1,459
     - 1.620
     - -0.027
   * - port buffers and the scan enable chain
     - 219
     - 0.043
     - 221
     - 0.047
     - +0.004
   * - spares and their ties
     - 398
     - 0.020
     - 398
     - 0.020
     - 0
   * - total
     - 47,901
     - 16.897
     - 47,463
     - 16.638
     - -0.259

Group figures are rounded to 1 uW. The clock network draws 3.669 mW
(1.2: 3.791) and leakage is 0.058 mW (1.2: 0.059). Sign-off's ``power``
reads 83.82 mW in all: 67.19 mW for the twelve macros, each at its own
Liberty power with the specification's figure added, and 16.64 mW for the
logic, of which 9.12 mW combinational, 3.85 mW sequential and 3.67 mW
clock. The revision reads 83.83 mW, the logic 16.65 mW. How each part of
the clock network was chosen, and what it saved against release 1.1, is
in release 1.2's notes (commit ``b907fcd``, sections 2.1 and 2.2).

2.2 Hold and setup
------------------

The routing stage repairs hold to 15 ps, and to 22 ps on paths between
two leaves of the tree, as in release 1.2. The port-chain stage then took
one hold buffer off ``px_ready``, and the threshold-voltage stage made 91
swaps on the extracted layout (``vt_swap.rpt``): 4 for setup and hold,
3 tree drivers to SLVT for the clock slew at TT (two of them the last
buffers of SRAM clock chains), and 84 for the port margins. The flavours of one
cell share size, pins and blockages, so no wire moves. SLVT cells are
0.07% of all cells (35).

.. list-table:: Worst slack, run 024 (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Base
     - Pulse-reject revision
     - Release 1.2 base
   * - setup of ``clk`` at SS, TT, FF
     - +37.0, +163.4, +230.0
     - +37.0, +162.5, +229.1
     - +25.1, +159.1, +228.7
   * - hold at SS, TT, FF, both modes
     - +27.4, +22.4, +13.0
     - +27.4, +22.4, +13.1
     - +27.5, +20.7, +12.0
   * - setup in ``shift`` at SS
     - +779.1
     - +779.0
     - +803.8

The chip is timed flat, and flat timing read a block's inner hold 4 to 6
ps worse than the block alone; the +13.0 ps at FF leaves +7 to +9 ps
there (integration notes, section 6.3).

2.3 Spare plan of the base
--------------------------

The base holds release 1.2's spare plan (release 1.2's notes, section
2.4): two groups along the accumulator channels, a sequencer group sized
for two changes of the pulse-reject change's size, and a group beside the
register file, 180 gates and 16 SDFHx1 in all, each spare with its own
TIELO cell (398 cells with the ties, 0.020 mW on the workload). The gates
are ``dont_touch`` and the flip-flops hang on the core clock's tree. The
groups are placed by the same rules as in 1.2, beside the logic that
they serve, so their cells moved with the new placement. The spares that
the revision uses lie at x 14 to 20 um, y 103 to 128 um in the
sequencer's group and at x 82 to 88 um, y 139 to 150 um in the register
file's (``eco.rpt``).

2.4 Spare map of the revision
-----------------------------

The ECO stage's report (``eco.rpt``) gives the map as built: 28 spares
connected, as in release 1.2, and 78 nets changed.

.. list-table:: Functions of the change and their spares, run 024
   :header-rows: 1
   :widths: 44 40 16

   * - Function
     - Spares (sequencer's group unless named)
     - Farthest driver or load (um)
   * - ``iq_reject`` port register and pulse flag
     - 2 SDFHx1, in scan chain 0 after ``first_port``
     - 35.5
   * - hold on ``iq_reject``
     - 7 BUFx2 in a chain
     - 20.4
   * - ``depth == 0``
     - 2 NAND2x1, 2 NOR2x1, 1 AND2x2, and 2 NAND2x1 of the register
       file's group
     - 98.1
   * - ``line == 0``
     - 2 OR2x2, 1 NOR2x1
     - 47.1
   * - pulse begin and its inverse; depth and line zero
     - 1 OR2x2, 1 INVx1, 1 AND2x2
     - 50.2
   * - ``reject_now`` and its inverse, the pulse flag's next state
     - 2 AOI22x1, 1 INVx1
     - 50.7
   * - sample clear (the enables of the sample register's own AO21s)
     - 2 AND2x2
     - 36.3
   * - ``ID`` revision bit
     - 1 OR2x2 of the register file's group, its select from the
       ``hrdata[24]`` port buffer
     - 11.6

Two NAND2x1 of the depth-zero test come from the register file's group,
49.2 um from the depth counter's bits, and drive the NOR2x1 of the
sequencer's group 95.6 and 98.1 um away. Those two nets have the largest
slew of the changed nets, 202.2 and 208.5 ps at SS (Liberty's limit
320 ps), and keep at least 332.1 ps of setup at SS. ``make eco-paths``
(``runs/024_eco_paths.txt``) gives every changed net's worst setup, hold
and slew before and after, in both modes at SS, TT and FF. On
``iq_reject``'s chain the revision keeps 265.6 ps of setup and 93.2 ps of
hold at SS, and ``hrdata``, which now carries the ``ID`` bit, 945.2 ps
of setup at SS.

2.5 Frozen figures and masks
----------------------------

Sign-off's ``frozen`` check compares the revision with the base's final
database.

.. list-table:: ``frozen``, pulse-reject revision against the base, run 024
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
     - 428 (the 78 changed nets and those that the detailed router's
       iterations routed again around them)

``make eco-layers`` compares the revision's routing with the base's
from the DEF files (``runs/024_eco_layers.txt``). The 78 changed nets
have new wiring on V1 to M5, and the router moved the wiring of 363
unchanged nets of 48,526, on V1 to M6. V6 and every layer above it, and
the supply grid, are unchanged, so the revision's masks are M1 to M6 and
V1 to V5.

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

The pin file and the abstract of each revision equal release 1.2's byte
for byte. The pin file equals release 1.1's too, and the abstract equals
1.1's but for two obstructions over the whole block, on RVTN and RVTP,
which came with release 1.2's RVT cells; a chip floorplan that placed
1.1's abstract takes this one in the same place, and no chip cell may
stand over the block on those layers either.

The GDS and the SPEF files carry the date of their build (the GDS library
and structure dates and the SPEF ``*DATE`` line), so they do not repeat
byte for byte. The manifest also gives the sum of their content without
the date, and no file names the checkout's path, so these sums repeat in
a build of the same commit in any folder, as runs 020 and 021 showed for
release 1.2 (record of run 021, section 2). No second build of run 024's
commit was made to compare with. The kit has one set of extraction
rules, so the three SPEF files of a revision hold the same parasitics,
and the manifest shows one content sum for them.

4. Rebuilding
=============

Every deliverable is rebuilt from a clone of the build commit with the
installed tools named in the README, the layout stages on six threads
and the routing stages on eleven. The following table gives the steps in
their order, with their time and peak memory in run 024, whose stages
ran in one build folder as section 1 gives.

.. list-table:: Build of run 024
   :header-rows: 1
   :widths: 34 36 15 15

   * - Command
     - Writes
     - Time
     - Peak memory
   * - ``make signoff SIGNOFF_ARGS=--record``, synthesis to the tree
       stage
     - the base to its clock trees
     - 21 min (synthesis 52 s, floorplan 58 s, placement 228 s, trees
       945 s)
     - 2.6 GB
   * - the same, routing to the revision's views
     - both revisions' databases, GDS, netlists and SPEF, and their views
     - 2 h 15 min (routing 3,053 s, port chains 2,001 s, the
       threshold-voltage stage 385 s, finish 115 s, the revision's synthesis 61 s, ECO
       2,065 s in one pass and finish 117 s, views 312 s)
     - 24.9 GB
   * - the same, sign-off and own checks
     - both revisions' sign-off reports and own checks
     - 1,494 s for the two sign-offs, 861 s for the own checks
     - 9.1 GB
   * - ``signoff run signoff/curlew_cfe.toml --release`` and ``signoff run
       signoff/curlew_cfe_eco.toml --release``, side by side
     - the release runs' reports
     - 1,164 s and 1,211 s
     - 8.9 GB and 10.8 GB
   * - ``make handoff``
     - the views and release reports in ``handoff/``, and the manifest
     - under a minute
     - under 1 GB

``make signoff`` writes the views of both revisions itself (``make
views``), before its checks. The rebuilt check of the release run
compares each committed view with the one just written: Liberty figures
may differ by 1% or 0.5 ps, and every other view must be equal.

5. Targets and results
======================

The following table gives each target of the specification with the
figure of each revision in run 024 (commit ``b907fcd``).

.. list-table:: Targets and results, run 024
   :header-rows: 1
   :widths: 16 24 30 30

   * - Target
     - Specification
     - Base
     - Pulse-reject revision, metal-only
   * - Core clock ``clk``
     - 1.0 GHz, setup uncertainty 30 ps, 5% OCV; at least +20 ps at SS
       for a new base
     - setup +37.0 ps at SS, +163.4 ps at TT, +230.0 ps at FF (extracted)
     - +37.0 ps at SS, +162.5 ps at TT, +229.1 ps at FF
   * - Fabric clock ``hclk``
     - 400 MHz, setup uncertainty 75 ps
     - +897.2 ps at SS (finish stage, extracted)
     - +897.1 ps at SS; ``hrdata``, with the ``ID`` bit, +945.2 ps
   * - Hold, every corner and mode
     - at least +10 ps, 8 ps uncertainty
     - +27.4 ps at SS, +22.4 ps at TT, +13.0 ps at FF
     - +27.4 ps at SS, +22.4 ps at TT, +13.1 ps at FF
   * - Shift mode
     - 100 MHz
     - setup +779.1 ps at SS; ``scan_en`` within its 30% budget (hold
       +125.9 ps at SS, +53.5 ps at FF)
     - setup +779.0 ps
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
     - 43,378 cells synthesized, 47,463 placed, 12 macros
     - 47,463 placed (the base's cells; 28 spares now in use)
   * - Starting utilization
     - 53%
     - 55.63% routed
     - 55.63% routed
   * - Outline
     - 1.5:1, from the frozen netlist
     - die 233.685 x 155.790 um (36,406 um2), as 1.1 and 1.2
     - the same (frozen)
   * - SLVT share
     - at most 35% of cells
     - 0.07% (35 cells)
     - 0.07%
   * - Logic power
     - at most 17.3 mW on the workload at TT, the macros left out
     - 16.638 mW (1.2: 16.897 mW; 1.1: 19.192 mW)
     - 16.648 mW
   * - Static IR drop
     - at most 3% a rail
     - 0.66% at 83.8 mW (workload at TT; macros 67.2 mW as section 2.1
       gives; conservative, see section 8)
     - 0.66% at 83.8 mW
   * - Routing
     - signals M1 to M7, every third M7 track free
     - 0 router markers; LVS passes; DRC as section 6 gives; no shape on
       a reserved M7 track
     - the same; the revision's masks M1 to M6 and V1 to V5
   * - Electrical
     - Liberty's slew, capacitance and fanout
     - passes
     - passes; the largest slew of a changed net 208.5 ps at SS (a
       depth-zero NAND2 of the register file's group driving a NOR2 98 um
       away)
   * - Clock slew
     - SDC clock-path limit (75 ps) at SS, 60 ps at TT
     - not met at TT: 73.9 ps at SS, 70.0 ps at TT, 67.9 ps at FF at the
       worst of 7,645 tree pins, ``power_bank[3]``'s SRAM clock pin;
       ``power_bank[2]``'s reads 64.3 ps at TT (own check)
     - not met at TT: 72.1, 68.2 and 66.1 ps at the same pin (the tree
       is frozen)
   * - Clock tree
     - balanced by the tree builder
     - 687 builder buffers, 40 delay buffers, 56 gate balancing delays,
       38 slew repair copies, 29 SRAM chain cells, 91 clock gates; no
       dummy load; clock power 3.67 mW at TT
     - frozen: 0 changes
   * - Port-register skew
     - 30 ps
     - clk -16.0 ps at SS, -14.5 ps at TT, -14.3 ps at FF at the worst
       of 123 port registers; hclk -8.0 ps at SS
     - clk -15.9 ps at SS over 124 port registers, the ``iq_reject``
       port register among them
   * - Port margins
     - no group more than 5 ps under release 1.1's (section 7)
     - three groups over: ``iq_ready`` hold at FF -6.2 ps, ``px_valid``
       hold at FF -10.9 ps, ``hwdata`` setup at SS -19.0 ps
     - four over: ``iq_data`` hold at SS -7.2 ps, ``iq_ready`` hold at
       FF -7.1 ps, ``px_valid`` hold at FF -10.6 ps, ``hwdata`` setup at
       SS -19.3 ps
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
       428 nets rerouted; equivalent to the patched RTL

6. DRC as it ran
================

"DRC passes" in these notes means the windows that were drawn, not the
whole die. Sign-off's ``drc`` cuts the die into 384 windows of about 10
um and runs the kit's deck on 77 of them, a fifth, as it draws them for
this kit; ``--seed N`` draws others. Each draw counts the markers of the
rules that stock blocks also break as ``drc_stock_markers``, without
judging them, and fails on any other marker. On the GDS of each revision
(run 024), the release run's own draw and ``signoff run ... --only drc
--seed N`` for N = 11 to 14, each with its own ``--out`` and four
threads (570 to 685 s each), all passed with ``drc_violations`` 0,
covering 182 of the 384 windows together; the other 202 windows were not
checked.

.. list-table:: DRC draws, run 024
   :header-rows: 1
   :widths: 24 14 20 20

   * - Draw
     - Windows
     - Stock markers, base
     - Stock markers, revision
   * - sign-off's own draw
     - 77
     - 47,208
     - 47,484
   * - ``--seed 11``
     - 77
     - 46,987
     - 46,996
   * - ``--seed 12``
     - 77
     - 47,994
     - 48,014
   * - ``--seed 13``
     - 77
     - 47,708
     - 47,731
   * - ``--seed 14``
     - 77
     - 47,644
     - 47,664
   * - all five
     - 182 of 384
     -
     -

The markers of the base's own draw by rule: V4.M5.AUX.2 17,118,
V7.M8.AUX.2 12,877, V2.M3.AUX.2 7,849, V5.M6.AUX.2 3,315, M1.S.2 2,322,
LIG.S.4-5 2,218, V1.S.4 514, M4.S.5 310, M1.S.6 287, LIG.LISD.S.7 176,
V0.S.1 93, M5.S.5 54, GATE.S.1 33, M4.S.3 28 and M4.S.4 14.
``runs/024_drc_windows.txt`` (by ``scripts/drc_windows.py``) gives every
draw's windows and markers by rule. LVS runs on the whole layout and
passes; the kit has no LVS deck, so sign-off traces the GDS's metal and
vias to the cells' pins and extracts no device, and the SRAMs are black
boxes taken as their LEF pins.

7. Open items
=============

- Clock slew at TT. The project's own check reads every pin of the tree
  in every corner and mode, and holds it to the SDC's 75 ps clock-path
  limit at SS and FF and to 60 ps at TT. Two SRAM clock pins miss the
  latter: ``u_accumulator/power_bank[3]``'s reads 70.0 ps at TT in the
  base (68.2 ps in the revision) and ``power_bank[2]``'s 64.3 ps. The
  last buffer of each SRAM clock chain, a BUFx12f, stood as far as one
  35 um segment from the macro's pin, 31 um for ``power_bank[3]``, and
  the threshold-voltage stage's swap of that buffer to SLVT took only 1.1
  ps off. The clock-tree stage now puts that buffer beside the pin, a
  change made after run 024; a trial of it on run 024's placement,
  finished but not signed off, passes the own check at 58.1 ps at TT
  (README). The same pin reads 73.9 ps at SS in run 024, inside the 75
  ps limit.
- Port margins (integration notes, section 6.3). Against release 1.2's
  figures, the reference for a new base, the base takes more than 5 ps
  from seven margins in four groups (``hwdata``, ``px_valid``,
  ``scan_in``, ``scan_out``; up to 34.7 ps, ``hwdata``'s setup at SS)
  and the revision from ten in seven groups. The threshold-voltage
  stage's port step still aims at release 1.1's figures less 4.5 ps, and
  against 1.1's figures the base misses three margins. Every margin is
  still far inside its budget. This target stands in ``signoff/pending``
  after three attempts on release 1.2's base (runs 018, 020 and 022).
- DRC covers 182 of the 384 windows (section 6).
- The candidate was built in one folder over three commits (section 1),
  not by one ``make signoff`` from a clean clone.

The following are known and left as they are:

- Two NAND2x1 of the depth-zero test come from the register file's spare
  group, so their outputs cross about 96 um of the die to the sequencer's
  group (section 2.4). Their slew is 208.5 ps at SS against Liberty's
  320 ps, and their setup keeps 332.1 ps.
- The revision's detailed routing routes the whole database again, so
  sign-off counts 428 nets rerouted against the base, the 78 changed
  ones among them, and 363 unchanged nets move on V1 to M6.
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
twelve), so the workload power of 83.8 mW holds about 34 mW more than the
specification's figures give (49.4 mW), and the IR drop of 0.66% is
taken at about 1.7 times that current. The drop is therefore
conservative; scaled by current it would be about 0.39%, an estimate
that no run measured.

9. Release 1.2
==============

Release 1.2 was built by one ``make signoff SIGNOFF_ARGS=--record`` from
a clean clone of commit ``f33b0d5`` (run 021), and both revisions passed
``signoff run --release`` on that build; its hand-off folder and manifest
are those of commit ``b907fcd``, whose release notes describe it in
full. It is a new base tape-out of release 1.1's RTL, with the clock
tree, hold repair and spare plan that release 1.3 keeps. The following
table gives its main figures (run 021).

.. list-table:: Release 1.2, run 021 (commit ``f33b0d5``)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Base
     - Pulse-reject revision, metal-only
   * - setup of ``clk`` at SS, TT, FF (ps)
     - +25.1, +159.1, +228.7
     - +25.2, +160.1, +228.9
   * - hold at SS, TT, FF (ps)
     - +27.5, +20.7, +12.0
     - +26.9, +20.8, +12.2
   * - logic power, workload at TT (mW)
     - 16.90 (sign-off's ``power`` 84.10, macros 67.20)
     - 16.90
   * - cells placed, SLVT share
     - 47,901, 0.24%
     - the same; 28 spares in use
   * - static IR drop
     - 0.54%
     - 0.54%
   * - clock tree
     - 697 builder buffers, no dummy load, 3.79 mW
     - frozen
   * - port margins against release 1.1
     - two groups 5.2 and 5.6 ps under
     - three groups 5.1 to 5.5 ps under
   * - DRC
     - sign-off's draw and seeds 11 to 14, 188 of 384 windows
     - the same

9.1 Faults of release 1.2
-------------------------

Release 1.2's crossings let a receiver use a bundle that the sender had
loaded before the receiver's own reset was released. The following
faults are seen at the ports of both revisions, and release 1.3 removes
them.

- A set applied by a write that ends while the core is in reset, later
  than about 5 ``hclk`` cycles into it, is not used by the first tile
  after the release. That tile takes the set from before the reset, so
  its pixels are computed with the old F_DEMOD, a changed ENSEMBLE
  frames it wrongly and drops it, and with ENABLE applied as 0 the slice
  still takes beats for about 20 cycles after the release.
- After a core reset STATUS shows READY and TILE_ACTIVE from before the
  reset for about one status handshake, so TILE_ACTIVE can read 1 with
  no tile running.
- After a fabric reset STATUS shows READY, TILE_ACTIVE and
  ``TILE_COUNT`` from a bundle loaded before or early in the reset, as
  old as the reset is long.

10. Release 1.1
===============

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

11. Release 1.0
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
