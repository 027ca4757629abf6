// Glitch-free channel clock mux

module raim_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic reset_n,
  input  logic test_mode,
  input  logic select_b,
  output logic clk_out
);

  logic run_a;
  logic run_b;
  logic run_scan;
  logic select_b_at_a;
  logic select_b_at_b;
  logic b_on_at_a;
  logic scan_on_at_a;
  logic a_on_at_b;
  logic scan_on_at_b;
  logic a_on_at_scan;
  logic b_on_at_scan;
  logic enable_a;
  logic enable_b;
  logic enable_scan;
  logic enable_a_low;
  logic enable_b_low;
  logic enable_scan_low;
  logic clk_a_gated;
  logic clk_b_gated;
  logic clk_scan_gated;
  logic clk_other_gated;

  // Source A side
  raim_sync u_run_a_sync (
    .clk     (clk_a),
    .reset_n (reset_n),
    .d       (1'b1),
    .q       (run_a)
  );

  raim_sync u_select_a_sync (
    .clk     (clk_a),
    .reset_n (reset_n),
    .d       (select_b),
    .q       (select_b_at_a)
  );

  raim_sync #(.WIDTH(2)) u_others_a_sync (
    .clk     (clk_a),
    .reset_n (reset_n),
    .d       ({enable_b_low, enable_scan_low}),
    .q       ({b_on_at_a, scan_on_at_a})
  );

  always_ff @(posedge clk_a or negedge reset_n) begin
    if (!reset_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= run_a & ~test_mode & ~select_b_at_a & ~b_on_at_a & ~scan_on_at_a;
    end
  end

  // Report A as off only once its last pulse has ended
  always_ff @(negedge clk_a or negedge reset_n) begin
    if (!reset_n) begin
      enable_a_low <= 1'b0;
    end else begin
      enable_a_low <= enable_a;
    end
  end

  // Source B side
  raim_sync u_run_b_sync (
    .clk     (clk_b),
    .reset_n (reset_n),
    .d       (1'b1),
    .q       (run_b)
  );

  raim_sync u_select_b_sync (
    .clk     (clk_b),
    .reset_n (reset_n),
    .d       (select_b),
    .q       (select_b_at_b)
  );

  raim_sync #(.WIDTH(2)) u_others_b_sync (
    .clk     (clk_b),
    .reset_n (reset_n),
    .d       ({enable_a_low, enable_scan_low}),
    .q       ({a_on_at_b, scan_on_at_b})
  );

  always_ff @(posedge clk_b or negedge reset_n) begin
    if (!reset_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= run_b & ~test_mode & select_b_at_b & ~a_on_at_b & ~scan_on_at_b;
    end
  end

  always_ff @(negedge clk_b or negedge reset_n) begin
    if (!reset_n) begin
      enable_b_low <= 1'b0;
    end else begin
      enable_b_low <= enable_b;
    end
  end

  // Scan source side
  raim_sync u_run_scan_sync (
    .clk     (clk_scan),
    .reset_n (reset_n),
    .d       (1'b1),
    .q       (run_scan)
  );

  raim_sync #(.WIDTH(2)) u_others_scan_sync (
    .clk     (clk_scan),
    .reset_n (reset_n),
    .d       ({enable_a_low, enable_b_low}),
    .q       ({a_on_at_scan, b_on_at_scan})
  );

  always_ff @(posedge clk_scan or negedge reset_n) begin
    if (!reset_n) begin
      enable_scan <= 1'b0;
    end else begin
      enable_scan <= run_scan & test_mode & ~a_on_at_scan & ~b_on_at_scan;
    end
  end

  always_ff @(negedge clk_scan or negedge reset_n) begin
    if (!reset_n) begin
      enable_scan_low <= 1'b0;
    end else begin
      enable_scan_low <= enable_scan;
    end
  end

  // Gate each source on its own clock
  raim_clk_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .clk_gated   (clk_a_gated)
  );

  raim_clk_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .clk_gated   (clk_b_gated)
  );

  raim_clk_gate u_gate_scan (
    .clk         (clk_scan),
    .enable      (enable_scan),
    .test_enable (1'b0),
    .clk_gated   (clk_scan_gated)
  );

  // Combine the gated clocks, at most one of which runs. Two OR cells of two inputs stand in for one of three,
  // whose weak inner NOR delayed the falling edge by about 25 ps at the slow corner. Source A, whose 625 ps high
  // phase leaves the least margin, passes only the strong output cell.
  OR2x4_ASAP7_75t_R u_join (
    .A (clk_b_gated),
    .B (clk_scan_gated),
    .Y (clk_other_gated)
  );

  OR2x6_ASAP7_75t_R u_out (
    .A (clk_a_gated),
    .B (clk_other_gated),
    .Y (clk_out)
  );

endmodule
