.. ---------------------------------------------------------------------------
.. signoff_lanes4.rst : first full pass and RTL freeze of the four-lane die
.. ---------------------------------------------------------------------------

====================================================
Runs T1 to T3: first full pass of the four-lane die
====================================================

1. Runs
=======

T1 ran ``make signoff4 NUM_CORES=8 SIGNOFF_ARGS=--record`` in the
development build at commit ae1b8e6, which holds the scripts of run Q12.
It rebuilt the layout from the synthesized netlist (the stage inputs had
changed in comments only) through four scan chains, the clock trees,
routing, fill, seal ring and GDS, ran the whole sign-off of
``signoff/afc_chip4.toml`` in both modes, flat through the pad cells, and
then the project's own checks, in 46 minutes. T2 repeated it at commit
512fec1 with the version tie cells kept through the layout (section 5), in
50 minutes, rebuilding the layout from the floorplan. T2 is the first full
pass that the records and the README quote.
W16, a clean clone of ae1b8e6 with an empty ``build/``, rebuilt the same
four-lane layout: its final DEF (``d229cb469d731259``) and netlist
(``8233a6e8037fc263``) equal T1's.

2. Verdicts
===========

Both runs fail the routing check on its top-layer item alone, the fault of
the check that is pending on the two-lane levels too: it counts the 24
signal ports on the bond pads' TopMetal2 openings. The row for
``afc_chip4`` was added to ``signoff/pending`` after T1 had started, so T1
reads FAIL where T2 reads the item as open. T2 also failed the record check,
because its setup slack had moved by more than 2% of the period from T1's
recorded figures (section 3). T3, ``signoff run --only slack,record
--record`` on T2's build, recorded T2's figures in ``runs/signoff.csv``.

