.. ---------------------------------------------------------------------------
.. power_release_2_1.rst : power recovery of release 2.1
.. ---------------------------------------------------------------------------

===========================================
Runs V1 to V4: power recovery, release 2.1
===========================================

1. Where the power went in release 2.0
======================================

The power check of release 2.0's release run W17 gave 26.22 mW for the
locked workload at the typical corner and the constraints' period. The
Power breakdown of release 2.0 (``make chip4-power-breakdown`` on W17's
sign-off folder) splits it by class, unit, clock gate and register. Its
main figures are listed below.

.. table:: Release 2.0 workload power by class (run W17)

   =========================================  ======  =====
   Class                                      mW      %
   =========================================  ======  =====
   Register clock pins                         9.479   36.2
   Clock tree, 3,915 buffers and inverters     8.103   30.9
   Ten SRAMs                                   6.623   25.3
   Clock gates, 913                            1.476    5.6
   Logic, register data, pads, leakage         0.536    2.0
   =========================================  ======  =====

The lanes took 14.7 mW, 3.6 to 3.7 mW each, of which 1.41 mW is the two
coefficient SRAMs and 1.40 mW the registers, clocked in the 63% of cycles
in which the lane gate is open. The shared units took 9.4 mW and the clock
root 1.7 mW. The notch bank, shifter and detector work 19 to 48 cycles of
a frame, yet together they took 3.7 mW: their 256 inferred gates and 433
ungated registers took every clock edge, and so did the tree that reached
them. The step unit's 413 gates, each behind a tree of its own, were open
in 1.6% of cycles on average, yet the gates and the tree above them took
1.55 mW.

The clock reaches its 6,945 pins through 36 to 41 buffer and inverter
levels. At the typical corner the pad cell takes 0.284 ns of a mean latency
of 2.95 ns (9.6%), and the latencies spread over 0.56 ns; sign-off's slow
corner gives 4.47 ns and 0.86 ns. Every one of the 913 gates drives buffers,
so the buffers of each gated group stand below its gate. No register that
is clocked in every cycle loads in more than 2,010 cycles of a frame, and the
largest groups load in under one (``transmit_mic`` of the sequencer, 96
bits, 0.32 mW).

2. Candidates
=============

Each candidate was estimated from the breakdown before it was built, as
listed below. A unit's clock power that stops with its gate is its tree,
its gates and its registers clocked in every cycle, and it stops for the
share of the frame in which the unit does no work.

.. table:: Candidates, estimated and measured

   ===  ==========================================  ===========  ===========  ================================
   No.  Candidate                                   Estimate     Measured     Outcome
   ===  ==========================================  ===========  ===========  ================================
   A    A clock gate for each of the notch bank,    4.25 mW      4.50 mW      built, release 2.1 (run V1)
        shifter, detector and step unit, open
        from its start to one cycle after its
        last work
   B    Up to 64 register bits behind an inferred   0.54 mW      0.59 mW      built, release 2.1 (run V2)
        gate, the tree behind it counted as free
        (917 gates to 577 in synthesis)
   C    SRAM selects and write enables only on      0 mW         --           not built: each enable is
        real accesses                                                         already that of one access
   D    A shallower clock tree with fewer, larger   0.5 to       --           not built
        buffers                                     1.5 mW
   E    Enables on the ungated registers of the     0.75 mW      --           not built
        sequencer, history and SPI interface
   F    A clock gate for the history unit outside   0.23 mW      --           not built
        the sweep
   ===  ==========================================  ===========  ===========  ================================

Candidate A's estimate takes 1.16 mW of the notch bank, 1.74 mW of the
shifter and 0.78 mW of the detector, of which all but their 30, 45 and 20
working cycles stop, and 1.90 mW of the step unit, which works from the
error capture to the end of the sweep, about 2,200 cycles, so that 32% of it
stops. The measured saving is larger because the clock root lost 1.0 mW
once the gates of these units were fed from four unit gates. Candidate B
was estimated from the 336 gates that synthesis left out, at 1.6 uW for a
gate clocked in every cycle.

The SRAMs take a quarter of the power, but each coefficient SRAM is selected
only in the 1,024 reads and 1,024 writes of its half of the sweep, and the
history SRAM only in its 1,024 reads and one write, which the function
needs. Candidate D would rebuild the tree, and with it the hold repair at
the fast corner, the port budgets, which count from the built tree, and the
skew that the lanes' SRAM read paths were closed on. Candidates E and F
would change the RTL of units that A leaves as released. With A and B the
power lies 1.2 mW below the target, so D to F were not built.

3. Trial runs V1 and V2
=======================

