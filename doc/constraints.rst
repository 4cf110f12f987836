.. ============================================================================
.. constraints.rst   Timing constraints, scan insertion and synthesis
.. ============================================================================

====================================
Curlew-CFE constraints and synthesis
====================================

1. Design
=========

The slice is timed in two modes, each by its own SDC in ``constraints/``:
``curlew_cfe_func.sdc`` for functional operation and ``curlew_cfe_shift.sdc``
for scan shift. Times are in ps and capacitances in fF. Both files are read
from the project root. Before the clock tree they time ideal clocks. After the
tree they are sourced again with ``::clock_tree_built`` set to 1, which
propagates the clocks and counts every port budget from the mean clock arrival
at the registers (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), so that a
budget is never spent on insertion delay.

2. Clocks
=========

The following table gives the clocks, named after their ports. They are
asynchronous to each other in both modes (section 5).

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 16 22 16 18

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 1000
     - 10000
     - 30 (func), 75 (shift)
     - 8
     - core
   * - ``hclk``
     - 2500
     - 10000
     - 75
     - 8
     - register file, fabric side of the crossings

Clock paths carry a maximum transition of 75 ps in both modes. The slow to
typical slew ratio of the kit's buffers is about 1.45 (``BUFx12f`` at 20 to
40 fF), so 75 ps at the slow corner is about 52 ps at the typical corner for
a driver-limited edge, which leaves room for wire slew under the 60 ps
typical limit of sign-off. The tree is built to meet 75 ps at the slow
corner, and a project script reads the slew at every pin of the tree
(buffers, clock gates, macro and flip-flop clock pins) in every corner and
mode and fails ``make signoff`` where one is over.

3. Ports
========

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, and
every output carries 10 fF. The following table gives the maximum input and
output delays. Every minimum delay is 0.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 38 14 15 15

   * - Interface
     - Ports
     - Clock
     - func
     - shift
   * - IQ input stream
     - ``iq_valid``, ``iq_data``, ``iq_first``, ``iq_last``, ``iq_reject``
       in, ``iq_ready`` out
     - ``clk``
     - 450
     - 3000
   * - Pixel stream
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
   * - Scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 300
     - 3000
   * - Scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 750
     - 3000
   * - Scan enable
     - ``scan_en``
     - both
     - 300, 750 (held at 0)
     - 3000
   * - Test mode
     - ``test_mode``
     - ``clk``
     - held at 0
     - 3000 (held at 1)
   * - Core reset
     - ``rst_n``
     - none
     - bounded to 1000
     - 3000 (held at 1)

The budgets leave the following time inside the slice in functional mode,
after uncertainty: 520 ps on the IQ stream, 470 ps on the pixel stream,
1325 ps on the AHB-Lite ports, and 670 ps and 1675 ps on the scan ports. The
IQ inputs therefore enter flip-flops with no logic in front of them, and
``iq_ready`` leaves one. In shift every port has 30% of the 10 ns period
outside the slice.
``hresetn`` is released synchronously to ``hclk`` and is timed as an AHB
input. ``scan_en`` reaches registers of both domains, so it carries a delay
against each clock.

4. Derates
==========

Cells and nets are derated by 5% early and late. The two SRAM macros have a
typical Liberty view only, so their lib cells (``fakeram_256x128``,
``fakeram7_256x32``) take 10% on their delays and on their setup and hold
checks, which makes the kit's 50 ps setup and hold 55 ps. OpenSTA scales a
hold margin by the early check derate, so that derate is 1.10 too.

5. Exceptions
=============

