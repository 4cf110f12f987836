.. ============================================================================
.. 017_vt_stage.rst   Threshold-voltage stage on run 016's routed layout
.. ============================================================================

=========================================================
Run 017: threshold-voltage stage on run 016's routed base
=========================================================

1. Run
======

Run 016's new base met the logic power limit but missed two margins after
extraction: hold at FF read -0.1 ps against the specification's +10 ps,
and setup at SS +9.3 ps against the +20 ps that release 1.2 keeps. Both
came from a handful of endpoints. Sign-off's endpoint tables of run 016
held 5 hold endpoints under +10 ps at FF (140 under +15 ps), in func and
shift alike, and 5 setup endpoints under +20 ps at SS (10 under +30 ps);
no other corner had any. A detailed routing of the revision on that base
had taken 75 minutes (run 016), so a repair that inserts cells and routes
again would cost about as much as the base's own routing, and the kit
offers a repair that moves no wire: its LVT, SLVT and RVT flavours of one
cell have the same size, pins and blockages and differ only in their
threshold implant layers (the three cell LEFs differ in nothing else).

Run 017 built the threshold-voltage stage (``flow/scripts/vt_swap.tcl``,
``make vt``; Curlew-CFE specification, section 12) and ran it on run
016's routed database in ``/work/b16``, with the stages up to routing
kept from run 016, then the finish stage and sign-off. The stage
extracts the routed layout, reads the SDC again over it, and swaps, cell
by cell along the worst path, LVT to SLVT on setup paths under +25 ps at
SS and LVT or SLVT to RVT on hold paths under +12 ps at FF. A swap stays
only if no pin of the cell then falls under +40 ps of setup or +14 ps of
hold, or over 288 ps of slew. Three trials ran, each with a fault that
the next commit mended:

.. list-table:: Trials
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Result
     - Fault and mend
   * - ``c4ebfde``
     - 24 swaps in 72 s; the finish stage stopped (DPL-0050, no RVT
       filler); with RVT fillers, sign-off's ``lvs`` failed: 956 cells
       not at their place in the GDS, 6 M2 patches missing
     - The stream read no RVT LEF, so the DEF reader could not place
       flipped RVT cells and fillers; the database was written after
       extraction, which rewrites the router's patches. Commit
       ``f554680`` streams with the LEF of each flavour used and splits
       the stage into sessions that choose, make and time the swaps.
   * - ``f554680``
     - 24 swaps; the whole sign-off passed but ``rebuilt`` (no views
       built) and ``record`` (figures of a new base): setup +20.9 ps at
       SS on ``px_ready`` to ``u_estimator/u_queue/ready_count[5]``,
       hold +12.0 ps at FF, logic 16.888 mW
     - The stage read the SDC before the parasitics, so the port
       budgets, which count from the mean register arrival, were those
       of the estimated tree, and ``px_ready``'s path read +25.1 ps in
       the stage. Commit ``2cad726`` reads the SDC again after the
       parasitics.
   * - ``2cad726``
     - 28 swaps; section 3
     -

2. Swaps
========

With the SDC read over the extracted tree, the stage found 6 setup
endpoints under +25 ps at SS (worst +9.3 ps) and 13 hold endpoints under
+12 ps at FF (worst -0.1 ps), and set none aside. The following table
gives its 28 swaps by master; ``reports/vt_swap.rpt`` lists each cell
with the endpoint that asked for it.

.. list-table:: Swaps of commit ``2cad726`` on run 016's routed base
   :header-rows: 1
   :widths: 30 30 10 30

   * - From
     - To
     - Cells
     - Paths
   * - XOR2x2, MAJx2, INVx2 (LVT)
     - SLVT
     - 3
     - two lane product paths from ``operand_q_digits[19]`` and
       ``operand_previous[22]`` (+9.3 and +11.7 ps)
   * - NAND2x1, OAI21x1, AND2x2, NOR2x1 (LVT)
     - SLVT
     - 4
     - ``px_ready`` to the output queue's ``ready_count[5]`` (+21.3 ps)
   * - BUFx2 (LVT; hold buffers and one placement buffer)
     - RVT
     - 9
     - scan paths into the lane's input registers, the SRAM enable
       ``ce_in`` of lag bank 0
   * - SDFHx1 (LVT), as launching register
     - RVT
     - 5
     - ``u_input/data_port[2]``, ``core_tile_active``, ``error_pending``,
       ``iteration[5].next_y[2]``, ``tile_power_floor[5]``
   * - INVx1, NAND2x1, NAND3x1, AND2x2 (LVT)
     - RVT
     - 7
     - the fabric side of the crossing (``hold_tile_count``,
       ``hold_tile_active``, ``hold_error_count``) and one line-buffer
       path

