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
  output logic [1:0]                   sel_status,
  output logic [LINE_BITS-1:0]         sel_data,
  input  logic [TAG_BITS-1:0]          sel_tag,
  output logic [ID_BITS-1:0]           engine_id,
  output logic [2:0]                   engine_channel,
  output logic                         engine_bad,

  // Responses formed by the engine
  input  logic                         own_valid,
  input  logic [TAG_BITS-1:0]          own_tag,
  input  logic [1:0]                   own_status,
  input  logic [LINE_BITS-1:0]         own_data,
  output logic                         own_take,

  // Fewer healthy reads outstanding than a stream holds
  input  logic                         reads_few,

  // Configuration answers
  input  logic                         cfg_valid,
  input  logic [TAG_BITS-1:0]          cfg_tag,
  input  logic [1:0]                   cfg_status,
  input  logic [31:0]                  cfg_value,
  output logic                         cfg_take
);

  localparam int OWN = CHANNELS;
  localparam int CONFIG = CHANNELS + 1;
  localparam int SOURCES = CHANNELS + 2;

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
  logic [1:0]      valid_next;
  logic            read_ptr_next;
  logic [1:0][1:0] op_next;

  always_comb begin
    valid_next = req_valid_q;
    read_ptr_next = req_read_ptr;
    if (req_accept) begin
      valid_next[req_write_ptr] = 1'b1;
    end
    if (head_pop) begin
      valid_next[req_read_ptr] = 1'b0;
      read_ptr_next = ~req_read_ptr;
    end
    for (int e = 0; e < 2; e++) begin
      op_next[e] = (req_accept && req_write_ptr == 1'(e)) ? fab_req_op : req_op_q[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      req_write_ptr <= 1'b0;
      req_read_ptr <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      req_valid_q <= valid_next;
      req_read_ptr <= read_ptr_next;
      head_valid <= valid_next[read_ptr_next];
      if (req_accept) begin
        req_write_ptr <= ~req_write_ptr;
      end
    end
  end

  // Copy the head's opcode into a register of its own, so that the mapper's and the intake's decisions stay off
  // the read pointer's fan-out to the entry multiplexer
  always_ff @(posedge clk) begin
    head_op <= op_next[read_ptr_next];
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

  assign head_addr = req_addr_q[req_read_ptr];
  assign head_tag = req_tag_q[req_read_ptr];
  assign head_data = req_data_q[req_read_ptr];

  // Landing select: one line a cycle, rotating past the last grant
  logic [SOURCES-1:0]          source_valid;
  logic [SOURCES-1:0]          source_grant;
  logic [SOURCES-1:0]          above_last;
  logic [SOURCES-1:0]          upper_request;
  logic [SOURCES-1:0]          upper_grant;
  logic [SOURCES-1:0]          lower_grant;
  logic                        queue_room;
  logic                        select_valid;

  // Engine lines go only where the engine takes them, answers only while the queue has room
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      source_valid[c] = line_valid[c] & line_eligible[c]
                      & (line_id[c][ID_BITS-1] ? engine_ready : queue_room);
    end
    source_valid[OWN] = own_valid & queue_room;
    source_valid[CONFIG] = cfg_valid & queue_room;
  end

  // Grant the lowest request above the last grant, else the lowest of all, each found by an OR of the bits below
  assign upper_request = source_valid & above_last;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      upper_grant[s] = upper_request[s] & ~|(upper_request & SOURCES'((1 << s) - 1));
      lower_grant[s] = source_valid[s] & ~|(source_valid & SOURCES'((1 << s) - 1));
    end
  end

  assign source_grant = (upper_request != '0) ? upper_grant : lower_grant;
  assign select_valid = |source_valid;

  // Drop every healthy line that lands while the top is stopped, since no response may leave then. Its line
  // credit returns, so that a partition's reads finish and the committed writes queued behind them reach DRAM.
  logic [CHANNELS-1:0] line_drop;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      line_drop[c] = stop & line_valid[c] & ~line_id[c][ID_BITS-1];
    end
  end

  assign line_take = source_grant[CHANNELS-1:0] | line_drop;
  assign own_take = source_grant[OWN];
  assign cfg_take = source_grant[CONFIG];

  // Keep the sources above the grant for the next pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (select_valid) begin
      for (int s = 0; s < SOURCES; s++) begin
        above_last[s] <= |(source_grant & SOURCES'((1 << s) - 1));
      end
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
    data = source_grant[OWN] ? own_data : '0;
    data[31:0] = data[31:0] | (source_grant[CONFIG] ? cfg_value : 32'd0);
    id = '0;
    status = (source_grant[OWN] ? own_status : 2'd0) | (source_grant[CONFIG] ? cfg_status : 2'd0);
    for (int c = 0; c < CHANNELS; c++) begin
      data = data | ({LINE_BITS{source_grant[c]}} & line_data[c]);
      id = id | ({ID_BITS{source_grant[c]}} & line_id[c]);
      status = status | ({2{source_grant[c]}} & line_status[c]);
    end
    sel_data <= data;
    sel_id <= id;
    sel_status <= status;
    sel_own <= source_grant[OWN] | source_grant[CONFIG];
    sel_own_tag <= source_grant[CONFIG] ? cfg_tag : own_tag;
  end

  // Copy the select's fields for the engine, which lies away from the queue
  logic                 engine_valid;
  logic                 engine_own;
  logic [1:0]           engine_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [ID_BITS-1:0] id;
    logic [1:0]         status;
    logic [2:0]         channel;
    id = '0;
    status = (source_grant[OWN] ? own_status : 2'd0) | (source_grant[CONFIG] ? cfg_status : 2'd0);
    channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      id = id | ({ID_BITS{source_grant[c]}} & line_id[c]);
      status = status | ({2{source_grant[c]}} & line_status[c]);
      channel = channel | ({3{source_grant[c]}} & 3'(c));
    end
    engine_id <= id;
    engine_status <= status;
    engine_channel <= channel;
    engine_own <= source_grant[OWN] | source_grant[CONFIG];
  end

  assign engine_bad = engine_status == ST_ERROR;
  assign sel_engine = engine_valid & ~engine_own & engine_id[ID_BITS-1];
  assign sel_answer = sel_valid & ~sel_own & ~sel_id[ID_BITS-1];

  // Response of the selected line
  logic                 rsp_valid;
  logic [TAG_BITS-1:0]  rsp_tag;

  assign rsp_valid = sel_valid & (sel_own | ~sel_id[ID_BITS-1]);
  assign rsp_tag = sel_own ? sel_own_tag : sel_tag;

  // Queue state
  logic [7:0]                   queue_reserved;
  logic [6:0]                   queue_write_ptr;
  logic [6:0]                   queue_read_ptr;
  logic                         read_held;
  logic                         spill_valid;
  logic                         read_bank;
  logic [TAG_BITS+1:0]          read_meta;
  logic                         out_free;
  logic                         queue_empty;
  logic                         same_bank;
  logic                         stage_valid;
  logic                         bypass_ready;
  logic                         reserve;
  logic [TAG_BITS+1:0]          queue_meta [QUEUE_LINES];
  logic [1:0][LINE_BITS-1:0]    bank_rdata;

  assign out_free = ~fab_rsp_valid | fab_rsp_ready;
  assign queue_empty = queue_write_ptr == queue_read_ptr;
  assign same_bank = queue_write_ptr[0] == queue_read_ptr[0];

  // Reserve a place for an answer, found from the priority vectors beside the grant's wide fan-out
  logic [SOURCES-1:0] answer_source;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      answer_source[c] = ~line_id[c][ID_BITS-1];
    end
    answer_source[OWN] = 1'b1;
    answer_source[CONFIG] = 1'b1;
  end

  assign reserve = (upper_request != '0) ? |(upper_grant & answer_source) : |(lower_grant & answer_source);

  // Play-out of the queue. While a stream of healthy reads is outstanding, responses gather in the queue until it
  // holds the reserve, or until the first of them has waited the limit, and then leave one a cycle. A line that
  // comes back late is then covered by the reserve, and restores it when it arrives beside the next one. The queue
  // stops playing only once it has run dry with few reads outstanding, and under light load nothing is held.
  logic       play;
  logic       play_next;
  logic [6:0] queue_count;
  logic [7:0] wait_count;
  logic       queue_dry;

  assign queue_count = queue_write_ptr - queue_read_ptr;
  assign queue_dry = queue_empty & ~stage_valid & ~read_held & ~spill_valid & ~rsp_valid;

  always_comb begin
    if (play) begin
      play_next = ~(queue_dry & reads_few);
    end else begin
      play_next = ~queue_dry
                & (reads_few | (queue_count >= 7'(RESERVE_LINES)) | (wait_count >= 8'(RESERVE_WAIT)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play <= 1'b0;
      wait_count <= '0;
    end else begin
      play <= play_next;
      if (play || (queue_empty && !stage_valid)) begin
        wait_count <= '0;
      end else if (wait_count != 8'hff) begin
        wait_count <= wait_count + 8'd1;
      end
    end
  end

  // Send a response straight out while nothing older waits, unless the queue gathers its reserve
  assign bypass_ready = rsp_valid & queue_empty & ~stage_valid & ~read_held & ~spill_valid & (play | reads_few);

  // Room for every line that the select could still send, kept as a flag beside the count. The count takes a
  // granted line and a line that left a cycle late, which keeps the select and the fabric's ready out of it. The
  // flag leaves one more line free for the grant not yet counted, and takes the fabric reset's stop a cycle late,
  // while the output register drops every response at once.
  logic       room;
  logic       left;
  logic       reserved_late;
  logic [7:0] reserved_next;

  assign queue_room = room;
  assign reserved_next = queue_reserved + {7'd0, reserved_late} - {7'd0, left};

  // Compare the count before the step with three limits instead of the new count with one
  logic room_next;

  always_comb begin
    case ({reserved_late, left})
      2'b10: room_next = queue_reserved < 8'(QUEUE_LINES - 6);
      2'b01: room_next = queue_reserved < 8'(QUEUE_LINES - 4);
      default: room_next = queue_reserved < 8'(QUEUE_LINES - 5);
    endcase
  end

  // Queue steps with the output register free and with it held. The fabric's ready arrives late in the cycle, so
  // both steps are formed from registers and the ready only chooses between them. The macros' pins take the held
  // step, which differs from the free one only where a line goes straight out, and then writes the line to the free
  // slot at the write pointer without moving the pointer; so the ready reaches registers only, never a macro.
  typedef struct packed {
    logic       write;
    logic       read;
    logic       stage_load;
    logic       stage_full;
    logic [1:0] bank_enable;
    logic [1:0] bank_write;
    logic [5:0] write_addr;
    logic       held;
  } queue_step_t;

  queue_step_t step_free;
  queue_step_t step_held;
  queue_step_t step;

  // Read the next line while the spill register is empty, as the held line leaves or spills. A line that would be
  // written to the bank being read waits a cycle in the staging register, after which the pointers lie on
  // different banks, so a stream of one line in and one out a cycle keeps going. Only a staged line that still
  // meets the read while the next line arrives makes the read wait.
  function automatic queue_step_t queue_step(input logic free);
    queue_step_t next;
    logic        bypass;
    logic        load;
    logic        incoming;
    logic        read_want;
    logic        meet;
    bypass = free & bypass_ready;
    load = free & read_held & ~spill_valid;
    incoming = rsp_valid & ~bypass;
    read_want = play & ~queue_empty & ~spill_valid;
    meet = read_want & same_bank;
    if (stage_valid) begin
      next.read = read_want & ~(meet & incoming);
      next.write = ~(meet & ~incoming);
      next.stage_load = incoming;
      next.stage_full = incoming | ~next.write;
    end else begin
      next.read = read_want;
      next.write = incoming & ~meet;
      next.stage_load = incoming & meet;
      next.stage_full = incoming & meet;
    end
    next.bank_enable = '0;
    next.bank_write = '0;
    if (next.read) begin
      next.bank_enable[queue_read_ptr[0]] = 1'b1;
    end
    if (next.write) begin
      next.bank_enable[queue_write_ptr[0]] = 1'b1;
      next.bank_write[queue_write_ptr[0]] = 1'b1;
    end
    next.write_addr = queue_write_ptr[6:1];
    next.held = next.read | (read_held & ~load);
    return next;
  endfunction

  // Called from always_comb, which also wakes on the registers that the function reads; a continuous assignment
  // with a constant argument would be evaluated once in an event-driven simulator
  always_comb begin
    step_free = queue_step(1'b1);
  end

  always_comb begin
    step_held = queue_step(1'b0);
  end
  assign step = out_free ? step_free : step_held;

  // Spill register of one line: a read made while a line is held on the macros' outputs takes that line here, so
  // that a read never waits for the ready. The spill leaves first, then the held line, and no read is made while
  // the spill is full, so the order stays and neither is overwritten
  logic                 spill_take;
  logic                 clk_spill;
  logic [LINE_BITS-1:0] spill_data;
  logic [TAG_BITS+1:0]  spill_meta;

  assign spill_take = read_held & step_held.read;

  raim_clk_gate u_gate_spill (
    .clk         (clk),
    .enable      (spill_take),
    .test_enable (scan_en),
    .clk_gated   (clk_spill)
  );

  always_ff @(posedge clk_spill) begin
    spill_data <= bank_rdata[read_bank];
    spill_meta <= read_meta;
  end

  // Staging register of one line, written to the queue ahead of the select's line
  logic [LINE_BITS-1:0] stage_data;
  logic [TAG_BITS+1:0]  stage_meta;
  logic [LINE_BITS-1:0] write_data;
  logic                 clk_stage;

  raim_clk_gate u_gate_stage (
    .clk         (clk),
    .enable      (step_held.stage_load),
    .test_enable (scan_en),
    .clk_gated   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_data <= sel_data;
    stage_meta <= {rsp_tag, sel_status};
  end

  assign write_data = stage_valid ? stage_data : sel_data;

  // Each bank reads at the read pointer unless it takes the write
  logic [1:0][5:0] bank_addr;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] = step_held.bank_write[b] ? step_held.write_addr : queue_read_ptr[6:1];
    end
  end

  raim_sram_64x256 u_rspq0_lo (
    .clk(clk), .ce_in(step_held.bank_enable[0]), .we_in(step_held.bank_write[0]), .addr_in(bank_addr[0]),
    .wd_in(write_data[HALF_BITS-1:0]), .rd_out(bank_rdata[0][HALF_BITS-1:0])
  );
  raim_sram_64x256 u_rspq0_hi (
    .clk(clk), .ce_in(step_held.bank_enable[0]), .we_in(step_held.bank_write[0]), .addr_in(bank_addr[0]),
    .wd_in(write_data[LINE_BITS-1:HALF_BITS]), .rd_out(bank_rdata[0][LINE_BITS-1:HALF_BITS])
  );
  raim_sram_64x256 u_rspq1_lo (
    .clk(clk), .ce_in(step_held.bank_enable[1]), .we_in(step_held.bank_write[1]), .addr_in(bank_addr[1]),
    .wd_in(write_data[HALF_BITS-1:0]), .rd_out(bank_rdata[1][HALF_BITS-1:0])
  );
  raim_sram_64x256 u_rspq1_hi (
    .clk(clk), .ce_in(step_held.bank_enable[1]), .we_in(step_held.bank_write[1]), .addr_in(bank_addr[1]),
    .wd_in(write_data[LINE_BITS-1:HALF_BITS]), .rd_out(bank_rdata[1][LINE_BITS-1:HALF_BITS])
  );

  // Keep tag and status beside the macros. The slot at the write pointer is free whether or not the line goes out
  // straight or waits in the staging register, so it is written for every response and every staged line, and
  // the fabric's ready stays out of the enables. The write lands a cycle after the line's, still before the
  // earliest read of the slot, so that the tag lookup does not drive every slot in its own cycle.
  logic                meta_write;
  logic [6:0]          meta_slot;
  logic [TAG_BITS+1:0] meta_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_write <= 1'b0;
    end else begin
      meta_write <= rsp_valid | stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    meta_slot <= queue_write_ptr;
    meta_value <= stage_valid ? stage_meta : {rsp_tag, sel_status};
  end

  for (genvar q = 0; q < QUEUE_LINES; q++) begin : g_meta
    logic clk_meta;

    raim_clk_gate u_gate (
      .clk         (clk),
      .enable      (meta_write & (meta_slot == 7'(q))),
      .test_enable (scan_en),
      .clk_gated   (clk_meta)
    );

    logic [TAG_BITS+1:0] meta;

    always_ff @(posedge clk_meta) begin
      meta <= meta_value;
    end

    assign queue_meta[q] = meta;
  end

  // Read the tag and status beside the line, taking the value still on its way into the table
  logic [TAG_BITS+1:0] slot_meta;

  assign slot_meta = (meta_write && meta_slot == queue_read_ptr) ? meta_value : queue_meta[queue_read_ptr];

  // The macro holds its output until the next read, so a read line waits there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_reserved <= '0;
      room <= 1'b1;
      left <= 1'b0;
      reserved_late <= 1'b0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      read_held <= 1'b0;
      spill_valid <= 1'b0;
      read_bank <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= step.stage_full;
      left <= out_free & (bypass_ready | read_held | spill_valid);
      reserved_late <= reserve;
      queue_reserved <= reserved_next;
      room <= room_next & ~stop;
      read_held <= step.held;
      spill_valid <= (spill_valid | spill_take) & ~out_free;
      if (step.write) begin
        queue_write_ptr <= queue_write_ptr + 7'd1;
      end
      if (step.read) begin
        queue_read_ptr <= queue_read_ptr + 7'd1;
        read_bank <= queue_read_ptr[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step.read) begin
      read_meta <= slot_meta;
    end
  end

  // Output register, loaded from the spill register, else from the queue while a read line is held, and straight
  // from the select otherwise
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      fab_rsp_valid <= 1'b0;
    end else if (stop) begin
      fab_rsp_valid <= 1'b0;
    end else if (out_free) begin
      fab_rsp_valid <= bypass_ready | read_held | spill_valid;
    end
  end

  logic clk_output;

  raim_clk_gate u_gate_output (
    .clk         (clk),
    .enable      (out_free & (bypass_ready | read_held | spill_valid)),
    .test_enable (scan_en),
    .clk_gated   (clk_output)
  );

  // Reset the tag and status, so that no control output is unknown before the first response
  always_ff @(posedge clk_output or negedge rst_port_n) begin
    if (!rst_port_n) begin
      fab_rsp_tag <= '0;
      fab_rsp_status <= 2'd0;
    end else if (spill_valid) begin
      {fab_rsp_tag, fab_rsp_status} <= spill_meta;
    end else if (read_held) begin
      {fab_rsp_tag, fab_rsp_status} <= read_meta;
    end else begin
      fab_rsp_tag <= rsp_tag;
      fab_rsp_status <= sel_status;
    end
  end

  always_ff @(posedge clk_output) begin
    if (spill_valid) begin
      fab_rsp_data <= spill_data;
    end else if (read_held) begin
      fab_rsp_data <= bank_rdata[read_bank];
    end else begin
      fab_rsp_data <= sel_data;
    end
  end

endmodule