V1 and V2 built the four-lane layout to the GDS from the 2.1 RTL of commit
92e5a31 in the development build, with release 2.0's flow settings; V2 added
the bound of candidate B (commit 846aebd). Sign-off's power and slack checks
(``--only power,slack``) gave the figures below.

.. table:: Trial runs against release 2.0

   ======  =================  ==========  =============  ===========  =====
   Run     Change             Power (mW)  Setup (ns)     Hold (ns)    Gates
   ======  =================  ==========  =============  ===========  =====
   W17     release 2.0        26.216      +1.056         +0.083         913
   V1      A                  21.721      +1.115         +0.079         917
   V2      A and B            21.132      +0.913         +0.089         577
   ======  =================  ==========  =============  ===========  =====

The unit gates are open in 0.59% (detector), 0.96% (notch bank), 1.48%
(shifter) and 67.1% (step unit) of the workload's cycles in V2, that is 19,
31, 48 and 2,160 cycles a frame. Against W17, V2's tree lost 2.41 mW, the
gates 0.91 mW and the register clock pins 1.80 mW. The notch bank, shifter
and detector fell from 3.73 to 0.17 mW, the step unit from 2.10 to 1.66 mW
and the clock root from 1.72 to 0.71 mW. V2's worst setup path is 0.14 ns
below W17's but well within the period.

4. Release layout, run V3
=========================

V3 ran ``make signoff21 SIGNOFF_ARGS=--record`` on release 2.1's own
settings (commit c5f99ce), with the version partners and straps. Sign-off
ended as below, and every own check of ``make signoff21`` passed.

.. code-block:: text

   PASS  power        5 of 5 items passed, 711 s
   OPEN  routing      4 of 5 items passed, 737 s
   FAIL  drc          3 of 4 items passed, 2083 s
           fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio
           for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00) in afc_chip,
           (1600.00, 2000.00) in afc_chip
   SIGNOFF FAIL afc_chip4_release_2_1 (not signed off): 28 passed; failed: drc; open: routing;
   not applicable: frozen, rebuilt, levels, record

Two 800 um windows of the spine held 24.65% and 24.67% of Metal4 against
25%, because the spine's wires left the fill bars, 1.2 um apart, too little
room. Release 2.0's spine had passed the same rule by a small margin. The
fill script now draws Metal4 bars 0.6 um apart on release 2.1, as it draws
Metal2 on every level, and sign-off's DRC passed on V3's layout refilled so
(run V4, ``PASS drc 3 of 3 items passed``). The fill changes the GDS alone,
so V3's record and its other checks stand.

The figures of V3 against release 2.0 are listed below. The Power breakdown
of release 2.1 gives the full comparison by class and unit.

.. table:: Release 2.0 and release 2.1

   ==================================  ===================  ===================
   Figure                              W17 (2.0)            V3 (2.1)
   ==================================  ===================  ===================
   Workload power, typical corner      26.216 mW            21.399 mW
   Clock tree and gates                9.579 mW             6.546 mW
   Register clock pins                 9.479 mW             7.684 mW
   SRAMs                               6.623 mW             6.628 mW
   Clock insertion delay, slow, mean   4.466 ns             4.300 ns
   Clock skew, slow                    0.858 ns             0.864 ns
   Cells, synthesis                    45,382               44,842
   Cells, placed                       59,066               57,900
   Clock gates                         913                  577
   Utilization, routed                 57.25%               56.95%
   Setup, func, slow                   +1.056 ns            +1.000 ns
   Setup, shift, slow                  +4.383 ns            +3.923 ns
   Hold, func and shift, fast          +0.083 ns            +0.077 ns
   IR drop, VDD and VSS                0.261%, 0.227%       0.217%, 0.197%
   Electromigration, worst             2.8%                 2.3%
   ==================================  ===================  ===================

The worst setup path of V3 runs from ``filter_first`` to the filter sum
``accumulator`` of lane 3, and its worst hold path, at the fast corner,
from the step unit's ``square_first`` to the scan input of
``round_value``. The notch bank, shifter, detector and step unit, 5.83 mW
in release 2.0, take 1.79 mW, and the clock root fell from 1.72 to
0.91 mW. The lanes, history, sequencer and SRAMs take what they took.

5. Left open and unchecked
==========================

The target is met with 0.9 mW to spare, so candidates D to F of section 2
were not built. Sign-off's power check uses a zero-delay run of the
workload, so glitch power is left out, and it takes the SRAMs' power from
their typical Liberty, whose access energy depends on the duty of their
selects. The locked bench checks function only: a unit gate held open
survives as a mutant (design review, D23), and the enable terms that are
covered twice, such as the step unit's read stage beside busy, show no
failing run when one is left out. ID stays 0xAFC0_0124 (``signoff/pending``,
``release_2_1_id``).
