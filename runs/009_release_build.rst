.. ============================================================================
.. 009_release_build.rst   Release build of both revisions from one commit
.. ============================================================================

==============================================================
Run 009: release build of both revisions from one clean clone
==============================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``f04256e`` with the build folder linked to an empty folder, the layout
stages on six threads and the routing stages (route, ECO) on eight. It was
followed by ``make views`` on the same build and by ``signoff run
--release`` on both configurations. Nothing in the clone was changed
during the run, so every result below rebuilds from ``f04256e``.

The run carries the three fixes of this release: an electrical repair in
the tree stage and the route stage with ``scan_en`` and ``test_mode`` freed,
port registers moved to any tree net below their clock gate, and the
revision routed by a detailed route of the whole database. The first two
closed their items. The port-register move broke the clock slew limit on
one net (section 3), so neither revision is signed off.

The following table gives each step's time and peak memory.

.. list-table:: Steps
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Time (s)
     - Peak (GB)
   * - synthesis
     - 50
     - 0.4
   * - floorplan
     - 50
     - 1.4
   * - placement
     - 195
     - 2.4
   * - clock trees
     - 679
     - 1.4
   * - routing (eight threads)
     - 3,425
     - 22.1
   * - finish
     - 104
     - 2.6
   * - revision: synthesis
     - 60
     - 0.4
   * - revision: ECO, first session (stopped by DRT-1231)
     - 778
     - 21.9
   * - revision: ECO, second session
     - 2,414
     - 21.7
   * - revision: finish
     - 86
     - 2.6
   * - sign-off of the base
     - 650
     - 8.7
   * - own checks of the base
     - 359
     - 2.2
   * - sign-off of the revision
     - 761
     - 9.4
   * - own checks of the revision
     - 356
     - 2.2
   * - ``make signoff`` in all
     - 10,007
     - 22.1
   * - ``make views``, both revisions
     - 269
     - 1.4

2. Slew on the nets that no repair saw
======================================

Run 007 left 34 scan-enable pins at 340.6 ps of slew at SS against
Liberty's 320 ps. The tree stage builds the ``scan_en`` delay chain, orders
the scan chains and moves port registers after placement's last
``repair_design``, and the functional SDC holds ``scan_en`` and
``test_mode`` by case analysis, which makes ``repair_design`` pass over
their nets at the route stage too. The tree stage now ends the delay chain
on a BUFx12f at its loads' centre and runs ``repair_design`` (10% margin)
with both ports freed once its own nets are made, and the route stage
frees them for its repair as well. The tree stage's repair found 25 nets
over the margin and gave them 56 buffers: the shift wires that the chain
order stretches across the die (a QN driving the SI of the next leaf's
first flop), two clock gates' enables and the nets of two ``scan_in``
buffers. The route stage then found 4 nets and added 5 buffers.

The following table gives the nets that case analysis or the tree stage
keeps from the usual repair, with the worst slew at their loads at SS on
the final layout (``make test-net-slew``).

.. list-table:: Test, reset and tie nets at SS
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Nets
     - Count
     - Loads
     - Run 007 (ps)
     - Run 009 (ps)
     - Worst load, run 009
   * - ``scan_en`` tree
     - 152
     - 5,975
     - 340.6
     - 177.1
     - ``u_cordic/iteration[10].next_x[17]/SE``
   * - ``test_mode``
     - 2
     - 3
     - 17.2
     - 17.2
     - ``u_reset_sync/_5_/B``
   * - ``rst_n``
     - 2
     - 3
     - 30.1
     - 30.1
     - ``input85/A``
   * - ``hresetn`` tree
     - 8
     - 195
     - 162.4
     - 165.1
     - ``u_registers/_0839_/B``
   * - core reset tree
     - 18
     - 159
     - 160.5
     - 156.4
     - ``u_queue/_5222_/B``
   * - tie cells
     - 126
     - 299
     - 59.6
     - 61.5
     - ``product_slow_re_sum[33]/D``

Sign-off's ``electrical`` check passes on both revisions in ``func`` and
``shift`` at SS, TT and FF:

.. code-block:: text

   PASS  electrical   13 of 13 items passed

3. Port-register skew
=====================

Run 007 ended at +34.2 ps at SS on ``u_accumulator/bank_enable[0]``, the
last flop of a scan chain, against the specification's 30 ps. The tree
stage moved a late port register only to another leaf net within 20 um
below the same clock gate, and on its estimate no leaf within reach came
within 15 ps of the mean, so 0 of 327 port registers moved. A net one level
up from a late leaf arrives a buffer delay earlier, so the step now takes
every net of the tree below the same gate as a candidate, bar those that
reach an SRAM. On the tree stage's estimate 63 registers moved, and the
offsets went from -19.7 to +44.5 ps to -19.7 to +23.0 ps. The following
table gives the range of the offsets of all port registers from the mean
of their clock on the extracted layouts of run 007 and run 009, with the
number over 20 ps. Both modes read the same figures, since ``shift`` only
drops ``scan_en``'s registers (122 and 167 in place of 123 and 204 on
``hclk``).

