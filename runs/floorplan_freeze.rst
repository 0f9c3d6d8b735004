.. ---------------------------------------------------------------------------
.. floorplan_freeze.rst : layout at the outline set at RTL freeze
.. ---------------------------------------------------------------------------

===========================================================
Runs N1 to N10: layout at the outline set at RTL freeze
===========================================================

1. Outline
==========

At RTL freeze the outline is set from 56% utilization of the core. The
frozen netlist, placed on the first outline (run R4's placement), has
699,106 um2 of standard cells and 1,371,104 um2 of SRAMs, so the core is
1,923 um square and the die 2,673 um square (7,144,929 um2), against
3,150 um before. The figures come from ``make utilization`` on that
placement.

.. code-block:: text

   standard cells      39239         699106
   macros                  6        1371104
   utilization 35.9% (standard cells and macros over the core)
   outline at 56%: core 1922.7 um, die 2672.7 um

Two lane columns of 685.49 um leave 551.5 um between them, too narrow for
the 784.48 um history SRAM, so the history and Hilbert SRAMs moved to a
south band below the lanes, which stand flush with the north edge. A review
of that floorplan found three low faults (R12 to R14): a bit clock pad that
faced lane 0's SRAM, and nothing that held the SPI interface or the lane
registers where the plan puts them.

2. Runs
=======

Each run went from floorplan to the filled GDS. Slack is sign-off's, from
``signoff run --only`` on the timing, electrical, clock, antenna and routing
checks, except N1, which was judged by the flow's final report. Every run
routed with 0 router violations and no global-route overflow.

.. table:: Layout runs at the frozen outline

   ==== ========================================== ============ ============ =============================================
   Run  Change                                     Setup (ns)   Hold (ns)    Misses at sign-off
   ==== ========================================== ============ ============ =============================================
   N1   outline 2,673 um, south band               --           --           flow report: scan_in[3] 0.88 ns over its
                                                                             9.7 ns bound, behind 10 hold buffers
   N2   handover fix, SPI and entry regions,       +0.329       +0.089       67 SRAM outputs over 64 fF (up to 220 fF),
        bit clock pad moved, falling-edge heads                              2 write inputs over slew, 1 antenna (201)
   N3   every lane register in its channel         +0.377       +0.082       1 SRAM output (95 fF), 1 antenna (208),
                                                                             shift port skew 1.58 ns
   N4   read words in strips at the SRAM pins      +0.010       -0.044       10 slews (2.93 ns), 50 clock slews over
                                                                             150 ps, hold at scan_en
   N5   only the SRAM-facing registers held,       +0.233       +0.060       1 SRAM output (126 fF), 1 write input
        write side included                                                  slew, 1 antenna (227), 9 clock slews
   N6   entry and read words held, repair margins  +0.774       +0.080       1 write input slew (hold cell, 1.31 ns),
        of 30% (cap) and 20% (slew), SRAM diodes                             1 antenna (247, behind a repair buffer),
                                                                             9 clock slews
   N7   slew repair after hold repair, diodes      +1.050       +0.089       shift port skew 1.69 ns (read strip of
        after it, clusters of 60 um at most                                  lane 0 behind weak clock inverters)
   N8   weak clock cells on long nets sized up     +0.825       +0.081       1 write input slew (0.74 ns)
   N9   a buffer at each SRAM input                --           --           1 antenna (241): the buffer was kept out
                                                                             of the channel's regions, 380 um away
   N10  buffers in their SRAM's strip, only the    +1.105       +0.089       none but the top-layer count of the bond
        strips and a 30 um entry band in regions                             pad ports
   ==== ========================================== ============ ============ =============================================

Setup is given for ``func`` at the slow corner, hold as the worst of both
modes and all corners. N10 has a shift setup slack of +3.543 ns, a clock
latency of 3.87 ns and a utilization of 57.1% with 43,839 placed cells.

3. Causes and fixes
===================

N1 missed the functional bound on ``scan_in``: shift-mode hold repair had
put ten delay cells on the scan input, because the chain began on a
rising-edge flip-flop whose clock arrives 3.5 ns after the pad. From N2 on
every chain begins on a falling-edge flip-flop, borrowed from the TDM
domain where no domain heads the chain, and the scan inputs carry no hold
delay.

The legalizer keeps every cell out of a region that it is no member of.
With each lane channel covered by regions (N2 to N9), the lane's logic,
the clock tree and repair stood in the spine, 500 um and more from the
registers and SRAM pins that they serve: the channels were filled to about
20%. Holding every lane register in its channel (N3, N4) then set the
registers apart from their logic, which broke slews and the shift port
skew, and leaving the read registers free (N2) put them 500 um from the
SRAM outputs. From N10 only the read words (40 um strips at their SRAM's
pins) and the entry registers (a 30 um band across the channel) are held,
and the lane's logic fills the rest of the channel.

Single SRAM pins that met their limits at the flow's estimate broke them
after extraction, because their nets came from the spine. Each SRAM input
pin also carries up to 13 um2 of Metal2 of its own
(``ANTENNAPARTIALMETALAREA``), which sign-off counts and the router's
repair leaves out. A repair with a 10% margin after global routing changed
nothing (N4, N5), and diodes at the pins (N6, N7) were cut off by repair
buffers or set far away by the legalizer. From N9 each driven SRAM input
has a buffer of its own at the pin, placed in its SRAM's strip from N10,
after a last slew repair that follows hold repair: 470 buffers. Clock cells
of size 1 or 2 that drive nets of over 150 um are sized up to 8 after the
tree (91 cells in N8).
