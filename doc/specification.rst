.. ============================================================================
.. specification.rst   Curlew-CFE slice specification
.. ============================================================================

===================================
Curlew-CFE velocity estimator slice
===================================

1. Design
=========

Curlew-CFE is one color-flow velocity estimator slice of an ultrasound
imaging ASIC. Four identical slices share the image tiles of a frame. A
slice takes wall-filtered baseband IQ one tile at a time and forms, for every
pixel, the slow-time lag-one autocorrelation (between pulses), the fast-time
lag-one autocorrelation (between adjacent depth samples) and the power. On
the final pulse of the ensemble each pixel's sums are turned into a velocity,
the slow-time phase over the measured center frequency, and a set of power
and validity flags.

The slice is one flat, hardened level named ``curlew_cfe`` in ASAP7. The core
clock ``clk`` runs at 1.0 GHz and the fabric clock ``hclk`` at 400 MHz. The
sizing parameter ``LANES`` is the number of correlator lanes. The RTL accepts
one or two lanes, and the delivered design has one (section 10.1).

2. Data format and order
========================

2.1 Tiles and beats
-------------------

A tile is 16 lines by 256 depth samples, repeated for each pulse of an
ensemble of E pulses (E is ``ENSEMBLE``, 8 to 64). A beat is one transfer on
the IQ input stream and carries one sample for each lane. Lane i carries line
LANES x s + i of line group s. Beats run in this order, outermost first:

* pulse p, 0 to E - 1
* line group s, 0 to 16 / LANES - 1
* depth d, 0 to 255

A tile therefore takes E x 4096 / LANES beats, 32,768 at E = 8 and 262,144 at
E = 64 with one lane. ``iq_first`` is high on the first beat of a tile
(pulse 0, group 0, depth 0) and ``iq_last`` on the last beat of its final
pulse. ``iq_reject`` is ignored by the base revision and read by the
pulse-reject revision (section 14).

2.2 Samples
-----------

A sample x = I + jQ is two signed 16-bit numbers, I in bits 31:16 of the
lane's word and Q in bits 15:0. Lane i's word is ``iq_data[32i+31:32i]``.

2.3 Pixels
----------

A pixel is one line by a range gate of four consecutive depth samples, so a
tile has 16 x 64 = 1024 pixels. Pixel (L, g) covers depths 4g to 4g + 3 of
line L. Pixels leave on the final pulse in line-group order, gate by gate,
lane 0 first. With one lane a line group is one line, so the order is (L, 0)
to (L, 63), line by line. With two lanes it is (2s, g), (2s + 1, g),
(2s, g + 1) and so on. The tile's first pixel is (0, 0) and its last
(15, 63).

3. Signal processing
====================

The arithmetic below is exact. The reference model and the RTL implement it
bit for bit, and the testbench compares every pixel.

3.1 Lag products
----------------

For sample x(p, L, d) of pulse p, line L and depth d, with I and Q the
components of x and Ip, Qp those of the previous pulse's sample x(p - 1, L,
d), and I1, Q1 those of the previous depth sample x(p, L, d - 1):

.. code-block:: text

   slow_re = I*Ip + Q*Qp         slow_im = Q*Ip - I*Qp
   fast_re = I*I1 + Q*Q1         fast_im = Q*I1 - I*Q1
   power   = I*I + Q*Q

Each raw value is rounded and then saturated to 24 bits:

.. code-block:: text

   lag   = sat_s24((raw + 128) >>> 8)      range -2^23 to 2^23 - 1
   power = sat_u24((raw + 128) >> 8)

The raw values are exact (33 bits signed for the lags, 32 bits unsigned for
power), ``>>>`` is an arithmetic shift and the saturation clamps to the range.
Rounding rather than truncation keeps weak, stationary echoes at zero mean
phase error. The slow-time products are zero on pulse 0 of a tile, and the
fast-time products are zero at depth 0 of every line.

3.2 Gate sums and pixel sums
----------------------------

A gate sum is the sum of the four products of one range gate (26 bits,
signed for the lags, unsigned for power). Each pixel keeps five 32-bit sums
across the ensemble:

.. code-block:: text

   S_slow_re, S_slow_im, S_fast_re, S_fast_im   signed
   S_power                                        unsigned

With E at most 64 no sum can overflow 32 bits. The sums are cleared by the
first pulse of a tile, which writes its own gate sums in place of the stored
value.

3.3 Phase
---------

The phase of a lag sum (a, b), a the real and b the imaginary part, is
computed by the following fixed procedure. Phases are signed 16-bit numbers in
units of pi / 2^15, so that -32768 stands for -pi and +pi wraps to -32768.

1. If a = 0 and b = 0 the phase is 0.
2. Normalization. n is the largest shift, 0 to 31, for which both a x 2^n and
   b x 2^n still fit a signed 32-bit number. Then a' = (a << n) >>> 10 and
   b' = (b << n) >>> 10, signed 22-bit values.
3. Pre-rotation into the right half plane, with x and y 24 bits signed and z
   20 bits signed in units of pi / 2^18:

   * a' >= 0: x = a', y = b', z = 0
   * a' < 0 and b' >= 0: x = b', y = -a', z = +2^17
   * a' < 0 and b' < 0: x = -b', y = a', z = -2^17

4. Sixteen vectoring iterations, i = 0 to 15:

   * y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + T(i)
   * y < 0: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - T(i)

   T(i) = round(atan(2^-i) x 2^18 / pi), rounding halves away from zero. The
   table is given in section 3.7.
5. The phase is (z + 4) >>> 3, taken modulo 2^16 as a signed number.

3.4 Center frequency and velocity
---------------------------------