.. list-table:: Port-register offsets (ps), clk, 123 registers
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Run 007
     - Run 009
     - Over 20 ps, run 007 / run 009
   * - SS
     - -15.5 to +34.2
     - -17.1 to +9.1
     - 18 / 0
   * - TT
     - -15.0 to +25.7
     - -14.2 to +11.2
     - 16 / 0
   * - FF
     - -15.0 to +20.9
     - -14.6 to +15.9
     - 1 / 0

``hclk``'s 204 port registers stay within -6.6 to +6.4 ps in both runs.
The offset of every port register at every corner, before and after, is in
``009_port_registers_run007.txt`` and ``009_port_registers_run009.txt``
beside this record.

The move broke the clock slew limit on one net. 21 of u_input's port
registers, each more than 10 ps late on the estimate, went to the net of
one slew copy near the west edge (``clock_slew_part_12``), which then held
31 loads. Routed, its far loads read 81.2 ps at SS, 79.6 ps at TT and
82.2 ps at FF against the SDC's 75 ps and the specification's 60 ps at TT,
and sign-off's ``clocks`` check fails on them:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 79.621 ps (at most 60), u_input/data_port[17]/CLK; 21 of 5745 pins over
   FAIL func SS pins 8858 worst 81.2 ps at u_input/data_port[17]/CLK limit 75.0 ps over 20

The same registers had been within +15.3 ps of the mean at SS in run 007,
so their move gained nothing. A port register hung on a net one level up
also lengthens that net: ``bank_enable[0]`` on the net above its old leaf
raised the leaf buffer's input slew from 44.6 to 62.7 ps at SS and put that
leaf's registers 11 ps later, and the clk skew at SS rose from 62.9 to
78.1 ps. Timing still met with margin (section 5).

A third attempt gave a net at most four moved registers, only while its
loads read under 45 ps on the estimate, and repaired the clock slew once
more after the moves. It was run through the tree stage alone and not
kept (section 7).

4. Revision routing
===================

The revision's ECO no longer holds the unchanged nets as special wiring.
Around the edits, ``global_route -start_incremental`` and
``-end_incremental`` route the changed nets globally after their wires are
destroyed, and one ``detailed_route`` of the whole database checks every
changed wire against its neighbours as ordinary wiring, keeps every base
wire that meets the rules and routes again the ones in conflict. The
first session stopped after 8 minutes of its first iteration with
DRT-1231 on a pin of a net that the change does not touch, and the stage
took that net's wires off and routed again in a session of its own:

.. code-block:: text

   Routing pass 1: stopped with DRT-1231 on 1 nets (net4020)
   Routing pass 2: markers after each iteration 698, 580, 580, 10, 0
   Detailed routing violations: 0
   before   setup of clk    21.6 ps at the slow corner, hold   20.0 ps slow,    5.7 ps fast
   after    setup of clk    21.6 ps at the slow corner, hold   20.1 ps slow,    5.5 ps fast (extracted)

net4020 is a ``scan_en`` net whose pin at ``u_cordic/iteration[11].next_y[18]/SE``
had no access point in the router's first pass. Most of the 698 markers of
the second pass's first iteration are the tree's double-spacing rule at
clock pins, which the router resolves by routing clock nets again.

Sign-off's ``frozen`` check passes with the outline, ports, pins, pin
order, placement, clock tree and the supply-only layers V7, M8, V8 and M9
held, and ``routing`` and ``drc`` pass with no pending row:

.. code-block:: text

   PASS  frozen       (cells_added 57, cells_moved 0, cells_removed 14, cells_resized 0, nets_rerouted 520)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed          (eco_cells 57, at most 150)

The 14 removed cells are the sequencer's seven spares and their tie cells,
renamed into the change. 57 cells is two more than on run 007's base,
because the base's buffers near ``iq_first`` differ. ``nets_rerouted`` is
520 against run 008's 130: the router rerouted clock nets where the tree's
double-spacing rule met a changed wire at a clock pin, and routed again
the nets it took up around them. No base cell moved, and the slack stayed
within 0.2 ps.

5. Sign-off
===========

Both revisions fail one sign-off check, ``clocks``, on the net of
section 3, and every other check passes. The following lines are from the
base's report; the revision's read the same but for its figures.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 79.621 ps (at most 60), u_input/data_port[17]/CLK; 21 of 5745 pins over
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL curlew_cfe (not signed off): 27 passed; failed: clocks
   SIGNOFF FAIL curlew_cfe_eco (not signed off): 28 passed; failed: clocks

