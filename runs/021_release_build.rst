.. ============================================================================
.. 021_release_build.rst   Release build of 1.2
.. ============================================================================

======================================
Run 021: release build of release 1.2
======================================

1. Run
======

Run 021 is the release build of release 1.2. It was made in the folder
``/work/rel12``, a clean clone of commit ``f33b0d5`` with the build
folder linked to an empty folder, by one ``make signoff
SIGNOFF_ARGS=--record``, then ``signoff run signoff/curlew_cfe.toml
--release`` and ``signoff run signoff/curlew_cfe_eco.toml --release``
side by side, then ``make handoff``, the layout stages on six threads
and the routing stages on eight. Commit ``f33b0d5`` holds the views of
run 020, the release candidate, in its hand-off folder, so that the
``rebuilt`` check compares the views just built with them. Nothing in the
clone was changed during the run but the files that these steps write
(``runs/signoff.csv`` and ``handoff/``, as later committed), so every
result below rebuilds from ``f33b0d5``.

Beside ``make signoff``, on the same machine: the four ``--seed`` DRC
draws of each revision, each once its GDS was final (section 5); and,
on the finished layouts, ``make port-margins``, ``make eco-paths``,
``make power-table``, ``make iq-chain-probe`` (from commit ``11e9ddc``,
which adds it; the layout is this run's) and the pictures (section 9).
CI of other commits also shared the machine for about 12 minutes during
the clock-tree stage.

The following table gives each step's time and peak memory. The
machine was the one of runs 018 and 020.

.. list-table:: Steps
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Time (s)
     - Peak (GB)
   * - synthesis
     - 57
     - 0.4
   * - floorplan
     - 86
     - 1.6
   * - placement
     - 262
     - 2.6
   * - clock trees
     - 1,064
     - 1.6
   * - routing (eight threads)
     - 3,852
     - 22.5
   * - threshold-voltage stage: setup and hold swaps, clock slew session,
       two port rounds (the measures and the final timing not timed apart)
     - 80, 79, 128 and 85
     - 2.3
   * - finish
     - 103
     - 2.8
   * - revision: synthesis
     - 55
     - 0.4
   * - revision: ECO, one pass (eight threads)
     - 3,181
     - 24.1
   * - revision: finish
     - 135
     - 2.9
   * - views, both revisions
     - 309
     - 1.6
   * - sign-off of the base
     - 899
     - 9.1
   * - own checks of the base
     - 410
     - 2.6
   * - sign-off of the revision
     - 891
     - 10.6
   * - own checks of the revision
     - 470
     - 2.6
   * - ``make signoff SIGNOFF_ARGS=--record``, in all
     - 12,532 (3 h 29 min)
     - 24.1
   * - ``signoff run --release``, base, beside the revision's
     - 1,616
     - 8.7
   * - ``signoff run --release``, revision, beside the base's
     - 1,648
     - 11.0
   * - ``make handoff``
     - 12
     - 0.3

The own checks' times leave out the four-state run on the final netlist,
which ``make`` does not time (about 20 s each). The clock-tree stage
shared the machine with a CI run and a power table of run 020, and the
release runs with the revision's last DRC draws and the port and path
reports, so those times are longer than the stages need alone.

2. Same files as run 020
========================

Run 020 built the candidate in ``/work/dev20b``: run 018's synthesis
to routing (a clean clone of ``3e753c9``) and the later stages from the
threshold-voltage stage on with commits ``f7302e3`` and ``c387d39``. The
commits from ``3e753c9`` to ``f33b0d5`` change the threshold-voltage
stage, the ECO stage, records, notes and the hand-off folder, no input of
the stages before the threshold-voltage stage. The manifest that ``make
handoff`` wrote from run 021 (``handoff/manifest.rst``) gives the same
SHA-256 as run 020's, committed with ``f33b0d5``, for every built file:
both revisions' ``6_final.odb`` and ``6_final.v``, and the content
without date stamps of their ``6_final.gds`` and SPEF files. Only the
stamped files' own sums and the sign-off reports differ. The stages
before repeat too: ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb`` and ``5_3_vt.odb`` of the base have run 020's SHA-256,
the threshold-voltage stage listed the same 144 swaps, and the ECO
stage's report (``eco.rpt``) equals run 020's line for line: the same
28 spares, 78 changed nets, ``net4098``'s wires taken off first, and one
routing pass with markers 801, 637, 642, 19, 5, 5 and 0. The views of
both revisions equal the hand-off folder's (run 020's) byte for byte, so
``rebuilt`` compared equal files.

Since every final file is run 020's, every figure of the layout is run
020's as well; this record gives them again from run 021's own reports.

3. ``make signoff``
===================

``make signoff SIGNOFF_ARGS=--record`` built every stage of both
revisions, wrote the views of both (309 s) before its checks, and ran
sign-off and the own checks on each. It printed SIGNOFF PASS for both and
exited with status 0:

