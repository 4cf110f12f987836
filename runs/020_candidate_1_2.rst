.. ============================================================================
.. 020_candidate_1_2.rst   Release 1.2 candidate: port step one corner a session
.. ============================================================================

=====================================================================
Run 020: release 1.2 candidate, port step judged one corner a session
=====================================================================

1. Run
======

Run 019 left four port groups of the base and four of the revision more
than 5 ps under release 1.1's figures (integration notes, section 6.3).
Commit ``f7302e3`` moves the threshold-voltage stage's port step after the
clock-slew session and judges it one corner a session, and commit
``c387d39`` gives ``iq_reject`` seven hold stages in the revision. Run 020
ran both on run 018's routed base, in ``/work/dev20b``: a clone of the
project whose build folder held a copy of run 019's base build, so that
``make`` ran the stages whose inputs changed, the threshold-voltage
stage and everything after it, and kept run 018's synthesis to routing
(a clean clone of ``3e753c9``), whose inputs neither commit changes. The
later stages ran as in a clean build of the candidate commit, on six
threads and the ECO on eight. Its views are the hand-off folder of the
candidate commit, from which the release build is to be made. The probes
named below were scripts of this run, not committed.

.. list-table:: Steps
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Time (s)
     - Peak (GB)
   * - threshold-voltage stage in all
     - 1,176
     - 2.3
   * - of it: setup and hold swaps, with the extraction
     - 127
     - 1.7
   * - of it: clock slew session
     - 125
     - 2.3
   * - of it: three measures of every port at SS and FF, two port rounds,
       the swaps made, both modes timed again
     - about 920
     -
   * - finish
     - 182
     -
   * - the revision's ECO stage
     - 3,966, one routing pass
     - 24.5
   * - views of both revisions
     - 333
     -
   * - sign-off of the base, of the revision (``--record``)
     - 994, 1,040
     - 8.7, 9.4

2. The port step
================

The stage's sessions time SS and FF together. There the port budgets,
which the SDC counts from the register nearest the mean clock arrival,
read up to 1 ps away from a session that holds one corner, as the port
report and sign-off do. In run 019's probes, ``iq_reject`` read 39.5 and
14.6 ps of hold at SS and FF with both corners loaded and 40.5 and 15.6
ps alone. The port step therefore runs after a measure of every port,
one corner a session (``flow/scripts/vt_ports.tcl``), and moves its own
readings by the difference, which was -2.3 to +2.3 ps on this layout.
Each port is held to 4.5 ps under the larger of release 1.1's base and
revision figures for its group (``flow/scripts/port_groups.tcl``).

