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
core of 2,400 by 2,400 um.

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
L1    2026-12-21  8e642bc   scan chains by band             -3.303 / +0.756  -7.61 / 0.0  -0.477   0.099     --   36.0%   34,181   ``scan_chains.rst``
L2    2026-12-21  8e642bc   scan chains, domain heads       +0.606 / -0.033  0.0 / -0.03  -0.445   0.099     --   36.0%   34,181   ``scan_chains.rst``
K1    2026-12-21  4fedabd   clock tree, func repair         +1.139 / +2.783  0.0 / 0.0    +0.072   --        --   36.4%   34,181   ``clock_tree.rst``
R1    2026-12-21  4fedabd   global route                    --               --           --       35 (38)   --   36.5%   34,181   ``routing.rst``
R2    2026-12-21  4fedabd   global route, history strip     --               --           --       16 (16)   --   36.5%   34,181   ``routing.rst``
K2    2026-12-21  4fedabd   clock tree, both modes          +1.165 / +2.444  0.0 / 0.0    +0.100   --        --   36.4%   34,181   ``clock_tree.rst``
R3    2026-12-21  4fedabd   detailed route, extracted       +1.385 / +2.141  0.0 / 0.0    +0.029   1 (1)     0    36.5%   34,181   ``routing.rst``
F1    2026-12-21  4fedabd   GDS, seal ring, fill            --               --           --       --        --   36.5%   34,181   ``gds_fill.rst``
F2    2026-12-21  a27c0f0   GDS, fill by layer direction    --               --           --       --        --   36.5%   34,181   ``gds_fill.rst``
F3    2026-12-21  19a9552   GDS, density passed             --               --           --       --        --   36.5%   34,181   ``gds_fill.rst``
K3    2026-12-21  19a9552   tree, hold reserve at SRAMs     +1.345 / +2.444  0.0 / 0.0    +0.100   --        --   36.4%   34,181   ``clock_tree.rst``
R4    2026-12-21  19a9552   GDS, sign-off timing            +1.422 / +2.593  0.0 / 0.0    +0.076   1 (1)     0    36.5%   34,181   ``routing.rst``
W1    2026-12-21  2b9b965   whole sign-off on R4's GDS      +1.422 / +2.593  0.0 / 0.0    -3.038   --        0    36.5%   34,151   ``signoff_first.rst``
N1    2026-12-21  9267160   GDS, frozen outline             --               --           --       0 (0)     0    55.9%   34,151   ``floorplan_freeze.rst``
N2    2026-12-21  ae3420c   GDS, sign-off timing            +0.329 / +3.086  0.0 / 0.0    +0.089   0 (0)     0    --      34,094   ``floorplan_freeze.rst``
N3    2026-12-21  ae3420c   GDS, sign-off timing            +0.377 / +3.646  0.0 / 0.0    +0.082   0 (0)     0    --      34,094   ``floorplan_freeze.rst``
N4    2026-12-21  d705d45   GDS, sign-off timing            +0.010 / +3.298  0.0 / 0.0    -0.044   0 (0)     0    56.9%   34,094   ``floorplan_freeze.rst``
N5    2026-12-21  d705d45   GDS, sign-off timing            +0.233 / +1.433  0.0 / 0.0    +0.060   0 (0)     0    57.2%   34,094   ``floorplan_freeze.rst``
N6    2026-12-21  d705d45   GDS, sign-off timing            +0.774 / +3.308  0.0 / 0.0    +0.080   0 (0)     0    57.1%   34,094   ``floorplan_freeze.rst``
N7    2026-12-21  ed3f3ba   GDS, sign-off timing            +1.050 / +2.879  0.0 / 0.0    +0.089   0 (0)     0    57.2%   34,094   ``floorplan_freeze.rst``
N8    2026-12-21  ed3f3ba   GDS, sign-off timing            +0.825 / +3.071  0.0 / 0.0    +0.081   0 (0)     0    57.3%   34,094   ``floorplan_freeze.rst``
N9    2026-12-21  ed3f3ba   GDS                             --               --           --       0 (0)     0    --      34,094   ``floorplan_freeze.rst``
N10   2026-12-21  93bcc02   GDS, sign-off timing            +1.105 / +3.543  0.0 / 0.0    +0.089   0 (0)     0    57.1%   34,094   ``floorplan_freeze.rst``
W2    2026-12-21  93bcc02   whole sign-off on N10           +1.105 / +3.543  0.0 / 0.0    +0.089   0 (0)     1    57.1%   34,094   ``signoff_frozen.rst``
W3    2026-12-21  68f172a   whole sign-off on N11           +1.101 / +2.338  0.0 / 0.0    +0.089   0 (0)     0    57.1%   34,094   ``signoff_frozen.rst``
N12   2026-12-21  76dca56   GDS, tree bounded in skew       +1.052 / +3.507  0.0 / 0.0    +0.087   1 (1)     0    57.2%   34,094   ``signoff_release.rst``
W4    2026-12-21  baea680   whole sign-off, clean checkout  +1.052 / +3.507  0.0 / 0.0    +0.087   1 (1)     0    57.2%   34,094   ``signoff_release.rst``
W5    2026-12-21  baea680   release run of sign-off on W4   +1.052 / +3.507  0.0 / 0.0    +0.087   1 (1)     0    57.2%   34,094   ``signoff_release.rst``
E1    2026-12-21  ccaa32b   ECO stages on W4's layout       --               --           --       --        0    57.3%   34,244   ``eco_release.rst``
E2    2026-12-21  ccaa32b   sign-off layout and timing, E1  +0.957 / +3.216  0.0 / 0.0    +0.086   --        0    57.3%   34,244   ``eco_release.rst``
E3    2026-12-21  ccaa32b   ECO again, frozen and rtl       +0.957 / +3.216  0.0 / 0.0    +0.086   --        0    57.3%   34,244   ``eco_release.rst``
E4    2026-12-21  ccaa32b   sign-off decks and power, E3    +0.957 / +3.216  0.0 / 0.0    +0.086   --        0    57.3%   34,244   ``eco_release.rst``
W6    2026-12-21  01bc104   release 1.1, clean checkout     +0.957 / +3.216  0.0 / 0.0    +0.086   --        0    57.3%   34,244   ``eco_release.rst``
W7    2026-12-21  8820d86   own checks of W6's layout       --               --           --       --        --   57.3%   34,244   ``eco_release.rst``
W8    2026-12-21  090b9d3   release 1.1 candidate, clean    +0.957 / +3.216  0.0 / 0.0    +0.086    --        0    57.3%   34,244   ``eco_release.rst``
W9    2026-12-22  090b9d3   release run on W8, stopped      --               --           --       --        --   --      34,244   ``eco_release.rst``
W10   2026-12-22  42b2b20   release 1.1, clean checkout     +0.955 / +3.534  0.0 / 0.0    +0.086    --        0    57.3%   34,244   ``eco_release.rst``
W11   2026-12-22  42b2b20   release run of sign-off on W10  +0.955 / +3.534  0.0 / 0.0    +0.086    --        0    57.3%   34,244   ``eco_release.rst``
M1    2026-12-22  db2e29d   metal ECO, sign-off subset      +0.955 / +3.534  0.0 / 0.0    +0.017    --        --   57.3%   34,262   ``metal_release.rst``
M2    2026-12-22  db2e29d   metal ECO, layout and decks     +0.955 / +3.534  0.0 / 0.0    +0.017    --        0    57.3%   34,262   ``metal_release.rst``
M3    2026-12-22  db2e29d   metal ECO again, timing         +0.955 / +3.534  0.0 / 0.0    +0.086    --        --   57.3%   34,262   ``metal_release.rst``
W12   2026-12-22  fee6dc3   release 1.2, clean checkout     +0.955 / +3.534  0.0 / 0.0    +0.086    --        0    57.3%   34,262   ``metal_release.rst``
W13   2026-12-22  fee6dc3   release run of sign-off on W12  +0.955 / +3.534  0.0 / 0.0    +0.086    --        0    57.3%   34,262   ``metal_release.rst``
W14   2026-12-22  64751a0   release 1.2 rebuilt, clean      +0.955 / +3.534  0.0 / 0.0    +0.086    --        0    57.3%   34,262   ``metal_release.rst``
S3    2026-12-22  5173495   synthesis, four-lane die        -0.92 estimate   --           --       --        --   --      45,416   ``synthesis_lanes4.rst``
W15   2026-12-22  5173495   releases 1.x rebuilt, clean     +0.955 / +3.534  0.0 / 0.0    +0.086    --        0    57.3%   34,262   ``metal_release.rst``
Q1    2026-12-22  5c93df0   history centred, four lanes     +0.384 / +0.795  --           --       368       --   57.1%   45,416   ``placement_lanes4.rst``
Q2    2026-12-22  5c93df0   shifter registers in band       +0.095 / +0.678  --           --       --        --   57.1%   45,416   ``placement_lanes4.rst``
Q3    2026-12-22  5c93df0   shifter held whole              +0.408 / -1.873  --           --       462       --   57.1%   45,416   ``placement_lanes4.rst``
Q4    2026-12-22  5c93df0   history level, south channels   +0.693 / +0.234  --           --       609       --   57.1%   45,416   ``placement_lanes4.rst``
Q5    2026-12-22  5c93df0   history two halos from east     +0.716 / -0.466  --           --       42 (54)   --   57.1%   45,416   ``placement_lanes4.rst``
Q6    2026-12-22  5c93df0   band end free                   +0.564 / -0.819  --           --       8 (8)     --   57.1%   45,416   ``placement_lanes4.rst``
Q7    2026-12-22  5c93df0   corridor soft blockage, GDS     +0.715 / +0.651  --           --       3 (3)     0    57.1%   45,416   ``placement_lanes4.rst``
Q8    2026-12-22  5c93df0   SRAM ties at pins, GDS          +0.716 / +0.638  --           --       1 (1)     0    57.1%   45,416   ``placement_lanes4.rst``
Q9    2026-12-22  5c93df0   ties joined after tree, GDS     +0.716 / +0.638  --           --       2 (2)     0    57.1%   45,416   ``placement_lanes4.rst``
Q10   2026-12-22  5c93df0   ties joined at route, GDS       +0.716 / +0.638  --           --       2 (2)     0    57.1%   45,416   ``placement_lanes4.rst``
Q11   2026-12-22  5c93df0   scripts as delivered, GDS       +0.716 / +0.638  --           --       2 (2)     0    58.2%   45,416   ``placement_lanes4.rst``
Q12   2026-12-22  5c93df0   tree buffers in regions, GDS    +0.716 / +0.638  --           --       0 (0)     0    58.1%   45,416   ``placement_lanes4.rst``
T1    2026-12-22  ae1b8e6   whole sign-off, four-lane die   +0.797 / +3.616  0.0 / 0.0    +0.075    0 (0)     0    58.1%   45,382   ``signoff_lanes4.rst``
T2    2026-12-22  512fec1   whole sign-off, version ties    +1.079 / +5.254  0.0 / 0.0    +0.082    0 (0)     0    58.1%   45,382   ``signoff_lanes4.rst``
T3    2026-12-22  512fec1   sign-off record of T2           +1.079 / --      --           +0.082    --        --   58.1%   45,382   ``signoff_lanes4.rst``
W16   2026-12-22  ae1b8e6   releases rebuilt, clean clone   +0.955 / +3.534  0.0 / 0.0    +0.086    --        0    57.3%   34,262   ``metal_release.rst``
U1    2026-12-22  2275a28   global route, east at 102 um    +0.622 / +0.774  --           --       6 (6)     --   56.0%   45,382   ``closure_lanes4.rst``
U2    2026-12-22  2275a28   global route, east at 91 um     +0.803 / -1.680  --           --       2 (2)     --   56.0%   45,382   ``closure_lanes4.rst``
U3    2026-12-22  2275a28   GDS, west corridor 206          +0.564 / +2.109  --           --       1 (1)     0    57.0%   45,382   ``closure_lanes4.rst``
U4    2026-12-22  d2955c4   GDS, scripts as committed (U3)  +0.564 / +2.109  --           --       1 (1)     0    57.0%   45,382   ``closure_lanes4.rst``
T4    2026-12-22  b382760   whole sign-off, new outline     +0.881 / +4.536  0.0 / 0.0    +0.077    1 (1)     0    57.0%   45,382   ``closure_lanes4.rst``
U5    2026-12-22  67fc3b1   GDS, setup margin 0.25 ns       +1.056 / +4.383  0.0 / 0.0    +0.083    1 (1)     0    57.3%   45,382   ``closure_lanes4.rst``
U6    2026-12-22  b81cc78   GDS from the tree, stale plan   --               --           --       --        0    --      45,382   ``closure_lanes4.rst``
U7    2026-12-22  1fc67c5   GDS, margin in floorplan        +1.056 / +4.383  0.0 / 0.0    +0.083    1 (1)     0    57.3%   45,382   ``closure_lanes4.rst``
T5    2026-12-23  1fc67c5   whole sign-off, record          +1.056 / +4.383  0.0 / 0.0    +0.083    1 (1)     0    57.3%   45,382   ``closure_lanes4.rst``
W17   2026-12-23  f622bca   release 2.0 and 1.2, clean      +1.056 / +4.383  0.0 / 0.0    +0.083    1 (1)     0    57.3%   45,382   ``release_2_0.rst``
W18   2026-12-23  f622bca   release run of sign-off on W17  +1.056 / +4.383  0.0 / 0.0    +0.083    --        0    57.3%   45,382   ``release_2_0.rst``
X2    2026-12-22  67fc3b1   extra DRC rules on U5's GDS     --               --           --       --        0    57.3%   45,382   ``release_2_0.rst``
Y1    2026-12-23  e1437d6   GDS, version straps of 2.1      +1.09 / --       0.0 / --     --        --        0    57.0%   --       ``version_straps.rst``
Y2    2026-12-23  e1437d6   sign-off routing and DRC on Y1  --               --           --        --        0    57.0%   --       ``version_straps.rst``
V1    2026-12-23  92e5a31   GDS, unit gates, power          +1.115 / --      --           +0.079    --        --   --      --       ``power_release_2_1.rst``
V2    2026-12-23  846aebd   whole sign-off, gate bound 64   +0.913 / +3.572  0.0 / 0.0    +0.089    --        0    56.8%   44,842   ``power_release_2_1.rst``
V3    2026-12-23  c5f99ce   whole sign-off 2.1, record      +1.000 / +3.923  0.0 / 0.0    +0.077    --        2    57.0%   44,842   ``power_release_2_1.rst``
V4    2026-12-23  fb9f09a   DRC of V3 refilled, Metal4      --               --           --        --        0    57.0%   44,842   ``power_release_2_1.rst``
W19   2026-12-23  8b4e172   release 2.1 and 1.2, clean      +1.000 / +3.923  0.0 / 0.0    +0.077    --        0    57.0%   44,842   ``release_2_1.rst``
W20   2026-12-23  8b4e172   release run of sign-off on W19  +1.000 / +3.923  0.0 / 0.0    +0.077    --        0    57.0%   44,842   ``release_2_1.rst``
J1    2026-12-23  1920f70   GDS, four-lane 2.1 again        --               --           --       --        --   --      44,842   ``detector_mend.rst``
J2    2026-12-23  c2c3345   whole sign-off, two-lane 1.2    +1.146 / --      0.0 / 0.0    +0.085   --        0    57.3%   34,262   ``detector_mend.rst``
J3    2026-12-23  d681381   GDS, two-lane mended, timing    +1.179 / --      0.0 / 0.0    +0.085   --        --   --      34,969   ``detector_mend.rst``
J4    2026-12-23  d681381   GDS, four-lane mended, timing   +1.043 / --      0.0 / 0.0    +0.088   --        --   --      45,510   ``detector_mend.rst``
J5    2026-12-23  c2c3345   rebuild of release 2.0          --               --           --       --        --   --      45,382   ``detector_mend.rst``
W21   2026-12-23  4c23af9   release 1.3 and 2.2, clean      +1.179 / +5.582  0.0 / 0.0    +0.085   --        0    57.3%   34,969   ``detector_mend.rst``
W21   2026-12-23  4c23af9   (four-lane die)                 +1.043 / +3.380  0.0 / 0.0    +0.088   --        0    56.9%   45,510   ``detector_mend.rst``
J11   2026-12-23  4c23af9   gate-level runs, W21 two-lane   --               --           --       --        --   --      34,969   ``detector_mend.rst``
A1    2026-12-24  0a692bd   GDS, two-lane, 5 um rings       +0.900 / +3.570  0.0 / 0.0    +0.023   --        0    57.4%   34,969   ``ring_space.rst``
A2    2026-12-24  0a692bd   GDS, four-lane, 5 um rings      +1.113 / +2.024  0.0 / 0.0    +0.084   --        0    56.9%   45,510   ``ring_space.rst``
A4    2026-12-24  446eec2   rebuild of release 2.0, TM2.bR  --               --           --       --        --   --      45,382   ``ring_space.rst``
W22   2026-12-24  446eec2   release 1.3 and 2.2, clean      +0.900 / +3.570  0.0 / 0.0    +0.023   --        0    57.4%   34,969   ``ring_space.rst``
W22   2026-12-24  446eec2   (four-lane die)                 +1.113 / +2.024  0.0 / 0.0    +0.084   --        0    56.9%   45,510   ``ring_space.rst``
A7    2026-12-24  02fe401   GDS, four-lane, version straps  --               --           --       --        --   --      45,510   ``ring_space.rst``
W23   2026-12-24  02fe401   release 2.2, clean              +1.113 / +2.024  0.0 / 0.0    +0.084   --        0    56.9%   45,510   ``ring_space.rst``
W24   2026-12-24  07cd20a   planted faults, W23 build       --               --           --       --        --   --      45,510   ``ring_space.rst``
====  ==========  ========  ==============================  ===============  ===========  =======  ========  ===  ======  =======  ============================

