.. ============================================================================
.. integration.rst   Curlew-CFE notes for chip integration
.. ============================================================================

=================================
Curlew-CFE integration datasheet
=================================

1. Design
=========

Curlew-CFE is one color-flow velocity estimator slice, hardened as the flat
ASAP7 block ``curlew_cfe`` with one correlator lane. The core clock ``clk``
runs at 1.0 GHz and the fabric clock ``hclk`` at 400 MHz. The IQ input
stream enters at the west edge, the pixel stream leaves at the east edge,
and the AHB-Lite register file, the clocks, the resets and the scan ports
are on the north edge. The south edge has no pin. The die is
233.685 x 155.790 um (36,406 um2).

Two revisions are delivered. The base revision ignores ``iq_reject``, and the
pulse-reject revision reads it (Curlew-CFE specification, section 14). The
pulse-reject revision is made on the base's routed database and keeps its
outline, pins, supply grid and clock tree, so either revision fits the same
place in the chip. From release 1.1 it is a metal-only change: it keeps
every cell of the base, spares and fill included, in its place, and
differs from the base only in wires and vias up to M7. Software tells them
apart by the ``ID`` register.

2. Views
========

``make views`` writes the views of each revision from its final database.
The following table gives the two folders.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 24 34 20 22

   * - Revision
     - Views folder
     - ``ID`` (0x00)
     - ``iq_reject``
   * - base
     - ``build/curlew_cfe/views``
     - 0xCFE1_0001
     - ignored
   * - pulse reject
     - ``build/curlew_cfe_eco/views``
     - 0xCFE1_0101
     - read on each pulse's first beat

Both folders hold the same file names, listed in the following table. The
cell is ``curlew_cfe`` in every view, so a chip database holds the views of
one revision only.

.. list-table:: Files of a views folder
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``curlew_cfe.lef``
     - abstract: outline, signal pins, M9 supply pins and obstructions
       (section 5)
   * - ``curlew_cfe_func_slow.lib``, ``curlew_cfe_func_fast.lib``
     - timing models of functional mode at SS and FF
   * - ``curlew_cfe_shift_slow.lib``, ``curlew_cfe_shift_fast.lib``
     - timing models of scan shift at SS and FF
   * - ``curlew_cfe_func.sdc``, ``curlew_cfe_shift.sdc``
     - the block's constraints of each mode, as applied to the final layout
   * - ``curlew_cfe_pins.txt``
     - every signal pin by edge and order, with layer and centre
   * - ``6_final.gds``
     - layout
   * - ``6_final.v``
     - netlist, without fillers and taps
   * - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``
     - parasitics

Each timing model is written in a session that holds only its own corner,
because with several corners loaded the fast model took the slow clock to
output and hid hold at the top. The models include the block's clock
insertion delay in their arcs. Their inputs are characterized with an ideal
edge, so the chip times the transition of its own drivers at the pins. The
block was signed off with ``BUFx4_ASAP7_75t_L`` driving every input and
10 fF on every output.

The mode SDCs name the block's own register clock pins as reference pins of
the port delays (section 6), so they apply to the netlist with its
parasitics and not to the timing models. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics. The 12 SRAM macros
(``fakeram_256x128``, ``fakeram7_256x32``) have no layout in the kit and are
empty cells in ``6_final.gds``, so the chip's stream-out must supply them.

The hand-off folder keeps the views of each revision that an integrator
reads first (abstract, timing models, mode SDCs, pin order and the
sign-off report) in ``handoff/base`` and ``handoff/pulse_reject``. It
holds those of release 1.3.2 (run 027, built at commit ``3d94854``),
which these notes describe. Release 1.3.2 is the third layout of the
RTL with the repaired crossings, and replaces release 1.3.1 (run 026,
commit ``10f7bf5``, whose views are those of commit ``39819b0``) and
release 1.3 (run 025, commits ``000d6dc`` and ``19f6a85``, whose views
are those of commit ``a03112b``). Release 1.2 (run 021) has the
crossing faults that 1.3 removes, and its views are those of commit
``b907fcd``. Release 1.1's (run 013), whose base views equal release
1.0's byte for byte, are those of commit ``c387d39``, and release 1.0's
those of commit ``314fb1f``.

