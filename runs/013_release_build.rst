.. ============================================================================
.. 013_release_build.rst   Release build of 1.1
.. ============================================================================

======================================
Run 013: release build of release 1.1
======================================

1. Run
======

Run 013 is the release build of release 1.1. It was made in the folder
``/work/r13``, a clean clone of commit ``6d132fa`` with the build folder
linked to an empty folder, by one ``make signoff SIGNOFF_ARGS=--record``,
then ``signoff run signoff/curlew_cfe.toml --release`` and ``signoff run
signoff/curlew_cfe_eco.toml --release`` side by side, then ``make
handoff``, the layout stages on six threads and the routing stages on
eight. Nothing in the clone was changed during the run but the files that
these steps write (``runs/signoff.csv`` and ``handoff/``, as later
committed), so every result below rebuilds from ``6d132fa``. ``make
eco-paths`` and ``make port-margins`` (both revisions) ran beside the
sign-off steps of ``make signoff``, on the finished layouts, and so did
the pictures, drawn by the commands of ``make picture`` (for each
revision) and ``make eco-picture`` run by hand with four threads.

``make signoff`` ended with SIGNOFF PASS for both revisions and exit
status 0 (section 5), and both revisions pass ``signoff run --release``
(section 6).

The following table gives each step's time and peak memory.

.. list-table:: Steps
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Time (s)
     - Peak (GB)
   * - synthesis
     - 81
     - 0.4
   * - floorplan
     - 91
     - 1.4
   * - placement
     - 392
     - 2.4
   * - clock trees
     - 1,132
     - 1.4
   * - routing (eight threads)
     - 4,793
     - 22.1
   * - finish
     - 152
     - 2.6
   * - revision: synthesis
     - 84
     - 0.4
   * - revision: ECO, one pass (eight threads)
     - 3,915
     - 24.2
   * - revision: finish
     - 147
     - 2.6
   * - views, both revisions
     - 406
     - 1.5
   * - sign-off of the base
     - 1,060
     - 8.7
   * - own checks of the base
     - 570
     - 2.2
   * - sign-off of the revision
     - 1,063
     - 9.1
   * - own checks of the revision
     - 525
     - 2.3
   * - ``make signoff SIGNOFF_ARGS=--record``, in all
     - 14,491 (4 h 1 min)
     - 24.2
   * - ``signoff run --release``, base, beside the revision's
     - 1,496
     - 9.2
   * - ``signoff run --release``, revision, beside the base's
     - 1,497
     - 11.0
   * - ``make handoff``
     - 13
     - 0.3

The own checks' times leave out the four-state run on the final netlist,
which ``make`` does not time (about 40 s each). The machine was the one
of runs 011 and 012; synthesis, floorplan and placement took 12 to 27%
longer than in run 012 with nothing else running, and routing 1% less.

2. Same files as run 012
========================

