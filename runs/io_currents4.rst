.. ---------------------------------------------------------------------------
.. io_currents4.rst : I/O supply current of the four-lane die, by side
.. ---------------------------------------------------------------------------

=======================================
I/O supply current of the four-lane die
=======================================

1. Run
======

The output pads draw their current from IOVDD and return it through IOVSS,
which sign-off's power and IR checks do not analyse. ``make
chip4-io-currents`` (``flow/io_currents.py``) estimates the mean current of
each side's output pads and compares it with the DC limit of that side's
IOVDD and IOVSS pads. It was run at commit fb247db on the bond table of the
four-lane die as committed, which the first full pass (run T2) placed on the
first outline of 3,170 um. The estimate reads no layout, only the bond table,
the kit and the locked limits, so the new outline leaves it unchanged as long
as the side of each pad does not change.

2. Method
=========

Each output pad (``sg13g2_IOPadOut16mA``) drives the board load of 10 pF.
Half of its transitions rise, and each rise takes ``C x VDDIO`` from IOVDD.
The pad cell's own energy per rise and per fall, which the kit's Liberty
gives on ``iovdd`` at the pad's output pin, is added at the same rate, with
the cell's leakage on ``iovdd``. The mean current of a pad is therefore
``(C x VDDIO + (E_rise + E_fall) / VDDIO) x f / 2 + P_leak / VDDIO``, where f
is its transitions a second. IOVSS returns the same mean current.

The toggle rates are worst cases, as listed below. In ``shift`` every output
follows a flip-flop of a scan chain (``mic_out_q``, ``dac_out_q``,
``miso_q`` and ``irq_q`` are stitched like the rest), so the functional
outputs may toggle at the shift rate as well as the four scan outputs.

.. table:: Toggle rates of the outputs

   ==================================  ======  ===================================  ==============
   Outputs                             Mode    Worst case                           Transitions
   ==================================  ======  ===================================  ==============
   ``tdm_mic_out``, ``tdm_dac_out``    func    one a bit, on falling ``tdm_bclk``   8.197 MHz
   ``spi_miso``                        func    one a bit, on falling ``spi_sclk``   10.000 MHz
   ``irq``                             func    a level                              static
   ``scan_out[3:0]``                   func    held low by ``test_mode``            static
   every output                        shift   one a shift cycle                    25.000 MHz
   ==================================  ======  ===================================  ==============

Each side is compared only with its own I/O supply pads, as if the I/O ring
were cut at the corners. The kit's ring joins all four sides, so this errs
on the safe side.

3. Inputs
=========

Every input of the estimate and the place it was read are listed below.

.. table:: Inputs

   =============================  ==========================================  ==================================================
   Input                          Value                                       Read from
   =============================  ==========================================  ==================================================
   Board load                     10 pF on every output, both modes           ``load_ff`` of the ports in the locked limits
                                                                              (``signoff/afc_chip4.limits.toml``)
   Clock periods                  ``bclk`` 122.0 ns, ``sclk`` 100.0 ns,       ``period_ns`` of the clocks in the locked limits;
                                  ``clk`` 40.0 ns in ``shift``                122.0 ns rounds 8.192 MHz up to 8.197 MHz
   I/O supply voltage             3.0 V slow, 3.3 V typical, 3.6 V fast       ``voltage_map (iovdd, ...)`` of the kit's I/O
                                                                              Liberty, ``sg13g2_io_slow_1p08V_3p0V_125C.lib``,
                                                                              ``..._typ_1p2V_3p3V_25C.lib``,
                                                                              ``..._fast_1p32V_3p6V_m40C.lib``
   Pad energy at 10 pF            4.92 and 6.81 pJ (slow), 6.18 and 8.79 pJ   ``internal_power`` of pin ``pad`` of
   (rise and fall)                (typical), 7.72 and 11.43 pJ (fast)         ``sg13g2_IOPadOut16mA`` with ``related_pg_pin``
                                                                              ``iovdd``, interpolated between the 9 and 12 pF
                                                                              columns, largest over the input slews
   Pad leakage                    2,980 pW (slow), 320 pW (typical),          ``leakage_power`` of the same cell on ``iovdd``
                                  700 pW (fast)                               without a state condition
   DC limit of an IOVDD or IOVSS  2,730 mA                                    ``iovdd`` and ``iovss`` pins of
   pad                                                                        ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``
                                                                              where the bond pad joins them, 70 um wide on
                                                                              Metal2 to TopMetal2 (``sg13g2_io.lef``), times
                                                                              ``DCCURRENTDENSITY AVERAGE`` of each layer, 2 mA/um
                                                                              on Metal2 to Metal5, 15 on TopMetal1 and 16 on
                                                                              TopMetal2 (``sg13g2_tech.lef``)
   Pads by side                   West 2 IOVDD and 2 IOVSS, North 1 and 1,    Bond table of the Pinout and bond table of the
                                  East 1 and 1, South 2 and 2                 four-lane die, section 3
   =============================  ==========================================  ==================================================

