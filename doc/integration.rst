.. ---------------------------------------------------------------------------
.. integration.rst : board and system integration notes
.. ---------------------------------------------------------------------------

=====================================
Bellwort-AFC integration notes
=====================================

1. Design
=========

Bellwort-AFC is a four-microphone acoustic feedback canceller on one IHP
SG13G2 die of 2,673 um square, in a 48-lead QFN. It is a slave on an 8-slot,
32-bit TDM bus at 32 kHz between a four-channel ADC, the host mixer and the
amplifier's DAC, and the host controls it over SPI. The core runs at 103 MHz
from a clock of its own.

The die is built with ``LANES`` = 2, so two canceller lanes serve the four
microphones, each lane with two models of 1,024 taps (Bellwort-AFC design
specification, section 5.6). A model therefore covers 32 ms of the path from
loudspeaker to microphone at 32 kHz. The ID register reads 0xAFC0_0122 on
release 1.2 (0xAFC0_0102 on release 1.0 and 0xAFC0_0112 on release 1.1), and
MU0 to MU3 set the step sizes of microphones 0 to 3.

The notes describe the two-lane die of release 1.2. Its figures come from
run W12, the release run of release 1.2: the whole sign-off from a clean
checkout of commit fee6dc3, on release 1.0's routed layout with the
engineering change of release 1.1 and the metal-only change of release 1.2,
unless another run is named. Release 1.2 changes no cell of release 1.1, so
the supply, pad and clock figures below are those of W10 as well. Releases
1.3 and 2.2, which ship, take the boards of releases 1.2 and 2.1 unchanged,
and section 17 gives their figures. The design is not signed off (section
14).

2. Connections
==============

The board connections are listed below. Every signal pad switches at the
3.3 V I/O supply, and every output is driven at all times, so no output line
can be shared with another driver. The ports are specified in the
Bellwort-AFC interface specification, section 1.

.. table:: Board connections

   =================  ==============  ======================================================
   Port               Lead            Connects to
   =================  ==============  ======================================================
   ``tdm_bclk``       9               TDM bit clock from the bus master, 8.192 MHz
   ``tdm_fsync``      8               TDM frame pulse from the bus master, 32 kHz
   ``tdm_mic_in``     6               ADC data, microphones 0 to 3 in slots 0 to 3
   ``tdm_feed_in``    5               Host data, loudspeaker feed in slot 0
   ``tdm_mic_out``    10              Host data input, cancelled microphones in slots 0 to 3
   ``tdm_dac_out``    11              DAC data input, slot 0
   ``spi_sclk``       44              Host SPI clock, mode 0, 10 MHz at most
   ``spi_cs_n``       43              Host chip select, used by this chip alone
   ``spi_mosi``       42              Host SPI data out
   ``spi_miso``       41              Host SPI data in, point to point
   ``irq``            45              Host interrupt input, active-high level (section 7)
   ``bypass``         40              Strap, low for normal use (section 8)
   ``clk``            18              103 MHz oscillator
   ``rst_n``          16              Board reset, such as a supply supervisor, active low
   ``scan_en``        20              Tied low, or the tester
   ``test_mode``      21              Tied low, or the tester
   ``scan_in[3:0]``   35, 33, 29, 27  Tied low, or the tester
   ``scan_out[3:0]``  34, 32, 28, 26  Open, or the tester. Low in functional use
   =================  ==============  ======================================================

The chip is always a TDM slave. Data is sent most significant bit first, and
a 24-bit sample stands in bits 31 to 8 of its slot. The chip drives the
unused slots and bits of both outputs low, so ``tdm_mic_out`` and
``tdm_dac_out`` each need a line of their own.

3. Supplies
===========

The die has six pads each of core VDD (1.2 V), core VSS, I/O VDD (3.3 V) and
I/O VSS, spread over all four sides. Every supply pad must be bonded. Timing
is analysed at a slow corner of 1.08 V core, 3.0 V I/O and 125 C and a fast
corner of 1.32 V core, 3.6 V I/O and -40 C.

The rails are listed below with their leads and currents. The core current is
the mean over the workload run of the testbench (2.32 ms, about 74 frames)
at the typical corner (1.2 V, 25 C), from sign-off's power and IR checks of
run W12.

.. table:: Supply rails, run W12

   =========  =======  ========================  ==========================================
   Rail       Voltage  Leads                     Mean current, workload
   =========  =======  ========================  ==========================================
   VDD        1.2 V    4, 14, 19, 30, 39, 47     15.08 mA (18.2 mW)
   VSS        0 V      3, 17, 22, 31, 38, 46     15.07 mA
   IOVDD      3.3 V    1, 7, 15, 23, 36, 37      below 0.1 mA (estimate)
   IOVSS      0 V      2, 12, 13, 24, 25, 48     below 0.1 mA (estimate)
   =========  =======  ========================  ==========================================

Of the 18.2 mW, the clock network takes 7.4 mW, the registers 6.6 mW, the
SRAMs 3.8 mW, the logic 0.3 mW and the pad cells 0.1 mW. Leakage is 0.013 mW.
The I/O current is estimated from the 0.10 mW that the power check gives all
pad cells, most of it in ``tdm_mic_out`` driving 10 pF. The check does not
split it between the rails, and the IR check does not analyse IOVDD and IOVSS,
but at either supply voltage it is below 0.1 mA.

