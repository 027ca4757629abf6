// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  // Clock periods and reset lengths
  localparam realtime FAB_PERIOD = 0.8889ns;
  localparam realtime MEM_A_PERIOD = 1.25ns;
  localparam realtime MEM_B_PERIOD = 1.66667ns;
  localparam realtime SCAN_PERIOD = 10ns;
  localparam int FAB_RESET_CYCLES = 2400;
  localparam int CHANNEL_RESET_CYCLES = 128;
  localparam realtime FAB_RESET_TIME = 2.7us;
  localparam realtime CHECK_TIME = 5us;

  logic clk_fab = 1'b0;
  logic clk_mem_a = 1'b0;
  logic clk_mem_b = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_fab_n;
  logic [7:0] rst_ch_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  logic fab_req_valid;
  wire fab_req_ready;
  logic [1:0] fab_req_op;
  logic [39:0] fab_req_addr;
  logic [7:0] fab_req_tag;
  logic [511:0] fab_req_data;
  wire fab_rsp_valid;
  logic fab_rsp_ready;
  wire [7:0] fab_rsp_tag;
  wire [1:0] fab_rsp_status;
  wire [511:0] fab_rsp_data;
  wire [7:0][55:0] dfi_address;
  wire [7:0][3:0] dfi_cs_n;
  wire [7:0][319:0] dfi_wrdata;
  wire [7:0][3:0] dfi_wrdata_en;
  wire [7:0][3:0] dfi_rddata_en;
  logic [7:0][319:0] dfi_rddata;
  logic [7:0][3:0] dfi_rddata_valid;
  wire [7:0] dfi_reset_n;
  wire [7:0] dfi_init_start;
  logic [7:0] dfi_init_complete;
  wire [7:0][4:0] dfi_frequency;

  raim_top dut (.*);

  // Run every clock at its period
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  always #(MEM_A_PERIOD / 2) clk_mem_a = ~clk_mem_a;
  always #(MEM_B_PERIOD / 2) clk_mem_b = ~clk_mem_b;
  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // Control outputs of the top and of each partition
  bit checking = 1'b0;
  int failures[string];
  int samples = 0;

  task automatic check(string name, logic [1023:0] value, int width);
    logic [1023:0] mask;
    mask = (1024'b1 << width) - 1;
    if ($isunknown(value & mask)) begin
      if (!failures.exists(name)) begin
        $display("xcheck: FAIL at %0t: %s is %b", $realtime, name, value[63:0]);
        failures[name] = 0;
      end
      failures[name]++;
    end
  endtask

  `define CHECK(signal) check(`"signal`", 1024'(signal), $bits(signal))

  `define CHECK_CHANNEL(instance) \
    `CHECK(dut.instance.ch_req_credit); \
    `CHECK(dut.instance.ch_rd_valid); \
    `CHECK(dut.instance.ch_rd_half); \
    `CHECK(dut.instance.ch_rd_id); \
    `CHECK(dut.instance.ch_rd_status); \
    `CHECK(dut.instance.ch_stat_in_reset); \
    `CHECK(dut.instance.ch_stat_busy); \
    `CHECK(dut.instance.ch_stat_grade); \
    `CHECK(dut.instance.ch_stat_wr_empty); \
    `CHECK(dut.instance.dfi_address); \
    `CHECK(dut.instance.dfi_cs_n); \
    `CHECK(dut.instance.dfi_wrdata_en); \
    `CHECK(dut.instance.dfi_rddata_en); \
    `CHECK(dut.instance.dfi_reset_n); \
    `CHECK(dut.instance.dfi_init_start); \
    `CHECK(dut.instance.dfi_frequency)

  task automatic check_all();
    samples++;
    `CHECK(fab_req_ready);
    `CHECK(fab_rsp_valid);
    `CHECK(fab_rsp_tag);
    `CHECK(fab_rsp_status);
    `CHECK(dfi_cs_n);
    `CHECK(dfi_wrdata_en);
    `CHECK(dfi_rddata_en);
    `CHECK(dfi_reset_n);
    `CHECK(dfi_init_start);
    `CHECK(dfi_frequency);
    `CHECK_CHANNEL(u_ch0);
    `CHECK_CHANNEL(u_ch1);
    `CHECK_CHANNEL(u_ch2);
    `CHECK_CHANNEL(u_ch3);
    `CHECK_CHANNEL(u_ch4);
    `CHECK_CHANNEL(u_ch5);
    `CHECK_CHANNEL(u_ch6);
    `CHECK_CHANNEL(u_ch7);
  endtask

  // Sample in the middle of every clock's cycle, and on every change of a top output
  always @(negedge clk_fab) if (checking) check_all();
  always @(negedge clk_mem_a) if (checking) check_all();
  always @(negedge clk_mem_b) if (checking) check_all();
  always @(fab_req_ready, fab_rsp_valid, fab_rsp_tag, fab_rsp_status, dfi_cs_n, dfi_wrdata_en, dfi_rddata_en,
           dfi_reset_n, dfi_init_start, dfi_frequency) begin
    if (checking) check_all();
  end

  initial begin
    realtime reset_time;
    realtime released;

    // Drive every input idle, with all resets asserted from time 0
    rst_fab_n = 1'b0;
    rst_ch_n = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fab_req_valid = 1'b0;
    fab_req_op = '0;
    fab_req_addr = '0;
    fab_req_tag = '0;
    fab_req_data = '0;
    fab_rsp_ready = 1'b1;
    dfi_rddata = '0;
    dfi_rddata_valid = '0;
    dfi_init_complete = '1;

    // Hold the power-on reset for the longest of the lengths that the resets need
    reset_time = FAB_RESET_CYCLES * FAB_PERIOD;
    if (FAB_RESET_TIME > reset_time) reset_time = FAB_RESET_TIME;
    if (CHANNEL_RESET_CYCLES * MEM_B_PERIOD > reset_time) reset_time = CHANNEL_RESET_CYCLES * MEM_B_PERIOD;
    $display("xcheck: all resets asserted for %0.1f ns", reset_time);
    #(reset_time);

    // Release the resets between clock edges and check from then on
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    rst_ch_n = '1;
    released = $realtime;
    checking = 1'b1;
    check_all();
    $display("xcheck: resets released at %0.1f ns, checking for %0.1f ns", released, CHECK_TIME);
    for (int step = 1; step <= 5; step++) begin
      #(CHECK_TIME / 5);
      $display("xcheck: %0.1f ns checked, %0d samples, %0d signals unknown", $realtime - released, samples,
               failures.num());
    end
    checking = 1'b0;

    // Report each signal that was ever unknown
    foreach (failures[name]) begin
      $display("xcheck: %s unknown in %0d samples", name, failures[name]);
    end
    if (failures.num() != 0) begin
      $error("xcheck: %0d control outputs were unknown after reset", failures.num());
      $display("xcheck: 0 passed, 1 failed");
    end else begin
      $display("xcheck: PASS, every control output was 0 or 1 in %0d samples", samples);
      $display("xcheck: 1 passed, 0 failed");
    end
    $finish;
  end

endmodule
