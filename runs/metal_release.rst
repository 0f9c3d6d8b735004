.. ---------------------------------------------------------------------------
.. metal_release.rst : runs of the metal-only change of release 1.2
.. ---------------------------------------------------------------------------

=====================================
Release 1.2: metal-only change runs
=====================================

1. Change
=========

Release 1.2 adds CTRL.IRQ_POL and ID version 2 to the die of release 1.1 by
moving pins of placed spare cells and cells of release 1.1 onto other nets
and routing those nets again (Bellwort-AFC design specification, section
15). M1 to M3 are development runs on a copy of W10's build, with the
scripts not yet committed. W12 is the release run from a clean checkout,
and W13 is ``signoff run --release`` on W12's build.

2. Development runs
===================

M1 ran the logic, routing and timing checks of sign-off on the first
patched layout. Routing failed on two Metal2 spacing faults of one rerouted
net, and the fast-corner hold was +0.017 ns, against +0.086 ns in W10:

.. code-block:: text

   fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: eco_net_236 and
        u_core.u_csr.status_q[2] at 1527.898 1169.512 um, eco_net_236 and
        u_core.u_sequencer.read_tap[4] at 1525.497 1260.233 um
   func fast_1p32V_m40C  hold 0.017491  spare_csr_0_flop/SCD  from u_core.u_csr.mu_q[35]$_DFFE_PN1P_/Q

The scratch routing session had reported no fault against the held wiring.
Both held nets have bracketed names, which the database keeps escaped, so
the patch rectangles of such nets were not added to their special wiring,
and the router saw no metal where the rectangles stand. The same miss gave
7,430 faults between held shapes alone, which the session then ignored. The
names are now matched without their escapes, the session stops on any fault
between held shapes, and the spliced layout is checked by the router's rule
check around each rerouted net, with a violation kept clear in the next
round. The check was seen to find both faults of M1 before the names were
fixed.

The hold miss came from the scan stitch. The spare flip-flop sits on a leaf
of the CTRL clock gate, later than the leaf of ``mu_q[35]``, which shifted
into it. The spare is now stitched after ``ctrl_q[0]``, on its own leaf.

M2 ran the layout, timing and deck checks on M1's layout: DRC and LVS
passed, and power and IR stopped because the bench of release 1.1 expected
ID 0xAFC0_0112 and the final netlist read 0xAFC0_0122 (the bench patch of
release 1.2 was not yet in the copy). M3 ran the logic, routing and timing
checks after both fixes: frozen, equiv, routing (the pending item aside),
antenna, slack, clocks and electrical passed, with hold back at +0.086 ns.

.. table:: Development runs

   ====  =================  ===============  ==========  ==========================================
   Run   Setup func/shift   Hold (fast)      Routing     Result
   ====  =================  ===============  ==========  ==========================================
   M1    +0.955 / +3.534    +0.017           2 faults    rule check and scan stitch changed
   M2    +0.955 / +3.534    +0.017           2 faults    DRC, LVS clean; power stopped on the bench
   M3    +0.955 / +3.534    +0.086           clean       release candidate
   ====  =================  ===============  ==========  ==========================================

3. Release run W12
==================

W12 ran ``make signoff`` from a clean clone of commit fee6dc3 with an empty
``build/``:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record BOARD_TIMING_RUN=W12 VIEWS_RUN=W12
   real 70m21s

It rebuilt release 1.0, then release 1.1, whose DEF equals W10's, which is
the second build that agrees with it, and then the stages of release 1.2:

.. code-block:: text

   metal ECO start: .../build/eco/flow/results/6_final.def equals release 1.1's layout
   metal ECO: 20 nets touched, 15 of them had wires
   metal ECO: 44933 nets held as special wiring (672611 shapes), 20 to route
   metal ECO: top layer Metal3: 0 routing violations, 0 antenna violations
   metal ECO check: 0 violations name a rerouted net
   metal ECO: 0 antenna violations
   layers that the revision changes (9): Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

The sign-off ends SIGNOFF OPEN, with the pending top-layer item the only
one open, and every own check passed:

