.. ---------------------------------------------------------------------------
.. views.rst : hand-off views of the routed die, written and read back
.. ---------------------------------------------------------------------------

================================================
Hand-off views of the release run, and read-back
================================================

1. Views
========

The die is handed to integration as the views below, all written from the
routed layout by ``make views``. The folder is ``VIEWS_DIR`` (``build/views``
by default) and is never committed. Every corner is one of the sign-off
configuration, with the flow's Liberty of the kit for it. The release run W4
wrote them from its own layout, and its SPEF files were still the router's
nominal extraction (section 3).

=================================  =====================================================================
File                               View
=================================  =====================================================================
``afc_chip.gds``                   Die with seal ring and fill, a copy of the final GDS
``afc_chip.lef``                   Abstract: 2,673 um square, 28 pins on the 48 bond pads, blockages
``afc_chip.v``                     Final netlist with the pad ring (pad cells and supply pads)
``afc_chip.pg.v``                  The same with the supply connections of every cell
``afc_chip_<corner>.lib``          Timing model of the die in the ``func`` mode, one per corner
``afc_chip_<corner>.spef``         Sign-off's extraction of the routed layout at the corner
``afc_chip_func.sdc``              Constraints of the ``func`` mode, as in ``constraints/``
``afc_chip_shift.sdc``             Constraints of the ``shift`` mode, as in ``constraints/``
``MANIFEST.sha256``                Hashes of the views above
``views_check.txt``                Record of the read-back (section 4)
=================================  =====================================================================

The abstract has one pin for each of the 24 signal ports and one for each
supply (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, with ``USE POWER`` or
``USE GROUND``), each with one port on every bond pad of its name. The pins
are the 70 by 70 um bond pads on TopMetal2. Metal1 to TopMetal1 are blocked
over the whole die, and TopMetal2 everywhere except the 48 bond pads.

The netlists leave out fill cells, pad fillers, corners and bond pads,
which carry no logic. The timing models are written one corner a session
from the functional constraints without their ``set_driving_cell`` line,
which ``make views`` removes from a copy, and with the parasitics of the
same corner. Their delays carry no derate and give the clock tree as clock
tree paths, so a reader applies the derates of the constraints and
propagated clocks, as it would for a cell.

2. Conditions
=============

The views of the release were written by ``make views``, which ``make
signoff`` runs last, in run W4: a clean clone of commit baea680 (layout N12,
the same as N12's own build), from ``build/flow/results/6_final.odb`` and
``6_final.gds``. They were compared with the figures of W4's own sign-off
run. Writing and read-back took about 2 minutes on 4 threads.

The read-back was first set up on layout N11, the layout of run W3, with
the command below, which took 125 s with no process above 0.6 GB.

.. code-block:: text

   make views VIEWS_DIR=/var/cache/bellwort/views_dev

The views with sign-off's extraction were then written in a development run
on W4's layout, not a release run. It used a scratch clone of commit ccbc2bd
with the changes to the views not yet committed, and copies of W4's
``6_final.odb``, ``6_final.def`` and ``6_final.gds`` and of its sign-off
report and parasitics. The command is below. Writing and read-back took
133 s.

.. code-block:: text

   make views VIEWS_DIR=build/views_w4 VIEWS_RUN=W4 VIEWS_THREADS=4

3. Parasitics
=============

Each SPEF is a copy of sign-off's extraction of its corner, from the
parasitics folder of the sign-off run (``VIEWS_SPEF_DIR``, by default
``build/signoff/afc_chip/parasitics``), which ``make signoff`` fills before
it writes the views. ``make views`` stops before it removes the old views if
the file of any corner is missing. Sign-off extracts the routed layout once
in openroad with the kit's rules (``IHP_rcx_patterns.rules``) and writes it
for every corner with the capacitance scaled in the ``*C_UNIT`` line, so the
slow corner carries the maximum RC and the fast corner the minimum. The
resistance is not scaled. The totals of W4's extraction are listed below.

===============  ===========  ======  =========  =========
Corner           ``*C_UNIT``  Nets    C, pF      R, kohm
===============  ===========  ======  =========  =========
slow_1p08V_125C  1.12 PF      44,639  378.27     7,470.5
typ_1p20V_25C    1 PF         44,639  337.74     7,470.5
fast_1p32V_m40C  0.88 PF      44,639  297.21     7,470.5
===============  ===========  ======  =========  =========

The timing models are written from the same files, one corner a session.
Sign-off's extraction names the 48 bond pads but connects nothing to them,
so it matches the netlists, which leave them out.

In run W4 each SPEF was the router's own extraction of the routed database
with the platform's rules (``rcx_patterns.rules``, equal to the kit's). Those
rules hold one process corner, so the three files were the same nominal
extraction under three names. The read-back scripts were calibrated once by
hand on layout N11 of run W3, with the views' netlist and constraints and
either extraction. The table below gives the worst slack of each case in ns.

