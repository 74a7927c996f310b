=====================================
Shrikebill-EC Interface Specification
=====================================

1 Ports
=======

The chip has 38 signal pads. The inputs use ``sg13g2_IOPadIn``, the outputs
``sg13g2_IOPadOut16mA``, and ``tdo`` uses ``sg13g2_IOPadTriOut16mA``. The ports
are listed below.

==================  ====  =====  ===================  ===============================================
Port                Dir   Side   Timing reference     Function
==================  ====  =====  ===================  ===============================================
``clk``             in    west   clock                core clock, 117.5 MHz, scan clock in test mode
``rst_n``           in    west   asynchronous         chip reset, active low
``test_mode``       in    west   static               1 selects scan test
``adc_clk``         in    east   clock                converter clock, 9.142857 MHz
``adc_data[11:0]``  in    east   ``adc_clk``, both    ADC samples, I and Q on alternate edges
``dac_clk``         out   north  clock                ``adc_clk`` forwarded to the DAC
``dac_data[11:0]``  out   north  ``dac_clk``, both    DAC samples, I and Q on alternate edges
``ring_clk``        in    south  clock                register ring clock, 20 MHz
``ring_in``         in    south  ``ring_clk`` rising  serial frame input
``ring_load``       in    south  ``ring_clk`` rising  executes the frame in the shift register
``ring_out``        out   south  ``ring_clk`` rising  serial frame output to the next chip
``tck``             in    south  clock                JTAG clock, 10 MHz
``tms``             in    south  ``tck`` rising       TAP mode select
``tdi``             in    south  ``tck`` rising       TAP data input
``trst_n``          in    south  asynchronous         TAP reset, active low
``tdo``             tri   south  ``tck`` falling      TAP data output, driven in Shift-IR and Shift-DR
==================  ====  =====  ===================  ===============================================

The ADC pads sit on the east edge below the notch and the DAC pads on the north
edge beside it. The supply pads and the pad order are given in the integration
notes.

2 Converter buses
=================

2.1 Data format
---------------

Both buses carry 12-bit two's complement samples, I on one half of the clock
period and Q on the other. At the ADC, I is captured on the rising edge of
``adc_clk`` and Q on the following falling edge. At the DAC, I is driven after
a rising edge of ``dac_clk`` and Q after the following falling edge. The
latency from the ``adc_clk`` edge that captures a half to the ``dac_data``
change that carries the result is five ``adc_clk`` periods (546.875 ns) plus
the pad delays, and it does not change while ``clk`` runs at its rated
frequency (section 4.2).

2.2 ADC timing
--------------

The ADC drives each half from the ``adc_clk`` edge before the edge that
captures it. Each half must be valid at the pins within 24 ns of its launching
edge and must not change before its capturing edge. This is an input delay of
0 ns minimum and 24 ns maximum on both edges, which leaves the chip
54.69 - 24 - 3.28 = 27.4 ns from the pins to its capturing flops. A sample
that arrives while the
input FIFO is full is dropped and sets ``STATUS.overflow``.

2.3 DAC timing
--------------

``dac_clk`` is the ``adc_clk`` tree forwarded through an output pad of the
same type as the data, with no logic in its path. Its edges are aligned with
the changes of ``dac_data``, and the DAC captures each half on the following
edge of ``dac_clk``. The timing at the pins is given below.

============================================  ==========================================
Item                                          Value
============================================  ==========================================
Data valid before the capturing edge          25 ns at least (output budget)
Latest data change after a ``dac_clk`` edge   26.4 ns (54.69 - 25 - 3.28 of uncertainty)
Earliest data change after that edge          3.0 ns (hold guaranteed by the chip)
============================================  ==========================================

The hold is constrained as a minimum output delay of -3.0 ns and met with delay
cells inserted by hold repair. ``dac_data`` is 0 for a sample that is muted,
missing from the output buffer, or produced while the datapath is in reset or
the BIST runs. A missing sample sets ``STATUS.underflow`` when armed
(section 4.2).

3 Register ring
===============

3.1 Frame
---------

Each chip holds a 32-bit shift register between ``ring_in`` and ``ring_out``.
The frame format is given below.