``F_DEMOD`` is the demodulation frequency as a phase advance per depth sample,
in units of pi / 2^15, so F_DEMOD = 2^16 x f_demod / f_sample. It is 17 bits
unsigned (a 5 MHz demodulation at 10 MHz sampling is 32,768). The measured
center frequency is

.. code-block:: text

   fc = F_DEMOD + phase(S_fast)          19 bits signed

and the velocity, a 16-bit signed number, is

.. code-block:: text

   m = floor(|phase(S_slow)| x 2^15 / fc)
   v = sign(phase(S_slow)) x min(32767, (m + 1) >> 1)

that is, phase(S_slow) x 2^14 / fc rounded half away from zero and saturated
symmetrically. A velocity of 16,384 at fc = 32,768 is the Nyquist velocity for
a 5 MHz center frequency at 10 MHz sampling.

3.5 Power and flags
-------------------

The reported power is

.. code-block:: text

   power_out = (S_power + 128) >> 8       24 bits unsigned, never saturates

The flags and the velocity that goes with them:

.. list-table:: Pixel flags
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - FIRST
     - the pixel is the tile's first pixel, also in a dropped tile
   * - 1
     - LAST
     - the pixel is the tile's last pixel of a complete tile
   * - 2
     - LOW_POWER
     - power_out < ``POWER_FLOOR``
   * - 3
     - HIGH_POWER
     - power_out > ``POWER_CEILING``
   * - 4
     - BAD_FREQUENCY
     - fc <= 0
   * - 5
     - ZERO_LAG
     - S_slow_re = 0 and S_slow_im = 0
   * - 6, 7
     - reserved
     - never, read as 0

Whenever any of bits 2 to 5 is set the velocity is 0.

3.6 Pixel word
--------------

The following table gives the fields of ``px_data``.

.. list-table:: Pixel word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - velocity
     - v, signed
   * - 39:16
     - power
     - power_out, unsigned
   * - 47:40
     - flags
     - section 3.5

3.7 Arctangent table
--------------------

The table holds T(i) = round(atan(2^-i) x 2^18 / pi).

.. code-block:: text

   i    0      1      2      3     4     5     6    7    8    9   10  11  12  13  14  15
   T  65536  38688  20442  10377  5208  2607  1304  652  326  163  81  41  20  10   5   3

4. Ports
========

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF. The following table lists the ports by interface and edge.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - north
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``iq_valid``
     - in
     - clk
     - west
     - beat offered
   * - ``iq_data[32*LANES-1:0]``
     - in
     - clk
     - west
     - one sample a lane (section 2.2)
   * - ``iq_first``, ``iq_last``, ``iq_reject``
     - in
     - clk
     - west
     - tile framing and pulse reject
   * - ``iq_ready``
     - out
     - clk
     - west
     - beat accepted when both valid and ready are high
   * - ``px_valid``
     - out
     - clk
     - east
     - pixel offered
   * - ``px_data[47:0]``
     - out
     - clk
     - east
     - pixel word (section 3.6)
   * - ``px_ready``
     - in
     - clk
     - east
     - pixel taken when both valid and ready are high
   * - ``hclk``
     - in
     -
     - north
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - hclk
     - north
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - clk, hclk
     - north, east end
     - scan enable, test mode, chain inputs
   * - ``scan_out[15:0]``
     - out
     - clk, hclk
     - north, east end
     - chain outputs

Both streams follow the usual valid and ready rules. A source holds its word
and valid until the transfer, and valid never waits for ready.

5. Registers
============

The register file is an AHB-Lite slave on ``hclk``. Only word accesses
(``hsize`` = 2) to word-aligned addresses are supported. A narrower access
gets a two-cycle ERROR response and has no effect. Unmapped addresses read as
zero and ignore writes with an OKAY response. Every other access has no wait
state, except a write to ``ENSEMBLE``, which takes one wait state while the
value is checked. A read in the cycle after a write to the same register
returns the new value.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xCFE1_0001 base, 0xCFE1_0101 pulse reject
     - [31:16] 0xCFE1, [15:8] revision (0 base, 1 pulse reject), [7:0] LANES
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE, [1] APPLY (write 1, reads 0), [2] ABORT (write 1, reads 0)
   * - 0x08
     - ``ENSEMBLE``
     - RW
     - 8
     - [6:0] pulses a tile, 8 to 64; other values get ERROR and no change
   * - 0x0C
     - ``F_DEMOD``
     - RW
     - 0x8000
     - [16:0] demodulation phase a sample (section 3.4)
   * - 0x10
     - ``POWER_FLOOR``
     - RW
     - 0
     - [23:0] low power threshold
   * - 0x14
     - ``POWER_CEILING``
     - RW
     - 0xFF_FFFF
     - [23:0] high power threshold
   * - 0x18
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] READY, [1] TILE_ACTIVE, [8] FRAMING_ERROR (sticky, write 1 to clear)
   * - 0x1C
     - ``TILE_COUNT``
     - RO
     - 0
     - [15:0] complete tiles since the last core reset, wrapping

Unused bits read as zero. ``ENSEMBLE``, ``F_DEMOD``, ``POWER_FLOOR``,
``POWER_CEILING`` and ``CTRL.ENABLE`` are staged values. Writing ``CTRL`` with
APPLY set copies all five, the new ENABLE included, into the applied set in
one step, and only the applied set reaches the core. STATUS.READY and
TILE_ACTIVE mirror the core: READY is high once the core is out of reset and
holds a configuration, TILE_ACTIVE while a tile is being received.
FRAMING_ERROR is set when the core reports a framing error (section 6.3) and
is cleared by writing 1. When a set and a clear meet in one cycle the set
wins.

6. Operation
============

6.1 Configuration
-----------------