====================  =====  ===============  ===============  ===============  ===============
Case                  Side   func slow        shift slow       func fast        shift fast
====================  =====  ===============  ===============  ===============  ===============
Sign-off W3           setup  1.101            2.338            6.021            6.525
Sign-off's SPEF       setup  1.101            2.338            6.021            6.525
Views' SPEF           setup  1.162            2.683            5.959            6.381
Views' SPEF, scaled   setup  0.987            2.371            6.001            6.507
Sign-off W3           hold   0.257            0.257            0.089            0.089
Sign-off's SPEF       hold   0.257            0.257            0.089            0.089
Views' SPEF           hold   0.278            0.273            0.089            0.089
Views' SPEF, scaled   hold   0.260            0.260            0.092            0.088
====================  =====  ===============  ===============  ===============  ===============

With sign-off's parasitics the read-back gave sign-off's figures to the
picosecond, so the netlist, the constraints and the timing set-up match.
The nominal extraction differed most at the slow corner in the ``shift``
mode, whose worst path is the long buffer tree of ``scan_en``, and W4's
read-back therefore allowed 0.4 ns of setup and 0.05 ns of hold. Since the
views carry sign-off's extraction, the margins are 0.001 ns, which covers
only the rounding of the read-back.

4. Read-back
============

``make views-check`` (also run by ``make views``) reads each view once in
the tool that uses it and writes ``views_check.txt``. The table below gives
its results in run W4, with the nominal extraction and the margins of 0.4
and 0.05 ns. Slack is in ns, with the difference from W4's own sign-off
figures in brackets.

==================  ===============================  =================================================  ======
View                Reader                           Result                                             Status
==================  ===============================  =================================================  ======
GDS                 KLayout                          top cell ``afc_chip``, 2,673 um square, 57 layers  PASS
LEF                 openroad                         28 pins (24 signal, 4 supply), 48 ports            PASS
LEF pads            openroad                         48 of 48 at the bond table's centres, TopMetal2    PASS
LEF blockages       openroad                         7 layers, TopMetal2 open on 235,200 um2            PASS
func, slow          sta: netlist, SPEF, kit Liberty  setup 1.061 (+0.008), hold 0.281 (+0.006)          PASS
func, typical       sta                              setup 4.151 (-0.029), hold 0.163 (-0.006)          PASS
func, fast          sta                              setup 5.955 (-0.046), hold 0.092 (+0.005)          PASS
shift, slow         sta                              setup 3.629 (+0.122), hold 0.281 (+0.006)          PASS
shift, typical      sta                              setup 5.889 (-0.027), hold 0.163 (-0.006)          PASS
shift, fast         sta                              setup 6.913 (-0.161), hold 0.092 (+0.005)          PASS
SDC, both modes     sta, with netlist and SPEF       no unmatched object at any corner                  PASS
Liberty, 3 corners  sta                              cell ``afc_chip``, 24 pins, 42 arcs, 24 checks     PASS
Arcs, slow          sta, model against flat          ``tdm_mic_out`` +0.001, ``spi_miso`` +0.002        PASS
Arcs, typical       sta, model against flat          ``tdm_mic_out`` +0.002, ``spi_miso`` +0.002        PASS
Arcs, fast          sta, model against flat          ``tdm_mic_out`` +0.001, ``spi_miso`` +0.000        PASS
==================  ===============================  =================================================  ======

An arc is compared as the latest arrival at the output pad from the
launching clock edge, with 10 pF of load, in the model alone and in flat
timing of the netlist under the model's own constraints (margin 0.02 ns).
The models have no arcs at ``scan_en``, ``test_mode`` and the scan
outputs, which the functional mode holds constant. The record closes with
the line below.

.. code-block:: text

   views check: 27 passed, 0 failed

