.. ============================================================================
.. interface.rst   Curlew-CFE ports, registers and transfers
.. ============================================================================

==============================
Curlew-CFE interface datasheet
==============================

1. Design
=========

Curlew-CFE is one color-flow velocity estimator slice. It takes wall-filtered
baseband IQ on a valid and ready stream at the west edge, returns one 48-bit
result per pixel on a second stream at the east edge, and is configured
through an AHB-Lite register file at the north edge. Both streams run on the
core clock ``clk`` (1.0 GHz). The register file runs on the fabric clock
``hclk`` (400 MHz), which is asynchronous to ``clk``. The configuration
crosses from the register file to the core, and the core's status crosses
back, by two four-phase handshakes that run continuously.

``LANES`` is the number of correlator lanes. The delivered design has one,
and every figure below that depends on it is given for ``LANES`` = 1 unless a
formula is shown. The arithmetic of each result is defined in the Curlew-CFE
specification, section 3, and is not repeated here.

2. Ports
========

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF. The following table lists the ports.

.. list-table:: Ports
   :header-rows: 1
   :widths: 26 6 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low (section 8.1)
   * - ``iq_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``iq_data``
     - in
     - 32 x ``LANES`` (32)
     - clk
     - one sample a lane, lane i in bits 32i + 31 to 32i, I in the upper half
   * - ``iq_first``
     - in
     - 1
     - clk
     - first beat of a tile
   * - ``iq_last``
     - in
     - 1
     - clk
     - last beat of the tile's final pulse
   * - ``iq_reject``
     - in
     - 1
     - clk
     - pulse reject, ignored by the base revision (section 3.6)
   * - ``iq_ready``
     - out
     - 1
     - clk
     - the slice takes the beat offered
   * - ``px_valid``
     - out
     - 1
     - clk
     - a pixel is offered
   * - ``px_data``
     - out
     - 48
     - clk
     - pixel word (specification, section 3.6)
   * - ``px_ready``
     - in
     - 1
     - clk
     - the sink takes the pixel offered
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released synchronously (section 8.2)
   * - ``hsel``, ``htrans``, ``hwrite``, ``hready``
     - in
     - 1, 2, 1, 1
     - hclk
     - AHB-Lite address phase control
   * - ``haddr``, ``hsize``
     - in
     - 8, 3
     - hclk
     - AHB-Lite byte address and transfer size
   * - ``hwdata``
     - in
     - 32
     - hclk
     - AHB-Lite write data
   * - ``hrdata``
     - out
     - 32
     - hclk
     - AHB-Lite read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - hclk
     - AHB-Lite transfer done and ERROR response
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     - scan shift enable and clock gate test enable
   * - ``test_mode``
     - in
     - 1
     - clk, hclk
     - bypasses the core reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, hclk
     - scan chains, connected by the flow (``scan_out`` is 0 in the RTL)

The port budgets below are counted from the mean clock arrival at the port
registers.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget
     - Notes
   * - ``iq_*``
     - 450 ps
     - input and output delay, registered at the west edge
   * - ``px_*``
     - 500 ps
     - input and output delay
   * - ``h*``
     - 1,100 ps
     - input and output delay
   * - ``scan_*``
     - 30% of the period
     - every mode

In functional mode ``scan_en`` and ``test_mode`` are 0. The rest of this
document describes functional mode.

3. Streams
==========

3.1 Transfers
-------------

Both streams follow the usual valid and ready rules. A transfer happens on a
rising ``clk`` edge at which valid and ready are both high. A source holds
its word and valid until the transfer, and valid never waits for ready.
``iq_ready`` and ``px_valid`` are low while the core is in reset.

3.2 Beat order
--------------

A tile is 16 lines by 256 depth samples for each of E pulses, where E is the
tile's ``ENSEMBLE``. A beat carries one sample for each lane, and lane i
carries line ``LANES`` x s + i of line group s. With B = 4096 / ``LANES``
beats a pulse, beat n of a tile (counted from 0) holds

.. code-block:: text

   pulse p = n div B,   line group s = (n mod B) div 256,   depth d = n mod 256

