.. ---------------------------------------------------------------------------
.. clock_gating.rst : inferred clock gates in synthesis
.. ---------------------------------------------------------------------------

====================================
Runs G1 and G2: inferred clock gates
====================================

1. Cause
========

The plan asks for full scan with clock gating. The RTL gates each lane with
a wrapped kit gate, and the rest of the core was to get gates from
synthesis. Run G1 at commit f033e55 asked synthesis for gates of the kit cell
``sg13g2_slgcp_1`` and got none.

.. code-block:: text

   [SEQ-011] module afc_chip: no clock gates: no enable can be taken;
   3 register bits are kept

Synthesis takes an enable only where the asynchronous clear of its registers
is timed or is a named reset. Every clear of the chip comes from the bypass
multiplexer of a reset synchronizer. Its select ``test_mode`` is held by case
analysis, and its other input ``rst_n`` has only a maximum delay and a hold
false path, so synthesis counted every clear as untimed. Small test designs
confirmed each cause alone. A clear from an input with an input delay was
gated. The same clear behind the bypass multiplexer, with ``test_mode`` held
by case analysis, was not, and neither was a clear from ``rst_n`` under its
maximum delay. Naming ``rst_n`` as the reset input did not help.

2. Fix
======

For synthesis alone, ``rst_n`` and ``test_mode`` are given an input delay on
``clk``, the maximum delay of ``rst_n`` is lifted and the three clocks are
made asynchronous groups, so that no path from ``rst_n`` into the ``bclk``
domain is timed against ``clk``. The layout and sign-off read the mode
constraints unchanged. The scan swap joins the test enable of every gate to
``scan_en``, which opens them all while the chains shift. Run G2 built the
RTL of commit 77bb5e5 without and with inferred gates.

.. code-block:: text

   [SEQ-011] module afc_chip: 766 clock gates for 3593 bits, of which 0 keep
   a multiplexer; no gate for 69 bits in small sets
   Scan swap: 766 clock gates take scan_en as test enable

The table gives the synthesis figures of both builds.

=========================  ==============  ==============
Figure                     Without gates   With gates
=========================  ==============  ==============
Cells                      39,866          34,181
Registers                  5,905           5,905
Register bits gated        0               3,593
Clock gates                2               768
Area, um2                  2,666,895       2,633,280
Standard cells, um2        604,592         570,977
=========================  ==============  ==============

The standard-cell area excludes the six SRAMs (1,371,103 um2) and the 48
pads (691,200 um2). Gates took 5,685 cells and 5.6% of the standard-cell
area away.

3. Checks
=========

The globally placed netlist of run C1, with the gates and after the scan
swap, is equal to the RTL by the equivalence check in functional mode, with ``scan_en``
and ``test_mode`` held at 0 (``make equivalence``, 31 s). The placed layout meets setup in both
modes at the slow corner with ideal clocks (run P2). The worst gate enable in
run P2, ``clockgate$_582/GATE``, has 2.16 ns of slack.

4. Unchecked
============

The gates have not yet met a clock tree. Their enables lose the tree delay
below each gate, and the tree must reach 768 gates within the fanout limit
of 8. Hold at the gates, the shift of the chains through them and the
power saved by them are not measured yet.