The applied set is carried to the core by a handshake that repeats without
pause. A set applied by a write that completes at least 32 ``hclk`` cycles
before a tile's first beat is accepted is used by that tile. ENABLE acts as
soon as it reaches the core: while it is 0, ``iq_ready`` is low, and the
stream pauses at whatever beat it has reached. Every other field is taken by
a tile at its first beat and stays with that tile to its last pixel, so a
change during the final pulse of one tile is seen only by the next.

6.2 Flow control
----------------

``iq_ready`` is low while the core is in reset, until the core has received a
configuration after its reset, while ENABLE is 0, and while more pixels of
accepted beats have not yet left than the threshold that the Curlew-CFE
interface datasheet gives in section 3.4. With ``px_ready`` held high it stays
high, so the slice takes one sample a lane every cycle, back to back across
tiles. Each lane then closes a gate every four cycles, and on the final pulse
the slice delivers one pixel a lane every four cycles (0.25 pixels a cycle
with one lane). The estimator accepts one pixel every two cycles, so it keeps
up with one or two lanes. With ``px_ready`` low it falls before the queue can
overflow, and no pixel is ever lost. ``px_valid`` is low while the core is in
reset. Inside the slice nothing stalls.

6.3 Framing
-----------

The core follows the beat count of the tile in progress and checks the flags
on every accepted beat:

.. list-table:: Framing rules
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Outcome
   * - ``iq_first`` while waiting for a tile
     - starts a tile with this beat
   * - no ``iq_first`` while waiting after a complete tile
     - framing error, the beat is discarded, and beats are discarded up to
       the next ``iq_first``
   * - no ``iq_first`` after a reset, an abort or an error
     - discarded, with no error
   * - ``iq_first`` inside a tile
     - framing error, the tile is dropped, and this beat starts a new tile
   * - ``iq_last`` before the last beat of the final pulse
     - framing error, the tile is dropped, the beat discarded
   * - the last beat of the final pulse without ``iq_last``
     - framing error, the tile is dropped, the beat discarded
   * - the last beat of the final pulse with ``iq_last``
     - the tile is complete and ``TILE_COUNT`` increments
   * - ``iq_first`` and ``iq_last`` on one beat, in any state
     - framing error, any tile in progress is dropped, and this beat and
       every later beat up to the next ``iq_first`` are discarded

A dropped tile emits no further pixel. Pixels whose four beats were all
accepted before the beat that dropped it still leave, and none of them
carries LAST. A framing error is reported to STATUS.FRAMING_ERROR.

6.4 Abort
---------

Writing ``CTRL.ABORT`` drops the tile in progress within 32 ``hclk`` cycles,
and the core then discards beats up to the next ``iq_first``. Pixels of the
dropped tile that leave are a leading part of its pixel order, none with
LAST. An abort between tiles changes nothing but the discard state.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 14 18 18 38

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 1.0 ns
     - 30 ps
     - 8 ps
     - everything but the register file
   * - ``hclk``
     - 2.5 ns
     - 75 ps
     - 8 ps
     - register file, fabric side of the crossings

The clocks are asynchronous to each other. In scan shift both run at 10 ns.

7.2 Resets
----------

No scan flip-flop in ASAP7 has an asynchronous reset, so every register uses
a synchronous reset, and only control registers have one. Data registers
and the bundle holding registers have none.

``rst_n`` is asynchronous. It passes a two-stage synchronizer, bypassed by
``test_mode``, and takes effect at the third ``clk`` edge after it falls; it
is released at the third edge after it rises. It must stay low for at least
16 ``clk`` cycles. A core reset alone clears the sequencer, lanes, accumulator
control, estimator, output queue and the core side of both crossings.
``iq_ready`` and ``px_valid`` are low from the third edge. After the release
the core takes the applied set from the second configuration bundle that it
captures, which the fabric side loads after the release, so a set applied
during the reset is used. The Curlew-CFE interface datasheet, section 8.1,
gives the ``clk`` edge at which ``iq_ready`` can first be high. The slice
then discards beats up to the next ``iq_first``. A tile cut short by a reset
ends without LAST. The register file keeps its contents.

``hresetn`` is released synchronously to ``hclk``, as AMBA requires, and is
used directly as a synchronous reset. It must stay low for at least 8 ``hclk``
cycles. A fabric reset alone returns the registers to their reset values,
clears FRAMING_ERROR, and holds ``hreadyout`` high with OKAY. A transfer in
the first cycle after ``hresetn`` rises is served normally. The core keeps its
applied set until the registers' defaults arrive, at the time given in the
interface datasheet, section 8.2. READY, TILE_ACTIVE and ``TILE_COUNT`` read 0
until the second status bundle after the release. A fabric reset never aborts
or drops a tile. Because the default ENABLE is 0, the stream pauses at the
beat that it has reached once the defaults arrive, and the tile in progress
runs on with the set that it took at its first beat when the host applies
ENABLE again.

7.3 Modes
---------

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - ``func``
     - both clocks at speed, ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both clocks at 10 ns, ``test_mode`` = 1, ``rst_n`` and ``hresetn``
       inactive, ``scan_en`` free with its port budget

8. Crossings
============

The configuration bundle crosses from ``hclk`` to ``clk`` and the status
bundle from ``clk`` to ``hclk``. Each uses a four-phase request and
acknowledge handshake that repeats without pause. Request and acknowledge
each pass a two-stage synchronizer, and the receiving side captures the
bundle while the request is held, so every bundle is a qualified crossing.

The sending side loads its holding register only when it raises the request
and only when it is out of reset, and the holding register has no reset. A
reset of the sending side therefore never changes a bundle that the other
side may be capturing. Only the request, acknowledge and synchronizer stages
are reset.