A tile has E x B beats (32,768 at E = 8 and 262,144 at E = 64 with one
lane). ``iq_first`` is high on beat 0 and ``iq_last`` on beat E x B - 1.

3.3 Pixel order
---------------

Pixel (L, g) covers depths 4g to 4g + 3 of line L, and a tile has 1,024
pixels. They leave during the final pulse, line group by line group, gate by
gate, lane 0 first, so pixel k of a tile (counted from 0) is

.. code-block:: text

   line L = LANES x (k div (64 x LANES)) + (k mod LANES),   gate g = (k div LANES) mod 64

With one lane pixel k is (k div 64, k mod 64), so the pixels leave line by
line: (0, 0), (0, 1) to (0, 63), then (1, 0) and so on to (15, 63). With two
lanes it is (0, 0), (1, 0), (0, 1), (1, 1) and so on to
(14, 63), (15, 63). The FIRST flag is set on pixel 0 of every tile, a
dropped one included, and the LAST flag only on pixel 1,023 of a complete
tile (specification, section 3.5).

3.4 Flow control
----------------

``iq_ready`` is low in each of these cases:

* the core is in reset
* no configuration has reached the core since its reset (section 6.2)
* the applied ``ENABLE`` is 0
* more than 32 - ``LANES`` pixels of accepted beats have not yet left (the
  output queue holds 32), whatever the next beat would add

With ``px_ready`` held high ``iq_ready`` stays high, so the slice takes one
beat every ``clk`` cycle, back to back across tiles. During the final pulse
the pixels then leave as their gates close, ``LANES`` pixels every four cycles
(one every fourth cycle with one lane). With ``px_ready`` high, a pixel is
taken 48 ``clk`` cycles after the edge that accepts the fourth beat of its
gate in the final pulse (48 to 50 with two lanes). While ``px_ready`` is low
the output queue holds the pixels. ``iq_ready`` falls within 3 ``clk``
cycles of the edge that accepts a beat after which more than 32 - ``LANES``
pixels of accepted beats have not yet left, and is high again within 3
``clk`` cycles of the pixel transfer that makes room in the queue. No pixel is lost or reordered, and no
result depends on ``px_ready``. While ``ENABLE`` is 0 the input pauses at
whatever beat it has reached and resumes at the next beat when ``ENABLE``
returns to 1. Pixels of beats already accepted still leave while the input is
paused.

3.5 Framing
-----------

The core follows the beat count of the tile in progress and checks
``iq_first`` and ``iq_last`` on every accepted beat. Discarded beats are
accepted (``iq_ready`` high) and add nothing to any pixel. The outcomes are
as follows.

.. list-table:: Framing outcomes
   :header-rows: 1
   :widths: 34 38 28

   * - Accepted beat
     - Outcome
     - Seen at STATUS
   * - ``iq_first`` while waiting for a tile
     - the beat starts a tile
     - TILE_ACTIVE rises
   * - no ``iq_first`` while waiting after a complete tile
     - framing error, the beat and every later beat up to the next
       ``iq_first`` are discarded
     - FRAMING_ERROR set
   * - no ``iq_first`` after a reset, an abort or a framing error
     - the beat is discarded
     - nothing
   * - ``iq_first`` inside a tile
     - framing error, the tile is dropped and this beat starts a new tile
     - FRAMING_ERROR set
   * - ``iq_last`` before the last beat of the final pulse
     - framing error, the tile is dropped and the beat discarded
     - FRAMING_ERROR set
   * - last beat of the final pulse without ``iq_last``
     - framing error, the tile is dropped and the beat discarded
     - FRAMING_ERROR set
   * - last beat of the final pulse with ``iq_last``
     - the tile is complete, its last pixel carries LAST
     - TILE_COUNT increments
   * - ``iq_first`` and ``iq_last`` on one beat, in any state
     - framing error, any tile in progress is dropped, and this beat and
       every later beat up to the next ``iq_first`` are discarded
     - FRAMING_ERROR set

A dropped tile emits no further pixel. Pixels whose four beats were all
accepted before the beat that dropped it still leave, in order and none with
LAST, and TILE_COUNT does not change.

3.6 Pulse reject
----------------

