.. ---------------------------------------------------------------------------
.. signoff_release.rst : closure at the frozen outline and release 1.0
.. ---------------------------------------------------------------------------

==========================================================
Runs N12, W4 and W5: closure and release 1.0
==========================================================

1. Runs
=======

N12 is layout N11 with the clock tree bounded in skew (commit 76dca56). W4
is the release run: ``make signoff`` from a clean clone of commit baea680,
with ``build/`` empty, so that every stage was rebuilt from committed files.
The command and its time are given below.

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record BOARD_TIMING_RUN=W4 VIEWS_RUN=W4
   real 65m53s   (about 9 min to the GDS, 50 min of sign-off, 7 min of own checks and views)

W5 ran ``signoff run signoff/afc_chip.toml -j 8 --release`` once on W4's
build, with its own output folder (section 9), and ended SIGNOFF FAIL on the
pending item alone.

2. Rebuilt layouts
==================

Before W4, a clean clone of commit b528480 (the frozen RTL and flow of run
W3, with the outline goals) was built to GDS with ``make gds`` on 8 threads.
Every result equalled N11's byte for byte, so the flow repeats exactly and
N11 held nothing from outside the repository. A clean clone of commit
76dca56 then rebuilt N12 in the same way, and W4 rebuilt it again from
baea680. The SHA-256 sums of the main results are listed below.

.. table:: Rebuilt results, first 16 hex digits of SHA-256

   ==============  ================  ==================  ================  ================
   File            N11               N11 rebuilt         N12               W4
   ==============  ================  ==================  ================  ================
   1_synth.v       c64a301696985afb  c64a301696985afb    c64a301696985afb  c64a301696985afb
   3_place.def     92a466762a60e0b3  92a466762a60e0b3    92a466762a60e0b3  92a466762a60e0b3
   4_cts.def       b865ca0d2af449e0  b865ca0d2af449e0    e0ba9419606a9cbd  e0ba9419606a9cbd
   5_route.def     8d6511c1061aa41d  8d6511c1061aa41d    37faa266ac1d19ae  37faa266ac1d19ae
   6_final.def     8e6a460c5587106b  8e6a460c5587106b    72bcc510af0af0ff  72bcc510af0af0ff
   ==============  ================  ==================  ================  ================

W4's layout is N12. It differs from N11 from the clock tree on, by the one
change of section 6, and by nothing else.

3. Verdict
==========

W4 ends OPEN with the routing top-layer item as its only open item, pending
as a fault of the check. Every own check of ``make signoff`` passed.

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 770 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at
           1738.000 2568.000 um, clk on TopMetal2 at 1252.000 105.000 um,
           irq on TopMetal2 at 928.000 2568.000 um, rst_n on TopMetal2 at
           928.000 105.000 um, scan_en on TopMetal2 at 1576.000 105.000 um
           and 19 more
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 34 s
   SIGNOFF OPEN afc_chip (not signed off): 28 passed; open: routing;
           not applicable: lock, frozen, rebuilt, levels, record

   FOUR-STATE PASS: no unknown control output from 50 ns after rst_n falls
   SCAN SHIFT PASS: 4 chains, 2988 shift cycles
   utilization 57.2% (standard cells and macros over the core)
   em check: PASS
   board timing: PASS, all 84 board path checks at slow_1p08V_125C and
           fast_1p32V_m40C meet their budgets.
   floorplan check: PASS (0 failures)
   pinout check: PASS (48 pads as in doc/pinout.rst)
   views check: 27 passed, 0 failed
   make signoff: every check passed

The lock was not applicable in W4, because the clone stood where no locked
copy of the limits was beside it. The lock check passes in the repository
and in CI, and W5 ran it (section 9). ``frozen``, ``rebuilt`` and ``levels``
have nothing to judge at one level without an ECO, and ``record`` writes
``runs/signoff.csv`` under ``--record`` instead of comparing with it; W5
compared it (16 of 16 figures within 2%).

The faults check planted a signal wire on TopMetal1 in a copy of the routed
DEF and saw the floorplan check fail on it, which is the project's check
that stands in for the pending item.

Two own checks were added after baea680 and were run by hand on W4's
layout: ``make check-scan-enable`` (5,910 scan flip-flops, each enable
traced to the ``scan_en`` pad, PASS) and ``make pad-currents`` (PASS,
15.06 mA on each core rail).

4. Goals
========

The goals of the locked limits and their figures in W4 are listed below.

.. table:: Goals, run W4

   ======================  ==================  ==========
   Figure                  Bound               W4
   ======================  ==================  ==========
   ``bench_frame_cycles``  at most 3,200       2,170
   ``die_area_um2``        at most 7,144,929   7,144,929
   ``die_width_um``        2,673               2,673
   ``die_height_um``       2,673               2,673
   ======================  ==================  ==========

5. Worst paths
==============

