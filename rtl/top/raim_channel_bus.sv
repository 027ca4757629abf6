// Channel-bus pipeline of one partition
module raim_channel_bus
  import raim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Requests from the core
  input  logic                        req_valid,
  input  logic                        req_write,
  input  logic [STRIPE_BITS-1:0]      req_addr,
  input  logic [ID_BITS-1:0]          req_id,
  output logic                        req_credit_ok,
  output logic                        read_credit_ok,

  // Write halves: the core registers four shared streams, the corridor picks one
  input  logic                        wr_valid,
  input  logic [1:0]                  wr_select,
  input  logic [3:0][HALF_BITS-1:0]   wr_stream,
  input  logic                        commit,

  // Configuration
  input  logic                        cfg_valid,
  input  logic [3:0]                  cfg_addr,
  input  logic [31:0]                 cfg_data,

  // Landed read lines
  output logic                        head_valid,
  output logic [ID_BITS-1:0]          head_id,
  output logic [1:0]                  head_status,
  output logic [TAG_BITS-1:0]         head_tag,
  output logic [LINE_BITS-1:0]        head_data,
  input  logic                        head_pop,
  output logic [ID_BITS-1:0]          corridor_id,
  input  logic [TAG_BITS-1:0]         corridor_tag,

  // Status after the pipeline
  output logic                        stat_in_reset,
  output logic                        stat_busy,
  output logic                        stat_grade,
  output logic                        stat_wr_empty,

  // Partition port
  output logic                        ch_req_valid,
  output logic                        ch_req_write,
  output logic [STRIPE_BITS-1:0]      ch_req_addr,
  output logic [ID_BITS-1:0]          ch_req_id,
  input  logic                        ch_req_credit,
  output logic                        ch_wr_valid,
  output logic [HALF_BITS-1:0]        ch_wr_data,
  output logic                        ch_commit,
  input  logic                        ch_rd_valid,
  input  logic                        ch_rd_half,
  input  logic [ID_BITS-1:0]          ch_rd_id,
  input  logic [1:0]                  ch_rd_status,
  input  logic [HALF_BITS-1:0]        ch_rd_data,
  output logic                        ch_rd_credit,
  output logic                        ch_cfg_valid,
  output logic [3:0]                  ch_cfg_addr,
  output logic [31:0]                 ch_cfg_data,
  input  logic                        ch_stat_in_reset,
  input  logic                        ch_stat_busy,
  input  logic                        ch_stat_grade,
  input  logic                        ch_stat_wr_empty
);

  // Outbound core stage
  logic                       core_req_valid;
  logic                       core_req_write;
  logic [STRIPE_BITS-1:0]     core_req_addr;
  logic [ID_BITS-1:0]         core_req_id;
  logic                       core_wr_valid;
  logic [1:0]                 core_wr_select;
  logic                       core_commit;
  logic                       core_rd_credit;
  logic                       core_cfg_valid;
  logic [3:0]                 core_cfg_addr;
  logic [31:0]                core_cfg_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req_valid <= 1'b0;
      core_wr_valid <= 1'b0;
      core_commit <= 1'b0;
      core_cfg_valid <= 1'b0;
    end else begin
      core_req_valid <= req_valid;
      core_wr_valid <= wr_valid;
      core_commit <= commit;
      core_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    core_req_write <= req_write;
    core_req_addr <= req_addr;
    core_req_id <= req_id;
    core_wr_select <= wr_select;
    core_cfg_addr <= cfg_addr;
    core_cfg_data <= cfg_data;
  end

  // Outbound corridor stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_req_valid <= 1'b0;
      ch_wr_valid <= 1'b0;
      ch_commit <= 1'b0;
      ch_rd_credit <= 1'b0;
      ch_cfg_valid <= 1'b0;
    end else begin
      ch_req_valid <= core_req_valid;
      ch_wr_valid <= core_wr_valid;
      ch_commit <= core_commit;
      ch_rd_credit <= core_rd_credit;
      ch_cfg_valid <= core_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ch_req_write <= core_req_write;
    ch_req_addr <= core_req_addr;
    ch_req_id <= core_req_id;
    ch_wr_data <= wr_stream[core_wr_select];
    ch_cfg_addr <= core_cfg_addr;
    ch_cfg_data <= core_cfg_data;
  end

  // Inbound corridor stage
  logic                       corridor_valid;
  logic                       corridor_half;
  logic [1:0]                 corridor_status;
  logic [HALF_BITS-1:0]       corridor_data;
  logic                       corridor_credit;
  logic                       corridor_in_reset;
  logic                       corridor_busy;
  logic                       corridor_grade;
  logic                       corridor_wr_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corridor_valid <= 1'b0;
      corridor_credit <= 1'b0;
      corridor_in_reset <= 1'b1;
      corridor_busy <= 1'b0;
      corridor_grade <= 1'b0;
      corridor_wr_empty <= 1'b1;
    end else begin
      corridor_valid <= ch_rd_valid;
      corridor_credit <= ch_req_credit;
      corridor_in_reset <= ch_stat_in_reset;
      corridor_busy <= ch_stat_busy;
      corridor_grade <= ch_stat_grade;
      corridor_wr_empty <= ch_stat_wr_empty;
    end
  end

  always_ff @(posedge clk) begin
    corridor_half <= ch_rd_half;
    corridor_id <= ch_rd_id;
    corridor_status <= ch_rd_status;
    corridor_data <= ch_rd_data;
  end

  // Inbound core stage for status and credits
  logic core_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_credit <= 1'b0;
      stat_in_reset <= 1'b1;
      stat_busy <= 1'b0;
      stat_grade <= 1'b0;
      stat_wr_empty <= 1'b1;
    end else begin
      core_credit <= corridor_credit;
      stat_in_reset <= corridor_in_reset;
      stat_busy <= corridor_busy;
      stat_grade <= corridor_grade;
      stat_wr_empty <= corridor_wr_empty;
    end
  end

  // Landing slots, the core entry registers of the read halves
  logic [LANDING_SLOTS-1:0]                 slot_full;
  logic [LANDING_SLOTS-1:0]                 slot_low;
  logic [LANDING_SLOTS-1:0][ID_BITS-1:0]    slot_id;
  logic [LANDING_SLOTS-1:0][1:0]            slot_status;
  logic [LANDING_SLOTS-1:0][TAG_BITS-1:0]   slot_tag;
  logic [LANDING_SLOTS-1:0][LINE_BITS-1:0]  slot_data;
  logic                                     fill_ptr;
  logic                                     head_ptr;
  logic                                     flush;
  logic                                     land_low;
  logic                                     land_high;

  // Drop everything in flight once the partition reports its reset
  assign flush = stat_in_reset;
  assign land_low = corridor_valid & ~corridor_half & ~flush;
  assign land_high = corridor_valid & corridor_half & ~flush;

  always_ff @(posedge clk) begin
    if (land_low) begin
      slot_id[fill_ptr] <= corridor_id;
      slot_tag[fill_ptr] <= corridor_tag;
      slot_status[fill_ptr] <= corridor_status;
      slot_data[fill_ptr][HALF_BITS-1:0] <= corridor_data;
    end
    if (land_high) begin
      slot_data[fill_ptr][LINE_BITS-1:HALF_BITS] <= corridor_data;
      if (corridor_status == 2'd3 || slot_status[fill_ptr] == 2'd3) begin
        slot_status[fill_ptr] <= 2'd3;
      end else if (corridor_status != 2'd0) begin
        slot_status[fill_ptr] <= corridor_status;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_low <= '0;
      fill_ptr <= 1'b0;
      head_ptr <= 1'b0;
    end else if (flush) begin
      slot_full <= '0;
      slot_low <= '0;
      fill_ptr <= 1'b0;
      head_ptr <= 1'b0;
    end else begin
      if (land_low) begin
        slot_low[fill_ptr] <= 1'b1;
      end
      if (land_high) begin
        slot_low[fill_ptr] <= 1'b0;
        slot_full[fill_ptr] <= 1'b1;
        fill_ptr <= ~fill_ptr;
      end
      if (head_pop) begin
        slot_full[head_ptr] <= 1'b0;
        head_ptr <= ~head_ptr;
      end
    end
  end

  assign head_valid = slot_full[head_ptr];
  assign head_id = slot_id[head_ptr];
  assign head_status = slot_status[head_ptr];
  assign head_tag = slot_tag[head_ptr];
  assign head_data = slot_data[head_ptr];

  // Request credits, refilled while the partition is in reset
  logic [3:0] req_credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_credits <= 4'(REQ_CREDITS);
    end else if (flush) begin
      req_credits <= 4'(REQ_CREDITS);
    end else begin
      req_credits <= req_credits + {3'd0, core_credit} - {3'd0, req_valid};
    end
  end

  assign req_credit_ok = (req_credits != 4'd0) & ~flush;

  // Line credits: the partition starts with more than the landing holds, so the
  // first returns are kept back and reads are limited until they have been
  logic [1:0] line_debt;
  logic [2:0] lines_owed;
  logic [1:0] slots_used;

  assign slots_used = {1'b0, slot_full[0] | slot_low[0]} + {1'b0, slot_full[1] | slot_low[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_debt <= 2'(LINE_CREDITS - LANDING_SLOTS);
      lines_owed <= '0;
      core_rd_credit <= 1'b0;
    end else if (flush) begin
      line_debt <= 2'(LINE_CREDITS - LANDING_SLOTS);
      lines_owed <= '0;
      core_rd_credit <= 1'b0;
    end else begin
      if (head_pop && line_debt != 2'd0) begin
        line_debt <= line_debt - 2'd1;
      end
      core_rd_credit <= head_pop & (line_debt == 2'd0);
      lines_owed <= lines_owed + {2'd0, req_valid & ~req_write & (line_debt != 2'd0)} - {2'd0, land_low & (lines_owed != 3'd0)};
    end
  end

  assign read_credit_ok = req_credit_ok & ((line_debt == 2'd0) | ((lines_owed + {1'b0, slots_used}) < 3'(LANDING_SLOTS)));

endmodule
