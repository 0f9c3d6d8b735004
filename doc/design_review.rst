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
outline set at RTL freeze. R15 to R17 were found in a review of release 1.0,
and R18 to R25 in the review, development and release runs of the engineering change
of release 1.1 (Bellwort-AFC design specification, section 14). R26 to R31 were
found in the review and development runs of the metal-only change of release 1.2
(section 15). D1 to D4 come from a review of the plan of the four-lane die
(section 16), D5 and D6 from its placement runs, and D7 to D15 from its
closure on the locked outline, its bench runs and its hand-off. D16 to D23 come from the review of release 2.1's unit clock gates
and version partners (section 17), and D24 from a loud-tone case of the
detector found after release 2.1 (section 18). Each finding below held for the plan, and the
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
   R15  medium   The three SPEF views of release 1.0 are  Each corner's SPEF view is a copy of     ``make views-check``: each SPEF equals
                 one nominal extraction, while sign-off   sign-off's extraction of that corner,    sign-off's file of its corner, slow and
                 times maximum RC at slow and minimum RC  and the timing model of each corner is   fast differ, and slack matches sign-off's:
                 at fast, so an integrator's fast-corner  written from it.                         exists (run W10).
                 hold check sees the nominal capacitance.
   R16  medium   A plain ``make signoff`` rewrote the     With no run given, the generators say    The summary written without a run name
                 board timing summary and the views       that no run record names the build and   contains no run, layout or commit name but
                 record with the name of an old run (W3   identify the layout by the SHA-256 of    its own: seen in a development run; the
                 on N11), so a generated document named a its DEF and the commit.                  release run W10 names itself.
                 run that did not make it.
   R17  low      The frame in which CTRL.TDM_RST is set   The frame is compared, except slot 3 of  Bench runs ``reset_tdm``, ``workload`` and
                 is not compared with the model, and a    ``tdm_mic_out``, where the reset lands.  ``saturation`` of release 1.1; only
                 change of the busy time inside the       FRAME_LAST and FRAME_MAX are compared    ``overrun``, at a 17 ns clock, still holds
                 FRAME_LAST and FRAME_MAX range goes      exactly with 2,170 cycles in             the busy time to a range: exists.
                 unseen in traffic.                       ``workload`` and ``saturation``.
   R18  high     An ECO flip-flop on a clock branch of    Each new flip-flop takes the clock leaf  Sign-off's ``clocks``, ``electrical`` and
                 its own, or on a leaf that already has   and reset net of a neighbour with the    ``slack`` checks and ``make eco-paths`` on
                 eight sinks, adds skew that the tree was same clock, gate enable and reset whose  the patched die: exist (run W10).
                 not built for and breaks the fanout      leaf has fewer than eight sinks. No
                 limit.                                   clock gate or clock buffer is added.
   R19  medium   The new error flags read the estimate    New cells start at the mean of their     Setup of each new flip-flop in ``make
                 registers of both lanes and the received neighbours; repair buffers the new nets; eco-paths``, and sign-off's ``slack`` and
                 words, whose cones span about 1 mm of    every cell of release 1.0 is held, so no ``routing``: exist (run W10).
                 the spine, so ECO nets cross SRAM strips old path is resized.
                 on Metal5 and may miss setup.
   R20  medium   Synthesis of the new RTL fills the data  Data pins are compared only where the    ``flow/eco_cones.py`` lists 3 changed and
                 input of a gated register freely where   enable of the register's clock gate is   8 added registers; sign-off's ``equiv``
                 its clock gate is closed, so a plain     high.                                    proves the patched netlist against the new
                 functional compare flags 18 unchanged                                             one: exists (run W10).
                 step unit registers as changed and would
                 copy their cones.
   R21  medium   Release 1.0 holds at 0.087 ns at the     The ECO repairs hold with a margin of    Sign-off's ``slack`` (hold at the fast
                 fast corner, under the flow's repair     0.05 ns. None of the new paths ends at   corner) and the hold of each new flip-flop
                 margin of 0.1 ns, so hold repair in the  an SRAM, where the larger margin is      in ``make eco-paths``: exist (run W10).
                 ECO would buffer unchanged paths.        needed.
   R22  medium   Removing the cells left without a load   Nets that the patch connects to are kept ``make scan-shift`` through every chain of
                 also removed the hold buffer of the scan before the sweep.                        the patched netlist, against the new chain
                 net into a flip-flop that a new                                                   lengths: exists (run W10).
                 flip-flop was inserted ahead of, so the
                 chain would be cut.
   R23  low      A spare flip-flop has its scan enable    The trace accepts a flip-flop whose scan ``make check-scan-enable``, seen to fail
                 tied low, which the scan enable trace    enable and scan data are both tied,      on a spare with its scan data on a live
                 that proves the functional hold          since its scan data pin carries no path. net: exists.
                 exception on scan data pins rejects.
   R24  low      New instance names with brackets written The patch escapes the brackets of the    Sign-off's ``parasitics`` check: exists
                 unescaped give sign-off cells that its   new flip-flops' names, as the database   (run W10).
                 extraction cannot join, so 33 nets had   keeps flattened names.
                 no parasitics in a development run.
   R25  medium   Timing repair in the ECO, on placement   Repair holds every net whose pins the    Release run W10: no repair buffer on an
                 estimates of routed nets, buffered nets  patch leaves alone, as it holds every    unchanged net, ``scan_en`` hold at the pad +0.432 ns; sign-off's slack
                 of release 1.0 that the patch did not    cell of release 1.0.                     and electrical checks pass: exists.
                 change: 39 in run W8, one of them the
                 first net of the scan_en tree, which
                 took scan_en hold at the pad from +0.429
                 to +0.160 ns.
   R26  medium   The version field is a constant that     The version change is two spare gates in Sign-off's ``equiv`` and ``rtl`` checks
                 synthesis merges into the read           front of the read-data registers' cones  and the bench's ID reads on the final
                 multiplexer, so a change of the ID needs (section 15.2); the next full            netlist (``gatesim``, four-state run):
                 logic on the long read-data nets, which  implementation drives each version bit   exist (run W12).
                 cross the die on Metal5.                 from its own tie cell (section 15.8).
   R27  medium   The held wiring, copied as special       Held names are matched without the       ``flow/scripts/eco_metal_check.tcl`` in
                 shapes into the scratch routing session, database's escapes; the spliced layout   ``make signoff``, seen to find both faults
                 missed the patch rectangles of nets with is checked by the router's rule check    of M1; sign-off's ``routing`` check: exist
                 bracketed names, so a rerouted net broke around each rerouted net, and a          (run W12).
                 Metal2 spacing twice against them in a   violation is kept clear in the next
                 development run (M1), which the router   round; any fault between held shapes
                 did not see.                             alone stops the session.
   R28  medium   The spare flip-flop on the CTRL clock    The spare is stitched after a flip-flop  Sign-off's ``slack`` check (hold in
                 gate's leaf was stitched after a flip-   on its own clock leaf (``ctrl_q[0]``),   ``func`` and ``shift`` at the fast corner)
                 flop on another leaf, so the shift into  so the shift into it sees no skew        and ``make scan-shift``: exist (run W12).
                 it held by +0.017 ns at the fast corner  between leaves.
                 in development run M2, against +0.086 ns
                 elsewhere.
   R29  medium   A spare input on a long net: the         Routing prefers Metal3 and allows Metal4 ``make metal-paths`` on sign-off's
                 rerouted nets include the interrupt term if Metal3 leaves a violation; every path extraction and sign-off's ``slack`` and
                 and two read-data nets that crossed the  through the change is listed with its    ``electrical`` checks: exist (run W12).
                 die on Metal5, and the new IRQ_POL net   slack.
                 runs from the register file to the SPI
                 read-data registers, about 1 mm on
                 Metal2 and Metal3 around the SRAM
                 strips, which adds delay to the read-
                 data and interrupt paths.
   R30  low      A new clock sink on a built tree: the    The leaf nearest the spare with fewer    Sign-off's ``clocks`` and ``frozen``
                 IRQ_POL flip-flop joins a leaf of the    than eight sinks is taken (4 before, 5   (``clock_tree``, with the one sink listed)
                 CTRL clock gate and its rerouted leaf    after); no clock buffer is added or      checks: exist (run W12).
                 net changes the arrival at the four CTRL moved.
                 flip-flops on it.
   R31  low      Rerouting a net that had wiring on       The layers that the rerouted nets had    Sign-off's ``frozen`` check with
                 Metal4 and Metal5 removes it, so a       before and after are listed by           ``layers`` TopVia1, TopMetal1, TopVia2 and
                 metal-only change that routes only on    ``flow/eco_metal_def.py``, and           TopMetal2, and ``build/metal/flow/results/
                 Metal1 to Metal3 still changes Metal4,   ``[frozen]`` holds only the layers that  metal_layers.txt``: exist (run W12).
                 Metal5, Via3 and Via4 (nine masks in     are truly unchanged, with the reason
                 all).                                    written.
   D1   high     The four-lane level cannot be built      The sources of the 1.x layouts stand     Clean rebuilds of releases 1.0 to 1.2
                 from ``rtl/`` without changing releases  frozen in ``rtl/`` and the patches of    after the four-lane sources were added,
                 1.0 to 1.2: folding in SATURATED and     ``eco/``. The four-lane die has its own  final DEFs equal to W4's, W10's and
                 IRQ_POL, tie-cell version bits or        committed sources in ``chip4/`` (RTL at  W12's: exist (runs W15, W16). The
                 ``LANES`` = 4 change release 1.0's       ``LANES`` = 4 with 1.1 and 1.2 folded    four-lane bench reads ID 0xAFC0_0124 at
                 netlist, and sign-off's design file      in), its own design file, flow settings  the pads (run ``registers``): exists.
                 takes no parameters.                     and build folders (section 16.1).
   D2   high     The history SRAM at mid-height cuts the  The history SRAM stands at the south     Global route of the placement runs with
                 spine into two corridors of about 113 um end of the spine with its pins facing    the congestion map and the spine and
                 for about 630 north-south nets.          north, the history pair is registered    corridor track counts, and the placed
                                                          there and in each lane's entry           timing of the broadcast into each lane
                                                          registers (section 16.3).                (+5.693 ns lane 0, +5.602 ns lane 2):
                                                                                                   exist (runs Q1 to Q12).
   D3   medium   A cell figure set from the design's own  The planned size is 64,000, twice the    Sign-off's ``size`` item on the first
                 first synthesis would let 156,000 cells  requirements' estimate at four lanes.    four-lane synthesis (45,031 cells,
                 pass.                                                                             PASS): exists (run S3).
   D4   low      ID version 2 repeats release 1.2, and    The version field stays the function     The ``registers`` run of each bench
                 the releases table told releases apart   revision, bits 3 to 0 give ``LANES``,    reads its die's ID (0xAFC0_0122 and
                 by bits 7 to 4 alone.                    and the table tells releases apart by    0xAFC0_0124): exists. The table of the
                                                          bits 7 to 0.                             interface specification lists 2.0.
   D5   medium   All traffic between the south band and   The history SRAM stands two halos from   Global route of run Q12 with no edge
                 the north (about 240 TDM word nets and   the east lanes, which leaves a west      over its adjusted capacity, and the
                 lane 1's exchange) passes the history    corridor of 184 um, and the corridor's   detailed route with no violation:
                 SRAM on its west side. Centred, with     rows get a soft placement blockage.      exist (runs Q5 to Q12).
                 131 um a side, global routing overflowed
                 368 edges there (run Q1).
   D6   medium   Repair builds tie cells and clock        The flow joins the SRAMs' ties and the   The four-lane floorplan check of the
                 buffers outside every region, so the     tree buffers to the region at their      finished layout (cells of each region
                 Hilbert SRAM's ties stood up to 700 um   pins after each repair, and the spare    inside it) and sign-off's ``clocks``
                 from its pins and the shifter's gated    tie cells get names of their own.        and ``ir`` checks: exist (runs Q11,
                 branch reached a shift port skew of                                               Q12, T1).
                 1.345 ns against 1.2, and a spare tie
                 cell named like its net stopped the IR
                 check (run Q11).
   D7   medium   Global routing on the outline of the     The 22 um that the outline adds to the   Global route of runs U1 to U3 with the
                 freeze put edges over capacity at the    spine go to the west corridor (206 um);  congestion map, and the detailed route
                 history SRAM's west corridor, whose      the east corridor keeps its two halos    with no violation: exist (runs U3, U4,
                 north mouth takes the sequencer's        (80 um).                                 T5).
                 transmit words to the TDM interface (6
                 edges with the east corridor at 102 um,
                 run U1).
   D8   medium   The bench aimed each meeting request a   The bench counts core cycles at the pads The ``saturation`` run at seeds 1 to 6
                 fixed time after the tick's BCLK edge,   and aims each request at its cycle after with every case hit, and the hit count
                 measured at one seed. Other seeds move   the tick, and counts the hits of every   seen failing on vectors aimed a cycle
                 the clocks' phases, so requests land a   meeting case, failing on a case never    late: exist (runs H1 to H5). Both netlists
                 core cycle off, the run fails, and a row hit.                                     pass the same run with every case hit
                 can go unhit while the run passes.                                                (runs H7 to H10, W17). Release 1.2's bench
                                                                                                   has the same fault and stays as released.
   D9   medium   Repair to zero slack on the new outline  Every timing repair keeps a setup margin Sign-off's slack: +1.056 ns, on a
                 left the worst setup path at +0.881 ns   of 0.25 ns, the floorplan's included.    coefficient SRAM's read (runs U5, T5).
                 against the first pass's +1.079 ns (run
                 T4).
   D10  low      The stage stamps count a setting only    The margin is set in the floorplan       Rebuild U7 from the committed settings,
                 from its section of the flow settings    section.                                 final DEF equal to U5's: exists.
                 on, and the floorplan's timing repair
                 reads the setup margin of a later
                 section, so a changed margin kept a
                 stale floorplan (run U6).
   D11  low      A version change in one via a bit needs  None in release 2.0, where a version     ``flow/check_version_bits.py`` holds each
                 a second tie cell of the other value     change reroutes the bit to the register  bit to its own tie cell: exists. The
                 under each bit's strap; the kit's tie    file's spare tie on Metal1 to Metal3     floorplan check with
                 cells differ in their base layers, and   (integration notes, section 15.3).       ``--version-partners`` and
                 the layout has no partner cells.         Release 2.1 places a partner of the      ``--version-straps`` holds each partner
                                                          other value in the row above or below    and strap on the routed layout of release
                                                          each version tie, both output pins under 2.1, seen failing without the partner of
                                                          one Metal2 track, and adds the bit's     bit 2 and with the strap of bit 2 cut
                                                          Metal2 strap over both pins after        short: exists. The router's design rule
                                                          detailed routing (section 16.6).         check after the straps, seen failing on a
                                                                                                   planted Metal2 wire of another net beside
                                                                                                   a strap: exists.
   D12  medium   A timing view written with several       Each corner's view is written in a       The views check, seen failing on a fast
                 corners loaded takes the slow corner's   session of its own, and the read-back    model written with both corners loaded:
                 minimum clock periods in its fast model, compares each output arc and clock       exists (trial on T2, run W17).
                 which hides hold misses at the next      period of the slow and fast models.
                 level.
   D13  low      The board timing summary bounded ``irq`` ``irq`` is bounded on its rise and its   Board timing summary of the four-lane die,
                 on one edge, so one IRQ_POL polarity was fall at the pad.                         88 checks, seen failing on reports without
                 not shown timed.                                                                  the fall: exists (runs T2, T5).
   D14  low      The pinout check compared the whole      The check also holds the pad order,      ``make chip4-check-floorplan`` in ``make
                 document, bond pad centres included, so  sides, leads and cells to the frozen     signoff4``, seen failing on swapped pads,
                 a die of another size needed a new       pinout of the two-lane die.              a moved pad and a missing lead: exists
                 document that nothing held to the frozen                                          (runs T4, T5).
                 pinout.
   D15  low      The I/O supply rails were not analysed,  An estimate of the output pads' mean     ``make chip4-io-currents`` in ``make
                 and sign-off's IR check covers the core  current per side against the DC limit of signoff4``, seen failing on four bad
                 rails only.                              that side's I/O supply pads.             inputs: exists (runs T4, T5).
   D16  medium   A unit gate that opens one cycle late    The step unit's enable takes the sweep's Unit proofs of release 2.0's units under
                 for the first tap of a sweep loses the   read stage directly, beside the unit's   2.1's enables: pass, and fail without the
                 step unit's first broadcast stage, so    own request, which holds the gate open   read stage (run Z5). The locked bench, 12
                 the power of partition 0 and the first   at every first tap.                      runs at seeds 1 to 8, and four gate-level
                 batch request go missing.                                                         runs: pass (Z1, Z6). The bench passes
                                                                                                   without the read stage too, since the
                                                                                                   request covers it: a weakness of the
                                                                                                   bench.
   D17  medium   A gate that closes in the cycle in which The enable keeps the report of the cycle Unit proofs (Z5), seen failing on a notch
                 its unit reports no work loses a last    before, and the report holds the done    bank without the cycle after. Bench as for
                 pipeline stage or memory read, and the   pulse and, in the shifter, the memory    D16. The shifter's extra cycle and the
                 done pulse stays high.                   clear and access.                        detector's done are each covered twice, so
                                                                                                   the bench and proofs pass without either.
   D18  medium   A gate closed when the mode changes from Each unit gate's test enable is scan_en, Twin bench against 2.1 held at scan_en =
                 shift to func leaves its unit as the     so it is open in shift. The resets are   1, 24 falls of scan_en with each gate
                 capture left it.                         asynchronous and reach every register    closed at 6 to 24 of them (Z9); scan shift
                                                          whatever its gate, and a chip reset      through all four chains of the final
                                                          follows a test.                          netlist and the four-state run (V3): pass.
   D19  medium   A core datapath reset (CTRL.CORE_RST)    The clear is a term of every unit gate's The ``reset_core`` and ``saturation``
                 while a unit's gate is closed leaves the enable.                                  runs, 140 clears with each gate closed at
                 unit's synchronous clears untaken.                                                7 to 140 of them, and the twin bench:
                                                                                                   pass; seen failing with the clear left out
                                                                                                   of the notch bank's enable (Z7).
   D20  low      An SPI write to a register whose unit is The register file is clocked as in       The locked runs' 437 writes, with each
                 gated is lost or taken late.             release 2.0, and each unit takes its     unit's gate closed at 351 to 434 of them,
                                                          settings at its start, with its gate     and the twin bench: pass (Z8, Z9).
                                                          open.
   D21  low      A partner tie cell in its version tie's  The partner stands in the row above or   The floorplan check with ``--version-
                 row has its output two Metal2 tracks     below, at the same x, under the bit's    straps``, seen failing on a short strap
                 from the tie's, so a change needs a Via1 Metal2 strap (D11).                      (runs Y1, Y2, V3).
                 move and a Metal2 jog.
   D22  low      The locked bench reads ID and expects    Release 2.1 keeps 0xAFC0_0124. Its       None: listed in ``signoff/pending``
                 0xAFC0_0124, so release 2.1 cannot read  partners and straps let a later version  (``release_2_1_id``).
                 a version of its own without failing it. be set by one Via1 cut a bit.
   D23  low      A unit gate held open changes no         The power check and the power            Power breakdown of release 2.1 (run V3):
                 function, so the locked bench cannot     breakdown's gate table show each unit    unit gates open in 0.6% to 67% of cycles.
                 catch it, and such a mutant survives.    gate's open fraction.                    No bench run covers it.
   D24  high     A tone at half of full scale at 1 kHz    The detector state q0, q1 and q2 is      Run howl_tone of both benches fails on
                 drives q0 of the adaptive notch into     34 bits wide with 10 guard bits and      the 24-bit detector and passes on the
                 its 24-bit clamp, since the all-pole     saturates only there (specification,     mended one; model tests of tones from
                 half lifts it about 40 dB. The           sections 6.4 and 18). Both dies are      200 Hz to 7 kHz at up to full scale;
                 coefficient then settles at its lower    laid out again as releases 1.3 and 2.2.  unit benches with loud tones (Detector
                 limit, and an engaged notch 3 lowers                                              mend runs). Exists.
                 the howl by a few dB only.
   ==== ======== ======================================== ======================================== ==========================================