The base revision ignores ``iq_reject``. The pulse-reject revision reads it on
the first beat of each pulse, beat p x B of the tile (section 3.2), and
ignores it on every other beat, on discarded beats and in cycles without a
transfer. A source marks a rejected pulse by holding the bit high on all of
its beats, and a change of the bit after the first beat has no effect. The
beats of a rejected pulse are accepted like any other, and ``iq_ready``,
framing, the pixel order, FIRST, LAST and ``TILE_COUNT`` are the same as with
the bit low. Only the pixel values differ: a rejected pulse adds nothing to
any pixel and the next pulse adds no slow-time lag, a rejected pulse 0 still
clears the previous tile's sums, and a rejected final pulse still releases
the tile's pixels (specification, section 14). With every pulse of a tile
rejected, every pixel has velocity 0, power 0 and ZERO_LAG, and LOW_POWER
when ``POWER_FLOOR`` is above 0. The revision field of ``ID`` reads 1 in the
pulse-reject revision.

4. Registers
============

4.1 Register map
----------------

The register file is an AHB-Lite slave on ``hclk`` with 32-bit registers at
word offsets 0x00 to 0x1C. Addresses 0x20 to 0xFF are unmapped. Unused bits
read as zero and are ignored on write.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 16 10 13 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xCFE1_0001 base, 0xCFE1_0101 pulse reject
     - [31:16] 0xCFE1, [15:8] revision (0 base, 1 pulse reject), [7:0]
       ``LANES``
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE (staged), [1] APPLY (write 1, reads 0), [2] ABORT
       (write 1, reads 0)
   * - 0x08
     - ``ENSEMBLE``
     - RW
     - 8
     - [6:0] pulses a tile, 8 to 64 (staged)
   * - 0x0C
     - ``F_DEMOD``
     - RW
     - 0x8000
     - [16:0] demodulation phase a sample (staged)
   * - 0x10
     - ``POWER_FLOOR``
     - RW
     - 0
     - [23:0] low power threshold (staged)
   * - 0x14
     - ``POWER_CEILING``
     - RW
     - 0xFF_FFFF
     - [23:0] high power threshold (staged)
   * - 0x18
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] READY, [1] TILE_ACTIVE, [8] FRAMING_ERROR (sticky, write 1 to
       clear)
   * - 0x1C
     - ``TILE_COUNT``
     - RO
     - 0
     - [15:0] complete tiles since the last core reset, wrapping

A read of a staged field returns the staged value, not the one in use by the
core. A write to ``ID``, ``TILE_COUNT`` or an unmapped address is ignored. A
write to ``STATUS`` changes only FRAMING_ERROR, which a 1 in bit 8 clears.

4.2 Transfers
-------------

A transfer is taken at a rising ``hclk`` edge at which ``hsel``, ``hready``
and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and
cycles with ``hsel`` or ``hready`` low, have no effect and get no data
phase. The data phase starts at that edge, and its length and response
depend on the transfer as the following table shows. A 0 in the
``hreadyout`` column is a cycle in which the transfer is extended.

.. list-table:: Data phase of each transfer
   :header-rows: 1
   :widths: 36 16 16 32

   * - Transfer
     - ``hreadyout``
     - ``hresp``
     - Effect
   * - word read of a mapped register
     - 1
     - OKAY
     - ``hrdata`` holds the register
   * - word read of an unmapped address
     - 1
     - OKAY
     - ``hrdata`` is 0
   * - word write of ``CTRL``, ``F_DEMOD``, ``POWER_FLOOR``,
       ``POWER_CEILING`` or ``STATUS``
     - 1
     - OKAY
     - written at the edge that ends the cycle
   * - word write of ``ID``, ``TILE_COUNT`` or an unmapped address
     - 1
     - OKAY
     - none
   * - word write of ``ENSEMBLE``, value 8 to 64
     - 0, 1
     - OKAY, OKAY
     - written at the edge that ends the first cycle
   * - word write of ``ENSEMBLE``, other value
     - 0, 0, 1
     - OKAY, ERROR, ERROR
     - none
   * - any access with ``hsize`` other than 2 or ``haddr[1:0]`` other
       than 0
     - 0, 1
     - ERROR, ERROR
     - none, ``hrdata`` is 0

