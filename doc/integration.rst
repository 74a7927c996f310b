===============================
Shrikebill-EC Integration Notes
===============================

1 Chip
======

Shrikebill-EC is a DVB-T feedback canceller on one IHP SG13G2 die. It sits
between the repeater's receive ADC and transmit DAC, both on DDR buses at
9.142857 MHz, and is configured through a daisy-chained register ring. The core
runs from a 117.5 MHz clock that is asynchronous to the other clocks. The chip
is built with 12 active taps and six SRAMs on a die of 2,373 um square, whose
size is set by the converter pads along the notch. The ports and registers are
defined in the Shrikebill-EC Interface Specification.

This is release 2.0, the layout of run 014, whose stages ran at commit
0c499e1 and whose sign-off ran at b7473f1. Its sign-off ended in SIGNOFF OPEN on
one ``tool:`` item. The sign-off command counts the 38 signal ports, which lie
on TopMetal2 over the bond pads where the bond wires land, against the Metal5
routing limit. ``make check-top-layer`` found no signal wire or via above
Metal5 in run 014's final database. Every other check of the sign-off command
and every own check passed. Figures in these notes name the run that measured
them.

2 Pads
======

2.1 Pad list
------------

The ring has 58 pads of 80 x 180 um with 180 x 180 um corner cells. The north
and south rows are ordered from west to east and the east and west rows from
south to north. Every signal pad switches at the 3.3 V of IOVDD, and its core
side runs at the 1.2 V of VDD. The coordinates are the centers of the 70 um
bond pads, with the origin at the lower-left corner of the die outline.

The pad list below is generated text. ``scripts/pad_table.tcl`` writes it
from the final database of run 014
(``build/shrikebill/final/final.odb``), and ``make handoff`` writes the same
table into the hand-off folder. It is pasted here unchanged.

=====  ===================  ================  ==========================  =====  ======  ======  ======
Order  Pad                  Signal            Cell                        Drive  Supply  X (um)  Y (um)
=====  ===================  ================  ==========================  =====  ======  ======  ======
N1     ``pad_iovss_n0``     IOVSS             ``sg13g2_IOPadIOVss``       -      IOVSS   372.0   2268.0
N2     ``pad_dac_data_11``  ``dac_data[11]``  ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   462.0   2268.0
N3     ``pad_dac_data_10``  ``dac_data[10]``  ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   542.0   2268.0
N4     ``pad_dac_data_9``   ``dac_data[9]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   622.0   2268.0
N5     ``pad_dac_data_8``   ``dac_data[8]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   702.0   2268.0
N6     ``pad_dac_data_7``   ``dac_data[7]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   782.0   2268.0
N7     ``pad_dac_data_6``   ``dac_data[6]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   862.0   2268.0
N8     ``pad_dac_clk``      ``dac_clk``       ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   942.0   2268.0
N9     ``pad_dac_data_5``   ``dac_data[5]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   1022.0  2268.0
N10    ``pad_dac_data_4``   ``dac_data[4]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   1102.0  2268.0
N11    ``pad_dac_data_3``   ``dac_data[3]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   1182.0  2268.0
N12    ``pad_dac_data_2``   ``dac_data[2]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   1262.0  2268.0
N13    ``pad_dac_data_1``   ``dac_data[1]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   1342.0  2268.0
N14    ``pad_dac_data_0``   ``dac_data[0]``   ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   1422.0  2268.0
N15    ``pad_iovdd_n0``     IOVDD             ``sg13g2_IOPadIOVdd``       -      IOVDD   1512.0  2268.0
N16    ``pad_vdd_n0``       VDD               ``sg13g2_IOPadVdd``         -      VDD     1903.0  2268.0
N17    ``pad_vss_n0``       VSS               ``sg13g2_IOPadVss``         -      VSS     2003.0  2268.0
E1     ``pad_iovss_e0``     IOVSS             ``sg13g2_IOPadIOVss``       -      IOVSS   2268.0  371.0
E2     ``pad_adc_data_0``   ``adc_data[0]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  461.0
E3     ``pad_adc_data_1``   ``adc_data[1]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  541.0
E4     ``pad_adc_data_2``   ``adc_data[2]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  621.0
E5     ``pad_adc_data_3``   ``adc_data[3]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  701.0
E6     ``pad_adc_data_4``   ``adc_data[4]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  781.0
E7     ``pad_adc_data_5``   ``adc_data[5]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  861.0
E8     ``pad_adc_clk``      ``adc_clk``       ``sg13g2_IOPadIn``          input  IOVDD   2268.0  941.0
E9     ``pad_adc_data_6``   ``adc_data[6]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  1021.0
E10    ``pad_adc_data_7``   ``adc_data[7]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  1101.0
E11    ``pad_adc_data_8``   ``adc_data[8]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  1181.0
E12    ``pad_adc_data_9``   ``adc_data[9]``   ``sg13g2_IOPadIn``          input  IOVDD   2268.0  1261.0
E13    ``pad_adc_data_10``  ``adc_data[10]``  ``sg13g2_IOPadIn``          input  IOVDD   2268.0  1341.0
E14    ``pad_adc_data_11``  ``adc_data[11]``  ``sg13g2_IOPadIn``          input  IOVDD   2268.0  1421.0
E15    ``pad_iovdd_e0``     IOVDD             ``sg13g2_IOPadIOVdd``       -      IOVDD   2268.0  1511.0
E16    ``pad_vdd_e0``       VDD               ``sg13g2_IOPadVdd``         -      VDD     2268.0  1903.0
E17    ``pad_vss_e0``       VSS               ``sg13g2_IOPadVss``         -      VSS     2268.0  2003.0
S1     ``pad_vdd_s0``       VDD               ``sg13g2_IOPadVdd``         -      VDD     370.0   105.0
S2     ``pad_vss_s0``       VSS               ``sg13g2_IOPadVss``         -      VSS     470.0   105.0
S3     ``pad_iovdd_s0``     IOVDD             ``sg13g2_IOPadIOVdd``       -      IOVDD   983.0   105.0
S4     ``pad_ring_clk``     ``ring_clk``      ``sg13g2_IOPadIn``          input  IOVDD   1073.0  105.0
S5     ``pad_ring_in``      ``ring_in``       ``sg13g2_IOPadIn``          input  IOVDD   1153.0  105.0
S6     ``pad_ring_load``    ``ring_load``     ``sg13g2_IOPadIn``          input  IOVDD   1233.0  105.0
S7     ``pad_ring_out``     ``ring_out``      ``sg13g2_IOPadOut16mA``     16 mA  IOVDD   1313.0  105.0
S8     ``pad_vdd_s1``       VDD               ``sg13g2_IOPadVdd``         -      VDD     1403.0  105.0
S9     ``pad_vss_s1``       VSS               ``sg13g2_IOPadVss``         -      VSS     1503.0  105.0
S10    ``pad_tck``          ``tck``           ``sg13g2_IOPadIn``          input  IOVDD   1593.0  105.0
S11    ``pad_tms``          ``tms``           ``sg13g2_IOPadIn``          input  IOVDD   1673.0  105.0
S12    ``pad_tdi``          ``tdi``           ``sg13g2_IOPadIn``          input  IOVDD   1753.0  105.0
S13    ``pad_trst_n``       ``trst_n``        ``sg13g2_IOPadIn``          input  IOVDD   1833.0  105.0
S14    ``pad_tdo``          ``tdo``           ``sg13g2_IOPadTriOut16mA``  16 mA  IOVDD   1913.0  105.0
S15    ``pad_iovss_s0``     IOVSS             ``sg13g2_IOPadIOVss``       -      IOVSS   2003.0  105.0
W1     ``pad_iovdd_w0``     IOVDD             ``sg13g2_IOPadIOVdd``       -      IOVDD   105.0   370.0
W2     ``pad_iovss_w0``     IOVSS             ``sg13g2_IOPadIOVss``       -      IOVSS   105.0   470.0
W3     ``pad_iovss_w1``     IOVSS             ``sg13g2_IOPadIOVss``       -      IOVSS   105.0   916.0
W4     ``pad_vss_w0``       VSS               ``sg13g2_IOPadVss``         -      VSS     105.0   1016.0
W5     ``pad_rst_n``        ``rst_n``         ``sg13g2_IOPadIn``          input  IOVDD   105.0   1106.0
W6     ``pad_clk``          ``clk``           ``sg13g2_IOPadIn``          input  IOVDD   105.0   1186.0
W7     ``pad_test_mode``    ``test_mode``     ``sg13g2_IOPadIn``          input  IOVDD   105.0   1266.0
W8     ``pad_vdd_w0``       VDD               ``sg13g2_IOPadVdd``         -      VDD     105.0   1356.0
W9     ``pad_iovdd_w1``     IOVDD             ``sg13g2_IOPadIOVdd``       -      IOVDD   105.0   1456.0
=====  ===================  ================  ==========================  =====  ======  ======  ======

