// Channel partition

module raim_channel
  import raim_channel_pkg::*;
(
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

  logic         clk_ch;
  logic         fab_reset_synced;
  logic         memory_reset_synced;
  logic         fab_reset_n;
  logic         memory_reset_n;
  logic         channel_up;
  logic         fabric_up;
  logic         select_b;

  // Fabric side of the FIFOs
  logic         fifo_clear;
  logic         request_write;
  logic [39:0]  request_entry_in;
  logic         request_hold;
  logic         request_publish;
  logic [1:0]   write_half_enable;
  logic [255:0] write_half_data;
  logic         write_advance;
  logic [3:0]   write_fifo_taken_at_fab;
  logic [3:0]   read_fifo_filled_at_fab;
  logic [3:0]   read_fifo_pointer_at_fab;
  logic [267:0] read_fifo_half;
  logic         read_section;
  logic         read_previous;
  logic         read_advance;
  logic         config_write;
  logic [35:0]  config_entry_in;

  // Memory side of the FIFOs
  logic [3:0]   request_filled;
  logic [3:0]   request_taken;
  logic [39:0]  request_entry_out;
  logic         request_pop;
  logic         request_clear;
  logic [3:0]   config_filled;
  logic [3:0]   config_taken_at_memory;
  logic [35:0]  config_entry_out;
  logic         config_pop;
  logic         config_clear;
  logic [3:0]   write_fifo_filled;
  logic [3:0]   write_fifo_taken;
  logic         write_data_clear;
  logic         write_read_section;
  logic         write_read_advance;
  logic [255:0] write_fifo_half;
  logic [3:0]   read_fifo_freed;
  logic         read_fifo_clear;
  logic         read_drop;
  logic         line_write;
  logic [535:0] line_data;

  // Sequencer and data paths
  logic         command_valid;
  command_t     command_kind;
  logic [28:0]  command_address;
  logic [9:0]   command_id;
  logic [5:0]   write_tap;
  logic [5:0]   read_tap;
  logic         dram_reset_n;
  logic         init_start;
  logic         frequency;
  logic         init_complete;
  logic [3:0]   read_retired_gray;
  logic         memory_init_done;
  logic         memory_ready;
  logic         memory_grade;
  logic         memory_change_active;
  logic [4:0]   reads_in_flight;
  logic         write_data_busy;
  logic         write_half_valid;
  logic [255:0] write_half_out;
  logic [319:0] write_beats;
  logic         read_beats_valid;
  logic [319:0] read_beats;
  logic [255:0] read_half_data;
  logic [1:0]   read_half_status;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Channel clock
  raim_clk_mux u_clk_mux (
    .clk_a     (clk_mem_a),
    .clk_b     (clk_mem_b),
    .clk_scan  (clk_scan),
    .reset_n   (rst_ch_n),
    .test_mode (test_mode),
    .select_b  (select_b),
    .clk_out   (clk_ch)
  );

  // Reset synchronizers, each released in its own domain
  raim_sync u_fab_reset_sync (
    .clk     (clk_fab),
    .reset_n (rst_fab_n),
    .d       (1'b1),
    .q       (fab_reset_synced)
  );

  raim_sync u_channel_reset_sync (
    .clk     (clk_ch),
    .reset_n (rst_ch_n),
    .d       (1'b1),
    .q       (memory_reset_synced)
  );

  // Hold both clears inactive in test mode, because the synchronizers are chain stages and would clear the
  // partition's flops while they shift
  assign fab_reset_n = fab_reset_synced | test_mode;
  assign memory_reset_n = memory_reset_synced | test_mode;

  // Each side sees the other side's reset through a synchronizer and clears itself. The fabric side's
  // synchronizer has no reset, so that it still follows rst_ch_n through a fabric reset.
  raim_sync u_channel_up_sync (
    .clk     (clk_fab),
    .reset_n (1'b1),
    .d       (rst_ch_n),
    .q       (channel_up)
  );

  raim_sync u_fabric_up_sync (
    .clk     (clk_ch),
    .reset_n (memory_reset_n),
    .d       (fab_reset_n),
    .q       (fabric_up)
  );

  // Fabric side
  raim_ch_fabric u_fabric (
    .clk                  (clk_fab),
    .reset_n              (fab_reset_n),
    .channel_up           (channel_up),
    .ch_req_valid         (ch_req_valid),
    .ch_req_write         (ch_req_write),
    .ch_req_addr          (ch_req_addr),
    .ch_req_id            (ch_req_id),
    .ch_req_credit        (ch_req_credit),
    .ch_wr_valid          (ch_wr_valid),
    .ch_wr_data           (ch_wr_data),
    .ch_commit            (ch_commit),
    .ch_rd_valid          (ch_rd_valid),
    .ch_rd_half           (ch_rd_half),
    .ch_rd_id             (ch_rd_id),
    .ch_rd_status         (ch_rd_status),
    .ch_rd_data           (ch_rd_data),
    .ch_rd_credit         (ch_rd_credit),
    .ch_cfg_valid         (ch_cfg_valid),
    .ch_cfg_addr          (ch_cfg_addr),
    .ch_cfg_data          (ch_cfg_data),
    .ch_stat_in_reset     (ch_stat_in_reset),
    .ch_stat_busy         (ch_stat_busy),
    .ch_stat_grade        (ch_stat_grade),
    .ch_stat_wr_empty     (ch_stat_wr_empty),
    .fifo_clear           (fifo_clear),
    .request_write        (request_write),
    .request_entry        (request_entry_in),
    .request_hold         (request_hold),
    .request_publish      (request_publish),
    .write_half_enable    (write_half_enable),
    .write_half_data      (write_half_data),
    .write_advance        (write_advance),
    .write_fifo_taken     (write_fifo_taken_at_fab),
    .read_fifo_filled     (read_fifo_filled_at_fab),
    .read_fifo_pointer    (read_fifo_pointer_at_fab),
    .read_fifo_data       (read_fifo_half),
    .read_section         (read_section),
    .read_previous        (read_previous),
    .read_advance         (read_advance),
    .config_write         (config_write),
    .config_entry         (config_entry_in),
    .read_retired_gray    (read_retired_gray),
    .memory_init_done     (memory_init_done),
    .memory_ready         (memory_ready),
    .memory_grade         (memory_grade),
    .memory_change_active (memory_change_active)
  );

  // Requests into the memory clock
  raim_xfifo #(
    .SECTION_WIDTH     (40),
    .SECTIONS          (1),
    .WRITE_SYNC_STAGES (2),
    .READ_SYNC_STAGES  (3)
  ) u_xfifo_req (
    .test_enable             (scan_en),
    .clk_write               (clk_fab),
    .reset_write_n           (fab_reset_n),
    .clear_write             (fifo_clear),
    .write_enable            (request_write),
    .write_data              (request_entry_in),
    .write_advance           (request_write),
    .write_hold              (request_hold),
    .publish                 (request_publish),
    .write_pointer           (),
    .write_side_read_pointer (),
    .clk_read                (clk_ch),
    .reset_read_n            (memory_reset_n),
    .clear_read              (request_clear),
    .read_section            (1'b0),
    .read_previous           (1'b0),
    .read_advance            (request_pop),
    .read_data               (request_entry_out),
    .read_pointer            (request_taken),
    .read_side_write_pointer (request_filled)
  );

  // Write half-lines into the memory clock
  raim_xfifo #(
    .SECTION_WIDTH     (256),
    .SECTIONS          (2),
    .WRITE_SYNC_STAGES (3),
    .READ_SYNC_STAGES  (3)
  ) u_xfifo_wr (
    .test_enable             (scan_en),
    .clk_write               (clk_fab),
    .reset_write_n           (fab_reset_n),
    .clear_write             (fifo_clear),
    .write_enable            (write_half_enable),
    .write_data              ({write_half_data, write_half_data}),
    .write_advance           (write_advance),
    .write_hold              (1'b0),
    .publish                 (1'b0),
    .write_pointer           (),
    .write_side_read_pointer (write_fifo_taken_at_fab),
    .clk_read                (clk_ch),
    .reset_read_n            (memory_reset_n),
    .clear_read              (write_data_clear),
    .read_section            (write_read_section),
    .read_previous           (1'b0),
    .read_advance            (write_read_advance),
    .read_data               (write_fifo_half),
    .read_pointer            (write_fifo_taken),
    .read_side_write_pointer (write_fifo_filled)
  );

  // Read lines back into the fabric clock
  raim_xfifo #(
    .SECTION_WIDTH     (268),
    .SECTIONS          (2),
    .WRITE_SYNC_STAGES (2),
    .READ_SYNC_STAGES  (3)
  ) u_xfifo_rd (
    .test_enable             (scan_en),
    .clk_write               (clk_ch),
    .reset_write_n           (memory_reset_n),
    .clear_write             (read_fifo_clear),
    .write_enable            ({line_write, line_write}),
    .write_data              (line_data),
    .write_advance           (line_write),
    .write_hold              (1'b0),
    .publish                 (1'b0),
    .write_pointer           (),
    .write_side_read_pointer (read_fifo_freed),
    .clk_read                (clk_fab),
    .reset_read_n            (fab_reset_n),
    .clear_read              (fifo_clear),
    .read_section            (read_section),
    .read_previous           (read_previous),
    .read_advance            (read_advance),
    .read_data               (read_fifo_half),
    .read_pointer            (read_fifo_pointer_at_fab),
    .read_side_write_pointer (read_fifo_filled_at_fab)
  );

  // Configuration words into the memory clock
  raim_xfifo #(
    .SECTION_WIDTH     (36),
    .SECTIONS          (1),
    .WRITE_SYNC_STAGES (2),
    .READ_SYNC_STAGES  (3)
  ) u_xfifo_cfg (
    .test_enable             (scan_en),
    .clk_write               (clk_fab),
    .reset_write_n           (fab_reset_n),
    .clear_write             (fifo_clear),
    .write_enable            (config_write),
    .write_data              (config_entry_in),
    .write_advance           (config_write),
    .write_hold              (1'b0),
    .publish                 (1'b0),
    .write_pointer           (),
    .write_side_read_pointer (),
    .clk_read                (clk_ch),
    .reset_read_n            (memory_reset_n),
    .clear_read              (config_clear),
    .read_section            (1'b0),
    .read_previous           (1'b0),
    .read_advance            (config_pop),
    .read_data               (config_entry_out),
    .read_pointer            (config_taken_at_memory),
    .read_side_write_pointer (config_filled)
  );

  // Command sequencer
  raim_dram_seq u_dram_seq (
    .clk               (clk_ch),
    .reset_n           (memory_reset_n),
    .fabric_up         (fabric_up),
    .request_waiting   (request_filled != request_taken),
    .request_entry     (request_entry_out),
    .request_pop       (request_pop),
    .request_clear     (request_clear),
    .config_waiting    (config_filled != config_taken_at_memory),
    .config_entry      (config_entry_out),
    .config_pop        (config_pop),
    .config_clear      (config_clear),
    .write_fifo_filled (write_fifo_filled),
    .write_fifo_taken  (write_fifo_taken),
    .write_data_busy   (write_data_busy),
    .write_data_clear  (write_data_clear),
    .read_fifo_freed   (read_fifo_freed),
    .reads_in_flight   (reads_in_flight),
    .read_drop         (read_drop),
    .read_fifo_clear   (read_fifo_clear),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .command_address   (command_address),
    .command_id        (command_id),
    .write_tap         (write_tap),
    .read_tap          (read_tap),
    .init_complete     (init_complete),
    .dram_reset_n      (dram_reset_n),
    .init_start        (init_start),
    .frequency         (frequency),
    .select_b          (select_b),
    .read_retired_gray (read_retired_gray),
    .init_done         (memory_init_done),
    .ready             (memory_ready),
    .grade             (memory_grade),
    .change_active     (memory_change_active)
  );

  // Write data, encoded on its way to the DFI register
  raim_ch_write_data u_write_data (
    .clk          (clk_ch),
    .reset_n      (memory_reset_n),
    .clear        (write_data_clear),
    .write_issue  (command_valid & (command_kind == COMMAND_WRITE)),
    .write_tap    (write_tap),
    .read_section (write_read_section),
    .read_advance (write_read_advance),
    .fifo_data    (write_fifo_half),
    .half_valid   (write_half_valid),
    .half_data    (write_half_out),
    .busy         (write_data_busy)
  );

  raim_secded_enc u_secded_enc (
    .data  (write_half_out),
    .beats (write_beats)
  );

  // DFI port
  raim_dfi u_dfi (
    .clk               (clk_ch),
    .reset_n           (memory_reset_n),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .command_address   (command_address),
    .read_tap          (read_tap),
    .dram_reset_n      (dram_reset_n),
    .init_start        (init_start),
    .frequency         (frequency),
    .init_complete     (init_complete),
    .write_valid       (write_half_valid),
    .write_beats       (write_beats),
    .read_valid        (read_beats_valid),
    .read_beats        (read_beats),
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

  // Read data, checked and assembled into lines
  raim_secded_dec u_secded_dec (
    .beats       (read_beats),
    .half_data   (read_half_data),
    .half_status (read_half_status)
  );

  raim_ch_read_return u_read_return (
    .clk         (clk_ch),
    .reset_n     (memory_reset_n),
    .drop        (read_drop),
    .read_issue  (command_valid & (command_kind == COMMAND_READ)),
    .read_id     (command_id),
    .half_valid  (read_beats_valid),
    .half_data   (read_half_data),
    .half_status (read_half_status),
    .line_write  (line_write),
    .line_data   (line_data),
    .in_flight   (reads_in_flight)
  );

endmodule