Run 013 was built in ``/work/r13``. Run 012's base was built in
``/work/b12``, and its revision's second routing in ``/work/b12b`` from
commit ``002c879``; the commits between ``002c879`` and ``6d132fa``
change records, notes and the hand-off folder only, no input of a stage.
The following table compares each final file of run 013 with run 012's:
the SHA-256 of the file, or of its content without the date stamps for
the GDS and the SPEF files (``scripts/write_manifest.py``'s stamp rules).

.. list-table:: Final files of run 013 against run 012
   :header-rows: 1
   :widths: 30 14 40 16

   * - File
     - Bytes
     - SHA-256 (content without stamps for GDS and SPEF)
     - Run 012
   * - ``build/curlew_cfe/6_final.odb``
     - 182,414,084
     - ``1de11cb3fd37a8379405c2635492ac38000a1e59b7b456b501ec94fa44f63736``
     - equal
   * - ``build/curlew_cfe/6_final.gds``
     - 100,982,070
     - ``f1e7751606ec8aa03e206a86d82bf03cc9c5a02552c92de244902b7ccdb34099``
     - equal
   * - ``build/curlew_cfe/6_final.v``
     - 10,201,354
     - ``787d9f0fc882d3a364ad6d283dbbbab0333e260424cc9e7ba871d42631f24813``
     - equal
   * - ``build/curlew_cfe/6_final_FF.spef``
     - 76,344,488
     - ``49bc598b2e4681ff579ca553f57877f67c27ee2683eb6a81c1bd03675731bf83``
     - equal
   * - ``build/curlew_cfe/6_final_SS.spef``
     - 76,344,488
     - ``49bc598b2e4681ff579ca553f57877f67c27ee2683eb6a81c1bd03675731bf83``
     - equal
   * - ``build/curlew_cfe/6_final_TT.spef``
     - 76,344,488
     - ``49bc598b2e4681ff579ca553f57877f67c27ee2683eb6a81c1bd03675731bf83``
     - equal
   * - ``build/curlew_cfe_eco/6_final.odb``
     - 189,993,959
     - ``5b98512c5d8307dadec1d95218c478f589745ab9844eb15b06b07893b736e7ca``
     - equal
   * - ``build/curlew_cfe_eco/6_final.gds``
     - 101,042,424
     - ``41b7fc38d17d2720773e646b25f294bd39bebf2839416dedd8be667342084005``
     - equal
   * - ``build/curlew_cfe_eco/6_final.v``
     - 10,202,716
     - ``4bf6be61788247112d650e9b4d12205087ab5268b38168ac53fdd2241cdbeb73``
     - equal
   * - ``build/curlew_cfe_eco/6_final_FF.spef``
     - 76,437,642
     - ``9d0d010fb9cbcea7aa4041e663709e9b6a3fe0dee7e34a5b85567238686bf53f``
     - equal
   * - ``build/curlew_cfe_eco/6_final_SS.spef``
     - 76,437,642
     - ``9d0d010fb9cbcea7aa4041e663709e9b6a3fe0dee7e34a5b85567238686bf53f``
     - equal
   * - ``build/curlew_cfe_eco/6_final_TT.spef``
     - 76,437,642
     - ``9d0d010fb9cbcea7aa4041e663709e9b6a3fe0dee7e34a5b85567238686bf53f``
     - equal

Every final file repeats in a folder of another path. The stages before
them repeat too: ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``scan_chains_cts.txt``, ``5_2_route.odb`` of the base and
``5_2_route.odb`` of the revision have run 012's SHA-256. No netlist,
database or GDS of run 013 holds the checkout's path (``/work/r13``
occurs 0 times in each). The detailed router's markers after each
iteration were those of run 012: 9,640, 1,021, 572, 11 and 0 in the
base's routing, and 758, 598, 597, 10 and 0 in the revision's one ECO
pass. The views of both revisions equal the hand-off folder's (run
012's) byte for byte, so ``rebuilt`` compares equal files.

Since every final file is run 012's, every figure of the layout is run
012's as well; this record gives them again from run 013's own reports.

3. The revision as built
========================