.. list-table:: Bundles
   :header-rows: 1
   :widths: 20 80

   * - Bundle
     - Fields
   * - configuration
     - ENABLE, ENSEMBLE, F_DEMOD, POWER_FLOOR, POWER_CEILING, abort count
       (2 bits), FRESH
   * - status
     - READY, TILE_ACTIVE, framing error count (2 bits), tile count (16 bits),
       FRESH

Abort and framing errors are carried as counts, so a one-cycle event is never
missed. FRESH marks the first bundle that a side sends after its own reset.
The receiver compares a FRESH bundle's count with zero, and any other bundle's
count with the count it holds. A receiver that has itself been reset takes the
next bundle's count as its own and reports no event, and it uses the other
fields only from the bundle after that one, because the first may have been
loaded before its release. A reset of either side therefore never raises a
false abort or framing error, with the other side's clock running as the
Curlew-CFE interface datasheet, section 8.4, requires. An event shortly before a reset of either side,
or while the other side is in reset, can be lost, because the reset clears the
count that carries it. The Curlew-CFE interface datasheet, sections 8.1 and
8.2, gives these windows. A lost abort changes nothing that the reset does not
already do on the core side, and after a fabric reset the host must abort
again if it still wants to.

9. Units and memories
=====================

9.1 Units
---------

The following table lists the units, one module each.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``cfe_input``
     - port registers at the west edge, ``iq_ready`` and the output credit
   * - Tile sequencer
     - ``cfe_sequencer``
     - beat, gate, line group and pulse counts, framing, first and final
       pulse, configuration of the tile
   * - Line buffer
     - ``cfe_line_buffer``
     - four 256 x 128 banks, collection of four samples, read ahead
   * - Correlator lane
     - ``cfe_lane``
     - products, rounding, gate sums (one a lane)
   * - Accumulator
     - ``cfe_accumulator``
     - four 256 x 128 and four 256 x 32 banks, rotation, read-modify-write
   * - Estimator
     - ``cfe_estimator``
     - normalization, arctangent (``cfe_cordic``), divide (``cfe_divider``),
       flags, output queue
   * - Register file
     - ``cfe_registers``
     - AHB-Lite slave
   * - Crossings
     - ``cfe_crossing``
     - configuration and status handshakes
   * - Wrappers
     - ``cfe_sram_256x128``, ``cfe_sram_256x32``, ``cfe_clock_gate``,
       ``cfe_sync``, ``cfe_reset_sync``
     - macros, clock gate cell, synchronizers

9.2 Banking
-----------

Line L of the tile is held in line-buffer bank L mod 4 and its pixels in
accumulator bank L mod 4. Line-buffer words hold four consecutive depth
samples of one line at address {L div 4, d div 4}. Accumulator words hold one
pixel at address {L div 4, g}, the four lag sums in ``lag_bank`` (slow real in
bits 31:0, slow imaginary, fast real, fast imaginary in bits 127:96) and the
power sum in ``power_bank``. With one lane, the lane reaches all four banks
of each memory. Its read word is taken from the bank of the access through a
4:1 selection, and its write word and address go to all four banks, of which
only the addressed one is enabled. With two lanes, lane 0 reaches only banks
0 and 2, and lane 1 only banks 1 and 3, through 2:1 selections.

9.3 Line buffer schedule
------------------------

At the first beat of gate g each lane reads the previous pulse's word g + 1
of its line (word 0 of its next line at g = 63), and two beats later it
writes the word of the current pulse that it collected in gate g - 1. A bank
therefore sees at most two accesses in four beats, and they never meet. With
one lane the four banks together see at most one access a cycle. No read is
made for a beat of pulse 0, whose previous samples are zero, and no word of
the final pulse is written, because no later pulse of the tile reads it.

9.4 Accumulator schedule
------------------------

Each gate of each lane has a slot of four cycles on the bank of its line:
read at slot cycle 0, the SRAM output registered at cycle 1 after the
rotation, the five 32-bit sums registered at cycle 2, and the write at cycle 3
through the return rotation. The three stages are fixed. A lane's gates are at
least four cycles apart, so its slots never overlap, and with one lane at
most one bank pair (``lag_bank`` and ``power_bank`` of one index) is accessed
in a cycle. A slot enables no bank but its own. On pulse 0 the read is left
out and the read value is replaced by zero. On the final pulse the new sums
go to the estimator and are not written back, because the next tile starts
by clearing every pixel.

9.5 Memories
------------

.. list-table:: Macros
   :header-rows: 1
   :widths: 24 22 18 36

   * - Instances
     - Macro
     - Size
     - Contents
   * - ``line_bank[0..3]``
     - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - previous pulse, four samples a word
   * - ``lag_bank[0..3]``
     - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - four lag sums a pixel
   * - ``power_bank[0..3]``
     - ``fakeram7_256x32``
     - 8.36 x 42.0 um
     - power sum a pixel

The macros are single-port, with every signal pin on the left edge on M4.
``rd_out`` is undefined in a cycle after ``ce_in`` was low and after a write,
so it is registered only in the cycle after a read. The project simulates
each macro with its own model (a plain write, X on ``rd_out`` after an idle
or write cycle), because the kit's model ORs each write into the old word.
Their Liberty is typical only, so they are timed with a 10% derate, and every
figure that rests on them is an estimate.

10. Size and timing budgets
===========================

10.1 Lane count
---------------

The lane count is chosen at the first synthesis, as the count whose netlist
comes nearest the planned 50,000 cells. Three lanes are excluded, because 16
lines would need 6 line groups (0.89 samples a lane a cycle) and the
estimator would receive three pixels in four cycles. The first synthesis gave
67,374 cells with two lanes (35% over the plan) and 43,822 with one (12%
under), so the slice has one lane. One lane is an accepted size, and the
throughput targets are set a lane.

