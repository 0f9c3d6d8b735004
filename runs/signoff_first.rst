.. ---------------------------------------------------------------------------
.. signoff_first.rst : first whole sign-off run on a routed die
.. ---------------------------------------------------------------------------

=========================================
Run W1: first whole sign-off, routed die
=========================================

1. Run
======

``signoff run signoff/afc_chip.toml -j 7 --record`` ran in full on the
routed and filled die of run R4 (the first outline, 3,150 um square), saved
aside so that the layout could move on, with the configuration of commit
2b9b965 less its crossing entries. Every check ran, in 70 minutes. The
decks ran without the kit's extra rules, as at a release of over 10,000
cells.

The verdict was FAIL. Five checks failed only because rows of
``signoff/pending`` had nothing left under them (power, ir, drc, lvs,
record), and three stayed open on their rows: crossings, slack and routing.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants       2 of 2 items passed
   OPEN  crossings     2 of 4 items passed
           fail unlisted/func: 463 crossings with no [[crossing]] entry
   OPEN  slack        36 of 39 items passed
   OPEN  routing       4 of 5 items passed
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 ...
   FAIL  drc           3 of 4 items passed
           fail pending/*: nothing fails under the pending row afc_chip:drc
           note: not counted: 708 markers inside black boxes, where a bond
                 pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

2. Results
==========

The figures of the run are listed below.

.. table:: Run W1

   ================================= ============================================
   Item                              Result
   ================================= ============================================
   Bench on the RTL                  12 runs, all pass
   Gate-level, both netlists         random and all-ones starts, 24 of 24 items
   Coverage                          99.75% lines, 99.38% branches
   Mutants, all and control          100% and 100%
   Setup, slow corner                func +1.422 ns, shift +2.593 ns
   Hold, fast corner                 func +0.083 ns, shift -1.349 ns
   Hold, slow corner, shift          -3.038 ns at scan_en and scan_in
   Power, workload, typical          17.8 mW
   Static IR drop                    2.75 mV (0.23%)
   DRC, main deck and density        0 markers
   LVS                               clean
   Router violations, antennas       0, 0
   ================================= ============================================

3. Diagnosis and fixes
======================

The crossings had no entries. They are now listed by scheme, and listing
them showed one fault: a core datapath reset or a ``bypass`` edge within a
bit clock of the frame's transmit handover lost the all-zero group (review
case R11, fixed before RTL freeze).

The shift hold misses came from the constraints, which count the tester's
delays from the clock edge at the pad pin, while this layout's hold repair
had run on the older form. The layout at the frozen outline repairs with
the present constraints, starts every chain on a falling-edge flip-flop so
that the scan inputs need no hold delay, and gives ``scan_en`` a hold
reserve in the flow.

The top-layer item counts the die's ports, which stand on the bond pads'
TopMetal2 openings where the bond wires land. It stays pending as a fault of
the check. DRC, LVS, power and IR passed, so their rows were removed.
Electromigration of the supply pads and rings, from this run's current
files, passed at 2.1% of the limit at worst (``make em``).
