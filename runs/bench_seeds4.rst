.. ---------------------------------------------------------------------------
.. bench_seeds4.rst : meeting requests of the four-lane bench at every seed
.. ---------------------------------------------------------------------------

======================================================
Runs H1 to H5: meeting requests of the four-lane bench
======================================================

1. Cause
========

The ``saturation`` run of the four-lane bench makes its meeting requests
(interface specification, section 5) by writes of STATUS and CTRL and by
edges of ``bypass`` that must reach the core in one exact cycle around the
handover of a clamped group. The vector generator placed each request at a
fixed time in ns after the rising ``tdm_bclk`` edge of the frame's tick,
chosen half a cycle inside the aimed cycle from the phases of the first
seed. The core takes the tick at the second ``clk`` edge after that BCLK
edge, so the cycle in which it takes the tick depends on the phase of
``clk`` against ``tdm_bclk``. The bench's seed moves the start of both
clocks (0.389 ns a seed step for ``clk`` and 1.733 ns for ``tdm_bclk``),
and at seeds 2 to 6 some requests fell one cycle from their aim.

The RTL follows the specification at every such cycle. Run H1 traced the
core cycles of the tick, the handover, the writes and ``irq`` in both
simulators. At seed 1 the seventh IRQ_POL attempt writes CTRL in the cycle
of the set, as the generator meant. At seed 2 the tick is taken a cycle
later against the same write, so the write lands one cycle before the set.
The RTL then gives the outcome of the row "bit set in cycle n + 1", a pulse
of one cycle at n + 2, which the vectors had not expected for that attempt.

.. code-block:: text

   seed 1  frame 207  tick taken cycle 671423
                      write CTRL <= 0x100 in cycle T+77, SATURATED set in T+77   no change of irq
   seed 2  frame 207  tick taken cycle 671424
                      write CTRL <= 0x100 in cycle T+76, SATURATED set in T+77
                      irq -> 1 from T+78, irq -> 0 from T+79
           MISMATCH operation 90 (frame 208): irq changed 2 times, expected 0
   seed 3  frame 327  bypass edge taken in cycle T+76, handover in T+77   group dropped
           MISMATCH operation 216 (frame 328): register 0x02 expected 00000008 got 00000000

The reference model has no cycles. It takes the outcome that the generator
chose for each attempt, so at seeds 2 to 6 it describes the row that the
attempt aimed at, while the RTL correctly gives the row that the request
actually met. Neither departs from the specification, and the RTL was not
changed.

The two-lane bench of release 1.2 (``make metal-source``) fails at seeds 2
and 3 at the same operations, and in run H5 its traced cycles are the same
as the four-lane ones above, so the same cause applies there. Its sources
were not changed.

2. Change
=========

The bench now counts core cycles at the pads. Every rising edge of ``clk``
is counted, and the tick of each frame is taken to start in the cycle of
the second ``clk`` edge after its BCLK edge. An aimed operation gives, in
place of a delay, the core cycle after the tick in which its request must
reach the core. The bench starts the write, with its own 50 ns edges, so
that the 40th rising edge of ``spi_sclk`` falls half a cycle after the
``clk`` edge from which two synchronizer stages and the write register
bring it to that cycle. A strap edge is placed half a cycle after the edge
from which two stages bring it. The generator aims at the cycle of the
handover (77) plus the offset that each case needs.

Each aimed request also names its meeting case and the cycle it must meet,
relative to the handover. The bench reads the handover cycle from ``irq``
in the frame after the first clamp, where SATURATED is set from clear with
IRQ_EN bit 3, as the change two cycles before the pin moves. It counts an
attempt as a hit when the request reached the core in that cycle relative
to the handover. At the end it prints a line for each case and fails the
run (``$error``) if a case that the run aimed at got no hit. A request
that reaches the core in another cycle than its aim, or one aimed before a
handover was seen, is a mismatch. The meeting cases are listed below, with
the rows of the table of section 5 that they meet, counted from its top.

