// Routed channel partition in the top's place

module raim_channel (
  // Clocks, resets and test
  input  logic         clk_fab,
  input  logic         clk_mem_a,
  input  logic         clk_mem_b,
  input  logic         clk_scan,
  input  logic         rst_fab_n,
  input  logic         rst_ch_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Partition interface
  input  logic         ch_req_valid,
  input  logic         ch_req_write,
  input  logic [28:0]  ch_req_addr,
  input  logic [9:0]   ch_req_id,
  output logic         ch_req_credit,
  input  logic         ch_wr_valid,
  input  logic [255:0] ch_wr_data,
  input  logic         ch_commit,
  output logic         ch_rd_valid,
  output logic         ch_rd_half,
  output logic [9:0]   ch_rd_id,
  output logic [1:0]   ch_rd_status,
  output logic [255:0] ch_rd_data,
  input  logic         ch_rd_credit,
  input  logic         ch_cfg_valid,
  input  logic [3:0]   ch_cfg_addr,
  input  logic [31:0]  ch_cfg_data,
  output logic         ch_stat_in_reset,
  output logic         ch_stat_busy,
  output logic         ch_stat_grade,
  output logic         ch_stat_wr_empty,

  // DFI
  output logic [55:0]  dfi_address,
  output logic [3:0]   dfi_cs_n,
  output logic [319:0] dfi_wrdata,
  output logic [3:0]   dfi_wrdata_en,
  output logic [3:0]   dfi_rddata_en,
  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  output logic         dfi_reset_n,
  output logic         dfi_init_start,
  input  logic         dfi_init_complete,
  output logic [4:0]   dfi_frequency
);

  timeunit 1ns;
  timeprecision 1ps;

  // Launch time of the top's registers
  // The top is RTL and clocks its registers at the clk_fab edge itself, while the partition's registers see the
  // edge after their own tree. Every signal that a top register launches therefore reaches the partition this
  // long after the edge, inside the window that the partition's input budget allows (from 40 ps to 600 ps after
  // its clock arrival), as a balanced clock distribution and the top's own paths would deliver it.
  realtime launch_ns = 0.444;

  initial begin : launch_setting
    string text;
    if ($value$plusargs("fabric_launch_ns=%s", text)) launch_ns = text.atoreal();
  end

  // Top signals as they reach the partition
  logic         rst_fab_late_n;
  logic         ch_req_valid_late;
  logic         ch_req_write_late;
  logic [28:0]  ch_req_addr_late;
  logic [9:0]   ch_req_id_late;
  logic         ch_wr_valid_late;
  logic [255:0] ch_wr_data_late;
  logic         ch_commit_late;
  logic         ch_rd_credit_late;
  logic         ch_cfg_valid_late;
  logic [3:0]   ch_cfg_addr_late;
  logic [31:0]  ch_cfg_data_late;

  // Delay each by transport, so that no change is lost
  always @(rst_fab_n) rst_fab_late_n <= #(launch_ns) rst_fab_n;
  always @(ch_req_valid) ch_req_valid_late <= #(launch_ns) ch_req_valid;
  always @(ch_req_write) ch_req_write_late <= #(launch_ns) ch_req_write;
  always @(ch_req_addr) ch_req_addr_late <= #(launch_ns) ch_req_addr;
  always @(ch_req_id) ch_req_id_late <= #(launch_ns) ch_req_id;
  always @(ch_wr_valid) ch_wr_valid_late <= #(launch_ns) ch_wr_valid;
  always @(ch_wr_data) ch_wr_data_late <= #(launch_ns) ch_wr_data;
  always @(ch_commit) ch_commit_late <= #(launch_ns) ch_commit;
  always @(ch_rd_credit) ch_rd_credit_late <= #(launch_ns) ch_rd_credit;
  always @(ch_cfg_valid) ch_cfg_valid_late <= #(launch_ns) ch_cfg_valid;
  always @(ch_cfg_addr) ch_cfg_addr_late <= #(launch_ns) ch_cfg_addr;
  always @(ch_cfg_data) ch_cfg_data_late <= #(launch_ns) ch_cfg_data;

  // Routed netlist
  raim_channel_routed u_routed (
    .clk_fab           (clk_fab),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_fab_late_n),
    .rst_ch_n          (rst_ch_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ch_req_valid      (ch_req_valid_late),
    .ch_req_write      (ch_req_write_late),
    .ch_req_addr       (ch_req_addr_late),
    .ch_req_id         (ch_req_id_late),
    .ch_req_credit     (ch_req_credit),
    .ch_wr_valid       (ch_wr_valid_late),
    .ch_wr_data        (ch_wr_data_late),
    .ch_commit         (ch_commit_late),
    .ch_rd_valid       (ch_rd_valid),
    .ch_rd_half        (ch_rd_half),
    .ch_rd_id          (ch_rd_id),
    .ch_rd_status      (ch_rd_status),
    .ch_rd_data        (ch_rd_data),
    .ch_rd_credit      (ch_rd_credit_late),
    .ch_cfg_valid      (ch_cfg_valid_late),
    .ch_cfg_addr       (ch_cfg_addr_late),
    .ch_cfg_data       (ch_cfg_data_late),
    .ch_stat_in_reset  (ch_stat_in_reset),
    .ch_stat_busy      (ch_stat_busy),
    .ch_stat_grade     (ch_stat_grade),
    .ch_stat_wr_empty  (ch_stat_wr_empty),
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
    .dfi_frequency     (dfi_frequency)
  );

  // Channel clock for the PHY model, taken at the clock pin of a command register
  logic phy_clock;
  assign phy_clock = u_routed.\u_dfi/dfi_cs_n[0]$_DFF_PN1_ .CLK;

  // Pulse monitors at the mux output and at clock pins of DFI registers
  raim_switch_monitor #(.PIN("u_clk_mux/u_out/Y")) u_monitor_mux (
    .clock (u_routed.\u_clk_mux/u_out .Y)
  );

  raim_switch_monitor #(.PIN("u_dfi/dfi_cs_n[0]/CLK")) u_monitor_cs (
    .clock (u_routed.\u_dfi/dfi_cs_n[0]$_DFF_PN1_ .CLK)
  );

  raim_switch_monitor #(.PIN("u_dfi/dfi_wrdata[0]/CLK")) u_monitor_wrdata (
    .clock (u_routed.\u_dfi/dfi_wrdata[0]$_DFF_P_ .CLK)
  );

  raim_switch_monitor #(.PIN("u_dfi/dfi_wrdata_en[0]/CLK")) u_monitor_wrdata_en (
    .clock (u_routed.\u_dfi/dfi_wrdata_en[0]$_DFF_PN0_ .CLK)
  );

  raim_switch_monitor #(.PIN("u_dfi/dfi_rddata_en[0]/CLK")) u_monitor_rddata_en (
    .clock (u_routed.\u_dfi/dfi_rddata_en[0]$_DFF_PN0_ .CLK)
  );

  raim_switch_monitor #(.PIN("u_dfi/read_beats[0]/CLK")) u_monitor_read_beats (
    .clock (u_routed.\u_dfi/read_beats[0]$_DFF_P_ .CLK)
  );

  raim_switch_monitor #(.PIN("u_dfi/dfi_init_start/CLK")) u_monitor_init_start (
    .clock (u_routed.\u_dfi/dfi_init_start$_DFF_PN0_ .CLK)
  );

endmodule