.. code-block:: text

   SIGNOFF OPEN afc_chip_metal (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FOUR-STATE PASS: no unknown control output from 50 ns after rst_n falls, 5 frames sent, 294 output changes
   SCAN SHIFT PASS: 4 chains, 2996 shift cycles
   scan enable check: PASS (5928 scan flip-flops, 9 spares with both scan pins tied, ...)
   board timing: PASS, all 84 board path checks at slow_1p08V_125C and fast_1p32V_m40C meet their budgets.
   views check: 32 passed, 0 failed
   make signoff: every check passed

The four-state run of the final netlist read ID 0xAFC0_0122 and ``irq`` at
0, 1 and 0 with IRQ_POL at 0, 1 and 0. The chip bench's ``saturation`` test of
release 1.2 adds the ``bypass`` edge at the handover of a clamped DAC group
at the pads, which the record of release 1.1 lists as not run: a rise of
the strap a cycle before the handover drops the group and leaves SATURATED
clear, and a rise in the cycle of the handover lets both stand, at times
measured on the RTL. It passed on the RTL and on the synthesized and final
netlists (the ``bench`` and ``gatesim`` items of ``test=saturation``) in
W12 and again in W14. The rtl check leaves 401 of 19,591
compare points on random cycles, against 399 in W10. The board timing
summary was written again from W12's build once W12 was in the run table,
so that it names the run; its figures are those of the first writing.

The final results of W12 are listed below.

.. table:: Final results of release 1.2, run W12, first 16 hex digits of SHA-256

   ================ ==================
   File             SHA-256
   ================ ==================
   ``6_final.def``  cb32b69989d90567
   ``6_final.gds``  67e671ec2d3b2d4e
   ``6_final.v``    a5fe270501d9e97d
   ================ ==================

4. Frozen figures and masks
===========================

Sign-off compared the final layout with release 1.1's under ``[frozen]``
(ports, pin shapes, pin order, outline, placement, base layers and clock
tree, with the spare flip-flop listed as a new clock sink) and the layers
TopVia1, TopMetal1, TopVia2 and TopMetal2. The figures are below.

.. table:: Frozen figures, run W12

   ===============  =====  ==============================================================
   Figure           W12    Made of
   ===============  =====  ==============================================================
   cells_added      0      --
   cells_removed    0      --
   cells_resized    0      --
   cells_moved      0      --
   nets_rerouted    20     5 new nets, 4 nets whose load moved to a spare, 3 source nets,
                           clock leaf, reset, scan enable, a scan data net, 4 tie nets
   ===============  =====  ==============================================================

The rerouted nets had wiring on Metal1 to Metal5 before and have it on
Metal1 to Metal3 after, so the revision changes the nine masks Metal1 to
Metal5 and Via1 to Via4. Five of the nets had wiring on Metal5
(``eco_net_10``, ``eco_net_216``, ``_16314_``, ``net5849`` and
``u_core.u_csr.ctrl_q[0]``), which goes when they are routed again, so
Metal5 and Via4 could not be held while whole nets are rerouted. Three of
the five, ``eco_net_10``, ``eco_net_216`` and ``_16314_``, are two-pin
nets whose only load moved to a spare's output, so their whole route,
Metal5 included, was the connection that changed; keeping it would have
needed its ends cut and joined to the spare's pins, which the flow cannot
do. ``net5849`` only gained the spare flip-flop's data input, and
``ctrl_q[0]`` lost the scan input of ``notch_c_q[62]``, a branch on Metal1
to Metal3; their Metal5 trunks do not touch the change and would stay with
a router that adds a branch to a kept route. The top metals and their vias
and every base layer are unchanged. The change uses five of the 90 spare
logic cells (specification, section 15.7).

5. Paths through the change
===========================

``make metal-paths`` timed every register that the change reaches, with
W12's extraction. The worst paths of the die are those of release 1.1:
setup +0.954 ns into ``errors_clamped[2]`` at the slow corner, and hold
+0.086 ns into ``ram_read``'s scan data at the fast corner.

.. table:: Worst slack into each register of the change, mode func, run W12 (ns)

   ================================= ============ =========== ============ ===========
   Register                          Setup, slow  Hold, slow  Setup, fast  Hold, fast
   ================================= ============ =========== ============ ===========
   ``u_csr.irq_q``                   +6.381       +1.180      +8.370       +0.392
   ``u_spi_if.reply_q[4]``           +1.753       +0.791      +6.766       +0.282
   ``u_spi_if.reply_q[5]``           +1.596       +0.735      +6.624       +0.266
   ``u_spi_if.reply_q[8]``           +2.277       +0.779      +6.861       +0.280
   ``spare_csr_0_flop`` (IRQ_POL)    +5.797       +2.279      +8.134       +0.750
   ``u_csr.notch_c_q[62]``           +5.662       +2.445      +8.071       +0.826
   ================================= ============ =========== ============ ===========

The worst setup path into ``irq_q`` starts at the IRQ_POL flip-flop, and
the worst paths into the read-data registers start at the SPI address
register. The clock arrivals at the flip-flops spread by 0.611 ns at the
slow corner and 0.221 ns at the fast one, as in W10.

6. Release run of sign-off, W13
===============================

W13 ran ``signoff run signoff/afc_chip_metal.toml -j 8 --release --out
build/signoff/afc_chip_metal.release`` once on W12's build, in 54 minutes.
It ends SIGNOFF FAIL with 31 checks passed and routing failed on the
pending top-layer item alone, since a release allows no open item. Its
lock, goals and record checks passed, the record against the figures that
W12 wrote into ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL afc_chip_metal (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

7. Rebuild W14
==============

W14 ran ``make signoff NUM_CORES=8`` from a clean clone of commit 64751a0,
whose changes after fee6dc3 leave every input of the layout as it was,
with an empty ``build/``, in 36 minutes, to try the pending top-layer item
again. It rebuilt releases 1.0 and 1.1, whose DEFs equal W4's and W10's as
the stages check, and release 1.2 with the same stage messages as W12. Its
final DEF (``cb32b69989d90567``) and netlist (``a5fe270501d9e97d``) equal
W12's. Its GDS hash (``7676600994621f7c``) differs from W12's, since the
GDS header records the time of writing; the two GDS files were not compared
shape by shape. The sign-off ends as W12's, with the record check now
reading W12's figures, and every own check passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 151 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN afc_chip_metal (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels
   make signoff: every check passed

``signoff run --only routing``, each with its own ``--out``, on W14's
layouts of releases 1.0 (``signoff/afc_chip.toml``) and 1.1
(``signoff/afc_chip_eco.toml``) passed 4 of 5 items and left top_layer open
with the same 24 ports. Sign-off 1.6d thus still counts the bond pads'
TopMetal2 openings as signal wiring on every layout of the die.

8. Rebuild W15 after the four-lane sources
==========================================

W15 ran ``make signoff NUM_CORES=8`` from a clean clone of commit 5173495,
which adds the four-lane die beside the two-lane sources, with an empty
``build/``, in 41 minutes. That commit makes the flow's configuration file
and the level's sign-off folder make variables, with the two-lane values as
defaults, and lets synthesis keep cells that a configuration names, which
the two-lane configuration leaves empty. The rebuild shows that none of
this reaches the releases' layouts. The final DEFs of releases 1.0, 1.1 and
1.2 are listed below with the runs that they equal.

.. table:: Final files of W15

   ======================  ====================  ==========
   File                    SHA-256 (first 16)    Equals
   ======================  ====================  ==========
   Release 1.0 DEF         ``72bcc510af0af0ff``  W4
   Release 1.1 DEF         ``ce1de8bf877ae067``  W10
   Release 1.2 DEF         ``cb32b69989d90567``  W12
   Release 1.2 netlist     ``a5fe270501d9e97d``  W12
   ======================  ====================  ==========

The sign-off ends as W14's, and every own check passed:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 192 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN afc_chip_metal (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels
   make signoff: every check passed

From the next commit on, ``make signoff`` runs release 1.2 as
``make signoff-metal`` and then the four-lane die.

W16 ran ``make signoff NUM_CORES=6`` from a clean clone of commit ae1b8e6,
which holds the four-lane flow, with an empty ``build/``. Its part for the
two-lane die ended as W15's: the final DEFs of releases 1.0, 1.1 and 1.2
and the 1.2 netlist have the hashes of the table above, ``SIGNOFF OPEN
afc_chip_metal (not signed off): 31 passed; open: routing``, and every own
check passed. It then rebuilt the four-lane layout, whose final DEF and
netlist equal those of run T1 (Runs T1 and T2, first full pass of the
four-lane die), and was stopped in that die's sign-off, which T1 had
already run on the same layout.

9. Failing bench seeds
======================

The ``saturation`` run of the release 1.2 bench fails at the bench's seeds 2
and 3, as the four-lane bench did before runs H1 to H5 (Runs H1 to H5,
meeting requests of the four-lane bench). The cause is the same and lies in
the bench, not in the RTL: the vectors aim each meeting request a fixed time
in ns after the BCLK edge of the frame's tick, chosen at seed 1, and the
seed moves the phase of ``clk`` against ``tdm_bclk`` by up to a core cycle.
At seed 2 an IRQ_POL write then lands one cycle before SATURATED is set, and
at seed 3 a ``bypass`` edge one cycle before the handover, and the RTL gives
the outcome that the interface specification (section 5) states for the
cycle in which each request lands. Run H5 traced both seeds on the release
1.2 sources made by ``make metal-source`` and found the same cycles as on the
four-lane die. The released bench and vectors stay as they are. Sign-off
runs seed 1, at which every run passes and the requests land in the cycles
that the vectors aim at (traced in H5), so W12's verdict stands. This is listed as a weakness of the released
bench, which the four-lane bench has corrected by aiming its requests in
core cycles counted at the pads.

10. Not run
===========

The extra DRC rules stay off as in release 1.1, and the 708 markers in the
bond pad and I/O cells are left to their black boxes. The metal fill of
Metal1 to Metal5 was drawn again, and the fill of the top metals, Activ and
GatPoly was taken from W10's GDS, which DRC then checked whole. The
meetings of an IRQ_POL write with a STATUS change were run at the pads for
SATURATED alone, and for all four sources in the unit bench. No partial
rerouting that keeps the Metal4 and Metal5 wiring of a changed net was
tried.
