.. ============================================================================
.. 023_crossing_rebuild.rst   New base layout of the repaired crossings
.. ============================================================================

===========================================================
Run 023: new base layout after the repair of the crossings
===========================================================

1. Run
======

Run 023 lays out the RTL with the repaired configuration and status
crossings, from synthesis on, in ``/work/rel13``, a clean clone of
``bf02e7a`` with the build folder linked to an empty folder, by ``make signoff SIGNOFF_ARGS=--record``. The run stopped twice
(section 3); each time the clone was brought forward to the commit with
the mend, with ``git pull``, and ``make`` started again from the stage
that had stopped, the earlier stages' inputs being unchanged. The base's
stages to the finish stage rebuild from ``939731a``. The routing stages
ran on eleven threads, the others on six. Sign-off of the base ran by
hand beside the revision's ECO stage, with its own output folder; it
found a fault of the clock-tree stage (section 5), so the ECO stage was
stopped unfinished and the layout is not a candidate.

2. Repair and bench
===================

A receiver of either handshake used a bundle that the sender had loaded
before the receiver's own reset was released. After a core reset the
core took the bundle that the fabric side had loaded within about 5
``hclk`` cycles of the reset, so a set applied later in the reset was
lost to the next tile; STATUS then showed READY and TILE_ACTIVE from
before a core reset, and after a fabric reset READY, TILE_ACTIVE and
TILE_COUNT from a bundle as old as the reset.

The receiver now takes the first bundle it captures after its own reset
only as the reference of the event count and its other fields from the
second bundle on, which the sender always loads after the release. The
existing ``abort_synced`` and ``error_synced`` registers, low until the
cycle after the first capture, gate those fields, so no flip-flop is
added. The fabric's captured READY and TILE_ACTIVE are also cleared
while the synchronized configured state is low. ``iq_ready`` first
rises one configuration handshake later after a core reset: a sweep of
the crossing alone over 68 ``hclk`` phases (Icarus Verilog) gave the
20th to 24th ``clk`` edge after ``rst_n`` rises in test mode, against
the 4th before, two edges later without test mode.

The bench gained one check for each fault, five in all. Each failed on
the crossing RTL before the repair (``bf02e7a~1``) and passes after it,
at seed 1 (seeds 2 and 3 fail the same way before, seeds 2 to 7 pass
after):

.. code-block:: text

   both_resets   BENCH FAIL ... item 115 (segment 2) pixel 3: expected 140000020000
                 (flags 14 power 000002 velocity 0), got 040000020000 (flags 04 ...)
   ensemble      BENCH FAIL ... ENSEMBLE 9 applied during a core reset: pixel 0 left
                 at cycle 293150, before the ninth pulse began at 297194
   registers     BENCH FAIL ... iq_ready high 6 cycles after rst_n rose, with ENABLE
                 applied as 0 during the reset
   core_reset    BENCH FAIL ... STATUS reads 00000003 10 hclk cycles after a core
                 reset acted in a tile, TILE_ACTIVE must stay 0
   fabric_reset  BENCH FAIL ... STATUS reads 00000003 in hclk cycle 4 after a fabric
                 reset that spanned the end of a tile

The front end (``--only lock,design,bench,coverage,mutants``) passed on
the new bench with coverage 99.7% of lines and 99.3% of branches and
mutants 30/30 and 19/20, and the revision's bench passed on its patched
RTL. The nine-pulse tile of the ENSEMBLE 9 check is framed and counted
but its pixels are not compared, since the reference model has no
vectors of nine pulses.

3. Stops
========

- Clock-tree stage, after 11 minutes: ``scan_reorder: a chain holds no
  flop that reset loads, other than first stages``. A chain's first flop
  is picked by clock arrival, and a flop that another chain gives a chain
  for its end is picked by arrival too, so on this placement the chain's
  only flop that could end it became its first. The first flop is now
  never a chain's only such flop (``flow/scripts/scan_reorder.tcl``).
  Chain 0's first flop is then 23.5 ps after its clock's mean arrival.
- Port-chain stage, a minute into detailed routing: DRT-1231 on
  ``u_estimator/u_queue/entry[18].early[0]/D``, whose net no change
  touched. ``eco/access_nets.txt``, whose nets lose their wires before
  routing, now names pins rather than nets (net names from buffering
  change with each synthesis; the pin of runs 016 to 022 now has net
  ``net3974``), and this pin was added.

4. Layout
=========

The following table gives the stages' times and the base's figures.