2.2 Supply pads
---------------

Each rail has five pads. The rails and their pads, generated by the same
script from the same database, are listed below.

=====  ====  ====================
Rail   Pads  Positions
=====  ====  ====================
VDD    5     N16, E16, S1, S8, W8
VSS    5     N17, E17, S2, S9, W4
IOVDD  5     N15, E15, S3, W1, W9
IOVSS  5     N1, E1, S15, W2, W3
=====  ====  ====================

The nominal supplies and the range over which the chip is timed are given
below.

=====  ========  =========================  ==========================
Rail   Nominal   Timed range                Use
=====  ========  =========================  ==========================
VDD    1.2 V     1.08 V to 1.32 V           core, SRAMs, pad logic
VSS    0 V                                  core ground
IOVDD  3.3 V     3.0 V to 3.6 V             pad drivers and receivers
IOVSS  0 V                                  pad ground
=====  ========  =========================  ==========================

Each converter bus has an IOVSS pad at one end of its group and an IOVDD pad
at the other. The VDD and VSS pads of the north and east rows sit beside the
notch, outside the converter groups. The core grid is designed for a static
drop of at most 1.6% per rail at the full-tracking workload. At that
workload the sign-off command measured 63.04 mW at the typical corner and a
worst drop of 0.56% on the layout of run 011.

3 Interface timing
==================

3.1 Clocks
----------

The four clock inputs are mutually asynchronous. The constraints assume a 50%
duty cycle on every clock. Both edges of ``adc_clk`` and ``tck`` are used, and
in test mode both edges of ``clk``. The clock periods by mode are given below.

=============  =======================  =======================  ===========================
Clock          ``func``, ``bist``,      ``shift``, ``capture``   Setup uncertainty
               ``tap``
=============  =======================  =======================  ===========================
``clk``        8.51 ns (117.5 MHz)      40 ns (25 MHz)           0.256 ns, 1.2 ns in test
``adc_clk``    109.375 ns               not used                 3.282 ns
``ring_clk``   50 ns (20 MHz)           not used                 1.5 ns
``tck``        100 ns (10 MHz)          not used                 3.0 ns
=============  =======================  =======================  ===========================

The hold uncertainty is 50 ps for every clock, and every path is timed with
5% on-chip variation. ``dac_clk`` is an output, the ``adc_clk`` tree
forwarded through an output pad. In test mode the ``adc_clk``, ``ring_clk``
and ``tck`` pads are not used, and their trees run from ``clk``.

3.2 Board and tester timing
---------------------------

Every output is timed into a board load of 5 pF, and every input with the
transition of an ``sg13g2_buf_4`` driver. The requirements give no board load,
so 5 pF is the plan's own assumption, and a board that loads an output more
heavily lies outside the timed conditions. The load is above the output pads'
Liberty capacitance limit, which is about 2.2 pF at the slow corner, but inside
the load range of their delay tables, which reach at least 10 pF. The sign-off
configuration therefore lists the outside pins of the DAC, ``ring_out`` and
``tdo`` pads as macro pins, so its electrical check holds them to the range of
the tables instead of the Liberty limit, and the pad delays are read from the
tables without extrapolation.

The pin timing, as the mode constraints state it, is listed below. Delays
count from the named edge at the pins.

============================  ================  ======================  ========  ========
Pins                          Modes             Reference edge          Max       Min
============================  ================  ======================  ========  ========
``adc_data`` in               func, bist, tap   each ``adc_clk`` edge   24 ns     0 ns
``dac_data`` out              func, bist, tap   each ``dac_clk`` edge   25 ns     -3.0 ns
``ring_in``, ``ring_load``    func, bist, tap   rising ``ring_clk``     22 ns     0 ns
``ring_out``                  func, bist, tap   rising ``ring_clk``     24 ns     0 ns
``tdi``, ``tms``              func, bist, tap   falling ``tck``         45 ns     0 ns
``tdo``                       func, bist, tap   falling ``tck``         45 ns     0 ns
Tester inputs                 shift, capture    rising ``clk``          16 ns     0 ns
Tester outputs                shift, capture    rising ``clk``          16 ns     0 ns
``tdi``, ``tms``              shift, capture    falling ``clk``         16 ns     0 ns
``tdo``                       shift, capture    falling ``clk``         16 ns     0 ns
============================  ================  ======================  ========  ========

An input delay is the time after the reference edge by which the board has the
input settled, and the minimum is the earliest time after that edge at which
the input may change. An output delay is the setup (max) or hold (min) that the
receiving device needs at its capturing edge. The minimum of -3.0 ns on
``dac_data`` makes the chip hold the data for 3.0 ns after the edge that
launches the next half (section 3.3). The tester inputs in test mode are
``adc_data``, ``ring_in``, ``ring_load`` and ``rst_n``, and the tester outputs
are ``dac_data`` and ``ring_out``. The TAP flops keep their own edges on the
test clock, so ``tdi``, ``tms`` and ``tdo`` count from the falling edge of
``clk`` as they do from ``tck`` in a TAP session. In test mode ``dac_clk``
forwards ``clk`` and has no budget of its own. ``rst_n`` and ``trst_n`` are
asynchronous outside test mode, and ``test_mode`` is static.

The sign-off timing of run 011 met every one of these budgets, in every mode
at the slow, typical and fast corners with extracted parasitics. Its worst
setup slack over all paths was +0.080 ns (``shift``, slow corner) and its
worst hold slack +0.041 ns (``func``, fast corner). No run has recorded the slack of a single
pin.

3.3 Converters
--------------

The ADC launches I on a falling edge of ``adc_clk`` and Q on the next rising
edge, and the chip captures each half on the following edge, I on the rising
and Q on the falling edge. Each half must be valid within 24 ns of its
launching edge and must not change before its capturing edge.

