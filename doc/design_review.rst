.. ============================================================================
.. design_review.rst   Review findings and their cover
.. ============================================================================

=====================
Curlew-CFE plan review
=====================

1. Scope
========

The plan was reviewed before design work in three independent passes that
read only the requirements and the plan: ordinary operation; limits, errors
and mode changes; and budgets. A second pass over the plan added cases 18 to
22. The change to one lane and the new macro row were reviewed again, by a
reviewer who had no part in them and read only the requirements, the
specification and the floorplan scripts. That review added cases 23 to 27,
and found no fault in the 4:1 rotation's bank schedule across line and pulse
boundaries or in the channels' track count (2,304 macro data pins, at most
61% of a channel mouth's vertical tracks). The pulse-reject revision, which
clears the samples of a rejected pulse at the sequencer rather than at the
accumulator as the plan first placed it, was reviewed in the same way from
the requirements, the specification, the interface datasheet and the RTL
patch. That review simulated the patched RTL against zeroed input streams
through rejected first, middle and final pulses, aborts, framing errors and
resets, found the sums exact, found no cheaper change at the accumulator,
and added cases 28 and 29. Each row gives the failing case, its severity, the change that answers it
and the bench run, assertion or flow run that covers it. Bench runs are named
by their plusargs (``test=...``) in the testbench.

2. Findings
===========