The record of the development run on W4's layout (section 2) has five more
items. It names the run that built the layout, or else says that no run
record names the build, and it gives the SHA-256 of the layout's DEF
(``VIEWS_DEF``, by default the DEF beside the database) and the commit of
the checkout. The item ``layout`` requires
that DEF among the inputs of sign-off's report, each ``spef`` item requires
the view to equal sign-off's file of its corner, and ``spef rc`` requires
the slow file to differ from the fast one, with more capacitance and no
less resistance. The rows that differ from W4's are listed below, with
slack in ns and the difference from W4's sign-off figures in brackets.

==================  ===============================  ===================================================  ======
View                Reader                           Result                                               Status
==================  ===============================  ===================================================  ======
Layout              Python                           DEF SHA-256 ``72bcc510af0af0ff``, read by sign-off   PASS
SPEF, 3 corners     Python                           each the same as sign-off's file, 44,639 nets        PASS
SPEF, slow to fast  Python                           C 378.27 to 297.21 pF, R 7,470.5 kohm at both        PASS
func, slow          sta: netlist, SPEF, kit Liberty  setup 1.052 (-0.000), hold 0.275 (+0.000)            PASS
func, typical       sta                              setup 4.180 (+0.000), hold 0.169 (+0.000)            PASS
func, fast          sta                              setup 6.001 (+0.000), hold 0.087 (+0.000)            PASS
shift, slow         sta                              setup 3.507 (-0.000), hold 0.275 (+0.000)            PASS
shift, typical      sta                              setup 5.916 (-0.000), hold 0.169 (-0.000)            PASS
shift, fast         sta                              setup 7.074 (+0.000), hold 0.087 (+0.000)            PASS
Arcs, slow          sta, model against flat          ``tdm_mic_out`` +0.002, ``spi_miso`` +0.002          PASS
Arcs, typical       sta, model against flat          ``tdm_mic_out`` +0.002, ``spi_miso`` +0.002          PASS
Arcs, fast          sta, model against flat          ``tdm_mic_out`` +0.000, ``spi_miso`` +0.000          PASS
==================  ===============================  ===================================================  ======

The largest difference from sign-off's slack was 0.045 ps. The record of
that run begins with the first four lines below and closes with the last.

.. code-block:: text

   views check of build/views_w4
   run W4, which built the layout
   layout /var/cache/bellwort/h2/build/flow/results/6_final.odb, DEF /var/cache/bellwort/h2/build/flow/results/6_final.def (SHA-256 72bcc510af0af0ff1938e006498bb7d3779720b0f3cd4e208878d270e28503b1)
   checkout at commit ccbc2bd with uncommitted changes
   views check: 32 passed, 0 failed

5. Failure on bad input
=======================

The read-back was run once on a copy of the views with three faults: the
abstract without the pin ``irq``, ``tdm_mic_in`` misspelt in the
functional constraints, and the fast model renamed as the slow one. It
failed on each, as the lines below show, and exited non-zero.

.. code-block:: text

   FAIL  lef pins                     27 pins (23 signal, 4 supply), 47 ports; pinout 24 signal, 4 supply, 48 bond pads
   FAIL  lef pads                     47 of 48 bond pads at their centre with their use, on TopMetal2; missing irq@928,2568
   FAIL  names func slow_1p08V_125C   afc_chip_func.sdc and the parasitics on the netlist: 1 unmatched, first: Warning 366: afc_chip_func.sdc line 41, port 'tdm_mic_inx' not found.
   FAIL  arc slow_1p08V_125C tdm_mic_out model 64.035 ns, flat 68.264 ns, difference -4.228 (at most 0.02)
   views check: 20 passed, 7 failed

The development run was also given two bad sets of sign-off files. With no
fast corner file in ``VIEWS_SPEF_DIR``, ``make views`` stopped before it
touched the views folder, with the line below.

.. code-block:: text

   FAIL: no extraction of corner fast_1p32V_m40C, build/bad_missing/fast_1p32V_m40C.spef is missing or empty; make signoff writes it

With the slow file copied in as the fast one, and a report whose DEF hash
was changed, the views were written and the read-back failed on the
layout, on the RC of the two corners and on the fast timing, as below.

.. code-block:: text

   FAIL  layout                       DEF SHA-256 72bcc510af0af0ff, not among the DEF read by sign-off
   FAIL  spef rc                      slow_1p08V_125C against fast_1p32V_m40C: C 378.27 to 378.27 pF (ratio 1.000), R 7470.5 to 7470.5 kohm; the two files are the same
   FAIL  sta func fast_1p32V_m40C     setup 5.939 (sign-off 6.001, -0.062), hold 0.088 (sign-off 0.087, +0.001) ns
   FAIL  sta shift fast_1p32V_m40C    setup 6.816 (sign-off 7.074, -0.258), hold 0.088 (sign-off 0.087, +0.001) ns
   views check: 28 passed, 4 failed

