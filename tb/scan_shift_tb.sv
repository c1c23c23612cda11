// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_PERIOD = 40.0;

  // Chain lengths and output polarity, given by the script from the database
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles = 0;
  int longest = 0;

  // Ports
  logic       clk_core = 1'b0;
  logic       clk_fmt = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  sldc_enc u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_fmt        (clk_fmt),
    .rst_fmt_n      (1'b1),
    .s_axis_tdata   (64'd0),
    .s_axis_tkeep   (8'd0),
    .s_axis_tdest   (2'd0),
    .s_axis_tuser   (3'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .m0_axis_tready (1'b0),
    .m1_axis_tready (1'b0),
    .m2_axis_tready (1'b0),
    .m3_axis_tready (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pattern and capture, one bit per chain and cycle
  // The capture keeps unknown bits, which a four-state simulator can give.
  bit   [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  bit [31:0] lfsr [CHAINS];

  // Step a 32-bit maximal-length LFSR
  function automatic bit [31:0] step(input bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Count the cycles at which a chain's output misses the pattern delayed by a given count
  function automatic int misses(input int chain, input int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert[chain]))
        count++;
    end
    return count;
  endfunction

  // Count the unknown output bits once the chain is full
  function automatic int unknowns(input int chain);
    int count;
    count = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] === 1'bx || seen[cycle][chain] === 1'bz)
        count++;
    end
    return count;
  endfunction

  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("scan_shift: FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = given;
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Shift a pattern twice the longest chain, so every flop passes many bits of each value
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d shift cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift: longest chain %0d flops, shifting %0d cycles at %0.1f ns", longest, cycles, SHIFT_PERIOD);

    // Drive scan_in in the low phase and read scan_out just before the rising edge
    #(SHIFT_PERIOD / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        sent[cycle][chain] = lfsr[chain][0];
      end
      scan_in = sent[cycle];
      #(SHIFT_PERIOD / 4.0);
      seen[cycle] = scan_out;
      #(SHIFT_PERIOD / 4.0);
      clk_core = 1'b1;
      clk_fmt = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      clk_fmt = 1'b0;
      if ((cycle + 1) % 1000 == 0)
        $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    // Compare each output with its input delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int best;
      wrong = misses(chain, length[chain]);
      if (unknowns(chain) > 0)
        $display("scan_shift: chain %0d: %0d unknown output bits", chain, unknowns(chain));
      if (wrong == 0) begin
        $display("scan_shift: chain %0d: %0d flops: pass, %0d bits compared", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        failed++;
        best = -1;
        for (int delay = 0; delay < cycles - 64 && best < 0; delay++) begin
          if (misses(chain, delay) == 0)
            best = delay;
        end
        if (best >= 0)
          $display("scan_shift: chain %0d: %0d flops: fail, %0d of %0d bits wrong, output follows the input by %0d cycles",
                   chain, length[chain], wrong, cycles - length[chain], best);
        else
          $display("scan_shift: chain %0d: %0d flops: fail, %0d of %0d bits wrong, output follows the input at no delay",
                   chain, length[chain], wrong, cycles - length[chain]);
      end
    end

    if (failed == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