=======  ===========  ===============================================
Bits     Field        Values
=======  ===========  ===============================================
31:30    command      00 nop, 01 write, 10 read, 11 nop
29:24    address      register address (section 4)
23:0     data         write data, or read data after a read
=======  ===========  ===============================================

On every rising edge of ``ring_clk`` at which ``ring_load`` is sampled 0, the
register shifts by one bit toward bit 31 and takes ``ring_in`` into bit 0, so
frames are sent MSB first. ``ring_out`` is bit 31. Chips are chained by
connecting ``ring_out`` to the next chip's ``ring_in`` on a common
``ring_clk``. The host shifts 32 bits for each chip in the chain, and the
first frame shifted in ends in the chip farthest from the host's output.

3.2 Execution
-------------

``ring_load`` executes the frames held by all chips of the chain at once. The
rules are as follows.

* A frame executes at the first rising edge of ``ring_clk`` that samples
  ``ring_load`` as 1 after it was 0.

* ``ring_load`` must stay high for at least 8 ``ring_clk`` cycles, and the
  register does not shift while it is high.

* A read loads the register value into bits 23:0 of the shift register before
  8 ``ring_clk`` cycles have passed. Bits 31:24 keep the command and address.

* A write or a nop leaves the shift register unchanged.

* A write reaches its register in the ``clk`` domain within the same 8 cycles.
  Its effect on the datapath follows within three slots (section 9).

Read data leaves on ``ring_out`` as the next frames are shifted in, bit 23
after eight shifts. The command crosses into the ``clk`` domain with a toggle
handshake and an acknowledge toggle back, so commands need no other spacing
than the rules above.

3.3 Timing
----------

``ring_in`` and ``ring_load`` are sampled on the rising edge of ``ring_clk``.
They must be valid within 22 ns after the rising edge that launches them and
must not change before the next rising edge.
``ring_out`` changes after each rising edge and is valid at least 24 ns before
the next one, so a chained chip or the host captures it on that edge. The chip
has 50 - 22 - 1.5 = 26.5 ns for its input paths and 24.5 ns for its output
path.

4 Registers
===========

4.1 Register map
----------------

The registers sit in the ``clk`` domain and are reset by ``rst_n`` alone, not
by a datapath reset. Bits that are not listed read 0 and ignore writes, and so
do unmapped addresses (0x07 to 0x0F, and 0x10 + ``ACTIVE_TAPS`` to 0x3F). The
fields are listed below.

+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| Address | Register   | Bits  | Field            | Access | Reset  | Function                              |
+=========+============+=======+==================+========+========+=======================================+
| 0x00    | CTRL       | 0     | ``dp_hold``      | RW     | 0      | holds the datapath in reset           |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 1     | ``mute_clear``   | W      | 0      | 1 clears the mute flag, reads 0       |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 2     | ``adapt_en``     | RW     | 1      | enables the LMS update                |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 3     | ``select_en``    | RW     | 1      | enables tap moves                     |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| 0x01    | GAIN       | 11:0  | ``gain``         | RW     | 0x100  | output gain, 256 = 1.0                |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| 0x02    | MU         | 3:0   | ``mu_shift``     | RW     | 12     | LMS step, as a right shift            |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| 0x03    | EST        | 3:0   | ``integ_log2``   | RW     | 8      | integration length, 2^n sweeps        |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 7:4   | ``smooth_shift`` | RW     | 3      | magnitude smoothing shift             |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 11:8  | ``hyst_shift``   | RW     | 1      | tap move hysteresis shift             |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| 0x04    | MON        | 15:0  | ``threshold``    | RW     | 0x07FF | mute threshold on P >> 8              |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 19:16 | ``mon_shift``    | RW     | 4      | power smoothing shift                 |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| 0x05    | STATUS     | 0     | ``ready``        | R      | 0      | datapath processing samples           |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 1     | ``mute``         | R      | 0      | output muted by the monitor           |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 2     | ``underflow``    | R/W1C  | 0      | sticky, output entry missing          |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 3     | ``overflow``     | R/W1C  | 0      | sticky, input sample dropped          |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
|         |            | 4     | ``bist_active``  | R      | 0      | memory BIST running                   |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| 0x06    | ID         | 23:0  | ``id``           | R      | const  | {0xEC, ``ACTIVE_TAPS``, 0x01}         |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+
| 0x10+t  | TAP_LAG[t] | 8:0   | ``lag``          | R      | 7+t    | lag of tap t, for t = 0 to            |
|         |            |       |                  |        |        | ``ACTIVE_TAPS`` - 1                   |
+---------+------------+-------+------------------+--------+--------+---------------------------------------+

