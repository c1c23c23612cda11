// Hash bucket manager and resolve

module bucket_manager (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        chan_restart,
  input  logic        test_enable,

  // Slot from the lookahead
  input  logic        slot_valid,
  output logic        slot_take,
  input  logic        slot_byte_valid,
  input  logic [39:0] slot_bytes,
  input  logic [2:0]  slot_segment_left,
  input  logic        slot_reset,
  input  logic        slot_config,
  input  logic        slot_config_flush,
  input  logic [1:0]  slot_config_ctrl,
  input  logic        slot_end,
  input  logic        slot_file_mark,
  input  logic        hw_written,

  // Bucket table, port A reads and port B writes
  output logic        bucket_read_en,
  output logic [7:0]  bucket_read_addr,
  // Bits 30 to 24 of an entry are always zero and are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bucket_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bucket_write_en,
  output logic [7:0]  bucket_write_addr,
  output logic [31:0] bucket_write_data,

  // Compare request register at the hub
  output logic        req_valid,
  output logic [7:0]  req_word,
  output logic [1:0]  req_offset,
  output logic [39:0] req_operand,
  output logic [39:0] req_local,
  output logic [4:0]  req_local_mask,
  output logic [2:0]  req_limit,
  output logic [1:0]  req_read,
  input  logic        grant,

  // Resolved slots toward the decision queue
  output logic        alloc_valid,
  output logic        alloc_byte_valid,
  output logic [7:0]  alloc_byte,
  output logic        alloc_reset,
  output logic        alloc_config,
  output logic        alloc_config_flush,
  output logic [1:0]  alloc_config_ctrl,
  output logic        alloc_end,
  output logic        alloc_file_mark,
  output logic        alloc_compare,
  output logic        alloc_extension,
  output logic [9:0]  alloc_distance,
  output logic        alloc_more,
  output logic [2:0]  alloc_age,
  output logic        request_wait,
  input  logic        queue_room,

  // Extension feedback from match_select
  input  logic        extend_valid,
  input  logic [15:0] extend_position,
  input  logic [9:0]  extend_distance,
  input  logic [9:0]  extend_source,
  input  logic [2:0]  extend_limit
);

  localparam int RECORDS = 3;
  localparam logic [9:0] MAX_DISTANCE = 10'd1008;

  typedef struct packed {
    logic        byte_valid;
    logic [39:0] bytes;
    logic [2:0]  segment_left;
    logic        reset;
    logic        config_write;
    logic        config_flush;
    logic [1:0]  config_ctrl;
    logic        end_of_record;
    logic        file_mark;
    logic        hashed;
    logic        forwarded;
    logic [15:0] position;
    logic [5:0]  position_upper;
    logic [7:0]  epoch;
    logic [15:0] window_low;
    logic        window_wrap;
    logic        window_empty;
    logic [3:0]  stamp;
  } record_t;

  // Bucket entry fields: valid, epoch and position
  typedef struct packed {
    logic        valid;
    logic [7:0]  epoch;
    logic [15:0] position;
  } bucket_t;

  // Assertion-only cycle count for the latency check
  logic [3:0] check_cycle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_cycle <= 4'd0;
    end else begin
      check_cycle <= check_cycle + 4'd1;
    end
  end

  // Count the epoch once per restart
  logic restart_seen;
  logic restart_start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= chan_restart;
    end
  end

  assign restart_start = chan_restart && !restart_seen;

  // Record ring between the hash stage and resolve
  logic [1:0]          record_write;
  logic [RECORDS-1:0]  read_select;
  logic [1:0]          record_count;
  logic [RECORDS-1:0]  record_s2;
  logic [RECORDS-1:0]  record_fresh;
  record_t             record [RECORDS];
  bucket_t             record_word [RECORDS];
  logic                resolve_go;

  function automatic logic [1:0] next_record(input logic [1:0] index);
    next_record = (index == 2'(RECORDS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // Hash stage
  // Admission looks only at registered counts. It cannot see this cycle's grant, so the
  // ring holds one record more than a stalled pipeline needs.
  logic [7:0]  hash;
  logic        hashed;
  logic        collision;
  logic        write_valid;
  logic [7:0]  write_hash;
  logic [7:0]  write_epoch;
  logic [15:0] write_position;
  logic [7:0]  epoch_front;
  logic [15:0] position_front;
  logic [15:0] since_front;
  logic [7:0]  epoch_stamp;
  logic        ring_full;
  record_t     record_in;

  byte_hash u_byte_hash (
    .bytes (slot_bytes[23:0]),
    .hash  (hash)
  );

  assign ring_full = record_count == 2'(RECORDS);
  assign slot_take = slot_valid && !ring_full && !chan_restart;
  assign hashed = slot_byte_valid && (slot_segment_left >= 3'd3);

  // Suppress a read of the bucket written in the same cycle and take the write's value
  assign collision = write_valid && (write_hash == hash);
  assign bucket_read_en = slot_take && hashed && !collision;
  assign bucket_read_addr = hash;

  // Count from the flops and choose after, so the slot flags reach only the last mux
  // The count one ahead is a register of its own. Built as an adder behind the slot
  // flags, the carry chain followed the late take.
  logic [15:0] since_step;
  logic [15:0] since_step_next;
  logic [15:0] since_next;
  logic [15:0] since_double;

  assign epoch_stamp = slot_reset ? epoch_front + 8'd1 : epoch_front;
  assign since_double = since_front + 16'd2;

  always_comb begin
    if (slot_reset) begin
      since_step_next = slot_byte_valid ? 16'd2 : 16'd1;
    end else begin
      since_step_next = slot_byte_valid ? since_double : since_step;
    end
  end

  always_comb begin
    if (slot_reset) begin
      since_next = {15'd0, slot_byte_valid};
    end else begin
      since_next = slot_byte_valid ? since_step : since_front;
    end
  end

  // Bound the candidate window from registered counts
  // A candidate c is accepted when 1 <= P - c <= min(1008, P - R), so resolve only has to
  // compare c with the lower end and with P. The window wraps when P - min() borrows.
  logic [9:0]  window_size;
  logic [15:0] window_low;
  logic        window_wrap;

  assign window_size = (since_front >= 16'(MAX_DISTANCE)) ? MAX_DISTANCE : since_front[9:0];
  assign {window_wrap, window_low} = {1'b0, position_front} - {7'd0, window_size};

  always_comb begin
    record_in.byte_valid = slot_byte_valid;
    record_in.bytes = slot_bytes;
    record_in.segment_left = slot_segment_left;
    record_in.reset = slot_reset;
    record_in.config_write = slot_config;
    record_in.config_flush = slot_config_flush;
    record_in.config_ctrl = slot_config_ctrl;
    record_in.end_of_record = slot_end;
    record_in.file_mark = slot_file_mark;
    record_in.hashed = hashed;
    record_in.forwarded = hashed && collision;
    record_in.position = position_front;
    record_in.position_upper = position_front[9:4] - 6'd1;
    record_in.epoch = epoch_stamp;
    record_in.window_low = window_low;
    record_in.window_wrap = window_wrap;
    record_in.window_empty = slot_reset || (since_front == 16'd0);
    record_in.stamp = check_cycle;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_front <= 8'd0;
      position_front <= 16'd0;
      since_front <= 16'd0;
      since_step <= 16'd1;
      write_valid <= 1'b0;
    end else if (chan_restart) begin
      if (restart_start) begin
        epoch_front <= epoch_front + 8'd1;
      end
      position_front <= 16'd0;
      since_front <= 16'd0;
      since_step <= 16'd1;
      write_valid <= 1'b0;
    end else begin
      write_valid <= slot_take && hashed;
      if (slot_take) begin
        epoch_front <= epoch_stamp;
        since_front <= since_next;
        since_step <= since_step_next;
        if (slot_byte_valid) begin
          position_front <= position_front + 16'd1;
        end
      end
    end
  end

  // Bucket update in the cycle after the lookup
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (slot_take && hashed),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_hash <= hash;
    write_epoch <= epoch_stamp;
    write_position <= position_front;
  end

  assign bucket_write_en = write_valid;
  assign bucket_write_addr = write_hash;
  // Drive the valid bit as a constant. A flop that only ever loads 1 and has no reset is
  // replaced by a tie cell in synthesis, and its RTL value stays unknown until the first write.
  assign bucket_write_data = {1'b1, 7'd0, write_epoch, write_position};

  // Capture DOUT at the macro pins
  logic    read_issued;
  logic    capture_clk;
  bucket_t captured;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= bucket_read_en;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= {bucket_read_data[31], bucket_read_data[23:0]};
  end

  // Records and skid words
  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic    record_clk;
    logic    skid_clk;
    record_t record_stored;
    bucket_t skid_stored;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (slot_take && (record_write == 2'(index))),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    // The captured word is overwritten by the next lookup, so a record not resolved in
    // its first cycle keeps its own copy.
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (record_fresh[index]),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge record_clk) begin
      record_stored <= record_in;
    end

    always_ff @(posedge skid_clk) begin
      skid_stored <= captured;
    end

    assign record[index] = record_stored;
    assign record_word[index] = skid_stored;
  end

  // The head is picked by a one-hot select, so no pointer decode sits in front of resolve
  // The head's fresh flag is registered from the stage-2 flags, one cycle ahead.
  logic [RECORDS-1:0] select_after;
  logic               head_fresh;

  assign select_after = {read_select[RECORDS-2:0], read_select[RECORDS-1]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_write <= 2'd0;
      read_select <= RECORDS'(1);
      record_count <= 2'd0;
      record_s2 <= '0;
      record_fresh <= '0;
      head_fresh <= 1'b0;
    end else if (chan_restart) begin
      record_write <= 2'd0;
      read_select <= RECORDS'(1);
      record_count <= 2'd0;
      record_s2 <= '0;
      record_fresh <= '0;
      head_fresh <= 1'b0;
    end else begin
      if (slot_take) begin
        record_write <= next_record(record_write);
      end
      if (resolve_go) begin
        read_select <= select_after;
      end
      head_fresh <= resolve_go ? ((record_s2 & select_after) != '0) : ((record_s2 & read_select) != '0);
      record_count <= record_count + 2'(slot_take) - 2'(resolve_go);
      record_fresh <= record_s2;
      for (int index = 0; index < RECORDS; index++) begin
        record_s2[index] <= slot_take && (record_write == 2'(index));
      end
    end
  end

  // Resolve the oldest record
  record_t     head;
  bucket_t     head_word;
  logic        head_ready;
  logic signed [5:0] write_lag;
  logic        epoch_match;
  logic        above_low;
  logic        below_position;
  logic        in_window;
  logic        bucket_accept;
  logic        extend_hit;
  logic        compare;
  logic [9:0]  bucket_distance;
  logic [9:0]  distance;
  logic [2:0]  segment_limit;
  logic [2:0]  extend_cap;
  logic        lag_ok;
  logic        request_free;

  always_comb begin
    head = '0;
    for (int index = 0; index < RECORDS; index++) begin
      record_t pick_mask;
      pick_mask = {$bits(record_t){read_select[index]}};
      head = head | (record[index] & pick_mask);
    end
  end
  assign head_ready = (record_count != 2'd0) && ((record_s2 & read_select) == '0);

  always_comb begin
    head_word = captured;
    if (!head_fresh) begin
      head_word = '0;
      for (int index = 0; index < RECORDS; index++) begin
        head_word = head_word | (record_word[index] & {$bits(bucket_t){read_select[index]}});
      end
    end
  end

  // Accept the bucket candidate: same epoch, inside the window bounded in the hash stage
  assign epoch_match = head_word.epoch == head.epoch;
  assign above_low = head_word.position >= head.window_low;
  assign below_position = head_word.position < head.position;
  assign in_window = head.window_wrap ? (above_low || below_position) : (above_low && below_position);
  assign bucket_accept = head_word.valid && epoch_match && !head.window_empty && in_window;
  assign bucket_distance = head.position[9:0] - head_word.position[9:0];

  // An extension slot compares at its copy's displacement instead of its own candidate
  assign extend_hit = extend_valid && (extend_position == head.position) && head.byte_valid;
  assign segment_limit = (head.segment_left > 3'd5) ? 3'd5 : head.segment_left;
  assign extend_cap = (extend_limit < segment_limit) ? extend_limit : segment_limit;
  assign distance = extend_hit ? extend_distance : (head.forwarded ? 10'd1 : bucket_distance);

  assign compare = head.byte_valid && (extend_hit || (head.hashed && (head.forwarded || bucket_accept)));

  // Candidate bytes not yet in the banks come from this channel's own bytes
  // near[4 + k] is the byte at position P + k, for k = -4 to 4. Only a distance below 16
  // can reach them, so the plan uses the low four bits and a flag for the rest.
  logic [31:0]      tail;
  logic [8:0][7:0]  near;

  assign near = {head.bytes, tail};

  typedef struct packed {
    logic [39:0] local_bytes;
    logic [4:0]  local_mask;
    logic [1:0]  read_words;
  } plan_t;

  function automatic plan_t plan_compare(input logic [3:0] short_distance, input logic near_reach,
                                         input logic [1:0] offset, input logic [2:0] limit,
                                         input logic signed [5:0] lag, input logic [8:0][7:0] window);
    logic [39:0] local_bytes;
    logic [4:0]  local_mask;
    logic [1:0]  read_words;
    local_bytes = '0;
    local_mask = '0;
    read_words = '0;
    for (int index = 0; index < 5; index++) begin
      logic signed [5:0] back;
      logic [3:0]        pick;
      logic              needed;
      logic              upper;
      back = 6'(short_distance) - 6'(index);
      pick = 4'(4'sd4 - back[3:0]);
      needed = 3'(index) < limit;
      if (near_reach && back <= 6'sd4) begin
        local_bytes[8*index +: 8] = window[pick];
      end
      local_mask[index] = needed && near_reach && (back <= lag);
      upper = ({1'b0, offset} + 3'(index)) > 3'd3;
      if (needed && !local_mask[index]) begin
        read_words[upper] = 1'b1;
      end
    end
    plan_compare = {local_bytes, local_mask, read_words};
  endfunction

  // Plan the extension and the candidate side by side, then pick one
  plan_t      extend_plan;
  plan_t      candidate_plan;
  plan_t      plan;
  logic [3:0] candidate_short;
  logic       candidate_reach;
  logic [1:0] candidate_offset;
  logic [9:0] candidate_source;
  logic [9:0] source;
  logic [2:0] limit;

  // The reach test compares the upper bits instead of waiting for the full difference
  logic [4:0] short_difference;
  logic       near_upper;

  assign short_difference = {1'b0, head.position[3:0]} - {1'b0, head_word.position[3:0]};
  assign near_upper = short_difference[4] ? (head.position_upper == head_word.position[9:4])
                                          : (head.position[9:4] == head_word.position[9:4]);
  assign candidate_short = head.forwarded ? 4'd1 : short_difference[3:0];
  assign candidate_reach = head.forwarded || near_upper;
  assign candidate_source = head.forwarded ? head.position[9:0] - 10'd1 : head_word.position[9:0];
  assign candidate_offset = candidate_source[1:0];

  assign extend_plan = plan_compare(extend_distance[3:0], extend_distance[9:4] == 6'd0, extend_source[1:0],
                                    extend_cap, write_lag, near);
  assign candidate_plan = plan_compare(candidate_short, candidate_reach, candidate_offset, segment_limit,
                                       write_lag, near);
  assign plan = extend_hit ? extend_plan : candidate_plan;
  assign source = extend_hit ? extend_source : candidate_source;
  assign limit = extend_hit ? extend_cap : segment_limit;

  // Hold a data slot while the banks lag more than four bytes behind it
  logic resolve_ready;

  assign lag_ok = !head.byte_valid || (write_lag <= 6'sd4);
  assign resolve_ready = head_ready && queue_room && lag_ok && !chan_restart;
  assign request_free = !req_valid || grant;
  assign resolve_go = resolve_ready && request_free;
  assign request_wait = req_valid && !grant;

  // Form each next value before the late grant picks one
  logic signed [5:0] lag_step;
  logic signed [5:0] lag_step_written;
  logic signed [5:0] lag_written;

  assign lag_step = write_lag + 6'sd1;
  assign lag_step_written = write_lag - 6'sd3;
  assign lag_written = write_lag - 6'sd4;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_lag <= 6'sd0;
      req_valid <= 1'b0;
    end else if (chan_restart) begin
      write_lag <= 6'sd0;
      req_valid <= 1'b0;
    end else begin
      if (resolve_go && head.byte_valid) begin
        write_lag <= hw_written ? lag_step_written : lag_step;
      end else if (hw_written) begin
        write_lag <= lag_written;
      end
      if (resolve_go) begin
        req_valid <= compare;
      end else if (grant) begin
        req_valid <= 1'b0;
      end
    end
  end

  // Load the request fields on every resolved slot
  // The grant reaches only the clock gate enables here. A slot without a compare leaves
  // req_valid low, so its fields are never used.
  logic request_clk;
  logic tail_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (resolve_go),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (resolve_go && head.byte_valid),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= {head.bytes[7:0], tail[31:8]};
  end

  always_ff @(posedge request_clk) begin
    req_word <= source[9:2];
    req_offset <= source[1:0];
    req_operand <= head.bytes;
    req_local <= plan.local_bytes;
    req_local_mask <= plan.local_mask;
    req_limit <= limit;
    req_read <= plan.read_words;
  end

  // Decision queue entry
  assign alloc_valid = resolve_go;
  assign alloc_byte_valid = head.byte_valid;
  assign alloc_byte = head.bytes[7:0];
  assign alloc_reset = head.reset;
  assign alloc_config = head.config_write;
  assign alloc_config_flush = head.config_flush;
  assign alloc_config_ctrl = head.config_ctrl;
  assign alloc_end = head.end_of_record;
  assign alloc_file_mark = head.file_mark;
  assign alloc_compare = compare;
  assign alloc_extension = extend_hit;
  assign alloc_distance = distance;
  assign alloc_more = head.segment_left > 3'd5;
  assign alloc_age = 3'(check_cycle - head.stamp);

  // Run the checks only once the reset has been seen
  // The flop starts at zero so that a simulation from a random state stays quiet until the
  // first reset edge. Only the assertions read it, so synthesis removes it with them.
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // Check the table ports and the window
  always @(posedge clk) begin
    if (checking) begin
      no_bucket_collision: assert (!(bucket_read_en && bucket_write_en && bucket_read_addr == bucket_write_addr))
        else $error("bucket_manager: ports A and B address bucket %0d in one cycle", bucket_read_addr);
    end
    if (checking && !chan_restart) begin
      compare_in_window: assert (!(resolve_go && compare) || (distance != 10'd0 && distance <= MAX_DISTANCE && limit != 3'd0))
        else $error("bucket_manager: compare outside the window");
      write_lag_range: assert ((write_lag >= -6'sd12) && (write_lag <= 6'sd8))
        else $error("bucket_manager: history write pointer lag %0d out of range", write_lag);
      fresh_copy: assert (head_fresh == ((record_fresh & read_select) != '0))
        else $error("bucket_manager: registered fresh flag differs from the head record");
      extension_in_segment: assert (!(resolve_go && extend_hit) || head.segment_left != 3'd0)
        else $error("bucket_manager: extension past the segment end");
    end
  end

endmodule
