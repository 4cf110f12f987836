.. ============================================================================
.. 024_crossing_layout.rst   Layout of the repaired crossings, both revisions
.. ============================================================================

===========================================================================
Run 024: both revisions of the repaired crossings, release 1.3 candidate
===========================================================================

1. Run
======

Run 024 continues run 023 in the same clone, ``/work/rel13``, and the
same build folder. Run 023 built synthesis, floorplan and placement from
a clean clone of ``939731a`` in an empty build folder, and the clock-tree
stage again at ``f48ab45`` after its scan reorder was mended. For run 024
the clone was brought forward to ``b907fcd`` with ``git merge
--ff-only``, and ``make signoff SIGNOFF_ARGS=--record`` ran from the
routing stage on. ``make`` compares the content of each stage's inputs
with the stamp of its last run, and it ran no stage before routing
again, so synthesis, floorplan, placement and the trees had the same
inputs at ``b907fcd`` as when they were built. Commits after ``939731a``
changed only ``scan_reorder.tcl``, an input of the clock-tree stage, and
files that no stage reads. The routing stages ran on eleven threads, the
others on six.

After ``make signoff``: ``make handoff-views``, then ``signoff run
signoff/curlew_cfe.toml --release`` and ``signoff run
signoff/curlew_cfe_eco.toml --release`` side by side, then ``make
handoff``. Beside these, on the finished layouts: ``make port-margins``
on each revision, ``make eco-paths``, ``make eco-layers``, ``make
power-table``, the revision's layout picture, and the DRC draws of
section 6. A trial of the mended clock-tree stage (section 4) ran in a
second clone with its own build folder.

2. Results
==========

.. list-table:: Run 024
   :header-rows: 1
   :widths: 40 30 30

   * - Stage or check
     - Base
     - Pulse-reject revision
   * - routing, eleven threads
     - 3,053 s, 23.0 GB; 0 markers; clk setup +9.2 ps at SS, hold +14.6
       ps at FF (stage's own report)
     -
   * - port-chain stage
     - 2,001 s, 22.9 GB; one buffer off (``hold4315`` on ``px_ready``);
       markers 649, 607, 612, 4, 2, 2, 0
     -
   * - threshold-voltage stage
     - 385 s in its sessions; 4 swaps for setup and hold, 3 tree drivers
       for clock slew, 84 for the ports
     -
   * - finish, ECO
     - 115 s; 47,463 cells, 55.63%
     - ECO 2,065 s in one pass (24.9 GB), markers 520, 418, 418, 0;
       finish 117 s
   * - ``make signoff``: sign-off
     - 782 s; 28 passed, ``rebuilt`` failed against release 1.2's views
     - 712 s; 29 passed, ``rebuilt`` failed the same way
   * - ``signoff run --release``
     - 1,164 s, 8.9 GB; SIGNOFF PASS, 30 passed
     - 1,211 s, 10.8 GB; SIGNOFF PASS, 31 passed
   * - setup of ``clk`` at SS, TT, FF (ps)
     - +37.0, +163.4, +230.0
     - +37.0, +162.5, +229.1
   * - hold at SS, TT, FF (ps)
     - +27.4, +22.4, +13.0
     - +27.4, +22.4, +13.1
   * - logic power on the workload at TT
     - 16.638 mW (83.824 mW in all)
     - 16.648 mW
   * - IR drop, DRC, LVS
     - 0.66%; 0 violations (47,208 stock markers); passes
     - 0.66%; 0 violations (47,484 stock markers); passes
   * - ``frozen``
     -
     - 11 of 11; 0 cells added, removed, moved or resized; 428 nets
       rerouted
   * - own checks
     - clock slew fails at TT; utilization, M7 tracks, clock tree and
       port-register skew, scan shift and four-state pass
     - the same

The release runs' reports are the hand-off folder's
``signoff_report.json`` files. The views of both revisions differ from
release 1.2's in the timing models and mode SDCs only; the abstract and
the pin file are equal to 1.2's byte for byte.

3. Clock slew at TT
===================

The own check fails in both modes of both revisions:

.. code-block:: text

   FAIL func TT pins 7645 worst 70.0 ps at u_accumulator/power_bank[3].u_ram/u_macro/clk limit 60.0 ps over 2
     over u_accumulator/power_bank[2].u_ram/u_macro/clk 64.3
     over u_accumulator/power_bank[3].u_ram/u_macro/clk 70.0
   PASS func SS pins 7645 worst 73.9 ps at u_accumulator/power_bank[3].u_ram/u_macro/clk limit 75.0 ps over 0

Each SRAM clock chain starts at its tap and places its buffers on the
straight line to the macro's pin at fractions 0, 1/n, ... (n-1)/n of the
way, the last a BUFx12f, so that buffer stood up to one 35 um segment
from the pin. In the routed base it stands 31.1 um from
``power_bank[3]``'s pin (x 150.2 against 181.3 um) and 12.5 um in x and
21.7 um in y from ``power_bank[2]``'s. The tree stage's estimate had put these pins at
66.4 and 66.3 ps at SS. The threshold-voltage stage swapped both
BUFx12f to SLVT, which took the slew from 71.1 to 70.0 ps and from 65.4
to 64.3 ps at TT, and no other swap of its clock step can reach the
wire.

The clock-tree stage now places the chain's buffers at fractions 0, 1/n,
... 1, so the BUFx12f stands beside the pin and the chain gains one
repeater. A trial of the mended stage on run 024's placement (second
clone, 906 s) gave:

