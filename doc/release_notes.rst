.. ============================================================================
.. release_notes.rst   Curlew-CFE release 1.0
.. ============================================================================

=====================================
Curlew-CFE release notes, version 1.0
=====================================

1. Design
=========

Curlew-CFE is one color-flow velocity estimator slice of an ultrasound
imaging ASIC, hardened in ASAP7 as the flat block ``curlew_cfe`` with one
correlator lane and twelve SRAM macros. The core clock ``clk`` runs at
1.0 GHz and the AHB-Lite fabric clock ``hclk`` at 400 MHz. The die is
233.685 x 155.790 um.

Two revisions are released. The base revision ignores ``iq_reject``. The
pulse-reject revision reads it (Curlew-CFE specification, section 14), and
is made by an ECO script on the base's routed database that keeps the
outline, pins, supply grid, placement and clock tree, so either revision
fits the same place in the chip. The following table gives the ``ID``
register value and the folders of each revision.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 18 26 26 14 16

   * - Revision
     - Build folder
     - Hand-off folder
     - ``ID`` (0x00)
     - ``iq_reject``
   * - base
     - ``build/curlew_cfe``
     - ``handoff/base``
     - 0xCFE1_0001
     - ignored
   * - pulse reject
     - ``build/curlew_cfe_eco``
     - ``handoff/pulse_reject``
     - 0xCFE1_0101
     - read on each pulse's first beat

Both revisions were built by one ``make signoff`` from a clean clone of
commit ``657f533`` (run 011), and both pass ``signoff run --release``
(SIGNOFF PASS) on that build. Every figure in these notes comes from that
run.

2. Deliverables
===============

Each revision delivers the files in the following table. The views in the
hand-off folder are committed. The routed database, GDS, netlist and
parasitics are not committed, because the project keeps no layout or
netlist in its repository. make rebuilds them from the release commit,
and the manifest (``handoff/manifest.rst``) gives the size and SHA-256 of
every file of both revisions.

.. list-table:: Deliverables of each revision
   :header-rows: 1
   :widths: 22 48 30

   * - Deliverable
     - File
     - Make target
   * - routed database
     - ``6_final.odb`` in the build folder
     - ``make signoff``
   * - layout
     - ``6_final.gds`` in the build folder
     - ``make signoff``
   * - netlist
     - ``6_final.v`` in the build folder, without fill and tap cells
     - ``make signoff``
   * - parasitics
     - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef`` in the
       build folder
     - ``make signoff``
   * - abstract
     - ``curlew_cfe.lef`` in the hand-off folder
     - ``make views handoff-views``
   * - timing models
     - ``curlew_cfe_func_slow.lib``, ``curlew_cfe_func_fast.lib``,
       ``curlew_cfe_shift_slow.lib``, ``curlew_cfe_shift_fast.lib`` in the
       hand-off folder
     - ``make views handoff-views``
   * - constraints
     - ``curlew_cfe_func.sdc``, ``curlew_cfe_shift.sdc`` in the hand-off
       folder
     - ``make views handoff-views``
   * - pin order
     - ``curlew_cfe_pins.txt`` in the hand-off folder
     - ``make views handoff-views``
   * - sign-off report
     - ``signoff_report.json`` in the hand-off folder, from the release run
     - ``signoff run --release``, ``make handoff``

The GDS and the SPEF files carry the date of their build (the GDS library
and structure dates and the SPEF ``*DATE`` line), so they do not repeat
byte for byte. The manifest also gives the sum of their content without
the date, which repeats between builds of the same layout only in a
checkout of the same path: Yosys names a function's result after its
source file, so release 1.0's netlists name 176 nets, and its GDS 726 text
labels, after the checkout's absolute path (for example
``lane[0].u_lane/gate_add$func$<checkout>/rtl/cfe_lane.v:312$8495.$result[0]``),
and a 1.0 build in another folder has other sums for the netlist, the
database and the GDS. From release 1.1 the netlists carry no path. The kit has one
set of extraction rules, so the three SPEF files of a revision hold the
same parasitics, and the manifest shows one content sum for them.

3. Rebuilding
=============

Every deliverable is rebuilt from a clean clone of the release commit with
the installed tools named in the README, the layout stages on six threads
and the routing stages on eight. The following table gives the steps in
their order, with their time and peak memory in run 011.

