// Match length comparator

module compare_array (
  input  logic        clk,
  input  logic        rst_n,

  // Issue from the arbiter, cycle 4
  input  logic        issue_valid,
  input  logic [1:0]  issue_channel,
  input  logic [1:0]  issue_bank,
  input  logic [1:0]  issue_offset,
  input  logic [39:0] issue_operand,
  input  logic [39:0] issue_local,
  input  logic [4:0]  issue_local_mask,
  input  logic [2:0]  issue_limit,

  // History words from the crossbar, cycle 6
  output logic [3:0]  select_low,
  output logic [3:0]  select_high,
  input  logic [31:0] word_low,
  input  logic [31:0] word_high,

  // Result, registered at the end of cycle 6
  output logic [3:0]  result_valid,
  output logic [2:0]  result_len
);

  // Hold the request during the history read
  logic        read_valid;
  logic [1:0]  read_channel;
  logic [1:0]  read_word_bank;
  logic [1:0]  read_offset;
  logic [39:0] read_operand;
  logic [39:0] read_local;
  logic [4:0]  read_local_mask;
  logic [2:0]  read_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_channel <= issue_channel;
    read_word_bank <= issue_bank;
    read_offset <= issue_offset;
    read_operand <= issue_operand;
    read_local <= issue_local;
    read_local_mask <= issue_local_mask;
    read_limit <= issue_limit;
  end

  // Compare the local bytes, expand the limit and decode the selects while the banks are read
  logic [4:0] local_match;
  logic [4:0] limit_mask;
  logic [3:0] low_select;
  logic [3:0] offset_select;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      local_match[index] = read_local[8*index +: 8] == read_operand[8*index +: 8];
      limit_mask[index] = 3'(index) < read_limit;
    end
    for (int index = 0; index < 4; index++) begin
      low_select[index] = read_word_bank == 2'(index);
      offset_select[index] = read_offset == 2'(index);
    end
  end

  logic        compare_valid;
  logic [1:0]  compare_channel;
  logic [3:0]  compare_low_select;
  logic [3:0]  compare_offset_select;
  logic [39:0] compare_operand;
  logic [4:0]  compare_local_mask;
  logic [4:0]  compare_local_match;
  logic [4:0]  compare_limit_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_channel <= read_channel;
    compare_low_select <= low_select;
    compare_offset_select <= offset_select;
    compare_operand <= read_operand;
    compare_local_mask <= read_local_mask;
    compare_local_match <= local_match;
    compare_limit_mask <= limit_mask;
  end

  // Rotate the low select for the high word
  // The high word is the next bank, so its select is the low one rotated by one bank. A register
  // of its own would load the same value as a low select bit, and synthesis merges the two.
  assign select_low = compare_low_select;
  assign select_high = {compare_low_select[2:0], compare_low_select[3]};

  // Align five candidate bytes by the byte offset
  logic [63:0] window;
  logic [39:0] candidate;

  assign window = {word_high, word_low};

  always_comb begin
    candidate = '0;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = candidate | (window[8*offset +: 40] & {40{compare_offset_select[offset]}});
    end
  end

  // Compare and count the leading matches
  logic [4:0] byte_match;
  logic [2:0] length;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      if (compare_local_mask[index]) begin
        byte_match[index] = compare_local_match[index] & compare_limit_mask[index];
      end else begin
        byte_match[index] = (candidate[8*index +: 8] == compare_operand[8*index +: 8]) & compare_limit_mask[index];
      end
    end
  end

  always_comb begin
    casez (byte_match)
      5'b????0: length = 3'd0;
      5'b???01: length = 3'd1;
      5'b??011: length = 3'd2;
      5'b?0111: length = 3'd3;
      5'b01111: length = 3'd4;
      default: length = 3'd5;
    endcase
  end

  // Register the result per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        result_valid[channel] <= compare_valid && (compare_channel == channel[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    result_len <= length;
  end

endmodule
