.. ---------------------------------------------------------------------------
.. releases.rst : releases 1.0 to 1.3 of the two-lane die
.. ---------------------------------------------------------------------------

=====================================
Releases 1.0 to 1.3 (two-lane die)
=====================================

The two-lane die ``afc_chip`` is built with ``LANES`` = 2, each lane serving
two microphones with models of 1,024 taps, on a die of 2,673 um square. It
was released four times. Release 1.0 is the implementation from the RTL,
release 1.1 adds the SATURATED status bit by an engineering change on the
routed database, release 1.2 adds IRQ_POL and ID version 2 by a metal-only
change, and release 1.3 is laid out again from the RTL with the function of
release 1.2 and the detector mend (Bellwort-AFC design specification,
section 18). None of them is signed off: releases 1.0 to 1.2 end SIGNOFF
OPEN on the pending top-layer item of routing alone, and release 1.3 also
on its pending gate-level run ``nco_turn``. The sources of release 1.3 are
``rtl/``, ``tb/``, ``model/`` and ``tests/``. Releases 1.0 to 1.2 are built
at commit a0636fa, whose ``make signoff`` rebuilds all three from release
1.0's sources and the changes in ``eco/``, and checks each final DEF
against its release run.

1. Release 1.3
==============

Release 1.3 is commit 07cd20a. Its layout is built by the flow from the
RTL, with the settings and scripts of release 1.0 (``make gds``), and
``make signoff-base`` signs it off with the project's own checks. Its RTL
holds the changes of releases 1.1 and 1.2, written into the sources, and
the detector state of 34 bits. The ID, registers, pinout, outline and
schedule are those of release 1.2, so the board and software of release 1.2
take it unchanged, and software tells the two releases apart only by the
detector's behaviour on loud tones. Its core rings stand 5 um apart, so
that they meet the kit's recommended rule TM2.bR. It has no spare cells,
since the spare clusters of release 1.1 were placed by its engineering
change.

Its release run, W22, ran ``make signoff`` from a clean clone of commit
446eec2 with an empty ``build/``, and the later commits change no input of
the two-lane layout (Core ring space and uncaught fault runs,
section 3). The design is **not signed off**. W22 ends SIGNOFF OPEN for
``afc_chip`` with 28 checks passed, open on two pending items: the
top-layer item of routing, tried again with sign-off 1.6d on this machine
with the same message, and the gate-level run ``nco_turn`` of the final
netlist, which gives no verdict within sign-off's 20 minutes, as in runs
W21 and J11. Every own check of ``make signoff-base`` passed, the TopMetal2
rule check among them. The final DEF has the SHA-256 prefix
``c7e327872c08e028``, which the development run A1 gave as well. The run
``howl_tone`` of the bench (Bellwort-AFC design specification, section 13)
fails on release 1.2's RTL and passes on release 1.3's.

2. Release 1.2
==============

The sources and commands of sections 2 to 4 are those of commit a0636fa.

Release 1.2 is commit fee6dc3. It is release 1.1's routed layout with a metal-only change that
adds CTRL.IRQ_POL, the polarity of ``irq``, and sets the ID version to 2
(0xAFC0_0122; Bellwort-AFC interface specification, sections 4.3 and 4.4).
The change is made from five of the 120 spare cells of release 1.1 by
moving pins onto other nets and routing those nets again
(``eco/metal/metal.mk``, specification section 15): no cell is added,
removed, moved or resized, and 20 nets are rerouted. The rerouted nets lie
on Metal1 to Metal3, but five of them had wiring on Metal4 and Metal5 before,
so the revision changes nine masks, Metal1 to Metal5 and Via1 to Via4: the
flow routes a changed net whole, and re-using a changed net's old upper
wiring was not tried (Release 1.2: metal-only change runs, section 4). The
top metals and their vias and every base layer are unchanged. ``make``
rebuilds release 1.1's layout, checks that it equals W10's DEF, and runs the
stages; the source changes stand as patches in ``eco/metal/``, applied on top
of those of release 1.1 in ``build/metal/src``, which
``eco/metal/design.json`` describes, and ``signoff/afc_chip_metal.toml``
signs the result off against release 1.1. Later commits add records and a
sentence to the generator of the board timing summary, and change no input
of the layout.

Its release run, W12, ran ``make signoff`` from a clean checkout of that
commit with an empty ``build/``, in 70 minutes. The design is **not signed
off**: W12 ends SIGNOFF OPEN with 30 checks passed, and the only open item
is the pending top-layer item described in section 2, which was tried again with
sign-off 1.6d and still fails the same way. ``[frozen]`` passed with ports,
pins, pin order, outline, placement, base layers, clock tree and the top
metal and via layers held, ``equiv`` proved the patched layout equal to
the new RTL's netlist, and ``rtl`` matched it to the new RTL (401 of 19,591
compare points on random cycles, as in release 1.1). Every own check of
``make signoff`` passed. ``signoff run --release`` on W12's build (run W13)
ends SIGNOFF FAIL with 31 checks passed and routing, on that item alone,
failed; its lock, goals and record checks passed. Run W14 rebuilt release
1.2 from a clean checkout of commit 64751a0 (``make signoff``, 36 minutes):
its final DEF and netlist equal W12's, every own check passed, and the
sign-off of all three layouts still fails the top-layer item alone, in the
same words. The record of the change and of its runs is
``runs/metal_release.rst``.

3. Release 1.1
==============

