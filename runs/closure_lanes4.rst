.. ---------------------------------------------------------------------------
.. closure_lanes4.rst : four-lane die on the outline of its RTL freeze
.. ---------------------------------------------------------------------------

=======================================================
Runs U1 to U7, T4 and T5: closure on the locked outline
=======================================================

1. Outline
==========

The outline of the four-lane die was set at its RTL freeze (Bellwort-AFC
design specification, section 16.7) and is held by the locked limits as
goals: a die of 3,192 um square and at most 10,188,864 um2. It is derived
below from the placed layout of the first pass, as the flow settings give
it.

==================================== ==============================================
Item                                 Size
==================================== ==============================================
Placed standard cells (52,522)       911,602 um2
Ten SRAMs                            2,427,774 um2
Core at 56%                          sqrt(3,339,376 / 0.56) = 2,441.96, so 2,442 um
Seal ring, bond pad, pad cell, ring  375 um a side, as on the two-lane die
Die                                  2,442 + 2 x 375 = 3,192 um square
==================================== ==============================================

The core snaps to the site and row grid as 2,441.76 by 2,441.88 um at
(374.88, 374.22). Every macro place, channel, corridor, strip, region,
spare cluster and pad follows from the core and die by query, so the
scripts of the first pass ran unchanged but for the history SRAM's place
(section 3).

2. Channels and tracks
======================

The 22 um that the new core adds in height go to the two lane channels,
11 um each, and the 22 um in width go to the spine. The places that the
floorplan derived are listed below, from the floorplan log of run U4.

=================================  ==========  ==========
Item                               First pass  U4
=================================  ==========  ==========
Lane channel height, each          397.09 um   408.43 um
Gap between lane pairs             83.35 um    83.35 um
Spine width                        1,048.3 um  1,070.3 um
Band below the history SRAM        271.4 um    279.0 um
West corridor of the history SRAM  183.8 um    205.9 um
East corridor of the history SRAM  80.0 um     80.0 um
=================================  ==========  ==========

The corridors and the north spine hold the vertical tracks below, counted
on Metal2 and Metal4 at a pitch of 0.48 um, with the global router's
adjustments of 0.65 and 0.15. A lane channel of 408.43 um holds 972
horizontal tracks a layer, or about 1,312 on Metal3 and Metal5 after their
adjustments of 0.5 and 0.15.

=============================  ==========  =============  ===================
Corridor                       Width, um   Tracks, each   Adjusted, both
=============================  ==========  =============  ===================
West of the history SRAM       205.9       428            514
East of the history SRAM       80.0        166            200
North spine, at lanes 0 and 2  1,070.3     2,229          2,675
=============================  ==========  =============  ===================

3. Use of the extra width
=========================

The congestion map of the first pass was hottest at the north corners of
the history SRAM. Three runs placed the SRAM with the extra 22 um of spine
split three ways and were judged at global routing, where the router
reports gcell edges over the adjusted capacity (all with free tracks, so
none over the physical tracks), and at placement by the placed setup slack
with ideal clocks. All three started from the same netlist and scripts.

====  ============  ============  ===========================  ===============  =========
Run   West, um      East, um      Edges over adjusted          Placed setup,    GRT setup
                                  capacity, after repair       func / shift     (flow)
====  ============  ============  ===========================  ===============  =========
U1    183.8         102.1         6 (6 tracks)                 +0.622 / +0.774  +0.94
U2    194.8         91.0          2 (2 tracks)                 +0.803 / -1.680  +0.98
U3    205.9         80.0          1 (1 track)                  +0.564 / +2.109  +0.97
====  ============  ============  ===========================  ===============  =========

In every run the edges over capacity stood at the west corridor's north
mouth, at x = 1,217 to 1,245 um and y = 1,123 to 1,137 um, and one in U1 at
its south mouth, carried by the sequencer's transmit words on their way to
the TDM interface in the band (``u_sequencer.transmit_mic`` and
``transmit_dac``). The east corridor had none even at 80 um, since the
spine's extra height gives the lane 3 and shifter nets more room at its
north mouth. The extra width therefore goes to the west corridor (U3). The
shift figure of U2 is the recovery bound of ``rst_n`` before the tree's
repair, as in runs Q3, Q5 and Q6. U4 rebuilt U3 in the development build
from the committed scripts, in which the SRAM stands two halos from the
east lanes by query: its final DEF equals U3's (MD5 ``fbfe53a8250612ac``).
``doc/congestion4.png`` is the congestion map of U4's global route
(``make chip4-congestion``).

4. Utilization
==============

The project's utilization check gives the figures below for standard cells
and SRAMs over the core.