The flavours come in steps of several ps, and on the ``iq_*`` inputs,
whose paths are chains of hold buffers, a swap moves hold at SS about 3.4
times as far as setup at FF. A probe of ``iq_ready`` on the first trial
(run 020's own first build of the stage, in ``/work/dev20``) found no
single swap that met its setup at SS without taking its hold at FF under
target, and the best pair (the port register to SLVT, ``output120`` to
RVT) left 0.2 ps under each. The step therefore ranks single swaps and
pairs by the shortfall summed over the port's four checks that their
timed effects, added, would leave, and keeps the first of the best six
whose timed sum falls and whose cells keep the floors. A trial that
tried only the six best without the floors in the ranking stopped on the
``iq_data`` capture registers, whose SLVT output takes an internal hold
path to 11.7 ps at FF; the floors now rank each swap.

.. list-table:: The threshold-voltage stage, run 020
   :header-rows: 1
   :widths: 40 20 40

   * - Session
     - Swaps
     - Result
   * - setup and hold
     - 28
     - setup at SS +9.3 to +25.1 ps, hold at FF -0.1 to +12.0 ps
   * - clock slew at TT
     - 3
     - 59.8 ps at TT, as in run 019
   * - ports, round 1
     - 113 (61 BUFx2 and 5 BUFx6f to SLVT, 35 BUFx2 to RVT, 5 port
       registers to SLVT, 2 BUFx2 back to LVT, 5 others)
     - 38 ports under target before, 13 after; largest shortfall 44.8
       to 1.4 ps
   * - ports, round 2
     - 0
     - the same 13 ports, none of whose swaps would lessen its shortfall
   * - written database, ``func`` and ``shift``
     - 144 in all
     - setup +25.1 ps at SS, hold +12.0 ps at FF and +27.5 ps at SS

The 13 ports left under their targets after the step are eleven
``iq_data`` bits (setup at FF, 391.1 to 392.4 ps against 392.5),
``iq_valid`` (setup at FF 392.7 ps against 393.4, hold at SS 69.0 against
69.2) and ``iq_ready`` (setup at SS 322.4 ps against 322.8).

3. Port groups of the base
==========================

``make port-margins`` on the base's final layout, against release 1.1's
base (integration notes, section 6.3; 'over 5' marks a fall of more than
5 ps):

.. list-table:: Port margins of the base against release 1.1's base, run 020, func (ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``iq_data`` in
     - 287.5 (+2.5)
     - 63.4 (-3.9)
     - 391.1 (-5.6) **over 5**
     - 26.2 (+5.3)
   * - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` in
     - 283.2 (-3.0)
     - 69.1 (-3.7)
     - 392.7 (-5.2) **over 5**
     - 28.1 (+2.6)
   * - ``iq_ready`` out
     - 322.4 (-4.9)
     - 158.9 (+1.2)
     - 428.5 (+6.3)
     - 72.3 (-3.5)
   * - ``px_ready`` in
     - 30.0 (+6.8)
     - 54.5 (-1.4)
     - 228.7 (-0.9)
     - 20.2 (-0.7)
   * - ``px_valid`` out
     - 290.8 (+3.3)
     - 140.4 (-4.5)
     - 379.9 (+6.0)
     - 69.7 (-4.3)
   * - ``px_data`` out
     - 316.1 (-0.8)
     - 83.7 (-3.4)
     - 397.3 (+1.5)
     - 35.3 (-2.2)
   * - ``haddr`` in
     - 1070.0 (-0.2)
     - 33.2 (-1.4)
     - 1189.5 (-1.1)
     - 15.6 (+4.1)
   * - ``htrans`` in
     - 1090.3 (-2.4)
     - 32.0 (-1.0)
     - 1198.5 (-2.1)
     - 13.9 (+3.3)
   * - ``hwdata`` in
     - 932.2 (+15.7)
     - 35.8 (-2.9)
     - 1076.8 (+5.6)
     - 13.0 (-2.1)
   * - ``hsize`` in
     - 1054.2 (-1.0)
     - 57.0 (-1.8)
     - 1179.8 (-1.6)
     - 27.1 (+2.6)
   * - ``hresetn``, ``hsel``, ``hwrite``, ``hready`` in
     - 861.3 (+4.1)
     - 40.3 (-1.4)
     - 1073.6 (+13.4)
     - 18.5 (+3.1)
   * - ``hrdata`` out
     - 976.6 (+19.5)
     - 122.7 (-4.0)
     - 1136.4 (+5.0)
     - 59.3 (-3.9)
   * - ``hreadyout``, ``hresp`` out
     - 1158.4 (-2.3)
     - 128.9 (+2.6)
     - 1240.8 (+0.3)
     - 62.4 (-0.3)
   * - ``scan_in`` in
     - 408.3 (+12.5)
     - 29.3 (-3.9)
     - 520.2 (+3.1)
     - 21.4 (-2.4)
   * - ``scan_out`` out
     - 281.4 (-3.6)
     - 159.1 (+25.1)
     - 442.8 (-3.9)
     - 79.4 (+14.6)


Two groups still fall by more than 5 ps, both in setup at FF, and both by
less than 1 ps beyond it: ``iq_data`` by 0.6 ps and the ``iq_valid``
group by 0.2 ps. On ``iq_data[26]``, a probe of every swap on its path
found each hold buffer to SLVT giving +1.0 ps of setup at FF for -3.4 ps
of hold at SS, the port register to SLVT +1.5 for -2.0 ps but an internal
hold path from its output at 11.7 ps at FF, under the stage's 14 ps floor
and the 12 ps target, and nothing that raises setup at FF without taking
about twice as much from hold at SS, which is at 63.4 ps against 1.1's
67.3. The two margins are bounded by the hold buffers that the routing
stage's repair put on these inputs; a different repair there, and so a
new routed base, is what would move them.

4. Sign-off and own checks of the base
======================================

``signoff run signoff/curlew_cfe.toml`` on the base before the views
were written (1,509 s, 9.1 GB) ended with SIGNOFF FAIL on ``rebuilt``
alone, since the worktree's hand-off folder held release 1.1's views: 29
passed, ``goals`` 6 of 6, ``record`` 22 of 22. Once ``make views`` had
written the views and ``make handoff-views`` had put them in the
worktree's hand-off folder, ``signoff run signoff/curlew_cfe.toml
--record`` (994 s, 8.7 GB) ended with SIGNOFF PASS: 29 passed, ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` not applicable.

.. list-table:: Sign-off figures of the base, runs 019 and 020
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 019
     - Run 020
   * - clk setup at SS, TT, FF (ps), func
     - +25.1, +159.1, +228.7
     - +25.1, +159.1, +228.8
   * - hold at SS, TT, FF (ps), both modes
     - +27.5, +21.6, +12.0
     - +27.5, +20.7, +12.0
   * - workload power at TT (mW)
     - 84.101, logic 16.897
     - 84.101, logic 16.897

Own checks of the base: clock slew 64.4 ps at SS, 59.8 ps at TT and 59.5
ps at FF at every one of 7,703 tree pins in both modes; port-register
offsets of clk in ``func`` +25.6 ps at SS, +17.3 at TT and -15.6 at FF
over 121 port registers, of hclk -8.5 ps at SS (limit 30 ps); ``scan_en``
in shift keeps +103.5 ps of hold at SS and +49.3 ps at FF; SLVT 0.24% of
47,901 cells (114); no shape on a reserved M7 track; scan shift through
all 16 chains (281 to 365 flip-flops, 5,733 in all) and the four-state
run on the RTL and the netlist pass (``make own-checks``, exit status 0).

5. The revision
===============

The ECO stage (``flow/scripts/eco.tcl``) ran on the new base as in run
019, with seven hold stages on ``iq_reject`` (3,966 s on eight threads,
24.5 GB): 28 spares connected, 0 cells added, removed, moved or resized,
78 nets changed, ``net4098``'s wires taken off first, one routing pass
with markers 801, 637, 642, 19, 5, 5 and 0. The spare map
(``reports/eco.rpt``) is run 019's with two more BUFx2 of the
sequencer's group, ``spare_sequencer_66`` and ``spare_sequencer_65``, as
hold stages 5 and 6, the farthest 6.5 um from its neighbours; the
group keeps five BUFx2 and two MAJx2 for the hold stages of a second
change, and the ``ID`` bit's OR2x2 is ``spare_registers_18`` of the
register file's group, 25.7 um from what it reads, as before.

``signoff run signoff/curlew_cfe_eco.toml --record`` (1,040 s, 9.4 GB)
ended with SIGNOFF PASS: 30 passed, ``frozen`` 11 of 11 with
``base_layers``, ``metal_only`` 0, 476 nets rerouted; setup +25.2 ps at
SS, +160.1 at TT and +228.9 at FF, hold +26.9, +20.8 and +12.2 ps at SS,
TT and FF; logic 16.903 mW on the workload at TT. Every own check passes
on it: clock slew 64.4, 59.8 and 59.4 ps at SS, TT and FF; port-register
offsets of clk +26.0 ps at SS over 122 port registers, the ``iq_reject``
port register among them; scan shift through all 5,735 flip-flops,
``spare_sequencer_72`` and ``_73`` in chain 0 after ``first_port``; the
four-state run on the patched RTL and the revision's netlist.

``make eco-paths`` gives the changed nets' setup, hold and slew in both
modes and the three corners (``reports/eco_paths.rpt``). The ``iq_reject``
chain keeps +272.9 ps of setup and +84.0 ps of hold at SS (run 019, five
stages: +321.2 and +39.5 ps as a probe read them with both corners
loaded). ``beat_valid``, which now also drives the two AND2 of the
sample load, reads 136.3 ps of slew at SS; the largest slew of a changed
net is 182.5 ps at SS, on ``u_sequencer/_0038_`` (the depth counter's
bit 4 output, which now also drives a spare NAND2), which an earlier
form of this record gave wrongly as ``beat_valid``'s (run 021, section
6).

