.. ---------------------------------------------------------------------------
.. synthesis_lanes4.rst : first synthesis of the four-lane die
.. ---------------------------------------------------------------------------

==============================================
Run S3: first synthesis of the four-lane die
==============================================

1. Purpose and result
=====================

Run S3 synthesized the four-lane die ``afc_chip4`` at commit 5173495 with
the release settings of the two-lane die: the slow corner library, the
functional constraints, clock gates inferred from register enables, kept
registers and the four tie cells of the ID version field kept as
instantiated (``make chip4-synth``). Its sources are release 1.2's RTL with
``LANES`` = 4, so the function is that of release 1.2. The report line is
below.

.. code-block:: text

   S3: 45416 cells, 7518 of them registers, area 3863291.4; the clock of
       9.71 ns is missed by 0.92 ns by an estimate of the layout with ideal
       clocks, and with their trees the slack comes to 0.16 ns

The netlist holds 45,065 cell instances, 913 of them clock gates, and
sign-off's size check counts 45,031 cells (``signoff run
signoff/afc_chip4.toml --only lock,size``: PASS, bar 1.5 times the planned
64,000). S1, the first synthesis at four lanes of the release 1.0 RTL
without inferred clock gates, gave 52,043, 6,978 more. At two lanes the
inferred gates took the count from 39,938 (S2) to 34,181 (G2), because they
replace the enable multiplexers of the register banks. S3 was not repeated
without gates, so the share of the gates in the difference is not
measured.

2. Cells by unit
================

The counts by unit come from a second synthesis of the same sources with
every unit kept, counted by ``flow/cell_breakdown.py`` (45,689 cells, 0.6%
above S3). The table below compares them with the plan's estimates and
with S1's counts by unit.

===================  =========  ===========  =============
Unit                        S3   S1 (units)  Plan, 4 lanes
===================  =========  ===========  =============
lanes, together         20,067       20,540         20,000
step_unit                7,220       10,472          4,000
shifter                  4,834        4,984          2,500
notch_bank               4,262        5,195          2,000
howl_detect              3,453        3,944          1,500
tdm_if                   1,801        1,819          1,300
sequencer                1,725        2,105            500
csr                      1,174        1,801          1,000
history                    585          675            500
spi_if                     480          531            300
pads                        48           48              0
core and wrappers           40           77            100
total                   45,689       52,191         33,700
===================  =========  ===========  =============

A lane is 4,991 to 5,061 cells, as planned. The shared units are 1.2 to
3.5 times their estimates, as at two lanes, so the die is 36% above the
plan's 33,700 and 43% above the requirements' estimate of 32,000 at four
lanes. The planned size of sign-off (64,000, twice that estimate) leaves
the netlist at 0.70 of the plan and 0.47 of the bar.

3. Unchecked
============

No layout was made in this run. The counts by unit leave out what
synthesis optimizes across unit borders.
