.. ---------------------------------------------------------------------------
.. interface.rst : Bellwort-AFC ports, buses and registers
.. ---------------------------------------------------------------------------

========================================
Bellwort-AFC interface specification
========================================

1. Ports
========

The chip has 48 pads, 24 for signals and 24 for supplies. Inputs use
sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Every output is driven at all
times. The signal ports are listed below.

.. table:: Signal ports

   ================== ===== ====== ==============================================================
   Port               Dir   Side   Function
   ================== ===== ====== ==============================================================
   ``tdm_bclk``       in    West   TDM bit clock, 8.192 MHz
   ``tdm_fsync``      in    West   TDM frame pulse, high for the first bit of slot 0
   ``tdm_mic_in``     in    West   Microphones 0 to 3 in slots 0 to 3
   ``tdm_feed_in``    in    West   Loudspeaker feed in slot 0
   ``tdm_mic_out``    out   West   Cancelled microphones 0 to 3 in slots 0 to 3
   ``tdm_dac_out``    out   West   DAC sample in slot 0
   ``spi_sclk``       in    North  SPI clock, mode 0, 10 MHz at most
   ``spi_cs_n``       in    North  SPI chip select, active low
   ``spi_mosi``       in    North  SPI data in
   ``spi_miso``       out   North  SPI data out, driven at all times
   ``irq``            out   North  Interrupt level, active high or low as set by CTRL.IRQ_POL
   ``bypass``         in    North  Static strap: feed to DAC and microphones to host unchanged
   ``clk``            in    South  Core clock, 103 MHz
   ``rst_n``          in    South  Chip reset, active low, asynchronous
   ``scan_en``        in    South  Scan shift enable
   ``test_mode``      in    South  Test mode: scan clocking and reset bypass
   ``scan_in[3:0]``   in    East   Scan chain inputs
   ``scan_out[3:0]``  out   East   Scan chain outputs, low while ``test_mode`` is 0
   ================== ===== ====== ==============================================================

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are tied low.

2. TDM interface
================

2.1 Framing
-----------

A frame has 8 slots of 32 bits, 256 BCLK periods at 32 kHz. Data is sent
most significant bit first. The chip samples ``tdm_fsync``, ``tdm_mic_in`` and
``tdm_feed_in`` on the rising edge of ``tdm_bclk`` and launches
``tdm_mic_out`` and ``tdm_dac_out`` on the falling edge.

The rising edge at which ``tdm_fsync`` is sampled high also samples bit 31 of
slot 0 (bit position 0 of the frame). The frame counter then counts the bit
positions 0 to 255 and wraps. A frame pulse at any other position restarts
the count at 0. The falling edge after the rising edge of position b launches
output position b + 1 (modulo 256), so bit 31 of slot 0 is launched by the
falling edge after position 255 of the previous frame.

A 24-bit sample occupies bits 31 to 8 of its slot. Input bits 7 to 0 are
ignored. Output bits 7 to 0 and slots 4 to 7 of both outputs, and slots 1
to 7 of ``tdm_dac_out``, are driven low.

2.2 Words and timing
--------------------

The frame tick is raised at the rising edge of position 127, when bit 0 of
slot 3 has been received. Microphone words d(0) to d(3) (slots 0 to 3 of
``tdm_mic_in``) and the feed word f (slot 0 of ``tdm_feed_in``) are then
moved into held registers, where they stay until the next tick, at least 128
BCLK periods.

The core takes the tick in the cycle that begins at the second rising edge
of ``clk`` after the rising edge of ``tdm_bclk`` at position 127. Core cycles
of a frame are counted from that cycle, cycle 0. The core hands over one
transmit group a frame, e(0) to e(3) and ``x_new``, in cycle 77, and the TDM
interface takes the group at the third rising edge of ``tdm_bclk`` after the
handover. Each synchronizer on the way may take one cycle more. At the falling edge that launches
position 0 of the next frame, the TDM interface loads the last group that it
has received. An output frame therefore carries the group of the previous
frame's tick. If no new group has arrived since the last frame, as after an
overrun, the last group is sent again.