``make eco-layers`` (``runs/020_eco_layers.txt``) compares the
revision's routing with the base's from the DEF files: all 78 changed
nets have new wiring, on V1 to M5, and the router moved the wiring of 401
unchanged nets of 48,964, on V1 to M7; V7, V8, M8 and M9 and the supply
grid are unchanged. The masks that the revision pays for are therefore
V1 to V6 and M1 to M7.

``make port-margins`` on the revision, against release 1.1's revision
(``runs/020_port_margins.txt``):

.. list-table:: Port margins of the revision against release 1.1's revision, run 020, func (ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``iq_data`` in
     - 287.8 (+0.7)
     - 62.6 (-5.5) **over 5**
     - 391.6 (-5.4) **over 5**
     - 25.8 (+6.0)
   * - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` in
     - 272.9 (+11.0)
     - 68.6 (-5.1) **over 5**
     - 384.4 (+2.5)
     - 27.9 (+3.4)
   * - ``iq_ready`` out
     - 321.8 (-3.5)
     - 159.4 (+2.8)
     - 428.1 (+5.9)
     - 72.6 (-4.2)
   * - ``px_ready`` in
     - 30.3 (+5.9)
     - 54.0 (-3.8)
     - 228.9 (+0.0)
     - 19.8 (-1.0)
   * - ``px_valid`` out
     - 290.5 (+3.3)
     - 140.7 (-1.6)
     - 379.7 (+4.5)
     - 69.9 (-4.0)
   * - ``px_data`` out
     - 317.4 (+2.1)
     - 83.5 (-2.1)
     - 398.0 (+1.7)
     - 35.2 (-2.8)
   * - ``haddr`` in
     - 1069.2 (-1.1)
     - 33.7 (-0.9)
     - 1189.4 (-1.2)
     - 15.6 (+4.1)
   * - ``htrans`` in
     - 1089.4 (-3.3)
     - 32.6 (-0.4)
     - 1198.4 (-2.1)
     - 13.9 (+3.3)
   * - ``hwdata`` in
     - 931.6 (+14.9)
     - 36.1 (-2.3)
     - 1076.6 (+5.5)
     - 13.1 (-1.9)
   * - ``hsize`` in
     - 1053.3 (-2.1)
     - 57.8 (-1.0)
     - 1179.7 (-1.7)
     - 27.1 (+2.7)
   * - ``hresetn``, ``hsel``, ``hwrite``, ``hready`` in
     - 860.1 (+2.8)
     - 40.9 (-1.3)
     - 1073.3 (+13.2)
     - 18.5 (+2.9)
   * - ``hrdata`` out
     - 950.4 (+167.0)
     - 122.4 (-4.5)
     - 1122.8 (+95.2)
     - 59.3 (-3.9)
   * - ``hreadyout``, ``hresp`` out
     - 1159.2 (-1.5)
     - 128.2 (+1.8)
     - 1240.9 (+0.5)
     - 62.4 (-0.4)
   * - ``scan_in`` in
     - 408.0 (+10.3)
     - 28.7 (-4.4)
     - 520.1 (+2.9)
     - 21.5 (-2.3)
   * - ``scan_out`` out
     - 281.0 (-2.0)
     - 159.5 (+27.3)
     - 442.5 (-4.2)
     - 79.6 (+14.5)

``iq_reject``'s hold, 33.2 ps under 1.1's at SS in run 019, is no longer
its group's worst: the group's hold at SS is ``iq_valid``'s, 68.6 ps, 0.5
ps under the base's 69.1, and at FF ``iq_first``'s. ``iq_data`` loses 0.8
ps of hold at SS from the base to the revision, so it falls 5.5 ps under
1.1's revision there, which had 0.8 ps more than 1.1's base; its setup at
FF falls by 5.4 ps, and ``iq_valid``'s group's hold at SS by 5.1 ps.

6. Views
========

``make views`` wrote both revisions' views in 333 s, each corner in a
session of its own and the timing models from inputs without a driving
cell, as 'signoff help closing' asks, and ``make handoff-views`` and
``make handoff`` put them, with the sign-off reports of the two
``--record`` runs and the manifest, in the hand-off folder of the
candidate commit. Against release 1.1's hand-off files, the pin file of
each revision is equal byte for byte, and the abstract differs only by
two obstructions over the whole block, on RVTN and RVTP, since the new
base uses RVT cells; run 019's abstract was the same. The layout
pictures are ``runs/020_routed_base.png`` and ``runs/020_eco_region.png``
(the changed region of the revision, its new nets highlighted).

7. DRC as it ran
================

Sign-off's ``drc`` runs the kit's deck on 77 of the die's 384 windows of
about 10 um, and ``--seed`` draws others. Besides each revision's run
with ``--record``, ``signoff run signoff/curlew_cfe.toml --only drc --seed
N`` and the same with ``signoff/curlew_cfe_eco.toml`` ran on this run's
two GDS files for N = 11 to 14, each with its own ``--out``, four draws
side by side (823 to 931 s each, 2.6 GB). All eight draws ended with
exit status 0 and ``drc_violations`` 0: no marker outside the rules that
stock blocks also break, which sign-off counts as ``drc_stock_markers``
and does not judge. ``scripts/drc_windows.py`` gives the windows of each
draw and its markers by rule (``runs/020_drc_windows.txt``); the seeds
draw the same windows as in run 018, on both revisions.

.. list-table:: DRC draws on run 020's GDS
   :header-rows: 1
   :widths: 24 14 20 20

   * - Draw
     - Windows
     - Stock markers, base
     - Stock markers, revision
   * - sign-off run with ``--record``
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
   * - five draws together
     - 188 of 384
     -
     -

The stock rules are V4.M5.AUX.2, V7.M8.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2,
M1.S.2, LIG.S.4-5, V1.S.4, M4.S.5, M1.S.6, LIG.LISD.S.7, V0.S.1, M5.S.5,
M4.S.3 and M4.S.4, with GATE.S.1 (11 markers) in seeds 11 and 14. The
base's markers equal run 018's in every draw, since the threshold-voltage
stage changes only implant layers. The other 196 windows were not
checked.

8. Open
=======

- Port margins: two groups of each revision fall by 0.1 to 0.6 ps more
  than the 5 ps that release 1.2 may take from release 1.1's, all at the
  ``iq_*`` inputs (sections 3 and 5). They are bounded by the routing
  stage's hold buffers on those inputs, on which no flavour swap lifts
  setup at FF without taking about 3.4 times as much hold at SS; this is
  the second form of the port step that misses them (run 018 the first).
  A probe of the kit's Liberty at 12 ps of input slew and 1.5 fF of load
  gives each cell's delay at SS over its delay at FF: BUFx2 1.73 in LVT,
  1.87 in RVT and 1.63 in SLVT, the hold buffers HB1xp67 to HB4xp67 1.83
  to 1.90 in LVT and 1.97 to 2.10 in RVT. A chain of RVT HB cells gives
  the same hold at SS as the LVT BUFx2 chains with less delay at FF by
  about a tenth of the chain's delay at SS, by this estimate about 18 ps
  on the eight BUFx2 (about 180 ps at SS) ahead of ``iq_data[26]``'s
  register, so a hold repair of
  these inputs with them, which the flow's dont_use list bars today,
  would lift their setup at FF well past the 0.6 ps missing. That changes
  cells, so it needs a new routed base, or a scripted ECO stage on the
  routed base before the threshold-voltage stage, and a new candidate.
- Release: a clean-clone build of the candidate commit by ``make signoff
  SIGNOFF_ARGS=--record``, which must end with SIGNOFF PASS for both and
  equal this run's views, then ``signoff run --release`` on both and
  ``make handoff``; the four ``--seed`` DRC draws of section 7 stand for
  the release GDS only if it equals this run's.
- Noticed and left alone: ``vt_ports.tcl`` repeats the few lines that
  read the swap list and make its swaps, as ``vt_clock_slew.tcl`` does
  (``duplicates``); the vt stage's measure sessions write the same log
  names in each round, so only the last round's logs stay.