Release 1.3 is a new base behind the same interface. Its pin file and
abstract are equal to release 1.2's byte for byte. The pin file is equal
to release 1.1's, and the abstract differs from 1.1's only by two
obstructions over the whole block, on RVTN and RVTP (section 5), so a
chip floorplan that placed 1.1's abstract takes release 1.3's
unchanged. The timing models and mode SDCs are new: the block's clock
insertion delay, its port margins and its hold margin changed (section
6), and the SDCs' reference pins carry the new synthesis's register
names.
``handoff/manifest.rst``
gives the size and SHA-256 of those and of the built database, GDS,
netlist and SPEF files, with a sum of the GDS and SPEF content without
their date stamps.

3. Pins
=======

Signal pins are 0.240 um deep and 0.024 um wide, with their centres
0.120 um inside the die edge. West and east pins are on M4 and north pins on
M5, each on a routing track. Within a group the pins are 0.384 um apart (one
track in eight), and the IQ control group begins five pitches (1.92 um)
above the last IQ data pin. The IQ groups are centred between the macro row
and the top of the core, the pixel group at mid height and the AHB-Lite
group at 35% of the die width. The clock and reset pair starts at the middle
of the north edge, and the test group ends about 10 um from the north-east
corner.

The following table gives the pins by edge and group. West and east run
from south to north and the north edge from west to east. Coordinates are
pin centres in um from the die's south-west corner, taken from
``curlew_cfe_pins.txt`` of the final layout, which lists every pin.

.. list-table:: Pin order
   :header-rows: 1
   :widths: 8 14 8 30 7 16 17

   * - Edge
     - Group
     - Order
     - Pins
     - Layer
     - First pin
     - Last pin
   * - west
     - IQ data
     - 1 to 32
     - ``iq_data[0]`` to ``iq_data[31]``
     - M4
     - 112.044
     - 123.948
   * - west
     - IQ control
     - 33 to 37
     - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject``, ``iq_ready``
     - M4
     - 125.868
     - 127.404
   * - east
     - pixel
     - 1 to 50
     - ``px_data[0]`` to ``px_data[47]``, ``px_valid``, ``px_ready``
     - M4
     - 68.316
     - 87.132
   * - north
     - AHB-Lite
     - 1 to 84
     - ``hclk``, ``hresetn``, ``hsel``, ``htrans[0:1]``, ``hwrite``,
       ``hsize[0:2]``, ``haddr[0:7]``, ``hwdata[0:31]``, ``hready``,
       ``hrdata[0:31]``, ``hreadyout``, ``hresp``
     - M5
     - 65.676
     - 97.548
   * - north
     - core clock
     - 85, 86
     - ``clk``, ``rst_n``
     - M5
     - 116.844
     - 117.228
   * - north
     - test
     - 87 to 120
     - ``scan_en``, ``test_mode``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - M5
     - 210.636
     - 223.308

Buses run from bit 0 upward. West pins have x = 0.120, and east and north
pins lie 0.120 um inside the east and north edges.

4. Power
========

4.1 Supply pins
---------------

The supply pins are the block's M9 straps, vertical, 1.6 um wide, VDD and
VSS in pairs with a pitch of 10.8 um and 3.8 um between the two nets. They
run the height of the core. The first strap centres are
4.86 um (VSS) and 10.26 um (VDD) from the die's west edge, with 21 straps of each net, and the exact
shapes are those of the abstract. Below M9 the grid is M8 horizontal straps
over M6 straps of the same net, narrow M7 straps on unreserved tracks, M5
vertical pairs every 2.7 um, and M1 and M2 rails. The M5 straps also cross
each SRAM's M4 supply rails.

