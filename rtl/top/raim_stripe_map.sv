// Stripe mapper, configuration registers and channel state table
module raim_stripe_map
  import raim_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              power_on,

  // Requests in
  input  logic                              in_valid,
  input  logic [1:0]                        in_op,
  input  logic                              in_retry,
  input  logic                              in_rebuild,
  input  logic [ADDR_BITS-1:0]              in_addr,
  input  logic [TAG_BITS-1:0]               in_tag,
  input  logic [31:0]                       in_value,
  input  logic [5:0]                        in_slot,
  output logic                              in_ready,

  // Mapped requests out
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic                              out_write,
  output logic                              out_retry,
  output logic                              out_rebuild,
  output logic [TAG_BITS-1:0]               out_tag,
  output logic [STRIPE_BITS-1:0]            out_stripe,
  output logic [2:0]                        out_index,
  output logic [2:0]                        out_rotation,
  output logic [2:0]                        out_channel,
  output logic                              out_in_range,
  output logic [CHANNELS-1:0]               out_unavailable,
  output logic [5:0]                        out_slot,
  output logic                              write_inside,

  // Configuration responses
  output logic                              cfg_rsp_valid,
  input  logic                              cfg_rsp_take,
  output logic [TAG_BITS-1:0]               cfg_rsp_tag,
  output logic [1:0]                        cfg_rsp_status,
  output logic [31:0]                       cfg_rsp_value,
  input  logic                              downstream_idle,
  output logic                              cfg_done,

  // Channel status and events
  input  logic [CHANNELS-1:0]               stat_in_reset,
  input  logic [CHANNELS-1:0]               stat_busy,
  input  logic [CHANNELS-1:0]               stat_grade,
  input  logic [CHANNELS-1:0]               erase_event,
  input  logic [CHANNELS-1:0]               channel_reset_event,
  input  logic                              state_hold,

  // Rebuild sequencer
  input  logic [STRIPE_BITS-1:0]            rebuild_pointer,
  input  logic                              rebuild_running,
  input  logic                              rebuild_done,
  input  logic                              rebuild_failed,
  output logic                              rebuild_restart,
  output logic [STRIPE_BITS-1:0]            stripes,
  output logic [CHANNELS-1:0]               erased_mask,
  output logic [CHANNELS-1:0]               replaced_mask,
  output logic [CHANNELS-1:0]               changing_mask,

  // Channel configuration bus, one word at a time for all channels
  output logic [CHANNELS-1:0]               cfg_valid,
  output logic [CHANNELS-1:0][3:0]          cfg_addr,
  output logic [CHANNELS-1:0][31:0]         cfg_data
);

  localparam int DIV_STAGES = 7;
  localparam int DIV_STEP = 6;
  localparam int FIRST_STEP = 3;
  localparam int DIVIDEND_BITS = ADDR_BITS - 1;

  // Pipeline fields carried by every stage
  typedef struct packed {
    logic [1:0]             op;
    logic                   retry;
    logic                   rebuild;
    logic [TAG_BITS-1:0]    tag;
    logic [5:0]             slot;
    logic                   low_bit;
  } carry_t;

  logic advance;
  logic map_stall;

  assign advance = ~map_stall;
  assign in_ready = advance;

  // The pipeline's data registers hold on one gated clock while the output stalls
  logic clk_advance;

  raim_clk_gate u_gate_advance (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .clk_gated   (clk_advance)
  );

  // Hold the register address and value of the configuration request in flight. The top lets the next one in only
  // after this one has executed, so one register serves the whole pipeline.
  logic        clk_config;
  logic [11:0] cfg_reg;
  logic [31:0] cfg_value;

  raim_clk_gate u_gate_config (
    .clk         (clk),
    .enable      (in_valid & in_op[1] & advance),
    .test_enable (scan_en),
    .clk_gated   (clk_config)
  );

  always_ff @(posedge clk_config) begin
    cfg_reg <= in_addr[11:0];
    cfg_value <= in_value;
  end

  // Divide the line address by six, three bits in the first stage, whose input comes through the request mux, and
  // six in each of the others
  carry_t                        div_carry [DIV_STAGES+1];
  logic [DIV_STAGES:0]           div_valid;
  logic [DIVIDEND_BITS-1:0]      div_rest [DIV_STAGES+1];
  logic [1:0]                    div_remainder [DIV_STAGES+1];

  always_comb begin
    div_valid[0] = in_valid;
    div_carry[0].op = in_op;
    div_carry[0].retry = in_retry;
    div_carry[0].rebuild = in_rebuild;
    div_carry[0].tag = in_tag;
    div_carry[0].slot = in_slot;
    div_carry[0].low_bit = in_addr[0];
    div_rest[0] = in_addr[ADDR_BITS-1:1];
    div_remainder[0] = 2'd0;
  end

  for (genvar k = 0; k < DIV_STAGES; k++) begin : g_div
    localparam int BITS = (k == 0) ? FIRST_STEP : DIV_STEP;
    localparam int FIRST = (k == 0) ? 0 : FIRST_STEP + (k - 1) * DIV_STEP;

    logic [DIVIDEND_BITS-1:0] rest_next;
    logic [1:0]               remainder_next;

    // Shift the stage's dividend bits through the remainder
    always_comb begin
      logic [1:0] remainder;
      logic       bit_in;
      logic       quotient_bit;
      remainder = div_remainder[k];
      rest_next = div_rest[k];
      for (int b = 0; b < DIV_STEP; b++) begin
        if (b < BITS && FIRST + b < DIVIDEND_BITS) begin
          bit_in = rest_next[DIVIDEND_BITS-1];
          quotient_bit = remainder[1] | (remainder[0] & bit_in);
          remainder = {(remainder[0] & ~bit_in) | (remainder[1] & bit_in),
                       (~remainder[1] & ~remainder[0] & bit_in) | (remainder[1] & ~bit_in)};
          rest_next = {rest_next[DIVIDEND_BITS-2:0], quotient_bit};
        end
      end
      remainder_next = remainder;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        div_valid[k+1] <= 1'b0;
      end else if (advance) begin
        div_valid[k+1] <= div_valid[k];
      end
    end

    always_ff @(posedge clk_advance) begin
      div_carry[k+1].op <= div_carry[k].op;
      div_carry[k+1].retry <= div_carry[k].retry;
      div_carry[k+1].rebuild <= div_carry[k].rebuild;
      div_carry[k+1].tag <= div_carry[k].tag;
      div_carry[k+1].slot <= div_carry[k].slot;
      div_carry[k+1].low_bit <= div_carry[k].low_bit;
      div_rest[k+1] <= rest_next;
      div_remainder[k+1] <= remainder_next;
    end
  end

  // Stripe, data index and range
  carry_t                   s1_carry;
  logic                     s1_valid;
  logic [STRIPE_BITS-1:0]   s1_stripe;
  logic [2:0]               s1_index;
  logic                     s1_overflow;
  logic                     s1_high_below;
  logic                     s1_high_equal;
  logic                     s1_low_below;
  logic [STRIPE_BITS-1:0]   s0_stripe;
  logic [2:0]               s0_index;
  logic                     s0_overflow;

  // The dividend register has taken in the quotient bit by bit. The range check against STRIPES is split over two
  // stages, which is safe because no fabric request enters behind a configuration request.
  assign s0_stripe = div_rest[DIV_STAGES][STRIPE_BITS-1:0];
  assign s0_overflow = |div_rest[DIV_STAGES][DIVIDEND_BITS-1:STRIPE_BITS];
  assign s0_index = {div_remainder[DIV_STAGES], div_carry[DIV_STAGES].low_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= div_valid[DIV_STAGES];
    end
  end

  always_ff @(posedge clk_advance) begin
    s1_carry.op <= div_carry[DIV_STAGES].op;
    s1_carry.retry <= div_carry[DIV_STAGES].retry;
    s1_carry.rebuild <= div_carry[DIV_STAGES].rebuild;
    s1_carry.tag <= div_carry[DIV_STAGES].tag;
    s1_carry.slot <= div_carry[DIV_STAGES].slot;
    s1_carry.low_bit <= div_carry[DIV_STAGES].low_bit;
    s1_stripe <= s0_stripe;
    s1_index <= s0_index;
    s1_overflow <= s0_overflow;
    s1_high_below <= below(32'(s0_stripe[STRIPE_BITS-1:15]), 32'(stripes[STRIPE_BITS-1:15]));
    s1_high_equal <= s0_stripe[STRIPE_BITS-1:15] == stripes[STRIPE_BITS-1:15];
    s1_low_below <= below(32'(s0_stripe[14:0]), 32'(stripes[14:0]));
  end

  // Rotation, channel and range check
  carry_t                   s2_carry;
  logic                     s2_valid;
  logic [STRIPE_BITS-1:0]   s2_stripe;
  logic [2:0]               s2_index;
  logic [2:0]               s2_rotation;
  logic [2:0]               s2_channel;
  logic                     s2_in_range;
  logic                     s2_rebuilt;
  logic [2:0]               s1_rotation;
  logic [30:0]              s1_stripe_wide;

  assign s1_stripe_wide = {2'b00, s1_stripe};

  always_comb begin
    s1_rotation = 3'd0;
    for (int g = 0; g < 10; g++) begin
      s1_rotation = s1_rotation ^ s1_stripe_wide[3*g +: 3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    s2_carry <= s1_carry;
    s2_stripe <= s1_stripe;
    s2_index <= s1_index;
    s2_rotation <= s1_rotation;
    s2_channel <= s1_rotation + 3'd2 + s1_index;
    s2_in_range <= ~s1_overflow & (s1_high_below | (s1_high_equal & s1_low_below));

    // Compare with the rebuild pointer a stage early. Between restarts the pointer only moves forward, so an old
    // result can only send a read the degraded way, and a restart comes from a configuration write, behind which
    // no fabric request enters.
    s2_rebuilt <= below(32'(s1_stripe), 32'(rebuild_pointer));
  end

  // Take the channel status from the corridor into a register beside its logic
  logic [CHANNELS-1:0] in_reset;
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] grade;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= '1;
      busy <= '0;
      grade <= '0;
    end else begin
      in_reset <= stat_in_reset;
      busy <= stat_busy;
      grade <= stat_grade;
    end
  end

  // Channel state table
  logic [CHANNELS-1:0][1:0] channel_state;
  logic [CHANNELS-1:0]      target_grade;
  logic [CHANNELS-1:0]      change_active;
  logic [CHANNELS-1:0]      change_seen_busy;
  logic [CHANNELS-1:0][7:0][31:0] timing_words;

  // Power-on words of grade A, then of grade B
  localparam logic [7:0][31:0] TIMING_DEFAULTS = {TB3_DEFAULT, TB2_DEFAULT, TB1_DEFAULT, TB0_DEFAULT,
                                                  TA3_DEFAULT, TA2_DEFAULT, TA1_DEFAULT, TA0_DEFAULT};

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      erased_mask[c] = channel_state[c] == CH_ERASED;
      replaced_mask[c] = channel_state[c] == CH_REPLACED;
    end
  end

  assign changing_mask = change_active;

  // Configuration stage: the request at s2 executes here
  logic                     s2_config;
  logic                     cfg_write;
  logic                     cfg_read;
  logic [2:0]               cfg_channel;
  logic [3:0]               cfg_word;
  logic                     cfg_is_channel;
  logic                     cfg_defined;
  logic [31:0]              cfg_read_value;
  logic                     cfg_error;
  logic                     cfg_hold;

  assign s2_config = s2_valid & s2_carry.op[1];
  assign cfg_channel = cfg_reg[6:4];
  assign cfg_word = cfg_reg[3:0];
  assign cfg_is_channel = (cfg_reg[11:7] == 5'b00010);

  // Send a channel's eight timing words again once it has started after a reset of either domain. The partition
  // loses the words that reach it in reset, and its timing registers are at their defaults then. One word goes
  // out every four cycles, which the partition's configuration FIFO takes with room to spare.
  logic [CHANNELS-1:0] resend_pending;
  logic [CHANNELS-1:0] resend_ready;
  logic                resend_active;
  logic                resend_active_q;
  logic [2:0]          resend_channel;
  logic [4:0]          resend_step;
  logic                resend_send;

  assign resend_ready = resend_pending & ~in_reset;
  assign resend_send = resend_active & (resend_step[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_pending <= '1;
      resend_active <= 1'b0;
      resend_active_q <= 1'b0;
      resend_channel <= 3'd0;
      resend_step <= 5'd0;
    end else begin
      resend_active_q <= resend_active;
      if (resend_active) begin
        resend_pending <= resend_pending | in_reset;
        resend_step <= resend_step + 5'd1;
        if (in_reset[resend_channel]) begin
          resend_active <= 1'b0;
        end else if (resend_step == 5'd31) begin
          resend_pending[resend_channel] <= 1'b0;
          resend_active <= 1'b0;
        end
      end else begin
        resend_pending <= resend_pending | in_reset;
        resend_step <= 5'd0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
          if (resend_ready[c]) begin
            resend_channel <= 3'(c);
            resend_active <= 1'b1;
          end
        end
      end
    end
  end

  // Select the timing word of a configuration read or of the resend. A configuration request waits while the
  // resend runs and for one cycle after, so that its read value comes from its own word.
  logic [2:0]  timing_channel;
  logic [2:0]  timing_index;
  logic [31:0] timing_selected;

  assign timing_channel = resend_active ? resend_channel : cfg_channel;
  assign timing_index = resend_active ? resend_step[4:2] : {cfg_word[3], cfg_word[1:0]};
  assign timing_selected = timing_words[timing_channel][timing_index];

  // Decode the register address
  always_comb begin
    cfg_defined = 1'b0;
    cfg_read_value = 32'd0;
    if (cfg_reg == 12'h000) begin
      cfg_defined = 1'b1;
      cfg_read_value = {3'd0, stripes};
    end else if (cfg_reg == 12'h001) begin
      cfg_defined = ~s2_carry.op[0] ? 1'b0 : 1'b1;
      cfg_read_value = {rebuild_running, 2'd0, rebuild_pointer};
    end else if (cfg_is_channel) begin
      case (cfg_word)
        4'h0: begin
          cfg_defined = 1'b1;
          cfg_read_value = {27'd0, change_active[cfg_channel] | (target_grade[cfg_channel] != grade[cfg_channel]), 3'd0, target_grade[cfg_channel]};
        end
        4'h1: begin
          cfg_defined = ~(s2_carry.op == OP_CFG_WRITE && cfg_value[1:0] == 2'd3);
          cfg_read_value = {30'd0, channel_state[cfg_channel]};
        end
        4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'ha, 4'hb: begin
          cfg_defined = 1'b1;
          cfg_read_value = timing_selected;
        end
        default: begin
          cfg_defined = 1'b0;
        end
      endcase
    end
  end

  // Read the register a cycle ahead, from the stage before on, on its own clock
  logic        clk_read;
  logic [31:0] read_value;

  raim_clk_gate u_gate_read (
    .clk         (clk),
    .enable      ((s1_valid & s1_carry.op[1]) | s2_config),
    .test_enable (scan_en),
    .clk_gated   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_value <= cfg_read_value;
  end

  // Execute a configuration request only once everything ahead of it has been dispatched and the last answer taken.
  // The hold reads registers only, because it stalls the whole pipeline and the fabric port behind it.
  assign cfg_hold = s2_config & (~downstream_idle | out_valid | cfg_rsp_valid | resend_active | resend_active_q);
  assign cfg_write = s2_config & ~cfg_hold & (s2_carry.op == OP_CFG_WRITE) & cfg_defined;
  assign cfg_read = s2_config & ~cfg_hold & (s2_carry.op == OP_CFG_READ);
  assign cfg_error = ~cfg_defined;
  assign cfg_done = s2_config & ~cfg_hold;

  // Mask undefined timing bits
  function automatic logic [31:0] timing_mask(input logic [1:0] word);
    case (word)
      2'd0: timing_mask = TIMING_MASK0;
      2'd1: timing_mask = TIMING_MASK1;
      2'd2: timing_mask = TIMING_MASK2;
      default: timing_mask = TIMING_MASK3;
    endcase
  endfunction

  // Configuration registers that survive a fabric reset
  logic [CHANNELS-1:0] map_write;
  logic [CHANNELS-1:0] ctrl_write;

  always_comb begin
    map_write = '0;
    ctrl_write = '0;
    if (cfg_write && cfg_is_channel && cfg_word == 4'h1) begin
      map_write[cfg_channel] = 1'b1;
    end
    if (cfg_write && cfg_is_channel && cfg_word == 4'h0) begin
      ctrl_write[cfg_channel] = 1'b1;
    end
  end

  assign rebuild_restart = cfg_write & cfg_is_channel & (cfg_word == 4'h1) & (cfg_value[1:0] == CH_REPLACED);

  always_ff @(posedge clk) begin
    if (power_on) begin
      stripes <= {STRIPE_BITS{1'b1}};
    end else if (cfg_write && cfg_reg == 12'h000) begin
      stripes <= cfg_value[STRIPE_BITS-1:0];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_regs
    // Timing words return to their defaults with the channel's reset, each word on a gated clock
    logic reset_words;

    assign reset_words = power_on | channel_reset_event[c];

    for (genvar w = 0; w < 8; w++) begin : g_word
      localparam int BITS = (w % 4 == 2) ? 29 : ((w % 4 == 3) ? 24 : 26);

      logic clk_word;
      logic load;

      assign load = reset_words
                  | (cfg_write & cfg_is_channel & (cfg_channel == 3'(c)) & (cfg_word == 4'(4 + w)));

      raim_clk_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .clk_gated   (clk_word)
      );

      // Keep the defined bits alone, the others read as zero
      logic [BITS-1:0] word;

      always_ff @(posedge clk_word) begin
        if (reset_words) begin
          word <= TIMING_DEFAULTS[w][BITS-1:0];
        end else begin
          word <= cfg_value[BITS-1:0];
        end
      end

      assign timing_words[c][w] = 32'(word);
    end

    always_ff @(posedge clk) begin
      if (reset_words) begin
        target_grade[c] <= 1'b0;
      end else if (ctrl_write[c]) begin
        target_grade[c] <= cfg_value[0];
      end
    end

    // State: map writes, erasures and the end of a rebuild pass, which returns its channels to erased when it meets
    // a stripe with three unknown lines
    always_ff @(posedge clk) begin
      if (power_on) begin
        channel_state[c] <= CH_HEALTHY;
      end else if (channel_reset_event[c]) begin
        channel_state[c] <= CH_ERASED;
      end else if (erase_event[c] && !state_hold) begin
        channel_state[c] <= CH_ERASED;
      end else if (map_write[c]) begin
        channel_state[c] <= cfg_value[1:0];
      end else if (rebuild_done && channel_state[c] == CH_REPLACED) begin
        channel_state[c] <= CH_HEALTHY;
      end else if (rebuild_failed && channel_state[c] == CH_REPLACED) begin
        channel_state[c] <= CH_ERASED;
      end
    end
  end

  // Grade changes: order of request, erased and replaced channels first
  logic [CHANNELS-1:0]                change_wanted;
  logic [CHANNELS-1:0][CHANNELS-1:0]  older;
  logic [CHANNELS-1:0]                start_change;
  logic [CHANNELS-1:0]                unavailable_start;
  logic [CHANNELS-1:0]                oldest_healthy;
  logic                               all_in_service;
  logic [CHANNELS-1:0]                timing_cfg;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      change_wanted[c] = (target_grade[c] != grade[c]) & ~change_active[c] & ~in_reset[c] & ~resend_pending[c];
    end
  end

  // Pick one unavailable channel, else the oldest request of a healthy one, while no timing word takes the bus
  always_comb begin
    logic found;
    unavailable_start = '0;
    found = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!found && change_wanted[c] && channel_state[c] != CH_HEALTHY) begin
        unavailable_start[c] = 1'b1;
        found = 1'b1;
      end
    end
    all_in_service = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_state[c] != CH_HEALTHY || change_active[c]) begin
        all_in_service = 1'b0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      oldest_healthy[c] = change_wanted[c] & (channel_state[c] == CH_HEALTHY);
      for (int d = 0; d < CHANNELS; d++) begin
        if (d != c && older[d][c] && change_wanted[d] && channel_state[d] == CH_HEALTHY) begin
          oldest_healthy[c] = 1'b0;
        end
      end
    end
    if (found || !all_in_service || state_hold) begin
      oldest_healthy = '0;
    end
    start_change = (state_hold || timing_cfg != '0 || resend_active) ? '0
                 : (unavailable_start | (oldest_healthy & ~(oldest_healthy - 1'b1)));
  end

  // Keep the order of grade requests in an age matrix
  always_ff @(posedge clk) begin
    if (power_on) begin
      older <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (ctrl_write[c]) begin
          for (int d = 0; d < CHANNELS; d++) begin
            older[c][d] <= 1'b0;
            older[d][c] <= (d != c);
          end
        end
      end
    end
  end

  // Track each change from its start until the partition reports it done
  always_ff @(posedge clk) begin
    if (power_on) begin
      change_active <= '0;
      change_seen_busy <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_reset_event[c] || in_reset[c]) begin
          change_active[c] <= 1'b0;
          change_seen_busy[c] <= 1'b0;
        end else if (start_change[c]) begin
          change_active[c] <= 1'b1;
          change_seen_busy[c] <= 1'b0;
        end else if (change_active[c] && busy[c]) begin
          change_seen_busy[c] <= 1'b1;
        end else if (change_active[c] && change_seen_busy[c] && !busy[c]) begin
          change_active[c] <= 1'b0;
          change_seen_busy[c] <= 1'b0;
        end
      end
    end
  end

  // Drive the channel configuration bus
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      timing_cfg[c] = cfg_write & cfg_is_channel & (cfg_channel == 3'(c)) & (cfg_word[3:2] != 2'b00);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= timing_cfg | start_change | (CHANNELS'(resend_send) << resend_channel);
    end
  end

  // Load the word on its own clock, a timing word, a word of the resend or the grade that a change starts, into a
  // copy for each partition, so that each copy can stand near its partition along the strip
  logic        clk_bus;
  logic        bus_timing;
  logic        bus_load;
  logic [3:0]  bus_addr;
  logic [31:0] bus_data;

  assign bus_timing = timing_cfg != '0;
  assign bus_load = bus_timing | resend_send | (start_change != '0);

  raim_clk_gate u_gate_bus (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .clk_gated   (clk_bus)
  );

  always_comb begin
    if (bus_timing) begin
      bus_addr = cfg_word;
      bus_data = cfg_value & timing_mask(cfg_word[1:0]);
    end else if (resend_send) begin
      bus_addr = {resend_step[4], ~resend_step[4], resend_step[3:2]};
      bus_data = timing_selected;
    end else begin
      bus_addr = 4'd0;
      bus_data = {31'd0, |(start_change & target_grade)};
    end
  end

  always_ff @(posedge clk_bus) begin
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_addr[c] <= bus_addr;
      cfg_data[c] <= bus_data;
    end
  end

  // Configuration response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else if (s2_config && !cfg_hold) begin
      cfg_rsp_valid <= 1'b1;
    end else if (cfg_rsp_take) begin
      cfg_rsp_valid <= 1'b0;
    end
  end

  // Load the answer on its own clock
  logic clk_answer;

  raim_clk_gate u_gate_answer (
    .clk         (clk),
    .enable      (cfg_done),
    .test_enable (scan_en),
    .clk_gated   (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    cfg_rsp_tag <= s2_carry.tag;
    cfg_rsp_status <= cfg_error ? ST_ERROR : ST_OK;
    cfg_rsp_value <= (cfg_read && !cfg_error) ? read_value : 32'd0;
  end

  // Output register towards dispatch, with a skid register so that the stall is registered
  typedef struct packed {
    logic                   write;
    logic                   retry;
    logic                   rebuild;
    logic [TAG_BITS-1:0]    tag;
    logic [STRIPE_BITS-1:0] stripe;
    logic [2:0]             index;
    logic [2:0]             rotation;
    logic [2:0]             channel;
    logic                   in_range;
    logic [CHANNELS-1:0]    unavailable;
    logic [5:0]             slot;
  } mapped_t;

  logic    s2_request;
  logic    main_valid;
  logic    skid_valid;
  logic    out_take;
  logic    skid_load;
  mapped_t main_out;
  mapped_t skid_out;
  mapped_t shown;

  assign s2_request = s2_valid & ~s2_carry.op[1];
  assign out_take = out_valid & out_ready;
  assign skid_load = advance & main_valid & ~out_take & ~skid_valid;
  assign map_stall = skid_valid | cfg_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= s2_request;
      end else if (out_take && !skid_valid) begin
        main_valid <= 1'b0;
      end
      if (skid_valid && out_take) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_advance) begin
    main_out.write <= s2_carry.op == OP_WRITE;
    main_out.retry <= s2_carry.retry;
    main_out.rebuild <= s2_carry.rebuild;
    main_out.tag <= s2_carry.tag;
    main_out.stripe <= s2_stripe;
    main_out.index <= s2_index;
    main_out.rotation <= s2_rotation;
    main_out.channel <= s2_channel;
    main_out.in_range <= s2_in_range;
    main_out.slot <= s2_carry.slot;
    for (int c = 0; c < CHANNELS; c++) begin
      main_out.unavailable[c] <= (channel_state[c] == CH_ERASED)
                               | ((channel_state[c] == CH_REPLACED) & ~s2_rebuilt)
                               | change_active[c];
    end
  end

  // Park the output that dispatch did not take while the pipeline moves on
  logic clk_skid;

  raim_clk_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_gated   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_out <= main_out;
  end

  // A write anywhere between the request mux and dispatch, for the write engine's entry wait
  always_comb begin
    write_inside = (s1_valid & (s1_carry.op == OP_WRITE)) | (s2_valid & (s2_carry.op == OP_WRITE))
                 | (main_valid & main_out.write) | (skid_valid & skid_out.write);
    for (int k = 1; k <= DIV_STAGES; k++) begin
      write_inside = write_inside | (div_valid[k] & (div_carry[k].op == OP_WRITE));
    end
  end

  assign shown = skid_valid ? skid_out : main_out;
  assign out_valid = skid_valid | main_valid;
  assign out_write = shown.write;
  assign out_retry = shown.retry;
  assign out_rebuild = shown.rebuild;
  assign out_tag = shown.tag;
  assign out_stripe = shown.stripe;
  assign out_index = shown.index;
  assign out_rotation = shown.rotation;
  assign out_channel = shown.channel;
  assign out_in_range = shown.in_range;
  assign out_unavailable = shown.unavailable;
  assign out_slot = shown.slot;

endmodule
