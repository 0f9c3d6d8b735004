.. ---------------------------------------------------------------------------
.. eco_release.rst : the ECO of release 1.1 and its release run
.. ---------------------------------------------------------------------------

=================================================
Runs E1 to E4 and W6 to W11: ECO and release 1.1
=================================================

1. Runs
=======

Release 1.1 adds the SATURATED status bit as an engineering change on the
routed die of release 1.0 (Bellwort-AFC design specification, section 14).
E1 to E4 were development runs of the ECO stages on a copy of W4's build,
at commit ccaa32b with the ECO scripts not yet committed. E1 ran the stages
to the routed layout, E2 sign-off's layout, logic and timing checks on it,
E3 the stages again after the fixes of section 4 with the frozen, slack and
rtl checks, and E4 the remaining layout and deck checks. W6, W8 and W10 are
release runs: ``make signoff`` from a clean clone with an empty ``build/``,
which rebuilt release 1.0's layout from the committed sources, ran the ECO
stages and then the whole sign-off of ``signoff/afc_chip_eco.toml`` with the
project's own checks and views. W6 failed two own checks (section 5), W7
reran them after their fixes, and W8 passed but showed repair buffers on
nets that the patch had not changed (section 6), so ``signoff run
--release`` on its build (W9) was stopped. W10 is the release run, from
commit 42b2b20 with that fixed, and W11 ran ``signoff run --release`` once
on W10's build.

2. Start layout
===============

The ECO stage stops unless the start layout equals W4's. In W6, W8 and W10
the rebuilt release 1.0 layout passed that check:

.. code-block:: text

   ECO start: .../build/flow/results/6_final.def equals release 1.0's layout

Its DEF has the SHA-256 72bcc510af0af0ff... of W4, so the base was rebuilt
byte for byte from the committed files again, after N12 and W4. The
development build E1 rebuilt it once more after its stamps changed, with
the same hash. The patched layouts of E3, W6 and W8 are the same too (DEF
SHA-256 3ad2ddd5e288f968...).

3. Finding the change
=====================

The first comparison of the netlists of the old and the new RTL paired
gates by the shape of their cones, with buffers and inverter pairs looked
through. Synthesis of the new RTL had restructured unchanged logic, and the
comparison found 3,799 of 6,088 endpoints changed (E1), so a shape match
was dropped. Pairing by function, with each net's value over 4,096 random
assignments of the named register, SRAM and pad outputs, found 21 changed
endpoints and 8 added registers. 18 of the 21 were step unit registers
behind clock gates, whose data input synthesis had filled differently where
the gate is closed. Comparing data pins only where the clock gate's enable
is high left the three that the RTL change reaches.

.. code-block:: text

   layout: 6080 endpoints carry the old netlist's function
   endpoints: 6088 in the new netlist, 3 changed, 8 added, 0 removed
     changed u_core.u_csr.irq_q$_DFF_PN0_: D
     changed u_core.u_spi_if.reply_q[3]$_DFFE_PN0P_: D
     changed u_core.u_spi_if.reply_q[4]$_DFFE_PN0P_: D
   patch: 158 cells added (8 flip-flops), 42 removed, 118 routed nets reused, 311 nets touched
   chain lengths: 1479 1482 1480 1477

4. Development faults
=====================

The development runs found the faults below, each fixed in the scripts
before W6.

.. table:: Faults of the development runs

   ====  ===============================================  ==============================================
   Run   Seen                                             Fix
   ====  ===============================================  ==============================================
   E1    The sweep of cells without a load marked 2,504   The sweep starts only from the nets whose
         cells, most of which had no load in release 1.0  loads the patch cut (42 cells removed)
         either
   E1    The edit script stopped on a net that the sweep  Nets that the patch connects to are kept
         had removed: the hold buffer of a scan net that  (review R22)
         a new flip-flop joins
   E1    Three flip-flops were put ahead of the same      Each insertion follows the scan data net that
         neighbour, so two of them fell out of the chain  the last one left
   E2    ``parasitics``: 33 nets without parasitics, all  New names keep their brackets escaped, as the
         on the new flip-flops                            database does (review R24)
   E3    ``frozen``: the spare flip-flops are new sinks   ``spare_*_flop`` listed under ``except``
         of the clock tree
   E3    The scan enable trace failed on the spare        The trace accepts a flip-flop whose scan
         flip-flops' tied scan enables                    enable and scan data are both tied (review
                                                          R23)
   ====  ===============================================  ==============================================

E4 ran the remaining checks on the patched die with the bench of release
1.0 still in the development copy, whose workload failed on the new ID
value in the power and IR checks, as it should. Every other check passed or
was open only on the pending top-layer item, with DRC and LVS clean.

