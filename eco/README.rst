.. ============================================================================
.. README.rst   Pulse-reject revision of the slice
.. ============================================================================

================================
Curlew-CFE pulse-reject revision
================================

1. Revision
===========

The pulse-reject revision reads ``iq_reject`` on the first beat of each
pulse. A rejected pulse adds nothing to any pixel, and the pulse after it
adds its fast-time lag and power but no slow-time lag. A rejected pulse 0
still clears the sums, and a rejected final pulse still releases the tile's
pixels. The function is defined in the Curlew-CFE specification, section 14,
and the ports in the Curlew-CFE interface datasheet, section 3.6. The base
revision ignores the bit, and both revisions are delivered.

The base RTL in ``rtl/`` and the testbench in ``tb/`` are those of the base
revision and stay as they are. The revision's sources are copies of both with
the patches of this folder applied.

2. Patches
==========

The patches apply with ``patch -p1`` from the root of a copy. The following
table lists the files that they change.

.. list-table:: Patches
   :header-rows: 1
   :widths: 26 24 50

   * - Patch
     - File
     - Change
   * - ``pulse_reject.patch``
     - ``rtl/cfe_input.v``
     - port register for ``iq_reject`` beside those of the other ``iq_*``
       inputs
   * -
     - ``rtl/cfe_sequencer.v``
     - pulse flag loaded on each pulse's first beat, zero samples while it
       is set
   * -
     - ``rtl/curlew_cfe.v``
     - ``iq_reject`` to the input stage, the registered bit to the sequencer
   * -
     - ``rtl/cfe_registers.v``
     - revision field of ``ID`` set to 1
   * - ``pulse_reject_tb.patch``
     - ``tb/curlew_cfe_tb.sv``
     - ``REVISION`` set to 1, so that ``ID`` and the reject run expect the
       revision
   * - ``pulse_reject_four_state.patch``
     - ``tests/four_state/curlew_cfe_reset_tb.v``
     - ``REVISION`` set to 1, so that the four-state run expects the
       revision's ``ID``

A rejected pulse reaches the line buffer and the lane as zero samples. Every
product is then zero, the accumulator's first-pulse clear and final-pulse
release work as in the base revision, and the line buffer gives the next
pulse zeros as its slow-time reference. The two new flip-flops are plain
registers without reset, because the first beat of every tile loads the
pulse flag.

The following table gives the change as counted by Yosys (``synth
-flatten``), for one lane, from the base RTL and the patched copy.

.. list-table:: Cell count of the change
   :header-rows: 1
   :widths: 46 18 18 18

   * - Count
     - Base
     - Revision
     - Change
   * - flip-flops
     - 5,691
     - 5,693
     - +2
   * - generic cells without ABC (``-noabc``)
     - 37,474
     - 37,484
     - +10
   * - sample registers with a synchronous clear
     - 0
     - 32
     - +32

The 32 sample registers keep their load enable and gain a clear, which
ASAP7 builds in the gate in front of each flip-flop.

3. Building
===========

``make eco-src`` copies ``rtl/``, ``tb/`` and ``tests/`` to
``build/curlew_cfe_eco/src`` and applies every ``eco/*.patch`` in that
folder, in name order. The copy is made again whenever the RTL, the
testbench, the test cases or a patch changes. The revision's design
description, ``eco/design.json``, names the patched copies, and its sign-off
configuration is ``signoff/curlew_cfe_eco.toml``, with the base revision's
limits.

.. code-block:: text

   make eco-src
   signoff run signoff/curlew_cfe_eco.toml --only design,bench

``make eco-synth`` synthesizes the patched copy with the base's settings
into ``build/curlew_cfe_eco/1_synth.v``, the netlist that the sign-off's
equivalence check compares the revision's layout with. ``make eco`` runs
``flow/scripts/eco.tcl`` on the base's ``6_final.odb`` and then the finish
stage on its result.

The script makes the change on metal and vias alone, from the base's
spare cells: it connects spares, takes their inputs off their tie cells
where the change uses them, and routes the changed nets, incremental
global routing first and then detailed routing of the whole database with
the unchanged nets as ordinary wiring. A net with a pin that the router
finds no access to loses its wires, and a further pass routes it again. No
cell is added, removed, moved, resized or renamed, and the fill stays, so
the base layers are those of the base; the script stops if any cell
changed. The map of each function onto its spare is in the Curlew-CFE
specification, section 14.4, and ``build/curlew_cfe_eco/reports/eco.rpt``
gives it as built, with the nets changed and the scan chain that the two
new flip-flops join. ``make eco-paths`` reports the setup, hold and slew of
every changed net in both revisions, each mode at SS, TT and FF.

Release 1.0 made the revision with 47 new cells and 7 spares, which needs
new base layers. That revision stays buildable from the release 1.0 commit
(``657f533``).

4. Verification
===============

The cases ``reject_ensemble8`` and ``reject_ensemble64`` in ``tests/cases``
hold the expected pixels of both revisions. The testbench's run
``+test=reject`` plays them and expects the base pixels with ``REVISION`` =
0, which shows that the base ignores the bit, and the revision's pixels with
``REVISION`` = 1. Every other run plays beats with ``iq_reject`` low and
passes on both revisions unchanged.