With one lane the slice takes one sample a cycle, and a 16-line pulse takes
16 x 256 = 4,096 beats. The core clock stays at 1.0 GHz. The lane delivers
one pixel every four beats, and the estimator, which accepts one pixel every
two cycles, is idle half the time. The lane reaches all four banks of the
line buffer and of the accumulator through a 4:1 rotation in each direction.
The planned size is corrected to the one-lane netlist of section 10.2.

10.2 Area
---------

Cell area was planned at 50,000 x 0.14 um2 = 7,000 um2. Macro area is
8 x 16.72 x 84.0 + 4 x 8.36 x 42.0 = 12,640 um2. At the starting utilization of
53% the core was planned at about 37,000 um2, roughly 236 x 157 um at 1.5:1.

The RTL is frozen with one lane, and the outline is set from the frozen
netlist. The following table gives its standard cells by unit, from the
flow's own synthesis settings (buffers and ties included, macros excluded).

.. list-table:: Cells per unit, one lane
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flip-flops
   * - ``cfe_input``
     - 186
     - 47
   * - ``cfe_sequencer``
     - 1,066
     - 208
   * - ``cfe_line_buffer``
     - 2,758
     - 555
   * - ``cfe_lane``
     - 17,682
     - 872
   * - ``cfe_accumulator``
     - 4,548
     - 419
   * - ``cfe_estimator``
     - 15,677
     - 3,220
   * - ``cfe_registers``
     - 827
     - 165
   * - ``cfe_crossing``
     - 698
     - 245
   * - ``cfe_reset_sync``
     - 6
     - 2
   * - ``curlew_cfe`` itself
     - 17
     - 0
   * - Total
     - 43,465
     - 5,733

The lane is larger than planned (17,700 cells against 13,000), because its
ten 16 x 16 products are Booth trees pipelined for 1.0 GHz, and the
estimator's 32-entry output queue and CORDIC take most of its 15,700 cells.

The floorplan stage computes the outline from the synthesized netlist and
prints it. The frozen netlist's cells take 5,582 um2 and the taps 172 um2,
so with the macros a 53% core is 229.365 x 151.470 um (34,742 um2). With a
2.16 um margin the die is 233.685 x 155.790 um (36,406 um2), 1.5:1. A later
RTL change needs a reason from a report, a review finding or a failing test.

10.3 Stage budgets
------------------

A 1,000 ps stage loses 30 ps to uncertainty and up to 5% to derating. The
accumulator's three fixed stages are budgeted as follows.

.. list-table:: Read-modify-write stages
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Path
     - Budget
   * - read
     - SRAM clock to output (240 ps with derate), 160 um of wire, 4:1
       rotation, setup
     - about 420 ps
   * - add
     - 32-bit adder
     - about 350 ps
   * - write
     - 120 um of wire to the farthest bank, SRAM setup of 55 ps, and the
       SRAM clock's lead of section 12
     - about 290 ps

The SRAM input hold of 55 ps on about 1,270 input pins is met by clocking each
SRAM about 70 ps ahead of the registers that drive it at the slow corner,
which shortens the write stage by that lead and costs it nothing that it
needs. The macros' hold is the same at every corner, because their model is
typical only, while the lead shrinks with the buffers' delay to about 40 ps
at the fast corner. With a register next to the pin (30 ps clock to output)
that leaves 40 + 30 - 55 - 8 = 7 ps, so the lead must stay at 40 ps or more
at the fast corner, and delay buffers remain the fallback where it falls
short. The ``iq_*`` inputs have 550 ps left after their 450 ps budget, so
they are registered at the west edge before any logic.

11. Floorplan
=============

The die is a 1.5:1 rectangle with the macros in one row along the south edge,
because two rows of 84 um macros do not fit a 151 um core. The row follows
the data flow west to east in four pairs. Each pair faces one channel of
14 um with the pins of both macros, and the backs of neighbouring pairs abut
with a 2 um gap. The following table gives the row.

.. list-table:: Macro row, west to east
   :header-rows: 1
   :widths: 16 44 40

   * - Channel
     - Macros (orientation)
     - Channel contents
   * - A
     - ``line_bank[0]`` (MY), ``line_bank[1]`` (R0)
     - pin wires and repeaters of banks 0 and 1
   * - B
     - ``line_bank[2]`` (MY), ``line_bank[3]`` (R0)
     - pin wires and repeaters of banks 2 and 3
   * - C
     - ``lag_bank[0]`` and ``power_bank[0]`` (MY), ``lag_bank[1]`` and
       ``power_bank[1]`` (R0)
     - pin wires and repeaters of banks 0 and 1, spare cells
   * - D
     - ``lag_bank[2]`` and ``power_bank[2]`` (MY), ``lag_bank[3]`` and
       ``power_bank[3]`` (R0)
     - pin wires and repeaters of banks 2 and 3, spare cells

A power bank stands 2.16 um (one M4 track period and eight rows) above its
lag bank, flush with the pin edge, because flush stacking puts the two
macros' edge pins too close for the M4 spacing rule. The row spans 195.9 um
of the 229.4 um core and leaves 33.5 um at the east edge.

The input stage is placed at the west edge beside the ``iq_*`` pins, above
channel A, and the lane above the line banks west of centre, so that the
line buffer's 4:1 rotation and the lane's reads lie within the first half of
the row. The accumulator registers its read word only once, after the 4:1
rotation, and one register a bit of the sums feeds the write data of all
four banks, so no register stands in a channel. The shared logic (the
rotation, the read word, the five 32-bit adders and the sums) sits above
the back gap between channels C and D. The farthest read runs from the
lowest output pin of ``lag_bank[0]`` up channel C to its mouth at 130 um
and across to the back gap, about 160 um, and the sums' broadcast to the
farthest write pin is about 120 um. Section 10.3 counts both wires. The estimator is placed at the east edge beside the
pixel pins, and the register file and the crossings at the north edge near
the AHB-Lite pins. The placement stage reports the worst read, add and write
path slack, and the run record gives it.

