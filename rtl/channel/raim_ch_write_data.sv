// Write data staging

module raim_ch_write_data (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,
  input  logic         write_issue,
  input  logic [5:0]   write_tap,
  output logic         read_section,
  output logic         read_advance,
  input  logic [255:0] fifo_data,
  output logic         half_valid,
  output logic [255:0] half_data,
  output logic         busy
);

  logic [63:0] issue_history;
  logic        tap_low;
  logic        tap_high;

  // Delay each WRA by the write latency
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_history <= 64'd0;
      tap_high <= 1'b0;
      half_valid <= 1'b0;
    end else if (clear) begin
      issue_history <= 64'd0;
      tap_high <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      issue_history <= {issue_history[62:0], write_issue};
      tap_high <= tap_low;
      half_valid <= tap_low | tap_high;
    end
  end

  assign tap_low = issue_history[write_tap];

  // Read the low half, then the high half, and free the line
  assign read_section = tap_high;
  assign read_advance = tap_high;

  always_ff @(posedge clk) begin
    half_data <= fifo_data;
  end

  assign busy = (issue_history != 64'd0) | tap_high | half_valid;

endmodule
