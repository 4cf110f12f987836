.. ============================================================================
.. 012_metal_only_eco.rst   Base without the checkout's path, and the metal-only revision
.. ============================================================================

===========================================================================
Run 012: base without the checkout's path, and the metal-only revision
===========================================================================

1. Run
======

Run 012 is the development build of release 1.1. It was made in the
folder ``/work/b12``, a clean clone of commit ``5b30935`` (synthesis
netlists free of the checkout's path) with the build folder linked to an
empty folder, the layout stages on six threads and the routing stages on
eight. The base was built by ``make finish`` from ``5b30935``. The clone
then took commits ``4b29521`` (the metal-only ECO script and its
configuration) and ``1e860a4`` (views by content stamp), which change no
input of a base stage, so the base was not built again, and ``make eco``,
``make views``, ``make handoff-views`` and ``make signoff
SIGNOFF_ARGS=--record`` ran from ``1e860a4``. The base passed every check
there (SIGNOFF PASS), and the revision's first routing read 335 ps of
slew at SS on one net, over Liberty's 320 ps (section 5). Commit
``002c879`` mends that net's driver, and the revision was made again from
it in a second folder, ``/work/b12b``, a clean clone of ``002c879`` that
was given a copy of ``/work/b12``'s base build, so that ``make eco`` found
the base up to date and ran only the revision's ECO and finish stages;
``make views``, the revision's sign-off and its own checks followed there.
Every figure of the revision below is that of the second routing unless
the text says otherwise.

A second clean clone of ``5b30935``, in ``/work/y12x``, was built through
the tree stage to show that the base repeats in another folder (section
2). Run 012 is not a release build: release 1.1 is to be built from one
clean clone of one commit, which is still to come.

The following table gives each step's time and peak memory.

.. list-table:: Steps
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Time (s)
     - Peak (GB)
   * - synthesis
     - 72
     - 0.4
   * - floorplan
     - 71
     - 1.4
   * - placement
     - 309
     - 2.4
   * - clock trees
     - 1,142
     - 1.4
   * - routing (eight threads)
     - 4,854
     - 22.3
   * - finish
     - 137
     - 2.6
   * - revision: synthesis
     - 125
     - 0.4
   * - first routing: ECO, first pass (stopped with DRT-1231)
     - 1,160
     - 23.3
   * - first routing: ECO, second pass
     - 3,493
     - 22.2
   * - first routing: finish
     - 116
     - 2.6
   * - views, both revisions
     - 309
     - 1.5
   * - sign-off of the base
     - 927
     - 9.5
   * - own checks of the base
     - 502
     - 2.2
   * - sign-off of the revision, first routing
     - 1,317
     - 10.8
   * - own checks of the revision, first routing
     - 524
     - 2.3
   * - ``make signoff`` after the stages, in all
     - 3,332
     - 10.8
   * - second routing: ECO, one pass
     - 3,848
     - 24.4
   * - second routing: finish
     - 126
     - 2.6
   * - second routing: views, both revisions
     - 354
     - 1.5
   * - second routing: sign-off of the revision
     - 1,110
     - 9.3

The own checks' times leave out the four-state run on the final netlist,
which ``make`` does not time (about 40 s each).

The routing stage took 4,854 s against run 011's 3,962 s on the same
machine, with the same markers after each pass (9,640, 1,021, 572, 11,
0); other work of this run shared the machine during it.

The revision's synthesis ran while the base's routing did, and took 125 s
against run 011's 64 s.

2. Names free of the checkout's path
====================================

Yosys names a function's result after its source file as it was read,
which the flow gives as an absolute path, and writes the same path into
every cell's source attribute. Run 011's base netlist named 176 nets so,
for example ``lane[0].u_lane/gate_add$func$/work/rel11/rtl/cfe_lane.v:312$8495.$result[0]``,
and its GDS held the path 1,482 times. From commit ``5b30935`` make takes
the sources' root out of the base's and the revision's netlist as it
copies them from the synthesis run, and fails if the path is still there.
That guard was run once on the revision's netlist before the path was
taken out, and failed as it should.

The following table gives the SHA-256 of each stage's output in the two
clones, in folders of different paths and lengths (``/work/b12`` and
``/work/y12x``).

.. list-table:: Two clones of ``5b30935``
   :header-rows: 1
   :widths: 26 74

   * - File
     - SHA-256 in both clones
   * - ``1_synth.v``
     - ``5e482b0b5f49ebf6800124afb526d5cd7c9a4e94c50b63d2b37513faaa5afe73``
   * - ``2_floorplan.odb``
     - ``d1b82ea7a36d50265687c7a21644459088e9846e490ee0b07b16e5b4cbe1fc8c``
   * - ``3_place.odb``
     - ``9982c3599ce276b9dbe29d3d72359e825810971cfc71dd79bde72d75ffbf34ec``
   * - ``4_cts.odb``
     - ``d526193e0108539037cd4a820a5fddb593e5e73e73c03187aee3227914d431b3``
   * - ``scan_chains_cts.txt``
     - ``6d4289ccfdcda851de4f9b35ad8dfba22dd24d13ccdc62187c2cbffedc967b02``

Both clones wrote the same netlist and the same databases through the
tree stage, byte for byte. The second clone was not routed, so that the
final netlist, database and GDS repeat across folders is shown only
through the tree stage here; the release build of 1.1, in another folder,
is to compare its final files with this run's.

The renamed nets change no cell, master, place, orientation or wire. Run
012's base netlist (``6_final.v``) and DEF (``6_final.def``) equal run
011's byte for byte once the path is taken out of run 011's 176 names,
and sign-off's ``frozen`` check of run 012's final base against run 011's
(``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline``, and the layers V7 to M9) passed all 11 items
with 0 changes: 0 cells added, removed, resized or moved. Its
``nets_rerouted`` of 352 is the 176 renamed nets, each counted once under
its old name and once under its new one. The base of release 1.1 is
therefore release 1.0's layout, and the finish stage's estimate repeats
1.0's figures (clk setup +24.8 ps at SS, hold +4.6 ps at FF).

3. The spare map as built
=========================

The ECO stage took 24 gates and 2 SDFHx1, all of the sequencer's group,
and left both channel groups whole. The following table is its report
(``eco.rpt``): each function, the spare, its place, and the distance in
um (Manhattan) to its farthest driver and its farthest load.

.. code-block:: text

   Spare map: function, spare, master, place (um), farthest driver and load (um)
     iq_reject port register                  spare_sequencer_39     SDFHx1_ASAP7_75t_L   (  17.2,  125.5)   32.9   10.3
     iq_reject hold stage 0                   spare_sequencer_35     BUFx2_ASAP7_75t_L    (  20.1,  123.4)   23.8    6.5
     iq_reject hold stage 1                   spare_sequencer_34     BUFx2_ASAP7_75t_L    (  14.1,  122.8)    6.5    6.3
     iq_reject hold stage 2                   spare_sequencer_33     MAJx2_ASAP7_75t_L    (  20.1,  122.6)    6.3    6.5
     iq_reject hold stage 3                   spare_sequencer_32     MAJx2_ASAP7_75t_L    (  14.1,  122.0)    6.5   11.9
     iq_reject hold stage 4                   spare_sequencer_21     AO21x1_ASAP7_75t_L   (  20.1,  116.1)   11.9   12.4
     depth bits 0 and 1 zero, inverted        spare_sequencer_3      NAND2x1_ASAP7_75t_L  (  20.1,  107.2)   37.6    1.9
     depth bits 2 and 3 zero, inverted        spare_sequencer_1      NAND2x1_ASAP7_75t_L  (  20.1,  106.1)   36.7    3.0
     depth bits 4 and 5 zero, inverted        spare_sequencer_2      NAND2x1_ASAP7_75t_L  (  14.1,  106.7)   45.8    7.3
     depth bits 6 and 7 zero, inverted        spare_sequencer_0      NAND2x1_ASAP7_75t_L  (  14.1,  105.6)   48.7    8.4
     depth bits 0 to 3 zero                   spare_sequencer_7      NOR2x1_ASAP7_75t_L   (  20.1,  109.1)    3.0    4.0
     depth bits 4 to 7 zero                   spare_sequencer_5      NOR2x1_ASAP7_75t_L   (  20.1,  108.0)    8.4    5.1
     depth zero                               spare_sequencer_15     AND2x2_ASAP7_75t_L   (  20.1,  113.1)    5.1    0.8
     line bits 0 and 1, any set               spare_sequencer_19     OR2x2_ASAP7_75t_L    (  20.1,  115.3)   35.5   12.7
     line bits 2 and 3, any set               spare_sequencer_17     OR2x2_ASAP7_75t_L    (  20.1,  114.2)   35.4   11.7
     line zero                                spare_sequencer_6      NOR2x1_ASAP7_75t_L   (  14.1,  108.5)   12.7    9.8
     depth and line zero                      spare_sequencer_13     AND2x2_ASAP7_75t_L   (  20.1,  112.3)    9.8    8.7
     pulse begins                             spare_sequencer_18     OR2x2_ASAP7_75t_L    (  14.1,  115.0)   44.1    9.8
     pulse begins, inverted                   spare_sequencer_11     INVx1_ASAP7_75t_L    (  20.1,  111.2)    9.8    7.0
     pulse flag register                      spare_sequencer_38     SDFHx1_ASAP7_75t_L   (  17.2,  125.0)   32.4   10.6
     reject_now                               spare_sequencer_25     AOI22x1_ASAP7_75t_L  (  20.1,  118.3)   10.3   13.6
     reject_now, inverted                     spare_sequencer_10     INVx1_ASAP7_75t_L    (  14.1,  110.7)   13.6    6.8
     pulse flag next state                    spare_sequencer_24     AOI22x1_ASAP7_75t_L  (  14.1,  117.5)   42.8   10.6
     sample load unless rejected, 18 bits     spare_sequencer_14     AND2x2_ASAP7_75t_L   (  14.1,  112.6)    5.9    6.9
     sample load unless rejected, 14 bits     spare_sequencer_12     AND2x2_ASAP7_75t_L   (  14.4,  111.8)   47.1   16.0
     ID revision bit                          spare_sequencer_16     OR2x2_ASAP7_75t_L    (  14.2,  113.7)  102.9  102.9

The two flip-flops are spares on ``clknet_leaf_15_clk_regs``, the leaf of
``first_port``, ``valid_port`` and ``last_port``. Both join scan chain 0
by metal right after ``first_port``: ``first_port``, the ``iq_reject``
port register (``spare_sequencer_39``), the pulse flag
(``spare_sequencer_38``), then ``data_port[31]`` as before. Chain 0 grows
from 364 to 366 flip-flops and keeps its ends, ``u_input/last_port`` after
``scan_in[0]`` and ``u_line_buffer/read_return[1]`` before
``scan_out[0]``; the other 15 chains are unchanged (281 to 365
flip-flops).

4. Routing of the change
========================

The ECO stage read the base's final database with its fill, started an
incremental global route, made the connections of section 3, took the
wires off the 74 nets whose pins changed (the 26 new nets, the tie nets
of the 26 used spares, and 22 nets of the base that gained or lost a
load, ``iq_reject`` among them), and
routed them globally around the base's routes (1,611 um, no overflow).
Detailed routing then ran on the whole database with the unchanged nets as
ordinary wiring. In the first routing, as in run 011, its first pass
stopped after about 13 minutes with DRT-1231 on a pin of a net that the
change did not touch (``u_estimator/u_queue/entry[2].early[16]/SE`` on
``net4122``, a scan enable net of the output queue). The stage's second
pass took that net's wires off too and routed the database from the
global route again: 753, 598, 597, 5 and 0 markers after its five
iterations, 3,493 s. Since every routing of the revision on this base had
stopped on that pin, commit ``002c879`` lists ``net4122`` in
``eco/access_nets.txt``, whose nets lose their wires before the first
detailed route; the second routing then passed in one pass: 758, 598,
597, 10 and 0 markers, 3,848 s (24.4 GB), with the machine shared with
the first routing's sign-off.

The stage's own estimate read clk setup +24.8 ps at SS and hold +19.6 ps
at SS and +4.6 ps at FF before the change (base parasitics), and +24.9,
+20.2 and +5.8 ps after it in the second routing (extracted; +24.9, +20.2
and +5.7 ps in the first). Sign-off's ``frozen`` check counts
489 nets rerouted against the base in the second routing
(482 in the first): the router's iterations rip up and route again nets
around the changed ones, as they did in run 011 (525).

5. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` in ``/work/b12`` wrote the views
of both revisions before its checks. The base passed every check: SIGNOFF
PASS curlew_cfe, 29 passed (not applicable: frozen, antenna, levels,
faults, and record, which ``--record`` renews), ``rebuilt`` 8 of 8 against
the committed hand-off views of release 1.0, which the base's views equal
byte for byte. Its figures are run 011's: clk setup +23.2, +156.9 and
+229.6 ps at SS, TT and FF, hold +19.6, +13.5 and +4.6 ps, shift setup
+808.9 ps, 86.4 mW, IR drop 0.69%, 47,101 cells, 55.81% routed. Its own
checks passed, and ``make port-margins`` gave run 011's report line for
line.

The revision's first routing failed one check, ``electrical``: 13 pins
over Liberty's slew limit at SS in both modes, the worst 334.8 ps at the
ID bit's OR2 (``spare_sequencer_16/B``) against 320 ps. All 13 are loads
of ``net104``, the read select of ``ID`` from an INVx1 beside
``read_select[0]``, which drives the port buffers of the ID-only bits
and, in that routing, a 100 um wire more to the OR2 in the sequencer's
group. Every other check of that routing passed (29 checks; ``frozen`` 11 of
11 with 0 cells added, removed, moved or resized and 482 nets rerouted;
``equiv``, ``gatesim``, ``routing``, ``drc`` and ``lvs`` among them), with
clk setup +24.0 ps at SS and hold +5.7 ps at FF. Commit ``002c879`` takes the OR2's select
from the output of the port buffer of ``hrdata[24]`` instead, a BUFx2
whose input is that select, and the second routing read:

- SIGNOFF PASS curlew_cfe_eco: 30 checks passed (not applicable:
  antenna, levels, faults, and record, which ``--record`` renews), run as
  ``signoff run signoff/curlew_cfe_eco.toml --record`` after ``make views``
  and ``make handoff-views`` in ``/work/b12b``; ``rebuilt`` 8 of 8.
- ``frozen`` 11 of 11 with 0 changes in ``base_layers``, ``placement``,
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the
  layers V7, M8, V8 and M9; 0 cells added, removed, moved or resized (the
  goal ``metal_only`` 0, at most 0), 489 nets rerouted.
- ``electrical`` 13 of 13: no pin over Liberty's slew or capacitance in
  either mode at any corner.
- clk setup +24.4, +156.5 and +228.9 ps at SS, TT and FF, hold +20.2,
  +13.5 and +5.8 ps, in both modes; shift setup +808.9 ps; hclk setup
  +784.3 ps at SS on the finish stage's report (the base: +856.6 ps).
- ``equiv`` against the patched RTL's netlist, ``rtl``, ``gatesim`` (24
  runs, the reject cases among them), ``routing``, ``drc``, ``lvs``,
  ``clocks``, ``power`` (86.4 mW) and ``ir`` (0.69%) pass.
- Own checks, all passing: SLVT share 0.34%; no shape on a reserved M7
  track; clock slew at every tree pin 63.6, 58.5 and 57.5 ps at SS, TT and
  FF (the base's, since the tree is frozen); port-register offsets of clk
  in ``func`` -12.4 to +15.7 ps at SS, -12.8 to +12.2 ps at TT and -13.4
  to +10.3 ps at FF over 124 port registers, the ``iq_reject`` port
  register (``spare_sequencer_39``) among them at -5.5, -2.2 and -0.2 ps
  (every offset in ``012_port_registers_eco.txt``); the shift simulation
  through all 16 chains (281 to 366 flip-flops, 5,735 in all, 10 unused
  spares outside); the four-state run on the patched RTL and on the
  revision's netlist.

6. Changed paths
================

``make eco-paths`` reports, for each of the 74 nets that the ECO stage
changed, the worst setup and hold slack of the paths through it and the
largest slew on its pins, in the base and in the revision, in both modes
at SS, TT and FF (``build/curlew_cfe_eco/reports/eco_paths.rpt``). The
following table gives the worst over those nets, in ps, for the second
routing.

.. list-table:: Worst over the changed nets, run 012, second routing (ps)
   :header-rows: 1
   :widths: 10 8 14 14 14 14 14 14

   * - Mode
     - Corner
     - Setup, base
     - Hold, base
     - Slew, base
     - Setup, revision
     - Hold, revision
     - Slew, revision
   * - func
     - SS
     - 370.6
     - 51.2
     - 167.3
     - 261.9
     - 48.1
     - 228.4
   * - func
     - TT
     - 508.1
     - 33.3
     - 141.5
     - 340.3
     - 30.4
     - 175.3
   * - func
     - FF
     - 579.3
     - 21.8
     - 136.1
     - 381.9
     - 19.6
     - 150.5
   * - shift
     - SS
     - 4875.1
     - 51.2
     - 167.3
     - 4869.7
     - 48.1
     - 228.4
   * - shift
     - TT
     - 5243.4
     - 33.3
     - 141.5
     - 5236.5
     - 30.4
     - 175.3
   * - shift
     - FF
     - 5437.9
     - 21.8
     - 136.1
     - 5430.7
     - 19.6
     - 150.5

The base's column is the same nets where the base has them (the 26 new
nets read "new" there). The worst setup in the revision is the
``iq_reject`` port path (+261.9 ps at SS, its input budget of 450 ps
included); the worst hold is on paths from the port register's output
(+19.6 ps at FF; +48.1 ps at SS); the largest slew is on the port
net ``hrdata[24]``, which now drives the ``ID`` bit's OR2 too (228.4 ps at
SS against Liberty's 320 ps). In the first routing the largest slew was
334.8 ps at SS, on ``net104``.

7. ``make signoff`` and the views
=================================

Run 011's ``make signoff`` printed SIGNOFF FAIL for both revisions and
exited with an error, because its ``rebuilt`` check ran before the views
were written. ``make signoff`` now has the views as a prerequisite, and
the views are written again only when a final layout, the view scripts or
the constraints change (a content stamp, like every stage's). In
``/work/b12`` it wrote the views first and the base's ``rebuilt`` passed
8 of 8. The own checks no longer depend on the stages, so their ``make``
calls run no stage recipe: the closing table of ``make signoff`` gives
the synthesis's own time (71.6 s), where run 011's gave
0.58 s. That ``make signoff`` ends with SIGNOFF PASS and exit status 0 for
both revisions on a clean clone is left to the release build of 1.1,
since this run's first routing failed ``electrical`` and its second ran
outside ``make signoff``.

8. Power
========

The workload power of both revisions is 86.4 mW at TT (sign-off's power
check). It holds 67.2 mW for the twelve SRAM macros and 19.2 mW for the
logic: 9.2 mW combinational, 3.9 mW sequential and 6.1 mW in the clock
network. Sign-off's per-instance table (``power/instances.tsv``) gives
the macros 34.4 mW of their own Liberty power (32.4 mW internal, 1.6 mW
leakage, 0.5 mW switching; about 2.9 mW a macro), and the check adds the
specification's figure for each macro on top: 3.5 mW for each of the
eight ``fakeram_256x128`` and 1.2 mW for each of the four
``fakeram7_256x32``, 32.8 mW. With the macros at the specification's
figures alone the block would draw about 52.0 mW, so the IR drop of
0.69% is taken at 1.66 times that current. The drop is therefore
conservative; scaled by current it would be about 0.42%, an estimate that
no run measured. The README, the release notes and the integration notes
now give this composition wherever the power or the drop stands.

9. Noticed and left open
========================

- The sequencer's spare group is nearly used up: of its 36 gates, one
  NOR2x1, two INVx1, one AO21x1, two OA21x2, two OAI22x1, two XOR2x1 and
  two XNOR2x1 are left, with two SDFHx1; no NAND2, AND2, OR2, AOI22, MAJ
  or BUF. The two channel groups are whole. No group stands near the
  register file, so the ``ID`` bit's OR2 is about 100 um from the read
  data that it takes and from the port buffer that it drives, and a
  later change there would cross the die again. A spare group beside the
  register file is worth the next base tape-out's spare plan.
- The port net ``hrdata[24]`` now also drives that 100 um wire to the OR2
  (it carries the read select of ``ID``), so its own delay and slew in the
  revision's timing views differ from the base's.
- Four of the five hold stages on ``iq_reject`` are logic spares (MAJx2
  and AO21x1) wired as buffers, since the group has only two BUFx2.
- ``hclk`` setup fell from +856.6 ps to +784.3 ps at SS, on the
  ``ID`` bit's path across the die; it remains the larger margin of the
  two clocks by far.
- Detailed routing of the change routes the whole database again, and
  its iterations rip up and reroute hundreds of nets beyond the changed
  74; only the layers V7 to M9 are kept by ``frozen``.
- ``eco/access_nets.txt`` names a net of this base by the name that
  repair gave it (``net4122``). The stage stops if the name is not in the
  base, so a changed base shows it at once.
- The first routing's sign-off is kept in this record as a failed check
  (``electrical``), not replaced: it is the reason for commit ``002c879``.
- The second clone (``/work/y12x``) stopped after the tree stage, so the
  repeat of the final netlist, database and GDS in another folder is not
  yet shown.
- Hold inside the block at FF stays small (+4.6 ps in the base,
  +5.8 ps in the revision), and ``px_ready``'s setup at SS is still the
  worst setup path (+23.2 ps in the base).

10. Pictures
============

Run 012's base picture equals run 011's byte for byte
(``011_routed.png``), as its layout does. The revision's (second
routing):

.. image:: 012_routed_eco.png
   :alt: Routed layout of the metal-only pulse-reject revision, run 012

The region of the change, x 0 to 60 um and y 100 to 135 um, with the 26
nets that the change made highlighted and the other nets hidden (``make
eco-picture``): ``iq_reject`` enters at the west edge, the sequencer's
spare group stands at x 14 to 20 um, and the vertical line at x 14 um
leaves the picture towards the register file for the ``ID`` bit.

.. image:: 012_eco_region.png
   :alt: The changed region of run 012's revision, new nets highlighted
