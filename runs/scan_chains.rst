.. ---------------------------------------------------------------------------
.. scan_chains.rst : scan chains stitched after global placement
.. ---------------------------------------------------------------------------

==================================
Runs L1 and L2: scan chain stitch
==================================

1. Stitch
=========

``flow/scripts/scan_stitch.tcl`` runs after the first global placement. It
traces the clock pin of each of the 5,905 scan flip-flops back to its pad
through buffers, inverters, clock gates and the test clock multiplexers. The
path through input A1 of a multiplexer gives the shift edge, because test
mode selects ``clk`` there, and the path through A0 gives the functional
domain. Every flip-flop shifts on ``clk``, 123 of them on its falling edge
(the TDM transmit shifters and ``spi_if.miso_q``).

Four chains are cut from the core clock flip-flops in bands of equal count by
height, chain 0 southmost, because the scan pads stand on the east side in
that order. Within a band the north half is stitched westward and the south
half eastward in columns about two flip-flop pitches wide, so that both ends
of a chain lie near the east edge. The falling-edge flip-flops stand at the
scan-in ends. A chain that would end on the first stage of a synchronizer
(``*.stage1_q``) ends on the next rising-edge flip-flop instead. The RTL tied
each scan output low with its own tie cell at the pad (``assign scan_out =
4'd0``), so no AND with ``test_mode`` had been built. The stitch removes each
tie cell and drives the pad from an ``sg13g2_and2_1`` of the chain's last
output and ``test_mode``.

Timing-driven placement had buffered ``scan_en`` as a chain 22 stages deep
(1,184 buffers and inverters). The stitch replaces it by a tree of
``sg13g2_buf_2`` leaves and ``sg13g2_buf_4`` stems, built by recursive
bisection with at most eight loads a net: 1,170 buffers in 4 levels for
6,673 enable pins (5,905 flip-flops and 768 clock gates).

2. Cause of run L2
==================

Run L1 cut all flip-flops, of every domain, into the four bands. The
functional mode then timed the links from one domain into the next, because
the scan data pins of ``sg13g2_sdfrbpq`` carry setup and hold checks without
a condition on ``SCE``, so ``scan_en`` held at 0 does not remove them. The
three clocks have no common period, and the placed layout missed setup by
3.3 ns.

.. code-block:: text

   Startpoint: u_core.u_tdm_if.mic_out_shift_q[18]$_DFFE_NN0P_ (clocked by bclk')
   Endpoint: u_core.u_spi_if.data_q[1]$_DFF_PP0_ (clocked by sclk)
     u_core.u_spi_if.data_q[1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                    -3.303   slack (VIOLATED)
   timing func: wns -3.303 tns -7.612 hold -0.477

A chain of 1,476 flip-flops cannot stay in one domain, because ``bclk`` has
501 flip-flops and ``sclk`` 90. In run L2 the TDM and SPI domains each head
one chain, the chain whose band holds most of their flip-flops, falling edge
first, and the chain then enters ``clk`` once. The functional constraints
bound the two links from ``bclk`` and ``sclk`` into core clock scan data pins
with the maximum delay of the other crossings and a hold false path, because
``scan_en`` is 0 in that mode. Before the stitch the netlist has no scan data
pins, and the constraint is skipped.

3. Results
==========

The chains of the final layout (run R3, whose floorplan differs from L2's
only by the history register strip) are listed below.

=======  ============  ============  ======================  ======================================================
Chain    Flip-flops    Falling edge  Head domain             Last flip-flop
=======  ============  ============  ======================  ======================================================
0        1,477         0             none                    ``u_core.u_howl_detect.u_multiplier.partial_high[8]``
1        1,476         1             ``sclk`` (SPI)          ``u_core.u_step_unit.power_store[2][30]``
2        1,476         122           ``bclk`` (TDM)          ``u_core.u_step_unit.remainder[14]``
3        1,476         0             none                    ``u_core.g_lane[1].u_lane.read_word_a[31]``
=======  ============  ============  ======================  ======================================================

The table compares the placed layouts at the slow corner with ideal clocks.

=================================  ============  ============
Figure                             L1            L2
=================================  ============  ============
func worst setup slack, ns         -3.303        +0.606
func TNS, ns                       -7.612        0.000
shift worst setup slack, ns        +0.756        -0.033
Worst hold slack, ns               -0.477        -0.445
=================================  ============  ============

The shift miss of L2 is the recovery path from ``rst_n`` through the chain of
repair buffers on the reset net, known from run P2. It is met after the tree.
The chain order, one line a chain from ``scan_in[i]`` to ``scan_out[i]`` with
each flip-flop's netlist name and shift edge, is written to
``build/flow/results/scan_chains.txt`` by every placement. Run C1's checks
(``make ci-flow``) passed on the stitched layout, and ``make equivalence`` proved
it equal to the RTL in functional mode (EQUIVALENT, exit 0).

4. Checks and what is unchecked
===============================

The routed database was traced from each ``scan_in`` pad through repair
buffers to the AND at the scan-out pad, and every chain was found whole, in
the order of the file and with no inversion. The scan shift simulation of the
routed netlist (``make scan-shift SCAN_STAGE=6_final``) passed.

.. code-block:: text

   chain 2 (scan_in[2] to scan_out[2]): 1476 stages, as stitched
   SCAN SHIFT PASS: 4 chains, 2986 shift cycles

That simulation has no timing. Shift is timed by sign-off's ``shift`` mode
only. No lockup latch was added. The TDM and SPI flip-flops shift on ``clk``
behind the test multiplexers, on their own branches of the tree, and the two
links into the core clock branches are held by hold repair in shift mode
instead (run K2).
