.. ---------------------------------------------------------------------------
.. board_timing_placed.rst : run B1, board timing of the placed die
.. ---------------------------------------------------------------------------

====================================================
Run B1: board timing of the placed die, ideal clocks
====================================================

1. Conditions
=============

The board paths of the die were timed flat through the pad cells, from
``build/flow/results/3_place.def``, one corner a session. The sessions are
listed below.

The layout is the detailed placement with stitched scan chains of
2026-12-21 08:34 (SHA-256 ``d90448af``), built from commit 4fedabd with flow
and constraint changes not yet committed. The script was run as
``flow/board_timing.py --def build/flow/results/3_place.def``, with the flow's
LEF and Liberty lists.

===============  =====  ======  ==========  ==================================
Corner           Mode   Clocks  Parasitics  Constraints
===============  =====  ======  ==========  ==================================
slow_1p08V_125C  func   ideal   estimated   ``constraints/afc_chip_func.sdc``
slow_1p08V_125C  shift  ideal   estimated   ``constraints/afc_chip_shift.sdc``
fast_1p32V_m40C  func   ideal   estimated   ``constraints/afc_chip_func.sdc``
fast_1p32V_m40C  shift  ideal   estimated   ``constraints/afc_chip_shift.sdc``
===============  =====  ======  ==========  ==================================

2. Budgets
==========

The budget of a board path is the part of the window between the launch and
capture edges that the board leaves to the chip, the window less the port
delay and the setup uncertainty of the locked limits. For hold it is the least
share that the chip must take, the window less one period and the least port
delay, plus the hold uncertainty. It is negative where launch and capture fall
on opposite edges. The chip's share holds the input or output pad, the logic
and the register, and also the clock pad and tree once clocks are propagated,
which come off an input's share because they delay its capture. Slack is the
budget less the share, or for hold the share less the budget. All figures are
in ns.

With ideal clocks the slack at the pins equals the slack that sign-off reads
from the constraints.

3. TDM interface
================

The TDM ports are timed on ``bclk`` in the ``func`` mode, as listed below.

===============  ===  =====  ============  =======  ==========  ===========  ==========  ===========
Port             Dir  Check  Edges         Budget   Used, slow  Slack, slow  Used, fast  Slack, fast
===============  ===  =====  ============  =======  ==========  ===========  ==========  ===========
``tdm_fsync``    in   setup  fall to rise  14.340   4.140       10.200       1.941       12.399
``tdm_fsync``    in   hold   fall to rise  -60.950  1.528       62.478       0.820       61.770
``tdm_mic_in``   in   setup  fall to rise  14.340   2.269       12.071       1.045       13.295
``tdm_mic_in``   in   hold   fall to rise  -60.950  1.325       62.275       0.675       61.625
``tdm_feed_in``  in   setup  fall to rise  14.340   2.202       12.138       0.997       13.343
``tdm_feed_in``  in   hold   fall to rise  -60.950  1.255       62.205       0.628       61.578
``tdm_mic_out``  out  setup  fall to rise  14.340   5.772       8.568        2.561       11.779
``tdm_mic_out``  out  hold   fall to rise  -60.950  4.637       65.587       1.823       62.773
``tdm_dac_out``  out  setup  fall to rise  14.340   6.255       8.085        2.831       11.509
``tdm_dac_out``  out  hold   fall to rise  -60.950  5.064       66.014       2.015       62.965
===============  ===  =====  ============  =======  ==========  ===========  ==========  ===========

4. SPI interface
================

The SPI ports are timed on ``sclk`` in the ``func`` mode, as listed below.

============  ===  ========  ============  =======  ==========  ===========  ==========  ===========
Port          Dir  Check     Edges         Budget   Used, slow  Slack, slow  Used, fast  Slack, fast
============  ===  ========  ============  =======  ==========  ===========  ==========  ===========
``spi_mosi``  in   setup     fall to rise  12.000   2.585       9.415        1.263       10.737
``spi_mosi``  in   hold      fall to rise  -49.950  1.513       51.463       0.819       50.769
``spi_miso``  out  setup     fall to rise  12.000   6.348       5.652        2.937       9.063
``spi_miso``  out  hold      fall to rise  -49.950  5.153       55.103       2.106       52.056
``spi_cs_n``  in   recovery  not timed     --       --          --           --          --
``spi_cs_n``  in   removal   not timed     --       --          --           --          --
============  ===  ========  ============  =======  ==========  ===========  ==========  ===========

5. Scan interface
=================

The scan ports are timed on ``clk`` in the ``shift`` mode, as listed below.