The core current per pad is given below, as ``make pad-currents`` sums it
from the currents of the grid segments that leave each pad's bond pad in the
IR check of run W12, which
feeds the grid from all six pads of a rail at one ideal voltage. The pads on
the east and west sides, next to the lanes, carry most of it. Bond wire and
package resistance are not modelled, and they will even the split.

.. table:: Core current per pad, run W12

   ====  =====  ======  =======  ====  =====  ======  =======
   Lead  Rail   Side    Current  Lead  Rail   Side    Current
   ====  =====  ======  =======  ====  =====  ======  =======
   4     VDD    west    4.63 mA  3     VSS    west    5.06 mA
   14    VDD    south   2.13 mA  17    VSS    south   1.43 mA
   19    VDD    south   0.84 mA  22    VSS    south   1.37 mA
   30    VDD    east    5.17 mA  31    VSS    east    5.32 mA
   39    VDD    north   1.29 mA  38    VSS    north   1.30 mA
   47    VDD    north   1.02 mA  46    VSS    north   0.60 mA
   ====  =====  ======  =======  ====  =====  ======  =======

The static IR drop of run W12 is 2.14 mV (0.18%) on VDD and 2.92 mV (0.24%) on
VSS, against 3%. The worst DC electromigration load of the supply pads and
core ring is 1.9% of the kit's limit, on a VDD pad's wiring (run W12). Only
mean currents at the typical corner are analysed, and peak currents are not.

4. Clocks
=========

The three clocks are listed below. They are mutually asynchronous, and the
chip needs no phase relation between them.

.. table:: Clocks

   =============  ========================  ===========================================================
   Pad            Frequency                 Source
   =============  ========================  ===========================================================
   ``clk``        103 MHz (9.708 ns)        Oscillator on the board. In scan shift the tester drives
                                            25 MHz (40 ns) on the same pad
   ``tdm_bclk``   8.192 MHz (122 ns)        TDM bus master, such as the ADC
   ``spi_sclk``   10 MHz at most (100 ns)   Host. It idles low and stops between transfers
   =============  ========================  ===========================================================

One frame of 32 kHz holds 3,218 cycles of ``clk``. A frame took 2,170 cycles
to process in the workload run (run W12 bench), and FRAME_MAX shows the
largest busy time in service.

5. Power-up and reset
=====================

``rst_n`` is asserted asynchronously and released through two-flop
synchronizers in ``clk`` and ``bclk``. While it is low every output is low.
No power-up order of the core and I/O supplies has been analysed, so the
board must hold ``rst_n`` low until both supplies and ``clk`` are stable.
The sequence below follows the rise of ``rst_n``.

1. The core leaves reset after two rising edges of ``clk``, clears its
   registers in one cycle and then every SRAM word in 1,024 core cycles
   (about 10 us). Frame ticks during the clear are ignored.
2. The TDM interface leaves reset after a few edges of ``tdm_bclk`` and keeps
   both outputs low until it sees a frame pulse. The frame of that first pulse
   is also sent as zeros. The core processes that frame from a cleared state,
   with its tick at position 127, and its results leave in the next frame.
3. The SPI port ignores every transfer until ``spi_cs_n`` has been seen high
   in the core clock domain. The host must keep ``spi_cs_n`` high for at
   least 100 ns after ``rst_n`` rises and between transfers.

The registers then hold their reset values, which give a working canceller
with a step size of 0.05, the detector on and a shift of 5 Hz. The host sets
the step sizes, the shift and the detector's thresholds before the system
goes live.

6. Control and interrupt
========================

The host may write any register while audio runs. A write takes effect from
the next frame at the latest. Writing CTRL.CORE_RST clears every model and
the forward path's state, for instance after the room has changed. Setting
CTRL.TDM_RST stops the TDM interface until the bit is cleared and the next
frame pulse arrives. FRAME_MAX must stay below 3,218 cycles. An overrun shows
in STATUS and OVERRUNS, and its frame repeats the last outputs. The registers
are specified in the Bellwort-AFC interface specification, section 4.

``irq`` is high while any STATUS bit (HOWL_ENGAGE, HOWL_RELEASE, OVERRUN,
SATURATED) is set together with its IRQ_EN bit. IRQ_EN is 0 after reset, so ``irq`` stays
low until the host enables a source. The host clears a source by writing 1 to
its STATUS bit, and ``irq`` falls when no enabled bit is left. The pad is a
driven output, so ``irq`` cannot be wired to other interrupt sources. Release
1.2 can invert the line (section 7).

SATURATED, which release 1.1 adds, is set when a word that the chip sends on
``tdm_mic_out`` or ``tdm_dac_out`` was clamped at the end of its path: an
error ``e(l) = sat24(d(l) - y(l))``, or the mixer's output while the shifter
is enabled. A clipped output is the audible sign of a gain set too high, or
of a loop near howling that the notch did not catch. The saturations inside
the datapath do not set it (Bellwort-AFC interface specification, section
4.2). Release 1.0 dies read STATUS bit 3 and IRQ_EN bit 3 as 0, and the
host tells the two releases apart by the version field of ID.

7. Interrupt polarity
=====================

