.. ---------------------------------------------------------------------------
.. specification.rst : Bellwort-AFC design specification
.. ---------------------------------------------------------------------------

=====================================
Bellwort-AFC design specification
=====================================

1. Design
=========

Bellwort-AFC is a four-microphone acoustic feedback canceller on one IHP
SG13G2 die in a 48-lead QFN. It sits on an 8-slot, 32-bit TDM bus at 32 kHz
between a four-channel ADC, the host mixer and the amplifier's DAC. The
forward path takes the host's loudspeaker feed through four notch biquads and
a frequency shifter to the DAC. Four canceller lanes, one per microphone,
each model the 2,048-tap path from loudspeaker to microphone and subtract the
estimate. A howling detector engages a notch when the canceller loses the
dominant tone at the DAC. An SPI port sets steps, shift and thresholds.

The core runs at 103 MHz (9.708 ns), so one 32 kHz frame holds 3,218 core
cycles. Each lane filters and updates one tap per cycle, so a model takes
2,048 cycles of the frame.

The design is implemented and signed off flat as one level, ``afc_chip``,
which is the whole die with its pad ring. The RTL hierarchy is logical only.
Ports, registers and the behaviour seen at them are given in the interface
specification (Bellwort-AFC interface specification). This document gives the
processing, the number formats, the schedule and the physical plan.

2. Units
========

The core is divided into the units below. Cell counts are the plan's
estimates, replaced by the figures of the first synthesis in section 12 (two
lanes) and section 16.2 (four lanes).

.. table:: Units of the core

   =============== ======================================================== ===== =====
   Unit            Function                                                 Clock Cells
   =============== ======================================================== ===== =====
   ``afc_chip``    Pad ring, pad wrappers, ``afc_core``                     all   100
   ``tdm_if``      Receive and transmit shifters, frame counter, held words bclk  1,300
   ``spi_if``      Mode 0 slave shifter, cleared while ``spi_cs_n`` is high sclk  300
   ``csr``         Register file, status, interrupt, frame-load counters    clk   1,000
   ``sequencer``   Frame schedule, sweep addresses, clear sweeps            clk   500
   ``history``     History SRAM control and sample-pair broadcast           clk   500
   ``notch_bank``  Four notch biquads on one time-shared multiplier         clk   2,000
   ``shifter``     63-tap Hilbert FIR, NCO and complex mixer                clk   2,500
   ``howl_detect`` Dominant-tone tracker, residual level, notch control     clk   1,500
   ``step_unit``   Partition powers, reciprocals, step factors              clk   4,000
   ``lane`` (x4)   Coefficient SRAM pair, filter MAC, update, error         clk   5,000
   =============== ======================================================== ===== =====

The lane count is the parameter ``LANES`` of ``afc_core``. The values 4 and 2
are supported (section 5.6). SRAMs, clock gates, clock multiplexers,
synchronizers and pad cells are instantiated only inside wrapper modules.

3. Memories
===========

Ten SRAM macros of the IHP kit are used at ``LANES`` = 4, and six at
``LANES`` = 2, where only lanes 0 and 1 exist.

.. table:: SRAM instances

   ============================= ================================ ============================== =================================================
   Instance                      Macro                            Contents                       Accesses in one frame
   ============================= ================================ ============================== =================================================
   ``g_lane[l].u_lane.u_coef_a`` RM_IHPSG13_2P_1024x32_c2_bm_bist Taps 0 to 1,023 of lane l      1,024 reads on port A, 1,024 writes on port B
   ``g_lane[l].u_lane.u_coef_b`` RM_IHPSG13_2P_1024x32_c2_bm_bist Taps 1,024 to 2,047 of lane l  as above
   ``u_history.u_ram``           RM_IHPSG13_1P_1024x64_c2_bm_bist 2,048 DAC samples, two a word  1,024 reads (1,025 in odd frames), 1 masked write
   ``u_shifter.u_delay``         RM_IHPSG13_1P_64x64_c2_bm_bist   Hilbert delay line, two a word 32 reads, 1 masked write
   ============================= ================================ ============================== =================================================

Coefficients are stored at 32 bits, and the top 18 bits are used in
filtering. The BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are
tied high. Every 1,024-word read is captured in a register with no logic
between the macro output and the register.

Every SRAM content is undefined at power-up. After a chip reset, a core
datapath reset or the release of the bypass strap, the sequencer clears every
coefficient, history and delay-line word. The clear takes one cycle for the
registers, then 1,024 for the memories, which are cleared in parallel, so it
ends well within one frame.

4. Number formats and rounding
==============================

Audio samples are 24-bit two's complement fractions (Q1.23), left-justified in
the 32-bit TDM slot. The low 8 bits of a slot are ignored on input and driven
low on output.

Two operations are used at every rounding point. ``rsh(v, s)`` rounds to
nearest with ties toward plus infinity, ``floor((v + 2^(s-1)) / 2^s)`` for
s > 0. ``satN(v)`` clamps v to the N-bit two's complement range. A plain
``>>`` is an arithmetic shift that rounds toward minus infinity.

.. table:: Formats

   ====================== ======== ============ ==========================================
   Quantity               Bits     Format       Note
   ====================== ======== ============ ==========================================
   Sample x, d, f, e, y   24       Q1.23        saturated at every unit output
   Coefficient w          32       Q1.31        stored; saturated at the update
   Filter coefficient     18       Q1.17        ``w >> 14``
   Power sample xs        16       Q1.15        ``x >> 8``
   Partition power P      38       unsigned     sum of 128 ``xs^2``, real value P / 2^30
   Step factor g          24       Q4.20        saturated
   Step size mu           16       Q0.16        unsigned, per lane
   Regularisation delta   32       unsigned     same units as P
   Notch coefficient c    18       Q2.16        signed
   Notch radius rho       16       Q0.16        unsigned
   Detector state q       34       Q11.23       q0, q1 and q2 of section 6.4; saturated at q0
   Hilbert coefficient    18       Q1.17        table in section 6.2
   Sine table value       18       Q1.17        table in section 6.3
   NCO phase              32       unsigned     one turn is 2^32
   ====================== ======== ============ ==========================================

Each multiply-accumulate keeps the full product and enough guard bits for its
longest sum: 11 for the 2,048-tap filter, 3 for a biquad and 6 for the
Hilbert filter. The detector's adaptive notch carries its state with 10 guard
bits for the gain of its all-pole half (section 6.4).

Two of these saturations are reported at the registers: that of the errors
(section 5.1) and that of the mixer (section 6.3). The others, at the notch
outputs, the Hilbert output Q, the lane estimates y, the step factors, the
coefficient updates, the partition powers and the energy sums, are not.

5. Canceller
============

5.1 Frame processing
--------------------

A frame is processed when the core takes its tick (section 7). The
processing of a frame, called sweep s, uses the microphone words d(l), the
feed word f, the filter outputs y(l) of the previous sweep (0 after a clear)
and the history of DAC samples. In the order of the model:

1. Error: ``e(l) = sat24(d(l) - y(l))`` for each microphone l.
2. Forward path (section 6) on f, giving the next DAC sample ``x_new``.
3. Howling detector update (section 6.4) with ``x_new`` and the errors.
4. Step factors ``g(l, p)`` (section 5.3) from the errors.
5. Sweep of every lane (section 5.2), giving y(l) for the next frame.
6. History write of ``x_new``.

The transmit group of the frame is e(0) to e(3) on ``tdm_mic_out`` and
``x_new`` on ``tdm_dac_out``. It is sent in the next TDM frame, so a
microphone sample leaves one frame after it arrives, and the feed reaches the
DAC one frame plus the shifter's 31-sample delay after it arrives.

The group also records whether any of its five words was clamped, that is
whether ``d(l) - y(l)`` in step 1, or the mixer sum of section 6.3, lay
outside the 24-bit range. A result that only equals a limit is not clamped.
When the core hands over a group with a clamped word, it sets STATUS bit 3,
SATURATED (interface specification, section 4.2). The group of a frame that
is not processed, after an overrun or a clear, sets nothing. Release 1.0 has
no such flag.

5.2 Sweep
---------

Let h(0) be ``x_new`` and h(j), for j = 1 to 2,048, the sample that was
``x_new`` j processed frames earlier (0 where no such frame has been
processed since the last clear). For tap k = 0 to 2,047 of lane l, in
partition ``p = k >> 7``::

    xs   = h(k + 1) >> 8
    w(k) = sat32(w(k) + rsh(g(l, p) * xs, 4))
    acc  = acc + (w(k) >> 14) * h(k)

with ``acc`` starting at 0. After tap 2,047, ``y(l) = sat24(rsh(acc, 17))``.
A tap is therefore filtered after its update in the same sweep. The product
``g * xs`` has 40 bits, the filter product 42 bits and ``acc`` 53 bits.

Sample h(0) reaches tap 0 from a register, because it shares its history slot
with h(2,048), which the sweep still reads. ``x_new`` is written to the
history SRAM only after the sweep has read h(2,048).

5.3 Step factors
----------------

Each lane's step factor in partition p is::

    g(l, p) = sat24(rsh(mu(l) * e(l) * rm(p), n(p) + 5))

where ``rm(p)`` and ``n(p)`` are the reciprocal mantissa and exponent of the
normalizer Q(p) of the power set in use (section 5.4). The real step is
``mu * e / Q`` with Q in units of P. The product ``mu * e * rm`` has 56
bits. When the partition-0 hold of section 5.5 is set, ``g(l, 0)`` is 0 for
every lane.

