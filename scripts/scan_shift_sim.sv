// ----------------------------------------------------------------------------
// scan_shift_sim.sv
// Scan shift testbench for the chip netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_sim;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 96;
  localparam int MOST   = 4096;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        trst_n    = 1'b0;
  logic        adc_clk   = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        tck       = 1'b0;
  logic        ring_in   = 1'b0;
  logic        ring_load = 1'b0;
  logic        tdi       = 1'b0;
  logic        tms       = 1'b0;
  logic [11:0] adc_data  = '0;
  wire  [11:0] dac_data;
  wire         dac_clk;
  wire         ring_out;
  wire         tdo;

  shrikebill dut (
    .adc_clk   (adc_clk),
    .clk       (clk),
    .dac_clk   (dac_clk),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_load (ring_load),
    .ring_out  (ring_out),
    .rst_n     (rst_n),
    .tck       (tck),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .tms       (tms),
    .trst_n    (trst_n),
    .adc_data  (adc_data),
    .dac_data  (dac_data)
  );

  int length [CHAINS];
  int delay [CHAINS];
  int longest;
  int cycles;
  int errors;
  int chain_errors [CHAINS];

  logic [CHAINS-1:0] pattern  [MOST];
  logic [CHAINS-1:0] observed [MOST];
  logic [CHAINS-1:0] ignored;
  logic              check_unused = 1'b0;
  int                unused_errors = 0;

  logic [CHAINS-1:0] response [MOST];
  logic [CHAINS-1:0] expected [MOST];

  // --------------------------------------------------------------------------
  // Tester cycle
  // --------------------------------------------------------------------------

  // A cycle runs from one rising edge of clk to the next. Inputs change at the
  // late end of the scan pins' input window and outputs are strobed at the
  // start of their output window, 16 ns before the next rising edge.
  localparam real PERIOD = 40.0;
  localparam real HIGH   = 20.0;
  localparam real DRIVE  = 16.0;
  localparam real STROBE = 24.0;

  localparam int RESET_CYCLES = 6;

  real drive = DRIVE;

`ifdef SDF
  // With delays the outputs must also hold their value to the end of the
  // strobe window, where the next rising edge has not reached them yet. A
  // cycle in which rst_n is low or changes is left out, since the reset
  // clears the chains at once.
  logic [CHAINS-1:0] last_strobe;
  logic              last_reset_n  = 1'b0;
  logic              window_open   = 1'b0;
  int                window_errors = 0;
  int                windows       = 0;
`endif

  task automatic tester_cycle (input logic [CHAINS-1:0] scan_in, input logic scan_enable,
                               input logic reset_n, input logic clock_on,
                               output logic [CHAINS-1:0] scan_out);
`ifdef SDF
    windows += window_open;
    if (window_open && dac_data[7:0] !== last_strobe) begin
      if (window_errors < 5) begin
        $display("dac_data[7:0] reads %b at the end of the strobe window at %0.3f ns, %b at its start",
                 dac_data[7:0], $realtime, last_strobe);
      end
      window_errors++;
    end
`endif
    clk = clock_on;
    #(drive);
    adc_data[7:0] = scan_in;
    adc_data[8]   = scan_enable;
    rst_n         = reset_n;
    #(HIGH - drive);
    clk = 1'b0;
    #(STROBE - HIGH);
    scan_out = dac_data[7:0];
