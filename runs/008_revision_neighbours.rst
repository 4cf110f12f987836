.. ============================================================================
.. 008_revision_neighbours.rst   Pulse-reject revision with the neighbour pass
.. ============================================================================

=========================================================
Run 008: pulse-reject revision with the ECO neighbour pass
=========================================================

1. Change and run
=================

Run 007's revision kept eight corner-spacing markers where the ECO routing
met held nets, which the router takes as special wiring and does not check
against that rule. The ECO now ends with a pass that routes every net within
0.1 um of a changed net as an ordinary net, its wires kept, so that the
router checks the two against each other. On the clone of run 007, brought
to commit ``e01ebff``, ``make eco`` rebuilt the revision from run 007's base
(which that commit leaves unchanged), and the revision was signed off with
``signoff run signoff/curlew_cfe_eco.toml --record`` and its own checks.

.. list-table:: Steps
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Time (s)
     - Peak (GB)
   * - ECO, first pass
     - 218
     - 5.7
   * - second pass (one held net freed)
     - 71
     - 
   * - neighbour pass (322 nets)
     - 81
     - 5.9
   * - finish
     - 84
     - 2.6
   * - sign-off
     - 713
     - 10.3

2. Result
=========

.. code-block:: text

   Neighbour pass: 322 nets within 0.1 um of a changed net checked and routed
   with their wires kept, detailed routing violations: 0
   FAIL  routing   fail rules/Corner_Spacing/M3: 2 ... net10 and status_tile_count[12]
                   at 73.431 148.944 um, net19 and u_registers/_0687_ at 82.683 151.680 um
   FAIL  drc       fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
                   at (73.43, 148.94)
   PASS  equiv, frozen, slack, lvs, goals (eco_cells 55)
   figures: cells_added 55, cells_removed 14, cells_moved 0, nets_rerouted 130

Six of the eight markers went. The two left lie at the neighbours' own
edge, between a neighbour that the router changed and a net that it still
held; the DRC deck, which draws 77 of the die's 384 windows, caught one of
them, where run 007's draw had missed every marker. A second ring of
neighbours, tried on a copy, gave the router 48 markers that it did not
clear, and was dropped. The timing, power and IR drop are run 007's, and the
own checks gave run 007's figures: port-register skew +34.2 ps at SS, the
scan shift through all 5,735 flops and the four-state run on the patched RTL
and the revision's netlist pass.

Verdict: SIGNOFF FAIL on ``drc`` before its pending row, with ``routing``
and ``electrical`` open; with the ``drc`` row, SIGNOFF OPEN.
