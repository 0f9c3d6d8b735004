.. ---------------------------------------------------------------------------
.. placement_lanes4.rst : floorplan and layout runs of the four-lane die
.. ---------------------------------------------------------------------------

==============================================
Runs Q1 to Q12: floorplan of the four-lane die
==============================================

1. Outline
==========

The outline of ``afc_chip4`` is set from its synthesized netlist at 56%
utilization. The netlist has 45,416 cells, whose standard cells take
744,318 um2, or 853,624 um2 by their layout views once the floorplan has
swapped the 7,518 flip-flops for their scan twins. The derivation is given
below.

==================================== ====================
Item                                 Size
==================================== ====================
Standard cells with scan flip-flops  853,624 um2
Ten SRAMs                            2,427,773 um2
Core at 56%                          sqrt(3,281,397 / 0.56) = 2,420 um square
Seal ring and its offset             70 um
Bond pad                             70 um
Pad cell                             180 um
Core ring and its clearance          55 um
Die                                  2,420 + 2 x 375 = 3,170 um square
==================================== ====================

The core snaps to the site and row grid as 2,419.68 by 2,419.20 um at
(374.88, 374.22). The placed layout stands at 57.1% and the finished one at
58.1%, with repair, tree, hold and SRAM input buffers, ties and spares.

2. Floorplan
============

Lanes 0 and 1 stand in the west column and lanes 2 and 3 in the east
column, lanes 0 and 2 flush with the north core edge and lanes 1 and 3 with
the south edge. In each lane SRAM A (R0, pins down) stands above the logic
channel and SRAM B (MX, pins up) below it. The rows left over in a column
go to the two channels, so each channel is 397.09 um and the lane pairs
stand 83.35 um apart, which is two halos with no row between them. The
spine between the columns is 1,048.3 um wide. The SRAMs stand as follows.

=====================================  ======  ========  ========
Instance                               Orient  x, um     y, um
=====================================  ======  ========  ========
``g_lane[0].u_lane.u_coef_a.u_macro``  R0        374.88  2,407.86
``g_lane[0].u_lane.u_coef_b.u_macro``  MX        374.88  1,625.40
``g_lane[1].u_lane.u_coef_a.u_macro``  R0        374.88  1,156.68
``g_lane[1].u_lane.u_coef_b.u_macro``  MX        374.88    374.22
``g_lane[2].u_lane.u_coef_a.u_macro``  R0      2,108.64  2,407.86
``g_lane[2].u_lane.u_coef_b.u_macro``  MX      2,108.64  1,625.40
``g_lane[3].u_lane.u_coef_a.u_macro``  R0      2,108.64  1,156.68
``g_lane[3].u_lane.u_coef_b.u_macro``  MX      2,108.64    374.22
``u_history.u_ram.u_macro``            MX      1,244.16    790.02
``u_shifter.u_delay.u_macro``          MX      1,244.16    374.22
=====================================  ======  ========  ========

The history SRAM stands at the south end of the spine with its pins facing
north, level with the south lanes' channels, and the spine above it is open
to the north edge. The Hilbert SRAM stands flush with the south core edge
below it, pins facing north into a band of 271.4 um. That band holds the
TDM interface in a region of 316 by 271 um on its west side and the shifter
in a region of 529 by 271 um beside it, each at half density, and its east
end (123 um) stays free for their clock and repair buffers. The SPI
interface has a region of 165 um at the north edge, centred on its pads,
and the register file's registers a band of 968 by 50 um below it. Each
lane has its read words in 40 um strips at the pins of its SRAMs and its
entry registers in a 30 um band across the channel, and the history SRAM
has its address, read and broadcast registers in a 40 um strip above its
pins. The pads keep the order of releases 1.0 to 1.2 on every side, and
the pinout check compares the layout with the four-lane pinout document,
whose leads, signals, pads and sides equal those of the two-lane die.

3. Channels and tracks
======================

Each coefficient SRAM has 120 pins driven by logic, 256 tied and 4 clock
pins on its channel edge, the history SRAM 189 driven and 159 tied, and
the Hilbert SRAM 185 driven and 155 tied. A lane channel of 397.09 by
685.49 um has 945 horizontal tracks a layer, or about 1,275 after the
global-route adjustments of Metal3 (0.5) and Metal5 (0.15), and its
exchange with the spine leaves through the channel's mouth on 168 to 322
nets (Q8). The channels are therefore sized by their cells and not by
their tracks.

The history SRAM blocks Metal1 to Metal4 over 784 of the spine's 1,048 um.
In the placed layout of Q8, 286 nets pass it on the west between the
spine and the TDM band or lane 1, 148 on the east, and 212 others from
the band below it may take either side. The corridors hold the tracks
below, counted on Metal2 and Metal4 with their adjustments of 0.65 and
0.15.