The chip's grid reaches the block only through these straps, from the layer
above (Pad in the ASAP7 stack) by V9 vias, which can land anywhere along a
strap. The abstract obstructs M8 and M9 over the block, so the chip runs no
M8 or M9 wire of its own there.

4.2 IR drop
-----------

The static IR drop limit is 3% of the supply for each rail, and the block
takes all of it. The chip's grid and bumps must therefore add none, which
means that every M9 strap must be held at the supply voltage. The final
sign-off measured at most 0.36% on either rail (run 027) at a workload
power of 83.8 mW at TT (release 1.2: 0.54% at 84.1 mW; release 1.1:
0.69% at 86.4 mW). The worst point lies beside the clock chain of
``lag_bank[0]``'s SRAM.

That power is 67.2 mW for the twelve SRAM macros and 16.6 mW for the
logic: 9.06 mW combinational, 3.86 mW sequential and 3.74 mW in the clock
network (release 1.1: 19.2 mW of logic, 6.1 mW of it clock). The macro figure holds each macro's own Liberty power, 34.4 mW
in all (about 2.7 mW of internal power a macro, with its leakage and
switching), and on top of it the specification's figure for each macro,
3.5 mW for each of the eight ``fakeram_256x128`` and 1.2 mW for each of
the four ``fakeram7_256x32`` (32.8 mW), which sign-off adds to every
instance. With the macros at the specification's figures alone the block
would draw about 49.4 mW, so the drop is taken at 1.70 times that current
and is conservative. Scaled by current it would be about 0.21%; that
figure is an estimate, and no run measured it.

5. Routing resources and blockages
==================================

The chip owns every third M7 track over the block, counted from the die's
left edge. M7 tracks have a pitch of 0.064 um and an offset of 0.016 um, so
the reserved centre lines are at x = 0.016 + 0.192 k um. No shape of the
block comes within 0.048 um of a reserved centre line (half the minimum M7
width of 0.032 um plus the minimum spacing), so the chip can route a
minimum-width M7 wire on every reserved track over the whole block.

The following table gives every blockage of the block and what the chip
sees of it.

.. list-table:: Blockages
   :header-rows: 1
   :widths: 26 16 30 28

   * - Blockage
     - Layers
     - Extent
     - Seen by the chip
   * - routing obstruction
     - M1 to M6, M8, M9
     - the whole block, except a strip along the south edge that holds no
       shape
     - no chip wire over the block on these layers
   * - M7 obstruction
     - M7
     - strips between the reserved tracks, 0.048 um clear of each
       reserved centre line
     - chip wires on the reserved tracks only
   * - implant obstruction
     - LVTN, LVTP, SLVTN, SLVTP, and from release 1.2 RVTN, RVTP
     - as the routing obstruction
     - no chip cell over the block
   * - SRAM halo
     - placement
     - 1.08 um around each macro, inside the block
     - nothing
   * - channel mouths
     - placement, soft
     - 4.32 um above and below the top of each macro channel, inside the
       block
     - nothing

6. Clocks and port timing
=========================

6.1 Clocks
----------

The following table gives the clocks. They are asynchronous to each other,
and the crossings inside the block are bounded by the block's own
constraints. The insertion delay is the mean clock arrival at the block's
registers, counted from the clock pin, in the final layout.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 14 14 31 31

   * - Clock
     - ``func``
     - ``shift``
     - Insertion delay at SS
     - Insertion delay at FF
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 368.0 (1.1: 349.4)
     - 220.2 (1.1: 214.8)
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - 146.5 (1.1: 142.2)
     - 87.0 (1.1: 85.3)

The figures are the base's in run 027 (the mean register arrival of the
own clock-tree check, ``make check-clock-tree``); the revision's are
the same, since its routing keeps every clock wire of the base.