12. Power, clock trees and routing layers
=========================================

Signals use M1 to M7 and supplies M1 to M9. Every third M7 track, counted from
the die's left edge, is reserved for the chip and holds no shape of the block.
The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, narrow M7
straps on unreserved tracks, M8 horizontal and M9 vertical straps, and the M9
straps are the block's supply pins. M5 straps cross each macro's M4 rails.
Static IR drop is at most 3% for each rail, all of it at this level, with
3.5 mW for each 256 x 128 macro and 1.2 mW for each 256 x 32 macro.

The ``clk`` tree serves the core registers, the 12 SRAMs and the clock gates,
and the ``hclk`` tree the register file and the fabric side of the crossings.
The tree builder clusters the registers, up to 20 within 50 um on a leaf,
and takes the clock gates' clock pins as the sinks of an upper tree. It
adds no dummy loads. Its chains of delay buffers, which balance the
register tree against the gates' tree, are BUFx2 inside and keep their
last buffer. A gate whose registers arrive early on average gets delay
ahead of its clock pin, so its whole subtree moves at once, and no leaf
gets delay of its own. A tree net whose far pins exceed the slew target is
split between its buffer and copies of it on the same input, so that no
register gains a level. The SRAM clock pins are taken off the tree before
clock tree synthesis and driven afterwards by a buffer of their own for
each SRAM, tapped on the ungated tree about two levels up, which gives the
early SRAM clock of section 10.3. Repeaters at most 35 um apart carry that
clock to the macro pin, and a BUFx12f beside the pin drives its 25 fF, to
keep its slew within the clock-path limit.

The logic draws at most 17.3 mW on the workload at TT, the macros left
out. The clock network is the largest part of it, so its cells are
chosen for their energy at 1 GHz as well as for their delay. Hold slack
inside the block is at least +10 ps in every mode and corner, because the
chip's flat timing reads a block's inner hold a few ps worse than the
block's own run.

Synthesis maps to LVT and SLVT. The last setup and hold misses of the
routed layout are mended on its extracted parasitics by swapping cells
between the kit's threshold-voltage flavours, which share footprint, pins
and blockages and differ only in their implant layers, so that no wire
moves: a cell of a setup path under +25 ps at SS goes from LVT to SLVT,
and a cell of a hold path under +12 ps at FF goes to RVT, the capture
register excepted. A swap is kept only where no pin of the cell falls
under +40 ps of setup or +14 ps of hold, or over 288 ps of slew, so
mending one side makes no new near miss on the other. The kit's RVT
views of the XOR, XNOR and half-adder cells have different arcs at SS
and FF, so those cells are not taken to RVT. The targets keep 5 ps of
setup and 2 ps of hold above the limits for the difference between the
flow's extraction and sign-off's. A clock-tree pin whose slew at TT
exceeds 59 ps, 1 ps under its limit, gets its LVT driver in SLVT, kept
only where the pin's slew falls, no tree pin passes a limit and the worst
setup and hold stay at these targets.

A new base may take at most 5 ps from any port group's setup or hold
margin in the integration notes of the release before it, and its
revision at most 5 ps from the same revision's margins there. The flow
holds each port of a group to 4.5 ps under the larger of that release's
base and revision figures for its group, in ``func`` at SS and FF, and
measures it one corner a session, as the port report and sign-off time it.
The revision's routing moves no clock: it keeps every clock wire of the
base as it is, and keeps the changed nets and the nets that it routes
again off the three tracks on either side of each clock wire on M3 to M7
in the area of the change, the changed nets' route guides and 5 um round
them, since a clock stub that moves or a wire that runs beside a clock
wire shifts the arrival at the registers that the clock reaches, port
registers among them. The 0.5 ps left covers the revision's rerouting
beside the port paths.

The port-chain stage makes the coarse changes on the routed layout. An
input whose setup at FF is short while its hold at SS is over its target
loses one hold buffer of its chain. An output whose hold is short takes
hold buffers in front of its port buffer until its hold is 4 ps over its
targets, as long as its setup stays 10 ps over its own. An input whose
setup is still short has the cells of its worst setup path sized up, one
step at a time and the largest gain first, while its hold stays over its
targets and no output pin of the cell falls under +14 ps of hold. The new
and resized cells are placed with every other cell locked, and their nets
are routed again.

The threshold-voltage stage then trims each port with flavours, after the
clock-tree swaps. A port's setup and hold pull against each other, and a
flavour moves them in steps of several ps, so a port under its targets
gets the swap or pair of swaps, among every cell of its four worst paths
and the capture register of an input port in every other flavour, that
leaves the smallest shortfall summed over its four checks. One register
can launch two ports (``px_valid`` and ``scan_out[12]``), so the ports
whose paths pass a swapped cell are weighed with the one that asked. A
move is kept only where no pin of a swapped cell falls under the floors
above, the shortfall summed over all these ports falls, and none of them
but the asking port falls further under its targets. The step runs twice,
each time after a new measure.

Skew at the port registers is kept within 30 ps of each clock's mean
register arrival, because the port budgets count from that mean. In
``func`` this covers every register on a path from or to a port, the first
and last flop of each scan chain included. In ``shift`` ``scan_en`` reaches
every ``clk`` flop, so the check covers the registers of the other ports,
the first and last flop of each chain among them, and ``scan_en`` itself is
held by its 30% port budget, with its setup and hold slack measured in
every corner.

13. Test
========

Every register is a scan flip-flop (SDFH), in 16 chains stitched by placement,
15 on ``clk`` and one on ``hclk``. No chain mixes clocks or ends on a
synchronizer's first stage. Every clock gate is an ICG cell whose test enable
is ``scan_en``. In test mode the core reset synchronizer is bypassed, so
``rst_n`` controls the core reset directly.