While the frame counter has not seen a frame pulse since the chip reset or a
TDM reset, both outputs are low and no tick is raised. The frame whose pulse
is the first one seen is also sent as zeros, because its first bit was
launched before the pulse; the held group goes out from the next frame. A
frame pulse at an unexpected position restarts the count without reloading
the output shifters. The output shifters move only at data bit positions, so
the remaining data bits of the group fill the data bit positions (bits 31 to
8 of slots 0 to 3, and of slot 0 of ``tdm_dac_out``) of the restarted count,
with bits 7 to 0 low and zeros after the last. The next frame is complete
again.

2.3 Bypass
----------

While ``bypass`` is high, the core's datapath is held in its cleared state,
and each frame's received words are handed over unchanged: d(l) in slot l of
``tdm_mic_out`` and f in slot 0 of ``tdm_dac_out``, one frame later. Ticks in
bypass are never overruns. When ``bypass`` falls, the datapath clears its
memories as after a core datapath reset, with an all-zero transmit group, and
the next tick taken is sweep 0. ``bypass`` is synchronized into ``clk`` by a
two-flop synchronizer. A level shorter than two ``clk`` periods may be
missed.

3. SPI interface
================

3.1 Transfers
-------------

The port is an SPI slave in mode 0: ``spi_sclk`` idles low, ``spi_mosi`` is
sampled on the rising edge and ``spi_miso`` is launched on the falling edge.
A transfer starts when ``spi_cs_n`` falls and ends when it rises. The bits are
sent most significant first.

.. table:: Transfer formats

   ====== ============================================================================ =====
   Kind   Bits, in order                                                               Total
   ====== ============================================================================ =====
   Write  1 bit 0, 7 address bits, 32 data bits                                        40
   Read   1 bit 1, 7 address bits, 8 turnaround bits, 32 data bits on ``spi_miso``     48
   ====== ============================================================================ =====

A write takes effect once its 40th bit has been sampled. It completes in the
core cycle that begins at the third rising edge of ``clk`` after the 40th
rising edge of ``spi_sclk``, or one cycle later, since the request passes a
synchronizer. Bits after the 40th are ignored. A write that ends early, with ``spi_cs_n`` rising before bit 40,
is discarded. A read samples the register after the 8th bit. The turnaround
bits give the request time to reach the core and the data time to return as a
held word. The data bit 31 is launched on the falling edge after the 16th
rising edge. ``spi_miso`` is low outside the data bits of a read.

3.2 Resets of the port
----------------------

While ``spi_cs_n`` is high, the shift register and bit counter are cleared.
The request and reply toggles, their held words and synchronizers are reset by
the chip reset alone, so raising ``spi_cs_n`` right after the last bit of a
transfer never starts another access. After a chip reset, the port ignores
every transfer until ``spi_cs_n`` has been seen high in the core clock
domain. A transfer that begins while ``rst_n`` is low, or that is running when
the chip reset ends, is therefore ignored to its end, and the first transfer
that starts after that is taken in full. The host keeps ``spi_cs_n`` high for
at least 100 ns after ``rst_n`` rises and between transfers; this covers the
synchronizer and the release of the hold, which take 6 core cycles.

4. Registers
============

4.1 Register map
----------------

Registers are 32 bits wide at 7-bit addresses. Unused bits and unused
addresses read 0, and writes to them are ignored. The reset values below are
taken at the chip reset. The core datapath reset does not change registers.
HOWL_STATE and ANF_COEF show the detector, which the core datapath reset and
``bypass`` clear to 0. The core acts on CORE_RST and TDM_RST from the cycle
after the write completes.

