.. ============================================================================
.. release_notes.rst   Curlew-CFE release 1.3.2
.. ============================================================================

=======================================
Curlew-CFE release notes, version 1.3.2
=======================================

1. Design
=========

Curlew-CFE is one color-flow velocity estimator slice of an ultrasound
imaging ASIC, hardened in ASAP7 as the flat block ``curlew_cfe`` with one
correlator lane and twelve SRAM macros. The core clock ``clk`` runs at
1.0 GHz and the AHB-Lite fabric clock ``hclk`` at 400 MHz. The die is
233.685 x 155.790 um.

Release 1.3.2 is a new base tape-out of release 1.2's RTL with the
configuration and status crossings repaired (section 2). It replaces
release 1.3.1 (run 026), whose revision took 5.2 ps from ``hrdata``'s
setup margin at SS where 5 ps are allowed, and release 1.3 (run 025),
whose port margins fell up to 57.0 ps under release 1.2's, with the
same RTL, floorplan, placement and clock tree laid out again from the
routed database by the mended port stages, and its revision routed so
that the clock stays as it is. Every layer is
new, and the block keeps 1.2's outline, pins, floorplan, power grid and
flow. Release 1.2 (section 9) has the three crossing faults that 1.3
removes (section 9.1). Two revisions are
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

Both revisions were built in run 027 and pass ``signoff run --release``
(SIGNOFF PASS) and every own check on that build, ``check-port-margins``
among them. Run 027 is a clean clone built from synthesis in one empty
build folder, made at commit ``b99d4d9`` and brought to ``3d94854``
while its routing stage ran; ``3d94854`` changes no input of any stage
before the port-chain stage, so every stage from the port-chain stage
on ran at ``3d94854``. Every figure in these notes comes from run 027
unless it names another. Release 1.3.1 was built in run 026 from commit
``10f7bf5`` and release 1.3 in run 025 from commits ``000d6dc`` and
``19f6a85``.
Release 1.2 was built from commit ``f33b0d5``, release 1.1 (section 10)
from ``6d132fa`` and release 1.0 (section 11) from ``657f533``, and each
stays buildable from its commit.

2. Changes from release 1.2
===========================

- Release 1.3.2 against 1.3.1: the port targets allow for the setup
  that the revision's ``ID`` gate takes from ``hrdata[8]`` (32.3 ps at
  SS and 16.5 at FF, run 026's figures), and the port-chain stage sizes
  up the cells of an output's worst setup path as it does an input's,
  keeping a step only where no other port that the cell can change falls
  further under its targets. In run 027 it sized up the read-select
  inverter behind ``hrdata`` (``u_registers/_1258_``, INVx1 to INVx2),
  the drivers of ``px_valid`` and ``hreadyout``, and cells on six
  inputs. Every port margin of both revisions is within 5 ps of release
  1.2's same revision; the revision's ``hrdata`` setup at SS is 947.8 ps
  against 950.4 (run 026: 945.2).
- Release 1.3.1 against 1.3: the threshold-voltage stage's port step
  keeps a swap only where the shortfall summed over every port whose
  paths pass the swapped cell falls and no such port but the asking one
  falls further under its targets; the port-chain stage puts hold
  buffers in front of the port buffer of each output whose hold is
  short (``scan_out[12]``, ``[11]``, ``[9]`` and ``[8]``: 3, 4, 4 and 3)
  and sizes up the cells of an input's worst setup path (``hwdata[1]``:
  seven steps on its two buffer trees, setup at SS from 821.5 to 942.7
  ps as the stage timed it); and the revision's routing keeps every
  clock wire of the base and keeps the tracks beside them free in the
  area of the change (specification, section 12). The port margins of
  release 1.3 that fell more than 5 ps under 1.2's were back within 5 ps
  in run 026's base, and in its revision but for ``hrdata``'s setup at
  SS.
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
  (1.2: 43,465), and the finished base holds 47,305 (1.2: 47,901; 1.3:
  47,291; 1.3.1: 47,305).
- The layout stages are 1.2's with these changes. A port-chain stage
  after detailed routing takes one of the routing stage's hold buffers
  off each input whose setup at FF falls short of its port target while
  its hold at SS exceeds its own, and routes the joined nets again; in
  run 027 no input qualified for that, and the stage made the changes
  of the first two bullets (14 hold buffers on four ``scan_out`` ports
  and 11 cells sized up on nine ports, placed with all others locked,
  38 nets routed again). The clock-tree stage's scan reorder moves,
  with a chain's end, only the buffers that carry the shift path alone,
  and each SRAM clock chain now ends in its BUFx12f beside the macro's
  pin. The threshold-voltage stage's port step aims at release 1.2's
  port margins less 4.5 ps, where it aimed at 1.1's. The ECO stage finds
  the inverter after a register's QN also behind up to three buffers.