6. Release 1.1, run W10
=======================

Run W10 wrote the views of release 1.1 from the patched layout
(``build/eco/flow/results/6_final.odb``, DEF SHA-256 ce1de8bf877ae067...)
with the SPEF of each corner copied from sign-off's extraction, and read
them back. Every check passed, and each corner's slack matched sign-off's to
the picosecond. Run W8, on the layout whose repair had also buffered nets
that the patch did not change, passed the same 32 checks.

.. code-block:: text

   PASS  spef slow_1p08V_125C         the same as build/signoff/afc_chip_eco/parasitics/slow_1p08V_125C.spef; 44786 nets, C unit 1.12 pF, C 385.14 pF
   PASS  spef rc                      slow_1p08V_125C against fast_1p32V_m40C: C 385.14 to 302.61 pF (ratio 1.273), R 7523.3 to 7523.3 kohm
   PASS  sta func slow_1p08V_125C     setup 0.955 (sign-off 0.955, -0.000), hold 0.246 (sign-off 0.246, -0.000) ns
   PASS  sta func fast_1p32V_m40C     setup 6.001 (sign-off 6.001, -0.000), hold 0.086 (sign-off 0.086, -0.000) ns
   PASS  sta shift slow_1p08V_125C    setup 3.534 (sign-off 3.534, +0.000), hold 0.246 (sign-off 0.246, -0.000) ns
   PASS  arc slow_1p08V_125C tdm_mic_out model 68.205 ns, flat 68.203 ns, difference +0.002 (at most 0.02)
   views check: 32 passed, 0 failed

7. Release 1.2, run W12
=======================

Run W12 wrote the views of release 1.2 from the layout of the metal-only
change (``build/metal/flow/results/6_final.odb``, DEF SHA-256
cb32b69989d90567...), with the SPEF of each corner copied from sign-off's
extraction, and read them back. Every check passed, and each corner's slack
matched sign-off's within a picosecond. The record notes uncommitted
changes because ``make signoff`` had written ``doc/board_timing.rst`` and
``runs/signoff.csv`` in the same checkout before the views ran.

.. code-block:: text

   PASS  layout                       DEF SHA-256 cb32b69989d90567, read by sign-off
   PASS  spef slow_1p08V_125C         the same as build/signoff/afc_chip_metal/parasitics/slow_1p08V_125C.spef; 44790 nets, C unit 1.12 pF, C 386.08 pF, R 7527.5 kohm
   PASS  sta func slow_1p08V_125C     setup 0.955 (sign-off 0.955, -0.000), hold 0.246 (sign-off 0.246, -0.000) ns
   PASS  sta func fast_1p32V_m40C     setup 6.000 (sign-off 6.000, +0.000), hold 0.086 (sign-off 0.086, -0.000) ns
   PASS  sta shift slow_1p08V_125C    setup 3.534 (sign-off 3.534, -0.000), hold 0.246 (sign-off 0.246, -0.000) ns
   PASS  arc slow_1p08V_125C tdm_mic_out model 68.205 ns, flat 68.203 ns, difference +0.002 (at most 0.02)
   views check: 32 passed, 0 failed

8. Not checked
==============

The power-aware netlist was written but not read back. sta does not take
its supply connections, and no LVS or power-aware simulation was run on it.
The GDS was read for its top cell, size and layers only, since sign-off
runs DRC and LVS on the same file. No timing model was written for the
``shift`` mode, and the SPI release overlay of the constraints, which only
the board timing reads, is not among the views. The model leaves out path
exceptions with ``-through`` or ``-to``, so it may be tighter than flat
timing on such paths. The abstract carries no antenna figures beyond those
of the bond pads. The views were not read by an integrator's own tools.

The SPEF files are tied to the layout only through the DEF hash in
sign-off's report and the names that the netlist matches, and the database
that the views are written from is taken to be the DEF's own. Sign-off's
corners differ in capacitance alone, so the resistance of the SPEF files is
the same at every corner. A reader that ignores the factor of ``*C_UNIT``
reads the nominal capacitance at every corner, and no integrator's reader
was tried on it. The views of the development run were not handed over.
