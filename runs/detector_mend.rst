.. ---------------------------------------------------------------------------
.. detector_mend.rst : runs of the detector mend, releases 1.3 and 2.2
.. ---------------------------------------------------------------------------

===================================
Detector mend runs
===================================

1. Cause
========

The adaptive notch of the detector computed ``q0 = sat24(x_new -
rsh(b1 q1 + b2 q2, 16))`` with q1 and q2 of 24 bits, in both reference
models and in the RTL of both dies. q0 is the output of the all-pole half
of the notch, whose gain near its pole is about ``1 / ((1 - rho) 2 sin w0)``,
36 dB at 1.36 kHz and 45 dB at 500 Hz at the reset ANF_RHO of 0xF852. A tone
above about -30 dBFS therefore drove q0 into its clamp, the recursion was no
longer linear, and the sign-sign update settled where the clamping
balanced. At 0.5 of full scale a 1 kHz tone took ANF_COEF to its lower limit
of -131,072, and a notch frozen from such a coefficient lowered a howl at the
DAC by a few dB. The same recursion with 10 guard bits in q0, q1 and q2,
saturated only there, settles within a few Hz of every tone from 200 Hz to
7 kHz at up to full scale. That is the datapath's own convention of guard
bits in the sums and saturation at the output.

The mend carries q0, q1 and q2 at 34 bits (Bellwort-AFC design
specification, sections 6.4 and 18). The time-shared multiplier of the
detector is 18 by 18 bits, and each 34-bit factor passes in the same two
issue slots as before, so no cycle of the frame moves.

2. Function runs
================

The runs below decided the change of function. J8 and J9 are the runs that
show the new bench run failing before the mend.