- The pin file and the abstract are equal to release 1.2's byte for
  byte.
- The timing models keep 1.2's form, with the new base's figures: clock
  insertion, port margins and hold (integration notes, sections 2 and 6).

The following table compares the main figures of the base in the four
releases (runs 021, 025, 026 and 027).

.. list-table:: Releases 1.2, 1.3, 1.3.1 and 1.3.2, base
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.2 (run 021)
     - Release 1.3 (run 025)
     - Release 1.3.1 (run 026)
     - Release 1.3.2 (run 027)
   * - setup of ``clk`` at SS, TT, FF (ps)
     - +25.1, +159.1, +228.7
     - +26.2, +156.8, +226.4
     - +30.0, +158.6, +226.9
     - +28.1, +158.0, +226.6
   * - hold at SS, TT, FF (ps)
     - +27.5, +20.7, +12.0
     - +32.6, +20.6, +12.7
     - +32.6, +22.0, +12.4
     - +32.5, +22.0, +12.4
   * - logic power, workload at TT (mW)
     - 16.90
     - 16.65
     - 16.65
     - 16.65
   * - static IR drop
     - 0.54%
     - 0.36%
     - 0.36%
     - 0.36%
   * - cells placed
     - 47,901
     - 47,291
     - 47,305
     - 47,305
   * - SLVT share
     - 0.24% (114 cells)
     - 0.08% (39 cells)
     - 0.03% (12 cells)
     - 0.02% (9 cells)
   * - port-chain stage; threshold-voltage stage swaps
     - ; 144
     - no change; 51
     - 12 port paths changed; 9
     - 13 port paths changed; 6
   * - clock slew at TT, worst tree pin (ps)
     - 59.8
     - 58.1
     - 58.2
     - 58.2
   * - port margins more than 5 ps under release 1.2's, base; revision
     - 
     - five, 10.5 to 57.0 ps; eleven
     - none; one, 5.2 ps
     - none; none
   * - revision: nets rerouted; masks
     - 476; M1 to M7, V1 to V6
     - 424; M1 to M7, V1 to V6
     - 296; M1 to M7, V1 to V6
     - 298; M1 to M7, V1 to V6

2.1 Power by group
------------------

``make power-table`` breaks sign-off's logic power on the workload at TT
down by what draws it, from sign-off's own instance figures. The
following table compares release 1.3 (run 025) with release 1.2, in the
groups of release 1.2's notes. ``make power-table`` was not run on runs
026 and 027. Run 027's sign-off reads 16.652 mW of logic power in the
base and 16.660 mW in the revision; its layout differs from run 025's
by the port-chain stage's 14 hold buffers and 11 resized cells and by
the threshold-voltage stage's 6 swaps in place of 51.

.. list-table:: Logic power by group, workload at TT (mW)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - 1.2 cells
     - 1.2 (run 021)
     - 1.3 cells
     - 1.3 (run 025)
     - Change
   * - clock: builder buffers
     - 697
     - 2.574
     - 687
     - 2.574
     - 0
   * - clock: SRAM clock chains
     - 28
     - 0.336
     - 44
     - 0.416
     - +0.080
   * - clock: builder delay buffers
     - 42
     - 0.228
     - 40
     - 0.222
     - -0.006
   * - clock: slew repair buffers
     - 51
     - 0.462
     - 39
     - 0.342
     - -0.120
   * - clock: gate balancing delays
     - 61
     - 0.111
     - 56
     - 0.099
     - -0.012
   * - clock: clock gates and other tree cells
     - 92
     - 0.080
     - 92
     - 0.080
     - 0
   * - hold buffers
     - 3,885
     - 0.382
     - 3,472
     - 0.315
     - -0.067
   * - registers
     - 5,733
     - 3.835
     - 5,733
     - 3.838
     - +0.003
   * - logic by unit: ``lane[0].u_lane``
     - 15,833
     - 5.925
     - 15,833
     - 5.881
     - -0.044
   * - logic by unit: the other eight units and the top
     - 19,336
     - 1.253
     - 19,265
     - 1.249
     - -0.004
   * - repair buffers of placement, tree and routing
     - 1,526
     - 1.647
     - 1,410
     - 1.570
     - -0.077
   * - port buffers and the scan enable chain
     - 219
     - 0.043
     - 222
     - 0.046
     - +0.003
   * - spares and their ties
     - 398
     - 0.020
     - 398
     - 0.020
     - 0
   * - total
     - 47,901
     - 16.897
     - 47,291
     - 16.651
     - -0.246

