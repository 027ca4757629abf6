// Channel fabric side

module raim_ch_fabric
  import raim_channel_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         channel_up,

  // Partition ports
  input  logic         ch_req_valid,
  input  logic         ch_req_write,
  input  logic [28:0]  ch_req_addr,
  input  logic [9:0]   ch_req_id,
  output logic         ch_req_credit,
  input  logic         ch_wr_valid,
  input  logic [255:0] ch_wr_data,
  input  logic         ch_commit,
  output logic         ch_rd_valid,
  output logic         ch_rd_half,
  output logic [9:0]   ch_rd_id,
  output logic [1:0]   ch_rd_status,
  output logic [255:0] ch_rd_data,
  input  logic         ch_rd_credit,
  input  logic         ch_cfg_valid,
  input  logic [3:0]   ch_cfg_addr,
  input  logic [31:0]  ch_cfg_data,
  output logic         ch_stat_in_reset,
  output logic         ch_stat_busy,
  output logic         ch_stat_grade,
  output logic         ch_stat_wr_empty,

  // Request FIFO write side
  output logic         fifo_clear,
  output logic         request_write,
  output logic [39:0]  request_entry,
  output logic         request_hold,
  output logic         request_publish,

  // Write FIFO write side
  output logic [1:0]   write_half_enable,
  output logic [255:0] write_half_data,
  output logic         write_advance,
  input  logic [3:0]   write_fifo_taken,

  // Read FIFO read side
  input  logic [3:0]   read_fifo_filled,
  input  logic [3:0]   read_fifo_pointer,
  input  logic [267:0] read_fifo_data,
  output logic         read_section,
  output logic         read_previous,
  output logic         read_advance,

  // Configuration FIFO write side
  output logic         config_write,
  output logic [35:0]  config_entry,

  // Memory side state
  input  logic [3:0]   read_retired_gray,
  input  logic         memory_init_done,
  input  logic         memory_ready,
  input  logic         memory_grade,
  input  logic         memory_change_active
);

  localparam logic [2:0] LINE_CREDITS = 3'd2;

  logic         request_valid_q;
  logic         request_write_q;
  logic [28:0]  request_address_q;
  logic [9:0]   request_id_q;
  logic [4:0]   request_bank;
  logic         write_valid_q;
  logic [255:0] write_data_q;
  logic         commit_q;
  logic         read_credit_q;
  logic         config_valid_q;
  logic [3:0]   config_address_q;
  logic [31:0]  config_data_q;

  logic         write_high;
  logic [3:0]   write_requests;
  logic [3:0]   committed_writes;
  logic [3:0]   read_retired_gray_sync;
  logic [3:0]   retired_total;
  logic [3:0]   credits_returned;
  logic         credit_enable;
  logic         init_done_sync;
  logic         ready_sync;
  logic         grade_sync;
  logic         change_sync;
  logic [2:0]   line_credits;
  logic         sending_high;
  logic         line_waiting;
  logic         line_start;
  logic         grade_request;
  logic         busy_request;
  logic         busy_target;
  logic         view_grade;

  // Register the partition inputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      commit_q <= 1'b0;
      read_credit_q <= 1'b0;
      config_valid_q <= 1'b0;
    end else begin
      request_valid_q <= ch_req_valid;
      write_valid_q <= ch_wr_valid;
      commit_q <= ch_commit;
      read_credit_q <= ch_rd_credit;
      config_valid_q <= ch_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write_q <= ch_req_write;
    request_address_q <= ch_req_addr;
    request_id_q <= ch_req_id;
    write_data_q <= ch_wr_data;
    config_address_q <= ch_cfg_addr;
    config_data_q <= ch_cfg_data;
  end

  // Memory side state into this clock
  raim_sync #(.WIDTH(4), .STAGES(3)) u_retired_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (read_retired_gray),
    .q       (read_retired_gray_sync)
  );

  // Keep following the memory side through a fabric reset, so that the status is right at release
  raim_sync #(.WIDTH(4)) u_state_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       ({memory_init_done, memory_ready, memory_grade, memory_change_active}),
    .q       ({init_done_sync, ready_sync, grade_sync, change_sync})
  );

  // Requests, which stay hidden from the first uncommitted write on
  assign fifo_clear = ~channel_up;
  assign request_write = request_valid_q & channel_up;
  // Fold the row and column into the bank, so that strides spread over every bank
  assign request_bank = request_address_q[4:0] ^ request_address_q[9:5] ^ request_address_q[14:10]
                      ^ request_address_q[19:15] ^ request_address_q[24:20] ^ {1'b0, request_address_q[28:25]};
  assign request_entry = {request_write_q, request_address_q[28:5], request_bank, request_id_q};
  assign request_hold = request_write_q;
  assign request_publish = commit_q;

  // Write halves, low then high
  assign write_half_enable = {write_valid_q & write_high & channel_up, write_valid_q & ~write_high & channel_up};
  assign write_half_data = write_data_q;
  assign write_advance = write_valid_q & write_high & channel_up;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_high <= 1'b0;
      write_requests <= 4'd0;
      committed_writes <= 4'd0;
      ch_stat_wr_empty <= 1'b1;
    end else if (!channel_up) begin
      write_high <= 1'b0;
      write_requests <= 4'd0;
      committed_writes <= 4'd0;
      ch_stat_wr_empty <= 1'b1;
    end else begin
      if (write_valid_q) begin
        write_high <= ~write_high;
      end
      if (request_valid_q & request_write_q) begin
        write_requests <= write_requests + 4'd1;
      end

      // Commit the writes of earlier cycles
      if (commit_q) begin
        committed_writes <= write_requests;
      end
      ch_stat_wr_empty <= committed_writes == write_fifo_taken;
    end
  end

  // Return a request credit for each retired read and each written line
  assign retired_total = from_gray(read_retired_gray_sync) + write_fifo_taken;
  assign credit_enable = channel_up & ready_sync;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits_returned <= 4'd0;
      ch_req_credit <= 1'b0;
    end else if (!credit_enable) begin
      credits_returned <= 4'd0;
      ch_req_credit <= 1'b0;
    end else if (retired_total != credits_returned) begin
      credits_returned <= credits_returned + 4'd1;
      ch_req_credit <= 1'b1;
    end else begin
      ch_req_credit <= 1'b0;
    end
  end

  // Send a read line as two halves while a line credit is held
  assign line_waiting = (read_fifo_filled != read_fifo_pointer) & channel_up;
  assign line_start = ~sending_high & line_waiting & (line_credits != 3'd0);
  assign read_section = sending_high;
  assign read_previous = sending_high;

  // Free the entry as the low half leaves: the memory side cannot refill it sooner than a synchronizer,
  // a command and the read latency later, long after the high half has been read
  assign read_advance = line_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_credits <= LINE_CREDITS;
      sending_high <= 1'b0;
    end else if (!channel_up) begin
      line_credits <= LINE_CREDITS;
      sending_high <= 1'b0;
    end else begin
      sending_high <= line_start;
      line_credits <= line_credits + {2'd0, read_credit_q} - {2'd0, line_start};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ch_rd_valid <= 1'b0;
      ch_rd_half <= 1'b0;
      ch_rd_id <= 10'd0;
      ch_rd_status <= STATUS_OK;
    end else begin
      ch_rd_valid <= (line_start | sending_high) & channel_up;
      ch_rd_half <= sending_high;
      if (line_start | sending_high) begin
        ch_rd_id <= read_fifo_data[265:256];
        ch_rd_status <= read_fifo_data[267:266];
      end
    end
  end

  // Load the data every cycle, since ch_rd_valid qualifies it
  always_ff @(posedge clk) begin
    ch_rd_data <= read_fifo_data[255:0];
  end

  // Take configuration words. One that arrives while the memory side is in reset is lost, and the top sends every
  // timing word again once the memory side runs. The top spaces its words so that the FIFO never fills.
  assign config_write = config_valid_q & channel_up;
  assign config_entry = {config_address_q, config_data_q};

  // Grade change requests
  assign view_grade = busy_request ? busy_target : grade_sync;
  assign grade_request = config_write & (config_address_q == 4'd0) & (config_data_q[0] != view_grade);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy_request <= 1'b0;
      busy_target <= 1'b0;
    end else if (!channel_up) begin
      busy_request <= 1'b0;
      busy_target <= 1'b0;
    end else if (grade_request) begin
      busy_request <= 1'b1;
      busy_target <= config_data_q[0];
    end else if (change_sync) begin
      busy_request <= 1'b0;
    end
  end

  // Status
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ch_stat_in_reset <= 1'b1;
      ch_stat_busy <= 1'b0;
      ch_stat_grade <= 1'b0;
    end else begin
      ch_stat_in_reset <= ~(channel_up & init_done_sync);
      ch_stat_busy <= (grade_request | busy_request | change_sync) & channel_up;
      ch_stat_grade <= grade_sync;
    end
  end

endmodule