Release 1.2 adds CTRL.IRQ_POL (bit 8), so that ``irq`` can drive an
active-low interrupt line. With IRQ_POL at 0, ``irq`` is high on a request,
as on releases 1.0 and 1.1. With IRQ_POL at 1 it is low on a request and
high otherwise. The polarity is applied ahead of the ``irq`` flip-flop, so the
pin does not glitch when the bit changes (Bellwort-AFC interface
specification, section 4.3).

The chip reset clears IRQ_POL, so ``irq`` is low from the reset until the host
writes the bit, and a board with an active-low line sees a request in that
time. After every chip reset the host of such a board follows the steps
below.

1. Keep the interrupt input disabled and ignore ``irq``.
2. Read ID and check that the version field (bits 7 to 4) is 2 or more.
   Releases 1.0 and 1.1 ignore CTRL bit 8 and keep ``irq`` active high.
3. Write CTRL with IRQ_POL set and the other CTRL bits as wanted. ``irq``
   goes high two core cycles after the write reaches the core, before the
   next transfer can start.
4. Clear STATUS, set IRQ_EN and then enable the interrupt input.

A write of CTRL stores IRQ_POL whether CORE_RST is set or not, so every later
CTRL write must carry IRQ_POL = 1 as well. The core datapath reset itself
keeps the bit. A change of IRQ_POL a few core cycles away from the setting
of an enabled STATUS bit gives a pulse on ``irq`` as long as the time between
the two (interface specification, section 5), so the host changes the bit
only while its input is disabled.

8. Bypass strap
===============

``bypass`` is strapped low for normal use. Strapped high, it holds the
datapath in its cleared state and passes each frame's words unchanged, the
microphones from ``tdm_mic_in`` to ``tdm_mic_out`` and the feed from
``tdm_feed_in`` to ``tdm_dac_out``, one frame later. The strap is read through
a synchronizer in ``clk``, so ``clk`` must run. When it falls, the core clears
its memories as after CTRL.CORE_RST and hands over an all-zero transmit group,
and the canceller starts again from zero. A change of the strap in service
therefore costs the adapted models.

9. Board timing
===============

Every output is timed with a board load of 10 pF. That load lies above the
16 mA output pad's Liberty limits of 2.1 to 6.5 pF and 1.2 ns of slew, but
inside its delay tables, which reach 15 pF, so a heavier load is not timed.
The board delays that the chip was timed against are listed below. The
counterparts launch on one edge of the interface clock and capture on the
other, and each delay counts from the clock edge at the chip's clock pad.

.. table:: Board delays of the constraints

   ======================================  ==========================  =================
   Ports                                   Clock and edges             Board delay
   ======================================  ==========================  =================
   ``tdm_fsync``, ``tdm_mic_in``,          fall to rise of             0 to 43 ns
   ``tdm_feed_in``                         ``tdm_bclk``
   ``tdm_mic_out``, ``tdm_dac_out``        fall to rise of             0 to 43 ns
                                           ``tdm_bclk``
   ``spi_mosi``, ``spi_cs_n`` (release)    fall to rise of             0 to 35 ns
                                           ``spi_sclk``
   ``spi_miso``                            fall to rise of             0 to 35 ns
                                           ``spi_sclk``
   ``scan_en``, ``scan_in[3:0]``,          rise of ``clk``, shift      0 to 10 ns
   ``scan_out[3:0]``
   ======================================  ==========================  =================

The chip's own timing at its pads, at 10 pF and over the slow and fast
corners of run W12, is given below. Setup and hold are counted against the
capturing edge at the clock pad, and the output delay from the launching
edge.

.. table:: Pad timing, run W12

   ==========================  ===============  ===============  ================
   Ports                       Setup            Hold             Output delay
   ==========================  ===============  ===============  ================
   TDM inputs                  2.14 ns          0.76 ns          --
   TDM outputs                 --               --               2.47 to 7.58 ns
   ``spi_mosi``                0.51 ns          0.63 ns          --
   ``spi_miso``                --               --               2.37 to 7.21 ns
   ==========================  ===============  ===============  ================

Every board path of run W12 meets its budget, 84 of 84 checks at the slow and
fast corners. The closest are the removal of the SPI shifter's clear
(+0.388 ns, fast), ``scan_en`` hold (+0.432 ns, fast) and the hold of the
scan outputs (+3.381 ns, fast). Of the functional data ports, ``spi_miso``
setup is the closest (+4.787 ns, slow). ``rst_n``, ``bypass``, ``spi_cs_n``
and ``irq`` have no board budget, because they are read through
synchronizers or as a level. Their delay on the chip is bounded by 9.7 ns,
which they meet by at least 3.534 ns. Each check is listed in the Board timing summary, sections 3 to 6,
which ``make board-timing`` writes from the routed layout.

10. Package and bond table
==========================

The pad order on each side and the bond table of the 48-lead QFN are given in
the Pinout and bond table, sections 2 and 3. The pinout has been frozen since
RTL freeze, and every placed layout is checked against it. Lead 1 is at the
north end of the west side, and the leads count anticlockwise seen from the
top. Each pad has a bond pad of 70 by 70 um on its outer side. The bond pads
stand at a pitch of 162 um, centred 105 um in from the die edge.

11. Scan test
=============

Scan is full, with four chains that shift on ``clk``. The SRAMs are not in
the chains, and their BIST inputs are tied inactive, so the SRAMs are tested
only through the datapath. The chains of run W12 are listed below, each with
its pads' leads.

