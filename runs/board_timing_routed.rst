.. ---------------------------------------------------------------------------
.. board_timing_routed.rst : run W3, board timing of the routed die
.. ---------------------------------------------------------------------------
.. Written by flow/board_timing.py (make board-timing), with this header.

======================================================
Run W3: board timing of the routed die, extracted
======================================================

1. Conditions
=============

The board paths of the die were timed flat through the pad cells, from
``build/flow/results/6_final.def``, one corner a session. The sessions are
listed below.

The layout is run N11, built by ``make gds`` from commit 68f172a (final
DEF SHA-256 ``8e6a460c``), with sign-off's extraction of the whole run W3
(``build/signoff/afc_chip/parasitics``). The script was run as ``make
board-timing``.

===============  =====  ==========  ==========  ===========================================================================
Corner           Mode   Clocks      Parasitics  Constraints
===============  =====  ==========  ==========  ===========================================================================
slow_1p08V_125C  func   propagated  extracted   ``constraints/afc_chip_func.sdc``, ``constraints/afc_chip_spi_release.sdc``
slow_1p08V_125C  shift  propagated  extracted   ``constraints/afc_chip_shift.sdc``
fast_1p32V_m40C  func   propagated  extracted   ``constraints/afc_chip_func.sdc``, ``constraints/afc_chip_spi_release.sdc``
fast_1p32V_m40C  shift  propagated  extracted   ``constraints/afc_chip_shift.sdc``
===============  =====  ==========  ==========  ===========================================================================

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

The sign-off constraints count port delays from the mean clock arrival at the
registers, so their slack differs from the slack at the pins by that latency.
Both are given.

3. TDM interface
================

The TDM ports are timed on ``bclk`` in the ``func`` mode, as listed below.

===============  ===  =====  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============
Port             Dir  Check  Edges         Budget   Used, slow  Slack, slow  Sign-off, slow  Used, fast  Slack, fast  Sign-off, fast
===============  ===  =====  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============
``tdm_fsync``    in   setup  fall to rise  14.340   1.999       12.341       12.341          0.806       13.534       13.534
``tdm_fsync``    in   hold   fall to rise  -60.950  -1.026      59.924       59.924          -0.417      60.533       60.533
``tdm_mic_in``   in   setup  fall to rise  14.340   0.328       14.012       14.012          0.137       14.203       14.203
``tdm_mic_in``   in   hold   fall to rise  -60.950  -0.801      60.149       60.149          -0.315      60.635       60.635
``tdm_feed_in``  in   setup  fall to rise  14.340   0.274       14.066       14.066          0.112       14.228       14.228
``tdm_feed_in``  in   hold   fall to rise  -60.950  -0.855      60.095       60.095          -0.333      60.617       60.617
``tdm_mic_out``  out  setup  fall to rise  14.340   7.669       6.671        6.671           3.197       11.143       11.143
``tdm_mic_out``  out  hold   fall to rise  -60.950  6.480       67.430       67.430          2.492       63.442       63.442
``tdm_dac_out``  out  setup  fall to rise  14.340   7.795       6.545        6.545           3.236       11.104       11.104
``tdm_dac_out``  out  hold   fall to rise  -60.950  6.540       67.490       67.490          2.512       63.462       63.462
===============  ===  =====  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============

4. SPI interface
================

The SPI ports are timed on ``sclk`` in the ``func`` mode, as listed below.

============  ===  ========  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============
Port          Dir  Check     Edges         Budget   Used, slow  Slack, slow  Sign-off, slow  Used, fast  Slack, fast  Sign-off, fast
============  ===  ========  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============
``spi_mosi``  in   setup     fall to rise  12.000   0.304       11.696       11.696          0.111       11.889       11.889
``spi_mosi``  in   hold      fall to rise  -49.950  -0.941      49.009       49.009          -0.377      49.573       49.573
``spi_miso``  out  setup     fall to rise  12.000   7.491       4.509        4.509           3.136       8.864        8.864
``spi_miso``  out  hold      fall to rise  -49.950  6.398       56.348       56.348          2.465       52.415       52.415
``spi_cs_n``  in   recovery  fall to rise  12.000   1.084       10.916       10.916          0.426       11.574       11.574
``spi_cs_n``  in   removal   fall to fall  0.050    1.311       1.261        1.261           0.572       0.522        0.522
============  ===  ========  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============

5. Scan interface
=================

The scan ports are timed on ``clk`` in the ``shift`` mode, as listed below.

===============  ===  =====  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============
Port             Dir  Check  Edges         Budget   Used, slow  Slack, slow  Sign-off, slow  Used, fast  Slack, fast  Sign-off, fast
===============  ===  =====  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============
``scan_en``      in   setup  rise to fall  8.800    6.462       2.338        2.338           2.275       6.525        6.525
``scan_en``      in   hold   rise to rise  0.050    1.314       1.264        1.264           0.410       0.360        0.360
``scan_in[0]``   in   setup  rise to fall  8.800    -2.108      10.908       10.908          -0.904      9.704        9.704
``scan_in[0]``   in   hold   rise to fall  -19.950  -3.468      16.482       16.482          -1.465      18.485       18.485
``scan_in[1]``   in   setup  rise to fall  8.800    -2.051      10.851       10.851          -0.903      9.703        9.703
``scan_in[1]``   in   hold   rise to fall  -19.950  -3.405      16.545       16.545          -1.463      18.487       18.487
``scan_in[2]``   in   setup  rise to fall  8.800    -1.455      10.255       10.255          -0.693      9.493        9.493
``scan_in[2]``   in   hold   rise to fall  -19.950  -2.799      17.151       17.151          -1.252      18.698       18.698
``scan_in[3]``   in   setup  rise to fall  8.800    -2.360      11.160       11.160          -1.022      9.822        9.822
``scan_in[3]``   in   hold   rise to fall  -19.950  -3.715      16.235       16.235          -1.574      18.376       18.376
``scan_out[0]``  out  setup  rise to rise  28.800   9.315       19.485       19.485          3.924       24.876       24.876
``scan_out[0]``  out  hold   rise to rise  0.050    7.974       7.924        7.924           3.146       3.096        3.096
``scan_out[1]``  out  setup  rise to rise  28.800   9.530       19.270       19.270          3.986       24.814       24.814
``scan_out[1]``  out  hold   rise to rise  0.050    8.149       8.099        8.099           3.196       3.146        3.146
``scan_out[2]``  out  setup  rise to rise  28.800   10.290      18.510       18.510          4.258       24.542       24.542
``scan_out[2]``  out  hold   rise to rise  0.050    8.753       8.703        8.703           3.416       3.366        3.366
``scan_out[3]``  out  setup  rise to rise  28.800   9.763       19.037       19.037          4.082       24.718       24.718
``scan_out[3]``  out  hold   rise to rise  0.050    8.334       8.284        8.284           3.276       3.226        3.226
===============  ===  =====  ============  =======  ==========  ===========  ==============  ==========  ===========  ==============

6. Verdict
==========

board timing: PASS, all 68 board path checks at slow_1p08V_125C and fast_1p32V_m40C meet their budgets.

7. Not checked
==============

- The typical corner is not timed here.
- Clock inputs, static inputs, the reset and ``irq`` are not board paths of an
  interface and are left to sign-off.