=====================  ==============  ============  ==================
Layout                 Cells           Cell area     Utilization
=====================  ==============  ============  ==================
Freeze (first pass)    52,522 placed   911,602 um2   56% by construction
U4 placed              52,510          911,215 um2   55.998%
U4 routed (T4)         58,282          969,350 um2   56.97%
U7 placed              52,535          911,448 um2   56.00%
U7 routed (T5)         59,066          985,929 um2   57.25%
=====================  ==============  ============  ==================

The placed layout stands 0.002 points under the target of 56% because the
core snaps to the rows and sites, so the check's lower bound now allows the
core to exceed the target's side by up to one row (3.78 um). It fails on a
core 10 um wider.

5. Sign-off of U4, run T4
=========================

T4 ran ``make signoff4 NUM_CORES=6`` in the development build at commit
b382760 on U4's layout, in 48 minutes. Sign-off ended as below.

.. code-block:: text

   OPEN  routing      4 of 5 items passed
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 2098.000 3087.000 um, clk on
           TopMetal2 at 1492.000 105.000 um, irq on TopMetal2 at 1088.000 3087.000 um, rst_n on TopMetal2
           at 1088.000 105.000 um, scan_en on TopMetal2 at 1896.000 105.000 um and 19 more
   ERROR mutants      run test=saturation of afc_chip_tb passed once and then did not
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=saturation: fails from seed1, seed2, seed3, ones: BENCH FAIL: 13 mismatches
   FAIL  record       14 of 16 items passed
           fail excepted_endpoints: 12142, recorded as 12148 (within 0.02)
           fail setup_slack_ns: 0.88124, recorded as 1.0785 (within 0.194)
   SIGNOFF FAIL afc_chip4 (not signed off): 27 passed; failed: mutants, gatesim, record; open: routing

The bench of runs H1 to H5 was merged into the development tree while T4
ran, after its bench check had compiled and run the old bench. The mutant
check then saw its reference run change between two passes, and the
gate-level check ran the old bench, compiled before the merge, on the new
vectors, which it read when each run started (runs H6 and H7, Runs H1 to
H10, section 5). The current bench passes on both netlists (H7 to H10), and
T5 ran every check on one tree. Every layout check passed: placement,
antenna, grid, electrical, parasitics, slack, corners, clocks, power, IR,
DRC (main deck and density, 0 markers), LVS (25 items), macros, equiv
(final netlist equal to the synthesized one) and rtl (6,892 of 7,522
registers proved, no difference in 64 random runs of 20,000 cycles). The
goals passed: die 3,192 by 3,192 um, 10,188,864 um2.

The top-layer item names the bond pad centres of the new bond table
(Pinout and bond table of the four-lane die, section 3), and its row in
``signoff/pending`` quotes T4's message.

==========================  ==================  ===================
Figure                      T2 (3,170 um die)   T4 (3,192 um die)
==========================  ==================  ===================
Setup, func, slow           +1.079 ns           +0.881 ns
Hold, fast                  +0.082 ns           +0.077 ns
Clock skew, port skew       --, 0.456 ns        0.814 ns, 0.716 ns
Power, workload             26.3 mW             26.36 mW
IR drop, VDD / VSS          0.271% / 0.236%     0.264% / 0.228%
EM, worst                   2.5%                2.8% (VDD pad)
Wire length                 --                  3,415,723 um
Board paths                 84 of 84            88 of 88
==========================  ==================  ===================

T4's worst setup path was a multiply in lane 1
(``entry_update_sample[3]`` to ``update_product_low[32]``), 0.2 ns under
the first pass, because repair had aimed at zero slack and the taller
channels spread the lane's cells. Every own check of ``make signoff4``
passed: four-state, scan shift (4 chains, 3,792 cycles), utilization,
electromigration, board timing, floorplan and pinout (pad order, sides,
leads and cells against the frozen pinout), scan enable, pad currents and
version bits. The views and the I/O current estimate, added to the own
checks after T4 had started, were run on its build afterwards and passed
(37 read-back items, and 2.07 mA at worst against 2,730 mA).

6. Setup margin, run U5
=======================

U5 repeated U4 with a setup margin of 0.25 ns for the repairs after the
tree and at global routing (``SETUP_SLACK_MARGIN``). Sign-off's slack check
on its layout (``--only slack``) gave +1.056 ns setup and +0.083 ns hold,
against +0.881 and +0.077 ns in T4. Its worst setup path is now the read of
lane 1's coefficient SRAM B (``u_coef_b.u_macro/A_DOUT[8]`` to
``read_word_b[8]``), whose macro access takes most of the cycle, so repair
cannot shorten it further. The margin is kept.

U6 rebuilt U5 in the development build, but kept U4's floorplan and
placement and ran only the stages from the tree on, because the margin was
set in the clock tree section of the flow settings while the floorplan's
first timing repair reads it too. Its DEF differed from U5's. With the
setting moved to the floorplan section, U7 ran again from the floorplan
and its final DEF equals U5's (SHA-256 ``0a4ec09adf36897d``), at eight threads
against U5's four. U7's global route has one gcell edge over its adjusted
capacity by one track, at the history SRAM's north-west corner.