- SIGNOFF PASS curlew_cfe: 29 passed; not applicable: frozen, antenna,
  levels, faults, and record, which ``--record`` renews. ``rebuilt`` 8 of
  8 against the committed views of run 020, ``goals`` 6 of 6, with
  ``logic_power_mw`` and ``hold_slack_ns``.
- SIGNOFF PASS curlew_cfe_eco: 30 passed; not applicable: antenna,
  levels, faults, record. ``rebuilt`` 8 of 8, ``goals`` 8 of 8,
  ``frozen`` 11 of 11.

The figures that ``--record`` wrote equal those of ``runs/signoff.csv``
as committed from run 020, so the file did not change. Every own check of
both revisions passed:

- SLVT share 0.24% of 47,901 cells (114 SLVT) in both.
- No shape within 0.048 um of a reserved M7 track (base: 148 wires and
  296 vias on M7 over 48,955 routed nets; revision: 152 wires and 305
  vias over 48,956).
- Clock slew at every one of 7,703 tree pins: 64.4, 59.8 and 59.5 ps at
  SS, TT and FF in both modes, the TT worst at
  ``clkbuf_leaf_20_u_accumulator/data_clk/A`` (limits 75, 60 and 75 ps);
  the revision's the same but 59.4 ps at FF.
- Clock tree and port registers of clk in ``func``: 5,468 registers,
  mean insertion 368.6 ps at SS, 274.7 at TT and 221.5 at FF, skew 66.3,
  57.7 and 54.0 ps; the worst port-register offset +25.6 ps at SS
  (``u_reset_sync/first_stage``), +17.3 at TT and -15.6 at FF over 121
  port registers; hclk 281 registers, mean 145.1 ps at SS, worst offset
  -8.5 ps over 203 port registers (limit 30 ps). The revision's clk
  offset is +26.0 ps at SS over 122 port registers.
- ``scan_en`` in shift, within its 30% budget: hold +103.5 ps at SS and
  +49.3 ps at FF in the base, +102.7 and +49.2 ps in the revision.
- Scan shift simulation: 16 chains of 281 to 365 flip-flops (5,733 in
  all, 16 unloaded spares outside) in the base, and of 281 to 366
  (5,735, 14 unloaded spares outside) in the revision.