The ten worst setup endpoints of ``func`` at the slow corner, from ``make
paths`` on W4's layout with sign-off's extraction, are listed below. None is
an SRAM access or a crossing. They are the step unit's 39-bit sums, where
the power normalization adds the register ``delta`` (CTRL set over SPI) and
the partition powers are summed in pairs, and the 18 by 24 multipliers of
the lanes and the shifter, each a pipeline stage of partial products.

.. table:: Ten worst setup endpoints, func, slow corner, run W4

   =====  =================================  ===========================================  ============
   Slack  From                               To                                           Limited by
   =====  =================================  ===========================================  ============
   1.052  ``u_csr.delta_q[0]``               ``u_step_unit.norm_value[38]``               39-bit adder
   1.065  ``u_step_unit.power_store[0][1]``  ``u_step_unit.pair_sum[38]``                 39-bit adder
   1.094  ``u_csr.delta_q[0]``               ``u_step_unit.norm_value[37]``               39-bit adder
   1.095  ``u_step_unit.power_store[0][1]``  ``u_step_unit.pair_sum[37]``                 39-bit adder
   1.110  ``g_lane[1].coefficient_new[20]``  ``g_lane[1].filter_product_low[30]``         multiplier
   1.117  ``g_lane[1].coefficient_new[20]``  ``g_lane[1].filter_product_low[29]``         multiplier
   1.147  ``u_step_unit.power_store[0][1]``  ``u_step_unit.pair_sum[36]``                 39-bit adder
   1.148  ``u_shifter.operand_a[10]``        ``u_shifter.u_multiplier.partial_high[31]``  multiplier
   1.158  ``u_csr.delta_q[0]``               ``u_step_unit.norm_value[35]``               39-bit adder
   1.158  ``u_shifter.operand_b[1]``         ``u_shifter.u_multiplier.partial_low[33]``   multiplier
   =====  =================================  ===========================================  ============

The SRAM reads, timed alone in the same session, come next: coefficient
SRAM B of lane 1 at +1.174 ns, the history SRAM at +1.292 ns, coefficient
SRAM A at +1.293 ns and the Hilbert SRAM at +3.171 ns. Their address and
data inputs have 4.9 ns or more. In W3, with the SRAM clocks early, the
coefficient and history reads had +1.555 to +1.788 ns.

The worst hold endpoints of either mode are at the fast corner and are
listed below. They are short register-to-register paths between
neighbours, four of them scan links into a scan data pin, and they stand
at the hold margin of 0.1 ns with which the layout repairs hold, less the
difference between the layout's extraction and sign-off's.

.. table:: Worst hold endpoints, fast corner, run W4

   =====  ===============================================  ===========================================
   Slack  From                                             To
   =====  ===============================================  ===========================================
   0.087  ``u_howl_detect.u_multiplier.partial_low[0]``    ``u_howl_detect.operand_a[17]`` (scan data)
   0.088  ``u_howl_detect.u_multiplier.partial_low[0]``    ``u_howl_detect.u_multiplier.product[0]``
   0.088  ``u_howl_detect.accumulator[10]``                ``u_howl_detect.accumulator[43]`` (scan data)
   0.089  ``u_notch_bank.v1[1][14]``                       ``u_notch_bank.v2[2][12]`` (scan data)
   0.094  ``u_howl_detect.enable_frame``                   ``u_csr.notch_rho_q[36]`` (scan data)
   =====  ===============================================  ===========================================

The board paths through the pads all meet their budgets (Board timing
summary). The closest are the hold of ``scan_en`` and the removal of the SPI
shifter's clear, both at the fast corner.

6. Clock tree
=============

Sign-off's clock skew figure of W3 was 0.88 ns. ``make paths`` splits it
into the arrivals at the flip-flops and at the SRAMs, listed below for W3
(layout N11) and W4 (layout N12) at the slow and fast corners.

.. table:: Clock arrivals of ``clk``, ns

   =====================================  ==============  ==============  ==============  ==============
   Item                                   W3, slow        W4, slow        W3, fast        W4, fast
   =====================================  ==============  ==============  ==============  ==============
   Flip-flops, latency                    3.621 to 4.434  4.507 to 5.117  1.522 to 1.813  1.867 to 2.087
   Flip-flops, spread                     0.813           0.610           0.291           0.220
   Flip-flops, mean                       4.093           4.809           1.702           2.008
   SRAMs, latency                         3.236 to 3.663  4.573 to 4.737  1.351 to 1.524  1.859 to 1.975
   Sign-off's ``clock_skew_ns``           0.879           0.852           --              --
   Sign-off's ``clock_latency_ns``        3.872           4.554           --              --
   =====================================  ==============  ==============  ==============  ==============

