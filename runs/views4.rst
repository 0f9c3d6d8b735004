.. ---------------------------------------------------------------------------
.. views4.rst : hand-off views of the four-lane die and their read-back
.. ---------------------------------------------------------------------------

===================================
Hand-off views of the four-lane die
===================================

1. Views
========

The four-lane die ``afc_chip4`` is handed to integration as the same views
as release 1.2, written from its routed layout by ``make chip4-views`` into
``build/chip4/views``, which is never committed. ``make signoff4`` runs the
same target among its own checks, after the sign-off command, with the
layout, report and extraction of that run. Sections 1 to 7 record a trial
on the first-pass layout (run T2, die 3,170 um square). Section 8 records
the views of release 2.0, which release run W17 wrote from the release
layout (die 3,192 um square).

The views of the trial are listed below with their size and the first 16
digits of their SHA-256, as ``MANIFEST.sha256`` gives them in full.

=================================  ===========  ====================  ==============================================================
File                               Bytes        SHA-256               View
=================================  ===========  ====================  ==============================================================
``afc_chip.gds``                   220,427,786  ``9e76a6427ab0c821``  Die with seal ring and fill, a copy of T2's final GDS
``afc_chip.lef``                   11,271       ``24ee7694d7284fcb``  Abstract: 3,170 um square, 28 pins on the 48 bond pads
``afc_chip.v``                     8,384,895    ``785d7ec2246c0215``  Final netlist with the pad ring, 58,605 instances
``afc_chip.pg.v``                  10,145,077   ``d1c26da95ca8a1e6``  The same with the supply connections of every cell
``afc_chip_slow_1p08V_125C.lib``   44,931       ``afb680f1a5dfc649``  Timing model of the die in ``func``, slow corner
``afc_chip_typ_1p20V_25C.lib``     44,467       ``ba5e07a36db03a52``  Timing model, typical corner
``afc_chip_fast_1p32V_m40C.lib``   44,845       ``763fe4e429a92c4e``  Timing model, fast corner
``afc_chip_slow_1p08V_125C.spef``  59,660,497   ``7ea2145775450bbb``  Sign-off's extraction, slow corner
``afc_chip_typ_1p20V_25C.spef``    59,660,494   ``4fe10b42a85cba3d``  Sign-off's extraction, typical corner
``afc_chip_fast_1p32V_m40C.spef``  59,660,497   ``3b34ed8330189471``  Sign-off's extraction, fast corner
``afc_chip_func.sdc``              7,940        ``19911c4d1bd22b42``  Constraints of the ``func`` mode, as in ``constraints/``
``afc_chip_shift.sdc``             3,229        ``0ae9b5b2291d368f``  Constraints of the ``shift`` mode, as in ``constraints/``
=================================  ===========  ====================  ==============================================================

The GDS and both SDC files have the hashes that T2's sign-off report lists
for its inputs. The netlists contain the ten SRAMs and the 48 pad cells
(16 input, 8 output and 24 supply pads), and leave out fill, pad fillers,
corners and bond pads. The four-lane die keeps the top module ``afc_chip``,
so its views carry the same file, cell and library names as those of
release 1.2 and are told apart by their folder and their hashes.

2. Conditions
=============

The trial ran in a separate checkout of commit a5034b2 on 22 December
2026, with a copy of T2's build: the flow results (``6_final.odb``,
``6_final.def`` and ``6_final.gds``) and sign-off's folder of the level
(``report.json`` and ``parasitics/``). The DEF's SHA-256
(``08df1801b2e0cc88``) is the one that T2's sign-off report lists. The
command below passes the layout, report and extraction as ``make
signoff4`` does. It took 79 s on 3 threads, and its largest process took
0.61 GB.

.. code-block:: text

   make chip4-views VIEWS_RUN=T2 VIEWS_THREADS=3 \
     VIEWS_ODB=$PWD/build/chip4/flow/results/6_final.odb \
     VIEWS_GDS=$PWD/build/chip4/flow/results/6_final.gds \
     VIEWS_SIGNOFF_REPORT=build/signoff/afc_chip4/report.json \
     VIEWS_SPEF_DIR=build/signoff/afc_chip4/parasitics

