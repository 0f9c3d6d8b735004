.. ---------------------------------------------------------------------------
.. views.rst : hand-off views of the routed die, written and read back
.. ---------------------------------------------------------------------------

================================================
Hand-off views of the release run, and read-back
================================================

1. Views
========

The die is handed to integration as the views below, all written from the
routed layout of the release run W4 by ``make views``. The folder is ``VIEWS_DIR``
(``build/views`` by default) and is never committed. Every corner is one of
the sign-off configuration, with the flow's Liberty of the kit for it.

=================================  =====================================================================
File                               View
=================================  =====================================================================
``afc_chip.gds``                   Die with seal ring and fill, a copy of the final GDS
``afc_chip.lef``                   Abstract: 2,673 um square, 28 pins on the 48 bond pads, blockages
``afc_chip.v``                     Final netlist with the pad ring (pad cells and supply pads)
``afc_chip.pg.v``                  The same with the supply connections of every cell
``afc_chip_<corner>.lib``          Timing model of the die in the ``func`` mode, one per corner
``afc_chip_<corner>.spef``         Parasitics of the routed layout, one per corner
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

3. Parasitics
=============

Each SPEF is the extraction of the router on the routed database, with the
platform's rules (``rcx_patterns.rules``, equal to the kit's
``IHP_rcx_patterns.rules``). Those rules hold one process corner, so the
three files are the same nominal extraction under three names. The kit
also ships minimum, nominal and maximum rules generated with Magic for
OpenRCX, which its own flow settings leave unused, and they were not used
here either. Sign-off extracts in openroad with the same rules and scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one (its
SPEF unit). The read-back therefore differs from sign-off, most at the
slow corner in the ``shift`` mode, whose worst path is the long buffer
tree of ``scan_en``.

The read-back scripts were calibrated once by hand, with the views'
netlist and constraints but other parasitics. The table below gives the
worst slack of each case in ns.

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

With sign-off's parasitics the read-back gives sign-off's figures to the
picosecond at all six cases of mode and corner, so the netlist, the
constraints and the timing set-up match. With the views' capacitance scaled
as sign-off scales it, the ``shift`` gap falls from 0.345 to 0.033 ns, and
the rest is the difference between the two extraction engines. The margins
of the comparison are therefore 0.4 ns for setup and 0.05 ns for hold.

4. Read-back
============

``make views-check`` (also run by ``make views``) reads each view once in
the tool that uses it and writes ``views_check.txt``. The table below gives
its results in run W4. Slack is in ns, with the difference from W4's own
sign-off figures in brackets.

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

6. Not checked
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