The ECO stage's report (``build/curlew_cfe_eco/reports/eco.rpt``) equals
run 012's second routing line for line: the spare map of the record of
run 012, section 3 (24 gates and 2 SDFHx1 of the sequencer's group), the
two flip-flops in scan chain 0 after ``first_port`` (chain 0 from 364 to
366 flip-flops, its ends unchanged), ``net4122`` from
``eco/access_nets.txt`` stripped before routing, and one routing pass.
Its own estimate read clk setup +24.8 ps at SS and hold +19.6 ps at SS
and +4.6 ps at FF before the change (base parasitics), and +24.9, +20.2
and +5.8 ps after it (extracted).


4. ``make signoff``
===================

``make signoff SIGNOFF_ARGS=--record`` built every stage of both
revisions, wrote the views of both (406 s) before its checks, and ran
sign-off and the own checks on each. It printed SIGNOFF PASS for both and
exited with status 0:

- SIGNOFF PASS curlew_cfe: 29 passed; not applicable: frozen, antenna,
  levels, faults, and record, which ``--record`` renews (19 figures).
  ``rebuilt`` 8 of 8.
- SIGNOFF PASS curlew_cfe_eco: 30 passed; not applicable: antenna,
  levels, faults, and record (21 figures). ``rebuilt`` 8 of 8, ``frozen``
  11 of 11, ``goals`` 6 of 6.

The figures that ``--record`` wrote equal those of ``runs/signoff.csv``
as committed from run 012, so the file did not change. Every own check of
both revisions passed:

- SLVT share 0.34% of 47,101 cells (162 SLVT) in both.
- No shape on a reserved M7 track (base: 129 signal wires and 254 via
  shapes on M7 judged, over 47,659 routed nets; revision: 131 wires, 258
  via shapes, 47,663 nets).
- Clock slew at every tree pin (8,846 pins) 63.6, 58.5 and 57.5 ps at SS,
  TT and FF in both modes, in both revisions, worst at
  ``clkbuf_3_1_0_u_line_buffer/data_clk/A`` (limits 75, 60 and 75 ps).
- Port-register offsets of clk in ``func``: base -12.4 to +16.1 ps at SS,
  -12.9 to +12.6 ps at TT and -13.5 to +10.6 ps at FF over 123 port
  registers; revision -12.4 to +15.7, -12.8 to +12.2 and -13.4 to +10.3 ps
  over 124, the ``iq_reject`` port register (``spare_sequencer_39``) at
  -5.5, -2.2 and -0.2 ps. Skew of clk 64.6 ps at SS in the base and 64.9
  ps in the revision.
- ``scan_en`` in shift: hold +36.5 ps at FF in the base and +36.8 ps in
  the revision.
- Scan shift simulation: 16 chains of 281 to 365 flip-flops (5,733 in
  all, 12 unused spares outside) in the base, and of 281 to 366 (5,735,
  10 unused spares outside) in the revision.
- Four-state run: no unknown control output on the RTL and on the final
  netlist of each revision (the revision's patched RTL).

The revision's own checks ran while the release runs of section 5 shared
the machine.

5. Release runs
===============

Once ``make signoff`` had printed the revision's verdict,
``signoff run signoff/curlew_cfe.toml --release`` and ``signoff run
signoff/curlew_cfe_eco.toml --release`` ran side by side on the same
build:

- SIGNOFF PASS curlew_cfe, with the release bars: 30 passed; not
  applicable: frozen (the base's configuration freezes nothing), antenna
  (the kit has no antenna rules), levels (no hardened block) and faults
  (none listed). ``rebuilt`` 8 of 8 against the committed hand-off views,
  ``record`` 21 of 21 against ``runs/signoff.csv``, ``goals`` 4 of 4.
  1,496 s, 9.2 GB.
- SIGNOFF PASS curlew_cfe_eco, with the release bars: 31 passed; not
  applicable: antenna, levels and faults. ``rebuilt`` 8 of 8, ``record``
  23 of 23, ``goals`` 6 of 6 (the goal ``metal_only`` 0, at most 0),
  ``frozen`` 11 of 11: 0 changes in ``base_layers``, ``placement``,
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the
  layers V7, M8, V8 and M9; 0 cells added, removed, moved or resized; 489
  nets rerouted. 1,497 s, 11.0 GB.

The release reports give these figures, which equal run 012's:

.. list-table:: Release runs, run 013
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Revision
   * - clk setup at SS, TT, FF (ps), both modes' worst
     - +23.2, +156.9, +229.6
     - +24.4, +156.5, +228.9
   * - hold at SS, TT, FF (ps)
     - +19.6, +13.5, +4.6
     - +20.2, +13.5, +5.8
   * - shift setup at SS (ps)
     - +808.9
     - +808.9
   * - hclk setup at SS (ps), finish stage's report
     - +856.6
     - +784.3
   * - workload power at TT (mW)
     - 86.4: macros 67.2, combinational 9.2, sequential 3.9, clock 6.1
     - 86.4: the same composition
   * - IR drop
     - 0.69%
     - 0.69%
   * - cells placed, utilization routed
     - 47,101, 55.81%
     - 47,101, 55.81%
   * - cells synthesized
     - 43,465
     - 43,352 (the patched RTL)
   * - register clock pin slew at TT (ps)
     - 37.2
     - 37.2

6. Changed paths and port margins
=================================

``make eco-paths`` gave, for each of the 74 nets that the ECO stage
changed, the same figures as run 012's second routing, line for line
(record of run 012, section 6): over those nets the revision's worst
setup is +261.9 ps at SS (the ``iq_reject`` port path, its input budget
included), its worst hold +19.6 ps at FF, and its largest slew 228.4 ps
at SS on ``hrdata[24]``, against Liberty's 320 ps.

``make port-margins`` gave run 012's reports line for line for both
revisions, so the integration notes' table of margins at the ports
(section 6.3) holds for run 013.

7. Power
========

Both revisions draw 86.4 mW at TT on the workload (sign-off's ``power``):
67.2 mW for the twelve SRAM macros (their own Liberty power of 34.4 mW,
and the specification's 32.8 mW, which sign-off adds to each instance)
and 19.2 mW for the logic (9.2 mW combinational, 3.9 mW sequential, 6.1
mW clock). The IR drop of 0.69% is therefore taken at 1.66 times the
current that the specification's macro figures give, and is
conservative; scaled by current it would be about 0.42%, an estimate that
no run measured.

8. Hand-off
===========

``make handoff`` copied the views of both revisions into ``handoff/``,
where they replaced equal files, added the release runs' reports as
``signoff_report.json`` and wrote ``handoff/manifest.rst``. Its built
files' sums are those of section 2, and each release report names the
database and GDS that the manifest lists.

9. Pictures
===========

The commands of ``make picture`` on each revision and of ``make
eco-picture`` wrote pictures equal byte for byte to those committed from earlier runs, as the layouts
are equal: the base's to ``011_routed.png``, the revision's to
``012_routed_eco.png``, and the changed region's to
``012_eco_region.png``. They are not committed again.

.. image:: 011_routed.png
   :alt: Routed layout of the base, runs 011, 012 and 013

.. image:: 012_routed_eco.png
   :alt: Routed layout of the metal-only pulse-reject revision, runs 012 and 013

The changed region, x 0 to 60 um and y 100 to 135 um, with the 26 nets
that the change made highlighted and the other nets hidden:

.. image:: 012_eco_region.png
   :alt: The changed region of the revision, new nets highlighted

10. Noticed and left open
=========================

- The sequencer's spare group is nearly used up (1 NOR2x1, 2 INVx1, 1
  AO21x1, 2 OA21x2, 2 OAI22x1, 2 XOR2x1, 2 XNOR2x1 and 2 SDFHx1 left), and
  no group stands beside the register file, so the ``ID`` bit's OR2 is
  about 100 um from what it reads and drives. A spare group beside the
  register file is worth the next base tape-out's spare plan.
- Sign-off counts 489 nets of the revision rerouted against the base,
  the 74 changed ones among them, since its detailed routing routes the
  whole database again; ``frozen`` keeps the supply layers V7
  to M9, not the signal layers.
- Hold inside the block at FF stays small (+4.6 ps in the base, +5.8 ps
  in the revision), and ``px_ready``'s setup at SS (+23.2 ps in the base)
  is still the worst setup path.
- ``eco/access_nets.txt`` names ``net4122`` by the name that repair gave
  it; a changed base would stop the stage at once.
- Synthesis, floorplan and placement took 12 to 27% longer than in run
  012 on the same machine with nothing else running; the routing stages
  took about as long.
