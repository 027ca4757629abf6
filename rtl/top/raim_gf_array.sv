// GF array of GF_LANES byte lanes
module raim_gf_array
  import raim_pkg::*;
(
  input  logic                       solving,
  input  logic [2:0]                 exponent,
  input  logic                       use_p,
  input  logic                       use_q,
  input  logic [7:0]                 beta,
  input  logic                       use_first,
  input  logic [GF_LANES*8-1:0]      acc_p,
  input  logic [GF_LANES*8-1:0]      acc_q,
  input  logic [GF_LANES*8-1:0]      source,
  output logic [GF_LANES*8-1:0]      out_p,
  output logic [GF_LANES*8-1:0]      out_q
);

  // Columns of the multiply by beta, shared by every lane
  logic [7:0][7:0] beta_columns;

  assign beta_columns[0] = beta;

  for (genvar b = 1; b < 8; b++) begin : g_column
    assign beta_columns[b] = gf_xtime(beta_columns[b-1]);
  end

  for (genvar lane = 0; lane < GF_LANES; lane++) begin : g_lane
    raim_gf_lane u_lane (
      .solving        (solving),
      .exponent     (exponent),
      .use_p        (use_p),
      .use_q        (use_q),
      .beta_columns (beta_columns),
      .use_first    (use_first),
      .acc_p        (acc_p[8*lane +: 8]),
      .acc_q        (acc_q[8*lane +: 8]),
      .source       (source[8*lane +: 8]),
      .out_p        (out_p[8*lane +: 8]),
      .out_q        (out_q[8*lane +: 8])
    );
  end

endmodule
