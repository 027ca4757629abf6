// Fabric request and response port
module raim_fabric_port
  import raim_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_port_n,
  input  logic                         stop,

  // Fabric request
  input  logic                         fab_req_valid,
  output logic                         fab_req_ready,
  input  logic [1:0]                   fab_req_op,
  input  logic [ADDR_BITS-1:0]         fab_req_addr,
  input  logic [TAG_BITS-1:0]          fab_req_tag,
  input  logic [LINE_BITS-1:0]         fab_req_data,

  // Fabric response
  output logic                         fab_rsp_valid,
  input  logic                         fab_rsp_ready,
  output logic [TAG_BITS-1:0]          fab_rsp_tag,
  output logic [1:0]                   fab_rsp_status,
  output logic [LINE_BITS-1:0]         fab_rsp_data,

  // Request head towards the stripe mapper
  output logic                         head_valid,
  output logic [1:0]                   head_op,
  output logic [ADDR_BITS-1:0]         head_addr,
  output logic [TAG_BITS-1:0]          head_tag,
  output logic [LINE_BITS-1:0]         head_data,
  input  logic                         head_pop,

  // Read lines landed from the channels
  input  logic [CHANNELS-1:0]          line_valid,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0] line_tag,
  input  logic [CHANNELS-1:0][1:0]     line_status,
  input  logic [CHANNELS-1:0][LINE_BITS-1:0] line_data,
  output logic [CHANNELS-1:0]          line_take,

  // Responses formed inside the top
  input  logic                         own_valid,
  input  logic [TAG_BITS-1:0]          own_tag,
  input  logic [1:0]                   own_status,
  input  logic [LINE_BITS-1:0]         own_data,
  output logic                         own_take
);

  localparam int SOURCES = CHANNELS + 1;
  localparam int META_BITS = TAG_BITS + 2;
  localparam int RECORD_BITS = META_BITS + LINE_BITS;

  // Request buffer
  logic [1:0]                 req_valid_q;
  logic [1:0][1:0]            req_op_q;
  logic [1:0][ADDR_BITS-1:0]  req_addr_q;
  logic [1:0][TAG_BITS-1:0]   req_tag_q;
  logic [1:0][LINE_BITS-1:0]  req_data_q;
  logic                       req_write_ptr;
  logic                       req_read_ptr;
  logic                       req_accept;
  logic [1:0]                 req_count;
  logic [1:0]                 req_count_next;

  assign req_accept = fab_req_valid & fab_req_ready;

  // Capture the request straight from the port into a free entry
  always_ff @(posedge clk) begin
    if (req_accept) begin
      req_op_q[req_write_ptr] <= fab_req_op;
      req_addr_q[req_write_ptr] <= fab_req_addr;
      req_tag_q[req_write_ptr] <= fab_req_tag;
      req_data_q[req_write_ptr] <= fab_req_data;
    end
  end

  // Track entries and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      req_write_ptr <= 1'b0;
      req_read_ptr <= 1'b0;
    end else begin
      if (req_accept) begin
        req_valid_q[req_write_ptr] <= 1'b1;
        req_write_ptr <= ~req_write_ptr;
      end
      if (head_pop) begin
        req_valid_q[req_read_ptr] <= 1'b0;
        req_read_ptr <= ~req_read_ptr;
      end
    end
  end

  assign req_count = {1'b0, req_valid_q[0]} + {1'b0, req_valid_q[1]};
  assign req_count_next = req_count + {1'b0, req_accept} - {1'b0, head_pop};

  // Raise ready only while an entry is free for the next cycle's transfer
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      fab_req_ready <= 1'b0;
    end else begin
      fab_req_ready <= ~stop & (req_count_next < 2'd2);
    end
  end

  assign head_valid = req_valid_q[req_read_ptr];
  assign head_op = req_op_q[req_read_ptr];
  assign head_addr = req_addr_q[req_read_ptr];
  assign head_tag = req_tag_q[req_read_ptr];
  assign head_data = req_data_q[req_read_ptr];

  // Response select
  logic [SOURCES-1:0]          source_valid;
  logic [SOURCES-1:0]          source_grant;
  logic [SOURCES-1:0]          rotate_mask;
  logic [2*SOURCES-1:0]        doubled_request;
  logic [2*SOURCES-1:0]        doubled_grant;
  logic [SOURCES-1:0]          last_grant;
  logic                        select_enable;
  logic                        select_valid;
  logic [RECORD_BITS-1:0]      select_record;

  assign source_valid = select_enable ? {own_valid, line_valid} : '0;

  // Rotate priority past the last grant
  always_comb begin
    rotate_mask = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int t = 0; t < s; t++) begin
        rotate_mask[s] = rotate_mask[s] | last_grant[t];
      end
    end
  end

  assign doubled_request = {source_valid, source_valid & rotate_mask};
  assign doubled_grant = doubled_request & ~(doubled_request - 1'b1);
  assign source_grant = doubled_grant[SOURCES-1:0] | doubled_grant[2*SOURCES-1:SOURCES];
  assign select_valid = |source_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= {1'b1, {(SOURCES-1){1'b0}}};
    end else if (select_valid) begin
      last_grant <= source_grant;
    end
  end

  // Mux the granted source, one-hot
  always_comb begin
    select_record = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      select_record = select_record | ({RECORD_BITS{source_grant[c]}} & {line_tag[c], line_status[c], line_data[c]});
    end
    select_record = select_record | ({RECORD_BITS{source_grant[CHANNELS]}} & {own_tag, own_status, own_data});
  end

  assign line_take = source_grant[CHANNELS-1:0];
  assign own_take = source_grant[CHANNELS];

  // Output buffer, entry 0 drives the port
  logic [2:0]                   out_valid_q;
  logic [2:0][RECORD_BITS-1:0]  out_record_q;
  logic [1:0]                   out_count;
  logic                         out_pop;
  logic                         out_push;
  logic [RECORD_BITS-1:0]       out_push_record;
  logic [1:0]                   out_push_index;

  assign out_count = {1'b0, out_valid_q[0]} + {1'b0, out_valid_q[1]} + {1'b0, out_valid_q[2]};
  assign out_pop = out_valid_q[0] & fab_rsp_ready;
  assign out_push_index = out_count - {1'b0, out_pop};

  // Queue state
  logic [7:0]                   queue_count;
  logic [6:0]                   queue_write_ptr;
  logic [6:0]                   queue_read_ptr;
  logic [7:0]                   queue_stored;
  logic                         stage_valid;
  logic [6:0]                   stage_ptr;
  logic [LINE_BITS-1:0]         stage_data;
  logic                         read_inflight;
  logic                         read_bank_q;
  logic [6:0]                   read_ptr_q;
  logic                         read_go;
  logic                         bypass;
  logic                         queue_push;
  logic                         new_direct;
  logic                         new_stage;
  logic                         stage_go;
  logic [META_BITS-1:0]         queue_meta [QUEUE_LINES];
  logic [1:0]                   bank_write;
  logic [1:0][5:0]              bank_addr;
  logic [1:0][LINE_BITS-1:0]    bank_wdata;
  logic [1:0]                   bank_enable;
  logic [1:0][LINE_BITS-1:0]    bank_rdata;

  // Send the select to the port while the queue is empty and the buffer has room
  assign bypass = select_valid & (queue_count == 8'd0) & (out_count <= 2'd1) & ~read_inflight;
  assign queue_push = select_valid & ~bypass;

  // Read the queue head into the output buffer
  assign read_go = (queue_stored != 8'd0)
                 & ((out_count + {1'b0, read_inflight}) <= 2'd1)
                 & ~(stage_valid & (stage_ptr[0] == queue_read_ptr[0]));

  // Write staged lines first, then new lines whose bank is free
  assign stage_go = stage_valid;
  assign new_direct = queue_push & ~(read_go & (queue_write_ptr[0] == queue_read_ptr[0]));
  assign new_stage = queue_push & ~new_direct;

  always_comb begin
    bank_enable = '0;
    bank_write = '0;
    bank_addr = '0;
    bank_wdata = '0;
    if (read_go) begin
      bank_enable[queue_read_ptr[0]] = 1'b1;
      bank_addr[queue_read_ptr[0]] = queue_read_ptr[6:1];
    end
    if (stage_go) begin
      bank_enable[stage_ptr[0]] = 1'b1;
      bank_write[stage_ptr[0]] = 1'b1;
      bank_addr[stage_ptr[0]] = stage_ptr[6:1];
      bank_wdata[stage_ptr[0]] = stage_data;
    end
    if (new_direct) begin
      bank_enable[queue_write_ptr[0]] = 1'b1;
      bank_write[queue_write_ptr[0]] = 1'b1;
      bank_addr[queue_write_ptr[0]] = queue_write_ptr[6:1];
      bank_wdata[queue_write_ptr[0]] = select_record[LINE_BITS-1:0];
    end
  end

  raim_sram_64x256 u_rspq0_lo (
    .clk(clk), .ce_in(bank_enable[0]), .we_in(bank_write[0]), .addr_in(bank_addr[0]),
    .wd_in(bank_wdata[0][HALF_BITS-1:0]), .rd_out(bank_rdata[0][HALF_BITS-1:0])
  );
  raim_sram_64x256 u_rspq0_hi (
    .clk(clk), .ce_in(bank_enable[0]), .we_in(bank_write[0]), .addr_in(bank_addr[0]),
    .wd_in(bank_wdata[0][LINE_BITS-1:HALF_BITS]), .rd_out(bank_rdata[0][LINE_BITS-1:HALF_BITS])
  );
  raim_sram_64x256 u_rspq1_lo (
    .clk(clk), .ce_in(bank_enable[1]), .we_in(bank_write[1]), .addr_in(bank_addr[1]),
    .wd_in(bank_wdata[1][HALF_BITS-1:0]), .rd_out(bank_rdata[1][HALF_BITS-1:0])
  );
  raim_sram_64x256 u_rspq1_hi (
    .clk(clk), .ce_in(bank_enable[1]), .we_in(bank_write[1]), .addr_in(bank_addr[1]),
    .wd_in(bank_wdata[1][LINE_BITS-1:HALF_BITS]), .rd_out(bank_rdata[1][LINE_BITS-1:HALF_BITS])
  );

  // Keep tag and status of queued lines beside the macros
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_meta[queue_write_ptr] <= select_record[RECORD_BITS-1:LINE_BITS];
    end
  end

  // Stage a line whose bank is being read
  always_ff @(posedge clk) begin
    if (new_stage) begin
      stage_data <= select_record[LINE_BITS-1:0];
      stage_ptr <= queue_write_ptr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_stored <= '0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      stage_valid <= 1'b0;
      read_inflight <= 1'b0;
      read_bank_q <= 1'b0;
      read_ptr_q <= '0;
      select_enable <= 1'b0;
    end else begin
      queue_count <= queue_count + {7'd0, queue_push} - {7'd0, read_inflight};
      queue_stored <= queue_stored + {7'd0, stage_go} + {7'd0, new_direct} - {7'd0, read_go};
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 7'd1;
      end
      if (read_go) begin
        queue_read_ptr <= queue_read_ptr + 7'd1;
      end
      stage_valid <= new_stage;
      read_inflight <= read_go;
      read_bank_q <= queue_read_ptr[0];
      read_ptr_q <= queue_read_ptr;
      select_enable <= (queue_count + {7'd0, queue_push}) < 8'(QUEUE_LINES - 2);
    end
  end

  // Fill the output buffer from the bypass or from the queue
  assign out_push = bypass | read_inflight;
  assign out_push_record = read_inflight ? {queue_meta[read_ptr_q], bank_rdata[read_bank_q]} : select_record;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      out_valid_q <= '0;
    end else if (stop) begin
      out_valid_q <= '0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (out_push && out_push_index == 2'(e)) begin
          out_valid_q[e] <= 1'b1;
        end else if (out_pop) begin
          out_valid_q[e] <= (e < 2) ? out_valid_q[e+1] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (out_push && out_push_index == 2'(e)) begin
        out_record_q[e] <= out_push_record;
      end else if (out_pop && e < 2) begin
        out_record_q[e] <= out_record_q[(e < 2) ? e + 1 : e];
      end
    end
  end

  assign fab_rsp_valid = out_valid_q[0];
  assign fab_rsp_tag = out_record_q[0][RECORD_BITS-1:LINE_BITS+2];
  assign fab_rsp_status = out_record_q[0][LINE_BITS+1:LINE_BITS];
  assign fab_rsp_data = out_record_q[0][LINE_BITS-1:0];

endmodule
