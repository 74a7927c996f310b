==============================
Production test in simulation
==============================

1 Method
========

1.1 Netlists and models
-----------------------

The production test is simulated on the routed netlist without fill
(``final/final.v``), in Icarus Verilog. The standard cells and pads are taken
from the functions in the kit's Liberty and have no delay, so the runs check
logic and the tester's sequence, not timing, which is left to the sign-off
timing run. The TAP and BIST runs use the kit's behavioral SRAM models. The
scan runs use empty macro shells, because test mode gates every macro access.
``make test-final`` runs all parts below, and ``make signoff`` runs that
target among the project's own checks.

Icarus rejects ``final.v`` as written, because the flow names 1,109 delay
cells (``clock_delay*`` and ``dac_delay*``) after their own output nets, which
Verilog does not allow in one module. The scripts therefore simulate a copy in
which only those instances carry the suffix ``_cell``. The connections are
unchanged.

1.2 TAP and memory BIST
-----------------------

``scripts/tap_bist_sim.tcl`` drives only the chip pins in functional mode.
``clk`` runs at 8.51 ns, ``tck`` at 100 ns, and ``adc_clk`` and ``ring_clk``
at their rated periods with unrelated phases. Both resets start low for their
minimum lengths. The tester changes ``tdi`` and ``tms`` 45 ns after the falling
edge of ``tck``, at the late end of their budget. It strobes ``tdo`` on the
next falling edge, and the budget has ``tdo`` valid 45 ns before that edge, so
the testbench reads it there. That moment is 5 ns after the rising edge, away
from the falling edge at which a zero-delay netlist changes ``tdo``.

Each check prints a PASS or FAIL line, and the run ends with the count. The
checks of one run are listed below.

=====  ==========================================================================
Count  Check
=====  ==========================================================================
1      ``tdo`` floats in Test-Logic-Reset after the ``trst_n`` release
2      IDCODE 0x1EC00001 read after reset and after loading IDCODE
1      the instruction register captures 0001
1      BYPASS captures 0 and hands each ``tdi`` bit to ``tdo`` one cycle later
12     every code without an instruction (0000, 0010, 0011, 0110 to 1110) acts
       as BYPASS
1      five ``tms`` ones from the middle of a BYPASS shift select IDCODE
1      a ``trst_n`` pulse with BYPASS loaded and ``tms`` low selects IDCODE
1      BIST_START captures 0
2      BIST_RESULT reads 0 at once and at every poll up to 170 us after
       Update-DR of BIST_START
1      done is set at the tester's read 180 us after the start
6      one fail bit per macro, in the order of BIST_RESULT
1      the whole BIST_RESULT word
2      ``tdo`` is never x at a strobe and is driven in the shift states, and
       floats at every strobe outside them
=====  ==========================================================================

The five ``tms`` ones start from Shift-DR, the state farthest from
Test-Logic-Reset. ``tms`` stays low after the ``trst_n`` pulse, because three
ones from Run-Test/Idle would reset the TAP without it. The BIST run takes at
least 20,480 ``clk`` cycles (174 us), so a poll at 170 us must still read
done as 0, and at most 21,000 cycles, so the read at 180 us must read it as 1.

The second run holds bit 13 of one macro's read-data pin at 1 with a force on
the macro instance, and expects exactly that macro's fail bit with done. The
make target forces port B of ``dl_copy[1]``, which only the second BIST pass
reads. The plusarg ``+fault`` also selects port A or B of each copy, either
bank or ``mag_store``.

1.3 Scan shift and capture
--------------------------

``scripts/scan_shift_sim.tcl`` runs with the tester timing of the scan pins
and the chain description traced from ``final.odb``. It flushes every chain,
checks the reset value of every cell, and then applies one capture. The chains
are loaded from a seeded generator, scan enable is low for one tester cycle,
and the unload strobes every cell.

The expected response comes from a second simulation of the scanned netlist
before layout (``scanned.v``) with the same description and pattern. The
layout stages may add buffers, resize cells and repair timing but must keep
the logic, so a mismatch marks a change made by the clock tree, routing or
repair stages. This is not an independent prediction. A logic error that is
already in ``scanned.v`` gives the same response in both runs and passes.
Strobes that the reference reads as unknown are not compared. These come from
the macros' read data, which test mode holds, through the read-data flops at
the macro pins.

2 Results
=========

2.1 Final netlist
-----------------

The runs were made on the build of commit 790947a, in which ``make signoff``
had written ``final/final.v`` (SHA-256 ``8f7e2ee1...952b445e``) and ``scanned.v``
(``9c8e39c3...9119b7c3``). They were made with the scripts of this record, which
were not committed yet. ``make test-final`` was run with the stage ``final``
marked as made, on a build folder that links these two netlists and
``final.odb``, and at most two threads were used. It printed
``test-final passed`` after 1,129 s. The machine was shared with the flow run,
so the times below are longer than on an idle machine.