The chip's tree must deliver each clock to the block's pin earlier than to
the chip registers that exchange data with the block, by this insertion
delay, because the port budgets below are counted from the block's mean
register arrival. The timing models hold the same insertion delay in their
arcs, so a top-level analysis with the models shows any shortfall directly.

6.2 Port budgets
----------------

A budget is the delay that the chip may use outside the block, for an
input from the launching clock edge to the pin and for an output from the
pin to the capturing edge. Every minimum delay is 0, and the chip must meet
that for hold as well. The following table gives the budgets in ps.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 42 12 14 14

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - IQ input stream
     - ``iq_valid``, ``iq_data``, ``iq_first``, ``iq_last``, ``iq_reject``
       in, ``iq_ready`` out
     - ``clk``
     - 450
     - 3000
   * - pixel stream
     - ``px_ready`` in, ``px_valid``, ``px_data`` out
     - ``clk``
     - 500
     - 3000
   * - AHB-Lite
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready`` in, ``hrdata``, ``hreadyout``, ``hresp`` out
     - ``hclk``
     - 1100
     - 3000
   * - scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 300
     - 3000
   * - scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 750
     - 3000
   * - scan enable
     - ``scan_en``
     - both
     - 300 (``clk``), 750 (``hclk``), held at 0
     - 3000
   * - test mode
     - ``test_mode``
     - ``clk``
     - held at 0
     - held at 1
   * - core reset
     - ``rst_n``
     - none
     - bounded to 1000
     - held at 1

In shift every port has 30% of the 10 ns period outside the block. The
``iq_*`` inputs enter flip-flops at the west edge with no logic in front of
them, only hold buffers (in the pulse-reject revision ``iq_reject``
passes seven spare BUFx2, as in release 1.2; in 1.1's it passed five
spare cells wired as buffers), and ``hreadyout`` and ``hresp`` come straight from
registers.

6.3 Margins at the ports
------------------------

The following table gives the worst slack that each port group keeps
inside its budget in ``func``, in ps, at SS and FF for the base and the
metal-only pulse-reject revision of release 1.3.2 (run 027, ``make
port-margins``; ``runs/027_port_margins.txt``). Release 1.1's figures
are in these notes as of commit ``c387d39``, section 6.3, release 1.2's
as of commit ``b907fcd``, release 1.3's (run 025) as of commit
``a03112b`` and release 1.3.1's (run 026) as of commit ``39819b0``.
The specification lets a new base take at most 5 ps from
any margin of the release before it, here release 1.2, and its revision
at most 5 ps from the same revision's. The base keeps every margin
within 5 ps of release 1.2's base; the most taken is 4.5 ps, from the
hold of ``iq_data`` at FF (21.7 ps against 26.2). The revision keeps
every margin within 5 ps of release 1.2's revision; the most taken is
4.4 ps, from the hold of ``iq_ready`` at FF (68.2 ps against 72.6) and
the setup of ``px_valid`` at SS (286.1 against 290.5). The revision's
``ID`` bit puts a spare OR2x2 in series on ``hrdata[8]``, which takes
31.7 ps of its setup at SS; ``hrdata`` keeps 947.8 ps there, 2.6 ps
under release 1.2's revision. Each margin is far inside its budget.

The own check ``make check-port-margins`` holds each revision to this
rule at sign-off. It reads release 1.2's figures from the port step's
table (``flow/scripts/port_groups.tcl``), the base's for the base and
the revision's for the revision, times each group in ``func`` one
corner a session as the port report does, and fails where a margin falls
more than 5 ps under its figure, a group has no timed path or a session
fails. On run 027 it passes on both revisions, with all 60 margins of
each within 5 ps (``runs/027_port_margin_check.txt``). On run 026 it
failed on the revision on ``hrdata``'s setup at SS alone, 5.2 ps under
(``runs/026_port_margin_check.txt``), and on run 025, in the form
that held both revisions to the larger of release 1.2's two figures, on
five margins of the base and 14 of the revision
(``runs/025_port_margin_check.txt``).