.. table:: Scan chains, run W12

   =====  ================  =================  ==========
   Chain  ``scan_in`` lead  ``scan_out`` lead  Flip-flops
   =====  ================  =================  ==========
   0      27                26                 1,479
   1      29                28                 1,482
   2      33                32                 1,481
   3      35                34                 1,477
   =====  ================  =================  ==========

A test follows the steps below.

1. Hold ``rst_n`` low and set ``test_mode`` high. Test mode clocks every
   flip-flop from ``clk`` and bypasses the reset synchronizers, so ``rst_n``
   then drives the asynchronous resets directly.
2. Raise ``rst_n`` and keep it high through shift and capture. Hold the
   functional inputs still, with ``spi_cs_n`` high and the others low.
3. With ``scan_en`` high, shift at 25 MHz for 1,482 cycles. The tester drives
   ``scan_in`` and ``scan_en`` within 10 ns after the rising edge of ``clk``,
   and it may take up to 10 ns of setup on ``scan_out`` before the next rising
   edge.
4. Lower ``scan_en`` for the capture cycles, also at 25 MHz, then raise it
   and unload while the next pattern is loaded.

Flip-flops clocked on the falling edge stand at the scan-in ends of the
chains, so a chain shows exactly its length in cycles. The scan outputs are
gated by ``test_mode`` and stay low in functional use. In run W12 the scan
shift simulation of the routed netlist loaded and unloaded a random pattern
through every chain (2,996 shift cycles, without timing), and sign-off timed
shift and capture in the ``shift`` mode. Capture is timed at 25 MHz only.

12. Hand-off views
==================

``make views`` writes the hand-off views of the routed layout into
``build/views``, with their SHA-256 sums in ``MANIFEST.sha256``, and reads
each one back. The views are listed below with the corner and mode of each.
CORNER stands for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the
corners of the sign-off configuration, and MODE for ``func`` and ``shift``.

.. table:: Hand-off views

   =======  ========================  =================================================  ============  ===========
   View     File                      Contents                                           Corner        Mode
   =======  ========================  =================================================  ============  ===========
   GDS      ``afc_chip.gds``          Whole die with pad ring, seal ring and metal fill  --            --
   LEF      ``afc_chip.lef``          Abstract of the die                                --            --
   Liberty  ``afc_chip_CORNER.lib``   Timing of the die at its pins                      each corner   func
   Netlist  ``afc_chip.v``            Verilog of the routed die with its pad ring        --            --
   Netlist  ``afc_chip.pg.v``         The same with supply connections                   --            --
   SPEF     ``afc_chip_CORNER.spef``  Sign-off's extraction of the routed die            each corner   --
   SDC      ``afc_chip_MODE.sdc``     Constraints of the die                             every corner  func, shift
   =======  ========================  =================================================  ============  ===========

The timing models are made from the functional constraints without their
driving cells, and the user adds the board's drivers. Each SPEF file is the
extraction that sign-off times its corner with. It is one extraction of the
routed die whose ``*C_UNIT`` line scales the capacitance, by 1.12 at the
slow corner and 0.88 at the fast one, so a reader must apply that factor.
In release 1.0 (run W4) the three SPEF files were still the same nominal
extraction of the router, and read back they met sign-off's figures within
0.17 ns of setup and 0.01 ns of hold. Views written with sign-off's
extraction from W4's layout, in a development run, read back sign-off's
slack to the picosecond at every corner and mode (Hand-off views, section
4), and so did the views of release 1.1 in run W10 and of release 1.2 in
run W12, 32 of 32 checks each.

13. Spare cells
===============

Release 1.1 carries ten clusters of spare cells for fixes in the metal
layers alone, one at each unit with logic of its own: the register file,
the sequencer, the step unit, the howling detector, the notch bank, the
shifter, the TDM and SPI interfaces (inside their regions) and the channel
of each lane. Each cluster holds a scan flip-flop with reset, a multiplexer,
an XOR, a two-input NAND and NOR, two inverters, two buffers and three tie
cells, 12 cells in all, with every input tied and every output open. The
120 spare cells take 1,741.8 um2, 0.047% of the core. Their places are
listed in the Bellwort-AFC design specification, section 14.5. A fix must
clear ``dont_touch`` on a spare before it rewires it, and re-tie the inputs
that it leaves unused.

Release 1.2 used five of them: the flip-flop, multiplexer and XOR of the
register file's cluster and the multiplexer and XOR of the SPI cluster
(specification, section 15). 85 logic cells are left: six in the register
file's cluster (two inverters, two buffers, a NAND and a NOR), seven in the
SPI cluster (the flip-flop, two inverters, two buffers, a NAND and a NOR)
and all nine in each of the other eight.

14. Known limits and open items
===============================

The items below limit the hand-off or are still open.

- The design is not signed off. Run W12 (release 1.2) and run W17 (release
  2.0) end OPEN on one item, which stays on the list of pending sign-off
  items until it closes. The check of the top
  routing layer counts the 24 signal ports on the bond pads' TopMetal2
  openings as wires above Metal5. The project's floorplan check of the routed
  layout holds every signal wire to Metal5 or below in its place.
- The release of the SPI shifter's clear is timed against ``spi_sclk`` by
  the board timing, not by a sign-off mode (Bellwort-AFC design
  specification, section 8.4).
- A model covers 1,024 taps (32 ms) at ``LANES`` = 2, half of the 2,048 taps
  planned at four lanes, so a longer acoustic path is cancelled only in part.
