===========================
Shrikebill-EC Design Review
===========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show, each with its failing case. The findings
DR-1 to DR-11 come from that review. A second review of the changed clocking
and output timing found SR-1 and SR-2, and SP-1 was found while the
specification was written. The change from 24 to 12 active taps after the
trial synthesis was reviewed in the same way, which gave TR-1 to TR-6. TR-7
came from the timing of the first clock tree. CR-1 to CR-6 came from
reading the first whole sign-off run and the testbench after RTL freeze, and
CR-7 to CR-12 from reading run 006, CR-13 to CR-15 from reading run 007,
and CR-16 and CR-17 from run 008. CR-18 to CR-23 came from the review of
release 1.0, CR-24 and CR-26 from the checks that it asked for, and CR-25
from the first trial build of release 1.1. CR-27 to CR-31 came from the
review of release 1.1, and CR-32 to CR-36 from that of release 1.2.
CR-4 closes TR-4. Each fix below is built into the design,
and the last column names the testbench run or sign-off check that covers
it.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - DR-1
     - With lag k as y[m-k] in slot m, lanes that build the estimate for m+1
       at address m-k put every tap one sample late, so an echo at lag 7 is
       never cancelled.
     - high
     - One address rule per reader. Lanes read (m+1-k) mod 512, the LMS and
       the estimator read (m-k) mod 512, and the estimator reads lag 0 in
       cycle 11, after y[m] is written in cycle 10.
     - ``test=echo_lag7``, ``test=echo_lag511``
   * - DR-2
     - A smoothed magnitude needs a read and a write, so dumping all 12 lags
       of a slot asks 24 accesses of the single-port ``mag_store`` in 12
       cycles.
     - high
     - Even lags are dumped in one sweep and odd lags in another, with equal
       integration length, so a slot makes at most 6 reads in cycles 19 to 24
       and 6 writes in cycles 25 to 30.
     - the RTL's single-port assertions (one access per cycle on
       ``mag_store``, ``corr_even`` and ``corr_odd``) in every bench run, and
       ``test=workload``, which spans both dump sweeps
   * - DR-3
     - Correlating the residual with the output's signs loses a lag once its
       tap has converged, so the strongest path is released and reselected
       over and over.
     - high
     - The estimator correlates r[m], the input before subtraction.
     - ``test=hold_path`` (one echo at lag 7, seed 2, 80,000 samples at the
       reset setting, about 7 dump periods, its tap never leaves its lag),
       and ``model/acceptance.py`` over seeds 1 to 32 (CR-2)
   * - DR-4
     - A 90 degree phase of a 109 ns clock needs a 2x clock or a 27 ns delay
       line, and ``clk`` is asynchronous, so a centered ``dac_clk`` cannot be
       built.
     - high
     - ``dac_clk`` is forwarded edge-aligned through the data's pad type, and
       the DAC captures each half on the following edge, with a window of
       54.69 - 25 - 3.28 = 26.4 ns.
     - ``func`` output timing at the slow and fast corners, integration notes
   * - DR-5
     - TDO launched on the falling edge and strobed on the rising edge with
       45 ns outside leaves 50 - 45 - 3 = 2 ns, while the tristate pad alone
       takes 3.5 ns into 5 pF.
     - high
     - The tester strobes TDO on the next falling edge and the output delay
       is referenced to it (about 52 ns). The launch stays on the falling
       edge. The integration notes give the TCK-to-TDO delay.
     - ``tap`` and ``bist`` mode timing, ``test=tap_bist`` on the routed
       netlist
   * - DR-6
     - A datapath reset in mid-slot loses y[m] after r[m] was popped, and the
       output side, reading at a fixed offset, stays one sample off or the
       latency grows.
     - high
     - Each sample carries its FIFO index into an output buffer with a valid
       state per entry. On release the sequencer resynchronizes to the write
       index and drops the backlog. Underflow and overflow are sticky status
       bits.
     - ``test=datapath_reset`` (hold asserted in each of the 12 slot cycles
       and for longer than the FIFO depth, latency equal before and after)
   * - DR-7
     - After reset the delay line, the banks and ``mag_store`` hold random or
       old data, which the LMS and the selector use, and gate-level runs
       start from random fills.
     - high
     - A 512-cycle clear pass follows ``rst_n`` and every datapath reset,
       input is discarded meanwhile, and ``ready`` rises within 520 cycles.
     - gate-level runs from random and all-ones fills, first outputs after
       each reset checked in ``test=reset_min`` and ``test=datapath_reset``
   * - DR-8
     - An enable of a clock switch clears only on its own clock's edge, so
       with ``adc_clk``, ``ring_clk`` or ``tck`` idle the test side never
       turns on. Constants also stop at the enable flops, so timing cannot
       see through the switch.
     - high
     - ``rst_n`` clears the deselected enables, and test entry raises
       ``test_mode`` and then pulses ``rst_n``. Each mode creates the three
       pad clocks and holds the enable-flop outputs by case analysis with a
       written reason.
     - ``test=test_entry`` with the clocks idle and running, including a
       pulse-width check of ``dac_clk``, and the scan shift simulation
   * - DR-9
     - The macros forbid any access in the cycle before and after
       ``*_BIST_EN`` changes, the lanes would consume March data, and
       ``*_BIST_EN`` held by case analysis in all modes hid its changes
       from timing.
     - medium
     - ``mbist`` holds the datapath in reset and the output muted, and keeps
       every ``*_MEN`` and ``*_BIST_MEN`` low for two cycles around each
       change. The ``tap`` mode leaves ``*_BIST_EN`` free.
     - access-rule assertion in ``mbist``, ``test=tap_bist`` (BIST started
       in mid-traffic), ``tap`` mode timing
   * - DR-10
     - After the synchronizer two slots can start 12 cycles apart, while the
       last taps of slot m-1 are still in the lanes' pipeline at cycle 0 of
       slot m.
     - high
     - The residual is formed at the fixed cycle S = 7 of every slot, and the
       LMS writes land at cycle S+p+j with S+p = 10 < 12.
     - ``test=back_to_back``
   * - DR-11
     - SRAM data and mask inputs need 1.03 to 1.08 ns of hold at the slow
       corner, which a 0.5 ns clock advance does not cover and which would
       take most of the 0.6 ns skew limit.
     - high
     - No clock advance beyond the skew limit. One or two delay cells are
       placed on each SRAM input driven from a pin-edge flop, inside the 8%
       hold-buffer budget.
     - hold at both corners in every mode, hold-buffer share script
   * - SR-1
     - ``rst_n`` cleared both enables of every clock switch. A pulse in
       functional mode stopped the TAP's ``tck`` in mid-session, and a pulse
       in test mode between load and unload stopped the scan clocks, so the
       chains lost shift edges.
     - high
     - ``rst_n`` clears only the enables of the source that ``test_mode``
       deselects, and ``trst_n`` presets the functional ``tck`` enable while
       ``test_mode`` is 0. A pulse of ``rst_n`` no longer stops a selected clock.
     - ``test=reset`` (TAP session across an ``rst_n`` pulse), scan shift
       simulation with an ``rst_n`` pulse between load and unload
   * - SR-2
     - Data and ``dac_clk`` leave on the same ``adc_clk`` edge, so at the
       pins the data changes only a clock-to-output delay after the clock
       edge and has almost no hold at the DAC's capturing edge.
     - high
     - A minimum output delay of -3.0 ns guarantees 3.0 ns of hold, met by
       delay cells from hold repair and stated in the integration notes.
     - ``func`` output hold timing at the slow and fast corners
   * - SP-1
     - A TAP reset after an odd number of BIST_START instructions starts a
       spurious BIST, because resetting the start toggle looks like a new
       request to the ``clk`` side.
     - medium
     - The start toggle is reset only by ``rst_n``, through its own
       synchronizer on the ``tck`` tree, and the edge detector in ``mbist``
       is reset by ``rst_n`` too, so neither reset starts a BIST.
     - ``test=tap_bist``, ``test=reset``

   * - TR-1
     - With 12 taps, ``corr_odd`` and ``mag_store`` side by side in the top
       row of the west arm set a core side of about 1,533 um, at which the L
       holds the logic at about 46%, not 53%.
     - high
     - ``mag_store`` sits in the second macro row east of ``dl_copy[2]``,
       facing the logic band, so the core follows from utilization.
     - floorplan check script (utilization of the L), placement run records
   * - TR-2
     - The rule that the 13 ADC and 13 DAC pads lie beside the arms left out
       the corner cell and the I/O supply pair, so ``adc_data[11]`` or
       ``dac_data[11]`` could sit beside the notch.
     - low
     - The core is offset within the pad ring so that every converter pad
       lies beside an arm, and the floorplan check tests each pad's position
       against the notch.
     - floorplan check script (pin sides)
   * - TR-3
     - March C- with solid data only never shows a short between adjacent
       data bits of a macro.
     - medium
     - Every pass runs again with a checkerboard background.
     - ``test=tap_bist``, BIST on the routed netlist
   * - TR-4
     - The functional macro inputs (address, data, enables from the
       datapath) are observed neither by scan, since they end at a black
       box, nor by BIST, which uses the BIST port. A stuck address bit of a
       delay-line copy passes production test.
     - medium
     - Closed by CR-4, which observes the functional inputs in scan capture.
     - see CR-4
   * - TR-5
     - In scan shift the macro enables come from scan flops, so macros were
       accessed at random and ``*_BIST_EN`` toggled with enables high.
     - low
     - Every macro enable is gated by ``test_mode`` in the SRAM wrappers.
     - scan shift simulation, ``shift`` and ``capture`` timing
   * - TR-6
     - The kit's fast views of the macros are at 1.32 V and -55 C, so the
       fast corner (1.32 V, -40 C) mixes cell and macro temperatures.
     - low
     - The specification states that the macros' fast views are taken at
       -55 C. Fast-corner hold at the macro pins rests on those views.
     - fast-corner hold in every mode
   * - TR-7
     - After the clock tree, ``tdi`` and ``tms`` missed setup by 1.24 ns at
       the slow corner in ``tap``. The tester leaves them 5 ns before the
       sampling edge, 3 ns of which is uncertainty. The input pad passes a
       falling edge 0.7 ns later than a rising one, so the budget, counted
       from the falling edge inside the chip, starts late, and five gates
       lay between each pin and its flop.
     - high
     - Each pin enters its flops through one kept multiplexer
       (``late_mux``), the TAP state stays binary (four flops on ``tms``),
       the multiplexers and flops are placed at the core edge beside the
       pads. The eight flops first took their clock 0.4 ns after the centre
       of the ``tck`` tree. Since CR-1 the budget counts from the clock at
       the pin, which leaves 1.6 ns on ``tdi``, so CR-11 returned them to
       the balanced tree.
     - ``tap`` and ``bist`` timing at the slow corner, ``test=tap_bist``,
       own skew script
   * - CR-2
     - With EST at 0x035 the model kept a single 0.3 echo at lag 7 on its tap
       for the first 2,000 samples in 8 of 32 stimulus seeds. Magnitudes
       start from zero and the first odd dump integrates half a length, so
       the first dumps compare lags at different points of the smoothing
       ramp. The list turned over and released the echo's tap at the first
       odd dump (9 seeds, samples 667 to 689) or the first even dump (15
       seeds, 1,336 to 1,376). At 32 sweeps the echo's M is 1.62 times the
       median empty lag, below the move limit of 1.70, so a released echo
       cannot return by its own magnitude. At the end of 200,000 samples the
       four echoes of the workload channel did not all hold taps in 22 of 32
       seeds. The testbench's selection runs passed only with seeds and
       settings chosen so that they pass, and asked for 3 dB.
     - high
     - EST resets to 0x138: 256 sweeps of integration, the longest, and a
       move limit of 1.5 times the weakest entry, with the smoothing
       unchanged. The echo's M is then 3.74 times the median, 2.2 times the
       move limit. The specification (section 11) states acquisition and
       depth for one echo at lag 7 and at lag 511 and for the workload
       channel, from the model over seeds 1 to 32, with the worst seed's
       figure guaranteed. The replay vectors use seed 1.
     - ``model/acceptance.py`` (seeds 1 to 32, fails on any seed that misses
       a guaranteed figure); ``test=echo_lag7``, ``echo_lag511`` and
       ``hold_path`` on seeds 1, 1 and 2 at the reset setting, each held to
       the model sample by sample and to the guaranteed acquisition and
       depth. The workload channel is judged on the model only.
   * - CR-4
     - Scan ends at the macros, BIST uses their BIST ports, and in test mode
       the memory enables are held low. With bit 0 of the delay-line write
       address stuck at 1, every write of an even address lands one word up,
       and no scan pattern or BIST run shows it. The same holds for every
       functional input of every macro and for the logic between the last
       flop and the pin.
     - medium
     - Each functional input net that logic drives is folded by chains of
       kit XOR cells into 4 or 8 observation flops per port on ``clk``,
       which capture in every cycle and are scanned like any other flop
       (specification, section 7.4). The copies share one write bus and one
       observer for port A. Tied inputs, the ``test_mode`` gates on the
       enables, the port switch inside each macro and the path from the
       observer's branch to the pin, with any buffers that placement puts
       on it, stay unobserved.
     - ``make check-macro-observe``: a capture simulation of the scanned
       netlist that forces one address, data and enable bit of each macro
       port and finds each fault in its mapped observation flop (18 of 18
       on run 006)
   * - CR-1
     - The flow timed the converter, ring and JTAG ports from the mean
       register arrival of each tree, while the mode constraints, as
       sign-off reads them, time them from the clock at the pin. The flow
       reported tdi and tms 0.988 ns short, which sign-off does not see, and
       never saw the hold at ``adc_data``, ``ring_in``, ``ring_load`` and
       the scan inputs against the whole capture-clock insertion (-2.009 and
       -2.457 ns at the slow corner in run 005). Test-mode paths of
       ``rst_n`` and ``tdo`` were never repaired either.
     - high
     - The flow constraints source the mode constraints' interface files,
       and from the clock tree on every stage times the five mode
       constraints themselves, one scene per mode and corner. Repair after
       the tree runs one mode a session, test modes first; global routing
       repairs all modes at once. In shift and capture ``rst_n`` is bounded
       into the functional halves of the clock switches, ``tdi``, ``tms``
       and ``tdo`` take the falling clk edge as in a TAP session, and
       ``dac_clk`` is a forwarded clock. Each ADC capture flop gets its own
       input branch, so hold delay for one edge stays out of the other's
       path.
     - the whole run's setup and hold in every mode at both corners; the
       flow's per-mode report at global routing beside sign-off's (runs
       005 and 006)
   * - CR-5
     - The integration notes held ``trst_n`` low in test mode while the
       shift and capture constraints held it at 1.
     - low
     - The tester holds ``trst_n`` low in test mode, where ``test_mode``
       masks it, and both constraints state 0.
     - ``shift`` and ``capture`` timing, integration notes section on test
       mode
   * - CR-6
     - CI checked the floorplan but not the scan chains.
     - low
     - ``.ci/run`` runs the chain trace and the scan shift simulation on the
       scanned database.
     - CI step ``chains``
   * - CR-7
     - The estimator paths from ``bank_dump`` to ``inst_mag`` read
       +0.420 ns of setup at global routing and -0.490 ns extracted at the
       slow corner (24 endpoints). The platform's layer values gave Metal5
       0.086 fF/um against 0.156 extracted, folded the cuts into Metal2
       and Metal3 at 2 ohm a via against 20, and left out the 12% that slow
       extraction adds. Global and detailed routes of the long nets agree
       in length (864 against 838 um), so the error lay in the values.
     - high
     - The flow sets its own resistance and capacitance for Metal2 to
       Metal5 and the vias, fitted to the extraction of run 006, scaled by
       1.12 and 0.88 for the slow and fast scenes. On run 006's global
       routes the worst func setup then reads -0.147 ns against -0.490 ns
       extracted, with a mean difference of 0.04 to 0.08 ns. Coupling on
       long Metal5 nets leaves 0.35 ns on the worst path, inside the
       0.4 ns repair margin at global routing.
     - the correlation table of run 006 (``scripts/correlate_timing.tcl``);
       run 007, where global routing read +0.117 ns and extraction +0.209 ns
       on the ``func`` register paths, and sign-off +0.085 ns over all modes
   * - CR-8
     - Power and static drop had never been measured, and the grid was
       sized without a drop figure.
     - high
     - Sign-off states the workload window (full tracking, 26 to 462 us of
       the workload run at 117.5 MHz) and feeds each rail at the supply
       pads, at the straps on the pads or next to those that carry none.
       Run 006 gives 61.39 mW, 0.565% drop on VDD and 0.511% on VSS
       against 1.6%, so the 5 um straps at a 100 um pitch stand. The
       specification's grid section gives the derivation.
     - sign-off ``power`` and ``ir``: run 007, 61.89 mW, 0.58% on VDD and
       0.53% on VSS
   * - CR-9
     - 13 windows of 800 um over the middle of the core were under the 25%
       floor on Metal2 to Metal5. The SRAM layouts are 37 to 47% covered.
       The kit's fixed-grid filler put 1 to 4% between the routed wires of
       the channels and about 6% between the SRAM straps on Metal5.
     - medium
     - The flow fills Metal2 to Metal5 in 20 um tiles with squares and
       bars before the kit's filler runs, with the SRAM outlines kept clear
       below Metal5. The kit's density rules find no window under 25% on
       run 006's layout streamed again (worst 29.9% on Metal2).
     - sign-off ``drc``, clean in run 007
   * - CR-10
     - The 38 ``routing:top_layer`` items are the 38 signal ports. Pad
       placement makes each port a 70 x 70 um pin on TopMetal2 over its bond
       pad, where the bond wire lands. The nets carry no wire, because each
       pad cell joins its bond pad by abutment.
     - medium
     - None in the design. The pending row is a tool row, and an own check
       stands in for it.
     - ``make check-top-layer``: no signal wire or via above Metal5 in the
       final database, seen to fail on a copy with one TopMetal1 wire
   * - CR-3, CR-11
     - Skew on run 006's final layout was 1.026 ns in shift and capture,
       0.645 ns on clk in bist and tap and 0.611 ns on ``tck``, against
       0.6 ns, and lockup-latch enables reached 235.9 ps against 150 ps.
       The tree script moved each lockup latch onto a falling-edge driver
       net that grouped sinks by x alone (two latches 1,300 um apart on
       one net). Leaves that carry a builder dummy load, and registers on
       nets inside the tree, were never padded, and eight JTAG flops took a
       deliberately late clock.
     - medium
     - Each latch stays on its own branch and moves up through that
       branch's buffers to the net whose falling arrival lies nearest the
       centre of the rising arrivals, since the clock pad passes a falling
       edge 0.65 ns after a rising one. Leaves with dummy loads and
       registers inside the tree are padded like the others, and the JTAG
       flops return to the balanced tree. On run 006's placement the tree
       gives 0.28 ns in shift and capture, 0.21 ns on ``tck`` and on clk in
       bist and tap, and a worst latch enable slew of 143 ps at the typical
       corner.
     - own skew script on run 007's final layout, 0.489 ns at worst; sign-off
       ``clocks``, passed in run 007 with 111 ps of clock slew at worst
   * - CR-12
     - The forced-fault BIST test was run on port B of ``dl_copy[1]``
       alone.
     - medium
     - ``make test-final`` runs the clean TAP and BIST session and one
       session with a stuck read-data bit for each of the nine read ports,
       three at a time. On run 006's final netlist every fault session
       flagged exactly its own macro, and a session with the fault expected
       but not forced fails.
     - ``make test-final`` on run 006's and run 007's final netlists,
       recorded in the production-test record
   * - CR-13
     - The testbench's ``test_entry`` run expected 0 on all twelve
       ``dac_data`` bits in test mode. The pin map of the interface
       specification gives ``dac_data[7:0]`` to the scan outputs, and the
       run drives a random scan enable on ``adc_data[8]``, so the final
       netlists of runs 006 and 007 read 0x044 and 0x004 there, from every
       start. The check held only where no chain exists.
     - high
     - A bench fault, corrected to the pin map. ``dac_data[11:8]`` must read
       0 on every test-mode cycle and ``dac_clk`` must follow ``clk``. A
       flush then holds the scan enable at 1 and 0xA6 on the eight scan
       inputs for 1,200 cycles, then 0x59. From cycle 600 of each, every
       scan output must read the pattern where chains exist, or every one
       0 where none does. A reset pulse follows, since the flush loads the
       TAP too. Entry, exit, the idle and running clocks and the
       narrow-pulse check are unchanged. Runs 006 and 007 keep their
       recorded failure.
     - ``test_entry`` on run 007's final netlist from three seeds and all
       ones, and on its synthesized netlist and the RTL (no chains); a
       copy of the final netlist with one chain's last scan input tied low
       fails it. Sign-off ``gatesim``, 24 of 24 in runs 008 and 010
   * - CR-14
     - Run 007's mutation check left seven survivors, and three of them
       showed gaps in the bench. No run sent a BIST_START whose Update-DR
       fell on the second ``tck`` edge after ``rst_n`` rises. A start-toggle
       reset that was released one edge early (``first_stage`` of
       ``u_tck_chip_reset`` stuck at 1 or never reset) therefore started a
       BIST unnoticed. No run left the slots more than about 72 cycles
       apart, which is the gap an LMS lane needs before its write counter
       wraps back onto taps 0 to 11 when ``select_active`` never clears.
     - low
     - None in the design. The ``reset`` run sends a BIST_START across an
       ``rst_n`` pulse, with Update-DR on the second ``tck`` edge after the
       release, and expects ``STATUS.bist_active`` to stay 0. The
       ``back_to_back`` run adds 150 checked samples at an eighth of the
       converter rate, which puts the slots about 103 cycles apart. No
       output can show the other four survivors. ``move_lag`` is loaded
       in the same cycle as ``move_pending``, before ``move_valid`` can read
       it. ``check_a[1]`` changes a result only when a macro is faulty. The
       extra odd-bank reads in group 42 return data that no write or dump
       uses. The early functional request of the ring clock switch always
       falls inside the ``rst_n`` pulse that ends a test-mode exit.
     - ``test=reset`` and ``test=back_to_back``, which fail on mutants 21,
       106 and 90 and pass on the design; ``make test-final`` (forced
       read-data faults) forces such a fault on the final netlist, but was
       not run on mutant 5
   * - CR-15
     - Every flow stage read the ORFS platform's copy of the standard-cell
       and pad Liberty (revision 0.1.3), while sign-off reads the kit's
       (0.1.4), which differs in pin capacitances and arcs. Sign-off timed
       an ADC hold path of run 007 0.017 ns apart from the flow.
     - medium
     - Synthesis and every later stage, the mode constraints and the
       hand-off views read the kit's cell and pad Liberty at each corner.
       A second build of the same commit through global routing met every
       mode after repair, with +0.198 ns setup in func (run 007: +0.117),
       +0.054 ns in shift and capture (+0.174) and +0.052 ns hold (+0.056),
       and no overflow.
     - the trial build through global routing; sign-off ``slack`` in run 010
   * - CR-16
     - Run 008's ECO was triggered by five pins over their slew limit
       alone, but it also repaired setup and hold against its own margins.
       Hold repair put a delay cell after the ``adc_data[6]`` pad, on the
       trunk that also feeds the scan input of ``fall_launch[8]``, and the
       extracted shift setup went from +0.049 to -0.089 ns (sign-off
       -0.059 ns).
     - high
     - The ECO repairs setup or hold only where a scene is under its
       0.02 ns trigger after the design repair, and the hold repair keeps
       the 0.05 ns setup margin of the setup repair.
     - the ECO on run 008's routed database (shift +0.010 ns, hold
       +0.012 ns once extracted); sign-off ``slack`` in run 010
   * - CR-17
     - With the kit's Liberty the tree script hung ``scan_lockup_2_1`` on a
       level-4 net of the ``clk`` tree whose driver lies 572 um away. Its
       enable read 176 ps at the typical corner against 150 ps, and 258 ps
       at the slow corner.
     - medium
     - The ECO gives each lockup-latch enable over 0.2 ns at the slow corner
       a buffer of its own beside its driver. On run 008's routed database
       it buffered three enables, and none stayed over 0.2 ns.
     - sign-off ``clocks`` in run 010
   * - CR-18
     - ``test_entry`` learns from the scan outputs whether chains exist, so
       that one bench serves the RTL, the synthesized and the final
       netlists. A final netlist whose eight scan outputs all hold 0 passes
       it as one without chains, and sign-off's gate-level runs give the
       bench the same plusargs on every netlist.
     - low
     - None in the design. The bench comment says so, and that the flush
       covers the longest chain of the chain table with margin, in place of
       a flop count that changes from run to run. The test that catches such
       a netlist is the shift of all eight chains in ``make test-final``.
     - ``make test-final`` on a copy of the final netlist with the eight
       scan outputs tied to 0, which fails (sign-off fault
       ``scan_outputs_tied``)
   * - CR-19
     - The RTL assertions hold their checks off only while ``rst_n`` is
       low. With random initial state (``+verilator+rand+reset+2``, seeds 3
       and 5) ``corr_even_one_access`` fired at the first edge of ``clk``,
       before any reset had reached the flops.
     - low
     - Each module with assertions sets a ``reset_seen`` bit at the first
       edge with its reset low, and every assertion is disabled until then.
       The bit and the assertions sit in a block that synthesis leaves out,
       and the synthesized netlist is byte-identical.
     - ``make bench-random`` in CI (nine tests on seeds 1 to 5 from random
       initial state); ``make bench-random-fault``, whose patch puts a read
       and a write on one correlator bank in the same cycle and must make
       ``corr_even_one_access`` fire
   * - CR-20
     - ``make test-final`` proves the production-test sequences with zero
       delay, so a sequence that only works without the layout's delays
       would pass.
     - medium
     - ``make test-sdf`` writes SDF of the final layout at the slow and
       fast corner with OpenSTA from the parasitics that sign-off times, and
       runs the kit's cell, pad and SRAM models with their specify blocks in
       Icarus: the shift of all eight chains with one capture at 25 MHz, the
       BIST of all six macros at 117.5 MHz and the TAP session at 10 MHz,
       with the tester's drive and strobe times. A wrong value, or an x or z
       at a strobe, fails a run. Icarus does not evaluate timing checks, and
       what it cannot annotate is counted in the report. On run 010's layout
       it found CR-26.
     - ``make test-sdf`` in run 011
   * - CR-21
     - The hand-off views were written but never read back by a tool, so a
       view that differs from the layout it stands for would reach the
       integrator unseen.
     - medium
     - ``make check-handoff`` times the hand-off netlist, SPEF and SDC of
       each mode at the slow and fast corner and must reproduce sign-off's
       worst setup and hold slack within 5 ps, reads the timing views as the
       cell of a notional top and compares every port's setup, hold and
       latest output time with the flat figures, and finds every LEF pin on
       a GDS shape of its layer under its port's label. On run 010's views
       it found the Liberty mismatch of CR-24 and two model faults, now
       fixed in the views stage. The forwarded ``dac_clk`` had arcs against
       itself, and the scan-input bounds, which ignore clock latency, came
       out with the latency folded in.
     - ``make check-handoff`` in run 011; sign-off faults
       ``handoff_fast_view`` and ``handoff_lef_pin``
   * - CR-22
     - Sign-off's ``faults`` check had nothing to judge, because no fault
       was listed. The own checks had each been seen to fail once, on inputs
       broken by hand and not kept.
     - low
     - Every own check that stands in for or beside sign-off has a
       ``[[fault]]``: a committed script under ``tests/faults`` that breaks
       one built file, the command that runs the check on the built files
       alone (``CHECK_ONLY=1``), and the message it must print. The two
       that take close to an hour, ``test-final`` with the scan outputs tied
       and ``make test-sdf`` with a slowed scan cell, run only at a release,
       as does the macro observation (15 minutes).
     - sign-off ``faults`` in run 011
   * - CR-23
     - The IDCODE version was a constant inside the TAP's capture logic, so
       synthesis folded it into the gates and a new revision would need new
       base layers.
     - low
     - The version field comes from ``revision_ties``, one tie cell per bit
       with a cell of the other value beside it, kept through synthesis and
       fixed next to its load in the TAP. Release 1.1 reads version 2
       (0x2EC00001). A revision changes a bit by moving its net to the twin
       on Metal1. This is an RTL change after freeze, made for this row.
     - ``tap_bist`` bench run and ``make test-final`` (IDCODE 0x2EC00001);
       own floorplan check ``revision_bit0`` to ``revision_bit3``
   * - CR-24
     - CR-15 rested on a misreading. Sign-off times with the ORFS platform's
       copy of the cell Liberty (0.1.3) and the kit's pad and SRAM Liberty,
       while since CR-15 the flow and the hand-off views read the kit's cell
       Liberty (0.1.4). On run 010 the flow read func setup at +0.320 ns
       where sign-off read +0.388 ns, and the timing views were off by 15
       to 85 ps at every input.
     - medium
     - The flow, the mode constraints and the views read the platform's
       cell Liberty again, beside the kit's pad and SRAM Liberty.
     - ``make check-handoff`` (flat slack within 5 ps of sign-off); flow
       against sign-off margins in run 011
   * - CR-25
     - On the first trial build of release 1.1, hold repair in ``func``
       put four delay cells on the trunk from ``adc_data[4]``, which also
       feeds the falling-edge capture flop. In shift that flop has 4 ns
       from the tester's latest edge, and shift setup fell to -1.37 ns.
     - high
     - In the functional modes the tree's repair holds each ``adc_data``
       trunk, so that hold delay goes on the branch of each flop. A pin
       that hangs on a trunk directly, such as the scan input of a chain's
       head flop, first gets a branch buffer of its own.
     - the tree stage of run 011 (shift and func after repair); sign-off
       ``slack`` in run 011
   * - CR-26
     - The scan modes hold the scan enable (``adc_data[8]``) constant, so no
       mode times its changes, and the flow constraints set it false. The
       tester description let it change 0 to 16 ns after the rising edge of
       ``clk``. On run 010's layout a change on the edge missed hold at the
       scan enable pins by up to 0.64 ns at the fast corner, and
       ``make test-sdf`` read 1,070 wrong capture bits there. A change at
       16 ns reached the converter capture flop of bit 8 1.13 ns after the
       falling edge at the slow corner.
     - high
     - The tester drives the scan enable 0 to 16 ns after the rising edge,
       as every scan input. The tree to the rising-edge flops starts with
       delay cells until the fast corner holds, and the 26 falling-edge
       flops take a branch of their own ahead of them
       (``flow/scan_enable.tcl``). The scan modes hold the scan enable where
       the delayed tree starts, so sign-off times the bit-8 capture flops
       and the branch, and ``make check-scan-enable`` times the whole window
       at the slow and fast corner on the final layout.
     - ``make check-scan-enable`` and ``make test-sdf`` (scan enable on the
       clock edge at the fast corner, at 16 ns at the slow corner) in run
       014; sign-off ``slack`` in run 014

   * - CR-27
     - ``MON.threshold`` reset to 0xFFFF, which never mutes. After
       ``rst_n`` alone and no ring write, an input held at the ADC's full
       scale in I and Q, as a loop that runs away clips it, was never muted.
     - medium
     - ``threshold`` resets to 0x07FF. The highest smoothed level of valid
       operation in the model is 1,447 and a clipped input passes 2,047 on
       its 11th sample (specification, section 2.8). Release 1.2 makes the
       change as a metal-only revision of release 1.1 from spare inverters
       and moves the IDCODE version to 3 (0x3EC00001). This is an RTL change
       after freeze, made for this row.
     - tests ``runaway_reset``, ``runaway_datapath_reset`` and
       ``workload_reset_threshold``, which run after ``monitor`` in its
       bench run; ``make monitor-margin``; sign-off ``frozen``, ``equiv``
       and ``rtl`` in run 012
   * - CR-28
     - Sign-off's func setup slack fell from +0.388 ns in run 010 to
       +0.120 ns in run 011 on the path from ``bank_dump[1]`` to
       ``inst_mag[23]``, and the run record did not say why.
     - low
     - None in release 1.2, whose base layers are frozen. The cause and what
       a later full build should change are in run record 012.
     - run record 012
   * - CR-29
     - The run records gave sign-off's unjudged ``clock_skew`` figure
       (1.022 ns) beside the own 0.581 ns without saying what each counts.
     - low
     - None in the design. Both figures are the spread of clock arrival
       over the registers of one clock in one mode and corner. The own check
       leaves out the twelve enable flops of the clock switches, which act
       on the falling edge of ``clk`` and time only against each other, and
       sign-off counts them. The integration notes (section 3.6) name the
       worst pair of each, and ``make check-skew`` prints its worst pair.
     - ``make check-skew`` in run 012; integration notes, section 3.6
   * - CR-30
     - The three planted faults marked for a release had never been planted
       by the sign-off command.
     - low
     - None in the design. The sign-off command plants them only in a
       release run, which takes no ``--only``, so ``make signoff`` starts a
       whole release run beside the main run and judges its ``faults``
       check.
     - sign-off ``faults`` with ``--release`` in run 012, which caught
       ``observer_input_tied`` and could not build ``scan_outputs_tied``
       (its script is fixed since; open)
   * - CR-31
     - The open row ``macro_functional_inputs`` still counted run 010's
       scanned netlist.
     - low
     - The row counts the reference netlist of release 1.2.
     - ``make check-macro-observe`` in run 012
   * - CR-32
     - The release run of run 012 ended ``faults`` 15 of 16, because
       ``scan_outputs_tied`` could not be built, and no release run had
       planted it with its fixed damage script.
     - low
     - None in the design. The release run was repeated on run 012's build
       folder at commit 1be2e6a, with a folder of its own, and its result
       is added to run record 012. Release 2.0's release run plants every
       fault again (CR-30).
     - sign-off ``faults`` with ``--release`` on run 012's build: 16 of 16;
       run 013's release run: 17 of 17, ``scan_outputs_tied`` included
   * - CR-33
     - A stuck-at fault on any of the 190 buffers between an observer's
       branch and an SRAM pin, or on a ``test_mode`` gate on ``*_MEN``, was
       read by neither scan capture nor March C-, so such a die would pass
       production test.
     - medium
     - Every functional input pin of every SRAM port has a BIST switch in
       front of it (a kit ``sg13g2_mux2_1``), and the macros' own BIST
       ports are tied off, so the March drives every cell from the switch
       to the pin. A port check after the March sets every mask bit and
       enable to both values. One observer per port reads the switch
       outputs in scan capture (specification, sections 7.3 and 7.4). This
       is an RTL change after freeze, made for this row.
     - ``make check-macro-observe`` (0 of 477 cells unread behind 746
       switched pins, 18 of 18 capture faults) and ``make test-final`` (42
       forced input faults, each caught on its own macro) in run 013;
       ``make bist-ports``; bench test ``bist_ports``
   * - CR-34
     - Func setup fell from +0.388 ns in run 010 to +0.130 ns in run 012. A
       net of the estimator cone ran round the west end of ``corr_even``,
       outside the core edge, and global routing read it 0.35 ns fast.
     - low
     - After global routing, core nets whose guides leave the core or run
       twice and 200 um past their span get a ``sg13g2_buf_8`` at their
       driver and are timed at their guide length with the extracted
       capacitance of run 011. ``scripts/core_exits.tcl`` lists the nets
       that leave the core area.
     - run 013: func setup +0.348 ns by sign-off ``slack``, the aim of
       +0.388 ns missed; the worst path is ``dl_copy[2]``'s read clock
       branch, not a detour net (run record 013, section 5);
       ``scripts/core_exits.tcl`` (291 nets)
   * - CR-35
     - The own skew figure was 0.581 ns against 0.6 ns, and the release 1.2
       revision's new wires delayed 1,649 ``clk`` pins by up to 12 ps
       through coupling, since the trees had no non-default rule.
     - low
     - The trees are balanced on a clock wire fitted to release 1.1's
       extraction, a lockup enable more than 200 um from its driver gets a
       buffer of its own, and clock nets that drive a buffer or a clock
       gate take double spacing before global routing.
     - ``make check-skew`` in run 013: 0.394 ns worst, at least 0.2 ns of
       margin in every clock and mode; 1,153 trunk nets with the rule, no
       overflow and no router violation
   * - CR-36
     - Release 1.2 carried its threshold reset in inverted flops and
       IDCODE version 3, its bench took 41 s, ``make monitor-margin`` had
       no planted fault, and the specification's size section gave run
       010's table.
     - low
     - The threshold resets to 0x07FF in the RTL, the IDCODE reads
       0x4EC00001, the bench drives its inputs so that the switch cells are
       not re-evaluated at every step, ``make monitor-margin`` is seen to
       fail on a model threshold of 0x0400, and ``make base`` rebuilds any
       release that has a hash list.
     - run 013: sign-off ``bench`` (33.6 s of simulation) and ``faults``
       (``monitor_threshold_low`` caught), ``make test-final`` (IDCODE
       0x4EC00001); ``flow/base_2.0.hashes``

2 Requirements
==============

The reviews eased no requirement. The board load of 5 pF is the plan's
figure, because the requirements give none.