The Liberty files and LEFs are the kit's own, under
``$PDK_ROOT/ihp-sg13g2/libs.ref`` (``sg13g2_io/lib``, ``sg13g2_io/lef`` and
``sg13g2_stdcell/lef``). The kit's I/O documentation gives no current rating
of the supply pads, so the limit rests on the LEF alone. Note that the board
load lies above the pad's Liberty limit of 2.1 to 6.5 pF (by corner), as for
the board timing, but inside its energy tables, which reach 15 pF.

4. Results
==========

One output draws 153.8 uA at 3.3 V on the TDM lines, 187.7 uA on ``spi_miso``
and 469.2 uA in ``shift``, of which the load takes 88% and the pad's own
energy the rest. The sides are listed below at the fast corner (3.6 V), which
gives the largest current, with the typical figure in brackets.

.. table:: Mean I/O supply current by side

   =====  =======  ===========  ==================  ====================  ========  ==========  ======
   Side   Outputs  IOVDD/IOVSS  ``func``            ``shift``             Limit     Worst use   Margin
   =====  =======  ===========  ==================  ====================  ========  ==========  ======
   West   2        2 / 2        0.339 (0.308) mA    1.033 (0.938) mA      5,460 mA  0.019%      5,286
   North  2        1 / 1        0.207 (0.188) mA    1.033 (0.938) mA      2,730 mA  0.038%      2,643
   East   4        1 / 1        below 0.01 uA       2.066 (1.877) mA      2,730 mA  0.076%      1,321
   South  0        2 / 2        --                  --                    5,460 mA  --          --
   =====  =======  ===========  ==================  ====================  ========  ==========  ======

``shift`` is the worst mode on every side. The east side, with the four scan
outputs on one pair of I/O supply pads, has the least margin, 2.07 mA
against 2,730 mA. The lines of the run are below.

.. code-block:: text

   worst west: shift at sg13g2_io_fast_1p32V_3p6V_m40C, 1.033 mA, 0.0189% of the limit, margin 5286 times
   worst north: shift at sg13g2_io_fast_1p32V_3p6V_m40C, 1.033 mA, 0.0378% of the limit, margin 2643 times
   worst east: shift at sg13g2_io_fast_1p32V_3p6V_m40C, 2.066 mA, 0.0757% of the limit, margin 1321 times
   io currents: PASS

The two-lane die's power check gave all 24 pad cells 0.10 mW over its
workload (run W12), below 0.1 mA. The figures here are larger because they
take one transition a bit, where the workload's words hold long runs of
equal bits and low unused slots.

5. Failing inputs
=================

The script was seen to fail on four bad inputs, each made in
``build/io_currents_bad`` from the committed one and given to ``make
io-currents IO_CURRENTS_LIMITS=signoff/afc_chip4.limits.toml`` with
``PINOUT_DOC``, ``IO_CURRENTS_LIBERTY`` or ``IO_CURRENTS_LIMITS`` set to it.
Each run ended with exit code 1 from the script and the lines listed below.

.. table:: Bad inputs and their failures

   ==========================================  ===================================================================
   Bad input                                   Failure
   ==========================================  ===================================================================
   Bond table without its six IOVDD rows       ``FAIL: west: IOVDD has no pad on the side of 2 output pads``, and
   (``grep -v sg13g2_IOPadIOVdd``)             the same for north and east
   Bond table with the last column of lead 41  ``FAIL: ...pinout_cut_row.rst:87: unparsed line of the bond table``
   deleted
   Liberty file that does not exist            ``FAIL: no build/io_currents_bad/missing.lib``
   Limits with a ``shift`` period of 0.04 ps   ``FAIL: east shift: 1876831.313 mA exceeds the 2730 mA of its I/O
                                               supply pads``, and the other sides and corners
   ==========================================  ===================================================================

6. Not covered
==============

The estimate leaves out the items below.

- Peak and transient currents. The figures are means. The charge of a 10 pF
  edge flows in about 2.5 ns (the Liberty's transition time at that load),
  and the bond wires' inductance turns it into
  ground bounce, more so when several outputs of a side switch together.
  Neither is analysed.
- The input pads. Their Liberty gives an IOVDD energy below 0.000001 pJ a
  transition and no static current, so it holds no figure for the 3.3 V
  receivers' own current.
- The share of the output pads' energy that the Liberty puts on the core
  supply, at most 0.27 pJ a transition, which the core's IR check does not
  see either.
- The pad cells' inner wiring and the I/O ring between pads, which the LEF
  does not show, the bond wires and the package.
- The board's own current into or out of the pins, such as a pull resistor on
  ``irq`` or a driven input at the wrong level.