The word reset values are 0x00C for CTRL, 0x138 for EST and 0x407FF for MON.
With 12 taps, ID reads 0xEC0C01. A write to CTRL writes all fields, so the
host keeps ``dp_hold``, ``adapt_en`` and ``select_en`` at their intended values
when it sets ``mute_clear``. STATUS reads 0 for ``ready`` and ``mute`` while
the datapath is in reset or clearing. TAP_LAG[t] reads 7+t while the datapath
is in reset or clearing. The use of each field in the algorithm is defined in
the Shrikebill-EC Specification (section 2).

The reset threshold mutes an input clipped at full scale within 11 samples
and stays above every valid workload of the Shrikebill-EC Specification
(section 2.8), so the monitor protects the repeater from ``rst_n`` on. A host
that needs the monitor off writes a threshold of 0xFFFF, which P >> 8 cannot
exceed for 14-bit residuals.

4.2 Status bits
---------------

``underflow`` and ``overflow`` live in the ``adc_clk`` domain and are
synchronized for reading. Writing 1 to either bit sends a clear into the
``adc_clk`` domain. ``overflow`` is set when a sample arrives at a full input
FIFO, and that sample is dropped. ``underflow`` is set when the output side reads an
output buffer entry that was not written, and that sample is output as zero.
After ``rst_n`` or a datapath reset, ``underflow`` is not armed. It is armed by
the first valid entry read after the datapath becomes ready, so the entries
left empty during a reset and its clear pass do not set it. Whether the
samples lost as a datapath reset or a BIST starts set it is not defined
(section 9).

An underflow or overflow costs one sample and does not move the output's fixed
offset from the input. This holds while ``clk`` runs at its rated frequency.
While it is stopped or runs slower than twelve cycles a sample (109.7 MHz), and
for up to 15 us after it returns to its rate, ``dac_data`` may carry an
earlier sample in place of a late or dropped one. The input FIFO holds eight
samples, so when ``clk`` returns at most eight sample periods of input
(875 ns) wait for the core. A slot of 12 cycles (102.13 ns) gains 7.25 ns on
each sample period and works this off within 121 periods (13.2 us), and one
more round of the eight-entry output buffer (0.9 us) clears the entries
written late, 14.1 us in all.

5 JTAG TAP
==========

5.1 Edges
---------

The TAP follows the IEEE 1149.1 state machine. The tester drives ``tdi`` and
``tms`` from the falling edge of ``tck``, and the chip samples them on the
rising edge. ``tdo`` changes on the falling edge, as the standard requires, and
the tester strobes it on the next falling edge. The 45 ns budgets count from
these tester edges, which leaves about 52 ns for the chip's TCK-to-TDO delay.
The integration notes give that delay as the final layout's timing models
state it. ``tdo`` is driven only in
Shift-IR and Shift-DR and is high impedance otherwise.

5.2 Instructions
----------------

The instruction register has 4 bits and captures 0001. Test-Logic-Reset
selects IDCODE. The instructions are listed below.

=============  ======  ==========  =======================================================
Instruction    Code    DR length   Function
=============  ======  ==========  =======================================================
IDCODE         0001    32          captures 0x4EC00001
BIST_START     0100    1           Update-DR starts the memory BIST, captures 0
BIST_RESULT    0101    7           captures done and the fail bits
BYPASS         1111    1           captures 0, also selected by every other code
=============  ======  ==========  =======================================================

There is no boundary-scan register, so EXTEST and SAMPLE are not supported.
Each pass through Update-DR with BIST_START in the instruction register starts
the BIST, whatever bit was shifted, unless the BIST is already running. The
BIST_RESULT length is ``NUM_MACROS`` + 1, which is 7 for 12 taps.

