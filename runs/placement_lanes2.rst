.. ---------------------------------------------------------------------------
.. placement_lanes2.rst : floorplan and placement at two lanes
.. ---------------------------------------------------------------------------

==========================================
Runs P1, P2 and C1: placement at two lanes
==========================================

1. Floorplan
============

The outline stays at the plan's first figures until RTL freeze: a die of
3,150 um and a core of 2,400 um. With two lanes, lane 0 stands in the west
column and lane 1 in the east column, each flush with its core edge. Each
lane is the plan's block: SRAM A in R0 above a channel of 351.7 um with its
pins facing down, and SRAM B in MX below it with its pins facing up. Both
blocks are centred on the history SRAM, which stands at mid-height in the
spine, so that the broadcast enters both channels at the height of the
history pins. The Hilbert SRAM stands 120 um above the south core edge, and
the TDM interface has a region of 293 um in the spine south of the history
SRAM, on its west side. The SRAMs are found by query, and the lane count
follows from the coefficient SRAMs found, so the same script places four
lanes in quadrants.

The SRAMs were placed as follows.

=====================================  ======  ========  ========
Instance                               Orient  x, um     y, um
=====================================  ======  ========  ========
``g_lane[0].u_lane.u_coef_a.u_macro``  R0        374.88  1,746.36
``g_lane[0].u_lane.u_coef_b.u_macro``  MX        374.88  1,009.26
``g_lane[1].u_lane.u_coef_a.u_macro``  R0      2,088.96  1,746.36
``g_lane[1].u_lane.u_coef_b.u_macro``  MX      2,088.96  1,009.26
``u_history.u_ram.u_macro``            R0      1,182.24  1,402.38
``u_shifter.u_delay.u_macro``          MX      1,182.24    495.18
=====================================  ======  ========  ========

No core is left between the west core edge and lane 0, so no routing-only
blockage is needed there. The six west pad nets enter the core through the
55 um between the pad cells and the core rows. ``tdm_feed_in`` and
``tdm_mic_in`` face the lane 0 channel and cross it, ``tdm_dac_out`` and
``tdm_mic_out`` enter south of lane 0, and ``tdm_fsync`` and ``tdm_bclk``
north of it. ``keepouts.tcl`` puts a hard blockage on any strip that remains
between the west core edge and the west lanes, and on the gap between two
lanes of the west column at four lanes. ``check_floorplan.py`` holds both
rules, as well as the centring of one lane a column on the history SRAM.

2. Results
==========

Run P1 placed the netlist without inferred clock gates, with ``LANES=2``
given as a parameter at commit f033e55. Run P2 placed the netlist with
inferred gates at commit 77bb5e5, where the RTL sets two lanes. Run C1 is
the CI flow of P2, through global placement, with its checks. Timing is at
the slow corner with 5% OCV, the clock uncertainty and ideal clocks, read
from the placed DEF (``make timing``). The table compares the two runs.

=================================  ============  ============
Figure                             P1            P2
=================================  ============  ============
Cells, synthesis                   40,601        34,181
Instances placed                   not kept      39,623
Global placement overflow          0.099         0.099
Utilization, 2,400 um core         36.5%         35.9%
func worst setup slack, ns         +0.683        +0.608
func TNS, ns                       0.000         0.000
shift worst setup slack, ns        +0.741        +0.163
Worst hold slack, ns               -0.579        -0.494
=================================  ============  ============

The worst paths of ``func`` are the history SRAM reads. The macro takes
7.74 ns with OCV, and some of its read registers stand north of the SRAM,
away from its south-facing pins and behind a repair buffer, because they
feed both lane channels (``read_word[20]`` at 1,413 um, 1,784 um).

.. code-block:: text

   u_core.u_history.read_word[20]$_DFF_PN0_/D   9.09  8.48  0.61 (MET)
   u_core.u_history.read_word[19]$_DFF_PN0_/D   9.09  8.48  0.61 (MET)
   u_core.g_lane[1].u_lane.read_word_a[6]$_DFF_P_/D    9.02  8.15  0.87 (MET)
   u_core.g_lane[0].u_lane.read_word_b[20]$_DFF_P_/D   9.06  8.03  1.03 (MET)
   clockgate$_582/GATE (sg13g2_slgcp_1)         9.07  6.91  2.16 (MET)
   tdm_mic_out (output)                        75.34 66.83  8.51 (MET)
   spi_miso (output)                           62.00 55.70  6.30 (MET)

The worst path of ``shift`` is the recovery of the history read registers
from ``rst_n``, which drives every clear directly in test mode. Repair built
its net as a chain of about 50 buffers, 9.33 ns against the bound of 9.7 ns.
The same net from the reset synchronizer has 1.26 ns of slack in ``func``.
The worst hold paths end at the data inputs of the Hilbert SRAM, whose hold
time is 0.93 ns; hold is repaired after the clock tree.

Run C1 passed every CI check in 2 min 50 s from a clean build on 8 threads.

.. code-block:: text

   stage check of func: PASS (0 failures)
   stage check of shift: PASS (0 failures)
   constraint logs: PASS, every constraint matches
   floorplan check: PASS (0 failures)
   SIGNOFF PARTIAL afc_chip (not signed off): 4 passed; not applicable: placement

3. Open
=======

No RTL change is needed for placement timing. The reset net in ``shift``
needs a buffer tree instead of repair's chain before the bound of 9.7 ns is
safe, and a region for the history read registers beside the SRAM pins
would give the history reads the margin of the lane reads. The clock tree,
hold repair, routing and the fast corner were not run.
