// sldc_enc testbench

`timescale 1ns/1ps

module sldc_enc_tb;

  import sldc_tb_pkg::*;

  // Reset and port timing limits
  localparam int RESET_CYCLES = 32;
  localparam real FMT_PERIOD = 10.0;
  localparam int CLEAR_CYCLES = 258;
  localparam int READY_CYCLES = 264;
  localparam int RESTART_SEEN_EDGES = 4;
  localparam int FULL_CHANNEL_BEATS = 4;

  // Clocks
  real core_period = 7.5;
  real fmt_stretch = 0.0;
  real core_next_edge = 0.0;
  real fmt_next_edge = 0.0;
  real core_last_edge = 0.0;
  real fmt_last_edge = 0.0;
  logic clk_core = 1'b0;
  logic clk_fmt = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    forever begin
      core_next_edge = $realtime + core_period / 2.0;
      #(core_period / 2.0) clk_core = ~clk_core;
      core_last_edge = $realtime;
    end
  end

  // The formatter clock starts off the core grid; a test moves its phase through fmt_stretch.
  initial begin
    #1.9;
    forever begin
      fmt_next_edge = $realtime + FMT_PERIOD / 2.0 + fmt_stretch;
      #(FMT_PERIOD / 2.0 + fmt_stretch) clk_fmt = 1'b1;
      fmt_last_edge = $realtime;
      fmt_stretch = 0.0;
      fmt_next_edge = $realtime + FMT_PERIOD / 2.0;
      #(FMT_PERIOD / 2.0) clk_fmt = 1'b0;
      fmt_last_edge = $realtime;
    end
  end

  longint core_cycle = 0;
  longint fmt_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fmt) fmt_cycle <= fmt_cycle + 1;

  // Design under test
  logic rst_core_n = 1'b0;
  logic rst_fmt_n = 1'b0;

  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic [1:0]  s_axis_tdest;
  logic [2:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [3:0]  s_axis_space;

  logic [31:0] m_tdata[4];
  logic [3:0]  m_tkeep[4];
  logic        m_tuser[4];
  logic        m_tlast[4];
  logic        m_tvalid[4];
  logic        m_tready[4];
  logic [7:0]  scan_out;

  sldc_enc dut (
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

  // Host and formatters
  host_driver host (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tdest  (s_axis_tdest),
    .tuser  (s_axis_tuser),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .space  (s_axis_space)
  );

  formatter_sink #(.CHANNEL(0)) sink0 (
    .clk(clk_fmt), .fmt_rst_n(rst_fmt_n), .core_rst_n(rst_core_n),
    .tvalid(m_tvalid[0]), .tdata(m_tdata[0]), .tkeep(m_tkeep[0]), .tuser(m_tuser[0]),
    .tlast(m_tlast[0]), .tready(m_tready[0]));

  formatter_sink #(.CHANNEL(1)) sink1 (
    .clk(clk_fmt), .fmt_rst_n(rst_fmt_n), .core_rst_n(rst_core_n),
    .tvalid(m_tvalid[1]), .tdata(m_tdata[1]), .tkeep(m_tkeep[1]), .tuser(m_tuser[1]),
    .tlast(m_tlast[1]), .tready(m_tready[1]));

  formatter_sink #(.CHANNEL(2)) sink2 (
    .clk(clk_fmt), .fmt_rst_n(rst_fmt_n), .core_rst_n(rst_core_n),
    .tvalid(m_tvalid[2]), .tdata(m_tdata[2]), .tkeep(m_tkeep[2]), .tuser(m_tuser[2]),
    .tlast(m_tlast[2]), .tready(m_tready[2]));

  formatter_sink #(.CHANNEL(3)) sink3 (
    .clk(clk_fmt), .fmt_rst_n(rst_fmt_n), .core_rst_n(rst_core_n),
    .tvalid(m_tvalid[3]), .tdata(m_tdata[3]), .tkeep(m_tkeep[3]), .tuser(m_tuser[3]),
    .tlast(m_tlast[3]), .tready(m_tready[3]));

  // Bench errors outside the sinks
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Sink access by channel number
  function automatic int sink_errors();
    return sink0.errors + sink1.errors + sink2.errors + sink3.errors +
           sink0.decoder.errors + sink1.decoder.errors + sink2.decoder.errors + sink3.decoder.errors;
  endfunction

  function automatic bit sink_done(input int channel);
    case (channel)
      0: return sink0.done();
      1: return sink1.done();
      2: return sink2.done();
      default: return sink3.done();
    endcase
  endfunction

  function automatic int sink_record_ends(input int channel);
    case (channel)
      0: return sink0.running_record_ends();
      1: return sink1.running_record_ends();
      2: return sink2.running_record_ends();
      default: return sink3.running_record_ends();
    endcase
  endfunction

  function automatic int sink_transfers(input int channel);
    case (channel)
      0: return sink0.running_transfers();
      1: return sink1.running_transfers();
      2: return sink2.running_transfers();
      default: return sink3.running_transfers();
    endcase
  endfunction

  task automatic sink_load(input int channel, input transfer_t words[$], input event_list_t events, input bit next);
    case (channel)
      0: if (next) sink0.load_next(words, events); else sink0.load(words, events);
      1: if (next) sink1.load_next(words, events); else sink1.load(words, events);
      2: if (next) sink2.load_next(words, events); else sink2.load(words, events);
      default: if (next) sink3.load_next(words, events); else sink3.load(words, events);
    endcase
  endtask

  task automatic set_ready(input int channel, input int percent);
    case (channel)
      0: sink0.ready_percent = percent;
      1: sink1.ready_percent = percent;
      2: sink2.ready_percent = percent;
      default: sink3.ready_percent = percent;
    endcase
  endtask

  task automatic set_all_ready(input int percent);
    for (int channel = 0; channel < 4; channel++)
      set_ready(channel, percent);
  endtask

  task automatic set_ready_after_valid(input bit enable);
    sink0.ready_after_valid = enable;
    sink1.ready_after_valid = enable;
    sink2.ready_after_valid = enable;
    sink3.ready_after_valid = enable;
  endtask

  // Case files
  beat_t case_beats[$];
  transfer_t case_words[4][$];
  logic [31:0] case_start_ctrl[4];
  bit phase_busy[4] = '{default: 0};

  function automatic string strip_comment(input string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] == "#")
        return line.substr(0, i - 1);
    return line;
  endfunction

  function automatic bit blank(input string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string path;
    string line;
    int fd;
    int fields;
    int number;
    logic [63:0] dest;
    logic [63:0] user;
    logic [63:0] last;
    logic [63:0] keep;
    logic [63:0] data;

    // Read the host beats
    case_beats.delete();
    path = {"tests/cases/", name, "/host.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      line = strip_comment(line);
      if (blank(line))
        continue;
      fields = $sscanf(line, "%h %h %h %h %h", dest, user, last, keep, data);
      if (fields != 5 || dest > 3 || user > 7 || last > 1 || keep > 8'hFF) begin
        fail($sformatf("%s line %0d not read: %s", path, number, line));
        continue;
      end
      case_beats.push_back({dest[1:0], user[2:0], last[0], keep[7:0], data});
    end
    $fclose(fd);

    // Read the expected output of each channel
    for (int channel = 0; channel < 4; channel++) begin
      case_words[channel].delete();
      path = $sformatf("tests/cases/%s/out%0d.txt", name, channel);
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail({"cannot open ", path});
        continue;
      end
      number = 0;
      while ($fgets(line, fd) > 0) begin
        number++;
        line = strip_comment(line);
        if (blank(line))
          continue;
        fields = $sscanf(line, "%h %h %h %h", last, user, keep, data);
        if (fields != 4 || last > 1 || user > 1 || keep > 4'hF || data > 32'hFFFF_FFFF) begin
          fail($sformatf("%s line %0d not read: %s", path, number, line));
          continue;
        end
        case_words[channel].push_back({last[0], user[0], keep[3:0], data[31:0]});
      end
      $fclose(fd);
    end

    // Read the CTRL value each channel starts with, if the case has one
    for (int channel = 0; channel < 4; channel++)
      case_start_ctrl[channel] = CTRL_RESET_VALUE;
    path = {"tests/cases/", name, "/start.txt"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        line = strip_comment(line);
        if (blank(line))
          continue;
        fields = $sscanf(line, "%h %h", dest, data);
        if (fields != 2 || dest > 3) begin
          fail($sformatf("%s not read: %s", path, line));
          continue;
        end
        case_start_ctrl[dest] = data[31:0];
      end
      $fclose(fd);
    end

    note($sformatf("case %s: %0d beats, %0d/%0d/%0d/%0d words expected", name, case_beats.size(),
                   case_words[0].size(), case_words[1].size(), case_words[2].size(), case_words[3].size()));
  endtask

  function automatic beat_list_t channel_beats(input int channel);
    beat_list_t beats;
    foreach (case_beats[i])
      if (int'(beat_dest(case_beats[i])) == channel)
        beats.push_back(case_beats[i]);
    return beats;
  endfunction

  // Start a case from a fresh state
  task automatic start_case(input string name);
    beat_list_t beats;
    read_case(name);
    for (int channel = 0; channel < 4; channel++) begin
      beats = channel_beats(channel);
      host.queue[channel] = beats;
      phase_busy[channel] = beats.size() > 0;
      host.closing_beats[channel] = 0;
      host.accepted_beats[channel] = 0;
      sink_load(channel, case_words[channel], beat_events(beats), 1'b0);
    end
  endtask

  // Start a case of one channel's beats on the channels named, each of which must give that
  // channel's words
  task automatic start_case_moved(input string name, input int source, input bit [3:0] targets);
    beat_list_t beats;
    transfer_t no_words[$];
    read_case(name);
    for (int channel = 0; channel < 4; channel++)
      if (channel != source && (channel_beats(channel).size() > 0 || case_words[channel].size() > 0))
        fail($sformatf("case %s has traffic on channel %0d", name, channel));
    for (int channel = 0; channel < 4; channel++) begin
      beats.delete();
      if (targets[channel]) begin
        beats = channel_beats(source);
        foreach (beats[i])
          beats[i][77:76] = 2'(channel);
      end
      host.queue[channel] = beats;
      phase_busy[channel] = beats.size() > 0;
      host.closing_beats[channel] = 0;
      host.accepted_beats[channel] = 0;
      sink_load(channel, targets[channel] ? case_words[source] : no_words, beat_events(beats), 1'b0);
    end
  endtask

  // Queue the case that follows a reset now under way
  task automatic follow_case(input string name, input bit formatter_only);
    beat_list_t beats;
    beat_list_t tail;
    read_case(name);
    for (int channel = 0; channel < 4; channel++) begin
      beats = channel_beats(channel);
      tail.delete();

      // The channel drops what is left of a record open at the restart
      if (formatter_only) begin
        if (host.kept_ctrl[channel] != case_start_ctrl[channel])
          fail($sformatf("channel %0d keeps CTRL %0h but case %s starts with %0h", channel,
                         host.kept_ctrl[channel], name, case_start_ctrl[channel]));
        if (host.record_open[channel]) begin
          foreach (host.queue[channel][i]) begin
            tail.push_back(host.queue[channel][i]);
            if (beat_user(host.queue[channel][i]) inside {3'b000, 3'b010} && beat_last(host.queue[channel][i]) &&
                keep_bytes(beat_keep(host.queue[channel][i])) >= 0)
              break;
          end
        end
      end else if (case_start_ctrl[channel] != CTRL_RESET_VALUE) begin
        fail($sformatf("case %s needs a kept CTRL after a core reset", name));
      end

      host.queue[channel] = {tail, beats};
      phase_busy[channel] = beats.size() > 0;
      host.closing_beats[channel] = 0;
      host.accepted_beats[channel] = 0;
      sink_load(channel, case_words[channel], beat_events(beats), 1'b1);
    end
  endtask

  function automatic bit phase_over();
    return host.idle() && sink_done(0) && sink_done(1) && sink_done(2) && sink_done(3);
  endfunction

  // Wait until every beat is sent and every expected word has arrived
  task automatic finish_case(input string label, input int timeout_cycles);
    longint start;
    int start_errors;
    bit complete;
    start = core_cycle;
    start_errors = errors + sink_errors();
    forever begin
      @(negedge clk_core);
      complete = host.idle();
      for (int channel = 0; channel < 4; channel++)
        complete &= sink_done(channel);
      if (complete)
        break;

      // Stop at the first mismatch, since a wrong word stalls the rest of the phase
      if (errors + sink_errors() > start_errors) begin
        fail($sformatf("%s stopped after a mismatch", label));
        report_sinks();
        return;
      end
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("%s not finished after %0d cycles: %0d beats unsent, done %0b%0b%0b%0b",
                       label, timeout_cycles, host.pending_beats(), sink_done(3), sink_done(2),
                       sink_done(1), sink_done(0)));
        report_sinks();
        return;
      end
    end
    note($sformatf("%s finished in %0d cycles", label, core_cycle - start));
  endtask

  task automatic report_sinks();
    $display("  channel 0: %0d of %0d words, %0d of %0d events", sink0.expected_index, sink0.expected.size(),
             sink0.decoder.expected_index, sink0.decoder.expected.size());
    $display("  channel 1: %0d of %0d words, %0d of %0d events", sink1.expected_index, sink1.expected.size(),
             sink1.decoder.expected_index, sink1.decoder.expected.size());
    $display("  channel 2: %0d of %0d words, %0d of %0d events", sink2.expected_index, sink2.expected.size(),
             sink2.decoder.expected_index, sink2.decoder.expected.size());
    $display("  channel 3: %0d of %0d words, %0d of %0d events", sink3.expected_index, sink3.expected.size(),
             sink3.decoder.expected_index, sink3.decoder.expected.size());
  endtask

  // Every closing beat sent has given its TLAST word
  function automatic bit drained();
    for (int channel = 0; channel < 4; channel++)
      if (sink_record_ends(channel) != host.closing_beats[channel])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(input string label, input int timeout_cycles);
    longint start;
    start = core_cycle;
    while (!drained()) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: output stopped with records still inside (%0d/%0d %0d/%0d %0d/%0d %0d/%0d)", label,
                       sink_record_ends(0), host.closing_beats[0], sink_record_ends(1), host.closing_beats[1],
                       sink_record_ends(2), host.closing_beats[2], sink_record_ends(3), host.closing_beats[3]));
        return;
      end
    end
  endtask

  // Reset timing
  task automatic clear_of_edges();
    while (core_next_edge - $realtime < 0.6 || fmt_next_edge - $realtime < 0.6 ||
           $realtime - core_last_edge < 0.6 || $realtime - fmt_last_edge < 0.6)
      #0.3;
  endtask

  function automatic real minimum_reset_ns();
    real core_ns;
    real fmt_ns;
    core_ns = RESET_CYCLES * core_period;
    fmt_ns = RESET_CYCLES * FMT_PERIOD;
    return ((core_ns > fmt_ns) ? core_ns : fmt_ns) + 1.0;
  endfunction

  // Forbidden windows for host handshakes and ready
  longint core_release_cycle = -1000000;
  longint fmt_assert_cycle = -1;
  bit fmt_in_reset = 1'b0;
  bit check_ready_rise = 1'b0;
  bit ready_seen = 1'b0;
  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rst_core_n)
        fail("beat accepted during the core reset");
      else if (core_cycle - core_release_cycle <= CLEAR_CYCLES)
        fail($sformatf("beat accepted %0d cycles after the core reset release, inside the bucket clear",
                       core_cycle - core_release_cycle));
      else if (fmt_in_reset && core_cycle - fmt_assert_cycle > RESTART_SEEN_EDGES)
        fail("beat accepted while the core domain sees the formatter reset");
    end
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (!rst_core_n && s_axis_tready === 1'b1 && (core_release_cycle >= 0 || core_reset_edges > 1))
      fail("TREADY high during the core reset");
    if (!rst_core_n && s_axis_space !== 4'h0 && (core_release_cycle >= 0 || core_reset_edges > 1))
      fail("s_axis_space not 0 during the core reset");
    if (check_ready_rise && s_axis_tready === 1'b1)
      ready_seen = 1'b1;
    if (check_ready_rise && !ready_seen && core_cycle - core_release_cycle > READY_CYCLES) begin
      fail($sformatf("TREADY still low %0d cycles after the core reset release", READY_CYCLES));
      check_ready_rise = 1'b0;
    end
  end

  always @(negedge rst_fmt_n) begin
    fmt_in_reset = 1'b1;
    fmt_assert_cycle = core_cycle;
  end

  always @(posedge rst_fmt_n) fmt_in_reset = 1'b0;

  always @(posedge rst_core_n) begin
    core_release_cycle = core_cycle;
    ready_seen = 1'b0;
  end

  // Apply resets: kind 1 core, 2 formatter, 3 both; order of release for both
  task automatic apply_reset(input int kind, input int release_order, input real length_ns,
                             input string next_case);
    real gap;
    clear_of_edges();
    if (kind != 2)
      host.pause = 1'b0;
    if (kind == 2)
      host.pause = 1'b1;
    if (kind & 1)
      rst_core_n = 1'b0;
    if (kind & 2)
      rst_fmt_n = 1'b0;
    note($sformatf("%s reset asserted for %0.1f ns", kind == 1 ? "core" : kind == 2 ? "formatter" : "core and formatter",
                   length_ns));

    #(length_ns);
    follow_case(next_case, kind == 2);

    // Offer a beat and take a word in the first cycle after the release
    quiet_traffic();
    clear_of_edges();

    // Release one domain first when asked, then the other after a few cycles of both clocks
    gap = 3.0 * FMT_PERIOD + 1.7;
    if (kind == 3 && release_order == 1) begin
      rst_core_n = 1'b1;
      #(gap);
      clear_of_edges();
      rst_fmt_n = 1'b1;
    end else if (kind == 3 && release_order == 2) begin
      rst_fmt_n = 1'b1;
      #(gap);
      clear_of_edges();
      rst_core_n = 1'b1;
    end else begin
      if (kind & 1)
        rst_core_n = 1'b1;
      if (kind & 2)
        rst_fmt_n = 1'b1;
    end
    host.pause = 1'b0;
    check_ready_rise = (kind == 1);
  endtask

  // Power-up: both resets together at the minimum length
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fmt_n = 1'b0;
    #(minimum_reset_ns());
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_fmt_n = 1'b1;
    note("resets released");
  endtask

  // Throughput window: from the first output word to the last input beat
  bit window_armed = 1'b0;

  always @(posedge clk_fmt) begin
    if (window_armed) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (m_tvalid[channel] === 1'b1 && m_tready[channel] && window_armed) begin
          window_armed = 1'b0;
          host.measure_pending = 1'b1;
        end
      end
    end
  end

  task automatic arm_window(input bit [3:0] channels);
    host.measure = 1'b0;
    host.measure_channels = channels;
    window_armed = 1'b1;
  endtask

  function automatic longint window_rate();
    longint cycles;
    cycles = host.window_end_cycle - host.window_start_cycle;
    if (cycles <= 0)
      return 0;
    return (host.window_bytes * 1000) / cycles;
  endfunction

  // Incompressible data on four channels
  task automatic test_workload();
    longint start;
    longint rate;
    host.use_space = 1'b1;
    set_all_ready(100);
    start = core_cycle;
    start_case("workload");
    arm_window(4'hF);
    finish_case("workload", 100000);
    rate = window_rate();
    note($sformatf("%0d bytes in %0d cycles after the first output word", host.window_bytes,
                   host.window_end_cycle - host.window_start_cycle));
    $display("FIGURE aggregate_bytes_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", core_cycle - start);
    if (rate < 1500)
      fail($sformatf("aggregate throughput %0d bytes per 1,000 cycles, below 1,500", rate));
  endtask

  // Each channel alone in turn, then short records
  task automatic test_single();
    longint rate;
    longint lowest;
    host.use_space = 1'b0;
    set_all_ready(100);
    lowest = -1;
    for (int channel = 0; channel < 4; channel++) begin
      start_case_moved("single_long", 1, 4'(1 << channel));
      arm_window(4'(1 << channel));
      finish_case($sformatf("single_long on channel %0d", channel), 60000);
      rate = window_rate();
      note($sformatf("%0d bytes in %0d cycles after the first output word", host.window_bytes,
                     host.window_end_cycle - host.window_start_cycle));
      note($sformatf("channel %0d alone: %0d bytes per 1,000 cycles", channel, rate));
      if (rate < 1000)
        fail($sformatf("channel %0d throughput %0d bytes per 1,000 cycles, below 1,000", channel, rate));
      if (lowest < 0 || rate < lowest)
        lowest = rate;
    end
    $display("FIGURE single_bytes_per_kcycle %0d", lowest);

    apply_reset(1, 0, minimum_reset_ns(), "single_short");
    finish_case("single_short", 60000);
  endtask

  // Compressible text and runs
  task automatic test_text();
    host.use_space = 1'b1;
    host.idle_percent = 10;
    set_all_ready(75);
    start_case("text");
    finish_case("text", 100000);
  endtask

  // Short records, each followed by a file mark and an idle host
  task automatic test_records();
    int groups;
    host.use_space = 1'b0;
    set_all_ready(100);
    host.pause_after_file_mark = 1'b1;
    start_case("records");
    groups = 0;
    while (!host.idle()) begin
      while (!host.idle() && !(host.pause && !host.tvalid))
        @(negedge clk_core);
      wait_drained($sformatf("records group %0d", groups), 3000);
      repeat (20) @(negedge clk_core);
      if (!drained())
        fail("output changed while the host was idle");
      groups++;
      host.pause = 1'b0;
      @(negedge clk_core);
    end
    note($sformatf("%0d groups drained with the host idle", groups));
    host.pause_after_file_mark = 1'b0;
    finish_case("records", 20000);
  endtask

  // Configuration packets
  task automatic test_config();
    host.use_space = 1'b1;
    set_all_ready(80);
    start_case("config");
    finish_case("config", 100000);
  endtask

  // Stop the formatters now and then
  bit stop_pulses = 1'b0;

  always begin
    repeat ($urandom_range(40, 120)) @(posedge clk_fmt);
    if (stop_pulses) begin
      sink0.hold = 1'b1;
      sink1.hold = 1'b1;
      sink2.hold = 1'b1;
      sink3.hold = 1'b1;
      repeat ($urandom_range(10, 40)) @(posedge clk_fmt);
      sink0.hold = 1'b0;
      sink1.hold = 1'b0;
      sink2.hold = 1'b0;
      sink3.hold = 1'b0;
    end
  end

  // Run one channel at a time, so that the host sends its beats back to back. The formatters
  // raise TREADY only after they see TVALID and stop now and then, which leaves the lookahead
  // holding its bytes with a write flag inside the window.
  task automatic test_corners();
    int groups;
    host.use_space = 1'b0;
    set_all_ready(25);
    set_ready_after_valid(1'b1);
    host.pause_after_file_mark = 1'b1;
    stop_pulses = 1'b1;
    start_case("corners");
    for (int channel = 0; channel < 4; channel++) begin
      host.channel_enable = 4'(1 << channel);
      note($sformatf("channel %0d: %0d beats", channel, host.queue[channel].size()));
      groups = 0;
      while (host.queue[channel].size() > 0) begin
        while (host.queue[channel].size() > 0 && !(host.pause && !host.tvalid))
          @(negedge clk_core);
        wait_drained($sformatf("corners channel %0d group %0d", channel, groups), 5000);
        groups++;
        host.pause = 1'b0;
        @(negedge clk_core);
      end
      note($sformatf("channel %0d: %0d groups drained", channel, groups));
    end
    stop_pulses = 1'b0;
    host.channel_enable = 4'hF;
    host.pause_after_file_mark = 1'b0;
    finish_case("corners", 20000);
  endtask

  // Short and empty beats with the host and formatters stopping at random
  task automatic test_beats();
    host.use_space = 1'b1;
    host.idle_percent = 15;
    set_all_ready(60);
    stop_pulses = 1'b1;
    start_case("beats");
    finish_case("beats", 100000);
    stop_pulses = 1'b0;
  endtask

  // Positions past 2^16 on every channel
  task automatic test_wrap();
    host.use_space = 1'b1;
    set_all_ready(100);
    start_case_moved("wrap", 0, 4'hF);
    finish_case("wrap", 400000);
  endtask

  // One formatter stalled while the others stream
  task automatic test_stall();
    longint rate;
    longint stall_start;
    int full_beats;
    host.use_space = 1'b1;
    set_all_ready(100);
    start_case("stall");
    repeat (400) @(negedge clk_core);

    // Stall channel 0 and measure the others
    sink0.hold = 1'b1;
    stall_start = fmt_cycle;
    note("formatter 0 stops taking words for 2,000 cycles");
    repeat (300) @(posedge clk_fmt);
    @(negedge clk_core);
    host.measure_channels = 4'b1110;
    host.measure_pending = 1'b1;
    while (fmt_cycle - stall_start < 1500)
      @(negedge clk_core);
    host.measure = 1'b0;
    rate = window_rate();
    $display("FIGURE stall_others_bytes_per_kcycle %0d", rate);
    if (rate < 1125)
      fail($sformatf("channels 1 to 3 moved %0d bytes per 1,000 cycles during the stall, below their share of 1,125", rate));
    if (s_axis_space[0])
      fail("s_axis_space[0] high although channel 0 has been stalled for 1,500 cycles");

    // Offer channel 0 beats anyway: only the free entries and the buffer may take them
    host.ignore_space = 4'b0001;
    full_beats = 0;
    while (fmt_cycle - stall_start < 2000) begin
      @(posedge clk_core);
      if (s_axis_tvalid && s_axis_tready && s_axis_tdest == 2'd0)
        full_beats++;
    end
    note($sformatf("%0d beats for the stalled channel accepted after its space bit fell", full_beats));
    if (full_beats > FULL_CHANNEL_BEATS)
      fail($sformatf("%0d beats accepted for a full channel, more than %0d", full_beats, FULL_CHANNEL_BEATS));
    @(negedge clk_core);
    sink0.hold = 1'b0;
    host.ignore_space = 4'h0;
    finish_case("stall", 100000);
  endtask

  // Reset trials
  real fmt_residue = 0.0;
  real fmt_phase_total = 0.0;
  int trial = 0;

  // Shift the formatter clock by whole 1.25 ns steps, which change which edges meet, plus a
  // small residue that keeps the two clocks' edges at least 0.45 ns apart.
  task automatic move_fmt_phase();
    real residue;
    residue = 0.2 * ((trial % 3) - 1);
    fmt_stretch = 1.25 * (trial % 5) + residue - fmt_residue;
    fmt_residue = residue;
    fmt_phase_total += fmt_stretch;
  endtask

  task automatic randomize_traffic();
    host.idle_percent = $urandom_range(30);
    for (int channel = 0; channel < 4; channel++)
      set_ready(channel, 30 + $urandom_range(70));
  endtask

  task automatic quiet_traffic();
    host.idle_percent = 0;
    set_all_ready(100);
  endtask

  // Wait until the first record of every busy channel is out, then for a reference word
  task automatic wait_reference(input int reference_channel, input int words_after);
    int target;
    for (int channel = 0; channel < 4; channel++) begin
      while (phase_busy[channel] && sink_record_ends(channel) < 1 && !phase_over())
        @(negedge clk_core);
    end
    target = sink_transfers(reference_channel) + words_after;
    while (sink_transfers(reference_channel) < target && !phase_over())
      @(posedge clk_fmt);
    if (phase_over())
      fail("the case ended before the reset point");
  endtask

  // kind 1 core, 2 formatter, 3 both; release_order 1 core first, 2 formatter first
  task automatic reset_trial(input int kind, input int release_order, input int offset,
                             input bit random_start, input string next_case);
    int attempts;
    trial++;
    move_fmt_phase();
    if (random_start)
      randomize_traffic();
    else
      quiet_traffic();
    attempts = 0;
    forever begin
      wait_reference(trial % 4, 2 + $urandom_range(4));
      repeat (offset) @(negedge clk_core);
      clear_of_edges();
      if (kind != 2 || host.restart_safe())
        break;
      attempts++;
      if (attempts > 50) begin
        fail("no point for a formatter reset found");
        break;
      end
    end
    note($sformatf("trial %0d: offset %0d cycles after word of channel %0d, fmt phase %0.2f ns",
                   trial, offset, trial % 4, fmt_phase_total));
    apply_reset(kind, release_order, minimum_reset_ns(), next_case);
    quiet_traffic();
  endtask

  task automatic test_resets();
    host.use_space = 1'b1;
    quiet_traffic();
    start_case("reset_a");

    // Each reset alone in mid-traffic, and both with either released first
    reset_trial(1, 0, 0, 1'b0, "reset_b");
    reset_trial(2, 0, 0, 1'b0, "reset_k");
    reset_trial(2, 0, 3, 1'b1, "reset_k");
    reset_trial(1, 0, 2, 1'b1, "reset_a");
    reset_trial(3, 0, 1, 1'b1, "reset_b");
    reset_trial(3, 1, 4, 1'b1, "reset_c");
    reset_trial(3, 2, 5, 1'b1, "reset_a");
    reset_trial(2, 0, 6, 1'b1, "reset_c");

    // Sweep the assertion over the cycles of a word crossing
    for (int offset = 0; offset < 12; offset++)
      reset_trial(1, 0, offset, 1'b1, (offset % 2) ? "reset_a" : "reset_c");
    for (int offset = 0; offset < 12; offset++)
      reset_trial(2, 0, offset, 1'b1, "reset_c");
    for (int offset = 0; offset < 6; offset++)
      reset_trial(3, offset % 3, 2 * offset, 1'b1, "reset_a");
    finish_case("last reset case", 100000);

    // Reset the formatters with the host idle, after every output has sent its TLAST word
    trial++;
    note($sformatf("trial %0d: formatter reset with every channel idle", trial));
    apply_reset(2, 0, minimum_reset_ns(), "reset_c");
    finish_case("reset_c after the idle formatter reset", 100000);
  endtask


  // Watchdog
  real watchdog_ns = 1_000_000.0;

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, watchdog_ns);
    report_sinks();
    $finish;
  end

  // Run the test named on the command line
  initial begin
    int total;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = (test_name == "resets" || test_name == "wrap") ? 2_000_000.0 : 1_000_000.0;
    note($sformatf("clk_core %0.2f ns, clk_fmt %0.2f ns", core_period, FMT_PERIOD));
    power_up();

    case (test_name)
      "workload": test_workload();
      "single": test_single();
      "text": test_text();
      "records": test_records();
      "resets": test_resets();
      "stall": test_stall();
      "config": test_config();
      "corners": test_corners();
      "beats": test_beats();
      "wrap": test_wrap();
      default: fail({"unknown test ", test_name});
    endcase

    // Let stray words show up before the verdict
    repeat (200) @(posedge clk_fmt);
    for (int channel = 0; channel < 4; channel++)
      if (!sink_done(channel))
        fail($sformatf("channel %0d output incomplete", channel));
    total = errors + sink_errors();
    note($sformatf("decoded %0d copy pointers and %0d literals",
                   sink0.decoder.copies + sink1.decoder.copies + sink2.decoder.copies + sink3.decoder.copies,
                   sink0.decoder.literals + sink1.decoder.literals + sink2.decoder.literals + sink3.decoder.literals));
    note($sformatf("%0d transfers checked, %0d aborts (%0d with no word on offer at the reset), %0d errors",
                   sink0.transfers + sink1.transfers + sink2.transfers + sink3.transfers,
                   sink0.aborts + sink1.aborts + sink2.aborts + sink3.aborts,
                   sink0.open_without_offer + sink1.open_without_offer + sink2.open_without_offer +
                   sink3.open_without_offer, total));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  end

endmodule
