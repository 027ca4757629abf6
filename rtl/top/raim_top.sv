// RAID-6 memory controller top level
module raim_top
  import raim_pkg::*;
(
  // Clocks, resets and test
  input  logic                       clk_fab,
  input  logic                       clk_mem_a,
  input  logic                       clk_mem_b,
  input  logic                       clk_scan,
  input  logic                       rst_fab_n,
  input  logic [7:0]                 rst_ch_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [35:0]                scan_in,
  output logic [35:0]                scan_out,

  // Fabric request
  input  logic                       fab_req_valid,
  output logic                       fab_req_ready,
  input  logic [1:0]                 fab_req_op,
  input  logic [39:0]                fab_req_addr,
  input  logic [7:0]                 fab_req_tag,
  input  logic [511:0]               fab_req_data,

  // Fabric response
  output logic                       fab_rsp_valid,
  input  logic                       fab_rsp_ready,
  output logic [7:0]                 fab_rsp_tag,
  output logic [1:0]                 fab_rsp_status,
  output logic [511:0]               fab_rsp_data,

  // DFI of the eight channels
  output logic [7:0][55:0]            dfi_address,
  output logic [7:0][3:0]             dfi_cs_n,
  output logic [7:0][319:0]           dfi_wrdata,
  output logic [7:0][3:0]             dfi_wrdata_en,
  output logic [7:0][3:0]             dfi_rddata_en,
  input  logic [7:0][319:0]           dfi_rddata,
  input  logic [7:0][3:0]             dfi_rddata_valid,
  output logic [7:0]                  dfi_reset_n,
  output logic [7:0]                  dfi_init_start,
  input  logic [7:0]                  dfi_init_complete,
  output logic [7:0][4:0]             dfi_frequency
);

  // Fabric clock root, on the scan clock in test mode
  logic clk_fab_root;

  raim_clk_test_mux u_fab_clk_mux (
    .clk_func  (clk_fab),
    .clk_test  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_fab_root)
  );

  // The top's own chains are stitched after placement
  assign scan_out[3:0] = 4'd0;

  // Fabric reset controller
  logic                        rst_port_n;
  logic                        rst_internal_n;
  logic                        stop;
  logic                        power_on;
  logic [CHANNELS-1:0]         channel_reset_event;
  logic                        handover_idle;

  // Channel buses
  logic [CHANNELS-1:0]                   ch_req_valid;
  logic [CHANNELS-1:0]                   ch_req_write;
  logic [CHANNELS-1:0][STRIPE_BITS-1:0]  ch_req_addr;
  logic [CHANNELS-1:0][ID_BITS-1:0]      ch_req_id;
  logic [CHANNELS-1:0]                   ch_req_credit;
  logic [CHANNELS-1:0]                   ch_wr_valid;
  logic [CHANNELS-1:0][HALF_BITS-1:0]    ch_wr_data;
  logic [CHANNELS-1:0]                   ch_commit;
  logic [CHANNELS-1:0]                   ch_rd_valid;
  logic [CHANNELS-1:0]                   ch_rd_half;
  logic [CHANNELS-1:0][ID_BITS-1:0]      ch_rd_id;
  logic [CHANNELS-1:0][1:0]              ch_rd_status;
  logic [CHANNELS-1:0][HALF_BITS-1:0]    ch_rd_data;
  logic [CHANNELS-1:0]                   ch_rd_credit;
  logic [CHANNELS-1:0]                   ch_cfg_valid;
  logic [CHANNELS-1:0][3:0]              ch_cfg_addr;
  logic [CHANNELS-1:0][31:0]             ch_cfg_data;
  logic [CHANNELS-1:0]                   ch_stat_in_reset;
  logic [CHANNELS-1:0]                   ch_stat_busy;
  logic [CHANNELS-1:0]                   ch_stat_grade;
  logic [CHANNELS-1:0]                   ch_stat_wr_empty;

  // Core side of the channel buses
  logic [CHANNELS-1:0]                   req_valid;
  logic [CHANNELS-1:0]                   req_write;
  logic [CHANNELS-1:0]                   req_planned;
  logic [STRIPE_BITS-1:0]                req_hand_addr;
  logic [STRIPE_BITS-1:0]                req_planned_addr;
  logic [STRIPE_BITS-1:0]                req_read_addr;
  logic [5:0]                            req_planned_entry;
  logic [2:0]                            req_planned_rotation;
  logic [STRIPE_BITS-1:0]                hand_addr_q;
  logic [STRIPE_BITS-1:0]                planned_addr_q;
  logic [STRIPE_BITS-1:0]                read_addr_q;
  logic [ID_BITS-1:0]                    read_id_q;
  logic [5:0]                            planned_entry_q;
  logic [2:0]                            planned_rotation_q;
  logic [CHANNELS-1:0][ID_BITS-1:0]      planned_id;
  logic [CHANNELS-1:0]                   req_credit_ok;
  logic [CHANNELS-1:0]                   read_credit_ok;
  logic [1:0][HALF_BITS-1:0]             wr_bus;
  logic [1:0][HALF_BITS-1:0]             wr_bus_q;
  logic [CHANNELS-1:0]                   wr_valid;
  logic [CHANNELS-1:0]                   commit;
  logic [CHANNELS-1:0]                   head_valid;
  logic [CHANNELS-1:0][ID_BITS-1:0]      head_id;
  logic [CHANNELS-1:0][1:0]              head_status;
  logic [CHANNELS-1:0][LINE_BITS-1:0]    head_data;
  logic [CHANNELS-1:0]                   head_pop;
  logic [CHANNELS-1:0]                   stat_in_reset;
  logic [CHANNELS-1:0]                   stat_busy;
  logic [CHANNELS-1:0]                   stat_grade;
  logic [CHANNELS-1:0]                   stat_wr_empty;

  raim_reset_ctrl u_reset_ctrl (
    .clk                 (clk_fab_root),
    .rst_fab_n           (rst_fab_n),
    .rst_ch_n            (rst_ch_n),
    .test_mode           (test_mode),
    .handover_idle       (handover_idle),
    .stat_in_reset       (stat_in_reset),
    .stat_wr_empty       (stat_wr_empty),
    .rst_port_n          (rst_port_n),
    .rst_internal_n      (rst_internal_n),
    .stop                (stop),
    .power_on            (power_on),
    .channel_reset_event (channel_reset_event)
  );

  // Internal reset distribution: one register for each unit, bus and partition, placed beside its loads, so that
  // each release travels a short net in its cycle. Every copy samples the controller's register in the same cycle,
  // so all of them release together, one cycle after it. In test mode each copy's output is held inactive, because
  // the copies are chain stages and would clear their registers while they shift.
  localparam int RST_FABRIC_PORT = 0;
  localparam int RST_READ_TRACK = 1;
  localparam int RST_REBUILD_SEQ = 2;
  localparam int RST_TOP_REGS = 3;
  localparam int RST_STRIPE_MAP = 4;
  localparam int RST_WRITE_ENGINE = 5;
  localparam int RST_UNITS = 6;

  logic [RST_UNITS-1:0] rst_unit_q;
  logic [RST_UNITS-1:0] rst_unit_n;
  logic [CHANNELS-1:0]  rst_bus_q;
  logic [CHANNELS-1:0]  rst_bus_n;
  logic [CHANNELS-1:0]  rst_part_q;
  logic [CHANNELS-1:0]  rst_part_n;

  always_ff @(posedge clk_fab_root) begin
    rst_unit_q <= {RST_UNITS{rst_internal_n}};
    rst_bus_q <= {CHANNELS{rst_internal_n}};
    rst_part_q <= {CHANNELS{rst_internal_n}};
  end

  assign rst_unit_n = rst_unit_q | {RST_UNITS{test_mode}};
  assign rst_bus_n = rst_bus_q | {CHANNELS{test_mode}};
  assign rst_part_n = rst_part_q | {CHANNELS{test_mode}};

  logic rst_top_regs_n;

  assign rst_top_regs_n = rst_unit_n[RST_TOP_REGS];

  // Write halves, one shared register for the even channels and one for the odd, then a copy of each for either
  // side of the core slot, in step with the channel buses' core stage
  localparam int SIDES = 2;

  logic [SIDES-1:0][1:0][HALF_BITS-1:0] wr_side_q;

  always_ff @(posedge clk_fab_root) begin
    wr_bus_q <= wr_bus;
    for (int side = 0; side < SIDES; side++) begin
      wr_side_q[side] <= wr_bus_q;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_bus
    raim_channel_bus u_bus (
      .clk               (clk_fab_root),
      .rst_n             (rst_bus_n[c]),
      .scan_en           (scan_en),
      .req_valid         (req_valid[c]),
      .req_write         (req_write[c]),
      .req_planned       (req_planned[c]),
      .hand_addr         (hand_addr_q),
      .planned_addr      (planned_addr_q),
      .read_addr         (read_addr_q),
      .planned_id        (planned_id[c]),
      .read_id           (read_id_q),
      .req_credit_ok     (req_credit_ok[c]),
      .read_credit_ok    (read_credit_ok[c]),
      .wr_valid          (wr_valid[c]),
      .wr_data           (wr_side_q[c / (CHANNELS / SIDES)][c % 2]),
      .commit            (commit[c]),
      .head_valid        (head_valid[c]),
      .head_id           (head_id[c]),
      .head_status       (head_status[c]),
      .head_data         (head_data[c]),
      .head_pop          (head_pop[c]),
      .stat_in_reset     (stat_in_reset[c]),
      .stat_busy         (stat_busy[c]),
      .stat_grade        (stat_grade[c]),
      .stat_wr_empty     (stat_wr_empty[c]),
      .ch_req_valid      (ch_req_valid[c]),
      .ch_req_write      (ch_req_write[c]),
      .ch_req_addr       (ch_req_addr[c]),
      .ch_req_id         (ch_req_id[c]),
      .ch_req_credit     (ch_req_credit[c]),
      .ch_wr_valid       (ch_wr_valid[c]),
      .ch_wr_data        (ch_wr_data[c]),
      .ch_commit         (ch_commit[c]),
      .ch_rd_valid       (ch_rd_valid[c]),
      .ch_rd_half        (ch_rd_half[c]),
      .ch_rd_id          (ch_rd_id[c]),
      .ch_rd_status      (ch_rd_status[c]),
      .ch_rd_data        (ch_rd_data[c]),
      .ch_rd_credit      (ch_rd_credit[c]),
      .ch_stat_in_reset  (ch_stat_in_reset[c]),
      .ch_stat_busy      (ch_stat_busy[c]),
      .ch_stat_grade     (ch_stat_grade[c]),
      .ch_stat_wr_empty  (ch_stat_wr_empty[c])
    );
  end

  // Uncorrectable lines of healthy reads leave the heads at once
  logic [CHANNELS-1:0] head_bad;
  logic [CHANNELS-1:0] line_take;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_bad[c] = head_valid[c] & ~head_id[c][ID_BITS-1] & (head_status[c] == ST_ERROR);
    end
  end

  assign head_pop = line_take | head_bad;

  // Fabric port
  logic                        fab_head_valid;
  logic [1:0]                  fab_head_op;
  logic [ADDR_BITS-1:0]        fab_head_addr;
  logic [TAG_BITS-1:0]         fab_head_tag;
  logic [LINE_BITS-1:0]        fab_head_data;
  logic                        fab_head_pop;
  logic                        engine_ready;
  logic                        sel_engine;
  logic                        sel_answer;
  logic [ID_BITS-1:0]          sel_id;
  logic [1:0]                  sel_status;
  logic [LINE_BITS-1:0]        sel_data;
  logic [TAG_BITS-1:0]         sel_tag;
  logic [ID_BITS-1:0]          engine_id;
  logic [2:0]                  engine_channel;
  logic                        engine_bad;
  logic                        own_valid;
  logic [TAG_BITS-1:0]         own_tag;
  logic [1:0]                  own_status;
  logic [LINE_BITS-1:0]        own_data;
  logic                        cfg_rsp_valid;
  logic [TAG_BITS-1:0]         cfg_rsp_tag;
  logic [1:0]                  cfg_rsp_status;
  logic [31:0]                 cfg_rsp_value;
  logic                        engine_own_take;
  logic                        cfg_rsp_take;
  logic                        reads_few;

  raim_fabric_port u_fabric_port (
    .clk            (clk_fab_root),
    .rst_n          (rst_unit_n[RST_FABRIC_PORT]),
    .scan_en        (scan_en),
    .rst_port_n     (rst_port_n),
    .stop           (stop),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_op     (fab_req_op),
    .fab_req_addr   (fab_req_addr),
    .fab_req_tag    (fab_req_tag),
    .fab_req_data   (fab_req_data),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_status (fab_rsp_status),
    .fab_rsp_data   (fab_rsp_data),
    .head_valid     (fab_head_valid),
    .head_op        (fab_head_op),
    .head_addr      (fab_head_addr),
    .head_tag       (fab_head_tag),
    .head_data      (fab_head_data),
    .head_pop       (fab_head_pop),
    .line_valid     (head_valid),
    .line_eligible  (~head_bad),
    .line_id        (head_id),
    .line_status    (head_status),
    .line_data      (head_data),
    .line_take      (line_take),
    .engine_ready   (engine_ready),
    .sel_engine     (sel_engine),
    .sel_answer     (sel_answer),
    .sel_id         (sel_id),
    .sel_status     (sel_status),
    .sel_data       (sel_data),
    .sel_tag        (sel_tag),
    .engine_id      (engine_id),
    .engine_channel (engine_channel),
    .engine_bad     (engine_bad),
    .own_valid      (own_valid),
    .own_tag        (own_tag),
    .own_status     (own_status),
    .own_data       (own_data),
    .own_take       (engine_own_take),
    .reads_few      (reads_few),
    .cfg_valid      (cfg_rsp_valid),
    .cfg_tag        (cfg_rsp_tag),
    .cfg_status     (cfg_rsp_status),
    .cfg_value      (cfg_rsp_value),
    .cfg_take       (cfg_rsp_take)
  );

  // Read tracker
  logic                        track_ok;
  logic [ID_BITS-1:0]          track_id;
  logic                        track_alloc;
  logic [TAG_BITS-1:0]         track_tag;
  logic [STRIPE_BITS-1:0]      track_stripe;
  logic [2:0]                  track_channel;
  logic                        retry_valid;
  logic [STRIPE_BITS-1:0]      retry_stripe;
  logic [2:0]                  retry_index;
  logic [2:0]                  retry_rotation;
  logic [TAG_BITS-1:0]         retry_tag;
  logic                        retry_take;
  logic                        hold_load;
  logic [STRIPE_BITS-1:0]      hold_stripe;
  logic [CHANNELS-1:0]         hold_channels;
  logic                        hold_start;
  logic                        track_hold;

  raim_read_track u_read_track (
    .clk                 (clk_fab_root),
    .rst_n               (rst_unit_n[RST_READ_TRACK]),
    .scan_en             (scan_en),
    .track_ok            (track_ok),
    .track_id            (track_id),
    .track_alloc         (track_alloc),
    .track_tag           (track_tag),
    .track_stripe        (track_stripe),
    .track_channel       (track_channel),
    .sel_answer          (sel_answer),
    .sel_id              (sel_id),
    .sel_tag             (sel_tag),
    .bad_valid           (head_bad),
    .bad_id              (head_id),
    .reads_few           (reads_few),
    .channel_reset_event (channel_reset_event),
    .in_reset_mask       (stat_in_reset),
    .retry_valid         (retry_valid),
    .retry_stripe        (retry_stripe),
    .retry_index         (retry_index),
    .retry_rotation      (retry_rotation),
    .retry_tag           (retry_tag),
    .retry_take          (retry_take),
    .hold_load           (hold_load),
    .hold_stripe         (hold_stripe),
    .hold_channels       (hold_channels),
    .hand_start          (hold_start),
    .track_hold          (track_hold)
  );

  // Request fields of each source, in step with the buses' core stage, which chooses among them
  always_ff @(posedge clk_fab_root) begin
    hand_addr_q <= req_hand_addr;
    planned_addr_q <= req_planned_addr;
    read_addr_q <= req_read_addr;
    read_id_q <= track_id;
    planned_entry_q <= req_planned_entry;
    planned_rotation_q <= req_planned_rotation;
  end

  // Number a planned read by its entry and its line's role in the stripe
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      planned_id[c] = {1'b1, planned_entry_q, 3'(3'(c) - planned_rotation_q)};
    end
  end

  // Rebuild sequencer
  logic                        rebuild_valid;
  logic [ADDR_BITS-1:0]        rebuild_addr;
  logic                        rebuild_take;
  logic [STRIPE_BITS-1:0]      rebuild_pointer;
  logic                        rebuild_running;
  logic                        rebuild_done;
  logic                        rebuild_failed;
  logic                        rebuild_restart;
  logic                        rebuild_stripe_done;
  logic                        rebuild_stripe_fail;
  logic [STRIPE_BITS-1:0]      stripes;
  logic [CHANNELS-1:0]         erased_mask;
  logic [CHANNELS-1:0]         replaced_mask;
  logic [CHANNELS-1:0]         changing_mask;

  raim_rebuild_seq u_rebuild_seq (
    .clk           (clk_fab_root),
    .rst_n         (rst_unit_n[RST_REBUILD_SEQ]),
    .power_on      (power_on),
    .restart       (rebuild_restart),
    .stripes       (stripes),
    .replaced_mask (replaced_mask),
    .in_reset_mask (stat_in_reset),
    .stripe_done   (rebuild_stripe_done),
    .stripe_fail   (rebuild_stripe_fail),
    .request_valid (rebuild_valid),
    .request_addr  (rebuild_addr),
    .request_take  (rebuild_take),
    .pointer       (rebuild_pointer),
    .running       (rebuild_running),
    .done          (rebuild_done),
    .failed        (rebuild_failed)
  );

  // Mapper input: retried reads, then rebuild steps, then the fabric
  logic                        map_in_valid;
  logic                        map_in_ready;
  logic [1:0]                  map_in_op;
  logic                        map_in_retry;
  logic                        map_in_rebuild;
  logic [ADDR_BITS-1:0]        map_in_addr;
  logic [TAG_BITS-1:0]         map_in_tag;
  logic                        intake_ready;
  logic                        slot_free_valid;
  logic [5:0]                  slot_free;
  logic                        intake_valid;
  logic                        cfg_inflight;
  logic                        cfg_done;
  logic                        fab_head_ok;

  assign fab_head_ok = fab_head_valid & ~cfg_inflight & ~stop
                     & ((fab_head_op != OP_WRITE) | (intake_ready & slot_free_valid));
  assign map_in_valid = rebuild_valid | fab_head_ok;
  assign rebuild_take = rebuild_valid & map_in_ready;
  assign fab_head_pop = fab_head_ok & ~rebuild_valid & map_in_ready;
  assign intake_valid = fab_head_pop & (fab_head_op == OP_WRITE);
  assign map_in_op = rebuild_valid ? OP_READ : fab_head_op;
  // Retried reads open their degraded reads in the write engine, not through the mapper
  assign map_in_retry = 1'b0;
  assign map_in_rebuild = rebuild_valid;
  assign map_in_addr = rebuild_valid ? rebuild_addr : fab_head_addr;
  assign map_in_tag = fab_head_tag;

  // Let one configuration request through at a time
  always_ff @(posedge clk_fab_root or negedge rst_top_regs_n) begin
    if (!rst_top_regs_n) begin
      cfg_inflight <= 1'b0;
    end else if (fab_head_pop && fab_head_op[1]) begin
      cfg_inflight <= 1'b1;
    end else if (cfg_done) begin
      cfg_inflight <= 1'b0;
    end
  end

  // Stripe mapper
  logic                        disp_valid;
  logic                        disp_ready;
  logic                        disp_write;
  logic                        disp_retry;
  logic                        disp_rebuild;
  logic [TAG_BITS-1:0]         disp_tag;
  logic [STRIPE_BITS-1:0]      disp_stripe;
  logic [2:0]                  disp_index;
  logic [2:0]                  disp_rotation;
  logic [2:0]                  disp_channel;
  logic                        disp_in_range;
  logic [CHANNELS-1:0]         disp_unavailable;
  logic [5:0]                  disp_slot;
  logic                        map_write_inside;
  logic                        write_behind;
  logic                        dispatch_idle;
  logic [CHANNELS-1:0]         engine_erase;
  logic [CHANNELS-1:0]         erase_event;

  assign erase_event = engine_erase | head_bad;

  raim_stripe_map u_stripe_map (
    .clk                 (clk_fab_root),
    .rst_n               (rst_unit_n[RST_STRIPE_MAP]),
    .scan_en             (scan_en),
    .power_on            (power_on),
    .in_valid            (map_in_valid),
    .in_op               (map_in_op),
    .in_retry            (map_in_retry),
    .in_rebuild          (map_in_rebuild),
    .in_addr             (map_in_addr),
    .in_tag              (map_in_tag),
    .in_value            (fab_head_data[31:0]),
    .in_slot             (slot_free),
    .in_ready            (map_in_ready),
    .out_valid           (disp_valid),
    .out_ready           (disp_ready),
    .out_write           (disp_write),
    .out_retry           (disp_retry),
    .out_rebuild         (disp_rebuild),
    .out_tag             (disp_tag),
    .out_stripe          (disp_stripe),
    .out_index           (disp_index),
    .out_rotation        (disp_rotation),
    .out_channel         (disp_channel),
    .out_in_range        (disp_in_range),
    .out_unavailable     (disp_unavailable),
    .out_slot            (disp_slot),
    .write_inside        (map_write_inside),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_take        (cfg_rsp_take),
    .cfg_rsp_tag         (cfg_rsp_tag),
    .cfg_rsp_status      (cfg_rsp_status),
    .cfg_rsp_value       (cfg_rsp_value),
    .downstream_idle     (dispatch_idle),
    .cfg_done            (cfg_done),
    .stat_in_reset       (stat_in_reset),
    .stat_busy           (stat_busy),
    .stat_grade          (stat_grade),
    .erase_event         (erase_event),
    .channel_reset_event (channel_reset_event),
    .state_hold          (stop),
    .rebuild_pointer     (rebuild_pointer),
    .rebuild_running     (rebuild_running),
    .rebuild_done        (rebuild_done),
    .rebuild_failed      (rebuild_failed),
    .rebuild_restart     (rebuild_restart),
    .stripes             (stripes),
    .erased_mask         (erased_mask),
    .replaced_mask       (replaced_mask),
    .changing_mask       (changing_mask),
    .cfg_valid           (ch_cfg_valid),
    .cfg_addr            (ch_cfg_addr),
    .cfg_data            (ch_cfg_data)
  );

  // A write accepted at the port that has not reached dispatch: at the request head or in the mapper
  assign write_behind = (fab_head_valid & (fab_head_op == OP_WRITE)) | map_write_inside;

  // Write engine
  raim_write_engine u_write_engine (
    .clk                 (clk_fab_root),
    .rst_n               (rst_unit_n[RST_WRITE_ENGINE]),
    .scan_en             (scan_en),
    .quiesce             (stop),
    .handover_idle       (handover_idle),
    .dispatch_idle       (dispatch_idle),
    .intake_valid        (intake_valid),
    .intake_data         (fab_head_data),
    .intake_slot         (slot_free),
    .intake_ready        (intake_ready),
    .slot_free_valid     (slot_free_valid),
    .slot_free           (slot_free),
    .slot_free_take      (intake_valid),
    .disp_valid          (disp_valid),
    .disp_ready          (disp_ready),
    .disp_write          (disp_write),
    .disp_retry          (disp_retry),
    .disp_rebuild        (disp_rebuild),
    .disp_tag            (disp_tag),
    .disp_stripe         (disp_stripe),
    .disp_index          (disp_index),
    .disp_rotation       (disp_rotation),
    .disp_channel        (disp_channel),
    .disp_in_range       (disp_in_range),
    .disp_unavailable    (disp_unavailable),
    .disp_slot           (disp_slot),
    .write_behind        (write_behind),
    .erased_mask         (erased_mask),
    .replaced_mask       (replaced_mask),
    .changing_mask       (changing_mask),
    .in_reset_mask       (stat_in_reset),
    .rebuild_pointer     (rebuild_pointer),
    .channel_reset_event (channel_reset_event),
    .wr_empty            (stat_wr_empty),
    .track_ok            (track_ok),
    .track_alloc         (track_alloc),
    .track_tag           (track_tag),
    .track_stripe        (track_stripe),
    .track_channel       (track_channel),
    .retry_valid         (retry_valid),
    .retry_stripe        (retry_stripe),
    .retry_index         (retry_index),
    .retry_rotation      (retry_rotation),
    .retry_tag           (retry_tag),
    .retry_take          (retry_take),
    .hold_load           (hold_load),
    .hold_stripe         (hold_stripe),
    .hold_channels       (hold_channels),
    .hold_start          (hold_start),
    .track_hold          (track_hold),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_planned         (req_planned),
    .req_hand_addr       (req_hand_addr),
    .req_planned_addr    (req_planned_addr),
    .req_read_addr       (req_read_addr),
    .req_planned_entry   (req_planned_entry),
    .req_planned_rotation (req_planned_rotation),
    .req_credit_ok       (req_credit_ok),
    .read_credit_ok      (read_credit_ok),
    .wr_bus              (wr_bus),
    .wr_valid            (wr_valid),
    .commit              (commit),
    .line_ready          (engine_ready),
    .line_valid          (sel_engine),
    .line_id             (engine_id),
    .line_channel        (engine_channel),
    .line_bad            (engine_bad),
    .line_data           (sel_data),
    .erase_event         (engine_erase),
    .own_valid           (own_valid),
    .own_tag             (own_tag),
    .own_status          (own_status),
    .own_data            (own_data),
    .own_take            (engine_own_take),
    .rebuild_stripe_done (rebuild_stripe_done),
    .rebuild_stripe_fail (rebuild_stripe_fail)
  );

  // Channel partitions
  raim_channel u_ch0 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[0]),
    .rst_ch_n          (rst_ch_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .ch_req_valid      (ch_req_valid[0]),
    .ch_req_write      (ch_req_write[0]),
    .ch_req_addr       (ch_req_addr[0]),
    .ch_req_id         (ch_req_id[0]),
    .ch_req_credit     (ch_req_credit[0]),
    .ch_wr_valid       (ch_wr_valid[0]),
    .ch_wr_data        (ch_wr_data[0]),
    .ch_commit         (ch_commit[0]),
    .ch_rd_valid       (ch_rd_valid[0]),
    .ch_rd_half        (ch_rd_half[0]),
    .ch_rd_id          (ch_rd_id[0]),
    .ch_rd_status      (ch_rd_status[0]),
    .ch_rd_data        (ch_rd_data[0]),
    .ch_rd_credit      (ch_rd_credit[0]),
    .ch_cfg_valid      (ch_cfg_valid[0]),
    .ch_cfg_addr       (ch_cfg_addr[0]),
    .ch_cfg_data       (ch_cfg_data[0]),
    .ch_stat_in_reset  (ch_stat_in_reset[0]),
    .ch_stat_busy      (ch_stat_busy[0]),
    .ch_stat_grade     (ch_stat_grade[0]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[0]),
    .dfi_address       (dfi_address[0]),
    .dfi_cs_n          (dfi_cs_n[0]),
    .dfi_wrdata        (dfi_wrdata[0]),
    .dfi_wrdata_en     (dfi_wrdata_en[0]),
    .dfi_rddata_en     (dfi_rddata_en[0]),
    .dfi_rddata        (dfi_rddata[0]),
    .dfi_rddata_valid  (dfi_rddata_valid[0]),
    .dfi_reset_n       (dfi_reset_n[0]),
    .dfi_init_start    (dfi_init_start[0]),
    .dfi_init_complete (dfi_init_complete[0]),
    .dfi_frequency     (dfi_frequency[0])
  );

  raim_channel u_ch1 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[1]),
    .rst_ch_n          (rst_ch_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .ch_req_valid      (ch_req_valid[1]),
    .ch_req_write      (ch_req_write[1]),
    .ch_req_addr       (ch_req_addr[1]),
    .ch_req_id         (ch_req_id[1]),
    .ch_req_credit     (ch_req_credit[1]),
    .ch_wr_valid       (ch_wr_valid[1]),
    .ch_wr_data        (ch_wr_data[1]),
    .ch_commit         (ch_commit[1]),
    .ch_rd_valid       (ch_rd_valid[1]),
    .ch_rd_half        (ch_rd_half[1]),
    .ch_rd_id          (ch_rd_id[1]),
    .ch_rd_status      (ch_rd_status[1]),
    .ch_rd_data        (ch_rd_data[1]),
    .ch_rd_credit      (ch_rd_credit[1]),
    .ch_cfg_valid      (ch_cfg_valid[1]),
    .ch_cfg_addr       (ch_cfg_addr[1]),
    .ch_cfg_data       (ch_cfg_data[1]),
    .ch_stat_in_reset  (ch_stat_in_reset[1]),
    .ch_stat_busy      (ch_stat_busy[1]),
    .ch_stat_grade     (ch_stat_grade[1]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[1]),
    .dfi_address       (dfi_address[1]),
    .dfi_cs_n          (dfi_cs_n[1]),
    .dfi_wrdata        (dfi_wrdata[1]),
    .dfi_wrdata_en     (dfi_wrdata_en[1]),
    .dfi_rddata_en     (dfi_rddata_en[1]),
    .dfi_rddata        (dfi_rddata[1]),
    .dfi_rddata_valid  (dfi_rddata_valid[1]),
    .dfi_reset_n       (dfi_reset_n[1]),
    .dfi_init_start    (dfi_init_start[1]),
    .dfi_init_complete (dfi_init_complete[1]),
    .dfi_frequency     (dfi_frequency[1])
  );

  raim_channel u_ch2 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[2]),
    .rst_ch_n          (rst_ch_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .ch_req_valid      (ch_req_valid[2]),
    .ch_req_write      (ch_req_write[2]),
    .ch_req_addr       (ch_req_addr[2]),
    .ch_req_id         (ch_req_id[2]),
    .ch_req_credit     (ch_req_credit[2]),
    .ch_wr_valid       (ch_wr_valid[2]),
    .ch_wr_data        (ch_wr_data[2]),
    .ch_commit         (ch_commit[2]),
    .ch_rd_valid       (ch_rd_valid[2]),
    .ch_rd_half        (ch_rd_half[2]),
    .ch_rd_id          (ch_rd_id[2]),
    .ch_rd_status      (ch_rd_status[2]),
    .ch_rd_data        (ch_rd_data[2]),
    .ch_rd_credit      (ch_rd_credit[2]),
    .ch_cfg_valid      (ch_cfg_valid[2]),
    .ch_cfg_addr       (ch_cfg_addr[2]),
    .ch_cfg_data       (ch_cfg_data[2]),
    .ch_stat_in_reset  (ch_stat_in_reset[2]),
    .ch_stat_busy      (ch_stat_busy[2]),
    .ch_stat_grade     (ch_stat_grade[2]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[2]),
    .dfi_address       (dfi_address[2]),
    .dfi_cs_n          (dfi_cs_n[2]),
    .dfi_wrdata        (dfi_wrdata[2]),
    .dfi_wrdata_en     (dfi_wrdata_en[2]),
    .dfi_rddata_en     (dfi_rddata_en[2]),
    .dfi_rddata        (dfi_rddata[2]),
    .dfi_rddata_valid  (dfi_rddata_valid[2]),
    .dfi_reset_n       (dfi_reset_n[2]),
    .dfi_init_start    (dfi_init_start[2]),
    .dfi_init_complete (dfi_init_complete[2]),
    .dfi_frequency     (dfi_frequency[2])
  );

  raim_channel u_ch3 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[3]),
    .rst_ch_n          (rst_ch_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .ch_req_valid      (ch_req_valid[3]),
    .ch_req_write      (ch_req_write[3]),
    .ch_req_addr       (ch_req_addr[3]),
    .ch_req_id         (ch_req_id[3]),
    .ch_req_credit     (ch_req_credit[3]),
    .ch_wr_valid       (ch_wr_valid[3]),
    .ch_wr_data        (ch_wr_data[3]),
    .ch_commit         (ch_commit[3]),
    .ch_rd_valid       (ch_rd_valid[3]),
    .ch_rd_half        (ch_rd_half[3]),
    .ch_rd_id          (ch_rd_id[3]),
    .ch_rd_status      (ch_rd_status[3]),
    .ch_rd_data        (ch_rd_data[3]),
    .ch_rd_credit      (ch_rd_credit[3]),
    .ch_cfg_valid      (ch_cfg_valid[3]),
    .ch_cfg_addr       (ch_cfg_addr[3]),
    .ch_cfg_data       (ch_cfg_data[3]),
    .ch_stat_in_reset  (ch_stat_in_reset[3]),
    .ch_stat_busy      (ch_stat_busy[3]),
    .ch_stat_grade     (ch_stat_grade[3]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[3]),
    .dfi_address       (dfi_address[3]),
    .dfi_cs_n          (dfi_cs_n[3]),
    .dfi_wrdata        (dfi_wrdata[3]),
    .dfi_wrdata_en     (dfi_wrdata_en[3]),
    .dfi_rddata_en     (dfi_rddata_en[3]),
    .dfi_rddata        (dfi_rddata[3]),
    .dfi_rddata_valid  (dfi_rddata_valid[3]),
    .dfi_reset_n       (dfi_reset_n[3]),
    .dfi_init_start    (dfi_init_start[3]),
    .dfi_init_complete (dfi_init_complete[3]),
    .dfi_frequency     (dfi_frequency[3])
  );

  raim_channel u_ch4 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[4]),
    .rst_ch_n          (rst_ch_n[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20]),
    .ch_req_valid      (ch_req_valid[4]),
    .ch_req_write      (ch_req_write[4]),
    .ch_req_addr       (ch_req_addr[4]),
    .ch_req_id         (ch_req_id[4]),
    .ch_req_credit     (ch_req_credit[4]),
    .ch_wr_valid       (ch_wr_valid[4]),
    .ch_wr_data        (ch_wr_data[4]),
    .ch_commit         (ch_commit[4]),
    .ch_rd_valid       (ch_rd_valid[4]),
    .ch_rd_half        (ch_rd_half[4]),
    .ch_rd_id          (ch_rd_id[4]),
    .ch_rd_status      (ch_rd_status[4]),
    .ch_rd_data        (ch_rd_data[4]),
    .ch_rd_credit      (ch_rd_credit[4]),
    .ch_cfg_valid      (ch_cfg_valid[4]),
    .ch_cfg_addr       (ch_cfg_addr[4]),
    .ch_cfg_data       (ch_cfg_data[4]),
    .ch_stat_in_reset  (ch_stat_in_reset[4]),
    .ch_stat_busy      (ch_stat_busy[4]),
    .ch_stat_grade     (ch_stat_grade[4]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[4]),
    .dfi_address       (dfi_address[4]),
    .dfi_cs_n          (dfi_cs_n[4]),
    .dfi_wrdata        (dfi_wrdata[4]),
    .dfi_wrdata_en     (dfi_wrdata_en[4]),
    .dfi_rddata_en     (dfi_rddata_en[4]),
    .dfi_rddata        (dfi_rddata[4]),
    .dfi_rddata_valid  (dfi_rddata_valid[4]),
    .dfi_reset_n       (dfi_reset_n[4]),
    .dfi_init_start    (dfi_init_start[4]),
    .dfi_init_complete (dfi_init_complete[4]),
    .dfi_frequency     (dfi_frequency[4])
  );

  raim_channel u_ch5 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[5]),
    .rst_ch_n          (rst_ch_n[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24]),
    .ch_req_valid      (ch_req_valid[5]),
    .ch_req_write      (ch_req_write[5]),
    .ch_req_addr       (ch_req_addr[5]),
    .ch_req_id         (ch_req_id[5]),
    .ch_req_credit     (ch_req_credit[5]),
    .ch_wr_valid       (ch_wr_valid[5]),
    .ch_wr_data        (ch_wr_data[5]),
    .ch_commit         (ch_commit[5]),
    .ch_rd_valid       (ch_rd_valid[5]),
    .ch_rd_half        (ch_rd_half[5]),
    .ch_rd_id          (ch_rd_id[5]),
    .ch_rd_status      (ch_rd_status[5]),
    .ch_rd_data        (ch_rd_data[5]),
    .ch_rd_credit      (ch_rd_credit[5]),
    .ch_cfg_valid      (ch_cfg_valid[5]),
    .ch_cfg_addr       (ch_cfg_addr[5]),
    .ch_cfg_data       (ch_cfg_data[5]),
    .ch_stat_in_reset  (ch_stat_in_reset[5]),
    .ch_stat_busy      (ch_stat_busy[5]),
    .ch_stat_grade     (ch_stat_grade[5]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[5]),
    .dfi_address       (dfi_address[5]),
    .dfi_cs_n          (dfi_cs_n[5]),
    .dfi_wrdata        (dfi_wrdata[5]),
    .dfi_wrdata_en     (dfi_wrdata_en[5]),
    .dfi_rddata_en     (dfi_rddata_en[5]),
    .dfi_rddata        (dfi_rddata[5]),
    .dfi_rddata_valid  (dfi_rddata_valid[5]),
    .dfi_reset_n       (dfi_reset_n[5]),
    .dfi_init_start    (dfi_init_start[5]),
    .dfi_init_complete (dfi_init_complete[5]),
    .dfi_frequency     (dfi_frequency[5])
  );

  raim_channel u_ch6 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[6]),
    .rst_ch_n          (rst_ch_n[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28]),
    .ch_req_valid      (ch_req_valid[6]),
    .ch_req_write      (ch_req_write[6]),
    .ch_req_addr       (ch_req_addr[6]),
    .ch_req_id         (ch_req_id[6]),
    .ch_req_credit     (ch_req_credit[6]),
    .ch_wr_valid       (ch_wr_valid[6]),
    .ch_wr_data        (ch_wr_data[6]),
    .ch_commit         (ch_commit[6]),
    .ch_rd_valid       (ch_rd_valid[6]),
    .ch_rd_half        (ch_rd_half[6]),
    .ch_rd_id          (ch_rd_id[6]),
    .ch_rd_status      (ch_rd_status[6]),
    .ch_rd_data        (ch_rd_data[6]),
    .ch_rd_credit      (ch_rd_credit[6]),
    .ch_cfg_valid      (ch_cfg_valid[6]),
    .ch_cfg_addr       (ch_cfg_addr[6]),
    .ch_cfg_data       (ch_cfg_data[6]),
    .ch_stat_in_reset  (ch_stat_in_reset[6]),
    .ch_stat_busy      (ch_stat_busy[6]),
    .ch_stat_grade     (ch_stat_grade[6]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[6]),
    .dfi_address       (dfi_address[6]),
    .dfi_cs_n          (dfi_cs_n[6]),
    .dfi_wrdata        (dfi_wrdata[6]),
    .dfi_wrdata_en     (dfi_wrdata_en[6]),
    .dfi_rddata_en     (dfi_rddata_en[6]),
    .dfi_rddata        (dfi_rddata[6]),
    .dfi_rddata_valid  (dfi_rddata_valid[6]),
    .dfi_reset_n       (dfi_reset_n[6]),
    .dfi_init_start    (dfi_init_start[6]),
    .dfi_init_complete (dfi_init_complete[6]),
    .dfi_frequency     (dfi_frequency[6])
  );

  raim_channel u_ch7 (
    .clk_fab           (clk_fab_root),
    .clk_mem_a         (clk_mem_a),
    .clk_mem_b         (clk_mem_b),
    .clk_scan          (clk_scan),
    .rst_fab_n         (rst_part_n[7]),
    .rst_ch_n          (rst_ch_n[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[35:32]),
    .scan_out          (scan_out[35:32]),
    .ch_req_valid      (ch_req_valid[7]),
    .ch_req_write      (ch_req_write[7]),
    .ch_req_addr       (ch_req_addr[7]),
    .ch_req_id         (ch_req_id[7]),
    .ch_req_credit     (ch_req_credit[7]),
    .ch_wr_valid       (ch_wr_valid[7]),
    .ch_wr_data        (ch_wr_data[7]),
    .ch_commit         (ch_commit[7]),
    .ch_rd_valid       (ch_rd_valid[7]),
    .ch_rd_half        (ch_rd_half[7]),
    .ch_rd_id          (ch_rd_id[7]),
    .ch_rd_status      (ch_rd_status[7]),
    .ch_rd_data        (ch_rd_data[7]),
    .ch_rd_credit      (ch_rd_credit[7]),
    .ch_cfg_valid      (ch_cfg_valid[7]),
    .ch_cfg_addr       (ch_cfg_addr[7]),
    .ch_cfg_data       (ch_cfg_data[7]),
    .ch_stat_in_reset  (ch_stat_in_reset[7]),
    .ch_stat_busy      (ch_stat_busy[7]),
    .ch_stat_grade     (ch_stat_grade[7]),
    .ch_stat_wr_empty  (ch_stat_wr_empty[7]),
    .dfi_address       (dfi_address[7]),
    .dfi_cs_n          (dfi_cs_n[7]),
    .dfi_wrdata        (dfi_wrdata[7]),
    .dfi_wrdata_en     (dfi_wrdata_en[7]),
    .dfi_rddata_en     (dfi_rddata_en[7]),
    .dfi_rddata        (dfi_rddata[7]),
    .dfi_rddata_valid  (dfi_rddata_valid[7]),
    .dfi_reset_n       (dfi_reset_n[7]),
    .dfi_init_start    (dfi_init_start[7]),
    .dfi_init_complete (dfi_init_complete[7]),
    .dfi_frequency     (dfi_frequency[7])
  );

endmodule
