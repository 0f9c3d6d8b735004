.. ---------------------------------------------------------------------------
.. verification_2_1.rst : unit clock gates of release 2.1 against 2.0
.. ---------------------------------------------------------------------------

==================================================================
Runs Z1 to Z9: unit clock gates of release 2.1 against release 2.0
==================================================================

1. Design
=========

Release 2.1 gates the clocks of the four units that work only part of a
frame. Each unit reports in ``active`` that it needs its clock in the next
cycle, and a ``clock_gate`` wrapper in ``afc_core`` runs the unit's clock
from its start or a clear until one cycle after that report falls. Every
gate has ``scan_en`` as its test enable. The gates are listed below. The
rest of each unit is release 2.0's text, which ``git diff --no-index
chip4/rtl/X.sv chip4/release_2_1/rtl/X.sv`` shows as the added port and
its assignment alone.

.. table:: Unit clock gates of release 2.1

   ================== ============== ============================================ ===========================================
   Gate               Unit           Enable                                       ``active``
   ================== ============== ============================================ ===========================================
   ``u_notch_gate``   notch_bank     clear, start, active, active one cycle late  busy, done
   ``u_shifter_gate`` shifter        clear, start, active, active one cycle late  busy, clearing, ram_enable, done
   ``u_howl_gate``    howl_detect    clear, start, active, active one cycle late  busy, done
   ``u_step_gate``    step_unit      as above, and ``read_stage_valid``           busy and 16 pipeline and request flags
   ================== ============== ============================================ ===========================================

The runs below were made on the RTL of commit 92e5a31 (the gates) with the
checks of the commits that follow it.

2. Equivalence with release 2.0
===============================

With ``scan_en`` held at 1 every lane and unit gate is open, so release 2.1
must then act exactly as release 2.0. ``make release21-equivalence-2-0``
synthesizes both releases with the four-lane settings but without inferred
clock gates, since an inferred gate has its test enable tied low until the
scan swap joins it to ``scan_en``. The 2.1 netlist has 8 clock gate cells
(four lane gates and four unit gates) and the 2.0 netlist 4. All steps hold
``scan_en`` at 1 and ``test_mode`` at 0, list the three clocks, leave the
scan outputs out and turn the rule on clock and reset pulses off. The
results are listed below.

.. table:: Equivalence runs with ``scan_en`` at 1

   ====  =====================  ====================  =================================  ======  ============================================
   Run   Golden                 Candidate             Settings                           Exit    Result
   ====  =====================  ====================  =================================  ======  ============================================
   Z2    2.0 RTL                2.1 netlist           free registers, no reset           2       no answer after 651 s, lane update products
   Z2    2.0 RTL                2.1 netlist           chip reset of 4 cycles             2       no answer after 1,275 s
   Z2    2.0 RTL                2.1 netlist           reset, 4 rounds of every clock     2       no answer after 1,279 s
   Z3    2.1 RTL                2.1 netlist           free registers, own hints          0       proved equal in 13 s
   Z3    2.0 RTL                2.0 netlist           free registers, own hints          0       proved equal in 21 s
   Z3    2.0 netlist            2.1 netlist           reset, gates read as enables       2       no answer after 690 s
   Z3    2.0 netlist            2.1 netlist           five other settings, below         2       no answer, 54 to 686 s
   Z4    2.1 RTL                bad 2.1 netlist       as Z3                              2       not proved, 740 s
   ====  =====================  ====================  =================================  ======  ============================================

The direct comparison (Z2) stops at the lanes, which the change does not
touch. The hints of the 2.1 synthesis are written against the 2.1
reference, which is the likely reason that they did not lead the check
through the lanes' update multipliers against the 2.0 reference. Those
points stayed open in every setting. Split in
three (Z3), the two comparisons of a netlist with its own RTL are proved,
but the netlist step is not. The four unit gates and the four
``*_active_q`` registers of 2.1 have no partner in 2.0, and the check
leaves 3,691 compare points that rest on them short of a full comparison. Free
registers from power-up, with and without a chip reset of four rounds of
every clock, with registers that no reset sets chosen after it, with the
gates read as enables, and a mode in which registers settle after a few
ticks all ended without an answer. Registers paired one to one were
refused, because of the unpartnered gates. The job template keeps the
setting of the last run, in which the check ran out of its search budget.
The Z3 rows give the run of the committed target (``make
release21-equivalence-2-0 NUM_CORES=3``), which ends with FAIL.