A chip's flat timing reads a block's boundary hold a few ps worse than the
block alone, so the smallest hold margins (``htrans``, ``hwdata`` and the
AHB-Lite control inputs at FF, 14.7 to 16.0 ps) bound what the chip's
own clock skew at the block's ports may take from them. The smallest
setup margin at a port is ``px_ready``'s at SS (28.1 ps in the base,
28.9 ps in the revision). In the revision, the IQ control inputs, with
``iq_reject`` behind its seven hold stages, keep 271.7 ps of setup and
66.1 ps of hold at SS, and ``hrdata``, which carries the ``ID`` bit,
947.8 ps of setup. Inside the block, hold keeps +12.4 ps at FF in both
revisions, against the specification's +10 ps; where the chip's flat
timing reads it 4 to 6 ps worse, as it did for blocks of this kit,
+6.4 to +8.4 ps remain. ``rst_n`` is bounded by its maximum delay alone
(946.0 ps of setup slack at SS), and ``scan_en`` and ``test_mode`` are
held in ``func``.

.. list-table:: Port margins in ``func`` (ps)
   :header-rows: 2
   :widths: 12 24 8 8 8 8 8 8 8 8

   * - Interface
     - Ports
     - Base
     -
     -
     -
     - Pulse reject
     -
     -
     -
   * -
     -
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - IQ stream
     - ``iq_data`` in
     - 283.4
     - 61.3
     - 394.2
     - 21.7
     - 284.5
     - 61.7
     - 394.4
     - 21.6
   * - IQ stream
     - ``iq_valid``, ``iq_first``, ``iq_last``, ``iq_reject`` in
     - 290.4
     - 65.8
     - 398.7
     - 25.1
     - 271.7
     - 66.1
     - 385.7
     - 24.9
   * - IQ stream
     - ``iq_ready`` out
     - 324.2
     - 163.6
     - 433.9
     - 68.2
     - 323.4
     - 162.9
     - 433.9
     - 68.2
   * - pixel stream
     - ``px_ready`` in
     - 28.1
     - 51.5
     - 226.6
     - 23.9
     - 28.9
     - 52.3
     - 226.6
     - 23.9
   * - pixel stream
     - ``px_valid`` out
     - 286.9
     - 152.7
     - 384.3
     - 67.6
     - 286.1
     - 152.0
     - 384.2
     - 67.6
   * - pixel stream
     - ``px_data`` out
     - 337.2
     - 80.5
     - 406.0
     - 36.5
     - 336.5
     - 79.7
     - 406.0
     - 36.5
   * - AHB-Lite
     - ``haddr`` in
     - 1073.2
     - 38.2
     - 1191.9
     - 17.1
     - 1073.0
     - 38.3
     - 1191.9
     - 17.2
   * - AHB-Lite
     - ``htrans`` in
     - 1091.9
     - 32.5
     - 1198.5
     - 14.7
     - 1091.9
     - 32.5
     - 1198.5
     - 14.7
   * - AHB-Lite
     - ``hwdata`` in
     - 943.8
     - 38.7
     - 1097.9
     - 15.7
     - 943.8
     - 38.7
     - 1097.9
     - 15.7
   * - AHB-Lite
     - ``hsize`` in
     - 1057.6
     - 62.9
     - 1182.3
     - 31.2
     - 1057.4
     - 62.9
     - 1182.2
     - 31.2
   * - AHB-Lite
     - ``hresetn``, ``hsel``, ``hwrite``, ``hready`` in
     - 917.7
     - 38.1
     - 1087.2
     - 16.0
     - 917.4
     - 38.1
     - 1087.1
     - 16.0
   * - AHB-Lite
     - ``hrdata`` out
     - 975.2
     - 120.5
     - 1143.8
     - 57.6
     - 947.8
     - 120.5
     - 1127.6
     - 57.6
   * - AHB-Lite
     - ``hreadyout``, ``hresp`` out
     - 1156.1
     - 130.2
     - 1240.5
     - 60.5
     - 1156.2
     - 130.3
     - 1240.5
     - 60.5
   * - scan
     - ``scan_in`` in
     - 404.5
     - 32.8
     - 516.6
     - 27.8
     - 405.3
     - 33.5
     - 516.6
     - 27.8
   * - scan
     - ``scan_out`` out
     - 293.8
     - 167.4
     - 451.7
     - 80.7
     - 293.1
     - 166.7
     - 451.7
     - 80.7