14. Pulse-reject revision
=========================

14.1 Function
-------------

The base revision ignores ``iq_reject``. The pulse-reject revision reads it on
the first beat of each pulse of a tile, which is the beat with ``iq_first``
for pulse 0 and beat p x 4096 / LANES of the tile for pulse p. A pulse whose
first beat carries ``iq_reject`` high is rejected. The source holds the bit on
every beat of a rejected pulse, but its value on any other beat is ignored,
as it is on discarded beats and in cycles without a transfer.

A rejected pulse adds nothing to any pixel. The pulse after it adds its
fast-time lag and power but no slow-time lag, because its slow-time products
are taken against the rejected pulse. With A the set of pulses that are not
rejected, and slow(p), fast(p) and power(p) the gate sums of pulse p, the
pixel sums of section 3.2 become

.. code-block:: text

   S_slow  = sum of slow(p)    over p in A with p >= 1 and p - 1 in A
   S_fast  = sum of fast(p)    over p in A
   S_power = sum of power(p)   over p in A

which are the sums of section 3.2 when no pulse is rejected. Pulse 0 clears
the sums whether or not it is rejected, so no tile ever sees the sums of the
tile before it, and the final pulse releases the tile's pixels whether or not
it is rejected. Every beat of a rejected pulse is accepted and counted, and
flow control, framing, abort, the pixel order, FIRST, LAST and
``TILE_COUNT`` are the same with the bit high or low. The revision field of
``ID`` (section 5) reads 1.

14.2 Outcomes
-------------

The following table gives the pixels of a tile of E pulses for each use of
the bit.

.. list-table:: Pixels of the pulse-reject revision
   :header-rows: 1
   :widths: 40 60

   * - ``iq_reject`` in the tile
     - Pixels
   * - high on the first beat of pulse 0
     - pulse 0 adds nothing and pulse 1 no slow-time lag, and the previous
       tile's sums are cleared all the same
   * - high on the first beat of pulse p, 0 < p < E - 1
     - pulse p adds nothing and pulse p + 1 no slow-time lag
   * - high on the first beat of the final pulse
     - released on the final pulse, with the sums of pulses 0 to E - 2
   * - high on the first beats of pulses p and p + 1
     - neither adds anything, and pulse p + 2 adds no slow-time lag
   * - high on the first beat of every pulse
     - every sum is zero (below)
   * - high on a pulse's first beat and low on some of its other beats
     - the pulse is rejected
   * - low on a pulse's first beat and high on some of its other beats
     - the pulse counts as in the base revision

With every pulse rejected, power_out is (0 + 128) >> 8 = 0, so LOW_POWER is
set whenever ``POWER_FLOOR`` is above 0, and HIGH_POWER is never set. The
phase of a zero lag sum is 0 (section 3.3), so fc equals ``F_DEMOD`` and
BAD_FREQUENCY is set only when ``F_DEMOD`` is 0. ZERO_LAG is set, so every
velocity is 0. FIRST and LAST are set as in any other tile.

14.3 Implementation
-------------------

``iq_reject`` has a port register at the west edge like the other ``iq_*``
inputs. The sequencer loads a pulse flag from each pulse's first beat and,
while the flag is set, passes zero samples to the line buffer and the lane
in place of the pulse's own. Every product of a zero sample is zero, so the
pulse adds zero to each pixel while the accumulator's first-pulse clear and
final-pulse release run as in the base revision, and the line buffer gives
the next pulse zeros as its slow-time reference. The port register has no
reset, like the others, and the flag needs none, because the first beat of
every tile loads it.

The RTL change adds two flip-flops and about ten gates, a clear of the
sequencer's 32 sample registers, and one gate in the register file for the
revision field of ``ID``. It is made at the samples rather than beside the
accumulator banks, where a rejected pulse would need its power sum masked
before the add (26 bits) and the flag carried down the lane by about eight
more flip-flops, against 32 bits of sample here. The RTL change is kept as
a patch on the base RTL, and the revision is made on the routed base
database by a script. Release 1.0 placed new cells for it beside the cells
that they change, which needs new base layers. From release 1.1 the
revision is a metal-only change: it uses only spare cells of the base and
changes only wires and vias (section 14.4).

14.4 Metal-only change
----------------------

The base holds spare cells for metal-only changes in four groups, two
columns each, placed after global placement and legalized with the rest.
The following table gives them.

.. list-table:: Spare groups of the base
   :header-rows: 1
   :widths: 22 26 52

   * - Group
     - Place (um)
     - Cells
   * - two accumulator channels, between the lag banks 0 and 1 and 2 and 3
     - x 119 to 129 and 169 to 178, y 8 to 80
     - 36 gates each: four each of NAND2x1, NOR2x1, INVx1, AND2x2 and
       OR2x2, two each of AO21x1, OA21x2, AOI22x1, OAI22x1, XOR2x1,
       XNOR2x1, MAJx2 and BUFx2; four SDFHx1
   * - sequencer, around its sample register
     - x 14 to 20, y 102 to 130
     - 72 gates: eight each of NAND2x1 and AND2x2, six each of NOR2x1,
       INVx1 and OR2x2, four each of AO21x1, OA21x2, AOI22x1, OAI22x1,
       XOR2x1 and XNOR2x1, two MAJx2 and 12 BUFx2; four SDFHx1
   * - register file, around its read select
     - x 74 to 80, y 140 to 153
     - 36 gates: four each of NAND2x1, NOR2x1, INVx1, AND2x2, OR2x2 and
       BUFx4, two each of AO21x1, OA21x2, AOI22x1, OAI22x1, XOR2x1 and
       XNOR2x1; four SDFHx1

