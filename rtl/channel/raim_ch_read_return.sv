// Read line assembly

module raim_ch_read_return (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         drop,
  input  logic         read_issue,
  input  logic [9:0]   read_id,
  input  logic         half_valid,
  input  logic [255:0] half_data,
  input  logic [1:0]   half_status,
  output logic         line_write,
  output logic [535:0] line_data,
  output logic [4:0]   in_flight
);

  logic [9:0]   id_queue [8];
  logic [4:0]   push_pointer;
  logic [4:0]   pop_pointer;
  logic         half_high;
  logic [255:0] low_data;
  logic [1:0]   low_status;
  logic         line_done;
  logic [1:0]   line_status;
  logic [9:0]   line_id;

  // Queue the ids of issued reads, which return in order. While the link to the fabric side is down the sequencer
  // issues the reads of its window without read slots, so up to 16 are in flight; their ids may overwrite the queue,
  // since every line is dropped until the count is back to 0, but the count must not wrap
  always_ff @(posedge clk) begin
    if (read_issue) begin
      id_queue[push_pointer[2:0]] <= read_id;
    end
  end

  assign line_done = half_valid & half_high & (in_flight != 5'd0);
  assign in_flight = push_pointer - pop_pointer;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      push_pointer <= 5'd0;
      pop_pointer <= 5'd0;
      half_high <= 1'b0;
    end else begin
      if (read_issue) begin
        push_pointer <= push_pointer + 5'd1;
      end
      if (line_done) begin
        pop_pointer <= pop_pointer + 5'd1;
      end
      if (half_valid) begin
        half_high <= ~half_high;
      end
    end
  end

  // Hold the low half until the high half gives the line status
  always_ff @(posedge clk) begin
    if (half_valid & ~half_high) begin
      low_data <= half_data;
      low_status <= half_status;
    end
  end

  // Status codes 0, 1 and 3 order so that OR gives the worse
  assign line_status = low_status | half_status;
  assign line_id = id_queue[pop_pointer[2:0]];
  assign line_write = line_done & ~drop;
  assign line_data = {line_status, line_id, half_data, line_status, line_id, low_data};

endmodule