From run K1 on, slack is read with propagated clocks at both corners, and
hold is the worst of both modes at the fast corner. K1 to K3 use placement
wire estimates, R3 the flow's extraction of the routed layout, and R4
sign-off's extraction (``signoff run --only slack,electrical,clocks,routing,antenna``). Overflow of
a global route is the count of gcell edges over the adjusted capacity, with
the tracks over it in brackets, and no edge was over its physical tracks.
DRC is the detailed router's count. Runs L1 to R4 ran with their flow
changes not yet committed.

W2, W3 and W4 ran every check of ``signoff run`` and then the project's own
checks, as ``make signoff`` runs them; their DRC column is the sign-off
deck's count. W4 is the release run, from a clean clone with an empty
``build/``, W5 is ``signoff run --release`` on W4's build, and N12 was judged with ``signoff run --only
parasitics,slack,clocks,electrical``. From run N1 on, the core is 1,923 by 1,924 um, set at RTL freeze from 56%
utilization, and utilization counts the routed cells (tree, repair and SRAM
input buffers included). W1 and N2 to N10 were judged by sign-off's
extraction, W1 in a whole run and the others with ``signoff run --only`` on
the timing, electrical, clock, antenna, crossing, routing and placement
checks; N1 by the flow's final report. Runs N2 to N10 ran with their flow
changes not yet committed; the commit named is the last one before them.
Overflow is that of the last global route.

