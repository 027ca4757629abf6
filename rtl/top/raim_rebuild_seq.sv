// Rebuild sequencer
module raim_rebuild_seq
  import raim_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       power_on,
  input  logic                       restart,
  input  logic [STRIPE_BITS-1:0]     stripes,
  input  logic [CHANNELS-1:0]        replaced_mask,
  input  logic [CHANNELS-1:0]        in_reset_mask,
  input  logic                       stripe_done,
  input  logic                       stripe_fail,
  output logic                       request_valid,
  output logic [ADDR_BITS-1:0]       request_addr,
  input  logic                       request_take,
  output logic [STRIPE_BITS-1:0]     pointer,
  output logic                       running,
  output logic                       done,
  output logic                       failed
);

  // Pointer and run flag survive a fabric reset. The next pointer and the stripe's first line address move with the
  // pointer, so that neither needs an adder behind the pointer.
  logic                   last_stripe;
  logic                   stale;
  logic                   outstanding;
  logic [STRIPE_BITS-1:0] pointer_next;
  logic [STRIPE_BITS+2:0] first_line;
  logic                   pointer_in_range;
  logic                   stripe_end;

  assign last_stripe = ~below(32'(pointer_next), 32'(stripes));
  assign pointer_in_range = below(32'(pointer), 32'(stripes));
  assign stripe_end = stripe_done | stripe_fail;

  // Count the next pointer up and add six to the first line address byte by byte, each upper byte taken one higher
  // when every byte below it carries, so that neither sum ripples through all its bits
  logic [STRIPE_BITS-1:0] pointer_after;
  logic [STRIPE_BITS+2:0] first_line_next;

  always_comb begin
    logic [8:0]  low;
    logic        carry;
    logic [31:0] count;
    logic [31:0] counted;
    count = 32'(pointer_next);
    low = {1'b0, count[7:0]} + 9'd1;
    counted = count;
    counted[7:0] = low[7:0];
    carry = low[8];
    for (int k = 1; k < 4; k++) begin
      if (carry) begin
        counted[8*k +: 8] = count[8*k +: 8] + 8'd1;
      end
      carry = carry & (&count[8*k +: 8]);
    end
    pointer_after = counted[STRIPE_BITS-1:0];
    low = {1'b0, first_line[7:0]} + 9'd6;
    first_line_next = first_line;
    first_line_next[7:0] = low[7:0];
    carry = low[8];
    for (int k = 1; k < 4; k++) begin
      if (carry) begin
        first_line_next[8*k +: 8] = first_line[8*k +: 8] + 8'd1;
      end
      carry = carry & (&first_line[8*k +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (power_on) begin
      pointer <= '0;
      pointer_next <= 29'd1;
      first_line <= '0;
      running <= 1'b0;
    end else if (restart) begin
      pointer <= '0;
      pointer_next <= 29'd1;
      first_line <= '0;
      running <= 1'b1;
    end else if (running && replaced_mask == '0) begin
      running <= 1'b0;
    end else if (running && stripe_fail && !stale) begin
      running <= 1'b0;
    end else if (running && stripe_done && !stale) begin
      // End on STRIPES, or keep a pointer that a smaller STRIPES has left out of range
      if (last_stripe) begin
        running <= 1'b0;
        if (pointer_in_range) begin
          pointer <= pointer_next;
        end
      end else begin
        pointer <= pointer_next;
        pointer_next <= pointer_after;
        first_line <= first_line_next;
      end
    end
  end

  assign done = running & stripe_done & ~stale & last_stripe & ~restart & ~power_on;

  // A stripe with three unknown lines ends the pass where it stands
  assign failed = running & stripe_fail & ~stale & ~restart & ~power_on;

  // One stripe at a time, while every replaced channel's memory side runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      stale <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      if (request_take || restart) begin
        request_valid <= 1'b0;
      end else if (running && !outstanding && !stale && !request_valid
                   && (replaced_mask & in_reset_mask) == '0) begin
        request_valid <= 1'b1;
        outstanding <= 1'b1;
      end

      // A stripe already in the engine at a restart finishes without moving the new pass's pointer
      if (restart) begin
        outstanding <= 1'b0;
        stale <= (stale | (outstanding & (~request_valid | request_take))) & ~stripe_end;
      end else if (stripe_end) begin
        outstanding <= outstanding & stale;
        stale <= 1'b0;
      end
    end
  end

  assign request_addr = ADDR_BITS'(first_line);

endmodule
