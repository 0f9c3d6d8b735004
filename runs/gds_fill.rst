.. ---------------------------------------------------------------------------
.. gds_fill.rst : GDS merge, seal ring and density fill
.. ---------------------------------------------------------------------------

===============================
Runs F1 to F3: GDS and fill
===============================

1. GDS
======

``make gds`` streams ``6_final.def`` with the layouts of the standard cells,
pads, bond pads and the three SRAMs (``6_1_merged.gds``). The kit's
``sealring.py`` then draws a seal ring of the die's size, and
``flow/gds_finish.py`` adds it and the fill to the design's top cell as plain
shapes, so that the GDS holds no cell that the database lacks. The final
``6_final.gds`` has the one top cell ``afc_chip``.

The kit's ``filler.py`` is slow on a die of this size, so the fill is our
own, in tiles of 300 um on one fixed grid, each tile filled 0.5 um inside its
edges so that shapes of two tiles keep their space. Activ fill (3.4 um
squares, 5 um pitch) stays 2 um from every cell outline, so it falls only in
the SRAM halos, between core and pads and between pads and seal ring. Metal
fill keeps 0.5 um from the metal of its layer, stays off the pad ring, and
stays off the SRAMs on Metal1 to Metal4, which they use inside. Top metal
fill (10 um squares, 13 um pitch) keeps 3 um from the grid and the pad ring.
The row fill cells (``sg13g2_fill_*``) carry Activ and GatPoly of their own.

2. Cause of runs F2 and F3
==========================

The kit's density deck (``run_drc.py --density_only``) failed run F1 on the
global Metal2 density and on the coverage of 800 um windows on every metal.

.. code-block:: text

   Metal2     Density % = 31.67%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M2Fil.h', 'M5Fil.h', 'M4Fil.h', 'M2.j', 'M3Fil.h', 'M1Fil.h'}

F1 drew 5 x 2 um bars along x on every layer, on a grid that ignored the
rows, and kept all metal fill off the SRAMs. Metal2 and Metal4 bars lay
across their routing direction and found little room between the wires,
Metal1 bars fell on the supply rails, and the windows over the lane SRAMs had
no Metal5 fill at all. In F2 the bars follow each layer's routing direction,
Metal1 bars take one row each between the rails, 1.2 um squares fill what
the bars leave, and Metal5 fill covers the SRAMs, which use only Metal1 to
Metal4. That cleared every window and left Metal2 at 34.19%, because via pads
break it up most. In F3 the Metal2 bars stand 0.6 um apart instead of 1.2.

3. Results
==========

The table gives the global densities of the kit's deck, in percent.

==========  =============  ========  ========  ========
Layer       Limits         F1        F2        F3
==========  =============  ========  ========  ========
Activ       35 to 55       38.72     38.60     38.60
GatPoly     15 or more     15.61     15.61     15.61
Metal1      35 to 60       35.27     45.67     45.67
Metal2      35 to 60       31.67     34.19     41.00
Metal3      35 to 60       47.55     49.12     49.12
Metal4      35 to 60       46.51     49.91     49.91
Metal5      35 to 60       44.44     50.35     50.35
TopMetal1   25 to 70       44.78     44.75     44.75
TopMetal2   25 to 70       39.92     39.89     39.89
Windows     --             21 fail   pass      pass
Verdict     --             fail      fail      pass
==========  =============  ========  ========  ========

.. code-block:: text

   Passed: No DRC violations detected in the layout.

The fill takes 4.5 minutes and the density deck 10 to 11 minutes on five or
six threads. F1 to F3 filled the layout of run R3. The GDS of run R4, the
final one, passed the same deck with every figure within 0.02 points of F3's
(Metal2 41.01%).

4. Main deck and what is unchecked
==================================

The kit's main deck (``run_drc.py --disable_extra_rules --no_density``, six
parts) ran on the final GDS. Every table that finished was clean but for the
recommended pad exit rule, which the kit's bond pad breaks against its own
I/O cell at every pad.

.. code-block:: text

   6_final_afc_chip_pad.lyrdb {'Pad.fR_M2': 432, 'Pad.fR_M3': 48, 'Pad.fR_M4': 48,
                               'Pad.fR_M5': 48, 'Pad.fR_TM1': 48, 'Pad.fR_TM2': 84}

The tables ``angle`` and ``offgrid`` had not finished when this record was
written, and the extra rules and LVS were not run. GatPoly lies 0.61 points
above its least density, with no GatPoly fill.
