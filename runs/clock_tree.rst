.. ---------------------------------------------------------------------------
.. clock_tree.rst : clock trees of clk, bclk and sclk, and repair
.. ---------------------------------------------------------------------------

====================================
Runs K1 to K3: clock tree and repair
====================================

1. Tree
=======

The tree step builds the trees of ``clk``, ``bclk`` and ``sclk`` with leaf
clusters of eight sinks at most, because the kit's fanout limit of 8 holds on
clock nets too, and with buffers at most 160 um apart along the root, just
over the tree builder's least step of 40 rows. The tree step itself repairs
nothing (``SKIP_CTS_REPAIR_TIMING``). Its hook ``cts_repair.tcl`` reads the
constraints again with ``::clock_tree_built`` set, so that the port budgets
count from the mean arrival of the built tree, and then repairs setup and
hold with a hold margin of 0.1 ns and legalizes.

The ``clk`` tree reaches 5,905 flip-flops, 10 SRAM clock pins and the 768
clock gates, each gate with a tree of its own below it. The ``bclk`` and
``sclk`` trees run from their pads to the test clock multiplexers, and the
trees below the multiplexers are part of the ``clk`` tree, because test mode
selects ``clk`` there. The lines below are the tree builder's report of run
K2.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 5916 sinks.
   [INFO CTS-0018]     Created 3131 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 40.
   [INFO CTS-0901]  Latency 2708.8 - 4010.4 ps, skew 1301.5 ps, largest slew at a register 88.9 ps
   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart,
                      or the tree would be too large. Cells stand up to 269 um apart.

The skew of 1.3 ns is that of all sinks, clock gates among them, whose pins
stand early by design. At the registers of the routed layout, with extracted
wires at the slow corner, ``clk`` arrives between 5.19 and 5.60 ns in shift
mode, 0.42 ns apart, inside the 0.8 ns that 2% of the shift period allows at
port registers. The SRAM clock pins arrive 0.23 to 0.76 ns before the mean of
the registers, inside the 1 ns that the plan allows them.

2. Cause of run K2
==================

Run K1 repaired against the functional constraints alone. Shift mode then
had 0.072 ns of hold at the fast corner, under the margin of 0.1 ns, on paths
that the functional constraints leave out: the scan links between clock tree
branches and the functional crossings (``rx_feed_q`` into the sequencer's
``feed_sample``), which in test mode run on ``clk`` at both ends. In run K2
the repair times both modes at both corners (``timing_modes.tcl``, also
sourced before global routing): the functional constraints as mode ``func``
with the slow and fast scenes, and the shift constraints as mode ``shift``
with two scenes of their own. Repair then inserted 189 hold buffers for 200
endpoints, against 83 in K1.

.. code-block:: text

   [WARNING STA-3451] all that was set under the first mode is dropped; func starts empty.
   [INFO RSZ-0046] Found 200 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 189 hold buffers.

The first warning is expected: the stage's own constraints, read from
``3_place.sdc``, are replaced by the committed ones of both modes.

3. Results
==========

The table gives the slack in ns after the tree and its repair, from
placement wire estimates, by ``report_corners.tcl``. K1 is on the floorplan
before the history register strip of run R2, K2 on the final one.

==============================  ========  ========
Figure                          K1        K2
==============================  ========  ========
func setup, slow                +1.139    +1.165
func hold, slow                 +0.197    +0.206
func hold, fast                 +0.101    +0.100
shift setup, slow               +2.783    +2.444
shift hold, slow                +0.193    +0.169
shift hold, fast                +0.072    +0.100
Hold buffers of the tree step   83        189
==============================  ========  ========

4. Run K3: hold reserve at the SRAMs
====================================

A sign-off run of the timing checks on the routed layout of K2 (run R3)
passed, with 0.017 ns of hold at the fast corner into the SRAM inputs, 0.1 ns
before routing.

.. code-block:: text

   Startpoint: u_core.g_lane[1].u_lane.entry_tap[0]$_DFF_P_
   Endpoint: u_core.g_lane[1].u_lane.u_coef_a.u_macro
                                           0.0172   slack (MET)

Those paths lost 0.08 ns between repair's wire estimates and sign-off's
extraction. ``timing_modes.tcl`` therefore raises the hold uncertainty at the
ten SRAM clock pins to 0.15 ns in both modes, for repair only, so that
repair keeps 0.1 ns more there. The committed constraints are unchanged.
The tree step then inserted 253 hold buffers for 315 endpoints, and global
routing 371. The table gives sign-off's slack of the routed layouts, from
``signoff run --only slack,electrical,clocks,routing,antenna``, in ns.

==============================  ========  ========
Figure                          R3 (K2)   R4 (K3)
==============================  ========  ========
func setup, slow                +1.287    +1.422
func hold, fast                 +0.017    +0.083
shift setup, slow               +3.330    +2.593
shift hold, fast                +0.017    +0.076
Clock latency, ns               3.47      3.48
Clock skew, ns                  0.83      0.84
Port skew, ns                   0.66      0.66
Clock slew at registers, ps     58        58
==============================  ========  ========

The worst hold of R4 is the scan input of chain 3 in shift mode
(``scan_in[3]`` into ``g_lane[1].u_lane.update_term[22]``).

5. Unchecked
============

The tree's depth of 40 levels and its 3,131 buffers were not reduced, and
its latency at the registers grows from about 3.1 ns estimated to 5.3 ns in
the flow's extraction at the slow corner (3.5 ns in sign-off's figure). The
constraints of the stages after global routing are the functional ones
alone, so hold in shift mode is repaired at the tree and at global routing
only.