The ``ENSEMBLE`` check is made on the whole written word, so a word with any
bit set above bit 6 is outside the range and gets ERROR. The size and
alignment check is made first and applies to every address, unmapped ones
included, so a narrow write to ``ENSEMBLE`` gets the two-cycle ERROR without
a wait state. ``hwdata`` must be held during the wait state, as AHB requires.
The next transfer's address phase is taken at the edge that ends the data
phase, so a master may replace it with IDLE in the first ERROR cycle.
``hrdata`` is 0 in every cycle that is not the data phase of a word read.
``hreadyout`` and ``hresp`` come straight from registers, so no input reaches
them within a cycle.

4.3 Staged and applied configuration
------------------------------------

``ENSEMBLE``, ``F_DEMOD``, ``POWER_FLOOR``, ``POWER_CEILING`` and
``CTRL.ENABLE`` are staged values. A write of ``CTRL`` with APPLY set copies
all five into the applied set at the edge that ends its data phase, with the
ENABLE of the same write, and only the applied set reaches the core. A write
of ``CTRL`` without APPLY changes the staged ENABLE and nothing else. Each
write of ``CTRL`` with ABORT set is one abort command (section 6.3). APPLY
and ABORT may be set in one write, and both then take effect.

4.4 Status
----------

READY is high while the core is out of reset and holds a configuration.
TILE_ACTIVE is high while a tile is being received. TILE_COUNT counts
complete tiles since the last core reset and wraps at 2^16. These three are
copies of the core's own state, refreshed by every status bundle
(section 7), and a read returns the copy held in its data phase.
FRAMING_ERROR is set when the core reports a framing error and stays set
until a write of ``STATUS`` with bit 8 set, or a fabric reset, clears it.

5. Clock domain crossings
=========================

5.1 Handshakes
--------------

The configuration bundle crosses from ``hclk`` to ``clk`` and the status
bundle from ``clk`` to ``hclk``. Each uses a four-phase request and
acknowledge handshake that repeats without pause. The request and the
acknowledge each pass a two-stage synchronizer in the receiving clock.

The sender loads a holding register in the cycle that it raises the request,
and only when its own side is out of reset. It waits for the acknowledge,
drops the request, waits for the acknowledge to fall, and then loads the next
bundle. The receiver captures the bundle in the cycle after the synchronized
request rises and raises the acknowledge in the same cycle. The holding
register is therefore at least two receiving clock cycles old when it is
captured (2 ns for the configuration, 5 ns for the status), and it does not
change until the next handshake. Holding registers have no reset, so a reset
of the sender never changes a bundle that the receiver may be capturing.

Either clock may stop while the other runs, except during a reset of the
other side (section 8.4). Each side keeps its state, the other side keeps
the last bundle it captured, and the handshakes resume when the clock
restarts. The latencies of section 5.3 count only time in which
both clocks run.

The bundles hold the fields below.

.. list-table:: Bundles
   :header-rows: 1
   :widths: 20 80

   * - Bundle
     - Fields
   * - configuration
     - applied ENABLE, ENSEMBLE, F_DEMOD, POWER_FLOOR, POWER_CEILING, abort
       count (2 bits), FRESH
   * - status
     - READY, TILE_ACTIVE, framing error count (2 bits), tile count
       (16 bits), FRESH

5.2 Event counts
----------------

Aborts and framing errors are carried as 2-bit counts, so a one-cycle event
is never missed by the handshake. The sending side advances its count by one
at a bundle load if at least one event has happened since the previous load,
so events between two loads are merged and the count never wraps back to a
value the receiver holds. The receiver raises one event (an abort pulse in
the core, or FRAMING_ERROR in ``STATUS``) for each captured bundle whose
count differs from the reference, which is zero for a FRESH bundle and the
count it holds otherwise. FRESH marks the first bundle a side sends after
its own reset. A receiver that has itself been reset takes the count of the
first bundle it captures as its own and raises no event. It uses none of the
other fields of that bundle, which may have been loaded before its release,
and takes them from the second bundle on, which the sender always loads
after the release. Several aborts
written before the same bundle load therefore reach the core as one abort,
with the effect of one.

