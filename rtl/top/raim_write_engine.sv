// Write engine
module raim_write_engine
  import raim_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              quiesce,
  output logic                              handover_idle,
  output logic                              dispatch_idle,

  // New write data from the fabric port
  input  logic                              intake_valid,
  input  logic [LINE_BITS-1:0]              intake_data,
  input  logic [5:0]                        intake_slot,
  output logic                              intake_ready,
  output logic                              slot_free_valid,
  output logic [5:0]                        slot_free,
  input  logic                              slot_free_take,

  // Mapped requests
  input  logic                              disp_valid,
  output logic                              disp_ready,
  input  logic                              disp_write,
  input  logic                              disp_retry,
  input  logic                              disp_rebuild,
  input  logic [TAG_BITS-1:0]               disp_tag,
  input  logic [STRIPE_BITS-1:0]            disp_stripe,
  input  logic [2:0]                        disp_index,
  input  logic [2:0]                        disp_rotation,
  input  logic [2:0]                        disp_channel,
  input  logic                              disp_in_range,
  input  logic [CHANNELS-1:0]               disp_unavailable,
  input  logic [5:0]                        disp_slot,
  input  logic                              write_behind,

  // Channel state now
  input  logic [CHANNELS-1:0]               erased_mask,
  input  logic [CHANNELS-1:0]               replaced_mask,
  input  logic [CHANNELS-1:0]               changing_mask,
  input  logic [CHANNELS-1:0]               in_reset_mask,
  input  logic [STRIPE_BITS-1:0]            rebuild_pointer,
  input  logic [CHANNELS-1:0]               channel_reset_event,
  input  logic [CHANNELS-1:0]               wr_empty,

  // Read tracker
  input  logic                              track_ok,
  output logic                              track_alloc,
  output logic [TAG_BITS-1:0]               track_tag,
  output logic [STRIPE_BITS-1:0]            track_stripe,
  output logic [2:0]                        track_channel,

  // Retried reads from the read tracker, and the hold of a hand-over on the reads still out
  input  logic                              retry_valid,
  input  logic [STRIPE_BITS-1:0]            retry_stripe,
  input  logic [2:0]                        retry_index,
  input  logic [2:0]                        retry_rotation,
  input  logic [TAG_BITS-1:0]               retry_tag,
  output logic                              retry_take,
  output logic                              hold_load,
  output logic [STRIPE_BITS-1:0]            hold_stripe,
  output logic [CHANNELS-1:0]               hold_channels,
  output logic                              hold_start,
  input  logic                              track_hold,

  // Channel requests and write halves
  output logic [CHANNELS-1:0]               req_valid,
  output logic [CHANNELS-1:0]               req_write,
  output logic [CHANNELS-1:0]               req_planned,
  output logic [STRIPE_BITS-1:0]            req_hand_addr,
  output logic [STRIPE_BITS-1:0]            req_planned_addr,
  output logic [STRIPE_BITS-1:0]            req_read_addr,
  output logic [5:0]                        req_planned_entry,
  output logic [2:0]                        req_planned_rotation,
  input  logic [CHANNELS-1:0]               req_credit_ok,
  input  logic [CHANNELS-1:0]               read_credit_ok,
  output logic [1:0][HALF_BITS-1:0]         wr_bus,
  output logic [CHANNELS-1:0]               wr_valid,
  output logic [CHANNELS-1:0]               commit,

  // Lines read for the engine, from the landing select
  output logic                              line_ready,
  input  logic                              line_valid,
  input  logic [ID_BITS-1:0]                line_id,
  input  logic [2:0]                        line_channel,
  input  logic                              line_bad,
  input  logic [LINE_BITS-1:0]              line_data,
  output logic [CHANNELS-1:0]               erase_event,

  // Responses formed here
  output logic                              own_valid,
  output logic [TAG_BITS-1:0]               own_tag,
  output logic [1:0]                        own_status,
  output logic [LINE_BITS-1:0]              own_data,
  input  logic                              own_take,

  // Rebuild progress
  output logic                              rebuild_stripe_done,
  output logic                              rebuild_stripe_fail
);

  // Entry kinds and states
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_REBUILD = 2'd2;

  localparam logic [2:0] STATE_OPEN = 3'd0;
  localparam logic [2:0] STATE_PLAN = 3'd1;
  localparam logic [2:0] STATE_READ = 3'd3;
  localparam logic [2:0] STATE_READY = 3'd4;
  localparam logic [2:0] STATE_FINAL = 3'd5;
  localparam logic [2:0] STATE_HAND = 3'd6;
  localparam logic [2:0] STATE_DONE = 3'd7;

  // Pipeline operations
  localparam logic [1:0] OP_ACC = 2'd1;
  localparam logic [1:0] OP_SOLVE = 2'd2;
  localparam logic [1:0] OP_READOUT = 2'd3;

  // Rotate a channel mask into a role mask and back
  function automatic logic [7:0] to_roles(input logic [7:0] by_channel, input logic [2:0] rotation);
    for (int role = 0; role < 8; role++) begin
      to_roles[role] = by_channel[3'(role) + rotation];
    end
  endfunction

  function automatic logic [7:0] to_channels(input logic [7:0] by_role, input logic [2:0] rotation);
    for (int c = 0; c < 8; c++) begin
      to_channels[c] = by_role[3'(c) - rotation];
    end
  endfunction

  function automatic logic [3:0] count_bits(input logic [7:0] mask);
    count_bits = '0;
    for (int b = 0; b < 8; b++) begin
      count_bits = count_bits + {3'd0, mask[b]};
    end
  endfunction

  function automatic logic [5:0] encode64(input logic [63:0] onehot);
    encode64 = '0;
    for (int e = 0; e < 64; e++) begin
      if (onehot[e]) begin
        encode64 = encode64 | 6'(e);
      end
    end
  endfunction

  // Lowest set bit by a prefix OR in six steps, not by a subtraction, which synthesizes as a ripple chain
  function automatic logic [63:0] lowest64(input logic [63:0] vector);
    logic [63:0] below;
    below = vector;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    lowest64 = vector & ~(below << 1);
  endfunction

  // Entry table
  logic [ENTRIES-1:0]                    e_valid;
  logic [ENTRIES-1:0][1:0]               e_kind;
  logic [ENTRIES-1:0][2:0]               e_state;
  logic [ENTRIES-1:0][5:0]               e_pending;
  logic [ENTRIES-1:0][1:0]               e_timer;
  logic [ENTRIES-1:0][7:0]               e_outstanding;
  logic [ENTRIES-1:0][7:0]               e_lost;
  logic [ENTRIES-1:0]                    e_init_p;
  logic [ENTRIES-1:0]                    e_init_q;
  logic [ENTRIES-1:0]                    e_restart;
  logic [ENTRIES-1:0]                    e_issued;
  logic [ENTRIES-1:0]                    e_fused;
  logic [ENTRIES-1:0]                    e_prebuild;
  logic [ENTRIES-1:0]                    e_prebuilt;

  // Rebuilt stripe waiting for its writes to leave
  logic                                  settle_valid;
  logic [5:0]                            settle_entry;
  logic [CHANNELS-1:0]                   settle_targets;
  logic [2:0]                            settle_count;
  logic                                  settle_done;

  // Stage signals used ahead of their stages
  logic [SLOTS-1:0]                      final_entry_slots;
  logic                                  hand_data_want;
  logic                                  hand_finish;
  logic                                  hand_op_request;
  logic                                  final_op_request;
  logic [5:0]                            hand_entry;
  logic                                  final_claim;
  logic                                  final_claim_soon;
  logic                                  hand_data_claim;
  logic                                  buffer_claim_soon;
  logic                                  land_valid;
  logic [ID_BITS-1:0]                    land_id;
  logic [2:0]                            land_channel;
  logic                                  land_bad;
  logic [LINE_BITS-1:0]                  land_data;
  logic                                  land_combine;
  logic [5:0]                            land_slot;
  logic [SLOTS-1:0]                      land_match;
  logic                                  hand_next_valid;
  logic [5:0]                            hand_next_entry;
  logic [1:0]                            hand_next_kind;
  logic [2:0]                            hand_next_rotation;
  logic [7:0]                            hand_next_lost;
  logic [STRIPE_BITS-1:0]                hand_next_stripe;
  logic [5:0]                            hand_next_pending;
  logic                                  hand_next_load;
  logic [SLOTS-1:0]                      hand_next_slots;
  logic                                  hand_parity_hi;
  logic                                  hand_readout_go;
  logic                                  hand_reserved;
  logic [7:0]                            hand_write_channels;
  logic [ENTRIES-1:0]                    hand_read_mask;
  logic [ENTRIES-1:0]                    hand_read_mask_next;
  logic                                  planner_in_hand_reads;
  logic                                  rebuild_busy;
  logic [STRIPE_BITS-1:0]                rebuild_busy_stripe;
  logic                                  final_busy;
  logic [1:0]                            final_step;
  logic [5:0]                            final_entry;
  logic                                  line_take_op;
  logic                                  line_drop;
  logic [5:0]                            line_entry;
  logic [2:0]                            line_role;
  logic                                  h1_hit_read;
  logic                                  h1_join;
  logic [5:0]                            h1_new_slot;
  logic [CHANNELS-1:0]                   lost_now;
  logic [ENTRIES-1:0]                    plan_hold;
  logic [ENTRIES-1:0][STRIPE_BITS-1:0]   e_stripe;
  logic [ENTRIES-1:0][2:0]               e_rotation;
  logic [ENTRIES-1:0][TAG_BITS-1:0]      e_tag;
  logic [ENTRIES-1:0][2:0]               e_target;

  // Pending-write slot table
  logic [SLOTS-1:0]                      slot_busy;
  logic [SLOTS-1:0]                      slot_live;
  logic [SLOTS-1:0][5:0]                 slot_entry;
  logic [SLOTS-1:0][2:0]                 slot_index;

  // Window prescaler
  logic [2:0] tick_count;
  logic       tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 3'd1;
    end
  end

  assign tick = tick_count == 3'd7;

  // Pipeline phase: operations start on even cycles
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  //--------------------------------------------------------------------------
  // Pending-write buffer
  //--------------------------------------------------------------------------
  logic                 wbuf_lo_enable;
  logic                 wbuf_lo_write;
  logic [5:0]           wbuf_lo_addr;
  logic [HALF_BITS-1:0] wbuf_lo_rdata;
  logic                 wbuf_hi_enable;
  logic                 wbuf_hi_write;
  logic [5:0]           wbuf_hi_addr;
  logic [HALF_BITS-1:0] wbuf_hi_rdata;

  raim_sram_64x256 u_wbuf_lo (
    .clk(clk), .ce_in(wbuf_lo_enable), .we_in(wbuf_lo_write), .addr_in(wbuf_lo_addr),
    .wd_in(intake_data[HALF_BITS-1:0]), .rd_out(wbuf_lo_rdata)
  );
  raim_sram_64x256 u_wbuf_hi (
    .clk(clk), .ce_in(wbuf_hi_enable), .we_in(wbuf_hi_write), .addr_in(wbuf_hi_addr),
    .wd_in(intake_data[LINE_BITS-1:HALF_BITS]), .rd_out(wbuf_hi_rdata)
  );

  // Free slot, registered find-first
  logic [SLOTS-1:0] slot_claim;
  logic [SLOTS-1:0] slot_release;

  // Find the pick with and without the offered slot, so that the take only selects
  logic [SLOTS-1:0] slot_free_onehot;
  logic [SLOTS-1:0] slot_open_all;
  logic [SLOTS-1:0] slot_open_other;

  assign slot_open_all = ~slot_busy;
  assign slot_open_other = ~slot_busy & ~slot_free_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      slot_free <= '0;
      slot_free_onehot <= '0;
    end else if (slot_free_take) begin
      slot_free_valid <= slot_open_other != '0;
      slot_free <= encode64(lowest64(slot_open_other));
      slot_free_onehot <= lowest64(slot_open_other);
    end else if (!slot_free_valid) begin
      slot_free_valid <= slot_open_all != '0;
      slot_free <= encode64(lowest64(slot_open_all));
      slot_free_onehot <= lowest64(slot_open_all);
    end
  end

  // Claim the offered slot as the fabric port takes it
  always_comb begin
    slot_claim = slot_free_take ? slot_free_onehot : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy | slot_claim) & ~slot_release;
    end
  end

  // A claimed slot joins its entry only at the write's lookup stage; until then its fields are stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_live <= '0;
    end else begin
      slot_live <= (slot_live | (h1_join ? (64'd1 << h1_new_slot) : 64'd0)) & ~slot_release;
    end
  end

  //--------------------------------------------------------------------------
  // Dispatch: stripe match on the mapper's output, decision one stage later
  //--------------------------------------------------------------------------
  logic [ENTRIES-1:0] owner_match_now;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      owner_match_now[e] = e_stripe[e] == disp_stripe;
    end
  end

  logic                       d2_valid;
  logic                       d2_write;
  logic                       d2_retry;
  logic                       d2_rebuild;
  logic [TAG_BITS-1:0]        d2_tag;
  logic [STRIPE_BITS-1:0]     d2_stripe;
  logic [2:0]                 d2_index;
  logic [2:0]                 d2_rotation;
  logic [2:0]                 d2_channel;
  logic                       d2_in_range;
  logic [CHANNELS-1:0]        d2_unavailable;
  logic [5:0]                 d2_slot;
  logic [ENTRIES-1:0]         d2_match;
  logic [CHANNELS-1:0]        d2_channel_onehot;
  logic                       d2_done;
  logic                       d2_take;
  logic                       d2_opened;

  assign disp_ready = ~d2_valid | (d2_done & ~d2_opened);
  assign d2_take = disp_valid & disp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (d2_take) begin
      d2_valid <= 1'b1;
    end else if (d2_done) begin
      d2_valid <= 1'b0;
    end
  end

  // A request taken while d2 opens an entry sees it one cycle later, so such a take waits
  always_ff @(posedge clk) begin
    if (d2_take) begin
      d2_write <= disp_write;
      d2_retry <= disp_retry;
      d2_rebuild <= disp_rebuild;
      d2_tag <= disp_tag;
      d2_stripe <= disp_stripe;
      d2_index <= disp_index;
      d2_rotation <= disp_rotation;
      d2_channel <= disp_channel;
      d2_in_range <= disp_in_range;
      d2_unavailable <= disp_unavailable;
      d2_slot <= disp_slot;
      d2_match <= owner_match_now;
      d2_channel_onehot <= CHANNELS'(1) << disp_channel;
    end
  end

  // Owner entry of the request's stripe
  logic [ENTRIES-1:0]  d2_owner;
  logic                d2_has_owner;
  logic [5:0]          d2_owner_index;
  logic [CHANNELS-1:0] d2_unavailable_now;
  logic [3:0]          d2_lost_count;
  logic                d2_degraded;
  logic                d2_line_pending;
  logic                d2_joinable;

  // A write entry owns its stripe; a rebuild entry owns it alone or beside a write that waits for it
  logic [ENTRIES-1:0]  d2_owner_write;
  logic [ENTRIES-1:0]  d2_owner_rebuild;
  logic                d2_owner_held;

  // Reduce per-entry flags over the matching entries, rather than select the owner's fields first
  logic [ENTRIES-1:0]  d2_joinable_match;
  logic [ENTRIES-1:0]  d2_pending_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      d2_owner_write[e] = d2_match[e] & e_valid[e] & (e_kind[e] == KIND_WRITE);
      d2_owner_rebuild[e] = d2_match[e] & e_valid[e] & (e_kind[e] == KIND_REBUILD);
      d2_joinable_match[e] = d2_owner_write[e] & (e_state[e] <= STATE_READ);
      d2_pending_match[e] = d2_owner_write[e] & e_pending[e][d2_index];
    end
  end

  assign d2_owner = (d2_owner_write != '0) ? d2_owner_write : d2_owner_rebuild;
  assign d2_owner_held = |(d2_owner_write & plan_hold);
  assign d2_owner_index = encode64(d2_owner);
  assign d2_has_owner = (d2_owner_write | d2_owner_rebuild) != '0;
  assign d2_joinable = d2_joinable_match != '0;
  assign d2_unavailable_now = d2_unavailable | erased_mask | changing_mask | in_reset_mask | channel_reset_event;
  assign d2_lost_count = count_bits(d2_unavailable_now);
  assign d2_degraded = d2_retry | ((d2_unavailable_now & d2_channel_onehot) != '0);
  assign d2_line_pending = d2_pending_match != '0;

  // Free entry, registered find-first
  logic [ENTRIES-1:0] entry_free_onehot;
  logic [5:0]         entry_free;
  logic               entry_free_found;
  logic               entry_spare_found;

  // Find both candidates ahead of the decision, which only selects between them
  logic [ENTRIES-1:0] entry_free_all;
  logic [ENTRIES-1:0] entry_free_other;

  assign entry_free_all = ~e_valid;
  assign entry_free_other = ~e_valid & ~entry_free_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_free_onehot <= '0;
      entry_free_found <= 1'b0;
      entry_spare_found <= 1'b0;
    end else if (entry_open) begin
      entry_free_onehot <= lowest64(entry_free_other);
      entry_free_found <= entry_free_other != '0;
      entry_spare_found <= (entry_free_other & ~lowest64(entry_free_other)) != '0;
    end else begin
      entry_free_onehot <= lowest64(entry_free_all);
      entry_free_found <= entry_free_all != '0;
      entry_spare_found <= (entry_free_all & ~lowest64(entry_free_all)) != '0;
    end
  end

  assign entry_free = encode64(entry_free_onehot);

  // A retried read opens its degraded read here rather than behind dispatch, where a write may wait for a
  // hand-over that waits for this read. It goes ahead of dispatch, because it was accepted before anything there.
  // Dispatch leaves the last free entry to retried reads, since entries otherwise free only through that hand-over.
  logic retry_open;
  logic entry_open;
  logic entry_free_dispatch;

  assign retry_open = retry_valid & entry_free_found & ~quiesce;
  assign retry_take = retry_open;
  assign entry_open = d2_opened | retry_open;
  assign entry_free_dispatch = entry_spare_found & ~retry_valid;

  // Entry of the last write that dispatch joined or opened. Its wait does not count while the next write accepted
  // at the port is on its way to dispatch, so that writes accepted back to back join one entry whatever holds them
  // up: a full pending-write buffer, the mapper or the rebuild steps ahead of them. A request other than a write
  // waiting at d2, which may wait for this entry, and a fabric reset let the wait count.
  logic             last_write_valid;
  logic [5:0]       last_write_entry;
  logic             window_hold;
  logic [ENTRIES-1:0] e_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      window_hold <= 1'b0;
    end else begin
      if (d2_join || (d2_new_owner && !d2_rebuild)) begin
        last_write_valid <= 1'b1;
      end
      window_hold <= (write_behind | d2_valid) & ~(d2_valid & ~d2_write) & ~quiesce;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_join || (d2_new_owner && !d2_rebuild)) begin
      last_write_entry <= d2_new_owner ? entry_free : d2_owner_index;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      e_hold[e] = window_hold & last_write_valid & (last_write_entry == 6'(e));
    end
  end

  // Own response register and hit lookups
  logic own_busy;
  logic hit_pending;
  logic plan_error;
  logic solve_to_response;

  assign own_busy = own_valid | hit_pending;

  // Decide the request at d2
  logic d2_respond;
  logic d2_hit;
  logic d2_issue_read;
  logic d2_new_owner;
  logic d2_join;
  logic d2_new_read_entry;
  logic d2_drop_slot;
  logic d2_rebuild_done;
  logic [1:0] d2_status;
  logic [CHANNELS-1:0] port_busy;
  logic                read_hold;
  logic read_entry_waiting;
  logic d2_wants_own;
  logic d2_too_many_lost;

  always_comb begin
    d2_done = 1'b0;
    d2_respond = 1'b0;
    d2_hit = 1'b0;
    d2_issue_read = 1'b0;
    d2_new_owner = 1'b0;
    d2_join = 1'b0;
    d2_new_read_entry = 1'b0;
    d2_drop_slot = 1'b0;
    d2_rebuild_done = 1'b0;
    d2_status = ST_OK;
    if (d2_valid && !quiesce) begin
      if (d2_rebuild) begin
        // Take the stripe's entry once it is free
        if (!d2_in_range) begin
          d2_done = 1'b1;
          d2_rebuild_done = 1'b1;
        end else if (d2_owner_rebuild == '0 && (d2_owner_write == '0 || d2_owner_held) && entry_free_dispatch) begin
          d2_done = 1'b1;
          d2_new_owner = 1'b1;
        end
      end else if (!d2_in_range) begin
        // Answer an address out of range with an error
        if (!own_busy && !plan_error) begin
          d2_done = 1'b1;
          d2_respond = 1'b1;
          d2_drop_slot = d2_write;
          d2_status = ST_ERROR;
        end
      end else if (d2_write) begin
        // Join the open entry, open a new one, or wait for a closed one
        if (!own_busy && !plan_error) begin
          if (d2_has_owner && d2_joinable) begin
            d2_done = 1'b1;
            d2_join = 1'b1;
            d2_respond = 1'b1;
          end else if (!d2_has_owner && entry_free_dispatch) begin
            d2_done = 1'b1;
            d2_new_owner = 1'b1;
            d2_respond = 1'b1;
          end
        end
      end else if (d2_line_pending && !d2_retry) begin
        // Answer a read of a pending line from the buffer, clear of the buffer reads of a landed line
        // A commit releases the entry's slots before the lookup of the next cycle, so a hit waits it out
        if (!own_busy && !plan_error && !line_valid && !(land_valid && land_combine) && !buffer_claim_soon
            && !hand_finish) begin
          d2_done = 1'b1;
          d2_hit = 1'b1;
        end
      end else if (d2_degraded) begin
        // Rebuild the line from its stripe, or fail with three unknown lines
        if (d2_too_many_lost) begin
          if (!own_busy && !plan_error) begin
            d2_done = 1'b1;
            d2_respond = 1'b1;
            d2_status = ST_ERROR;
          end
        end else if (entry_free_dispatch) begin
          d2_done = 1'b1;
          d2_new_read_entry = 1'b1;
        end
      end else begin
        // Send a healthy read to its channel
        if (track_ok && ((read_credit_ok & ~port_busy & d2_channel_onehot) != '0) && !read_entry_waiting) begin
          d2_done = 1'b1;
          d2_issue_read = 1'b1;
        end
      end
    end
  end

  assign d2_opened = d2_new_owner | d2_new_read_entry;

  // Requests at d2 that wait only for the response register keep the solve off it
  assign d2_too_many_lost = d2_lost_count > 4'd2 || (d2_lost_count == 4'd2 && !d2_unavailable_now[d2_channel]);
  assign d2_wants_own = d2_valid & ~d2_rebuild
                      & (~d2_in_range
                         | (d2_write & (d2_has_owner ? d2_joinable : entry_free_dispatch))
                         | (~d2_write & d2_line_pending & ~d2_retry)
                         | (~d2_write & ~(d2_line_pending & ~d2_retry) & d2_degraded & d2_too_many_lost));
  assign dispatch_idle = ~d2_valid;

  // Record healthy reads in the tracker
  assign track_alloc = d2_issue_read;
  assign track_tag = d2_tag;
  assign track_stripe = d2_stripe;
  assign track_channel = d2_channel;

  // Slot lookups one cycle after the decision: hit read and replaced line
  logic       h1_hit;
  logic [5:0] h1_entry;
  logic [2:0] h1_index;
  logic [SLOTS-1:0] h1_match;
  logic [5:0] h1_slot;
  logic       h1_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_hit <= 1'b0;
      h1_join <= 1'b0;
    end else begin
      h1_hit <= d2_hit;
      h1_join <= d2_join | d2_new_owner & ~d2_rebuild;
    end
  end

  always_ff @(posedge clk) begin
    h1_entry <= d2_new_owner ? entry_free : d2_owner_index;
    h1_index <= d2_index;
    h1_new_slot <= d2_slot;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      h1_match[s] = slot_live[s] & (slot_entry[s] == h1_entry) & (slot_index[s] == h1_index);
    end
  end

  assign h1_slot = encode64(h1_match);
  assign h1_found = |h1_match;

  // Record the joined line on the slot's gated clock; the line it replaces is released
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic clk_slot;

    raim_clk_gate u_gate (
      .clk         (clk),
      .enable      (h1_join & (h1_new_slot == 6'(s))),
      .test_enable (scan_en),
      .clk_gated   (clk_slot)
    );

    logic [5:0] entry;
    logic [2:0] index;

    always_ff @(posedge clk_slot) begin
      entry <= h1_entry;
      index <= h1_index;
    end

    assign slot_entry[s] = entry;
    assign slot_index[s] = index;
  end

  //--------------------------------------------------------------------------
  // Planner: one entry at a time picks its reads and issues them
  //--------------------------------------------------------------------------
  logic [ENTRIES-1:0] plan_ready;
  logic [ENTRIES-1:0] plan_pick;
  logic               planner_busy;
  logic [1:0]         planner_step;
  logic [5:0]         planner_entry;
  logic [1:0]         planner_kind;
  logic [STRIPE_BITS-1:0] planner_stripe;
  logic [2:0]         planner_rotation;
  logic [5:0]         planner_pending;
  logic [2:0]         planner_target;
  logic [TAG_BITS-1:0] planner_tag;
  logic [7:0]         planner_lost_ch;
  logic [7:0]         planner_read_ch;
  logic               planner_fail;
  logic               planner_wait;
  logic               planner_fused;
  logic               planner_prebuild;
  logic               planner_prebuilt;
  logic [7:0]         planner_prebuilt_lost;
  logic               planner_keep_q;
  logic               planner_clear_late;
  logic [7:0]         planner_issue_now;
  logic               planner_done;
  logic               hand_active;
  logic               planner_issued;
  logic [STRIPE_BITS-1:0] hand_stripe;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      plan_ready[e] = e_valid[e] & (e_state[e] == STATE_PLAN) & ~plan_hold[e];
    end
  end

  // Pick in turn after the entry planned last, so that entries that keep waiting do not starve the rest
  logic [ENTRIES-1:0] plan_after;
  logic [ENTRIES-1:0] plan_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      plan_after[e] = plan_ready[e] & (6'(e) > planner_entry);
    end
  end
  assign plan_next = (plan_after != '0) ? lowest64(plan_after) : lowest64(plan_ready);

  // Skip an entry that cannot be planned yet, and retry it at the next tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_hold <= '0;
      plan_pick <= '0;
    end else begin
      plan_pick <= plan_next;
      if (tick) begin
        plan_hold <= '0;
      end else if (planner_done && planner_wait) begin
        plan_hold[planner_entry] <= 1'b1;
      end
    end
  end

  // Step 0 fetches the entry, step 1 plans, step 2 issues
  logic planner_start;

  assign planner_start = ~planner_busy & |(plan_pick & plan_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      planner_busy <= 1'b0;
      planner_step <= '0;
    end else if (planner_start) begin
      planner_busy <= 1'b1;
      planner_step <= 2'd0;
    end else if (planner_busy) begin
      if (planner_step != 2'd2) begin
        planner_step <= planner_step + 2'd1;
      end
      if (planner_done) begin
        planner_busy <= 1'b0;
      end
    end
  end

  // One read port of the entry table serves the planner and the final stage; the planner goes first
  logic                   fetch_planner;
  logic                   fetch_final;
  logic [5:0]             fetch_entry;
  logic [1:0]             fetch_kind;
  logic [STRIPE_BITS-1:0] fetch_stripe;
  logic [2:0]             fetch_rotation;
  logic [5:0]             fetch_pending;
  logic [2:0]             fetch_target;
  logic [TAG_BITS-1:0]    fetch_tag;

  assign fetch_planner = planner_busy & (planner_step == 2'd0);
  assign fetch_final = final_busy & (final_step == 2'd0) & ~fetch_planner;
  assign fetch_entry = fetch_planner ? planner_entry : final_entry;
  assign fetch_kind = e_kind[fetch_entry];
  assign fetch_stripe = e_stripe[fetch_entry];
  assign fetch_rotation = e_rotation[fetch_entry];
  assign fetch_pending = e_pending[fetch_entry];
  assign fetch_target = e_target[fetch_entry];
  assign fetch_tag = e_tag[fetch_entry];

  // Reset the round-robin pointer, which the next pick reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      planner_entry <= '0;
    end else if (planner_start) begin
      planner_entry <= encode64(plan_pick);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_planner) begin
      planner_kind <= fetch_kind;
      planner_stripe <= fetch_stripe;
      planner_rotation <= fetch_rotation;
      planner_pending <= fetch_pending;
      planner_target <= fetch_target;
      planner_tag <= fetch_tag;
      planner_issued <= e_issued[planner_entry];
      planner_prebuilt <= e_prebuilt[planner_entry];
      planner_prebuilt_lost <= e_lost[planner_entry];

      // Take the entry's bit of the hand-over's read mask as it stands in the plan step, a cycle ahead, to keep
      // the 64-way select off the plan's path
      planner_in_hand_reads <= hand_read_mask_next[planner_entry];
    end
  end

  // Channels unavailable for the planned stripe, but for the replaced channels, whose lines are unavailable only at
  // or above the rebuild pointer
  logic [7:0] planner_lost_base;
  logic       planner_above;

  assign planner_lost_base = erased_mask | changing_mask | in_reset_mask;
  assign planner_above = planner_stripe >= rebuild_pointer;

  // Clear the partials of a rebuilt entry in the first issue cycle, once the plan has decided against keeping them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      planner_clear_late <= 1'b0;
    end else begin
      planner_clear_late <= planner_busy & (planner_step == 2'd1) & planner_prebuilt;
    end
  end

  // A plan of the reads from a set of unavailable channels
  typedef struct packed {
    logic [7:0] lost_ch;
    logic [7:0] read_ch;
    logic       fail;
    logic       wait_now;
    logic       fused;
    logic       prebuild;
    logic       keep;
  } plan_t;

  function automatic plan_t plan_for(input logic [7:0] lost_ch);
    plan_t      plan;
    logic [7:0] lost_roles;
    logic [5:0] lost_data;
    logic [7:0] read_roles;
    logic       fail;
    logic       wait_now;
    logic [7:0] changing_roles;
    logic [7:0] needed_roles;
    logic       fused;
    logic       prebuild;
    logic       keep;
    lost_roles = to_roles(lost_ch, planner_rotation);
    lost_data = lost_roles[7:2];

    // Keep the rebuilt lost line in the partials while the lost channels stay the same and it is still not written
    keep = (planner_kind == KIND_WRITE) & planner_prebuilt & (lost_ch == planner_prebuilt_lost)
         & ((lost_data & ~planner_pending) != 6'd0);

    needed_roles = '0;
    fused = 1'b0;
    prebuild = 1'b0;
    read_roles = '0;
    fail = 1'b0;
    wait_now = 1'b0;
    changing_roles = to_roles(changing_mask, planner_rotation);
    case (planner_kind)
      KIND_WRITE: begin
        if (((planner_pending & lost_data) != 6'd0 && count_bits(lost_roles) <= 4'd2)
            || planner_pending == 6'b111111) begin
          // Form the parity from every data line when a pending line is lost
          read_roles = {~planner_pending, 2'b00};
          if ((lost_data & ~planner_pending) != 6'd0 && !keep) begin
            // A data line that is not written is lost too: rebuild it into the partials first from every line
            read_roles = 8'hff;
            prebuild = 1'b1;
          end
          needed_roles = 8'hff;
        end else begin
          // Read-modify-write of the pending lines and the parity that can be read
          read_roles = {planner_pending, 2'b11};
          needed_roles = {planner_pending, 2'b11};
          fused = 1'b1;

          // With three lines unknown the old data of a lost pending line cannot be rebuilt, so the line is dropped,
          // and nothing is read, added or written for it. Such a plan first waits out a grade change anywhere in
          // the stripe, which may end the third loss.
          if ((planner_pending & lost_data) != 6'd0) begin
            needed_roles = 8'hff;
          end
        end

        // Wait out a grade change of a channel that the update writes or reads, since it comes back
        if ((needed_roles & changing_roles) != 8'd0) begin
          wait_now = 1'b1;
        end

        // Wait while a rebuild holds the stripe, which would write back the old lines it rebuilt
        if (rebuild_busy && rebuild_busy_stripe == planner_stripe) begin
          wait_now = 1'b1;
        end
      end
      KIND_READ: begin
        lost_roles[planner_target + 3'd2] = 1'b1;
        fail = count_bits(lost_roles) > 4'd2;
        read_roles = ~lost_roles;

        // Wait out a hand-over of the stripe that started before this read opened, since it does not wait for
        // the read, whose request could then park at a busy channel and be overtaken by the hand-over's write
        if (!fail && hand_active && !planner_in_hand_reads && hand_stripe == planner_stripe) begin
          wait_now = 1'b1;
        end
      end
      default: begin
        fail = count_bits(lost_roles) > 4'd2;
        read_roles = ~lost_roles;
      end
    endcase
    read_roles = read_roles & ~lost_roles;
    plan.lost_ch = lost_ch;
    plan.read_ch = to_channels(read_roles, planner_rotation);
    plan.fail = fail;
    plan.wait_now = wait_now;
    plan.fused = fused;
    plan.prebuild = prebuild;
    plan.keep = keep;
    return plan;
  endfunction

  // Plan both ways, with the replaced channels' lines lost and with them available, beside the compare with the
  // rebuild pointer, which then picks one, so that the compare stays off the plan's path. Called from always_comb,
  // which also wakes on the registers that the function reads
  plan_t plan_above;
  plan_t plan_below;
  plan_t plan_now;

  always_comb begin
    plan_above = plan_for(planner_lost_base | replaced_mask);
  end

  always_comb begin
    plan_below = plan_for(planner_lost_base);
  end

  assign plan_now = planner_above ? plan_above : plan_below;

  // Plan the reads from the channels unavailable now
  always_ff @(posedge clk) begin
    if (planner_busy && planner_step == 2'd1) begin
      planner_lost_ch <= plan_now.lost_ch;
      planner_read_ch <= plan_now.read_ch;
      planner_fail <= plan_now.fail;
      planner_wait <= plan_now.wait_now;
      planner_fused <= plan_now.fused;
      planner_prebuild <= plan_now.prebuild;
      planner_keep_q <= plan_now.keep;
    end else if (planner_busy && planner_step == 2'd2) begin
      planner_read_ch <= planner_read_ch & ~planner_issue_now & ~lost_now;
    end
  end

  // Stripe of the rebuild entry, one at a time

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_busy <= 1'b0;
    end else if (d2_new_owner && d2_rebuild) begin
      rebuild_busy <= 1'b1;
    end else if (settle_done || rebuild_stripe_fail) begin
      rebuild_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_new_owner && d2_rebuild) begin
      rebuild_busy_stripe <= d2_stripe;
    end
  end

  // Issue reads as credits allow; a degraded read sends all of them in one cycle
  logic [CHANNELS-1:0] issue_ok;
  logic                planner_lost_late;
  logic                planner_atomic;
  logic                planner_issuing;

  assign planner_atomic = planner_kind == KIND_READ;
  assign issue_ok = read_credit_ok & ~port_busy & ~({CHANNELS{d2_issue_read}} & (CHANNELS'(1) << d2_channel)) & ~lost_now;

  // Drop the reads of a channel lost since the plan, and plan the entry again once the others are back
  assign lost_now = erased_mask | in_reset_mask | channel_reset_event;
  assign planner_lost_late = planner_issuing & ((planner_read_ch & lost_now) != '0);
  assign planner_issuing = planner_busy & (planner_step == 2'd2) & ~planner_fail & ~planner_wait & ~quiesce;
  assign read_entry_waiting = planner_issuing & planner_atomic;

  always_comb begin
    planner_issue_now = '0;
    if (planner_issuing) begin
      if (planner_atomic) begin
        if ((planner_read_ch & ~issue_ok) == 8'd0 && (planner_issued || !(hand_active && hand_reserved && hand_stripe == planner_stripe))) begin
          planner_issue_now = planner_read_ch;
        end
      end else begin
        planner_issue_now = planner_read_ch & issue_ok;
      end
    end
  end

  // A failed degraded read needs the response register
  assign plan_error = planner_busy & (planner_step == 2'd2) & planner_fail & (planner_kind == KIND_READ);
  assign planner_done = planner_busy & (planner_step == 2'd2)
                      & (planner_wait
                         | (planner_fail & ((planner_kind != KIND_READ) | ~own_busy))
                         | (~planner_fail & ((planner_read_ch & ~planner_issue_now) == 8'd0)));

  //--------------------------------------------------------------------------
  // Accumulate pipeline on the P and Q partials
  //--------------------------------------------------------------------------
  logic [1:0]             op_kind;
  logic [5:0]             op_entry;
  logic [2:0]             op_role;
  logic                   op_zero_p;
  logic                   op_zero_q;
  logic                   op_from_wbuf;
  logic                   op_to_response;
  logic                   op_response_first;
  logic                   op_issue;

  // Stage 1: SRAM low halves out, source line held
  logic [1:0]             s1_kind;
  logic [5:0]             s1_entry;
  logic [2:0]             s1_role;
  logic                   s1_zero_p;
  logic                   s1_zero_q;
  logic                   s1_from_wbuf;
  logic                   s1_to_response;
  logic                   s1_combine;

  // Stage 2: low half computed
  logic [1:0]             s2_kind;
  logic [5:0]             s2_entry;
  logic [2:0]             s2_role;
  logic                   s2_zero_p;
  logic                   s2_zero_q;
  logic                   s2_from_wbuf;
  logic                   s2_to_response;
  logic [HALF_BITS-1:0]   s2_acc_p;
  logic [HALF_BITS-1:0]   s2_acc_q;
  logic [HALF_BITS-1:0]   s2_source;
  logic [HALF_BITS-1:0]   s2_source_hi;
  logic                   s2_combine;
  logic                   s2_forward_p;
  logic                   s2_forward_q;

  // Stage 3: high half computed
  logic [1:0]             s3_kind;
  logic [5:0]             s3_entry;
  logic [2:0]             s3_role;
  logic                   s3_to_response;
  logic [HALF_BITS-1:0]   s3_acc_p;
  logic [HALF_BITS-1:0]   s3_acc_q;
  logic [HALF_BITS-1:0]   s3_source;

  // Results waiting to be written
  logic [5:0]             w_lo_entry;
  logic [HALF_BITS-1:0]   w_lo_p;
  logic [HALF_BITS-1:0]   w_lo_q;
  logic                   w_lo_valid;
  logic [5:0]             w_hi_entry;
  logic [HALF_BITS-1:0]   w_hi_p;
  logic [HALF_BITS-1:0]   w_hi_q;
  logic                   w_hi_valid;

  // Solve settings, fixed for the operation in flight
  logic                   solve_use_p;
  logic [2:0]             solve_exponent;
  logic [7:0]             solve_beta;
  logic                   solve_use_first;
  logic                   solve_target_first;
  logic                   s2_solve_use_p;
  logic [2:0]             s2_solve_exponent;
  logic [7:0]             s2_solve_beta;
  logic                   s2_solve_use_first;
  logic                   s1_response_first;
  logic                   s2_response_first;
  logic                   s3_response_first;

  // Partials macro ports
  logic                   part_lo_enable;
  logic                   part_lo_write;
  logic [5:0]             part_lo_addr;
  logic                   part_hi_enable;
  logic                   part_hi_write;
  logic [5:0]             part_hi_addr;
  logic [HALF_BITS-1:0]   ppart_lo_rdata;
  logic [HALF_BITS-1:0]   ppart_hi_rdata;
  logic [HALF_BITS-1:0]   qpart_lo_rdata;
  logic [HALF_BITS-1:0]   qpart_hi_rdata;

  // Read low halves when an operation may start, write them three cycles later
  // The read goes ahead of the final stage's buffer checks, and is unused when that operation does not start
  logic [5:0] part_read_entry;
  logic       part_read;

  assign part_read_entry = line_take_op ? line_entry : (hand_op_request ? hand_entry : final_entry);
  assign part_read = ~phase & (line_take_op | hand_op_request | final_op_request);

  always_comb begin
    part_lo_enable = 1'b0;
    part_lo_write = 1'b0;
    part_lo_addr = part_read_entry;
    if (w_lo_valid) begin
      part_lo_enable = 1'b1;
      part_lo_write = 1'b1;
      part_lo_addr = w_lo_entry;
    end else if (part_read) begin
      part_lo_enable = 1'b1;
    end
    part_hi_enable = 1'b0;
    part_hi_write = 1'b0;
    part_hi_addr = s1_entry;
    if (w_hi_valid) begin
      part_hi_enable = 1'b1;
      part_hi_write = 1'b1;
      part_hi_addr = w_hi_entry;
    end else if (s1_kind != 2'd0) begin
      part_hi_enable = 1'b1;
    end
  end

  raim_sram_64x256 u_ppart_lo (
    .clk(clk), .ce_in(part_lo_enable), .we_in(part_lo_write), .addr_in(part_lo_addr),
    .wd_in(w_lo_p), .rd_out(ppart_lo_rdata)
  );
  raim_sram_64x256 u_ppart_hi (
    .clk(clk), .ce_in(part_hi_enable), .we_in(part_hi_write), .addr_in(part_hi_addr),
    .wd_in(w_hi_p), .rd_out(ppart_hi_rdata)
  );
  raim_sram_64x256 u_qpart_lo (
    .clk(clk), .ce_in(part_lo_enable), .we_in(part_lo_write), .addr_in(part_lo_addr),
    .wd_in(w_lo_q), .rd_out(qpart_lo_rdata)
  );
  raim_sram_64x256 u_qpart_hi (
    .clk(clk), .ce_in(part_hi_enable), .we_in(part_hi_write), .addr_in(part_hi_addr),
    .wd_in(w_hi_q), .rd_out(qpart_hi_rdata)
  );

  // Stage registers
  logic s2_writes;
  logic s3_writes;
  logic forward_p_next;
  logic forward_q_next;

  // A readout passes the partials through unchanged, so its halves follow the same registers
  assign s2_writes = (s2_kind != 2'd0) & ~s2_to_response;
  assign s3_writes = (s3_kind != 2'd0) & ~s3_to_response;
  assign forward_p_next = (s1_kind != 2'd0) & s3_writes & (s3_entry == s1_entry) & ~s1_zero_p;
  assign forward_q_next = (s1_kind != 2'd0) & s3_writes & (s3_entry == s1_entry) & ~s1_zero_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_kind <= '0;
      s2_kind <= '0;
      s3_kind <= '0;
      w_lo_valid <= 1'b0;
      w_hi_valid <= 1'b0;
    end else begin
      s1_kind <= op_issue ? op_kind : 2'd0;
      s2_kind <= s1_kind;
      s3_kind <= s2_kind;
      w_lo_valid <= s2_writes;
      w_hi_valid <= s3_writes;
    end
  end

  logic [HALF_BITS-1:0] gf_out_p;
  logic [HALF_BITS-1:0] gf_out_q;

  always_ff @(posedge clk) begin
    s1_entry <= op_entry;
    s1_role <= op_role;
    s1_zero_p <= op_zero_p;
    s1_zero_q <= op_zero_q;
    s1_from_wbuf <= op_from_wbuf;
    s1_to_response <= op_to_response;
    s1_combine <= line_take_op & land_combine;

    // Solve settings reach s2 one cycle late; the final stage's fields hold for two cycles after its last issue
    s2_solve_use_p <= solve_use_p;
    s2_solve_exponent <= solve_exponent;
    s2_solve_beta <= solve_beta;
    s2_solve_use_first <= solve_use_first;
    s1_response_first <= op_response_first;

    // Register the macros' low halves and the source
    s2_entry <= s1_entry;
    s2_role <= s1_role;
    s2_zero_p <= s1_zero_p;
    s2_zero_q <= s1_zero_q;
    s2_from_wbuf <= s1_from_wbuf;
    s2_to_response <= s1_to_response;
    // Clear a partial that starts from zero as it is registered, and take no forwarded value for it
    s2_acc_p <= s1_zero_p ? '0 : ppart_lo_rdata;
    s2_acc_q <= s1_zero_q ? '0 : qpart_lo_rdata;
    s2_source <= s1_from_wbuf ? wbuf_lo_rdata : (land_data[HALF_BITS-1:0] ^ (s1_combine ? wbuf_lo_rdata : '0));
    s2_source_hi <= land_data[LINE_BITS-1:HALF_BITS];
    s2_combine <= s1_combine;
    s2_forward_p <= forward_p_next;
    s2_forward_q <= forward_q_next;
    s2_response_first <= s1_response_first;
    s3_response_first <= s2_response_first;

    // Register the macros' high halves
    s3_entry <= s2_entry;
    s3_role <= s2_role;
    s3_to_response <= s2_to_response;
    s3_acc_p <= s2_zero_p ? '0 : ppart_hi_rdata;
    s3_acc_q <= s2_zero_q ? '0 : qpart_hi_rdata;
    s3_source <= (s2_from_wbuf | s2_combine) ? (wbuf_hi_rdata ^ (s2_combine ? s2_source_hi : '0)) : s2_source_hi;

  end

  // Hold results for the write and for forwarding until the next result
  logic clk_result_lo;
  logic clk_result_hi;

  raim_clk_gate u_gate_result_lo (
    .clk         (clk),
    .enable      (s2_writes | own_solve_lo),
    .test_enable (scan_en),
    .clk_gated   (clk_result_lo)
  );

  raim_clk_gate u_gate_result_hi (
    .clk         (clk),
    .enable      (s3_writes | own_solve_hi),
    .test_enable (scan_en),
    .clk_gated   (clk_result_hi)
  );

  always_ff @(posedge clk_result_lo) begin
    w_lo_entry <= s2_entry;
    w_lo_p <= gf_out_p;
    w_lo_q <= gf_out_q;
  end

  always_ff @(posedge clk_result_hi) begin
    w_hi_entry <= s3_entry;
    w_hi_p <= gf_out_p;
    w_hi_q <= gf_out_q;
  end

  // Share one array: operations start two cycles apart, so the low half of one
  // and the high half of the previous never compute in the same cycle
  // Register the array's settings a cycle ahead from the stage before, and the half select in eight copies
  logic       next_high;
  logic [1:0] next_kind;
  logic [2:0] next_role;
  logic [7:0] gf_high;
  logic       gf_solving;
  logic [2:0] gf_exponent;
  logic       gf_use_p;
  logic       gf_use_q;
  logic [7:0] gf_beta;
  logic       gf_use_first;

  assign next_high = s2_kind != 2'd0;
  assign next_kind = next_high ? s2_kind : s1_kind;
  assign next_role = next_high ? s2_role : s1_role;

  // Choose each operand from four registers, the previous result of its half when it belongs to the same entry
  // and is not written yet, else the half's partial. The choice is registered a cycle ahead as one-hot selects,
  // in eight copies, so that the array starts from an AND-OR of registers.
  logic [7:0] take_w_hi_p;
  logic [7:0] take_s3_p;
  logic [7:0] take_w_lo_p;
  logic [7:0] take_s2_p;
  logic [7:0] take_w_hi_q;
  logic [7:0] take_s3_q;
  logic [7:0] take_w_lo_q;
  logic [7:0] take_s2_q;

  always_ff @(posedge clk) begin
    take_w_hi_p <= {8{next_high & s2_forward_p}};
    take_s3_p <= {8{next_high & ~s2_forward_p}};
    take_w_lo_p <= {8{~next_high & forward_p_next}};
    take_s2_p <= {8{~next_high & ~forward_p_next}};
    take_w_hi_q <= {8{next_high & s2_forward_q}};
    take_s3_q <= {8{next_high & ~s2_forward_q}};
    take_w_lo_q <= {8{~next_high & forward_q_next}};
    take_s2_q <= {8{~next_high & ~forward_q_next}};
  end

  always_ff @(posedge clk) begin
    gf_high <= {8{next_high}};
    gf_solving <= next_kind == OP_SOLVE;
    gf_exponent <= (next_kind == OP_SOLVE) ? (next_high ? s2_solve_exponent : solve_exponent)
                                           : ((next_role >= 3'd2) ? next_role - 3'd2 : 3'd0);
    gf_use_p <= (next_kind == OP_SOLVE) ? (next_high ? s2_solve_use_p : solve_use_p)
                                        : ((next_kind == OP_ACC) & (next_role != ROLE_Q));
    gf_use_q <= (next_kind == OP_ACC) & (next_role != ROLE_P);
    gf_beta <= next_high ? s2_solve_beta : solve_beta;
    gf_use_first <= next_high ? s2_solve_use_first : solve_use_first;
  end

  // Operands of the half in this cycle, each group of 32 bits on its own copy of the select
  logic [HALF_BITS-1:0] gf_acc_p;
  logic [HALF_BITS-1:0] gf_acc_q;
  logic [HALF_BITS-1:0] gf_source;

  for (genvar g = 0; g < 8; g++) begin : g_operand
    assign gf_acc_p[32*g +: 32] = ({32{take_w_hi_p[g]}} & w_hi_p[32*g +: 32])
                                | ({32{take_s3_p[g]}} & s3_acc_p[32*g +: 32])
                                | ({32{take_w_lo_p[g]}} & w_lo_p[32*g +: 32])
                                | ({32{take_s2_p[g]}} & s2_acc_p[32*g +: 32]);
    assign gf_acc_q[32*g +: 32] = ({32{take_w_hi_q[g]}} & w_hi_q[32*g +: 32])
                                | ({32{take_s3_q[g]}} & s3_acc_q[32*g +: 32])
                                | ({32{take_w_lo_q[g]}} & w_lo_q[32*g +: 32])
                                | ({32{take_s2_q[g]}} & s2_acc_q[32*g +: 32]);
    assign gf_source[32*g +: 32] = gf_high[g] ? s3_source[32*g +: 32] : s2_source[32*g +: 32];
  end

  raim_gf_array u_gf_array (
    .solving   (gf_solving),
    .exponent  (gf_exponent),
    .use_p     (gf_use_p),
    .use_q     (gf_use_q),
    .beta      (gf_beta),
    .use_first (gf_use_first),
    .acc_p     (gf_acc_p),
    .acc_q     (gf_acc_q),
    .source    (gf_source),
    .out_p     (gf_out_p),
    .out_q     (gf_out_q)
  );

  //--------------------------------------------------------------------------
  // Landed lines
  //--------------------------------------------------------------------------
  logic       final_op_wbuf;

  // Register each landed line with the buffer slot of its new data
  logic                 clk_land;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      land_match[s] = slot_live[s] & (slot_entry[s] == line_id[8:3]) & (3'(slot_index[s] + 3'd2) == line_id[2:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= line_valid;
    end
  end

  // Combine the old data of a line with its new data when the entry plans a read-modify-write
  always_ff @(posedge clk) begin
    land_id <= line_id;
    land_channel <= line_channel;
    land_bad <= line_bad;
    land_slot <= encode64(land_match);
    land_combine <= line_valid & e_fused[line_id[8:3]] & (line_id[2:1] != 2'b00) & (land_match != '0);
  end

  raim_clk_gate u_gate_land (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_land)
  );

  always_ff @(posedge clk_land) begin
    land_data <= line_data;
  end

  assign line_entry = land_id[8:3];
  assign line_role = land_id[2:0];
  // Drop a line by its entry as it arrives; a restart set in that cycle lets one line through, whose sum the new plan clears
  logic land_drop;

  always_ff @(posedge clk) begin
    land_drop <= line_bad | e_restart[line_id[8:3]] | ~e_valid[line_id[8:3]];
  end

  assign line_drop = land_valid & land_drop;

  // Take a landed line only on an operation slot; the select offers lines on odd cycles, which land on even ones
  // Leave a slot free for a readout that lost the previous one to a landed line
  logic hand_readout_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_readout_late <= 1'b0;
    end else begin
      hand_readout_late <= hand_op_request & ~hand_readout_go;
    end
  end

  // Keep the slot after the last parity half free for the next write's readout
  assign line_ready = ~phase & ~hand_readout_late & ~(hand_parity_hi & hand_next_valid & (hand_next_kind == KIND_WRITE));
  assign line_take_op = land_valid & ~line_drop;

  always_comb begin
    erase_event = '0;
    if (land_valid && land_bad) begin
      erase_event[land_channel] = 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Final stage: new data of each pending line, or the solve
  //--------------------------------------------------------------------------
  logic [ENTRIES-1:0] final_ready;
  logic [ENTRIES-1:0] final_pick;
  logic [1:0]         final_kind;
  logic [2:0]         final_rotation;
  logic [7:0]         final_lost;
  logic [2:0]         final_target;
  logic [TAG_BITS-1:0] final_tag;
  logic [STRIPE_BITS-1:0] final_stripe;
  logic [5:0]         final_pending;
  logic [SLOTS-1:0]   final_slots;
  logic [SLOTS-1:0]   final_slot_pick;
  logic               final_done;
  logic               final_init_p;
  logic               final_init_q;
  logic               final_prebuild;
  logic               final_first_sent;
  logic               final_second;
  logic               hand_next_room;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      final_ready[e] = e_valid[e] & (e_state[e] == STATE_READY);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pick <= '0;
    end else begin
      final_pick <= lowest64(final_ready & ~final_pick);
    end
  end

  logic final_start;

  assign final_start = ~final_busy & |(final_pick & final_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_busy <= 1'b0;
      final_step <= '0;
    end else if (final_start) begin
      final_busy <= 1'b1;
      final_step <= 2'd0;
    end else if (final_busy) begin
      if (final_step == 2'd1 || fetch_final) begin
        final_step <= final_step + 2'd1;
      end
      if (final_done) begin
        final_busy <= 1'b0;
      end
    end
  end

  // Fetch the entry and find its pending slots
  always_ff @(posedge clk) begin
    if (final_start) begin
      final_entry <= encode64(final_pick);
    end
    if (fetch_final) begin
      final_kind <= fetch_kind;
      final_rotation <= fetch_rotation;
      final_lost <= e_lost[final_entry];
      final_target <= fetch_target;
      final_tag <= fetch_tag;
      final_stripe <= fetch_stripe;
      final_pending <= fetch_pending;
      final_init_p <= e_init_p[final_entry];
      final_init_q <= e_init_q[final_entry];
      final_prebuild <= e_prebuild[final_entry];
      final_slots <= final_entry_slots & ~{SLOTS{e_fused[final_entry] | e_prebuild[final_entry]}};
    end else if (final_busy && final_step == 2'd2 && op_issue && op_from_wbuf) begin
      final_slots <= final_slots & ~final_slot_pick;
      final_init_p <= 1'b1;
      final_init_q <= 1'b1;
    end
  end

  // Count the two solves of a rebuilt lost line; the second one's settings apply from two cycles after the first
  always_ff @(posedge clk) begin
    if (fetch_final) begin
      final_first_sent <= 1'b0;
      final_second <= 1'b0;
    end else begin
      if (final_solve_go) begin
        final_first_sent <= 1'b1;
      end
      final_second <= final_first_sent;
    end
  end

  // Find the final stage's entry's slots once, for its operations and for the hand-over
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      final_entry_slots[s] = slot_live[s] & (slot_entry[s] == final_entry);
    end
  end

  // Pick the next slot a cycle ahead; operations start two cycles apart, so a fresh pick waits for each
  logic [5:0] final_slot;
  logic [2:0] final_role;

  always_ff @(posedge clk) begin
    final_slot_pick <= lowest64(final_slots);
    final_slot <= encode64(lowest64(final_slots));
    final_role <= slot_index[encode64(lowest64(final_slots))] + 3'd2;
  end

  // Claim the buffer port for the final stage's next operation a cycle ahead, so that hits keep off it
  // A landed line takes that slot; the hand-over's data lines start on the other cycles
  assign final_claim_soon = phase & final_busy & (final_step != 2'd0) & (final_kind == KIND_WRITE) & (final_slots != '0)
                          & ~line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_claim <= 1'b0;
    end else begin
      final_claim <= final_claim_soon;
    end
  end

  // Operation request of the final stage at step 2
  logic final_write;
  logic final_solve_ok;

  assign final_write = (final_kind == KIND_WRITE) & ~final_prebuild;
  assign final_solve_ok = (final_kind != KIND_READ) | (~own_busy & ~plan_error & ~d2_wants_own);
  assign final_op_request = final_busy & (final_step == 2'd2)
                          & (final_write ? (final_slots != '0) : final_solve_ok)
                          & (~final_prebuild | ~final_first_sent | final_second)
                          & (final_write | final_prebuild | hand_next_room | (final_kind == KIND_READ));
  assign final_op_wbuf = final_write;
  // A write's final stage ends in the cycle after its last operation
  assign final_done = final_busy & (final_step == 2'd2)
                    & (final_write ? (final_slots == '0) & hand_next_room
                                   : final_solve_go & (~final_prebuild | final_second));

  // Solve settings from the lost roles of the entry
  logic [2:0] solve_first_role;
  logic       solve_first_valid;

  always_comb begin
    logic [7:0] lost;
    logic [2:0] first_lost;
    logic [2:0] second_lost;
    logic [1:0] lost_count;
    logic [2:0] unwritten_lost;
    logic [5:0] unwritten_onehot;
    lost = to_roles(final_lost, final_rotation);
    if (final_kind == KIND_READ) begin
      lost[final_target + 3'd2] = 1'b1;
    end
    first_lost = '0;
    second_lost = '0;
    lost_count = '0;
    for (int role = 7; role >= 0; role--) begin
      if (lost[role]) begin
        second_lost = first_lost;
        first_lost = 3'(role);
        lost_count = lost_count + 2'd1;
      end
    end
    if (lost_count == 2'd1) begin
      second_lost = first_lost;
    end
    solve_use_p = 1'b0;
    solve_exponent = 3'd0;
    solve_beta = 8'd1;
    solve_use_first = 1'b0;
    solve_first_role = ROLE_Q;
    solve_first_valid = 1'b0;
    unwritten_onehot = lost[7:2] & ~final_pending;
    unwritten_lost = '0;
    for (int index = 0; index < 6; index++) begin
      if (unwritten_onehot[index]) begin
        unwritten_lost = unwritten_lost | 3'(index);
      end
    end
    if (final_prebuild) begin
      // Two lost data lines: the written one into the Q partial and the unwritten one into the P partial,
      // then the unwritten one again with the Q partial cleared, which leaves its own P and Q terms
      solve_use_p = 1'b1;
      solve_exponent = unwritten_lost;
      solve_beta = final_second ? 8'd1 : gf_inv_pair(first_lost - 3'd2, second_lost - 3'd2);
      solve_use_first = ~final_second;
    end else if (lost_count == 2'd1) begin
      solve_first_valid = first_lost == ROLE_Q;
    end else if (first_lost == ROLE_P && second_lost == ROLE_Q) begin
      solve_first_valid = 1'b1;
    end else if (first_lost == ROLE_P) begin
      // Data line and P: the line from Q, then P
      solve_beta = gf_inv_pow(second_lost - 3'd2);
      solve_use_first = 1'b1;
      solve_first_role = second_lost;
      solve_first_valid = 1'b1;
    end else if (first_lost == ROLE_Q) begin
      // Data line and Q: the line from P, then Q
      solve_use_p = 1'b1;
      solve_exponent = second_lost - 3'd2;
      solve_first_valid = 1'b1;
    end else begin
      // Two data lines: the 2x2 solve
      solve_use_p = 1'b1;
      solve_exponent = second_lost - 3'd2;
      solve_beta = gf_inv_pair(first_lost - 3'd2, second_lost - 3'd2);
      solve_use_first = 1'b1;
      solve_first_role = first_lost;
      solve_first_valid = 1'b1;
    end
    solve_target_first = solve_first_valid & (solve_first_role == final_target + 3'd2);
  end

  //--------------------------------------------------------------------------
  // Hand-over: load data, P and Q, then commit them together
  //--------------------------------------------------------------------------
  logic [1:0]          hand_kind;
  logic [2:0]          hand_rotation;
  logic [7:0]          hand_lost;
  logic [5:0]          hand_pending;
  logic [SLOTS-1:0]    hand_slots;
  logic [SLOTS-1:0]    hand_all_slots;
  logic [1:0]          hand_step;
  logic                hand_start;
  logic                hand_readout_done;
  logic [CHANNELS-1:0] hand_writable;

  // A reserved hand-over runs to its commit, so only a reserved one is loading
  assign handover_idle = ~(hand_active & hand_reserved);
  assign hand_writable = ~erased_mask & ~in_reset_mask;

  // Next entry from the final stage, waiting for the hand-over

  assign hand_next_load = final_done & (final_kind != KIND_READ) & ~final_prebuild;
  assign hand_next_room = ~hand_next_valid | hand_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_next_valid <= 1'b0;
    end else if (hand_next_load) begin
      hand_next_valid <= 1'b1;
    end else if (hand_start) begin
      hand_next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_next_load) begin
      hand_next_entry <= final_entry;
      hand_next_kind <= final_kind;
      hand_next_rotation <= final_rotation;
      hand_next_lost <= final_lost;
      hand_next_stripe <= final_stripe;
      hand_next_pending <= final_pending;
      hand_next_slots <= final_entry_slots;
    end
  end

  // Start the next hand-over, at the latest in the commit cycle of the previous one
  assign hand_start = hand_next_valid & (~hand_active | hand_finish);

  // Match the queued hand-over's data lines against the reads still out
  assign hold_load = hand_next_load;
  assign hold_stripe = final_stripe;
  assign hold_channels = (final_kind == KIND_WRITE) ? to_channels({final_pending, 2'b00}, final_rotation) : '0;
  assign hold_start = hand_start;

  always_ff @(posedge clk) begin
    if (hand_start) begin
      hand_entry <= hand_next_entry;
      hand_kind <= hand_next_kind;
      hand_rotation <= hand_next_rotation;
      hand_lost <= hand_next_lost;
      hand_stripe <= hand_next_stripe;
      hand_pending <= hand_next_pending;
      hand_all_slots <= hand_next_slots;
      hand_write_channels <= to_channels({hand_next_pending, 2'b11}, hand_next_rotation);
    end
  end

  // Channels written: data lines and parity, or the rebuilt lines of replaced channels
  logic [7:0] hand_lost_roles;

  assign hand_lost_roles = to_roles(hand_lost, hand_rotation);

  // Rebuilt lines: the second result sits in the P partial, the first in the Q partial
  logic [2:0] hand_first_channel;
  logic [2:0] hand_second_channel;
  logic       hand_first_valid;
  logic       hand_second_valid;

  always_comb begin
    logic [2:0] first_lost;
    logic [2:0] second_lost;
    logic [1:0] lost_count;
    first_lost = '0;
    second_lost = '0;
    lost_count = '0;
    for (int role = 7; role >= 0; role--) begin
      if (hand_lost_roles[role]) begin
        second_lost = first_lost;
        first_lost = 3'(role);
        lost_count = lost_count + 2'd1;
      end
    end
    if (lost_count == 2'd1) begin
      second_lost = first_lost;
    end
    hand_first_valid = 1'b1;
    hand_second_valid = 1'b1;
    if (hand_kind == KIND_WRITE) begin
      hand_first_channel = hand_rotation + 3'd1;
      hand_second_channel = hand_rotation;
    end else if (lost_count == 2'd1) begin
      hand_first_channel = hand_rotation + first_lost;
      hand_second_channel = hand_rotation + first_lost;
      hand_first_valid = first_lost == ROLE_Q;
      hand_second_valid = first_lost != ROLE_Q;
    end else if (first_lost == ROLE_P && second_lost != ROLE_Q) begin
      hand_first_channel = hand_rotation + second_lost;
      hand_second_channel = hand_rotation;
    end else if (first_lost == ROLE_Q) begin
      hand_first_channel = hand_rotation + 3'd1;
      hand_second_channel = hand_rotation + second_lost;
    end else if (first_lost == ROLE_P) begin
      hand_first_channel = hand_rotation + 3'd1;
      hand_second_channel = hand_rotation;
    end else begin
      hand_first_channel = hand_rotation + first_lost;
      hand_second_channel = hand_rotation + second_lost;
    end
  end

  // Sequence: readout, parity halves on the two buses, data lines, commit
  logic [CHANNELS-1:0] hand_targets;
  logic                hand_data_go;
  logic [2:0]          hand_data_channel;
  logic [5:0]          hand_data_slot;
  logic [SLOTS-1:0]    hand_slot_pick;
  logic                hand_data_q;
  logic                hand_data_hi;
  logic [2:0]          hand_data_channel_q;
  logic [2:0]          hand_data_channel_hi;
  logic                hand_parity_lo;
  logic                hand_clear;
  logic                hand_readouts;
  logic                hand_stream_pass;
  logic                hand_collide;
  logic                hand_send_first;
  logic                hand_send_second;

  // Two rebuilt lines for channels on one bus go out in two readouts
  // Register the decode of the result channels; the readout comes at least one cycle after the hand-over starts
  logic [2:0] hand_first_channel_q;
  logic [2:0] hand_second_channel_q;
  logic       hand_first_send_q;
  logic       hand_second_send_q;

  always_ff @(posedge clk) begin
    hand_first_channel_q <= hand_first_channel;
    hand_second_channel_q <= hand_second_channel;
    hand_first_send_q <= hand_first_valid & hand_targets[hand_first_channel];
    hand_second_send_q <= hand_second_valid & hand_targets[hand_second_channel];
    hand_collide <= hand_first_valid & hand_second_valid & hand_targets[hand_first_channel]
                  & hand_targets[hand_second_channel] & (hand_first_channel[0] == hand_second_channel[0])
                  & (hand_first_channel != hand_second_channel);
  end

  assign hand_send_first = hand_first_send_q & (~hand_collide | ~hand_stream_pass);
  assign hand_send_second = hand_second_send_q & (~hand_collide | hand_stream_pass);

  // Rotate the data and parity roles once, as the hand-over starts
  logic [CHANNELS-1:0] hand_targets_open;
  logic [CHANNELS-1:0] hand_targets_fixed;

  assign hand_targets_open = ((hand_kind == KIND_WRITE) ? (hand_write_channels & ~hand_lost)
                                                        : (hand_lost & replaced_mask))
                           & hand_writable;

  // Fix the targets when the hand-over reserves, where its loading starts. A channel erased during loading still
  // takes its whole line and the commit, because a partition left with part of a write, or with a write that is
  // never committed, stalls. A channel reset clears its partition anyway.
  always_ff @(posedge clk) begin
    if (!hand_reserved) begin
      hand_targets_fixed <= hand_targets_open;
    end
  end

  assign hand_targets = hand_reserved ? hand_targets_fixed : hand_targets_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_active <= 1'b0;
      hand_step <= '0;
      hand_reserved <= 1'b0;
      hand_readout_done <= 1'b0;
      hand_readouts <= 1'b0;
      hand_stream_pass <= 1'b0;
      hand_data_q <= 1'b0;
      hand_data_hi <= 1'b0;
      hand_parity_lo <= 1'b0;
      hand_parity_hi <= 1'b0;
    end else begin
      hand_data_q <= hand_data_go;
      hand_data_hi <= hand_data_q;
      hand_parity_lo <= (s2_kind == OP_READOUT);
      hand_parity_hi <= hand_parity_lo;
      if (hand_start) begin
        hand_active <= 1'b1;
        hand_step <= 2'd0;
        hand_reserved <= 1'b0;
        hand_readout_done <= 1'b0;
        hand_readouts <= 1'b0;
        hand_stream_pass <= 1'b0;
      end else if (hand_active) begin
        if (hand_step != 2'd2) begin
          hand_step <= hand_step + 2'd1;
        end
        if (hand_clear) begin
          hand_reserved <= 1'b1;
        end
        if (hand_readout_go && (!hand_collide || hand_readouts == 1'b1 || hand_kind == KIND_WRITE)) begin
          hand_readout_done <= 1'b1;
        end
        if (hand_readout_go) begin
          hand_readouts <= 1'b1;
        end
        if (hand_parity_hi) begin
          hand_stream_pass <= 1'b1;
        end
        if (hand_finish) begin
          hand_active <= 1'b0;
        end
      end
    end
  end

  // Reserve the targets' credits once; a reserved hand-over runs to its commit, also through a stop
  // The check counts only until the hand-over is reserved, so it takes the open set, clear of the fixed set's select
  assign hand_clear = ((hand_targets_open & (changing_mask | ~req_credit_ok)) == '0) & ~read_hold & ~track_hold
                    & ~quiesce;
  // A write's readout may go in the first cycle; a rebuild's waits for its registered collision check
  assign hand_op_request = hand_active & ~hand_readout_done & ((hand_step != 2'd0) | (hand_kind == KIND_WRITE))
                         & (hand_reserved | hand_clear);

  // Keep the pick and its slot registered; the next one is found from registers and only taken on a send
  logic [SLOTS-1:0] hand_slots_first;
  logic [SLOTS-1:0] hand_slots_rest;
  logic [2:0]       hand_data_index;

  assign hand_slots_first = (hand_next_kind == KIND_WRITE) ? hand_next_slots : '0;
  assign hand_slots_rest = hand_slots & ~hand_slot_pick;

  // Form the pick after a send and the first pick of the next hand-over, each with its line's index by an AND-OR
  // on the one-hot pick, so that the late send only selects the result. A send and a start never meet, because
  // a hand-over starts only once no line is left to send.
  logic [SLOTS-1:0] rest_pick;
  logic [2:0]       rest_index;
  logic [SLOTS-1:0] first_pick;
  logic [2:0]       first_index;

  assign rest_pick = lowest64(hand_slots_rest);
  assign first_pick = lowest64(hand_slots_first);

  always_comb begin
    rest_index = '0;
    first_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rest_index = rest_index | ({3{rest_pick[slot]}} & slot_index[slot]);
      first_index = first_index | ({3{first_pick[slot]}} & slot_index[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (hand_data_go) begin
      hand_slots <= hand_slots_rest;
      hand_slot_pick <= rest_pick;
      hand_data_slot <= encode64(rest_pick);
      hand_data_index <= rest_index;
    end else if (hand_start) begin
      hand_slots <= hand_slots_first;
      hand_slot_pick <= first_pick;
      hand_data_slot <= encode64(first_pick);
      hand_data_index <= first_index;
    end
    if (hand_data_go) begin
      hand_data_channel_q <= hand_data_channel;
    end
    hand_data_channel_hi <= hand_data_channel_q;
  end

  // A hand-over with lines to send holds the buffer port against hits, in its first cycle and once reserved; intake goes first
  assign hand_data_claim = hand_active & (hand_slots != '0) & (hand_reserved | (hand_step == 2'd0));
  assign buffer_claim_soon = final_claim_soon | final_claim | hand_data_claim;

  // Data lines go out beside the readout, one every two cycles, clear of the parity halves on the buses
  assign hand_data_channel = hand_rotation + 3'd2 + hand_data_index;
  assign hand_data_go = hand_data_want & ~intake_valid;
  assign hand_data_want = hand_data_claim & (hand_reserved | hand_clear) & ~hand_parity_lo
                      & (s1_kind != OP_READOUT) & (s2_kind != OP_READOUT)
                      & (hand_slots != '0) & ~(hand_data_q & (hand_data_channel[0] == hand_data_channel_q[0]))
                      & ~final_wbuf_want & ~h1_hit_read & ~(land_valid & land_combine);

  assign hand_readout_go = op_issue & (op_kind == OP_READOUT);
  // Commit in the cycle after the last write half, and free the hand-over with it
  assign hand_finish = hand_active & hand_readout_done & ~hand_parity_lo & ~hand_parity_hi
                     & (s1_kind != OP_READOUT) & (s2_kind != OP_READOUT)
                     & (hand_slots == '0) & ~hand_data_q & ~hand_data_hi & (hand_step != 2'd0);

  //--------------------------------------------------------------------------
  // Operation select: hand-over readout, landed lines, then final operations
  //--------------------------------------------------------------------------
  // A final buffer read waits for the fabric port's intake, which is late, so nothing else waits for that read
  logic final_slot_free;
  logic final_solve_go;
  logic final_wbuf_want;
  logic final_wbuf_go;

  assign final_slot_free = ~phase & ~line_take_op & ~hand_op_request & final_op_request;
  assign final_solve_go = final_slot_free & ~final_op_wbuf;
  assign final_wbuf_want = final_slot_free & final_op_wbuf & final_claim & ~h1_hit_read;
  assign final_wbuf_go = final_wbuf_want & ~intake_valid;

  always_comb begin
    op_issue = 1'b0;
    op_kind = 2'd0;
    op_entry = line_entry;
    op_role = line_role;
    op_zero_p = 1'b0;
    op_zero_q = 1'b0;
    op_from_wbuf = 1'b0;
    op_to_response = 1'b0;
    op_response_first = 1'b0;
    if (!phase) begin
      if (line_take_op) begin
        op_issue = 1'b1;
        op_kind = OP_ACC;
        op_zero_p = ~e_init_p[line_entry];
        op_zero_q = ~e_init_q[line_entry];
      end else if (hand_op_request) begin
        op_issue = 1'b1;
        op_kind = OP_READOUT;
        op_entry = hand_entry;
      end else if (final_solve_go || final_wbuf_go) begin
        op_issue = 1'b1;
        op_kind = final_write ? OP_ACC : OP_SOLVE;
        op_entry = final_entry;
        op_role = final_write ? final_role : 3'd0;
        op_zero_p = ~final_init_p;
        op_zero_q = ~final_init_q | (final_prebuild & final_second);
        op_from_wbuf = final_write;
        op_to_response = ~final_write & (final_kind == KIND_READ);
        op_response_first = solve_target_first;
      end
    end
  end

  assign solve_to_response = final_solve_go & (final_kind == KIND_READ);

  //--------------------------------------------------------------------------
  // Write buffer port: intake, hit reads, final and hand-over reads
  //--------------------------------------------------------------------------
  logic [5:0] s1_slot;
  logic [5:0] hand_data_slot_q;
  logic       hit_hi;
  logic       hit_data_valid;

  assign h1_hit_read = h1_hit;

  always_ff @(posedge clk) begin
    s1_slot <= (line_take_op & land_combine) ? land_slot : final_slot;
    hand_data_slot_q <= hand_data_slot;
  end

  always_comb begin
    wbuf_lo_enable = 1'b0;
    wbuf_lo_write = 1'b0;
    wbuf_lo_addr = intake_slot;
    wbuf_hi_enable = 1'b0;
    wbuf_hi_write = 1'b0;
    wbuf_hi_addr = intake_slot;
    // Select the late intake last, over the reads that yield to it
    if (line_take_op && land_combine) begin
      wbuf_lo_enable = 1'b1;
      wbuf_lo_addr = land_slot;
    end else if (h1_hit_read) begin
      wbuf_lo_enable = 1'b1;
      wbuf_lo_addr = h1_slot;
      wbuf_hi_enable = 1'b1;
      wbuf_hi_addr = h1_slot;
    end else if (hand_data_want) begin
      wbuf_lo_enable = 1'b1;
      wbuf_lo_addr = hand_data_slot;
    end else if (final_wbuf_want) begin
      wbuf_lo_enable = 1'b1;
      wbuf_lo_addr = final_slot;
    end
    if (intake_valid) begin
      wbuf_lo_enable = 1'b1;
      wbuf_lo_write = 1'b1;
      wbuf_lo_addr = intake_slot;
      wbuf_hi_enable = 1'b1;
      wbuf_hi_write = 1'b1;
      wbuf_hi_addr = intake_slot;
    end else begin
      if (!h1_hit_read) begin
        if (hand_data_q) begin
          wbuf_hi_enable = 1'b1;
          wbuf_hi_addr = hand_data_slot_q;
        end else if (s1_kind == OP_ACC && (s1_from_wbuf || s1_combine)) begin
          wbuf_hi_enable = 1'b1;
          wbuf_hi_addr = s1_slot;
        end
      end
    end
  end

  // Keep intake off the cycles whose buffer reads are already committed or claimed, from registers alone
  assign intake_ready = ~h1_hit & ~hand_data_q & ~((s1_kind == OP_ACC) & (s1_from_wbuf | s1_combine))
                      & ~(land_valid & land_combine) & ~quiesce;

  //--------------------------------------------------------------------------
  // Channel buses: requests and write halves
  //--------------------------------------------------------------------------
  logic [1:0][HALF_BITS-1:0] bus_next;
  logic [CHANNELS-1:0]       wr_next;
  logic [CHANNELS-1:0]       hand_req_now;

  always_comb begin
    hand_req_now = '0;
    wr_next = '0;
    bus_next[0] = wbuf_lo_rdata;
    bus_next[1] = wbuf_lo_rdata;

    // Parity or rebuilt halves from the readout
    if (hand_parity_lo || hand_parity_hi) begin
      if (hand_send_first) begin
        wr_next[hand_first_channel_q] = 1'b1;
        hand_req_now[hand_first_channel_q] = hand_parity_lo;
        bus_next[hand_first_channel_q[0]] = hand_parity_lo ? stream_q : stream_q_hi;
      end
      if (hand_send_second) begin
        wr_next[hand_second_channel_q] = 1'b1;
        hand_req_now[hand_second_channel_q] = hand_parity_lo;
        bus_next[hand_second_channel_q[0]] = hand_parity_lo ? stream_p : stream_p_hi;
      end
    end

    // Data line halves from the buffer
    // A line's low half and the previous line's high half share a cycle on the two buses
    if (hand_data_q) begin
      if (hand_targets[hand_data_channel_q]) begin
        wr_next[hand_data_channel_q] = 1'b1;
        hand_req_now[hand_data_channel_q] = 1'b1;
      end
      bus_next[hand_data_channel_q[0]] = wbuf_lo_rdata;
    end
    if (hand_data_hi) begin
      if (hand_targets[hand_data_channel_hi]) begin
        wr_next[hand_data_channel_hi] = 1'b1;
      end
      bus_next[hand_data_channel_hi[0]] = wbuf_hi_rdata;
    end
  end

  // Parity halves of the readout, low then high
  logic [HALF_BITS-1:0] stream_p;
  logic [HALF_BITS-1:0] stream_q;
  logic [HALF_BITS-1:0] stream_p_hi;
  logic [HALF_BITS-1:0] stream_q_hi;

  assign stream_p = w_lo_p;
  assign stream_q = w_lo_q;
  assign stream_p_hi = w_hi_p;
  assign stream_q_hi = w_hi_q;

  // Ports are busy from the readout request until the last write request, which keeps the credits held
  // Hold back new reads on the targets while the hand-over gathers their credits, except through a grade change
  assign port_busy = (hand_active
                      & (hand_reserved | (~read_hold & ~track_hold & ((hand_targets_open & changing_mask) == '0))))
                   ? hand_targets : '0;

  // Hold a hand-over while a degraded read open as it started has not had all its lines, sent or not
  logic [ENTRIES-1:0] read_waiting;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_waiting[e] = e_valid[e] & (e_kind[e] == KIND_READ) & (e_state[e] == STATE_PLAN | e_state[e] == STATE_READ);
    end
  end

  // Drop each read from the mask once it has its lines, so that a new read in a freed entry is not waited for.
  // Add a retried read as it opens, since the read tracker's hold on the hand-over ends with its opening.
  logic [ENTRIES-1:0] retry_entry;

  assign retry_entry = retry_open ? entry_free_onehot : '0;

  assign hand_read_mask_next = (hand_start ? read_waiting : (hand_read_mask & read_waiting)) | retry_entry;

  always_ff @(posedge clk) begin
    hand_read_mask <= hand_read_mask_next;
  end

  // Register the hold; the reads of the mask only leave it, so a late release is the only effect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= 1'b0;
    end else if (hand_start) begin
      read_hold <= read_waiting != '0;
    end else begin
      read_hold <= (hand_read_mask & read_waiting) != '0;
    end
  end

  // Give each request's source and the sources' fields; the channel buses choose the fields a cycle later, from
  // registers, so that the late decisions drive no field select
  always_comb begin
    req_valid = '0;
    req_write = '0;
    req_planned = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (hand_req_now[c]) begin
        req_valid[c] = 1'b1;
        req_write[c] = 1'b1;
      end else if (planner_issue_now[c]) begin
        req_valid[c] = 1'b1;
        req_planned[c] = 1'b1;
      end else if (d2_issue_read && d2_channel == 3'(c)) begin
        req_valid[c] = 1'b1;
      end
    end
  end

  assign req_hand_addr = hand_stripe;
  assign req_planned_addr = planner_stripe;
  assign req_read_addr = d2_stripe;
  assign req_planned_entry = planner_entry;
  assign req_planned_rotation = planner_rotation;

  assign wr_valid = wr_next;
  assign wr_bus = bus_next;
  assign commit = hand_finish ? hand_targets : '0;

  //--------------------------------------------------------------------------
  // Own responses
  //--------------------------------------------------------------------------
  logic [2:0] solve_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      hit_pending <= 1'b0;
      hit_hi <= 1'b0;
      hit_data_valid <= 1'b0;
      solve_fill <= '0;
    end else begin
      hit_hi <= h1_hit;
      hit_data_valid <= hit_hi;
      if (own_take) begin
        own_valid <= 1'b0;
      end
      if (d2_respond || (plan_error && !own_busy)) begin
        own_valid <= 1'b1;
      end
      if (d2_hit) begin
        hit_pending <= 1'b1;
      end else if (solve_to_response) begin
        hit_pending <= 1'b1;
        solve_fill <= 3'd4;
      end else if (hit_data_valid) begin
        hit_pending <= 1'b0;
        own_valid <= 1'b1;
      end else if (solve_fill != 3'd0) begin
        solve_fill <= solve_fill - 3'd1;
        if (solve_fill == 3'd1) begin
          hit_pending <= 1'b0;
          own_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d2_respond) begin
      own_tag <= d2_tag;
      own_status <= d2_status;
    end else if (plan_error && !own_busy) begin
      own_tag <= planner_tag;
      own_status <= ST_ERROR;
    end else if (d2_hit) begin
      own_tag <= d2_tag;
      own_status <= ST_OK;
    end else if (solve_to_response) begin
      own_tag <= final_tag;
      own_status <= ST_REBUILT;
    end
  end

  // Response data: zero, a hit line or the solved halves, each half on a gated clock
  logic own_zero;
  logic own_solve_lo;
  logic own_solve_hi;
  logic clk_own_lo;
  logic clk_own_hi;

  assign own_zero = d2_respond | (plan_error & ~own_busy);
  assign own_solve_lo = (s2_kind == OP_SOLVE) & s2_to_response;
  assign own_solve_hi = (s3_kind == OP_SOLVE) & s3_to_response;

  // Take the solved halves from the result registers a cycle after the array
  logic own_take_lo;
  logic own_take_hi;
  logic own_first_lo;
  logic own_first_hi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_take_lo <= 1'b0;
      own_take_hi <= 1'b0;
    end else begin
      own_take_lo <= own_solve_lo;
      own_take_hi <= own_solve_hi;
    end
  end

  always_ff @(posedge clk) begin
    own_first_lo <= s2_response_first;
    own_first_hi <= s3_response_first;
  end

  raim_clk_gate u_gate_own_lo (
    .clk         (clk),
    .enable      (own_zero | hit_hi | own_take_lo),
    .test_enable (scan_en),
    .clk_gated   (clk_own_lo)
  );

  raim_clk_gate u_gate_own_hi (
    .clk         (clk),
    .enable      (own_zero | hit_hi | own_take_hi),
    .test_enable (scan_en),
    .clk_gated   (clk_own_hi)
  );

  logic [HALF_BITS-1:0] own_data_lo;
  logic [HALF_BITS-1:0] own_data_hi;

  always_ff @(posedge clk_own_lo) begin
    if (hit_hi) begin
      own_data_lo <= wbuf_lo_rdata;
    end else if (own_take_lo) begin
      own_data_lo <= own_first_lo ? w_lo_q : w_lo_p;
    end else begin
      own_data_lo <= '0;
    end
  end

  always_ff @(posedge clk_own_hi) begin
    if (hit_hi) begin
      own_data_hi <= wbuf_hi_rdata;
    end else if (own_take_hi) begin
      own_data_hi <= own_first_hi ? w_hi_q : w_hi_p;
    end else begin
      own_data_hi <= '0;
    end
  end

  assign own_data = {own_data_hi, own_data_lo};

  //--------------------------------------------------------------------------
  // Entry updates
  //--------------------------------------------------------------------------
  always_comb begin
    slot_release = '0;
    if (d2_drop_slot) begin
      slot_release[d2_slot] = 1'b1;
    end
    if (h1_join && h1_found) begin
      slot_release[h1_slot] = 1'b1;
    end
    if (hand_finish && hand_kind == KIND_WRITE) begin
      slot_release = slot_release | hand_all_slots;
    end
  end

  // Count a rebuilt stripe done once its lines have left the write FIFOs; its entry keeps the stripe until then

  assign settle_done = settle_valid & (settle_count == 3'd7)
                     & ((settle_targets & ~(wr_empty | in_reset_mask)) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_valid <= 1'b0;
      settle_count <= '0;
    end else if (hand_finish && hand_kind == KIND_REBUILD) begin
      settle_valid <= 1'b1;
      settle_count <= '0;
    end else if (settle_done) begin
      settle_valid <= 1'b0;
    end else if (settle_valid && settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_finish && hand_kind == KIND_REBUILD) begin
      settle_entry <= hand_entry;
      settle_targets <= hand_targets;
    end
  end

  assign rebuild_stripe_done = settle_done | d2_rebuild_done;

  // Free a rebuild entry whose stripe has three unknown lines before it writes anything, and end the pass there
  assign rebuild_stripe_fail = planner_done & planner_fail & (planner_kind == KIND_REBUILD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_open && entry_free_onehot[e]) begin
          e_valid[e] <= 1'b1;
        end
        if (hand_finish && hand_kind != KIND_REBUILD && hand_entry == 6'(e)) begin
          e_valid[e] <= 1'b0;
        end
        if (settle_done && settle_entry == 6'(e)) begin
          e_valid[e] <= 1'b0;
        end
        if (final_done && final_kind == KIND_READ && final_entry == 6'(e)) begin
          e_valid[e] <= 1'b0;
        end
        if (planner_done && planner_fail && planner_kind == KIND_READ && planner_entry == 6'(e)) begin
          e_valid[e] <= 1'b0;
        end
        if (rebuild_stripe_fail && planner_entry == 6'(e)) begin
          e_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Fields written once as an entry opens, each entry on its own gated clock
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic clk_entry;

    raim_clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_open & entry_free_onehot[e]),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    logic [STRIPE_BITS-1:0] stripe;
    logic [2:0]             rotation;
    logic [TAG_BITS-1:0]    tag;
    logic [2:0]             target;

    always_ff @(posedge clk_entry) begin
      stripe <= retry_open ? retry_stripe : d2_stripe;
      rotation <= retry_open ? retry_rotation : d2_rotation;
      tag <= retry_open ? retry_tag : d2_tag;
      target <= retry_open ? retry_index : d2_index;
    end

    assign e_stripe[e] = stripe;
    assign e_rotation[e] = rotation;
    assign e_tag[e] = tag;
    assign e_target[e] = target;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      // Open an entry
      if (entry_open && entry_free_onehot[e]) begin
        e_kind[e] <= (retry_open | d2_new_read_entry) ? KIND_READ : (d2_rebuild ? KIND_REBUILD : KIND_WRITE);
        e_state[e] <= (d2_new_owner && !d2_rebuild) ? STATE_OPEN : STATE_PLAN;
        e_pending[e] <= (d2_new_owner && !d2_rebuild) ? (6'd1 << d2_index) : 6'd0;
        e_timer[e] <= '0;
        e_outstanding[e] <= '0;
        e_restart[e] <= 1'b0;
        e_issued[e] <= 1'b0;
        e_init_p[e] <= 1'b0;
        e_init_q[e] <= 1'b0;
        e_fused[e] <= 1'b0;
        e_prebuild[e] <= 1'b0;
        e_prebuilt[e] <= 1'b0;
      end

      // Clear the restart as the planner fetches the entry; a write folding in from then on sets it again
      if (planner_busy && planner_step == 2'd0 && planner_entry == 6'(e)) begin
        e_restart[e] <= 1'b0;
      end

      // Fold a write into its entry
      // A combined entry has added the data it replaces, so any fold after the window plans it again
      if (d2_join && d2_owner[e]) begin
        e_pending[e][d2_index] <= 1'b1;
        if ((!e_pending[e][d2_index] || e_fused[e]) && e_state[e] != STATE_OPEN) begin
          e_restart[e] <= 1'b1;
        end
      end

      // Close the window
      if (e_valid[e] && e_state[e] == STATE_OPEN) begin
        if (e_pending[e] == 6'b111111 || (tick && !e_hold[e] && e_timer[e] == 2'(WINDOW_TICKS - 1))) begin
          e_state[e] <= STATE_PLAN;
        end else if (tick && !e_hold[e]) begin
          e_timer[e] <= e_timer[e] + 2'd1;
        end
      end

      // Planned: reads issued, or nothing to read
      if (planner_busy && planner_entry == 6'(e)
          && ((planner_step == 2'd1 && !planner_prebuilt) || (planner_clear_late && !planner_keep_q))) begin
        e_init_p[e] <= 1'b0;
        e_init_q[e] <= 1'b0;
      end
      if (planner_busy && planner_step == 2'd2 && planner_entry == 6'(e)) begin
        e_lost[e] <= planner_fail ? 8'd0 : planner_lost_ch;
        e_fused[e] <= planner_fused;
        e_prebuild[e] <= planner_prebuild;
        e_prebuilt[e] <= 1'b0;
        if (planner_lost_late) begin
          e_restart[e] <= 1'b1;
        end
        if (planner_issue_now != '0) begin
          e_outstanding[e] <= e_outstanding[e] | planner_issue_now;
          e_issued[e] <= planner_atomic;
        end
        if (planner_done && !planner_wait) begin
          e_state[e] <= planner_fail ? STATE_PLAN : STATE_READ;
        end
      end

      // Lines back: clear the channel, restart on an error
      // Lines land only in operation cycles, where they take the slot
      if (land_valid && line_entry == 6'(e)) begin
        e_outstanding[e][land_channel] <= 1'b0;
        if (land_bad) begin
          e_restart[e] <= 1'b1;
        end
      end
      if (line_take_op && line_entry == 6'(e)) begin
        if (line_role != ROLE_Q) begin
          e_init_p[e] <= 1'b1;
        end
        if (line_role != ROLE_P) begin
          e_init_q[e] <= 1'b1;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_reset_event[c] && e_outstanding[e][c]) begin
          e_outstanding[e][c] <= 1'b0;
          e_restart[e] <= 1'b1;
        end
      end

      // All reads back
      if (e_valid[e] && e_state[e] == STATE_READ && e_outstanding[e] == 8'd0
          && !(planner_busy && planner_entry == 6'(e))) begin
        e_state[e] <= (e_restart[e] | (d2_join & d2_owner[e] & (~e_pending[e][d2_index] | e_fused[e])))
                    ? STATE_PLAN : STATE_READY;
      end

      // Final and hand-over
      if (final_start && final_pick[e]) begin
        e_state[e] <= STATE_FINAL;
      end
      if (hand_next_load && final_entry == 6'(e)) begin
        e_state[e] <= STATE_DONE;
      end
      if (final_done && final_prebuild && final_entry == 6'(e)) begin
        e_state[e] <= STATE_PLAN;
        e_prebuilt[e] <= 1'b1;
      end
      if (hand_start && hand_next_entry == 6'(e)) begin
        e_state[e] <= STATE_HAND;
      end
    end
  end

endmodule