- DRC ran the kit's main deck and density rules, without the extra rules, and
  treats the SRAMs as black boxes. Antenna rules are not checked at the bond
  pads and the 16 mA output pads, whose views carry no antenna data. The
  kit's recommended rule TM2.bR, which sign-off does not report on these
  dies, is checked on the final GDS by ``make topmetal2-space``.
- The core rings of releases 1.0 to 1.2, 2.0 and 2.1 run 3 um apart, so
  their TopMetal2 sides break the kit's recommended rule TM2.bR (5 um beside
  a line wider than 5 um over a run of more than 50 um) along the south and
  north core edges: ``afc_chip4:drc:rule/TM2.bR`` at (1595.76, 357.72) and
  (1595.76, 2832.60) on release 2.0 (run A4), and by the same ring setting
  ``afc_chip:drc:rule/TM2.bR`` on releases 1.0 to 1.2 and
  ``afc_chip4_release_2_1:drc:rule/TM2.bR`` on release 2.1, which were not
  run. Releases 1.3 and 2.2 have their rings 5 um apart.
- Power, IR drop and electromigration are analysed at the typical corner with
  mean currents only. The I/O rails are not analysed.
- Board timing covers the slow and fast corners at 10 pF. The typical corner
  is not timed, and no least delay is checked on the asynchronous pins.
- No ATPG patterns have been made. Scan has been shown to shift, and capture
  is timed at 25 MHz only.
- The QFN's exposed pad, if any, is not assigned to a net by the bond table.
- SATURATED stays set if a core datapath reset or a ``bypass`` edge makes
  the all-zero group replace a clamped one after its handover (Bellwort-AFC
  interface specification, section 5).
- On release 1.2 ``irq`` is low from the chip reset until the host writes
  IRQ_POL, which an active-low line reads as a request (section 7).

15. Four-lane die
=================

The four-lane die (release 2.0) takes the same board: the same 48 leads with
the same signals and supplies, the same pad order on each side and the same
clocks and port timing. It is not signed off, because the top-layer item of
sign-off's routing check stays open as on the two-lane die (section 14).
Figures of the layout below are those of the release layout, 3,192 um square
with a core of 2,442 um, from release run W17, and section 15.7 names the
command or file that gives each of them again.

15.1 Differences from releases 1.x
----------------------------------

The items in which the four-lane die differs from release 1.2 are listed
below. Software tells it from the two-lane die by ID bits 3 to 0 and from the
releases by bits 7 to 0 (Bellwort-AFC interface specification, sections 4.4
and 7).

.. table:: Four-lane die against release 1.2

   ================================  ==========================  =========================================
   Item                              Release 1.2 (run W12)       Four-lane die (run W17)
   ================================  ==========================  =========================================
   ID                                0xAFC0_0122                 0xAFC0_0124
   Lanes, ``LANES``                  2                           4
   Model of microphone n             1,024 taps, 32 ms           2,048 taps, 64 ms, in lane n
   MUn                               step of microphone n        step of lane n
   SRAMs                             6                           10
   FRAME_LAST at 103 MHz             2,170 cycles                2,204 cycles
   Cells after synthesis             34,262                      45,416 (run S3, RTL freeze)
   Power, workload, typical corner   18.2 mW                     26.2 mW
   Core current, VDD                 15.08 mA                    21.75 mA
   Die                               2,673 um square             3,192 um square
   Scan chain length                 1,477 to 1,482              1,879 to 1,880
   ================================  ==========================  =========================================

The package cavity must take the larger die. The host programs the four MUn
registers as on release 1.2, but each then sets one lane's step size, so the
values tuned for a two-lane die with two models a lane need not carry over.
Of the 26.2 mW, the clock network takes 9.7 mW and the SRAMs 6.6 mW.

15.2 Supply currents
--------------------

The core current through each supply pad over the workload at the typical
corner is listed below, as ``make chip4-pad-currents`` sums it from
sign-off's IR check (run W17). As on the two-lane die, the IR
check feeds the grid from all six pads of a rail at one ideal voltage, and
the pads on the west and east sides, next to the lanes, carry the most.

.. table:: Core current per pad (run W17)

   ====  =====  ======  =======  ====  =====  ======  =======
   Lead  Rail   Side    Current  Lead  Rail   Side    Current
   ====  =====  ======  =======  ====  =====  ======  =======
   4     VDD    west    6.84 mA  3     VSS    west    7.43 mA
   14    VDD    south   2.89 mA  17    VSS    south   1.83 mA
   19    VDD    south   1.23 mA  22    VSS    south   2.03 mA
   30    VDD    east    7.25 mA  31    VSS    east    7.95 mA
   39    VDD    north   1.98 mA  38    VSS    north   1.78 mA
   47    VDD    north   1.57 mA  46    VSS    north   0.73 mA
   ====  =====  ======  =======  ====  =====  ======  =======

The six pads of each rail carry 21.75 mA (VDD) and 21.76 mA (VSS). The static
IR drop is 3.13 mV (0.26%) on VDD and 2.73 mV (0.23%) on VSS against 3%, and
the supply pads and core ring stay within 2.8% of their DC electromigration
limit (run W17).