Release 1.1 is commit 42b2b20. It is release 1.0's routed layout with one functional change,
the SATURATED status bit (Bellwort-AFC interface specification, section
4.2), made as an engineering change on the routed database
(``eco/eco.mk``, specification section 14). ``make`` rebuilds release 1.0's
layout from the committed sources, checks that it equals W4's DEF, and then
runs the ECO stages: 279 cells added (the patch, its repair buffers and 120
spare cells), 42 removed, none moved or resized, 464 nets routed again.
The RTL, bench and model changes stand as patches in ``eco/``, which make
applies to a copy of the sources in ``build/eco/src``; ``eco/design.json``
describes that copy, and ``signoff/afc_chip_eco.toml`` signs it off with
the same limits and a ``[frozen]`` table against release 1.0. Later commits
add records and move one make target, and change no input of the layout.

Its release run, W10, ran ``make signoff`` from a clean checkout of that
commit with an empty ``build/``. The design is **not signed off**: W10 ends
SIGNOFF OPEN with 30 checks passed, and the only open item is the one that ``signoff/pending``
lists as a fault of the sign-off check (``tool:``). The check counts the
die's 24 signal ports on the bond pads' TopMetal2 openings as signal wires
above Metal5, and the project's floorplan check of the routed DEF (``make
check-floorplan``, run by ``make signoff``) stands in for it: no signal wire
of the die runs above Metal5, and the check fails on a signal wire planted
on TopMetal1. The item was tried again with sign-off 1.6d and still fails
the same way. Every own check of ``make signoff`` passed. ``signoff run
--release`` on W10's build (run W11) ends SIGNOFF FAIL
with 31 checks passed and routing, on that item alone, failed, since a
release allows no open item; its lock, goals and record checks passed. The record of the ECO
and of both runs is ``runs/eco_release.rst``.

4. Release 1.0
==============

Release 1.0 is commit baea680, with release runs W4
and W5 (``runs/signoff_release.rst``). ``make signoff-base`` still signs off
its layout, ``make signoff-eco`` that of release 1.1, and the flow's full
implementation from the RTL (``make gds``) builds release 1.0.

5. Checks and hand-off
======================

The RTL of release 1.3 is checked by ``make ci`` with the model tests, the
lock, design, bench, mutant and coverage checks of ``signoff/afc_chip.toml``,
the flow through global placement and the equivalence of its last netlist
with the RTL. ``make signoff`` builds and signs off its layout.

The die is handed over as the views that ``make views`` writes from the
release 1.3 layout (GDS, LEF, Liberty at three corners, netlists, SPEF per
corner from sign-off's extraction and SDC per mode, read back by ``make
signoff-base``), with the Pinout and bond table (``doc/pinout.rst``), the
Board timing summary (``doc/board_timing.rst``) and the integration notes
(``doc/integration.rst``). The release of the SPI shifter's clear is timed
by the board timing only, as the specification's section 8.4 explains.

6. Targets and results
======================

The targets of the two-lane die are compared with the results of release
1.3 below. Each figure names the run that gave it (Flow runs, section 1).
The figures of release 1.2 are given in its release record
(``runs/metal_release.rst``).

.. table:: Targets and results of release 1.3

   ==================================  =============================  ======================================================  =========
   Target                              Limit                          Result                                                  Run
   ==================================  =============================  ======================================================  =========
   Core clock, slow corner, 5% OCV     9.708 ns                       func setup +0.900 ns, hold +0.264 ns                    W22
   Hold, fast corner                   0 ns                           func +0.074 ns, shift +0.023 ns                         W22
   Scan shift at 25 MHz                40 ns                          setup +3.570 ns; 4 chains shift through (3,026 cycles)  W22
   Frame load (``frame_cycles``)       at most 3,200 cycles           2,170 cycles                                            W22 bench
   Cells, ``LANES`` = 2                about 32,000 planned           34,969 after synthesis, 44,399 placed                   W22
   Microphone latency                  one frame                      one frame, asserted in every frame                      W22 bench
   Feed latency                        one frame plus 31 samples      one frame plus 31 samples, asserted                     W22 bench
   Detector on loud tones              specification 6.4              ``howl_tone``: within 1 Hz of 1 kHz and 400 Hz          W22 bench
   Bench on the RTL and netlists       all pass                       12 entries; gate-level 23 of 24, ``nco_turn`` pending   W22, J11
   Mutants caught, all and control     85% and 70%                    90% and 80%; 7 survivors argued                         W22
   Coverage, lines and branches        90% (from RTL freeze)          99.51% and 99.08%, no exclusion                         W22
   Netlist equal to the RTL            proved                         final to synthesized proved; RTL 5,580 of 5,990         W22
                                                                      registers proved, the rest matched on random cycles
   Clock domain crossings              listed schemes                 4,881 crossings, all listed, both modes                 W22
   Clock tree                          port skew 3.66 ns (bclk)       port skew 0.50 ns (bclk), 0.65 ns (sclk)                W22
   Board paths through the pads        every budget met               88 of 88 (TDM, SPI, scan, asynchronous pins)            W22
   Utilization at RTL freeze           56%                            57.4% routed                                            W22
   Die                                 2,673 um square (locked goal)  2,673 um, 7,144,929 um2                                 W22
   Routing                             Metal1 to Metal5               0 violations, 0 antennas; ports on bond pads pending    W22
   Static IR drop                      3% per rail                    0.188% VDD, 0.187% VSS                                  W22
   DC electromigration                 kit limits                     worst 1.9% (VDD pad)                                    W22
   Power, workload                     --                             18.78 mW at the typical corner                          W22
   DRC, LVS                            clean                          clean: main deck, density, own TM2.bR; no extra rules   W22
   ==================================  =============================  ======================================================  =========