``dac_clk`` is forwarded edge-aligned with ``dac_data``. I changes after a
rising edge and Q after a falling edge, and the DAC captures each half on the
following ``dac_clk`` edge. Note that a DAC that expects a centered clock
cannot be used, because the chip has no 90 degree phase of ``adc_clk``. At the
pins the constraints guarantee the following:

* ``dac_data`` is settled at least 25 ns before the capturing edge.

* ``dac_data`` does not change earlier than 3.0 ns after any ``dac_clk``
  edge. This 3.0 ns is the hold available to the DAC, and it is met by delay
  cells in the data paths.

Run 010 met both guarantees on the final layout (section 3.2). The board must
keep the skew between ``dac_clk`` and ``dac_data`` well below 3.0 ns. The
pin-to-pin latency is five ``adc_clk`` periods (546.875 ns) plus pad and
clock-tree delays, and it does not change while ``clk`` runs at its rated
frequency (Shrikebill-EC Interface Specification, section 4.2).

3.4 Register ring
-----------------

Chips share ``ring_clk`` (20 MHz at most) and ``ring_load``, and ``ring_out``
of each chip drives ``ring_in`` of the next. The host shifts one 32-bit frame
per chip, MSB first, with the frame for the last chip in the chain first, and
then raises ``ring_load`` for at least 8 ``ring_clk`` cycles. Read data comes
out in the frames shifted after that. After reset the chip runs with the
register reset values, so the ring host is needed only to change settings or
to read status.

3.5 JTAG
--------

The tester or board controller drives ``tdi`` and ``tms`` from the falling
edge of ``tck``, and the chip samples them on the rising edge. ``tdo`` changes
on the falling edge and is strobed on the next falling edge, which leaves the
chip about 52 ns from the falling edge to a settled ``tdo``. The edges per
bit are given below.

=============  ===========================  ==========================================
Pin            Edge                         Rule at the pins
=============  ===========================  ==========================================
``tdi``        driven on falling ``tck``    settled within 45 ns, sampled on rising
``tms``        driven on falling ``tck``    settled within 45 ns, sampled on rising
``tdo``        changes on falling ``tck``   settled 45 ns before the next falling edge
=============  ===========================  ==========================================

``tdo`` is high impedance outside Shift-IR and Shift-DR. In a board chain whose
next device samples on the rising edge of ``tck``, the chip's TCK-to-TDO delay
plus the board delay must fit in half a ``tck`` period with the next device's
setup. The functional timing models of the hand-off views of run 011, read
back by ``make check-handoff``, give the TCK-to-TDO delay from the falling
edge of ``tck`` at the pin into a load of 5 pF as 6.56 ns at the slow corner
and 2.68 ns at the fast corner. These are figures from the models, not
sign-off's. The typical-corner and 1 pF figures of release 1.0 (3.98 ns and
2.13 ns) were not measured again. The sign-off timing of run 011 met the
45 ns budget of ``tdo`` (section 3.2).

In normal operation ``trst_n`` is held low, which keeps the TAP in reset and
the ``tck`` tree on the ``tck`` pad. A pull-down on the board is enough for
that.

3.6 Clock skew
--------------

Skew within a domain is the spread of clock arrival over the registers of one
clock in one mode and at one corner, the latest arrival less the earliest.
The arrival at a register is taken at the edge that the register acts on,
from the source edge, with extracted parasitics. Every pair of registers in
the domain counts, whether or not a timed path joins them. The limit is
0.6 ns in every mode. ``make check-skew`` judges it at the slow and fast
corners and prints the worst pair of each mode. The sign-off command reports
a figure of the same kind, ``clock_skew``, over every mode, corner and clock,
but does not judge it.

The two figures count different pins, as listed below.

=================================================  =====================  =========================
Clock pins                                         ``make check-skew``    sign-off ``clock_skew``
=================================================  =====================  =========================
Enable flops of the three clock switches (12)      left out               counted
SRAM clock pins (9)                                counted                left out
Integrated clock gates (13)                        not counted            not counted
Corners                                            slow, fast             slow, typical, fast
=================================================  =====================  =========================

The test-side enable flops of the clock switches take ``clk`` through an
inverter below a leaf of the ``clk`` tree, so they act on its falling edge.
The ``clk`` input pad is about 0.6 ns slower on a falling edge at the slow
corner, so these flops arrive about 0.43 ns after the latest register. Their
only timed paths run from the first to the second flop of one synchronizer,
between clock pins at most 13 ps apart, so the own check leaves them out of
the domain. Where both figures count the same pin, their arrivals agree to
the picosecond. The worst pairs of run 012 are given in its run record.

4 Reset and start-up
====================

The resets and their minimum lengths are listed below.

============================  ===============================  =============================================
Reset                         Minimum                          Condition
============================  ===============================  =============================================
``rst_n`` low                 218.75 ns (two ``adc_clk``       ``clk`` running
                              periods)
``trst_n`` low                200 ns (two ``tck`` periods)     none
``tms`` high                  5 ``tck`` cycles                 ``tck`` running
============================  ===============================  =============================================

At power-up the board holds ``rst_n`` and ``trst_n`` low until the supplies
and ``clk`` are stable and then releases ``rst_n`` after at least its minimum
length. Each domain leaves reset at the second rising edge of its own clock
tree, so a domain whose clock is still idle stays in reset until it runs.
After power-up, or after a test-mode exit, the ``adc_clk`` and ``ring_clk``
trees start by the second falling edge of their own clock, and ``dac_clk``
stays low until the ``adc_clk`` tree starts. If ``ring_clk`` has not made two
falling edges by the time ``rst_n`` rises, the ring may shift only from the
fifth ``ring_clk`` edge after ``rst_n`` rises.

``STATUS.ready`` rises at most 520 ``clk`` cycles (4.43 us) after ``rst_n``
rises, while the datapath clears its memories, and until then ``dac_data`` is
0. ``trst_n`` stays low until a TAP session starts. After ``trst_n`` rises the
TAP leaves Test-Logic-Reset no earlier than the third ``tck`` edge, so a
controller holds ``tms`` high for the first four edges. A pulse of ``rst_n``
does not disturb a running TAP session.

The stability monitor is armed from ``rst_n``. ``MON`` resets to 0x407FF, a
threshold that mutes an input clipped at full scale within 11 samples and
stays above every valid workload (Shrikebill-EC Specification, section 2.8).
After start-up the host reads ``STATUS.mute``, and a mute set before the loop
was settled is cleared with ``CTRL.mute_clear`` once the cause is removed.

5 Notch for the next revision
=============================

The next revision adds on-die converters in the northeast corner and must
reuse this core unchanged, so the core is notched there now. The notch is 30%
of the core's width by 30% of its height. Its outline in the final database
of run 014 is given below, in die coordinates.

==============  ===========  ===========
Corner          X (um)       Y (um)
==============  ===========  ===========
Lower left      1,562.40     1,561.14
Upper right     2,007.84     2,007.18
==============  ===========  ===========

The notch has no rows and no cells, a hard placement blockage, routing
blockages on Metal1 to Metal5 and blockages on TopMetal1 and TopMetal2 that
keep the grid straps out. The core ring on the two top metals passes outside
it. The floorplan places the converter interface at the notch's inner corner,
the ADC capture and input FIFO below the notch and the DAC launch beside it.
The VDD and VSS pads of the north and east rows (N16, N17, E16 and E17) lie
beside the notch and feed the core ring there.

6 Production test
=================

6.1 Test pins
-------------