.. table:: Register map

   ======= =============== ====== ============= =====================================================================
   Address Name            Access Reset         Fields
   ======= =============== ====== ============= =====================================================================
   0x00    ID              RO     0xAFC0_0122   [31:8] 0xAFC001, [7:4] version (2), [3:0] LANES (2)
   0x01    CTRL            RW     0x0000_000C   [0] CORE_RST (writing 1 starts a core datapath reset, reads 0),
                                                [1] TDM_RST, [2] HOWL_EN, [3] SHIFT_EN, [7:4] NOTCH_EN for notches 0 to 3,
                                                [8] IRQ_POL (0: ``irq`` high on a request, 1: low on a request)
   0x02    STATUS          RW1C   0             [0] HOWL_ENGAGE, [1] HOWL_RELEASE, [2] OVERRUN, [3] SATURATED;
                                                a 1 written clears
   0x03    IRQ_EN          RW     0             [3:0] enables for the STATUS bits
   0x04    OVERRUNS        RO/WC  0             [15:0] overrun count, saturating; any write clears it
   0x05    FRAME_LAST      RO     0             [15:0] busy cycles of the last processed frame; a frame cut short by
                                                a core datapath reset or a ``bypass`` edge leaves it unchanged
   0x06    FRAME_MAX       RO/WC  0             [15:0] largest busy cycles since cleared; any write clears it; a frame
                                                cut short by a core datapath reset or a ``bypass`` edge leaves it
                                                unchanged
   0x07    HOWL_STATE      RO     0             [31] engaged, [17:0] frozen notch coefficient
   0x08    MU0             RW     0x0000_0CCD   [15:0] step size of lane 0 (Q0.16)
   0x09    MU1             RW     0x0000_0CCD   [15:0] lane 1
   0x0A    MU2             RW     0x0000_0CCD   [15:0] lane 2
   0x0B    MU3             RW     0x0000_0CCD   [15:0] lane 3
   0x0C    DELTA           RW     0x0002_0000   [31:0] regularisation delta, in units of P
   0x0D    SHIFT           RW     0x0000_0050   [7:0] frequency shift in 1/16 Hz, used clamped to 32 to 192
   0x0E    HOWL_ON         RW     0x0020_0000   [23:0] engage level of L
   0x0F    HOWL_OFF        RW     0x0008_0000   [23:0] release level of L
   0x10    HOWL_STEP       RW     0x0000_0010   [7:0] adaptive-notch step
   0x11    ANF_RHO         RW     0x0000_F852   [15:0] adaptive-notch radius (Q0.16)
   0x12    ANF_COEF        RO     0             [17:0] adaptive-notch coefficient a
   0x14    NOTCH0_C        RW     0             [17:0] coefficient c of notch 0 (Q2.16)
   0x15    NOTCH0_RHO      RW     0             [15:0] radius of notch 0 (Q0.16)
   0x16    NOTCH1_C        RW     0             notch 1, as notch 0
   0x17    NOTCH1_RHO      RW     0
   0x18    NOTCH2_C        RW     0             notch 2
   0x19    NOTCH2_RHO      RW     0
   0x1A    NOTCH3_C        RW     0             notch 3
   0x1B    NOTCH3_RHO      RW     0x0000_F852
   ======= =============== ====== ============= =====================================================================

The two-lane die is built with ``LANES`` = 2, so ID reads 0xAFC0_0122. The
four-lane die reads 0xAFC0_0124 (section 7). ANF_COEF reads sign-extended to
32 bits. HOWL_STATE bits 30 to 18 read 0, and its bits 17 to 0 and the
NOTCHn_C registers read the 18 stored bits. Writing CTRL with
CORE_RST set also stores the other CTRL bits, IRQ_POL included. With
``LANES`` = 2, MU0 and MU1 serve microphones 0 and 1, MU2 and MU3 microphones
2 and 3, each model with its own step size.

The datapath reads a configuration register at its point of use. A write
that completes while no frame is being processed takes effect from the next
frame. A write that completes during a frame's processing takes effect in
that frame or the next; the order is free.

4.2 Saturation status
---------------------

SATURATED (STATUS bit 3) reports that a word which the core handed over for
``tdm_dac_out`` or ``tdm_mic_out`` was clamped by the saturation at the end
of its path. Exactly the saturation points below count, from the design
specification (sections 5.1 and 6.3).