E1 to E4 are development runs of the engineering change of release 1.1 on a
copy of W4's build, with the ECO scripts not yet committed, W6 and W8 are
runs of release 1.1 from clean clones (``make signoff`` with the ECO
stages), W7 reran W6's failed own checks on the development build after
their fixes, W9 was ``signoff run --release`` on W8's build, stopped once W8
had shown repair buffers on unchanged nets, W10 is the release run of
release 1.1 and W11 is ``signoff run --release`` on W10's build. M1 to M3
are development runs of the metal-only change of release 1.2 on a copy of
W10's build, with its scripts not yet committed, W12 is the release run of
release 1.2 and W13 is ``signoff run --release`` on W12's build. W14
rebuilt release 1.2 from a clean clone of a later commit, whose changes
after W12 leave every input of the layout as it was, to try the pending
top-layer item again, and W15 rebuilt all three releases after the
four-lane sources were added beside them. Their cells
are those of the synthesis of the new RTL, and their slack is sign-off's. The
ECO routes only the changed nets incrementally, so it has no overflow figure
of its own.

Cells are those of synthesis, and placement adds its repair buffers
(39,623 instances in P2). P1 set two lanes by a parameter of the top, and
P2 by the RTL. Runs P1, P2 and C1 ran on the commit named, with the flow
changes that they record not yet committed. C1 passed its
checks and the early sign-off (PARTIAL), and its netlist is equal to the RTL
by the equivalence check.