The following table lists every finding.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Change
     - Cover
   * - 1
     - ``px_ready`` low, one free queue entry, ``iq_ready`` still high, and a
       beat at gate phase 3 adds two pixels at once, so one is lost
     - serious
     - ``iq_ready`` is withdrawn by a credit count of every pixel already
       committed plus LANES for each register between the count and the
       accepted beat; the queue depth follows from the latency
       (specification 6.2)
     - ``test=backpressure``
   * - 2
     - three lanes give 0.89 samples a lane a cycle, a 4:1 rotation and three
       pixels in four cycles at the estimator
     - serious
     - the lane count is chosen between one and two by trial synthesis
       (specification 10.1)
     - first synthesis cell table, specification 10.1
   * - 3
     - ``F_DEMOD`` changed during tile n reaches 10 to 15 of its last pixels
     - serious
     - the configuration travels with the tile and each unit loads its own
       copy when the tile's first data reaches it (specification 6.1)
     - ``test=config``, ``test=workload``
   * - 4
     - an AHB write in the first cycle after ``hresetn`` rises is lost behind a
       reset synchronizer but answered OKAY
     - serious
     - ``hresetn`` is used directly as a synchronous reset and timed with the
       AHB budget (specification 7.2)
     - ``test=fabric_reset``, ``test=both_resets``
   * - 5
     - after a core reset in pulse 3 the slice cannot tell pulse 4 from pulse 0
       and mixes ensembles for ever
     - serious
     - ``iq_first`` marks a tile's first beat and ``iq_last`` its final
       pulse's last; the slice discards up to the next ``iq_first``
       (specification 6.3)
     - ``test=core_reset``, ``test=framing``, ``test=abort``
   * - 6
     - a slow-time lag sum of exactly zero gives about 0.55 pi from a CORDIC
       and is reported as strong flow
     - serious
     - atan2(0, 0) is 0, and a zero slow-time sum gives velocity 0 and
       ZERO_LAG (specification 3.3, 3.5)
     - ``test=zero_weak``
   * - 7
     - ``scan_en`` and the clock-gate test pins held at 1 in shift leave every
       gated register untimed in the flow, and the ``scan_en`` network untimed
     - serious
     - in shift only ``test_mode`` is held; ``scan_en`` is free with its 30%
       budget and drives every clock gate's test enable
     - sign-off timing in ``shift`` at every corner; the flow's
       ``check_setup``
   * - 8
     - separate configuration registers applied one by one, and a one-cycle
       abort missed by the handshake
     - minor
     - ``CTRL.APPLY`` commits the set; abort is carried as a count
     - ``test=config``, ``test=abort``
   * - 9
     - the pixel order was only implied and changes with LANES
     - minor
     - the order is stated (specification 2.3)
     - every bench run compares order as well as values
   * - 10
     - the two throughput figures counted cycles differently
     - minor
     - both are defined exactly (testbench, ``test=workload``)
     - ``test=workload``
   * - 11
     - ``ENSEMBLE`` of 65 overflows the 32-bit sums
     - minor
     - writes outside 8 to 64 get ERROR and leave the register unchanged
     - ``test=ensemble``
   * - 12
     - both resets were called asynchronous although every register resets
       synchronously
     - minor
     - the specification states when each reset takes effect (7.2)
     - ``test=core_reset``, ``test=fabric_reset``, ``test=both_resets``
   * - 13
     - SRAM clock pins on an upper tree level break clock slew and delay the
       registers below
     - minor
     - one buffer for each SRAM or pair, tapped about two levels up
     - clock-tree slew script and port-register skew (clock tree stage)
   * - 14
     - the clock slew target was given at the typical corner only
     - minor
     - the SDC's clock-path limit is met at the slow corner and measured by a
       project script
     - clock-tree slew script (clock tree stage)
   * - 15
     - the reason given against hold buffers was wrong
     - minor
     - the reason is restated (write-stage delay and area); delay buffers
       remain the fallback
     - hold at the fast corner in the routed run
   * - 16
     - the kit's SRAM models OR each write into the old word
     - minor
     - the project simulates the macros with its own models
     - every bench run; the sign-off configuration names the models
   * - 17
     - ``cells`` = 100,000 read as a misreading of the size
     - none
     - no change: twice the estimate on purpose; the first synthesis records
       the real count
     - first synthesis cell table
   * - 18
     - lag products shifted right by 8 round towards minus infinity; at
       ENSEMBLE = 17 a stationary weak echo alternating 32 and 32 + 2j reads
       -7.1 degrees
     - serious
     - products are rounded (add 128, then shift) before saturation
       (specification 3.1), in the model as well
     - ``test=zero_weak`` (weak17 case)
   * - 19
     - the velocity quotient had no scale, so nearly every pixel read 0;
       ``F_DEMOD`` had no unit or width; the power field's reduction was
       unstated
     - serious
     - ``F_DEMOD`` is 17 bits in units of pi / 2^15 a sample, velocity is
       phase x 2^14 / fc rounded and saturated, power is rounded down by 8
       bits (specification 3.4, 3.5)
     - every bench run that compares pixels
   * - 20
     - a fabric reset returns the abort count to 0, the core sees a change and
       drops a running tile; an abort written just after the reset is lost
     - serious
     - FRESH marks the first bundle after a reset and its count is compared
       with zero (specification 8)
     - ``test=fabric_reset``
   * - 21
     - a reset of the sending side changes a bundle while the other side
       captures it, so ENSEMBLE 64 and 8 can mix into 0 or 72
     - serious
     - holding registers have no reset and load only when the request rises
       out of reset (specification 8)
     - ``test=both_resets``
   * - 22
     - an unexpected ``iq_first`` read literally discards the good tile that
       it starts
     - serious
     - an unexpected ``iq_first`` sets the error, drops the old tile and starts
       the new one (specification 6.3)
     - ``test=framing``
   * - 23
     - with one lane the specification still gave the ID reset value
       0xCFE1_0002, the two-lane tile lengths and two delivered lanes, so a
       bench written from it fails on correct RTL
     - serious
     - ID reads 0xCFE1_0001, and sections 1 and 2.1 give the one-lane
       figures
     - ``test=registers`` (ID after the fabric reset), ``test=ensemble``
   * - 24
     - the floorplan placed capture registers in each accumulator channel,
       which the RTL does not have (one 160-bit read word after the
       rotation), and the stage budgets left out the farthest read wire of
       about 160 um and the 120 um write broadcast
     - minor
     - the channels hold only wires, repeaters and spares, the shared logic
       sits above the back gap between channels C and D, and the read and
       write budgets count both wires (specification 10.3, 11)
     - worst read, add and write slack in the placement report
   * - 25
     - the early SRAM clock was set at the slow corner only; the macros'
       hold is 55 ps at every corner, and a 63 ps lead at SS shrinks to
       about 35 ps at FF, which fails hold next to the pin
     - minor
     - the lead must stay at 40 ps or more at the fast corner, with delay
       buffers as the fallback (specification 10.3)
     - the SRAM clock table of the clock tree report (lead at FF) and
       sign-off hold at FF
   * - 26
     - the reserved M7 tracks are kept free only by the router's track
       grid; a wrong-way M7 jog could cross one
     - minor
     - no change to the grid: every M7 shape of the final layout is checked
       against the reserved tracks
     - ``make check-m7-tracks`` on the final layout
   * - 27
     - the floorplan text gave 31 um east of the macro row where the row
       leaves 33.5 um
     - minor
     - text corrected (specification 11)
     - floorplan log line FLW-0142
   * - 28
     - the register maps gave ID only as 0xCFE1_0001, so a bench written from
       them fails on the pulse-reject revision, which reads 0xCFE1_0101
     - minor
     - both values are listed (specification 5, interface datasheet)
     - the bench's ID check on each revision, four-state run on each revision
   * - 29
     - the revision's cells were placed only near the input stage and the
       sequencer, but the ID bit needs a cell at ``hrdata[8]`` on the fabric
       clock, and the new flip-flops' leaves and chains were not named
     - minor
     - the specification names all three places, each flop's clock leaf and
       chain (specification 14.3)
     - ECO report of the revision's run
