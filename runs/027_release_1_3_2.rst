.. ============================================================================
.. 027_release_1_3_2.rst   Release 1.3.2, hrdata[8] aimed at the revision's gate
.. ============================================================================

==================================================================
Run 027: release 1.3.2, ``hrdata[8]`` aimed at the revision's gate
==================================================================

1. Run
======

Run 026, release 1.3.1, kept 59 of the revision's 60 port-group margins
within 5 ps of release 1.2's revision; ``hrdata``'s setup at SS fell
5.2 ps under it (Curlew-CFE specification, section 12). Run 027 is a
clean clone of commit ``b99d4d9`` in an empty build folder on a machine
new to the project, built from synthesis. While the routing stage ran,
the clone was brought to ``3d94854`` (``git pull --ff-only``), which
changes the port-chain stage and the port targets
(``flow/scripts/port_chains.tcl``, ``flow/scripts/port_groups.tcl``),
the documents and a Makefile comment: no input of any stage before the
port-chain stage, so every stage from the port-chain stage on ran at
``3d94854``. The commits after it change no stage's input. The stages
from synthesis to routing have run 026's inputs and gave its routing
report's figures (clk +8.7 ps at SS, hold +14.0 ps at FF, 0 markers).
The layout stages ran on six threads and the routing stages on eleven.

``make finish`` built the base and ``make eco`` the revision. While the
ECO stage ran, the base's views were written by ``make write-views
ECO_BUILD=`` and copied into the clone's hand-off folder, and ``signoff
run signoff/curlew_cfe.toml --record`` (four jobs), the base's own checks
by their make targets and ``signoff run --release`` on the base (four
jobs) ran. Once the ECO stage ended, ``make write-views
BUILD=build/curlew_cfe_eco ECO_BUILD=`` wrote the revision's views alone,
which were copied into the hand-off folder, and ``signoff run --record``
(eight jobs) and ``--release`` (twelve jobs, after the base's release
run) on the revision, its own checks (``make check-...`` with the
variables of ``ECO_CHECKS``), ``make port-margins`` on each revision,
``make eco-layers`` and ``make handoff`` followed. These are ``make signoff SIGNOFF_ARGS=--record``'s
steps, run side by side by hand to keep the machine busy.
``runs/signoff.csv`` holds the figures of the two record runs.

2. Cause and fix
================

In run 026 the revision's ``ID`` bit put the spare OR2x2
``spare_registers_19`` in series on ``hrdata[8]`` after the read
multiplexer and took 32.3 ps of its setup at SS (977.5 ps in the base,
945.2 in the revision). The port targets held each base port to the
larger of release 1.2's base and revision figures less 4.5 ps, which for
``hrdata`` is the base's 976.6, so the base's ``hrdata[8]`` met its
target by 5.4 ps and no stage aimed it at what the revision's gate
takes.

``flow/scripts/port_groups.tcl`` now lists the ports on whose paths the
revision puts gates of its own, with the setup that the gates take:
``hrdata[8]``, 32.3 ps at SS (run 026's port report) and 16.5 ps at FF
(run 026's two timing models differ on the ``hclk``-to-``hrdata[8]`` arc
by 30.7 ps at SS and 15.7 at FF, scaled as at SS). Such a port's setup
targets are the revision's figure less 4.5 ps plus that share where it
is the larger: for ``hrdata[8]`` 978.2 ps at SS and 1,134.8 at FF, from
972.1 and 1,131.9.

The port-chain stage sized up only the cells of an input's worst setup
path. It now sizes those of an output's too; the path's cells end with
its launch register, so no clock-tree buffer is taken. A step is kept
only where the port's hold stays over its targets, no output pin of the
cell falls under +14 ps of hold, and no other port whose timing the cell
can change (the input ports behind its inputs, the output ports after
its outputs, and those after the drivers of its inputs, which take its
larger input load) falls more than 0.05 ps further under its targets.

In run 027 the stage timed ``hrdata[16]`` 7.5 ps under its target at SS
before any change and took ``u_registers/_1258_``, the read-select
inverter with 17 loads, from INVx1 to INVx2, which also carries
``hrdata[8]``. After the threshold-voltage stage no port was under its
targets one corner a session. On the finished base ``hrdata[8]`` reads
979.5 ps at SS (run 026: 977.5): the larger inverter's input load slows
``read_select[5]/QN`` from 99.5 to 125.0 ps, which takes most of what it
gains (68.8 ps through the inverter, 90.9 in run 026).

3. Results
==========

.. list-table:: Run 027
   :header-rows: 1
   :widths: 40 30 30

   * - Stage or check
     - Base
     - Pulse-reject revision
   * - synthesis to routing, as run 026
     - synthesis 83 s, floorplan 86 s, placement 371 s, clock trees
       1,352 s, routing 6,351 s (23.2 GB, 0 markers); clk setup +8.7 ps
       at SS, hold +14.0 ps at FF (stage's own report)
     -
   * - port-chain stage
     - 5,058 s, 23.0 GB; 13 port paths changed (14 hold buffers on four
       ``scan_out`` ports; 11 cells sized up on nine ports in 15 steps,
       among them the outputs ``px_valid``, ``hrdata[16]`` and
       ``hreadyout``);
       detailed routing markers 773, 631, 624, 2, 2, 0
     -
   * - threshold-voltage stage
     - 436 s in its four sessions; 0 swaps for setup, hold and clock
       slew, 6 for the ports, 0 ports under their targets after the
       first round
     -
   * - finish, ECO
     - 165 s; 47,305 cells, 55.59%; clk setup +28.3 ps at SS, hold
       +12.4 ps at FF
     - synthesis 97 s; ECO 4,694 s in one pass (25.7 GB): 960 clock nets
       held, 12,142 obstructions over 18,929.6 um of track beside 1,403
       clock wires, markers 169, 53, 38, 0; finish 191 s
   * - ``signoff run --record``
     - 3,389 s (four jobs, beside the ECO); SIGNOFF PASS, 29 passed
     - 1,837 s (eight jobs); SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - 3,142 s (four jobs, beside the ECO and the revision's record
       run); SIGNOFF PASS, 30 passed
     - 1,267 s (twelve jobs, after its record run and the base's
       release run); SIGNOFF PASS, 31 passed
   * - setup of ``clk`` at SS, TT, FF (ps)
     - +28.1, +158.0, +226.6
     - +28.9, +158.0, +226.6
   * - hold at SS, TT, FF (ps)
     - +32.5, +22.0, +12.4
     - +32.5, +22.0, +12.4
   * - logic power on the workload at TT
     - 16.652 mW (83.84 mW in all)
     - 16.660 mW (83.85 mW)
   * - IR drop, DRC, LVS
     - 0.36%; 0 violations on sign-off's 77 windows (47,285 stock
       markers); passes
     - 0.36%; 0 violations (47,291 stock markers); passes
   * - ``frozen``
     -
     - 11 of 11; 0 cells added, removed, moved or resized; 298 nets
       rerouted; masks M1 to M7 and V1 to V6 (``runs/027_eco_layers.txt``)
   * - own checks
     - all pass: clock slew (58.2 ps at TT), utilization (SLVT 0.02%,
       9 cells), M7 tracks, port margins (60 of 60), clock tree and
       port-register skew (clk -20.8 ps at SS), scan shift, four-state
     - all pass: port margins (60 of 60), clock slew (58.2 ps at TT),
       clock tree and skew equal to the base's (clk -20.7 ps at SS over
       124 port registers), utilization, M7 tracks, scan shift (5,735
       flip-flops), four-state

