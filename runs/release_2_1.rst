.. ---------------------------------------------------------------------------
.. release_2_1.rst : release runs of release 2.1
.. ---------------------------------------------------------------------------

=====================================================
Runs W19, W20, C3 and C4: release 2.1
=====================================================

1. Release run W19
==================

Release 2.1 is commit 8b4e172. W19 ran ``make signoff NUM_CORES=8
BOARD_TIMING_RUN=W19 VIEWS_RUN=W19`` from a clean clone of that commit with
an empty ``build/`` and an empty ``HOME``, from 06:22 to 07:54 UTC on 23
December 2026 (92 minutes). It built and signed off release 1.2 of the
two-lane die (``make signoff-metal``) and then release 2.1 of the four-lane
die (``make signoff21``), each with its own checks. The verdict lines were
as below.

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 709 s
   SIGNOFF OPEN afc_chip_metal (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels
   OPEN  routing      4 of 5 items passed, 725 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 2098.000 3087.000 um, clk on
           TopMetal2 at 1492.000 105.000 um, irq on TopMetal2 at 1088.000 3087.000 um, rst_n on TopMetal2
           at 1088.000 105.000 um, scan_en on TopMetal2 at 1896.000 105.000 um and 19 more
   SIGNOFF OPEN afc_chip4_release_2_1 (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels
   make signoff: every check passed
   make signoff: both dies, every check passed

Release 1.2 was rebuilt as recorded: the final DEFs of releases 1.0, 1.1 and
1.2 have the SHA-256 prefixes ``72bcc510af0af0ff``, ``ce1de8bf877ae067`` and
``cb32b69989d90567``, those of W4, W10 and W12, and its final netlist
``a5fe270501d9e97d``, that of W12. Its sign-off and own checks ended as in
W17.

Release 2.1's final DEF (``8801de07ee67fbd7``) and netlist
(``bf13dcea5160850f``) equal those of V3, on which the record was taken, so
the record check compared the same layout and passed with every figure
equal. Sign-off passed every check but the top-layer item of routing, which
``signoff/pending`` lists as a fault of the check, with the same message as
on release 2.0. The goals passed (die 3,192 by 3,192 um, ``frame_cycles``
2,204, power 21.399 mW against at most 22.3), and so did lock (27 locked
files, the bench among them), design, size (44,842 cells), structure,
placement, bench (12 runs), antenna, grid, crossings (5,448), coverage
(99.76% and 99.39%), equiv, parasitics, electrical, slack, corners,
constrained, clocks, sdc, exceptions, power, IR (0.217% and 0.197%),
macros, rtl (6,903 of 7,527 registers proved, no difference in 64 random
runs), LVS, DRC (main deck and density, with release 2.1's Metal4 fill),
mutants (86.7% and 80%), gate-level runs (24 of 24), faults (4, the missing
partner and the short strap among them) and record.

The own checks of ``make signoff21`` all passed: four-state, scan shift
(4 chains, 3,794 cycles), utilization (57.0%), electromigration (2.3% at
worst), board timing (88 of 88), floorplan and pinout with the version
partners and straps, scan enable (7,537 flip-flops), views (37 read-back
items), pad currents, I/O currents and version bits (version 2).

The worst path of each check, mode and corner is listed below.

.. table:: Worst paths of release 2.1 (run W19)

   =====  =====  ======  ========  ===============================================================
   Check  Mode   Corner  Slack     Path
   =====  =====  ======  ========  ===============================================================
   setup  func   slow    +1.000    lane 3 ``filter_first`` to ``accumulator[52]``
   setup  func   typ     +4.174    lane 3 ``filter_first`` to ``accumulator[51]``
   setup  func   fast    +6.018    lane 3 ``filter_first`` to ``accumulator[52]``
   hold   func   slow    +0.266    step unit ``power_store[10][3]`` to a scan input of lane 2
   hold   func   typ     +0.163    lane 3 ``read_word_a[19]`` to a scan input of ``read_word_a[16]``
   hold   func   fast    +0.077    step unit ``square_first`` to a scan input of ``round_value[35]``
   setup  shift  slow    +3.923    ``scan_en`` to the SPI interface's ``miso_q``
   setup  shift  typ     +5.920    ``scan_en`` to the SPI interface's ``miso_q``
   setup  shift  fast    +6.978    ``scan_en`` to the TDM interface's ``mic_out_shift_q[89]``
   hold   shift  slow    +0.266    as in ``func``
   hold   shift  typ     +0.157    SPI interface ``request_data_q[12]`` to ``write_data_q[12]``
   hold   shift  fast    +0.077    as in ``func``
   =====  =====  ======  ========  ===============================================================

The mutants that survived are listed below with the reason that each
changes nothing that the bench can see. Two are new with release 2.1, and
the others stand as in release 2.0.

.. table:: Surviving mutants of release 2.1 (run W19)

   ==========================================================  =========================================================
   Mutant                                                      Reason
   ==========================================================  =========================================================
   ``howl_enable`` stuck at 1 (``afc_core``)                   The detector's clock runs in every cycle, as in release
                                                               2.0; only power changes (design review, D23)
   ``ready`` set by a clear (``step_unit``)                    The sequencer reads ``ready`` only in a frame, after the
                                                               step unit's start has cleared it
   ``scan_en`` pad stuck at 1                                  In the RTL ``scan_en`` opens clock gates only
   ``newest`` and ``base`` cleared to another constant         Both are loaded before they are read in every sweep
   (``history``)
   ``read_tap`` never reset (``sequencer``)                    It is loaded at the start of every sweep
   ``slot`` bit in the detector's issue, ``square_last`` in    The value is overwritten before it is read
   the step unit's clear
   ==========================================================  =========================================================

2. Release run of sign-off, W20
===============================

W20 ran ``signoff run signoff/afc_chip4_release_2_1.toml --release -j 8``
once on W19's build of release 2.1, with its own output folder, from 07:56
to 08:27 UTC (31 minutes), beside the rebuild of section 3 and C4.

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 628 s
           fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 2098.000 3087.000 um, ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 26 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL afc_chip4_release_2_1 (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

Its lock, goals and record checks passed, and routing failed on the
top-layer item alone, since a release allows no open item. Every other
check passed as in W19.

3. Rebuilt releases
===================

``make rebuild-releases NUM_CORES=3`` ran once in W19's clone after W19,
from 07:56 to 08:00 UTC beside W20. Releases 1.0 to 1.2 were up to date from
W19, so it built release 2.0's layout from the synthesized netlist to its
final DEF and then compared the final DEF of each release with its recorded
SHA-256.

.. code-block:: text

   release 1.0: .../build/flow/results/6_final.def has SHA-256 72bcc510af0af0ff, as recorded
   release 1.1: .../build/eco/flow/results/6_final.def has SHA-256 ce1de8bf877ae067, as recorded
   release 1.2: .../build/metal/flow/results/6_final.def has SHA-256 cb32b69989d90567, as recorded
   release 2.0: .../build/chip4/flow/results/6_final.def has SHA-256 0a4ec09adf36897d, as recorded
   release DEFs: PASS
   make rebuild-releases: every release rebuilt to its recorded DEF

Release 2.0 thus rebuilds from the committed files of release 2.1 to the
final DEF of W17, and releases 1.0 to 1.2 to those of W4, W10 and W12.

4. Continuous integration, C3 and C4
====================================

C3 ran ``.ci/run`` as committed on a clean clone of 8b4e172 with an empty
``HOME`` and ``NUM_CORES=4``, beside W19, from 06:35 to 07:22 UTC (47
minutes on four cores, with eight more taken by W19 and up to four by the
verification runs). A first attempt, started from an environment without
the machine's tool variables, stopped at synthesis for want of the cell
libraries and is not counted.

.. code-block:: text

   ci: 18 passed, 0 failed (model tests, function and coverage checks, flow and pinout checks,
   equivalence, reset trace, four-state run; releases 1.1 and 1.2 model tests, function and coverage
   checks and equivalence; release 2.1 model tests, function and coverage checks, flow, equivalence
   and version bits; release 2.0 lock, flow, equivalence and version bits)

C4 ran the same on a clean clone of commit 3303371, which adds the
verification scripts and records to the release commit, with
``NUM_CORES=4`` beside W20, from 07:56 to 08:35 UTC (39 minutes), and
passed all 18 items with the same ``ci:`` line.

5. Not run
==========

The kit's extra DRC rules were not run on release 2.1 (X2 ran them on
release 2.0). The views were read by the project's read-back alone. IR drop
and electromigration were analysed at the typical corner with mean
currents, and the I/O rails by the project's estimate only. The comparison
of release 2.1's RTL with release 2.0's by the equivalence tool gave no
answer (Runs Z1 to Z9, section 2), and the unit proofs and the bench stand
in for it.