5.3 Latency
-----------

Each handshake cycle makes four synchronized passages, and each side acts
at the third receiving edge after the other side's change, or at the fourth
when a synchronizer resolves late. The configuration handshake therefore
repeats every 7 to 8 ``hclk`` cycles, and at worst every 10. The status
handshake repeats every 17 to 21 ns, and at worst every 28 ns. A value that
just misses a load waits for the next one and is captured three or four
receiving edges after that load. The table below gives the worst case of
this count and the largest value seen in RTL simulation, where every
synchronizer resolves at once. The simulation ran 3,000 apply writes, 1,000
abort writes and 1,000 of each status event, with the phase between the
clocks swept in 1 ps steps. The rows for ``STATUS`` after a fabric reset
and for ``iq_ready`` after a core reset come from 245 fabric resets and 625
core resets, with the phase swept in 10 and 20 ps steps, and for
``iq_ready`` the simulated column gives the earliest and the latest edge.

.. list-table:: Crossing latency
   :header-rows: 1
   :widths: 30 30 20 20

   * - From
     - To
     - Worst case
     - Simulated
   * - edge that ends a ``CTRL`` write with APPLY
     - applied set in the core
     - 29 ns (12 ``hclk``)
     - 23.0 ns
   * - edge that ends a ``CTRL`` write with ABORT
     - abort taken by the core
     - 30 ns (12 ``hclk``)
     - 24.0 ns
   * - ``clk`` edge at which a complete tile is counted
     - ``TILE_COUNT`` updated
     - 37 ns (15 ``hclk``)
     - 26.5 ns
   * - ``clk`` edge at which a framing error is counted
     - ``STATUS.FRAMING_ERROR`` set
     - 42 ns (17 ``hclk``)
     - 31.5 ns
   * - ``clk`` edge at which TILE_ACTIVE changes
     - ``STATUS.TILE_ACTIVE`` updated
     - 38 ns (16 ``hclk``)
     -
   * - first ``clk`` edge of a core reset
     - ``STATUS.READY`` and TILE_ACTIVE read 0
     - 7.5 ns (3 ``hclk``)
     - 5.0 ns
   * - first ``hclk`` edge with ``hresetn`` high
     - register defaults in the core
     - 9 ns (4 ``hclk``)
     - 8.0 ns
   * - first ``hclk`` edge with ``hresetn`` high
     - READY, TILE_ACTIVE and ``TILE_COUNT`` follow the core
     - 30 ns (12 ``hclk``)
     - 25.0 ns
   * - ``rst_n`` rising
     - ``iq_ready`` high, with ENABLE applied as 1
     - 33 ``clk`` edges
     - 22 to 26 edges

A register update is seen by a read whose address phase is taken at or after
the edge that makes it. The core's own pipeline adds the ``clk`` cycles in
the table below, counted from the edge that accepts a beat at the port or
from the edge at which a bundle's content arrives in the core.

.. list-table:: Core pipeline
   :header-rows: 1
   :widths: 44 40 16

   * - From
     - To
     - Cycles
   * - edge that accepts a beat that starts a tile, completes it or drops it
       by a framing error
     - TILE_ACTIVE changes
     - 1
   * - edge that accepts the beat that completes a tile
     - the tile is counted
     - 2
   * - edge that accepts a beat with a framing error
     - the framing error is counted
     - 2
   * - applied set in the core
     - ``iq_ready`` follows ENABLE
     - 1
   * - abort taken by the core
     - the tile in progress is dropped and TILE_ACTIVE falls
     - 1

The beat accepted at the edge at which an abort is taken is the first one
discarded, unless it carries ``iq_first``. The specification promises that a
set applied by a write that completes at least 32 ``hclk`` cycles before a
tile's first beat is accepted is used by that tile, and that an abort drops
the tile in progress within 32 ``hclk`` cycles. Both rest on the 12 ``hclk``
cycles of the crossing latency table.

6. Operation
============

6.1 Normal operation
--------------------