Every exception and its reason are listed below. The crossings carry a bound
and no hold check. Request and acknowledge of both handshakes pass
``cfe_sync``, and each bundle is captured while it is held, so only the spread
between the bundle's bits and its request matters, and one core period bounds
it. No exception is a full false path or a clock group.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 40 10 50

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0 scan_en``
     - func
     - flip-flops take D and clock gates their enable
   * - ``set_case_analysis 0 test_mode``
     - func
     - the core reset passes ``cfe_reset_sync``
   * - ``set_max_delay 1000 -ignore_clock_latency``, ``hclk`` to ``clk``
     - both
     - configuration bundle and its request
   * - ``set_false_path -hold``, ``hclk`` to ``clk``
     - both
     - unrelated clocks
   * - ``set_max_delay 1000 -ignore_clock_latency``, ``clk`` to ``hclk``
     - both
     - status bundle and its acknowledge
   * - ``set_false_path -hold``, ``clk`` to ``hclk``
     - both
     - unrelated clocks
   * - ``set_max_delay 1000 -ignore_clock_latency -from rst_n``
     - func
     - asynchronous reset into the first stage of ``cfe_reset_sync``, with an
       input delay of 0 that only gives the bound a launching clock
   * - ``set_false_path -hold -from rst_n``
     - func
     - the reset release is synchronized
   * - ``set_case_analysis 1 test_mode``
     - shift
     - reset synchronizer bypassed
   * - ``set_case_analysis 1 rst_n``, ``set_case_analysis 1 hresetn``
     - shift
     - both resets inactive while patterns shift

In functional mode the crossing bounds run from clock to clock. In shift
``scan_en`` has a delay against both clocks, and a bound between the clocks
would also cover its paths into the other domain, so the bounds run between
the two domains' registers (``all_registers -clock``). The shift SDC must
therefore be read after ``scan_swap.tcl`` has replaced the flip-flops.

6. Scan insertion
=================

Two scripts in ``flow/scripts`` insert scan by odb in an OpenROAD session
that holds the design. ``scan_swap.tcl`` runs after the floorplan. It
replaces every ``DFFHQN`` by the ``SDFH`` of the same drive and flavour,
keeping its name and connections, connects ``SE`` to ``scan_en`` and hangs
``SI`` on the flop's own ``QN`` until the chains are stitched, which adds no
cell and no wire. It fails on any storage cell without a scan twin.

``scan_stitch.tcl`` runs after global placement. It traces each flop's clock
through buffers and clock gates to its port, cuts the ``clk`` flops into 15
vertical strips of equal count and takes chain 15 for the ``hclk`` flops. In
each chain the flops are ordered nearest neighbour first, from the flop
nearest the chain's ``scan_in`` pin. A synchronizer's first stage
(``first_stage`` of ``cfe_sync`` and ``cfe_reset_sync``) never ends a chain.
Each ``scan_in`` enters through a ``BUFx2_ASAP7_75t_L``. The tie that the RTL
puts on ``scan_out`` is removed, and the port is driven from the last ``QN``
through a ``BUFx2_ASAP7_75t_L`` (or through the flow's port buffer, if one is
there).

Every ``SI`` takes the ``QN`` of the flop before it, so a chain inverts at
each step. The order is written to ``scan_chains.txt`` in the build folder
(``$BUILD``, else ``build/curlew_cfe``), one flop a line: chain, position,
clock, whether the flop holds its bit inverted (odd positions), and instance
name. ``scan_out`` carries the last flop's ``QN``.

Once the clock tree is built, ``scan_reorder.tcl`` keeps each chain's flops
and changes only their order. The clock leaves that a chain touches are
visited nearest first, and the flops of one leaf in nearest-neighbour order,
so that a shift path crosses from one leaf to another only once a leaf. In
the first routed layout, stitched by location alone, 3,398 hold buffers sat
on scan inputs and 3,501 more were chained behind them. The new order goes
to ``scan_chains_cts.txt``, which the scan shift check of the final netlist
reads.

