.. ============================================================================
.. 018_candidate_build.rst   Whole build of the release 1.2 candidate
.. ============================================================================

=====================================================
Run 018: whole build of the release 1.2 candidate
=====================================================

1. Run
======

Run 018 built both revisions of the new base from a clean clone of
commit ``3e753c9`` in ``/work/rel13``, with the build folder linked to an
empty folder, by one ``make signoff SIGNOFF_ARGS=--record``, the layout
stages on six threads and the routing stages on eight. It was started as
the release build of 1.2. It cannot be that: the commit's hand-off folder
holds release 1.1's views, and sign-off's ``rebuilt`` check compares the
committed views with the ones just built, which now differ (section 8).
The run is therefore the 1.2 candidate, as run 012 was for 1.1. Its
views, its figures in ``runs/signoff.csv`` and its manifest are committed
from it, so that a release build from that commit can pass ``rebuilt``.

The machine was a new one of the same kind. The stages took the
following time and memory.

.. list-table:: Steps
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Time (s)
     - Peak (GB)
   * - synthesis
     - 62
     - 0.4
   * - floorplan
     - 84
     - 1.6
   * - placement
     - 247
     - 2.6
   * - clock trees
     - 879
     - 1.6
   * - routing (eight threads)
     - 4,402
     - 22.5
   * - threshold-voltage stage (three sessions)
     - 181 to choose the swaps
     - 1.7
   * - finish
     - 120
     - 2.8
   * - revision: synthesis
     - 66
     - 0.4
   * - revision: ECO, one pass (eight threads)
     - 3,535
     - 24.8
   * - revision: finish
     - 102
     - 2.9
   * - views, both revisions
     - 295
     - 1.6
   * - sign-off of the base
     - 734
     - 8.9
   * - own checks of the base
     - 450
     -
   * - sign-off of the revision
     - 1,169
     - 9.4
   * - own checks of the revision
     - 519
     -

The detailed router's markers after each iteration were 9,425, 1,033,
551, 4 and 0, those of run 016, whose synthesis and placement this run
repeats (run 017, section 1), and the stages up to routing are run 016's
layout. ``make signoff SIGNOFF_ARGS=--record`` took 13,050 s (3 h 38 min)
in all and exited with status 2 (section 4). Run 018's own checks'
times leave out the four-state runs on the final netlists, which
``make`` does not time (about 20 s each).

2. Threshold-voltage stage
==========================

The stage (``reports/vt_swap.rpt``) read the routed layout as run 017
did, setup +9.3 ps at SS and hold -0.1 ps at FF, and made 134 swaps in
181 s. Its setup and hold steps made 28 swaps, as many as in run 017: 7
cells of two lane paths and ``px_ready``'s path to SLVT, and 21 cells of
hold paths to RVT. Its port step, new in commit ``3e753c9``, made 106 more: 84 on
``iq_data`` paths (53 BUFx2 to SLVT for setup at FF, 30 BUFx2 to RVT for
hold at SS, 1 for setup at SS), 10 on ``scan_out`` paths (BUFx2, BUFx4f
and BUFx6f to SLVT), 6 on ``iq_valid``, ``iq_first`` and ``iq_last``, 4
on ``hrdata``, and one each on ``iq_ready``, ``hresp`` and ``scan_in``.

.. list-table:: Swaps of run 018 by master
   :header-rows: 1
   :widths: 40 40 20

   * - From
     - To
     - Cells
   * - BUFx2 (LVT)
     - SLVT
     - 59
   * - BUFx2 (LVT)
     - RVT
     - 46
   * - BUFx6f, BUFx4f (LVT)
     - SLVT
     - 7, 1
   * - SDFHx1 (LVT), as launching register
     - RVT
     - 5
   * - INVx1 (LVT)
     - RVT, SLVT
     - 3, 2
   * - NAND2x1, NAND3x1, AND2x2 (LVT)
     - RVT
     - 2, 1, 1
   * - XOR2x2, MAJx2, INVx2, NAND2x1, OAI21x1, AND2x2, NOR2x1 (LVT)
     - SLVT
     - 1 each

Both modes read setup +25.1 ps at SS (shift +803.8 ps), hold +12.0 ps at
FF and +24.7 ps at SS after the swaps. Of the ports, 38 stood under their
group's target (release 1.1's figure less 4.5 ps) before the stage's
swaps and 15 after them, the largest shortfall 2.4 ps: 14 bits of ``iq_data`` and
``iq_valid``, all at setup at FF, which no single swap on their paths
mended without taking hold at SS under its target (section 5).

3. The revision
===============

