// Outstanding healthy reads
module raim_read_track
  import raim_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Allocation by dispatch
  output logic                               track_ok,
  output logic [ID_BITS-1:0]                 track_id,
  input  logic                               track_alloc,
  input  logic [TAG_BITS-1:0]                track_tag,
  input  logic [STRIPE_BITS-1:0]             track_stripe,
  input  logic [2:0]                         track_channel,

  // Tag of the selected line, which frees its entry
  input  logic                               sel_answer,
  input  logic [ID_BITS-1:0]                 sel_id,
  output logic [TAG_BITS-1:0]                sel_tag,

  // Uncorrectable lines at the channel heads
  input  logic [CHANNELS-1:0]                bad_valid,
  input  logic [CHANNELS-1:0][ID_BITS-1:0]   bad_id,

  // Fewer entries in use than a stream holds, for the response queue's play-out
  output logic                               reads_few,

  // Channels that lost their memory side, and channel buses that drop their lines
  input  logic [CHANNELS-1:0]                channel_reset_event,
  input  logic [CHANNELS-1:0]                in_reset_mask,

  // Reads sent again, degraded, straight to the write engine
  output logic                               retry_valid,
  output logic [STRIPE_BITS-1:0]             retry_stripe,
  output logic [2:0]                         retry_index,
  output logic [2:0]                         retry_rotation,
  output logic [TAG_BITS-1:0]                retry_tag,
  input  logic                               retry_take,

  // Hand-overs, held while a read of a line that they write is out
  input  logic                               hold_load,
  input  logic [STRIPE_BITS-1:0]             hold_stripe,
  input  logic [CHANNELS-1:0]                hold_channels,
  input  logic                               hand_start,
  output logic                               track_hold
);

  logic [TRACKS-1:0]                    t_valid;
  logic [TRACKS-1:0]                    t_retry;
  logic [TRACKS-1:0][TAG_BITS-1:0]      t_tag;
  logic [TRACKS-1:0][STRIPE_BITS-1:0]   t_stripe;
  logic [TRACKS-1:0][2:0]               t_channel;

  localparam int TRACK_BITS = $clog2(TRACKS);

  // Lowest set bit by a prefix OR, not by a subtraction, which synthesizes as a ripple chain
  function automatic logic [TRACKS-1:0] lowest(input logic [TRACKS-1:0] vector);
    logic [TRACKS-1:0] below;
    below = vector;
    for (int step = 1; step < TRACKS; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = vector & ~(below << 1);
  endfunction

  function automatic logic [TRACK_BITS-1:0] encode(input logic [TRACKS-1:0] onehot);
    encode = '0;
    for (int e = 0; e < TRACKS; e++) begin
      if (onehot[e]) begin
        encode = encode | TRACK_BITS'(e);
      end
    end
  endfunction

  // Lowest free entry, registered
  logic [TRACKS-1:0] free_onehot;
  logic [TRACKS-1:0] free_all;
  logic [TRACKS-1:0] free_other;
  logic [TRACKS-1:0] pick_all;
  logic [TRACKS-1:0] pick_other;
  logic              alloc_q;

  // Find the pick with and without the offered entry, so that the allocation only selects. The two one-hot
  // picks are both registered, and the allocation chooses between them a cycle later from a register of its
  // own, so that the late allocation loads no more than the check, the id and that register.
  assign free_all = ~t_valid;
  assign free_other = ~t_valid & ~free_onehot;

  // Only an allocation sets an entry, so the registered pick is still free a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_all <= '0;
      pick_other <= '0;
      alloc_q <= 1'b0;
      track_ok <= 1'b0;
      track_id <= '0;
    end else begin
      pick_all <= lowest(free_all);
      pick_other <= lowest(free_other);
      alloc_q <= track_alloc;
      track_ok <= track_alloc ? (free_other != '0) : (free_all != '0);
      track_id <= {(ID_BITS - TRACK_BITS)'(0), track_alloc ? encode(lowest(free_other)) : encode(lowest(free_all))};
    end
  end

  assign free_onehot = alloc_q ? pick_other : pick_all;

  // Count the entries in use in groups of 16, then add the groups and compare a cycle later; the play-out only
  // steers by the result, so its lag costs nothing
  localparam int GROUPS = TRACKS / 16;

  logic [GROUPS-1:0][4:0] group_count;
  logic [GROUPS-1:0][4:0] group_count_q;
  logic [TRACK_BITS:0]    in_use;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int t = 0; t < 16; t++) begin
        group_count[g] = group_count[g] + 5'(t_valid[16 * g + t]);
      end
    end
  end

  always_comb begin
    in_use = '0;
    for (int g = 0; g < GROUPS; g++) begin
      in_use = in_use + (TRACK_BITS + 1)'(group_count_q[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count_q <= '0;
      reads_few <= 1'b1;
    end else begin
      group_count_q <= group_count;
      reads_few <= in_use < (TRACK_BITS + 1)'(RESERVE_READS);
    end
  end

  // Look up the tag of the selected line
  assign sel_tag = t_tag[sel_id[TRACK_BITS-1:0]];

  // Oldest-first pick of an entry to send again
  logic [TRACKS-1:0] retry_vector;
  logic [TRACKS-1:0] retry_onehot;
  logic [TRACK_BITS-1:0] retry_slot;

  assign retry_vector = t_valid & t_retry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_onehot <= '0;
    end else begin
      retry_onehot <= lowest(retry_vector);
    end
  end

  // Register the retried line's stripe, then its rotation and data index
  logic [2:0]             retry_channel;
  logic [2:0]             retry_rotation_now;
  logic                   retry_load;
  logic                   retry_fetch;
  logic                   retry_index_ready;

  assign retry_load = ~retry_valid & ~retry_fetch & ~retry_index_ready & |(retry_onehot & retry_vector);

  always_comb begin
    retry_rotation_now = 3'd0;
    for (int g = 0; g < 10; g++) begin
      retry_rotation_now = retry_rotation_now ^ 3'({2'b00, retry_stripe} >> (3 * g));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_fetch <= 1'b0;
      retry_index_ready <= 1'b0;
    end else if (retry_take) begin
      retry_valid <= 1'b0;
    end else if (retry_index_ready) begin
      retry_index_ready <= 1'b0;
      retry_valid <= 1'b1;
    end else if (retry_fetch) begin
      retry_fetch <= 1'b0;
      retry_index_ready <= 1'b1;
    end else if (retry_load) begin
      retry_fetch <= 1'b1;
    end
  end

  // Read the entry's fields in the cycle after the pick, by an AND-OR on a copy of the one-hot pick, because the
  // select spans every entry
  logic [TRACKS-1:0]      retry_pick;
  logic [TAG_BITS-1:0]    pick_tag;
  logic [STRIPE_BITS-1:0] pick_stripe;
  logic [2:0]             pick_channel;

  always_comb begin
    pick_tag = '0;
    pick_stripe = '0;
    pick_channel = '0;
    for (int t = 0; t < TRACKS; t++) begin
      pick_tag = pick_tag | ({TAG_BITS{retry_pick[t]}} & t_tag[t]);
      pick_stripe = pick_stripe | ({STRIPE_BITS{retry_pick[t]}} & t_stripe[t]);
      pick_channel = pick_channel | ({3{retry_pick[t]}} & t_channel[t]);
    end
  end

  always_ff @(posedge clk) begin
    retry_pick <= retry_onehot;
    if (retry_load) begin
      retry_slot <= encode(retry_onehot);
    end
    if (retry_fetch) begin
      retry_tag <= pick_tag;
      retry_stripe <= pick_stripe;
      retry_channel <= pick_channel;
    end
    if (retry_index_ready) begin
      retry_rotation <= retry_rotation_now;
      retry_index <= retry_channel - retry_rotation_now - 3'd2;
    end
  end

  // Register the uncorrectable lines' ids before matching them against every entry
  logic [CHANNELS-1:0]              bad_valid_q;
  logic [CHANNELS-1:0][ID_BITS-1:0] bad_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_valid_q <= '0;
    end else begin
      bad_valid_q <= bad_valid;
    end
  end

  always_ff @(posedge clk) begin
    bad_id_q <= bad_id;
  end

  // Retry the reads of a reset channel only once its channel bus has dropped the lines in flight. A line that
  // landed before the drop is answered, and its entry is then free by the time the retries are marked.
  logic [CHANNELS-1:0] flush_seen;
  logic [CHANNELS-1:0] flush_wait;
  logic [CHANNELS-1:0] channel_flushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= '0;
      flush_wait <= '0;
    end else begin
      flush_seen <= in_reset_mask;
      flush_wait <= (flush_wait | channel_reset_event) & ~flush_seen;
    end
  end

  assign channel_flushed = (flush_wait | channel_reset_event) & flush_seen;

  // Hold a hand-over while a read of a line that it writes is out. Such a read went to its channel ahead of the
  // write, but if the channel is reset it is rebuilt from the stripe, which must then still hold the old line.
  // Entries are matched as the hand-over is queued; a read of its lines sent later would have hit the buffer.
  logic [TRACKS-1:0] hold_match;
  logic [TRACKS-1:0] hold_queued;
  logic [TRACKS-1:0] hold_active;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      if (hold_load) begin
        hold_match[t] <= t_valid[t] & (t_stripe[t] == hold_stripe) & hold_channels[t_channel[t]];
      end
    end
  end

  assign hold_queued = hold_match & t_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_active <= '0;
      track_hold <= 1'b0;
    end else if (hand_start) begin
      hold_active <= hold_queued;
      track_hold <= hold_queued != '0;
    end else begin
      hold_active <= hold_active & t_valid;
      track_hold <= (hold_active & t_valid) != '0;
    end
  end

  // Entry updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= '0;
      t_retry <= '0;
    end else begin
      for (int t = 0; t < TRACKS; t++) begin
        if (sel_answer && sel_id[TRACK_BITS-1:0] == TRACK_BITS'(t)) begin
          t_valid[t] <= 1'b0;
        end
        for (int c = 0; c < CHANNELS; c++) begin
          if (bad_valid_q[c] && bad_id_q[c][TRACK_BITS-1:0] == TRACK_BITS'(t)) begin
            t_retry[t] <= 1'b1;
          end
          if (channel_flushed[c] && t_valid[t] && t_channel[t] == 3'(c)) begin
            t_retry[t] <= 1'b1;
          end
        end
        if (retry_take && retry_slot == TRACK_BITS'(t)) begin
          t_valid[t] <= 1'b0;
          t_retry[t] <= 1'b0;
        end
        if (track_alloc && free_onehot[t]) begin
          t_valid[t] <= 1'b1;
          t_retry[t] <= 1'b0;
        end
      end
    end
  end

  // Load an entry's fields on its own gated clock
  for (genvar t = 0; t < TRACKS; t++) begin : g_entry
    logic clk_entry;

    raim_clk_gate u_gate (
      .clk         (clk),
      .enable      (track_alloc & free_onehot[t]),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    logic [TAG_BITS-1:0]    tag;
    logic [STRIPE_BITS-1:0] stripe;
    logic [2:0]             channel;

    always_ff @(posedge clk_entry) begin
      tag <= track_tag;
      stripe <= track_stripe;
      channel <= track_channel;
    end

    assign t_tag[t] = tag;
    assign t_stripe[t] = stripe;
    assign t_channel[t] = channel;
  end

endmodule
