// GF(2^8) byte lane
module raim_gf_lane
  import raim_pkg::*;
(
  input  logic        solving,
  input  logic [2:0]  exponent,
  input  logic        use_p,
  input  logic        use_q,
  input  logic [7:0][7:0] beta_columns,
  input  logic        use_first,
  input  logic [7:0]  acc_p,
  input  logic [7:0]  acc_q,
  input  logic [7:0]  source,
  output logic [7:0]  out_p,
  output logic [7:0]  out_q
);

  // Multiply by g^exponent: the source on update, the P syndrome on solving
  logic [7:0] scaled_in;
  logic [7:0] scaled [6];
  logic [7:0] scaled_out;

  assign scaled_in = solving ? acc_p : source;

  always_comb begin
    scaled[0] = scaled_in;
    for (int k = 1; k < 6; k++) begin
      scaled[k] = gf_xtime(scaled[k-1]);
    end
    case (exponent)
      3'd0: scaled_out = scaled[0];
      3'd1: scaled_out = scaled[1];
      3'd2: scaled_out = scaled[2];
      3'd3: scaled_out = scaled[3];
      3'd4: scaled_out = scaled[4];
      default: scaled_out = scaled[5];
    endcase
  end

  // Solve: first = beta * (g^k P ^ Q), second = P ^ first
  logic [7:0] solve_sum;
  logic [7:0] first;

  assign solve_sum = (use_p ? scaled_out : 8'd0) ^ acc_q;

  always_comb begin
    first = 8'd0;
    for (int b = 0; b < 8; b++) begin
      first = first ^ (solve_sum[b] ? beta_columns[b] : 8'd0);
    end
  end

  // Select the update or the solving
  always_comb begin
    if (solving) begin
      out_q = first;
      out_p = acc_p ^ (use_first ? first : 8'd0);
    end else begin
      out_p = acc_p ^ (use_p ? source : 8'd0);
      out_q = acc_q ^ (use_q ? scaled_out : 8'd0);
    end
  end

endmodule
