.. ---------------------------------------------------------------------------
.. board_timing4.rst : board timing of the four-lane die, irq by edge
.. ---------------------------------------------------------------------------

===================================================
Board timing of the four-lane die from run T2
===================================================

1. Run
======

The Board timing summary of the four-lane die was written from the layout
of run T2 (first pass, first outline of 3,170 um) and sign-off's extraction
of it, with the generator of commit af1b0cc::

    make chip4-board-timing BOARD_TIMING_RUN=T2 BOARD_TIMING_TRIAL=1

It timed both modes at the slow and fast corners, two sessions at a time, in
67 seconds. The summary says that T2 is a trial layout and that the
release run writes it again.

2. Change
=========

Until commit af1b0cc the summary gave ``irq`` one row, the worse of the
pin's rise and fall, and its text argued that this held for either IRQ_POL.
The rise and the fall of the pad are now bounded apart, one row each, since
a request raises the pin at IRQ_POL = 0 and lowers it at IRQ_POL = 1. The
rows of ``irq`` before and after are listed below (slack in ns against the
9.7 ns bound). Every other row is unchanged to the picosecond, and the count
of checks goes from 84 to 88.

.. table:: irq before and after, run T2's layout

   ===============  =====  ===========  ===========  ===========
   Row              Mode   Slack, slow  Slack, fast  Summary
   ===============  =====  ===========  ===========  ===========
   bound            func   4.329        7.437        before
   bound, rise      func   4.329        7.437        after
   bound, fall      func   4.804        7.856        after
   bound            shift  4.329        7.437        before
   bound, rise      shift  4.329        7.437        after
   bound, fall      shift  4.804        7.856        after
   ===============  =====  ===========  ===========  ===========

The rise is the slower edge of the 16 mA pad at 10 pF, so the old row was
the rise, and the fall now shows its own margin. The path from the IRQ_POL
register into the ``irq`` flip-flop is a core path in ``clk`` with no case
analysis on the bit, which sign-off times in both modes.

3. Failing input
================

The new rows were seen to fail the summary once. In a copy of the session
reports (``build/board_timing_bad``) the ``bound_fall`` line of ``irq`` was
deleted from the slow ``func`` report and its line count lowered to match,
and ``flow/board_timing.py`` was run on the copy with ``--reports-only`` and
otherwise the same arguments. It ended with exit code 1:

.. code-block:: text

   FAIL: irq bound_fall is not timed in func at slow_1p08V_125C
   board timing: FAIL, 1 failures in 88 board path checks at slow_1p08V_125C and fast_1p32V_m40C.

4. Not checked
==============

The typical corner and the least delay of the asynchronous pins are not timed,
as before. The two-lane summary of release 1.2 was not written again, so it
keeps its 84 checks of run W12.

Release run W17 wrote the summary again from the release layout on the
3,192 um die: 88 of 88 checks met, ``irq`` at +4.3 ns or more on both edges,
and the closest margins the removal of the SPI shifter's clear (+0.341 ns,
fast) and the hold of ``scan_en`` (+0.918 ns, fast). The committed Board
timing summary of the four-lane die is that run's.