The test pins and their levels in each timing mode are listed below. The
``bist`` and ``tap`` modes are functional mode with a TAP session.

=====================  ===========  ===============  ===============  ================  ================
Pin                    ``func``     ``bist``         ``tap``          ``shift``         ``capture``
=====================  ===========  ===============  ===============  ================  ================
``test_mode``          0            0                0                1                 1
``clk``                117.5 MHz    117.5 MHz        117.5 MHz        25 MHz            25 MHz
``rst_n``              1            1                1                1                 pattern
``trst_n``             0            1                1                0                 0
``tck``                any          TAP session      TAP session      not used          not used
``tms``, ``tdi``       any          TAP session      TAP session      pattern           pattern
``adc_clk``            ADC clock    ADC clock        ADC clock        not used          not used
``ring_clk``           ring clock   ring clock       ring clock       not used          not used
``adc_data[7:0]``      ADC          ADC              ADC              scan inputs       scan inputs
``adc_data[8]``        ADC          ADC              ADC              1 (scan enable)   0 (scan enable)
``adc_data[11:9]``     ADC          ADC              ADC              0                 0
``dac_data[7:0]``      DAC          0 while BIST     DAC              scan outputs      scan outputs
``dac_data[11:8]``     DAC          0 while BIST     DAC              0                 0
=====================  ===========  ===============  ===============  ================  ================

In test mode the clock pads other than ``clk`` are not used and may stay
idle. ``tms`` and ``tdi`` still feed the TAP flops, which then run from
``clk``, so a pattern sets ``tms``, ``tdi``, ``ring_in`` and ``ring_load``
like any other input, and it may strobe ``tdo`` and ``ring_out``. The TAP
pins are driven and strobed against the falling edge of ``clk`` (section 3.2),
and ``dac_clk`` follows ``clk``. In capture the read-data flops at the SRAM
pins take the macros' held outputs, because every macro enable is gated off in
test mode, so a pattern generator must treat those flops as unknown.

``trst_n`` is held low throughout test mode. While ``test_mode`` is 1 it has
no effect, because ``rst_n`` then resets the TAP and the clock switch ignores
it. Its level matters at the exit. With ``trst_n`` low, lowering
``test_mode`` puts the TAP in reset and moves the ``tck`` tree back to the
``tck`` pad at once, whether or not ``tck`` runs. With ``trst_n`` high, the
TAP would leave test mode holding the last scan state, and the ``tck`` tree
would wait for two falling edges of a running ``tck``.

6.2 Test mode entry and exit
----------------------------

The tester enters test mode with ``trst_n`` low as follows:

1. Raise ``test_mode`` with ``rst_n`` high.

2. Wait at least 220 ns (two ``adc_clk`` periods).

3. Pulse ``rst_n`` low for at least 218.75 ns with ``clk`` running.

``rst_n`` clears any functional clock enable that is still on, which would cut
short the last pulse of a running ``adc_clk``, ``ring_clk`` or ``tck``, and the
wait gives each running clock time to turn its own enable off. These clocks
may also stay idle. By the second falling edge of ``clk`` after ``rst_n``
falls, all four trees run from ``clk``.

To leave test mode, the tester lowers ``test_mode`` and, at least two ``clk``
periods later, pulses ``rst_n`` again. ``trst_n`` may rise once that pulse
has ended. The ``adc_clk`` and ``ring_clk`` trees then start at the second
falling edge of their own clock (section 4).

6.3 Scan protocol
-----------------

The scan clock is ``clk`` at 25 MHz, and a tester cycle runs from one rising
edge of ``clk`` to the next. The tester drives the scan inputs, the scan
enable among them, and ``rst_n`` 0 to 16 ns after the rising edge, and
strobes the scan outputs in the last 16 ns of the cycle.

The scan enable reaches the scan enable pin of every flop. The tree to the
rising-edge flops starts with delay cells, so that at the fast corner a
change on the rising edge arrives after that edge has passed them. The 26
falling-edge flops take it from a branch ahead of the delay cells, so that at
the slow corner a change at 16 ns arrives before the falling edge. The scan
modes hold the scan enable constant where the delayed tree starts, and
``make check-scan-enable`` times the whole window at the slow and fast
corner on the final layout. On run 014's layout the rising-edge flops
hold it by 1.083 ns at the fast corner, and the falling-edge flops meet
setup with 2.586 ns to spare at the slow corner.

The chains are ordered by placement, and their lengths are within one flop of
each other. Each chain starts with the falling-edge flops that it holds, and a
lockup latch is placed wherever it passes from one clock tree to another. A
bit driven in cycle n is strobed in cycle n + C, where C is the chain's cycle
count. A chain that starts with falling-edge flops takes the bit at the
falling edge of the cycle in which it is driven, so its C is one less than its
length.

``rst_n`` may be pulsed between load and unload. The tester then holds ``clk``
low from the cycle in which ``rst_n`` falls to the cycle in which it rises,
with ``rst_n`` low for at least six cycles (240 ns). The strobe of the cycle in
which ``rst_n`` rises reads the reset value of the flop nearest the scan
output, and the other flops of the chain follow in the next cycles. Note that a
``clk`` pulse in the cycle in which ``rst_n`` rises would move the falling-edge
flops on before their reset values are unloaded.

6.4 Scan chains
---------------

The chain tables below are generated text. ``scripts/scan_chains.tcl`` traced
the chains of the final database of run 014 (release 2.0), built at commit
0c499e1, and ``scripts/chain_table.tcl`` turned its description into these
tables, which are pasted here unchanged. The full description, with every
flop in chain order, is ``scan_chains.txt`` in the hand-off folder. The
spare flops of section 8 are in no chain.

Every register bit, the threshold bits included, is held in its own flop,
so a pattern loads and unloads each register's own value.

The chains and the clock trees that each one crosses, in order from the scan
input, are listed below.

=====  ===============  ===============  =====  ======  =========  =======  ================================
Chain  Scan in          Scan out         Flops  Cycles  Head edge  Lockups  Trees in order
=====  ===============  ===============  =====  ======  =========  =======  ================================
0      ``adc_data[0]``  ``dac_data[0]``  509    508     falling    1        tck, clk
1      ``adc_data[1]``  ``dac_data[1]``  509    509     rising     1        tck, clk
2      ``adc_data[2]``  ``dac_data[2]``  509    509     rising     4        tck, clk, ring_clk, clk, adc_clk
3      ``adc_data[3]``  ``dac_data[3]``  509    508     falling    2        adc_clk, clk, ring_clk
4      ``adc_data[4]``  ``dac_data[4]``  509    508     falling    1        adc_clk, clk
5      ``adc_data[5]``  ``dac_data[5]``  508    507     falling    1        adc_clk, clk
6      ``adc_data[6]``  ``dac_data[6]``  508    507     falling    1        adc_clk, clk
7      ``adc_data[7]``  ``dac_data[7]``  508    508     rising     0        clk
=====  ===============  ===============  =====  ======  =========  =======  ================================

The head and tail flops of each chain are listed below.