The I/O supply current of the output pads by side is listed below, from
``make chip4-io-currents`` at 3.6 V, the fast corner's I/O supply, with one
transition of every output per bit of its interface clock in ``func`` and per
cycle in ``shift`` (I/O supply current of the four-lane die, section 4). It
reads the bond table and the kit only, so it holds on the new outline. Each
side is compared with the DC limit of its own IOVDD and IOVSS pads, 2,730 mA
a pad by the kit's LEFs.

.. table:: Mean I/O supply current by side, worst case

   =====  ==================================  ===========  ========  =========  ==========
   Side   Outputs                             IOVDD/IOVSS  ``func``  ``shift``  Use, worst
   =====  ==================================  ===========  ========  =========  ==========
   West   ``tdm_mic_out``, ``tdm_dac_out``    2 / 2        0.34 mA   1.03 mA    0.019%
   North  ``spi_miso``, ``irq``               1 / 1        0.21 mA   1.03 mA    0.038%
   East   ``scan_out[3:0]``                   1 / 1        0 mA      2.07 mA    0.076%
   South  none                                2 / 2        --        --         --
   =====  ==================================  ===========  ========  =========  ==========

These are means. Peak currents, ground bounce on the bond wires when several
outputs of a side switch together, and the input pads' own current are not
analysed.

15.3 Version field
------------------

The version field of ID (bits 7 to 4) is driven by four kit tie cells of its
own in the register file's region, one a bit, which synthesis and the layout
keep under their names (Bellwort-AFC design specification, section 16.6).
``flow/check_version_bits.py`` checks in the synthesized and final netlists
that each bit comes from one tie cell of the right kind that feeds the read
logic. The cells of version 2 are listed below.

.. table:: Version tie cells (run W17)

   ===  =====  ================  ==========================================  ====================  ============
   Bit  Value  Cell              Instance                                    Place (um)            Strap
   ===  =====  ================  ==========================================  ====================  ============
   4    0      ``sg13g2_tielo``  ``u_core.u_csr.g_version[0].u_tie.g_low``   1,624.3, 2,604.4, FN  Metal2, 3
   5    1      ``sg13g2_tiehi``  ``u_core.u_csr.g_version[1].u_tie.g_high``  1,637.8, 2,646.0, FS  Metal2, 3
   6    0      ``sg13g2_tielo``  ``u_core.u_csr.g_version[2].u_tie.g_low``   1,622.4, 2,604.4, FN  Metal2, 3
   7    0      ``sg13g2_tielo``  ``u_core.u_csr.g_version[3].u_tie.g_low``   1,626.2, 2,604.4, FN  Metal2, 3
   ===  =====  ================  ==========================================  ====================  ============

Each output pin is joined to its strap by one Via1 cut. The kit's
``sg13g2_tiehi`` and ``sg13g2_tielo`` share a footprint of 1.92 by 3.78 um
with the output pin in the same column on Metal1, L_LO in the lower half of
the cell and L_HI in the upper half, but their transistors differ, so
exchanging one cell for the other changes the active, gate poly, contact and
Metal1 layers (only the n-well and p+ implant stay). A version bit is
therefore changed in one via, not in the cell: the bit is given a second tie
cell of the other value beside its own, with its Metal2 strap drawn over the
output pins of both, and the one Via1 cut that joins the strap to either pin
sets the bit. A revision moves that cut to the other cell, which changes the
Via1 mask alone, and in the netlist the bit's load moves from one tie cell to
the other. No contact layer changes, because both outputs are the cells' own
Metal1 pins.

The layout of release 2.0 has the four version tie cells only, with no
partner cell of the other value, so the change in one via is not available
on it. A version change of release 2.0 would exchange a cell, or route the
bit to a tie cell of the other value in the register file's spare cluster
(``csr``, about 45 um from the version ties) on Metal1 to Metal3 and their
vias. The partner cells and straps are an open item.

15.4 Spare clusters
-------------------

The four-lane die carries 15 clusters of spare cells for fixes in the metal
layers alone, placed from the first placement by
``chip4/flow/scripts/place_spares.tcl``. Each holds the 12 cells of a
two-lane cluster (section 13): a scan flip-flop with reset
(``sg13g2_sdfrbp_1``), a multiplexer, an XOR, a two-input NAND and NOR, two
inverters (sizes 1 and 2), two buffers (sizes 2 and 4) and three tie cells,
one tie-high for the inputs that idle high and two tie-low, one of them for
the flip-flop's clock, data and scan pins alone. Every input is tied and
every output open, and every spare but the flip-flop is kept from resizing
and removal. The 180 cells take 2,612.7 um2, 0.044% of the core. The clusters
are listed below, each at the centre of its cells as placed.

.. table:: Spare clusters (run W17)

   =============  ======================================================  ===================  ==============
   Cluster        Beside                                                  Centre (um)          Region
   =============  ======================================================  ===================  ==============
   ``csr``        register file                                           1,582, 2,626         ``csr``
   ``csr_port``   register file's port registers in the SPI interface     1,584, 2,667         ``spi_if``
   ``spi``        SPI interface                                           1,584, 2,731         ``spi_if``
   ``spi_read``   SPI read word (``reply_q``)                             1,599, 2,723         ``spi_if``
   ``sequencer``  sequencer                                               1,438, 1,409         --
   ``step``       step unit                                               1,721, 2,089         --
   ``howl``       howling detector                                        1,643, 1,926         --
   ``notch``      notch bank                                              1,352, 2,175         --
   ``shifter``    frequency shifter                                       1,665, 617           ``shifter``
   ``history``    history SRAM's read registers                           1,665, 1,217         ``history_read``
   ``tdm``        TDM interface                                           1,243, 606           ``tdm_if``
   ``lane0``      channel of lane 0 (north-west)                          842, 2,213           ``lane0_entry``
   ``lane1``      channel of lane 1 (south-west)                          824, 1,022           --
   ``lane2``      channel of lane 2 (north-east)                          2,332, 2,170         --
   ``lane3``      channel of lane 3 (south-east)                          2,342, 994           --
   =============  ======================================================  ===================  ==============

