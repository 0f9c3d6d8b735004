.. ---------------------------------------------------------------------------
.. version_straps.rst : version tie partners and straps of release 2.1
.. ---------------------------------------------------------------------------

==================================================
Runs Y1 and Y2: version straps of release 2.1
==================================================

1. Cause
========

The first placement of release 2.1's partner tie cells put each partner in
the version tie's row, abutting it. Metal2 runs north-south on a 0.48 um
pitch, and both kit tie cells have their output pin at x 1.30 to 1.585 um of
the footprint, so the two pins stood two tracks apart. A version change then
needed a Via1 move and a Metal2 jog, two masks, where section 16.6 of the
specification asks for one via.

2. Fix
======

The partner now stands in the row directly above or below the version tie,
at the same x, each cell in its own row's orientation, so both pins lie
under the track at x + 1.44 um. Before detailed routing a Metal2 blockage
keeps that track clear from the tie's pin to the far edge of the partner's
pin. After detailed routing the blockage is removed and a Metal2 wire of
the bit's net is added from the router's Via1 on the tie's pin over the
partner's pin, with no via there, and the router's design rule check runs
on the whole database.

Y1 ran the four-lane flow to GDS on 8 threads with a copy of release 2.0's
settings whose detailed placement and detailed route hooks are those of
release 2.1, on commit e1437d6 (the route hooks committed, the settings
not). A second build from the same global route with the committed hooks
gave the same final DEF (SHA-256 prefix ``97926fa60aa174fc``). Y2 ran
``signoff run --only routing`` and ``--only drc`` on Y1's results.

The pairs and straps of Y1 are listed below (um).

===  ========================  ========================  =======  ==================
Bit  Version tie               Partner                   Track x  Strap y
===  ========================  ========================  =======  ==================
0    tielo N 1624.32 2604.42   tiehi FS 1624.32 2608.20  1625.76  2605.05 to 2609.82
1    tiehi FS 1621.44 2646.00  tielo N 1621.44 2642.22   1622.88  2647.26 to 2642.70
2    tielo N 1619.04 2604.42   tiehi FS 1619.04 2608.20  1620.48  2605.05 to 2609.82
3    tielo N 1622.40 2604.42   tiehi FS 1622.40 2608.20  1623.84  2605.05 to 2609.82
===  ========================  ========================  =======  ==================

3. Results
==========

The detailed router's report was empty, and the route stage, the floorplan
check and sign-off printed the lines below.

.. code-block:: text

   Version bit 2: Metal2 strap of u_core.u_csr.g_version[2].u_tie.q at x 1620.48 from 2605.05 to 2609.82
   Version straps: no design rule violation
   version bit 2: Metal2 strap at x 1620.48 from 2584.16 to 2609.91, Via1 on the tie's output at y 2605.05
   floorplan check: PASS (0 failures)
   OPEN  routing      4 of 5 items passed, 446 s
   PASS  drc          3 of 3 items passed, 1211 s

The routing item left open is the top-layer count of the bond pads' signal
ports, open on release 2.0 too. The wiring check of the router counts four
dead ends, one per strap end over the open pin, which section 16.6 expects.

A copy of Y1's final DEF with bit 2's Via1 moved from the version tie's pin
to the partner's pin (and the bit's net joined to the partner) passed the
router's design rule check with 0 violations and the floorplan check with
``--version-partners --version-straps``, the partner then driving the bit.
Timing, power, LVS and the other sign-off checks were not run on Y1.