The views take every setting of the four-lane die from the variables of
``make chip4-TARGET``: the level (and with it the sign-off configuration,
its corners and sign-off's folder), the flow configuration with the die
outline and the kit's Liberty of each corner, the views folder and the
pinout document. The die shares the constraints of both modes with
release 1.2.

The first attempt, at commit 2275a28, held the abstract to the bond table
of the two-lane die, because the read-back named that pinout document
itself. It failed on the bond pads alone, as below. The read-back now takes
the die's own pinout document (``PINOUT_DOC``), and the four-lane pads
pass.

.. code-block:: text

   FAIL  lef pads                     0 of 48 bond pads at their centre with their use, on TopMetal2; missing IOVDD@105,2224 IOVSS@105,2062 VSS@105,1900 VDD@105,1738

3. Parasitics
=============

Each SPEF is a copy of sign-off's extraction of its corner from T2. It is
one extraction of the routed die, written for every corner with the
capacitance scaled in the ``*C_UNIT`` line, so the three files differ in
that line alone and the slow file differs from the fast one. Their totals
are listed below.

===============  ===========  ======  =========  =========
Corner           ``*C_UNIT``  Nets    C, pF      R, kohm
===============  ===========  ======  =========  =========
slow_1p08V_125C  1.12 PF      58,772  547.64     9,979.1
typ_1p20V_25C    1 PF         58,772  488.96     9,979.1
fast_1p32V_m40C  0.88 PF      58,772  430.29     9,979.1
===============  ===========  ======  =========  =========

The 24 nets between the signal ports and their pad cells have no
parasitics, because the extraction names the bond pads but connects
nothing to them. The model takes the board load of the constraints on
those ports.

4. Read-back
============

``make chip4-views-check``, which ``make chip4-views`` runs after
writing, reads each view in the tool that uses it and writes
``views_check.txt``. The trial passed all 37 items, and the table below
gives the results. Slack is in ns, with the difference from T2's sign-off
figures in brackets.

==================  ===============================  ==========================================================  ======
View                Reader                           Result                                                      Status
==================  ===============================  ==========================================================  ======
Layout              Python                           DEF SHA-256 ``08df1801b2e0cc88``, read by sign-off          PASS
GDS                 KLayout                          top cell ``afc_chip``, 3,170 um square, 57 layers           PASS
LEF                 openroad                         3,170 um square, 28 pins (24 signal, 4 supply), 48 ports    PASS
LEF pads            openroad                         48 of 48 at the four-lane bond table's centres, TopMetal2   PASS
LEF blockages       openroad                         7 layers, TopMetal2 open on 235,200 um2                     PASS
SPEF, 3 corners     Python                           each the same as sign-off's file, 58,772 nets               PASS
SPEF, slow to fast  Python                           C 547.64 to 430.29 pF, files differ                         PASS
func, slow          sta: netlist, SPEF, kit Liberty  setup 1.079 (-0.000), hold 0.261 (-0.000)                   PASS
func, typical       sta                              setup 4.191 (+0.000), hold 0.157 (-0.000)                   PASS
func, fast          sta                              setup 6.018 (+0.000), hold 0.082 (+0.000)                   PASS
shift, slow         sta                              setup 2.292 (+0.000), hold 0.261 (-0.000)                   PASS
shift, typical      sta                              setup 5.044 (+0.000), hold 0.157 (-0.000)                   PASS
shift, fast         sta                              setup 6.558 (-0.000), hold 0.082 (+0.000)                   PASS
SDC, both modes     sta, with netlist and SPEF       no unmatched object at any corner                           PASS
Liberty, 3 corners  sta                              cell ``afc_chip``, 24 pins, 42 arcs, 24 checks              PASS
Arcs, 3 corners     sta, model against flat          at most 0.002 ns apart (section 5)                          PASS
Arcs, slow to fast  Python                           both ports earlier in the fast model (section 5)            PASS
Periods             Python                           each clock shorter in the fast model (section 5)            PASS
==================  ===============================  ==========================================================  ======

The worst ``shift`` slack at the slow corner (2.292 ns) is the recovery of
the flip-flops' resets from ``rst_n``, which the read-back counts with
setup as sign-off's figure does. The worst setup path alone has 5.254 ns,
the figure of the run table. Every SDC matched the netlist, and the
slack of each mode differs from that of the other mode at every corner, so
each file is the constraints of its own mode. The record names the run,
the layout with the full hash of its DEF, and the commit, in lines such as
those below, and closes with the last.

.. code-block:: text

   views check of build/chip4/views
   run T2, which built the layout
   checkout at commit a5034b2
   views check: 37 passed, 0 failed

5. Timing models by corner
==========================

Each timing model is written in a session of its own, which reads only the
Liberty of its corner (the kit's cells, SRAMs and pads), the functional
constraints without ``set_driving_cell`` and the SPEF of the same corner.
The three write sessions of the trial each read five Liberty files and one
SPEF, and their own timing gave setup slack of 1.077, 4.191 and 6.018 ns
and hold slack of 0.260, 0.157 and 0.082 ns at the slow, typical and fast
corners, within 2 ps of sign-off's figures.

The clock-to-output arcs of two ports are listed below in ns, from the
launching clock edge to the port with 10 pF of load. Each arc of the model
is within 0.002 ns of flat timing of the netlist under the model's own
constraints at the same corner, and the fast model's arcs are less than
half the slow model's.

=================  ==============  =========  =========  =========
Port               Launched by     Slow       Typical    Fast
=================  ==============  =========  =========  =========
``tdm_mic_out``    ``bclk`` fall   8.033      4.937      3.353
``spi_miso``       ``sclk`` fall   6.800      4.155      2.820
=================  ==============  =========  =========  =========

The read-back also compares the minimum period of each clock pin in the
slow and fast models, as the table below gives it in ns. The slow period of
``clk`` is the 9.708 ns period less the 1.077 ns of setup slack of its
write session.

=============  =========  =========  =========
Clock pin      Slow       Typical    Fast
=============  =========  =========  =========
``clk``        8.631      5.517      3.690
``spi_sclk``   7.431      6.870      6.606
``tdm_bclk``   16.221     12.866     10.899
=============  =========  =========  =========

To see what the separate sessions prevent, the fast model was written once
more in a scratch session with the slow and fast corners both loaded and
the fast corner named for the model. Its output arcs equal those of the
fast model above, but its minimum period of every clock is the slow one
(8.631, 7.431 and 16.221 ns). The read-back fails such a model on the three
periods (section 6).

6. Failure on bad input
=======================

The read-back was run on four copies of the trial's views, each with one
kind of fault, and failed every time with a non-zero exit. The first copy
carries the fast model written with both corners loaded (section 5).

.. code-block:: text

   FAIL  period corners clk           minimum period slow_1p08V_125C 8.631 ns, fast_1p32V_m40C 8.631 ns, fast shorter by +0.000
   FAIL  period corners spi_sclk      minimum period slow_1p08V_125C 7.431 ns, fast_1p32V_m40C 7.431 ns, fast shorter by +0.000
   FAIL  period corners tdm_bclk      minimum period slow_1p08V_125C 16.221 ns, fast_1p32V_m40C 16.221 ns, fast shorter by +0.000
   views check: 34 passed, 3 failed

The second copy carries the slow model renamed as the fast one, which is a
fast view with every slow delay.

.. code-block:: text

   FAIL  arc fast_1p32V_m40C spi_miso model 56.800 ns, flat 52.820 ns, difference +3.980 (at most 0.02)
   FAIL  arc fast_1p32V_m40C tdm_mic_out model 69.033 ns, flat 64.353 ns, difference +4.680 (at most 0.02)
   FAIL  arc corners spi_miso         model slow_1p08V_125C 56.800 ns, fast_1p32V_m40C 56.800 ns, fast earlier by +0.000
   FAIL  arc corners tdm_mic_out      model slow_1p08V_125C 69.033 ns, fast_1p32V_m40C 69.033 ns, fast earlier by +0.000
   FAIL  period corners clk           minimum period slow_1p08V_125C 8.631 ns, fast_1p32V_m40C 8.631 ns, fast shorter by +0.000
   FAIL  period corners spi_sclk      minimum period slow_1p08V_125C 7.431 ns, fast_1p32V_m40C 7.431 ns, fast shorter by +0.000
   FAIL  period corners tdm_bclk      minimum period slow_1p08V_125C 16.221 ns, fast_1p32V_m40C 16.221 ns, fast shorter by +0.000
   views check: 30 passed, 7 failed

The third copy carries the slow SPEF as the fast one and the constraints
of the two modes swapped. It failed on the fast extraction, on the slow and
fast files being the same, on the timing of both modes at every corner and
on the fast arcs. Five of its ten failed items are below.

.. code-block:: text

   FAIL  spef fast_1p32V_m40C         differs from build/signoff/afc_chip4/parasitics/fast_1p32V_m40C.spef; 58772 nets, C unit 1.12 pF, C 547.64 pF, R 9979.1 kohm
   FAIL  spef rc                      slow_1p08V_125C against fast_1p32V_m40C: C 547.64 to 547.64 pF (ratio 1.000), R 9979.1 to 9979.1 kohm; the two files are the same
   FAIL  sta func slow_1p08V_125C     setup 2.292 (sign-off 1.079, +1.214), hold 0.261 (sign-off 0.261, -0.000) ns
   FAIL  sta shift slow_1p08V_125C    setup 1.079 (sign-off 2.292, -1.214), hold 0.261 (sign-off 0.261, -0.000) ns
   FAIL  sta func fast_1p32V_m40C     setup 6.451 (sign-off 6.018, +0.433), hold 0.084 (sign-off 0.082, +0.002) ns
   views check: 27 passed, 10 failed

The fourth is the check of the first attempt against the two-lane pinout
(section 2).

7. Not checked
==============

The trial did not run ``make signoff4`` as a whole. Its views step was run
alone on T2's sign-off results, with the variables that ``make signoff4``
passes. The power-aware netlist was written but not read back, and the GDS
was read for its top cell, size and layers only, because sign-off runs DRC
and LVS on the same file. No timing model was written for the ``shift``
mode, the model leaves out path exceptions with ``-through`` or ``-to``, and
the comparison of corners covers the arcs of two ports and the minimum
periods only. The resistance of the SPEF files is the same at every
corner, and a reader that ignores ``*C_UNIT`` reads the nominal
capacitance. The views were not read by an integrator's own tools, and
none were handed over.

8. Release views, run W17
=========================

Release run W17 (``make signoff`` from a clean clone of commit f622bca)
wrote the views of release 2.0 from the release layout, whose final DEF has
the SHA-256 ``0a4ec09adf36897d``, and read each back. All 37 read-back items
passed. The views are listed below with their size and the first 16 digits
of their SHA-256.

=================================  ===========  ====================  ==============================================================
File                               Bytes        SHA-256               View
=================================  ===========  ====================  ==============================================================
``afc_chip.gds``                   222,528,532  ``d835c13a2b4280c6``  Die with seal ring and fill, a copy of W17's final GDS
``afc_chip.lef``                   11,271       ``ecf2759854778fa1``  Abstract: 3,192 um square, 28 pins on the 48 bond pads
``afc_chip.v``                     8,441,407    ``cbbc4eb72e34777a``  Final netlist with the pad ring
``afc_chip.pg.v``                  10,217,189   ``88a0fa464ba73388``  The same with the supply connections of every cell
``afc_chip_slow_1p08V_125C.lib``   44,886       ``4fc508c5e0f97790``  Timing model of the die in ``func``, slow corner
``afc_chip_typ_1p20V_25C.lib``     44,490       ``7d973fe4b1f40f4d``  Timing model, typical corner
``afc_chip_fast_1p32V_m40C.lib``   44,866       ``fdda62e2fd1a78a8``  Timing model, fast corner
``afc_chip_slow_1p08V_125C.spef``  60,584,440   ``7de55b62cad173ea``  Sign-off's extraction, slow corner
``afc_chip_typ_1p20V_25C.spef``    60,584,437   ``27a497bd28ad9c19``  Sign-off's extraction, typical corner
``afc_chip_fast_1p32V_m40C.spef``  60,584,440   ``853df3dc05f9eb71``  Sign-off's extraction, fast corner
``afc_chip_func.sdc``              7,940        ``19911c4d1bd22b42``  Constraints of the ``func`` mode, as in ``constraints/``
``afc_chip_shift.sdc``             3,229        ``0ae9b5b2291d368f``  Constraints of the ``shift`` mode, as in ``constraints/``
=================================  ===========  ====================  ==============================================================

The main read-back results of W17 are given below.

.. code-block:: text

   PASS  layout                       DEF SHA-256 0a4ec09adf36897d, read by sign-off
   PASS  lef outline                  3192.000 x 3192.000 um, die 3192 x 3192
   PASS  lef pads                     48 of 48 bond pads at their centre with their use, on TopMetal2
   PASS  gds read                     top cells afc_chip, 3192.000 x 3192.000 um, 57 layers, 457 cells
   PASS  spef rc                      slow_1p08V_125C against fast_1p32V_m40C: C 565.31 to 444.17 pF (ratio 1.273)
   PASS  sta func slow_1p08V_125C     setup 1.056 (sign-off 1.056, -0.000), hold 0.295 (sign-off 0.295, +0.000) ns
   PASS  sta func fast_1p32V_m40C     setup 6.100 (sign-off 6.100, +0.000), hold 0.083 (sign-off 0.083, +0.000) ns
   PASS  sta shift fast_1p32V_m40C    setup 6.076 (sign-off 6.076, +0.000), hold 0.083 (sign-off 0.083, +0.000) ns
   PASS  arc corners tdm_mic_out      model slow_1p08V_125C 68.950 ns, fast_1p32V_m40C 64.288 ns, fast earlier by +4.661
   PASS  period corners clk           minimum period slow_1p08V_125C 8.654 ns, fast_1p32V_m40C 3.608 ns, fast shorter by +5.045
   views check: 37 passed, 0 failed

What section 7 lists as not checked in the trial holds for the release
views too: the power-aware netlist is written but not read back, no timing
model is written for the ``shift`` mode, and the 24 nets between the signal
ports and their pad cells have no parasitics in sign-off's extraction.