The results are listed below.

=====================================  ==============================================  ======  ========
Run                                    Result                                          Time    Verdict
=====================================  ==============================================  ======  ========
Chain trace of ``final.odb``           8 chains, 3,938 cells, 12 lockup latches        4 s     PASS
Shift and capture of ``scanned.v``     reference response, 2,072 bits changed          146 s   PASS
Shift and capture of ``final.v``       every chain shifts, 3,782 strobes equal to the  180 s   PASS
                                       reference, 178 unknown in the reference
TAP and BIST, no fault                 32 of 32 checks, BIST_RESULT 0000001            393 s   PASS
TAP and BIST, ``dl_copy[1]`` port B    32 of 32 checks, BIST_RESULT 0000101            396 s   PASS
=====================================  ==============================================  ======  ========

Some of the lines printed on ``final.v`` are quoted below.

::

   chain 0: 493 cells, bit strobed 492 cycles after it is driven, 0 mismatches
   chain 7: 492 cells, bit strobed 491 cycles after it is driven, 0 mismatches
   scan shift: PASS
   scan capture: PASS, 2072 strobed bits changed by the capture, 3782 compared,
                 178 unknown in the reference

   PASS  trst_n resets the TAP to IDCODE
   PASS  BIST done at the read 180 us after the start
   BIST_RESULT 0000001 read at 181.2 us after BIST_START
   PASS  tdo never x at 873 strobes and driven in the shift states
   PASS  tdo floats at all 310 strobes outside them
   tap bist: PASS, 32 checks

The chain table of ``final.odb`` is the same as that of ``scanned.odb``, cell
by cell. Both differ from the table in the integration notes (section 9.1),
which was traced at commit 765ae76.

2.2 Faults on every macro
-------------------------

Each of the nine faults that ``+fault`` selects was run once on ``final.v``
and once on ``scanned.v``. Every run passed 32 of 32 checks, and BIST_RESULT
read the values below. Bit 0 is done and is printed last.

==============  ===========================  =============  =============
Fault           Pin held at 1                ``final.v``    ``scanned.v``
==============  ===========================  =============  =============
``dl_copy0_a``  ``dl_copy[0]`` A_DOUT[13]    0000011        0000011
``dl_copy0_b``  ``dl_copy[0]`` B_DOUT[13]    0000011        0000011
``dl_copy1_a``  ``dl_copy[1]`` A_DOUT[13]    0000101        0000101
``dl_copy1_b``  ``dl_copy[1]`` B_DOUT[13]    0000101        0000101
``dl_copy2_a``  ``dl_copy[2]`` A_DOUT[13]    0001001        0001001
``dl_copy2_b``  ``dl_copy[2]`` B_DOUT[13]    0001001        0001001
``corr_even``   ``corr_even`` A_DOUT[13]     0010001        0010001
``corr_odd``    ``corr_odd`` A_DOUT[13]      0100001        0100001
``mag_store``   ``mag_store`` A_DOUT[13]     1000001        1000001
==============  ===========================  =============  =============

The runs without a fault read 0000001 on both netlists. On ``final.v`` the
faults other than ``dl_copy1_b`` ran outside the make target, with the
simulation that the runner had compiled, and took 270 s to 405 s each.

2.3 Development runs
--------------------

The TAP and BIST testbench was first run on ``synth/1_synth.v`` (230 s a
run) and then on ``scanned.v`` (239 s), both passing. ``scanned.v`` against
itself gave the same capture figures as ``final.v`` against ``scanned.v``. The
runs on broken inputs are in the record of the project's own checks
(sections 2.2, 2.7 and 2.8).

3 Limits and what was not run
=============================

The simulations have no delays, so they show that the routed netlist has the
logic and the test behaviour of the design, not that it meets timing. The
JTAG input setup miss of the ``tap`` mode, for example, cannot show here.
The capture check compares with the netlist before layout, so an error that
scan insertion made, or that is in the RTL, is not found by it. The unload
of one pattern exercises the cells that one random pattern reaches, and the
178 strobes from macro outputs are not compared. The pattern is not an ATPG
pattern set, and no fault coverage is claimed.

The BIST runs use the kit's behavioral SRAM models, which have no timing and
no collision behaviour, and the faults are forced on the read-data pins only.
Faults inside the array, on the address or write paths, and retention faults
are left to the March C- algorithm and were not injected. ``tdo`` is read
45 ns before the tester's strobe edge, which the zero-delay model reaches at
once, so the TCK-to-TDO delay is not checked.

The following were not run:

* ``make test-final`` from a clean checkout through the whole flow. The
  target ran on the netlists of the flow run in progress, with the stage
  ``final`` taken as made.

* The reset check on ``final.v`` (``make reset-xcheck-final``). It stops in
  Icarus on the same instance names, and its script does not rename them.