An RVT BUFx2 added 2.1 to 2.5 ps at FF to the worst path, and the launching
register's SDFHx1 in RVT 8.1 ps more clock to output (run 017's probe of
that path: -0.1 ps with three hold buffers swapped gave +6.9 ps, and with
the register +15.0 ps). The kit's RVT XOR, XNOR and half-adder views have
arcs at FF that their SS views lack (STA-1111), so the stage leaves those
cells out of RVT.

The stage's three sessions took 72 s to extract and choose, and about a
minute each to make the swaps and to time the result in func and in shift.
Both modes read setup +25.1 ps at SS (func; shift +803.8 ps), hold +12.0 ps
at FF and +24.7 ps at SS, with no slew or capacitance violation.

3. Sign-off
===========

``signoff run signoff/curlew_cfe.toml`` on the layout of commit
``2cad726`` (beside the release build of section 1's last commit) ended
with SIGNOFF FAIL: 28 checks passed, ``rebuilt`` failed because no views
were written for this trial, and ``record`` because the power figures are
a new base's, not yet in ``runs/signoff.csv`` (84.09 mW against release
1.1's 86.40 mW; ``logic_power_mw`` not listed). ``slack``, ``goals``
(``hold_slack_ns`` and ``logic_power_mw`` among them), ``lvs``, ``drc``,
``electrical``, ``clocks`` and ``gatesim`` passed. The worst slack of
each mode and corner, from sign-off's endpoint tables:

.. list-table:: Worst slack at sign-off, commit ``2cad726`` on run 016's routed base (ps)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT, FF
   * - func
     - +25.1
     - +159.2
     - +228.6
     - +24.7
     - +18.0, +12.0
   * - shift
     - +803.8
     - +864.9
     - +900.0
     - +24.7
     - +18.0, +12.0

Run 016 read setup +9.3 ps at SS and hold -0.1 ps at FF on the same
wires. Sign-off's figures: ``setup_slack_ns`` 0.025056,
``hold_slack_ns`` 0.012015, ``logic_power_mw`` 16.888, ``power_mw``
84.093. DRC passed on its 77 windows with 47,546 markers in the 14 stock
rules, as in run 016.

4. Power
========

``make power-table`` on the layout of commit ``f554680`` put the logic at
16.888 mW on the workload at TT, as run 016 (16.888 mW; sign-off 16.888 mW
in both): the 24 swaps move it by less than a microwatt. The flavours'
input capacitances differ by a few percent (BUFx2 at TT: 0.550 fF in LVT,
0.534 fF in RVT, 0.566 fF in SLVT), on 24 of 47,901 cells.

5. Port groups
==============

Release 1.2 may take at most 5 ps from any port group's setup or hold
margin in the integration notes (section 6.3, release 1.1's figures). On
commit ``2cad726``'s layout, ``make port-margins`` gave falls of more than
5 ps against release 1.1 in these groups: ``iq_data`` (setup at SS -13.3
ps, hold at SS -22 ps, setup at FF -11.4 ps), ``iq_valid``, ``iq_first``
and ``iq_last``, ``iq_ready`` (setup at SS -5.6 ps), ``hrdata`` (setup at
SS -9.2 ps), ``hreadyout`` and ``hresp`` (-5.4 ps) and ``scan_out`` (setup
at SS -34 ps, at FF -18 ps). The new base's tree is later at the port
registers than 1.1's, and the port budgets count from the mean register
arrival, so the ports' own paths carry the difference.

The stage's port step (not committed in this run; committed as
``3e753c9``) mends each port of a group towards 1.1's figure less an
allowance, swapping a cell of the port's worst path and keeping the swap
only where it lessens the port's shortfall over its four checks (setup
and hold at SS and FF) and puts none of them further under target. With
an allowance of 3.5 ps it made 137 more swaps, and the falls of more than
5 ps left were ``iq_data`` setup at FF (-6.5 ps), ``iq_valid``,
``iq_first`` and ``iq_last`` hold at SS (-5.5 ps) and setup at FF (-6.2
ps), and ``iq_ready`` setup at SS (-5.6 ps).

The input groups ``iq_data`` and ``iq_valid``, ``iq_first``, ``iq_last``
pull two ways. Their capture registers' clock arrival against the mean
register arrival shrinks from SS to FF with the tree, while the external
input delay of the SDC does not: a swap that adds delay to mend hold at SS
takes it from setup at FF, and one that removes it does the reverse. No
choice of flavours on the data path meets both; the best balance found in
this run's probes was about -5.3 ps on the worse of the two. A remedy
moves the port registers' clock leaves (their arrival against the mean),
which is the tree stage's work and costs a routing; this run did not
try it.

Commit ``3e753c9`` sets the allowance to 4.5 ps, leaving 0.5 ps for the
difference between the stage's timing and the port report's (0.4 ps on
``iq_data[26]`` in this run). Its result on the same routed layout is in
the record of run 018, section 5: three groups still fell by more than 5
ps, by 0.1 to 1.2 ps.