The stages from synthesis to routing had run 026's inputs and gave its
figures, and the revision's routing made the same markers in each pass
as run 026's, so the stages repeat at a fixed thread count.

4. Port margins
===============

``make check-port-margins`` on both finished revisions
(``runs/027_port_margin_check.txt``), each against release 1.2's
figures for the same revision, and ``make port-margins``
(``runs/027_port_margins.txt``). Both pass with all 60 margins within
5 ps. The base takes 4.5 ps at the most, from ``iq_data``'s hold at FF
(21.7 ps against 26.2), as in run 026; the revision takes 4.4 ps at the most, from ``iq_ready``'s hold at FF
(68.2 ps against 72.6) and ``px_valid``'s setup at SS (286.1 against
290.5).
``hrdata``'s setup at SS in the revision is 947.8 ps against 950.4,
2.6 ps under (run 026: 945.2, 5.2 under).

The slowest path to ``hrdata[8]`` at SS in each revision, timed one
corner a session on the finished layout (required time 1,482.6 ps in
both):

.. code-block:: text

   base      read_select[5]/QN  289.4  _1258_ INVx2 (17 loads, 91.4 ps slew)  358.2
             _1290_ AO21x1  413.5  _1291_ AO221x1  454.3  output116  501.3  port  503.2   slack 979.5
   revision  read_select[5]/QN  289.5  _1258_ INVx2  358.3  _1290_ AO21x1  413.9
             _1291_ AO221x1  455.4  spare_registers_19 OR2x2  486.5  output116  533.0  port  534.8   slack 947.8

The revision's gate and its wires take 31.7 ps (run 026: 32.3). The
base's path gains 2.0 ps over run 026's: the INVx2 takes 68.8 ps where
the INVx1 took 90.9, and ``read_select[5]``'s QN, which drives it and
eight other loads (12.2 fF), takes 125.0 ps where it took 99.5.

5. What was not done
====================

- No DRC seed was drawn: each revision's DRC covers the 77 windows of
  sign-off's draw.
- ``make power-table``, ``make eco-paths``, ``make hold-buffers``,
  ``make gate-arrivals``, ``make iq-chain-probe`` and ``make
  test-net-slew`` were not run.
- The revision's views were written by ``make write-views`` with the
  revision's build folder alone while the base's release run read the
  base's views, so that no file that run compares was written again
  under it; ``make views`` was not run as one step.
- ``make picture BUILD=build/curlew_cfe_eco``, meant for the layout
  picture, made its target's prerequisites in the revision's build
  folder: from 14:43 to 15:13, beside the revision's record run and own
  checks, it wrote the revision's sources and synthesis again and ran
  the base's floorplan, placement and tree stages there, and was then
  stopped. The revision's finished database, GDS, netlist, SPEF and
  views were not written by it (their dates are those of the ECO and
  view steps, 14:30 and 14:36), and its synthesized netlist has the
  SHA-256 (``fe23f92e...``) that the record run's report gives for it;
  the picture was then drawn by ``scripts/layout_picture.tcl`` alone.
  The extra files that it left in the revision's build folder are read
  by no later step.
- ``read_select[5]`` (SDFHx1, QN only) now drives 12.2 fF with 157.8 ps
  of slew at SS; the port-chain stage does not size registers, and the
  register was left as it is.
- The own clock-slew check loads SS, TT and FF in one session. The
  design has no generated clock, whose latency such a session mixes,
  and the check was not changed.

