.. ============================================================================
.. 011_release_build.rst   Release build of both revisions with the leaf buffers moved
.. ============================================================================

=======================================================================
Run 011: release build of both revisions with the leaf buffers moved
=======================================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
``657f533`` with the build folder linked to an empty folder, the layout
stages on six threads and the routing stages (route, ECO) on eight. It was
followed by ``make views`` and ``make handoff-views`` on the same build and
by ``signoff run --release`` on both configurations, side by side. Nothing
in the clone was changed during the run but the files that these steps
write (``runs/signoff.csv`` and ``handoff/``, as later committed), so every
result below rebuilds from ``657f533``.

An earlier start of this run, on another machine, was cut off in the
base's detailed route when that machine was shut down, and nothing of it
was kept. This run started again from an empty build folder on a machine
whose steps took about 1.1 to 1.9 times as long as run 010's (placement
337 s against 203 s, the tree stage 1,063 s against 714 s), so its step
times are not comparable one for one with run 010's.

Run 010 left one item open: one leaf net of the estimator's gated capture
clock, whose driver stood 44 um from its farthest register, was routed on
M2 and M3 and read 60.3 ps of clock slew at TT against the specification's
60 ps. This run moves every leaf buffer of the clock tree that stands more
than 15 um from its registers' centre to that centre right after the tree
builder (section 3). Both revisions pass every check of sign-off and every
own check, and both pass ``signoff run --release`` (section 6).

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
     - 91
     - 1.4
   * - placement
     - 337
     - 2.4
   * - clock trees
     - 1,063
     - 1.4
   * - routing (eight threads)
     - 3,962
     - 22.2
   * - finish
     - 119
     - 2.6
   * - revision: synthesis
     - 64
     - 0.4
   * - revision: ECO, first pass (stopped with DRT-1231)
     - 1,007
     - 22.1
   * - revision: ECO, second pass
     - 2,922
     - 21.4
   * - revision: finish
     - 98
     - 2.6
   * - sign-off of the base
     - 775
     - 9.0
   * - own checks of the base
     - 411
     - 2.2
   * - sign-off of the revision
     - 811
     - 10.5
   * - own checks of the revision
     - 445
     - 2.2
   * - ``make signoff`` in all
     - 12,236
     - 22.2
   * - ``make views``, both revisions
     - 354
     - 1.4
   * - ``signoff run --release``, base and revision side by side
     - 1,687 and 1,635
     - 9.3 and 9.3
   * - ``make handoff``
     - 13
     - 0.3

The times of the own checks leave out the four-state run on the final
netlist, which ``make`` does not time (21 s and 27 s). The table that
``make signoff`` prints at its end gives 0.58 s for synthesis and 0.51 s
for the revision's: the own checks' ``make`` calls run the synthesis
recipe again, which finds nothing to do and writes its time file anew. The
synthesis times above were read from those files during the run, before
the own checks (section 7).

2. What carried over from run 010
=================================

The tree stage lifted the same three buffers as in runs 009 and 010 (section
4), the electrical repair of the nets that the tree stage builds or that
case analysis hides is unchanged, and the revision is still routed by a
detailed route of the whole database. ``electrical`` passes on both
revisions in both modes at SS, TT and FF, and the revision's ``routing``
and ``drc`` pass with no pending row.

The revision's first routing pass stopped with DRT-1231 on one net
(``net4122``, at the SE pin of ``u_estimator/u_queue/entry[2].early[16]``),
which run 010 did not meet. As the ECO stage provides, that net lost its
wires and a second pass routed the whole database again: markers after
each iteration 706, 601, 599, 5, 0. The ECO stage's own estimate read clk
setup +24.8 ps at SS and hold +19.6 ps at SS and +4.6 ps at FF before the
ECO, and +24.9, +20.2 and +5.5 ps after it (extracted). Sign-off's
``frozen`` check counts 54 cells added (47 new, 7 spares used), 0 moved
and 525 nets rerouted, with no change to ports, pins, pin order, outline,
placement, clock tree or the supply layers V7 to M9.

3. Clock slew: leaf buffers at their registers
==============================================

The global router keeps the clock layers (M4 to M7) only for clock nets
that drive no register, so a leaf clock net takes the signal layers from M2
up. In run 010 the leaf net ``clknet_4_5__leaf_u_estimator/capture_clk``,
whose BUFx16f driver stood 43.6 um from its farthest register, ran about 25
um on M2 and M3 and read 60.3 ps at TT on three register clock pins.

The tree stage now moves, right after the tree builder and before any
repair, each leaf buffer whose registers' centre lies more than 15 um from
it to that centre; the detailed placement that follows legalizes it. The
long wire then becomes the buffer's input net, an upper net of the tree,
which drives no register and so keeps the clock layers, and the leaf net
that is left is short. This run's tree stage moved 50 leaf buffers, as
the trial on run 010's placement did, and the base's sign-off figures
(setup, hold, skew, the worst register clock pin) and the own check's
58.5 ps at TT equal the trial's to 0.1 ps (record of run 010, section 4),
so the placement and tree repeated.

