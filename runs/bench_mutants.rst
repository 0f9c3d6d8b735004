.. ---------------------------------------------------------------------------
.. bench_mutants.rst : bench runs, mutants and coverage on the RTL
.. ---------------------------------------------------------------------------

=============================================
Runs B1 to B3: mutants and coverage of RTL
=============================================

1. First draw
=============

Run B1 checked the ten bench runs of commit 047aae8 with
``signoff run --only mutants``. The control draw passed, and the draw over
all modules caught 25 of 30, one short of the bar.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 444 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

Two survivors showed real gaps in the bench. The NCO phase starts at 0 after
every clear and advances by at most 12 Hz a frame, so runs of tens of frames
never left the first quarter turn, and a stuck bit of the negated cosine went
unseen. The core datapath clear of the adaptive-notch coefficient was not
observed either, because no run read the detector's state across a clear.
Coverage was 86.6% of lines and 72.3% of branches, mostly the 256 case items
of the sine table.

2. Fix
======

The sine table became a constant array, so its values no longer count as
branches; the unit bench of the shifter still checks every entry. Two runs
were added. ``nco_turn`` takes the phase three quarters of a turn at 12 Hz in
2,012 frames of a compact vector format, with the core clock at 13.5 ns after
the first frame to save simulation time, and drives the adaptive-notch
coefficient to both limits. ``saturation`` drives every saturating sum of the
datapath to its limits. ``reset_core`` now reads ANF_COEF and HOWL_STATE
before and after the clear.

.. table:: Before and after

   ======================= ================== ==================
   Figure                  B1, commit 047aae8 B2, commit c7df697
   ======================= ================== ==================
   Bench runs              10                 12
   Bench time, all runs    6.0 s              31.7 s
   Mutants caught, all     25 of 30           27 of 30
   Mutants caught, control passed             17 of 20
   Lines covered           86.6%              99.75%
   Branches covered        72.3%              99.38%
   ======================= ================== ==================

3. Survivors
============

Six mutants survive in B2. None of them changes a value at the pads in
functional mode, so no bench run can catch them, and they are listed here
with the reason.

.. table:: Surviving mutants

   ========== ======================================== ==================================================
   Mutant     Change                                   Why no run sees it
   ========== ======================================== ==================================================
   13 (all)   ``scan_en`` pad stuck at 1               ``scan_en`` drives only the test enable of the lane
                                                       clock gates, so the lanes are clocked while idle;
                                                       every lane register is qualified by a valid bit
   19 (all)   ``scan_en`` inverted at lane 0's gate    as mutant 13
   22 (all)   bit of ``newest`` changed on clear       ``newest`` is reloaded by tap 0 of the next sweep
                                                       before any use
   99 (ctrl)  ``base`` cleared to 8                    every history word is 0 after the clear, so the
                                                       start slot of the circular buffer cannot be seen
   104 (ctrl) ``read_tap`` never reset                 set before ``read_valid`` rises and used only
                                                       behind it
   108 (ctrl) detector issue slot returns to 1         ``start`` sets the slot again, and the slot is read
                                                       only while issuing
   ========== ======================================== ==================================================

4. Not covered
==============

Four points stay unreached: the default arms of the sequencer's and the
divider's state machines, whose unused codes are never entered, and the two
saturations of the partition-0 energy sums, which hold at most 34 squares of
2^30 against a 40-bit limit. The bench's ``registers`` run covers one SPI
branch only with a core clock of 250 ns, far outside the specification, and
does not check its value.

5. Run B3: reset tests and the survivors of W3
==============================================

The whole sign-off run W3 left seven survivors, listed below with the
numbers of its draw (B2's 99, 104 and 108 are W3's 98, 103 and 107). Run B3
repeated the bench, mutants and coverage on the changed bench.

.. code-block:: text

   signoff run signoff/afc_chip.toml -j 4 --only bench,mutants,coverage

The reset runs were extended first, so that each reset is also tested with
an access in the first cycle after it ends. ``reset_chip`` cuts the frame
of the reset short, so that the next frame pulse comes at the third rising
edge of ``tdm_bclk`` after ``rst_n`` rises, starts the first transfer 100 ns
after that rise, and reads every register back. ``reset_core`` adds a core
datapath reset in the middle of a sweep and two ticks at the end of the
clear, one in its last cycle (ignored) and one in the first idle cycle
(taken as sweep 0). ``reset_tdm`` adds a release of CTRL.TDM_RST timed so
that the next frame pulse comes at the fifth rising edge after the bit
falls, and the first frame seen after each TDM reset is now checked as
zeros instead of only in its low bits. The placements were found once with
a probe outside the repository, and the frame pulses were moved one edge
earlier in scratch copies of the vectors, where ``reset_chip`` and
``reset_tdm`` failed (10 and 32 mismatches), so the runs sit at the
boundary.