.. table:: Function runs

   ====  ==========================================================  =================================================
   Run   What ran                                                    Result
   ====  ==========================================================  =================================================
   J6    Two-lane bench, ``signoff run signoff/afc_chip.toml --only  PASS, 12 runs, ``howl_tone`` among them
         lock,design,bench``, final vectors
   J7    Four-lane function checks, ``--only                         PASS: bench 12 runs; mutants 86.7% and 80%, the
         lock,design,bench,mutants,coverage``, with ``howl_tone``    8 survivors of W19; coverage 99.52% and 99.08%
         as a second bench entry
   J8    Two-lane bench with the new vectors on the RTL of commit    FAIL, bench 15 of 17: ``howl_tone`` and
         1920f70 (release 1.2's function, 24-bit detector)           ``nco_turn`` mismatch
   J9    Four-lane bench with the new vectors on release 2.1's       FAIL: ``howl_tone`` 40 mismatches, ``nco_turn``
         detector, and ``make bench-run`` on the same RTL            10; ``bench-run`` exit 1
   ====  ==========================================================  =================================================

The first mismatches of J8 were the lines below. The expected 0xFFFE09CA is
997.5 Hz, the 24-bit detector's 0xFFFE1F5C 1,791.7 Hz.

.. code-block:: text

   [22002.621 us] MISMATCH operation 9 (frame 704): register 0x12 expected fffe09ca got fffe1f5c
   [22031.421 us] MISMATCH operation 15 (frame 704): register 0x12 expected 0001ffff got 0001dd22

The project's own run of ``howl_tone`` on release 2.1's detector (J9)
ended as below.

.. code-block:: text

   [20940.721 us] MISMATCH operation 8 (frame 670): register 0x12 expected fffe09f7 got fffe1ce1
   ERROR: chip4/tb/afc_chip_tb.sv:289: afc_chip_tb: 40 mismatches
   FAIL: simulator exit 1, see build/tone_old/run/run.log

The generators write no vectors unless the model meets the bounds of the
run, and both were seen to stop with q0 clamped at 24 bits in a scratch copy
of the model. The figures are listed below.

.. table:: Run ``howl_tone`` in the models

   ==============================  ==========================  ==========================
   Figure                          Two-lane model              Four-lane model
   ==============================  ==========================  ==========================
   Frames, operations              1,163, 46                   1,252, 236
   Bound on the mean of ANF_COEF   3 Hz (every read 10 Hz)     6 Hz
   Bound on the depth of notch 3   20 dB                       15 dB
   1 kHz, mended                   1,000.5 Hz                  999.1 Hz
   400 Hz, mended                  400.8 Hz                    399.1 Hz
   Depth of notch 3, mended        29.5 dB                     21.8 dB
   1 kHz, q0 clamped at 24 bits    990.6 Hz                    818.5 Hz
   400 Hz, q0 clamped at 24 bits   361.4 Hz                    86.3 Hz
   Depth, q0 clamped at 24 bits    10.1 dB                     1.0 dB
   ==============================  ==========================  ==========================

The two-lane run steps HOWL_STEP from 0xFF to 0x10 and then to 0x01, and
the four-lane run from 0xFF to 0x10 only. At 0x10 the coefficient swings
about 55 Hz around a 400 Hz tone, so the four-lane depth depends on the
frame of the freeze (9 to 35 dB over trial settle lengths), and its bound
is the lower one. The vectors of every earlier run keep their stimulus.
Only ``nco_turn`` expects other ANF_COEF values, because its 50 Hz tone at
0.45 of full scale no longer clamps q0. Its reads after the two limits of
the coefficient stay in frames 522 and 1712, where they were, although the
mended detector reaches the lower limit in frame 1,806 instead of 1,711.

The model tests pass (104 in each model). With q0 clamped at 24 bits, 23 of
the 33 new two-lane cases and 17 of the 24 new four-lane cases fail, all but
the quietest tones. The unit benches of the detector, run by hand in the
simulator, pass with 34-bit state, and the 24-bit detector fails them
(10,684 checks on the two-lane bench, from frame 14 of a loud segment on the
four-lane bench). The induction proof of the four-lane unit clock gates and
the twin bench pass with the mended detector.

Sign-off takes twelve runs of a bench. The two-lane bench runs ``spi_abort``
and then ``reset_in_read`` in one entry (``+then``), whose pins were seen to
equal those of the two runs alone, and the locked four-lane bench runs
``howl_tone`` as a second bench entry, for mutants and coverage, and in
``make release21-bench-run``. Coverage of the four-lane RTL fell from 99.76%
to 99.52% of lines and from 99.39% to 99.08% of branches, because no chip
bench run reaches the saturation of q0 at 34 bits. Only the unit benches
reach it. The runs of the four-lane bench took 42 s together before
``howl_tone`` and take about 13 s more, against the 40 s that sign-off
asks for.

3. Layout runs
==============

The runs below built the layouts on this machine. Slack is that of
sign-off's slack check (slow corner for setup, fast for hold, func mode).

.. table:: Layout runs

   ====  ========  ==================================================  =========  ========  ========  ====================
   Run   Commit    What ran                                            Setup      Hold      Cells     Final DEF
   ====  ========  ==================================================  =========  ========  ========  ====================
   J1    1920f70   Four-lane release 2.1 to GDS, ``make                --         --        44,842    ``8801de07ee67fbd7``
                   release21-gds``
   J2    c2c3345   Two-lane die from the folded sources of release     +1.146     +0.085    34,262    --
                   1.2, ``make signoff-base``
   J3    d681381   Two-lane die with the mend, to GDS                  +1.179     +0.085    34,969    ``132b1e111c07cee3``
   J4    d681381   Four-lane die with the mend, to GDS                 +1.043     +0.088    45,510    ``35010a17de46ff6a``
   J5    c2c3345   Release 2.0 rebuilt, ``make rebuild-releases``      --         --        45,382    ``0a4ec09adf36897d``
   ====  ========  ==================================================  =========  ========  ========  ====================

J1 rebuilt release 2.1's layout to the final DEF of V3 and W19 on this
machine, so the tools and kit give the same layout as before. J2 laid out
the two-lane die from its RTL for the first time since release 1.0. Its
sign-off passed every check but two: the top-layer item of routing, which
stays pending as a fault of the check, and the record, whose rows were those
of release 1.0's layout (wire length 2.623 against 2.440 m, excepted
endpoints 10,964 against 10,944). Every own check passed. J5 shows that the
changes to comments, to the constraints' comments and to the synthesis
script left release 2.0's layout as released.

The mend adds 707 cells to the two-lane die and 668 to the four-lane die,
and setup and hold stay within a few ps of the figures before it. The
detector's own paths are not among the worst of either die.

4. Release run W21
==================

Releases 1.3 and 2.2 are commit 4c23af9. W21 ran ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record BOARD_TIMING_RUN=W21 VIEWS_RUN=W21`` from
a clean clone of that commit with an empty ``build/`` and an empty
``HOME``, from 21:45 to 23:40 UTC on 23 December 2026 (115 minutes). It
built and signed off the two-lane die (``make signoff-base``) and then the
four-lane die (``make signoff21``), each with its own checks, and wrote the
record rows of both in ``runs/signoff.csv``. The verdict lines were as below.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 3488 s
           fail final/test=nco_turn: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL afc_chip (not signed off): 28 passed; failed: gatesim; open: routing; not applicable: frozen, rebuilt, levels, record
   make signoff: failed: sign-off
   OPEN  routing      4 of 5 items passed, 1278 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 2098.000 3087.000 um, ...
   SIGNOFF OPEN afc_chip4_release_2_1 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
   bench run howl_tone: PASS
   make signoff: every check passed
   make signoff: failed: signoff-base