The IDCODE fields are listed below.

=====  ============  ======  ==================================
Bits   Field         Value   Note
=====  ============  ======  ==================================
31:28  version       4       set by metal-programmable ties
27:12  part number   0xEC00
11:1   manufacturer  0x000
0      marker        1       fixed by IEEE 1149.1
=====  ============  ======  ==================================

Each version bit is driven by one tie cell in the wrapper ``revision_ties``,
placed next to the TAP logic that captures the bit, and a tie cell of the
other value stands beside it with its output unconnected. The output pins of
both tie cells are on Metal1. A later revision changes a bit by moving its
net to the pin of the other cell, which takes Metal1, and Via1 and Metal2
where the route reaches the pin from above, and leaves Cont and every layer
below it as they are. The version then changes in the IDCODE alone, and
the chip's function does not.

5.3 BIST_RESULT
---------------

Bit 0 is shifted out first. The bit map for 12 taps is given below. In general,
bits 1 to ``NUM_COPIES`` are the delay-line copies and the last three bits are
``corr_even``, ``corr_odd`` and ``mag_store``.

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

The fail bits read 0 while done is 0. Done and the fail bits clear when a run
starts, and both are synchronized from the ``clk`` domain, so done appears at
the TAP two or three ``tck`` cycles after the run ends.

6 Memory BIST
=============

A BIST run tests all macros with March C- through their functional pins at
the ``clk`` rate, with a solid and a checkerboard background, and then runs a
port check of 11 cycles on each port for the mask bits and the enables. It
makes ten accesses per word on each port tested and each background, so the
run lasts between 20,480 and 21,000 ``clk`` cycles (about 179 us) from the
start request reaching the ``clk`` domain. The host polls done. While the BIST runs, the port behaviour is as
follows.

* ``STATUS.bist_active`` is 1 and ``STATUS.ready`` is 0.

* The datapath is held in reset, ADC samples are discarded and ``dac_data`` is
  0.

* The register ring works normally.

At the end, done and the fail bits are set and ``CTRL.dp_hold`` is set. The
datapath stays in reset until the host writes ``dp_hold`` = 0, and then clears
its memories and becomes ready as after any datapath reset (section 8).

7 Test mode
===========

7.1 Entry and exit
------------------

``test_mode`` changes only while ``rst_n`` is high, and each change is
followed by a pulse of ``rst_n``. To enter test mode:

1. Raise ``test_mode`` with ``rst_n`` high.

2. Wait at least two ``adc_clk`` periods (220 ns).

3. Pulse ``rst_n`` low for at least its minimum length (section 8) with
   ``clk`` running.

The wait is needed because ``rst_n`` clears a functional clock enable that is
still on. During a high phase of a running ``adc_clk``, ``ring_clk`` or
``tck`` that would shorten the clock's last pulse on its tree. Within two of
its own periods each running clock turns its enable off by itself. The other
three clocks may also stay idle. By the second falling edge of ``clk`` after
``rst_n`` falls, the ``adc_clk``, ``ring_clk`` and ``tck`` trees run from
``clk``. In test mode the reset synchronizers are bypassed and ``rst_n`` also
resets the TAP.

To leave test mode, ``test_mode`` is lowered, and ``rst_n`` is pulsed no
earlier than two ``clk`` periods later, for the same reason. Each functional
tree then starts at the second falling edge of its own clock, which delays the
release of a domain whose clock is idle at the pulse (section 8.1). ``trst_n``
low turns the ``tck`` tree on at once.

7.2 Pin map
-----------

The pin map in test mode is given below.

=====================  ==================================================
Pin                    Function in test mode
=====================  ==================================================
``clk``                scan clock, 25 MHz
``adc_data[7:0]``      scan inputs of chains 0 to 7
``adc_data[8]``        scan enable, 1 in shift and 0 in capture
``adc_data[11:9]``     unused, held low
``dac_data[7:0]``      scan outputs of chains 0 to 7
``dac_data[11:8]``     0
``dac_clk``            follows ``clk``
``rst_n``              reset of all flops, held high in shift
``trst_n``             no effect, held low
=====================  ==================================================