`ifdef SDF
    last_strobe  = scan_out;
    window_open  = check_unused && reset_n && last_reset_n;
    last_reset_n = reset_n;
`endif
    if (check_unused && dac_data[11:8] !== 4'b0000) begin
      if (unused_errors < 5) begin
        $display("dac_data[11:8] reads %b in shift, not 0", dac_data[11:8]);
      end
      unused_errors++;
    end
    #(PERIOD - STROBE);
  endtask

  task automatic idle_cycles (input int count, input logic reset_n);
    repeat (count) tester_cycle('0, 1'b0, reset_n, 1'b1, ignored);
  endtask

  // One bit of every chain a cycle, from a seeded generator
  task automatic shift_pattern (input int seed, input logic after_reset);
    int state;
    logic [CHAINS-1:0] scan_out;
    state = seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = $random(state);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tester_cycle(pattern[cycle], 1'b1, 1'b1, !(after_reset && cycle == 0), scan_out);
      observed[cycle] = scan_out;
    end
  endtask

  // A bit driven in cycle n is strobed in cycle n + delay. After a reset the
  // first strobes show the reset values instead.
  task automatic check_arrival (input string run, input logic after_reset);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int strobe = after_reset ? length[chain] : delay[chain]; strobe < cycles; strobe++) begin
        logic [CHAINS-1:0] sent;
        logic [CHAINS-1:0] seen;
        sent = pattern[strobe - delay[chain]];
        seen = observed[strobe];
        if (seen[chain] !== sent[chain]) begin
          if (chain_errors[chain] < 5) begin
            $display("%s: chain %0d bit of cycle %0d expected %b, seen %b in cycle %0d", run, chain,
                     strobe - delay[chain], sent[chain], seen[chain], strobe);
          end
          chain_errors[chain]++;
          errors++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

`ifdef SDF
  string sdf_file;
`endif

  initial begin
`ifdef SDF
    // Inputs change at the late end of their window by default, or at the
    // rising edge itself with +drive=0
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("scan shift: FAIL, no SDF file given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    if ($value$plusargs("drive=%f", drive)) begin
      $display("scan inputs change %0.1f ns after the rising edge", drive);
    end
`endif
    longest = 0;
    errors  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int cells;
      int shifts;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), cells) || cells < 2 ||
          !$value$plusargs($sformatf("cycles%0d=%%d", chain), shifts) || shifts < 1) begin
        $display("scan shift: FAIL, no length or cycle count given for chain %0d", chain);
        $finish;
      end
      length[chain] = cells;
      delay[chain]  = shifts;
      longest = (length[chain] > longest) ? length[chain] : longest;
      chain_errors[chain] = 0;
    end
    cycles = longest + EXTRA;
    if (cycles > MOST) begin
      $display("scan shift: FAIL, chains longer than the testbench holds");
      $finish;
    end

    // Test entry with adc_clk, ring_clk and tck idle
    #100 test_mode = 1'b1;
    idle_cycles(RESET_CYCLES, 1'b1);
    idle_cycles(RESET_CYCLES, 1'b0);
    idle_cycles(4, 1'b1);
    check_unused = 1'b1;

    // Flush through every chain
    shift_pattern(1, 1'b0);
    check_arrival("flush", 1'b0);

`ifndef OBSERVE
    // Reset between load and unload. Every cell is loaded with 1 first, so
    // that a cell that misses the reset shows at the unload. clk stays low
    // until the cycle after rst_n rises, because a falling edge would move
    // the head cells on before their reset values reach the scan output.
    repeat (longest + 2) tester_cycle('1, 1'b1, 1'b1, 1'b1, ignored);
    repeat (RESET_CYCLES) tester_cycle('1, 1'b1, 1'b0, 1'b0, ignored);
    shift_pattern(2, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        logic [CHAINS-1:0] seen;
        seen = observed[position];
        if (seen[chain] !== 1'b0) begin
          if (chain_errors[chain] < 5) begin
            $display("reset: chain %0d cell %0d from the output holds %b, not its reset value 0",
                     chain, position, seen[chain]);
          end
          chain_errors[chain]++;
          errors++;
        end
      end
    end
    check_arrival("after reset", 1'b1);
`endif

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d cells, bit strobed %0d cycles after it is driven, %0d mismatches",
               chain, length[chain], delay[chain], chain_errors[chain]);
    end
    if (errors == 0 && unused_errors == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL, %0d mismatches, %0d strobes with dac_data[11:8] not 0", errors, unused_errors);
    end

`ifdef OBSERVE
    observe_run();
`else
    capture_run();
`endif
`ifdef SDF
    if (window_errors == 0) begin
      $display("scan window: PASS, %0d strobe windows", windows);
    end else begin
      $display("scan window: FAIL, dac_data[7:0] changes in %0d of %0d strobe windows", window_errors, windows);
    end
`endif
    $finish;
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  localparam int CAPTURE_SEED = 3;

  // Every chain is loaded, scan enable is low for one cycle, and the unload
  // strobes from that cycle until every cell is out. Falling-edge cells
  // capture in the middle of that cycle and rising-edge cells at its end.
  task automatic capture_run();
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] word;
    int                state;
    int                first;
    int                strobes;
    int                changed;
    int                shift_errors;
    int                compared;
    int                unknown;
    int                mismatches;
    int                lines;
    int                handle;
    int                before_unused;
    string             file;
    string             line;

    first         = cycles;
    strobes       = longest + 2;
    before_unused = unused_errors;
    state         = CAPTURE_SEED;
    for (int cycle = 0; cycle < first + strobes; cycle++) begin
      pattern[cycle] = $random(state);
    end
    for (int cycle = 0; cycle < first + strobes; cycle++) begin
      tester_cycle(pattern[cycle], cycle != first, 1'b1, 1'b1, scan_out);
      observed[cycle] = scan_out;
    end
    for (int strobe = 0; strobe < strobes; strobe++) begin
      response[strobe] = observed[first + strobe];
    end

    // A bit driven up to the capture cycle comes out changed where its cell
    // captured. A bit driven after it must come out as driven.
    changed      = 0;
    shift_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int strobe = 0; strobe < strobes; strobe++) begin
        logic [CHAINS-1:0] sent;
        logic [CHAINS-1:0] seen;
        int                driven;
        driven = first + strobe - delay[chain];
        sent   = pattern[driven];
        seen   = response[strobe];
        if (driven > first && seen[chain] !== sent[chain]) begin
          if (shift_errors < 5) begin
            $display("capture: chain %0d bit of cycle %0d expected %b, seen %b after the capture", chain,
                     driven, sent[chain], seen[chain]);
          end
          shift_errors++;
        end else if (driven <= first && seen[chain] !== sent[chain]) begin
          changed++;
        end
      end
    end

    if ($value$plusargs("capture_write=%s", file)) begin
      handle = $fopen(file, "w");
      for (int strobe = 0; strobe < strobes; strobe++) begin
        $fdisplay(handle, "%b", response[strobe]);
      end
      $fclose(handle);
    end

    // Strobes that the reference reads as unknown, from macro outputs held in
    // test mode, are left out.
    compared   = 0;
    unknown    = 0;
    mismatches = 0;
    if ($value$plusargs("capture_expect=%s", file)) begin
      handle = $fopen(file, "r");
      if (handle == 0) begin
        $display("scan capture: FAIL, no reference response %s", file);
        return;
      end
      lines = 0;
      while ($fgets(line, handle)) begin
        if (lines < MOST && line.len() >= CHAINS) begin
          for (int position = 0; position < CHAINS; position++) begin
            word[CHAINS - 1 - position] = (line[position] == "0") ? 1'b0 : (line[position] == "1") ? 1'b1 : 1'bx;
          end
          expected[lines] = word;
        end
        lines++;
      end
      $fclose(handle);
      if (lines != strobes) begin
        $display("scan capture: FAIL, the reference response holds %0d strobes, not %0d", lines, strobes);
        return;
      end
      for (int strobe = 0; strobe < strobes; strobe++) begin
        logic [CHAINS-1:0] sent;
        logic [CHAINS-1:0] seen;
        sent = expected[strobe];
        seen = response[strobe];
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ($isunknown(sent[chain])) begin
            unknown++;
          end else begin
            compared++;
            if (seen[chain] !== sent[chain]) begin
              if (mismatches < 10) begin
                $display("capture: chain %0d strobe %0d after the capture expected %b, seen %b", chain, strobe,
                         sent[chain], seen[chain]);
              end
              mismatches++;
            end
          end
        end
      end
    end

    if (changed == 0 || shift_errors > 0 || mismatches > 0 || unused_errors > before_unused) begin
      $display("scan capture: FAIL, %0d strobed bits changed by the capture, %0d mismatches against the reference, %0d shift errors after the capture, %0d strobes with dac_data[11:8] not 0",
               changed, mismatches, shift_errors, unused_errors - before_unused);
    end else if (compared == 0) begin
      $display("scan capture: PASS, %0d strobed bits changed by the capture, not compared", changed);
    end else begin
      $display("scan capture: PASS, %0d strobed bits changed by the capture, %0d compared, %0d unknown in the reference",
               changed, compared, unknown);
    end
  endtask

`ifdef OBSERVE

  // --------------------------------------------------------------------------
  // Macro input observation
  // --------------------------------------------------------------------------

  `include "observe_faults.svh"

  localparam int OBSERVE_SEED = 4;

  logic [CHAINS-1:0] load   [MOST];
  logic [CHAINS-1:0] clean  [MOST];
  logic [CHAINS-1:0] unload [MOST];
  logic              stuck  [FAULTS];

  // One capture cycle, with the fault net forced from the drive point on.
  // The rising edge at the start of the cycle still shifts, and a forced net
  // that is also a flop output on a chain must not change that shift.
  task capture_cycle (input int fault);
    fork
      tester_cycle('0, 1'b0, 1'b1, 1'b1, unload[0]);
      begin
        #(DRIVE);
        if (fault >= 0) begin
          fault_force(fault, stuck[fault]);
        end
      end
    join
  endtask

  // First unload cycle, which releases the fault before the falling edge
  task release_cycle (input int fault, input logic [CHAINS-1:0] scan_in);
    fork
      tester_cycle(scan_in, 1'b1, 1'b1, 1'b1, unload[1]);
      begin
        #(DRIVE);
        if (fault >= 0) begin
          fault_release(fault);
        end
      end
    join
  endtask

  // The same pattern is loaded before every capture, first for the clean
  // capture and then once for each fault, and each unload overlaps the next
  // load. A fault net is held at the complement of its clean value at the
  // capture edge, so the stuck-at value always differs from the clean one.
  task observe_run();
    int    period;
    int    state;
    int    seen;
    int    failed;
    int    changed;
    int    expected_strobe;
    string cells;
    string separator;

    period = longest + 2;
    state  = OBSERVE_SEED;
    for (int distance = 1; distance < period; distance++) begin
      load[distance] = $random(state);
    end
    for (int distance = period - 1; distance > 0; distance--) begin
      tester_cycle(load[distance], 1'b1, 1'b1, 1'b1, ignored);
    end

    seen   = 0;
    failed = 0;
    for (int fault = -1; fault < FAULTS; fault++) begin
      capture_cycle(fault);
      if (fault < 0) begin
        for (int net = 0; net < FAULTS; net++) begin
          stuck[net] = !fault_value(net);
        end
      end
      release_cycle(fault, load[period - 1]);
      for (int strobe = 2; strobe < period; strobe++) begin
        tester_cycle(load[period - strobe], 1'b1, 1'b1, 1'b1, unload[strobe]);
      end

      if (fault < 0) begin
        for (int strobe = 0; strobe < period; strobe++) begin
          clean[strobe] = unload[strobe];
        end
        continue;
      end

      // Changed bits, named by chain and cell from the scan input
      changed   = 0;
      cells     = "";
      separator = ":";
      for (int strobe = 0; strobe < period; strobe++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (unload[strobe][chain] !== clean[strobe][chain]) begin
            if (strobe >= 1 && strobe <= length[chain]) begin
              cells = {cells, separator, $sformatf(" chain %0d cell %0d", chain, length[chain] - strobe)};
            end else begin
              cells = {cells, separator, $sformatf(" chain %0d strobe %0d", chain, strobe)};
            end
            separator = ",";
            changed++;
          end
        end
      end
      expected_strobe = length[fault_chain(fault)] - fault_position(fault);
      $display("observe: %s stuck at %b changes %0d unloaded bits%s", fault_label(fault), stuck[fault], changed,
               cells);
      if ($isunknown(stuck[fault])) begin
        $display("observe: %s FAIL, the fault net is unknown in the clean capture", fault_label(fault));
        failed++;
      end else if ($isunknown(clean[expected_strobe][fault_chain(fault)])) begin
        $display("observe: %s FAIL, the observation flop at chain %0d cell %0d is unknown in the clean capture",
                 fault_label(fault), fault_chain(fault), fault_position(fault));
        failed++;
      end else if (unload[expected_strobe][fault_chain(fault)] === clean[expected_strobe][fault_chain(fault)]) begin
        $display("observe: %s FAIL, the observation flop at chain %0d cell %0d does not change",
                 fault_label(fault), fault_chain(fault), fault_position(fault));
        failed++;
      end else begin
        seen++;
      end
    end

    if (failed == 0 && seen == FAULTS) begin
      $display("macro observe: PASS, %0d of %0d faults change their observation flop", seen, FAULTS);
    end else begin
      $display("macro observe: FAIL, %0d of %0d faults change their observation flop", seen, FAULTS);
    end
  endtask

`endif

endmodule
