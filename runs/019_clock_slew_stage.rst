.. ============================================================================
.. 019_clock_slew_stage.rst   Clock slew at TT mended on run 018's layout
.. ============================================================================

=========================================================
Run 019: clock slew at TT mended on run 018's routed base
=========================================================

1. Run
======

Run 018 failed one own check: two clock-tree pins read 60.8 and 60.7 ps
of slew at TT against the specification's 60 ps. Run 019 ran commit
``850c29c``'s threshold-voltage stage, which adds a session that mends
that slew (``flow/scripts/vt_clock_slew.tcl``), on run 018's routed
database, in ``/work/b18``: a clone of the project whose build folder
held a copy of run 018's, so that ``make`` ran the stages whose inputs
changed, the threshold-voltage stage and everything after it, and kept
run 018's synthesis to routing, whose inputs ``850c29c`` does not change.
The later stages ran as in a clean build of ``850c29c``, on six threads
and the ECO on eight. The probes
named below were scripts of this run, not committed.

.. list-table:: Steps
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Time (s)
     - Peak (GB)
   * - threshold-voltage stage, first session
     - 225
     - 1.7
   * - threshold-voltage stage, clock slew session
     - 94
     - 2.3
   * - finish
     - 147
     - 2.8
   * - own clock slew, clock tree and port-margin reports of the base
     - about 600
     -

2. Clock slew
=============

A probe on run 018's final layout found both pins at the end of a long
two-pin net from a BUFx12f: ``clknet_1_0_0_u_accumulator/data_clk`` to
the leaf buffer ``clkbuf_leaf_20_u_accumulator/data_clk``, and lag bank
3's SRAM clock net from its last repeater ``sram_clock_buffer4215`` to
the macro. Their drivers' inputs read 43.0 and 13.4 ps at TT, so the
slew is the wire's. Taking each driver from LVT to SLVT brought the pins
to 59.8 and 59.6 ps at TT, with the worst setup and hold within 0.1 ps;
a larger driver would have moved cells.

The new session reads the routed layout with the first session's swaps
at SS, TT and FF on that session's parasitics, and swaps the LVT driver
of each tree pin over 59 ps at TT to SLVT, keeping a swap only where the
pin's slew falls, no tree pin passes a limit, and the worst setup at SS
and hold at SS and FF stay at the stage's targets. On run 018's layout
(``reports/vt_swap.rpt``) it found three input pins over 59 ps among
6,732 and kept three swaps:

.. list-table:: Clock driver swaps, run 019
   :header-rows: 1
   :widths: 40 20 40

   * - Driver
     - Swap
     - Pin at TT, before and after (ps)
   * - ``clkbuf_1_0_0_u_accumulator/data_clk``
     - BUFx12f to SLVT
     - ``clkbuf_leaf_20_u_accumulator/data_clk/A``: 60.8, 59.8
   * - ``u_accumulator/lag_bank[3].u_ram/sram_clock_buffer4215``
     - BUFx12f to SLVT
     - lag bank 3's SRAM clock pin: 60.7, 59.6
   * - ``clkbuf_0_u_accumulator/data_clk``
     - BUFx16f to SLVT
     - ``clock_slew_copy_48/A``: 59.5, 58.6

In that session, setup at SS stayed +25.1 ps, hold at FF +12.0 ps, and
hold at SS went from +24.7 to +27.5 ps. The first session's 134 swaps
were run 018's, the same cells to the same flavours.

3. Own checks and port groups of the base
=========================================

- Clock slew at every tree pin (7,703 pins): 64.4 ps at SS, 59.8 ps at
  TT and 59.5 ps at FF in both modes, worst at TT at
  ``clkbuf_leaf_20_u_accumulator/data_clk/A``: passes.
- Port-register offsets of clk in ``func``: +25.6 ps at SS, +17.3 at TT,
  -15.6 at FF over 121 port registers (limit 30 ps): passes. The
  accumulator's data subtree, the latest, now arrives earlier, so clk's
  skew at SS went from 78.6 to 66.3 ps (TT 65.0 to 57.7, FF 57.9 to
  54.0), the latest register from 426.3 to 413.9 ps at SS; the mean
  moved from 368.8 to 368.6 ps. ``scan_en`` in shift: hold +49.3 ps at
  FF, as in run 018.

The mean's move changed the register that the port budgets count from,
and ``make port-margins`` moved by about 1 ps on several groups. Against
release 1.1 (integration notes, section 6.3), these fell by more than 5
ps, in ps:

.. list-table:: Port groups of the base that fell by more than 5 ps, run 019, func
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``iq_data`` in
     - 287.5 (+2.5)
     - 64.3 (-3.0)
     - 391.1 (-5.6)
     - 26.2 (+5.3)
   * - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` in
     - 283.2 (-3.0)
     - 71.5 (-1.3)
     - 391.9 (-6.0)
     - 28.2 (+2.7)
   * - ``iq_ready`` out
     - 329.3 (+2.0)
     - 154.0 (-3.7)
     - 430.5 (+8.3)
     - 70.6 (-5.2)
   * - ``px_data`` out
     - 311.4 (-5.5)
     - 83.7 (-3.4)
     - 395.2 (-0.6)
     - 35.3 (-2.2)

The stage's port step runs before the clock session and so does not see
the tree that the clock swaps leave; ``px_data`` is the cost of that
order.

4. Sign-off of the base
=======================

``signoff run signoff/curlew_cfe.toml --record`` on the base (1,635 s,
8.8 GB, beside the revision's ECO stage) ended with SIGNOFF FAIL on
``rebuilt`` alone, as in run 018: 28 passed, ``goals`` 6 of 6. Against run
018's base:

.. list-table:: Sign-off figures of the base, runs 018 and 019
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 018
     - Run 019
   * - clk setup at SS, TT, FF (ps), func
     - +25.1, +159.2, +228.6
     - +25.1, +159.1, +228.7
   * - hold at SS, TT, FF (ps), both modes
     - +24.7, +18.0, +12.0
     - +27.5, +21.6, +12.0
   * - workload power at TT (mW)
     - 84.095, logic 16.891, clock 3.785
     - 84.101, logic 16.897, clock 3.791
   * - static IR drop, DRC stock markers on the 77 windows drawn
     - 0.54%, 47,546
     - 0.54%, 47,546

The three SLVT clock drivers cost 0.006 mW on the workload.

5. Power by lever
=================

``make power-table`` on run 019's base (``runs/019_power_table.txt``,
with sign-off's instance figures) puts the logic at 16.897 mW on the
workload at TT, against release 1.1's 19.192 mW (run 014,
``runs/014_power_table.txt``). Each lever below was judged at the tree
stage on release 1.1's placement (run 015) and is measured here on the
routed and extracted layout as the change of its groups:

.. list-table:: Logic power by lever, workload at TT (mW)
   :header-rows: 1
   :widths: 40 18 18 24

   * - Lever
     - Tree stage (run 015)
     - Routed (run 014 to run 019)
     - Groups
   * - leaves of up to 20 registers within 50 um, the dummy loads' pins
       off the leaf nets
     - -1.02 with the BUFx2 chains (trial 4 against trial 2)
     - -1.064
     - builder buffers -1.337, slew repair copies +0.273
   * - SRAM clock chains rebuilt whole (BUFx8 tap, BUFx6f repeaters, a
       BUFx12f at the pin)
     - -1.35 with the dummy loads (trial 2 against 1.1's tree stage)
     - -0.744
     - SRAM clock chains
   * - no dummy loads
     -
     - -0.432
     - dummy loads
   * - BUFx2 inside the builder's delay chains
     -
     - -0.189
     - builder delay buffers
   * - gate balancing
     -
     - +0.064
     - gate balancing delays
   * - hold margin at routing and the threshold-voltage stage
     -
     - +0.110
     - hold buffers (2,420 to 3,885)
   * - the larger spare plan
     -
     - +0.005
     - spares and their ties (246 to 398 cells)
   * - registers, logic, repair and port buffers, clock gates
     -
     - -0.043
     -
   * - total
     - 19.23 to 16.86
     - -2.295 (19.192 to 16.897)
     -

The clock network went from 6.149 to 3.791 mW. Leakage is 0.059 mW, of
which RVT cells draw under 0.0001 mW and SLVT 0.0012 mW. The workload
keeps the lane's, the line buffer's and the accumulator's gates open
99.55% of the time (``runs/019_power_table.txt``), as in release 1.1.

6. The revision on this base
============================

The ECO stage ran on this base as in run 018 (4,545 s on eight threads,
25.4 GB, beside the base's sign-off and power table): the same 26 spares,
0 cells added, removed, moved or resized, 74 nets changed, ``net4098``'s
wires taken off first, one routing pass with markers 818, 636, 641, 15,
5, 5 and 0. Its own timing read setup +25.1 ps at SS and hold +27.5 ps at
SS and +12.0 ps at FF before the change, and +25.2, +26.9 and +12.2 ps
after it (extracted). The own clock slew check passes on it: 64.4 ps at
SS, 59.8 ps at TT and 59.4 ps at FF, in both modes.

``make port-margins`` on the revision, against release 1.1's revision, in
ps, where a group fell by more than 5 ps:

.. list-table:: Port groups of the revision that fell by more than 5 ps, run 019, func
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``iq_data`` in
     - 287.9 (+0.8)
     - 63.5 (-4.6)
     - 391.6 (-5.4)
     - 25.8 (+6.0)
   * - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` in
     - 281.6 (+19.7)
     - 40.5 (-33.2)
     - 392.0 (+10.1)
     - 15.6 (-8.9)
   * - ``iq_ready`` out
     - 328.7 (+3.4)
     - 154.5 (-2.1)
     - 430.2 (+8.0)
     - 70.9 (-5.9)
   * - ``scan_out`` out
     - 281.0 (-2.0)
     - 159.5 (+27.3)
     - 441.5 (-5.2)
     - 79.6 (+14.5)

The revision's sign-off, its other own checks and its views were not run
on this base in this session.

7. Open
=======

- Port groups: in run 019 four groups of the base (``iq_data`` and
  ``iq_valid``, ``iq_first``, ``iq_last`` setup at FF, ``iq_ready`` hold
  at FF, ``px_data`` setup at SS) and four of the revision (with
  ``iq_reject``'s hold and ``scan_out``'s setup at FF) fall by more than
  5 ps from release 1.1. The clock session should run before the timing
  sessions, so that the port step sees the final tree; the port step
  should judge with the offset that its two-corner session reads against
  the port report, and may need the capture register and moves of two
  cells; the revision's ``iq_reject`` needs about two more BUFx2 of the
  sequencer's group, or wire.
- The stages from the threshold-voltage stage on, with a clean build of
  the commit that mends these, and its views committed, before a release
  build.
