.. ---------------------------------------------------------------------------
.. ring_space.rst : core ring space and two faults that no run caught
.. ---------------------------------------------------------------------------

===============================================
Core ring space and uncaught fault runs
===============================================

1. Core ring space
==================

The VDD and VSS core rings are 10 um wide and ran 3 um apart along every
core edge. Along the south and north edges both rings are TopMetal2, so the
pair broke the kit's recommended rule TM2.bR, at least 5 um of space beside
a TopMetal2 line wider than 5 um where the two run side by side for more
than 50 um. Each die had two places, one for each edge, at the middle of the
ring's run: (1336.32, 357.72) and (1336.32, 2314.74) on the two-lane die,
(1595.76, 357.72) and (1595.76, 2832.60) on the four-lane die. Sign-off's
decks do not report the rule on these dies, whose sign-off runs leave out
the kit's extra rules, and the extra rules run X2 of release 2.0 gave no
TM2.bR marker either.

The ring spacing is now the setting ``CORE_RING_SPACING`` of each die's
flow configuration, 5.0 um for releases 1.3 and 2.2. Release 2.0 keeps
3.0 um, so that it still rebuilds to the DEF of its release run. The outer
ring moves out by 2 um into the 55 um between the core and the pad cells,
so the outline, the pads and the rows are unchanged.

``make topmetal2-space`` runs a KLayout deck of the rule
(``flow/topmetal2_space.drc``) on the final GDS and fails on any marker, on
a report that it cannot read and on a report without the rule.
``make signoff`` runs it on both dies. Each marker is an edge pair, found
once from either side, and a place is the centre of its pair. The deck
checks in KLayout's transparent mode. On the two-lane layout before the
change, rebuilt from commit 8d5be04, a form of the deck without it gave no
marker at the rings, and with it the two places above.

.. table:: Ring runs

   ====  ========  ===============================================  ==========================================
   Run   Commit    What ran                                         Result
   ====  ========  ===============================================  ==========================================
   A1    0a692bd   Two-lane die with 5 um rings to GDS,             PASS slack, electrical, drc; TM2.bR no
                   ``signoff run --only slack,electrical,drc``,     marker; setup +0.900 ns, hold +0.023 ns;
                   ``make topmetal2-space``                         DEF ``c7e327872c08e028``
   A2    0a692bd   Four-lane die with 5 um rings to GDS, the same   PASS slack, electrical, drc; TM2.bR no
                   checks                                           marker; setup +1.113 ns, hold +0.084 ns;
                                                                    DEF ``3e39bf1848018001``
   A3    0a692bd   ``make topmetal2-space`` on A1's GDS with a      FAIL: TM2.bR at (1336.32, 342.72), 2
                   10 um bar 3 um below the south ring              markers
                   (``tests/faults/topmetal2_close_bar.py``)
   A4    446eec2   ``make rebuild-releases``, ``make chip4-gds``    DEF ``0a4ec09adf36897d``, as W17; FAIL:
                   and ``make chip4-topmetal2-space``, release 2.0  TM2.bR at (1595.76, 357.72) and
                                                                    (1595.76, 2832.60), 4 markers
   A7    02fe401   Four-lane die to GDS with the mended version     floorplan check PASS; DEF
                   straps (section 3), ``make                       ``ae8c4b07b5f45cfc``
                   release21-check-floorplan``
   ====  ========  ===============================================  ==========================================

A4 shows that the check finds both places on a layout with rings 3 um
apart. The layouts of releases 1.0 to 1.2 and 2.1 have the same ring
setting at commit a0636fa and were not run. The integration notes list
them (section 14).

2. Faults that no run caught
============================

Two faults of one line each passed every run of both benches.

- ``rtl/sequencer.sv`` line 147, and the same line of
  ``chip4/rtl/sequencer.sv``, with ``clear_addr <= 10'd0;`` removed. A full
  clear ends with the address back at 0, so the line matters only when a
  core datapath reset or a ``bypass`` edge interrupts a clear. Without it the
  restarted clear goes on from the word where the first stopped and ends
  early. The words below that word were already cleared, so only the end of
  the clear moves. No run interrupted a clear.
