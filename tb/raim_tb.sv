// lenok-raim top-level testbench
module raim_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import raim_tb_pkg::*;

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
  assign bus.clk_mem_a = clk_mem_a;
  assign bus.clk_mem_b = clk_mem_b;

  // Fabric outputs
  logic fab_req_ready;
  logic fab_rsp_valid;
  logic [7:0] fab_rsp_tag;
  logic [1:0] fab_rsp_status;
  logic [511:0] fab_rsp_data;

  // Pass the block's outputs to the bench
  raim_tb_port_copy u_port_copy (
    .fab_req_ready  (fab_req_ready),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_status (fab_rsp_status),
    .fab_rsp_data   (fab_rsp_data),
    .dfi_frequency  (dfi_frequency)
  );

  // Resets
  logic rst_fab_n;
  logic [7:0] rst_ch_n;

  // Copy the bench's resets to the ports
  // In Verilator 5.046 a write through the virtual interface reached a partition's reset port only at the next
  // clock edge, so its asynchronous clear came late. Variables of this module set by a process reach the ports
  // in the same time step.
  initial begin : reset_copy
    forever begin
      rst_fab_n = bus.rst_fab_n;
      rst_ch_n = bus.rst_ch_n;
      @(bus.rst_fab_n or bus.rst_ch_n);
    end
  end

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  raim_top dut (
    .clk_fab           (clk_fab),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_fab_n),
    .rst_ch_n          (rst_ch_n),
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

  // DRAM subchannels
  for (genvar c = 0; c < 8; c++) begin : gen_channel
    raim_ddr5_model u_model (
      .channel           (3'(c)),
      .clk_mem_a         (clk_mem_a),
      .clk_mem_b         (clk_mem_b),
      .rst_ch_n          (rst_ch_n[c]),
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
  string test_name = "workload";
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
  real time_limit_ns = 50000.0;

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
    bench_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, time_limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Port activity when tracing
  initial begin : port_trace
    if ($test$plusargs("trace")) begin
      forever begin
        @(negedge clk_fab);
        if (fab_req_ready !== 1'b0 || fab_rsp_valid !== 1'b0) begin
          note($sformatf("req valid %b ready %b, rsp valid %b ready %b", bus.fab_req_valid, fab_req_ready,
                         fab_rsp_valid, bus.fab_rsp_ready));
        end
      end
    end
  end

  // Run
  initial begin : main
    string text;
    raim_tb_bench::Bench bench;
    bus.rst_fab_n = 1'b1;
    bus.rst_ch_n = 8'hFF;
    bus.fab_req_valid = 1'b0;
    bus.fab_req_op = 2'd0;
    bus.fab_req_addr = 40'd0;
    bus.fab_req_tag = 8'd0;
    bus.fab_req_data = '0;
    bus.fab_rsp_ready = 1'b0;
    if ($value$plusargs("test=%s", text)) test_name = text;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text)) fab_period_ps = int'(text.atoreal() * 1000.0 + 0.5);
    if ($value$plusargs("time_limit_ns=%s", text)) time_limit_ns = text.atoreal();
    seed_random(longint'(seed));
    store_setup();
    vector_self_check();
    background_seed = rand64();
    fab_offset_ps = int'(rand_below(fab_period_ps));
    mem_a_offset_ps = int'(rand_below(mem_a_period_ps));
    mem_b_offset_ps = int'(rand_below(mem_b_period_ps));
    scan_offset_ps = int'(rand_below(scan_period_ps));
    note($sformatf("test %s, seed %0d, clk_fab period %0d ps", test_name, seed, fab_period_ps));
    clocks_start = 1;
    bench = new(bus, test_name, longint'(seed), fab_period_ps);
    bench.trace = $test$plusargs("trace");
    void'($value$plusargs("read_stream=%d", bench.read_stream_length));
    bench.reads_only = $test$plusargs("reads_only");
    dram_trace = $test$plusargs("trace_dram");
    bench.run();
  end

endmodule
