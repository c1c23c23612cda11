// Output clock-crossing FIFO

module output_fifo (
  // Core side
  input  logic        clk_core,
  input  logic        wr_rst_n,
  input  logic        write_hold,
  input  logic [1:0]  ow_valid,
  input  logic [31:0] ow_data0,
  input  logic        ow_last0,
  input  logic [31:0] ow_data1,
  input  logic        ow_last1,
  output logic        ow_room2,
  input  logic        scan_en,

  // Formatter side
  input  logic        clk_fmt,
  input  logic        rd_rst_n,
  input  logic        fmt_rst_n,
  input  logic        core_reset_seen,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic [0:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // The eight entries form two banks of four. Words alternate between the banks, so each
  // bank pointer moves by at most one Gray step per cycle even when two words are written.
  localparam int BANKS = 2;
  localparam int DEPTH = 4;

  logic [32:0] entry [BANKS][DEPTH];

  logic [2:0] wr_gray [BANKS];
  logic [2:0] rd_gray [BANKS];
  logic [2:0] wr_gray_fmt [BANKS];
  logic [2:0] rd_gray_core [BANKS];

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  // Cross the pointers
  // The write pointers take three stages against two for the core reset request, so a
  // pointer step made at the instant the core reset asserts is seen after the request.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_sync
    sync_2ff #(.STAGES(3), .WIDTH(3)) u_wr_sync (
      .clk   (clk_fmt),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bank]),
      .q     (wr_gray_fmt[bank])
    );

    sync_2ff #(.STAGES(2), .WIDTH(3)) u_rd_sync (
      .clk   (clk_core),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bank]),
      .q     (rd_gray_core[bank])
    );
  end

  // Write side
  logic [2:0] wr_count [BANKS];
  logic [2:0] rd_count_core [BANKS];

  logic       wr_first_bank;
  logic [1:0] write_enable;
  logic [BANKS-1:0] bank_write;
  logic [32:0] bank_word [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      wr_count[bank] = gray_to_binary(wr_gray[bank]);
      rd_count_core[bank] = gray_to_binary(rd_gray_core[bank]);
    end
  end

  // Select the bank of the first word from the parity of the words written so far
  assign wr_first_bank = wr_count[0][0] ^ wr_count[1][0];
  assign write_enable = ow_valid & {2{~write_hold}};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (wr_first_bank == bank[0]) begin
        bank_write[bank] = write_enable[0];
        bank_word[bank] = {ow_last0, ow_data0};
      end else begin
        bank_write[bank] = write_enable[1];
        bank_word[bank] = {ow_last1, ow_data1};
      end
    end
  end

  // Store the words through gated clocks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic slot_next;
      logic slot_load;
      logic slot_clk;
      logic [32:0] slot_word;

      // Decode the slot from registers first, so the packer's word valid bits pass one gate
      assign slot_next = !write_hold && (wr_count[bank][1:0] == slot);
      assign slot_load = slot_next && ((wr_first_bank == bank[0]) ? ow_valid[0] : ow_valid[1]);

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= bank_word[bank];
      end

      assign entry[bank][slot] = slot_word;
    end
  end

  // Advance the write pointers
  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        wr_gray[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_write[bank]) begin
          wr_gray[bank] <= binary_to_gray(wr_count[bank] + 3'd1);
        end
      end
    end
  end

  // Register the room flag
  // It counts this cycle's writes but the read pointer of the previous cycle, which can only
  // understate the room, so the packer sees a flop instead of the pointer compare.
  logic [BANKS-1:0] bank_full_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] count_step;
      logic       full_now;
      logic       full_after_write;
      count_step = wr_count[bank] + 3'd1;
      full_now = (wr_count[bank][2] != rd_count_core[bank][2]) && (wr_count[bank][1:0] == rd_count_core[bank][1:0]);
      full_after_write = (count_step[2] != rd_count_core[bank][2]) && (count_step[1:0] == rd_count_core[bank][1:0]);
      bank_full_next[bank] = bank_write[bank] ? full_after_write : full_now;
    end
  end

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      ow_room2 <= 1'b0;
    end else begin
      ow_room2 <= ~|bank_full_next;
    end
  end

  // Read side
  logic [2:0] rd_count [BANKS];
  logic [BANKS-1:0] bank_ready;
  logic       rd_bank;
  logic       drain;
  logic       out_free;
  logic       record_open;
  logic       record_open_next;
  logic       abort_due;
  logic       head_valid;
  logic [32:0] head_word;
  logic       offer;
  logic       fetch;
  logic       load_abort;
  logic [BANKS-1:0] bank_step;
  logic [32:0] fetch_word;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      rd_count[bank] = gray_to_binary(rd_gray[bank]);
      bank_ready[bank] = rd_gray[bank] != wr_gray_fmt[bank];
    end
  end

  assign rd_bank = rd_count[0][0] ^ rd_count[1][0];
  assign fetch_word = entry[rd_bank][rd_count[rd_bank][1:0]];

  // Drain without output while either side is in reset
  assign drain = ~fmt_rst_n | core_reset_seen;

  // The oldest word waits in a head register, so the output register loads from a flop
  // and the entry select has a cycle of its own.
  assign out_free = ~m_axis_tvalid | m_axis_tready;
  assign record_open_next = (m_axis_tvalid && m_axis_tready) ? ~m_axis_tlast : record_open;
  assign load_abort = out_free && abort_due && record_open_next;
  assign offer = out_free && head_valid && !drain && !abort_due;

  // Split the fetch around TREADY, which arrives late in the cycle
  logic fetch_ready;
  logic fetch_without_tready;
  logic fetch_on_tready;

  assign fetch_ready = !drain && bank_ready[rd_bank];
  assign fetch_without_tready = fetch_ready && (!head_valid || (!abort_due && !m_axis_tvalid));
  assign fetch_on_tready = fetch_ready && head_valid && !abort_due;
  assign fetch = fetch_without_tready || (fetch_on_tready && m_axis_tready);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (drain) begin
        bank_step[bank] = bank_ready[bank];
      end else begin
        bank_step[bank] = fetch && (rd_bank == bank[0]);
      end
    end
  end

  // Advance the read pointers
  always_ff @(posedge clk_fmt or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        rd_gray[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_step[bank]) begin
          rd_gray[bank] <= binary_to_gray(rd_count[bank] + 3'd1);
        end
      end
    end
  end

  // Load the head register
  // A word fetched before a reset was seen is dropped with the FIFO contents.
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      head_valid <= 1'b0;
    end else if (drain) begin
      head_valid <= 1'b0;
    end else if (fetch) begin
      head_valid <= 1'b1;
    end else if (offer) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fmt) begin
    if (fetch) begin
      head_word <= fetch_word;
    end
  end

  // Track the record and a pending abort
  // An abort becomes due whenever the core reset is seen, and is sent only if the
  // formatter has taken part of a record, once the word on offer has gone.
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      record_open <= 1'b0;
      abort_due <= 1'b0;
    end else begin
      record_open <= record_open_next;
      abort_due <= core_reset_seen | (abort_due & ~out_free);
    end
  end

  // Output register control
  // Every TKEEP bit carries the same value, so one flop drives all four. Four equal flops
  // would be merged into one by synthesis anyway.
  logic keep_word;

  assign m_axis_tkeep = {4{keep_word}};

  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      m_axis_tvalid <= 1'b0;
      keep_word <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load_abort) begin
      m_axis_tvalid <= 1'b1;
      keep_word <= 1'b0;
      m_axis_tuser <= 1'b1;
      m_axis_tlast <= 1'b1;
    end else if (offer) begin
      m_axis_tvalid <= 1'b1;
      keep_word <= 1'b1;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= head_word[32];
    end else if (out_free) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Output register data
  always_ff @(posedge clk_fmt) begin
    if (load_abort) begin
      m_axis_tdata <= '0;
    end else if (offer) begin
      m_axis_tdata <= head_word[31:0];
    end
  end

  // Check the writer
  always @(posedge clk_core) begin
    second_word_alone: assert ((ow_valid[1] !== 1'b1) || (ow_valid[0] === 1'b1))
      else $error("output_fifo: second word written without the first");
    write_without_room: assert ((write_enable[0] !== 1'b1) || (ow_room2 === 1'b1))
      else $error("output_fifo: word written without room for two");
  end

endmodule
