.. ============================================================================
.. 005_clean_build.rst   Fixes from run 004 and make signoff from a clean clone
.. ============================================================================

==============================================================
Run 005: fixes from run 004, make signoff from a clean clone
==============================================================

1. Fixes
========

Run 004 failed sign-off on one hold path and three of the project's own
checks. The following changes went into this run (commits ``c68c5e9`` to
``ebeacc1``).

.. list-table:: Fixes
   :header-rows: 1
   :widths: 30 70

   * - Miss in run 004
     - Fix
   * - hold -10.0 ps at SS, ``scan_in[3]`` to the first flop of chain 3
     - 25 ps more hold margin on the ``scan_in`` paths at global route, by
       a lower minimum input delay during the repair
   * - clock slew 80.1 ps at SS at the divider's ``step_clk`` buffers,
       driven by one ``BUFx8`` slew buffer
     - a ``BUFx16f`` where a net over the target has more than eight loads,
       three rounds, and a second repair at 60 ps once the tree is finished
   * - port-register skew +36.1 ps (``func``), +50.2 ps (``shift``)
     - port registers more than 10 ps late or 25 ps early move to a nearby
       leaf of the same clock gate near the mean; each chain starts and ends
       on a flop near the mean
   * - ``scan_out`` unknown after reset on the final netlist
     - each chain ends on an ungated flop whose ``D`` the core reset or
       ``hresetn`` holds constant; a chain without one takes the nearest
       from another chain of its clock

Three trials on run 004's placement came before this run. The first tree
stage stopped on a proc used ahead of its definition, on ``swapMaster`` of a
clock buffer (the parasitics estimator then failed with EST-0104, so slew
repair inserts buffers and never resizes), and on a stale timing graph once
the shift wires had moved (clock arrivals are now read before any rewiring).
In the trial's four-state run on its clock-tree netlist, ``scan_out[2]``,
``[3]``, ``[10]``, ``[12]`` and ``[14]`` stayed unknown until 74 ns, because
their chains ended on lane product registers: reset holds their ``D`` pins,
but their clock gate stays shut during reset. Only ungated flops now end a
chain. A global-route trial at 20 ps of hold margin found 6,231 endpoints
under it, against about 1,550 at 15 ps, and repaired some 30 a minute, so
the margin stays at 15 ps.

2. make signoff from a clean clone
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``ebeacc1`` with an empty ``HOME``, its ``build`` linked to an empty folder,
on six threads. Four earlier clean-clone attempts were
stopped on faults found by the trials or by the attempt itself, the last in
the tree stage on the ordering fault that ``ebeacc1`` mends.

The following table gives each step's wall time and peak memory, from the
make run's own records (``make times``). The whole command took 2 h 22 min,
with a peak of 30.7 GB in detailed routing. It ended with a failing status,
because sign-off failed and one own check failed (section 4).

.. list-table:: make signoff, step by step
   :header-rows: 1
   :widths: 30 20 20 30

   * - Step
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 50 s
     - 0.45 GB
     - 67,114 cells
   * - floorplan
     - 57 s
     - 1.6 GB
     -
   * - placement
     - 272 s
     - 3.0 GB
     -
   * - clock trees
     - 1,217 s
     - 2.0 GB
     - clk +4.4 ps, hold +8.7 ps (estimate)
   * - routing
     - 5,561 s
     - 30.7 GB
     - no overflow (14.6%), 1,494 hold buffers; 0 markers after 7 passes
   * - finish
     - 113 s
     - 3.5 GB
     - clk +41.8 ps, hold +0.1 ps at FF (extracted), 58% utilization
   * - sign-off
     - 686 s
     - 11.1 GB
     - fails on the stale pending row only (section 3)
   * - own checks
     - 528 s, and 35 s for the netlist four-state run, which make does not time
     - 3.3 GB
     - five pass, the clock tree check fails

3. Clock trees and routing
==========================