7. Sign-off of U7, run T5
=========================

T5 ran ``make signoff4 NUM_CORES=8 SIGNOFF_ARGS=--record`` in the
development build at commit 1fc67c5 on U7's layout, in 50 minutes, with no
file changed during the run. Sign-off ended as below, and it wrote its
figures to ``runs/signoff.csv`` for the record check of later runs.

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 743 s
   SIGNOFF OPEN afc_chip4 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Every other check passed, the bench (12 runs), mutants (90% and 80%),
coverage (99.76% and 99.39%) and the gate-level runs (24 of 24) included.
The top-layer item names 24 nets, which is the number of signal ports, and
the five that it prints stand at the bond pad centres of the new bond
table. The floorplan check of the routed DEF finds no signal wire above
Metal5.

Of the own checks, the scan enable trace failed: the setup repair had
rebuffered the scan enable tree with pairs of inverters
(``rebuffer16115`` to ``rebuffer16120``), and the trace followed buffers
and delay cells alone. The trace now follows inverters too and requires an
even number of them between a flip-flop's scan enable and the pad. It
passes on T5's layout and fails on a copy in which one buffer of the tree
was made an inverter (7 inverters). Every other own check passed: four-state
(no unknown control output, 294 output changes), scan shift (4 chains of
1,879 and 1,880 flip-flops, 3,792 cycles), utilization (57.3%), EM (2.8% of
the VDD pad's limit, 2.0% of VSS's), board timing (88 of 88), floorplan and
pinout, views (37 items), pad currents, I/O currents and version bits.

8. Worst paths
==============

The worst path of each check, mode and corner in T5 is listed below, from
sign-off's extraction with 5% OCV and the clock uncertainty.

=========  =====  ======  ========  ==============================================================
Check      Mode   Corner  Slack     Path
=========  =====  ======  ========  ==============================================================
Setup      func   slow    +1.056    ``g_lane[1].u_lane.u_coef_b.u_macro/A_DOUT[8]`` to ``read_word_b[8]``
Setup      func   typ     +4.308    ``u_shifter.operand_a[1]`` to ``u_multiplier.partial_low[32]``
Setup      func   fast    +6.100    ``u_shifter.operand_a[1]`` to ``u_multiplier.partial_low[32]``
Setup      shift  slow    +4.383    ``scan_en`` to ``u_spi_if.miso_q`` (SCE)
Setup      shift  fast    +7.022    ``scan_en`` to ``u_spi_if.miso_q`` (SCE)
Hold       func   slow    +0.295    ``g_lane[0]`` ``coefficient_new[12]`` to ``update_term[8]`` (SCD)
Hold       func   fast    +0.083    ``u_notch_bank`` ``partial_high[27]`` to ``g_lane[0]`` ``accumulator[4]`` (SCD)
Hold       shift  fast    +0.083    as in ``func``
Recovery   func   slow    +2.104    ``u_clk_reset.stage2_q`` to ``u_shifter.phase[20]``
Recovery   shift  slow    +1.466    ``rst_n`` to ``u_shifter.phase[20]``
Removal    func   fast    +0.302    ``u_bclk_reset.stage2_q`` to ``u_tdm_if.rx_feed_q[15]``
=========  =====  ======  ========  ==============================================================

Hold at the fast corner is +0.083 ns against the first pass's +0.082 ns,
and setup at the slow corner +1.056 ns against +1.079 ns. The 23 ps lie in
the read of a coefficient SRAM, whose macro access is fixed, so the layout
keeps the first pass's margin on every path that repair can shorten. No
violation was left for an ECO stage on the routed database, so none was
run.

9. Electrical and power
=======================

The figures below come from T5's sign-off and own checks at the typical
corner with mean currents.

==========================  ================================================
Figure                      T5
==========================  ================================================
Power, workload             26.22 mW (clock 9.7 mW, SRAMs 6.6 mW)
Static IR drop              VDD 3.13 mV (0.261%), VSS 2.73 mV (0.227%)
EM, pads and core ring      VDD 2.8%, VSS 2.0% of the kit's DC limits
Core current per rail       VDD 21.75 mA, VSS 21.76 mA over six pads each
Core current by side, VDD   west 6.84, south 4.12, east 7.25, north 3.55 mA
Core current by side, VSS   west 7.43, south 3.86, east 7.95, north 2.51 mA
I/O current, worst side     east 2.07 mA in ``shift`` against 2,730 mA
Clock latency, skew         4.47 ns, 0.86 ns; port skew 0.58 ns
Clock slew, typical         84 ps (at most 150)
==========================  ================================================