.. table:: Saturation points of SATURATED

   =========================== ====================================================== ============================
   Output                      Saturation                                             Counts
   =========================== ====================================================== ============================
   ``tdm_mic_out`` slot l      ``e(l) = sat24(d(l) - y(l))``, l = 0 to 3              always
   ``tdm_dac_out`` slot 0      ``x_new = sat24(rsh(I cos(i) - Q sin(i), 17))``        while the shifter is enabled
   =========================== ====================================================== ============================

A word is clamped when the value that its ``sat24`` receives lies outside
-2^23 to 2^23 - 1. A word that equals a limit without being clamped, such as
a full-scale microphone word with y(l) = 0, leaves the bit clear. With the
shifter disabled ``x_new = I`` is never clamped. The saturating sums inside
the datapath do not count, although they can drive a later word into its
clamp: the notch outputs, the Hilbert output Q, the lane estimates y(l), the
step factors, the coefficient updates, the partition powers and the energy
sums of the partition-0 hold.

The status bits are set in fixed core cycles of the frame, counted from the
cycle in which the core takes the tick (section 2.2). A tick that overruns
sets OVERRUN in cycle 1, the handover sets SATURATED in cycle 77, and the
detector sets HOWL_ENGAGE or HOWL_RELEASE in cycle 94. SATURATED is set in
the cycle in which the core hands over a transmit group that holds a
clamped word, so the bit is set before those words are sent in the next
frame. The group that ``bypass``
passes and the all-zero group of a clear never set it, and a group that is
sent again after an overrun does not set it again. The bit stays set until a
1 is written to it, requests an interrupt while IRQ_EN bit 3 is set, and is
kept through a core datapath reset.

4.3 Interrupt
-------------

An interrupt is requested while any STATUS bit is set together with its
IRQ_EN bit. CTRL.IRQ_POL sets the level of ``irq`` for each state, as listed
below.

.. table:: Level of ``irq``

   =======  ========================  ========================
   IRQ_POL  Request                   No request
   =======  ========================  ========================
   0        high                      low
   1        low                       high
   =======  ========================  ========================

``irq`` is driven by a flip-flop in ``clk``, and IRQ_POL is applied ahead of
it, so the pin changes only at a rising edge of ``clk`` and never glitches.
The flip-flop takes the request and IRQ_POL of the cycle before. A STATUS bit
that the core sets in cycle n, and a write of STATUS, IRQ_EN or CTRL that
completes in cycle n, therefore show at the pin from cycle n + 2. Where two
such changes fall in different cycles, ``irq`` shows the state between them
for as many cycles as lie between them (section 5).

The chip reset clears IRQ_POL, so ``irq`` is low after it until IRQ_POL is
written or a request raises it (section 6). On a board with an active-low
line the host must therefore write IRQ_POL = 1, together with the other CTRL
bits, before it enables its interrupt input, and ignore the line until then.
The core datapath reset keeps IRQ_POL, and a write of CTRL with CORE_RST set
stores it.

4.4 Releases
------------

The version field of ID (bits 7 to 4) gives the function, and bits 3 to 0
give ``LANES``, which tells the two-lane die from the four-lane die (section
7). The releases are listed below with their ID values on the die.

.. table:: Releases

   =======  =======  ============  ====================================================================
   Release  Version  ID            Difference from the next release of the same die
   =======  =======  ============  ====================================================================
   1.0      0        0xAFC0_0102   No SATURATED: STATUS bit 3 and IRQ_EN bit 3 read 0 and take no writes
   1.1      1        0xAFC0_0112   No IRQ_POL: CTRL bit 8 reads 0 and takes no writes, and ``irq`` is
                                   high on a request
   1.2      2        0xAFC0_0122   The detector's adaptive notch clamps its state at 24 bits, so a loud
                                   tone moves ANF_COEF and the engaged notch 3 away from the tone
   1.3      2        0xAFC0_0122   --
   2.0      2        0xAFC0_0124   More workload power, the function of release 2.1
   2.1      2        0xAFC0_0124   As release 1.2
   2.2      2        0xAFC0_0124   --
   =======  =======  ============  ====================================================================

