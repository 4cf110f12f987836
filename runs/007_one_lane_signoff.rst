.. ============================================================================
.. 007_one_lane_signoff.rst   One-lane base and pulse-reject revision signed off
.. ============================================================================

===========================================================
Run 007: one-lane base and pulse-reject revision, sign-off
===========================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``ff5b067`` with an empty HOME, the build folder linked to an empty folder
under /var/cache and the layout stages on six threads. The base's stages
took these inputs unchanged through commit ``46692f6``. The revision's
script was changed twice while the base was being routed (``ad3bda7``,
``46692f6``), and the clone was brought to ``46692f6`` before its ECO
stage. The make that had started had read the Makefile of ``ff5b067``,
whose ECO rule has no further routing pass, so it was stopped after the
ECO's first pass and started again on ``46692f6``; every stage that it had
finished was kept by its content stamp, and the ECO ran again from the
start. Every result below therefore rebuilds from ``46692f6``.

The following table gives each step's time and peak memory.

.. list-table:: Steps
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Time (s)
     - Peak (GB)
   * - synthesis
     - 48
     - 0.4
   * - floorplan
     - 58
     - 1.4
   * - placement
     - 227
     - 2.4
   * - clock trees
     - 648
     - 1.4
   * - routing
     - 3,861
     - 21.4
   * - finish
     - 91
     - 2.6
   * - revision: synthesis
     - 48
     - 0.4
   * - revision: ECO, first pass (second make)
     - 249
     - 5.8
   * - revision: ECO, second pass
     - 73
     - 4.3
   * - revision: finish
     - 82
     - 2.6
   * - sign-off of the base
     - 633
     - 8.9
   * - own checks of the base
     - 318
     - 2.2
   * - sign-off of the revision
     - 762
     - 10.5
   * - own checks of the revision
     - 357
     - 2.3

2. Base
=======

The base reached every sign-off check but one: SIGNOFF FAIL with the
``electrical`` check alone failing, and SIGNOFF OPEN once that item stands
in ``signoff/pending``. The following lines are from the sign-off report.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 34 pins over; worst u_estimator/u_cordic/iteration[7].next_y[19]/SE
         0.3406 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed

The 34 pins are the scan-enable pins of the CORDIC's iteration 7. The clock
tree stage delays ``scan_en`` by a chain of buffers, and its last buffer, a
BUFx2, drives 36 SE pins over 14 x 23 um. The functional SDC holds
``scan_en`` constant, so no repair in the flow measured that net's slew.
The fix is a strong last stage or a split of its loads; it needs the clock
tree stage and everything after it again, which did not fit this session.

The following table compares the base with run 005, the two-lane base.

.. list-table:: Base, run 005 (two lanes) and run 007 (one lane)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 005
     - Run 007
   * - setup slack SS / TT / FF (ps)
     - +41.8 / +189 / +250
     - +16.1 / +181.8 / +242.8
   * - hold slack SS / TT / FF (ps)
     - +6.0 / +10.2 / +0.1
     - +22.8 / +16.0 / +6.5
   * - shift setup slack (ps)
     - +823
     - +841.7
   * - cells placed
     - 78,716
     - 47,205
   * - clock tree cells
     - 2,173 from the builder, 4,091 leaf delay buffers
     - 1,578 from the builder, 24 slew copies and buffers, 21 gate delays
   * - hold buffers
     - 6,465
     - 1,536
   * - clk insertion at TT, mean (ps)
     - 338.5
     - 265.5
   * - clk skew at SS (ps)
     - 88.5
     - 62.9
   * - clock power at TT (mW)
     - 13.6
     - 6.1
   * - power at TT, workload (mW)
     - 104.2
     - 86.3
   * - static IR drop
     - 0.44%
     - 0.62%
   * - port skew, sign-off (ps)
     - 42.9
     - 35.4
   * - utilization routed
     - 57.58%
     - 55.83%

