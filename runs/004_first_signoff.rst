.. ============================================================================
.. 004_first_signoff.rst   Fixes from run 003 and the first whole sign-off
.. ============================================================================

===============================================
Run 004: fixes from run 003, first sign-off
===============================================

1. Sign-off of run 003
======================

The whole sign-off was run once on run 003's second routed layout
(``signoff run -j 8``, 19 minutes). It failed four checks. Every other check
passed, among them DRC, LVS, IR drop (0.57% on VDD), power (102.4 mW at
typical on the workload), clocks (port skew 48.1 ps at SS against 50 ps) and
the bench on the final netlist.

.. code-block:: text

   FAIL  routing   rules/Metal_Spacing/M4: 4 ... lag_bank[0] and power_read_data[0][0] at 68.332 86.184 um
   FAIL  electrical slew/func/SS: 26 pins over; worst u_line_buffer/_6795_/A2 0.3237 ns (at most 0.32)
   FAIL  slack     hold/func/FF: -0.003614 ns ... to u_sequencer/sample_line[2]/SI
                   hold/shift/SS: -0.28219 ns (at least 0), scan_en to .../stage[7].remainder[14]/SE
   ERROR record    runs/signoff.csv has no row for curlew_cfe

The shift hold misses come from ``scan_en``. Its budget counts from each
clock's mean register arrival, and the copy launched at the ``hclk`` mean
(160 ps at SS) reached ``clk`` flip-flops' ``SE`` pins before their own
clock (up to 453 ps). The functional SDC holds ``scan_en`` at 0, so no stage
of the flow saw these paths.

2. Fixes
========

The following changes went into this run (commit ``03589df``).

.. list-table:: Fixes
   :header-rows: 1
   :widths: 30 70

   * - Miss in run 003
     - Fix
   * - M4 spacing at stacked macros
     - 2.16 um gap between each power bank and its lag bank
   * - SRAM clock slew up to 317 ps
     - repeaters at most 25 um apart from the tap buffer to each macro pin
   * - clock slew 60 to 64 ps at TT on tree buffers
     - tree buffers 25 um apart (was 30), and a buffer at the centre of the
       loads of any clock net over 50 ps (estimate)
   * - shift hold from ``scan_en``
     - 23 ``BUFx2`` behind the port buffer, 435 ps at SS (estimate) for the
       426 ps wanted
   * - 3,398 hold buffers on scan inputs
     - each chain ordered by clock leaf after the tree
   * - slew 1% over Liberty's limit, hold misses of a few ps
     - 10% slew margin and 15 ps hold margin at global route, and an ECO
       stage on the extracted routed database

3. Results
==========

Placement gave clk +81.6 ps and hold -19.7 ps (ideal clocks). The stages
ran on six threads.

.. list-table:: Stages
   :header-rows: 1
   :widths: 22 18 60

   * - Stage
     - Time
     - Result
   * - clock trees
     - 1,225 s
     - clk +10.5 ps, hold +9.0 ps; cells added: tree 2,173, slew 10, leaf
       balancing 4,088, hold 4,962
   * - global route
     - (route)
     - no overflow (14.6% of resources), clk +6.4 ps, hold +12.3 ps, 1,575
       cells added by repair (1,561 hold buffers)
   * - detailed route
     - 5,990 s, 30.3 GB
     - 0 markers after 7 passes (13,667, 1,709, 945, 48, 5, 5, 0)
   * - finish (extracted)
     - 112 s
     - clk +28.9 ps, hold -0.4 ps at FF, 57.58% utilization

The scan chains now change leaf 81 to 150 times each, against 220 to 397
before. The leaves are small (about six flip-flops, because leaf balancing
splits them), so 1,118 of the 1,437 hold-buffer chains of the tree stage
still end on a scan input. Ordering by a higher tree level is the next step
for that count.

4. ECO stage, not kept
======================

An ECO stage between routing and finish extracted the routed database,
found hold -0.4 ps at FF on 19 endpoints, +4.7 ps at SS and no slew miss,
and inserted 16 hold buffers. Its incremental detailed route then failed
twice in a fresh session on the reloaded database.

.. list-table:: ECO attempts
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Router
   * - full ``global_route``, then incremental, then ``detailed_route``
     - 1,203,464 markers at 60% of the first pass; stopped
   * - incremental global route only (the wires of touched nets destroyed)
     - 753,382 markers at 30% of the first pass, 29.7 GB; stopped

In both the router took every routed net as new. The stage was taken out of
the flow, and finish reads the routed database again. The last hold misses
must be repaired in the route stage's own session, after detailed routing,
as antenna repair is, or by cell swaps that keep every footprint.

5. Sign-off of run 004
======================

``signoff run -j 8 --record`` on the final layout took 1,039 s at 11.0 GB.
It passes every check but slack, which one port path fails:

.. code-block:: text

   PASS  routing      6 of 6 items passed      pass rules: 0 violations
   PASS  drc          3 of 3 items passed
   PASS  ir           drop/VDD: 0.44171 % (at most 3)
   PASS  power        total: 104.2 mW on the run test=workload, mode func, corner TT
   PASS  clocks       port_skew/func/SS/clk: 0.036064 ns (at most 0.05)
   PASS  electrical   slew/func/TT: 0 pins over; worst ... 0.2379 ns (at most 0.32)
   FAIL  slack        hold/func/SS: -0.010028 ns (at least 0), scan_in[3] to
                      u_crossing/tile_count[4]/SI; 1 of 16621 endpoints miss
   SIGNOFF FAIL curlew_cfe (not signed off): 27 passed; failed: slack

Setup slack is +28.9 ps at SS, +191 ps at TT and +252 ps at FF in ``func``,
and +822 ps in ``shift``, so the ``scan_en`` delay closed shift hold.

The own checks, ``make own-checks``:

.. list-table:: Own checks
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - Figure
     - Result
   * - utilization
     - 57.58% of the core; SLVT 0.23% of cells
     - pass
   * - reserved M7 tracks
     - no shape within 0.048 um of a reserved track
     - pass
   * - clock slew
     - 80.1 ps at SS on 17 pins, 60.8 ps at TT on 2, all at the inputs of
       the divider's level-4 ``step_clk`` buffers; SRAM clock pins now within
       the limit (317 ps in run 003)
     - fail
   * - clock tree
     - port-register skew +36.1 ps at SS (``func``), +50.2 ps (``shift``)
     - fail
   * - scan shift
     - 16 chains, 7,685 flops, shift correctly on the final netlist
     - pass
   * - four-state
     - RTL passes; on the final netlist ``scan_out`` is unknown after reset
     - fail

6. Not done
===========

The hold miss and the three own checks stand in ``signoff/pending``. The
next run needs a repair after detailed routing in the route stage's own
session, chain ends on flops that reset loads, a stronger driver for the
divider's clock subtree, and port-register balancing towards the mean
arrival rather than the latest.