The ECO stage (``build/curlew_cfe_eco/reports/eco.rpt``) mapped the
change onto 26 spares, as in run 016, with 0 cells added, removed, moved
or resized: two SDFHx1 and 23 gates of the sequencer's group, five of
them its BUFx2 as the hold stages on ``iq_reject``, and the ``ID`` bit's
OR2x2 from the register file's group (``spare_registers_18`` at x 74.2,
y 149.0 um), 25.7 um from the read data and select that it takes and 6.5
um from the ``hrdata[8]`` port buffer. The farthest connection of any
other spare is 46.4 um (the depth counter's bit 7 to a NAND2). The two
flip-flops joined scan chain 0 after ``u_input/first_port``. It changed
74 nets, took the wires of ``net4098`` (``eco/access_nets.txt``) off
before routing, and routed in one pass of 3,535 s: the markers after
each iteration were 818, 636, 641, 15, 5, 5 and 0. Its own timing read
setup +25.1 ps at SS and hold +24.7 ps at SS and +12.0 ps at FF before
the change, and +25.2, +24.7 and +12.2 ps after it (extracted). In the
sequencer's group the change took half of the NAND2x1, NOR2x1, AND2x2,
OR2x2, AOI22x1 and SDFHx1, two of the six INVx1 and five of the 12 BUFx2
(specification, section 14.4). The spares left in all four groups by
master are 16 NAND2x1, 15 NOR2x1, 16 INVx1, 16 AND2x2, 14 OR2x2, 10
AO21x1, 10 OA21x2, 8 AOI22x1, 10 OAI22x1, 10 XOR2x1, 10 XNOR2x1, 6
MAJx2, 11 BUFx2, 4 BUFx4 and 14 SDFHx1.

4. Sign-off
===========

``make signoff`` ended with SIGNOFF FAIL for both revisions, each on
``rebuilt`` alone, and exit status 2:

- curlew_cfe: 28 passed; failed: ``rebuilt`` (1 of 8 items; the
  committed views are release 1.1's, section 8); not applicable: frozen,
  antenna, levels, faults, and record, which ``--record`` renewed (20
  figures). ``goals`` 6 of 6, with ``logic_power_mw`` and
  ``hold_slack_ns``.
- curlew_cfe_eco: 29 passed; failed: ``rebuilt``; not applicable:
  antenna, levels, faults, record. ``frozen`` 11 of 11: 0 cells added,
  removed, moved or resized (goal ``metal_only`` 0), 474 nets rerouted.

.. list-table:: Sign-off figures, run 018
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 base (run 013)
     - Base
     - Revision
   * - clk setup at SS, TT, FF (ps), func
     - +23.2, +156.9, +229.6
     - +25.1, +159.2, +228.6
     - +25.2, +159.9, +227.9
   * - hold at SS, TT, FF (ps), both modes
     - +19.6, +13.5, +4.6
     - +24.7, +18.0, +12.0
     - +24.7, +18.0, +12.2
   * - shift setup at SS (ps)
     - +808.9
     - +803.8
     - +803.8
   * - hclk setup at SS (ps), finish stage
     - +856.6
     - +860.3
     - +859.9
   * - workload power at TT (mW)
     - 86.40: macros 67.20, logic 19.19
     - 84.10: macros 67.20, logic 16.89 (combinational 9.25, sequential
       3.85, clock 3.79)
     - 84.10: macros 67.20, logic 16.90
   * - static IR drop
     - 0.69%
     - 0.54%
     - 0.54%
   * - cells placed, utilization routed
     - 47,101, 55.81%
     - 47,901, 55.74%
     - 47,901, 55.74%
   * - DRC on the 77 windows drawn: stock markers
     - 47,339 in 15 rules
     - 47,546
     - 47,569
   * - LVS, routing, electrical, clocks, crossings, gatesim, equiv
     - pass
     - pass
     - pass

The base's figures equal run 017's on the same wires (+25.056 ps of
setup, +12.015 ps of hold, 84.095 mW): the port step's 106 swaps moved
no endpoint of sign-off's worst paths and the logic's power by less than
0.01 mW.

5. Port groups against release 1.1
==================================

``make port-margins`` on the base gave these changes from release 1.1's
base (integration notes, section 6.3), in ps, where a group fell by more
than 5 ps:

.. list-table:: Port groups of the base that fell by more than 5 ps, func
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``iq_data`` in
     - 286.0 (+1.0)
     - 63.2 (-4.1)
     - 390.9 (-5.8)
     - 26.1 (+5.2)
   * - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` in
     - 281.7 (-4.5)
     - 70.4 (-2.4)
     - 391.7 (-6.2)
     - 28.1 (+2.6)
   * - ``iq_ready`` out
     - 330.8 (+3.5)
     - 155.1 (-2.6)
     - 430.6 (+8.4)
     - 70.7 (-5.1)

Every other group of the base kept within 5 ps of release 1.1 at each
check; the revision's groups are in section 6. So the stage met the
specification's bar on 12 of 15 groups and missed it on three, by 0.1 to
1.2 ps. Two causes were found by probes on this run's final layout
(not committed):

- The stage times both corners in one session, and its port figures
  differ from the port report's, which times one corner a session as
  sign-off does: ``iq_ready``'s hold at FF read 71.6 ps in the stage's
  kind of session and 70.7 ps in the report, ``iq_data[26]``'s hold at
  SS 64.1 against 63.2 ps and its setup at FF 390.2 against 390.9 ps. The
  stage's allowance of 4.5 ps left 0.5 ps for that difference, which is
  too little on hold. With 3.5 ps on hold checks and 4.5 on setup (a
  trial on this layout), the stage left ``iq_ready`` at 321.4 ps of setup
  at SS (-5.9 ps against release 1.1, in the stage's own timing), since
  no single swap on its three-cell path meets both; the trial was not
  committed.
- On the input groups, hold at SS and setup at FF pull against each other
  through every cell of the data path (seven hold buffers and the input
  buffer). On ``iq_data[26]``, in the stage's kind of session, a BUFx2 of
  the path from LVT to SLVT gave setup at FF +1.0 ps for hold at SS -3.4
  ps, and to RVT hold at SS +6.2 ps for setup at FF -1.8 ps; the capture
  register ``u_input/data_port[26]`` in SLVT gave setup at FF +1.5 ps for
  hold at SS -2.0 ps, and its clock leaf driver ``clkbuf_leaf_5_clk_regs``
  (21 registers) in SLVT hold at SS +6.5 ps for setup at FF -2.1 ps. The
  capture register in SLVT is the only move with a better ratio than the
  data path's, and the stage leaves the capture register out. Combined
  with a data-path buffer taken back to LVT (+3.5 ps of hold at SS, -1.0
  ps of setup at FF) and the hold left over spent on another buffer in
  SLVT, these figures add up to about +0.9 ps of setup at FF with hold at
  SS as it was, against the 0.8 ps that ``iq_data`` lacks in the port
  report: the bar lies at the edge of what flavour swaps on these paths
  can give, by this estimate, which no run has tried. Moving the input
  port registers' clock later at FF against SS, in the tree, would not
  be at the edge.

6. Own checks and the revision
==============================

Every own check of both revisions passed but one:

- Clock slew at the tree pins (7,703 pins; limits 75 ps at SS and FF, 60
  ps at TT) failed at TT in both modes of both revisions, on two pins:
  ``clkbuf_leaf_20_u_accumulator/data_clk/A`` at 60.8 ps and lag bank 3's
  SRAM clock pin ``u_accumulator/lag_bank[3].u_ram/u_macro/clk`` at 60.7
  ps, each at the end of a long two-pin net from a BUFx12f. The worst
  at SS was 65.8 ps and at FF 59.9 ps. Run 016 had not run this check,
  so this is its first reading of the new tree; release 1.1's worst at
  TT was 58.5 ps. Commit ``850c29c`` mends it in the threshold-voltage
  stage (run 019).
- SLVT share 0.23% (109 of 47,901 cells) in both.
- No shape on a reserved M7 track (base: 148 wires and 296 vias on M7;
  revision: 152 and 305).
- Port-register offsets of clk within +25.4 ps of the mean at SS (the
  reset synchronizer's first stage), +17.2 ps at TT and -15.7 ps at FF
  over 121 port registers; clk skew 78.6 ps at SS, 65.0 at TT, 57.9 at
  FF; hclk within -8.5 ps, skew 18.9 ps at SS. Insertion of clk: 368.8 ps
  at SS and 221.5 ps at FF (mean), hclk 145.1 and 86.3 ps.
- ``scan_en`` in shift: hold +102.7 ps at SS and +49.2 ps at FF in the
  revision, +103.5 and +49.3 ps in the base.
- Scan shift: 16 chains of 281 to 365 flip-flops (5,733, 16 unloaded
  spares outside) in the base, 281 to 366 (5,735, 14 outside) in the
  revision.
- Four-state run: no unknown control output on the RTL and the final
  netlist of each revision.

``make port-margins`` on the revision, against release 1.1's revision
(integration notes, section 6.3), in ps where a group fell by more than 5
ps:

.. list-table:: Port groups of the revision that fell by more than 5 ps, func
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``iq_data`` in
     - 287.8 (+0.7)
     - 63.8 (-4.3)
     - 390.6 (-6.4)
     - 24.9 (+5.1)
   * - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` in
     - 281.5 (+19.6)
     - 40.8 (-32.9)
     - 391.0 (+9.1)
     - 14.7 (-9.8)

``iq_ready`` kept -5.0 ps at hold at FF, and every other group stayed
within 5 ps. ``iq_reject``'s hold is the change's: its five hold stages
are now BUFx2, where release 1.1's revision had two BUFx2, two MAJx2 and
an AO21x1 wired as buffers, which are slower, so its hold at FF is 14.7
ps (above the 10 ps limit, 9.8 ps under 1.1's 24.5) and at SS 40.8 ps
(1.1: 73.7). Keeping that group within 5 ps would take about two more of
the sequencer group's BUFx2 (seven of its twelve), or wire. The
``ID`` bit's path is now short: ``hrdata`` keeps 941.4 ps of setup at SS
against 783.4 ps in release 1.1's revision.

7. DRC as it ran
================

Sign-off's ``drc`` runs the kit's deck on 77 of the die's 384 windows of
about 10 um, and ``--seed`` draws others. Besides each revision's run in
``make signoff``, ``signoff run signoff/curlew_cfe.toml --only drc --seed
N`` ran on the base's GDS for N = 11 to 14, each with its own ``--out``
and four cores (699 to 883 s), and on the revision's GDS for N = 11 (724
s; the other three revision draws were stopped when the clock slew miss
made this GDS a candidate only). Every draw passed with no marker outside
the rules that stock blocks also break, which sign-off counts as
``drc_stock_markers`` and does not judge. ``scripts/drc_windows.py``
gives the windows of each draw (``runs/018_drc_windows.txt``):

.. list-table:: DRC draws on run 018's GDS
   :header-rows: 1
   :widths: 24 14 20 20

   * - Draw
     - Windows
     - Stock markers, base
     - Stock markers, revision
   * - ``make signoff``'s run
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
     - not run
   * - ``--seed 13``
     - 77
     - 47,749
     - not run
   * - ``--seed 14``
     - 77
     - 47,492
     - not run
   * - five draws of the base together
     - 188 of 384
     -
     -

The seeds drew other windows than on release 1.1's GDS (run 014), and the
same windows for both revisions. In the base's own draw the stock markers were V4.M5.AUX.2 17,206, V7.M8.AUX.2
12,839, V2.M3.AUX.2 7,921, V5.M6.AUX.2 3,400, M1.S.2 2,425, LIG.S.4-5
2,313, V1.S.4 489, M4.S.5 316, M1.S.6 272, LIG.LISD.S.7 184, V0.S.1 99,
M5.S.5 54, M4.S.3 22 and M4.S.4 6 (14 rules; GATE.S.1 appears in two
other draws, 11 each). Half of the die has been checked by one draw or
another, so "DRC passes" means that these draws found nothing beyond the
stock rules, not that the whole die was checked.

8. Views against release 1.1
============================

The views of both revisions were written (295 s) before the checks. Against
release 1.1's hand-off files:

- ``curlew_cfe_pins.txt`` is equal byte for byte.
- ``curlew_cfe.lef`` differs in four lines: an RVTN and an RVTP
  obstruction over the block (``RECT 0 0.133 233.685 155.79``) beside the
  LVTN, LVTP, SLVTN and SLVTP ones, since the base now holds RVT cells.
  Outline, pins, supply pins and the routing and M7 obstructions are
  unchanged. A chip that places no cell over the block reads the same
  abstract.
- The mode SDCs name another register clock pin as the reference of the
  port delays, the one nearest the new tree's mean arrival
  (``u_registers/applied_power_ceiling[8]/CLK`` for ``hclk`` in 1.1).
  The delays themselves are unchanged.
- The timing models carry the new tree's insertion delay and the port
  paths' new delays.

``rebuilt`` compares the committed views with these and fails, so a
release build needs its commit to hold the views that it builds.

9. Pictures
===========

The base's layout is run 016's (``016_routed.png``); the swaps change no
shape that the picture draws. The commands of ``make picture`` and ``make
eco-picture``, run by hand on the revision, drew its layout, the
sequencer's region of the change (x 0 to 60 um, y 100 to 135 um) and, with
``AREA="55 125 125 155.79"``, the register file's region with the ``ID``
bit's OR2; the changed nets are highlighted.

.. image:: 018_routed_eco.png
   :alt: Routed layout of the metal-only pulse-reject revision on the new base, run 018

.. image:: 018_eco_region.png
   :alt: The sequencer's region of the change, new nets highlighted, run 018

.. image:: 018_eco_region_id.png
   :alt: The register file's region with the ID bit's new nets highlighted, run 018

10. Noticed and left open
=========================

- The own clock slew check failed at TT (section 6); commit ``850c29c``
  mends it (run 019).
- Three port groups of the base and two of the revision fell by more
  than 5 ps from release 1.1 (sections 5 and 6), the specification's bar
  for the new base.
- The threshold-voltage stage's port figures, timed with both corners in
  one session, read up to 0.9 ps away from the port report's.
- ``make signoff`` cannot end with SIGNOFF PASS on a build whose views
  differ from the committed ones; a release needs a candidate build first
  and its views committed.