5. Release runs W6, W8 and W10
==============================

W6, the first release run from a clean clone of commit 01bc104, rebuilt the
base, ran the ECO and ended SIGNOFF OPEN on the pending item alone, but two
own checks failed:

.. code-block:: text

   FOUR-STATE FAIL: 1 errors   (ID read as afc00112, expected AFC0010 in bits 31 to 4)
   FAIL: no timing model at slow_1p08V_125C
         [ERROR ODB-0362] Attempt to destroy dont_touch instance IO_BOND_u_pad_iovss_w0.g_iovss.u_cell

The four-state bench of release 1.0 expects ID version 0, so it is now
patched with the other tests and ``make signoff`` runs the patched copy
(commit 8820d86). The ECO held every cell of release 1.0 with
``dont_touch`` during repair and left the flag on, which stopped the views'
copy of the database from dropping the supply pads' bond pads; the hold is
now released after repair (commit 090b9d3). The patched layout stayed the
same: the development build made with the fix (W7) has W6's DEF byte for
byte, and its four-state run and views (32 of 32) passed.

W8, from a clean clone of commit 090b9d3, ended SIGNOFF OPEN on the
pending item alone with every own check passed, and showed the repair
buffers of section 6. W10 is the release run, from a clean clone of commit
42b2b20, in which repair holds the unchanged nets:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record BOARD_TIMING_RUN=W10 VIEWS_RUN=W10
   real 70m25s   (about 10 min to the patched GDS, 53 min of sign-off, 7 min of own checks and views)

It ends SIGNOFF OPEN with 30 checks passed, and the pending top-layer item is
the only one open. Every own check passed:

.. code-block:: text

   SIGNOFF OPEN afc_chip_eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 399 of 19588 compare points rest on 20000 random cycles
   FOUR-STATE PASS: no unknown control output from 50 ns after rst_n falls, 5 frames sent, 292 output changes
   SCAN SHIFT PASS: 4 chains, 2996 shift cycles
   scan enable check: PASS (5928 scan flip-flops, 10 spares with both scan pins tied, 0 not driven ...)
   board timing: PASS, all 84 board path checks at slow_1p08V_125C and fast_1p32V_m40C meet their budgets.
   views check: 32 passed, 0 failed
   make signoff: every check passed

The board timing summary was written again from W10's build after W10 had
been added to the run table, so that it names the run's record; its figures
are those of the first writing.

The final results of W10, read from its own build, are listed below. The
first stage of release 1.2 stops unless the rebuilt DEF has the full hash,
ce1de8bf877ae06740b6cc26c127d2f041b91a506f31c3a106c9344054ee9007.

.. table:: Final results of release 1.1, run W10, first 16 hex digits of SHA-256

   ================ ==================
   File             SHA-256
   ================ ==================
   ``6_final.def``  ce1de8bf877ae067
   ``6_final.gds``  861388fce6b11235
   ``6_final.v``    8448c9370cfd7f8f
   ================ ==================

6. Frozen figures and reach
===========================

Sign-off compared the patched layout with release 1.0's under ``[frozen]``
(ports, pin shapes, pin order, outline, placement and clock tree), with the
8 new flip-flops, the 10 spare flip-flops and the 42 removed cells listed as
exceptions. Its figures are given below.

.. table:: Frozen figures, runs W8 and W10

   ==============  =====  =====  ===============================================
   Figure          W8     W10    Made of (W10)
   ==============  =====  =====  ===============================================
   cells_added     331    279    117 patch gates, 8 flip-flops, 34 repair
                                 buffers, 120 spare cells
   cells_removed   42     42     gates left without a load by the patch
   cells_resized   0      0
   cells_moved     0      0
   nets_rerouted   566    464    the nets whose pins changed, and neighbours
                                 that the router moved
   ==============  =====  =====  ===============================================

The patch copied 150 gates from the new netlist and reused 118 routed nets
of release 1.0, and repair then removed 33 of the copied buffers. The new
cells lie between 441 and 1,997 um in x and 525 and 2,208 um in y, because
the cones reach from the SPI interface and register file at the north of the
spine to the sequencer, the shifter in the south-east and the estimate
registers of both lanes. The new flip-flops joined the clock leaves of
neighbours with the same clock, so the flip-flops' clock arrivals spread over
0.611 ns at the slow corner and 0.221 ns at the fast one in W10, as in
release 1.0 (0.61 and 0.22 ns), and sign-off's clock skew figure stayed at
0.852 ns.