===============  ===  =====  ============  =======  ==========  ===========  ==========  ===========
Port             Dir  Check  Edges         Budget   Used, slow  Slack, slow  Used, fast  Slack, fast
===============  ===  =====  ============  =======  ==========  ===========  ==========  ===========
``scan_en``      in   setup  rise to fall  8.800    3.875       4.925        1.772       7.028
``scan_en``      in   hold   rise to rise  0.050    2.608       2.558        1.200       1.150
``scan_in[0]``   in   setup  rise to rise  28.800   1.636       27.164       0.676       28.124
``scan_in[0]``   in   hold   rise to rise  0.050    0.756       0.706        0.322       0.272
``scan_in[1]``   in   setup  rise to fall  8.800    2.068       6.732        0.988       7.812
``scan_in[1]``   in   hold   rise to fall  -19.950  1.180       21.130       0.618       20.568
``scan_in[2]``   in   setup  rise to fall  8.800    3.106       5.694        1.554       7.246
``scan_in[2]``   in   hold   rise to fall  -19.950  2.204       22.154       1.161       21.111
``scan_in[3]``   in   setup  rise to rise  28.800   2.025       26.775       0.955       27.845
``scan_in[3]``   in   hold   rise to rise  0.050    1.134       1.084        0.586       0.536
``scan_out[0]``  out  setup  rise to rise  28.800   6.162       22.638       2.639       26.161
``scan_out[0]``  out  hold   rise to rise  0.050    5.077       5.027        1.954       1.904
``scan_out[1]``  out  setup  rise to rise  28.800   5.964       22.836       2.539       26.261
``scan_out[1]``  out  hold   rise to rise  0.050    4.868       4.818        1.859       1.809
``scan_out[2]``  out  setup  rise to rise  28.800   6.694       22.106       2.943       25.857
``scan_out[2]``  out  hold   rise to rise  0.050    5.445       5.395        2.189       2.139
``scan_out[3]``  out  setup  rise to rise  28.800   6.064       22.736       2.591       26.209
``scan_out[3]``  out  hold   rise to rise  0.050    5.001       4.951        1.917       1.867
===============  ===  =====  ============  =======  ==========  ===========  ==========  ===========

6. Bounds
=========

Paths from these ports that only a maximum delay bounds, with no clock to time
them against, are listed below with their slack.

============  =====  ===============  =======  ========  =====
Port          Kind   Corner           Arrival  Required  Slack
============  =====  ===============  =======  ========  =====
``spi_cs_n``  bound  slow_1p08V_125C  5.534    9.460     3.926
``spi_cs_n``  bound  fast_1p32V_m40C  2.402    9.611     7.209
============  =====  ===============  =======  ========  =====

7. Verdict
==========

board timing: FAIL, 4 failures in 68 board path checks at slow_1p08V_125C and fast_1p32V_m40C.

The failures are listed below.

- spi_cs_n recovery is not timed at slow_1p08V_125C
- spi_cs_n removal is not timed at slow_1p08V_125C
- spi_cs_n recovery is not timed at fast_1p32V_m40C
- spi_cs_n removal is not timed at fast_1p32V_m40C

8. Findings
===========

The four failures have one cause. The functional constraints give
``spi_cs_n`` no input delay and bound it by a maximum delay of 9.7 ns on all
its paths, with a hold false path, so the release of the SPI shifter's clear
is not timed against ``sclk``. The constraints cannot simply take the input
delay of ``spi_mosi`` instead, because the timer then counts the board's
35 ns into the bound of the ``spi_cs_n`` synchronizer. A trial on this layout
showed it.

.. code-block:: text

   35.000   35.000 v input external delay
    0.805   36.052 v u_pad_spi_cs_n.u_cell/p2c (sg13g2_IOPadIn)
            37.345   data arrival time
    9.700    9.700   max_delay
           -28.017   slack (VIOLATED)

Cutting ``sclk`` at the synchronizer and bounding that path from ``clk``
instead timed correctly, but the early sign-off then failed.

.. code-block:: text

   fail crossings/func: sclk to clk: no bound on the paths to
   u_core.u_spi_if.u_cs_sync.stage1_q$_DFF_PN0_/D

The release is therefore timed from constraints of its own, read after the
functional ones by the board timing only (option ``--overlay``). They lift the
two exceptions of ``spi_cs_n``, give it the ``sclk`` delays of ``spi_mosi``
and cut its synchronizer path, whose bound stays with the functional
constraints. The table compares the two runs on the same layout. Every other
row was unchanged.

==========================  ===============  ===============
Figure                      Before           With release
==========================  ===============  ===============
Recovery slack, slow, fast  not timed        6.226, 9.509
Removal slack, slow, fast   not timed        4.922, 2.094
Verdict                     FAIL, 4 of 68    PASS, 68 of 68
==========================  ===============  ===============

The output pads take most of each output's share. At the slow corner the
16 mA pad drives 10 pF in 5.0 ns, where the specification estimates about
4.6 ns, and ``tdm_dac_out`` keeps 8.085 ns of slack.

.. code-block:: text

    0.712   61.712 ^ u_core.u_tdm_if.dac_out_q$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
    0.536   62.248 ^ rebuffer7122/X (sg13g2_buf_4)
    5.007   67.255 ^ u_pad_tdm_dac_out.u_cell/pad (sg13g2_IOPadOut16mA)

Chains 1 and 2 begin with falling-edge flip-flops, so their scan inputs are
captured half a period after launch and have a budget of 8.8 ns, and
``scan_en`` also reaches such flip-flops. The smallest margin is the hold of
the scan inputs, 0.272 ns at ``scan_in[0]`` at the fast corner. Once the
tree is built its latency comes off that share at the pins, so these holds
will miss at the pins unless the input paths are longer than the clock pad
and tree. The sign-off view counts port delays from the mean clock arrival
and does not see this.

9. Not checked
==============

- Clocks are ideal, because the clock tree is not built. The clock pads and
  tree are not in the chip's share, and the hold figures lack the tree's
  latency.
- Wires are estimated from placement with the platform's layer resistance and
  capacitance, alike at fast_1p32V_m40C and slow_1p08V_125C, where sign-off
  extracts maximum and minimum RC (no extraction was given).
- The release constraints of ``spi_cs_n`` are not yet in the project, so the
  run with them stands outside it.
- The typical corner is not timed here.
- Clock inputs, static inputs, the reset and ``irq`` are not board paths of an
  interface and are left to sign-off.