The tree stage added 2,173 tree buffers, 11 slew buffers, 4,091 leaf
balancing buffers and 4,971 hold buffers. One clock net still read 55 ps
on the estimate after three rounds (the divider's lowest buffers), and no
net of the finished tree was over 60 ps. Of 359 port registers, 44 moved
to another leaf. Every chain now changes leaf once for each leaf it holds
(32 to 151 a chain). The core reset and ``hresetn`` load 220 ungated flops,
and two chains took one from a neighbour.

Global routing after repair had no overflow. Hold repair there found 1,550
endpoints under the margin and inserted 1,494 buffers. The detailed router
ended with 0 markers after 7 passes (13,919, 1,719, 891, 17, 1, 1, 0).

4. Sign-off
===========

``signoff run`` within ``make signoff`` passed every check but slack, and
slack failed only on the pending row for hold, which no longer covered a
miss. Every timing item passed:

.. code-block:: text

   PASS  setup/func/SS   0.041755 ns, u_estimator/stage_valid[2]/QN to
                         u_estimator/u_normalize/count_shift[1]/D
   PASS  hold/func/SS    0.005982 ns, scan_in[5] to u_crossing/hold_tile_count[13]/SI
   PASS  hold/func/TT    0.010221 ns, scan_in[3] to lane[0].u_lane/partial_power[12]/SI
   PASS  hold/func/FF    9.1e-05 ns, u_accumulator/lane[0].sum_word[131]/QN to
                         u_accumulator/power_bank[0].u_ram/u_macro/wd_in[3]
   PASS  port_skew/func/SS/clk  0.04292 ns (at most 0.05), lane[0].u_lane/stage_valid[2]/CLK
   FAIL  pending/hold/*  nothing fails under the pending row curlew_cfe:slack:hold/*
   SIGNOFF FAIL curlew_cfe (not signed off): 26 passed; failed: slack

Setup slack is +41.8 ps at SS, +189 ps at TT and +250 ps at FF in
``func``, and +823 ps in ``shift``. Hold is +6.0 ps at SS, +10.2 ps at TT
and +0.1 ps at FF. Power is 104.2 mW at TT on the workload, and the static
drop is 0.44% on VDD and 0.43% on VSS. The run wrote its figures to
``signoff.csv`` (``--record``). In the clean clone the lock check had
nothing to compare and was not applicable.

The row was then removed, and the whole sign-off was run again in the
project's checkout on the same layout (``signoff run
signoff/curlew_cfe.toml``, 679 s, 11.4 GB), where the lock is compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS curlew_cfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks:

.. list-table:: Own checks
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - Figure
     - Result
   * - utilization
     - 57.58% of the core; SLVT 0.23% of 78,716 cells
     - pass
   * - reserved M7 tracks
     - no shape within 0.048 um of a reserved track
     - pass
   * - clock slew
     - 52.6 ps at SS, 47.0 ps at TT, 44.3 ps at FF, at an SRAM clock pin
       (80.1 ps at SS in run 004)
     - pass
   * - clock tree
     - port-register offset +42.9 ps at SS, +33.6 ps at TT (``func``, the
       last flop of chain 2); +49.9 ps at SS in ``shift``; ``hclk`` within
       7 ps
     - fail
   * - scan shift
     - 16 chains of 281 to 495 flops, 7,685 in all, shift correctly
     - pass
   * - four-state
     - no unknown control output, RTL and final netlist
     - pass

5. Not done
===========

The clock tree check stands in ``signoff/pending``. Chain 2 ends on
``lane[0].u_lane/stage_valid[2]``, whose clock came 35 ps after the mean in
the tree stage's estimate and 42.9 ps after it extracted. It was the best
of the chain's ungated flops that reset loads, and no leaf of its gate near
the mean lay within 20 um. In ``shift``, ``scan_en`` has a port budget
against every ``clk`` flop, so the check reads the whole tree's spread
(88.5 ps at SS) there, and only a tighter tree can meet 30 ps. Hold at FF
has 0.1 ps in hand at an SRAM write-data pin. The route stage reads the SDC
before any parasitics exist, and the port budgets' reference arrival moves
by about 10 ps once the global routes are estimated, so hold repair there
aims at slightly stale budgets on port paths. One clock net stays at 55 ps
on the tree stage's estimate, because each slew round puts another buffer
ahead of the same sixteen loads instead of splitting them.
