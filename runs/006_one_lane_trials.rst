.. ============================================================================
.. 006_one_lane_trials.rst   One-lane floorplan, clock tree and ECO trials
.. ============================================================================

====================================================
Run 006: one-lane floorplan, clock tree and ECO trials
====================================================

1. Floorplan and placement
==========================

The one-lane netlist (43,465 cells, 5,733 flip-flops, flow settings) was
placed with the new macro row: line banks west, accumulator banks east of
them, four channels of 14 um. The floorplan stage printed the outline:

.. code-block:: text

   [INFO FLW-0140] Die 233.685 x 155.790 um, core 229.365 x 151.470 um (34741.9 um2)
   [INFO FLW-0141] Cells 5582.4 um2, taps 172.0 um2, macros 12640.3 um2: utilization 52.95%
   [INFO FLW-0142] Macro row ends at 198.016 um

Placement met setup with ideal clocks (+32.3 ps at SS) and left no global
route overflow (12.7% of the tracks used, M7 0.2%). The accumulator's fixed
stages had this worst slack:

.. code-block:: text

   Accumulator stages, worst setup slack at the slow corner (ps)
     read      506.3  u_accumulator/lane[0].read_word[112]/D
     add       465.1  u_accumulator/lane[0].sum_word[30]/D
     write     535.1  u_accumulator/lag_bank[0].u_ram/u_macro/wd_in[14]

``scripts/check_floorplan.tcl`` passed all 15 checks on this floorplan and
failed 5 on run 005's two-lane floorplan (macro order, channels, back gaps,
channel mouths, and ``iq_first`` among the ``iq_data`` pins).

2. Clock tree
=============

Run 005 left the tree builder's gated subtrees about 100 ps apart and
balanced them with 4,091 delay buffers ahead of the leaves. The builder was
run alone on the one-lane placement with several settings, each a session
of four threads, and the register arrivals read at SS on the placement
estimate. The following table gives the trials.

.. list-table:: Tree builder trials (clk registers, SS estimate)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Settings
     - Tree cells
     - Arrivals (ps)
     - 10th to 90th percentile
     - Group means (ps)
   * - run 005's: gates clustered two within 40 um
     - 1,607
     - 326 to 413
     - 336 to 392
     - 333 to 413
   * - the same with level balancing
     - 1,607
     - 326 to 413
     - 336 to 392
     - 333 to 413
   * - builder's own clustering, level balancing (chosen)
     - 1,578
     - 317 to 389
     - 330 to 379
     - 324 to 386
   * - chosen, without dummy loads
     - 1,028
     - 317 to 406
     - 327 to 376
     -
   * - chosen, buffers at branch points every 25 um
     - 1,739
     - 407 to 511
     - 423 to 495
     -

The chosen tree still had 13 nets over the 50 ps slew target, up to 88 ps,
all wide branch nets of the builder (83 x 76 um, 11 to 19 loads). The whole
clock tree stage was then run four times on it, each change aimed at what
the previous one showed:

.. list-table:: Clock tree stage trials
   :header-rows: 1
   :widths: 36 18 16 14 16

   * - Change
     - Register arrivals (ps)
     - Chain ends (ps from mean)
     - Hold buffers
     - Cause found
   * - slew buffers at the far pins, three rounds
     - 347 to 561
     - up to +65
     - 2,714
     - buffers chained four to six deep on long wires
   * - slew buffers a fifth of the way from the driver
     - 347 to 508
     - up to +178
     - 2,405, and -104 ps left
     - still chained, one level added each round
   * - slew buffers halfway, two rounds
     - 347 to 468
     - up to +83
     - 2,377
     - late chains end in the estimator's corner
   * - chain ends within 15 ps, chains stepping to earlier leaves
     - 347 to 468
     - -15 to +44 first, -1 to +1 last
     - 1,945
     - input registers 40 ps late below a slew buffer

The last change, in run 007, splits a slow branch between its buffer and
copies of it on the same input instead of adding a level below it.

3. Hold endpoints
=================

The clock tree stage now reports the endpoints within its 10 ps hold margin
before repair, by pin and by how launch and capture are clocked. The fourth
trial read:

.. code-block:: text

   corner pin    clocking   count  worst_ps    launch   capture
   fast   data   across       217     -42.3     197.9     262.7
   fast   data   port          88     -77.9      -8.0     194.1
   fast   scan   across       609     -61.3     185.8     245.6
   fast   scan   gate          12     -19.7     181.6     256.4
   fast   scan   port          11     -25.0      -8.0     244.0
   fast   sram   across       293     -14.9     205.7     213.8
   slow   scan   across        70     -82.7     331.4     432.7
   slow   data   port          43    -117.8      -8.0     458.2

Each group's cause:

* ``scan across``: neighbours in a chain on leaves of different subtrees,
  the capture 60 ps later on average at FF. Ordering each chain from later
  leaves to earlier ones took the group from 726 to 609 endpoints. The FF
  corner does not keep the SS order of the subtrees, which the ordering
  uses.
* ``data across``: the spread between subtrees (60 to 65 ps at FF), with
  the 8 ps uncertainty and the 10 ps repair margin on short paths.
* ``data port``, ``scan port``: input port paths, whose minimum budget
  counts from the mean arrival, into registers clocked after the mean.
* ``sram``: SRAM data pins whose drivers arrive before the drivers' mean,
  where the SRAM's lead at FF (27 to 58 ps) falls short of the 55 ps hold.

4. ECO routing on a routed database
===================================

The revision's script was tried on run 005's routed two-lane layout with a
test edit (a spare gate between two registers and a spare flop):

.. list-table:: Routing an edit on a routed database
   :header-rows: 1
   :widths: 50 20 15 15

   * - Method
     - Time
     - Peak memory
     - Markers
   * - detailed_route over the whole database
     - over 20 min, stopped
     - 28 GB
     - 1,652 after the first pass
   * - other nets held as special wiring, base access points
     - 61 s
     - 5.7 GB
     - 0
   * - the same with a new cell and ``pin_access``
     - over 5 min, stopped
     - 16 GB
     - 
   * - new cell taking the access of a placed cell of its master
     - 95 s
     - 6.4 GB
     - 0

The router, given the routed database with its own pin access, ended with
a segmentation fault while writing access points back
(``drt::io::Writer::updateDbAccessPoints``); with ``-no_pin_access`` it
did not. The revision's script holds every unchanged net and keeps the
base's access points.