A cluster stands next to the cell nearest the centre of its unit's cells, and
inside the unit's region where that cell is held to one. The spares are named
``spare_CLUSTER_INDEX_KIND``, so a fix finds them by name. As on release 1.1,
a fix must clear ``dont_touch`` on a spare before it rewires it, and re-tie
the inputs that it leaves unused. None is used yet.

15.5 Board timing
-----------------

Every board path meets its budget, 88 of 88 checks at the slow and fast
corners, with ``irq`` bounded on its rise and on its fall, so at either
IRQ_POL. The closest are the removal of the SPI shifter's clear (+0.341 ns,
fast), the hold of ``scan_en`` (+0.918 ns, fast) and, of the functional
data ports, the setup of ``spi_miso`` (+4.871 ns, slow). Each check is
listed in the Board timing summary of the four-lane die, sections 3 to 6
(run W17).

15.6 Hand-off views
-------------------

``make chip4-views``, which ``make signoff4`` also runs, writes the
four-lane die's hand-off views into ``build/chip4/views``, with the files,
corners and modes of section 12 and the same names, because the top module
is ``afc_chip`` on both dies. Release run W17 wrote them from the release
layout and read each back (Hand-off views of the four-lane die).

15.7 Figures to renew
---------------------

The figures of this section that depend on the layout are renewed from the
layout of the release run as listed below.

.. table:: Sources of the layout figures

   ==============================  ================================================================
   Figures                         Source
   ==============================  ================================================================
   Power, IR drop, EM              Sign-off's power and IR checks, ``make chip4-em``
   Core current per pad            ``make chip4-pad-currents``
   Board timing                    Board timing summary of the four-lane die, which ``make
                                   chip4-board-timing`` and ``make signoff4`` write again
   Scan chain length               ``scan_chains.txt`` of the flow's results
   Version tie cells               The final DEF, cells ``u_core.u_csr.g_version*``
   Spare clusters                  The final DEF, cells ``spare_*``, and the lines ``Spares`` of
                                   the detailed placement's log
   ==============================  ================================================================

The I/O supply current by side depends on the bond table and the kit alone,
and ``make chip4-io-currents`` gives it again.

16. Release 2.1
===============

Release 2.1 of the four-lane die takes the board of release 2.0 unchanged:
the same 48 leads, pad order, clocks, port timing and register map, and the
same function, so the host software of release 2.0 runs on it as it is. It
draws less supply current, because four units of the core are clocked only
while they work (Bellwort-AFC design specification, section 17). It is not
signed off, for the top-layer item of section 14. Figures below are those of
run V3 (``make signoff21`` on the release layout), which section 15.7 names
the sources of.

16.1 What changes for the board
-------------------------------

The items that differ from release 2.0 are listed below.

.. table:: Release 2.1 against release 2.0

   ================================  ==========================  ==========================
   Item                              Release 2.0 (run W17)       Release 2.1 (run V3)
   ================================  ==========================  ==========================
   ID                                0xAFC0_0124                 0xAFC0_0124
   Power, workload, typical corner   26.22 mW                    21.40 mW
   Core current, VDD                 21.75 mA                    17.74 mA
   Clock gates                       913, 4 of them lane gates   577, 8 of them lane or unit
   Cells after synthesis             45,382                      44,842
   Board paths                       88 of 88                    88 of 88
   Scan chain length                 1,879 to 1,880              1,880 to 1,881
   ================================  ==========================  ==========================

Software cannot tell release 2.1 from release 2.0 by ID: the version field
gives the function, which release 2.1 keeps. The board needs no change. A
supply designed for release 2.0 has more margin, and the host's scan
procedure of section 11 holds, since ``scan_en`` opens every unit gate while
the chains shift, as it opens every other gate. The chip reset clears every
register whether or not its unit's clock runs, so the reset sequence of
section 7 holds as well.

16.2 Power and supply currents
------------------------------

The workload power falls by 4.82 mW, almost all of it in the clock network,
as the Power breakdown of release 2.1 gives by class and unit. The lanes
and SRAMs take what they took in release 2.0 (6.63 mW in the SRAMs), and the
notch bank, shifter and detector now take under 0.2 mW together.

.. table:: Workload power by class, release 2.0 and 2.1

   ======================================  =====  =====
   Class                                   W17    V3
   ======================================  =====  =====
   Clock tree, gates                       9.58   6.55
   Registers                               9.54   7.74
   SRAMs                                   6.62   6.63
   Logic, pads, leakage                    0.48   0.49
   Total                                   26.22  21.40
   ======================================  =====  =====

The core current through each supply pad over the workload at the typical
corner is listed below, as ``make release21-pad-currents`` sums it from
sign-off's IR check.