.. code-block:: text

   SRAM clock pin slew at the slow corner (estimate, ps):
     run 024  61.3 45.6 45.8 44.1 41.6 57.7 66.4 66.3 60.3 65.8 61.3 66.3
     trial    25.8 25.3 25.7 25.3 25.7 26.1 25.8 26.0 25.7 26.0 25.7 26.1
   tree stage, clk setup at SS, hold at FF (placement parasitics):
     run 024  +7.4 ps, +9.9 ps
     trial    +6.7 ps, +2.6 ps

The SRAMs' leads at SS came out 48.0 to 125.1 ps (run 024: 41.0 to
134.0 ps). Hold at FF is repaired by the routing stage, to 15 ps, so the
tree stage's figure does not bind. The trial went on to global routing
and its hold repair (the routing stage's first part), which gave clk
setup +8.7 ps at SS and hold +14.0 ps at FF (run 024: +9.2 and +14.6
ps). On that database, with the global routes' parasitics and the TT
libraries, the twelve SRAM clock pins read 19.1 to 21.4 ps of slew,
where run 024's global-route database reads 39.3 to 87.6 ps in the same
session (``power_bank[3]`` 87.6 ps); that estimate runs above the
extracted figure, which was 70.0 ps for ``power_bank[3]``. The trial went on
to the finish stage (section 7).

4. Port margins
===============

``make port-margins`` on both finished revisions
(``runs/024_port_margins.txt``) against release 1.2's figures (run 021),
the release before this base, in ps:

.. code-block:: text

   revision  group          margin          run 021   run 024   difference
   base      hwdata in      setup SS          932.2     897.5   -34.7
   base      hwdata in      setup FF         1076.8    1067.2    -9.6
   base      px_valid out   setup SS          290.8     283.4    -7.4
   base      px_valid out   hold FF            69.7      63.1    -6.6
   base      scan_in in     setup SS          408.3     400.7    -7.6
   base      scan_in in     setup FF          520.2     513.5    -6.7
   base      scan_out out   hold FF            79.4      67.4   -12.0
   revision  iq_data in     hold FF            25.8      19.3    -6.5
   revision  iq_control in  setup SS          272.9     265.6    -7.3
   revision  hrdata out     setup SS          950.4     945.2    -5.2
   revision  hrdata out     setup FF         1122.8    1116.7    -6.1
   revision  hwdata in      setup SS          931.6     897.4   -34.2
   revision  hwdata in      setup FF         1076.6    1067.2    -9.4
   revision  px_valid out   setup SS          290.5     282.9    -7.6
   revision  px_valid out   hold FF            69.9      63.3    -6.6
   revision  scan_in in     setup SS          408.0     401.7    -6.3
   revision  scan_out out   hold FF            79.6      67.6   -12.0

The threshold-voltage stage's port step still takes release 1.1's
figures less 4.5 ps as its targets (``flow/scripts/port_groups.tcl``),
where the specification names the release before the new base, and
against 1.1's figures the base misses ``iq_ready``'s hold at FF (69.6
against 75.8), ``px_valid``'s hold at FF (63.1 against 74.0) and
``hwdata``'s setup at SS (897.5 against 916.5). The stage left four
ports under its targets (``vt_swap.rpt``), ``hwdata[1]``'s setup at SS
the farthest, 14.7 ps, on the register file's ``applied_power_floor``
bits, which the new placement put farther from the port.

5. Revision
===========

The ECO stage connected 28 spares and changed 78 nets, and its one
routing pass ended with 0 markers. Two NAND2x1 of the depth-zero test
came from the register file's group, 49.2 um from the depth counter's
bits and 95.6 and 98.1 um from the NOR2x1 that they drive, whose nets
read 202.2 and 208.5 ps of slew at SS (``runs/024_eco_paths.txt``;
Liberty's limit 320 ps); every changed net keeps at least 265.6 ps of
setup at SS. ``make eco-layers`` (``runs/024_eco_layers.txt``): the
changed nets are wired on V1 to M5, 363 unchanged nets of 48,526 moved
on V1 to M6, and V6 and every layer above are unchanged.

6. DRC as it ran
================

The release runs' own draws and ``signoff run ... --only drc --seed N``
for N = 11 to 14 on each revision's GDS, one draw at a time with four
threads (570 to 685 s, 2.6 GB each), all ended with ``drc_violations`` 0
and ``drc`` PASS, and covered 182 of the 384 windows together
(``runs/024_drc_windows.txt``). The stock markers of a draw were 46,987
to 48,014.

``scripts/drc_windows.py``, which lists each draw's windows, took a clip's
window as the grid square that all of its shapes touch since run 023.
On this run's first draw it stopped (``window0.gds: no grid square
touches all of its shapes``), because a clip also holds shapes of the
neighbouring squares: in that clip 108,916 shapes have their centres in
square (22, 12) and about 7,000 in each of its neighbours. It now takes
the square that holds most shapes' centres and fails where no square
holds more than half of them, which it did on a made-up clip of two
shapes in different squares.

7. Port-chain stage with nothing to take off
=============================================

The trial of section 3 stopped in the port-chain stage with
``FLW-0770 No input has setup at FF under its target with hold at SS
over its own``: on that layout no input qualified, and the stage treated
that as an error. The stage now writes the routed database on unchanged
as ``5_2_chains.odb``, with a report that says so, and the trial was
started again from that stage. The trial then passed the port-chain
stage (no buffer off), the threshold-voltage stage and the finish stage:
its clock step read every one of 6,719 tree pins within its limits,
58.1 ps at TT the worst, with no swap; the finish stage read clk setup
+26.9 ps at SS and hold +12.7 ps at FF (run 024: +37.0 and +13.0). The
detailed routing of the trial took 2,995 s (22.8 GB) and ended with 0
markers. The own clock-slew check passes on the
trial's finished base: 58.1 ps at TT and 65.8 ps at SS at the worst of
7,677 tree pins, a slew repair copy's input, and every SRAM clock pin
below that.

8. Not done
===========

- No build of a clean clone in one run was made of ``b907fcd``.
- The trial of the mended clock-tree stage was not finished, extracted
  beyond the base's finish stage
  and the own clock-slew check: no sign-off, revision or views.
- ``make hold-buffers``, ``make gate-arrivals``, ``make iq-chain-probe``
  and ``make test-net-slew`` were not run on run 024.
- The threshold-voltage stage's port targets stay release 1.1's figures
  (section 4).