=============================  ==========  =============  ===================
Corridor                       Width, um   Tracks, each   Adjusted, both
=============================  ==========  =============  ===================
West of the history SRAM       183.8       383            459
East of the history SRAM       80.0        166            200
North spine, at lanes 0 and 2  1,048.3     2,184          2,620
=============================  ==========  =============  ===================

About 800 nets cross the north spine where it is busiest, so it is far
from full. The broadcast, the register file's bits and the north lanes'
exchange all run there, as design review item D2 asks.

4. Runs
=======

Every run starts from the same netlist and goes through placement, the
tree and global routing. Placed slack is from ``make chip4-timing`` (slow
corner, 5% OCV, clock uncertainty, ideal clocks). Slack after the tree is
read with propagated clocks at the slow corner, and global-route overflow
counts gcell edges over the adjusted capacity, with the tracks over it in
brackets. No edge was over its physical tracks in any run.

====  ==============================================  ===============  ===============  ============
Run   Change                                          Placed setup,    Setup after      GRT overflow
                                                      func / shift     tree, func /
                                                                       shift
====  ==============================================  ===============  ===============  ============
Q1    history centred in the spine, top level with    +0.384 / +0.795  +0.777 / +2.216  368 (772)
      the south lanes' A SRAMs
Q2    shifter's registers held in the band            +0.095 / +0.678  --               --
Q3    shifter kept as a module, whole unit held,      +0.408 / -1.873  +1.004 / +0.361  462 (1,139)
      history lowered, Hilbert flush south
Q4    history level with the south lanes' channels    +0.693 / +0.234  --               609 (1,460)
Q5    history two halos from the east lanes           +0.716 / -0.466  +0.067 / +2.003  42 (54)
Q6    east end of the band free, Hilbert input        +0.564 / -0.819  --               8 (8)
      buffers in the shifter's region
Q7    soft blockage on the west corridor's rows       +0.715 / +0.651  --               3 (3)
Q8    SRAM ties joined to the regions at their pins   +0.716 / +0.638  +0.410 / +2.436  1 (1)
Q9    ties joined again after the tree                +0.716 / +0.638  +0.410 / +2.434  2 (2)
Q10   ties joined again at global routing too         +0.716 / +0.638  +0.410 / +2.434  2 (2)
Q11   as Q10, comments only                           +0.716 / +0.638  +0.410 / +2.434  2 (2)
Q12   tree buffers moved into the regions of their    +0.716 / +0.638  +0.595 / +2.673  0 (0)
      sinks, spare cells named with an index
====  ==============================================  ===============  ===============  ============

Q7 to Q12 were routed to the filled GDS with no router violation and no
antenna violation. Q11 ran from the floorplan to the GDS in 5 min 16 s on
four threads. Q12 has 58,856 standard cells without fill, at 58.1%. Timed with
the flow's extraction, its slack is as below, with hold at the fast
corner.

==================  ==============  ==============
Figure              func            shift
==================  ==============  ==============
Setup, slow         +0.841 ns       +1.480 ns
Hold, fast          +0.085 ns       +0.085 ns
==================  ==============  ==============

The sign-off command's clock, IR, power, slack, electrical, antenna and
routing checks on Q12 (``signoff run --only``) passed every item but one,
whose figures are given below. The item that fails is the routing check's
top layer, on the 24 nets between the signal pads and their bond pads,
which the pad ring draws on TopMetal2 as on the two-lane die.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 225 s
   PASS  slack        39 of 39 items passed, 225 s
   FAIL  routing      4 of 5 items passed, 227 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 2080.000 3065.000 um, ...
   PASS  power        5 of 5 items passed, 256 s
   PASS  clocks       13 of 13 items passed, 276 s
   PASS  ir           2 of 2 items passed, 364 s

=========================  ==============
Figure                     Q12
=========================  ==============
Worst setup slack          0.797 ns
Worst hold slack           0.075 ns
Clock latency, slow        4.41 ns
Port skew                  0.545 ns
Clock slew, typical        57 ps
Static IR drop             0.278% (3.3 mV)
Power, workload            26.0 mW
=========================  ==============

5. Causes and fixes
===================

Q1 overflowed in the 131 um between lane 1's A SRAM and the history SRAM,
which carried the TDM words (about 240 nets between ``u_tdm_if`` and
``u_sequencer``) and lane 1's exchange with the north. Moving the history
SRAM down (Q3) or level with the south channels (Q4) only moved the pinch
to the other corner, since all of that traffic passes the history SRAM on
the west. From Q5 the history SRAM stands two halos from the east lanes,
so that the west corridor is 184 um, and the overflow fell from 609 to 7
edges before the stage's repairs.