=====  ============================================================  ==========================================================
Chain  Head flop (next to scan in)                                   Tail flop (next to scan out)
=====  ============================================================  ==========================================================
0      ``u_core.u_jtag_tap.tdo$_DFF_NN0_``                           ``u_core.u_mbist.capture_a[31]$_DFF_PN0_``
1      ``u_core.u_jtag_tap.u_result_sync.first_stage[6]$_DFF_PN0_``  ``u_core.u_mbist.capture_a[95]$_DFF_PN0_``
2      ``u_core.u_jtag_tap.u_result_sync.first_stage[3]$_DFF_PN0_``  ``u_core.u_test_ctrl.u_adc_reset.second_stage$_DFF_PN0_``
3      ``u_core.u_conv_if.capture_q[5]$_DFF_NN0_``                   ``u_core.u_reg_ring.u_ring_shifter.frame[18]$_DFFE_PN0P_``
4      ``u_core.u_conv_if.capture_q[4]$_DFF_NN0_``                   ``u_core.u_lane[0].u_filter_lane.sum_i[5]$_DFF_PN0_``
5      ``u_core.u_conv_if.capture_q[10]$_DFF_NN0_``                  ``u_core.u_path_estimator.bank_sum[17]$_DFFE_PN0P_``
6      ``u_core.u_conv_if.u_ddr_launch.fall_launch[10]$_DFF_NN0_``   ``u_core.u_path_estimator.bank_sum[18]$_DFFE_PN0P_``
7      ``u_core.u_tap_selector.entry_mag[216]$_DFFE_PN0P_``          ``u_core.u_tap_selector.entry_rank[22]$_DFFE_PN1P_``
=====  ============================================================  ==========================================================

The lockup latches, the flops of the chain between which each one sits and
the trees on either side are listed below.

=====  ===================  =============  =======================
Chain  Lockup latch         Between flops  Trees
=====  ===================  =============  =======================
0      ``scan_lockup_0_0``  54 to 55       ``tck`` to ``clk``
1      ``scan_lockup_1_0``  1 to 2         ``tck`` to ``clk``
2      ``scan_lockup_2_0``  7 to 8         ``tck`` to ``clk``
2      ``scan_lockup_2_1``  241 to 242     ``clk`` to ``ring_clk``
2      ``scan_lockup_2_2``  273 to 274     ``ring_clk`` to ``clk``
2      ``scan_lockup_2_3``  506 to 507     ``clk`` to ``adc_clk``
3      ``scan_lockup_3_0``  46 to 47       ``adc_clk`` to ``clk``
3      ``scan_lockup_3_1``  500 to 501     ``clk`` to ``ring_clk``
4      ``scan_lockup_4_0``  109 to 110     ``adc_clk`` to ``clk``
5      ``scan_lockup_5_0``  82 to 83       ``adc_clk`` to ``clk``
6      ``scan_lockup_6_0``  61 to 62       ``adc_clk`` to ``clk``
=====  ===================  =============  =======================

6.5 TAP
-------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register that captures 0001. Test-Logic-Reset selects IDCODE. There is no
boundary-scan register, so EXTEST and SAMPLE are not supported. The
instructions are listed below.

=============  ======  =========  ======================================================
Instruction    Code    DR bits    Use
=============  ======  =========  ======================================================
IDCODE         0001    32         reads 0x4EC00001, selected after reset
BIST_START     0100    1          Update-DR starts the memory BIST
BIST_RESULT    0101    7          done and one fail bit per macro
BYPASS         1111    1          also selected by every other code
=============  ======  =========  ======================================================

Instruction and data bits are shifted LSB first. From Run-Test/Idle an
instruction load takes 10 ``tck`` cycles and a scan of an n-bit data register
takes n + 5, both ending in Run-Test/Idle.

6.6 Memory BIST
---------------

A memory test runs in functional mode with ``trst_n`` high, ``rst_n`` high and
``clk`` at 117.5 MHz. The sequence and its cycle counts are given below.

=====  ==============================================  =============================
Step   Action                                          Length
=====  ==============================================  =============================
1      load BIST_START                                 10 ``tck`` cycles
2      scan its 1-bit register through Update-DR       6 ``tck`` cycles
3      wait in Run-Test/Idle                           1,800 ``tck`` cycles (180 us)
4      load BIST_RESULT                                10 ``tck`` cycles
5      scan the 7 result bits out on ``tdo``           12 ``tck`` cycles
=====  ==============================================  =============================

The run starts a few ``clk`` cycles after Update-DR and lasts between
20,480 and 21,000 ``clk`` cycles (174.3 to 178.7 us), and done reaches the TAP
two or three ``tck`` cycles after the run ends. The wait of step 3 covers both
at 10 MHz. With a slower ``clk`` the wait is 21,000 ``clk`` periods plus three
``tck`` cycles. The result bits leave in the order below, and a pass reads
0x01.

=====  ================  ==================================================
Bit    Name              Meaning
=====  ================  ==================================================
0      done              a BIST run has ended since the last ``rst_n``
1      ``dl_copy[0]``    fail, port A or port B
2      ``dl_copy[1]``    fail, port A or port B
3      ``dl_copy[2]``    fail, port A or port B
4      ``corr_even``     fail
5      ``corr_odd``      fail
6      ``mag_store``     fail
=====  ================  ==================================================

While the BIST runs, ``dac_data`` is 0 and the ring works normally. After the
run the datapath stays held until ``CTRL.dp_hold`` is cleared through the ring
or ``rst_n`` is pulsed. A macro with a fault reads its own fail bit with done,
for example 0x05 for ``dl_copy[1]``.

The testbench runs this session on the RTL (``test=tap_bist``).
``make test-final`` runs it on the final netlist from the chip pins, with
``tdi`` and ``tms`` changed 45 ns after the falling edge of ``tck``. A clean
session checks IDCODE, BYPASS, every code without an instruction, both ways
of resetting the TAP and a passing BIST_RESULT. Nine further sessions each
hold bit 13 of one macro read port at 1, one session for every port of every
macro, and each must read done with the fail bit of that macro alone. All ten
sessions passed on the final netlists of runs 006 and 007 (production-test
record, sections 2.6 and 2.7). The simulations have no delays, so they check
the logic and the tester sequence but not the timing, which rests on the
sign-off timing of section 3.2.

Every functional input pin of every SRAM port has a BIST switch in front of
it, and the macros' own BIST ports are tied off (Shrikebill-EC
Specification, sections 7.3 and 7.4). The BIST therefore drives every cell
from the switch to the pin, the ``test_mode`` gates on the memory enables
and any buffer or hold delay cell included, and its port check after the
March sets each mask bit and enable to both values. Scan capture reads the
switch outputs through 127 observation flops on ``clk``, so a scan pattern
sees a stuck fault on the functional side of a switch, or upstream of it, in
one unloaded bit whenever it drives the input to the other value.
``make check-macro-observe`` counts the cells on the SRAM input paths that
neither test reads, on the scanned and on the final netlist, and forces 18
faults on the functional side of switches in a capture simulation. ``make
test-final`` adds 42 BIST sessions with a stuck value behind a switch, one
in each class of input path and every ``test_mode`` gate at 0 and at 1, and
each must read the fail bit of its own macro alone.

6.7 Production test with layout delays
--------------------------------------

``make test-sdf`` repeats the sequences of sections 6.3, 6.5 and 6.6 on the
final netlist with the delays of the extracted layout. OpenSTA writes one SDF
for each of the slow and fast corners from the cell, pad and SRAM Liberty
that sign-off times with, the final netlist, the parasitics that the final
stage extracts and the ``tap`` mode constraints. The sign-off timing reads
parasitics from the same extraction. Icarus Verilog then simulates the kit's
cell, pad and SRAM models with their specify blocks and the SDF annotated.
The slow corner runs on the late delays and the fast corner on the early
ones. The SDF does not depend on the mode, since the delay calculation leaves
case analysis out. The ``tap``, ``shift`` and clock-only constraints gave the
same file, byte for byte.