Both final DEFs equal those of the development runs: ``132b1e111c07cee3``
for the two-lane die (J3) and ``35010a17de46ff6a`` for the four-lane die
(J4), whose final netlist is ``3d63be4d957fb5b5``. The top-layer item of
routing failed on both dies with the message of ``signoff/pending``, tried
again with sign-off 1.6d on this machine.

The two-lane sign-off failed one item of the gate-level runs. The run
``nco_turn`` (2,012 frames) of the final netlist gave no verdict from any of
its four starts within sign-off's 20 minutes, while the CI run C6 and a
development sign-off of the four-lane die shared the 15 cores with W21 (a
load of about 18). The same run of the synthesized netlist passed, and so
did every run of both netlists in J2, the same sign-off on the two-lane
layout before the mend with a lighter load. J11 ran ``signoff run signoff/afc_chip.toml -j 4
--only gatesim`` on W21's build from 22:53 to 00:02 UTC, with the machine
nearly idle for most of it (a load of about 5), and ended as below.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 4185 s
           fail final/test=nco_turn: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=howl_tone: fails from seed1, seed2, seed3, ones: not run, since test=nco_turn.seed2 had timed out

The final netlist of release 1.3 therefore runs ``nco_turn`` in more than
20 minutes even without load, where J2's netlist before the mend ran it
within them, and ``howl_tone``, which passed on the final netlist in W21,
was not reached in J11. ``signoff/pending`` lists the item
(``afc_chip:gatesim``) with this figure. The run's stimulus is that of
release 1.2 and stays as it is. A gate-level form of it that ends sooner,
and the cause of the slower netlist, were not looked into.

Every other check of both dies passed. Two-lane: lock, design, size (34,969
cells), structure, placement, bench (12 runs), antenna, grid, crossings
(4,881), coverage (99.51% and 99.08%), equiv, parasitics, electrical,
slack, corners, clocks, constrained, sdc, exceptions, power (18.28 mW), IR
(0.188% and 0.178%), macros, rtl (5,577 of 5,990 registers proved, no
difference in 64 random runs), LVS, DRC, mutants (90% and 80%), goals and
faults. Four-lane: the same checks, with 45,510 cells, 5,478 crossings,
coverage 99.52% and 99.08% with ``howl_tone``, power 20.98 mW against the
goal of at most 22.3, IR 0.219% and 0.190%, rtl 6,965 of 7,596 registers
proved, gate-level runs 24 of 24, mutants 86.7% and 80% and 4 planted
faults.

The own checks of both dies passed: four-state, scan shift (4 chains of
1,497 stages in 3,026 cycles; 4 chains of 1,897 to 1,898 in 3,828 cycles),
utilization (57.3% and 56.9%), electromigration (1.9% and 2.3% at worst),
board timing (88 of 88 on each die), floorplan and pinout, scan enable
(5,988 and 7,606 flip-flops), views (37 read-back items each), pad currents,
and on the four-lane die the I/O currents, the version bits (version 2) and
the run ``howl_tone`` on the RTL.

The figures before and after the mend are listed below, from
W12 for release 1.2, W19 for release 2.1 and W21 for releases 1.3 and 2.2.

.. table:: Before and after the mend

   ================================  ============  ============  ============  ============
   Figure                            Release 1.2   Release 1.3   Release 2.1   Release 2.2
   ================================  ============  ============  ============  ============
   Setup, func, slow (ns)            +0.955        +1.179        +1.000        +1.043
   Setup, shift, slow (ns)           +3.534        +5.582        +3.923        +3.380
   Hold, fast (ns)                   +0.086        +0.085        +0.077        +0.088
   Cells after synthesis             34,262        34,969        44,842        45,510
   Utilization, routed               57.3%         57.3%         57.0%         56.9%
   Power, workload (mW)              18.2          18.28         21.40         20.98
   IR drop, VDD                      0.24%         0.188%        0.217%        0.219%
   Mutants, all and control          90%, 80%      90%, 80%      86.7%, 80%    86.7%, 80%
   ================================  ============  ============  ============  ============

Release 1.2 was the layout of release 1.0 with two changes on it, and
release 1.3 is a new layout from the RTL, so its figures move more than
the mend alone would move them. No ``signoff run --release`` was run on
W21's build.

5. CI runs
==========

C5 ran ``.ci/run`` on a clean clone of commit a0636fa with an empty
``HOME``, to see this machine give the results of the earlier one: 18 items
passed in 49 minutes on four cores. C6 ran it on commit c83149a, which
holds all the code of releases 1.3 and 2.2, and passed the 14 items of the
new list in 34 minutes on four cores beside W21. C7 ran it on commit
53493d0, with the records of W21, and passed the 14 items in 21 minutes on
eight cores.