Releases 1.0 and 1.1 therefore drive ``irq`` high on a request whatever is
written to CTRL bit 8. Releases 1.2 and 1.3 read the same ID, and so do
releases 2.0 to 2.2, so software tells them apart only by their behaviour.

5. Meeting requests
===================

The outcome where two requests meet on one register or resource is given
below.

.. table:: Meeting requests

   ===================================================== ============================================================
   Requests                                              Outcome
   ===================================================== ============================================================
   SPI write of 1 to a STATUS bit, core sets the bit     The bit stays set
   in the same cycle
   SPI write of 1 to SATURATED, handover of a clamped    The bit stays set; a write one cycle later clears it
   group in the same cycle
   Core datapath reset or ``bypass`` edge, handover of   A clear or edge that the core takes before the cycle of the
   a clamped group                                       handover drops the group, which is never sent, and leaves
                                                         SATURATED as it was. One taken in that cycle or later lets
                                                         the handover and SATURATED stand. The core takes a CORE_RST
                                                         in the cycle after its write completes (section 4.1), so a
                                                         write that completes in the cycle before the handover lets
                                                         the group and SATURATED stand. If it comes before the
                                                         next frame starts, the all-zero group replaces the clamped
                                                         words (row below), so the bit is set for words that are
                                                         never sent
   SPI write to OVERRUNS, overrun in the same cycle      The count is 0; that overrun is not counted
   SPI write to FRAME_MAX, end of a frame in the same    FRAME_MAX is 0; FRAME_LAST takes the frame's count
   cycle
   SPI write to CTRL with CORE_RST, tick in the cycle    The tick is ignored; the clear starts
   after the write completes
   SPI write to CTRL that changes IRQ_POL, core sets     ``irq`` keeps its level in every cycle. Up to cycle n + 1 it
   an enabled STATUS bit in the same cycle n, with no    shows no request at the old IRQ_POL, and from cycle n + 2 a
   other request pending                                 request at the new IRQ_POL, which is the same level
   As above, the bit set in cycle n - 1                  ``irq`` shows a request at the old IRQ_POL in cycle n + 1
                                                         only, a pulse of one cycle, and keeps its first level from
                                                         cycle n + 2
   As above, the bit set in cycle n + 1                  ``irq`` shows no request at the new IRQ_POL in cycle n + 2
                                                         only, a pulse of one cycle, and keeps its first level from
                                                         cycle n + 3
   SPI write to CTRL with CORE_RST that changes          IRQ_POL acts as in a write without CORE_RST (rows above).
   IRQ_POL, handover of a clamped group                  The clear changes neither STATUS nor IRQ_POL, and whether
                                                         SATURATED is set follows the row of the core datapath reset
                                                         and the handover
   SPI write of 1 to a STATUS bit, then SPI write to     Two writes are at least 40 ``spi_sclk`` periods apart and
   CTRL that changes IRQ_POL                             never meet. Each moves ``irq`` on its own (section 4.3), so
                                                         the pin shows the state between them, such as no request
                                                         at the old IRQ_POL
   Core datapath reset or ``bypass`` edge within about   The all-zero group is handed over once the TDM interface has
   40 core cycles after a transmit group was handed      taken the group before it, and it goes out from the next
   over                                                  frame that starts after that
   Tick while a frame is processed                       Overrun (specification, section 7)
   Tick during a clear, a TDM reset or bypass            Ignored, not counted
   Core datapath reset or ``bypass`` edge during a       The clear starts again from its first word, and ticks are
   clear                                                 taken again from cycle c + 1,026 of the new reset
                                                         (section 6)
   Chip reset during an SPI transfer                     The transfer is ignored to its end (section 3.2)
   Core datapath reset during a transfer                 The transfer completes normally
   TDM reset during a frame                              Shifters stop; outputs low; the core takes no tick; the held
                                                         transmit group stays and is sent from the frame after the
                                                         first frame pulse seen again
   Detector engage and SPI write of NOTCH3_* while       The detector owns notch 3. NOTCH3_C takes effect when the
   HOWL_EN is 1                                          detector is disabled; NOTCH3_RHO also sets the radius of the
                                                         engaged notch
   ===================================================== ============================================================