Scan inputs and the scan enable are sampled on the rising edge of ``clk``
and scan outputs change after it, with 16 ns budgets on all of them. The
chain lengths are listed in the integration notes.

8 Resets
========

8.1 Reset sources
-----------------

Each reset, what it resets and its minimum length are listed below.

================  ===========================================  ==============================  ==========
Reset             Resets                                       Released                        Minimum
================  ===========================================  ==============================  ==========
``rst_n``         the ``clk``, ``adc_clk`` and ``ring_clk``    by each domain at the second    218.75 ns
                  domains with all registers                   rising edge of its clock tree
``trst_n``        the TAP                                      at the second rising edge of    200 ns
                                                               ``tck``
``tms`` high      the TAP state machine                        after five ``tck`` cycles       5 cycles
``CTRL.dp_hold``  the datapath                                 by a ring write of 0            none
BIST run          the datapath                                 by a ring write of 0 to         none
                                                               ``dp_hold``
================  ===========================================  ==============================  ==========

``rst_n`` must stay low for two ``adc_clk`` periods, which covers two edges of
every clock it resets, and ``clk`` must run meanwhile. ``trst_n`` must stay low
for two ``tck`` periods. Both are asserted asynchronously. After the release,
a domain follows its inputs from the third or fourth rising edge of its clock
tree, depending on where the release falls against that clock. With its tree
running, the ring therefore shifts from the third or fourth ``ring_clk`` edge
after ``rst_n`` rises, and the TAP leaves Test-Logic-Reset no earlier than the
third ``tck`` edge after ``trst_n`` rises. After power-up, or after a
test-mode exit, the ``adc_clk`` and ``ring_clk`` trees start by the second
falling edge of their own clock. If ``ring_clk`` has not made two falling edges
by the time ``rst_n`` rises, the ring may shift only from the fifth
``ring_clk`` edge after ``rst_n`` rises.

``STATUS.ready`` rises at most 520 ``clk`` cycles (4.43 us) after ``rst_n``
rises, or after the write that clears ``dp_hold`` reaches the ``clk`` domain.
Samples whose FIFO write the ``clk`` domain has seen when ``ready`` rises are
discarded, and the next sample is the first one processed (sample 0 of the
algorithm). Because the write pointer takes two or three ``clk`` cycles to
cross, a sample written within three ``clk`` cycles before ``ready`` rises may
fall on either side.

8.2 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The
behaviour of the ports is given below.

+----------------------------+------------------------------+-----------------------------+-------------------------------+
| Port                       | ``rst_n`` low                | ``trst_n`` low or TMS reset | Datapath reset                |
+============================+==============================+=============================+===============================+
| ``adc_data``               | samples discarded            | no effect                   | samples discarded             |
+----------------------------+------------------------------+-----------------------------+-------------------------------+
| ``dac_data``               | 0                            | no effect                   | 0 after the samples in flight |
+----------------------------+------------------------------+-----------------------------+-------------------------------+
| ``dac_clk``                | follows ``adc_clk`` from the | no effect                   | follows ``adc_clk``           |
|                            | second falling edge after    |                             |                               |
|                            | power-up or a test-mode exit |                             |                               |
+----------------------------+------------------------------+-----------------------------+-------------------------------+
| ``ring_in``, ``ring_load`` | ignored, no shift            | no effect                   | normal                        |
+----------------------------+------------------------------+-----------------------------+-------------------------------+
| ``ring_out``               | 0                            | no effect                   | normal                        |
+----------------------------+------------------------------+-----------------------------+-------------------------------+
| ``tdi``, ``tms``           | no effect in functional mode | Test-Logic-Reset held       | no effect                     |
+----------------------------+------------------------------+-----------------------------+-------------------------------+
| ``tdo``                    | no effect in functional mode | high impedance              | no effect                     |
+----------------------------+------------------------------+-----------------------------+-------------------------------+

