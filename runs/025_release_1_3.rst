.. ============================================================================
.. 025_release_1_3.rst   Release 1.3 build from a clean clone
.. ============================================================================

=====================================================
Run 025: release 1.3, both revisions from a clean clone
=====================================================

1. Run
======

Run 025 is a clean clone of ``68e1c23`` in an empty build folder, built
by ``make signoff SIGNOFF_ARGS=--record`` on a machine new to the
project. Two minutes in, during synthesis, the clone was brought to
``000d6dc``, whose change (the port targets) is an input of the
port-chain and threshold-voltage stages only, so every stage ran with
``000d6dc``'s inputs. It holds the clock-tree stage that puts each SRAM clock chain's
last BUFx12f beside the macro's pin, the port-chain stage that passes the
routed database on where no input qualifies, and the port step's targets
at release 1.2's figures less 4.5 ps (``flow/scripts/port_groups.tcl``),
where run 024 had aimed at release 1.1's. The layout stages ran on six
threads and the routing stages on eleven.

``make signoff`` built the base to its finish stage and stopped in the
revision's ECO stage with ``FLW-0621 No inverter reads
u_sequencer/_0206_`` (section 4). After the mend (``19f6a85``) the clone
was brought forward with ``git pull --ff-only`` and ``make eco views``
ran the ECO stage, the revision's finish and both revisions' views. The
pull changed ``eco.tcl`` only, so no stage of the base ran again with
other inputs. ``make signoff``'s own sign-off runs, which would have failed
``rebuilt`` against run 024's views, were not run. ``make
handoff-views`` and then ``signoff run --release`` on both
configurations side by side gave the sign-off; sign-off refuses
``--record`` in a release run, and no other run was made, so
``runs/signoff.csv`` keeps run 024's figures, against which both
release runs passed ``record``. The own checks ran by their make
targets (``make check-...``, with ``CHECK_BUILD`` and the other
variables of ``ECO_CHECKS`` for the revision) and ``make handoff``
followed. The port-chain stage ran a second time under ``make eco``
(section 4).

2. Results
==========

.. list-table:: Run 025
   :header-rows: 1
   :widths: 40 30 30

   * - Stage or check
     - Base
     - Pulse-reject revision
   * - clock trees, six threads
     - 1,482 s; clk setup +6.7 ps at SS, hold +2.6 ps at FF (placement
       parasitics)
     -
   * - routing, eleven threads
     - 6,119 s, 22.6 GB; 0 markers; clk setup +8.7 ps at SS, hold +14.0
       ps at FF (stage's own report)
     -
   * - port-chain stage
     - 99 s; no input qualified (``hwdata[1]`` under its setup target
       at FF, with one hold buffer on its paths, left)
     -
   * - threshold-voltage stage
     - 550 s in its sessions; 0 swaps for setup and hold, 0 for clock
       slew (worst tree pin 58.1 ps at TT), 51 for the ports
     -
   * - finish, ECO
     - 177 s; 47,291 cells, 55.59%; clk setup +26.8 ps at SS, hold
       +12.7 ps at FF
     - ECO 4,457 s in one pass (25.2 GB), markers 692, 606, 602, 0, 0;
       finish 152 s
   * - ``signoff run --release``
     - 1,969 s, 9.1 GB; SIGNOFF PASS, 30 passed
     - 2,017 s, 10.3 GB; SIGNOFF PASS, 31 passed
   * - setup of ``clk`` at SS, TT, FF (ps)
     - +26.2, +156.8, +226.4
     - +27.2, +158.1, +226.5
   * - hold at SS, TT, FF (ps)
     - +32.6, +20.6, +12.7
     - +31.9, +20.6, +12.4
   * - logic power on the workload at TT
     - 16.651 mW (83.84 mW in all)
     - 16.661 mW (83.85 mW)
   * - IR drop, DRC, LVS
     - 0.36%; 0 violations (47,261 stock markers); passes
     - 0.36%; 0 violations (47,293 stock markers); passes
   * - ``frozen``
     -
     - 11 of 11; 0 cells added, removed, moved or resized; 424 nets
       rerouted
   * - own checks
     - all pass: clock slew (58.1 ps at TT), utilization (SLVT 0.08%),
       M7 tracks, clock tree and port-register skew, scan shift,
       four-state
     - all pass (clock slew 58.2 ps at TT)

The release runs' reports are the hand-off folder's
``signoff_report.json`` files. The views of both revisions differ from
run 024's in the timing models and mode SDCs only; the abstract and the
pin file are equal to release 1.2's byte for byte. The worst setup at
SS, +26.2 ps, is ``px_ready``'s input path into the queue's ready
count; the finish stage read the register paths of ``clk`` at +26.8 ps.

3. Clock slew at TT
===================

The own clock-slew check passes in both modes of the base:

.. code-block:: text

   PASS func SS pins 7677 worst 65.8 ps at clock_slew_copy_37/A limit 75.0 ps over 0
   PASS func TT pins 7677 worst 58.1 ps at clock_slew_copy_38/A limit 60.0 ps over 0
   PASS func FF pins 7677 worst 58.7 ps at clock_slew_copy_38/A limit 75.0 ps over 0

Run 024 read 70.0 ps at TT on ``power_bank[3]``'s SRAM clock pin. With
each chain's BUFx12f beside its pin, no SRAM clock pin is the worst of
the tree any more, and the threshold-voltage stage's clock step found no
pin over its 59 ps target and made no swap. The tree stage's report
equals the trial of run 024's record, section 3 (clk setup +6.7 ps at
SS, hold +2.6 ps at FF before routing), and so do the routing stage's
figures (+8.7 ps and +14.0 ps), since the placement is the same.