.. table:: Meeting cases of the ``saturation`` run

   ====  ==========================================================  ===========  ========
   Case  Requests                                                    Rows         Attempts
   ====  ==========================================================  ===========  ========
   1     STATUS write, SATURATED set in the same cycle               1, 2         2
   2     STATUS write a cycle after the set                          2            1
   3     STATUS write a cycle before the set                         1 (bound)    1
   4     clear with IRQ_POL change, taken a cycle before handover    3, 10        1
   5     clear taken in the cycle of the handover                    3            1
   6     ``bypass`` edge taken a cycle before the handover           3            1
   7     ``bypass`` edge taken in the cycle of the handover          3            1
   8     IRQ_POL change, bit set in the same cycle                   7            3
   9     IRQ_POL change, bit set a cycle before                      8            2
   10    IRQ_POL change, bit set a cycle after                       9            2
   ====  ==========================================================  ===========  ========

Only the operations of the ``saturation`` vectors changed when every run's
vectors were written again. The frames of every run and the operations of
the other eleven are equal to those committed before.

3. Runs
=======

H1 and H2 ran every run of the four-lane bench at seeds 1 to 6 in the
simulator of sign-off, built as sign-off builds it, before and after the
change. The table gives each run's verdict.

.. table:: Four-lane bench by seed, before (H1) and after (H2)

   ==============  ============  ============
   Run             H1, seeds     H2, seeds
                   1 2 3 4 5 6   1 2 3 4 5 6
   ==============  ============  ============
   workload        P P P P P P   P P P P P P
   registers       P P P P P P   P P P P P P
   reset_chip      P P P P P P   P P P P P P
   reset_core      P P P P P P   P P P P P P
   reset_tdm       P P P P P P   P P P P P P
   spi_abort       P P P P P P   P P P P P P
   reset_in_read   P P P P P P   P P P P P P
   overrun         P P P P P P   P P P P P P
   bypass          P P P P P P   P P P P P P
   howl            P P P P P P   P P P P P P
   saturation      P F F F F F   P P P P P P
   nco_turn        P P P P P P   P P P P P P
   ==============  ============  ============

In H2 every case of the ``saturation`` run was hit at every seed, each in
all of its attempts. The team's simulator gave the same verdicts for
``saturation`` at seeds 2 and 3 before the change and at seeds 1 and 2
after it, with the same mismatches and meeting lines.

H3 showed the new check failing on a bad input. The generator was copied
into ``build/`` with the handover cycle set to 78, one cycle late, its
``saturation`` vectors were written there, and the bench was run on them
from that folder at seed 1. Every attempt landed a cycle late, and the run
ended as below, together with 20 mismatches of the outcomes.

.. code-block:: text

   meeting 8 (IRQ_POL change, bit set in the same cycle): cycle 78, handover 77, missed
   MEETING 1 (STATUS write, SATURATED set in the same cycle): 0 of 2 attempts hit
   MEETING 10 (IRQ_POL change, bit set a cycle after): 0 of 2 attempts hit
   BENCH FAIL: 10 meeting cases of run saturation never hit, 20 mismatches
   %Error: afc_chip_tb.sv:973: Assertion failed in afc_chip_tb.finish: afc_chip_tb: 10 meeting cases never hit

H4 ran ``signoff run signoff/afc_chip4.toml --only lock,design,bench,mutants,coverage``
after the change (section 4).

4. Sign-off of the function
===========================

H4 ran at commit d970ed4, the bench change, with ``-j 4``, in 11 minutes.
Every check that it ran passed, and the mutant and coverage figures equal
those of run T2 before the change.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  bench        17 of 17 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 655 s
   SIGNOFF PARTIAL afc_chip4 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The figures are listed below.

.. table:: Function figures of H4 against T2

   ====================  ============================  ==================
   Figure                H4                            T2
   ====================  ============================  ==================
   Lines covered         99.756% (1,636 of 1,640)      99.76%
   Branches covered      99.385% (646 of 650)          99.39%
   Mutants, all          90% (27 of 30 caught)         90%
   Mutants, control      80% (16 of 20 caught)         80%
   ``frame_cycles``      2,204                         2,204
   ====================  ============================  ==================

5. Netlist runs
===============

A whole sign-off run of the four-lane die that was started before the
bench change reached the main line failed its gate-level check (gatesim)
in the ``saturation`` run. It failed on both netlists and from every start
with the same 13 mismatches, as below.