``rst_n`` clears only the clock-switch enables of the source that
``test_mode`` deselects, so a pulse of ``rst_n`` does not stop a selected clock.
In functional mode the TAP keeps its ``tck`` and a TAP session continues
across the pulse. In test mode the scan chains keep their clocks and still
shift after the pulse, which loads all flops with their reset values. While
``test_mode`` is 0, ``trst_n`` low also presets the enable of the functional
``tck`` source.

9 Concurrent requests
=====================

Wherever two requests can meet on one address or resource, the outcome is
listed below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write against the datapath
     - The new value takes effect within three slots. Which of those slots
       see the old or the new value is not defined. Within a slot, some taps,
       lag visits or dumps may see the old value and the rest the new one,
       and the dumps still in flight from the slot before may see the new
       value.
   * - ``ring_load`` rising while a command is in flight
     - The edge is ignored and the frame in the shift register is not
       executed. The command in flight completes normally. A host that keeps
       the rules of section 3.2 never causes this.
   * - ``CTRL.dp_hold`` set in mid-slot
     - The datapath enters reset in the ``clk`` cycle after the register is
       written, whatever the slot cycle. Samples whose output buffer entry was not yet written come out
       as 0. Whether these lost samples set ``STATUS.underflow`` is not
       defined. After the release, the latency equals the latency before.
   * - BIST against the datapath
     - The datapath is held in reset and ``dac_data`` is 0 while the BIST
       runs, and ``dp_hold`` is set at the end. Whether the samples lost when
       the BIST starts set ``STATUS.underflow`` is not defined.
   * - BIST_START against a ring write of ``dp_hold``
     - The BIST holds the datapath while it runs, whatever ``dp_hold`` holds.
       The hardware set of ``dp_hold`` at the end wins over a ring write in
       the same cycle, and a write of 0 during the run is overridden by it.
   * - BIST_START while the BIST runs
     - Ignored. The running test and its result are not affected.
   * - Reset against the BIST start request
     - No reset starts the BIST, whatever number of BIST_START instructions
       came before it. A BIST_START is lost when the rising ``tck`` edge that
       leaves Update-DR falls while ``rst_n`` is low or is the first or
       second after ``rst_n`` rises, and it may be lost on the third. The
       start toggle flips on that edge, and its reset is released after the
       second or third ``tck`` edge (section 8.1).
   * - ``rst_n`` during a BIST run
     - The run stops, done and the fail bits clear, and ``dp_hold`` returns
       to 0, so the datapath clears its memories and becomes ready.
   * - ``trst_n`` or TMS reset during a BIST run
     - The run continues, and its result can be read afterwards.
   * - LMS write against a tap move
     - The move clears the coefficient and discards the LMS update of the
       previous slot to that tap, so the coefficient is 0 in the slot of the
       move.
   * - TAP_LAG read against a tap move
     - The read returns the old or the new lag. The order is free.
   * - Delay-line write against reads
     - Not the same address in one cycle, by the slot schedule.
   * - Mute clear while the power is still over the threshold
     - The flag clears, the next sample is output unmuted, and the flag sets
       again at that sample's monitor update.
   * - Mute clear in the cycle in which the monitor sets the flag
     - The set wins and the flag stays 1.
   * - Register write while the datapath is held
     - The register takes the value at once, and the first slot after
       ``ready`` uses it.
   * - Mute clear during a datapath reset
     - No effect beyond the reset, which clears the flag itself.
   * - Underflow or overflow against its clear
     - In the ``adc_clk`` cycle in which the clear arrives, a set event wins
       and the bit stays 1. The clear takes two or three ``adc_clk`` cycles to
       cross, so the host reads STATUS again after a clear.
   * - ADC sample at the release of a datapath reset
     - A sample written within three ``clk`` cycles before ``ready`` rises
       may be discarded or processed (section 8.1). The order is free.
   * - Ring command at the release of ``rst_n``
     - The ``clk`` domain leaves reset before the ring domain, so a frame
       shifted in after the ring domain's release always executes.
   * - TAP access at the release of ``trst_n``
     - ``tms`` is ignored until the TAP leaves reset (section 8.1). A host
       that holds ``tms`` high for the first four edges starts from
       Test-Logic-Reset in either case.
