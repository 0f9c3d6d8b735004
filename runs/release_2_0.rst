.. ---------------------------------------------------------------------------
.. release_2_0.rst : release runs of the four-lane die
.. ---------------------------------------------------------------------------

=========================================
Runs W17, W18, C2 and X2: release 2.0
=========================================

1. Release run W17
==================

Release 2.0 is commit f622bca. W17 ran ``make signoff
NUM_CORES=8 BOARD_TIMING_RUN=W17 VIEWS_RUN=W17`` from a clean clone of that
commit with an empty ``build/`` and an empty ``HOME``, from 00:10 to 01:46
UTC on 23 December 2026 (96 minutes). It built and signed off release 1.2 (``make
signoff-metal``) and then the four-lane die (``make signoff4``), each with
its own checks. The verdict lines were as below.

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 394 s
   SIGNOFF OPEN afc_chip_metal (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels
   make signoff: every check passed
   OPEN  routing      4 of 5 items passed, 945 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 2098.000 3087.000 um, clk on
           TopMetal2 at 1492.000 105.000 um, irq on TopMetal2 at 1088.000 3087.000 um, rst_n on TopMetal2
           at 1088.000 105.000 um, scan_en on TopMetal2 at 1896.000 105.000 um and 19 more
   SIGNOFF OPEN afc_chip4 (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels
   make signoff: every check passed
   make signoff: both dies, every check passed

Release 1.2 was rebuilt as recorded: the final DEFs of releases 1.0, 1.1
and 1.2 have the SHA-256 prefixes ``72bcc510af0af0ff``, ``ce1de8bf877ae067``
and ``cb32b69989d90567``, those of W4, W10 and W12, and release 1.2's final
netlist ``a5fe270501d9e97d``, that of W12. Its sign-off and own checks
ended as in W12 to W16.

The four-lane die was built from the synthesized netlist to the filled GDS
with seal ring. Its final DEF (``0a4ec09adf36897d``) and netlist
(``fee94e8c22f873f2``) equal those of T5, on which the record was taken, so
the record check compared the same layout and passed with every figure
equal. Sign-off passed every check but the top-layer item of routing, which
``signoff/pending`` lists as a fault of the check: its message names 24
nets, the number of signal ports, and the five that it prints stand at the
bond pad centres of the bond table (Pinout and bond table of the four-lane
die, section 3). The goals passed (die 3,192 by 3,192 um, 10,188,864 um2,
``frame_cycles`` 2,204), and so did lock, design, size, structure,
placement, bench (12 runs), antenna, grid, crossings (5,444), coverage
(99.76% and 99.39%), equiv, parasitics, electrical, slack, corners,
constrained, clocks, sdc, exceptions, power (26.22 mW), IR (0.261% and
0.227%), macros, rtl (6,896 of 7,522 registers proved, no difference in 64
random runs), LVS, DRC (main deck and density), mutants (90% and 80%),
gate-level runs (24 of 24), faults and record.

The own checks of ``make signoff4`` all passed: four-state, scan shift
(4 chains, 3,792 cycles), utilization (57.3%), electromigration (2.8% at
worst), board timing (88 of 88, written to the Board timing summary of the
four-lane die), floorplan and pinout (pad order, sides, leads and cells as
frozen), scan enable (7,518 flip-flops through buffers and inverter pairs),
views (37 read-back items, Hand-off views of the four-lane die, section 8),
pad currents, I/O currents and version bits. The worst paths of each mode
and corner equal those of T5 (Runs U1 to U7, T4 and T5, section 8).

2. Release run of sign-off, W18
===============================

W18 ran ``signoff run signoff/afc_chip4.toml --release -j 8`` once on W17's
four-lane build, with its own output folder, in 57 minutes.

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 1102 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL afc_chip4 (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

W18 ran beside the end of W17's sign-off, from 00:56 to 01:52 UTC, with six
threads. Its lock, goals and record checks passed, and routing failed on
the top-layer item alone, since a release allows no open item. Every other
check passed as in W17.

3. Continuous integration, C2
=============================

C2 ran ``.ci/run`` as committed on a clean clone of f622bca with an empty
``HOME`` and ``NUM_CORES=5``, beside W17, from 00:10 to 00:46 UTC
(35 minutes), within the 45 minutes that CI is held to.

.. code-block:: text

   SIGNOFF PARTIAL afc_chip4 (not signed off): 5 passed; not run: gatesim, size, equiv, ...
   SIGNOFF PARTIAL afc_chip4 (not signed off): 4 passed; not applicable: placement; not run: ...
   ci: 14 passed, 0 failed (model tests, function and coverage checks, flow and pinout checks, equivalence,
   reset trace, four-state run; releases 1.1 and 1.2 model tests, function and coverage checks and
   equivalence; four-lane model tests, function and coverage checks, flow, equivalence and version bits)

4. Extra DRC rules, X2
======================

Sign-off leaves the kit's extra DRC rules out at a release of over 10,000
cells. X2 ran them once as a hand-off check, with the configuration
``signoff/afc_chip4_extra_rules.toml`` (``signoff run ... --only drc -j 2``,
its own output folder), on the GDS of run U5, whose final DEF equals the
release layout's (SHA-256 ``0a4ec09adf36897d``). It ran 863 rules of the kit's
deck, against 591 without the extra rules, in 97 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5793 s
           note: not counted: 708 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL afc_chip4_extra_rules (not signed off): 1 passed

The extra rules gave no marker, and the front-end, well and density rules
none either. The back-end rules gave the 708 markers below, all in the
kit's own pad cells where each of the 48 bond pads abuts its I/O cell,
which sign-off treats as black boxes and does not count. They are left as
they are, because the pad ring places the kit's cells as the kit draws
them, and the same markers stand on the two-lane die.

=============  =======  ==============================================
Rule           Markers  Place
=============  =======  ==============================================
Pad.fR_M2      432      9 at each of the 48 bond pads
Pad.fR_M3      48       1 at each bond pad
Pad.fR_M4      48       1 at each bond pad
Pad.fR_M5      48       1 at each bond pad
Pad.fR_TM1     48       1 at each bond pad
Pad.fR_TM2     84       at the bond pads
=============  =======  ==============================================

5. Not run
==========

The views were read by the project's read-back alone, not by an
integrator's tools. IR drop and electromigration were analysed at the
typical corner with mean currents, and the I/O rails by the project's
estimate only. No ATPG patterns were made. The CI of the commits after
f622bca, which change records, documents and pictures alone, runs when
they land.