- ``chip4/release_2_1/rtl/step_unit.sv`` line 229, and line 228 of
  ``rtl/step_unit.sv``, with ``energy_pending <= 40'd1;`` for ``40'd0``. E
  is then one too large, which changes the partition-0 hold only at a sweep
  where E equals P(0) + delta exactly. Every run set DELTA far from E, so none
  met the equality.

The run ``reset_core`` of both dies now ends with a core datapath reset
written 900 cycles into a clear, which finds the clear at word 898, twice:
once with a tick in the last cycle of the restarted clear, which is
ignored, and once with a tick in its first idle cycle, taken as sweep 0.
The ticks stand 1,025.0 and 1,026.0 cycles after the second request reaches
the core clock, at 0.52 and 0.48 of a cycle, measured on the RTL. The run
grew from 506 to 514 frames, and its first 505 frames are unchanged.

The new run ``hold_edge`` of both dies has a DC feed of 0x0C0000 with the
shifter, notches and detector off, so xs is 3,072 and each sweep adds
9,437,184 to E. P(0) of power sweep 32 holds one sample, 9,437,184, and is
in use for sweeps 34 to 65. The generator takes DELTA = 0x03F0_0000
(66,060,288) from the model, so that E equals P(0) + delta, 75,497,472,
before sweep 40. Partition 0 is updated in sweep 40 and held from sweep 41,
and with E one too large it is held in sweep 40 already. The generator writes
no vectors unless the model meets the equality at sweep 40 and a copy of the
model whose E_pend starts each power sweep at 1 gives other errors, in all
four microphones, from frame 42. The run has 47 frames. The two-lane bench
runs it after ``reset_chip`` in one entry, and the four-lane die as a
further bench entry of sign-off and in ``make release21-bench-run``.

.. table:: Fault runs

   ====  ========  ===============================================  ==========================================
   Run   Commit    What ran                                         Result
   ====  ========  ===============================================  ==========================================
   A5    446eec2   ``reset_core`` on the RTL of both dies, and on   RTL: BENCH PASS on both. Fault: 7
                   both with line 147 of the sequencer removed      mismatches (two-lane), 9 (four-lane), exit 1
   A6    446eec2   ``hold_edge`` on the RTL of both dies, and on    RTL: BENCH PASS on both. Fault: 20
                   both with E_pend cleared to 1                    mismatches (two-lane), 40 (four-lane), exit 1
   ====  ========  ===============================================  ==========================================

A5 and A6 ran ``make bench-run`` with a copy of each design file that names
a copy of the unit with the fault, outside the repository. With the old
vectors of ``reset_core`` the faulty sequencer passed on both dies, which
was checked once. The first mismatches were these.

.. code-block:: text

   [15900.692 us] MISMATCH frame 507 tdm_mic_out slot 0 expected 00000000 got f04fb200
   BENCH FAIL: 7 mismatches in run reset_core
   [1345.848 us] MISMATCH frame 42 tdm_mic_out slot 0 expected 0b8db600 got 0c52d800
   BENCH FAIL: 20 mismatches in run hold_edge

Both runs leave weaknesses. ``hold_edge`` does not catch an E that is one
too small, for which the hold would start one sweep late. In ``reset_core``
the tick of the second attempt arrives 0.15 ns before a core clock edge, so
a later change that moved the clocks by that much would put it in the
second idle cycle, where it is still taken, and the run would no longer
hold the first idle cycle.

3. Release runs W22 to W24
==========================

W22 ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
BOARD_TIMING_RUN=W22 VIEWS_RUN=W22`` from a clean clone of commit 446eec2
with an empty ``build/`` and an empty ``HOME``, from 15:25 to 17:36 UTC on
24 December 2026 (131 minutes). The verdict lines were these.

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 3579 s
           fail final/test=nco_turn: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF OPEN afc_chip (not signed off): 28 passed; open: gatesim, routing; not applicable: frozen, rebuilt, levels, record
   TM2.bR: no marker, PASS
   make signoff: every check passed
   SIGNOFF FAIL afc_chip4_release_2_1 (not signed off): 28 passed; failed: faults; open: routing; ...
   FAIL: version bit 1: no Metal2 of its net on x 1632.96 from 2606.59 to 2611.49 over both output pins (Metal2 there: 2606.84 to 2611.59)
   floorplan check: FAIL (1 failures)
   make signoff: failed: signoff21