The sequencer's group holds twice what the pulse-reject change takes
there in logic, its 12 BUFx2 and two MAJx2 (a MAJx2 with two inputs on
one signal is a buffer) give the seven hold stages of each, and the
register file's group serves changes of its read data, such as the ``ID``
bit. Every
input of a spare is on its own TIELO cell, and the SDFHx1 are on the core
clock's tree. The base layers are on masks before a revision is made, so
a revision may only connect spares, take their inputs off their ties and
route; it adds, removes, moves, resizes and renames no cell.

Every register and gate that the change reads or drives but the ``ID``
bit's lies within 50 um of the sequencer's group: the input stage's port
registers and the sample register among its spares, and the sequencer's
depth and line counters east of it. The change is therefore mapped onto
that group, and the ``ID`` bit onto the register file's. The mapping of
section 14.3 as release 1.0 built it does not fit: its 32 AND2 at the
sample register's inputs, its AND4, AND3 and AO22 cells and its seven hold
buffers on ``iq_reject`` need masters that the group lacks or has few of.
It is re-expressed as follows, with the same RTL patch, so that the
revision's bench, its vectors and the equivalence with the patched RTL are
unchanged.

- The sample clear. Each sample register bit already loads through an
  AO21, D = enable AND beat_data OR NOT (QN OR enable), where enable is
  ``beat_valid`` through two buffers of the base. Only the AO21's enable
  input is given ``beat_valid`` AND NOT ``reject_now``: a rejected beat then
  loads zero, and the hold term stays as it is. This is the function of
  the patch, ``beat_valid ? (reject_now ? 0 : beat_data) : sample_data``,
  with one AND2 for each of the base's two enable nets in place of 32
  gates.
- The pulse begin. ``depth == 0`` is the AND of the counter's eight QN
  outputs, built as four NAND2 and two NOR2 and an AND2; ``line == 0`` is
  two OR2 of the line bits (the base inverts each QN already) and a NOR2;
  an AND2 joins them, an OR2 adds ``beat_first``, and an INV gives the
  inverse.
- The flags. ``reject_now`` is one AOI22 of the pulse begin and the QN of
  the port register and of the pulse flag, and an INV inverts it. The
  pulse flag's next state, ``beat_valid ? reject_now : pulse_reject``, is
  a second AOI22, on the base's own inverter of ``beat_valid``.
- The ``ID`` bit. One OR2 of the register file's group adds the read
  select of ``ID`` to the read data ahead of the ``hrdata[8]`` port
  buffer. The select is the output of the base's inverter after
  ``read_select[0]``, an INVx1 that already drives the port buffers of the
  read data's bits 24 to 27, 30 and 31, which only ``ID`` sets. On release
  1.1's base, with a 100 um wire to the only spare OR2 added, that INVx1
  read 335 ps of slew at SS, over Liberty's 320 ps, so the OR2 takes the
  select from the output of the nearest of those port buffers (a BUFx2
  whose input is the select, so that its port carries it) instead.
- Hold on ``iq_reject``. Release 1.1's revision held the group of
  ``iq_reject`` to +73.7 ps of hold at SS and +24.5 ps at FF (integration
  notes, section 6.3), and a release may take at most 5 ps from either.
  Five of the group's BUFx2 in a chain gave +40.5 ps at SS and +15.6 ps at
  FF (run 019), each stage about 22 ps at SS and 10 ps at FF, so the
  chain has seven.
- The flip-flops. The port register and the pulse flag are two of the
  group's SDFHx1 on ``first_port``'s clock leaf. Both join scan chain 0
  right after ``first_port``, by metal, and the chain's ends stay.

The following table gives the use of the sequencer's group by master on
the new base (the revision's ECO stage on the layout of runs 016 to 020,
with seven hold stages from run 020). The ``ID`` bit takes one OR2x2 of the register file's group, and
the groups along the channels are left whole.

.. list-table:: Spares of the sequencer's group
   :header-rows: 1
   :widths: 16 10 10 64

   * - Master
     - Used
     - Left
     - Functions
   * - NAND2x1
     - 4
     - 4
     - depth bit pairs zero
   * - NOR2x1
     - 3
     - 3
     - depth bits 0 to 3 and 4 to 7 zero, line zero
   * - INVx1
     - 2
     - 4
     - pulse begin inverted, ``reject_now`` inverted
   * - AND2x2
     - 4
     - 4
     - depth zero, depth and line zero, two sample loads
   * - OR2x2
     - 3
     - 3
     - two line bit pairs, pulse begin
   * - AO21x1, OA21x2, OAI22x1
     - 0
     - 4 each
     -
   * - AOI22x1
     - 2
     - 2
     - ``reject_now``, pulse flag next state
   * - XOR2x1, XNOR2x1
     - 0
     - 4 each
     -
   * - MAJx2
     - 0
     - 2
     -
   * - BUFx2
     - 7
     - 5
     - the seven hold stages on ``iq_reject``
   * - SDFHx1
     - 2
     - 2
     - ``iq_reject`` port register, pulse flag

The spares are taken by master and by distance, so the map depends only
on the base layout. On the new base the farthest connection of any spare
but the ``ID`` bit's is 46.4 um, from the depth counter to a NAND2, and
the ``ID`` bit's OR2 stands 25.7 um from the read data and the select
that it takes and 6.5 um from the ``hrdata[8]`` port buffer that it
drives (release 1.1: about 100 um, with no group beside the register
file). The spares have one drive each (x1 or x2); the largest load is
that of a sample-load AND2x2, 18 AO21 inputs. The ECO stage's report (``eco.rpt``)
gives every spare as built, its place, and its farthest driver and load,
and the records of runs 012 and 013 give the slack and slew of every changed net.
