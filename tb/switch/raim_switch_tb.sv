// Grade switch simulation of the routed partitions
module raim_switch_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import raim_tb_pkg::*;
  import raim_switch_pkg::*;

  // Clocks
  logic clk_fab = 1'b0;
  logic clk_mem_a = 1'b0;
  logic clk_mem_b = 1'b0;
  logic clk_scan = 1'b0;

  // DFI
  logic [7:0][55:0] dfi_address;
  logic [7:0][3:0] dfi_cs_n;
  logic [7:0][319:0] dfi_wrdata;
  logic [7:0][3:0] dfi_wrdata_en;
  logic [7:0][3:0] dfi_rddata_en;
  logic [7:0][319:0] dfi_rddata;
  logic [7:0][3:0] dfi_rddata_valid;
  logic [7:0] dfi_reset_n;
  logic [7:0] dfi_init_start;
  logic [7:0] dfi_init_complete;
  logic [7:0][4:0] dfi_frequency;

  // Fabric and resets, shared with the bench class
  raim_tb_if bus ();
  assign bus.clk_fab = clk_fab;

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // Fabric outputs, passed to the bench through the package's variables as in the testbench
  logic fab_req_ready;
  logic fab_rsp_valid;
  logic [7:0] fab_rsp_tag;
  logic [1:0] fab_rsp_status;
  logic [511:0] fab_rsp_data;

  raim_tb_port_copy u_port_copy (
    .fab_req_ready  (fab_req_ready),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_status (fab_rsp_status),
    .fab_rsp_data   (fab_rsp_data),
    .dfi_frequency  (dfi_frequency)
  );

  raim_top dut (
    .clk_fab           (clk_fab),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (bus.rst_fab_n),
    .rst_ch_n          (bus.rst_ch_n),
    .fab_req_valid     (bus.fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_op        (bus.fab_req_op),
    .fab_req_addr      (bus.fab_req_addr),
    .fab_req_tag       (bus.fab_req_tag),
    .fab_req_data      (bus.fab_req_data),
    .fab_rsp_valid     (fab_rsp_valid),
    .fab_rsp_ready     (bus.fab_rsp_ready),
    .fab_rsp_tag       (fab_rsp_tag),
    .fab_rsp_status    (fab_rsp_status),
    .fab_rsp_data      (fab_rsp_data),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_reset_n       (dfi_reset_n),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_frequency     (dfi_frequency),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Channel clock of each partition at its DFI registers
  // The PHY model samples the DFI outputs on the falling edge of the clock that the partition's own registers
  // see, and drives its inputs there, so both directions get half a channel cycle after the tree.
  logic [7:0] phy_clock;
  assign phy_clock[0] = dut.u_ch0.phy_clock;
  assign phy_clock[1] = dut.u_ch1.phy_clock;
  assign phy_clock[2] = dut.u_ch2.phy_clock;
  assign phy_clock[3] = dut.u_ch3.phy_clock;
  assign phy_clock[4] = dut.u_ch4.phy_clock;
  assign phy_clock[5] = dut.u_ch5.phy_clock;
  assign phy_clock[6] = dut.u_ch6.phy_clock;
  assign phy_clock[7] = dut.u_ch7.phy_clock;

  // Hold the models' clocks high for the first nanoseconds, while the asserted resets reach the registers through
  // the cells' delays, so that no model samples the outputs before they leave their unknown start values
  logic phy_clock_on = 1'b0;
  logic [7:0] model_clock;
  assign model_clock = phy_clock_on ? phy_clock : 8'hFF;

  initial begin : phy_clock_start
    #10.0;
    phy_clock_on = 1'b1;
  end

  // DRAM subchannels
  for (genvar c = 0; c < 8; c++) begin : gen_channel
    raim_ddr5_model u_model (
      .channel           (3'(c)),
      .clk_mem_a         (model_clock[c]),
      .clk_mem_b         (model_clock[c]),
      .rst_ch_n          (bus.rst_ch_n[c]),
      .dfi_address       (dfi_address[c]),
      .dfi_cs_n          (dfi_cs_n[c]),
      .dfi_wrdata        (dfi_wrdata[c]),
      .dfi_wrdata_en     (dfi_wrdata_en[c]),
      .dfi_rddata_en     (dfi_rddata_en[c]),
      .dfi_rddata        (dfi_rddata[c]),
      .dfi_rddata_valid  (dfi_rddata_valid[c]),
      .dfi_reset_n       (dfi_reset_n[c]),
      .dfi_init_start    (dfi_init_start[c]),
      .dfi_init_complete (dfi_init_complete[c]),
      .dfi_frequency     (dfi_frequency[c])
    );
  end

  // Run settings
  int seed = 1;
  int fab_period_ps = 889;
  int mem_a_period_ps = 1250;
  int mem_b_period_ps = 1667;
  int scan_period_ps = 10000;
  int fab_offset_ps;
  int mem_a_offset_ps;
  int mem_b_offset_ps;
  int scan_offset_ps;
  bit clocks_start = 0;
  real time_limit_ns = 40000.0;
  real progress_ns = 1000.0;

  // Clock generators with unrelated phases
  initial begin : fab_clock
    wait (clocks_start);
    #(fab_offset_ps / 1000.0);
    forever begin
      clk_fab = 1'b1;
      #((fab_period_ps / 2) / 1000.0);
      clk_fab = 1'b0;
      #((fab_period_ps - fab_period_ps / 2) / 1000.0);
    end
  end

  initial begin : mem_a_clock
    wait (clocks_start);
    #(mem_a_offset_ps / 1000.0);
    forever begin
      clk_mem_a = 1'b1;
      #((mem_a_period_ps / 2) / 1000.0);
      clk_mem_a = 1'b0;
      #((mem_a_period_ps - mem_a_period_ps / 2) / 1000.0);
    end
  end

  initial begin : mem_b_clock
    wait (clocks_start);
    #(mem_b_offset_ps / 1000.0);
    forever begin
      clk_mem_b = 1'b1;
      #((mem_b_period_ps / 2) / 1000.0);
      clk_mem_b = 1'b0;
      #((mem_b_period_ps - mem_b_period_ps / 2) / 1000.0);
    end
  end

  initial begin : scan_clock
    wait (clocks_start);
    #(scan_offset_ps / 1000.0);
    forever begin
      clk_scan = 1'b1;
      #((scan_period_ps / 2) / 1000.0);
      clk_scan = 1'b0;
      #((scan_period_ps - scan_period_ps / 2) / 1000.0);
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (clocks_start);
    #(time_limit_ns);
    bench_error($sformatf("watchdog: still running after %0.0f ns", time_limit_ns));
    $display("SWITCH FAIL watchdog");
    $finish;
  end

  // Pulse table and line counts of a run that another check ended early
  SwitchBench bench;

  final begin
    if (!pulse_reported) begin
      void'(pulse_report());
      if (bench != null && !bench.lines_reported) bench.report_lines();
      $display("SWITCH FAIL ended early, %0d errors", errors);
    end
  end

  // Progress
  initial begin : progress
    wait (clocks_start);
    forever begin
      #(progress_ns);
      note($sformatf("switch: progress, grades %0d%0d%0d%0d%0d%0d%0d%0d (channel 7 to 0), %0d errors",
                     dfi_frequency[7][0], dfi_frequency[6][0], dfi_frequency[5][0], dfi_frequency[4][0],
                     dfi_frequency[3][0], dfi_frequency[2][0], dfi_frequency[1][0], dfi_frequency[0][0], errors));
    end
  end

  // Run
  initial begin : main
    string text;
    bus.rst_fab_n = 1'b0;
    bus.rst_ch_n = 8'h00;
    bus.fab_req_valid = 1'b0;
    bus.fab_req_op = 2'd0;
    bus.fab_req_addr = 40'd0;
    bus.fab_req_tag = 8'd0;
    bus.fab_req_data = '0;
    bus.fab_rsp_ready = 1'b0;
    // Let every pin's first narrow pulse be reported without ending the run
    error_limit = 200;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("time_limit_ns=%s", text)) time_limit_ns = text.atoreal();
    seed_random(longint'(seed));
    store_setup();
    background_seed = rand64();
    fab_offset_ps = int'(rand_below(fab_period_ps));
    mem_a_offset_ps = int'(rand_below(mem_a_period_ps));
    mem_b_offset_ps = int'(rand_below(mem_b_period_ps));
    scan_offset_ps = int'(rand_below(scan_period_ps));
    note($sformatf("switch: seed %0d, clk_fab %0d ps, clk_mem_a %0d ps, clk_mem_b %0d ps", seed, fab_period_ps,
                   mem_a_period_ps, mem_b_period_ps));
    clocks_start = 1;
    bench = new(bus, "switch", longint'(seed), fab_period_ps);
    void'($value$plusargs("stripes=%d", bench.stripes));
    void'($value$plusargs("traffic_gap=%d", bench.traffic_gap));
    void'($value$plusargs("write_percent=%d", bench.write_percent));
    bench.corrupt_line = $test$plusargs("corrupt_line");
    bench.trace = $test$plusargs("trace");
    dram_trace = $test$plusargs("trace_dram");
    bench.run_switch();
  end

endmodule