.. list-table:: Release build
   :header-rows: 1
   :widths: 34 36 15 15

   * - Command
     - Writes
     - Time
     - Peak memory
   * - ``make signoff SIGNOFF_ARGS=--record``
     - both revisions' databases, GDS, netlists and SPEF, their sign-off reports and own checks
     - 3 h 24 min
     - 22.2 GB
   * - ``make views``
     - abstract, timing models, mode SDCs and pin order of both revisions
     - 354 s
     - 1.4 GB
   * - ``make handoff-views``
     - copies of the views in ``handoff/``
     - not timed (16 copies)
     - not measured
   * - ``signoff run signoff/curlew_cfe.toml --release`` and ``signoff run
       signoff/curlew_cfe_eco.toml --release``, side by side
     - the release runs' reports
     - 1,687 s and 1,635 s
     - 9.3 GB and 9.3 GB
   * - ``make handoff``
     - the release reports in ``handoff/``, and the manifest
     - 13 s
     - 0.3 GB

The machine of run 011 took about 1.1 to 1.9 times as long for each step
as that of run 010 (2 h 37 min for ``make signoff``), and the revision's
ECO routed in two passes (record of run 011, section 2). The rebuilt
check of the release run compares each committed view with the
one just written by ``make views``: Liberty figures may differ by 1% or
0.5 ps, and every other view must be equal.

4. Targets and results
======================

The following table gives each target of the specification with the
figure of each revision in run 011 (commit ``657f533``).

.. list-table:: Targets and results, run 011
   :header-rows: 1
   :widths: 16 24 30 30

   * - Target
     - Specification
     - Base
     - Pulse-reject revision
   * - Core clock ``clk``
     - 1.0 GHz, setup uncertainty 30 ps, 5% OCV
     - setup +23.2 ps at SS, +156.9 ps at TT, +229.6 ps at FF (extracted)
     - +24.0 ps at SS, +154.7 ps at TT, +228.1 ps at FF
   * - Fabric clock ``hclk``
     - 400 MHz, setup uncertainty 75 ps
     - +856.6 ps at SS (finish stage, extracted)
     - +856.4 ps
   * - Hold, every corner and mode
     - no violation, 8 ps uncertainty
     - +19.6 ps at SS, +13.5 ps at TT, +4.6 ps at FF
     - +20.2 ps at SS, +13.5 ps at TT, +5.5 ps at FF
   * - Shift mode
     - 100 MHz
     - setup +808.9 ps; ``scan_en`` within its 30% budget (hold +37.0 ps at FF, ``make port-margins``)
     - setup +808.9 ps; ``scan_en`` hold +37.3 ps at FF
   * - Input rate
     - 1 sample a lane a cycle
     - 1.0 (one lane), bench ``test=workload``
     - 1.0
   * - Pixel rate
     - 0.25 pixels a lane a cycle
     - 0.25, bench ``test=workload``
     - 0.25
   * - Size
     - about 50,000 cells, 12 macros
     - 43,465 cells synthesized, 47,101 placed, 12 macros
     - 43,352 synthesized, 47,141 placed
   * - Starting utilization
     - 53%
     - 52.95% at the floorplan, 55.81% routed
     - 55.82% routed
   * - Outline
     - 1.5:1, from the frozen netlist
     - die 233.685 x 155.790 um (36,406 um2), core 229.365 x 151.470 um
     - the same (frozen)
   * - SLVT share
     - at most 35% of cells
     - 0.34% (162 cells)
     - 0.34%
   * - Static IR drop
     - at most 3% a rail
     - 0.69% (workload at TT, 86.4 mW: 67.2 mW for the macros, their own
       Liberty power of 34.4 mW with the specification's 32.8 mW added by
       sign-off, and 19.2 mW for the logic; conservative, see below)
     - 0.69% (86.4 mW)
   * - Routing
     - signals M1 to M7, every third M7 track free
     - 0 router markers; DRC and LVS pass; no shape on a reserved M7 track
     - the same
   * - Electrical
     - Liberty's slew, capacitance and fanout
     - passes; worst ``scan_en`` load 185.2 ps at SS
     - passes
   * - Clock slew
     - SDC clock-path limit (75 ps) at SS, 60 ps at TT
     - 63.6 ps at SS, 58.5 ps at TT, 57.5 ps at FF on the tree (own check); register clock pins 37.2 ps at TT (sign-off)
     - the same
   * - Clock tree
     - balanced by the tree builder
     - 1,578 builder cells, 50 leaf buffers moved to their registers, 18 slew copies, 21 gate delays, 3 buffers lifted one level; skew 64.6 ps at SS; clock power 6.2 mW at TT
     - frozen
   * - Port-register skew
     - 30 ps
     - -12.4 to +16.1 ps at SS, -12.9 to +12.6 ps at TT, -13.5 to +10.6 ps at FF
     - -12.3 to +15.6 ps at SS, -12.9 to +12.2 ps at TT, -13.5 to +10.3 ps at FF
   * - Scan
     - 16 chains, 15 on ``clk``, 1 on ``hclk``
     - 281 to 365 flops, shift simulation passes
     - the two new flops in chains 0 and 1, shift simulation passes through all 5,735 flops
   * - Reset
     - no unknown control output after reset
     - four-state run passes on the RTL and the final netlist
     - passes on the patched RTL and the revision's netlist
   * - ECO size
     - at most 150 cells added or moved
     -
     - 54 added, 0 moved, 525 nets rerouted; equivalent to the patched RTL; routing and DRC pass