5.4 Partition powers and reciprocals
------------------------------------

Every 32nd sweep (sweep index s with ``s mod 32 = 0``, counted from 0 after
each clear) is a power sweep. It sums the power of each partition afresh from
the update samples that it broadcasts::

    P(p) = sum of (h(k + 1) >> 8)^2 for k = 128 p to 128 p + 127

There is no running sum that can drift. The normalizer of each partition also
covers the partition before it, because samples move from partition p - 1
into partition p while a power set is in use (section 5.5)::

    Q(0) = 2 P(0) + delta
    Q(p) = P(p) + P(p - 1) + delta      for p = 1 to 15

Q has 40 bits. Where Q is 0 it is taken as 1. The shared divider then forms
each reciprocal as a 16-bit mantissa and an exponent:

- n is the index of the most significant one of Q (0 to 39).
- ``m = floor(Q * 2^(15 - n))``, so that 2^15 <= m < 2^16.
- ``rm = min(floor(2^31 / m), 65535)``.

The powers of power sweep s come into use at the step factors of sweep s + 2,
and stay in use up to and including sweep s + 33. The divider reads delta in
the frame after the power sweep (s + 1), so a write of DELTA reaches the
normalizers at the next change of set. Before the first set comes into use
after a clear, the powers in use are all 0, and every Q equals the delta that
stood at the clear.
The steady-state step of partitions 1 to 15 is therefore about mu / 2, and
that of partition 0 the same.

5.5 Partition-0 hold
--------------------

A power set ages by up to 33 frames before the next one replaces it. For
partitions 1 to 15 the normalizer already counts the samples that enter from
the partition before, as long as fewer than 128 frames pass. New samples
enter partition 0 from outside any sum, so after a pause the first loud
samples would meet a normalizer of about delta and make the lane diverge.

The step unit therefore sums ``xs^2`` of every ``x_new`` since the power
sweep whose set is in use, E in the formulas below, and holds the update of
partition 0 while E > P(0) + delta, with P(0) of the set in use. Exactly:

- The sum ``E_pend`` is cleared at the start of each power sweep.
- After each sweep, ``(x_new >> 8)^2`` is added to both ``E_use`` and
  ``E_pend`` (40 bits each, saturating).
- When a new power set comes into use (sweep s + 2), ``E_use`` takes the value
  of ``E_pend``.
- ``E_use`` and ``E_pend`` are 0 after a clear.

The hold of sweep s is decided with ``E_use`` as it stands before sweep s,
after a change of set at sweep s has loaded it, and with the current delta.

5.6 Two lanes
-------------

With ``LANES`` = 2, lane l serves microphones 2l and 2l + 1 with models of
1,024 taps. Its SRAM A holds the model of microphone 2l and its SRAM B that of
microphone 2l + 1. The sweep runs the same 2,048 cycles: cycles 0 to 1,023
process taps 0 to 1,023 of the first model with h(0) to h(1,024), and cycles
1,024 to 2,047 the same taps of the second model with the same samples. Each
model has 8 partitions, with the power and normalizer rules above for
p = 0 to 7, and its own step factors.

6. Forward path and detector
============================

6.1 Notch biquads
-----------------

The feed passes notch 0 to notch 3 in order. An enabled notch n with
coefficient c and radius rho computes, once a frame::

    a1  = rsh(rho * c, 16)
    a2  = rsh(rho * rho, 16)
    acc = (v << 16) + c * v1 + (v2 << 16) - a1 * u1 - a2 * u2
    u   = sat24(rsh(acc, 16))

where v is its input, v1 and v2 its previous two inputs, and u1 and u2 its
previous two outputs. Its response is
``(1 + c z^-1 + z^-2) / (1 + rho c z^-1 + rho^2 z^-2)``, a notch at the
frequency where ``c = -2 cos(w0)``. A notch that is not enabled passes v
unchanged and holds its state at 0. Notch 3 is controlled by the detector
while the detector is enabled (section 6.4).

6.2 Hilbert filter
------------------

The delay line holds the last 63 inputs v(0) (the newest) to v(62). The
in-phase output is ``I = v(31)`` and the quadrature output is::

    Q = sat24(rsh(sum of H(m) * v(31 + m) for odd m, -31 <= m <= 31, 17))

with ``H(-m) = -H(m)`` and the values below, ``round(2^17 * 2 / (pi m) *
(0.54 + 0.46 cos(pi m / 32)))``.

.. table:: Hilbert coefficients H(m)

   ===== ======= ===== ======= ===== ======= ===== =======
   m     H(m)    m     H(m)    m     H(m)    m     H(m)
   ===== ======= ===== ======= ===== ======= ===== =======
   1     83258   9     7712    17    2429    25    616
   3     27263   11    5741    19    1785    27    415
   5     15782   13    4323    21    1284    29    287
   7     10676   15    3255    23    900     31    221
   ===== ======= ===== ======= ===== ======= ===== =======

The delay line is stored two samples a word in the 64x64 SRAM, as a circular
buffer of 64 slots. Each of the 32 reads of a frame gives one sample at an odd
distance from the centre and the other at an even one, so every read feeds
one tap.

6.3 NCO and mixer
-----------------

The shift register gives the shift in 1/16 Hz. Its value is clamped to 32 to
192 (2 to 12 Hz), and the phase increment is that value times 8,389, so one
unit is 1.0000458 / 16 Hz. For phase ph, with ``i = ph >> 22`` (10 bits)::

    sin(i) = T(i mod 256)        for i >> 8 = 0
             T(255 - i mod 256)  for i >> 8 = 1
            -T(i mod 256)        for i >> 8 = 2
            -T(255 - i mod 256)  for i >> 8 = 3
    cos(i) = sin((i + 256) mod 1024)

with ``T(j) = round((2^17 - 1) sin((2 j + 1) pi / 1024))`` for j = 0 to 255.
The mixer output, and the forward path's result, is::

    x_new = sat24(rsh(I * cos(i) - Q * sin(i), 17))

after which the phase advances by the increment, modulo 2^32. This shifts
every frequency up by the programmed amount. With the shifter disabled,
``x_new = I``, so the delay is the same, and the phase does not advance.
A clamp of this sum is reported through SATURATED (section 5.1), and with
the shifter disabled ``x_new`` is never clamped.

6.4 Howling detector
--------------------

The detector tracks the dominant tone at the DAC with a second-order
adaptive notch on ``x_new``, with coefficient a (18 bits, Q2.16) and radius
``rho_a`` (the register ANF_RHO)::

    b1  = rsh(rho_a * a, 16)
    b2  = rsh(rho_a * rho_a, 16)
    q0  = sat34(x_new - rsh(b1 * q1 + b2 * q2, 16))
    o   = sat24(q0 + rsh(a * q1, 16) + q2)

where q1 and q2 are the previous two values of q0. The state q0, q1 and q2
is 34 bits wide (Q11.23), because q0 is the output of the all-pole half
``1 / (1 + b1 z^-1 + b2 z^-2)``, whose gain at a tone on its pole is about
``1 / ((1 - rho_a) * 2 sin(w0))``: 36 dB at 1.36 kHz and 45 dB at 500 Hz with
ANF_RHO = 0xF852. With 10 guard bits a full-scale tone stays inside the range
down to about 90 Hz at that radius, so the recursion stays linear and a
settles at ``-2 cos(w0) * 2^16``. Only q0 is saturated.

While the detector is enabled and not engaged, a is then updated by
sign-sign LMS, ``a = clamp(a - step * sgn(o) * sgn(q1))`` to the 18-bit
range, with ``sgn(0) = 0`` and step the register HOWL_STEP. Then q2 takes q1
and q1 takes q0. The sum ``rsh(b1 * q1 + b2 * q2, 16)`` rounds the sum of
both products once.

The residual level L follows the largest error magnitude over the
microphones, ``r = max |e(l)|``, as ``L = max(r, L - (L >> 7))`` (24 bits,
unsigned). The detector engages when it is enabled, not engaged and
L > HOWL_ON: it freezes a into the notch coefficient of notch 3 and sets the
engage status bit. It releases when engaged and L < HOWL_OFF, and sets the
release status bit. While the detector is enabled, notch 3 is enabled exactly
when engaged, with the frozen coefficient and the radius of NOTCH3_RHO. A
change takes effect from the next frame's forward path. Within a frame the
order is: adaptive notch output, update of a, shift of q1 and q2, level L,
then engage or release; both never happen in one frame. A disabled detector
keeps running q1 and q2, leaves a, L and the frozen coefficient unchanged, and
drops the engaged state at its next frame without setting the release bit, so
notch 3 returns to its register settings. Notch 3 follows its registers in
every frame whose forward path reads HOWL_EN = 0.

7. Frame schedule
=================

The TDM interface raises one frame tick per frame, when the last bit of slot
3 has been received. The four microphone words and the feed word are then in
held registers that stay stable until the next tick, at least 128 BCLK
periods. The tick crosses into
the core as a toggle through a two-flop synchronizer. After the synchronized
tick the core runs the steps below, in core cycles.

