// Write engine, dispatch and stripe entries
module raim_write_engine
  import raim_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              quiesce,
  output logic                              handover_idle,
  output logic                              dispatch_idle,

  // New write data from the fabric port
  input  logic                              intake_valid,
  input  logic [LINE_BITS-1:0]              intake_data,
  output logic                              intake_ready,
  output logic [5:0]                        intake_slot,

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

  // Channel state now
  input  logic [CHANNELS-1:0]               erased_mask,
  input  logic [CHANNELS-1:0]               replaced_mask,
  input  logic [CHANNELS-1:0]               changing_mask,
  input  logic [CHANNELS-1:0]               in_reset_mask,
  input  logic [STRIPE_BITS-1:0]            rebuild_pointer,
  input  logic [CHANNELS-1:0]               channel_reset_event,

  // Read tracker
  input  logic                              track_ok,
  input  logic [5:0]                        track_slot,
  output logic                              track_alloc,
  output logic [TAG_BITS-1:0]               track_tag,
  output logic [STRIPE_BITS-1:0]            track_stripe,
  output logic [2:0]                        track_index,
  output logic [2:0]                        track_channel,

  // Channel requests and write halves
  output logic [CHANNELS-1:0]               req_valid,
  output logic [CHANNELS-1:0]               req_write,
  output logic [CHANNELS-1:0][STRIPE_BITS-1:0] req_addr,
  output logic [CHANNELS-1:0][ID_BITS-1:0]  req_id,
  input  logic [CHANNELS-1:0]               req_credit_ok,
  input  logic [CHANNELS-1:0]               read_credit_ok,
  output logic [3:0][HALF_BITS-1:0]         wr_stream,
  output logic [CHANNELS-1:0]               wr_valid,
  output logic [CHANNELS-1:0][1:0]          wr_select,
  output logic [CHANNELS-1:0]               commit,

  // Lines read for the engine
  input  logic [CHANNELS-1:0]               eng_valid,
  input  logic [CHANNELS-1:0][ID_BITS-1:0]  eng_id,
  input  logic [CHANNELS-1:0][1:0]          eng_status,
  input  logic [CHANNELS-1:0][LINE_BITS-1:0] eng_data,
  output logic [CHANNELS-1:0]               eng_pop,
  output logic [CHANNELS-1:0]               erase_event,

  // Responses formed here
  output logic                              own_valid,
  output logic [TAG_BITS-1:0]               own_tag,
  output logic [1:0]                        own_status,
  output logic [LINE_BITS-1:0]              own_data,
  input  logic                              own_take,

  // Rebuild progress
  output logic                              rebuild_stripe_done
);

  // Entry kinds and states
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_REBUILD = 2'd2;

  localparam logic [2:0] STATE_OPEN = 3'd0;
  localparam logic [2:0] STATE_PLAN = 3'd1;
  localparam logic [2:0] STATE_ISSUE = 3'd2;
  localparam logic [2:0] STATE_READ = 3'd3;
  localparam logic [2:0] STATE_FINAL = 3'd4;
  localparam logic [2:0] STATE_HAND = 3'd5;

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

  // Entry table
  logic [ENTRIES-1:0]                    e_valid;
  logic [ENTRIES-1:0][1:0]               e_kind;
  logic [ENTRIES-1:0][STRIPE_BITS-1:0]   e_stripe;
  logic [ENTRIES-1:0][2:0]               e_rotation;
  logic [ENTRIES-1:0][2:0]               e_state;
  logic [ENTRIES-1:0][5:0]               e_pending;
  logic [ENTRIES-1:0][5:0]               e_fresh;
  logic [ENTRIES-1:0][5:0][5:0]          e_slot;
  logic [ENTRIES-1:0][1:0]               e_timer;
  logic [ENTRIES-1:0][7:0]               e_outstanding;
  logic [ENTRIES-1:0][7:0]               e_readset;
  logic [ENTRIES-1:0][7:0]               e_lost;
  logic [ENTRIES-1:0]                    e_init_p;
  logic [ENTRIES-1:0]                    e_init_q;
  logic [ENTRIES-1:0]                    e_restart;
  logic [ENTRIES-1:0][TAG_BITS-1:0]      e_tag;
  logic [ENTRIES-1:0][2:0]               e_target;

  // Signals used ahead of their logic
  logic [CHANNELS-1:0] hand_channels;
  logic                hand_active;
  logic [5:0]         plan_entry;
  logic               plan_found;
  logic        plan_go;
  logic               solve_target_first;
  logic [STRIPE_BITS-1:0] hand_stripe;
  logic                hand_start;
  logic [CHANNELS-1:0] hand_start_channels;
  logic [CHANNELS-1:0] hand_hi_next_mask;
  logic [5:0] hand_data_slot_q;
  logic [5:0] s1_slot;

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

  // Unavailable channels of a stripe now
  function automatic logic [7:0] unavailable_now(input logic [STRIPE_BITS-1:0] stripe,
                                                  input logic [7:0] erased,
                                                  input logic [7:0] replaced,
                                                  input logic [7:0] changing,
                                                  input logic [7:0] in_reset,
                                                  input logic [STRIPE_BITS-1:0] pointer);
    unavailable_now = erased | changing | in_reset | (replaced & {8{stripe >= pointer}});
  endfunction

  //--------------------------------------------------------------------------
  // Pending-write buffer slots
  //--------------------------------------------------------------------------
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_free_now;
  logic [5:0]       free_slot;
  logic             free_slot_found;
  logic [SLOTS-1:0] slot_release;
  logic [SLOTS-1:0] slot_claim;

  always_comb begin
    free_slot = '0;
    free_slot_found = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 6'(s);
        free_slot_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy | slot_claim) & ~slot_release;
    end
  end

  // Wbuf port reservations for coming cycles
  logic [7:0] wbuf_lo_reserved;
  logic [7:0] wbuf_hi_reserved;
  logic [7:0] wbuf_lo_reserve_set;
  logic [7:0] wbuf_hi_reserve_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_lo_reserved <= '0;
      wbuf_hi_reserved <= '0;
    end else begin
      wbuf_lo_reserved <= {1'b0, wbuf_lo_reserved[7:1]} | wbuf_lo_reserve_set;
      wbuf_hi_reserved <= {1'b0, wbuf_hi_reserved[7:1]} | wbuf_hi_reserve_set;
    end
  end

  // Wbuf macro ports
  logic                 wbuf_lo_enable;
  logic                 wbuf_lo_write;
  logic [5:0]           wbuf_lo_addr;
  logic [HALF_BITS-1:0] wbuf_lo_wdata;
  logic [HALF_BITS-1:0] wbuf_lo_rdata;
  logic                 wbuf_hi_enable;
  logic                 wbuf_hi_write;
  logic [5:0]           wbuf_hi_addr;
  logic [HALF_BITS-1:0] wbuf_hi_wdata;
  logic [HALF_BITS-1:0] wbuf_hi_rdata;

  raim_sram_64x256 u_wbuf_lo (
    .clk(clk), .ce_in(wbuf_lo_enable), .we_in(wbuf_lo_write), .addr_in(wbuf_lo_addr),
    .wd_in(wbuf_lo_wdata), .rd_out(wbuf_lo_rdata)
  );
  raim_sram_64x256 u_wbuf_hi (
    .clk(clk), .ce_in(wbuf_hi_enable), .we_in(wbuf_hi_write), .addr_in(wbuf_hi_addr),
    .wd_in(wbuf_hi_wdata), .rd_out(wbuf_hi_rdata)
  );

  //--------------------------------------------------------------------------
  // Dispatch: stripe match on the mapper's output, decision one stage later
  //--------------------------------------------------------------------------
  logic [ENTRIES-1:0] owner_match_now;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      owner_match_now[e] = e_valid[e] & (e_kind[e] != KIND_READ) & (e_stripe[e] == disp_stripe);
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
  logic                       d2_done;
  logic                       d2_modifies;
  logic                       d2_take;

  assign disp_ready = (~d2_valid | d2_done) & ~(d2_done & d2_modifies);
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
    end
  end

  // Owner entry of the request's stripe
  logic [ENTRIES-1:0] d2_owner;
  logic               d2_has_owner;
  logic [5:0]         d2_owner_index;
  logic [1:0]         d2_owner_kind;
  logic [2:0]         d2_owner_state;
  logic [5:0]         d2_owner_pending;
  logic [5:0]         d2_owner_slot;
  logic [CHANNELS-1:0] d2_unavailable_now;
  logic [3:0]         d2_lost_count;
  logic               d2_degraded;
  logic               d2_line_pending;

  assign d2_owner = d2_match & e_valid;

  // A write joins while its entry still gathers or reads
  logic d2_joinable;
  logic [7:0] d2_owner_outstanding;

  always_comb begin
    d2_owner_outstanding = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (d2_owner[e]) begin
        d2_owner_outstanding = d2_owner_outstanding | e_outstanding[e];
      end
    end
  end

  assign d2_joinable = (d2_owner_state < STATE_READ) | ((d2_owner_state == STATE_READ) & (d2_owner_outstanding != 8'd0));
  assign d2_has_owner = |d2_owner;

  always_comb begin
    d2_owner_index = '0;
    d2_owner_kind = '0;
    d2_owner_state = '0;
    d2_owner_pending = '0;
    d2_owner_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (d2_owner[e]) begin
        d2_owner_index = d2_owner_index | 6'(e);
        d2_owner_kind = d2_owner_kind | e_kind[e];
        d2_owner_state = d2_owner_state | e_state[e];
        d2_owner_pending = d2_owner_pending | e_pending[e];
        d2_owner_slot = d2_owner_slot | e_slot[e][d2_index];
      end
    end
  end

  assign d2_unavailable_now = d2_unavailable | erased_mask | changing_mask | in_reset_mask;
  assign d2_lost_count = count_bits(d2_unavailable_now);
  assign d2_degraded = d2_retry | d2_unavailable_now[d2_channel];
  assign d2_line_pending = d2_has_owner & (d2_owner_kind == KIND_WRITE) & d2_owner_pending[d2_index];

  // Free entry for a new owner or a degraded read
  logic [5:0] free_entry;
  logic       free_entry_found;

  always_comb begin
    free_entry = '0;
    free_entry_found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!e_valid[e]) begin
        free_entry = 6'(e);
        free_entry_found = 1'b1;
      end
    end
  end

  // Own response register
  logic       own_pending;
  logic       own_busy;
  logic       own_load_d2;
  logic       own_load_hit;
  logic       own_load_plan;
  logic       own_load_solve;
  logic [1:0] own_d2_status;

  assign own_busy = own_valid | own_pending;

  // Channel request port use this cycle
  logic [CHANNELS-1:0] hand_port_busy;

  // Decide the request at d2
  logic d2_respond;
  logic d2_hit;
  logic d2_issue_read;
  logic d2_new_owner;
  logic d2_join;
  logic d2_new_read_entry;
  logic d2_drop_slot;
  logic d2_rebuild_done;
  logic d2_read_ready;
  logic d2_wbuf_free;

  assign d2_read_ready = track_ok & read_credit_ok[d2_channel] & ~hand_port_busy[d2_channel] & ~hand_channels[d2_channel];
  assign hand_port_busy = hand_start ? hand_start_channels : '0;
  assign d2_wbuf_free = ~wbuf_lo_reserved[0] & ~wbuf_hi_reserved[0];

  always_comb begin
    d2_done = 1'b0;
    d2_modifies = 1'b0;
    d2_respond = 1'b0;
    d2_hit = 1'b0;
    d2_issue_read = 1'b0;
    d2_new_owner = 1'b0;
    d2_join = 1'b0;
    d2_new_read_entry = 1'b0;
    d2_drop_slot = 1'b0;
    d2_rebuild_done = 1'b0;
    own_d2_status = ST_OK;
    if (d2_valid && !quiesce) begin
      if (d2_rebuild) begin
        // Take the stripe's entry once it is free
        if (!d2_in_range) begin
          d2_done = 1'b1;
          d2_rebuild_done = 1'b1;
        end else if (!d2_has_owner && free_entry_found) begin
          d2_done = 1'b1;
          d2_modifies = 1'b1;
          d2_new_owner = 1'b1;
        end
      end else if (!d2_in_range) begin
        // Answer an address out of range with an error
        if (!own_busy) begin
          d2_done = 1'b1;
          d2_respond = 1'b1;
          d2_drop_slot = d2_write;
          own_d2_status = ST_ERROR;
        end
      end else if (d2_write) begin
        // Join the open entry, open a new one, or wait for a closed one
        if (!own_busy) begin
          if (d2_has_owner && d2_owner_kind == KIND_WRITE && d2_joinable) begin
            d2_done = 1'b1;
            d2_modifies = 1'b1;
            d2_join = 1'b1;
            d2_respond = 1'b1;
          end else if (!d2_has_owner && free_entry_found) begin
            d2_done = 1'b1;
            d2_modifies = 1'b1;
            d2_new_owner = 1'b1;
            d2_respond = 1'b1;
          end
        end
      end else if (d2_line_pending && !d2_retry) begin
        // Answer a read of a pending line from the buffer
        if (!own_busy && d2_wbuf_free) begin
          d2_done = 1'b1;
          d2_hit = 1'b1;
        end
      end else if (d2_degraded) begin
        // Rebuild the line from its stripe, or fail with three unknown lines
        if (d2_lost_count > 4'd2 || (d2_lost_count == 4'd2 && !d2_unavailable_now[d2_channel])) begin
          if (!own_busy) begin
            d2_done = 1'b1;
            d2_respond = 1'b1;
            own_d2_status = ST_ERROR;
          end
        end else if (free_entry_found) begin
          d2_done = 1'b1;
          d2_modifies = 1'b1;
          d2_new_read_entry = 1'b1;
        end
      end else begin
        // Send a healthy read to its channel
        if (d2_read_ready) begin
          d2_done = 1'b1;
          d2_issue_read = 1'b1;
        end
      end
    end
  end

  assign own_load_d2 = d2_respond;
  assign own_load_hit = d2_hit;
  assign dispatch_idle = ~d2_valid;

  // Record healthy reads in the tracker
  assign track_alloc = d2_issue_read;
  assign track_tag = d2_tag;
  assign track_stripe = d2_stripe;
  assign track_index = d2_index;
  assign track_channel = d2_channel;

  //--------------------------------------------------------------------------
  // Plan: choose what to read for one entry a cycle
  //--------------------------------------------------------------------------
  logic [ENTRIES-1:0] plan_ready;
  logic [ENTRIES-1:0] plan_hold;

  // Skip an entry that cannot be planned yet, and retry it at the next tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_hold <= '0;
    end else if (tick) begin
      plan_hold <= '0;
    end else if (plan_found && !plan_go) begin
      plan_hold[plan_entry] <= 1'b1;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      plan_ready[e] = e_valid[e] & (e_state[e] == STATE_PLAN) & ~plan_hold[e];
    end
    plan_entry = '0;
    plan_found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (plan_ready[e]) begin
        plan_entry = 6'(e);
        plan_found = 1'b1;
      end
    end
  end

  logic [7:0]  plan_lost_ch;
  logic [7:0]  plan_lost_roles;
  logic [7:0]  plan_read_roles;
  logic [7:0]  plan_read_ch;
  logic [5:0]  plan_pending;
  logic [5:0]  plan_lost_data;
  logic [1:0]  plan_kind;
  logic [2:0]  plan_rotation;
  logic        plan_fail;
  logic        plan_wait;

  assign plan_kind = e_kind[plan_entry];
  assign plan_rotation = e_rotation[plan_entry];
  assign plan_pending = e_pending[plan_entry];

  always_comb begin
    plan_lost_ch = unavailable_now(e_stripe[plan_entry], erased_mask, replaced_mask, changing_mask,
                                   in_reset_mask, rebuild_pointer);
    plan_lost_roles = to_roles(plan_lost_ch, plan_rotation);
    plan_lost_data = plan_lost_roles[7:2];
    plan_read_roles = '0;
    plan_fail = 1'b0;
    plan_wait = 1'b0;
    case (plan_kind)
      KIND_WRITE: begin
        if ((plan_pending & plan_lost_data) != 6'd0 || plan_pending == 6'b111111) begin
          // Reconstruct from every line that is not pending
          plan_read_roles = {~plan_pending, 2'b00};
          if ((plan_lost_data & ~plan_pending) != 6'd0) begin
            plan_wait = 1'b1;
          end
        end else begin
          // Read-modify-write of the pending lines and the parity that can be read
          plan_read_roles = {plan_pending, ~plan_lost_roles[1:0]};
        end
      end
      KIND_READ: begin
        plan_lost_roles[e_target[plan_entry] + 3'd2] = 1'b1;
        plan_fail = count_bits(plan_lost_roles) > 4'd2;
        plan_read_roles = ~plan_lost_roles;
      end
      default: begin
        plan_read_roles = ~plan_lost_roles;
        plan_fail = count_bits(plan_lost_roles) > 4'd2;
      end
    endcase
    plan_read_roles = plan_read_roles & ~plan_lost_roles;
    plan_read_ch = to_channels(plan_read_roles, plan_rotation);
  end

  // A failed degraded read needs the response register
  assign own_load_plan = plan_found & plan_fail & (plan_kind == KIND_READ) & ~own_busy & ~own_load_solve & ~own_load_d2 & ~own_load_hit;
  assign plan_go = plan_found & ~plan_wait & (~plan_fail | (plan_kind != KIND_READ) | own_load_plan);

  //--------------------------------------------------------------------------
  // Issue: send every read of one entry in the same cycle
  //--------------------------------------------------------------------------
  logic [ENTRIES-1:0]  issue_ready;
  logic [5:0]          issue_entry;
  logic                issue_found;
  logic [CHANNELS-1:0] issue_channel_ok;
  logic                read_waiting;

  assign issue_channel_ok = read_credit_ok & ~hand_port_busy & ~hand_channels
                          & ~({CHANNELS{d2_issue_read}} & (CHANNELS'(1) << d2_channel));

  always_comb begin
    read_waiting = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_ready[e] = e_valid[e] & (e_state[e] == STATE_ISSUE)
                     & ((e_readset[e] & ~issue_channel_ok) == 8'd0) & ~quiesce
                     & ~(hand_active & (hand_stripe == e_stripe[e]));
      if (e_valid[e] && e_kind[e] == KIND_READ && e_state[e] <= STATE_ISSUE) begin
        read_waiting = 1'b1;
      end
    end
    issue_entry = '0;
    issue_found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (issue_ready[e]) begin
        issue_entry = 6'(e);
        issue_found = 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Accumulate pipeline on the P and Q partials
  //--------------------------------------------------------------------------
  logic [1:0]             op_kind;
  logic [5:0]             op_entry;
  logic [2:0]             op_role;
  logic                   op_zero_p;
  logic                   op_zero_q;
  logic                   op_from_wbuf;
  logic [5:0]             op_slot;
  logic                   op_to_response;
  logic [LINE_BITS-1:0]   op_line;
  logic                   op_issue;

  // Stage 1: SRAM low halves out, source line held
  logic [1:0]             s1_kind;
  logic [5:0]             s1_entry;
  logic [2:0]             s1_role;
  logic                   s1_zero_p;
  logic                   s1_zero_q;
  logic                   s1_from_wbuf;
  logic                   s1_to_response;
  logic [LINE_BITS-1:0]   s1_line;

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
  logic                   s2_forward;

  // Stage 3: high half computed
  logic [1:0]             s3_kind;
  logic [5:0]             s3_entry;
  logic [2:0]             s3_role;
  logic                   s3_zero_p;
  logic                   s3_zero_q;
  logic                   s3_to_response;
  logic [HALF_BITS-1:0]   s3_acc_p;
  logic [HALF_BITS-1:0]   s3_acc_q;
  logic [HALF_BITS-1:0]   s3_source;
  logic                   s3_forward;

  // Results waiting to be written
  logic                   w_lo_valid;
  logic [5:0]             w_lo_entry;
  logic [HALF_BITS-1:0]   w_lo_p;
  logic [HALF_BITS-1:0]   w_lo_q;
  logic                   w_hi_valid;
  logic [5:0]             w_hi_entry;
  logic [HALF_BITS-1:0]   w_hi_p;
  logic [HALF_BITS-1:0]   w_hi_q;

  // Solve settings, fixed for the operation in flight
  logic                   solve_use_p;
  logic [2:0]             solve_exponent;
  logic [7:0]             solve_beta;
  logic                   solve_use_first;
  logic [2:0]             solve_first_role;
  logic [2:0]             solve_second_role;
  logic                   solve_first_valid;
  logic                   solve_second_valid;
  logic                   s2_solve_use_p;
  logic [2:0]             s2_solve_exponent;
  logic [7:0]             s2_solve_beta;
  logic                   s2_solve_use_first;
  logic                   s3_solve_use_p;
  logic [2:0]             s3_solve_exponent;
  logic [7:0]             s3_solve_beta;
  logic                   s3_solve_use_first;
  logic                   s2_response_first;
  logic                   s3_response_first;
  logic                   op_response_first;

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

  // Read low halves when an operation starts, write them three cycles later
  always_comb begin
    part_lo_enable = 1'b0;
    part_lo_write = 1'b0;
    part_lo_addr = op_entry;
    if (w_lo_valid) begin
      part_lo_enable = 1'b1;
      part_lo_write = 1'b1;
      part_lo_addr = w_lo_entry;
    end else if (op_issue) begin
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
      w_lo_valid <= (s2_kind == OP_ACC) || (s2_kind == OP_SOLVE && !s2_to_response);
      w_hi_valid <= (s3_kind == OP_ACC) || (s3_kind == OP_SOLVE && !s3_to_response);
    end
  end

  logic [HALF_BITS-1:0] lo_out_p;
  logic [HALF_BITS-1:0] lo_out_q;
  logic [HALF_BITS-1:0] hi_out_p;
  logic [HALF_BITS-1:0] hi_out_q;

  always_ff @(posedge clk) begin
    s1_entry <= op_entry;
    s1_role <= op_role;
    s1_zero_p <= op_zero_p;
    s1_zero_q <= op_zero_q;
    s1_from_wbuf <= op_from_wbuf;
    s1_to_response <= op_to_response;
    s1_line <= op_line;
    s2_solve_use_p <= solve_use_p;
    s2_solve_exponent <= solve_exponent;
    s2_solve_beta <= solve_beta;
    s2_solve_use_first <= solve_use_first;
    s2_response_first <= op_response_first;

    // Register the macros' low halves and the source
    s2_entry <= s1_entry;
    s2_role <= s1_role;
    s2_zero_p <= s1_zero_p;
    s2_zero_q <= s1_zero_q;
    s2_from_wbuf <= s1_from_wbuf;
    s2_to_response <= s1_to_response;
    s2_acc_p <= ppart_lo_rdata;
    s2_acc_q <= qpart_lo_rdata;
    s2_source <= s1_from_wbuf ? wbuf_lo_rdata : s1_line[HALF_BITS-1:0];
    s2_source_hi <= s1_line[LINE_BITS-1:HALF_BITS];
    s2_forward <= (s1_kind != 2'd0) & (s3_kind == OP_ACC || (s3_kind == OP_SOLVE && !s3_to_response)) & (s3_entry == s1_entry);
    s3_solve_use_p <= s2_solve_use_p;
    s3_solve_exponent <= s2_solve_exponent;
    s3_solve_beta <= s2_solve_beta;
    s3_solve_use_first <= s2_solve_use_first;
    s3_response_first <= s2_response_first;

    // Register the macros' high halves
    s3_entry <= s2_entry;
    s3_role <= s2_role;
    s3_zero_p <= s2_zero_p;
    s3_zero_q <= s2_zero_q;
    s3_to_response <= s2_to_response;
    s3_acc_p <= ppart_hi_rdata;
    s3_acc_q <= qpart_hi_rdata;
    s3_source <= s2_from_wbuf ? wbuf_hi_rdata : s2_source_hi;
    s3_forward <= s2_forward;

    // Hold results for the write and for forwarding until the next result
    if (s2_kind == OP_ACC || (s2_kind == OP_SOLVE && !s2_to_response)) begin
      w_lo_entry <= s2_entry;
      w_lo_p <= lo_out_p;
      w_lo_q <= lo_out_q;
    end
    if (s3_kind == OP_ACC || (s3_kind == OP_SOLVE && !s3_to_response)) begin
      w_hi_entry <= s3_entry;
      w_hi_p <= hi_out_p;
      w_hi_q <= hi_out_q;
    end
  end

  // Compute the low half at stage 2 and the high half at stage 3
  logic [HALF_BITS-1:0] lo_acc_p;
  logic [HALF_BITS-1:0] lo_acc_q;
  logic [HALF_BITS-1:0] hi_acc_p;
  logic [HALF_BITS-1:0] hi_acc_q;
  logic                 lo_use_p;
  logic                 lo_use_q;
  logic [2:0]           lo_exponent;
  logic                 hi_use_p;
  logic                 hi_use_q;
  logic [2:0]           hi_exponent;

  // Take the previous result when it belongs to the same entry and is not written yet
  assign lo_acc_p = s2_zero_p ? '0 : (s2_forward ? w_lo_p : s2_acc_p);
  assign lo_acc_q = s2_zero_q ? '0 : (s2_forward ? w_lo_q : s2_acc_q);
  assign hi_acc_p = s3_zero_p ? '0 : (s3_forward ? w_hi_p : s3_acc_p);
  assign hi_acc_q = s3_zero_q ? '0 : (s3_forward ? w_hi_q : s3_acc_q);

  assign lo_use_p = (s2_kind == OP_SOLVE) ? s2_solve_use_p : (s2_role != ROLE_Q);
  assign lo_use_q = s2_role != ROLE_P;
  assign lo_exponent = (s2_kind == OP_SOLVE) ? s2_solve_exponent : ((s2_role >= 3'd2) ? s2_role - 3'd2 : 3'd0);
  assign hi_use_p = (s3_kind == OP_SOLVE) ? s3_solve_use_p : (s3_role != ROLE_Q);
  assign hi_use_q = s3_role != ROLE_P;
  assign hi_exponent = (s3_kind == OP_SOLVE) ? s3_solve_exponent : ((s3_role >= 3'd2) ? s3_role - 3'd2 : 3'd0);

  // Share one array: operations start two cycles apart, so the low half of one
  // and the high half of the previous never compute in the same cycle
  logic                 gf_high;
  logic [HALF_BITS-1:0] gf_out_p;
  logic [HALF_BITS-1:0] gf_out_q;

  assign gf_high = s3_kind != 2'd0;

  raim_gf_array u_gf_array (
    .solving   (gf_high ? (s3_kind == OP_SOLVE) : (s2_kind == OP_SOLVE)),
    .exponent  (gf_high ? hi_exponent : lo_exponent),
    .use_p     (gf_high ? hi_use_p : lo_use_p),
    .use_q     (gf_high ? hi_use_q : lo_use_q),
    .beta      (gf_high ? s3_solve_beta : s2_solve_beta),
    .use_first (gf_high ? s3_solve_use_first : s2_solve_use_first),
    .acc_p     (gf_high ? hi_acc_p : lo_acc_p),
    .acc_q     (gf_high ? hi_acc_q : lo_acc_q),
    .source    (gf_high ? s3_source : s2_source),
    .out_p     (gf_out_p),
    .out_q     (gf_out_q)
  );

  assign lo_out_p = gf_out_p;
  assign lo_out_q = gf_out_q;
  assign hi_out_p = gf_out_p;
  assign hi_out_q = gf_out_q;

  // Streams towards the channels: P and Q from a readout, data from the buffer
  logic [HALF_BITS-1:0] stream_p;
  logic [HALF_BITS-1:0] stream_q;
  logic [HALF_BITS-1:0] stream_data_lo;
  logic [HALF_BITS-1:0] stream_data_hi;

  always_ff @(posedge clk) begin
    if (s2_kind == OP_READOUT) begin
      stream_p <= lo_acc_p;
      stream_q <= lo_acc_q;
    end else if (s3_kind == OP_READOUT) begin
      stream_p <= hi_acc_p;
      stream_q <= hi_acc_q;
    end
    stream_data_lo <= wbuf_lo_rdata;
    stream_data_hi <= wbuf_hi_rdata;
  end

  assign wr_stream[0] = stream_data_lo;
  assign wr_stream[1] = stream_data_hi;
  assign wr_stream[2] = stream_p;
  assign wr_stream[3] = stream_q;

  //--------------------------------------------------------------------------
  // Operation select: readout, landed lines, then final operations
  //--------------------------------------------------------------------------
  logic                readout_request;
  logic [5:0]          readout_entry;
  logic [CHANNELS-1:0] line_pick;
  logic [2:0]          line_channel;
  logic                line_found;
  logic [5:0]          line_entry;
  logic                line_drop;
  logic                line_bad;
  logic [2:0]          line_role;
  logic                final_request;
  logic [5:0]          final_entry;
  logic                final_is_solve;
  logic [2:0]          final_index;
  logic                final_wbuf_ok;

  always_comb begin
    line_pick = '0;
    line_channel = '0;
    line_found = 1'b0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (eng_valid[c]) begin
        line_channel = 3'(c);
        line_found = 1'b1;
      end
    end
    line_entry = eng_id[line_channel][8:3];
    line_bad = eng_status[line_channel] == 2'd3;
    line_drop = e_restart[line_entry] | ~e_valid[line_entry] | line_bad;
    line_role = line_channel - e_rotation[line_entry];
  end

  logic op_slot_line;
  logic op_slot_final;

  assign final_wbuf_ok = ~wbuf_lo_reserved[0] & ~wbuf_hi_reserved[1] & ~d2_hit & ~intake_valid;

  always_comb begin
    op_issue = 1'b0;
    op_kind = 2'd0;
    op_entry = '0;
    op_role = '0;
    op_zero_p = 1'b0;
    op_zero_q = 1'b0;
    op_from_wbuf = 1'b0;
    op_slot = '0;
    op_to_response = 1'b0;
    op_response_first = 1'b0;
    op_line = eng_data[line_channel];
    op_slot_line = 1'b0;
    op_slot_final = 1'b0;
    eng_pop = '0;
    if (!phase) begin
      if (readout_request) begin
        op_issue = 1'b1;
        op_kind = OP_READOUT;
        op_entry = readout_entry;
      end else if (line_found && !line_drop) begin
        op_issue = 1'b1;
        op_kind = OP_ACC;
        op_entry = line_entry;
        op_role = line_role;
        op_zero_p = ~e_init_p[line_entry];
        op_zero_q = ~e_init_q[line_entry];
        op_slot_line = 1'b1;
        eng_pop[line_channel] = 1'b1;
      end else if (final_request && (final_is_solve || final_wbuf_ok)) begin
        op_issue = 1'b1;
        op_kind = final_is_solve ? OP_SOLVE : OP_ACC;
        op_entry = final_entry;
        op_role = final_index + 3'd2;
        op_zero_p = ~e_init_p[final_entry];
        op_zero_q = ~e_init_q[final_entry];
        op_from_wbuf = ~final_is_solve;
        op_slot = e_slot[final_entry][final_index];
        op_to_response = final_is_solve & (e_kind[final_entry] == KIND_READ);
        op_response_first = solve_target_first;
        op_slot_final = 1'b1;
      end
    end
    // Drop lines of restarted entries and uncorrectable lines at any time
    if (line_found && line_drop) begin
      eng_pop[line_channel] = 1'b1;
    end
  end

  always_comb begin
    erase_event = '0;
    if (line_found && line_bad) begin
      erase_event[line_channel] = 1'b1;
    end
  end

  // Final operations: new data of each pending line, or the solve
  logic [ENTRIES-1:0] final_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      final_ready[e] = e_valid[e] & (e_state[e] == STATE_FINAL);
    end
    final_entry = '0;
    final_request = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (final_ready[e]) begin
        final_entry = 6'(e);
        final_request = 1'b1;
      end
    end
    final_is_solve = e_kind[final_entry] != KIND_WRITE;
    final_index = '0;
    for (int i = 5; i >= 0; i--) begin
      if (e_fresh[final_entry][i]) begin
        final_index = 3'(i);
      end
    end
    if (final_is_solve && e_kind[final_entry] == KIND_READ && (own_busy || own_load_d2 || own_load_hit)) begin
      final_request = 1'b0;
    end
  end

  assign own_load_solve = op_issue & (op_kind == OP_SOLVE) & op_to_response;

  // Solve settings from the lost roles of the entry
  always_comb begin
    logic [7:0] lost;
    logic [2:0] first_lost;
    logic [2:0] second_lost;
    logic [1:0] lost_count;
    lost = to_roles(e_lost[final_entry], e_rotation[final_entry]);
    if (e_kind[final_entry] == KIND_READ) begin
      lost[e_target[final_entry] + 3'd2] = 1'b1;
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
    solve_second_role = ROLE_P;
    solve_first_valid = 1'b0;
    solve_second_valid = 1'b0;
    if (lost_count == 2'd1) begin
      if (first_lost == ROLE_Q) begin
        solve_first_valid = 1'b1;
      end else begin
        solve_second_role = first_lost;
        solve_second_valid = 1'b1;
      end
    end else if (first_lost == ROLE_P && second_lost == ROLE_Q) begin
      solve_first_valid = 1'b1;
      solve_second_valid = 1'b1;
    end else if (first_lost == ROLE_P) begin
      // Data line and P: the line from Q, then P
      solve_beta = gf_inv_pow(second_lost - 3'd2);
      solve_use_first = 1'b1;
      solve_first_role = second_lost;
      solve_first_valid = 1'b1;
      solve_second_valid = 1'b1;
    end else if (first_lost == ROLE_Q) begin
      // Data line and Q: the line from P, then Q
      solve_use_p = 1'b1;
      solve_exponent = second_lost - 3'd2;
      solve_second_role = second_lost;
      solve_first_valid = 1'b1;
      solve_second_valid = 1'b1;
    end else begin
      // Two data lines: the 2x2 solve
      solve_use_p = 1'b1;
      solve_exponent = second_lost - 3'd2;
      solve_beta = gf_inv_pair(first_lost - 3'd2, second_lost - 3'd2);
      solve_use_first = 1'b1;
      solve_first_role = first_lost;
      solve_second_role = second_lost;
      solve_first_valid = 1'b1;
      solve_second_valid = 1'b1;
    end
    solve_target_first = solve_first_valid & (solve_first_role == e_target[final_entry] + 3'd2);
  end

  // Assemble a rebuilt line for a degraded read
  logic [1:0] own_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_pending <= 1'b0;
      own_fill <= '0;
    end else begin
      if (own_take) begin
        own_valid <= 1'b0;
      end
      if (own_load_d2) begin
        own_valid <= 1'b1;
      end
      if (own_load_plan) begin
        own_valid <= 1'b1;
      end
      if (own_load_hit) begin
        own_pending <= 1'b1;
        own_fill <= 2'd1;
      end else if (own_load_solve) begin
        own_pending <= 1'b1;
        own_fill <= 2'd3;
      end else if (own_fill != 2'd0) begin
        own_fill <= own_fill - 2'd1;
        if (own_fill == 2'd1) begin
          own_pending <= 1'b0;
          own_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (own_load_d2) begin
      own_tag <= d2_tag;
      own_status <= own_d2_status;
      own_data <= '0;
    end else if (own_load_plan) begin
      own_tag <= e_tag[plan_entry];
      own_status <= ST_ERROR;
      own_data <= '0;
    end else if (own_load_hit) begin
      own_tag <= d2_tag;
      own_status <= ST_OK;
    end else if (own_load_solve) begin
      own_tag <= e_tag[op_entry];
      own_status <= ST_REBUILT;
    end
    if (own_pending && own_fill == 2'd1 && !s3_to_response) begin
      own_data <= {wbuf_hi_rdata, wbuf_lo_rdata};
    end
    if (s2_kind == OP_SOLVE && s2_to_response) begin
      own_data[HALF_BITS-1:0] <= s2_response_first ? lo_out_q : lo_out_p;
    end
    if (s3_kind == OP_SOLVE && s3_to_response) begin
      own_data[LINE_BITS-1:HALF_BITS] <= s3_response_first ? hi_out_q : hi_out_p;
    end
  end

  //--------------------------------------------------------------------------
  // Hand-over: load data, P and Q, then commit them together
  //--------------------------------------------------------------------------
  logic [ENTRIES-1:0]  hand_ready;
  logic [5:0]          hand_pick;
  logic                hand_found;
  logic [5:0]          hand_entry;
  logic [CHANNELS-1:0] hand_write_ch [ENTRIES];
  logic [CHANNELS-1:0] hand_writable;
  logic [3:0]          hand_step;
  logic [5:0]          hand_data_left;
  logic [CHANNELS-1:0] hand_data_channels;
  logic                hand_p_write;
  logic                hand_q_write;
  logic [2:0]          hand_p_channel;
  logic [2:0]          hand_q_channel;
  logic [3:0]          hand_data_count;
  logic [2:0]          hand_rotation;

  assign hand_writable = ~erased_mask & ~in_reset_mask;

  // Channels that a hand-over writes
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [7:0] roles;
      logic [7:0] lost_roles;
      lost_roles = to_roles(e_lost[e], e_rotation[e]);
      if (e_kind[e] == KIND_WRITE) begin
        roles = {e_pending[e], 2'b11} & ~lost_roles;
      end else begin
        roles = lost_roles & to_roles(replaced_mask, e_rotation[e]);
      end
      hand_write_ch[e] = to_channels(roles, e_rotation[e]) & hand_writable;
      hand_ready[e] = e_valid[e] & (e_state[e] == STATE_HAND)
                    & ((hand_write_ch[e] & (changing_mask | ~req_credit_ok)) == 8'd0);
    end
    hand_pick = '0;
    hand_found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (hand_ready[e]) begin
        hand_pick = 6'(e);
        hand_found = 1'b1;
      end
    end
  end

  assign hand_start = ~hand_active & hand_found & ~phase & ~quiesce & ~read_waiting;
  assign readout_request = hand_start;
  assign readout_entry = hand_pick;
  assign handover_idle = ~hand_active;

  // Data lines of the hand-over, lowest index first
  logic [2:0] hand_next_index;

  always_comb begin
    hand_next_index = '0;
    for (int i = 5; i >= 0; i--) begin
      if (hand_data_left[i]) begin
        hand_next_index = 3'(i);
      end
    end
  end

  logic [5:0]          hand_start_data;
  logic [7:0]          hand_start_roles;

  always_comb begin
    hand_start_channels = hand_write_ch[hand_pick];
    hand_start_roles = to_roles(hand_start_channels, e_rotation[hand_pick]);
    hand_start_data = (e_kind[hand_pick] == KIND_WRITE) ? hand_start_roles[7:2] : 6'd0;
  end

  // Sequence: step 0 readout issued, data from step 1, P and Q requests at step 2
  logic [CHANNELS-1:0] hand_req_now;
  logic [CHANNELS-1:0] hand_wr_now;
  logic [CHANNELS-1:0][1:0] hand_select_now;
  logic [CHANNELS-1:0] hand_hi_next;
  logic [CHANNELS-1:0][1:0] hand_hi_select;
  logic [CHANNELS-1:0] hand_commit_now;
  logic                hand_data_read;
  logic [2:0]          hand_data_channel;
  logic [5:0]          hand_data_slot;
  logic                hand_data_req;
  logic [2:0]          hand_req_channel;
  logic [3:0]          hand_commit_step;
  logic                hand_p_is_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_active <= 1'b0;
      hand_step <= '0;
      hand_data_left <= '0;
      hand_channels <= '0;
      hand_data_req <= 1'b0;
      hand_hi_next <= '0;
    end else begin
      hand_hi_next <= hand_wr_now & ~hand_hi_next_mask;
      if (hand_start) begin
        hand_active <= 1'b1;
        hand_step <= 4'd1;
        hand_data_left <= hand_start_data;
        hand_channels <= hand_start_channels;
      end else if (hand_active) begin
        hand_step <= hand_step + 4'd1;
        if (hand_data_read) begin
          hand_data_left[hand_next_index] <= 1'b0;
        end
        if (hand_step == hand_commit_step) begin
          hand_active <= 1'b0;
          hand_channels <= '0;
        end
      end
      hand_data_req <= hand_data_read;
    end
  end


  always_ff @(posedge clk) begin
    if (hand_start) begin
      hand_entry <= hand_pick;
      hand_stripe <= e_stripe[hand_pick];
      hand_rotation <= e_rotation[hand_pick];
      hand_data_count <= count_bits({2'b00, hand_start_data});
      hand_p_write <= hand_start_roles[ROLE_P];
      hand_q_write <= hand_start_roles[ROLE_Q];
      hand_p_channel <= e_rotation[hand_pick];
      hand_q_channel <= e_rotation[hand_pick] + 3'd1;
      hand_p_is_first <= 1'b0;
    end
    hand_data_channel <= hand_rotation + 3'd2 + hand_next_index;
    hand_hi_select <= hand_select_now;
  end

  // Rebuilt lines: the second result sits in the P partial, the first in the Q partial
  logic [2:0] hand_first_channel;
  logic [2:0] hand_second_channel;
  logic       hand_rebuild;

  assign hand_rebuild = e_kind[hand_entry] != KIND_WRITE;
  assign hand_commit_step = 4'd4 + hand_data_count;
  assign hand_data_read = hand_active & (hand_data_left != 6'd0) & (hand_step >= 4'd1);
  assign hand_data_slot = e_slot[hand_entry][hand_next_index];

  always_comb begin
    logic [7:0] lost;
    logic [2:0] first_lost;
    logic [2:0] second_lost;
    logic [1:0] lost_count;
    lost = to_roles(e_lost[hand_entry], hand_rotation);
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
    // The single lost line and the pair cases place their results as the solve does
    if (lost_count == 2'd1) begin
      hand_first_channel = (first_lost == ROLE_Q) ? hand_rotation + first_lost : hand_rotation + 3'd1;
      hand_second_channel = (first_lost == ROLE_Q) ? hand_rotation : hand_rotation + first_lost;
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

  always_comb begin
    hand_req_now = '0;
    hand_wr_now = '0;
    hand_select_now = '0;
    hand_commit_now = '0;
    hand_hi_next_mask = '0;
    req_valid = '0;
    req_write = '0;
    wr_valid = '0;
    wr_select = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      req_addr[c] = d2_stripe;
      req_id[c] = {1'b0, 3'd0, track_slot};
    end

    // Parity requests with their low halves at step 2
    if (hand_active && hand_step == 4'd2) begin
      if (!hand_rebuild) begin
        if (hand_p_write && hand_channels[hand_p_channel]) begin
          hand_req_now[hand_p_channel] = 1'b1;
          hand_select_now[hand_p_channel] = 2'd2;
        end
        if (hand_q_write && hand_channels[hand_q_channel]) begin
          hand_req_now[hand_q_channel] = 1'b1;
          hand_select_now[hand_q_channel] = 2'd3;
        end
      end else begin
        if (hand_channels[hand_second_channel]) begin
          hand_req_now[hand_second_channel] = 1'b1;
          hand_select_now[hand_second_channel] = 2'd2;
        end
        if (hand_channels[hand_first_channel] && hand_first_channel != hand_second_channel) begin
          hand_req_now[hand_first_channel] = 1'b1;
          hand_select_now[hand_first_channel] = 2'd3;
        end
      end
    end

    // Data requests one cycle after their buffer read
    if (hand_active && hand_data_req) begin
      hand_req_now[hand_data_channel] = 1'b1;
      hand_select_now[hand_data_channel] = 2'd0;
    end
    hand_wr_now = hand_req_now;

    // High halves follow
    for (int c = 0; c < CHANNELS; c++) begin
      if (hand_hi_next[c]) begin
        wr_valid[c] = 1'b1;
        wr_select[c] = (hand_hi_select[c] == 2'd0) ? 2'd1 : hand_hi_select[c];
        hand_hi_next_mask[c] = 1'b1;
      end
    end

    // Commit every channel of the update in one cycle
    if (hand_active && hand_step == hand_commit_step) begin
      hand_commit_now = hand_channels;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (hand_req_now[c]) begin
        req_valid[c] = 1'b1;
        req_write[c] = 1'b1;
        req_addr[c] = hand_stripe;
        wr_valid[c] = 1'b1;
        wr_select[c] = hand_select_now[c];
      end
    end

    // Healthy read from dispatch
    if (d2_issue_read) begin
      req_valid[d2_channel] = 1'b1;
      req_write[d2_channel] = 1'b0;
      req_addr[d2_channel] = d2_stripe;
      req_id[d2_channel] = {1'b0, 3'd0, track_slot};
    end

    // Reads of an entry
    if (issue_found) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (e_readset[issue_entry][c]) begin
          req_valid[c] = 1'b1;
          req_write[c] = 1'b0;
          req_addr[c] = e_stripe[issue_entry];
          req_id[c] = {1'b1, issue_entry, 3'(c)};
        end
      end
    end
  end

  assign commit = hand_commit_now;

  // Reserve buffer reads of the data lines
  always_comb begin
    wbuf_lo_reserve_set = '0;
    wbuf_hi_reserve_set = '0;
    if (hand_start) begin
      for (int n = 0; n < 6; n++) begin
        if (n < count_bits({2'b00, hand_start_data})) begin
          wbuf_lo_reserve_set[n] = 1'b1;
          wbuf_hi_reserve_set[n + 1] = 1'b1;
        end
      end
    end
    if (op_issue && op_from_wbuf) begin
      wbuf_hi_reserve_set[0] = 1'b1;
    end
  end

  // Buffer ports
  assign intake_ready = free_slot_found & ~wbuf_lo_reserved[0] & ~wbuf_hi_reserved[0] & ~d2_hit & ~quiesce;
  assign intake_slot = free_slot;

  always_comb begin
    wbuf_lo_enable = 1'b0;
    wbuf_lo_write = 1'b0;
    wbuf_lo_addr = '0;
    wbuf_lo_wdata = intake_data[HALF_BITS-1:0];
    wbuf_hi_enable = 1'b0;
    wbuf_hi_write = 1'b0;
    wbuf_hi_addr = '0;
    wbuf_hi_wdata = intake_data[LINE_BITS-1:HALF_BITS];
    if (intake_valid) begin
      wbuf_lo_enable = 1'b1;
      wbuf_lo_write = 1'b1;
      wbuf_lo_addr = free_slot;
      wbuf_hi_enable = 1'b1;
      wbuf_hi_write = 1'b1;
      wbuf_hi_addr = free_slot;
    end else if (d2_hit) begin
      wbuf_lo_enable = 1'b1;
      wbuf_lo_addr = d2_owner_slot;
      wbuf_hi_enable = 1'b1;
      wbuf_hi_addr = d2_owner_slot;
    end else begin
      if (hand_data_read) begin
        wbuf_lo_enable = 1'b1;
        wbuf_lo_addr = hand_data_slot;
      end else if (op_issue && op_from_wbuf) begin
        wbuf_lo_enable = 1'b1;
        wbuf_lo_addr = op_slot;
      end
      if (hand_data_req) begin
        wbuf_hi_enable = 1'b1;
        wbuf_hi_addr = hand_data_slot_q;
      end else if (s1_kind == OP_ACC && s1_from_wbuf) begin
        wbuf_hi_enable = 1'b1;
        wbuf_hi_addr = s1_slot;
      end
    end
  end


  always_ff @(posedge clk) begin
    hand_data_slot_q <= hand_data_slot;
    s1_slot <= op_slot;
  end

  //--------------------------------------------------------------------------
  // Entry updates
  //--------------------------------------------------------------------------
  always_comb begin
    slot_claim = '0;
    slot_release = '0;
    if (intake_valid) begin
      slot_claim[free_slot] = 1'b1;
    end
    if (d2_drop_slot) begin
      slot_release[d2_slot] = 1'b1;
    end
    if (d2_join && d2_owner_pending[d2_index]) begin
      slot_release[d2_owner_slot] = 1'b1;
    end
    if (hand_active && hand_step == hand_commit_step && e_kind[hand_entry] == KIND_WRITE) begin
      for (int i = 0; i < 6; i++) begin
        if (e_pending[hand_entry][i]) begin
          slot_release[e_slot[hand_entry][i]] = 1'b1;
        end
      end
    end
  end

  logic hand_finish;

  assign hand_finish = hand_active & (hand_step == hand_commit_step);
  assign rebuild_stripe_done = (hand_finish & (e_kind[hand_entry] == KIND_REBUILD)) | d2_rebuild_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((d2_new_owner || d2_new_read_entry) && free_entry == 6'(e)) begin
          e_valid[e] <= 1'b1;
        end
        if (hand_finish && hand_entry == 6'(e)) begin
          e_valid[e] <= 1'b0;
        end
        if (own_load_solve && op_entry == 6'(e)) begin
          e_valid[e] <= 1'b0;
        end
        if (plan_go && plan_fail && plan_entry == 6'(e)) begin
          e_valid[e] <= (e_kind[e] == KIND_WRITE);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      // Open an entry
      if ((d2_new_owner || d2_new_read_entry) && free_entry == 6'(e)) begin
        e_kind[e] <= d2_new_read_entry ? KIND_READ : (d2_rebuild ? KIND_REBUILD : KIND_WRITE);
        e_stripe[e] <= d2_stripe;
        e_rotation[e] <= d2_rotation;
        e_state[e] <= (d2_new_owner && !d2_rebuild) ? STATE_OPEN : STATE_PLAN;
        e_pending[e] <= d2_new_owner && !d2_rebuild ? (6'd1 << d2_index) : 6'd0;
        e_slot[e][d2_index] <= d2_slot;
        e_timer[e] <= '0;
        e_outstanding[e] <= '0;
        e_restart[e] <= 1'b0;
        e_tag[e] <= d2_tag;
        e_target[e] <= d2_index;
        e_fresh[e] <= '0;
      end

      // Fold a write into its entry
      if (d2_join && d2_owner_index == 6'(e)) begin
        e_pending[e][d2_index] <= 1'b1;
        e_slot[e][d2_index] <= d2_slot;
        if (!e_pending[e][d2_index] && e_state[e] != STATE_OPEN) begin
          e_restart[e] <= 1'b1;
        end
      end

      // Close the window
      if (e_valid[e] && e_state[e] == STATE_OPEN && e_kind[e] == KIND_WRITE) begin
        if (e_pending[e] == 6'b111111 || (tick && e_timer[e] == 2'(WINDOW_TICKS - 1))) begin
          e_state[e] <= STATE_PLAN;
        end else if (tick) begin
          e_timer[e] <= e_timer[e] + 2'd1;
        end
      end

      // Plan
      if (plan_go && plan_entry == 6'(e)) begin
        e_readset[e] <= plan_read_ch;
        e_lost[e] <= plan_lost_ch;
        e_init_p[e] <= 1'b0;
        e_init_q[e] <= 1'b0;
        e_restart[e] <= 1'b0;
        e_fresh[e] <= e_pending[e];
        if (plan_fail) begin
          e_state[e] <= (e_kind[e] == KIND_REBUILD) ? STATE_HAND : STATE_FINAL;
          e_lost[e] <= '0;
          e_readset[e] <= '0;
        end else begin
          e_state[e] <= (plan_read_ch == 8'd0) ? STATE_FINAL : STATE_ISSUE;
        end
      end

      // Issue
      if (issue_found && issue_entry == 6'(e)) begin
        e_outstanding[e] <= e_readset[e];
        e_state[e] <= STATE_READ;
      end

      // Lines back: clear the channel, restart on an error
      if (line_found && line_entry == 6'(e) && (line_drop || op_slot_line)) begin
        e_outstanding[e][line_channel] <= 1'b0;
        if (line_bad) begin
          e_restart[e] <= 1'b1;
        end
      end
      if (op_slot_line && line_entry == 6'(e)) begin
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
      if (e_valid[e] && e_state[e] == STATE_READ && e_outstanding[e] == 8'd0) begin
        e_state[e] <= e_restart[e] ? STATE_PLAN : STATE_FINAL;
      end

      // New data folded in, or the solve issued
      if (op_slot_final && final_entry == 6'(e)) begin
        e_init_p[e] <= 1'b1;
        e_init_q[e] <= 1'b1;
        if (e_kind[e] == KIND_WRITE) begin
          e_fresh[e][final_index] <= 1'b0;
          if ((e_fresh[e] & ~(6'd1 << final_index)) == 6'd0) begin
            e_state[e] <= STATE_HAND;
          end
        end else begin
          e_state[e] <= STATE_HAND;
        end
      end
      if (e_valid[e] && e_state[e] == STATE_FINAL && e_kind[e] == KIND_WRITE && e_fresh[e] == 6'd0) begin
        e_state[e] <= STATE_HAND;
      end
    end
  end

endmodule