S3 is the first synthesis of the four-lane die ``afc_chip4``, and Q1 to Q12
are its placement and layout runs in the four-lane build folder, each from
the floorplan through the tree and global routing, Q7 to Q12 on to the
filled GDS. They ran with their flow changes not yet committed; the commit
named is the last one before them, and commit ae1b8e6 holds the scripts of
Q12. Their slack is the placed figure with ideal clocks, their cells are
those of synthesis with the shifter kept as a module, and their utilization
counts standard cells and SRAMs in the four-lane core of 2,420 um.

T1 and T2 are whole sign-off runs of the four-lane die with its own checks
(``make signoff4``) in the development build, T1 on the scripts of Q12 and
T2 with the version tie cells kept, and T3 renewed the record of sign-off's
figures from T2's build; their slack is sign-off's and their cells
are sign-off's count of the synthesized netlist. W16 rebuilt all three
releases of the two-lane die and the four-lane layout from a clean clone and
was stopped in the four-lane sign-off, which T1 had run on the same layout.

U1 to U7 lay the four-lane die out on the outline of its RTL freeze
(3,192 um die, 2,442 um core) in the development build or a worktree of
their own, U1 and U2 to global routing and the others to the GDS. U1 to U3
and U5 ran with their flow changes not yet committed, on the commit named,
and U5's final DEF equals U7's. Their slack is the placed figure with ideal
clocks for U1 to U4 and sign-off's for U5 and U7, their overflow counts the
gcell edges over the adjusted capacity after the global route's repairs,
and their utilization counts standard cells and SRAMs in the core of
2,442 um, placed for U1 and U2 and routed for the others. T4 and T5 are whole
sign-off runs of the four-lane die with its own checks (``make signoff4``)
in the development build, and T5 recorded sign-off's figures.