In ``shift`` the first and last flop of each chain are port registers, so
both are chosen by their clock arrival, aiming 10 ps ahead of their clock's
mean. The first is taken from the 32 flops nearest the chain's ``scan_in``
buffer. The last must be a flop that reset loads, so that ``scan_out`` is
known after reset. These flops are found by propagating constants with the
core ``reset`` net at 1 and ``hresetn`` at 0, and only flops on an ungated
clock qualify, because a clock gate need not open during reset. The route
stage repairs hold on the ``scan_in`` paths with 25 ps more margin than
elsewhere, because the port buffer drives a long wire to the first flop and
the extracted path of the first routed layout came out 22 ps shorter than
its global-route estimate.

In ``shift``, ``scan_en`` has its 30% budget against both clocks, each from
its mean register arrival. Launched at the ``hclk`` mean, about 160 ps at
the slow corner, it would reach ``SE`` pins of ``clk`` flops up to 290 ps
before their own clock edge. The functional SDC holds ``scan_en`` at 0, so
the flow's hold repair never sees these paths. The clock tree stage therefore
puts a chain of ``BUFx2`` buffers behind the ``scan_en`` port buffer, long
enough to delay the whole network by the latest ``clk`` register arrival less
the ``hclk`` mean, plus 60 ps for derates and extraction. Shift setup has the
10 ns period, and in function ``scan_en`` is constant, so the delay costs
nothing there.

7. Synthesis
============

Synthesis runs ORFS with ``flow/config.mk`` and the own script
``flow/synth/synth.tcl``:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=4 \
        WORK_HOME=$PWD/build/constraints/orfs FLOW_VARIANT=lanes2 synth

The following table gives the settings that differ from the platform's.

.. list-table:: Synthesis settings
   :header-rows: 1
   :widths: 26 24 50

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - ``WC``
     - the platform maps at the fast corner by default
   * - ``ASAP7_USE_VT``
     - ``LVT SLVT``
     - LVT first for ties, buffers, clock gates and the clock tree, SLVT for
       timing repair
   * - ``ABC_DONT_USE_CELLS``
     - RVT and SLVT cells
     - ABC maps to LVT alone (section 8)
   * - ``DFF_LIB_FILE``
     - LVT sequential library
     - no SLVT or RVT flip-flop
   * - ``DONT_USE_CELLS``
     - platform list and ``DFFHQx4``
     - ``DFFHQx4`` has no scan twin. The list is set with ``override``,
       because the platform assigns it after the design's configuration
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - every unit stays a module, so its cells carry its name
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - no generic ABC pass ahead of the Liberty mapping
   * - ``ADDER_MAP_FILE``
     - empty
     - Kogge-Stone carries and ABC in place of ``FAx1`` and ``HAxp5``
   * - ``ABC_AREA``
     - 1
     - ABC's ``map`` against the 1000 ps target
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 1000
     - the core clock

The script follows the platform's hierarchical synthesis, and before the
flip-flops are mapped it splits every net into bits and names each flip-flop
after the register bit that it drives (``rename -wire -move-to-cell``), so
the netlist's registers carry their RTL names through scan insertion and
layout. ``flow/synth/synth_timing.tcl`` reads the netlist in OpenSTA at the
slow corner with the functional SDC, and ``flow/synth/unit_cells.py`` counts
the cells of each unit.

8. Results
==========

8.1 Cell count
--------------

The following table gives the standard cells of each unit, buffers and ties
included and macros excluded, for both lane counts from the same RTL and
settings. Both netlists hold the 12 macros.

.. list-table:: Cells per unit
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells, LANES = 2
     - Flip-flops, LANES = 2
     - Cells, LANES = 1
     - Flip-flops, LANES = 1
   * - ``cfe_input``
     - 281
     - 79
     - 186
     - 47
   * - ``cfe_sequencer``
     - 1,195
     - 240
     - 1,066
     - 208
   * - ``cfe_line_buffer``
     - 4,682
     - 1,081
     - 2,758
     - 555
   * - ``cfe_lane`` (all lanes)
     - 35,364
     - 1,744
     - 17,682
     - 872
   * - ``cfe_accumulator``
     - 8,664
     - 1,072
     - 4,894
     - 582
   * - ``cfe_estimator``
     - 15,637
     - 3,220
     - 15,688
     - 3,220
   * - ``cfe_registers``
     - 830
     - 165
     - 827
     - 165
   * - ``cfe_crossing``
     - 698
     - 245
     - 698
     - 245
   * - ``cfe_reset_sync``
     - 6
     - 2
     - 6
     - 2
   * - ``curlew_cfe`` itself
     - 17
     - 0
     - 17
     - 0
   * - Total
     - 67,374
     - 7,848
     - 43,822
     - 5,896
   * - Cell area (um2)
     - 8,231
     -
     - 5,381
     -