The claim is therefore not proved. What is proved is that each release's
ungated netlist equals its own RTL with every gate open. Z4 shows the
target failing on a bad input: a 2.1 netlist synthesized from a scratch
copy with the notch bank's ``result`` inverted, checked against the true
2.1 RTL, was not proved (exit 2). Even a pass would not show that a closed
gate never drops a register update that 2.0 makes, since every gate is
open under ``scan_en`` at 1. Section 3 covers that part.

3. Registers held while a gate is shut
======================================

``chip4/tests/formal/gate_hold.py`` (Z5) takes release 2.0's module of each
unit, adds release 2.1's ``active`` expression to it as a wire, makes every
register a port with Yosys and proves by k-induction in SymbiYosys (depth
20, Yices) that in every cycle in which the 2.1 enable is low no register
of the 2.0 unit changes. The enable is built in the harness from the same
terms as in ``afc_core``, with its own delayed copy. The delay-line SRAM of
the shifter is a model whose read word changes only on a read and whose
contents are free. The unit's own concurrent checks are left out, so the
inputs are not narrowed.

The first runs failed on pipeline registers with neither reset nor enable:
the multiplier stages, and the notch, slot and tap numbers that travel
beside the products. In 2.0 they keep moving after a reset or after a clear
that cuts a product short, where the gated 2.1 unit holds them. They are
read only with a flag that the reset and the clear clear, so they are held
to a second rule: whenever such a flag is set, the gate was open in every
cycle of the value's flight (three cycles for a product and for the step
unit's second tap stage, four for the notch chain and the third tap stage,
six for a power sum). The
results are listed below.

.. table:: Unit proofs (Z5)

   ============  =========  =====  ============================  ===================  ======
   Unit          Registers  Bits   Held to the flight rule       Flights              Result
   ============  =========  =====  ============================  ===================  ======
   notch_bank    29         712    multiplier, 4 notch numbers   product, chain       PASS
   shifter       31         495    multiplier                    product              PASS
   howl_detect   38         465    multiplier, 3 slot numbers    product              PASS
   step_unit     71         2,049  tap stream, 4 first and last  tap stages 2 and 3,  PASS
                                   flags                         power sum
   ============  =========  =====  ============================  ===================  ======

The four proofs took 49 s together. A time-out, an undecided induction or
a crash counts as a failure. The harness was seen to fail on a bad input:
the notch bank with ``active`` cut to ``busy`` and no delayed copy gives a
counterexample at step 32, in which ``done`` falls with the gate shut.

Together with the bench, the proofs cover what section 2 leaves open for
the units' registers and ports. They assume the unit's inputs free and do
not cover the core around the units, the lane gates of release 2.0 or a
state loaded by a scan shift.

4. Bench on the RTL
===================

The locked bench was built as sign-off's bench check builds it (``signoff
run`` with a scratch configuration naming 2.1's design file, ``--only
bench``) and its binary was run for every run at bench seeds 1 to 8 (Z1),
each as sign-off's command line gives it with ``+seed=N`` added. The seed
moves the start of ``clk``, ``tdm_bclk`` and the SPI grid, as in runs H1 to
H10.

.. code-block:: text

   obj/bench +verilator+seed+1 +test=RUN +seed=N +period_ns=9.708

.. table:: Locked bench on the 2.1 RTL (Z1)

   ==============  ===============
   Run             Seeds 1 to 8
   ==============  ===============
   workload        P P P P P P P P
   registers       P P P P P P P P
   reset_chip      P P P P P P P P
   reset_core      P P P P P P P P
   reset_tdm       P P P P P P P P
   spi_abort       P P P P P P P P
   reset_in_read   P P P P P P P P
   overrun         P P P P P P P P
   bypass          P P P P P P P P
   howl            P P P P P P P P
   saturation      P P P P P P P P
   nco_turn        P P P P P P P P
   ==============  ===============

