// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real FMT_PERIOD = 10.0;
  localparam int RESET_MIN_CYCLES = 32;
  localparam int CLEAR_MAX_CYCLES = 264;
  localparam int HELD_RESET_CYCLES = 48;

  int traffic_cycles = 1200;
  int seed = 1;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fmt = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Start the formatter clock off the core clock's edges, since the two are asynchronous
  initial begin
    #1.3;
    forever #(FMT_PERIOD / 2.0) clk_fmt = ~clk_fmt;
  end

  // Ports
  logic        rst_core_n;
  logic        rst_fmt_n;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic [1:0]  s_axis_tdest = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [3:0]  s_axis_space;
  wire  [31:0] m_tdata [4];
  wire  [3:0]  m_tkeep [4];
  wire         m_tuser [4];
  wire         m_tlast [4];
  wire         m_tvalid [4];
  logic [3:0]  m_tready = '0;
  wire  [7:0]  scan_out;

  sldc_enc u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fmt        (clk_fmt),
    .rst_fmt_n      (rst_fmt_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_space   (s_axis_space),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tkeep  (m_tkeep[0]),
    .m0_axis_tuser  (m_tuser[0]),
    .m0_axis_tlast  (m_tlast[0]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (m_tready[0]),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tkeep  (m_tkeep[1]),
    .m1_axis_tuser  (m_tuser[1]),
    .m1_axis_tlast  (m_tlast[1]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (m_tready[1]),
    .m2_axis_tdata  (m_tdata[2]),
    .m2_axis_tkeep  (m_tkeep[2]),
    .m2_axis_tuser  (m_tuser[2]),
    .m2_axis_tlast  (m_tlast[2]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (m_tready[2]),
    .m3_axis_tdata  (m_tdata[3]),
    .m3_axis_tkeep  (m_tkeep[3]),
    .m3_axis_tuser  (m_tuser[3]),
    .m3_axis_tlast  (m_tlast[3]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (m_tready[3]),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Reset lengths seen by each clock
  // A check at an edge counts that edge, so the edge that completes a reset's minimum
  // length is checked with the reset still low.
  int  core_edges_in_core_reset = 0;
  int  fmt_edges_in_core_reset = 0;
  int  core_edges_in_fmt_reset = 0;
  int  fmt_edges_in_fmt_reset = 0;
  bit  checking = 1'b0;

  always @(posedge clk_core) begin
    core_edges_in_core_reset <= rst_core_n ? 0 : core_edges_in_core_reset + 1;
    core_edges_in_fmt_reset <= rst_fmt_n ? 0 : core_edges_in_fmt_reset + 1;
  end

  always @(posedge clk_fmt) begin
    fmt_edges_in_core_reset <= rst_core_n ? 0 : fmt_edges_in_core_reset + 1;
    fmt_edges_in_fmt_reset <= rst_fmt_n ? 0 : fmt_edges_in_fmt_reset + 1;
  end

  function automatic bit long_at_core(input logic rst_n, input int core_edges, input int fmt_edges);
    return !rst_n && core_edges + 1 >= RESET_MIN_CYCLES && fmt_edges >= RESET_MIN_CYCLES;
  endfunction

  function automatic bit long_at_fmt(input logic rst_n, input int core_edges, input int fmt_edges);
    return !rst_n && core_edges >= RESET_MIN_CYCLES && fmt_edges + 1 >= RESET_MIN_CYCLES;
  endfunction

  // Failures
  int unknown_count = 0;
  int value_count = 0;
  longint core_cycle = 0;

  task automatic unknown(input string name);
    unknown_count++;
    if (unknown_count <= 20)
      $display("four_state: %0.1f ns, cycle %0d: %s is unknown", $realtime, core_cycle, name);
  endtask

  task automatic wrong(input string message);
    value_count++;
    if (value_count <= 20)
      $display("four_state: %0.1f ns, cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  // Check the host side
  // A reset that is still shorter than its minimum length may leave the ports unknown.
  int core_checks = 0;
  int core_checks_in_reset = 0;

  always @(posedge clk_core) begin
    bit core_long;
    bit fmt_long;
    core_long = long_at_core(rst_core_n, core_edges_in_core_reset, fmt_edges_in_core_reset);
    fmt_long = long_at_core(rst_fmt_n, core_edges_in_fmt_reset, fmt_edges_in_fmt_reset);
    core_cycle <= core_cycle + 1;
    if (checking && (rst_core_n || core_long) && (rst_fmt_n || fmt_long)) begin
      core_checks <= core_checks + 1;
      if (core_long || fmt_long)
        core_checks_in_reset <= core_checks_in_reset + 1;
      if ($isunknown(s_axis_tready))
        unknown("s_axis_tready");
      if ($isunknown(s_axis_space))
        unknown("s_axis_space");
      if ((core_long || fmt_long) && s_axis_tready !== 1'b0)
        wrong("s_axis_tready is not low in reset");
      if (core_long && s_axis_space !== 4'h0)
        wrong("s_axis_space is not 0 in core reset");
    end
  end

  // Check the formatter side
  int fmt_checks = 0;
  int fmt_checks_in_reset = 0;

  always @(posedge clk_fmt) begin
    bit core_long;
    bit fmt_long;
    core_long = long_at_fmt(rst_core_n, core_edges_in_core_reset, fmt_edges_in_core_reset);
    fmt_long = long_at_fmt(rst_fmt_n, core_edges_in_fmt_reset, fmt_edges_in_fmt_reset);
    if (checking && (rst_core_n || core_long) && (rst_fmt_n || fmt_long)) begin
      fmt_checks <= fmt_checks + 1;
      if (core_long || fmt_long)
        fmt_checks_in_reset <= fmt_checks_in_reset + 1;
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(m_tvalid[n]))
          unknown($sformatf("m%0d_axis_tvalid", n));
        if ($isunknown(m_tlast[n]))
          unknown($sformatf("m%0d_axis_tlast", n));
        if ($isunknown(m_tkeep[n]))
          unknown($sformatf("m%0d_axis_tkeep", n));
        if ($isunknown(m_tuser[n]))
          unknown($sformatf("m%0d_axis_tuser", n));
        if (m_tvalid[n] === 1'b1 && $isunknown(m_tdata[n]))
          unknown($sformatf("m%0d_axis_tdata while m%0d_axis_tvalid is high", n, n));
        if (fmt_long && m_tvalid[n] !== 1'b0)
          wrong($sformatf("m%0d_axis_tvalid is not low in formatter reset", n));
      end
    end
  end

  // Formatter sinks
  // TREADY toggles at random, with a long stall now and then.
  int words[4] = '{0, 0, 0, 0};
  int packets[4] = '{0, 0, 0, 0};
  int stall_left[4] = '{0, 0, 0, 0};
  bit show_words = 1'b0;

  always @(posedge clk_fmt) begin
    for (int n = 0; n < 4; n++) begin
      if (rst_fmt_n && m_tvalid[n] === 1'b1 && m_tready[n]) begin
        words[n] <= words[n] + 1;
        if (show_words)
          $display("four_state: word m%0d %0d: %h keep %h user %b last %b",
                   n, words[n], m_tdata[n], m_tkeep[n], m_tuser[n], m_tlast[n]);
        if (m_tlast[n] === 1'b1)
          packets[n] <= packets[n] + 1;
      end
      if (stall_left[n] > 0) begin
        stall_left[n] <= stall_left[n] - 1;
        m_tready[n] <= 1'b0;
      end else if ($urandom_range(199) == 0) begin
        stall_left[n] <= $urandom_range(120, 40);
        m_tready[n] <= 1'b0;
      end else begin
        m_tready[n] <= $urandom_range(99) < 70;
      end
    end
  end

  // Host source
  // Beats follow the rules of their kind, so every channel sees records, reset requests,
  // file marks and configuration writes.
  bit  host_enable = 1'b0;
  bit  record_open[4] = '{0, 0, 0, 0};
  int  beats[4] = '{0, 0, 0, 0};
  int  beat_percent = 80;

  function automatic logic [63:0] random_data();
    logic [63:0] data;
    for (int k = 0; k < 8; k++) begin
      if ($urandom_range(1))
        data[8*k +: 8] = 8'h61 + 8'($urandom_range(2));
      else
        data[8*k +: 8] = 8'($urandom);
    end
    return data;
  endfunction

  task automatic next_beat();
    int channel;
    int kind;
    channel = $urandom_range(3);
    kind = $urandom_range(99);
    s_axis_tdest <= 2'(channel);
    if (kind < 4 && !record_open[channel]) begin
      s_axis_tuser <= 3'b100;
      s_axis_tkeep <= 8'h00;
      s_axis_tlast <= 1'b1;
      s_axis_tdata <= '0;
    end else if (kind < 7) begin
      s_axis_tuser <= 3'b001;
      s_axis_tkeep <= 8'hFF;
      s_axis_tlast <= 1'b1;
      if ($urandom_range(1))
        s_axis_tdata <= {30'd0, 2'($urandom_range(3)), 24'd0, 8'h00};
      else
        s_axis_tdata <= {32'd1, 24'd0, 8'h01};
    end else begin
      s_axis_tuser <= (kind < 10) ? 3'b010 : 3'b000;
      s_axis_tkeep <= 8'((1 << $urandom_range(8, 1)) - 1);
      s_axis_tlast <= $urandom_range(99) < 15;
      s_axis_tdata <= random_data();
    end
    s_axis_tvalid <= 1'b1;
  endtask

  // Update the record state at once, so that the next beat already sees it
  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats[s_axis_tdest] <= beats[s_axis_tdest] + 1;
      if (s_axis_tuser == 3'b000 || s_axis_tuser == 3'b010)
        record_open[s_axis_tdest] = !s_axis_tlast;
    end
    if (!rst_core_n) begin
      s_axis_tvalid <= 1'b0;
      for (int n = 0; n < 4; n++)
        record_open[n] = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
      if (host_enable && $urandom_range(99) < beat_percent)
        next_beat();
      else
        s_axis_tvalid <= 1'b0;
    end
  end

  // Reset sequences
  task automatic hold_resets(input bit core, input bit fmt, input int fmt_cycles);
    @(negedge clk_fmt);
    if (core)
      rst_core_n = 1'b0;
    if (fmt)
      rst_fmt_n = 1'b0;
    repeat (fmt_cycles) @(posedge clk_fmt);
    @(negedge clk_fmt);
    rst_core_n = 1'b1;
    rst_fmt_n = 1'b1;
  endtask

  task automatic wait_for_clear(input string after);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited <= CLEAR_MAX_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      wrong($sformatf("s_axis_tready not high %0d cycles after %s", CLEAR_MAX_CYCLES, after));
    else
      $display("four_state: s_axis_tready high %0d cycles after %s", waited, after);
  endtask

  task automatic run_traffic(input int cycles);
    for (int step = 0; step < cycles; step += 300) begin
      repeat ((cycles - step < 300) ? cycles - step : 300) @(posedge clk_core);
      $display("four_state: cycle %0d: beats %0d %0d %0d %0d, words %0d %0d %0d %0d, unknown %0d",
               core_cycle, beats[0], beats[1], beats[2], beats[3],
               words[0], words[1], words[2], words[3], unknown_count);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("seed=%d", seed));
    show_words = $test$plusargs("words");
    void'($urandom(seed));
    checking = 1'b1;

    // Power up with both resets at their minimum length
    // Drive the resets from unknown to low, so that every asynchronous reset sees an edge.
    #0.5;
    rst_core_n = 1'b0;
    rst_fmt_n = 1'b0;
    $display("four_state: both resets low for %0d clk_fmt cycles", RESET_MIN_CYCLES);
    repeat (RESET_MIN_CYCLES) @(posedge clk_fmt);
    @(negedge clk_fmt);
    rst_core_n = 1'b1;
    rst_fmt_n = 1'b1;
    $display("four_state: resets released at %0.1f ns", $realtime);
    wait_for_clear("power-up");
    host_enable = 1'b1;
    run_traffic(traffic_cycles);

    // Formatter reset alone in mid-traffic
    $display("four_state: rst_fmt_n low for %0d clk_fmt cycles", HELD_RESET_CYCLES);
    hold_resets(1'b0, 1'b1, HELD_RESET_CYCLES);
    run_traffic(traffic_cycles / 2);

    // Core reset alone in mid-traffic
    $display("four_state: rst_core_n low for %0d clk_fmt cycles", HELD_RESET_CYCLES);
    host_enable = 1'b0;
    hold_resets(1'b1, 1'b0, HELD_RESET_CYCLES);
    wait_for_clear("core reset");
    host_enable = 1'b1;
    run_traffic(traffic_cycles / 2);

    // Both resets together
    $display("four_state: both resets low for %0d clk_fmt cycles", HELD_RESET_CYCLES);
    host_enable = 1'b0;
    hold_resets(1'b1, 1'b1, HELD_RESET_CYCLES);
    wait_for_clear("both resets");
    host_enable = 1'b1;
    run_traffic(traffic_cycles / 2);

    // Drain the outputs
    host_enable = 1'b0;
    run_traffic(300);

    // Judge the run
    $display("four_state: %0d host-side checks (%0d in reset), %0d formatter-side checks (%0d in reset)",
             core_checks, core_checks_in_reset, fmt_checks, fmt_checks_in_reset);
    $display("four_state: %0d unknown outputs, %0d wrong values", unknown_count, value_count);
    if (core_checks_in_reset == 0 || fmt_checks_in_reset == 0)
      wrong("no check was made in reset");
    for (int n = 0; n < 4; n++) begin
      $display("four_state: channel %0d: %0d beats in, %0d words and %0d packets out",
               n, beats[n], words[n], packets[n]);
      if (beats[n] == 0 || words[n] == 0 || packets[n] == 0)
        wrong($sformatf("channel %0d carried no traffic", n));
    end
    if (unknown_count == 0 && value_count == 0)
      $display("four_state: PASS");
    else
      $display("four_state: FAIL");
    $finish;
  end

endmodule