.. list-table:: Run 023, base
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Time (s), peak (GB)
     - Figures
   * - synthesis, floorplan, placement
     - 52, 58, 228
     - 43,378 cells synthesized, 54% placed utilization
   * - clock trees (second try)
     - 754, 1.5
     - clk setup +7.4 ps at SS, hold +9.9 ps at FF (placement parasitics)
   * - routing, eleven threads
     - 2,989, 23.1
     - 0 markers, no overflow; clk setup +10.2 ps, hold +13.4 ps at FF
   * - port-chain stage (third try)
     - 1,991, 22.9
     - one buffer off (``hold4314`` on ``px_ready``); markers 651, 611,
       602, 2, 0
   * - threshold-voltage stage
     - 62 and the sessions
     - setup +42.3 ps at SS, hold +12.1 ps at FF, +27.8 ps at SS
   * - finish
     - 80, 2.8
     - 47,463 placed cells, 55.63% utilization

Sign-off of the base (``/var/cache`` output folder, 15 minutes) passed
22 checks, among them ``slack`` (setup +42.3, +166.6 and +232.7 ps at
SS, TT and FF; hold +27.8, +22.1 and +12.1 ps), ``clocks``, ``drc``
(0 violations, 47,246 stock markers), ``lvs``, ``routing``, ``grid``,
``crossings`` and ``mutants``. It failed these:

.. code-block:: text

   FAIL  equiv     1 of 5733 registers' next states differ from the synthesised
                   netlist: lane[0].u_lane.delay_previous[9]
   FAIL  rtl       the same register against the RTL
   FAIL  gatesim   final/test=workload: item 0 (segment 0) pixel 26: expected
                   0000093b01b9 (... velocity 441), got 0000093b0037 (... velocity 55)
   ERROR power, ir the workload fails on the final netlist
   ERROR rebuilt   no views (make views had not run)
   FAIL  record    wire length 298,780 um against 311,310 recorded; no power figure

``make port-margins`` on the finished base, against release 1.1's
figures (base), in ps:

.. code-block:: text

   group          1.1 setup SS/hold SS/setup FF/hold FF    run 023                     difference
   iq_data in      285.0   67.3  396.7   20.9               286.7  63.6  394.1  23.7     +1.7 -3.7 -2.6 +2.8
   iq_control in   286.2   72.8  397.9   25.5               285.3  69.5  394.5  26.0     -0.9 -3.3 -3.4 +0.5
   iq_ready out    327.3  157.7  422.2   75.8               324.6 163.0  430.7  70.8     -2.7 +5.3 +8.5 -5.0
   px_ready in      23.2   55.9  229.6   20.9                44.3  49.3  232.7  23.9    +21.1 -6.6 +3.1 +3.0
   px_valid out    287.5  144.9  373.9   74.0               283.5 143.0  387.2  63.0     -4.0 -1.9 +13.3 -11.0
   hwdata in       916.5   38.7 1071.2   15.1               888.5  43.4 1056.7  13.8    -28.0 +4.7 -14.5 -1.3

The port-chain stage chose only ``px_ready``, and taking its buffer off
put hold at SS under the target (35.8 ps against 53.3 in the stage's
report), which the threshold-voltage stage raised to 49.3 ps and no
further. ``hwdata[1]``'s setup loss lies on the new placement of the
register file's ``applied_power_floor`` bits, which no stage here aims
at.

5. Fault of the clock-tree stage
================================

In the final netlist the inverter ``lane[0].u_lane/_2484_``, which
turns ``input_previous[9]``'s QN into ``delay_previous[9]``'s D, was
driven from net ``net3843`` inside the buffer chain that leads to
``scan_out[4]``. Equivalence at each stage's database
(``--only equiv -D layout=...``) failed from ``4_cts`` on, so the clock
-tree stage made it. ``input_previous[9]`` had been chain 4's last flop,
and the design repair had put ``_2484_`` behind a wire buffer on the way
from its QN to ``scan_out[4]``. The scan reorder gives a chain a new last
flop by moving the input of the buffer on the old last flop's QN net,
and so moved the whole way with ``_2484_`` on it. It now moves the input
of the buffer nearest the port after which the way carries the shift
path alone. Runs 016 to 022 passed ``equiv``, since no chain's way held
another load there. With the mend (``f48ab45``) the clock-tree stage ran
again on the same placement (945 s): the chains' summary lines are the
same, and ``signoff run --only equiv`` on its ``4_cts`` database passed
6 of 6 items.

6. Not done
===========

The layout has to be built again from the clock-tree stage on; the
revision, the views, the own checks, ``make handoff`` and the release
runs were not made on this layout, and no DRC seed was drawn on its GDS.
The picture ``runs/023_routed_base.png`` shows the finished base of this
run, with the fault.