After both resets the core holds the registers' defaults, in which ENABLE is
0, so ``iq_ready`` stays low. The host writes the staged fields and then
``CTRL`` with ENABLE and APPLY set. The set reaches the core within
12 ``hclk`` cycles, ``iq_ready`` rises and the source streams tiles. The
host can stage and apply the next tile's configuration at any time.
TILE_COUNT advances by one for each complete tile, and FRAMING_ERROR reports
any fault in the stream until it is cleared.

6.2 Configuration
-----------------

The core receives the applied set as it stands at each configuration bundle
load, so a set that is replaced before a load may never reach the core.
ENABLE acts as soon as it reaches the core. Every other field is taken by a
tile at its first beat and stays with that tile to its last pixel. A set
applied at least 32 ``hclk`` cycles before a tile's first beat is accepted
is used by that tile, and one applied later is used by that tile or by the
next. A change during the final pulse of a tile is therefore seen only by a
later tile, and the pixels of the tile in progress keep its own values.

6.3 Abort
---------

A write of ``CTRL`` with ABORT set drops the tile in progress within
32 ``hclk`` cycles, and the core then discards beats up to the next
``iq_first`` without a framing error. Pixels of the dropped tile that leave
are a leading part of its pixel order, none with LAST, and TILE_COUNT does
not change. An abort that reaches the core between tiles (after the beat
with ``iq_last`` of a complete tile has been accepted and before the next
``iq_first``) changes nothing but the discard state, so the complete tile
keeps its LAST and its count, and beats without ``iq_first`` are then
discarded without a framing error.

7. Status updates
=================

The status bundle is loaded on the core side from the core's own state and
captured on the fabric side every 17 to 28 ns (section 5.3). While a
synchronized copy of the core's configured state is low, READY and
TILE_ACTIVE read 0 in ``STATUS`` and the fabric side clears its copies of
them, because a core in reset sends no bundle. After a core reset,
TILE_ACTIVE therefore stays 0 until a tile starts, and READY rises once,
with a status bundle that the core loads after it has taken its
configuration (section 8.1). TILE_COUNT keeps the last value received until
the first status bundle after the release brings the cleared count.

After a fabric reset, READY, TILE_ACTIVE and TILE_COUNT read 0 until the
second status bundle after the release arrives, and then follow the core.
The fabric side takes only the framing error count of the first bundle, as
its reference (section 5.2), because the core may have loaded that bundle
before the release. Section 5.3 gives the edge from which a read sees the
core's state.

8. Resets
=========

8.1 Core reset
--------------

``rst_n`` is asynchronous. It passes a two-stage synchronizer on ``clk``,
bypassed when ``test_mode`` is 1, and takes effect at the third ``clk`` edge
after it falls. It is released at the third edge after it rises, and it must
stay low for at least 16 ``clk`` cycles. A core reset alone clears the
sequencer, lanes, accumulator control, estimator, output queue and the core
side of both crossings. The register file keeps its contents. The outcomes
seen at the ports are as follows.

* ``iq_ready`` and ``px_valid`` are low from the third edge after ``rst_n``
  falls.
* A tile cut short by the reset ends without LAST, and its pixels still in
  the core are lost.
* STATUS.READY and TILE_ACTIVE read 0 within 3 ``hclk`` cycles of the reset
  taking effect.
* After the release the core takes the applied set from the second
  configuration bundle that it captures, which the fabric side loads after
  the release (section 5.2). A set applied during the reset is therefore
  used.
* ``iq_ready`` can first be high after the 22nd ``clk`` edge after
  ``rst_n`` rises, so a source can transfer a beat at the 23rd edge at the
  earliest. With ENABLE applied as 1 and the fabric out of reset, it is
  high after the 26th edge at the latest, or after the 33rd if synchronizers
  resolve late (section 5.3). From then on ``iq_ready`` follows
  section 3.4.
* The slice then discards beats up to the next ``iq_first``.
* A framing error counted less than 42 ns before the reset takes effect may
  be lost.
* An abort written while the core is in reset has no effect. It is either
  lost or arrives with the applied set before ``iq_ready`` rises, so no tile
  has started.

8.2 Fabric reset
----------------

``hresetn`` is released synchronously to ``hclk``, as AMBA requires, and is
used directly as a synchronous reset. It must stay low for at least
8 ``hclk`` cycles. A fabric reset alone has these outcomes.