6. Reset outcomes
=================

Each reset, applied alone, has the outcome below. Every reset is accepted at
any time.

.. table:: Reset outcomes

   ===================== ============================================================================================
   Reset                 Outcome at the ports
   ===================== ============================================================================================
   Chip reset            All outputs low. Registers take their reset values. After release the core clears its
                         registers in one cycle and then its memories in 1,024 cycles, the TDM interface waits for a
                         frame pulse, and the SPI port waits for ``spi_cs_n`` high. The core processes the frame that
                         the first frame pulse starts, with zero state and its tick at position 127, and sends its
                         results in the next frame.
                         IRQ_POL is 0, so ``irq`` stays low until IRQ_POL or a request changes it. A board with an
                         active-low interrupt line sees that as a request.
   Core datapath reset   The core takes the reset in cycle c, the cycle after the CTRL write completes or the first
                         cycle in which the synchronized ``bypass`` is low. It hands over an all-zero transmit
                         group, also in bypass, where the all-zero group replaces the pass-through group if it comes
                         after a tick and before the next frame starts. It clears the datapath registers in cycle
                         c + 1 and the memories in cycles c + 2 to c + 1,025, and takes ticks again from cycle
                         c + 1,026, which is 1,027 cycles after the CTRL write completes. The next tick taken is
                         sweep 0. The registers, IRQ_POL among them, the overrun count, ``irq`` and the TDM and SPI
                         interfaces are unchanged.
   TDM reset             While set, TDM outputs are low and no tick is raised or taken. The bit passes a two-flop
                         synchronizer in ``tdm_bclk`` and then clears the shifters asynchronously, so both outputs
                         go low a few ns after the second rising edge of ``tdm_bclk`` after the write, not at a
                         falling edge. After release the interface waits for the next frame pulse, and the core
                         takes ticks again from the first one that follows. The datapath state is kept.
   SPI transfer reset    The transfer in progress is abandoned; a write not yet complete is discarded.
   ===================== ============================================================================================

7. Four-lane die
================

The four-lane die of releases 2.0 to 2.2 is built with ``LANES`` = 4. Each
lane serves one microphone with a model of 2,048 taps in 16 partitions, and
MUn sets the step size of lane n, which serves microphone n. The ports,
pads, bus formats, register map, interrupt, meeting requests and reset
outcomes are those of releases 1.2 and 1.3 (sections 1 to 6). The transmit
group is handed over in cycle 77 of the frame (section 2.2) at either lane
count, so the SATURATED timing of section 4.2 and the handover rows of
section 5 hold unchanged.

The items that depend on ``LANES`` are listed below.

.. table:: Items that depend on ``LANES``

   ============================= ========================================== ==========================================
   Item                          Two-lane die, ``LANES`` = 2                Four-lane die, ``LANES`` = 4
   ============================= ========================================== ==========================================
   ID                            0xAFC0_0122                                0xAFC0_0124
   Model of a microphone         1,024 taps in 8 partitions. Lane 0 serves  2,048 taps in 16 partitions. Lane n
                                 microphones 0 and 1, lane 1 microphones 2  serves microphone n
                                 and 3
   MUn                           Step size of the model of microphone n     Step size of lane n
   FRAME_LAST after each frame   2,170                                      2,204
   at the nominal core clock
   ============================= ========================================== ==========================================

FRAME_MAX holds the largest FRAME_LAST since it was cleared, so it reads the
same figure while every frame runs at the nominal clock. The clear after a
reset takes one cycle for the registers, then 1,024 for the memories, at
either lane count, because every lane clears its own SRAMs in parallel.
