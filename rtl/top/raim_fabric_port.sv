// Fabric request and response port
module raim_fabric_port
  import raim_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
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

  // Landed lines of the channels
  input  logic [CHANNELS-1:0]          line_valid,
  input  logic [CHANNELS-1:0]          line_eligible,
  input  logic [CHANNELS-1:0][ID_BITS-1:0] line_id,
  input  logic [CHANNELS-1:0][1:0]     line_status,
  input  logic [CHANNELS-1:0][LINE_BITS-1:0] line_data,
  output logic [CHANNELS-1:0]          line_take,

  // Selected line for the engine and tag lookup of healthy reads
  input  logic                         engine_ready,
  output logic                         sel_engine,
  output logic                         sel_answer,
  output logic [ID_BITS-1:0]           sel_id,
  output logic [2:0]                   sel_channel,
  output logic [1:0]                   sel_status,
  output logic [LINE_BITS-1:0]         sel_data,
  input  logic [TAG_BITS-1:0]          sel_tag,

  // Responses formed inside the top
  input  logic                         own_valid,
  input  logic [TAG_BITS-1:0]          own_tag,
  input  logic [1:0]                   own_status,
  input  logic [LINE_BITS-1:0]         own_data,
  output logic                         own_take
);

  localparam int SOURCES = CHANNELS + 1;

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

  // Capture the request straight from the port into a free entry, on the entry's gated clock
  for (genvar e = 0; e < 2; e++) begin : g_request
    logic clk_entry;

    raim_clk_gate u_gate (
      .clk         (clk),
      .enable      (req_accept & (req_write_ptr == 1'(e))),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    logic [1:0]            op;
    logic [ADDR_BITS-1:0]  addr;
    logic [TAG_BITS-1:0]   tag;
    logic [LINE_BITS-1:0]  data;

    always_ff @(posedge clk_entry) begin
      op <= fab_req_op;
      addr <= fab_req_addr;
      tag <= fab_req_tag;
      data <= fab_req_data;
    end

    assign req_op_q[e] = op;
    assign req_addr_q[e] = addr;
    assign req_tag_q[e] = tag;
    assign req_data_q[e] = data;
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

  // Landing select: one line a cycle, rotating past the last grant
  logic [SOURCES-1:0]          source_valid;
  logic [SOURCES-1:0]          source_grant;
  logic [SOURCES-1:0]          rotate_mask;
  logic [2*SOURCES-1:0]        doubled_request;
  logic [2*SOURCES-1:0]        doubled_grant;
  logic [SOURCES-1:0]          last_grant;
  logic                        queue_room;
  logic                        select_valid;

  // Engine lines go only where the engine takes them, answers only while the queue has room
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      source_valid[c] = line_valid[c] & line_eligible[c]
                      & (line_id[c][ID_BITS-1] ? engine_ready : queue_room);
    end
    source_valid[CHANNELS] = own_valid & queue_room;
  end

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
  assign line_take = source_grant[CHANNELS-1:0];
  assign own_take = source_grant[CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= {1'b1, {(SOURCES-1){1'b0}}};
    end else if (select_valid) begin
      last_grant <= source_grant;
    end
  end

  // Select register, loaded every cycle
  logic                 sel_valid;
  logic                 sel_own;
  logic [TAG_BITS-1:0]  sel_own_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [LINE_BITS-1:0] data;
    logic [ID_BITS-1:0]   id;
    logic [1:0]           status;
    logic [2:0]           channel;
    data = source_grant[CHANNELS] ? own_data : '0;
    id = '0;
    status = source_grant[CHANNELS] ? own_status : 2'd0;
    channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      data = data | ({LINE_BITS{source_grant[c]}} & line_data[c]);
      id = id | ({ID_BITS{source_grant[c]}} & line_id[c]);
      status = status | ({2{source_grant[c]}} & line_status[c]);
      channel = channel | ({3{source_grant[c]}} & 3'(c));
    end
    sel_data <= data;
    sel_id <= id;
    sel_status <= status;
    sel_channel <= channel;
    sel_own <= source_grant[CHANNELS];
    sel_own_tag <= own_tag;
  end

  assign sel_engine = sel_valid & ~sel_own & sel_id[ID_BITS-1];
  assign sel_answer = sel_valid & ~sel_own & ~sel_id[ID_BITS-1];

  // Response of the selected line
  logic                 rsp_valid;
  logic [TAG_BITS-1:0]  rsp_tag;

  assign rsp_valid = sel_valid & (sel_own | ~sel_id[ID_BITS-1]);
  assign rsp_tag = sel_own ? sel_own_tag : sel_tag;

  // Queue state
  logic [7:0]                   queue_count;
  logic [7:0]                   queue_reserved;
  logic [6:0]                   queue_write_ptr;
  logic [6:0]                   queue_read_ptr;
  logic                         read_held;
  logic                         read_bank;
  logic [6:0]                   read_slot;
  logic                         out_free;
  logic                         bypass;
  logic                         queue_write;
  logic                         queue_read;
  logic                         load_from_queue;
  logic [TAG_BITS+1:0]          queue_meta [QUEUE_LINES];
  logic [1:0]                   bank_write;
  logic [1:0]                   bank_enable;
  logic [1:0][5:0]              bank_addr;
  logic [1:0][LINE_BITS-1:0]    bank_rdata;

  assign out_free = ~fab_rsp_valid | fab_rsp_ready;

  // Send a response straight out while nothing older waits
  assign bypass = rsp_valid & out_free & (queue_count == 8'd0) & ~read_held;
  assign queue_write = rsp_valid & ~bypass;
  assign load_from_queue = read_held & out_free;

  // Read the next line while the held one leaves; a write to the same bank goes first
  assign queue_read = (queue_count != 8'd0) & (~read_held | load_from_queue)
                    & ~(queue_write & (queue_write_ptr[0] == queue_read_ptr[0]));

  // Room for every line that the select could still send
  assign queue_room = (queue_reserved < 8'(QUEUE_LINES - 4)) & ~stop;

  always_comb begin
    bank_enable = '0;
    bank_write = '0;
    bank_addr[0] = queue_read_ptr[6:1];
    bank_addr[1] = queue_read_ptr[6:1];
    if (queue_read) begin
      bank_enable[queue_read_ptr[0]] = 1'b1;
    end
    if (queue_write) begin
      bank_enable[queue_write_ptr[0]] = 1'b1;
      bank_write[queue_write_ptr[0]] = 1'b1;
      bank_addr[queue_write_ptr[0]] = queue_write_ptr[6:1];
    end
  end

  raim_sram_64x256 u_rspq0_lo (
    .clk(clk), .ce_in(bank_enable[0]), .we_in(bank_write[0]), .addr_in(bank_addr[0]),
    .wd_in(sel_data[HALF_BITS-1:0]), .rd_out(bank_rdata[0][HALF_BITS-1:0])
  );
  raim_sram_64x256 u_rspq0_hi (
    .clk(clk), .ce_in(bank_enable[0]), .we_in(bank_write[0]), .addr_in(bank_addr[0]),
    .wd_in(sel_data[LINE_BITS-1:HALF_BITS]), .rd_out(bank_rdata[0][LINE_BITS-1:HALF_BITS])
  );
  raim_sram_64x256 u_rspq1_lo (
    .clk(clk), .ce_in(bank_enable[1]), .we_in(bank_write[1]), .addr_in(bank_addr[1]),
    .wd_in(sel_data[HALF_BITS-1:0]), .rd_out(bank_rdata[1][HALF_BITS-1:0])
  );
  raim_sram_64x256 u_rspq1_hi (
    .clk(clk), .ce_in(bank_enable[1]), .we_in(bank_write[1]), .addr_in(bank_addr[1]),
    .wd_in(sel_data[LINE_BITS-1:HALF_BITS]), .rd_out(bank_rdata[1][LINE_BITS-1:HALF_BITS])
  );

  // Keep tag and status of queued lines beside the macros
  for (genvar q = 0; q < QUEUE_LINES; q++) begin : g_meta
    logic clk_meta;

    raim_clk_gate u_gate (
      .clk         (clk),
      .enable      (queue_write & (queue_write_ptr == 7'(q))),
      .test_enable (scan_en),
      .clk_gated   (clk_meta)
    );

    logic [TAG_BITS+1:0] meta;

    always_ff @(posedge clk_meta) begin
      meta <= {rsp_tag, sel_status};
    end

    assign queue_meta[q] = meta;
  end

  // The macro holds its output until the next read, so a read line waits there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_reserved <= '0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      read_held <= 1'b0;
      read_bank <= 1'b0;
      read_slot <= '0;
    end else begin
      queue_count <= queue_count + {7'd0, queue_write} - {7'd0, queue_read};
      queue_reserved <= queue_reserved + {7'd0, select_valid & ~source_grant_engine(source_grant, line_id)}
                      - {7'd0, bypass} - {7'd0, load_from_queue};
      if (queue_write) begin
        queue_write_ptr <= queue_write_ptr + 7'd1;
      end
      if (queue_read) begin
        queue_read_ptr <= queue_read_ptr + 7'd1;
        read_bank <= queue_read_ptr[0];
        read_slot <= queue_read_ptr;
      end
      read_held <= queue_read | (read_held & ~load_from_queue);
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      fab_rsp_valid <= 1'b0;
    end else if (stop) begin
      fab_rsp_valid <= 1'b0;
    end else if (out_free) begin
      fab_rsp_valid <= bypass | load_from_queue;
    end
  end

  logic clk_output;

  raim_clk_gate u_gate_output (
    .clk         (clk),
    .enable      (load_from_queue | bypass),
    .test_enable (scan_en),
    .clk_gated   (clk_output)
  );

  // Reset the tag and status, so that no control output is unknown before the first response
  always_ff @(posedge clk_output or negedge rst_port_n) begin
    if (!rst_port_n) begin
      fab_rsp_tag <= '0;
      fab_rsp_status <= 2'd0;
    end else if (load_from_queue) begin
      {fab_rsp_tag, fab_rsp_status} <= queue_meta[read_slot];
    end else begin
      fab_rsp_tag <= rsp_tag;
      fab_rsp_status <= sel_status;
    end
  end

  always_ff @(posedge clk_output) begin
    if (load_from_queue) begin
      fab_rsp_data <= bank_rdata[read_bank];
    end else begin
      fab_rsp_data <= sel_data;
    end
  end

  // A granted engine line needs no place in the queue
  function automatic logic source_grant_engine(input logic [SOURCES-1:0] grant,
                                               input logic [CHANNELS-1:0][ID_BITS-1:0] ids);
    source_grant_engine = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      source_grant_engine = source_grant_engine | (grant[c] & ids[c][ID_BITS-1]);
    end
  endfunction

endmodule
