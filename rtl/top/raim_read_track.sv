// Outstanding healthy reads
module raim_read_track
  import raim_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Allocation by dispatch
  output logic                               track_ok,
  output logic [5:0]                         track_slot,
  input  logic                               track_alloc,
  input  logic [TAG_BITS-1:0]                track_tag,
  input  logic [STRIPE_BITS-1:0]             track_stripe,
  input  logic [2:0]                         track_index,
  input  logic [2:0]                         track_channel,

  // Tag of each half in the corridor
  input  logic [CHANNELS-1:0][ID_BITS-1:0]   corridor_id,
  output logic [CHANNELS-1:0][TAG_BITS-1:0]  corridor_tag,

  // Landed lines
  input  logic [CHANNELS-1:0]                head_valid,
  input  logic [CHANNELS-1:0][ID_BITS-1:0]   head_id,
  input  logic [CHANNELS-1:0][1:0]           head_status,
  output logic [CHANNELS-1:0]                head_answer,
  output logic [CHANNELS-1:0]                head_drop,
  output logic [CHANNELS-1:0]                head_engine,
  input  logic [CHANNELS-1:0]                head_taken,
  output logic [CHANNELS-1:0]                erase_event,

  // Channels that lost their memory side
  input  logic [CHANNELS-1:0]                channel_reset_event,

  // Reads sent again, degraded
  output logic                               retry_valid,
  output logic [ADDR_BITS-1:0]               retry_addr,
  output logic [TAG_BITS-1:0]                retry_tag,
  input  logic                               retry_take
);

  logic [TRACKS-1:0]                    t_valid;
  logic [TRACKS-1:0]                    t_retry;
  logic [TRACKS-1:0][TAG_BITS-1:0]      t_tag;
  logic [TRACKS-1:0][STRIPE_BITS-1:0]   t_stripe;
  logic [TRACKS-1:0][2:0]               t_index;
  logic [TRACKS-1:0][2:0]               t_channel;

  // Lowest free entry
  always_comb begin
    track_slot = '0;
    track_ok = 1'b0;
    for (int t = TRACKS - 1; t >= 0; t--) begin
      if (!t_valid[t]) begin
        track_slot = 6'(t);
        track_ok = 1'b1;
      end
    end
  end

  // Look up tags for the landing
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      corridor_tag[c] = t_tag[corridor_id[c][5:0]];
    end
  end

  // Answer a line only while its entry waits for it on that channel
  logic [CHANNELS-1:0] head_live;
  logic [CHANNELS-1:0] head_bad;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [5:0] slot;
      slot = head_id[c][5:0];
      head_engine[c] = head_valid[c] & head_id[c][ID_BITS-1];
      head_live[c] = t_valid[slot] & ~t_retry[slot] & (t_channel[slot] == 3'(c));
      head_bad[c] = head_status[c] == 2'd3;
      head_answer[c] = head_valid[c] & ~head_id[c][ID_BITS-1] & head_live[c] & ~head_bad[c];
      head_drop[c] = head_valid[c] & ~head_id[c][ID_BITS-1] & (~head_live[c] | head_bad[c]);
      erase_event[c] = head_valid[c] & head_bad[c] & ~head_id[c][ID_BITS-1] & head_live[c];
    end
  end

  // Oldest-first pick of an entry to send again
  logic [5:0] retry_pick;
  logic       retry_found;

  always_comb begin
    retry_pick = '0;
    retry_found = 1'b0;
    for (int t = TRACKS - 1; t >= 0; t--) begin
      if (t_valid[t] && t_retry[t]) begin
        retry_pick = 6'(t);
        retry_found = 1'b1;
      end
    end
  end

  // Register the retried address, six times the stripe plus the index
  logic [5:0] retry_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else if (retry_take) begin
      retry_valid <= 1'b0;
    end else if (!retry_valid && retry_found) begin
      retry_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!retry_valid) begin
      retry_slot <= retry_pick;
      retry_tag <= t_tag[retry_pick];
      retry_addr <= ({11'd0, t_stripe[retry_pick]} << 2) + ({11'd0, t_stripe[retry_pick]} << 1) + {37'd0, t_index[retry_pick]};
    end
  end

  // Entry updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= '0;
      t_retry <= '0;
    end else begin
      for (int t = 0; t < TRACKS; t++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (head_taken[c] && head_answer[c] && head_id[c][5:0] == 6'(t)) begin
            t_valid[t] <= 1'b0;
          end
          if (erase_event[c] && head_id[c][5:0] == 6'(t)) begin
            t_retry[t] <= 1'b1;
          end
          if (channel_reset_event[c] && t_valid[t] && t_channel[t] == 3'(c)) begin
            t_retry[t] <= 1'b1;
          end
        end
        if (retry_take && retry_slot == 6'(t)) begin
          t_valid[t] <= 1'b0;
          t_retry[t] <= 1'b0;
        end
        if (track_alloc && track_slot == 6'(t)) begin
          t_valid[t] <= 1'b1;
          t_retry[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_alloc) begin
      t_tag[track_slot] <= track_tag;
      t_stripe[track_slot] <= track_stripe;
      t_index[track_slot] <= track_index;
      t_channel[track_slot] <= track_channel;
    end
  end

endmodule