The following table gives the main figures of both revisions beside run
007's base.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base, run 007
     - Base, run 009
     - Revision, run 009
   * - setup slack SS / TT / FF (ps)
     - +16.1 / +181.8 / +242.8
     - +21.6 / +184.2 / +245.0
     - +21.6 / +183.7 / +244.1
   * - hold slack SS / TT / FF (ps)
     - +22.8 / +16.0 / +6.5
     - +20.0 / +14.1 / +5.7
     - +20.1 / +14.2 / +5.5
   * - shift setup slack at SS (ps)
     - +841.7
     - +844.2
     - +844.2
   * - cells placed
     - 47,205
     - 47,334
     - 47,377
   * - utilization routed
     - 55.83%
     - 55.86%
     - 55.87%
   * - clk skew at SS (ps)
     - 62.9
     - 78.1
     - 77.8
   * - worst clock slew, sign-off (ps)
     - 59.6 at SS
     - 79.6 at TT
     - 81.8 at TT
   * - power at TT, workload (mW)
     - 86.3
     - 86.4
     - 86.5
   * - static IR drop
     - 0.62%
     - 0.62%
     - 0.62%
   * - clock power at TT (mW)
     - 6.1
     - 6.2
     - 6.2

The worst ``clk`` setup path at SS runs from
``lane[0].u_lane/operand_q_digits[19]`` to
``lane[0].u_lane/product_fast_re_carry[12]`` (+21.6 ps), through the lag
product's carry-save tree. The worst hold path at FF, in both modes, runs
from ``u_estimator/u_divider/stage[5].quotient[1]`` to the scan input of
``lane[0].u_lane/partial_fast_re[16]`` (+5.7 ps), a shift path between two
leaves. The own checks passed utilization (55.86%), SLVT share (0.35%, 164
cells), the reserved M7 tracks, the port-register skew, the scan shift
through all 16 chains and the four-state run on the RTL and the final
netlist, for both revisions. The clock slew check failed on the net of
section 3:

.. code-block:: text

   FAIL func SS pins 8858 worst 81.2 ps at u_input/data_port[17]/CLK limit 75.0 ps over 20
   FAIL func TT pins 8858 worst 79.6 ps at u_input/data_port[17]/CLK limit 60.0 ps over 24
   FAIL func FF pins 8858 worst 82.2 ps at u_input/data_port[17]/CLK limit 75.0 ps over 20
   PASS func SS clk registers 5464 insertion 319.9 349.3 398.1 skew 78.1 port_registers 123
        worst_offset -17.1 at u_accumulator/slot_valid[0]/CLK limit 30.0

6. Release run
==============

``signoff run --release`` ran on both configurations side by side on the
same build after ``make views`` and ``make handoff-views``, with the
``[[rebuilt]]`` entries that compare ``handoff/`` with the new views and
the pending list of this release. The base's run took 1,203 s (8.9 GB)
and the revision's 1,257 s (10.1 GB). Both fail on the clock slew alone,
since a release allows no open item:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL curlew_cfe (not signed off): 29 passed; failed: clocks
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL curlew_cfe_eco (not signed off): 30 passed; failed: clocks

The release runs' reports are ``handoff/base/signoff_report.json`` and
``handoff/pulse_reject/signoff_report.json``, and ``handoff/manifest.rst``
(``make handoff``) gives the sums of every delivered file; the sums of the
database and GDS recorded in each report match the build. The layouts are
``009_routed.png`` (base) and ``009_routed_eco.png`` (revision).

7. Noticed and left open
========================

- The clock slew item (sections 3 and 5) stands in ``signoff/pending``,
  and release 1.0 carries it. The port-register skew had three attempts:
  leaf nets only (run 007: 0 of 327 moved, +34.2 ps at SS), any tree net
  below the same gate (this run: the skew passes and one net breaks the
  clock slew limit), and at most four moved registers a net whose loads
  read under 45 ps, with the clock slew repaired again after the moves.
  The third was run through the tree stage on this run's placement only:
  30 registers moved, and the offsets went from -19.7 to +44.5 ps to -19.7
  to +54.9 ps on the estimate, because a register hung on a net one level
  up slows that net for the leaf below it and the port registers on that
  leaf. It was not built further. A remedy that keeps both limits needs
  the moved registers on leaves of their own (a buffer of the level above,
  placed at them) rather than on existing nets, or the chain ends and
  input registers placed nearer early leaves.
- The clk skew at SS rose from 62.9 to 78.1 ps for the same reason; setup
  and hold still meet with the margins above.
- The ECO's first detailed-route session ran 13 minutes before it stopped
  with DRT-1231, and the second session took 40 minutes, most of it in
  the iterations that routed clock nets again for the double-spacing
  rule. The revision's step is therefore 54 minutes where run 008's was 6.
- Hold at FF is +5.7 ps in the base and +5.5 ps in the revision. The
  integration notes give the margins at the ports, of which ``htrans`` and
  ``haddr`` keep 10 to 12 ps at FF.
- The netlists, databases, GDS and SPEF files are delivered by make and
  listed in the manifest with their sums, not committed, because the
  project keeps no netlist or layout in its repository.
- The three SPEF files of each revision hold one extraction, because the
  kit has one set of extraction rules.