The two-lane die of W22 is release 1.3. Its final DEF equals A1's, and its
figures are in Releases 1.0 to 1.3. Both of its open items are pending:
the top-layer item of routing and the gate-level run ``nco_turn`` of the
final netlist, which gave no verdict within 20 minutes as in W21 and J11.

On the four-lane die the router had placed the Via1 of version bit 1 on the
tie cell's output 0.25 um above the bottom of the pin, and the version
strap began at that via, so its Metal2 did not cover both output pins
whole, which the floorplan check asks for so that a version change can
place its via anywhere on the partner's pin. Sign-off's planted-fault item
failed with it, since its clean run runs the same check. The strap now
begins at the far edge of the tie's pin (commit 02fe401), and A7 passed the
floorplan check.

W23 ran ``make signoff21`` with the same settings from a clean clone of
02fe401, from 17:56 to 18:54 UTC (58 minutes). Every own check passed,
``TM2.bR: no marker``, the floorplan check and ``bench runs howl_tone
hold_edge`` among them, and sign-off passed 28 checks. The planted fault
``version_strap_short`` still failed, because its build looked for Metal2
that starts at the Via1, which the mended strap no longer does.

.. code-block:: text

   error version_strap_short: the fault's build failed, which is no catch ...: 0 Metal2 straps from the Via1 of version bit 2, expected 1
   SIGNOFF FAIL afc_chip4_release_2_1 (not signed off): 28 passed; failed: faults; open: routing; ...

The fault now cuts the Metal2 segment on the via's track that covers the
via and runs on towards the partner (commit 07cd20a). On W23's DEF the cut
strap fails the floorplan check with ``version bit 2: no Metal2 of its
net`` and the uncut DEF passes. W24 ran ``signoff run
signoff/afc_chip4_release_2_1.toml --only faults`` on W23's build at commit
07cd20a, with its own output folder.

.. code-block:: text

   PASS  faults       4 of 4 items passed, 31 s

With W24 every check of W23 passes but the pending top-layer item, so
release 2.2 stands OPEN on that item alone. Its final DEF has the prefix
``ae8c4b07b5f45cfc``, equal to A7's. The figures of W23 are below, against
those of W21 on the layout with the rings 3 um apart.

.. table:: Release 2.2, W21 and W23

   ================================  ==================  ==================
   Item                              W21 (4c23af9)       W23 (02fe401)
   ================================  ==================  ==================
   Setup, func and shift, slow       +1.043, +3.380 ns   +1.113, +2.024 ns
   Hold, fast                        +0.088 ns           +0.084 ns
   Power, workload, typical          20.98 mW            21.13 mW
   Placed cells                      57,928              57,993
   IR drop, VDD and VSS              0.219%, 0.190%      0.222%, 0.193%
   Electromigration, worst           2.3%                2.3%
   TM2.bR places                     2                   0
   ================================  ==================  ==================

The layouts moved more than the 2 um of the ring, because every stage from
the floorplan on ran again and the placement and repair took other paths.
The two-lane die of W22 has a setup slack of +0.900 ns against W21's +1.179
ns and a fast hold slack in shift of +0.023 ns against +0.085 ns, still
met.

4. CI run C8
============

C8 ran ``.ci/run`` on a clean clone of commit 446eec2 with an empty
``HOME`` and four cores beside W22, and passed all 14 items in 2,310 s
(39 minutes). Its mutant and coverage figures equal those of W21: 90% and
80% with 7 survivors, 99.51% and 99.08% on the two-lane die, and 86.7% and
80%, 99.52% and 99.08% on the four-lane die. The commits after it change
the version straps, one planted fault and documents, which CI does not
build. C9 ran ``.ci/run`` the same way on commit f20bf46, with the records
of W22 to W24, on eight cores alone, and passed all 14 items in 1,510 s
(25 minutes).
