.. ============================================================================
.. 022_port_chains.rst   Third attempt at the iq_* port margins: the port-chain stage
.. ============================================================================

=========================================================================
Run 022: the port-chain stage, third attempt at the ``iq_*`` port margins
=========================================================================

1. Run
======

Run 022 is a candidate, not a release. It ran in ``/work/main`` with the
build folder holding a copy of run 021's build (the release build of
``f33b0d5``), so that ``make`` ran only the stages whose inputs changed:
the new port-chain stage (``flow/scripts/port_chains.tcl``, ``make
chains``) between routing and the threshold-voltage stage, and every stage
after it, the revision's ECO included. Synthesis to routing are run 021's.
Then ``make views``, ``signoff run`` of both configurations with
``--record``, ``make own-checks`` and ``make port-margins`` of both.

The stage takes one hold buffer off each input whose setup at FF is more
than 2.3 ps under its target (release 1.1's figure less 4.5 ps) while its
hold at SS is over its own; the buffer is the one nearest the capture
register among those that both the worst hold path at SS and the worst
setup path at FF pass. The threshold-voltage stage's port step then swaps
flavours as before. ``runs/022_port_chains.txt`` is the stage's report.

2. The stage's tries
====================

- First try: the session extracted the routed database before routing.
  Extraction rewrites the router's patches, and the router's first pass
  ended with 1,291,853 markers and stopped with DRT-0206 (1,205 s). The
  stage now extracts in a session of its own (``CHAINS_STEP=extract``).
- Second and third tries were stopped before routing, when the log named
  ``px_ready`` among the chosen inputs: first with a buffer on its hold path
  only, then with one on both paths but a shortfall of setup at FF that
  this session of both corners read and a session of one corner did not
  (0.2 ps over its target there, hold at SS 1.0 ps over). The stage now
  needs a shortfall larger than 2.3 ps, the spread between the two kinds of
  session on this layout.
- Fourth try: the router stopped with DRT-1231 on
  ``u_estimator/u_queue/entry[4].early[9]/SE`` after 2,337 s, the pin that
  every ECO stage on this base met. The stage now takes off the wires of
  ``eco/access_nets.txt`` as the ECO stage does.
- Fifth try: 14 buffers off (13 ``iq_data`` bits and ``iq_valid``), 14
  joined nets and ``net4098`` routed again, markers after each pass 713,
  648, 653, 19, 5, 5, 0; 3,148 s, 22.8 GB on eight threads.

The report's last line but three ("worst setup at SS 803.8 ps") reads the
first path group's worst path, not the worst of all groups; it is wrong
and not yet mended. The threshold-voltage stage's report gives the
figures: setup +9.6 ps at SS and hold +0.3 ps at FF before its swaps.

3. Threshold-voltage stage
==========================

Setup and hold swaps 26, clock-slew swaps 3 (59.8 ps at TT), port round 1
63 swaps (48 BUFx2 to RVT), round 2 none; 92 swaps in all against run
021's 144. Ports under their targets: 38 before, 3 after (``iq_ready`` hold
at FF 71.2 ps against 72.3, ``px_valid`` and ``hrdata[18]`` hold at SS at
their targets within 0.05 ps). The written database: setup +25.4 ps at SS,
hold +12.2 ps at FF and +26.9 ps at SS.

4. Sign-off and own checks
==========================

``signoff run`` of the base: 28 checks passed, ``rebuilt`` failed; of the
revision: 29 passed, ``rebuilt`` failed. ``rebuilt`` compares the views
just written with the hand-off folder, which holds release 1.2's, so it
fails for any candidate whose layout differs; it is not a finding on the
candidate, but the candidate is not signed off. ``--record`` rewrote
``runs/signoff.csv``; that change was not committed, since the file holds
release 1.2's figures. Own checks: ``make own-checks`` exited 0 on both.
Sign-off's figures of the base: power 84.10 mW, macros 67.20 mW, so logic
16.89 mW; setup +25.4 ps at SS; hold +26.9, +21.0 and +12.2 ps at SS, TT
and FF.

5. Port groups
==============

Against release 1.1 (integration notes, section 6.3), the base against
1.1's base and the revision against 1.1's revision (``make
port-margins``; ``runs/022_port_margins.txt``):

- ``iq_data`` in, base: hold at SS 63.7 (-3.6), setup at FF 393.3
  (-3.4); revision: hold at SS 64.0 (-4.1), setup at FF 393.1 (-3.9). Run
  021: -5.6 (base setup at FF), -5.5 and -5.4 (revision).
- ``iq_valid``'s group in, base: hold at SS 71.2 (-1.6), setup at FF 395.2
  (-2.7); revision: hold at SS 71.7 (-2.0). Run 021: -5.2 and -5.1.
- ``iq_ready`` out, hold at FF: base 71.1 (-4.7), revision 71.3 (-5.5,
  **over 5**). Run 021: 72.3 and 72.6. Its port step began at 319.8 ps of
  setup at SS (target 322.8) and 73.6 ps of hold at FF, and its best pair
  of swaps (the port register to SLVT, ``u_input/_119_`` to RVT) overshot
  to 328.4 and 71.2. A probe of every single swap on the path from there
  found each to move setup at SS by 13 to 60 ps and hold at FF by 3 to 17
  ps, so no single flavour swap reaches both targets.
- Every other group of both revisions is within 5 ps of 1.1's.

6. Open
=======

- ``iq_ready``'s hold at FF in the revision, 0.5 ps beyond the 5 ps
  allowance. The iq inputs that the first two attempts missed pass.
- The stage's report line named in section 2.
- A release needs a clean-clone build of the commit with this stage; none
  was made. Release 1.2 stays the build of run 021.