5.1 Survivors
-------------

No survivor could be caught. Each of the seven mutants was run on the three
changed runs with the mutated netlist of W3 and passed, while mutants 9 and
25 still failed ``reset_core``. Each changes no output and no state that the
specification defines, as worked through below.

.. table:: Survivors of W3 and why no run sees them

   ========== =========================================== =================================================================
   Mutant     Change                                      Case worked through
   ========== =========================================== =================================================================
   13 (all)   ``scan_en`` pad stuck at 1                  ``scan_en`` drives only the test pins of the two lane clock
                                                          gates, so both lanes are clocked in every cycle. The valid
                                                          bits, ``y0``, ``y1`` and ``sweep_done`` load 0 while idle,
                                                          which they already hold. The entry, read, update, write and
                                                          filter registers copy their inputs, but each is used only
                                                          behind a valid bit: the SRAM enables, the accumulator and the
                                                          output registers. The SRAMs see clocks with both enables low
                                                          and keep their words and outputs.
   19 (all)   ``scan_en`` inverted at lane 0's gate       As 13, for lane 0 alone.
   22 (all)   ``newest`` cleared to 0x000800              ``newest`` is read by the last-word write of a sweep and by
                                                          tap 0's filter sample. Every sweep loads it from ``x_new`` in
                                                          its first read cycle, three cycles before tap 0's sample and
                                                          about 2,050 before the write. A clear cancels any sweep in
                                                          flight, and the clear sweeps write 0 without it.
   98 (ctrl)  ``base`` cleared to 8                       The clear sweeps leave every history word at 0, and every
                                                          access is relative to ``base``. Bit 0 of ``base``, which pairs
                                                          the slots into words and adds the 1,025th read in odd frames,
                                                          is unchanged, so the busy time is too.
   103 (ctrl) ``read_tap`` never reset                    ``read_tap`` is set to 0 by the first tick taken after a
                                                          reset and at the start of every sweep. Before that it reaches
                                                          the history slot, the ``newest`` load and the tap copies of the
                                                          history and step unit, each used only behind ``read_valid`` or
                                                          the valid bits that follow it, which are reset.
   107 (ctrl) detector issue slot returns to 1            The slot is read only while ``issuing`` is set, and only a
                                                          start, which loads slot 0, or a clear sets it again. The slot
                                                          copies of the multiplier are used only with ``product_valid``.
   111 (ctrl) ``square_last`` loaded with 0 in a clear    ``square_last`` is read only as ``sum_last``, which is used
                                                          only together with ``sum_power``. The clear clears
                                                          ``sum_power``, and ``square_last`` is loaded from the stream
                                                          again in the first cycle after it.
   ========== =========================================== =================================================================

Mutants 13 and 19 can be caught only inside the design, by an assertion
that a gated lane clock has no rising edge while its enable, the
``scan_en`` port and ``test_mode`` are low. A trial of one hierarchical
reference from the testbench failed the sign-off rule that the bench must
not reach inside the design, so none was added, and the RTL, where such an
assertion would belong, is frozen.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the
           design: tb/afc_chip_tb.sv:693 dut.u_core

5.2 Result
----------

Run B3 passed its three checks with the same seven survivors.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 855 s
         all: 90 % (at least 85), 27 of 30 caught (2 others proved
         equivalent, 1 set aside)
         control: 80 % (at least 70), 16 of 20 caught (2 others proved
         equivalent)

.. table:: Before and after

   ======================= ================== ==================
   Figure                  W3                 B3
   ======================= ================== ==================
   Bench runs              12                 12
   Bench time, all runs    39.0 s             34.2 s
   reset_core              495 frames, 7.5 s  506 frames, 7.1 s
   Mutants caught, all     27 of 30           27 of 30
   Mutants caught, control 16 of 20           16 of 20
   Lines covered           99.76%             99.76%
   Branches covered        99.39%             99.39%
   ======================= ================== ==================

Bench times are wall-clock seconds on a shared machine and vary by more
than 10% between runs. The added frames cost about 0.3 s, so the fall from
W3 to B3 is load, not the bench. The gate-level runs of the extended bench were not run in
B3, and the boundary placements rest on cycle offsets measured on the RTL.