W17 is the release run of release 2.0, ``make signoff`` from a clean clone
with an empty ``build/``: it rebuilt releases 1.0 to 1.2 and signed off
release 1.2, then built and signed off the four-lane die. Its figures are
the four-lane die's. W18 ran sign-off's release bars once on W17's
four-lane build, and X2 the kit's extra DRC rules once on a layout whose
final DEF equals W17's. The clean-clone CI run of the release commit, C2,
has no row, since it builds nothing after global placement.

Y1 is a trial of release 2.1's version tie partners and straps, on a copy
of release 2.0's settings with release 2.1's placement and route hooks,
which were not yet in release 2.1's own settings. Its slack is the flow's
final report in the functional mode alone, and its DRC the detailed router's
count after the straps. Y2 ran sign-off's routing and DRC checks on Y1's
build, and its DRC column is the sign-off deck's count.

V1 to V4 are development runs of release 2.1 in the development build. V1
and V2 built the layout from the new RTL with release 2.0's flow settings,
V2 with the bound on the registers behind an inferred gate, and ran
sign-off's power and slack checks (V1) or the whole sign-off without the
project's own checks (V2, under a trial name, so its top-layer item was not
on the pending list). V3 is ``make signoff21 SIGNOFF_ARGS=--record`` on
release 2.1's own settings, and V4 ran sign-off's DRC alone on V3's layout
with the Metal4 fill of commit fb9f09a. Their slack and DRC count are
sign-off's.

