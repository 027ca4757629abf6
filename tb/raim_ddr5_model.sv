// DDR5 subchannel and PHY model
module raim_ddr5_model (
  input  logic [2:0]   channel,
  input  logic         clk_mem_a,
  input  logic         clk_mem_b,
  input  logic         rst_ch_n,
  input  logic [55:0]  dfi_address,
  input  logic [3:0]   dfi_cs_n,
  input  logic [319:0] dfi_wrdata,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [3:0]   dfi_rddata_en,
  output logic [319:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  input  logic         dfi_reset_n,
  input  logic         dfi_init_start,
  output logic         dfi_init_complete,
  input  logic [4:0]   dfi_frequency
);

  timeunit 1ns;
  timeprecision 1ps;

  import raim_tb_pkg::*;

  // Command codes in CA[4:0]
  localparam logic [4:0] CMD_RDA = 5'h1D;
  localparam logic [4:0] CMD_WRA = 5'h0D;
  localparam logic [4:0] CMD_PREAB = 5'h0B;
  localparam logic [4:0] CMD_REFAB = 5'h13;
  localparam logic [4:0] CMD_SRE = 5'h17;
  localparam logic [4:0] CMD_SRX = 5'h1B;

  // PHY behaviour, set by the bench
  int phy_latency = 3;
  int phy_jitter = 0;
  int init_cycles = 12;
  int handshake_cycles = 8;

  // Timing in effect, in channel clock cycles
  int t_rcd;
  int t_rp;
  int t_ras;
  int t_rc;
  int t_rrd;
  int t_faw;
  int t_ccd;
  int t_wtr;
  int t_rtw;
  int t_wrc;
  int write_latency;
  int read_latency;
  int t_xs;
  int t_refi;
  int t_rfc;

  // Clock and reset state
  int grade = 0;
  longint cycle = 0;
  bit reset_seen_high = 0;
  bit reset_low_last = 1;
  longint channel_reset_release = -1;
  bit channel_reset_low_last = 1;
  bit init_done = 0;
  int init_count = 0;

  // Bank state, indexed by {bank group, bank}
  bit bank_open[32];
  bit bank_used[32];
  bit bank_wrote[32];
  logic [17:0] bank_row[32];
  longint bank_act_time[32];

  // Command history in DRAM clocks (four per channel cycle)
  longint last_act_time = -1000000;
  longint act_history[4];
  int act_history_next = 0;
  longint last_column_time = -1000000;
  longint last_read_time = -1000000;
  longint last_write_data_cycle = -1000000;
  longint busy_until = 0;
  longint refresh_base = 0;
  string refresh_from = "dfi_init_complete";
  bit in_self_refresh = 0;

  // Frequency change handshake
  typedef enum int {HS_IDLE, HS_DROP, HS_LOW, HS_END} handshake_t;
  handshake_t handshake = HS_IDLE;
  int handshake_count = 0;
  bit init_start_last = 0;
  int handshakes_done = 0;
  int handshake_grade = 0;

  // Data expected on the enables, keyed by channel cycle
  logic [29:0] write_slots[longint];
  logic [29:0] read_slots[longint];
  beats_t read_lines[longint];
  beats_t write_assembly[bit [28:0]];

  // Read data waiting in the PHY
  typedef struct {
    longint due;
    logic [319:0] data;
    logic [29:0] slot;
  } return_t;
  return_t return_queue[$];
  longint last_return_due = 0;

  // Counters for the bench
  longint command_count = 0;
  longint refresh_count = 0;
  int violations = 0;

  function automatic void violation(string text);
    violations++;
    bench_error($sformatf("channel %0d cycle %0d: %s", int'(channel), cycle, text));
  endfunction

  // Load the timing set of a grade
  function automatic void load_timing(int set);
    logic [31:0] w0 = timing_programmed[int'(channel)][set][0];
    logic [31:0] w1 = timing_programmed[int'(channel)][set][1];
    logic [31:0] w2 = timing_programmed[int'(channel)][set][2];
    logic [31:0] w3 = timing_programmed[int'(channel)][set][3];
    t_rcd = int'(w0[5:0]);
    t_rp = int'(w0[11:6]);
    t_ras = int'(w0[18:12]);
    t_rc = int'(w0[25:19]);
    t_rrd = int'(w1[3:0]);
    t_faw = int'(w1[9:4]);
    t_ccd = int'(w1[13:10]);
    t_wtr = int'(w1[19:14]);
    t_rtw = int'(w1[25:20]);
    t_wrc = int'(w2[6:0]);
    write_latency = int'(w2[12:7]);
    read_latency = int'(w2[18:13]);
    t_xs = int'(w2[28:19]);
    t_refi = int'(w3[13:0]);
    t_rfc = int'(w3[23:14]);
  endfunction

  function automatic void clear_banks();
    for (int b = 0; b < 32; b++) begin
      bank_open[b] = 0;
      bank_used[b] = 0;
      bank_wrote[b] = 0;
      bank_act_time[b] = -1000000;
    end
    for (int k = 0; k < 4; k++) act_history[k] = -1000000;
    last_act_time = -1000000;
    last_column_time = -1000000;
    last_read_time = -1000000;
    last_write_data_cycle = -1000000;
    busy_until = 0;
    in_self_refresh = 0;
    write_slots.delete();
    read_slots.delete();
    read_lines.delete();
    write_assembly.delete();
    return_queue.delete();
    dram_open_banks[int'(channel)] = 0;
  endfunction

  // Check that every bank has finished its precharge
  function automatic void check_banks_idle(longint now, string command);
    for (int b = 0; b < 32; b++) begin
      a_bank_closed: assert (!bank_open[b])
        else violation($sformatf("%s with bank %0d open", command, b));
      if (bank_used[b]) begin
        a_bank_recovered: assert (now - bank_act_time[b] >= 4 * longint'(bank_wrote[b] ? t_wrc : t_rc))
          else violation($sformatf("%s %0d clocks after ACT of bank %0d, %s needs %0d cycles", command,
                                   now - bank_act_time[b], b, bank_wrote[b] ? "tWRC" : "tRC",
                                   bank_wrote[b] ? t_wrc : t_rc));
      end
    end
  endfunction

  // Decode one command that starts on a phase
  task automatic decode_command(int phase, logic [13:0] ca, logic [13:0] ca_next, output bit two_phase);
    longint now = cycle * 4 + longint'(phase);
    int bank = int'({ca[10:8], ca[7:6]});
    two_phase = 0;
    command_count++;
    if (dram_trace) note($sformatf("channel %0d cycle %0d phase %0d command 0x%02h", int'(channel), cycle, phase, ca[4:0]));

    // Check the state that blocks every command
    a_initialized: assert (init_done)
      else violation("command before dfi_init_complete");
    a_not_busy: assert (now >= busy_until)
      else violation($sformatf("command %0d clocks early after REFab or SRX", busy_until - now));
    if (in_self_refresh) begin
      a_self_refresh: assert (ca[4:0] == CMD_SRX && ca[1:0] != 2'b00)
        else violation($sformatf("command 0x%02h in self-refresh", ca[4:0]));
    end

    if (ca[1:0] == 2'b00) begin
      // ACT
      two_phase = 1;
      a_act_closed: assert (!bank_open[bank])
        else violation($sformatf("ACT to open bank %0d", bank));
      if (bank_used[bank]) begin
        a_trc: assert (now - bank_act_time[bank] >= 4 * longint'(bank_wrote[bank] ? t_wrc : t_rc))
          else violation($sformatf("ACT bank %0d after %0d clocks, %s is %0d cycles", bank,
                                   now - bank_act_time[bank], bank_wrote[bank] ? "tWRC" : "tRC",
                                   bank_wrote[bank] ? t_wrc : t_rc));
      end
      a_trrd: assert (now - last_act_time >= 4 * longint'(t_rrd))
        else violation($sformatf("ACT %0d clocks after the last ACT, tRRD is %0d cycles", now - last_act_time, t_rrd));
      a_tfaw: assert (now - act_history[act_history_next] >= 4 * longint'(t_faw))
        else violation($sformatf("fifth ACT %0d clocks after the first of four, tFAW is %0d cycles",
                                 now - act_history[act_history_next], t_faw));
      act_history[act_history_next] = now;
      act_history_next = (act_history_next + 1) % 4;
      last_act_time = now;
      bank_open[bank] = 1;
      bank_used[bank] = 1;
      bank_act_time[bank] = now;
      bank_row[bank] = {ca_next, ca[5:2]};
    end else if (ca[4:0] == CMD_RDA || ca[4:0] == CMD_WRA) begin
      bit is_write = (ca[4:0] == CMD_WRA);
      logic [28:0] stripe;
      two_phase = 1;
      stripe = {bank_row[bank], ca_next[5:0], ca[7:6], ca[10:8]};
      stripe[4:0] = stripe[4:0] ^ stripe[9:5] ^ stripe[14:10] ^ stripe[19:15] ^ stripe[24:20] ^ {1'b0, stripe[28:25]};
      a_column_open: assert (bank_open[bank])
        else violation($sformatf("%s to closed bank %0d", is_write ? "WRA" : "RDA", bank));
      a_auto_precharge: assert (ca_next[10])
        else violation("column command without auto-precharge");
      a_trcd: assert (now - bank_act_time[bank] >= 4 * longint'(t_rcd))
        else violation($sformatf("column command %0d clocks after ACT, tRCD is %0d cycles",
                                 now - bank_act_time[bank], t_rcd));
      a_tccd: assert (now - last_column_time >= 4 * longint'(t_ccd))
        else violation($sformatf("column command %0d clocks after the last, tCCD is %0d cycles",
                                 now - last_column_time, t_ccd));
      if (is_write) begin
        a_trtw: assert (now - last_read_time >= 4 * longint'(t_rtw))
          else violation($sformatf("WRA %0d clocks after RDA, tRTW is %0d cycles", now - last_read_time, t_rtw));
        a_write_slot: assert (!write_slots.exists(cycle + write_latency) && !write_slots.exists(cycle + write_latency + 1))
          else violation("write data cycles overlap");
        dram_write_commands[int'(channel)]++;
        write_slots[cycle + longint'(write_latency)] = {1'b0, stripe};
        write_slots[cycle + longint'(write_latency) + 1] = {1'b1, stripe};
        last_write_data_cycle = cycle + longint'(write_latency) + 1;
      end else begin
        a_twtr: assert (cycle - (last_write_data_cycle + 1) >= longint'(t_wtr))
          else violation($sformatf("RDA %0d cycles after the end of write data, tWTR is %0d cycles",
                                   cycle - (last_write_data_cycle + 1), t_wtr));
        a_read_slot: assert (!read_slots.exists(cycle + read_latency) && !read_slots.exists(cycle + read_latency + 1))
          else violation("read enable cycles overlap");
        read_slots[cycle + longint'(read_latency)] = {1'b0, stripe};
        read_slots[cycle + longint'(read_latency) + 1] = {1'b1, stripe};
        if (power_on_line(int'(channel), stripe)) power_on_read(int'(channel), stripe, cycle);
        read_lines[cycle + longint'(read_latency)] = dram_peek(int'(channel), stripe);
        dram_read_count[int'(channel)]++;
        last_read_time = now;
      end
      last_column_time = now;
      bank_open[bank] = 0;
      bank_wrote[bank] = is_write;
    end else if (ca[4:0] == CMD_PREAB) begin
      dram_precharge_all_commands[int'(channel)]++;
      if (dram_open_banks[int'(channel)] > 0) dram_precharge_open_commands[int'(channel)]++;
      for (int b = 0; b < 32; b++) begin
        if (bank_open[b]) begin
          a_tras: assert (now - bank_act_time[b] >= 4 * longint'(t_ras))
            else violation($sformatf("PREab %0d clocks after ACT of bank %0d, tRAS is %0d cycles",
                                     now - bank_act_time[b], b, t_ras));
          bank_open[b] = 0;
          bank_wrote[b] = 0;
          bank_act_time[b] = now - 4 * longint'(t_rc) + 4 * longint'(t_rp);
        end
      end
    end else if (ca[4:0] == CMD_REFAB) begin
      check_banks_idle(now, "REFab");
      a_refresh_interval: assert (now - refresh_base <= 4 * longint'(t_refi))
        else violation($sformatf("REFab %0d cycles after %s, tREFI is %0d", (now - refresh_base) / 4, refresh_from,
                                 t_refi));
      refresh_base = now;
      refresh_from = "the last REFab";
      busy_until = now + 4 * longint'(t_rfc);
      refresh_count++;
      dram_refresh_commands[int'(channel)]++;
      dram_refresh_ns[int'(channel)] = $realtime;
    end else if (ca[4:0] == CMD_SRE) begin
      check_banks_idle(now, "SRE");
      in_self_refresh = 1;
    end else if (ca[4:0] == CMD_SRX) begin
      a_srx_in_sr: assert (in_self_refresh)
        else violation("SRX outside self-refresh");
      a_srx_after_handshake: assert (handshake == HS_IDLE && dfi_init_start !== 1'b1)
        else violation("SRX before the frequency handshake ended");
      in_self_refresh = 0;
      busy_until = now + 4 * longint'(t_xs);

      // Count the refresh interval from the end of tXS, the first cycle that takes a command again
      refresh_base = busy_until;
      refresh_from = "the end of tXS";
    end else begin
      violation($sformatf("unknown command 0x%02h", ca[4:0]));
    end

    // Publish the open banks
    dram_open_banks[int'(channel)] = 0;
    for (int b = 0; b < 32; b++) dram_open_banks[int'(channel)] += int'(bank_open[b]);
  endtask

  // Examine the DFI outputs of one channel cycle
  task automatic step();
    bit second_phase = 0;
    logic [319:0] next_data = '0;
    logic [3:0] next_valid = 4'h0;

    dram_self_refresh[channel] = in_self_refresh;

    // Nothing is judged while the block powers up, before its first reset
    if (power_up_phase) begin
      cycle++;
      return;
    end

    // Follow the clock that the partition selects
    if ((dfi_frequency[0] === 1'b1) != (grade == 1)) begin
      grade = (dfi_frequency[0] === 1'b1) ? 1 : 0;
    end

    // Reset
    if (rst_ch_n !== 1'b1) begin
      a_dram_reset: assert (dfi_reset_n === 1'b0)
        else violation("dfi_reset_n high while rst_ch_n is low");
      channel_reset_low_last = 1;
    end else if (channel_reset_low_last) begin
      channel_reset_release = cycle;
      channel_reset_low_last = 0;
    end

    if (dfi_reset_n !== 1'b1) begin
      if (reset_seen_high && !reset_low_last) begin
        dram_lose(int'(channel));
        note($sformatf("channel %0d DRAM reset, content lost", int'(channel)));
      end
      reset_low_last = 1;
      init_done = 0;
      init_count = 0;
      dfi_init_complete <= 1'b0;
      handshake = HS_IDLE;
      clear_banks();
      cycle++;
      dfi_rddata <= '0;
      dfi_rddata_valid <= 4'h0;
      return;
    end

    // Start after the DRAM reset
    if (reset_low_last) begin
      reset_low_last = 0;
      reset_seen_high = 1;
      if (channel_reset_release >= 0) begin
        a_reset_hold: assert (cycle - channel_reset_release >= 16)
          else violation($sformatf("dfi_reset_n rose %0d cycles after rst_ch_n", cycle - channel_reset_release));
      end
      load_timing(grade);
      init_count = init_cycles;
    end
    if (!init_done && handshake == HS_IDLE) begin
      if (init_count > 0) begin
        init_count--;
      end else begin
        init_done = 1;
        dfi_init_complete <= 1'b1;

        // Count the first refresh interval from the next cycle, whose rising edge is the first to see the rise
        refresh_base = (cycle + 1) * 4;
        refresh_from = "dfi_init_complete";
      end
    end

    // Frequency change handshake
    case (handshake)
      HS_IDLE: begin
        if (dfi_init_start === 1'b1 && !init_start_last) begin
          a_handshake_in_sr: assert (in_self_refresh)
            else violation("dfi_init_start raised outside self-refresh");
          handshake = HS_DROP;
          handshake_count = 2;
          handshake_grade = grade;
        end
      end
      HS_DROP: begin
        if (handshake_count > 0) begin
          handshake_count--;
        end else begin
          dfi_init_complete <= 1'b0;
          handshake = HS_LOW;
          handshake_count = handshake_cycles;
        end
      end
      HS_LOW: begin
        if (handshake_count > 0) begin
          handshake_count--;
        end else begin
          a_handshake_grade: assert (grade == handshake_grade)
            else violation("dfi_frequency changed during the handshake");
          load_timing(grade);
          dfi_init_complete <= 1'b1;
          handshake = HS_END;
        end
      end
      default: begin
        if (dfi_init_start !== 1'b1) begin
          handshake = HS_IDLE;
          handshakes_done++;
          note($sformatf("channel %0d frequency handshake done, grade %s", int'(channel), grade ? "B" : "A"));
        end
      end
    endcase
    init_start_last = (dfi_init_start === 1'b1);

    // Commands on each phase
    for (int phase = 0; phase < 4; phase++) begin
      logic [13:0] ca = dfi_address[14*phase+:14];
      logic [13:0] ca_next = (phase < 3) ? dfi_address[14*(phase+1)+:14] : 14'd0;
      if (second_phase) begin
        a_second_phase_cs: assert (dfi_cs_n[phase] === 1'b1)
          else violation($sformatf("chip select low on the second phase %0d of a command", phase));
        second_phase = 0;
      end else if (dfi_cs_n[phase] === 1'b0) begin
        bit two_phase;
        a_command_phase: assert (phase == 0)
          else violation($sformatf("command on phase %0d, not phase 0", phase));
        decode_command(phase, ca, ca_next, two_phase);
        second_phase = two_phase;
      end else begin
        a_idle_phase: assert (dfi_cs_n[phase] === 1'b1 && ca === 14'd0)
          else violation($sformatf("phase %0d without a command has cs_n %b and address 0x%04h",
                                   phase, dfi_cs_n[phase], ca));
      end
    end

    // Write data
    if (write_slots.exists(cycle)) begin
      logic [29:0] slot = write_slots[cycle];
      beats_t line;
      a_write_enable: assert (dfi_wrdata_en === 4'hF)
        else violation($sformatf("dfi_wrdata_en %b when write data is due", dfi_wrdata_en));
      line = write_assembly.exists(slot[28:0]) ? write_assembly[slot[28:0]] : '0;
      line[320*slot[29]+:320] = dfi_wrdata;
      if (slot[29]) begin
        dram_store(int'(channel), slot[28:0], line);
        write_assembly.delete(slot[28:0]);
      end else begin
        write_assembly[slot[28:0]] = line;
      end
      write_slots.delete(cycle);
    end else begin
      a_write_enable_idle: assert (dfi_wrdata_en === 4'h0)
        else violation($sformatf("dfi_wrdata_en %b with no write due", dfi_wrdata_en));
    end

    // Read enables and the data that the PHY will return
    // A drawn delay counts from the first enable cycle and may be 0, so the line is queued in that cycle; the fixed
    // latency counts from the second.
    if (read_slots.exists(cycle)) begin
      logic [29:0] slot = read_slots[cycle];
      bit drawn = (phy_delay_max >= 0);
      a_read_enable: assert (dfi_rddata_en === 4'hF)
        else violation($sformatf("dfi_rddata_en %b when read data is due", dfi_rddata_en));
      if (slot[29] != drawn) begin
        longint first = drawn ? cycle : cycle - 1;
        beats_t line = read_lines[first];
        return_t entry;
        longint due;
        if (drawn) begin
          due = first + 1 + longint'(rand_below(phy_delay_max + 1));
        end else begin
          due = cycle + longint'(phy_latency) + longint'(phy_added_latency[int'(channel)])
                + longint'(rand_below(phy_jitter + 1));
        end
        if (due <= last_return_due) due = last_return_due + 1;
        entry.due = due;
        entry.data = line[319:0];
        entry.slot = {1'b0, slot[28:0]};
        return_queue.push_back(entry);
        entry.due = due + 1;
        entry.data = line[639:320];
        entry.slot = {1'b1, slot[28:0]};
        return_queue.push_back(entry);
        last_return_due = due + 1;
        read_lines.delete(first);
      end
      read_slots.delete(cycle);
    end else begin
      a_read_enable_idle: assert (dfi_rddata_en === 4'h0)
        else violation($sformatf("dfi_rddata_en %b with no read due", dfi_rddata_en));
    end

    // Return read data for the next cycle
    if (return_queue.size() > 0 && return_queue[0].due <= cycle + 1) begin
      next_data = return_queue[0].data;
      next_valid = 4'hF;

      // Publish the line once its second half is on the port
      if (return_queue[0].slot[29]) begin
        dram_return_stripe[int'(channel)] = return_queue[0].slot[28:0];
        dram_return_count[int'(channel)]++;
      end
      void'(return_queue.pop_front());
    end
    dfi_rddata <= next_data;
    dfi_rddata_valid <= next_valid;

    // Refresh interval
    // Self-refresh stops the count, and a DRAM reset starts it again at dfi_init_complete.
    if (init_done && !in_self_refresh && handshake == HS_IDLE) begin
      a_refresh_due: assert (cycle * 4 - refresh_base <= 4 * longint'(t_refi))
        else begin
          violation($sformatf("no REFab for %0d cycles after %s, tREFI is %0d", cycle - refresh_base / 4,
                              refresh_from, t_refi));
          refresh_base = cycle * 4;
          refresh_from = "the last report";
        end
    end

    cycle++;
  endtask

  // Sample on the falling edge of the selected memory clock
  // The partition's outputs change on the rising edge, so mid-cycle sampling needs no ordering between processes.
  initial begin
    dfi_rddata = '0;
    dfi_rddata_valid = 4'h0;
    dfi_init_complete = 1'b0;
    clear_banks();
    load_timing(0);
    forever begin
      if (grade == 1) @(negedge clk_mem_b);
      else @(negedge clk_mem_a);
      step();
    end
  end

endmodule