5. Open items
=============

Release 1.0 carries no open item: ``signoff/pending`` is empty, both
revisions pass every check of ``signoff run --release`` and every own
check of the project. The item that release builds 009 and 010 left open,
the clock slew of one leaf clock net routed on M2 and M3 (60.3 ps at TT
in run 010), closed in run 011 with the leaf buffers moved to their
registers (14.0 ps on the same pin).

The following are passed with little to spare and are worth the
integrator's notice (integration notes, section 6.3):

- hold inside the block at FF, +4.6 ps in the base and +5.5 ps in the
  revision, on a shift path between two leaves of the tree
- the clock slew of one upper net of the line buffer's gated clock, 58.5
  ps at TT on the own check against 60 ps
- ``px_ready``'s setup at SS, +23.2 ps in the base

6. Not delivered
================

The following are not part of the release:

- a layout of the SRAM macros (``fakeram_256x128``, ``fakeram7_256x32``),
  which have none in the kit and are empty cells in ``6_final.gds``, so the
  chip's stream-out must supply them
- timing models at the typical corner, and power or leakage data in the
  timing models
- the DEF of the final layout, which the finish stage writes but the
  manifest does not list
- any file of the ASAP7 kit, which the views name but do not contain

Figures that rest on the SRAMs' typical-only timing views and on their
assumed power are estimates (integration notes, section 9). Sign-off
counts each macro at its Liberty power (about 2.9 mW, 34.4 mW for the
twelve) and adds the specification's figure for it (3.5 mW or 1.2 mW,
32.8 mW for the twelve), so the workload power of 86.4 mW holds about
34 mW more than the specification's figures give (52.0 mW), and the IR
drop of 0.69% is taken at 1.66 times that current. The drop is therefore
conservative; scaled by current it would be about 0.42%, an estimate that
no run measured (integration notes, section 4.2).

7. Release 1.1, in preparation
==============================

Release 1.1 is not yet released. It changes the following, and run 012
(record of run 012) built and judged both revisions of it in a
development build. Its release build, one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of one commit followed by
``signoff run --release`` on both configurations and ``make handoff``, is
still to come, and these notes become the release notes of 1.1 with its
figures.

- The base is release 1.0's layout. Its netlists no longer carry the
  checkout's path (section 2), and sign-off's ``frozen`` check finds 0
  changes in cells, places, the clock tree, pins and the supply layers
  between run 012's base and run 011's. Two clean clones in folders of
  different paths wrote the same netlist and databases through the tree
  stage, byte for byte.
- The pulse-reject revision is a metal-only change on that base. The
  ECO stage connects 24 spare gates and 2 spare SDFHx1 of the sequencer's
  spare group, takes their inputs off their tie cells where the change
  uses them, and routes the changed nets; it adds, removes, moves,
  resizes and renames no cell, and the fill stays (Curlew-CFE
  specification, section 14.4, with the map of each function onto its
  spare). The revision's RTL patch, bench and vectors are those of 1.0.
  Its sign-off configuration keeps ``base_layers``, ``placement``,
  ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
  frozen, with the layers V7 to M9, and a goal of 0 cells added,
  removed, moved or resized.
- ``make signoff`` writes the hand-off views before it runs sign-off, so
  that the ``rebuilt`` check finds them, and returns a failing status only
  when a check fails.
- The power figures give their composition (section 6 and the integration
  notes, section 4.2).

In run 012 the base passed every check of sign-off (SIGNOFF PASS, 29
checks) with run 011's figures, and its views equal release 1.0's. The
revision's first routing failed only ``electrical`` (334.8 ps of slew at
SS on the ``ID`` bit's select, against 320 ps), which commit ``002c879``
mends; its second routing passed every check (SIGNOFF PASS, 30 checks):
``frozen`` 11 of 11 with 0 cells added, removed, moved or resized and 489
nets rerouted, clk setup +24.4 ps at SS and hold +5.8 ps at FF. Both
sign-offs ran without ``--release``; the release bars are the release
build's to show.