Z1 to Z9 are verification runs of release 2.1's unit clock gates on its
RTL and trial netlists, with no layout of their own, so they have no rows:
the locked bench at seeds 1 to 8, equivalence runs against release 2.0,
unit proofs, gate-level runs, planted faults and a twin bench (Runs Z1 to
Z9: unit clock gates of release 2.1 against release 2.0).

W19 is the release run of release 2.1, ``make signoff`` from a clean clone
with an empty ``build/``: it rebuilt releases 1.0 to 1.2 and signed off
release 1.2, then built and signed off release 2.1 of the four-lane die.
Its figures are release 2.1's, and its layout equals V3's. W20 ran sign-off's
release bars once on W19's build of release 2.1.

J1 to J5 and J11 are development runs of the detector mend of releases 1.3
and 2.2 on a new machine, and W21 is their release run, ``make signoff``
from a clean clone, which signs off the two-lane die and then the four-lane
die (``detector_mend.rst``). J2 laid the two-lane die out again from its
folded sources before the mend, J3 and J4 both dies with it, and J5 rebuilt
release 2.0 to its recorded DEF after the changes of comments and of the
synthesis script. The setup slack of J3 and J4 is the worst of sign-off's
slack check in both modes, and J11 repeated the gate-level runs of W21's
two-lane build. The W21 rows give the two-lane die first.

A1, A2, A4 and A7 are development runs of the core ring space and of the
version straps (``ring_space.rst``). W22 is the release run of releases 1.3
and 2.2, ``make signoff`` from a clean clone, whose four-lane die failed the
floorplan check. W23 ran ``make signoff21`` from a clean clone after the
mend of the version straps, and W24 ran sign-off's planted faults on W23's
build after the mend of one fault. The W22 rows give the two-lane die
first.