.. list-table:: Clock slew at TT (ps), base
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 010
     - Run 011
   * - ``u_estimator/captured_power[15]/CLK`` (run 010's worst pin)
     - 60.3
     - 14.0
   * - worst register clock pin (sign-off ``clocks``)
     - 60.3
     - 37.2, on ``clknet_4_4__leaf_u_estimator/capture_clk``
   * - worst clock tree pin (own check, every tree pin)
     - 60.3
     - 58.5, at ``clkbuf_3_1_0_u_line_buffer/data_clk/A``
   * - worst clock tree pin at SS and FF (own check)
     - 64.4 and 60.0
     - 63.6 and 57.5

The worst tree pin is now an input of the line buffer's gated clock tree,
on an upper net that the moves lengthened; it keeps 1.5 ps to the 60 ps
limit at TT and 11.4 ps to the 75 ps limit at SS. The figures of the
revision are the same (its tree is frozen). The worst leaf nets at TT are
now the SRAMs' clock nets (42.5 ps at most, one macro pin each) and the
capture clock's leaf above (37.2 ps); the leaf pin figures were read in a
session of their own on the final base, with the typical libraries and
parasitics, not by a committed check.

4. Port-register skew
=====================

The tree stage kept the same three lifts as runs 009 and 010:

.. code-block:: text

   clkbuf_1_1_1_clk_regs onto clknet_0_clk_regs: slew 48.0 ps, its late registers +44.4 -> +15.4 ps: kept
   clkbuf_2_0__f_clk_regs onto clknet_1_0_0_clk_regs: slew 32.5 ps, its late registers +35.2 -> +5.1 ps: kept
   clkbuf_1_0_1_clk_regs onto clknet_0_clk_regs: slew 56.1 ps, its late registers +30.1 -> +5.6 ps: kept
   Port registers: 327, 3 buffers lifted one level; offset from the mean at the slow corner
   -19.8 to +44.4 ps before, -18.2 to +20.1 ps after (estimate)

and hold repair at the tree stage needed 1,584 cells (run 010: 1,613). The
following table gives the offsets of the ``clk`` port registers from
their clock's mean on the extracted layouts (own check,
``scripts/clock_tree_report.tcl``), in ``func``; ``shift`` gives the same
ranges over 122 ``clk`` port registers of the base and 123 of the
revision. The offset of every port register of the base at every corner in
both modes is in ``011_port_registers.txt`` beside this record, and those
of the revision in ``011_port_registers_eco.txt``.

.. list-table:: Port-register offsets (ps), clk
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Run 007 (no move), base
     - Run 010 (tree lifts), base
     - Run 011, base (123 registers)
     - Run 011, revision (124 registers)
   * - SS
     - -15.5 to +34.2
     - -13.7 to +22.3
     - -12.4 to +16.1
     - -12.3 to +15.6
   * - TT
     - -15.0 to +25.7
     - -13.7 to +18.2
     - -12.9 to +12.6
     - -12.9 to +12.2
   * - FF
     - -15.0 to +20.9
     - -13.9 to +15.6
     - -13.5 to +10.6
     - -13.5 to +10.3

The latest is still ``u_accumulator/bank_enable[0]``, the last flop of a
scan chain, now 13.9 ps inside the limit at SS. ``hclk``'s 204 port
registers stay within -6.6 to +6.3 ps. The register clock arrivals of
``clk`` at SS span 321.2 to 385.8 ps (64.6 ps of skew, 64.9 ps in the
revision), against 57.2 ps in run 010: the moved leaf buffers add a little
wire to the upper nets.

5. Sign-off
===========

