// Host stream driver

`timescale 1ns/1ps

module host_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic [1:0]  tdest,
  output logic [2:0]  tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready,
  input  logic [3:0]  space
);

  import sldc_tb_pkg::*;

  // Beats still to send, per channel
  beat_t queue[4][$];

  // Sending rules, set by the test
  bit use_space = 1'b0;
  bit [3:0] ignore_space = 4'h0;
  bit pause = 1'b0;
  bit pause_after_file_mark = 1'b0;
  int idle_percent = 0;
  bit [3:0] channel_enable = 4'hF;

  // While TVALID is low the bus carries well-formed CTRL writes that would flip SCHEME2_ONLY,
  // which the block must ignore
  bit idle_noise = 1'b1;
  int noise_channel = 0;

  // Accepted traffic
  longint cycle = 0;
  int accepted_beats[4] = '{default: 0};
  bit record_open[4] = '{default: 0};
  logic [31:0] kept_ctrl[4] = '{default: CTRL_RESET_VALUE};
  int closing_beats[4] = '{default: 0};
  bit [1:0] recent_continuation = 2'b00;
  int last_channel = 3;

  // Throughput window
  bit measure = 1'b0;
  bit measure_pending = 1'b0;
  bit [3:0] measure_channels = 4'hF;
  longint window_bytes = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;

  function automatic bit idle();
    return !tvalid && queue[0].size() == 0 && queue[1].size() == 0 &&
           queue[2].size() == 0 && queue[3].size() == 0;
  endfunction

  function automatic int pending_beats();
    return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size();
  endfunction

  function automatic beat_t offered_beat();
    return {tdest, tuser, tlast, tkeep, tdata};
  endfunction

  // Keep the record state and configuration that the channel must see
  function automatic void note_accepted(input beat_t beat);
    int channel;
    int bytes;
    logic [2:0] user;
    channel = int'(beat_dest(beat));
    user = beat_user(beat);
    accepted_beats[channel]++;
    recent_continuation = {recent_continuation[0], continuation(beat)};
    if (user[0]) begin
      if (config_well_formed(beat) && beat_data(beat)[7:0] == REG_CTRL)
        kept_ctrl[channel] = beat_data(beat)[63:32];
      return;
    end
    if (user[2]) begin
      if (user[1:0] == 2'b00 && beat_keep(beat) == 8'h00 && beat_last(beat) && !record_open[channel])
        closing_beats[channel]++;
      if (pause_after_file_mark)
        pause = 1'b1;
      return;
    end
    bytes = keep_bytes(beat_keep(beat));
    if (bytes < 0 || (bytes == 0 && !beat_last(beat)))
      return;
    record_open[channel] = !beat_last(beat);
    if (beat_last(beat))
      closing_beats[channel]++;
    if (measure && measure_channels[channel]) begin
      window_bytes += bytes;
      window_end_cycle = cycle;
    end

    // Open the window at an accepted beat, so that both ends fall on a beat
    if (measure_pending && measure_channels[channel]) begin
      measure_pending = 1'b0;
      measure = 1'b1;
      window_bytes = 0;
      window_start_cycle = cycle;
      window_end_cycle = cycle;
    end
  endfunction

  // A well-formed data beat inside a record that is already open
  function automatic bit continuation(input beat_t beat);
    logic [2:0] user;
    int bytes;
    user = beat_user(beat);
    bytes = keep_bytes(beat_keep(beat));
    if (user[0] || user[2] || bytes < 0 || (bytes == 0 && !beat_last(beat)))
      return 1'b0;
    return record_open[int'(beat_dest(beat))];
  endfunction

  // The two newest accepted beats and the offered one continue open records. Beats still in
  // the two-entry input buffer are kept across a restart, so only then is the record state
  // at the buffer exit the one seen at this port.
  function automatic bit restart_safe();
    return recent_continuation == 2'b11 && (!tvalid || continuation(offered_beat()));
  endfunction

  // Pick the next channel in turn that may send
  function automatic int pick_channel();
    int channel;
    for (int i = 1; i <= 4; i++) begin
      channel = (last_channel + i) % 4;
      if (channel_enable[channel] && queue[channel].size() > 0 && (!use_space || ignore_space[channel] || space[channel]))
        return channel;
    end
    return -1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      record_open = '{default: 0};
      kept_ctrl = '{default: CTRL_RESET_VALUE};
      recent_continuation = 2'b00;
    end else begin
      int channel;
      bit busy;
      busy = tvalid;

      // Retire an accepted beat
      if (tvalid && tready) begin
        note_accepted(offered_beat());
        void'(queue[tdest].pop_front());
        busy = 1'b0;
      end

      // Offer the next beat
      if (!busy) begin
        channel = pick_channel();
        if (pause || channel < 0 || (idle_percent > 0 && $urandom_range(99) < idle_percent)) begin
          tvalid <= 1'b0;
          if (idle_noise) begin
            noise_channel = (noise_channel + 1) % 4;
            tdest <= 2'(noise_channel);
            tuser <= 3'b001;
            tlast <= 1'b1;
            tkeep <= 8'hFF;
            tdata <= {kept_ctrl[noise_channel] ^ 32'h1, 24'h0, REG_CTRL};
          end
        end else begin
          {tdest, tuser, tlast, tkeep, tdata} <= queue[channel][0];
          tvalid <= 1'b1;
          last_channel = channel;
        end
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tdest = '0;
    tuser = '0;
    tlast = 1'b0;
  end

endmodule