In W8, of the 86 repair buffers, 18 stood on new nets and 29 on nets of
release 1.0 whose loads the patch changed. The other 39 stood on nets of
release 1.0 that the patch did not change:
repair timed them with placement estimates and found slew and fanout
misses that the routed nets do not have. One of them is on the first net of
the ``scan_en`` tree, which made that net faster and took ``scan_en`` hold
at the pad from +0.429 to +0.160 ns at the fast corner (board timing). No
cell of release 1.0 was moved or resized, and every check passed, but the
ECO should have left those nets alone (review finding R25). From commit
42b2b20 repair holds every net whose pins the patch left alone, as it holds
the cells. In W10 the 34 repair buffers stand on 29 nets of release 1.0
whose loads the patch changed and on 5 new nets, none on an unchanged net,
and ``scan_en`` hold at the pad is +0.432 ns, as in release 1.0 (+0.429 ns).

7. Timing
=========

The worst paths of W10 are listed below, from ``make eco-paths`` with
sign-off's extraction. The slowest setup path is now a new one, from the
estimate of lane 1 to the clamp flag of microphone 2, at +0.955 ns against
+1.052 ns in release 1.0. Hold is limited, as in release 1.0, by scan data
and multiplier paths at the fast corner, at +0.086 ns.

.. code-block:: text

   func slow max +0.954  g_lane[1].u_lane.y0[1]/Q            -> u_sequencer.errors_clamped[2]/D
   func slow max +1.040  u_csr.delta_q[0]/Q                  -> u_step_unit.norm_value[38]/D
   func slow max +1.066  u_step_unit.power_store[0][1]/Q     -> u_step_unit.pair_sum[38]/D
   func slow max +1.082  u_csr.delta_q[0]/Q                  -> u_step_unit.norm_value[37]/D
   func fast min +0.086  u_shifter.shift_enable_frame/Q      -> u_shifter.ram_read/SCD
   func fast min +0.087  u_howl_detect.u_multiplier.partial_low[0]/Q -> u_howl_detect.operand_a[17]/SCD
   shift slow max +3.534 u_csr.irq_q/Q                       -> irq

The endpoints that the patch changed or added are listed below with their
worst setup slack at the slow corner and their worst hold slack at the fast
corner, in the functional mode.

.. table:: Endpoints of the patch, run W10

   ==============================  ===========  ==========
   Flip-flop                       Setup, slow  Hold, fast
   ==============================  ===========  ==========
   ``u_csr.irq_q``                 +6.899 ns    +0.308 ns
   ``u_spi_if.reply_q[3]``         +3.075 ns    +0.292 ns
   ``u_spi_if.reply_q[4]``         +2.072 ns    +0.282 ns
   ``u_csr.irq_en_q[3]``           +7.650 ns    +0.246 ns
   ``u_csr.status_q[3]``           +3.926 ns    +0.243 ns
   ``u_sequencer.errors_clamped``  +0.954 ns    +0.395 ns
   ``u_sequencer.saturated``       +3.228 ns    +0.644 ns
   ``u_shifter.x_clamped``         +6.565 ns    +0.309 ns
   ==============================  ===========  ==========

The row of ``errors_clamped`` gives the worst of its four bits. The shift
mode's worst setup is the ``irq`` output, +3.534 ns against +3.507 ns in
release 1.0. In W8 it had been the recovery of the shifter's registers from
``rst_n`` at +3.216 ns, whose reset net one of the repair buffers of
unchanged nets had slowed.

8. Release runs of sign-off W9 and W11
======================================

W9 ran ``signoff run signoff/afc_chip_eco.toml -j 8 --release`` on W8's
build and was stopped after 49 minutes, with power and IR passed and
routing failed on the pending item, once W10 was under way. W11 ran
``signoff run signoff/afc_chip_eco.toml -j 6 --release`` once on W10's
build, with its own output folder:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 483 s
   FAIL  routing      4 of 5 items passed, 1177 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 1738.000 2568.000 um, ...
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL afc_chip_eco (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels
   real 68m50s

A release allows no open item, so the pending top-layer item fails it, and
it is the only check that failed. The record check found the 16 main
figures within 2% of ``runs/signoff.csv``, which W10 wrote.

9. Not run or still open
========================

- The pending top-layer item stays open as a fault of the check (signoff
  1.6d still counts the ports on the bond pads).
- The new logic is not in the random draw of the mutant check. Eight
  mutants of it were made by hand on the RTL, and one that rotates the four
  clamp flags, which the OR of the flags hides, survived.
- The bench runs took 33.7 s together on a loaded machine, against the
  40 s that sign-off asks for.
- The ``rtl`` check leaves 399 of 19,588 compare points, the lane multiplier
  registers, on random cycles, as in release 1.0.
- A ``bypass`` edge at the handover of a clamped group is not run at the
  pads. The bench of release 1.2 runs it (Release 1.2: metal-only change
  runs, section 3).
