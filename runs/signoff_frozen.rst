.. ---------------------------------------------------------------------------
.. signoff_frozen.rst : whole sign-off runs at the frozen outline
.. ---------------------------------------------------------------------------

=================================================
Runs W2 and W3: whole sign-off, frozen outline
=================================================

1. Runs
=======

W2 ran ``make signoff SIGNOFF_ARGS=--record`` on commit 93bcc02: every check
of ``signoff run`` on the routed and filled die of run N10 (2,673 um, RTL
and pinout as frozen at d705d45), then the project's own checks. W3 ran the
same on run N11, which is N10 with the two fixes below (commit 68f172a). In
W3 the sign-off command and the own checks were called one by one on the
layout that ``make gds`` had built, as ``make signoff`` calls them, because
that layout had been built in a folder of its own while W2 ran. Both took
about 70 minutes for the sign-off command on 7 and 8 threads.

2. Results
==========

The figures of both runs are listed below. Slack is sign-off's, at the
slow corner for setup and the worst of all corners for hold.

.. table:: Runs W2 and W3

   ================================= ============================== ==============================
   Item                              W2                             W3
   ================================= ============================== ==============================
   Verdict                           FAIL (drc), routing open       OPEN (routing, pending)
   Bench, gate-level runs            all pass                       all pass
   Coverage, lines and branches      99.76%, 99.39%                 99.76%, 99.39%
   Mutants, all and control          90%, 80%                       90%, 80%
   Setup, func and shift             +1.105 ns, +3.543 ns           +1.101 ns, +2.338 ns
   Hold                              +0.089 ns                      +0.089 ns
   Clock latency, skew, port skew    3.87 ns, 0.88 ns, 0.62 ns      3.87 ns, 0.88 ns, 0.62 ns
   Power, workload                   17.8 mW                        17.8 mW
   Static IR drop                    2.89 mV (0.24%)                2.98 mV (0.25%)
   DRC                               1 (GFil.g, GatPoly 11.55%)     0
   LVS                               clean                          clean
   Crossings                         pass, 4,842 crossings          pass, 4,842 crossings
   Scan shift, 4 chains              pass, 2,988 cycles             pass, 2,988 cycles
   Four-state run                    pass                           pass
   Electromigration                  pass, worst 1.8% (VDD pad)     pass, worst 1.8% (VDD pad)
   Board timing                      4 misses: spi_cs_n removal     68 of 68 pass; spi_cs_n
                                     -0.333 ns slow, -0.180 fast    removal +1.261 ns slow
   Floorplan and pinout check        pass                           pass
   ================================= ============================== ==============================

3. Causes and fixes
===================

W2 failed one rule of the density deck:

.. code-block:: text

   fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
   GatPoly    Density % = 11.55%  [Min = 15.00%]

The fill drew no GatPoly, and the cells alone give the smaller die 11.55%.
From N11 each Activ fill square carries a GatPoly filler square 0.2 um
larger on every side, 1.2 um from the next and from any device, which gave
22.47% (counted on the filled GDS before W3).

W2's board timing found the removal of the SPI shifter's clear short at the
falling-edge ``miso_q`` register, because ``sclk`` reaches it after
``spi_cs_n`` releases the clear (``spi_cs_n`` is timed from the falling
``sclk`` edge with a least delay of 0 ns):

.. code-block:: text

   ``spi_cs_n``  in   removal   fall to fall  0.050    -0.283      -0.333       -0.333          -0.130      -0.180       -0.180

The release is timed only in its own overlay, which the layout's repair
did not read. From N11 the functional mode of repair reads it too.

W3 ends OPEN. Its only item is the top-layer count of the bond pad ports,
pending as a fault of the check:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs         25 of 25 items passed
   PASS  gatesim     24 of 24 items passed
   OPEN  routing      4 of 5 items passed
   SIGNOFF OPEN afc_chip (not signed off): 28 passed; open: routing

The board timing of W3 meets every budget, with the SPI clear released
+1.261 ns after the falling ``sclk`` edge at slow and +0.522 ns at fast
(removal), and +10.916 ns ahead of the rising edge (recovery).

Seven mutants survived in W3, within the bench's 90% and 80%: the
``scan_en`` pad stuck at 1 and a clock gate's test enable inverted, which
the RTL bench cannot see because scan is inserted in the layout, and five
in reset and clear values (``history`` newest sample and base, the
sequencer's read tap, the detector's slot, the step unit's last square).
They are not yet shown unobservable or given better tests.
