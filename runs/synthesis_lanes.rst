.. ---------------------------------------------------------------------------
.. synthesis_lanes.rst : first synthesis at four and two lanes
.. ---------------------------------------------------------------------------

====================================================
Run S1 and S2: first synthesis at four and two lanes
====================================================

1. Purpose and result
=====================

The lane count is set after the first synthesis to the supported value
nearest 32,000 cells. Runs S1 (``LANES`` = 4) and S2 (``LANES`` = 2)
synthesized the whole die at commit f033e55 with the slow corner library,
the functional constraints and no inferred clock gates. The report lines
below are the cell counts of the two runs.

.. code-block:: text

   S1: [FLOW-040] 52043 cells, 7454 of them registers, area 3842667.1;
       the clock of 9.71 ns is met with 0.17 ns to spare
   S2: [FLOW-040] 39938 cells, 5859 of them registers, area 2608441.4;
       the clock of 9.71 ns is met with 0.09 ns to spare

Two lanes give 39,938 cells, 7,938 above the figure, and four lanes give
52,043, 20,043 above it. ``LANES`` was therefore set to 2 in the RTL. The
die now holds six SRAMs, and each lane serves two microphones with models of
1,024 taps.

2. Cells by unit
================

The flat netlist names only registers and kept modules by their instance
path, so the counts by unit come from a second synthesis of each lane count
with every unit kept, counted by ``flow/cell_breakdown.py``. These runs used
the RTL of commit 77bb5e5, with the forward path complete, so their totals
lie 0.3% and 0.5% above the deciding runs. The table compares them with the
plan's estimates.

===================  =========  =========  =============
Unit                   4 lanes    2 lanes  Plan, 4 lanes
===================  =========  =========  =============
lanes, together         20,540     10,552         20,000
step_unit               10,472      8,323          4,000
notch_bank               5,195      5,237          2,000
shifter                  4,984      4,981          2,500
howl_detect              3,944      3,978          1,500
sequencer                2,105      2,073            500
tdm_if                   1,819      1,820          1,300
csr                      1,801      1,818          1,000
history                    675        681            500
spi_if                     531        531            300
pads                        48         48              0
core and wrappers           77         75            100
total                   52,191     40,117         33,700
===================  =========  =========  =============

A lane is 5,121 to 5,157 cells at four lanes and 5,276 at two, close to the
plan's 5,000. The excess lies in the shared units. The step unit, notch
bank, shifter and detector are 2 to 2.6 times their estimates, and the
sequencer four times. The step unit shrinks by 2,149 cells at two lanes,
because it forms half as many step factors.

3. Unchecked
============

No layout was made of S1 or S2. The counts by unit leave out what synthesis
would have optimised across unit borders, and they were not repeated on the
RTL of the deciding runs.
