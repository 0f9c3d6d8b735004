.. ---------------------------------------------------------------------------
.. runs.rst : table of the flow runs of afc_chip
.. ---------------------------------------------------------------------------

=========
Flow runs
=========

1. Run table
============

The runs that decided something are listed below, each with its record.
Slack is in ns at the slow corner (1.08 V, 125 C) with 5% OCV and the clock
uncertainty, by the estimate of synthesis or, after placement, from the
placed DEF with ideal clocks and before hold repair. Slack and TNS are given
as ``func`` / ``shift``. Utilization counts standard cells and SRAMs in the
core of 2,400 by 2,400 um. No run has been routed, so no DRC count exists.

====  ==========  ========  ==============================  ===============  ===========  =======  ========  ===  ======  =======  ============================
Run   Date        Commit    Stage reached                   Worst setup      TNS          Hold     Overflow  DRC  Util.   Cells    Record
====  ==========  ========  ==============================  ===============  ===========  =======  ========  ===  ======  =======  ============================
S1    2026-12-21  f033e55   synthesis, 4 lanes              +0.17 estimate   --           --       --        --   --      52,043   ``synthesis_lanes.rst``
S2    2026-12-21  f033e55   synthesis, 2 lanes              +0.09 estimate   --           --       --        --   --      39,938   ``synthesis_lanes.rst``
G1    2026-12-21  f033e55   synthesis, gates asked, none    --               --           --       --        --   --      39,938   ``clock_gating.rst``
P1    2026-12-21  f033e55   detailed placement, 2 lanes     +0.683 / +0.741  0.0 / 0.0    -0.579   0.099     --   36.5%   40,601   ``placement_lanes2.rst``
G2    2026-12-21  77bb5e5   synthesis with 766 gates        +0.16 estimate   --           --       --        --   --      34,181   ``clock_gating.rst``
P2    2026-12-21  77bb5e5   detailed placement, 2 lanes     +0.608 / +0.163  0.0 / 0.0    -0.494   0.099     --   35.9%   34,181   ``placement_lanes2.rst``
C1    2026-12-21  77bb5e5   global placement, CI checks     --               --           --       0.099     --   36.0%   34,181   ``placement_lanes2.rst``
====  ==========  ========  ==============================  ===============  ===========  =======  ========  ===  ======  =======  ============================

Cells are those of synthesis, and placement adds its repair buffers
(39,623 instances in P2). P1 set two lanes by a parameter of the top, and
P2 by the RTL. Runs P1, P2 and C1 ran on the commit named, with the flow
changes that they record not yet committed. C1 passed its
checks and the early sign-off (PARTIAL), and its netlist is equal to the RTL
by the equivalence check.