At the slow corner the tester inputs change at the late end of their window
(16 ns after the rising edge of ``clk``, 45 ns after the falling edge of
``tck``), and at the fast corner at the early end (on the edge itself), so
that the slow run
stresses setup and the fast run hold. Outputs are strobed where their window
opens, 24 ns after the rising edge of ``clk`` for the scan outputs and 55 ns
after the falling edge of ``tck`` for ``tdo``. They must keep that value up
to the next edge, where the tester of section 3.5 strobes ``tdo``. A wrong
value, an x or z at a strobe or a change inside the window fails a run.

The three runs at each corner are listed below.

=====  ===================  =============================================  ==========================================
Run    Clocks               Sequence                                       Passes when
=====  ===================  =============================================  ==========================================
scan   ``clk`` 40 ns        test entry, flush of all eight chains,         every strobed bit is the one driven, every
                            ``rst_n`` pulse between load and unload, one   cell unloads its reset value, and the
                            capture                                        capture equals the zero-delay capture of
                                                                           the netlist before layout
bist   ``clk`` 8.51 ns,     BIST_START, polls of BIST_RESULT up to 170 us  BIST_RESULT reads 0000001 at 180 us
       ``tck`` 100 ns       and the read at 180 us
tap    ``clk`` 8.51 ns,     IDCODE, BYPASS, the 12 codes without an        every check of section 6.5
       ``tck`` 100 ns       instruction, both TAP resets, BIST_START and
                            BIST_RESULT while the BIST runs
=====  ===================  =============================================  ==========================================

What the simulation takes from the SDF is given below.

==========================================  ==================================================================
Item                                        In the simulation
==========================================  ==================================================================
cell delays                                 annotated, the state-dependent arcs of a cell folded into one
                                            delay per input and output, the largest at the slow corner and
                                            the smallest at the fast corner
wire delays                                 annotated at each load pin, except 34 SRAM BIST inputs whose net
                                            also reaches another pin of the same macro
input and output pads                       annotated (``pad`` to ``p2c``, ``c2p`` to ``pad``)
``tdo`` pad enable                          not annotated, since the kit's pad model has no path from
                                            ``c2p_en``, so ``tdo`` turns on and off without the pad's 3.6 ns
board side of each pad                      left out, since the testbench drives and strobes the chip pins
SRAM read access                            annotated from ``A_CLK`` and ``B_CLK``, and the same delay from
                                            the BIST clocks, which the SRAM Liberty does not time. Icarus
                                            gives all bits of a read bus the delay of its LSB's edge.
setup, hold, recovery, removal and width    not evaluated, since Icarus 13 parses timing checks and ignores
checks of cells and SRAMs                   them
on-chip variation                           not applied
==========================================  ==================================================================

Note that without timing checks a setup or hold violation is seen only where
it changes a strobed value. The runs prove the tester's sequences at the chip
pins with the layout's delays, and the sign-off timing of section 3.2 remains
the proof of every path.

The results on the final layout of run 014 are listed below.

=====  ==============================================  ==============================================
Run    Slow corner                                     Fast corner
=====  ==============================================  ==============================================
scan   pass, 8 chains flushed, 3,590 capture bits      pass, the same, with the scan enable driven
       equal to the reference (498 unknown there),     on the clock edge
       2,835 strobe windows held
bist   pass, BIST_RESULT 0000001 at 181.2 us           pass, BIST_RESULT 0000001 at 181.2 us
tap    pass, 24 checks                                 pass, 24 checks
=====  ==============================================  ==============================================

Inside ``make signoff`` of run 014, with four runs at a time beside the
sign-off command, the seven runs took 153 s (reference) to 615 s each.

7 Hand-off views
================

``make handoff`` builds the views of the final layout and gathers them in
``build/shrikebill/handoff`` with a manifest. None of them is kept in the
repository. The files are listed below.

==============================  ==========================================================================
File                            Content
==============================  ==========================================================================
``shrikebill.gds``              layout with the cells, pads, bond pads and SRAMs merged, seal ring and fill
``shrikebill.lef``              abstract of the chip, pins on the bond pads, occupied layers blocked
``shrikebill_slow.lib``         timing model at slow_1p08V_125C
``shrikebill_typ.lib``          timing model at typ_1p20V_25C
``shrikebill_fast.lib``         timing model at fast_1p32V_m40C
``shrikebill.v``                final netlist without supply pins
``shrikebill_pg.v``             final netlist with supply pins and supply nets
``shrikebill_slow.spef``        parasitics, kit's nominal rules with capacitance 12% up
``shrikebill_typ.spef``         parasitics, kit's nominal rules
``shrikebill_fast.spef``        parasitics, kit's nominal rules with capacitance 12% down
``shrikebill_MODE.sdc``         flat constraints of each mode (func, bist, tap, shift, capture)
``pad_list.rst``                the pad list of section 2.1 and the supply pads of section 2.2
``spare_list.rst``              the spare cells and revision ties of section 8
``scan_chains.txt``             the chain description of section 6.4
``manifest.json``               the commit, and each file's kind, corner or mode, size and SHA-256
==============================  ==========================================================================

The fill covers Activ, GatPoly and Metal2 to Metal5, drawn in tiles by
``flow/fill.py``, and then Metal1 to TopMetal2 by the kit's filler script.
The power netlist keeps the decap cells, which hold devices, and both
netlists leave out the plain filler cells, which hold none. The mode
constraints are written flat by ``write_sdc`` from a session that read the
mode file on the final netlist, so the shared clock, I/O and switch files
and the sign-off helpers that the mode files source are resolved, and every
object is named. A views session stops when its SPEF or constraints raise a
reader warning against the final database, because such a view would name
objects that the layout does not hold.

The manifest records the commit that the checkout holds when ``make handoff``
runs, and marks it as dirty when the checkout has uncommitted changes. This is
the commit of the layout only when no commit was made after the build.
The views of run 011 were gathered at commit efec5b3 with a clean checkout
(manifest of 18 files), and were read back as section 7.2 describes.

7.1 Timing models
-----------------

The timing models and the flat constraints are made with the cell Liberty of
the ORFS platform, which sign-off times with, and with the kit's pad and SRAM
Liberty. The kit gives the fast SRAM views at -55 C only, so the fast timing
model combines cells and pads at -40 C with SRAMs at -55 C.

Each timing model is written in a session that loads only its own corner,
because a session with several corners gives every model the slow corner's
clock-to-output. The models describe the functional mode. They are written
from its flat constraints with the changes listed below, because a Liberty
cell cannot hold what the flat constraints say there.

==============================  ==========================================  ==========================================
Constraint                      In the model                                Reason
==============================  ==========================================  ==========================================
board driver of every input     left out                                    the model would add it to every arc from
                                                                            the input
generated clock ``dac_clk``     removed, and the ``dac_data`` budgets       a generated clock on an output port gives
                                taken on ``adc_clk``                        that port an arc against itself
scan-input bounds of            false paths                                 the bound ignores clock latency, which the
``adc_data[0]`` to                                                          model folds into every check, and scan
``adc_data[7]`` (40 ns)                                                     enable is off outside test mode
5% on-chip variation            not held                                    a model holds no derates
==============================  ==========================================  ==========================================