- Four-state run: no unknown control output on the RTL and on the final
  netlist of each revision (the revision's patched RTL).

4. Release runs
===============

Once ``make signoff`` had ended, ``signoff run signoff/curlew_cfe.toml
--release`` and ``signoff run signoff/curlew_cfe_eco.toml --release`` ran
side by side on the same build:

- SIGNOFF PASS curlew_cfe, with the release bars: 30 passed; not
  applicable: frozen (the base's configuration freezes nothing), antenna
  (the kit has no antenna rules), levels (no hardened block) and faults
  (none listed). ``rebuilt`` 8 of 8 against the committed hand-off views,
  ``record`` 22 of 22 against ``runs/signoff.csv``, ``goals`` 6 of 6.
- SIGNOFF PASS curlew_cfe_eco, with the release bars: 31 passed; not
  applicable: antenna, levels and faults. ``rebuilt`` 8 of 8, ``record``
  24 of 24, ``goals`` 8 of 8 (``metal_only`` 0, at most 0), ``frozen``
  11 of 11: 0 changes in ``base_layers``, ``placement``, ``ports``,
  ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers V7,
  M8, V8 and M9; 0 cells added, removed, moved or resized; 476 nets
  rerouted.

.. list-table:: Release runs, run 021
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Revision
   * - clk setup at SS, TT, FF (ps)
     - +25.1, +159.1, +228.7
     - +25.2, +160.1, +228.9
   * - hold at SS, TT, FF (ps), both modes
     - +27.5, +20.7, +12.0
     - +26.9, +20.8, +12.2
   * - shift setup at SS (ps)
     - +803.8
     - +803.8
   * - hclk setup at SS (ps), finish stage's report
     - +860.3
     - +859.9
   * - workload power at TT (mW)
     - 84.10: macros 67.20, logic 16.90 (combinational 9.25, sequential
       3.86, clock 3.79)
     - 84.11: macros 67.20, logic 16.90
   * - IR drop
     - 0.54%
     - 0.54%
   * - cells synthesized, placed; utilization routed
     - 43,465, 47,901; 55.74%
     - 43,352 (the patched RTL), 47,901; 55.74%
   * - DRC of sign-off's own draw: violations, stock markers
     - 0, 47,546
     - 0, 47,569

5. DRC as it ran
================

Sign-off's ``drc`` runs the kit's deck on 77 of the die's 384 windows of
about 10 um, and ``--seed`` draws others. Besides each revision's
release run, ``signoff run signoff/curlew_cfe.toml --only drc --seed N``
and the same with ``signoff/curlew_cfe_eco.toml`` ran on run 021's GDS
for N = 11 to 14, each with its own ``--out`` and four threads, one draw
at a time for each revision, as soon as that revision's finish stage had
written its GDS (663 to 732 s each, 2.6 GB). All eight ended with exit
status 0 and ``drc_violations`` 0, and the release runs' own draws
passed too: no marker outside the rules that stock blocks also break,
which sign-off counts as ``drc_stock_markers`` and does not judge.
``scripts/drc_windows.py`` gives each draw's windows and markers by rule
(``runs/021_drc_windows.txt``); they equal run 020's draw for draw
(``runs/020_drc_windows.txt``), as the GDS content is the same.

.. list-table:: DRC draws on run 021's GDS
   :header-rows: 1
   :widths: 24 14 20 20

   * - Draw
     - Windows
     - Stock markers, base
     - Stock markers, revision
   * - release run
     - 77
     - 47,546
     - 47,569
   * - ``--seed 11``
     - 77
     - 46,654
     - 46,682
   * - ``--seed 12``
     - 77
     - 48,102
     - 48,130
   * - ``--seed 13``
     - 77
     - 47,749
     - 47,736
   * - ``--seed 14``
     - 77
     - 47,492
     - 47,529
   * - five draws together
     - 188 of 384
     -
     -

The other 196 windows were not checked.

6. Changed paths, port margins and power
========================================

``make port-margins`` gave run 020's reports line for line for both
revisions (``runs/021_port_margins.txt``, the functional rows at SS and
FF; the integration notes, section 6.3, take their table from it). Five
margins at the ``iq_*`` inputs fall by more than the 5 ps that the
specification lets release 1.2 take from release 1.1's (integration
notes of commit ``c387d39``, section 6.3):

.. list-table:: Port margins more than 5 ps under release 1.1's, run 021 (ps)
   :header-rows: 1
   :widths: 22 40 19 19

   * - Revision
     - Margin
     - Run 021
     - Release 1.1
   * - base
     - ``iq_data`` setup at FF
     - 391.1
     - 396.7
   * - base
     - ``iq_valid``, ``iq_first``, ``iq_last`` setup at FF
     - 392.7
     - 397.9
   * - revision
     - ``iq_data`` hold at SS
     - 62.6
     - 68.1
   * - revision
     - ``iq_data`` setup at FF
     - 391.6
     - 397.0
   * - revision
     - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` hold at SS
     - 68.6
     - 73.7

Every other margin of both revisions is within 5 ps of 1.1's or above
it. The smallest hold margins are ``hwdata``'s and ``htrans``'s at FF
(13.0 to 13.9 ps), the smallest setup margin ``px_ready``'s at SS (30.0
ps in the base, 30.3 in the revision).

``make eco-paths`` gave run 020's report line for line
(``runs/021_eco_paths.txt``): for each of the 78 changed nets, and the
tie nets of the spares that the change took off their ties, the worst
setup and hold slack of the paths through it and its largest slew, in
the base and in the revision, in both modes at SS, TT and FF. Over the
changed nets the revision keeps +259.9 ps of setup and +48.7 ps of hold
at SS, +346.4 and +31.9 ps at TT, +384.4 and +19.6 ps at FF (the base,
on the same nets: +351.4 and +49.7, +492.8 and +31.7, +565.8 and +20.4
ps). The ``iq_reject`` chain keeps +272.9 ps of setup and +84.0 ps of
hold at SS. The largest slew of a changed net is 182.5 ps at SS (81.2
ps in the base), on ``u_sequencer/_0038_``, the QN of the depth
counter's bit 4, which now also drives a NAND2 of the depth-zero test
43.9 um away; Liberty's limit is 320 ps. Run 020's record gave
``beat_valid``'s 136.3 ps as the largest, which was wrong; it is mended
there. ``make eco-layers`` also gave run 020's report
(``runs/020_eco_layers.txt``): the revision's masks are M1 to M7 and V1
to V6.

``make power-table`` on the base (``runs/021_power_table.txt``, written
by ``scripts/power_table.tcl``) gave run 020's table line for line but
the layout's path: logic 16.897 mW on the workload at TT, of which 3.791
mW the clock network, against release 1.1's 19.192 mW (run 014). The
release notes, sections 2.1 and 2.2, give it by lever and by group.
Sign-off's ``power`` read 84.10 mW in all for the base and 84.11 mW for
the revision (macros 67.20 mW), and the IR drop 0.54% on either rail.

7. Probe of the ``iq_*`` hold chains
====================================

The five port margins that fall more than 5 ps from release 1.1's all sit
at ``iq_*`` inputs (section 6), whose paths pass chains of seven or eight
BUFx2 from the routing stage's hold repair, mixed LVT, SLVT and RVT after
the threshold-voltage stage's port rounds. That stage only swaps
flavours, and on these chains a swap moves hold at SS about three times
as far as setup at FF, in either direction, so it cannot lift setup at FF
while it keeps hold at SS. Taking a buffer out works the other way: it
gives back its whole delay at FF and its delay at SS, and RVT swaps on
the rest of the chain then return hold at SS at about three times what
they take at FF.

``make iq-chain-probe`` (``scripts/iq_chain_probe.tcl``, commit
``11e9ddc``) tries that on run 021's base in its own session: for each
named port it removes the chain's buffer nearest the capture register,
joins its loads to its input net, and swaps the chain's other buffers to
RVT from the register back until hold at SS is back
(``runs/021_iq_chain_probe.txt``):

.. list-table:: One buffer less and RVT swaps, run 021's base (ps)
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Port
     - Swaps to RVT
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``iq_data[26]``
     - 2
     - 64.1 to 65.0
     - 390.2 to 396.1
     - 31.5 to 26.8
   * - ``iq_data[19]``
     - 3
     - 62.6 to 66.5
     - 391.4 to 395.6
     - 30.4 to 27.2
   * - ``iq_valid``
     - 4
     - 68.2 to 75.4
     - 391.9 to 392.8
     - 31.9 to 30.9

Both corners were loaded in the one session, which read these ports up
to 1 ps away from sessions of one corner (run 020), and the joined net
keeps the parasitics of the buffer's input net without the wire that ran
on to the loads, so the figures are estimates. They gain 0.9 to 5.9 ps of
setup at FF with hold at SS kept; on ``iq_valid`` the last swap overshot
hold at SS by 7.2 ps, so a finer choice would gain more there. Hold at FF
falls by 1.0 to 4.7 ps and stays above its group's worst (26.2 and 28.1
ps). A probe with an output port (``IQ_PROBE_PORTS=px_valid``) stops
with FLW-0760, no path from the port, and exit status 2.

This is the third attempt at the port margins, after two forms of the
port step (runs 018 and 020), and it is not yet made: removing a buffer
changes cells and wires on the routed base, which needs a scripted ECO
stage with a detailed route ahead of the threshold-voltage stage, a new
base and a new release.

8. Hand-off
===========

``make handoff`` (12 s) copied the views of both revisions into
``handoff/``, where they replaced equal files, added the release runs'
reports as ``signoff_report.json`` and wrote ``handoff/manifest.rst``.
Against the candidate's manifest, only the two reports and the stamped
sums of the GDS and SPEF files changed (section 2). Each release report
names the database and GDS that the manifest lists. The pin file of each
revision equals release 1.1's (commit ``c387d39``) byte for byte, and
the abstract differs from 1.1's only by the RVTN and RVTP obstructions
over the block.

9. Pictures
===========

The command of ``make picture`` run by hand on each revision, with two
threads, wrote the base's picture equal byte for byte to
``020_routed_base.png``, which is not committed again, and the
revision's to ``021_routed_eco.png``. The close picture of the changed
region is run 020's ``020_eco_region.png`` (x 0 to 60 um, y 100 to 135
um, with the change's new nets highlighted and the other nets hidden),
whose layout run 021 repeats.

.. image:: 020_routed_base.png
   :alt: Routed layout of the base of release 1.2, runs 020 and 021

.. image:: 021_routed_eco.png
   :alt: Routed layout of the metal-only pulse-reject revision of release 1.2, run 021

.. image:: 020_eco_region.png
   :alt: The changed region of the revision, new nets highlighted, runs 020 and 021

10. Open, and noticed and left alone
====================================

- Port margins: five margins at the ``iq_*`` inputs fall by 5.1 to 5.6 ps
  from release 1.1's against the specification's 5 ps (section 6). Two
  forms of the threshold-voltage stage's port step missed them (runs 018
  and 020); the third attempt, one hold buffer less on each chain with
  RVT swaps, is probed in section 7 and not yet made, since it needs new
  wires on the base.
- DRC covers 188 of the die's 384 windows in the five draws of each
  revision (section 5).
- Passed with little to spare: the clock slew at TT, 59.8 ps on
  ``clkbuf_leaf_20_u_accumulator/data_clk/A`` against the own check's 60
  ps, and setup at SS, +25.1 ps inside the lane's multiplier against the
  +20 ps that release 1.2 keeps.
- Noticed and left alone: the revision's detailed routing moves the
  wiring of 401 unchanged nets on V1 to M7; ``vt_ports.tcl`` repeats the
  lines that read the swap list and make its swaps, as
  ``vt_clock_slew.tcl`` does; the threshold-voltage stage's measure
  sessions rewrite their logs each round, and ``make`` times only the
  stage's first session and the port rounds, not the measures.