All 96 runs ended BENCH PASS. The workload gave ``frame_cycles`` 2,204 at
every seed, as release 2.0, and ``saturation`` hit all ten meeting cases in
every attempt at every seed.

5. Gate-level runs
==================

The routed netlist of a trial flow of the 2.1 RTL (``try_default``, with
the four unit gates and their delayed requests) was run as sign-off's
gate-level check runs it (Z6). ``signoff run --only gatesim`` with the
scratch configuration exported the netlist from that run's final DEF,
flattened it and built the bench on it and on the run's synthesized
netlist, which has inferred gates.
The export has 58,468 cells against 58,488 in the flow's ``6_final.v`` of
the same database, the difference being pad ring cells. That check was
stopped by its own time-outs after two of its runs had been paused during
an equivalence run, so the runs below were made from its builds with its
command lines, from a random start (``+verilator+rand+reset+2
+verilator+seed+1``) and from all ones (``+verilator+rand+reset+1``).

.. table:: Gate-level runs on the 2.1 trial netlists (Z6)

   ===========  ========================  ========================  ================
   Run          Routed, random start      Routed, all ones          Synthesized,
                seeds 1, 2                seeds 1, 2                random, 1, 2
   ===========  ========================  ========================  ================
   workload     P P                       P P                       P P
   registers    P P                       P P                       P P
   reset_core   P P                       P P                       P P
   reset_tdm    P P                       P P                       P P
   ===========  ========================  ========================  ================

