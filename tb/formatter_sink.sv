// Formatter sink and output checker

`timescale 1ns/1ps

module formatter_sink #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        fmt_rst_n,
  input  logic        core_rst_n,
  input  logic        tvalid,
  input  logic [31:0] tdata,
  input  logic [3:0]  tkeep,
  input  logic        tuser,
  input  logic        tlast,
  output logic        tready
);

  import sldc_tb_pkg::*;

  typedef enum int {RUNNING, AFTER_CORE_RESET, AFTER_ABORT, AFTER_FMT_RESET} mode_t;

  sldc_decoder #(.CHANNEL(CHANNEL)) decoder();

  // Ready pattern, set by the test
  int ready_percent = 100;
  bit hold = 1'b0;
  bit ready_after_valid = 1'b0;

  // Expected transfers of the current and the next phase
  transfer_t expected[$];
  int expected_index = 0;
  transfer_t next_expected[$];
  event_list_t next_events;
  bit next_loaded = 1'b0;

  mode_t mode = RUNNING;
  bit record_open = 1'b0;
  int tail_words = 0;

  // The read side sees a core reset within 3 clk_fmt edges, so the offered word and at most
  // three more of the old stream can follow it.
  int max_tail_words = 4;
  int errors = 0;
  int transfers = 0;
  int phase_transfers = 0;
  int record_ends = 0;
  int aborts = 0;
  int open_without_offer = 0;

  // Flops reset asynchronously, except at power-up where the first edge does it
  bit released = 1'b0;
  int reset_edges = 0;

  // Offered transfer seen without TREADY, which must stay unchanged
  transfer_t offered = '0;
  bit offered_valid = 1'b0;

  // The formatter reset clears the output registers, and nothing loads them before the first
  // word is offered
  bit before_first_offer = 1'b1;

  function automatic transfer_t current_transfer();
    return {tlast, tuser, tkeep, tdata};
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 8)
      $display("BENCH FAIL channel %0d transfer %0d at %0.1f ns: %s", CHANNEL, expected_index, $realtime, message);
  endfunction

  function automatic string describe(input transfer_t word);
    return $sformatf("tlast %0d tuser %0d tkeep %h tdata %h", word[37], word[36], word[35:32], word[31:0]);
  endfunction

  // Load the expected output of a phase
  task automatic load(input transfer_t words[$], input event_list_t events);
    expected = words;
    expected_index = 0;
    decoder.restart(events);
    mode = RUNNING;
    next_loaded = 1'b0;
    record_open = 1'b0;
    phase_transfers = 0;
    record_ends = 0;
  endtask

  // Load the phase that follows the reset now under way
  task automatic load_next(input transfer_t words[$], input event_list_t events);
    next_expected = words;
    next_events = events;
    next_loaded = 1'b1;
  endtask

  function automatic bit done();
    if (mode == RUNNING)
      return expected_index == expected.size() && decoder.complete();
    return next_loaded && next_expected.size() == 0 && !(mode == AFTER_CORE_RESET && record_open);
  endfunction

  // Counts of the phase now running
  function automatic int running_record_ends();
    return (mode == RUNNING) ? record_ends : 0;
  endfunction

  function automatic int running_transfers();
    return (mode == RUNNING) ? phase_transfers : 0;
  endfunction

  function automatic void switch_phase();
    if (!next_loaded) begin
      fail("output after a reset before the bench loaded the next phase");
      return;
    end
    expected = next_expected;
    expected_index = 0;
    decoder.restart(next_events);
    next_loaded = 1'b0;
    mode = RUNNING;
    phase_transfers = 0;
    record_ends = 0;
  endfunction

  function automatic void check_expected(input transfer_t word);
    if (expected_index >= expected.size()) begin
      fail($sformatf("unexpected transfer %s", describe(word)));
    end else if (word != expected[expected_index]) begin
      fail($sformatf("expected %s, got %s", describe(expected[expected_index]), describe(word)));
    end
    expected_index++;
    phase_transfers++;
    if (word[37])
      record_ends++;
    if (word[35:32] != 4'h0)
      decoder.push_word(word[31:0], word[37]);
  endfunction

  // Judge one accepted transfer
  function automatic void take(input transfer_t word);
    transfers++;
    case (mode)
      RUNNING: check_expected(word);

      // The offered word and words already in flight may still arrive, then the abort
      AFTER_CORE_RESET: begin
        if (word != ABORT_TRANSFER && expected_index < expected.size() && word == expected[expected_index]) begin
          tail_words++;
          if (tail_words > max_tail_words)
            fail($sformatf("%0d words of the old stream after the core reset", tail_words));
          check_expected(word);
        end else if (word == ABORT_TRANSFER) begin
          aborts++;
          if (!record_open)
            fail("abort transfer with no record open");
          record_open = 1'b0;
          mode = AFTER_ABORT;
          return;
        end else begin
          if (record_open)
            fail($sformatf("no abort transfer before %s", describe(word)));
          switch_phase();
          check_expected(word);
        end
      end

      AFTER_ABORT, AFTER_FMT_RESET: begin
        switch_phase();
        check_expected(word);
      end

      default: fail("bad sink mode");
    endcase
    record_open = !word[37];
  endfunction

  // Follow the resets
  always @(negedge core_rst_n) begin
    if (mode == RUNNING) begin
      mode = AFTER_CORE_RESET;
      tail_words = 0;
      if (record_open && tvalid !== 1'b1)
        open_without_offer++;
    end
  end

  always @(negedge fmt_rst_n) begin
    mode = AFTER_FMT_RESET;
    record_open = 1'b0;
    offered_valid = 1'b0;
    before_first_offer = 1'b1;
  end

  // Drive TREADY
  always @(posedge clk) begin
    if (hold)
      tready <= 1'b0;
    else if (ready_after_valid)
      tready <= (tvalid === 1'b1) && ($urandom_range(99) < ready_percent);
    else if (ready_percent >= 100)
      tready <= 1'b1;
    else
      tready <= ($urandom_range(99) < ready_percent);
  end

  // Check the port
  always @(posedge clk) begin
    if (!fmt_rst_n || before_first_offer) begin
      if (tvalid !== 1'b1 && {tlast, tuser, tkeep} !== 6'd0 && (released || reset_edges > 1))
        fail($sformatf("tlast %b tuser %b tkeep %h after the formatter reset, before any word was offered",
                       tlast, tuser, tkeep));
      if (tvalid === 1'b1)
        before_first_offer = 1'b0;
    end
    if (!fmt_rst_n) begin
      reset_edges++;
      if (tvalid === 1'b1 && (released || reset_edges > 1))
        fail("TVALID during the formatter reset");
      offered_valid = 1'b0;
      before_first_offer = 1'b1;
    end else begin
      released = 1'b1;
      reset_edges = 0;
      if (offered_valid && (tvalid !== 1'b1 || current_transfer() != offered))
        fail($sformatf("offered %s changed before it was taken", describe(offered)));
      if (tvalid === 1'b1 && tready) begin
        if ((^current_transfer()) === 1'bx)
          fail("unknown bits in a transfer");
        take(current_transfer());
        offered_valid = 1'b0;
      end else if (tvalid === 1'b1) begin
        offered = current_transfer();
        offered_valid = 1'b1;
      end else begin
        if (tvalid !== 1'b0)
          fail("TVALID unknown");
        offered_valid = 1'b0;
      end
    end
  end

  initial tready = 1'b0;

endmodule