.. code-block:: text

   [6161.554 us] MISMATCH operation 61 (frame 196): irq changed 2 times, expected 0
   [6661.266 us] MISMATCH operation 101 (frame 212): irq expected 1 got 0
   [10291.421 us] MISMATCH operation 217 (frame 328): register 0x02 expected 00000008 got 00000000
   BENCH FAIL: 13 mismatches in run saturation
   %Error: afc_chip_tb.sv:785: Assertion failed in afc_chip_tb.finish: afc_chip_tb: 13 mismatches

The netlists were not the cause. The check compiles the bench once for
each netlist, and each run reads its vectors from the checkout when it
starts. In that run the benches were compiled before the change was
merged and the ``saturation`` runs started after it, so the bench of
commit c78fa97 read the vectors of d970ed4. Line 785 is the final check
of that bench (976 in the current one). The log has no meeting or
handover line, and the compiled benches hold none of the current bench's
messages. The report of that run lists the current bench among its
inputs, so the mix does not show there. That bench does not know the flag AIMED, so it took each
aimed cycle (75 to 78) as a delay in ps after the position that the
generator had placed about a BCLK period ahead of the request. From that
placement each aimed request reaches the core 18 to 26 core cycles before
its aim, a figure worked out from the generator and not traced.

H6 reproduced the failure. The bench of c78fa97 was compiled in the
simulator with the build command of the check, once on the RTL and once
on the routed netlist, and run with the current vectors from seed 1. Both
gave the 13 mismatches above, at the same times. H7 compiled the current
bench in the same way on the synthesized and on the routed netlist and ran
``saturation`` from the four starts of the check (seeds 1, 2 and 3, and
all ones). The handover was seen in cycle 77 after the tick on both
netlists, as on the RTL. H8 ran ``saturation`` on the RTL at seeds 1 to 6.
The starts of the check change only the simulator's initial state, and
the bench's clock phases stay those of seed 1, so H9 also ran both
netlists with the phases of seeds 2 to 4 (``+seed=N``). The verdicts are
listed below.

.. table:: ``saturation`` runs before and after

   ====  ============  ===========================  =====================  ===================================
   Run   Bench         Model                        Starts                 Verdict
   ====  ============  ===========================  =====================  ===================================
   --    c78fa97       synthesized, routed          1, 2, 3, ones          FAIL, 13 mismatches each (sign-off)
   H6    c78fa97       RTL, routed                  1                      FAIL, the same 13 mismatches
   H7    d970ed4       synthesized, routed          1, 2, 3, ones          PASS, 15 of 15 attempts hit
   H8    d970ed4       RTL                          seeds 1 to 6           PASS, 15 of 15 attempts hit
   H9    d970ed4       synthesized, routed          phases of seeds 2-4    PASS, 15 of 15 attempts hit
   ====  ============  ===========================  =====================  ===================================

Every run that passed hit each of the ten meeting cases in all of its
attempts. H10 ran the other eleven runs of the current bench on both
netlists in the same build, all eleven from seed 1 and all but
``nco_turn`` from all ones, and every one of them passed. The bench, the vectors, the RTL and the netlists were not
changed, so the hit check and its failure in H3 stand. The gate-level
check must be run again on one checkout that stays unchanged while it
runs.

6. Not run and open
===================

The other meeting rows of the specification are not aimed at by any run:
the write of OVERRUNS or FRAME_MAX in the cycle of an overrun or a frame's
end, and the write of CTRL.CORE_RST in the cycle of a tick. The core
datapath resets and ``bypass`` edges of the ``reset_core`` run are still
timed in ns, as a sweep in steps of 0.98 cycles over 61 cycles, which
covers every cycle of its window at any phase, and its two clears at the
end of a clear sweep are timed in ns too. That run passed at all six seeds,
but its clears at the end of a clear sweep are not counted as hits. An
aimed request is placed from the clock periods, which the bench keeps
fixed during these runs. A BCLK edge that fell exactly on a ``clk`` edge
would leave the cycle of the tick to the order of simulation, which the
bench does not guard. The two-lane bench of releases 1.0 to 1.2 was not
changed. The whole gate-level check of sign-off was not run again with the
current bench. Of its other eleven runs, H10 left out seeds 2 and 3 on
both netlists and ``nco_turn`` from all ones.