Of W3's skew, only the early SRAM clocks were of a kind that the
specification allows (up to 1 ns ahead of the lane registers, section 11).
The spread of 0.81 ns among the flip-flops was a fault of the tree. The
builder ran without a bound on skew, and its own report at the tree step
gave 1.39 ns, with paths from the clock pad differing by up to 31 cells.
The earliest flip-flops (the shifter's accumulator, 3.62 ns) sit on a short
branch behind a clock gate near the clock pad, and the latest (notch 3's
coefficients, 4.43 ns) behind a gate whose branch of seven stages has
inverters of size 1 with edges of up to 0.24 ns. No setup or hold was short for it,
but it was skew that no path asked for.

N12 gives the builder a bound of 0.3 ns (``-max_skew``). Its report then
says that a trial found nothing to gain by skew on purpose within 25 ps. The
flip-flops' spread fell to 0.61 ns at slow and 0.22 ns at fast, and the
SRAMs are no longer early. The tree is 0.7 ns longer, because it is balanced
to its latest branch, so sign-off's skew figure, which also counts the ends
of other sessions, fell only to 0.85 ns. Setup fell by 0.049 ns in ``func``,
the SRAM reads lost 0.26 to 0.50 ns but stay behind the adders, ``shift``
gained 1.17 ns, hold and the port skews held, and power rose from 17.8 to
18.2 mW. The remaining spread is in the branches behind the clock gates, at
the builder's resolution, and no further bound was tried.

7. Electrical and physical figures
==================================

The figures below are W4's, with W3's for comparison.

.. table:: Run W4 against W3

   ===============================  ========================  ========================
   Item                             W3                        W4
   ===============================  ========================  ========================
   Setup, func and shift, slow      +1.101 ns, +2.338 ns      +1.052 ns, +3.507 ns
   Hold, fast                       +0.089 ns                 +0.087 ns
   Port skew, worst                 0.62 ns                   0.64 ns
   Power, workload, typical         17.8 mW                   18.2 mW (clock 7.4 mW)
   Static IR drop                   2.98 mV (0.25%)           2.89 mV (0.24%), VSS
   DRC, LVS                         clean                     clean
   Router violations, antennas      0, 0                      0, 0
   Crossings                        4,842, pass               4,842, pass
   Gate-level runs                  24 of 24                  24 of 24
   Mutants, all and control         90%, 80%                  90%, 80%
   Coverage, lines and branches     99.76%, 99.39%            99.76%, 99.39%
   Utilization, routed              57.1%                     57.2%
   Placed cells                     43,911                    44,407
   Wire length                      2.437 m                   2.440 m
   ===============================  ========================  ========================

8. Open items and weaknesses
============================

- The routing top-layer item stays pending as a fault of the check
  (``tool:``). The 24 points that it prints are the bond pad centres of the
  bond table, where the ports stand on the pads' TopMetal2. The planted
  fault of section 3 shows the project's stand-in failing on a real signal
  wire above Metal5.
- The release of the SPI shifter's clear is timed by the board timing
  overlay and not in a sign-off mode. The specification's constraints
  section (8.4) says why: on ``sclk`` the 35 ns board delay would count into
  the 9.7 ns bound of the same pin's synchronizer, which then misses by
  26.8 ns. Recovery is covered by that bound in ``func``, and removal only in
  the overlay (+0.388 ns at fast in W4).
- Seven mutants survive, each argued in run B3 (Bench runs and mutants,
  section 5). Two (``scan_en`` on the lane clock gates) could be caught only
  inside the design, which the bench may not reach.
- The rtl check rests 398 of 19,564 compare points on 20,000 random cycles,
  the multiplier registers of the lanes.
- DRC treats the kit's SRAM, pad and bond pad cells as black boxes, and in
  W4 and W5 it left out 708 markers where a bond pad meets its I/O cell
  (``Pad.fR_M2`` to ``Pad.fR_TM2``), as its note says. The extra rules of
  the kit were not run, as at a release of over 10,000 cells.
- The three SPEF views are one nominal extraction, and integration timing
  from them differs from sign-off by up to 0.16 ns (Hand-off views).

9. Release run of sign-off
==========================

W5 ran ``signoff run --release`` once on W4's build, in the same clone, with
a copy of the locked limits beside it so that the lock check could run. It
took 50 minutes on 8 threads. Its verdict and the lines that differ from W4
are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  routing      4 of 5 items passed, 749 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at
           1738.000 2568.000 um, ... and 19 more [open: tool: top_layer ...]
   PASS  drc          3 of 3 items passed, 2839 s
           note: the kit's extra rules were not run: this is a release of
           over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL afc_chip (not signed off): 30 passed; failed: routing;
           not applicable: frozen, rebuilt, levels

At a release nothing may stay open, so the pending top-layer item fails
there, with the same lines as in W4. It is the only item that fails. The
lock passes with the outline goals, and the record check finds W4's
figures in ``runs/signoff.csv`` within 2%. Release 1.0 is therefore
recorded as not signed off, with that one item open.