.. table:: Core current per pad and side, release 2.1 (run V3)

   =====  ====  =======  ====  =======  ==================
   Side   Lead  VDD      Lead  VSS      VDD side, 2.0 (W17)
   =====  ====  =======  ====  =======  ==================
   West   4     5.56 mA  3     6.03 mA  6.84 mA
   South  14    2.36 mA  17    1.50 mA  4.12 mA
   South  19    1.00 mA  22    1.65 mA
   East   30    5.95 mA  31    6.53 mA  7.25 mA
   North  39    1.60 mA  38    1.45 mA  3.55 mA
   North  47    1.26 mA  46    0.58 mA
   =====  ====  =======  ====  =======  ==================

The six pads of each rail carry 17.74 mA. By side, VDD takes 5.56 mA west,
3.36 mA south, 5.95 mA east and 2.86 mA north. The static IR drop is
2.60 mV (0.22%) on VDD and 2.37 mV (0.20%) on VSS against 3%, and the
supply pads and core ring stay within 2.3% of their DC electromigration
limit. The I/O supply current of the output pads is that of release 2.0
(section 15.2), since outputs, loads and clocks are the same: at most
0.34 mA a side in ``func`` and 2.07 mA on the east side in ``shift``, 0.08%
of the DC limit of that side's I/O supply pads.

16.3 Version field
------------------

Each version tie cell of release 2.1 has a partner tie cell of the other
value in the row above it, at the same x, with its output open, and the
bit's net has a Metal2 strap over both output pins, joined by one Via1 cut
to the tie's pin only (specification, section 16.6). A later version is
set by moving that cut to the partner's pin, one Via1 cut a bit, which
changes no other mask. The cells of version 2 are listed below.

.. table:: Version tie cells and partners, release 2.1 (run V3)

   ===  =====  ================  ====================  ================  ====================  ============
   Bit  Value  Tie               Place (um)            Partner           Place (um)            Strap x (um)
   ===  =====  ================  ====================  ================  ====================  ============
   4    0      ``sg13g2_tielo``  1,677.6, 2,604.4, N   ``sg13g2_tiehi``  1,677.6, 2,608.2, FS  1,679.04
   5    1      ``sg13g2_tiehi``  1,698.7, 2,604.4, N   ``sg13g2_tielo``  1,698.7, 2,608.2, FS  1,700.16
   6    0      ``sg13g2_tielo``  1,702.1, 2,604.4, N   ``sg13g2_tiehi``  1,702.1, 2,608.2, FS  1,703.52
   7    0      ``sg13g2_tielo``  1,695.8, 2,604.4, N   ``sg13g2_tiehi``  1,695.8, 2,608.2, FS  1,697.28
   ===  =====  ================  ====================  ================  ====================  ============

``make release21-check-floorplan`` holds partners and straps on the routed
DEF, and fails on a missing partner or a strap cut short.

16.4 Board timing and hand-off views
------------------------------------

The board timing summary of release 2.1 (``doc/board_timing4_2_1.rst``,
from run V3) meets all 88 path checks at the slow and fast corners. The
hand-off views are written from the release layout into
``build/chip4_release_2_1/views`` by ``make signoff21`` and read back, 37
items passed in run V3.

17. Releases 1.3 and 2.2
========================

Releases 1.3 of the two-lane die and 2.2 of the four-lane die carry the
detector's adaptive-notch state at 34 bits, so that the detector tracks a
loud tone and the notch that it engages takes the tone out (Bellwort-AFC
design specification, section 18). The pins, pad order, bond tables, clocks,
port timing, register map and ID are those of releases 1.2 and 2.1, so
their boards and host software take the new dies unchanged. Software cannot
tell the new dies from the old ones by ID. A host that programs HOWL_ON for
loud howls can rely on ANF_COEF and the frozen coefficient of HOWL_STATE at
every level that the DAC carries. Their core rings stand 5 um apart, so
that the rings meet the kit's recommended rule TM2.bR (section 14). Neither
die is signed off, for the top-layer item of section 14 and, on release
1.3, a gate-level run that gives no verdict within sign-off's time.

The figures of both dies from their release runs W22 (release 1.3) and W23
(release 2.2) are listed below.

.. table:: Releases 1.3 and 2.2 (runs W22 and W23)

   ================================  ==============================  ==============================
   Item                              Release 1.3                     Release 2.2
   ================================  ==============================  ==============================
   ID                                0xAFC0_0122                     0xAFC0_0124
   Power, workload, typical corner   18.78 mW (release 1.2: 18.2)    21.13 mW (release 2.1: 21.40)
   Core current, VDD, six pads       15.56 mA                        17.52 mA (release 2.1: 17.74)
   Cells after synthesis             34,969 (release 1.2: 34,262)    45,510 (release 2.1: 44,842)
   Board paths                       88 of 88                        88 of 88
   Scan chain length                 1,497                           1,897 to 1,898
   Spare cells                       none                            15 clusters, as release 2.1
   ================================  ==============================  ==============================

The scan chains of release 1.3 are those of a new layout, so a tester
program of release 1.2 needs its chain order again from
``build/flow/results/scan_chains.txt``. Release 1.3 has no spare cells for a
metal-only change, since those of release 1.1 were added by its engineering
change. The board timing summaries (``doc/board_timing.rst`` and
``doc/board_timing4_2_1.rst``) and the hand-off views come from W22 and
W23.