With two lanes the slice lies 17,400 cells above the planned 50,000, and with
one lane 6,200 cells below it. No cell is SLVT. The clock gates were RVT in
this count and are LVT since. Later RTL changes brought the two-lane netlist
of run 001 to 67,114 cells and 7,685 flip-flops. The counts were made by:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=4 \
        WORK_HOME=$PWD/build/constraints/orfs FLOW_VARIANT=lanes1 \
        "VERILOG_TOP_PARAMS=LANES 1" synth
   python3 flow/synth/unit_cells.py \
        build/constraints/orfs/reports/asap7/curlew_cfe/lanes1/synth_stat.json

and the same for ``FLOW_VARIANT=lanes2`` without ``VERILOG_TOP_PARAMS``.

8.2 Setting trials
------------------

The settings of section 7 were chosen from the trials below, all with two
lanes. The trial placement is a global placement without timing on a 260 x
175 um die with the macros in a row, followed by ``remove_buffers``,
``repair_design`` and placement parasitics, without timing repair. It ranks
the netlists and predicts nothing for the flow.

.. list-table:: Synthesis trials
   :header-rows: 1
   :widths: 40 14 10 18 18

   * - Variant
     - Cells
     - SLVT
     - Slack before wires (ps)
     - Slack after trial placement (ps)
   * - Chosen: area script, LVT, no adder map
     - 67,374
     - 0%
     - 208
     - -116
   * - ABC speed script
     - 57,079
     - 0%
     - 203
     - -466
   * - Stock adder map
     - 53,940
     - 0%
     - -106
     - not run
   * - LVT, RVT and SLVT offered to ABC
     - 67,537
     - 40.5%
     - 227
     - not run

8.3 Timing at synthesis
-----------------------

At the slow corner, with ideal clocks and no wires, the functional SDC gives
the following worst setup slack for each unit, by the unit of the endpoint.

.. list-table:: Setup slack at synthesis, LANES = 2
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Slack (ps)
     - Worst path
   * - ``u_estimator``
     - 208
     - ``px_ready`` to ``u_queue/ready_count[5]``
   * - ``lane[0..1].u_lane``
     - 321
     - ``operand_q_digits[0]`` to ``product_slow_re_carry[18]``
   * - outputs
     - 342
     - ``u_estimator/u_queue/output_valid`` to ``px_valid``
   * - ``u_input``
     - 451
     - ``px_ready`` to ``pixel_accepted``
   * - ``u_accumulator``
     - 618
     - ``lane[0].u_lane/gate_fast_re[10]`` to ``lane[0].sum_word[92]``
   * - ``u_line_buffer``
     - 639
     - ``u_sequencer/sample_depth[2]`` to ``bank_address[13]``
   * - ``u_sequencer``
     - 646
     - ``u_input/last_port`` to ``tile_f_demod[0]``
   * - ``u_crossing``
     - 665
     - ``u_reset_sync/second_stage`` to ``core_enable``
   * - ``hclk`` domain
     - 1,055
     - ``read_select[5]`` to ``hrdata[13]``

After the trial placement the product stage of the lanes is the worst
(``operand_sample`` to ``product_fast_re_sum``, -116 ps before timing repair),
and the estimator keeps 23 ps. Hold is not judged before the clock tree.