4. ECO stage stop
=================

The ECO stage takes the true value of each ``u_sequencer/line`` bit
from the inverter that the base has after the register's QN. In this
base the routing stage's hold repair had put ``u_sequencer/hold7562``
between ``line[1]``'s QN (net ``_0206_``) and that inverter, so no
inverter read the net and the stage stopped. It now follows up to three
buffers from the net to an inverter, and where an inverter reads the net
directly, as in every earlier base, it takes that one as before.

The re-run also showed that the port-chain stage's unchanged copy of the
routed database kept the routed database's date, older than the stage's
stamp, so that ``make eco`` ran the stage again (99 s, the same
database). ``17a0bf7`` dates the copy at its writing. It changes no
database.

5. Port margins
===============

``make port-margins`` on both finished revisions
(``runs/025_port_margins.txt``) against release 1.2's figures (run 021),
in ps; the revision is compared with 1.2's revision:

.. code-block:: text

   revision  group           margin     run 021   run 025   difference
   base      px_valid out    setup SS     290.8     233.8   -57.0
   base      px_valid out    setup FF     379.9     366.0   -13.9
   base      hwdata in       setup SS     932.2     893.1   -39.1
   base      hwdata in       setup FF    1076.8    1064.8   -12.0
   base      scan_out out    hold FF       79.4      68.9   -10.5
   revision  px_valid out    setup SS     290.5     232.0   -58.5
   revision  px_valid out    setup FF     379.7     365.5   -14.2
   revision  hwdata in       setup SS     931.6     896.8   -34.8
   revision  hwdata in       setup FF    1076.6    1064.8   -11.8
   revision  scan_out out    hold FF       79.6      69.0   -10.6
   revision  ahb_control in  hold SS       40.9      31.9    -9.0
   revision  ahb_control out setup SS    1159.2    1151.8    -7.4
   revision  iq_control in   hold SS       68.6      61.2    -7.4
   revision  iq_control in   hold FF       27.9      21.6    -6.3
   revision  iq_data in      hold SS       62.6      57.0    -5.6
   revision  iq_data in      hold FF       25.8      18.5    -7.3

This is the first run whose port step aimed at release 1.2's figures
less 4.5 ps. It made 49 swaps in its first round and 2 in its second,
and left six ports under their targets (``vt_swap.rpt``):

.. code-block:: text

   iq_ready: hold FF 68.0 ps (target 68.1)
   px_valid: setup SS 233.8 ps (target 286.3), setup FF 366.0 ps (target 375.4)
   hwdata[1]: setup SS 893.1 ps (target 927.7), setup FF 1064.8 ps (target 1072.3)
   scan_out[12]: hold FF 73.8 ps (target 75.1)
   scan_out[11]: hold FF 68.9 ps (target 75.1)
   scan_out[9]: hold FF 68.9 ps (target 75.1)

``u_estimator/u_queue/output_valid`` drives both ``px_valid`` (through
an INVx1 and the port buffer) and ``scan_out[12]``. The first round took
it from LVT to SLVT for ``px_valid`` and
then to RVT for ``scan_out[12]``'s hold at FF, whose target rose from
60.6 to 75.1 ps with the new reference; the second round swapped it to
SLVT and back to RVT the same way. A swap is kept where the asking
port's own shortfall falls and no pin passes the floors, and
``px_valid``'s 233.8 ps is far above the setup floor, so the step
traded it away. Summing the shortfall over every port whose worst paths
pass a swapped cell would stop that; the stage was not changed in this
release. ``hwdata[1]``'s path at SS runs from the port through
``input27`` and two buffer trees of 66 and 41 loads (``place3618``,
``place2799``) to ``u_registers/applied_power_floor[8]``, with 893.1 ps
of slack; its loss against 1.2 lies in those trees, which no stage aims
at.

6. DRC as it ran
================

Sign-off's own draw in each release run and ``signoff run
signoff/curlew_cfe.toml --only drc --seed N -j 3`` for N = 11 to 14 on
the base's GDS, one draw at a time beside the ECO stage (1,470 to 1,580
s, 2.5 GB each), all ended with ``drc_violations`` 0 and ``drc`` PASS,
and covered 183 of the 384 windows together
(``runs/025_drc_windows.txt``). The stock markers of a draw were 46,938
to 47,985. The seeds were not drawn on the revision's GDS, for want of
time.

7. Not done
===========

- No ``--record`` run: ``runs/signoff.csv`` keeps run 024's figures.
- ``make signoff``'s own (non-release) sign-off runs, since the release
  runs replace them.
- DRC seeds on the revision's GDS.
- ``make eco-paths``, ``make hold-buffers``, ``make gate-arrivals``,
  ``make iq-chain-probe``, ``make test-net-slew``, and ``make
  power-table`` on the revision.
- The port step's weighing of other ports' shortfalls (section 5) was
  not changed.
