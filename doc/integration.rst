.. ---------------------------------------------------------------------------
.. integration.rst : board and system integration notes
.. ---------------------------------------------------------------------------

=====================================
Bellwort-AFC integration notes
=====================================

1. Connections
==============

The chip shares one 8-slot TDM bus with the four-channel ADC, the host mixer
and the amplifier's DAC. The ADC drives ``tdm_mic_in``, the host drives
``tdm_feed_in`` and reads ``tdm_mic_out``, and the DAC reads ``tdm_dac_out``.
One device on the bus is the TDM master and drives ``tdm_bclk`` at
8.192 MHz and ``tdm_fsync`` at 32 kHz. The chip is always a TDM slave.

The host controls the chip over SPI in mode 0 at up to 10 MHz, with
``spi_cs_n`` used by the chip alone. ``irq`` is an active-high level that the
host reads as a level-sensitive interrupt.

The core clock of 103 MHz comes from an oscillator on the board. It is not
related to ``tdm_bclk`` or ``spi_sclk``, and the chip needs no fixed phase
between them.

``scan_en``, ``test_mode`` and ``scan_in[3:0]`` are tied low on the board.
``scan_out[3:0]`` may be left open. ``bypass`` is strapped low for normal
use, or high to pass the feed to the DAC and the microphones to the host
unchanged.

2. Power-up and reset
=====================

The board holds ``rst_n`` low until the supplies and the core clock are
stable. After ``rst_n`` rises:

1. The core clears its memories in 1,024 core cycles (about 10 us).
2. The SPI port waits until ``spi_cs_n`` has been seen high. The host should
   keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises.
3. The TDM interface waits for a frame pulse. The first frame after it is
   processed, and its results leave in the next frame.

The registers then hold their reset values, which give a working canceller
with step size 0.05, the detector on and a shift of 5 Hz. The host sets the
step sizes, the shift and the detector's thresholds before the system goes
live.

3. Control
==========

The host may write any register while audio runs. A write takes effect from
the next frame at the latest. Writing CTRL.CORE_RST clears every model and the
forward path's state, for instance after the room has changed. Setting
CTRL.TDM_RST stops the TDM interface until the bit is cleared and the next
frame pulse arrives.

FRAME_MAX gives the largest processing time of a frame in core cycles. It
must stay below 3,218, the cycles of one frame. An overrun shows in STATUS and
OVERRUNS, and its frame repeats the last outputs.

4. Pads and supplies
====================

The die has 48 pads, 12 on each side, with six pads each of core VDD
(1.2 V), core VSS, I/O VDD (3.3 V) and I/O VSS. Every supply pad is bonded.
The outputs are 16 mA pads specified at a board load of 10 pF. The pad order
on each side and the bond table for the 48-lead QFN are given in the pinout
document (Pinout and bond table), which has been frozen since RTL freeze.
The die is 2,673 um square.