Group figures are rounded to 1 uW. The clock network draws 3.734 mW
(1.2: 3.791), of which the SRAM clock chains, with one repeater more
each so that the last BUFx12f stands beside the macro's pin, take 0.080
mW more than in 1.2. Leakage is 0.058 mW (1.2: 0.059). Sign-off's
``power`` reads 83.84 mW in all: 67.19 mW for the twelve macros, each at
its own Liberty power with the specification's figure added, and 16.65
mW for the logic. The revision reads 83.85 mW, the logic 16.66 mW. How
each part of the clock network was chosen, and what it saved against
release 1.1, is in release 1.2's notes (commit ``b907fcd``, sections 2.1
and 2.2).

2.2 Hold and setup
------------------

The routing stage repairs hold to 15 ps, and to 22 ps on paths between
two leaves of the tree, as in release 1.2. The port-chain stage changed
13 port paths (``port_chains.rpt``), and the threshold-voltage stage
made 6 swaps on the extracted layout (``vt_swap.rpt``), all in its port
step: no setup or hold endpoint and no clock-tree pin was under its
target, and after its first round no port was under its targets. The
flavours of one cell share size, pins and blockages, so no wire moves.
SLVT cells are 0.02% of all cells (9).

.. list-table:: Worst slack, run 027 (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Base
     - Pulse-reject revision
     - Release 1.2 base
   * - setup of ``clk`` at SS, TT, FF
     - +28.1, +158.0, +226.6
     - +28.9, +158.0, +226.6
     - +25.1, +159.1, +228.7
   * - hold at SS, TT, FF, both modes
     - +32.5, +22.0, +12.4
     - +32.5, +22.0, +12.4
     - +27.5, +20.7, +12.0
   * - setup in ``shift`` at SS
     - +778.7
     - +778.7
     - +803.8

The worst setup at SS is ``px_ready``'s path into the queue's ready
count, inside the port's budget. The chip is timed flat, and flat
timing read a block's inner hold 4 to 6 ps worse than the block alone;
the +12.4 ps at FF leaves +6.4 to +8.4 ps there (integration notes,
section 6.3).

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

.. list-table:: Functions of the change and their spares, run 027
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
sequencer's group 95.6 and 98.1 um away. Runs 024 to 027 share the
placement and the spare map. In run 024 those two nets had the largest
slew of the changed nets, 202.2 and 208.5 ps at SS (Liberty's limit 320
ps), and kept at least 332.1 ps of setup at SS (``make eco-paths``,
``runs/024_eco_paths.txt``); ``make eco-paths`` was not run on runs 025
to 027, whose sign-off ``electrical`` check passes on every net. In run
027 the IQ control inputs, ``iq_reject`` among them, keep 271.7 ps of
setup and 66.1 ps of hold at SS, and ``hrdata``, which now carries the
``ID`` bit, 947.8 ps of setup at SS.

2.5 Frozen figures and masks
----------------------------

Sign-off's ``frozen`` check compares the revision with the base's final
database.

.. list-table:: ``frozen``, pulse-reject revision against the base, run 027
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
     - 298 (the 78 changed nets and those that the detailed router's
       iterations routed again around them)

``make eco-layers`` compares the revision's routing with the base's
from the DEF files (``runs/027_eco_layers.txt``). The 78 changed nets
have new wiring on V1 to M5, and the router moved the wiring of 220
unchanged nets of 48,368, on V1 to M7; the ECO stage found each of the
960 clock nets that it held with its wires as they were. V7 and every layer above it, and
the supply grid, are unchanged, so the revision's masks are M1 to M7 and
V1 to V6, as in release 1.2.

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
release 1.2 (record of run 021, section 2). No second build of run 027's
commit was made to compare with. The kit has one set of extraction
rules, so the three SPEF files of a revision hold the same parasitics,
and the manifest shows one content sum for them.

4. Rebuilding
=============

Every deliverable is rebuilt from a clone of the build commit with the
installed tools named in the README, the layout stages on six threads
and the routing stages on eleven. The following table gives the steps in
their order, with their time and peak memory in run 027. Run 025's
machine took 6,119 s, run 026's 6,462 s and run 027's 6,351 s for the
detailed routing
that took 2,995 s in a trial on run 024's machine on the same placement
(record of run 024, section 7), so times on another machine may differ
by half.

.. list-table:: Build of run 027
   :header-rows: 1
   :widths: 34 36 15 15

   * - Command
     - Writes
     - Time
     - Peak memory
   * - ``make finish``, synthesis to the tree stage
     - the base to its clock trees
     - 32 min (synthesis 83 s, floorplan 86 s, placement 371 s, trees
       1,352 s)
     - 2.6 GB
   * - the same, routing to the base's finish
     - the base's database, GDS, netlist and SPEF
     - 3 h 20 min (routing 6,351 s, port chains 5,058 s, the
       threshold-voltage stage 436 s in its four sessions, finish 165 s)
     - 23.2 GB
   * - ``make eco``
     - the revision's database, GDS, netlist and SPEF
     - 1 h 23 min (synthesis 97 s, ECO 4,694 s in one pass, finish
       191 s)
     - 25.7 GB
   * - ``make write-views`` for each revision, then its views copied into
       ``handoff/``
     - both revisions' views, and their copies in ``handoff/``
     - about 225 s a revision
     - 1.6 GB
   * - ``signoff run ... --record`` on each revision
     - the record runs' reports and ``runs/signoff.csv``
     - 3,389 s (base, four jobs, beside the ECO stage) and 1,837 s
       (revision, eight jobs)
     - under 11 GB
   * - ``signoff run ... --release`` on each revision, with its own
       ``--out``
     - the release runs' reports
     - 3,142 s (four jobs) and 1,267 s (twelve jobs)
     - under 11 GB
   * - the own checks of each revision (``make check-...``)
     - their logs in the base's build folder
     - 14 and 17 min
     - under 3 GB
   * - ``make handoff``
     - the views and release reports in ``handoff/``, and the manifest
     - under a minute
     - under 1 GB

``make signoff SIGNOFF_ARGS=--record`` runs these steps one after
another: it builds both revisions and their views, and then runs the
sign-off and own checks of each. The rebuilt check of the release run
compares each committed view with the one just written: Liberty figures
may differ by 1% or 0.5 ps, and every other view must be equal.

5. Targets and results
======================

The following table gives each target of the specification with the
figure of each revision in run 027 (commit ``3d94854``).

.. list-table:: Targets and results, run 027
   :header-rows: 1
   :widths: 16 24 30 30

   * - Target
     - Specification
     - Base
     - Pulse-reject revision, metal-only
   * - Core clock ``clk``
     - 1.0 GHz, setup uncertainty 30 ps, 5% OCV; at least +20 ps at SS
       for a new base
     - setup +28.1 ps at SS, +158.0 ps at TT, +226.6 ps at FF (extracted; the worst at SS is ``px_ready``'s input path)
     - +28.9 ps at SS, +158.0 ps at TT, +226.6 ps at FF
   * - Fabric clock ``hclk``
     - 400 MHz, setup uncertainty 75 ps
     - +913.6 ps at SS (finish stage, extracted)
     - ``hrdata``, with the ``ID`` bit, +947.8 ps at SS
   * - Hold, every corner and mode
     - at least +10 ps, 8 ps uncertainty
     - +32.5 ps at SS, +22.0 ps at TT, +12.4 ps at FF
     - +32.5 ps at SS, +22.0 ps at TT, +12.4 ps at FF
   * - Shift mode
     - 100 MHz
     - setup +778.7 ps at SS; ``scan_en`` within its 30% budget (hold
       +138.3 ps at SS, +64.5 ps at FF)
     - setup +778.7 ps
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
     - 43,378 cells synthesized, 47,305 placed, 12 macros
     - 47,305 placed (the base's cells; 28 spares now in use)
   * - Starting utilization
     - 53%
     - 55.59% routed
     - 55.59% routed
   * - Outline
     - 1.5:1, from the frozen netlist
     - die 233.685 x 155.790 um (36,406 um2), as 1.1 and 1.2
     - the same (frozen)
   * - SLVT share
     - at most 35% of cells
     - 0.02% (9 cells)
     - 0.02%
   * - Logic power
     - at most 17.3 mW on the workload at TT, the macros left out
     - 16.652 mW (1.2: 16.897 mW; 1.1: 19.192 mW)
     - 16.660 mW
   * - Static IR drop
     - at most 3% a rail
     - 0.36% at 83.8 mW (workload at TT; macros 67.2 mW as section 2.1
       gives; conservative, see section 8)
     - 0.36% at 83.8 mW
   * - Routing
     - signals M1 to M7, every third M7 track free
     - 0 router markers; LVS passes; DRC as section 6 gives; no shape on
       a reserved M7 track
     - the same; the revision's masks M1 to M7 and V1 to V6
   * - Electrical
     - Liberty's slew, capacitance and fanout
     - passes
     - passes
   * - Clock slew
     - SDC clock-path limit (75 ps) at SS, 60 ps at TT
     - 66.7 ps at SS, 58.2 ps at TT, 58.7 ps at FF at the worst of 7,677
       tree pins, the input of a slew repair copy (own check)
     - the same (the tree is frozen)
   * - Clock tree
     - balanced by the tree builder
     - 687 builder buffers, 40 delay buffers, 56 gate balancing delays,
       39 slew repair copies, 44 SRAM chain cells, 91 clock gates; no
       dummy load (run 025, whose tree stage had the same inputs and
       report); clock power 3.73 mW at TT
     - frozen: 0 changes, every clock wire kept
   * - Port-register skew
     - 30 ps
     - clk -20.8 ps at SS, -18.5 ps at TT, -18.1 ps at FF at the worst
       of 123 port registers (``iq_ready``'s); hclk -7.4 ps at SS
     - clk -20.7 ps at SS over 124 port registers, the ``iq_reject``
       port register among them; hclk -7.4 ps at SS
   * - Port margins
     - no margin more than 5 ps under release 1.2's, each revision
       against its own (section 7)
     - met: 60 of 60 within 5 ps, the most taken 4.5 ps (``iq_data``
       hold at FF)
     - met: 60 of 60 within 5 ps, the most taken 4.4 ps (``iq_ready``
       hold at FF, ``px_valid`` setup at SS); ``hrdata`` setup at SS
       947.8 ps, 2.6 ps under 950.4 (integration notes, section 6.3)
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
       298 nets rerouted; equivalent to the patched RTL

6. DRC as it ran
================

"DRC passes" in these notes means the windows that were drawn, not the
whole die. Sign-off's ``drc`` cuts the die into 384 windows of about 10
um and runs the kit's deck on 77 of them, a fifth, as it draws them for
this kit; ``--seed N`` draws others. Each draw counts the markers of the
rules that stock blocks also break as ``drc_stock_markers``, without
judging them, and fails on any other marker. In run 027 each release
run's own draw passed with ``drc_violations`` 0 on the 77 windows of
that draw, with 47,285 stock markers in the base and 47,291 in the
revision; no seed was drawn, so the other 307 windows of this layout
were not checked. In run 025 the same draw and four seeds on the base's
GDS covered 183 of the 384 windows, and all passed
(``runs/025_drc_windows.txt``, by ``scripts/drc_windows.py``, gives
every draw's windows and markers by rule). LVS runs on the whole layout and
passes; the kit has no LVS deck, so sign-off traces the GDS's metal and
vias to the cells' pins and extracts no device, and the SRAMs are black
boxes taken as their LEF pins.

7. Open items
=============

- DRC covers the 77 windows of sign-off's draw on each revision
  (section 6).

The following are known and left as they are:

- Two NAND2x1 of the depth-zero test come from the register file's spare
  group, so their outputs cross about 96 um of the die to the sequencer's
  group (section 2.4). In run 024, on the same placement, their slew was
  208.5 ps at SS against Liberty's 320 ps.
- The revision's detailed routing routes the whole database again, so
  sign-off counts 298 nets rerouted against the base, the 78 changed
  ones among them, and 220 unchanged nets move on V1 to M7.
- ``u_registers/read_select[5]`` (SDFHx1, whose only output is QN) drives
  the read-select inverter and eight other loads, 12.2 fF with 157.8 ps
  of slew at SS; the port-chain stage sizes no register, and the larger
  inverter's input load took most of what it gained on ``hrdata[8]``
  (run 027's record, section 4).
- ``hrdata[24]``'s port net also drives the wire to the ``ID`` bit's OR2,
  so the revision's timing views differ from the base's for that port.
- ``make eco-paths``, ``make hold-buffers``, ``make gate-arrivals``,
  ``make iq-chain-probe``, ``make test-net-slew`` and ``make
  power-table`` were not run on run 027.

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
specification's figures give (49.4 mW), and the IR drop of 0.36% is
taken at about 1.7 times that current. The drop is therefore
conservative; scaled by current it would be about 0.21%, an estimate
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
