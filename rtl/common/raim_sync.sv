// Flip-flop synchronizer

module raim_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] last_stage;

  // Capture the foreign value
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
    end else begin
      first_stage <= d;
    end
  end

  // Resolve in the remaining stages
  if (STAGES >= 3) begin : g_three_stages
    logic [WIDTH-1:0] middle_stage;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        middle_stage <= RESET_VALUE;
        last_stage <= RESET_VALUE;
      end else begin
        middle_stage <= first_stage;
        last_stage <= middle_stage;
      end
    end
  end else begin : g_two_stages
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        last_stage <= RESET_VALUE;
      end else begin
        last_stage <= first_stage;
      end
    end
  end

  assign q = last_stage;

endmodule
