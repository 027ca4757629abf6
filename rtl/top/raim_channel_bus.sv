// Channel-bus pipeline of one partition
module raim_channel_bus
  import raim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Requests and write halves from the core
  input  logic                        req_valid,
  input  logic                        req_write,
  input  logic                        req_planned,
  input  logic [STRIPE_BITS-1:0]      hand_addr,
  input  logic [STRIPE_BITS-1:0]      planned_addr,
  input  logic [STRIPE_BITS-1:0]      read_addr,
  input  logic [ID_BITS-1:0]          planned_id,
  input  logic [ID_BITS-1:0]          read_id,
  output logic                        req_credit_ok,
  output logic                        read_credit_ok,
  input  logic                        wr_valid,
  input  logic [HALF_BITS-1:0]        wr_data,
  input  logic                        commit,

  // Landed read lines, oldest first
  output logic                        head_valid,
  output logic [ID_BITS-1:0]          head_id,
  output logic [1:0]                  head_status,
  output logic [LINE_BITS-1:0]        head_data,
  input  logic                        head_pop,

  // Status after the corridor stage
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
  input  logic                        ch_stat_in_reset,
  input  logic                        ch_stat_busy,
  input  logic                        ch_stat_grade,
  input  logic                        ch_stat_wr_empty
);

  // Core stage of the requests, write valids and commits, beside the engine that forms them. The stage keeps
  // each request's source, and the fields of the sources come from the core's registers in step with it.
  logic                   send_valid;
  logic                   send_write;
  logic                   send_planned;
  logic [STRIPE_BITS-1:0] send_addr;
  logic [ID_BITS-1:0]     send_id;
  logic                   send_wr_valid;
  logic                   send_commit;
  logic                   line_credit_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_wr_valid <= 1'b0;
      send_commit <= 1'b0;
    end else begin
      send_valid <= req_valid;
      send_wr_valid <= wr_valid;
      send_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    send_write <= req_write;
    send_planned <= req_planned;
  end

  assign send_addr = send_write ? hand_addr : (send_planned ? planned_addr : read_addr);
  assign send_id = send_planned ? planned_id : read_id;

  // Parked reads. A read that finds no request credit, or older reads parked, waits here, so that reads to the
  // other channels go on while this partition refreshes. Reads never take the last credit, which is kept for the
  // hand-over's write: the engine reserves it and holds back its own reads, but not those parked. A hand-over
  // never writes a line that a parked read reads, because it waits until every read of its lines has returned.
  localparam int PARK_BITS = $clog2(PARK_DEPTH);

  logic [PARK_BITS-1:0]                     park_write_ptr;
  logic [PARK_BITS-1:0]                     park_read_ptr;
  logic [PARK_BITS:0]                       park_count;
  logic                                     park_any;
  logic                                     park_room;
  logic [PARK_DEPTH-1:0][STRIPE_BITS-1:0]   park_addr;
  logic [PARK_DEPTH-1:0][ID_BITS-1:0]       park_id;
  logic                                     read_go;
  logic                                     send_read;
  logic                                     park_push;
  logic                                     park_pop;
  logic                                     out_valid;
  logic                                     flush;
  logic                                     flush_q;
  logic                                     credits_two;
  logic                                     credits_one;

  assign send_read = send_valid & ~send_write;
  assign read_go = credits_two & ~flush;
  assign park_pop = park_any & read_go & ~(send_valid & send_write);
  assign park_push = send_read & ~flush & (park_any | ~read_go);
  assign out_valid = send_valid & ~park_push | park_pop;

  // Advance a pointer around the park
  function automatic logic [PARK_BITS-1:0] park_step(input logic [PARK_BITS-1:0] pointer);
    park_step = (pointer == PARK_BITS'(PARK_DEPTH - 1)) ? '0 : pointer + PARK_BITS'(1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_write_ptr <= '0;
      park_read_ptr <= '0;
      park_count <= '0;
      park_any <= 1'b0;
      park_room <= 1'b1;
    end else if (flush) begin
      park_write_ptr <= '0;
      park_read_ptr <= '0;
      park_count <= '0;
      park_any <= 1'b0;
      park_room <= 1'b1;
    end else begin
      logic [PARK_BITS:0] count_next;
      count_next = park_count + (PARK_BITS + 1)'(park_push) - (PARK_BITS + 1)'(park_pop);
      if (park_push) begin
        park_write_ptr <= park_step(park_write_ptr);
      end
      if (park_pop) begin
        park_read_ptr <= park_step(park_read_ptr);
      end
      park_count <= count_next;
      park_any <= count_next != '0;
      park_room <= count_next < (PARK_BITS + 1)'(PARK_DEPTH - 1);
    end
  end

  // Load a parked read on its entry's gated clock
  for (genvar p = 0; p < PARK_DEPTH; p++) begin : g_park
    logic clk_park;

    raim_clk_gate u_gate (
      .clk         (clk),
      .enable      (park_push & (park_write_ptr == PARK_BITS'(p))),
      .test_enable (scan_en),
      .clk_gated   (clk_park)
    );

    logic [STRIPE_BITS-1:0] addr;
    logic [ID_BITS-1:0]     id;

    always_ff @(posedge clk_park) begin
      addr <= send_addr;
      id <= send_id;
    end

    assign park_addr[p] = addr;
    assign park_id[p] = id;
  end

  // Corridor stage towards the partition, whose input register spans the rest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_req_valid <= 1'b0;
      ch_wr_valid <= 1'b0;
      ch_commit <= 1'b0;
      ch_rd_credit <= 1'b0;
    end else begin
      ch_req_valid <= out_valid;
      ch_wr_valid <= send_wr_valid;
      ch_commit <= send_commit;
      ch_rd_credit <= line_credit_return;
    end
  end

  // Valid bits qualify the data, which loads every cycle
  always_ff @(posedge clk) begin
    ch_req_write <= send_write & ~park_pop;
    ch_req_addr <= park_pop ? park_addr[park_read_ptr] : send_addr;
    ch_req_id <= park_pop ? park_id[park_read_ptr] : send_id;
  end

  // The write halves come from the core's register for this side, which is in step with the corridor stage
  assign ch_wr_data = wr_data;

  // Corridor stage of the read halves and the status
  logic                       corridor_valid;
  logic                       corridor_half;
  logic [ID_BITS-1:0]         corridor_id;
  logic [1:0]                 corridor_status;
  logic [HALF_BITS-1:0]       corridor_data;
  logic                       corridor_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corridor_valid <= 1'b0;
      corridor_credit <= 1'b0;
      stat_in_reset <= 1'b1;
      stat_busy <= 1'b0;
      stat_grade <= 1'b0;
      stat_wr_empty <= 1'b1;
    end else begin
      corridor_valid <= ch_rd_valid;
      corridor_credit <= ch_req_credit;
      stat_in_reset <= ch_stat_in_reset;
      stat_busy <= ch_stat_busy;
      stat_grade <= ch_stat_grade;
      stat_wr_empty <= ch_stat_wr_empty;
    end
  end

  always_ff @(posedge clk) begin
    corridor_half <= ch_rd_half;
    corridor_id <= ch_rd_id;
    corridor_status <= ch_rd_status;
    corridor_data <= ch_rd_data;
  end

  // Landing slots, one for each line credit, filled in turn; they are the core entry registers
  logic [LANDING_SLOTS-1:0]                 slot_full;
  logic [LANDING_SLOTS-1:0][ID_BITS-1:0]    slot_id;
  logic [LANDING_SLOTS-1:0][1:0]            slot_status;
  logic [LANDING_SLOTS-1:0][LINE_BITS-1:0]  slot_data;
  logic                                     fill_ptr;
  logic                                     head_ptr;
  logic                                     land_low;
  logic                                     land_high;
  logic [LANDING_SLOTS-1:0]                 full_next;
  logic                                     fill_next;
  logic                                     head_next;
  logic [LANDING_SLOTS-1:0][ID_BITS-1:0]    id_next;
  logic [LANDING_SLOTS-1:0][1:0]            status_next;

  // Drop everything in flight once the partition reports its reset
  assign flush = stat_in_reset;
  assign land_low = corridor_valid & ~corridor_half & ~flush;
  assign land_high = corridor_valid & corridor_half & ~flush;

  // Gate the clock of each half so that the slots need no hold multiplexers
  for (genvar s = 0; s < LANDING_SLOTS; s++) begin : g_slot
    logic clk_low;
    logic clk_high;

    raim_clk_gate u_gate_low (
      .clk         (clk),
      .enable      (land_low & (fill_ptr == 1'(s))),
      .test_enable (scan_en),
      .clk_gated   (clk_low)
    );

    raim_clk_gate u_gate_high (
      .clk         (clk),
      .enable      (land_high & (fill_ptr == 1'(s))),
      .test_enable (scan_en),
      .clk_gated   (clk_high)
    );

    logic [ID_BITS-1:0]   id;
    logic [HALF_BITS-1:0] data_low;
    logic [HALF_BITS-1:0] data_high;

    always_ff @(posedge clk_low) begin
      id <= corridor_id;
      data_low <= corridor_data;
    end

    always_ff @(posedge clk_high) begin
      data_high <= corridor_data;
    end

    assign slot_id[s] = id;
    assign slot_data[s] = {data_high, data_low};

    // Keep the worse status of the two halves
    always_ff @(posedge clk) begin
      slot_status[s] <= status_next[s];
    end
  end

  // Next state of the slots

  always_comb begin
    full_next = slot_full;
    fill_next = fill_ptr;
    head_next = head_ptr;
    if (flush) begin
      full_next = '0;
      fill_next = 1'b0;
      head_next = 1'b0;
    end else begin
      if (land_high) begin
        full_next[fill_ptr] = 1'b1;
        fill_next = ~fill_ptr;
      end
      if (head_pop) begin
        full_next[head_ptr] = 1'b0;
        head_next = ~head_ptr;
      end
    end
    for (int s = 0; s < LANDING_SLOTS; s++) begin
      id_next[s] = slot_id[s];
      status_next[s] = slot_status[s];
      if (land_low && fill_ptr == 1'(s)) begin
        id_next[s] = corridor_id;
        status_next[s] = corridor_status;
      end else if (land_high && fill_ptr == 1'(s)) begin
        status_next[s] = slot_status[s] | corridor_status;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      fill_ptr <= 1'b0;
      head_ptr <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      slot_full <= full_next;
      fill_ptr <= fill_next;
      head_ptr <= head_next;
      head_valid <= full_next[head_next];
    end
  end

  // Copy the head's id and status into registers of their own, so that the landing select starts from registers
  always_ff @(posedge clk) begin
    head_id <= id_next[head_next];
    head_status <= status_next[head_next];
  end

  assign head_data = slot_data[head_ptr];

  // Return the line credit as a slot empties
  assign line_credit_return = head_pop & ~flush;

  // Request credits, refilled while the partition is in reset. The count takes each request a cycle late, from
  // the core stage, so that the engine's late requests load one register only, and the credit check allows for
  // the request leaving the core stage from two limits of the count registered beside it. A request sent in the
  // last cycle of a flush is not taken from the refilled count.
  logic [3:0] req_credits;
  logic [3:0] credits_next;

  assign credits_next = req_credits + {3'd0, corridor_credit} - {3'd0, out_valid & ~flush_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_credits <= 4'(REQ_CREDITS);
      credits_two <= 1'b1;
      credits_one <= 1'b1;
      flush_q <= 1'b1;
    end else begin
      flush_q <= flush;
      if (flush) begin
        req_credits <= 4'(REQ_CREDITS);
        credits_two <= 1'b1;
        credits_one <= 1'b1;
      end else begin
        req_credits <= credits_next;
        credits_two <= credits_next >= 4'd2;
        credits_one <= credits_next != 4'd0;
      end
    end
  end

  // Writes take any credit; reads, parked or not, take a place in the park
  assign req_credit_ok = (credits_two | (credits_one & ~out_valid)) & ~flush;
  assign read_credit_ok = park_room & ~flush;

endmodule