.. table:: Frame schedule (plan; the RTL's figures are in section 12)

   ================================================== ============ ===========================
   Step                                               Start        Cycles
   ================================================== ============ ===========================
   Capture the received words                         3            1
   Errors e(l)                                        5            10
   Forward path on f, giving x_new                    5            about 150
   Transmit group handed over as one held group       about 160    1
   Step factors g(l, p)                               15           about 100
   Sweep with filter and update                       about 250    2,048 plus pipeline depth
   History write of x_new                             end of sweep 2
   ================================================== ============ ===========================

The busy time is about 2,350 cycles of the 3,218. Slot 0 of the next frame
starts 128 BCLK periods (about 1,609 core cycles) after the tick, so the
handover leaves ample margin. The divider of section 5.4 runs in the frame
after a power sweep, alongside it.

A tick is taken when the core is idle. A tick that arrives while the core is
still busy with the previous frame is an overrun: the frame is not processed,
the overrun counter and status bit are set, and the next TDM frame repeats the
last transmit group. Ticks are ignored, without an overrun, during a clear,
while the TDM reset bit is set and while the bypass strap holds the datapath.
The csr counts the cycles from the synchronized tick to the end of the busy
time of each frame, keeping the last value and the largest since it was
cleared.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

.. table:: Clocks

   ========= ============= ============================================== ==============
   Clock     Port          Period                                         Domain
   ========= ============= ============================================== ==============
   ``clk``   ``clk``       9.708 ns (103 MHz), 40 ns in scan shift        core
   ``bclk``  ``tdm_bclk``  122.0 ns (8.192 MHz)                           TDM interface
   ``sclk``  ``spi_sclk``  100.0 ns (10 MHz at most)                      SPI shifter
   ========= ============= ============================================== ==============

All three clocks are mutually asynchronous. Every crossing uses a wrapped
two-flop synchronizer on a toggle or a level, and data crosses only as held
words qualified by a synchronized toggle. The toggles, the held words and the
synchronizers of a crossing are reset only by the chip reset, because a
domain reset that changed a toggle would be taken as a transfer by the far
side. Each crossing and asynchronous input is bounded by a maximum delay of
9.7 ns.

The transmit group is the one crossing that can be asked for twice in quick
succession, because a core datapath reset or an edge of ``bypass`` hands over
an all-zero group at any time. Its toggle's seen level therefore returns to
the core through a second synchronizer as an acknowledge, and the sequencer
hands over a new group only after the last one was taken, which is at most
about 40 core cycles. A group that waits is replaced by a newer one, because
only one group can go out in a frame.

8.2 Resets
----------

.. table:: Resets

   ===================== =============================== ==============================================================
   Reset                 Source                          Scope
   ===================== =============================== ==============================================================
   Chip reset            ``rst_n`` pad                   All three domains, asserted asynchronously, released through
                                                         synchronizers in ``clk`` and ``bclk``; the SPI shifter from
                                                         the ``clk`` synchronizer
   Core datapath reset   Self-clearing bit CTRL.CORE_RST Lanes, history, forward path, detector, step unit and
                                                         sequencer, as a synchronous clear in ``clk``, followed by the
                                                         clear sweeps
   TDM reset             Level bit CTRL.TDM_RST          TDM shifters and frame counter, through a reset synchronizer
                                                         in ``bclk``; they wait for the next frame pulse
   SPI transfer reset    ``spi_cs_n`` high               SPI shift register and bit counter only
   ===================== =============================== ==============================================================

The core datapath reset is a synchronous clear, timed as ordinary data in
``clk``. An asynchronous clear of part of the core would let the registers
outside its scope, such as the transmit held words, capture a value that is
neither old nor new while the clear spreads, and static timing does not check
clear-to-output arcs. Only the chip reset and the resets of the TDM and SPI
interfaces are asynchronous.

The SPI shifter is cleared while ``spi_cs_n`` is high or its chip-reset hold
is set, and is released asynchronously when ``spi_cs_n`` falls, so that the
first rising edge of ``spi_sclk`` samples bit 0. The release is timed as
recovery and removal against ``spi_sclk``. The hold is a register in ``clk``,
set by the chip reset and cleared only once a synchronized ``spi_cs_n`` has
been seen high. A transfer that is in progress when the chip reset ends is
therefore ignored to its end, and the shifter's release always comes from
``spi_cs_n`` itself.

In test mode the reset synchronizers are bypassed, so ``rst_n`` drives the
asynchronous resets directly.

8.3 Modes
---------

.. table:: Timing modes

   ======== ========== ==================== ============= ==========================================
   Mode     ``clk``    ``bclk``, ``sclk``   ``test_mode`` ``scan_en``
   ======== ========== ==================== ============= ==========================================
   func     9.708 ns   122.0 ns, 100.0 ns   0             0
   shift    40 ns      not defined          1             free, so that shift and capture are timed
   ======== ========== ==================== ============= ==========================================

In test mode two wrapped clock multiplexers replace ``tdm_bclk`` and
``spi_sclk`` by ``clk``, so every flip-flop shifts on the core clock pad.

8.4 Constraints
---------------

Each mode has one constraint file, listed below. Sign-off, the layout's
repair and the board timing read the same files.

.. table:: Constraint files

   ======== ========================================= ==========================================
   Mode     File                                      Read by
   ======== ========================================= ==========================================
   func     ``constraints/afc_chip_func.sdc``         synthesis, layout, sign-off, board timing
   shift    ``constraints/afc_chip_shift.sdc``        layout, sign-off, board timing
   func     ``constraints/afc_chip_spi_release.sdc``  layout's repair and board timing, read
            (overlay)                                 after the ``func`` file
   ======== ========================================= ==========================================

The TDM and SPI data ports carry the board delays of section 11 against their
clocks at the pad pins. ``rst_n``, ``bypass``, ``spi_cs_n``, ``irq`` and the
scan inputs in ``func`` have no clock of their own, so the delay that the
chip adds on every path from or to them is bounded to 9.7 ns, and their hold
paths are false.

In ``func`` the scan data pins of the flip-flops that the core clock reaches
are bounded like crossings, and their hold paths are false. Because the test
clock multiplexers also bring ``clk`` to the TDM and SPI flip-flops, these
exceptions also cover the scan links inside the TDM and SPI chains, which
lie within one clock. They carry nothing in ``func`` because every scan
flip-flop takes its scan enable from the ``scan_en`` pad, which the mode holds
low. ``make check-scan-enable`` proves this on the placed and routed layout:
it traces the scan enable of every scan flip-flop back through buffers and
delay cells alone to that pad, and it fails on any other driver.

The release of the SPI shifter's clear by the fall of ``spi_cs_n`` is timed
in the ``func`` mode only through that 9.7 ns bound, which reaches every clear
pin of the shifter. Its recovery against the first rising edge of
``spi_sclk`` has a budget of 50 - 35 - 3.0 = 12.0 ns, so the bound is the
stricter of the two. Removal, which the bound does not cover, is timed in the
overlay, where ``spi_cs_n`` gets the board delays of ``spi_mosi`` against
the falling edge of ``sclk``. The overlay cannot join the ``func`` mode,
because a port has one set of input delays for every path from it: on
``sclk`` the 35 ns board delay would also count into the 9.7 ns bound of the
``spi_cs_n`` synchronizer in ``clk``, which then misses by 26.8 ns on the
routed die of run W3, although the path is the same. A virtual clock for
that path alone would add a clock that neither mode defines. The overlay
therefore stays, and its removal and recovery figures are given in the board
timing summary.

9. Test
=======

Scan is full, with four chains of equal length stitched by location after the
first global placement. Flip-flops clocked on the falling edge stand at the
scan-in ends of their chains, because at the scan-out end a falling-edge
flip-flop would copy its rising-edge neighbour in the same cycle. No chain
ends on the first stage of a synchronizer. Clock gates are kit cells with a
test enable, driven by ``scan_en``. The scan outputs are gated by
``test_mode``, so they are constant in functional mode. SRAMs are not in the
chains. The scan ports stand in the RTL, with outputs held low until the
chains are stitched.

10. Floorplan
=============

The outline was set at RTL freeze from 56% utilization of the core by cells
and SRAMs. The frozen netlist, placed on the first outline, has 699,106 um2
of standard cells and 1,371,104 um2 of SRAMs, so the core is 1,923 um
square. The die adds 375 um on each side for the seal ring, bond pads, pad
cells and core ring, as derived below.

.. table:: Outline at RTL freeze

   ==================================== ====================
   Item                                 Size
   ==================================== ====================
   Standard cells, placed               699,106 um2
   SRAMs (four coefficient, history,    1,371,104 um2
   Hilbert)
   Core at 56%                          1,923 um square
   Seal ring and its offset             70 um
   Bond pad                             70 um
   Pad cell                             180 um
   Core ring and its clearance          55 um
   Die                                  2,673 um square, 7,144,929 um2
   ==================================== ====================

Each lane is built against its own pair of coefficient SRAMs. Its SRAM A
stands in R0 above a logic channel with its pins facing down, and its SRAM B
stands in MX below the channel with its pins facing up. Lane 0 stands in the
west column and lane 1 in the east column, both flush with the north core
edge, so a column is 1,122 um high and its channel 351.7 um. Every register
of a lane stands in its channel, and the read words in strips of 40 um at the
pins of their SRAM, so that every read lands in a register close to its pin.

The two columns leave a north spine of 551.5 um, which is too narrow for the
784.48 um history SRAM. The history and Hilbert SRAMs therefore stand in the
south band below the lanes, centred under the spine, both with their pins
facing north. The history SRAM spans core heights 302.40 to 638.86 um, and
its address and read registers stand in a strip of 40 um right above its
halo, within the 82.5 um of rows between its halo and the lanes' halos. The history pair runs from
there up the spine into each lane channel, where the lane's entry registers
take it. The Hilbert SRAM stands 121 um clear of the south core edge, so that
the south pad nets can pass below it, with 37 um of rows between its halo and
the history's. The TDM interface and its clock multiplexer stand in a region
at the west core edge of the south band, as near its pads as lane 0's halo
allows, and the SPI interface with its clock multiplexer in a region at the
north edge of the spine, centred on its pads. The step unit, detector,
forward path and register file are placed in the spine and the south band.
SRAMs get halos of 40 um. The pads stand at a pitch of about 162 um, in the
order given in the pinout document (Pinout and bond table, section 2).

The core ring is on TopMetal1 and TopMetal2 and joins the supply pads. Its
VDD and VSS rings are 10 um wide, 5 um off the core and 5 um apart, because
the kit's recommended rule TM2.bR asks for 5 um beside a TopMetal2 line
wider than 5 um. Release 2.0 keeps the 3 um of its release run. The
standard-cell grid is Metal1 rails with TopMetal1 and TopMetal2 straps. Over
each SRAM, Metal5 straps cross the macro's Metal4 supply pins and join
TopMetal1. Signals use Metal1 to Metal5.

11. Budgets
===========

.. table:: Main budgets

   ================================== ========================================================================
   Path                               Budget
   ================================== ========================================================================
   Coefficient SRAM read to register  9.708 - 0.292 = 9.416 ns at the slow corner, of which the macro takes
                                      7.41 to 7.70 ns, or 7.78 to 8.09 ns with 5% OCV, so wire, setup and
                                      skew share about 1.3 ns
   History SRAM read to register      7.32 to 7.58 ns in the macro, 7.69 to 7.96 ns with OCV, same rule
   18 x 24 multiply                   two pipeline stages
   TDM board path                     61 - 43 - 3.66 = 14.3 ns for pad, tree, register and pad, of which the
                                      output pad takes about 4.6 ns at 10 pF
   SPI board path                     50 - 35 - 3.0 = 12.0 ns on the same terms
   Crossing or asynchronous input     9.7 ns
   ================================== ========================================================================

The SRAM clock pins may arrive up to 1 ns before the lane registers, because
the SRAM inputs have about 8 ns of setup margin while the read path has
little.

12. Implementation figures
==========================

The RTL and the pinout were frozen at commit d705d45, where the outline of
section 10 was set. The frozen netlist has 34,094 cells by sign-off's count
(run W3). A later change of the RTL needs a reason from a report,
a review or a failing test, written in its commit, and the pinout (Pinout
and bond table) does not change.

``LANES`` is 2. The first synthesis gave 52,043 cells at four lanes and
39,938 at two, so two lanes is the supported value nearest the planned 32,000
(run records S1 and S2). With clock gates inferred from register enables the
die has 34,181 cells (run G2). The four-lane die, with the function of
release 1.2 and clock gates inferred, has 45,416 cells (run S3, section 16.2),
which replaces S1's 52,043 as the figure of the four-lane die. Every register bit behind an enable of eight
bits or more is clocked through a kit clock gate with its test enable on
``scan_en``.

The frame schedule of the RTL at two lanes is given below, in core cycles
after the synchronized tick, as measured by the sequencer's unit bench and
the workload run.

.. table:: Frame schedule of the RTL, two lanes

   ============================================ ==========
   Step                                         Cycle
   ============================================ ==========
   Words captured, forward path started         1
   Errors valid, step factors started           2
   Transmit group handed over                   77
   First tap of the sweep read                  110
   Last tap read                                2,157
   History write of x_new done                  2,162
   Lanes done                                   2,168
   Busy time (FRAME_LAST)                       2,170
   ============================================ ==========

A power sweep also takes 2,170 cycles, because the powers are summed from the
stream that the sweep broadcasts. In odd frames the history SRAM is read
1,025 times, because the word that holds h(1) and h(2,048) is read again.

13. Verification
================

The self-checking testbench drives ``afc_chip`` at its pads from vectors
that the reference model writes (``tests/gen_cases.py``), one set for each
run. Release 1.1 patches the model, the generator and the testbench like the
RTL. Its vectors are written afresh by the patched generator whenever the
patched sources are made, and its testbench reads them there. The testbench
compares every slot of ``tdm_mic_out`` and ``tdm_dac_out``, ``irq`` in every
frame and the value of every register read with the model. In
every run it also checks that all outputs are low during a chip reset, that
``scan_out`` is low in functional mode, that ``spi_miso`` is low outside the
data bits of a read and that the TDM outputs are low before the first frame
pulse. FRAME_LAST and FRAME_MAX count RTL cycles, which the model does not.
The vectors expect the busy time of 2,170 cycles that section 12 gives for
every frame, and ``workload`` and ``saturation`` compare both registers with
it exactly. The other runs with traffic hold them to a range or check them
to be non-zero, and ``registers``, where no frame runs, compares them with 0.

The runs of the testbench are listed below.

.. table:: Bench runs

   ================= ==========================================================================
   Run               What it checks
   ================= ==========================================================================
   ``workload``      One frame of microphone latency and one frame plus 31 samples of feed
                     latency, sample by sample, then cancellation of four echo paths with
                     the notches, the shifter and the detector on, the throughput figure
                     from FRAME_MAX, and the exact busy time
   ``registers``     Reset values and the ID, every writable register written and read back
                     with ``spi_cs_n`` raised right after the last bit, read-only, clearing
                     and unused addresses, back-to-back transfers at the shortest gap, a
                     transfer that starts while ``rst_n`` is low
   ``reset_chip``    Chip reset in the middle of a sweep, with the first frame pulse and the
                     first transfer after it, and every register at its reset value
   ``reset_core``    Core datapath reset with the detector engaged, core datapath resets and
                     ``bypass`` edges stepped across the transmit handover, a reset in the
                     middle of a sweep, ticks at the end of the clear, and a reset 900
                     cycles into a clear, whose restarted clear ignores a tick in its last
                     cycle and takes one in its first idle cycle as sweep 0
   ``reset_tdm``     TDM reset after an odd and an even number of ticks, a release just
                     before a frame pulse, and a frame pulse at an unexpected position; the
                     frame in which the reset is set is compared but for slot 3 of
                     ``tdm_mic_out``, in which the reset lands
   ``spi_abort``     Writes and reads cut short at several bits, transfers longer than their
                     format, each followed by a transfer at the shortest gap
   ``reset_in_read`` Chip reset inside a read and inside a write, whose remaining bits must
                     be ignored
   ``overrun``       Overruns at a core clock of 17 ns, the overrun count and status, the
                     interrupt, and the clearing of OVERRUNS and FRAME_MAX
   ``bypass``        Words handed over unchanged while ``bypass`` is high, and the clear after
                     its release
   ``howl``          Detector engage and release, the status bits and interrupt, and the
                     ownership of notch 3
   ``saturation``    Every saturating sum of the datapath driven to its limits. SATURATED
                     from each microphone's error alone, one step beyond its limit, those
                     that each lane serves second included, and from the mixer alone;
                     errors exactly at the limits, clamped notch outputs and full-scale DAC
                     words that leave it clear; its interrupt through IRQ_EN bit 3 alone,
                     writes of 0 and 1 to it, and the meetings of section 13.1
   ``nco_turn``      The NCO phase through three quarters of a turn at 12 Hz, and the
                     adaptive-notch coefficient at both limits
   ``howl_tone``     A steady tone at half of full scale in the feed, 1 kHz and then 400 Hz,
                     with every step size at 0 and quiet microphones: ANF_COEF read after
                     the adaptive notch has settled on each tone, then loud microphones, the
                     engage, and the tone at the DAC under the engaged notch 3
   ``hold_edge``     A DC feed with DELTA set so that E equals P(0) + delta exactly before
                     sweep 40 (section 5.5): partition 0 is updated in that sweep and held
                     from sweep 41, which every error from frame 42 on shows
   ================= ==========================================================================

Sign-off takes twelve runs of a bench, so ``spi_abort`` and
``reset_in_read`` share one entry of the two-lane bench, which runs the
second from its own chip reset after the first (``+then``), and so do
``reset_chip`` and ``hold_edge``. In ``hold_edge`` the feed is 0x0C0000,
so each sweep adds 9,437,184 to E, P(0) of power sweep 32 is 9,437,184 and
DELTA is 0x03F0_0000. The generator writes no vectors unless the model
shows the equality before sweep 40 and a model whose E_pend starts each
power sweep at 1 gives other errors. The generator
writes no vectors unless the model's mean ANF_COEF in ``howl_tone`` lies
within 3 Hz of each tone, every read within 10 Hz, and the engaged notch
lowers the tone at the DAC by at least 20 dB. The model gives 1,000.5 Hz,
400.8 Hz and 29.5 dB, and with q0 clamped at 24 bits 990.6 Hz, 361.4 Hz and
10.1 dB. The run therefore fails on a detector that clamps q0 at 24 bits,
and it does on the RTL of release 1.2 (Detector mend runs, section 2).

Each reset of section 8.2 is tested on its own, in mid-traffic and with an
access in the first cycle after it ends, as listed below.

.. table:: Reset tests

   ===================== ================= ======================================= ==================================================
   Reset                 Alone             In mid-traffic                          First access after it ends
   ===================== ================= ======================================= ==================================================
   Chip reset            ``reset_chip``    ``reset_chip`` (in a sweep),            ``reset_chip``: a transfer 100 ns after ``rst_n``
                                           ``reset_in_read`` (in a read and in a   rises, and a frame pulse at the third rising edge
                                           write)                                  of ``tdm_bclk`` after it
   Core datapath reset   ``reset_core``    ``reset_core`` (across the handover, in ``reset_core``: a tick in the first idle cycle
                                           a sweep and in a clear)                 after the clear, taken as sweep 0, and one in its
                                                                                   last cycle, ignored, after a single clear and
                                                                                   after a restarted one
   TDM reset             ``reset_tdm``     ``reset_tdm`` (in a frame, after odd    ``reset_tdm``: a frame pulse at the fifth rising
                                           and even tick counts)                   edge of ``tdm_bclk`` after CTRL.TDM_RST falls
   SPI transfer reset    ``spi_abort``     ``spi_abort`` (cut transfers during     ``spi_abort``: the next transfer 100 ns after
                                           TDM traffic)                            ``spi_cs_n`` rises
   ===================== ================= ======================================= ==================================================

The frame pulse after a chip reset or a TDM reset comes at the first edge at
which the frame counter samples it, because its reset chain releases at the
edge before. A pulse one edge earlier is not seen, which was checked once on
the RTL (run B3). The ticks after a core datapath reset are placed from the
write of CTRL at cycle offsets measured on the RTL, about half a cycle from
either end of the cycle that they aim at.

The gating of the lane clocks is not checked. A lane that is clocked while
idle changes no state, so the gating cannot be seen at the pads, and the
testbench does not reach inside the design.

The busy time is compared exactly only at the nominal core clock. The run
``overrun``, at 17 ns, holds it to a range.

Release 1.0 has no SATURATED bit, and its testbench reads the vectors of
release 1.0. It does not compare the frame in which CTRL.TDM_RST is set, and
holds the busy time in the runs with traffic to a range only, so a change of
it inside that range would not be seen there.

13.1 Meetings with SATURATED
----------------------------

The core sets SATURATED in the cycle of the handover of a clamped group. In
``saturation`` the lane models are trained and then held with step sizes of
0, so that a chosen microphone word makes its error clamp in any frame. SPI
writes are placed from the tick at times measured on the RTL for their
frames, each about half a cycle from either end of the cycle that it aims
at. The attempts are listed below.

.. table:: Meeting attempts of the saturation run

   =================================================== =====================================
   Write and the cycle in which the core takes it      Outcome checked
   =================================================== =====================================
   1 to SATURATED, cycle before the handover           Bit set
   1 to SATURATED, cycle of the handover, twice        Bit set
   1 to SATURATED, cycle after the handover            Bit clear
   CTRL.CORE_RST, cycle before the handover            Group dropped, bit clear, zeros sent
   CTRL.CORE_RST, cycle of the handover                Bit set, zeros sent
   =================================================== =====================================

With the set and the clear of the status register given the opposite
priority in a scratch copy of the RTL, exactly the two writes in the cycle of
the handover failed, so the attempts sit on the cycle that they aim at. The
clear before the handover is taken from the mixer's clamp and the other
attempts from the errors. The SPI and register unit bench
(``tests/unit/spi_csr_tb.sv``) meets a write of 1 to SATURATED with the set
in exactly the same cycle, from a pulse that the write raises itself, and
checks that the bit stays set. A ``bypass`` edge at the handover of a
clamped group is not run. It follows the rule of the core datapath reset,
because both ask for the all-zero group in the same way.

The model tests of release 1.1 check the clamp flags of each error and of
the mixer against the per-tap re-derivation of the frame processing, one step
beyond the limits and exactly at them, and check that the saturations inside
the datapath leave SATURATED clear.

14. Release 1.1 change
======================

Release 1.1 adds the SATURATED status bit (Bellwort-AFC interface
specification, section 4) to the die of release 1.0 as an engineering
change on its routed layout, so the placement, clock tree and wiring that
were signed off stay as they are wherever the change does not reach. The
RTL and test changes stand as patches in ``eco/``, which ``make`` applies to
a copy of the release 1.0 sources, so that the release 1.0 layout is still
rebuilt from the sources as they are.

14.1 Start layout
-----------------

The start layout is the routed and filled layout of release 1.0. ``make``
rebuilds it from the committed sources with the flow of release 1.0, and
the first ECO stage stops unless the SHA-256 of its DEF equals that of the
release run W4 (72bcc510...). No tag or earlier commit is needed.

14.2 Patch
----------

The new RTL is synthesized with the settings of release 1.0. Synthesis
restructures logic that did not change, so gates cannot be paired by name or
shape. ``flow/eco_cones.py`` pairs them by function instead: each net gets
the value of its logic over 4,096 random assignments of the register, SRAM
and pad outputs, which carry the same names in the old netlist, the new
netlist and the routed layout. A clock gate is known by the values of its
enable and clock. The data input of a register behind a clock gate is
compared only where the gate's enable is high, because synthesis fills it
freely elsewhere.

An endpoint (register, clock gate, SRAM or pad input) whose value differs
between the old and the new netlist has changed. Its cone is copied from the
new netlist into the routed layout. A routed net with the same value is
used in place of a copied gate unless the value is sparse (fewer than 128
ones or zeros in 4,096), because a sparse value, such as an address decode,
can match a different function by chance. The cells that the change leaves
without a load are then removed. The random values only choose the edit.
Sign-off's ``equiv`` check proves the patched layout equal to the
synthesized new RTL, and its ``rtl`` check proves it against the new RTL.

The change reaches the endpoints below.

.. table:: Endpoints of the patch

   ============================================= ========= ======================================
   Register                                      Change    Cone
   ============================================= ========= ======================================
   ``u_csr.irq_q``                               changed   STATUS and IRQ_EN bit 3
   ``u_spi_if.reply_q[3]``, ``reply_q[4]``       changed   read data of STATUS, IRQ_EN and ID
   ``u_csr.status_q[3]``, ``irq_en_q[3]``        added     SATURATED and its enable
   ``u_sequencer.errors_clamped[3:0]``           added     clamp of each error e(l)
   ``u_sequencer.saturated``                     added     handover of a clamped group
   ``u_shifter.x_clamped``                       added     clamp of the mixer output
   ============================================= ========= ======================================

14.3 New flip-flops
-------------------

Each new register is a scan flip-flop with reset. It takes the clock leaf
and reset net of a flip-flop of release 1.0 with the same clock, clock gate
enable and reset, nearest to its logic, whose clock leaf has fewer than eight
sinks, and it stands ahead of that flip-flop in its scan chain. No clock gate
or clock buffer is added, so the tree keeps its balance. The chains then
hold 1,479, 1,482, 1,480 and 1,477 flip-flops, and the scan shift run of the final netlist
checks these lengths.

14.4 Placement and timing
-------------------------

Each new cell starts at the mean position of the placed cells on its nets,
and detailed placement legalizes the new cells with every cell of release
1.0 locked. Timing repair then sizes and buffers the new logic, with every
cell of release 1.0 held as it is. Hold is repaired with a margin of
0.05 ns, against the 0.1 ns of the flow, because release 1.0 holds at
0.087 ns at the fast corner and a larger margin would buffer unchanged
paths. None of the new paths ends at an SRAM, for which the larger margin
is kept. Repair may buffer a net of release 1.0 whose loads the patch
changed, but every net whose pins the patch leaves alone is held as well,
because the placement estimate finds slew and fanout misses on routed nets
that they do not have (39 such nets were buffered in run W8 before the nets
were held).

14.5 Spare cells
----------------

Clusters of spare cells are placed in the same change, as base-layer cells
for later metal-only fixes. Each cluster holds the cells below, with every
input on a tie cell of its own cluster and every output open. Every spare
but the flip-flop is ``dont_touch``. The flip-flop is left free, because the
tree builder stops on a ``dont_touch`` flip-flop, and its clock, data and
scan inputs are tied low and its reset high.

.. table:: One spare cluster

   ================================== ===== ===========================================
   Cell                               Count Use
   ================================== ===== ===========================================
   ``sg13g2_sdfrbp_1``                1     scan flip-flop with reset
   ``sg13g2_mux2_1``                  1     multiplexer
   ``sg13g2_xor2_1``                  1     XOR
   ``sg13g2_nand2_1``                 1     two-input NAND
   ``sg13g2_nor2_1``                  1     two-input NOR
   ``sg13g2_inv_1``, ``sg13g2_inv_2`` 2     inverters
   ``sg13g2_buf_2``, ``sg13g2_buf_4`` 2     buffers
   ``sg13g2_tiehi``                   1     tie high, for 7 inputs
   ``sg13g2_tielo``                   2     tie low, for 7 inputs and for the flip-flop
   ================================== ===== ===========================================

A cluster stands at the unit's placed cell nearest the centroid of that
unit's cells, found by query of the layout. There are ten, one for each
unit with logic of its own, as listed below. The history control is served
by the register file's cluster.

.. table:: Spare clusters, run W10

   ============================= ================= ===================
   Unit                          Cells queried     Cluster centre (um)
   ============================= ================= ===================
   Register file and status      ``u_csr``         1477.0, 1217.2
   Sequencer                     ``u_sequencer``   790.8, 997.9
   Step unit                     ``u_step_unit``   1272.0, 1561.1
   Howling detector              ``u_howl_detect`` 1783.2, 1001.7
   TDM interface (in its region) ``u_tdm_if``      505.4, 986.6
   SPI interface (in its region) ``u_spi_if``      1338.0, 2222.6
   Notch bank                    ``u_notch_bank``  775.2, 563.2
   Shifter                       ``u_shifter``     1708.6, 619.9
   Lane 0 channel                ``g_lane[0]``     856.8, 1710.5
   Lane 1 channel                ``g_lane[1]``     1839.1, 1659.4
   ============================= ================= ===================

The 120 spare cells take 1,741.8 um2, 0.047% of the core, and the
utilization check of the final layout counts them.

14.6 Route and files
--------------------

The nets whose pins changed lose their wires and are routed again by an
incremental global route and a detailed route, in the same session as the
patch. Antenna repair and routing follow in up to three rounds, then fill
cells, the final files and the GDS with seal ring and metal fill as for
release 1.0.

14.7 Comparison with release 1.0
--------------------------------

Sign-off compares the final layout with the start layout under ``[frozen]``
in ``signoff/afc_chip_eco.toml``: ports, pin shapes, pin order, outline,
placement and clock tree. The exceptions are the new flip-flops and the
spare flip-flops, which are new sinks of the clock tree, and the cells that
the patch removed, each listed by name.

15. Release 1.2 change
======================

Release 1.2 adds the IRQ_POL bit of CTRL and ID version 2 (Bellwort-AFC
interface specification, sections 4 and 5) to the die of release 1.1 as a
metal-only change. Every cell of release 1.1, filler cells included, keeps
its master, place and orientation. The change is made by moving pins of the
spare cells of section 14.5 and of a few cells of release 1.1 onto other
nets, and by routing those nets again. The RTL and test changes stand as
patches in ``eco/metal/``, which ``make`` applies on top of the patched
sources of release 1.1.

15.1 Start layout
-----------------

The start layout is the routed and filled layout of release 1.1, rebuilt by
``make`` from the committed sources: release 1.0's flow, then the stages of
section 14. The first stage of release 1.2 stops unless the SHA-256 of the
rebuilt DEF equals that of release 1.1's run W10 (ce1de8bf...), which was
taken from W10's own build.

15.2 Finding the change
-----------------------

The new RTL is synthesized with the settings of release 1.0, and
``flow/eco_spares_map.py`` compares it with the synthesized RTL of release
1.1 by the net values of section 14.2, over 16,384 random assignments in
place of 4,096, because a CTRL write is 1 in 256 of them. Four endpoints
changed and one register was added.

For each changed endpoint the script looks first for a routed net that
already carries the new function, then for one spare gate over routed
nets: an XOR with the old function, or a multiplexer that keeps the old
function where a select net is low, with an inverter in front of an input
that is found only inverted. The gate may stand in front of the endpoint or
in front of any gate of its cone whose output reaches nothing else, where
the value that the pin needs is found by simulating the cone with the pin
held low and high. Each gate is mapped onto the spare cells of the cluster
nearest its load, and all orders of the changes are tried so that the
fewest cells and shortest distances are taken. The patched netlist is then
simulated again with two other sets of random values and compared with the
new netlist, and sign-off's ``equiv`` and ``rtl`` checks prove it.

The table below gives what the change uses.

.. table:: Logic of the metal-only change

   ================================== ====================== ================================================
   Endpoint                           Spare cell             Made as
   ================================== ====================== ================================================
   ``u_csr.irq_pol_q`` (added)        ``spare_csr_0_flop``   flip-flop, data from a routed copy of
                                                             ``write_data[8]``
   ``u_csr.irq_q``                    ``spare_csr_2_xor2``   XOR of the old interrupt term with IRQ_POL
   ``u_spi_if.reply_q[4]``            ``spare_csr_1_mux2``   old read data, low where the ID address decodes
   ``u_spi_if.reply_q[5]``            ``spare_spi_2_xor2``   XOR of the old read data with the ID decode
   ``u_spi_if.reply_q[8]``            ``spare_spi_1_mux2``   IRQ_POL where the CTRL address decodes
   ================================== ====================== ================================================

Bit 5 of the read data is low at the ID address in release 1.1, so an XOR
with the ID decode sets it there and leaves every other address alone. The
version change takes two spare gates, for bits 4 and 5; IRQ_POL takes the
flip-flop, the XOR in front of ``irq_q`` and the multiplexer of CTRL[8].

15.3 IRQ_POL flip-flop
----------------------

The spare flip-flop of the register file's cluster becomes IRQ_POL. It is
clocked from the leaf of the CTRL clock gate nearest it, whose enable is
the CTRL write, so its data pin takes ``write_data[8]`` directly and no
multiplexer is needed. The leaf had 4 sinks and has 5. Its reset is a leaf
of the synchronized chip reset with 7 loads before. It is stitched into scan
chain 2 by metal, after ``ctrl_q[0]``, which shares its clock leaf, so the
shift into it sees no skew between leaves, and ahead of ``notch_c_q[62]``.
The chains then hold 1,479, 1,482, 1,481 and 1,477 flip-flops, and the scan
shift run of the final netlist checks these lengths.

15.4 Routing
------------

Twenty nets change pins: the nets that the spare pins join or leave, the
tie nets of the two clusters, the clock leaf, reset and scan enable nets of
the flip-flop, and five new nets. Their wires are removed, and they are
routed again in a scratch session read from the patched DEF, in which
every other net is made special with its wiring as special wires, so that
the router treats it as fixed metal. The router would otherwise move
neighbours and clock trunks, which neither ``dont_touch`` nor a fixed wire
type prevents. The top layer is Metal3, and Metal4 only if Metal3 leaves a
violation. Global routing inserts jumpers where a net would break an
antenna rule, since no diode can be added.

The routed nets are spliced into the patched DEF, which is then read back
whole and checked by the router's design-rule check in a box around each
rerouted net, with every net in its own form. A violation that names a
rerouted net is written out as an area that the next round keeps clear, in
up to four rounds. A development run that missed the patch rectangles of
held nets with bracketed names left two Metal2 spacing faults of a rerouted
net, which this check and sign-off's routing check both found; with the
rectangles held, the first round is clean. The scratch session also stops
on any fault between held shapes alone, which shows held wiring missing
(7,430 in that run).

15.5 Masks
----------

The nets are routed on Metal1 to Metal3. Five of them had wiring on Metal4
and Metal5 in release 1.1 (``eco_net_10``, ``eco_net_216``, ``_16314_``,
a copy of ``write_data[8]`` and ``ctrl_q[0]``), which goes when they are
routed again, so Metal4, Metal5, Via3 and Via4 change as well. The revision
therefore changes nine masks: Metal1 to Metal5 and Via1 to Via4. TopVia1,
TopMetal1, TopVia2 and TopMetal2 and every base layer are held, and the
sign-off's ``[frozen]`` check holds them.

15.6 Fill and files
-------------------

Every filler cell of release 1.1 stays, so the fill stage only checks the
placement. The metal fill of the GDS is drawn again on the metal layers
that the change reaches, and the Activ, GatPoly and top metal fill and the
fill of any layer that it leaves are taken from release 1.1's GDS. The
final files, the seal ring and the GDS then follow as for release 1.0.

15.7 Spare cells left
---------------------

The change uses five spare cells. The table below gives what remains.

.. table:: Spare cells left after release 1.2

   ======================== =========================================================
   Cluster                  Cells left
   ======================== =========================================================
   Register file and status 2 inverters, 2 buffers, NAND, NOR (6 of 9)
   SPI interface            flip-flop, 2 inverters, 2 buffers, NAND, NOR (7 of 9)
   Eight other clusters     all 9 logic cells each (72)
   ======================== =========================================================

The clusters hold 85 logic cells and 30 tie cells in all.

15.8 Recommendations for the next full implementation
-----------------------------------------------------

The version field is a constant that synthesis merges into the read
multiplexer, so changing it took two spare gates and the rerouting of two
long read-data nets that crossed the die on Metal5. The next full
implementation should drive each bit of the ID version field from a tie
cell of its own, placed near the read multiplexer and joined to it by one
short Metal2 strap, so that a version change costs one via or metal mask
and no spare cell. The same holds for any field that software reads to
tell revisions apart. Spare clusters beside the SPI read-data registers
and the register file's port registers would also keep such changes off the
long nets.

16. Four-lane die
=================

The four-lane die ``afc_chip4`` is a derivative of release 1.2 and a new
full implementation from the RTL, released as 2.0. It has the function of
release 1.2 (SATURATED, IRQ_POL and the register map), ``LANES`` = 4 with one
2,048-tap model for each microphone, ten SRAMs, and the 48 pads of the
two-lane die in the same order on each side, so that a board built for the
two-lane die takes it unchanged. ID reads 0xAFC0_0124 (Bellwort-AFC interface
specification, sections 4.4 and 7).

16.1 Sources
------------

Release 1.0's layout is rebuilt from the RTL in ``rtl/`` and checked against
its recorded DEF, and releases 1.1 and 1.2 are patches on those sources, so
the two-lane sources stand frozen. The four-lane die has sources of its own
in ``chip4/``, which a reader opens without a make step: the RTL with the
changes of releases 1.1 and 1.2 folded in, one module per file, elaborating at
``LANES`` = 4 as written (the top's default), its testbench, reference model,
tests and vectors, its design file, its flow settings and scripts, and its
floorplan, utilization and pinout checks. Its builds go to ``build/chip4``,
and ``signoff/afc_chip4.toml`` signs it off with the locked limits of the
four-lane level. The flow stages and checks of the two-lane die run for it
with its own settings (``make chip4-place`` and so on).

16.2 Size
---------

The first synthesis at four lanes with the release settings gave 45,416 cells,
7,518 of them registers, and sign-off's size check counts 45,031 (run S3). A
lane is about 5,000 cells, as planned, and the shared units are 1.2 to 3.5
times their estimates, as at two lanes. The die is therefore 36% above the
plan's sum of 33,700 and 42% above the requirements' estimate of 32,000 at
four lanes. The planned size of the four-lane die, corrected by this trial
synthesis, is therefore about 45,400 cells. The locked limits set the size
check's figure to 64,000 cells, twice the requirements' estimate, and the
check fails above 1.5 times that figure (design review, D3). The counts by unit are given
below.

.. table:: Cells by unit at four lanes (run S3, every unit kept)

   =============== ======== ======== =============
   Unit            Cells    Plan     S1, release 1.0
   =============== ======== ======== =============
   lanes, together 20,067   20,000   20,540
   ``step_unit``   7,220    4,000    10,472
   ``shifter``     4,834    2,500    4,984
   ``notch_bank``  4,262    2,000    5,195
   ``howl_detect`` 3,453    1,500    3,944
   ``tdm_if``      1,801    1,300    1,819
   ``sequencer``   1,725    500      2,105
   ``csr``         1,174    1,000    1,801
   ``history``     585      500      675
   ``spi_if``      480      300      531
   pads and core   88       100      125
   total           45,689   33,700   52,191
   =============== ======== ======== =============

16.3 Floorplan
--------------

The outline is set from the synthesized netlist at 56% utilization. Its
standard cells take 853,624 um2 once the flip-flops are swapped for their scan
twins, and the ten SRAMs 2,427,773 um2, so the core is
sqrt(3,281,397 / 0.56) = 2,420 um square. The die adds 375 um on each side as
on the two-lane die (section 10), so it is 3,170 um square. Section 16.7 gives
the outline at the RTL freeze.

The lanes stand in the four quadrants, lanes 0 and 1 in the west column and
lanes 2 and 3 in the east column, lanes 0 and 2 flush with the north core edge
and lanes 1 and 3 with the south edge. Each lane is built against its own
pair of coefficient SRAMs as on the two-lane die: SRAM A in R0 above a logic
channel of 397.09 um with its pins facing down, SRAM B in MX below it with its
pins facing up, the read words in strips of 40 um at the pins and the entry
registers in a band across the channel. The lane pairs stand two halos
(83.35 um) apart, with no rows between them.

The spine between the columns is 1,048 um wide. The history SRAM stands at its
south end with its pins facing north, level with the south lanes' channels,
and its address, read and broadcast registers stand in a strip of 40 um above
its pins. The spine above it is open to the north edge for the broadcast, the
register file's bits and the north lanes' exchange with the south. The
history pair is registered in that strip and again in each lane's entry
registers, so the run of up to 1.6 mm to the north lanes has a whole cycle.
All traffic between the south band and the north passes the history SRAM on
its west side, so it stands two halos from the east lanes, which leaves a
corridor of 184 um on the west and 80 um on the east. The Hilbert SRAM stands
flush with the south core edge below it, with its pins facing north into a
band of 271 um that holds the TDM interface on its west side and the shifter
beside it. The SPI interface stands at the north edge of the spine, centred on
its pads, with the register file's registers in a band below it. The channel
widths come from the cells, not from the tracks: a lane's channel has about
1,275 horizontal tracks a layer after the adjustments and exchanges 168 to 322
nets with the spine. The corridors beside the history SRAM have 459 (west)
and 200 (east) adjusted tracks on Metal2 and Metal4 for about 290 and 150
nets, with 210 more that may take either side. The figures come from the
placement runs of the four-lane die (runs Q1 to Q12).

The power grid is that of section 10: core ring on TopMetal1 and TopMetal2,
Metal1 rails with TopMetal1 and TopMetal2 straps, and Metal5 straps over each
SRAM that cross its Metal4 supply pins and join TopMetal1. Signals use Metal1
to Metal5.

16.4 Frame schedule
-------------------

The schedule of the four-lane RTL is given below, as measured by the
sequencer's unit bench and the workload run. The sweep takes 2,048 cycles at
either lane count, and it starts 34 cycles later than at two lanes.

.. table:: Frame schedule of the RTL, four lanes

   ============================================ ==========
   Step                                         Cycle
   ============================================ ==========
   Transmit group handed over                   77
   First tap of the sweep read                  144
   Last tap read                                2,191
   History write of x_new done                  2,196
   Lanes done                                   2,202
   Busy time (FRAME_LAST)                       2,204
   ============================================ ==========

16.5 Verification
-----------------

The four-lane testbench (``chip4/tb``) runs every run of section 13 at
``LANES`` = 4 from vectors that the four-lane model writes
(``chip4/tests/gen_cases.py``). In every frame whose output group follows a
tick, it checks both latency bounds on its own: each microphone slot against
the error of the sample that the bench sent one frame earlier, and the DAC
slot against the feed that it sent 32 frames earlier, taken through the notch
and mixer terms that the vectors give. Frames after a clear or reset, a group
sent again after an overrun, frames under a TDM reset and frames marked as not
compared are left out, and bypass frames keep the pass-through check. The
``nco_turn`` run adapts every model over quiet echo paths of up to 2,000
samples, so that the upper half of each model (SRAM B and partitions 8 to 15)
is written and read.

The locked four-lane bench has twelve runs, so its vectors of
``howl_tone`` and ``hold_edge`` (section 13) run beside the bench check.
They count for the mutant and coverage checks as further bench entries of
sign-off, and ``make release21-bench-run`` runs them on the RTL. The four-lane generator
holds the means of ANF_COEF within 6 Hz of each tone and the depth of notch
3 at the tone to at least 15 dB. The model gives 999.1 Hz, 399.1 Hz and
21.8 dB, and with q0 clamped at 24 bits 818.5 Hz, 86.3 Hz and 1.0 dB. The
depth at 400 Hz follows the frame in which the coefficient freezes, because
HOWL_STEP = 0x10 lets it swing about 55 Hz around the tone.

16.6 Version field and spare cells
----------------------------------

Each bit of the ID version field is driven by a kit tie cell of its own
(``tie_cell``, four instances ``u_core.u_csr.g_version``), which synthesis
and the layout keep, so that a later version change touches no logic cell.
``flow/check_version_bits.py`` holds each bit of the netlist to a tie cell of
the right kind that feeds the read logic. The kit's tie-high and tie-low
cells differ in their base layers, so a change in one via a bit needs a
second tie cell of the other value beside each version tie, under the bit's
Metal2 strap, and the Via1 cut that joins the strap to one of the two output
pins then sets the bit. The layout of release 2.0 has no such partner cells,
so a version change there reroutes the bit to a tie cell of the other value
in the register file's spare cluster on Metal1 to Metal3 (Bellwort-AFC
integration notes, section 15.3).

Release 2.1 has a partner for each version tie
(``u_core.u_csr.g_version[b].u_partner``), a tie cell of the other value
whose output is left open, in the register file's region. The detailed
placement hook of release 2.1 places each partner in the row directly above
or below its version tie, at the same x, before legalization. Each cell
takes its own row's orientation (N or FS), which mirrors in y only, so both
output pins lie under the Metal2 track 1.44 um from the west edge of the
cells. Both cells are fixed from then on, and later legalization, repair and
fill leave them in place.

The bit's net owns a Metal2 strap on that track over both output pins.
Before detailed routing a Metal2 routing blockage covers the track from the
version tie's pin to the far edge of the partner's pin, so that no other net
takes it. After detailed routing the blockage is removed, and a wire of the
bit's net is added on the track from the router's Via1 cut on the version
tie's pin to the far edge of the partner's pin, with no via on the partner.
The router's design rule check then runs on the whole layout, and the route
stage stops on any violation. A version change moves the Via1 cut of a bit
from one pin to the other under the strap, which changes the Via1 mask
alone. Note that the end of each strap over the open pin is reported as a
dead end of the bit's wiring, which is intended.

The floorplan check of the placed and routed layouts (option
``--version-partners``) requires exactly one tie cell to drive each version
bit and a tie cell of the other value with an open output in the row above
or below at the same x, with both output pins under one Metal2 track. On a
routed layout the option ``--version-straps`` also requires Metal2 of the
bit's net on that track over the full height of both pins, and exactly one
Via1 cut on the two pins, placed on the track. The version bit check of the
netlists lists such a cell as the bit's partner and does not count it as a
second driver.

Fifteen spare clusters are placed from the first placement, one in each
unit's region or at the centre of its registers, one in each lane channel,
and two beside the SPI read word and the register file's port registers. Each
holds the twelve cells of the two-lane clusters (section 14.5): a scan
flip-flop, a multiplexer, an exclusive-OR, two buffers, a NAND, a NOR, two
inverters and three tie cells, 180 cells and 2,613 um2 in all.

16.7 RTL freeze and outline
---------------------------

The RTL of the four-lane die is frozen at the commit that declares it in
the run records (Runs T1 and T2, first full pass of the four-lane die),
with the sources of ``chip4/rtl`` as added at commit 5173495. The first
full pass met timing in both modes with room to spare, so it called for no
RTL change. The frozen netlist has 45,416 cells by the synthesis's count,
7,518 of them registers, and 45,382 by sign-off's size check. Placed on
the first outline it has 52,522 standard cells, and 58,546 when finished
(run T2). A later change of this RTL needs a reason from a report, a review
or a failing test, written in its commit, and the pinout, that of releases
1.0 to 1.2, does not change.

The outline that 56% utilization of the frozen netlist's placed standard
cells and SRAMs gives is derived below. It is the figure to be locked as
the outline goal of the four-lane level, and the closure of the die is
built on it.

.. table:: Outline of the four-lane die at RTL freeze

   ==================================== ===============================
   Item                                 Size
   ==================================== ===============================
   Standard cells, placed (run T2)      911,602 um2
   SRAMs (eight coefficient, history,   2,427,774 um2
   Hilbert)
   Sum                                  3,339,376 um2
   Core at 56%                          sqrt(3,339,376 / 0.56) =
                                        2,441.96 um, so 2,442 um square
   Seal ring, bond pad, pad cell and    375 um a side (section 10)
   core ring
   Die                                  2,442 + 2 x 375 = 3,192 um
                                        square, 10,188,864 um2
   ==================================== ===============================

The first pass stands on the outline of section 16.3, a core of 2,420 um
and a die of 3,170 um, at 57.0% placed and 58.1% finished. The locked
limits hold the outline above as goals, and the release layout is built on
it: 56.0% placed and 57.3% finished (runs U7 and T5). The 22 um that it
adds to the spine go to the history SRAM's west corridor, 206 um wide,
whose north mouth carries the sequencer's transmit words to the TDM
interface, and the east corridor keeps its two halos of 80 um (Runs U1 to
U7, T4 and T5: closure on the locked outline, section 3).

17. Release 2.1 change
======================

Release 2.1 is the four-lane die with less workload power at the function,
outline and pinout of release 2.0. Its power check gave 26.22 mW for
release 2.0, and three quarters of it went into clocking registers: the
clock tree 8.10 mW, the registers' clock pins 9.48 mW and the clock gates
1.48 mW (Power breakdown of release 2.0, section 1). Most of the tree's
power toggled in every cycle to reach the 913 inferred gates and 820
ungated registers of the units outside the lanes, although the notch bank,
shifter and detector work fewer than 50 cycles of the 3,218 in a frame.
Release 2.1 therefore gives these units and the step unit clock gates of
their own, and lets synthesis put more registers behind each inferred gate.

17.1 Sources
------------

The five modules that differ from release 2.0 stand in
``chip4/release_2_1/rtl/``: ``afc_core``, ``notch_bank``, ``shifter``,
``howl_detect`` and ``step_unit``. The design file
``chip4/release_2_1/design.json`` lists them with release 2.0's other files,
and the flow settings of ``chip4/release_2_1/flow/`` are those of release 2.0
with the changes of this section. Release 2.0's sources and settings stay as
released, so that its layout rebuilds to its final DEF. The bench, vectors
and reference model of release 2.0 are those of release 2.1.

17.2 Unit clock gates
---------------------

Each of the four units drives an output ``active`` while it needs its clock
in the next cycle, and a clock gate in ``afc_core`` (the ``clock_gate``
wrapper of section 8) runs the unit's clock while the enable below is high.
The enable adds ``active`` of the cycle before, so that a last pipeline
stage, memory read or done pulse is taken one cycle after the unit reports
itself idle. The test enable of each gate is ``scan_en``, so every gate is
open while the chains shift. The registers' clears are asynchronous, so a
chip reset reaches a unit whose gate is closed, and a clear of the core
datapath opens every unit's gate in its cycle.

.. table:: Enables of the unit clock gates

   ================== ============================================ ===================================
   Gate               Enable                                       ``active``
   ================== ============================================ ===================================
   ``u_notch_gate``   clear, start, ``active`` or its last value   busy, done
   ``u_shifter_gate`` clear, start, ``active`` or its last value   busy, memory clear, memory access,
                                                                   done
   ``u_howl_gate``    clear, start, ``active`` or its last value   busy, done
   ``u_step_gate``    clear, start, the sweep's read stage,        busy, reciprocal of a clear,
                      ``active`` or its last value                 divider, stream stages, multiplier,
                                                                   batch request
   ================== ============================================ ===================================

17.3 Inferred clock gates
-------------------------

Synthesis puts up to 64 register bits behind one inferred gate, with the
tree behind a gate counted as free (``CLOCK_GATE_MAX_BITS`` in the flow
settings). The kit's fanout limit of eight still binds each gate's output,
so a gate drives at most eight registers and the enable group is shared
over several gates.

17.4 Metal fill
---------------

The spine of release 2.1 left Metal4 at 24.65% in two 800 um windows
against the least local density of 25% (M4Fil.h) at the fill pitch of the
other levels. Release 2.1 therefore draws its Metal4 fill bars 0.6 um
apart, as every level draws Metal2 (``FILL_CLOSE_BARS`` in its flow
settings), and its DRC is clean (Runs V1 to V4: power recovery, release
2.1, section 4).

17.5 Verification
-----------------

The locked bench of release 2.0 is the bench of release 2.1. It passes all
12 runs at bench seeds 1 to 8 on the RTL and in sign-off's gate-level runs.
For each of the four units, a proof by induction holds release 2.0's
module to no register change in any cycle in which release 2.1's enable is
low, except the pipeline registers without reset or enable, whose values
are proved to be read only after a flight in which the gate stayed open. The equivalence tool did not decide release 2.1's RTL against release
2.0's with every gate open, and a twin bench compares release 2.1 with a
copy held at ``scan_en`` = 1 across core resets, register writes and scan
shifts (Runs Z1 to Z9: unit clock gates of release 2.1 against release 2.0).
ID reads 0xAFC0_0124 as in release 2.0, because the locked bench reads it.

18. Detector mend (releases 1.3 and 2.2)
========================================

Up to release 2.1 the adaptive notch of the detector clamped q0 at 24 bits.
Its all-pole half lifts a tone near its pole by up to about 45 dB at the
reset radius, so a tone above about -30 dBFS drove q0 into the clamp. The
recursion was then no longer linear, and the sign-sign update settled where
the clamping balanced, away from the tone: a 1 kHz tone at half of full scale
took the coefficient to its lower limit, and the notch that an engage froze
lowered a howl at the DAC by a few dB only. Releases 1.3 of the two-lane die
and 2.2 of the four-lane die carry the state at 34 bits (section 6.4). The
ID, registers, schedule and pinout are those of releases 1.2 and 2.1.

18.1 Detector
-------------

The time-shared multiplier of the detector is 18 by 18 bits, and each
34-bit factor passes in two issue slots, bits 16 to 0 as an unsigned number
and then bits 33 to 17 with the sign. The accumulator has 54 bits, so that
``x_new << 16`` and two full products of 52 bits cannot wrap. The feed term
``rsh(a * q1, 16)`` is kept at 36 bits and the notch output at 37, so that
its sign and zero are exact. The issue slots are unchanged, so the detector
still ends 17 cycles after its start, and HOWL_ENGAGE and HOWL_RELEASE are
set in the same cycle of the frame as before. Synthesis gives the two-lane
die 34,969 cells (34,262 in release 1.2) and the four-lane die 45,510
(44,842 in release 2.1) (Detector mend runs, section 3).

18.2 Sources and layouts
------------------------

The two-lane die is laid out again from its RTL. Its sources in ``rtl/``,
``tb/``, ``model/`` and ``tests/`` hold the function of release 1.2 with the
changes of releases 1.1 and 1.2 written into them, and the mend. The
engineering change of release 1.1 and the metal-only change of release 1.2
(sections 14 and 15), with their patches and stages in ``eco/``, are no
longer part of the build, and they run at commit a0636fa. The four-lane
die is laid out again from the sources of release 2.1 in
``chip4/release_2_1``, whose detector carries the mend. Release 2.0's
sources stay as released, so that its layout still rebuilds to its final
DEF.

18.3 Verification
-----------------

Both reference models and the scalar references of the model tests carry
the state at 34 bits. The model tests hold the coefficient within 3 Hz of
tones from 200 Hz to 7 kHz at 0.001, 0.5 and 1.0 of full scale, and the
engaged notch 3 to a depth at the tone, and most of them fail with q0
clamped at 24 bits. The unit benches of the detector compare q1 and q2 at
34 bits in every frame and play loud tones that leave the 24-bit range. The
vectors of both dies are written again by the mended models. The stimulus
of every earlier run is unchanged, and only ``nco_turn`` expects other
ANF_COEF values, because its 50 Hz tone at 0.45 of full scale no longer
clamps q0. The run ``howl_tone`` (sections 13 and 16.5) fails on the RTL of
releases 1.2 and 2.1 and passes on the mended RTL.

The saturation of q0 at 34 bits is reached by the unit benches only, since
no tone of the chip benches leaves that range at the reset radius.
