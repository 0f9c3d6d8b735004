.. ---------------------------------------------------------------------------
.. routing.rst : global and detailed routing of the die
.. ---------------------------------------------------------------------------

===============================
Runs R1 to R4: routing
===============================

1. Cause
========

Global routing uses Metal2 to Metal5 with capacity adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. Run R1, on the placement of run L2,
ended with 35 gcell edges over the adjusted capacity, though every one had
free tracks.

.. code-block:: text

   [INFO GRT-9010] 35 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1123.2, 1713.6) (1152.0, 1742.4) um: 95% of what detailed routing can fill

The congestion report put all 35 edges on Metal2 and Metal4 at the four
corners of the history SRAM, where the lane channels meet the spine. Every
pin of that SRAM is on its south edge, but placement had put its 48 read
registers and the broadcast pair north of it, by their loads, and its
address and control registers in the strip east of it. Each of those nets
ran round a corner of the SRAM. Lower adjustments on Metal2 (0.6 and 0.55)
left 15 and 11 edges, and were not kept.

2. Fix
======

``keepouts.tcl`` now puts an inclusive region 40 um deep right below the
history SRAM's halo, under its pins, for the registers at its pins: the read
word, the broadcast pair, the address and controls and the newest sample
(135 registers). The TDM region moves down by the same 40 um. Run R2 held
only the read word and broadcast registers there and left 16 edges, all on
the east side, where the address and control registers still stood. Run R3
holds all 135 and leaves one.

.. code-block:: text

   History read region: 135 registers in a strip of 40 um
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1699.2, 648.0) (1728.0, 676.8) um: 91% of what detailed routing can fill

The last edge lies in the forward path above the Hilbert SRAM, with a
capacity of 11 and a use of 12, and no edge is over its physical tracks.
Detailed routing then converged in six passes, in 8 s on six threads, and
the router's antenna cure added two diodes and routed again.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 243.
   [INFO DRT-0199]   Number of violations = 12.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 100 antenna violations.
   [INFO ANT-9401] Inserted 0 jumpers over 0 nets, which are routed again, and 2 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Fill cells are ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``, without the
kit's decap cells. The platform's own list of 1 and 2 sites took 881,153
instances, and this one 238,547, for the same area.

3. Results
==========

The table compares the global routes and gives the routed figures of runs
R3 and R4, which differ in the hold reserve at the SRAMs (run K3). Slack is
in ns, from ``report_corners.tcl`` on the routed database with the flow's
extracted parasitics (one extraction for both corners).

=====================================  ===========  ===========  ===========  ===========
Figure                                 R1           R2           R3           R4
=====================================  ===========  ===========  ===========  ===========
Edges over adjusted capacity           35           16           1            1
Tracks over adjusted capacity          38           16           1            1
Edges over physical tracks             0            0            0            0
Global route wire length, um           3,178,346    --           3,078,655    --
Detailed route violations              --           --           0            0
Antenna violations after repair        --           --           0            0
func setup, slow                       --           --           +1.385       +1.459
func hold, slow / fast                 --           --           +0.093 /     +0.284 /
                                                                 +0.029       +0.091
shift setup, slow                      --           --           +2.141       +0.915
shift hold, slow / fast                --           --           +0.093 /     +0.138 /
                                                                 +0.029       +0.054
Standard cells, fill left out          --           --           42,911       43,057
Utilization (cells and SRAMs)          --           --           36.5%        36.5%
=====================================  ===========  ===========  ===========  ===========

In R3 the worst hold at the fast corner ended at SRAM inputs of lane 1
(``memory_clear_address[8]`` into ``u_coef_a``), 0.1 ns before routing, in
both modes. The worst shift setup of R4 is the recovery of the reset net
from ``rst_n``, which drives every clear directly in test mode, against the
bound of 9.7 ns. Sign-off's own figures for R3 and R4 are in the clock tree
record (run K3). Every slew, capacitance and fanout
limit inside the core is met. The misses that the limit check lists are all
at the pads: the board's driver and load against the pads' own pin limits.

4. Unchecked
============

Global routing keeps one edge over its adjusted capacity. Sign-off's routing
check lists 24 nets on TopMetal2 above the signal layers: the short nets
between each signal pad and its bond pad, which the pad ring draws there.