In ``shift`` every port's hold margin equals its ``func`` margin, every
setup margin exceeds 4.5 ns (``scan_en``'s, 4,516 ps at SS, is the
least), and ``scan_en`` keeps 145.6 ps of hold at SS and 65.6 ps at FF
in the base (138.4 and 65.6 ps in the revision).

7. Resets
=========

Both resets are active low. The following table gives their use, the
minimum low time and the first access after release (Curlew-CFE interface
datasheet, section 8).

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 30 14 44

   * - Reset
     - Timing
     - Minimum low
     - First access after release
   * - ``rst_n``
     - asynchronous, through a two-stage synchronizer on ``clk``, acting
       and releasing at the third ``clk`` edge
     - 16 ``clk`` cycles, with ``hclk`` running (interface datasheet,
       section 8.4)
     - the core uses the set that is applied when the fabric side loads
       its second configuration bundle after the release, so a set applied
       during the reset is used. ``iq_ready`` can first be high at the
       ``clk`` edge that the interface datasheet gives in section 8.1, and
       then follows flow control. Beats are discarded up to the next
       ``iq_first``, so the first beat taken must start a tile
   * - ``hresetn``
     - released synchronously to ``hclk``, used directly as a synchronous
       reset
     - 8 ``hclk`` cycles, with ``clk`` running (interface datasheet,
       section 8.4)
     - a transfer whose address phase is taken at the first ``hclk`` edge
       with ``hresetn`` high is served. The register defaults reach the
       core as the interface datasheet gives in section 8.2, and their
       ENABLE is 0, so the host writes the configuration and ``CTRL`` with
       ENABLE and APPLY before the stream resumes. ``STATUS`` and
       ``TILE_COUNT`` follow the core from the second status bundle after
       the release

A core reset leaves the register file as it is, and a fabric reset never
drops a tile. After both resets ``iq_ready`` stays low until the host
applies ENABLE. In test mode ``rst_n`` bypasses the synchronizer and drives
the core reset directly.

8. Scan
=======

Every register is a scan flip-flop in one of 16 chains. Chains 0 to 14 are
clocked by ``clk`` and use ``scan_in[14:0]`` and ``scan_out[14:0]``, and
chain 15 is clocked by ``hclk`` and uses ``scan_in[15]`` and
``scan_out[15]``. ``scan_en`` selects shift in every flip-flop and is the
test enable of every clock gate. The chains hold
281 to 365 flops in the base, and chain 0 holds two more in the pulse-reject
revision (366).

Patterns shift with both clocks at 10 ns (100 MHz), ``test_mode`` at 1,
``rst_n`` and ``hresetn`` held high, and ``scan_en`` at 1. Each flip-flop
takes the inverted output of the one before it, so a chain inverts at every
step. ``scan_chains_cts.txt`` in each revision's build folder gives every
chain in order, with the positions that hold their bit inverted. The last
flip-flop of every chain is one that reset loads, so ``scan_out`` is known
after reset. The pulse-reject revision adds two flip-flops, spare SDFHx1 of
the base, both to chain 0 right after ``first_port``, and keeps every
chain's ends. Only shift
is constrained as a test mode, and capture has no constraints of its own.

9. Estimates
============

