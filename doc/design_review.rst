.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their cover
.. ---------------------------------------------------------------------------

===============================
Bellwort-AFC design review
===============================

1. Scope
========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A second
review of the plan followed. R11 was found while the clock domain crossings
were listed for sign-off, and R12 to R14 by a review of the floorplan at the
outline set at RTL freeze. Each finding below held for the plan, and the
specification has been corrected for each. The last column names the test or
run that covers it and says whether it exists yet.

2. Findings
===========

The findings are listed below with their failing case, severity and fix.

.. table:: Review findings

   ==== ======== ======================================== ======================================== ==========================================
   Case Severity Failing case                             Fix                                      Cover
   ==== ======== ======================================== ======================================== ==========================================
   R1   high     A release synchronizer on ``spi_sclk``   Shift register and bit counter cleared   Bench run ``registers`` (first transfer
                 holds the SPI shifter through the first  while ``spi_cs_n`` is high or the chip   after ``rst_n``, back-to-back
                 two edges, so bits 0 and 1 of every      reset hold is set, released              transfers): exists. Recovery and removal
                 transfer are lost.                       asynchronously when ``spi_cs_n`` falls.  of the clear against ``spi_sclk`` in
                                                                                                   ``func``: ``make board-timing`` with the
                                                                                                   release constraints, on the routed
                                                                                                   design with sign-off's extraction, run
                                                                                                   by ``make signoff`` (run W4: +10.7 ns
                                                                                                   and +0.99 ns at slow): exists. The
                                                                                                   sign-off SDC bounds ``spi_cs_n`` only as
                                                                                                   an asynchronous input of 9.7 ns.
   R2   high     The history SRAM was not cleared, so     Clear sweeps cover every coefficient,    Bench compares every output word from
                 the first frames adapt on power-up       history and delay-line word, in          the first frame after each reset: exists.
                 contents and gate-level runs go          parallel, in 1,024 cycles.               Sign-off's gate-level runs from random
                 unknown.                                                                          and all-ones starts, and ``make
                                                                                                   four-state`` on the synthesized
                                                                                                   netlist: exist.
   R3   medium   The DAC word was handed over before      The five transmit words cross as one     Bench run ``workload`` asserts one frame
                 the forward path produced it, so the     held group at about cycle 160.           of microphone latency and one frame plus
                 feed reached the DAC a frame late.                                                31 samples of feed latency: exists.
   R4   medium   A TDM reset cleared the tick toggle      Toggles, held words and crossing         Bench run ``reset_tdm``, with a reset
                 after an odd frame count, giving the     synchronizers are reset by the chip      after 5 and after 10 frames: exists.
                 core a false tick.                       reset only; the core re-references the
                                                          toggle on release.
   R5   medium   ``spi_cs_n`` cleared the request         ``spi_cs_n`` clears only the shift       Bench run ``registers`` with
                 toggle after a write, so the core saw a  register and bit counter.                ``spi_cs_n`` raised right after the last
                 second, false write.                                                              bit: exists.
   R6   medium   A falling-edge flip-flop at the          Falling-edge flip-flops stand at the     ``make scan-shift`` through every chain
                 scan-out end copies its neighbour, so    scan-in ends of their chains.            of the routed netlist, lengths against
                                                                                                   the stitched counts: exists.
                 the chain is one stage short.
   R7   medium   The TDM interface does not fit in the    The TDM interface stands in a region of  Floorplan check on the placed design
                 158 um gap between lanes 0 and 1.        its own outside the lane columns: south  (every cell of the TDM interface inside
                                                          of the history SRAM on the first         its region, and the region where the
                                                          outline, at the west edge of the south   floorplan puts it): exists.
                                                          band on the frozen one.
   R8   high     After a pause all partition powers are   Normalizer of partition p covers         Model test of noise onset after 2,200
                 0, and the stale reciprocal lets the     partitions p and p - 1; partition 0 is   silent frames, which fails on both
                 first loud frames diverge the lanes.     held while the power of newer samples    broken normalizers: exists.
                                                          exceeds its sum.
   R9   high     A chip reset that ends inside an SPI     The shifter's clear is held from the     Bench run ``reset_in_read``: exists.
                 read restarts the bit count mid-frame,   core clock domain until ``spi_cs_n`` has
                 so the rest of the read can act as a     been seen high.
                 write.
   R10  medium   An asynchronous core datapath clear      The core datapath reset is a             Netlist check ``make check-resets``,
                 spreading late through a large tree      synchronous clear in ``clk``; only the   which traces every asynchronous reset
                 lets unreset registers, such as the      chip, TDM and SPI resets are             pin to a reset synchronizer or the SPI
                 transmit held words, capture a torn      asynchronous.                            clear: exists.
                 value, unseen by timing and
                 zero-delay simulation.
   R11  medium   A core datapath reset or a ``bypass``    The toggle's seen level returns to       Bench run ``reset_core``, whose core
                 edge within one bit clock of the frame's ``clk`` as an acknowledge, and a group   datapath resets and ``bypass`` edges
                 transmit handover changes the handover   is handed over only after the last one   step across the handover a core cycle at
                 toggle twice between two ``bclk`` edges, was taken; a waiting group is replaced   a time: exists; the ``[[crossing]]``
                 so the TDM side sees no change and the   by a newer one.                          entry of the acknowledge.
                 next frame repeats the old words instead
                 of the all-zero group.
   R12  low      At the frozen outline the six TDM pads   ``tdm_bclk`` and ``tdm_fsync`` stand in  Floorplan check of the pad order and the
                 span core heights 230 to 1,202 um, and a pad slots that face the south band, next ``tdm_if`` region: exists; board timing
                 pad order with ``tdm_bclk`` facing lane  to the outputs; the TDM region is held   with a propagated ``bclk``: exists.
                 0's SRAM B gives the bit clock an 800 um below lane 0's halo.
                 detour round it.
   R13  low      The history SRAM's position in the       The floorplan text gives the placed      Floorplan check on the placed DEF:
                 floorplan text (y 306.18 um) does not    position (y 302.40 um) and the pad pitch exists.
                 leave the two halos and the 80 um strip  of the ring.
                 that the floorplan check asks for.
   R14  low      Nothing holds the SPI interface at the   Inclusive regions hold the SPI interface Floorplan check of the regions: exists;
                 north edge or each lane's entry          with its clock multiplexer at the north  board timing of the SPI clear (recovery
                 registers in its channel, so the placer  edge of the spine, and every register of and removal) with propagated clocks:
                 put the SPI shifter 1.1 mm from its      a lane in its channel, with the read     exists.
                 pads, with a 2.45 mm ``sclk`` net, and   words in strips at their SRAM's pins.
                 the entry registers up to 250 um outside
                 the channels.
   ==== ======== ======================================== ======================================== ==========================================