The flat netlist names only registers, so Q2 held the shifter's registers
in the band while its logic stayed north of the history SRAM, and a
control path crossed the spine twice (``memory_ready`` to ``mask_high``,
+0.095 ns with 0.13 pF nets). From Q3 the shifter is kept as a module in
synthesis and held whole.

The legalizer keeps every cell out of a region that it is no member of.
With the band covered by the two regions (Q5), it set the Hilbert SRAM's
input buffers and its 155 ties outside them, up to 700 um from their pins,
and the east corridor overflowed after the SRAM input buffers were placed.
From Q6 the band's east end is free and the Hilbert SRAM's input buffers
join the shifter's region. Q7 keeps global placement out of the west
corridor's rows with a soft blockage. Q8 joins the ties of every SRAM to
the region at its pins. Repair after the tree and at global routing builds
some of them anew outside every region (54 and 55 of the Hilbert SRAM's
ties in Q8 and Q9, which the floorplan check of the finished layout found),
so Q9 and Q10 join them again at those stages.

The sign-off subset on Q11 found two faults. The registers behind the
shifter's clock gates were clocked 1.34 ns after the mean in shift,
against the 1.2 ns of port skew, because the tree's buffers for that branch
stood outside the shifter's region, 350 and 390 um from the gate and its
registers. The IR and power checks stopped, since a spare tie cell and its
net had one name (``spare_csr_port_tie_high``), which a Verilog module
cannot hold. In Q12 every tree buffer whose sinks stand mostly in one
region joins it at their centroid before repair (834 buffers), and the
spare cells carry an index in their names. Port skew fell to 0.545 ns and
global routing lost its last two edges over capacity.

The shift mode's worst placed path in Q3, Q5 and Q6 is the recovery bound
of 9.7 ns on ``rst_n``, which repair builds as a buffer chain before the
tree. The tree stage's repair of both modes meets it in every run.

6. Broadcast into the lanes
===========================

The history pair is registered in the strip above the history SRAM and
again in each lane's entry registers, so its run to the north lanes has a
whole cycle. The placed timing of the worst bit into each lane (Q12, ideal
clocks), read by ``chip4/flow/scripts/report_broadcast.tcl`` in the
environment of the flow's timing report, is listed below.

======  ==============  ==========  ===========
Lane    Slack, ns       Arrival     Distance
======  ==============  ==========  ===========
0       +5.693          3.151 ns    1,449 um
1       +5.681          3.209 ns    1,124 um
2       +5.602          3.270 ns    1,630 um
3       +6.740          2.135 ns      938 um
======  ==============  ==========  ===========

On the finished layout of Q12 with propagated clocks and placement
estimates, the north lanes keep +5.269 ns (lane 0) and +5.218 ns (lane 2).

7. Spare cells
==============

Fifteen clusters of the twelve cells of the two-lane ECO stand at the
placed cell nearest the centroid of each unit's cells: one for each unit,
one in each lane channel, and two in the SPI region beside the read word
(``reply_q``) and the register file's port registers (``access_addr_q``,
``write_data_q`` and the valid bits). A cluster at a cell held to a region
joins that region. The 180 cells take 2,612.7 um2 (0.045% of the core).
Their centres in the finished layout of Q12 are listed below.

===============================  ==================  ==================
Cluster                          Region              Centre, um
===============================  ==================  ==================
Register file                    ``csr``             1,585.6, 2,601.9
Register file port               ``spi_if``          1,602.8, 2,639.7
SPI read word                    ``spi_if``          1,604.0, 2,691.0
SPI interface                    ``spi_if``          1,606.8, 2,704.3
Sequencer                        --                  1,413.6, 1,417.5
Step unit                        --                  1,805.4, 2,036.8
Howling detector                 --                  1,514.8, 2,082.5
Notch bank                       --                  1,356.2, 2,291.0
History control                  ``history_read``    1,664.9, 1,193.9
Shifter                          ``shifter``         1,748.4,   609.2
TDM interface                    ``tdm_if``          1,273.4,   607.3
Lane 0 channel                   --                    863.5, 2,127.2
Lane 1 channel                   --                    862.0, 1,033.2
Lane 2 channel                   --                  2,349.6, 2,123.1
Lane 3 channel                   --                  2,350.3,   990.7
===============================  ==================  ==================

8. Unchecked
============

Of the sign-off command only the checks named in section 4 and the early
checks were run, so DRC, LVS, the function, equivalence and crossing
checks and the sign-off of the GDS are open, and the top-layer item stands
as on the two-lane die. The forward path (notch bank and howling detector)
is placed north by its register file bits, away from the shifter in the
south band, which costs no slack.