The SRAM macros have a typical Liberty view only. They are timed with a 10%
derate on their delays and on their setup and hold checks at every corner,
and sign-off counts each at its own Liberty power plus the specification's
3.5 mW (``fakeram_256x128``) or 1.2 mW (``fakeram7_256x32``), which is
more than the specification names (section 4.2). Every figure that rests on them is an estimate, in
particular the slack of paths that start or end at an SRAM pin (the SRAM
input hold at FF above all), the workload power and the static IR drop of
section 4.2.

10. Sign-off state
==================

Each revision is signed off on its own final layout by the project's
sign-off command, in both modes at the SS, TT and FF corners, followed by
the project's own layout checks. The following table gives the state of
each revision.

.. list-table:: Sign-off
   :header-rows: 1
   :widths: 18 22 30 30

   * - Revision
     - Run
     - Result
     - Open items
   * - base, release 1.0
     - run 011, commit ``657f533``
     - SIGNOFF PASS with ``--release`` (30 checks passed); every own check passes
     - none
   * - pulse reject, release 1.0
     - run 011, commit ``657f533``
     - SIGNOFF PASS with ``--release`` (31 checks passed); every own check passes
     - none
   * - base, release 1.1
     - run 013, commit ``6d132fa``
     - SIGNOFF PASS with ``--release`` (30 checks passed); every own check passes
     - none
   * - pulse reject, release 1.1, metal-only
     - run 013, commit ``6d132fa``
     - SIGNOFF PASS with ``--release`` (31 checks passed); every own check passes
     - none
   * - base, release 1.2
     - run 021, commit ``f33b0d5``
     - SIGNOFF PASS with ``--release`` (30 checks passed); every own check passes
     - ``iq_data`` and ``iq_valid``'s group lose 5.6 and 5.2 ps of setup at FF against release 1.1 (section 6.3)
   * - pulse reject, release 1.2, metal-only
     - run 021, commit ``f33b0d5``
     - SIGNOFF PASS with ``--release`` (31 checks passed; ``frozen`` 11 of 11, 476 nets rerouted); every own check passes
     - ``iq_data`` loses 5.5 ps of hold at SS and 5.4 ps of setup at FF, and ``iq_valid``'s group 5.1 ps of hold at SS, against release 1.1 (section 6.3)
   * - base, release 1.3
     - run 025, commits ``000d6dc`` and ``19f6a85``
     - SIGNOFF PASS with ``--release`` (30 checks passed); every own check passes but ``check-port-margins``
     - five port margins in three groups more than 5 ps under release 1.2's (section 6.3)
   * - pulse reject, release 1.3, metal-only
     - run 025, commits ``000d6dc`` and ``19f6a85``
     - SIGNOFF PASS with ``--release`` (31 checks passed; ``frozen`` 11 of 11, 424 nets rerouted); every own check passes but ``check-port-margins``
     - eleven port margins in six groups more than 5 ps under release 1.2's (section 6.3)
   * - base, release 1.3.1
     - run 026, commit ``10f7bf5``
     - SIGNOFF PASS with ``--release`` (30 checks passed); every own check passes
     - none
   * - pulse reject, release 1.3.1, metal-only
     - run 026, commit ``10f7bf5``
     - SIGNOFF PASS with ``--release`` (31 checks passed; ``frozen`` 11 of 11, 296 nets rerouted); every own check passes but ``check-port-margins``
     - ``hrdata``'s setup at SS 5.2 ps under release 1.2's revision
   * - base, release 1.3.2
     - run 027, commit ``3d94854``
     - SIGNOFF PASS with ``--release`` (30 checks passed); every own check passes
     - none
   * - pulse reject, release 1.3.2, metal-only
     - run 027, commit ``3d94854``
     - SIGNOFF PASS with ``--release`` (31 checks passed; ``frozen`` 11 of 11, 298 nets rerouted); every own check passes
     - none