The model gives ``dac_data`` a clock-to-output arc on each edge of
``adc_clk``. It gives ``dac_clk`` one positive unate arc from ``adc_clk``,
which takes its rise from the model's rising-edge arc and its fall from the
falling-edge arc, so a generated clock on ``dac_clk`` at the integrator's
level takes the forwarded clock's latency through the view. Each output
arc keeps the latest output time only, so output hold read from a view is
optimistic. On run 010 at the slow corner it is 1.47 ns optimistic for
``tdo`` and up to 0.19 ns for ``dac_data``. Output hold, the 5% derates at
the ports and the scan-input bounds must therefore be timed on the flat
netlist with its SPEF and the mode constraints.

7.2 Reading the views back
--------------------------

``make check-handoff`` reads the hand-off folder with OpenSTA and KLayout as
an integrator would, and compares the result with the sign-off report of the
same build. It runs after ``make handoff`` and after the sign-off command has
written its report. Each timing session loads one corner only. The check
fails on any figure outside its tolerance, on any reader warning from a view,
and on a missing view, report, figure or result.

The netlist is timed flat with the SPEF of the corner and the SDC of each
mode, at the slow and the fast corner, with the Liberty of section 7.1.
Clocks are propagated, the analysis is on-chip variation with the 5% derates
of the constraints, and recovery, removal and clock gating checks are on, as
in sign-off.

Each timing view is then read as the only cell of a notional top, with the
functional clocks and port budgets, including the generated ``dac_clk`` on
its port. Every port is compared with the flat netlist under the changes of
section 7.1, with an ideal input edge and no derates. The checks and their
tolerances are listed below.

=====================================  ======================================  ======================
Check                                  Compared with                           Tolerance
=====================================  ======================================  ======================
Worst setup and hold slack, flat,      ``setup_slack`` and ``hold_slack`` of   5 ps
every mode, slow and fast              the sign-off report
Input setup and hold slack of each     flat netlist, func mode                 10 ps
port budget, timing view
Output setup slack and latest output   flat netlist, func mode                 2% of the output time,
time of each port, timing view                                                 at least 10 ps
Latest output time, fast view          slow view                               at most 0.7 of it
LEF pin shapes                         GDS metal of the layer, label of the    exact
                                       pin's name on its label purpose
LEF macro size                         GDS top cell box from the origin        1 nm
Pin names                              both netlists and the three views       exact
=====================================  ======================================  ======================

Output hold and the earliest output time are printed for every output and
marked as not held, because the view keeps the latest output time only. The
result line counts them (56 figures on two corners). Each output time is a
table over the load, built from the first delay arc of the output pad. The latest path to ``tdo`` runs through the enable of its
tristate pad, which puts the view about 1% of the output time off, and the
output tolerance covers this twice over. At the fast corner the flat output
times are about 0.4 of the slow ones, so a fast view above 0.7 carries slow
delays.

With ``SIGNOFF_REPORT=none`` the check leaves out the comparison with the
sign-off report and runs everything else, and it says so in its first line
and its result line. The sign-off command runs it this way for its own
faults in the hand-off views, because it writes its report only when it
ends.

The hand-off folder of run 011 passed in 39 s with eight jobs, right after
the sign-off command had written its report: every flat setup and hold
slack of the ten mode and corner pairs equalled sign-off's to 0.0 ps, every
port of both timing views was within its tolerance, and the layout checks
passed.

::

   check-handoff: PASS (56 output hold and earliest figures not held, 39 s)

8 Spare cells and metal revisions
=================================

Spare gates for a metal-only change stand in clusters over the whole L.
Every cluster holds the same cells, listed below with the role that names
each instance (``spare_NN_ROLE``).

====================  =====  ========================================
Cell                  Count  Instances
====================  =====  ========================================
``sg13g2_a21oi_2``    1      ``aoi21``
``sg13g2_buf_4``      1      ``buf``
``sg13g2_inv_2``      2      ``inv_0``, ``inv_1``
``sg13g2_mux2_2``     1      ``mux2``
``sg13g2_nand2_2``    2      ``nand2_0``, ``nand2_1``
``sg13g2_nor2_2``     2      ``nor2_0``, ``nor2_1``
``sg13g2_sdfrbpq_1``  1      ``flop``
``sg13g2_tiehi``      1      ``tie_high``
``sg13g2_tielo``      3      ``tie_low0``, ``tie_low1``, ``tie_low2``
====================  =====  ========================================

Every input is tied low by the cluster's own three ``sg13g2_tielo`` cells,
so the flop is held in reset with its clock low, and no output is loaded.
The ``sg13g2_tiehi`` cell is unloaded and serves as a logic 1 for a change.
The clusters are fixed in place, outside the scan chains and the clock
trees, and timing repair leaves them alone. A change that takes a spare
breaks its tie connections and joins its pins to the new nets on the
metal layers. The clusters stand on a 200 um grid, moved where a macro is
in the way, with more clusters where a row would be over 300 um from the
nearest one (specification, section 8.5). Their places in the layout of run
014 (release 2.0) are listed below, as the lower-left corner of each cluster
in die coordinates, with the cells in use, none in release 2.0. The table is
generated text: ``scripts/spare_table.tcl`` writes it from the final
database into ``spare_list.rst`` of the hand-off folder.

============  =======  =======  ==========  ======
Cluster       X (um)   Y (um)   Width (um)  In use
============  =======  =======  ==========  ======
``spare_00``  597.60   820.26   52.80       --
``spare_01``  797.28   820.26   52.80       --
``spare_02``  997.44   820.26   52.80       --
``spare_03``  1197.60  820.26   52.80       --
``spare_04``  1397.28  820.26   52.80       --
``spare_05``  1597.44  820.26   52.80       --
``spare_06``  1797.60  820.26   52.80       --
``spare_07``  597.60   1020.60  52.80       --
``spare_08``  797.28   1020.60  52.80       --
``spare_09``  997.44   1020.60  52.80       --
``spare_10``  1197.60  1020.60  52.80       --
``spare_11``  1397.28  1020.60  52.80       --
``spare_12``  1597.44  1020.60  52.80       --
``spare_13``  1797.60  1020.60  52.80       --
``spare_14``  1229.28  1220.94  52.80       --
``spare_15``  1397.28  1220.94  52.80       --
``spare_16``  597.60   1421.28  52.80       --
``spare_17``  797.28   1421.28  52.80       --
``spare_18``  997.44   1421.28  52.80       --
``spare_19``  1197.60  1421.28  52.80       --
``spare_20``  1397.28  1421.28  52.80       --
``spare_21``  1597.44  1421.28  52.80       --
``spare_22``  1797.60  1421.28  52.80       --
``spare_23``  597.60   1595.16  52.80       --
``spare_24``  797.28   1595.16  52.80       --
``spare_25``  997.44   1595.16  52.80       --
``spare_26``  1197.60  1621.62  52.80       --
``spare_27``  1397.28  1621.62  52.80       --
``spare_28``  1597.44  1553.58  52.80       --
``spare_29``  1797.60  1553.58  52.80       --
``spare_30``  597.60   1818.18  52.80       --
``spare_31``  797.28   1818.18  52.80       --
``spare_32``  997.44   1818.18  52.80       --
``spare_33``  1197.60  1818.18  52.80       --
``spare_34``  1397.28  1818.18  52.80       --
``spare_35``  1955.04  529.20   52.80       --
``spare_36``  1927.68  1304.10  52.80       --
``spare_37``  1509.60  1988.28  52.80       --
============  =======  =======  ==========  ======