The own checks passed utilization, SLVT share (0.35%, 165 cells), the
reserved M7 tracks, clock slew at every tree pin (worst 59.6 ps at SS,
54.7 ps at TT, at a slew copy's input), the scan shift through 16 chains
of 281 to 365 flops and the four-state run on the RTL and the final
netlist. The port-register skew failed at SS by 4.2 ps:

.. code-block:: text

   FAIL func SS clk registers 5464 insertion 324.8 352.1 387.7 skew 62.9 port_registers 123
        worst_offset +34.2 at u_accumulator/bank_enable[0]/CLK limit 30.0
   PASS func TT clk ... worst_offset +25.7
   PASS func FF clk ... worst_offset +20.9
   PASS shift SS scan_en setup_slack 4341.3 hold_slack 121.1
   PASS shift FF scan_en setup_slack 5071.5 hold_slack 31.4

``bank_enable[0]`` ends a scan chain. The chain had no flop that reset
loads within 15 ps of the aim on the tree stage's estimate, and no other
chain could spare one, so it kept its own, 32 to 43 ps late there. In
``shift`` the check now reads only the registers of the ports other than
``scan_en``, and ``scan_en`` meets its 30% budget in every corner.

3. Hold at the tree and at global route
=======================================

The tree stage's report before hold repair, 10 ps margin:

.. code-block:: text

   corner pin    clocking   count  worst_ps    launch   capture
   fast   data   across       176     -19.3     188.6     251.8
   fast   data   port          73     -56.8      -8.0     193.3
   fast   scan   across       557     -42.0     182.3     241.3
   fast   sram   across       291     -10.7     195.5     210.3
   slow   data   port          37     -75.8      -8.0     423.4

Repair added 1,715 cells there. At global route, with the SDC read again
on the routed clock estimate and a 15 ps margin, 739 endpoints remained
within the margin, most of them scan inputs across subtrees (254) and SRAM
data pins (144), and the route stage's repair added 853 cells (slew and
hold). The final netlist holds 1,536 hold buffers. The last SRAM leads at
FF were 12.3 ps (``power_bank[3]``) and 15.8 ps (``line_bank[3]``), both
under the 40 ps of the specification, which their hold buffers make up.

4. Pulse-reject revision
========================

The ECO script changed 55 cells: 48 new (the two flip-flops, eight buffers
on ``iq_reject``'s path like ``iq_first``'s, 32 AND gates and the pulse and
ID logic) and 7 spares of the sequencer's group. No cell of the base moved.
It routed 108 nets with the other 47,704 held; one M2 short near the ID
cell was left, and the second pass freed the one held net that it named
(``net20``) and ended with no marker.

.. code-block:: text

   Cells added: 48, spares used: 7, cells moved: 0
   Nets routed again: 108, held as they were: 47704
   Detailed routing violations: 2
   Pass 2: 1 held nets freed around markers (net20), 109 nets routed, detailed routing violations: 0

The revision's sign-off (SIGNOFF FAIL on ``routing`` and ``electrical``,
SIGNOFF OPEN with both in ``signoff/pending``) proved its final netlist
equivalent to the patched RTL's synthesis and held the base's ports, pins,
pin order, outline, placement and clock tree, with the two new flops and
the seven renamed spares as the only listed changes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  goals        3 of 3 items passed   (eco_cells 55, at most 150)
   PASS  slack        36 of 36 items passed
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 1 ... eco_beat_data_zeroed_11_net and net3997 at 15.834 115.227 um
         fail rules/Corner_Spacing/M3: 7 ... beat_data[2] and u_sequencer/net3761 at 14.571 112.686 um ...
   FAIL  electrical   11 of 13 items passed   (the base's scan-enable slew)
   figures: cells_added 55, cells_removed 14, cells_moved 0, nets_rerouted 116

The 14 removed cells are the seven spares and their tie cells. Timing is
the base's in every corner (setup +16.1 ps at SS, hold +6.5 ps at FF),
because no changed path is near the worst. The eight corner-spacing
markers lie between a net that the ECO routed and a neighbour that it held.
The router takes held nets as special wiring, does not apply the corner
rule against it, and reported no marker, so the script's own passes never
saw them. Routing the changed nets with their neighbours free is the next
step.

The revision's own checks gave the base's figures: clock slew 59.6 ps at
SS, port-register skew +34.2 ps at SS on the same chain end, SLVT 0.35%,
the reserved M7 tracks free. The scan shift passed through all 16 chains
with the two new flops (5,735 flops), and the four-state run passed on the
patched RTL and the revision's netlist with the revision's ``ID``.

5. Views
========

``make views`` on the same clone took 223 s (1.5 GB): for each revision
the abstract, the SDC of each mode, four timing models (two modes, SS and
FF, a session each) and the placed pin order, beside the GDS, netlist and
SPEF. The pin order files of the two revisions are the same but for the
database that they name.

6. Not checked
==============

The ECO report's setup line gives the slack of the first path group that
the script reads, which is the crossings' max-delay group (+841.7 ps), not
the worst ``clk`` path. The sign-off figures above are the ones to use.