All 24 runs passed, with ``frame_cycles`` 2,204. Before it was stopped the
sign-off check had also passed ``workload`` on the routed netlist from all
ones and seed 1, and ``workload`` and ``registers`` on the synthesized
netlist from three and two starts. The scan shift check (``make
chip4-scan-shift`` on the routed netlist and the trial's chain file)
shifted all four chains through, 1,881, 1,881, 1,880 and 1,880 stages in
3,794 cycles, and the scan enable trace of its DEF passed for 7,537 scan
flip-flops.

6. Planted faults
=================

Each fault was made in a scratch copy of the 2.1 RTL in the build folder
(Z7). The locked bench ran at seeds 1 to 8 as in section 4, the twin bench
of section 7 at seed 1, and the unit proof with the fault's enable.

.. table:: Planted faults (Z7)

   ===========================================  ==============  ================  ==========================================
   Fault                                        Locked bench    Twin bench        Unit proof
   ===========================================  ==============  ================  ==========================================
   (a) shifter enable without the delayed copy  96 of 96 pass   pass              PASS: harmless
   (b) ``done`` dropped from the detector's     96 of 96 pass   pass              PASS with the delayed copy: harmless
   ``active``
   (c) ``read_stage_valid`` dropped from the    96 of 96 pass   pass              undecided at depth 20, FAIL at step 33
   step unit's enable                                                             at depth 40: a read stage while the unit
                                                                                  is idle is lost
   (d) clear dropped from the notch enable      3 of 12 fail    FAIL, 425,487     --
                                                at seed 1       mismatches
   (e) shifter gate's test enable tied low      --              pass              --
   ===========================================  ==============  ================  ==========================================

All three faults that the task names survive the whole locked bench. For
(a) and (b) the unit proof shows why: the shifter's own request already
covers its last memory access and ``done``, and the delayed copy clears the
detector's ``done`` and events, so neither fault changes any register. For
(c) the proof finds a real counterexample at the unit's ports, in which a
read stage arrives while the step unit is idle and its tap stream misses
it. In the chip the sequencer starts the sweep only after the step unit's
first step factors, while it is busy, and the probe of section 7 found the
step gate open by the unit's own request at all 2,818 first taps of the
bench. The ``read_stage_valid`` term is therefore never decisive in the
bench, and a change that made it so would not be caught. This is a
weakness of the bench. Fault (d), outside the task's list, was caught by
``reset_core``, ``bypass`` and ``saturation``. Fault (e) cannot be seen at
the RTL, where an idle unit holds its state whether its clock runs or not.
Only a scan shift of a netlist built from such RTL would catch it.

7. Cases of the release
=======================

A scratch wrapper around the locked bench (Z8) counted, in every run at
seed 1, the events that met a shut gate, with the bench passing in every
run. A clear or a register write counts for a unit when its gate was shut
in the cycle before it. The totals over the 12 runs are listed below.

.. table:: Events at a shut gate in the locked bench (Z8)

   =============================  =====  =====  =======  ========  =====
   Event                          All    Notch  Shifter  Detector  Step
   =============================  =====  =====  =======  ========  =====
   Core clear (CORE_RST, bypass)  140    140    89       100       7
   Register write                 437    434    395      412       351
   First tap, gate opened by the  2,818  --     --       --        0
   read stage alone
   =============================  =====  =====  =======  ========  =====

The core clears at a shut step gate come from ``reset_core`` (1),
``saturation`` (4), ``bypass`` (1) and ``registers`` (1).
No run of the locked bench drives ``scan_en``, so a mode change is not
covered there. ``chip4/tests/unit/unit_gates_tb.sv`` (Z9) was added for
it. It runs two 2.1 chips on the same pads, one with ``scan_en`` held high
as the ungated reference, compares every pad and the outputs of the four
units in every core cycle, and places core resets, writes of unit settings
and scan shift episodes at eight points of the frame in three rounds. It
passed at seeds 1 to 5 in Verilator and at seed 1 in the team's simulator
in four states, with no mismatch. Every unit's gate was shut at
6 to 24 events of each kind (7 clears, 15 writes and 6 falls of
``scan_en`` for the step unit). It is built by hand:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DUNIT_DELAY= \
     --Mdir build/chip4_release_2_1/unit_gates --top-module unit_gates_tb -o twin \
     -f chip4/tests/unit/unit_gates_files.f
   build/chip4_release_2_1/unit_gates/twin +seed=1

The cases that the release must cover are judged below.

.. table:: Cases of the release

   ======================================  ==================================================  ========
   Case                                    Covered by                                          Result
   ======================================  ==================================================  ========
   Enable one cycle late for the first     Unit proof of the step unit (Z5), every sweep of    pass;
   tap of a sweep                          the locked bench (Z1, Z6), Z8: gate already open    weakness
                                           at all 2,818 first taps; fault (c) not caught       listed
   Gate shut when the mode changes from    Twin bench (Z9): 24 falls of ``scan_en``, gate      pass
   shift to func                           shut at 6 to 24 of them; scan shift of the routed
                                           netlist (Z6)
   Unit reset alone (CTRL.CORE_RST) while  ``reset_core`` and ``saturation`` (Z1, Z6, Z8):     pass
   its gate is shut                        140 clears, each unit shut at 7 to 140; twin
                                           bench (Z9); fault (d) caught
   SPI write to a register whose group is  ``registers`` and every run with writes (Z1, Z8):   pass
   gated                                   437 writes, each unit shut at 351 to 434; twin
                                           bench (Z9)
   ======================================  ==================================================  ========

The configuration registers stand in ``csr``, which is not gated, and the
units take them at start or while they run, so a write with a unit's gate
shut is always taken and used at the unit's next start.

8. Not proved and not run
=========================

- The equality of release 2.1 with release 2.0 under ``scan_en`` at 1 is
  not proved. Its netlist step ends without an answer (section 2).
- The unit proofs hold for each unit alone with free inputs. Nothing proves
  the core's schedule, on which the step unit's ``read_stage_valid`` term
  rests, and the read stage was never seen alone at the step gate.
- States loaded by a scan shift were not simulated on the RTL, which has no
  chains. After a shift the units can hold any state, and a unit gate then
  stays shut until a start or a clear, so the chip reset after a test is
  required as before.
- The gate-level runs cover four runs at two seeds on the trial netlists.
  The other eight runs and the third start were not run on them.
