.. ============================================================================
.. README.rst   Table of layout runs
.. ============================================================================

==================
Curlew-CFE runs
==================

Each run that decided something has a record beside this table. Slack is at
the slow corner (SS, 5% derate) for setup and the fast corner (FF) for hold,
in ps. Before the clock tree, clocks are ideal. ``signoff.csv`` holds the
main figures of the sign-off of the base and of the metal-only revision,
written with ``--record`` by run 027, release 1.3.2, before its release
runs (release 1.3.1's, written by run 026, are those of commit
``39819b0``, release 1.3's, written by run 024, those of commit
``8c538cb``, release 1.2's, written by run 021, those of commit
``b907fcd``, and release 1.1's, written in runs 012 and 013, those of
commit ``6d132fa``), and sign-off's record check compares later runs
with it. The routed pictures are written by ``make picture``
(``scripts/layout_picture.tcl``).

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 16 10 10 10 10 10 10 16

   * - Run
     - Stage reached
     - clk WNS
     - clk TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 001
     - placement, global route estimate
     - +97.4 (+63.8 at global route)
     - 0
     - -20.2
     - 0
     - not routed
     - 65,711
     - 8,892.7
   * - 002
     - placement, global route estimate (full adders in the product trees, not kept)
     - +42.2 (-80.2 at global route)
     - 0 (-289.6 at global route)
     - -20.8
     - 0
     - not routed
     - 52,302
     - 7,422.2
   * - 003
     - clock trees, global route; detailed route unfinished at 4 markers
     - +3.2 after the tree, +2.1 at global route
     - 0
     - +6.4 after the tree, +9.4 at global route
     - 0
     - 4 (router, unfinished)
     - about 75,000 with 8,884 hold buffers
     - 58% utilization after the tree
   * - 004
     - routed, GDS, whole sign-off (fails slack only)
     - +10.5 after the tree, +6.4 at global route, +28.9 extracted
     - 0
     - +9.0 after the tree, +12.3 at global route; extracted -10.0 at SS (one port path)
     - 0
     - 0 (router and sign-off deck)
     - 78,769 with 6,523 hold buffers
     - 57.58% utilization routed
   * - 005
     - ``make signoff`` from a clean clone; routed, GDS, whole sign-off (every timing item passes)
     - +4.4 after the tree, +3.9 at global route, +41.8 extracted
     - 0
     - +8.7 after the tree, +4.9 at global route; extracted +6.0 at SS, +0.1 at FF
     - 0
     - 0 (router and sign-off deck)
     - 78,716; 6,465 hold buffers inserted
     - 57.58% utilization routed
   * - 006
     - one lane: placement, tree builder and clock tree stage trials, ECO routing method on run 005's layout
     - +32.3 placed (ideal clocks), +3.6 after the tree (fourth trial)
     - 0
     - +9.7 after the tree (fourth trial)
     - 0
     - not routed
     - 43,465 synthesized; 1,945 hold buffers at the tree (fourth trial)
     - 52.95% starting utilization
   * - 007
     - ``make signoff`` from a clean clone, both revisions; base fails electrical only, revision also routing (both pending)
     - +0.2 after the tree, +0.8 at global route, +16.1 extracted
     - 0
     - +9.9 after the tree, +14.8 at global route; extracted +22.8 at SS, +6.5 at FF
     - 0
     - 0 (router and sign-off deck); revision 8 corner-spacing markers
     - 47,205; 1,536 hold buffers
     - 55.83% utilization routed
   * - 008
     - revision only, rebuilt on run 007's base with the ECO neighbour pass
     - +16.1 extracted (as run 007)
     - 0
     - extracted +6.5 at FF (as run 007)
     - 0
     - 2 corner-spacing markers, 1 DRC marker (same place)
     - 47,246; 55 cells changed by the ECO
     - 55.84% utilization routed
   * - 009
     - release build: ``make signoff`` from a clean clone of ``f04256e``, both revisions, ``make views``, ``--release``; both fail the clock slew at TT on one net (pending)
     - +0.2 after the tree, +0.4 at global route, +21.6 extracted
     - 0
     - +9.9 after the tree, +14.8 at global route; extracted +20.0 at SS, +5.7 at FF
     - 0
     - 0 (router and sign-off deck), both revisions
     - 47,334; revision 47,377 with 57 cells added by the ECO
     - 55.86% utilization routed
   * - 010
     - release build: ``make signoff`` from a clean clone of ``b3a6a79`` (tree lifts in place of register moves), both revisions, ``make views``, ``--release``; both fail the clock slew at TT by 0.3 ps on one leaf net (pending)
     - +0.2 after the tree, +0.4 at global route, +24.5 extracted
     - 0
     - +9.9 after the tree, +14.1 at global route; extracted +27.3 at SS, +7.0 at FF
     - 0
     - 0 (router and sign-off deck), both revisions
     - 47,207; 1,613 hold buffers at the tree; revision 47,247 with 54 cells added by the ECO
     - 55.83% utilization routed
   * - 011
     - release build: ``make signoff`` from a clean clone of ``657f533`` (leaf buffers moved to their registers), both revisions, ``make views``, ``--release``; both SIGNOFF PASS with the release bars, nothing pending
     - +0.9 after the tree, -14.1 at global route (2 endpoints), +23.2 extracted
     - 0 (-23.7 at global route)
     - +9.9 after the tree, +13.6 at global route; extracted +19.6 at SS, +4.6 at FF
     - 0
     - 0 (router and sign-off deck), both revisions
     - 47,101; 1,584 hold buffers at the tree; revision 47,141 with 54 cells added by the ECO
     - 55.81% utilization routed
   * - 012
     - development build of release 1.1: the base from a clean clone of ``5b30935`` (netlists without the checkout's path; 1.0's layout by ``frozen``), and the metal-only revision, first from ``1e860a4`` (fails ``electrical``, 334.8 ps of slew on one net) and then from ``002c879``; the base and the second routing SIGNOFF PASS without ``--release``
     - base as run 011; revision +24.9 at the ECO stage, +24.4 extracted
     - 0
     - base as run 011; revision extracted +20.2 at SS, +5.8 at FF
     - 0
     - 0 (router and sign-off deck), both revisions
     - 47,101 in both; the revision connects 24 spare gates and 2 spare SDFHx1, 0 cells added, removed, moved or resized
     - 55.81% utilization routed
   * - 014
     - no layout built: release 1.1's power on the workload by what draws it (19.19 mW of logic, 6.15 of it the clock network), the clocking of its 2,420 hold buffers, and four more DRC draws of both revisions' GDS (all pass; five draws cover 188 of 384 windows)
     - as run 013
     - as run 013
     - as run 013
     - as run 013
     - 0 beyond the stock rules in every draw
     - as run 013
     - as run 013
   * - 015
     - clock trees only, five trials on run 013's placement, each priced on the workload: release 1.1's tree stage 19.23 mW of logic, the chosen trial 16.86 mW (no dummy loads, 20-register leaves, SRAM chains rebuilt whole, BUFx2 inside the delay chains)
     - +3.1 after the tree (trial 4)
     - 0
     - repaired at the tree stage
     - not routed
     - not routed
     - 45,331 after the tree (trial 4)
     - 55% utilization after the tree
   * - 016
     - new base, routed, GDS, whole sign-off (fails slack, goals, rebuilt and record); the revision's ECO mapped onto the new spares; logic 16.89 mW on the workload
     - +9.3 extracted
     - 0
     - extracted +24.7 at SS, +15.7 at TT, -0.1 at FF
     - 0
     - 0 (router and sign-off deck)
     - 47,901
     - 55.74% utilization routed
   * - 013
     - release build of 1.1: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``6d132fa`` (SIGNOFF PASS for both, exit status 0), both revisions ``--release``; every final file equals run 012's, built in other folders
     - +23.2 extracted in the base; revision +24.4
     - 0
     - extracted +19.6 at SS, +4.6 at FF in the base; revision +20.2 at SS, +5.8 at FF
     - 0
     - 0 (router and sign-off deck), both revisions
     - 47,101 in both; the revision connects 24 spare gates and 2 spare SDFHx1, 0 cells added, removed, moved or resized
     - 55.81% utilization routed
   * - 014
     - no layout built: release 1.1's power on the workload by what draws it (19.19 mW of logic, 6.15 of it the clock network), the clocking of its 2,420 hold buffers, and four more DRC draws of both revisions' GDS (all pass; five draws cover 188 of 384 windows)
     - as run 013
     - as run 013
     - as run 013
     - as run 013
     - 0 beyond the stock rules in every draw
     - as run 013
     - as run 013
   * - 015
     - clock trees only, five trials on run 013's placement, each priced on the workload: release 1.1's tree stage 19.23 mW of logic, the chosen trial 16.86 mW (no dummy loads, 20-register leaves, SRAM chains rebuilt whole, BUFx2 inside the delay chains)
     - +3.1 after the tree (trial 4)
     - 0
     - repaired at the tree stage
     - not routed
     - not routed
     - 45,331 after the tree (trial 4)
     - 55% utilization after the tree
   * - 016
     - new base, routed, GDS, whole sign-off (fails slack, goals, rebuilt and record); the revision's ECO mapped onto the new spares; logic 16.89 mW on the workload
     - +9.3 extracted
     - 0
     - extracted +24.7 at SS, +15.7 at TT, -0.1 at FF
     - 0
     - 0 (router and sign-off deck)
     - 47,901
     - 55.74% utilization routed
   * - 017
     - threshold-voltage stage on run 016's routed base, finish and whole sign-off (fails rebuilt and record only); port groups against release 1.1
     - +25.1 extracted
     - 0
     - +24.7 at SS, +18.0 at TT, +12.0 at FF
     - 0
     - 0 (router and sign-off deck)
     - 47,901
     - 55.74% utilization routed
   * - 018
     - both revisions from a clean clone of ``3e753c9`` by ``make signoff``: SIGNOFF FAIL on rebuilt only (release 1.1's views committed); own clock slew check fails at TT (60.8 ps); three port groups of the base and two of the revision fall by more than 5 ps from 1.1; logic 16.89 mW
     - +25.1 (revision +25.2)
     - 0
     - +24.7 at SS, +18.0 at TT, +12.0 at FF (revision +12.2)
     - 0
     - 0 (router and sign-off deck; five draws of the base, two of the revision, stock rules only)
     - 47,901 in both; the revision connects 26 spares, 0 cells added, removed, moved or resized, 474 nets rerouted
     - 55.74% utilization routed
   * - 019
     - commit ``850c29c``'s threshold-voltage stage (clock slew session) on run 018's routed base, finish, the base's sign-off (fails rebuilt only) and power table, the revision's ECO; clock slew 59.8 ps at TT in both revisions; logic 16.90 mW
     - +25.1 (revision +25.2 in the ECO stage)
     - 0
     - +27.5 at SS, +21.6 at TT, +12.0 at FF
     - 0
     - 0 (router and sign-off deck, base)
     - 47,901
     - 55.74% utilization routed
   * - 020
     - commits ``f7302e3`` (port step one corner a session) and ``c387d39`` (seven hold stages on ``iq_reject``) from the threshold-voltage stage on, on run 018's routed base; views, SIGNOFF PASS for both revisions with the views in the hand-off folder, every own check passing; the release 1.2 candidate; two port groups of each revision fall 0.1 to 0.6 ps more than 5 ps from 1.1; logic 16.90 mW
     - +25.1 (revision +25.2)
     - 0
     - +27.5 at SS, +20.7 at TT, +12.0 at FF (revision +26.9, +20.8, +12.2)
     - 0
     - 0 (router and sign-off deck, both revisions)
     - 47,901 in both; the revision connects 28 spares, 0 cells added, removed, moved or resized, 476 nets rerouted
     - 55.74% utilization routed
   * - 021
     - release build of 1.2: both revisions from a clean clone of ``f33b0d5`` by ``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS for both, then ``signoff run --release`` on both, DRC seeds 11 to 14 on both GDS, ``make handoff``; every final file equal to run 020's; five port-group margins 0.1 to 0.6 ps over the 5 ps allowance (open)
     - +25.1 (revision +25.2)
     - 0
     - +27.5 at SS, +20.7 at TT, +12.0 at FF (revision +26.9, +20.8, +12.2)
     - 0
     - 0 (router and sign-off deck, five draws of each revision, stock rules only)
     - 47,901 in both; the revision connects 28 spares, 0 cells added, removed, moved or resized, 476 nets rerouted
     - 55.74% utilization routed
   * - 022
     - candidate, not a release: the port-chain stage (``flow/scripts/port_chains.tcl``) on run 021's routed base took one hold buffer off 13 ``iq_data`` bits and ``iq_valid``, then the threshold-voltage stage, the revision, views, sign-off, own checks and port margins; every ``iq_*`` input group within 5 ps of release 1.1's in both revisions, ``iq_ready``'s hold at FF in the revision 0.5 ps over; sign-off 28 and 29 checks passed, ``rebuilt`` failed against release 1.2's hand-off views (022_port_chains.rst)
     - +25.4
     - 0
     - +26.9 at SS, +21.0 at TT, +12.2 at FF
     - 0
     - 0 (router); sign-off's drawn windows passed
     - 14 fewer in the base than run 021 (count not read)
     - not read
   * - 023
     - first base of the repaired crossings, from a clean clone, stages to finish (``939731a``); the clock-tree stage's scan reorder moved a functional inverter with chain 4's old end, so sign-off of the base failed ``equiv``, ``rtl`` and ``gatesim`` (mended in ``scan_reorder.tcl``); revision stopped unfinished; port margins of ``px_ready``, ``px_valid`` and ``hwdata`` over the allowance (023_crossing_rebuild.rst)
     - +42.3
     - 0
     - +27.8 at SS, +22.1 at TT, +12.1 at FF
     - 0
     - 0 (router and sign-off's draw)
     - 47,463
     - 55.63% utilization routed
   * - 024
     - both revisions of the repaired crossings, release 1.3 candidate: run 023's clone carried to ``b907fcd``, ``make signoff SIGNOFF_ARGS=--record`` from routing on, ``signoff run --release`` on both (SIGNOFF PASS), ``make handoff``; the own clock-slew check fails at TT on two SRAM clock pins (70.0 and 64.3 ps against 60), whose chains ended up to 35 um from the pin (mended in the clock-tree stage since); port margins under release 1.2's (024_crossing_layout.rst)
     - +37.0 (revision +37.0)
     - 0
     - +27.4 at SS, +22.4 at TT, +13.0 at FF (revision +27.4, +22.4, +13.1)
     - 0
     - 0 (router and sign-off deck, five draws of each revision, stock rules only)
     - 47,463 in both; the revision connects 28 spares, 0 cells added, removed, moved or resized, 428 nets rerouted
     - 55.63% utilization routed
   * - 025
     - release 1.3: a clean clone, ``make signoff SIGNOFF_ARGS=--record`` at ``000d6dc`` to the base's finish, stopped in the ECO stage (FLW-0621, mended at ``19f6a85``), then ``make eco views``, ``signoff run --release`` on both (SIGNOFF PASS, 30 and 31 checks), every own check passing but ``check-port-margins`` (clock slew 58.1 ps at TT), ``make handoff``; port margins under release 1.2's in five places of the base (025_release_1_3.rst)
     - +26.2 (revision +27.2)
     - 0
     - +32.6 at SS, +20.6 at TT, +12.7 at FF (revision +31.9, +20.6, +12.4)
     - 0
     - 0 (router and sign-off deck, five draws of the base, one of the revision, stock rules only)
     - 47,291 in both; the revision connects 28 spares, 0 cells added, removed, moved or resized, 424 nets rerouted
     - 55.59% utilization routed
   * - 026
     - release 1.3.1: a clean clone made at ``f5065a4`` and brought to ``10f7bf5`` during routing, built from synthesis; ``make finish``, ``make eco``, ``make views``, ``signoff run --record`` and ``--release`` on both (SIGNOFF PASS, 30 and 31 checks), the own checks by their make targets, ``make handoff``; the base passes every own check, the revision all but ``check-port-margins`` (``hrdata`` setup at SS 5.2 ps under release 1.2's revision) (026_release_1_3_1.rst)
     - +30.0 (revision +30.7)
     - 0
     - +32.6 at SS, +22.0 at TT, +12.4 at FF (revision the same)
     - 0
     - 0 (router and sign-off deck, sign-off's draw of each revision, stock rules only)
     - 47,305 in both; the revision connects 28 spares, 0 cells added, removed, moved or resized, 296 nets rerouted
     - 55.59% utilization routed
   * - 027
     - release 1.3.2: a clean clone made at ``b99d4d9`` and brought to ``3d94854`` during routing, built from synthesis; ``make finish``, ``make eco``, ``make write-views`` for each revision, ``signoff run --record`` and ``--release`` on both (SIGNOFF PASS, 30 and 31 checks), the own checks by their make targets, ``make handoff``; both revisions pass every own check, ``check-port-margins`` among them (027_release_1_3_2.rst)
     - +28.1 (revision +28.9)
     - 0
     - +32.5 at SS, +22.0 at TT, +12.4 at FF (revision the same)
     - 0
     - 0 (router and sign-off deck, sign-off's draw of each revision, stock rules only)
     - 47,305 in both; the revision connects 28 spares, 0 cells added, removed, moved or resized, 298 nets rerouted
     - 55.59% utilization routed