Both revisions pass every check of sign-off in ``make signoff`` but
``rebuilt``, which compares ``handoff/`` with the views and fails there
because the views are written after it; it passes in the release runs
(section 6).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  frozen       11 of 11 items passed        (revision: cells_added 54, cells_moved 0, nets_rerouted 525)
   SIGNOFF FAIL curlew_cfe (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL curlew_cfe_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The following table gives the main figures of both revisions beside run
010's base.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base, run 010
     - Base, run 011
     - Revision, run 011
   * - setup slack SS / TT / FF (ps)
     - +24.5 / +181.4 / +248.8
     - +23.2 / +156.9 / +229.6
     - +24.0 / +154.7 / +228.1
   * - hold slack SS / TT / FF (ps)
     - +27.3 / +17.0 / +7.0
     - +19.6 / +13.5 / +4.6
     - +20.2 / +13.5 / +5.5
   * - shift setup slack at SS (ps)
     - +811.0
     - +808.9
     - +808.9
   * - ``hclk`` setup slack at SS, finish stage (ps)
     - +857.7
     - +856.6
     - +856.4
   * - cells placed
     - 47,207
     - 47,101
     - 47,141
   * - utilization routed
     - 55.83%
     - 55.81%
     - 55.82%
   * - clk skew at SS (ps)
     - 57.2
     - 64.6
     - 64.9
   * - worst clock slew, sign-off (ps)
     - 60.3 at TT
     - 37.2 at TT
     - 37.2 at TT
   * - power at TT, workload (mW)
     - 86.4
     - 86.4
     - 86.4
   * - static IR drop
     - 0.69%
     - 0.69%
     - 0.69%
   * - clock power at TT (mW)
     - 6.2
     - 6.2
     - 6.2

The worst ``clk`` setup path at SS, in both revisions and at every
corner, runs from the input ``px_ready`` to
``u_estimator/u_queue/ready_count[5]`` (+23.2 ps in the base, +24.0 ps in
the revision). Its budget counts from a reference register of the line
buffer (``u_line_buffer/bank_address[7]``, 377.6 ps at SS with the late
derate), its capture register arrives at 331.2 ps with the early derate,
and the data runs through three hold buffers and the input buffer (about
90 ps) into the queue's ready logic, whose AOI21 drives 15 loads (88 ps).
Run 010's worst setup path was inside the lane (+24.5 ps), and
``px_ready`` kept 59.3 ps there. The worst hold path at FF, in both modes,
runs from ``u_input/data_port[27]`` to the scan input of
``u_line_buffer/lane_sample[29]`` (+4.6 ps base, +5.5 ps revision), a
shift path between two leaves; at SS the worst is
``lane[0].u_lane/partial_slow_re[21]`` to the scan input of
``u_estimator/u_cordic/iteration[2].next_x[16]`` (+19.6 ps).

The own checks passed on both revisions: utilization (55.81% and
55.82%), SLVT share (0.34%, 162 cells), the reserved M7 tracks, clock slew
at every tree pin (58.5 ps at TT), the port-register skew (+16.1 ps and
+15.6 ps at SS), the scan shift through all 16 chains (5,733 and 5,735
flops) and the four-state run on the RTL and the final netlist. The slew
at SS of the nets that case analysis keeps from the usual repair (``make
test-net-slew``) reads, in the base: ``scan_en`` 185.2 ps, ``test_mode``
17.2, ``rst_n`` 30.1, ``hresetn`` 167.6, the core reset 159.1 and the tie
nets 63.0 ps, all within Liberty's 320 ps; the revision reads the same to 0.1 ps
(``scan_en`` 185.2 ps on 5,977 loads, tie nets 63.0 ps).

6. Release run
==============

``make views`` (354 s) and ``make handoff-views`` ran on the same build
after ``make signoff``, and then ``signoff run --release`` on both
configurations side by side, with the empty pending list of ``657f533``.
Both revisions are signed off with the release bars:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS curlew_cfe: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS curlew_cfe_eco: 31 passed; not applicable: antenna, levels, faults

The ``record`` check compared each run with ``runs/signoff.csv`` as this
run's ``make signoff`` had renewed it. ``make handoff`` (13 s) then copied
the release runs' reports into ``handoff/base/signoff_report.json`` and
``handoff/pulse_reject/signoff_report.json`` and wrote
``handoff/manifest.rst`` with the sums of every delivered file. The
abstract and the pin order of both revisions equal run 010's byte for
byte; the timing models and mode constraints changed with the tree.

``make port-margins`` and ``make test-net-slew`` ran on both final
layouts for the integration notes and section 5, and the layout pictures
were written by ``scripts/layout_picture.tcl`` from each final database:
``011_routed.png`` (base) and ``011_routed_eco.png`` (revision).

7. Noticed and left open
========================

- The worst tree pin of the own clock slew check, an input of the line
  buffer's gated clock tree, keeps 1.5 ps to the 60 ps limit at TT. It is
  an upper net that the leaf moves lengthened; sign-off's item, which
  reads the register clock pins, keeps 22.8 ps.
- The clk skew rose from 57.2 to 64.6 ps at SS with the leaf moves, and
  hold at FF fell from +7.0 to +4.6 ps in the base (+5.5 ps in the
  revision), on a shift path between two leaves. A chip's flat timing can
  read a block's hold a few ps worse than the block alone; the integration
  notes say so.
- ``px_ready`` now bounds setup at every corner (+23.2 ps at SS). It keeps
  its 500 ps budget, but three hold buffers stand on it.
- After the repair at global route, the base's clk setup read -14.1 ps
  on 2 endpoints on the global router's parasitics (run 010: +0.4 ps); the
  extracted layout reads +23.2 ps.
- The revision's first routing pass met DRT-1231 on one net that the ECO
  had not touched, and the second pass (the whole database) took 2,922 s.
- The own checks' ``make`` calls rewrite the synthesis time files, so
  ``make signoff``'s closing table shows 0.58 s and 0.51 s for synthesis;
  the figures in section 1 were read before that. Left as it is in this
  release.
- The netlists, databases, GDS and SPEF files are delivered by make and
  listed in the manifest with their sums, not committed, because the
  project keeps no netlist or layout in its repository.