* From the first ``hclk`` edge at which ``hresetn`` is low, ``hreadyout`` is
  high and ``hresp`` is OKAY, and a transfer in progress is abandoned.
* Every register returns to its reset value, FRAMING_ERROR included, and the
  abort count returns to zero without an abort.
* A transfer whose address phase is taken at the first edge with ``hresetn``
  high is served normally.
* The core keeps its applied set during the reset, and a tile in progress
  runs on with the set it took at its first beat. The registers' defaults
  reach the core within 4 ``hclk`` cycles of the release. Their ENABLE is 0,
  so ``iq_ready`` falls and the tile pauses at its current beat until the
  host applies ENABLE again. A fabric reset never aborts or drops a tile.
* READY, TILE_ACTIVE and ``TILE_COUNT`` read 0 until the second status
  bundle after the release arrives (section 7).
* An abort written in the first cycle after the release reaches the core as
  an abort. An abort whose write ends less than 12 ``hclk`` cycles before
  the reset takes effect may be lost.
* A framing error counted less than 42 ns before the reset takes effect, or
  while the fabric is in reset, may be lost or may be reported only after
  the release. One counted after the release is reported.

8.3 Both resets
---------------

When both resets are applied, in either order and with any overlap, each
side comes out of reset as described above. Because the default ENABLE is
0, ``iq_ready`` stays low until the host applies ENABLE after the fabric
release. Both event counts restart from zero, and no abort or framing
error is raised by the resets themselves.

8.4 Minimum lengths
-------------------

The minimum lengths let each side of a handshake see the other's request or
acknowledge fall, and load its next bundle, before the reset ends. The
fabric side needs at most 5 ``hclk`` edges (12.5 ns) to do so during a core
reset of at least 16 ns, and the core side at most 5 ``clk`` edges during a
fabric reset of at least 20 ns. The other side's clock must therefore run
while a side is in reset: ``hclk`` from the core reset taking effect to its
release, and ``clk`` while ``hresetn`` is low. A reset in any cycle of a handshake then
leaves the holding register unchanged while it may be captured, and the
receiver captures either the bundle held before the reset or the first
bundle after it, never a mixture of the two.

9. Concurrent requests
======================

Where two requests meet on one address or resource, the outcome is fixed as
the following table shows.

.. list-table:: Outcomes of concurrent requests
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - AHB read of a register in the cycle after a write to it (the read's
       address phase during the write's data phase)
     - the read returns the new value, also for ``ENSEMBLE`` after its wait
       state and for ``STATUS`` after a clear
   * - AHB read of ``STATUS`` or ``TILE_COUNT`` while a status bundle
       arrives
     - the read returns the value held in its data phase cycle, old or new
   * - STATUS.FRAMING_ERROR set by the core and cleared by a write in the
       same cycle
     - the set wins and the bit stays 1
   * - ``CTRL.APPLY`` during a tile
     - ENABLE acts on arrival, the other fields are used from the next tile
       whose first beat is accepted at least 32 ``hclk`` cycles later
   * - APPLY and ABORT in one write
     - both arrive in the same bundle, the tile in progress is dropped and
       the new set is used from the next tile
   * - aborts written faster than the configuration handshake
     - merged into one abort at the core
   * - ABORT during the final pulse
     - if it reaches the core before the beat with ``iq_last`` is accepted,
       the tile is dropped without LAST and without a count, otherwise the
       tile completes and the abort only sets the discard state
   * - ``px_ready`` low while pixels are due
     - the output queue holds them, ``iq_ready`` falls in time, and no
       pixel is lost or reordered
   * - ENABLE cleared during a tile
     - the input pauses at its current beat, and pixels of accepted beats
       still leave
   * - a reset of either side during a handshake
     - section 8.4, no mixed bundle, no false abort or framing error
   * - a complete tile and a framing error counted in one ``clk`` cycle
     - both are reported, TILE_COUNT increments and FRAMING_ERROR is set
   * - several framing errors within one status handshake
     - FRAMING_ERROR is set once
   * - ``iq_reject`` changing within a pulse (pulse-reject revision)
     - only its value on the pulse's first beat counts (section 3.6)