The version field of the IDCODE (bits 31 to 28) reads 4. It comes from the
four pairs of tie cells below, each placed beside the TAP logic that
captures its bit. To change a bit in a later revision, its net is moved from
the pin of the cell that drives it to the pin of its twin, on Metal1 and the
vias and wires above, and the twin that was used is left unloaded. No base
layer changes.

The pairs in the layout of run 014 are listed below, from the same table.

==========  ============================================  ================  ==============  =======  ======
IDCODE bit  Instance                                      Cell              Use             X (um)   Y (um)
==========  ============================================  ================  ==============  =======  ======
28          ``u_core.u_jtag_tap.u_revision.u_bit0_high``  ``sg13g2_tiehi``  spare           1918.08  801.36
28          ``u_core.u_jtag_tap.u_revision.u_bit0_low``   ``sg13g2_tielo``  drives the TAP  1916.16  801.36
29          ``u_core.u_jtag_tap.u_revision.u_bit1_high``  ``sg13g2_tiehi``  spare           1923.36  786.24
29          ``u_core.u_jtag_tap.u_revision.u_bit1_low``   ``sg13g2_tielo``  drives the TAP  1921.44  786.24
30          ``u_core.u_jtag_tap.u_revision.u_bit2_high``  ``sg13g2_tiehi``  drives the TAP  1900.32  790.02
30          ``u_core.u_jtag_tap.u_revision.u_bit2_low``   ``sg13g2_tielo``  spare           1902.24  790.02
31          ``u_core.u_jtag_tap.u_revision.u_bit3_high``  ``sg13g2_tiehi``  spare           1890.72  786.24
31          ``u_core.u_jtag_tap.u_revision.u_bit3_low``   ``sg13g2_tielo``  drives the TAP  1888.80  786.24
==========  ============================================  ================  ==============  =======  ======

A metal-only revision of release 2.0 is made as release 1.2 was made on
release 1.1, described below. ``make base BASE_RELEASE=2.0`` rebuilds
release 2.0 from its commit and compares it with
``flow/base_2.0.hashes``, which ``scripts/base_hashes.sh`` writes from run
013's build folder once release 2.0 is declared. The edits go into
``flow/revision.tcl``, the sign-off configuration gets a ``[frozen]``
section on the rebuilt final database, and ``make signoff
LAYOUT_FROM=revision`` builds and checks the revision.

Release 1.2 is the first metal-only revision of release 1.1 (CR-27). The
revision stage (``flow/revision.tcl``) reads release 1.1's final database,
rebuilt from release 1.1's own commit with every stage input hash equal to
run 011's (``make base``), and makes the change as follows:

1. It finds the threshold flops by their register names. Each bit whose
   reset value goes from 1 to 0 (bits 15 to 11) is held inverted in a flop
   that resets to 0, so the flop takes an inverter at D and its old loads
   take one at Q. The flop then holds the bit itself and resets it to 0.
   Its chain successor moves to the flop's own output, so the chain length
   and order stay as they were.
2. Each inverter is the nearest free spare that inverts: an ``inv_2``, a
   ``nor2_2`` or an ``a21oi_2`` whose other inputs stay on the cluster's
   low tie. A need with no such spare within 300 um stops the stage.
3. It moves the load of IDCODE bit 28 from its low tie to the high twin.
4. The changed nets lose their wires, global routing gives them guides in
   incremental mode, and the detailed router routes them among the
   existing wires. No cell is added, moved, resized or removed, fill and
   decap cells included.
5. The final stage, fill and GDS run as in a full build, and
   ``make mask-list`` compares the GDS with release 1.1's layer by layer.

The stage writes its change list into ``revision_changes.rst`` of the
reports folder, and the list of run 012 is kept in the run records. The
five flops whose stored value the revision inverts are named in the chain
description of the hand-off folder with their chain and position
(section 6.4). The spare map of the hand-off folder lists the cells in
use in each cluster.

Run 012 used ten spares of ``spare_15``, ``spare_20`` and ``spare_21``, 73
to 200 um from their flops. The 26 changed nets grew from 855 um to
3,222 um of wire, and the router moved five more nets to clear spacing to
the new wires. The sign-off command's ``frozen`` check found no cell added,
removed, resized or moved, base layers, pins, pin order, outline and clock
tree unchanged, and 31 nets rerouted. The masks that the revision changes
are listed below, from ``make mask-list`` on run 012. No layer below
Metal1 and none of the top metals differs.

=======================  =========================================
Mask                     Layers in the GDS
=======================  =========================================
Metal1                   8/0
Via1                     19/0
Metal2                   10/0, fill 10/22
Via2                     29/0
Metal3                   30/0, fill 30/22
Via3                     49/0
Metal4                   50/0, fill 50/22
Via4                     66/0
Metal5                   67/0, fill 67/22
=======================  =========================================

9 Decoupling
============

Every gap in the rows that is at least four sites wide holds decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``), and only the narrower rest
holds plain fill. They are placed before detailed routing, so the router
sees their Metal1. After routing, an edit that needs the fill out puts
each decap cell back only in its own place, and plain fill into any other
gap, because a decap cell in a new place could meet a routed Metal1 wire.
The figures of run 014 (release 2.0) are listed below.

==================  ======  ===========  =================  =================
Cell                Cells   Area (um2)   Capacitance (pF)   Leakage (uW)
==================  ======  ===========  =================  =================
``sg13g2_decap_8``  27,364  347,545      971 (35.47 fF)     21.6 (0.791 nW)
``sg13g2_decap_4``  8,346   60,572       150 (17.92 fF)     3.3 (0.396 nW)
Total               35,710  408,117      1,120              25.0
==================  ======  ===========  =================  =================

The figures are at the typical corner, with each cell's own figure in
brackets. At the slow corner the decap cells add 1,067 pF and 6.2 uW, and at
the fast corner 1,165 pF and 92.6 uW. Plain fill takes the gaps too narrow
for a decap cell (23,871 cells, 64,308 um2). The ECO of run 014 put back
35,710 decap cells and left out 7, whose places its new cells took. The
totals are the cell counts of the final stage's report times the figures
of ``make decap-figures``, and so estimates.

The capacitance of each cell is the small-signal capacitance between VDD
and VSS at its supply, from an AC analysis of the kit's cell netlist with
the kit's transistor models (``make decap-figures``), since the kit gives no
figure. The layout adds about 1 to 2 fF a cell of wiring capacitance that
the netlist leaves out. The leakage is the kit's Liberty figure, which the
sign-off power figure includes.

10 Left to chip integration
===========================

The block owner hands over the layout, views and test description above. The
following items are left to chip integration:

* package, bond diagram and pin numbers, from the bond pad coordinates of
  section 2,

* board decoupling and the order in which VDD and IOVDD come up, with
  ``rst_n`` held low until both are stable,

* the clock sources, their jitter and their duty cycle,

* the DAC's capture on the following ``dac_clk`` edge and the board skew
  between ``dac_clk`` and ``dac_data`` against the 3.0 ns hold,

* the placement of the chip in a board JTAG chain with its TCK-to-TDO delay,
  and the pull-down on ``trst_n``,

* the test program, including scan patterns, since the project has no
  pattern generator, and the handling of the SRAM output flops as unknown in
  capture,

* the ring host software,

* the converters of the next revision in the notch.