.. code-block:: text

   T1: SIGNOFF FAIL afc_chip4 (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, record
   T2: FAIL  routing      4 of 5 items passed
         fail top_layer: 24 nets above Metal5: bypass on TopMetal2 at 2080.000 3065.000 um, ...
       FAIL  record: setup_slack_ns | 1.0785, recorded as 0.79695 (within 0.194)
       PASS  lvs          23 of 23 items passed, 2135 s
       SIGNOFF FAIL afc_chip4 (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels

Every other check passed in both runs: lock, design, size, bench (12 runs,
``frame_cycles`` 2,204), structure, placement, antenna, crossings (5,444,
all listed), grid, equiv, parasitics, electrical, coverage (99.76% of lines,
99.39% of branches), slack, corners, clocks, sdc, constrained, exceptions,
macros, power, ir, drc, lvs, mutants (90% and 80%), gatesim (24 of 24),
goals and faults (the two planted faults caught). ``rtl`` proved 6,891 of
7,522 registers' next states in T2 and left 631 of 25,654 compare points,
in the lanes' accumulators and products, to 20,000 random cycles, with no
difference.

3. Timing
=========

The worst paths of each mode are listed below, from sign-off's extraction.
T2's layout differs from T1's only where the four version tie cells now
stand and what that moved, and its worst setup path changed from the step
unit to a lane's multiplier.

.. table:: Worst paths of T1 and T2

   ===========================  ========  ========  ====================================================================
   Check                        T1, ns    T2, ns    Path in T2
   ===========================  ========  ========  ====================================================================
   setup, func, slow            +0.797    +1.079    ``g_lane[3].coefficient_new[17]`` to ``filter_product_low[30]``
   hold, func, fast             +0.075    +0.082    ``u_step_unit.step[49]`` to ``g_lane[2].entry_step[1]``
   setup, shift, slow           +3.616    +5.254    ``scan_en`` to ``u_tdm_if.dac_out_shift_q[14]``
   hold, shift, fast            +0.075    +0.082    as in ``func``
   port skew, shift, slow       0.545     0.456     of 1.2 ns, 7,518 port registers
   ===========================  ========  ========  ====================================================================

The clock slew is 55 ps at the typical corner (limit 150). The board
timing summary passed all 84 board path checks at the slow and fast corners
in both runs. The TDM outputs keep the least slack, 5.795 ns for
``tdm_dac_out`` and 5.929 ns for ``tdm_mic_out`` at the slow corner in T2,
against budgets of 14.34 ns.

4. Power, IR drop and electromigration
======================================

The ten SRAMs share the 24 supply pads of the two-lane die. The workload
draws 26.3 mW at the typical corner in T2 (clock network 9.6 mW, SRAMs
6.6 mW), against 18.2 mW on the two-lane die (W12). The static drop of each
rail, from the sign-off's analysis over the six core supply pads of the
rail, is listed below.

.. table:: Static IR drop by rail (T2)

   ======  =====================  ==============================
   Rail    Worst drop             Place
   ======  =====================  ==============================
   VDD     3.26 mV (0.271%)       buffer at (1751, 1172) um
   VSS     2.83 mV (0.236%)       buffer at (1796, 1175) um
   ======  =====================  ==============================

The current through each pad, summed by side of the die (``make
pad-currents``), is listed below. The west and east pads carry most of it,
since the lanes stand against those sides.

.. table:: Core supply current by pad side (T2)

   ======  ==========  ===========  ==========  ==========  ==========
   Rail    West        South        East        North       Total
   ======  ==========  ===========  ==========  ==========  ==========
   VDD     6.93 mA     4.04 mA      7.08 mA     3.74 mA     21.78 mA
   VSS     7.42 mA     3.93 mA      7.67 mA     2.76 mA     21.79 mA
   ======  ==========  ===========  ==========  ==========  ==========

The west and east sides have one pad of each rail, the south and north
sides two. The pads and core ring stay within 2.5% (VDD) and 1.9% (VSS) of
their DC electromigration limits (``make em``). The pad count therefore
holds at the 3% bound with a margin of about ten: the worst drop is 0.27%,
and the most loaded pad carries 7.7 mA. The analysis is static, at the
typical corner with mean currents, the pads' own current is left out, and
the I/O rails are not analysed. T1 gave figures within 1% of these.

5. Own checks
=============

In T1 the four-state run, the scan shift of the final netlist (4 chains,
3,792 shift cycles), utilization (58.1%), electromigration, board timing,
the floorplan and pinout check, the scan enable trace (7,533 scan
flip-flops, the 15 spare flip-flops with both scan pins tied) and the pad
currents passed. The version bit check of the final netlist failed:

.. code-block:: text

   FAIL: bit 0: 0 tie cells, expected 1
   ...
   make signoff: failed: sign-off check-version-bits

The flow's tie fan-out repair, which runs in the floorplan stage, had
replaced the four tie cells of the version field by new cells at their
loads under names of its own (``_53849__5883``), so the bits were still
driven by tie cells of their own next to the read logic, but the check
could no longer find them by name, and a later version change could not
either. From commit 512fec1 the four-lane pad ring script marks the four
cells and their nets dont-touch ahead of that repair. In T2 every own check
passed, the version bits among them:

.. code-block:: text

   FOUR-STATE PASS: no unknown control output from 50 ns after rst_n falls, 5 frames sent, 294 output changes
   SCAN SHIFT PASS: 4 chains, 3792 shift cycles
   version bits: PASS, 4 tie cells of their own for version 2
   board timing: PASS, all 84 board path checks at slow_1p08V_125C and fast_1p32V_m40C meet their budgets.

6. Not run
==========

The hand-off views of the four-lane die are not written yet. The kit's
extra DRC rules were left out as on the two-lane die, and 708 markers where
a bond pad meets its I/O cell were left to their black boxes.

7. RTL freeze
=============

The first full pass met setup by 1.079 ns and hold by 0.082 ns in both modes,
with every board path inside its budget, and called for no RTL change. The
RTL of the four-lane die is therefore frozen as it stands in ``chip4/rtl``
(unchanged since commit 5173495), with the pinout of releases 1.0 to 1.2.
The frozen netlist has 45,416 cells by synthesis and 45,382 by sign-off's
size check, 7,518 of them registers. Placed on the first outline in T2, its
standard cells take 911,602 um2 in 52,522 cells, and with the SRAMs'
2,427,774 um2 they give a core of sqrt(3,339,376 / 0.56) = 2,441.96 um, so
2,442 um square, and a die of 2,442 + 2 x 375 = 3,192 um square at 56%
utilization. That outline is the figure to be locked for the four-lane
level (Bellwort-AFC design specification, section 16.7).

8. Weaknesses found
===================

The ``saturation`` run of the four-lane bench fails at seeds 2 and 3 of the
bench's own randomization, on meeting requests that are aimed at single core
cycles, as the two-lane bench of release 1.2 does at the same seeds.
Sign-off runs seed 1, where every run passes, and the other eleven runs pass
at seeds 2 and 3 too. The meeting times of the vector generator were measured
on the two-lane RTL and still fall on their cycles at four lanes, which the
sequencer's unit bench confirms for the handover at cycle 77.
