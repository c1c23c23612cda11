// Scheme selection and symbol encoding

module scheme_select (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        chan_restart,
  input  logic        test_enable,
  input  logic [1:0]  restart_ctrl,

  // Oldest decided decision queue entry
  input  logic        entry_ready,
  input  logic        entry_byte_valid,
  input  logic [7:0]  entry_byte,
  input  logic        entry_reset,
  input  logic        entry_config,
  input  logic        entry_config_flush,
  input  logic [1:0]  entry_config_ctrl,
  input  logic        entry_end,
  input  logic        entry_file_mark,
  input  logic [1:0]  entry_kind,
  input  logic [8:0]  entry_length,
  input  logic [9:0]  entry_field,
  output logic        entry_take,

  // Symbol group toward the packer, first bit in bit 48
  output logic        group_valid,
  output logic [48:0] group_bits,
  output logic [5:0]  group_length,
  output logic        group_pad,
  output logic        group_split,
  output logic        group_split_last,
  output logic [25:0] group_tail_bits,
  output logic [4:0]  group_tail_length,
  output logic        group_last,
  input  logic        group_take
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_COVERED = 2'd1;
  localparam logic [1:0] KIND_COVERED_END = 2'd2;
  localparam logic [1:0] KIND_END_LITERAL = 2'd3;

  // Symbol slots of one entry, in stream order
  localparam int SLOT_RESET_FIRST = 0;
  localparam int SLOT_FILE_MARK = 1;
  localparam int SLOT_CONFIG = 2;
  localparam int SLOT_RESET = 3;
  localparam int SLOT_COPY_FIRST = 4;
  localparam int SLOT_SWITCH_FIRST = 5;
  localparam int SLOT_BYTE = 6;
  localparam int SLOT_COPY = 7;
  localparam int SLOT_SWITCH = 8;
  localparam int SLOT_TRAILER = 9;
  localparam int SLOTS = 10;

  localparam logic [8:0] CONTROL_PREFIX = 9'h1FF;
  localparam logic [3:0] CODE_FLUSH = 4'b0000;
  localparam logic [3:0] CODE_SCHEME1 = 4'b0001;
  localparam logic [3:0] CODE_SCHEME2 = 4'b0010;
  localparam logic [3:0] CODE_FILE_MARK = 4'b0011;
  localparam logic [3:0] CODE_END_OF_RECORD = 4'b0100;
  localparam logic [3:0] CODE_RESET1 = 4'b0101;
  localparam logic [3:0] CODE_RESET2 = 4'b0110;

  localparam logic [1:0] CTRL_RESET_VALUE = 2'b10;

  // Stage the head entry and its costs
  // The queue select ends in this register, so the scheme arithmetic below starts from
  // flops. The queue is in order, so the stage costs a cycle of latency, not throughput.
  logic               staged_valid;
  logic               staged_byte_valid;
  logic [7:0]         staged_byte;
  logic               staged_reset;
  logic               staged_config;
  logic               staged_config_flush;
  logic [1:0]         staged_config_ctrl;
  logic               staged_end;
  logic               staged_file_mark;
  logic [1:0]         staged_kind;
  logic               staged_literal;
  logic               staged_byte_escape;
  logic [21:0]        staged_copy_bits;
  logic [4:1]         staged_copy_length;
  logic signed [6:0]  staged_first;
  logic signed [6:0]  staged_byte_cost;
  logic [4:0]         staged_first_high;
  logic signed [7:0]  staged_first_low;
  logic [5:0]         staged_byte_high;
  logic signed [7:0]  staged_byte_low;

  logic               symbols_load;

  logic [4:0]         cost_copy;
  logic [3:0]         cost_byte;
  logic [22:0]        copy_bits_now;
  logic               literal_now;
  logic signed [6:0]  first_now;
  logic signed [6:0]  byte_cost_now;

  always_comb begin
    if (entry_length <= 9'd3) begin
      cost_copy = 5'd13;
      copy_bits_now = {1'b1, 2'(entry_length - 9'd2), entry_field, 10'd0};
    end else if (entry_length <= 9'd7) begin
      cost_copy = 5'd15;
      copy_bits_now = {1'b1, 2'b10, 2'(entry_length - 9'd4), entry_field, 8'd0};
    end else if (entry_length <= 9'd15) begin
      cost_copy = 5'd17;
      copy_bits_now = {1'b1, 3'b110, 3'(entry_length - 9'd8), entry_field, 6'd0};
    end else if (entry_length <= 9'd31) begin
      cost_copy = 5'd19;
      copy_bits_now = {1'b1, 4'b1110, 4'(entry_length - 9'd16), entry_field, 4'd0};
    end else begin
      cost_copy = 5'd23;
      copy_bits_now = {1'b1, 4'b1111, 8'(entry_length - 9'd32), entry_field};
    end
  end

  assign cost_byte = (entry_byte == 8'hFF) ? 4'd9 : 4'd8;
  assign literal_now = (entry_kind == KIND_LITERAL) || (entry_kind == KIND_END_LITERAL);

  // Form the Scheme 1 minus Scheme 2 cost after the copy and after the byte
  always_comb begin
    first_now = (entry_kind == KIND_END_LITERAL) ? 7'(cost_copy) : 7'sd0;
    byte_cost_now = first_now + (literal_now ? 7'sd9 : 7'sd0) - 7'(cost_byte);
    if (entry_kind == KIND_COVERED_END) begin
      byte_cost_now = byte_cost_now + 7'(cost_copy);
    end
  end

  assign entry_take = entry_ready && (!staged_valid || symbols_load);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged_valid <= 1'b0;
    end else if (chan_restart) begin
      staged_valid <= 1'b0;
    end else if (entry_take) begin
      staged_valid <= 1'b1;
    end else if (symbols_load) begin
      staged_valid <= 1'b0;
    end
  end

  // The threshold sums are kept as sum - 27 and sum + 26, so a checkpoint needs only the
  // sign of one add. Register bits that can only load one value are left out and put back
  // as constants below: a copy symbol's first bit and its odd length, and the sign bits of
  // the two high sums, which are always negative. Without a reset, such a flop would hold X
  // until its first load, while synthesis ties it.
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (entry_take),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_byte_valid <= entry_byte_valid;
    staged_byte <= entry_byte;
    staged_reset <= entry_reset;
    staged_config <= entry_config;
    staged_config_flush <= entry_config_flush;
    staged_config_ctrl <= entry_config_ctrl;
    staged_end <= entry_end;
    staged_file_mark <= entry_file_mark;
    staged_kind <= entry_kind;
    staged_literal <= literal_now;
    staged_byte_escape <= entry_byte == 8'hFF;
    staged_copy_bits <= copy_bits_now[21:0];
    staged_copy_length <= cost_copy[4:1];
    staged_first <= first_now;
    staged_byte_cost <= byte_cost_now;
    staged_first_high <= 5'(8'(first_now) - 8'sd27);
    staged_first_low <= 8'(first_now) + 8'sd26;
    staged_byte_high <= 6'(8'(byte_cost_now) - 8'sd27);
    staged_byte_low <= 8'(byte_cost_now) + 8'sd26;
  end

  // Channel scheme state
  logic               scheme2;
  logic signed [13:0] balance;
  logic [9:0]         byte_total;
  logic [1:0]         ctrl;
  logic               reset_pending;

  // Encoded entry register
  logic               symbols_valid;
  logic [SLOTS-1:0]   symbols_present;
  logic [SLOTS-1:0]   symbols_done;
  logic               first_reset_two;
  logic               config_flush;
  logic               reset_two;
  logic               switch_first_two;
  logic               switch_two;
  logic [21:0]        copy_bits;
  logic [4:1]         copy_length;
  logic [8:0]         byte_bits;
  logic               byte_escaped;

  logic               symbols_finishing;

  // Encode the staged entry
  logic [SLOTS-1:0]   present;
  logic [1:0]         ctrl_now;
  logic               scheme_now;
  logic               pending_now;
  logic               zeroed;
  logic               first_reset;
  logic               second_reset;
  logic               scheme_change;
  logic               allowed;
  logic signed [13:0] base;
  logic [9:0]         total_base;
  logic signed [13:0] sum_byte;
  logic               over_first;
  logic               under_first;
  logic               over_byte;
  logic               under_byte;
  logic               fire_first;
  logic               fire_byte;
  logic               switch_first;
  logic               switch_byte;
  logic               byte_scheme2;

  // Apply the configuration write and any pending Reset
  // A Reset owed since a start or reset mark goes out in front of the next symbol of any
  // kind, so it lands before a Flush but after a CTRL write that emits nothing.
  always_comb begin
    ctrl_now = ctrl;
    scheme_now = scheme2;
    pending_now = reset_pending;
    first_reset = 1'b0;
    second_reset = 1'b0;
    scheme_change = 1'b0;

    if (staged_file_mark || (staged_config && staged_config_flush)) begin
      first_reset = pending_now;
      if (pending_now) begin
        scheme_now = ctrl_now[0];
      end
      pending_now = 1'b0;
    end

    if (staged_config && !staged_config_flush) begin
      ctrl_now = staged_config_ctrl;
      if (staged_config_ctrl[0] && !scheme_now && !pending_now) begin
        scheme_change = 1'b1;
        scheme_now = 1'b1;
      end
    end

    if (staged_reset) begin
      pending_now = 1'b1;
    end
    if (pending_now && (staged_byte_valid || staged_end)) begin
      second_reset = 1'b1;
      scheme_now = ctrl_now[0];
      pending_now = 1'b0;
    end
  end

  assign zeroed = first_reset || second_reset;
  assign allowed = ctrl_now[1] && !ctrl_now[0];
  assign base = zeroed ? 14'sd0 : balance;
  assign total_base = zeroed ? 10'd0 : byte_total;

  // Count both schemes and test the checkpoints
  // Each test adds to the stored balance in parallel and is chosen after the Reset check,
  // which keeps the zeroing off the carry chains.
  assign sum_byte = base + 14'(staged_byte_cost);

  function automatic logic negative_sum(input logic signed [13:0] stored, input logic signed [7:0] step);
    logic signed [14:0] sum;
    sum = 15'(stored) + 15'(step);
    negative_sum = sum < 15'sd0;
  endfunction

  // Restore the constant sign bits of the high sums
  logic signed [7:0] first_high;
  logic signed [7:0] byte_high;

  assign first_high = {3'b111, staged_first_high};
  assign byte_high = {2'b11, staged_byte_high};

  assign over_first = zeroed ? !first_high[7] : !negative_sum(balance, first_high);
  assign under_first = zeroed ? staged_first_low[7] : negative_sum(balance, staged_first_low);
  assign over_byte = zeroed ? !byte_high[7] : !negative_sum(balance, byte_high);
  assign under_byte = zeroed ? staged_byte_low[7] : negative_sum(balance, staged_byte_low);

  assign fire_first = staged_byte_valid && (staged_kind == KIND_END_LITERAL) && (total_base >= 10'd256);
  assign fire_byte = staged_byte_valid && (staged_kind != KIND_COVERED) && !fire_first && (total_base >= 10'd255);

  assign switch_first = fire_first && allowed && (scheme_now ? under_first : over_first);
  assign switch_byte = fire_byte && allowed && (scheme_now ? under_byte : over_byte);
  assign byte_scheme2 = scheme_now ^ switch_first;

  always_comb begin
    present = '0;
    present[SLOT_RESET_FIRST] = first_reset;
    present[SLOT_FILE_MARK] = staged_file_mark;
    present[SLOT_CONFIG] = (staged_config && staged_config_flush) || scheme_change;
    present[SLOT_RESET] = second_reset;
    present[SLOT_COPY_FIRST] = staged_byte_valid && (staged_kind == KIND_END_LITERAL) && !scheme_now;
    present[SLOT_SWITCH_FIRST] = switch_first;
    present[SLOT_BYTE] = staged_byte_valid && (staged_literal || byte_scheme2);
    present[SLOT_COPY] = staged_byte_valid && (staged_kind == KIND_COVERED_END) && !scheme_now;
    present[SLOT_SWITCH] = switch_byte;
    present[SLOT_TRAILER] = staged_end;
  end

  // Load the staged entry once the previous one has left
  assign symbols_load = staged_valid && (!symbols_valid || symbols_finishing);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scheme2 <= 1'b0;
      balance <= 14'sd0;
      byte_total <= 10'd0;
      ctrl <= CTRL_RESET_VALUE;
      reset_pending <= 1'b1;
    end else if (chan_restart) begin
      scheme2 <= 1'b0;
      balance <= 14'sd0;
      byte_total <= 10'd0;
      ctrl <= restart_ctrl;
      reset_pending <= 1'b1;
    end else if (symbols_load) begin
      scheme2 <= byte_scheme2 ^ switch_byte;
      ctrl <= ctrl_now;
      reset_pending <= pending_now;
      if (fire_first) begin
        balance <= 14'(staged_byte_cost) - 14'(staged_first);
        byte_total <= 10'd1;
      end else if (fire_byte) begin
        balance <= 14'sd0;
        byte_total <= 10'd0;
      end else if (staged_byte_valid) begin
        balance <= sum_byte;
        byte_total <= total_base + 10'd1;
      end else begin
        balance <= base;
        byte_total <= total_base;
      end
    end
  end

  // Scheme 2 escapes a data byte 0xFF with a trailing zero
  logic symbols_clk;

  clock_gate u_symbols_gate (
    .clk         (clk),
    .enable      (symbols_load),
    .test_enable (test_enable),
    .gated_clk   (symbols_clk)
  );

  always_ff @(posedge symbols_clk) begin
    symbols_present <= present;
    first_reset_two <= ctrl[0];
    config_flush <= staged_config_flush;
    reset_two <= ctrl_now[0];
    switch_first_two <= !scheme_now;
    switch_two <= !byte_scheme2;
    copy_bits <= staged_copy_bits;
    copy_length <= staged_copy_length;
    byte_bits <= byte_scheme2 ? {staged_byte, 1'b0} : {1'b0, staged_byte};
    byte_escaped <= !byte_scheme2 || staged_byte_escape;
  end

  // Slot contents
  logic [SLOTS-1:0][22:0] slot_bits;
  logic [SLOTS-1:0][4:0]  slot_length;

  function automatic logic [22:0] control_symbol(input logic [3:0] code);
    control_symbol = {CONTROL_PREFIX, code, 10'd0};
  endfunction

  always_comb begin
    slot_bits[SLOT_RESET_FIRST] = control_symbol(first_reset_two ? CODE_RESET2 : CODE_RESET1);
    slot_bits[SLOT_FILE_MARK] = control_symbol(CODE_FILE_MARK);
    slot_bits[SLOT_CONFIG] = control_symbol(config_flush ? CODE_FLUSH : CODE_SCHEME2);
    slot_bits[SLOT_RESET] = control_symbol(reset_two ? CODE_RESET2 : CODE_RESET1);
    slot_bits[SLOT_COPY_FIRST] = {1'b1, copy_bits};
    slot_bits[SLOT_SWITCH_FIRST] = control_symbol(switch_first_two ? CODE_SCHEME2 : CODE_SCHEME1);
    slot_bits[SLOT_BYTE] = {byte_bits, 14'd0};
    slot_bits[SLOT_COPY] = {1'b1, copy_bits};
    slot_bits[SLOT_SWITCH] = control_symbol(switch_two ? CODE_SCHEME2 : CODE_SCHEME1);
    slot_bits[SLOT_TRAILER] = control_symbol(CODE_END_OF_RECORD);

    slot_length = {SLOTS{5'd13}};
    slot_length[SLOT_COPY_FIRST] = {copy_length, 1'b1};
    slot_length[SLOT_BYTE] = byte_escaped ? 5'd9 : 5'd8;
    slot_length[SLOT_COPY] = {copy_length, 1'b1};
  end

  // Pick up to three symbols
  // A file mark or Flush pads inside a group, and the packer starts the symbols after it
  // on the next word, so neither costs a cycle of its own. A group holds at most one such
  // split, and the End of Record always closes it.
  logic [SLOTS-1:0]       available;
  logic [SLOTS-1:0]       pick;
  logic [SLOTS-1:0][1:0]  rank;
  logic [SLOTS-1:0]       inner_pad;
  logic [2:0][22:0]       symbol;
  logic [2:0][4:0]        symbol_length;
  logic [1:0]             split_rank;
  logic                   split_mark;
  logic                   end_pad;
  logic                   split;

  assign available = symbols_valid ? (symbols_present & ~symbols_done) : '0;

  always_comb begin
    inner_pad = '0;
    inner_pad[SLOT_FILE_MARK] = 1'b1;
    inner_pad[SLOT_CONFIG] = config_flush;
  end

  // Rank each slot by the available slots in front of it, as a thermometer count
  // Slot 1 and slot 2 are the only inner pads and always fit, so the split is known from
  // them directly. Only a Flush right behind a file mark stops the group early. The counts
  // are merged as a parallel prefix, since a running count over the ten slots was too deep.
  logic [SLOTS-1:0][2:0] ahead;
  logic [SLOTS-1:0]      later;
  logic                  stop_early;
  logic                  pad_slot_two;

  function automatic logic [3:0] merge_count(input logic [3:0] first, input logic [3:0] second);
    merge_count[0] = first[0] | second[0];
    merge_count[1] = first[1] | second[1] | (first[0] & second[0]);
    merge_count[2] = first[2] | second[2] | (first[1] & second[0]) | (first[0] & second[1]);
    merge_count[3] = first[3] | second[3] | (first[2] & second[0]) | (first[1] & second[1]) | (first[0] & second[2]);
  endfunction

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    logic [SLOTS-1:0][3:0] count;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (level == 0) begin : g_leaf
        assign count[slot] = {3'd0, available[slot]};
      end else if (slot >= (1 << (level - 1))) begin : g_merge
        assign count[slot] = merge_count(g_prefix[level - 1].count[slot], g_prefix[level - 1].count[slot - (1 << (level - 1))]);
      end else begin : g_pass
        assign count[slot] = g_prefix[level - 1].count[slot];
      end
    end
  end

  assign ahead[0] = 3'd0;

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_ahead
    assign ahead[slot] = g_prefix[4].count[slot - 1][2:0];
  end

  assign stop_early = available[SLOT_FILE_MARK] && available[SLOT_CONFIG] && config_flush;
  assign pad_slot_two = !available[SLOT_FILE_MARK] && available[SLOT_CONFIG] && config_flush;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pick
    assign pick[slot] = available[slot] && !ahead[slot][2] && !(slot > SLOT_CONFIG && stop_early);
    assign rank[slot] = ahead[slot][1] ? 2'd2 : {1'b0, ahead[slot][0]};
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_later
    assign later[slot] = (pick >> (slot + 1)) != '0;
  end

  assign split_rank = {1'b0, available[SLOT_RESET_FIRST]};
  assign split_mark = available[SLOT_FILE_MARK];
  assign split = available[SLOT_FILE_MARK] ? later[SLOT_FILE_MARK] : (pad_slot_two && later[SLOT_CONFIG]);

  always_comb begin
    end_pad = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pick[slot] && !later[slot] && (inner_pad[slot] || slot == SLOT_TRAILER)) begin
        end_pad = 1'b1;
      end
    end
  end

  always_comb begin
    symbol = '0;
    symbol_length = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 3; index++) begin
        if (pick[slot] && rank[slot] == index[1:0]) begin
          symbol[index] = symbol[index] | slot_bits[slot];
          symbol_length[index] = symbol_length[index] | slot_length[slot];
        end
      end
    end
  end


  // Register the picked symbols
  // The join and its shifts run in the next cycle, and the group register behind them has
  // a second entry, so the packer's take reaches no logic in front of this pick.
  logic                   picked_valid;
  logic [2:0][22:0]       picked_symbol;
  logic [2:0][4:0]        picked_length;
  logic                   picked_split;
  logic [1:0]             picked_split_rank;
  logic                   picked_split_last;
  logic                   picked_pad;
  logic                   picked_last;
  logic                   picked_move;
  logic                   pick_load;
  logic                   spare_valid;

  // Tell from the available slots alone whether this group takes all of them
  // A group takes up to three symbols and stops after a second inner pad, which can only
  // be a Flush behind a file mark. The test is formed beside the pick, not from it, to keep
  // the pick off the entry load.
  logic fits_group;
  logic stop_after_flush;

  assign stop_after_flush = available[SLOT_FILE_MARK] && available[SLOT_CONFIG] && config_flush;
  assign fits_group = !g_prefix[4].count[SLOTS-1][3] && !(stop_after_flush && (available[SLOTS-1:SLOT_RESET] != '0));

  assign picked_move = picked_valid && !spare_valid;
  assign pick_load = (available != '0) && (!picked_valid || !spare_valid);
  assign symbols_finishing = symbols_valid && ((available == '0) || (pick_load && fits_group));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbols_valid <= 1'b0;
      symbols_done <= '0;
      picked_valid <= 1'b0;
    end else if (chan_restart) begin
      symbols_valid <= 1'b0;
      symbols_done <= '0;
      picked_valid <= 1'b0;
    end else begin
      if (symbols_load) begin
        symbols_valid <= 1'b1;
        symbols_done <= '0;
      end else if (symbols_finishing) begin
        symbols_valid <= 1'b0;
      end else if (pick_load) begin
        symbols_done <= symbols_done | pick;
      end

      if (pick_load) begin
        picked_valid <= 1'b1;
      end else if (picked_move) begin
        picked_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      picked_symbol <= symbol;
      picked_length <= symbol_length;
      picked_split <= split;
      picked_split_rank <= split_rank;
      picked_split_last <= split && split_mark;
      picked_pad <= end_pad;
      picked_last <= pick[SLOT_TRAILER] || (pick[SLOT_FILE_MARK] && !split);
    end
  end

  // Join the picked symbols, splitting the group after its first inner pad
  logic [48:0] joined;
  logic [5:0]  joined_length;
  logic [5:0]  second_offset;
  logic [48:0] head_bits;
  logic [5:0]  head_length;
  logic [25:0] tail_bits;
  logic [4:0]  tail_length;

  assign second_offset = 6'(picked_length[0]) + 6'(picked_length[1]);
  assign joined = {picked_symbol[0], 26'd0} | ({picked_symbol[1], 26'd0} >> picked_length[0])
                | ({picked_symbol[2], 26'd0} >> second_offset);
  assign joined_length = second_offset + 6'(picked_length[2]);

  // Only controls and bytes follow an inner pad, so each tail symbol fits in 13 bits
  always_comb begin
    head_bits = joined;
    head_length = joined_length;
    tail_bits = '0;
    tail_length = '0;
    if (picked_split && picked_split_rank == 2'd1) begin
      head_bits = {picked_symbol[0], 26'd0} | ({picked_symbol[1], 26'd0} >> picked_length[0]);
      head_length = second_offset;
      tail_bits = {picked_symbol[2][22:10], 13'd0};
      tail_length = picked_length[2];
    end else if (picked_split) begin
      head_bits = {picked_symbol[0], 26'd0};
      head_length = 6'(picked_length[0]);
      tail_bits = {picked_symbol[1][22:10], 13'd0} | ({picked_symbol[2][22:10], 13'd0} >> picked_length[1]);
      tail_length = picked_length[1] + picked_length[2];
    end
  end

  // Group register with a spare entry
  // The spare takes a joined group while the packer holds the main one, so the ready
  // toward the pick is the registered spare flag. The packer's take enables the main
  // register through its own clock gate.
  typedef struct packed {
    logic [48:0] bits;
    logic [5:0]  length;
    logic        pad;
    logic        split;
    logic        split_last;
    logic [25:0] tail_bits;
    logic [4:0]  tail_length;
    logic        last;
  } group_t;

  group_t joined_group;
  group_t spare_group;
  group_t main_group;
  logic   main_free;
  logic   main_clk;
  logic   spare_clk;

  always_comb begin
    joined_group.bits = head_bits;
    joined_group.length = head_length;
    joined_group.pad = picked_pad;
    joined_group.split = picked_split;
    joined_group.split_last = picked_split_last;
    joined_group.tail_bits = tail_bits;
    joined_group.tail_length = tail_length;
    joined_group.last = picked_last;
  end

  assign main_free = !group_valid || group_take;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (chan_restart) begin
      group_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      group_valid <= spare_valid || picked_move;
      spare_valid <= 1'b0;
    end else if (picked_move) begin
      spare_valid <= 1'b1;
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (picked_move),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_group <= spare_valid ? spare_group : joined_group;
  end

  always_ff @(posedge spare_clk) begin
    spare_group <= joined_group;
  end

  assign group_bits = main_group.bits;
  assign group_length = main_group.length;
  assign group_pad = main_group.pad;
  assign group_split = main_group.split;
  assign group_split_last = main_group.split_last;
  assign group_tail_bits = main_group.tail_bits;
  assign group_tail_length = main_group.tail_length;
  assign group_last = main_group.last;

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

  // Check the split groups
  always @(posedge clk) begin
    if (checking && !chan_restart) begin
      tail_fits: assert (!(pick_load && split) || (symbol_length[split_rank + 2'd1] <= 5'd13 && symbol_length[2] <= 5'd13))
        else $error("scheme_select: symbols after a Flush do not fit the tail");
    end
  end

endmodule
