// Close-page DDR5 command sequencer

module raim_dram_seq
  import raim_channel_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fabric_up,

  // Request FIFO read side
  input  logic        request_waiting,
  input  logic [39:0] request_entry,
  output logic        request_pop,
  output logic        request_clear,

  // Configuration FIFO read side
  input  logic        config_waiting,
  input  logic [35:0] config_entry,
  output logic        config_pop,
  output logic        config_clear,

  // Write data
  input  logic [3:0]  write_fifo_filled,
  input  logic [3:0]  write_fifo_taken,
  input  logic        write_data_busy,
  output logic        write_data_clear,

  // Read return
  input  logic [3:0]  read_fifo_freed,
  input  logic [4:0]  reads_in_flight,
  output logic        read_drop,
  output logic        read_fifo_clear,

  // Command register
  output logic        command_valid,
  output command_t    command_kind,
  output logic [28:0] command_address,
  output logic [9:0]  command_id,
  output logic [5:0]  write_tap,
  output logic [5:0]  read_tap,

  // DFI control
  input  logic        init_complete,
  output logic        dram_reset_n,
  output logic        init_start,
  output logic        frequency,

  // Clock select and state
  output logic        select_b,
  output logic [3:0]  read_retired_gray,
  output logic        init_done,
  output logic        ready,
  output logic        grade,
  output logic        change_active
);

  localparam int WINDOW = 8;
  localparam int BANKS = 32;

  typedef enum logic [3:0] {
    MODE_RESET,
    MODE_INIT,
    MODE_RUN,
    MODE_DRAIN,
    MODE_PRECHARGE_WAIT,
    MODE_ENTRY_WAIT,
    MODE_SWITCH_WAIT,
    MODE_LOAD,
    MODE_FREQUENCY_LOW,
    MODE_FREQUENCY_HIGH,
    MODE_EXIT,
    MODE_EXIT_WAIT
  } mode_t;

  typedef enum logic [1:0] {
    LINK_HELD,
    LINK_UP,
    LINK_FLUSH
  } link_t;

  // Cycles from SRE to the clock switch and from the switch to the new timing
  localparam logic [9:0] SWITCH_SETTLE = 10'd7;

  mode_t       mode;
  link_t       link;
  logic [1:0]  held_count;
  logic [4:0]  reset_count;
  logic [31:0] timing_a [4];
  logic [31:0] timing_b [4];
  timing_t     active;
  logic [31:0] load_words [4];
  row_cycles_t load_cycles;
  timing_t     load_timing;
  logic        requested_grade;
  logic        target_grade;
  logic        change_wanted;

  // Window of requests
  logic [WINDOW-1:0] entry_valid;
  logic [WINDOW-1:0] entry_write;
  logic [WINDOW-1:0] entry_open;
  logic [28:0]       entry_address [WINDOW];
  logic [9:0]        entry_id [WINDOW];
  logic [5:0]        entry_wait [WINDOW];
  logic [WINDOW-1:0] bank_order [WINDOW];
  logic [WINDOW-1:0] write_order [WINDOW];
  logic [WINDOW-1:0] older [WINDOW];
  logic [WINDOW-1:0] activate_blocked;
  logic [WINDOW-1:0] column_blocked;

  // Banks and shared timers
  logic [BANKS-1:0]  bank_open;
  logic [6:0]        bank_timer [BANKS];
  logic [BANKS-1:0]  bank_ready_soon;
  logic              all_banks_idle_soon;
  logic              banks_idle;
  logic [WINDOW-1:0] entry_bank_soon;
  logic [WINDOW-1:0] entry_bank_free;
  logic              last_activate;
  logic [3:0]        activate_timer;
  logic [5:0]        window_timer [4];
  logic [1:0]        window_index;
  logic [3:0]        column_timer;
  logic [6:0]        read_timer;
  logic [5:0]        write_timer;
  logic [9:0]        quiet_timer;
  logic [13:0]       refresh_timer;
  logic              refresh_due;
  logic              refresh_urgent;
  logic              refresh_early;
  logic [3:0]        write_reserved;
  logic [3:0]        read_slots;
  logic [3:0]        read_freed_seen;
  logic [3:0]        read_retired;

  // Decision signals
  logic              run_or_drain;
  logic              quiet;
  logic              window_empty;
  logic              write_pipe_empty;
  logic              drained;
  logic              flushed;
  logic              intake;
  logic [WINDOW-1:0] free_slot;
  logic [WINDOW-1:0] insert_slot;
  logic [4:0]        insert_bank;
  logic              insert_write;
  logic [WINDOW-1:0] insert_bank_order;
  logic [WINDOW-1:0] insert_write_order;
  logic              activate_allowed;
  logic              read_allowed;
  logic              write_allowed;
  logic              write_line_ready;
  logic              refresh_precharge;
  logic [WINDOW-1:0] activate_candidate;
  logic [WINDOW-1:0] column_candidate;
  logic [WINDOW-1:0] activate_pick;
  logic [WINDOW-1:0] column_pick;
  logic              special_valid;
  command_t          special_kind;
  logic              issue_special;
  logic              issue_precharge;
  logic              issue_column;
  logic              issue_activate;
  logic [WINDOW-1:0] issue_pick;
  logic [28:0]       issue_address;
  logic [9:0]        issue_id;
  logic              issue_write;
  logic [4:0]        issue_bank;
  logic              issue_read;
  logic              issue_write_column;
  logic [WINDOW-1:0] flush_discard;

  // Configuration words
  assign config_pop = config_waiting & fabric_up;
  assign config_clear = ~fabric_up;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      requested_grade <= 1'b0;
      timing_a[0] <= TIMING_A_WORD0;
      timing_a[1] <= TIMING_A_WORD1;
      timing_a[2] <= TIMING_A_WORD2;
      timing_a[3] <= TIMING_A_WORD3;
      timing_b[0] <= TIMING_B_WORD0;
      timing_b[1] <= TIMING_B_WORD1;
      timing_b[2] <= TIMING_B_WORD2;
      timing_b[3] <= TIMING_B_WORD3;
    end else if (config_pop) begin
      if (config_entry[35:32] == 4'd0) begin
        requested_grade <= config_entry[0];
      end
      if (config_entry[35:34] == 2'b01) begin
        timing_a[config_entry[33:32]] <= config_entry[31:0];
      end
      if (config_entry[35:34] == 2'b10) begin
        timing_b[config_entry[33:32]] <= config_entry[31:0];
      end
    end
  end

  assign change_wanted = requested_grade != grade;

  // Shared conditions
  assign run_or_drain = (mode == MODE_RUN) | (mode == MODE_DRAIN);
  assign quiet = quiet_timer != 10'd0;
  assign window_empty = ~|entry_valid;
  assign write_pipe_empty = (write_fifo_taken == write_reserved) & ~write_data_busy;

  // Banks that will be ready next cycle unless the command just issued opens them
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ready_soon[bank] = ~bank_open[bank] & (bank_timer[bank] <= 7'd1);
    end
  end

  // Correct the registered flags by the ACT in the command register
  assign last_activate = command_valid & (command_kind == COMMAND_ACTIVATE);
  assign banks_idle = all_banks_idle_soon & ~last_activate;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      entry_bank_free[slot] = entry_bank_soon[slot] & ~(last_activate & (command_address[4:0] == entry_address[slot][4:0]));
    end
  end
  assign drained = window_empty & (reads_in_flight == 5'd0) & write_pipe_empty & ~refresh_due & ~quiet & banks_idle;
  assign flushed = window_empty & (reads_in_flight == 5'd0) & write_pipe_empty;

  // Pull a refresh in while the channel is idle and half its interval has passed, so that a burst that starts
  // later runs for at least half an interval before the next refresh blacks the channel out
  assign refresh_early = (mode == MODE_RUN) & ~change_wanted & flushed & ~request_waiting & ~quiet
                       & (refresh_timer < {1'b0, active.refresh_interval[13:1]});

  // Take requests into free window slots
  assign intake = (mode == MODE_RUN) & ~change_wanted & (link == LINK_UP) & fabric_up;
  assign free_slot = ~entry_valid;
  assign insert_slot = free_slot & (~free_slot + 8'd1);
  assign request_pop = intake & request_waiting & (free_slot != 8'd0);
  assign request_clear = ~fabric_up;
  assign insert_bank = request_entry[14:10];
  assign insert_write = request_entry[39];

  // Order each new request behind older ones of its bank, and writes behind older writes
  always_comb begin
    for (int other = 0; other < WINDOW; other++) begin
      insert_bank_order[other] = entry_valid[other] & (entry_address[other][4:0] == insert_bank);
      insert_write_order[other] = entry_valid[other] & entry_write[other] & insert_write;
    end
  end

  // Shared timing limits
  assign activate_allowed = run_or_drain & ~quiet & ~refresh_due & (activate_timer == 4'd0) & (window_timer[window_index] == 6'd0);
  assign write_line_ready = (link != LINK_UP) | ~fabric_up | (write_reserved != write_fifo_filled);
  assign read_allowed = run_or_drain & ~quiet & ~refresh_urgent & (column_timer == 4'd0) & (read_timer == 7'd0)
                      & ((read_slots != 4'd0) | (link != LINK_UP));
  assign write_allowed = run_or_drain & ~quiet & ~refresh_urgent & (column_timer == 4'd0) & (write_timer == 6'd0)
                       & write_line_ready;

  // Candidates for ACT and for RDA or WRA
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      activate_candidate[slot] = entry_valid[slot] & ~entry_open[slot] & ~flush_discard[slot] & entry_bank_free[slot]
                                 & ~activate_blocked[slot];
      column_candidate[slot] = entry_valid[slot] & entry_open[slot] & (entry_wait[slot] == 6'd0)
                               & (entry_write[slot] ? (write_allowed & ~column_blocked[slot]) : read_allowed);
    end
  end

  // Pick the oldest candidate of each kind
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      activate_pick[slot] = activate_candidate[slot] & ~|(activate_candidate & older[slot]);
      column_pick[slot] = column_candidate[slot] & ~|(column_candidate & older[slot]);
    end
  end

  // Close the rows still open tRAS after refresh fell due, when column commands stop too, so that REFab meets its
  // interval. A read may wait for a read FIFO slot for as long as the top holds back its line credits, and a
  // column command may come late behind others.
  assign refresh_precharge = run_or_drain & refresh_urgent & |entry_open & ~quiet;

  // Commands outside the window
  always_comb begin
    special_valid = 1'b0;
    special_kind = COMMAND_REFRESH;
    if (run_or_drain & refresh_due & banks_idle & ~quiet) begin
      special_valid = 1'b1;
      special_kind = COMMAND_REFRESH;
    end else if (refresh_precharge) begin
      special_valid = 1'b1;
      special_kind = COMMAND_PRECHARGE_ALL;
    end else if ((mode == MODE_DRAIN) & drained) begin
      special_valid = 1'b1;
      special_kind = COMMAND_PRECHARGE_ALL;
    end else if ((mode == MODE_PRECHARGE_WAIT) & ~quiet) begin
      special_valid = 1'b1;
      special_kind = COMMAND_SELF_REFRESH_ENTRY;
    end else if (mode == MODE_EXIT) begin
      special_valid = 1'b1;
      special_kind = COMMAND_SELF_REFRESH_EXIT;
    end
  end

  // Issue one command a cycle, column commands first
  assign issue_special = special_valid;
  assign issue_precharge = special_valid & (special_kind == COMMAND_PRECHARGE_ALL);
  assign issue_column = ~special_valid & |column_candidate;
  assign issue_activate = ~special_valid & ~|column_candidate & |activate_candidate & activate_allowed;
  assign issue_pick = issue_column ? column_pick : activate_pick;

  always_comb begin
    issue_address = 29'd0;
    issue_id = 10'd0;
    issue_write = 1'b0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      issue_address = issue_address | ({29{issue_pick[slot]}} & entry_address[slot]);
      issue_id = issue_id | ({10{issue_pick[slot]}} & entry_id[slot]);
      issue_write = issue_write | (issue_pick[slot] & entry_write[slot]);
    end
  end

  assign issue_bank = issue_address[4:0];
  assign issue_read = issue_column & ~issue_write;
  assign issue_write_column = issue_column & issue_write;

  // Drop reads that have not opened their bank when the fabric side resets
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      flush_discard[slot] = (link == LINK_FLUSH) & ~entry_open[slot] & ~entry_write[slot];
    end
  end

  // Window entries
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_open <= '0;
    end else begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (request_pop & insert_slot[slot]) begin
          entry_valid[slot] <= 1'b1;
          entry_open[slot] <= 1'b0;
        end else if ((issue_column & issue_pick[slot]) | flush_discard[slot]) begin
          entry_valid[slot] <= 1'b0;
          entry_open[slot] <= 1'b0;
        end else if (issue_activate & issue_pick[slot]) begin
          entry_open[slot] <= 1'b1;
        end else if (issue_precharge) begin
          entry_open[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (request_pop & insert_slot[slot]) begin
        entry_write[slot] <= insert_write;
        entry_address[slot] <= request_entry[38:10];
        entry_id[slot] <= request_entry[9:0];
        bank_order[slot] <= insert_bank_order;
        write_order[slot] <= insert_write_order;
        older[slot] <= entry_valid;
      end else begin
        // A newer entry never orders an older one
        bank_order[slot] <= bank_order[slot] & ~({WINDOW{request_pop}} & insert_slot);
        write_order[slot] <= write_order[slot] & ~({WINDOW{request_pop}} & insert_slot);
        older[slot] <= older[slot] & ~({WINDOW{request_pop}} & insert_slot);
      end
      if (issue_activate & issue_pick[slot]) begin
        entry_wait[slot] <= active.activate_to_column;
      end else if (entry_wait[slot] != 6'd0) begin
        entry_wait[slot] <= entry_wait[slot] - 6'd1;
      end
    end
  end

  // Order flags a cycle old, which errs only towards waiting, because older entries only leave or open
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      activate_blocked <= '0;
      column_blocked <= '0;
    end else begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (request_pop & insert_slot[slot]) begin
          activate_blocked[slot] <= |insert_bank_order | |(insert_write_order & ~entry_open);
          column_blocked[slot] <= |insert_write_order;
        end else begin
          activate_blocked[slot] <= |(bank_order[slot] & entry_valid) | |(write_order[slot] & entry_valid & ~entry_open);
          column_blocked[slot] <= |(write_order[slot] & entry_valid);
        end
      end
    end
  end

  // Bank readiness for the next cycle, per entry and for all banks
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_bank_soon <= '0;
      all_banks_idle_soon <= 1'b0;
    end else begin
      all_banks_idle_soon <= &bank_ready_soon;
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (request_pop & insert_slot[slot]) begin
          entry_bank_soon[slot] <= bank_ready_soon[insert_bank];
        end else begin
          entry_bank_soon[slot] <= bank_ready_soon[entry_address[slot][4:0]];
        end
      end
    end
  end

  // Bank states
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_open <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_timer[bank] <= 7'd0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (issue_activate & (issue_bank == bank[4:0])) begin
          bank_open[bank] <= 1'b1;
        end else if ((issue_column & (issue_bank == bank[4:0])) | issue_precharge) begin
          bank_open[bank] <= 1'b0;
        end
        if (issue_column & (issue_bank == bank[4:0])) begin
          bank_timer[bank] <= issue_write ? active.write_bank_gap : active.read_bank_gap;
        end else if (issue_precharge & bank_open[bank]) begin
          bank_timer[bank] <= {1'b0, active.precharge};
        end else if (bank_timer[bank] != 7'd0) begin
          bank_timer[bank] <= bank_timer[bank] - 7'd1;
        end
      end
    end
  end

  // Shared timers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      activate_timer <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        window_timer[index] <= 6'd0;
      end
      window_index <= 2'd0;
      column_timer <= 4'd0;
      read_timer <= 7'd0;
      write_timer <= 6'd0;
    end else begin
      if (issue_activate) begin
        activate_timer <= active.activate_to_activate;
        window_index <= window_index + 2'd1;
      end else if (activate_timer != 4'd0) begin
        activate_timer <= activate_timer - 4'd1;
      end
      for (int index = 0; index < 4; index++) begin
        if (issue_activate & (window_index == index[1:0])) begin
          window_timer[index] <= active.four_activate_window;
        end else if (window_timer[index] != 6'd0) begin
          window_timer[index] <= window_timer[index] - 6'd1;
        end
      end
      if (issue_column) begin
        column_timer <= active.column_to_column;
      end else if (column_timer != 4'd0) begin
        column_timer <= column_timer - 4'd1;
      end
      if (issue_write_column) begin
        read_timer <= active.write_to_read;
      end else if (read_timer != 7'd0) begin
        read_timer <= read_timer - 7'd1;
      end
      if (issue_read) begin
        write_timer <= active.read_to_write;
      end else if (write_timer != 6'd0) begin
        write_timer <= write_timer - 6'd1;
      end
    end
  end

  // Read slots in the read FIFO and read credits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_reserved <= 4'd0;
      read_slots <= 4'd8;
      read_freed_seen <= 4'd0;
      read_retired <= 4'd0;
      read_retired_gray <= 4'd0;
    end else if (link == LINK_HELD) begin
      write_reserved <= 4'd0;
      read_slots <= 4'd8;
      read_freed_seen <= 4'd0;
      read_retired <= 4'd0;
      read_retired_gray <= 4'd0;
    end else begin
      if (issue_write_column) begin
        write_reserved <= write_reserved + 4'd1;
      end
      if (link == LINK_UP) begin
        read_slots <= read_slots - {3'd0, issue_read} + {3'd0, read_freed_seen != read_fifo_freed};
        if (read_freed_seen != read_fifo_freed) begin
          read_freed_seen <= read_freed_seen + 4'd1;
        end
      end
      // Free a read's request credit as it moves into the window; a write keeps its credit until its data leaves
      if (request_pop & ~insert_write) begin
        read_retired <= read_retired + 4'd1;
        read_retired_gray <= to_gray(read_retired + 4'd1);
      end
    end
  end

  // Fabric link: flush on a fabric reset, hold until the fabric side runs again
  assign write_data_clear = link == LINK_HELD;
  assign read_drop = (link != LINK_UP) | ~fabric_up;
  assign read_fifo_clear = ~fabric_up;

  // Register the ready flag, because it crosses to the fabric side and must not glitch
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= init_done & (link == LINK_UP);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      link <= LINK_HELD;
      held_count <= 2'd0;
    end else begin
      case (link)
        LINK_HELD: begin
          if (held_count != 2'd3) begin
            held_count <= held_count + 2'd1;
          end else if (fabric_up) begin
            link <= LINK_UP;
          end
        end
        LINK_UP: begin
          if (!fabric_up) begin
            link <= LINK_FLUSH;
          end
        end
        default: begin
          if (flushed) begin
            link <= LINK_HELD;
            held_count <= 2'd0;
          end
        end
      endcase
    end
  end

  // Start, refresh and grade change
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode <= MODE_RESET;
      reset_count <= 5'd0;
      dram_reset_n <= 1'b0;
      init_done <= 1'b0;
      init_start <= 1'b0;
      frequency <= 1'b0;
      grade <= 1'b0;
      select_b <= 1'b0;
      target_grade <= 1'b0;
      change_active <= 1'b0;
      active <= TIMING_A_DEFAULT;
      load_words[0] <= TIMING_A_WORD0;
      load_words[1] <= TIMING_A_WORD1;
      load_words[2] <= TIMING_A_WORD2;
      load_words[3] <= TIMING_A_WORD3;
      quiet_timer <= 10'd0;
      refresh_timer <= 14'd0;
      refresh_due <= 1'b0;
      refresh_urgent <= 1'b0;
    end else begin
      if (quiet) begin
        quiet_timer <= quiet_timer - 10'd1;
      end

      // Count the refresh interval from the last REFab, then tRAS from the time refresh falls due. No ACT comes
      // after refresh is due, so every open row has had tRAS when the second count ends.
      if (run_or_drain) begin
        if (!refresh_due) begin
          if (refresh_timer == 14'd0 || refresh_early) begin
            refresh_due <= 1'b1;
            refresh_timer <= {7'd0, active.row_active};
          end else begin
            refresh_timer <= refresh_timer - 14'd1;
          end
        end else if (refresh_timer == 14'd0) begin
          refresh_urgent <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer - 14'd1;
        end
      end
      if (issue_special & (special_kind == COMMAND_REFRESH)) begin
        refresh_timer <= active.refresh_interval;
        refresh_due <= 1'b0;
        refresh_urgent <= 1'b0;
        quiet_timer <= active.refresh_cycle;
      end

      case (mode)
        MODE_RESET: begin
          reset_count <= reset_count + 5'd1;
          if (reset_count == 5'd15) begin
            dram_reset_n <= 1'b1;
            mode <= MODE_INIT;
          end
        end
        MODE_INIT: begin
          if (init_complete) begin
            init_done <= 1'b1;
            refresh_timer <= active.refresh_interval;
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (change_wanted) begin
            target_grade <= requested_grade;
            change_active <= 1'b1;
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (issue_precharge & ~refresh_due) begin
            quiet_timer <= {4'd0, active.precharge};
            mode <= MODE_PRECHARGE_WAIT;
          end
        end
        MODE_PRECHARGE_WAIT: begin
          if (!quiet) begin
            quiet_timer <= SWITCH_SETTLE;
            mode <= MODE_ENTRY_WAIT;
          end
        end
        MODE_ENTRY_WAIT: begin
          if (!quiet) begin
            select_b <= target_grade;
            for (int word = 0; word < 4; word++) begin
              load_words[word] <= target_grade ? timing_b[word] : timing_a[word];
            end
            quiet_timer <= SWITCH_SETTLE;
            mode <= MODE_SWITCH_WAIT;
          end
        end
        MODE_SWITCH_WAIT: begin
          if (!quiet) begin
            mode <= MODE_LOAD;
          end
        end
        MODE_LOAD: begin
          active <= load_timing;
          grade <= target_grade;
          frequency <= target_grade;
          init_start <= 1'b1;
          mode <= MODE_FREQUENCY_LOW;
        end
        MODE_FREQUENCY_LOW: begin
          if (!init_complete) begin
            mode <= MODE_FREQUENCY_HIGH;
          end
        end
        MODE_FREQUENCY_HIGH: begin
          if (init_complete) begin
            init_start <= 1'b0;
            mode <= MODE_EXIT;
          end
        end
        MODE_EXIT: begin
          quiet_timer <= active.self_refresh_exit;
          mode <= MODE_EXIT_WAIT;
        end
        MODE_EXIT_WAIT: begin
          if (!quiet) begin
            change_active <= 1'b0;
            refresh_timer <= active.refresh_interval;
            refresh_due <= 1'b0;
            refresh_urgent <= 1'b0;
            mode <= MODE_RUN;
          end
        end
        default: begin
          mode <= MODE_RESET;
        end
      endcase
    end
  end

  // Derive the new timing in two stages while the clock switch settles
  always_ff @(posedge clk) begin
    load_cycles <= derive_row_cycles(load_words[0], load_words[2]);
    load_timing <= derive_timing(load_words[0], load_words[1], load_words[2], load_words[3], load_cycles);
  end

  // Command register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_kind <= COMMAND_ACTIVATE;
      command_address <= 29'd0;
      command_id <= 10'd0;
    end else begin
      command_valid <= issue_special | issue_column | issue_activate;
      if (issue_special) begin
        command_kind <= special_kind;
        command_address <= 29'd0;
      end else if (issue_column) begin
        command_kind <= issue_write ? COMMAND_WRITE : COMMAND_READ;
        command_address <= issue_address;
      end else begin
        command_kind <= COMMAND_ACTIVATE;
        command_address <= issue_address;
      end
      command_id <= issue_id;
    end
  end

  assign write_tap = active.write_tap;
  assign read_tap = active.read_tap;

endmodule
