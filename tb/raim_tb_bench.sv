// Testbench driver, scoreboard and tests
package raim_tb_bench;

  timeunit 1ns;
  timeprecision 1ps;

  import raim_tb_pkg::*;

  // Request and its expected outcome
  class Transaction;
    int id = 0;
    logic [1:0] op;
    logic [39:0] address;
    line_t data;
    logic [7:0] tag;
    bit [3:0] allowed = 0;
    bit [3:0] allowed_override = 0;
    bit check_data = 0;
    line_t expected = '0;
    bit use_candidates = 0;
    bit any_candidate = 0;
    line_t candidates[$];
    logic [31:0] config_mask = 0;
    longint present_cycle = 0;
    longint accept_cycle = 0;
    longint response_cycle = 0;
    bit accepted = 0;
    bit done = 0;
    bit discarded = 0;
    int status = 0;
    line_t result = '0;
  endclass

  // Values a line held since the scoreboard last knew that every write had reached DRAM
  class LineHistory;
    bit any = 0;
    line_t values[$];
  endclass


  class Bench;

    virtual raim_tb_if vif;
    string test_name;
    longint unsigned seed;
    int fab_period_ps;
    longint fab_cycle = 0;
    bit trace = 0;

    function new(virtual raim_tb_if bus, string name, longint unsigned run_seed, int period_ps);
      vif = bus;
      test_name = name;
      seed = run_seed;
      fab_period_ps = period_ps;
      for (int c = 0; c < 8; c++) begin
        ch_map[c] = 0;
        ch_map_known[c] = 1;
        ch_changing[c] = 0;
        ch_grade[c] = 0;
        self_refresh_last[c] = 0;
      end
      for (int tag = 0; tag < 256; tag++) tag_busy[tag] = 0;
      held_tag = '0;
      held_status = '0;
      held_data = '0;
    endfunction

    // Driver state
    Transaction request_queue[$];
    Transaction presented;
    bit presenting = 0;
    longint stall_cycles = 0;
    Transaction outstanding[256];
    bit tag_busy[256];
    int outstanding_count = 0;
    int next_tag = 0;
    int next_id = 0;
    int valid_gap_percent = 0;
    int ready_percent = 100;
    bit driver_hold = 0;
    longint accepted_count = 0;
    longint response_count = 0;
    longint last_response_cycle = 0;
    longint last_answer_cycle = 0;

    // Reset state seen by the monitors
    bit fab_reset_active = 0;
    bit responses_forbidden = 0;

    // Scoreboard
    line_t sb_value[bit [39:0]];
    LineHistory sb_history[bit [39:0]];
    LineHistory sb_uncertain[bit [39:0]];
    bit sb_unknown_all = 0;
    bit touched_stripes[bit [28:0]];
    logic [28:0] shadow_stripes = STRIPES_DEFAULT;

    // Channel state as the bench set it up
    int ch_map[8];
    bit ch_map_known[8];
    bit ch_changing[8];
    bit ch_grade[8];

    typedef enum int {AV_YES, AV_NO, AV_MAYBE} availability_t;

    // A channel that read a line never written since power-on may have been erased by its uncorrectable beats
    function availability_t availability(int channel);
      if (!ch_map_known[channel] || power_on_read_channels[channel]) return AV_MAYBE;
      if (ch_map[channel] == 1) return AV_NO;
      if (ch_map[channel] == 2) return AV_MAYBE;
      if (ch_changing[channel]) return AV_MAYBE;
      return AV_YES;
    endfunction

    function bit in_range(logic [39:0] address);
      return longint'(address) < 64'd6 * longint'(shadow_stripes);
    endfunction

    // Status codes that a read may return, over every outcome of the uncertain channels
    function bit [3:0] read_status(logic [39:0] address);
      logic [28:0] stripe = stripe_of(address);
      int own = channel_of(address);
      int maybe_channels[$];
      int lost_base = 0;
      bit [3:0] allowed = 4'b0000;
      int fault = 0;
      if (dram_faults[own].exists(stripe)) fault = dram_faults[own][stripe];

      // A line with a write that may still be pending can come from the pending-write buffer
      if (sb_history.exists(address)) allowed[ST_OK] = 1;
      for (int c = 0; c < 8; c++) begin
        availability_t state = availability(c);
        if (state == AV_NO) lost_base++;
        if (state == AV_MAYBE) maybe_channels.push_back(c);
      end
      for (int combo = 0; combo < (1 << maybe_channels.size()); combo++) begin
        int lost = lost_base;
        bit own_lost = (availability(own) == AV_NO);
        for (int j = 0; j < maybe_channels.size(); j++) begin
          if (combo[j]) begin
            lost++;
            if (maybe_channels[j] == own) own_lost = 1;
          end
        end
        if (!own_lost) begin
          if (fault == 0) allowed[ST_OK] = 1;
          else if (fault == 1) allowed[ST_CORRECTED] = 1;
          else allowed[(lost + 1 <= 2) ? ST_REBUILT : ST_ERROR] = 1;
        end else begin
          allowed[(lost <= 2) ? ST_REBUILT : ST_ERROR] = 1;
        end
      end
      return allowed;
    endfunction

    // Expected content of a line now
    function void expect_line(Transaction t);
      logic [39:0] address = t.address;
      t.check_data = 1;
      t.use_candidates = 0;
      if (sb_uncertain.exists(address)) begin
        t.use_candidates = 1;
        t.any_candidate = sb_uncertain[address].any;
        t.candidates = sb_uncertain[address].values;
      end else if (sb_value.exists(address)) begin
        t.expected = sb_value[address];
      end else if (sb_unknown_all) begin
        t.check_data = 0;
      end else begin
        t.expected = background_line(address);
      end
    endfunction

    // Register decode: kind 0 STRIPES, 1 REBUILD, 2 CH_CTRL, 3 CH_MAP, 4 timing, -1 undefined
    function int register_kind(logic [11:0] register, output int channel, output int grade, output int word);
      channel = int'((register - 12'h100) >> 4);
      grade = 0;
      word = 0;
      if (register == REG_STRIPES) return 0;
      if (register == REG_REBUILD) return 1;
      if (register < 12'h100 || register >= 12'h180) return -1;
      case (register[3:0])
        4'h0: return 2;
        4'h1: return 3;
        4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB: begin
          grade = register[3] ? 1 : 0;
          word = int'(register[1:0]);
          return 4;
        end
        default: return -1;
      endcase
    endfunction

    // Apply a configuration write to the bench's own state
    function void config_write_effect(Transaction t);
      int channel;
      int grade;
      int word;
      int kind = register_kind(t.address[11:0], channel, grade, word);
      logic [31:0] value = t.data[31:0];
      t.allowed = 4'b0001;
      case (kind)
        0: shadow_stripes = value[28:0];
        1: t.allowed = 4'b1000;
        2: begin
          if (value[0] != ch_grade[channel]) ch_changing[channel] = 1;
          ch_grade[channel] = value[0];
        end
        3: begin
          if (value[1:0] == 2'd3) begin
            t.allowed = 4'b1000;
          end else begin
            ch_map[channel] = int'(value[1:0]);
            ch_map_known[channel] = 1;
          end
        end
        4: timing_programmed[channel][grade][word] = value & timing_field_mask(word);
        default: t.allowed = 4'b1000;
      endcase
    endfunction

    function void config_read_expect(Transaction t);
      int channel;
      int grade;
      int word;
      int kind = register_kind(t.address[11:0], channel, grade, word);
      t.allowed = 4'b0001;
      t.check_data = 1;
      t.expected = '0;
      t.config_mask = 32'hFFFF_FFFF;
      case (kind)
        0: t.expected[28:0] = shadow_stripes;
        1: t.config_mask = 32'h6000_0000;
        2: begin
          t.config_mask = 32'hFFFF_FFEE;
          if (!ch_changing[channel]) begin
            t.config_mask = 32'hFFFF_FFFF;
            t.expected[0] = ch_grade[channel];
          end
        end
        3: begin
          t.config_mask = 32'hFFFF_FFFC;
          if (ch_map_known[channel] && ch_map[channel] != 2) begin
            t.config_mask = 32'hFFFF_FFFF;
            t.expected[1:0] = 2'(ch_map[channel]);
          end
        end
        4: t.expected[31:0] = timing_programmed[channel][grade][word];
        default: t.allowed = 4'b1000;
      endcase
    endfunction

    // Record a write in the scoreboard
    function void record_write(Transaction t);
      logic [39:0] address = t.address;
      t.allowed = 4'b0001;
      if (!in_range(address)) begin
        t.allowed = 4'b1000;
        return;
      end
      if (!sb_history.exists(address)) begin
        LineHistory history = new();
        if (sb_uncertain.exists(address)) begin
          history.any = sb_uncertain[address].any;
          history.values = sb_uncertain[address].values;
        end else if (sb_value.exists(address)) begin
          history.values.push_back(sb_value[address]);
        end else if (sb_unknown_all) begin
          history.any = 1;
        end else begin
          history.values.push_back(background_line(address));
        end
        sb_history[address] = history;
      end
      sb_history[address].values.push_back(t.data);
      sb_value[address] = t.data;
      if (sb_uncertain.exists(address)) sb_uncertain.delete(address);
      touched_stripes[stripe_of(address)] = 1;
    endfunction

    // Take a request at the moment of its transfer
    function void accept(Transaction t);
      if (trace) note($sformatf("accept %s tag %0d address 0x%0h", op_name(t.op), t.tag, t.address));
      t.accepted = 1;
      t.accept_cycle = fab_cycle;
      accepted_count++;
      case (t.op)
        OP_READ: begin
          if (!in_range(t.address)) begin
            t.allowed = 4'b1000;
            t.check_data = 1;
            t.expected = '0;
          end else begin
            expect_line(t);
            t.allowed = read_status(t.address);
          end
        end
        OP_WRITE: record_write(t);
        OP_CFG_WRITE: config_write_effect(t);
        default: config_read_expect(t);
      endcase
      if (t.allowed_override != 4'b0000) t.allowed = t.allowed_override;
    endfunction

    function string op_name(logic [1:0] op);
      case (op)
        OP_READ: return "read";
        OP_WRITE: return "write";
        OP_CFG_WRITE: return "configuration write";
        default: return "configuration read";
      endcase
    endfunction

    // Name a request in an error message
    function string describe(Transaction t);
      return $sformatf("%s tag %0d address 0x%0h (id %0d, accepted cycle %0d)", op_name(t.op), t.tag, t.address, t.id,
                       t.accept_cycle);
    endfunction

    // Check a response against its request
    // The request is named only in an error, since every response passes through here.
    function void check_response(Transaction t, int status, line_t data);
      t.status = status;
      t.result = data;
      if (!t.allowed[status]) begin
        bench_error($sformatf("%s: status %0d, expected one of %b", describe(t), status, t.allowed));
      end
      if (status == ST_ERROR) begin
        if (data != '0) bench_error($sformatf("%s: error status with nonzero data", describe(t)));
        return;
      end
      case (t.op)
        OP_READ: begin
          if (!t.check_data) return;
          if (t.use_candidates) begin
            bit found = t.any_candidate;
            foreach (t.candidates[k]) if (t.candidates[k] == data) found = 1;
            if (!found) begin
              bench_error($sformatf("%s: data %0h is none of the %0d values written", describe(t), data[63:0],
                                    t.candidates.size()));
            end else if (sb_uncertain.exists(t.address)) begin
              sb_value[t.address] = data;
              sb_uncertain.delete(t.address);
            end
          end else if (data != t.expected) begin
            bench_error($sformatf("%s: data %s", describe(t), line_difference(data, t.expected)));
          end
        end
        OP_WRITE, OP_CFG_WRITE: begin
          if (data != '0) bench_error($sformatf("%s: response data is not 0", describe(t)));
        end
        default: begin
          if (data[511:32] != '0) begin
            bench_error($sformatf("%s: bits 511:32 of a register read are not 0", describe(t)));
          end
          if ((data[31:0] & t.config_mask) != (t.expected[31:0] & t.config_mask)) begin
            bench_error($sformatf("%s: register value 0x%08h, expected 0x%08h under mask 0x%08h", describe(t),
                                  data[31:0], t.expected[31:0], t.config_mask));
          end
        end
      endcase
    endfunction

    // Write only the request signals that change
    // Every write through the virtual interface makes the simulator evaluate the block's inputs again, even when
    // the value stays the same.
    function void drive_request(logic valid, logic [1:0] op, logic [39:0] address, logic [7:0] tag, line_t data);
      if (vif.fab_req_valid !== valid) vif.fab_req_valid = valid;
      if (vif.fab_req_op !== op) vif.fab_req_op = op;
      if (vif.fab_req_addr !== address) vif.fab_req_addr = address;
      if (vif.fab_req_tag !== tag) vif.fab_req_tag = tag;
      if (vif.fab_req_data !== data) vif.fab_req_data = data;
    endfunction

    // Request driver
    task driver_step();
      bit gap = (rand_below(100) < valid_gap_percent);

      if (presenting && dut_fab_req_ready !== 1'b1) stall_cycles++;
      if (vif.rst_fab_n === 1'b1 && !fab_reset_active && $isunknown(dut_fab_req_ready)) begin
        bench_error("fab_req_ready is unknown");
      end

      // Present the next request with a free tag
      if (!presenting && !driver_hold && request_queue.size() > 0 && outstanding_count < 256 && !gap) begin
        while (tag_busy[next_tag]) next_tag = (next_tag + 1) % 256;
        presented = request_queue.pop_front();
        presented.present_cycle = fab_cycle;
        presenting = 1;
        presented.tag = 8'(next_tag);
        tag_busy[next_tag] = 1;
        outstanding[next_tag] = presented;
        outstanding_count++;
        next_tag = (next_tag + 1) % 256;
      end

      // Drive mid-cycle, half a period before the block samples
      if (presenting) begin
        drive_request(1'b1, presented.op, presented.address, presented.tag, presented.data);
      end else begin
        drive_request(1'b0, 2'd0, 40'd0, 8'd0, '0);
      end

      // Record the transfer that the coming rising edge makes
      // The registered ready shown now is the one that the block samples with the request just driven.
      if (presenting && dut_fab_req_ready === 1'b1) begin
        accept(presented);
        presenting = 0;
      end
    endtask

    // Response monitor
    bit response_held = 0;
    logic [7:0] held_tag;
    logic [1:0] held_status;
    logic [511:0] held_data;

    task monitor_step();
      logic ready;
      if (response_held && !fab_reset_active) begin
        if (!(dut_fab_rsp_valid === 1'b1 && dut_fab_rsp_tag == held_tag && dut_fab_rsp_status == held_status
              && dut_fab_rsp_data == held_data)) begin
          bench_error("a response that was not taken changed before fab_rsp_ready");
        end
      end
      response_held = 0;

      // Choose the ready that the coming rising edge samples with the response shown now
      ready = (rand_below(100) < ready_percent);
      if (vif.fab_rsp_ready !== ready) vif.fab_rsp_ready = ready;
      if (responses_forbidden && dut_fab_rsp_valid !== 1'b0) begin
        bench_error("response presented while the fabric domain is in reset");
      end else if (dut_fab_rsp_valid === 1'b1) begin
        if (vif.fab_rsp_ready) begin
          int tag = int'(dut_fab_rsp_tag);
          if (!tag_busy[tag] || !outstanding[tag].accepted) begin
            bench_error($sformatf("response with tag %0d that is not outstanding", tag));
          end else begin
            Transaction t = outstanding[tag];
            if (trace) note($sformatf("response tag %0d status %0d data %0h", tag, dut_fab_rsp_status, dut_fab_rsp_data[63:0]));
            t.response_cycle = fab_cycle;
            check_response(t, int'(dut_fab_rsp_status), dut_fab_rsp_data);
            t.done = 1;
            outstanding[tag] = null;
            tag_busy[tag] = 0;
            outstanding_count--;
            response_count++;
            last_response_cycle = fab_cycle;
            last_answer_cycle = fab_cycle;
          end
        end else begin
          response_held = 1;
          held_tag = dut_fab_rsp_tag;
          held_status = dut_fab_rsp_status;
          held_data = dut_fab_rsp_data;
        end
      end else if (dut_fab_rsp_valid !== 1'b0 && vif.rst_fab_n === 1'b1 && !fab_reset_active) begin
        bench_error("fab_rsp_valid is unknown");
      end
    endtask

    // Deadlock watchdog
    // Cycles in which the bench itself holds fab_rsp_ready low do not count, since no response can be taken then.
    task deadlock_step();
      if (outstanding_count == 0 || fab_reset_active || ready_percent == 0) begin
        last_response_cycle = fab_cycle;
      end else if (fab_cycle - last_response_cycle > 4000) begin
        int shown = 0;
        bench_error($sformatf("no response for 4000 cycles with %0d requests outstanding", outstanding_count));
        for (int tag = 0; tag < 256 && shown < 8; tag++) begin
          if (tag_busy[tag] && outstanding[tag].accepted) begin
            note($sformatf("open: %s tag %0d address 0x%0h accepted in cycle %0d", op_name(outstanding[tag].op), tag,
                           outstanding[tag].address, outstanding[tag].accept_cycle));
            shown++;
          end
        end
        $display("BENCH FAIL deadlock");
        $finish;
      end
    endtask

    // Requests
    function Transaction make_request(logic [1:0] op, logic [39:0] address, line_t data);
      Transaction t = new();
      t.id = next_id++;
      t.op = op;
      t.address = address;
      t.data = data;
      t.allowed_override = 4'b0000;
      return t;
    endfunction

    function Transaction submit(logic [1:0] op, logic [39:0] address, line_t data);
      Transaction t = make_request(op, address, data);
      request_queue.push_back(t);
      return t;
    endfunction

    function Transaction submit_read(logic [39:0] address);
      return submit(OP_READ, address, '0);
    endfunction

    function Transaction submit_write(logic [39:0] address, line_t data);
      return submit(OP_WRITE, address, data);
    endfunction

    task wait_cycles(int count);
      repeat (count) @(negedge vif.clk_fab);
    endtask

    task wait_done(Transaction t, int limit = 15000);
      int waited = 0;
      while (!t.done && !t.discarded) begin
        @(negedge vif.clk_fab);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("%s of 0x%0h not answered after %0d cycles", op_name(t.op), t.address, limit));
          return;
        end
      end
    endtask

    task wait_idle(int limit = 60000);
      int waited = 0;
      while (request_queue.size() > 0 || presenting || outstanding_count > 0) begin
        @(negedge vif.clk_fab);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("requests still open after %0d cycles (%0d queued, %0d outstanding)", limit,
                                request_queue.size(), outstanding_count));
          return;
        end
      end
    endtask

    task config_write(logic [11:0] register, logic [31:0] value, int expect_status = -1);
      Transaction t = submit(OP_CFG_WRITE, {28'd0, register}, {480'd0, value});
      if (expect_status >= 0) t.allowed_override = 4'(1 << expect_status);
      wait_done(t);
    endtask

    task config_read(logic [11:0] register, output logic [31:0] value, input int expect_status = -1);
      Transaction t = submit(OP_CFG_READ, {28'd0, register}, '0);
      if (expect_status >= 0) t.allowed_override = 4'(1 << expect_status);
      wait_done(t);
      value = t.result[31:0];
    endtask

    // Poll a register until the masked value matches
    task poll_register(logic [11:0] register, logic [31:0] mask, logic [31:0] value, int limit,
                                 string what, output bit matched);
      logic [31:0] read_value;
      longint start = fab_cycle;
      matched = 0;
      while (fab_cycle - start < limit) begin
        config_read(register, read_value);
        if ((read_value & mask) == (value & mask)) begin
          matched = 1;
          return;
        end
        wait_cycles(40);
      end
      bench_error($sformatf("%s: register 0x%03h still 0x%08h after %0d cycles", what, register, read_value, limit));
    endtask

    // Longest time that a refresh or a self-refresh exit holds a channel back, in clk_fab cycles
    function int channel_hold_cycles();
      longint longest = 0;
      for (int c = 0; c < 8; c++) begin
        for (int grade = 0; grade < 2; grade++) begin
          logic [31:0] word2 = timing_programmed[c][grade][2];
          logic [31:0] word3 = timing_programmed[c][grade][3];
          longint period_ps = grade ? 1667 : 1250;
          longint hold = longint'(word3[23:14] > word2[28:19] ? word3[23:14] : word2[28:19]) * period_ps;
          if (hold > longest) longest = hold;
        end
      end
      return int'(longest / longint'(fab_period_ps)) + 1;
    endfunction

    // Tell whether every line written since the last quiet point holds its last value in DRAM
    // A line on a channel that is not trusted counts once the stripe's P, or else its Q, in DRAM agrees with the
    // scoreboard's data lines, since the data, P and Q writes of one update reach their partitions together. A grade
    // change in progress, or a stripe with a line of unknown value, leaves the answer at 0.
    function bit writes_landed();
      for (int c = 0; c < 8; c++) if (ch_changing[c]) return 0;
      foreach (sb_history[address]) begin
        int channel = channel_of(address);
        if (!channel_trusted(channel)) begin
          if (!parity_landed(stripe_of(address))) return 0;
        end else if (beats_data(dram_peek(channel, stripe_of(address))) != sb_value[address]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Tell whether the first trusted parity of a stripe in DRAM agrees with the scoreboard's data lines
    function bit parity_landed(logic [28:0] stripe);
      line_t data[DATA_LINES];
      for (int i = 0; i < DATA_LINES; i++) begin
        if (!line_known(line_address(stripe, i), data[i])) return 0;
      end
      for (int position = 6; position < 8; position++) begin
        int channel = position_channel(stripe, position);
        if (channel_trusted(channel) && !dram_faults[channel].exists(stripe)) begin
          line_t expected = (position == 6) ? parity_p(data) : parity_q(data);
          return beats_data(dram_peek(channel, stripe)) == expected;
        end
      end
      return 0;
    endfunction

    // Wait until no DRAM write has happened for a while
    // Once every written data line is in DRAM, only parity of the same commits can still be held back by one
    // refresh. Otherwise a whole update (old values read, then written) may still be on its way.
    task wait_quiet(int cycles = -1);
      longint last;
      int hold = channel_hold_cycles();
      wait_idle();

      // Count the quiet time from the last response too, since an answered write may still wait in the buffer
      forever begin
        int window = cycles;
        if (window < 0) window = writes_landed() ? hold + 200 : 2 * hold + 400;
        last = longint'($realtime * 1000.0);
        last = last - longint'(fab_cycle - last_answer_cycle) * longint'(fab_period_ps);
        for (int c = 0; c < 8; c++) if (dram_last_write_time[c] > last) last = dram_last_write_time[c];
        if (longint'($realtime * 1000.0) - last > longint'(window) * longint'(fab_period_ps)) break;
        wait_cycles(25);
      end
      sb_history.delete();
    endtask

    task read_and_check(logic [39:0] address);
      Transaction t = submit_read(address);
      wait_done(t);
    endtask

    // Stripe checks on the DRAM content
    function bit channel_trusted(int channel);
      return ch_map_known[channel] && ch_map[channel] == 0;
    endfunction

    // Compare one stripe in DRAM with the scoreboard, and settle lines that a fabric reset left open
    // Returns 1 when the stripe was checked and 0 when too little of it is known
    function bit check_stripe(logic [28:0] stripe);
      line_t lines[8];
      bit have[8];
      line_t data[DATA_LINES];
      line_t solved[8];
      bit used_p;
      bit used_q;
      bit known = 1;

      // Read every trusted channel
      for (int c = 0; c < 8; c++) begin
        int position = channel_position(stripe, c);
        have[position] = 0;
        if (channel_trusted(c) && !dram_faults[c].exists(stripe)) begin
          beats_t beats = dram_peek(c, stripe);
          if (dram_written(c, stripe) && beats_bad_checks(beats) != 0) begin
            bench_error($sformatf("stripe %0d channel %0d: %0d beats with wrong check bits", stripe, c,
                                  beats_bad_checks(beats)));
          end
          lines[position] = beats_data(beats);
          have[position] = 1;
        end
      end

      // Skip a stripe whose lines are unknown after a power-on reset
      for (int i = 0; i < DATA_LINES; i++) begin
        logic [39:0] address = line_address(stripe, i);
        if (sb_unknown_all && !sb_value.exists(address) && !sb_uncertain.exists(address)) known = 0;
      end
      if (!known) begin
        return 0;
      end

      // Solve lost data lines from P and Q
      if (!solve_stripe(lines, have, solved, used_p, used_q)) begin
        return 0;
      end
      for (int i = 0; i < DATA_LINES; i++) data[i] = solved[i];

      // Check the parity that was not used to solve
      if (have[6] && !used_p && lines[6] != parity_p(data)) begin
        bench_error($sformatf("stripe %0d: P in DRAM is not the XOR of the data lines", stripe));
      end
      if (have[7] && !used_q && lines[7] != parity_q(data)) begin
        bench_error($sformatf("stripe %0d: Q in DRAM is not the field sum of the data lines", stripe));
      end

      // Check each data line against the scoreboard
      for (int i = 0; i < DATA_LINES; i++) begin
        logic [39:0] address = line_address(stripe, i);
        if (sb_uncertain.exists(address)) begin
          LineHistory open_values = sb_uncertain[address];
          bit found = open_values.any;
          foreach (open_values.values[k]) if (open_values.values[k] == data[i]) found = 1;
          if (!found) begin
            bench_error($sformatf("stripe %0d line 0x%0h: DRAM holds a value that was never written", stripe, address));
          end
          sb_value[address] = data[i];
          sb_uncertain.delete(address);
        end else if (sb_value.exists(address)) begin
          if (data[i] != sb_value[address]) begin
            bench_error($sformatf("stripe %0d line 0x%0h: DRAM %s", stripe, address,
                                  line_difference(data[i], sb_value[address])));
          end
        end else if (!sb_unknown_all && data[i] != background_line(address)) begin
          bench_error($sformatf("stripe %0d line 0x%0h: DRAM changed a line that was never written", stripe, address));
        end
      end
      return 1;
    endfunction

    // Check every stripe that was written or left open
    function void check_touched_stripes(string what);
      bit stripes[bit [28:0]];
      int errors_before = errors;
      int stripes_checked = 0;
      int stripes_skipped = 0;
      foreach (touched_stripes[s]) stripes[s] = 1;
      foreach (sb_uncertain[address]) stripes[stripe_of(address)] = 1;
      // Leave out stripes above STRIPES, which the rebuild does not reach
      foreach (stripes[s]) begin
        if (s < shadow_stripes && check_stripe(s)) stripes_checked++;
        else stripes_skipped++;
      end
      note($sformatf("%s: DRAM parity and check bits of %0d stripes checked, %0d skipped, %0d errors", what,
                     stripes_checked, stripes_skipped, errors - errors_before));
    endfunction

    // Read back lines through the fabric port
    task read_back(logic [39:0] addresses[$], string what);
      int errors_before = errors;
      foreach (addresses[k]) void'(submit_read(addresses[k]));
      wait_idle();
      note($sformatf("%s: %0d lines read back, %0d errors", what, addresses.size(), errors - errors_before));
    endtask

    task read_back_stripes(logic [28:0] first, int count, string what);
      logic [39:0] addresses[$];
      for (int s = 0; s < count; s++) begin
        for (int i = 0; i < DATA_LINES; i++) addresses.push_back(line_address(29'(first + 29'(s)), i));
      end
      read_back(addresses, what);
    endtask

    // Random traffic in the background
    bit traffic_on = 0;
    logic [39:0] traffic_base = 0;
    int traffic_lines = 64;
    int traffic_write_percent = 50;
    int traffic_depth = 16;
    bit traffic_exclude[bit [39:0]];
    int traffic_channel = -1;

    task traffic_loop();
      while (traffic_on) begin
        if (request_queue.size() < traffic_depth) begin
          logic [39:0] address = traffic_base + 40'(rand_below(traffic_lines));

          // Keep to the lines of one channel when one is named
          if (traffic_channel >= 0) begin
            bit found = 0;
            logic [28:0] stripe;
            while (!found) begin
              stripe = stripe_of(traffic_base + 40'(rand_below(traffic_lines)));
              address = line_on_channel(stripe, traffic_channel, found);
            end
          end
          if (!traffic_exclude.exists(address)) begin
            if (rand_below(100) < traffic_write_percent) void'(submit_write(address, rand_line()));
            else void'(submit_read(address));
          end
        end
        @(negedge vif.clk_fab);
      end
    endtask

    task start_traffic(logic [39:0] base, int lines, int write_percent);
      traffic_base = base;
      traffic_lines = lines;
      traffic_write_percent = write_percent;
      traffic_on = 1;
      fork
        traffic_loop();
      join_none
    endtask

    task stop_traffic();
      traffic_on = 0;
      wait_cycles(2);
    endtask

    // Discard what a fabric reset drops
    function void discard_outstanding();
      int count = 0;
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_busy[tag] && !(presenting && int'(presented.tag) == tag)) begin
          outstanding[tag].discarded = 1;
          outstanding[tag] = null;
          tag_busy[tag] = 0;
          outstanding_count--;
          count++;
        end
      end
      note($sformatf("%0d requests discarded by the reset", count));
    endfunction

    // Every line written since the last quiet point may hold any of its values
    function void history_to_uncertain();
      foreach (sb_history[address]) begin
        LineHistory open_values = new();
        open_values.any = sb_history[address].any;
        open_values.values = sb_history[address].values;
        sb_uncertain[address] = open_values;
      end
      sb_history.delete();
    endfunction

    // Assert vif.rst_fab_n alone for its minimum length and check the port around it
    int fab_reset_length = 2400;
    localparam int POWER_UP_CYCLES = 64;

    task fabric_reset(real offset_ns = 0.0);
      longint release_cycle;
      #(offset_ns);
      note("rst_fab_n asserted");
      vif.rst_fab_n = 1'b0;
      fab_reset_active = 1;
      repeat (2) @(posedge vif.clk_fab);
      @(negedge vif.clk_fab);
      if (dut_fab_req_ready !== 1'b0) bench_error("fab_req_ready still high two cycles after rst_fab_n");
      responses_forbidden = 1;
      discard_outstanding();
      history_to_uncertain();
      repeat (fab_reset_length - 3) begin
        @(negedge vif.clk_fab);
        if (dut_fab_req_ready !== 1'b0) bench_error("fab_req_ready high during rst_fab_n");
      end
      @(posedge vif.clk_fab);
      #((rand_below(fab_period_ps - 20) + 10) / 1000.0);
      vif.rst_fab_n = 1'b1;
      note("rst_fab_n released");
      release_cycle = fab_cycle;
      repeat (8) begin
        @(negedge vif.clk_fab);
        if (dut_fab_req_ready !== 1'b0) begin
          bench_error($sformatf("fab_req_ready rose %0d cycles after the release of rst_fab_n",
                                fab_cycle - release_cycle));
        end
      end
      responses_forbidden = 0;
      fab_reset_active = 0;
    endtask

    // Assert one channel reset alone for its minimum length
    real channel_reset_ns = 128 * 1.66667 + 0.01;

    task channel_reset(int channel);
      channel_reset_assert(channel);
      #(channel_reset_ns);
      channel_reset_release(channel);
    endtask

    // The channel's grade and timing registers return to their defaults as the reset is asserted
    function void channel_reset_assert(int channel);
      note($sformatf("rst_ch_n[%0d] asserted", channel));
      vif.rst_ch_n[channel] = 1'b0;
      ch_map_known[channel] = 0;
      ch_changing[channel] = 0;
      ch_grade[channel] = 0;
      timing_reset(channel);

      // Reads already accepted may now be rebuilt
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_busy[tag] && outstanding[tag].accepted && outstanding[tag].op == OP_READ
            && in_range(outstanding[tag].address) && channel_of(outstanding[tag].address) == channel) begin
          outstanding[tag].allowed[ST_REBUILT] = 1;
        end
      end
    endfunction

    function void channel_reset_release(int channel);
      vif.rst_ch_n[channel] = 1'b1;
      note($sformatf("rst_ch_n[%0d] released", channel));
    endfunction

    // Confirm a channel state through CH_MAP
    task confirm_map(int channel, int state, int limit = 4000);
      bit matched;
      poll_register(reg_ch_map(channel), 32'h3, 32'(state), limit,
                    $sformatf("channel %0d state %0d", channel, state), matched);
      ch_map[channel] = state;
      ch_map_known[channel] = 1;
    endtask

    // Replace a channel and wait for the rebuild
    task replace_channel(int channel, int limit = 12000);
      note($sformatf("channel %0d replaced, rebuild started", channel));
      config_write(reg_ch_map(channel), 32'd2);
      confirm_map(channel, 0, limit);
      note($sformatf("channel %0d rebuilt", channel));
    endtask

    task replace_channels(int first, int second, int limit = 12000);
      note($sformatf("channels %0d and %0d replaced, rebuild started", first, second));
      config_write(reg_ch_map(first), 32'd2);
      config_write(reg_ch_map(second), 32'd2);
      confirm_map(first, 0, limit);
      confirm_map(second, 0, limit);
      note($sformatf("channels %0d and %0d rebuilt", first, second));
    endtask

    // Erase a channel by configuration
    task erase_channel(int channel);
      config_write(reg_ch_map(channel), 32'd1);
      note($sformatf("channel %0d erased by a map write", channel));
    endtask

    // Request a grade and note when its change ends
    task wait_grade_done(int channel, int limit = 5000);
      bit matched;
      poll_register(reg_ch_ctrl(channel), 32'h11, {27'd0, 1'b0, 3'd0, ch_grade[channel]}, limit,
                    $sformatf("grade change of channel %0d", channel), matched);
      ch_changing[channel] = 0;
    endtask

    // Power-on reset with every reset low together
    task power_on_reset(bit first);
      int length = fab_reset_length;
      if (!first) begin
        #((rand_below(3000)) / 1000.0);
        note("every reset asserted together");
      end
      vif.rst_fab_n = 1'b0;
      vif.rst_ch_n = 8'h00;
      fab_reset_active = 1;
      repeat (2) @(posedge vif.clk_fab);

      // The DRAM models judge from two cycles after the first reset falls, the time that a netlist with its
      // delays takes to carry the clear from the reset ports through the partitions' synchronizers to the DFI
      // outputs; without it the grade switch simulation, whose partitions carry their routed delays, failed the
      // first sample after the reset at one start phase
      if (first) power_up_phase = 0;
      @(negedge vif.clk_fab);
      responses_forbidden = 1;
      if (!first) begin
        if (dut_fab_req_ready !== 1'b0) bench_error("fab_req_ready still high two cycles after the resets");
        discard_outstanding();
      end

      // Forget the bench's view of the block
      sb_value.delete();
      sb_history.delete();
      sb_uncertain.delete();
      touched_stripes.delete();
      sb_unknown_all = !first;
      shadow_stripes = STRIPES_DEFAULT;
      for (int c = 0; c < 8; c++) begin
        ch_map[c] = 0;
        ch_map_known[c] = 1;
        ch_changing[c] = 0;
        ch_grade[c] = 0;
        timing_reset(c);
      end
      repeat (length - 3) @(posedge vif.clk_fab);
      #((rand_below(fab_period_ps - 20) + 10) / 1000.0);
      vif.rst_fab_n = 1'b1;
      vif.rst_ch_n = 8'hFF;
      note("resets released");
      repeat (8) begin
        @(negedge vif.clk_fab);
        if (dut_fab_req_ready !== 1'b0) bench_error("fab_req_ready high within 8 cycles of the reset release");
      end
      responses_forbidden = 0;
      fab_reset_active = 0;
    endtask

    // Reads in a stream that outlasts the longest refresh interval and the longest refresh, at one read a cycle or
    // slower
    function int interval_reads();
      return refresh_limit_cycles() + channel_hold_cycles() + 16;
    endfunction

    // Measurement options, off by default: the reads of each stream (+read_stream=N), and runs that end after their
    // read figure (+reads_only)
    int read_stream_length = 0;
    bit reads_only = 0;

    function int stream_reads();
      return (read_stream_length > 0) ? read_stream_length : interval_reads();
    endfunction

    // Wait while a batch is offered, and note each channel's REFab count at the first acceptance and the cycle of
    // its first REFab after it (-1 for none)
    task watch_refreshes(ref Transaction batch[$], output longint unsigned refreshes[8], output longint refreshed[8]);
      while (!batch[0].accepted) @(negedge vif.clk_fab);
      for (int c = 0; c < 8; c++) begin
        refreshes[c] = dram_refresh_commands[c];
        refreshed[c] = -1;
      end
      while (!batch[batch.size() - 1].accepted) begin
        @(negedge vif.clk_fab);
        for (int c = 0; c < 8; c++) begin
          if (refreshed[c] < 0 && dram_refresh_commands[c] != refreshes[c]) refreshed[c] = fab_cycle;
        end
      end
    endtask

    // Read throughput over a whole stream, at the request port and at the response port
    // Every channel must refresh, and finish its refresh, while the stream is still offered, so that the refresh
    // shows at both ports. The figure is the larger of the cycles per accepted request, from the first acceptance to
    // the last, and the cycles per response over the same stretch, from the first response to the last acceptance.
    // The drain after the last acceptance is left out, because its late lines would follow other reads in a longer
    // stream.
    task measure_reads(logic [39:0] addresses[$], output real cycles_per_line);
      longint stalls_before = stall_cycles;
      int hold = channel_hold_cycles();
      longint unsigned refreshes[8];
      longint unsigned refreshes_offered[8];
      longint refreshed[8];
      Transaction batch[$];
      longint first_accept;
      longint last_accept;
      longint first_response;
      longint last_response;
      int answered = 0;
      real request_cycles;
      real response_cycles;
      string counts = "";
      foreach (addresses[k]) batch.push_back(submit_read(addresses[k]));

      watch_refreshes(batch, refreshes, refreshed);
      first_accept = batch[0].accept_cycle;
      last_accept = batch[batch.size() - 1].accept_cycle;
      for (int c = 0; c < 8; c++) refreshes_offered[c] = dram_refresh_commands[c] - refreshes[c];
      for (int c = 0; c < 8; c++) begin
        counts = {counts, (refreshed[c] < 0) ? " none" : $sformatf(" %0d", refreshed[c] - first_accept)};
        if (refreshed[c] < 0 || refreshed[c] + longint'(hold) > last_accept) begin
          bench_error($sformatf("channel %0d did not refresh at least %0d cycles before the end of the read stream",
                                c, hold));
        end
      end
      wait_idle();

      // Take both ports over the stretch in which reads are offered
      first_response = batch[0].response_cycle;
      last_response = batch[0].response_cycle;
      foreach (batch[k]) begin
        if (batch[k].response_cycle < first_response) first_response = batch[k].response_cycle;
        if (batch[k].response_cycle > last_response) last_response = batch[k].response_cycle;
      end
      foreach (batch[k]) if (batch[k].response_cycle <= last_accept) answered++;
      request_cycles = real'(last_accept - first_accept) / real'(batch.size() - 1);
      response_cycles = real'(last_accept - first_response) / real'(answered - 1);
      cycles_per_line = (request_cycles > response_cycles) ? request_cycles : response_cycles;
      note($sformatf("%0d reads from cycle %0d: %0.3f cycles per accepted request, %0.3f per response while offered",
                     batch.size(), first_accept, request_cycles, response_cycles));
      note($sformatf("first refresh of each channel, cycles into the stream:%s", counts));
      note($sformatf("last acceptance %0d and last response %0d cycles into the stream", last_accept - first_accept,
                     last_response - first_accept));
      if (read_stream_length > 0) begin
        report_stream(batch, first_response, refreshes_offered, request_cycles, response_cycles);
      end
      report_batch(batch, stalls_before);
    endtask

    // Rate over the stream's first reads, as a stream of the default length would give it, and the REFab count of
    // each channel from the first acceptance to the last
    // Reads are accepted in the order of the stream, and no read accepted later is answered by the first reads' last
    // acceptance, so the first reads' figure is that of the shorter stream alone.
    function void report_stream(Transaction batch[$], longint first_response, longint unsigned refresh_counts[8],
                                real request_cycles, real response_cycles);
      int first_reads = (interval_reads() < batch.size()) ? interval_reads() : batch.size();
      longint first_accept = batch[0].accept_cycle;
      longint last_accept = batch[first_reads - 1].accept_cycle;
      int answered = 0;
      real first_request;
      real first_response_cycles;
      string counts = "";
      foreach (batch[k]) if (batch[k].response_cycle <= last_accept) answered++;
      first_request = real'(last_accept - first_accept) / real'(first_reads - 1);
      first_response_cycles = real'(last_accept - first_response) / real'(answered - 1);
      for (int c = 0; c < 8; c++) counts = {counts, $sformatf(" %0d", refresh_counts[c])};
      note({$sformatf("read stream: %0d reads, %0d cycles from the first to the last acceptance, ", batch.size(),
                      batch[batch.size() - 1].accept_cycle - first_accept),
            $sformatf("%0.3f per accepted request, %0.3f per response; ", request_cycles, response_cycles),
            $sformatf("first %0d reads: %0.3f per accepted request, %0.3f per response, figure %0.3f; ", first_reads,
                      first_request, first_response_cycles,
                      (first_request > first_response_cycles) ? first_request : first_response_cycles),
            $sformatf("refreshes of each channel:%s", counts)});
    endfunction

    // Latency and stalls of a batch
    function void report_batch(Transaction batch[$], longint stalls_before);
      longint total = 0;
      longint longest = 0;
      foreach (batch[k]) begin
        longint latency = batch[k].response_cycle - batch[k].accept_cycle;
        total += latency;
        if (latency > longest) longest = latency;
      end
      note($sformatf("%0d requests, latency mean %0.1f and max %0d cycles, fab_req_ready low in %0d cycles",
                     batch.size(), real'(total) / real'(batch.size()), longest, stall_cycles - stalls_before));
    endfunction

    // Write throughput from the acceptance of writes once the buffer is full
    function real write_rate(Transaction batch[$]);
      longint cycles[$];
      int low;
      int high;
      foreach (batch[k]) cycles.push_back(batch[k].accept_cycle);
      cycles.sort();
      low = cycles.size() / 4;
      high = cycles.size() - 1;
      return real'(cycles[high] - cycles[low]) / real'(high - low);
    endfunction

    task measure_writes(logic [39:0] addresses[$], output real cycles_per_line);
      longint stalls_before = stall_cycles;
      Transaction batch[$];
      foreach (addresses[k]) batch.push_back(submit_write(addresses[k], rand_line()));
      wait_idle();
      cycles_per_line = write_rate(batch);
      report_batch(batch, stalls_before);
    endtask

    function void figure(string name, real value, real limit);
      $display("FIGURE %s %0.3f", name, value);
      if (value > limit) bench_error($sformatf("%s is %0.3f, above %0.3f", name, value, limit));
    endfunction

    // Check that grade changes keep at most two channels unavailable
    bit self_refresh_last[8];
    longint self_refresh_start[8];

    task grade_monitor_step();
      for (int c = 0; c < 8; c++) begin
        if (dram_self_refresh[c] && !self_refresh_last[c]) begin
          bit healthy = ch_map_known[c] && ch_map[c] == 0;
          self_refresh_start[c] = fab_cycle;
          for (int other = 0; other < 8; other++) begin
            if (other != c && dram_self_refresh[other]) begin
              if (healthy) begin
                bench_error($sformatf("grade change of channel %0d started during the change of channel %0d", c, other));
              end
            end
            if (other != c && healthy && ch_map_known[other] && ch_map[other] == 1) begin
              bench_error($sformatf("grade change of healthy channel %0d started while channel %0d is erased", c, other));
            end
          end
        end
        self_refresh_last[c] = dram_self_refresh[c];
      end
    endtask

    // Pick a line of a stripe that lies on a channel
    function logic [39:0] line_on_channel(logic [28:0] stripe, int channel, output bit found);
      int position = channel_position(stripe, channel);
      found = (position < DATA_LINES);
      return line_address(stripe, found ? position : 0);
    endfunction

    // Find a stripe below a limit where a channel holds a position
    function logic [28:0] stripe_with_position(int channel, int position, int first, int limit,
                                                        bit used[bit [28:0]]);
      for (int s = first; s < limit; s++) begin
        if (!used.exists(29'(s)) && channel_position(29'(s), channel) == position) return 29'(s);
      end
      return 29'(first);
    endfunction

    function void list_stripe_lines(logic [28:0] stripe, ref logic [39:0] addresses[$]);
      for (int i = 0; i < DATA_LINES; i++) addresses.push_back(line_address(stripe, i));
    endfunction

    // Sustained throughput at DDR5-6400
    task test_workload();
      logic [39:0] addresses[$];
      logic [39:0] sample[$];
      real read_cycles;
      real write_cycles;
      int lanes = raim_pkg::GF_LANES;
      real write_limit = 4.0 * ((lanes < 32) ? 32.0 / real'(lanes) : 1.0);
      $display("FIGURE gf_lanes %0d", lanes);

      note("random reads");
      for (int k = 0; k < stream_reads(); k++) addresses.push_back(40'(rand_below(6 << 20)));
      measure_reads(addresses, read_cycles);
      figure("read_cycles_per_line", read_cycles, 1.0);
      if (reads_only) return;

      note("random writes");
      addresses.delete();
      for (int k = 0; k < 400; k++) addresses.push_back(40'(rand_below(6 << 20)));
      measure_writes(addresses, write_cycles);
      figure("write_cycles_per_line", write_cycles, write_limit);

      note("written lines back from DRAM");
      wait_quiet();
      check_touched_stripes("random writes");
      for (int k = 0; k < 200; k++) sample.push_back(addresses[rand_below(addresses.size())]);
      read_back(sample, "random writes");

      // Refresh while the mesh holds back responses
      case_response_hold("DDR5-6400");
    endtask

    // Bring-up over random power-on content
    // From here on the DRAM holds random beats with random check bits wherever nothing was written since power-on,
    // and every PHY returns each read 0 to 6 cycles after its first enable cycle. STRIPES is written, and then every
    // stripe in service is written whole in address order, so that the six lines of a stripe come in consecutive
    // requests, with a request offered in every cycle from the first in which fab_req_ready is high and every
    // response taken at once. The six writes of a stripe must make one update that reads nothing, however long a
    // full pending-write buffer holds them up, so no DRAM read may meet a line never written. The stream must
    // outlast a refresh of every channel, which holds back the commits while the buffer is full.
    int bring_up_stripes = 256;

    task case_bring_up(output Transaction batch[$]);
      int stripes = bring_up_stripes;
      longint stalls_before = stall_cycles;
      int hold = channel_hold_cycles();
      longint unsigned refreshes[8];
      longint refreshed[8];
      Transaction setting;
      longint first_accept;
      longint last_accept;
      longint longest_gap = 0;
      int late = 0;
      string counts = "";
      note($sformatf("bring-up: STRIPES %0d, then lines 0 to %0d written at the port's full rate over random content",
                     stripes, DATA_LINES * stripes - 1));
      power_on_random = 1;
      sb_unknown_all = 1;
      phy_delay_max = 6;
      setting = submit(OP_CFG_WRITE, {28'd0, REG_STRIPES}, {480'd0, 32'(stripes)});
      for (int k = 0; k < DATA_LINES * stripes; k++) batch.push_back(submit_write(40'(k), rand_line()));

      watch_refreshes(batch, refreshes, refreshed);
      wait_idle();

      // Check that STRIPES waited for fab_req_ready to rise, and that each write was offered in the cycle after the
      // request before it was accepted
      if (setting.accept_cycle == setting.present_cycle) begin
        bench_error("bring-up: STRIPES was accepted in the cycle it was offered, so the case was not set up");
      end
      for (int k = 0; k < batch.size(); k++) begin
        Transaction previous = (k == 0) ? setting : batch[k - 1];
        if (batch[k].present_cycle != previous.accept_cycle + 1) late++;
        if (batch[k].accept_cycle - previous.accept_cycle > longest_gap) begin
          longest_gap = batch[k].accept_cycle - previous.accept_cycle;
        end
      end
      if (late > 0) begin
        bench_error($sformatf("bring-up: %0d writes were not offered in the cycle after the request before them %s",
                              late, "was accepted, so the case was not set up"));
      end

      // Check that every channel refreshed while the writes were offered
      first_accept = batch[0].accept_cycle;
      last_accept = batch[batch.size() - 1].accept_cycle;
      for (int c = 0; c < 8; c++) begin
        counts = {counts, (refreshed[c] < 0) ? " none" : $sformatf(" %0d", refreshed[c] - first_accept)};
        if (refreshed[c] < 0 || refreshed[c] + longint'(hold) > last_accept) begin
          bench_error($sformatf("bring-up: channel %0d did not refresh at least %0d cycles before the last write, %s",
                                c, hold, "so the case was not set up"));
        end
      end
      note($sformatf("bring-up: STRIPES offered in cycle %0d and accepted in cycle %0d, %0d writes accepted from %s",
                     setting.present_cycle, setting.accept_cycle, batch.size(),
                     $sformatf("cycle %0d in %0d cycles, longest gap between acceptances %0d cycles", first_accept,
                               last_accept - first_accept, longest_gap)));
      note($sformatf("bring-up: first refresh of each channel, cycles into the stream:%s", counts));
      report_batch(batch, stalls_before);
    endtask

    // Check the channels, the DRAM and a sample of the lines after the bring-up
    task check_bring_up(Transaction batch[$]);
      logic [39:0] sample[$];
      for (int c = 0; c < 8; c++) begin
        logic [31:0] state;
        ch_map_known[c] = 0;
        config_read(reg_ch_map(c), state);
        if (state[1:0] != 2'd0) begin
          bench_error($sformatf("bring-up: CH_MAP of channel %0d reads %0d, expected healthy", c, state[1:0]));
        end

        // Go on with the state that the block reports
        ch_map[c] = int'(state[1:0]);
        ch_map_known[c] = 1;
        power_on_read_channels[c] = 0;
      end
      if (power_on_reads > POWER_ON_READS_SHOWN) begin
        bench_error($sformatf("bring-up: %0d DRAM reads of lines never written since power-on, the first %0d shown",
                              power_on_reads, POWER_ON_READS_SHOWN));
      end
      note($sformatf("bring-up: CH_MAP of every channel read, %0d DRAM reads of lines never written", power_on_reads));
      check_touched_stripes("bring-up");
      for (int k = 0; k < 120; k++) sample.push_back(batch[rand_below(batch.size())].address);
      read_back(sample, "bring-up");
    endtask

    // Bring-up, then reads and writes with stalls
    task test_writes();
      Transaction batch[$];
      Transaction first_lines[$];
      logic [39:0] addresses[$];
      logic [39:0] base;
      int lanes = raim_pkg::GF_LANES;
      real write_limit = 4.0 * ((lanes < 32) ? 32.0 / real'(lanes) : 1.0);
      void'($value$plusargs("bring_up_stripes=%d", bring_up_stripes));
      if (bring_up_stripes < 80) begin
        bench_error($sformatf("bring-up: %0d stripes, fewer than the 80 that the sequential figure needs",
                              bring_up_stripes));
        return;
      end

      // Take the sequential figure from the first 480 writes of the bring-up
      case_bring_up(batch);
      for (int k = 0; k < 480; k++) first_lines.push_back(batch[k]);
      figure("sequential_write_cycles_per_line", write_rate(first_lines), write_limit);
      wait_quiet();
      check_bring_up(batch);

      note("reads and writes to eight stripes with stalls on both sides");
      base = line_address(29'(bring_up_stripes - 8), 0);
      valid_gap_percent = 30;
      ready_percent = 60;
      for (int k = 0; k < 300; k++) begin
        logic [39:0] address = base + 40'(rand_below(48));
        if (rand_below(100) < 55) void'(submit_write(address, rand_line()));
        else void'(submit_read(address));
      end
      wait_idle();
      valid_gap_percent = 0;
      ready_percent = 100;

      note("stripes checked in DRAM");
      wait_quiet();
      check_touched_stripes("writes");
      for (int k = 0; k < 48; k++) addresses.push_back(base + 40'(k));
      for (int k = 0; k < 120; k++) addresses.push_back(40'(rand_below(DATA_LINES * bring_up_stripes)));
      read_back(addresses, "written lines");
    endtask

    // Strided reads at one line per cycle
    task test_strides();
      int strides[4] = '{1, 16, 64, 4096};
      foreach (strides[j]) begin
        logic [39:0] addresses[$];
        logic [39:0] base = 40'(rand_below(1 << 20));
        real cycles;
        note($sformatf("reads with a stride of %0d lines", strides[j]));
        for (int k = 0; k < stream_reads(); k++) addresses.push_back(base + 40'(k) * 40'(strides[j]));
        measure_reads(addresses, cycles);
        figure($sformatf("read_cycles_per_line_stride_%0d", strides[j]), cycles, 1.0);
      end
    endtask

    // Writes to every position of stripes with unavailable channels
    task write_positions(int lost[$], int first_stripe, ref bit used[bit [28:0]],
                                   ref logic [39:0] lines[$]);
      for (int position = 0; position < 8; position++) begin
        logic [28:0] stripe = stripe_with_position(lost[0], position, first_stripe, 16, used);
        used[stripe] = 1;
        list_stripe_lines(stripe, lines);

        // Write the lines on the lost channels and one healthy line, reading the stripe after each
        foreach (lost[j]) begin
          bit found;
          logic [39:0] address = line_on_channel(stripe, lost[j], found);
          if (found) begin
            void'(submit_write(address, rand_line()));
            for (int i = 0; i < DATA_LINES; i++) void'(submit_read(line_address(stripe, i)));
          end
        end
        for (int i = 0; i < DATA_LINES; i++) begin
          bit on_lost = 0;
          foreach (lost[j]) if (position_channel(stripe, i) == lost[j]) on_lost = 1;
          if (!on_lost) begin
            void'(submit_write(line_address(stripe, i), rand_line()));
            break;
          end
        end
        for (int i = 0; i < DATA_LINES; i++) void'(submit_read(line_address(stripe, i)));
        wait_idle();
      end

      // Write whole stripes, where P and Q come from the data alone
      for (int k = 0; k < 3; k++) begin
        logic [28:0] stripe = stripe_with_position(lost[0], k * 3, first_stripe, 16, used);
        used[stripe] = 1;
        list_stripe_lines(stripe, lines);
        for (int i = 0; i < DATA_LINES; i++) void'(submit_write(line_address(stripe, i), rand_line()));
        for (int i = 0; i < DATA_LINES; i++) void'(submit_read(line_address(stripe, i)));
      end
      wait_idle();
    endtask

    task test_degraded();
      bit used[bit [28:0]];
      logic [39:0] lines[$];
      int lost[$];
      config_write(REG_STRIPES, 32'd16);

      note("writes with one erased channel");
      lost.push_back(int'(rand_below(8)));
      erase_channel(lost[0]);
      write_positions(lost, 0, used, lines);
      read_back(lines, "lines of stripes with one erased channel");
      wait_quiet();
      check_touched_stripes("one erased channel");
      replace_channel(lost[0]);
      check_touched_stripes("after the rebuild");
      read_back(lines, "lines after the rebuild");

      note("writes with two erased channels");
      lines.delete();
      lost.delete();
      used.delete();
      lost.push_back(int'(rand_below(8)));
      lost.push_back((lost[0] + 1 + int'(rand_below(7))) % 8);
      erase_channel(lost[0]);
      erase_channel(lost[1]);
      write_positions(lost, 0, used, lines);
      read_back(lines, "lines of stripes with two erased channels");
      wait_quiet();
      check_touched_stripes("two erased channels");
      replace_channels(lost[0], lost[1]);
      check_touched_stripes("after the rebuild of both");
      read_back(lines, "lines after the rebuild of both");

      lost.delete();
      lost.push_back(int'(rand_below(8)));
      case_reads_beyond_entries(lost[0]);
      case_writes_ahead_of_rebuild(lost[0]);
    endtask

    // Degraded reads that outnumber the stripe entries
    // Each read of a line on an erased channel takes a stripe entry until its line is solved, so a burst of them
    // fills the entries and the next one waits at dispatch for a free entry. The solves ahead of it must still reach
    // the response port, since only they free the entries.
    task case_reads_beyond_entries(int channel);
      logic [39:0] lines[$];
      int errors_before = errors;
      note($sformatf("degraded reads beyond the stripe entries, channel %0d erased", channel));
      erase_channel(channel);
      for (int round = 0; round < 6; round++) begin
        for (int s = 0; s < 16; s++) begin
          bit found;
          logic [39:0] address = line_on_channel(29'(s), channel, found);
          if (found) lines.push_back(address);
        end
      end
      foreach (lines[k]) void'(submit_read(lines[k]));
      wait_idle();
      note($sformatf("degraded reads beyond the stripe entries: %0d reads, %0d errors", lines.size(),
                     errors - errors_before));
    endtask

    // Writes to stripes that the rebuild has not reached
    // A write entry that planned its update while the replaced channel's line was still lost does not write that
    // line, so the rebuild must not take the stripe until the update is in DRAM, or it writes back a line from before
    // the update (Interface page, Rebuild). Each write goes to the replaced channel's line of a stripe, or to a data
    // line where that channel holds P or Q. Stripes 0 and 1 are written with the map write. Each later stripe is
    // written 60 to 160 cycles after the rebuild has sent the line of the stripe two below it to the channel, which is
    // about when the rebuild takes the next stripe. A stripe's rebuild takes about 170 cycles at the default timing,
    // so the rebuild comes to some of these stripes while their update is past its window: planned, reading its old
    // values or being handed over. Nothing here checks that it does.
    task case_writes_ahead_of_rebuild(int channel);
      logic [39:0] lines[$];
      Transaction map_write;
      note($sformatf("writes ahead of the rebuild of channel %0d", channel));
      for (int s = 0; s < 16; s++) begin
        bit found;
        logic [39:0] address = line_on_channel(29'(s), channel, found);
        if (!found) address = line_address(29'(s), int'(rand_below(DATA_LINES)));
        lines.push_back(address);
      end
      map_write = submit(OP_CFG_WRITE, {28'd0, reg_ch_map(channel)}, {480'd0, 32'd2});
      void'(submit_write(lines[0], rand_line()));
      void'(submit_write(lines[1], rand_line()));
      wait_done(map_write);
      for (int s = 2; s < 16; s++) begin
        bit issued;
        wait_write_command(8'(1 << channel), 4000, issued);
        if (!issued) begin
          bench_error($sformatf("writes ahead of the rebuild: no write to channel %0d before stripe %0d", channel, s));
          break;
        end
        wait_cycles(60 + 20 * (s % 6));
        void'(submit_write(lines[s], rand_line()));
      end
      confirm_map(channel, 0);
      note($sformatf("channel %0d rebuilt", channel));
      wait_quiet();
      check_touched_stripes("writes ahead of the rebuild");
      read_back(lines, "lines written ahead of the rebuild");
    endtask

    // Folded writes against degraded reads of the same stripe
    task test_fold();
      int lost = int'(rand_below(8));
      int trials = 0;
      logic [39:0] lines[$];
      config_write(REG_STRIPES, 32'd16);

      // Writes timed on the return of old values, which leave their channel erased for the trials below
      case_return_timing(lost);

      note($sformatf("folded writes and degraded reads with channel %0d erased", lost));
      for (int n = 0; n < 32; n++) begin
        int s = n % 16;
        logic [28:0] stripe = 29'(s);
        int k = channel_position(stripe, lost);
        int i = (k + 1 + int'(rand_below(5))) % 6;
        int j = (i + 1) % 6;
        int delay = (trials * 13) % 150;
        int p_channel = position_channel(stripe, 6);
        if (k >= DATA_LINES || trials >= 16) continue;
        if (j == k) j = (j + 1) % 6;
        if (n < 16) list_stripe_lines(stripe, lines);

        // Load the P channel with reads of other stripes
        for (int m = 0; m < 12; m++) begin
          bit found;
          logic [28:0] other = 29'((s + 1 + m * 5) % 16);
          logic [39:0] address = line_on_channel(other, p_channel, found);
          if (found && other != stripe) void'(submit_read(address));
        end

        // Two writes close together, then the degraded read after a swept delay
        void'(submit_write(line_address(stripe, i), rand_line()));
        wait_cycles(int'(rand_below(6)));
        void'(submit_write(line_address(stripe, j), rand_line()));
        wait_cycles(delay);
        void'(submit_read(line_address(stripe, k)));
        void'(submit_read(line_address(stripe, i)));
        void'(submit_read(line_address(stripe, j)));
        trials++;
        if (trials % 4 == 0) wait_idle();
      end
      wait_idle();
      note($sformatf("%0d trials of folded writes against degraded reads", trials));
      wait_quiet();
      check_touched_stripes("folded writes with one erased channel");
      replace_channel(lost);
      check_touched_stripes("after the rebuild");

      note("erasure in the middle of a folded update");
      begin
        int thirds[2];
        for (int trial = 0; trial < 2; trial++) begin
          logic [28:0] stripe = 29'(3 + trial * 8);
          thirds[trial] = position_channel(stripe, 2);
          void'(submit_write(line_address(stripe, 0), rand_line()));
          void'(submit_write(line_address(stripe, 1), rand_line()));
          wait_cycles(12 + trial * 30);
          erase_channel(thirds[trial]);
          void'(submit_read(line_address(stripe, 2)));
          void'(submit_read(line_address(stripe, 0)));
          void'(submit_read(line_address(stripe, 1)));
          wait_idle();
          wait_quiet();
          check_touched_stripes("folded update with a channel lost in its middle");
        end

        // Rebuild both lost channels in one pass
        if (thirds[0] == thirds[1]) replace_channel(thirds[0]);
        else replace_channels(thirds[0], thirds[1]);
      end
      read_back(lines, "lines of the fold trials");

      // Erasures while a hand-over loads, then replacements, on a pass of one stripe
      case_erase_during_loading('{12, 11, 13});
    endtask

    // Program a slower timing set of grade B for some channels
    task program_slow_timing(int channel);
      logic [31:0] w0 = 32'(12) | (32'(12) << 6) | (32'(21) << 12) | (32'(33) << 19);
      logic [31:0] w1 = 32'(3) | (32'(11) << 4) | (32'(3) << 10) | (32'(5) << 14) | (32'(9) << 20);
      logic [31:0] w2 = 32'(46) | (32'(10) << 7) | (32'(11) << 13) | (32'(190) << 19);
      logic [31:0] w3 = 32'(2000) | (32'(180) << 14);
      config_write(reg_ch_timing(channel, 1, 0), w0);
      config_write(reg_ch_timing(channel, 1, 1), w1);
      config_write(reg_ch_timing(channel, 1, 2), w2);
      config_write(reg_ch_timing(channel, 1, 3), w3);
    endtask

    task change_all_grades(bit grade);
      Transaction writes[$];
      note($sformatf("grade %s requested for all eight channels back to back", grade ? "B" : "A"));
      for (int c = 0; c < 8; c++) writes.push_back(submit(OP_CFG_WRITE, {28'd0, reg_ch_ctrl(c)}, {511'd0, grade}));

      // Wait for the writes' acceptance, which sets the grade that the polls expect
      foreach (writes[k]) wait_done(writes[k]);
      for (int c = 0; c < 8; c++) wait_grade_done(c);
      for (int c = 0; c < 8; c++) begin
        if (dut_dfi_frequency[c] !== 5'(grade)) bench_error($sformatf("channel %0d dfi_frequency is %0d", c, dut_dfi_frequency[c]));
      end
    endtask

    task test_grade();
      logic [39:0] addresses[$];
      real cycles;
      logic [31:0] value;
      int first;
      int second;
      config_write(REG_STRIPES, 32'd8);
      program_slow_timing(1);
      program_slow_timing(4);
      program_slow_timing(6);

      note("grade changes of all channels under traffic");
      start_traffic(0, 48, 40);
      change_all_grades(1);
      stop_traffic();
      wait_quiet();
      check_touched_stripes("after the change to grade B");

      note("random reads at DDR5-4800");
      config_write(REG_STRIPES, 32'(STRIPES_DEFAULT));
      for (int k = 0; k < stream_reads(); k++) addresses.push_back(40'(rand_below(6 << 20)));
      measure_reads(addresses, cycles);
      figure("read_cycles_per_line_ddr4800", cycles, 1.0);
      if (reads_only) return;
      case_response_hold("DDR5-4800");
      config_write(REG_STRIPES, 32'd8);

      note("grade change requested while another channel is erased");
      first = int'(rand_below(8));
      second = (first + 3) % 8;
      erase_channel(first);
      start_traffic(0, 48, 30);
      config_write(reg_ch_ctrl(second), {31'd0, !ch_grade[second]});
      wait_cycles(600);
      config_read(reg_ch_ctrl(second), value);
      if (!value[4]) bench_error($sformatf("channel %0d change no longer pending while channel %0d is erased", second, first));
      if (dut_dfi_frequency[second] !== 5'd1) bench_error($sformatf("channel %0d changed grade while channel %0d is erased", second, first));
      stop_traffic();
      replace_channel(first);
      wait_grade_done(second);
      wait_quiet();
      check_touched_stripes("after the waiting change");

      // Two replaced channels that both need a grade change
      case_replaced_grade_changes(2, 5, 0);

      note("two failed channels replaced by parts of the other grade");
      first = (second + 2) % 8;
      erase_channel(first);
      erase_channel(second);
      start_traffic(0, 48, 30);
      config_write(reg_ch_ctrl(first), {31'd0, !ch_grade[first]});
      config_write(reg_ch_ctrl(second), {31'd0, !ch_grade[second]});
      wait_grade_done(first);
      wait_grade_done(second);
      stop_traffic();
      replace_channels(first, second);
      wait_quiet();
      check_touched_stripes("after both replaced channels changed grade");
      read_back_stripes(0, 8, "every line after the grade changes");

      // Refresh of a channel whose writes wait behind its reads, then a change of another channel to RL 63
      first = int'(rand_below(8));
      second = (first + 1 + int'(rand_below(7))) % 8;
      case_refresh_behind_reads(first);
      case_long_read_latency(second);
    endtask

    // Refresh within tREFI while a write waits behind reads for tRTW
    // The channel changes to a set with a tRTW of 40 and a tREFI of 300 cycles, then gets reads and writes until it
    // has refreshed three times among them. A write whose row is open when refresh falls due can take its WRA only
    // tRTW after the last RDA, and the REFab must still come within tREFI.
    task case_refresh_behind_reads(int channel);
      int grade = ch_grade[channel] ? 0 : 1;
      logic [31:0] word1 = timing_default(grade, 1);
      logic [31:0] word3 = timing_default(grade, 3);
      longint unsigned refreshes;
      int count = 0;
      int waited = 0;
      int limit;
      word1[25:20] = 6'd40;
      word3 = 32'(300) | (32'(60) << 14);
      note($sformatf("refresh behind reads: channel %0d changes to grade %s with tRTW 40, tREFI 300 and tRFC 60",
                     channel, grade ? "B" : "A"));
      config_write(reg_ch_timing(channel, grade, 1), word1);
      config_write(reg_ch_timing(channel, grade, 3), word3);
      config_write(reg_ch_ctrl(channel), 32'(grade));
      wait_grade_done(channel);

      // Run reads and writes of the channel's lines until it has refreshed three times
      limit = 3 * (300 * (grade ? 1667 : 1250) / fab_period_ps + 1) + 400;
      refreshes = dram_refresh_commands[channel];
      traffic_channel = channel;
      start_traffic(0, 6 * 8, 15);
      while (count < 3 && waited < limit) begin
        wait_cycles(1);
        waited++;
        if (dram_refresh_commands[channel] != refreshes) begin
          refreshes = dram_refresh_commands[channel];
          count++;
        end
      end
      stop_traffic();
      traffic_channel = -1;
      if (count < 3) begin
        bench_error($sformatf("refresh behind reads: channel %0d refreshed %0d times in %0d cycles", channel, count,
                              limit));
      end
      wait_idle();
      note($sformatf("refresh behind reads: three REFab in %0d cycles of traffic", waited));
      wait_quiet();
      check_touched_stripes("after the refresh behind reads");
    endtask

    // Change a channel to grade B, whose set has RL 63, right behind reads and writes of the channel
    // The DRAM model expects dfi_rddata_en only RL cycles after each RDA, under the set in effect at the RDA, and
    // reports an enable in any other cycle, also in self-refresh.
    task case_long_read_latency(int channel);
      logic [31:0] word2 = timing_default(1, 2);
      Transaction change;
      int sent = 0;
      word2[6:0] = 7'd80;
      word2[18:13] = 6'd63;
      note($sformatf("long read latency: channel %0d changes to grade B with RL 63 and tWRC 80 %s", channel,
                     "behind 24 reads and writes"));
      if (ch_grade[channel]) begin
        config_write(reg_ch_ctrl(channel), 32'd0);
        wait_grade_done(channel);
      end
      config_write(reg_ch_timing(channel, 1, 2), word2);

      // Queue the requests and the change together, so that reads are in flight when the change starts
      for (int s = 0; sent < 24; s = (s + 1) % 8) begin
        bit found;
        logic [39:0] address = line_on_channel(29'(s), channel, found);
        if (found) begin
          if (sent % 3 == 2) void'(submit_write(address, rand_line()));
          else void'(submit_read(address));
          sent++;
        end
      end
      change = submit(OP_CFG_WRITE, {28'd0, reg_ch_ctrl(channel)}, 512'd1);
      wait_done(change);
      wait_grade_done(channel);
      if (dut_dfi_frequency[channel] !== 5'd1) begin
        bench_error($sformatf("long read latency: channel %0d dfi_frequency is %0d after its change", channel,
                              dut_dfi_frequency[channel]));
      end
      wait_quiet();
      check_touched_stripes("after the change to RL 63");
      read_back_stripes(0, 8, "every line at RL 63");
    endtask

    // Each channel reset alone, swept over the crossing of an access
    task test_reset_channel();
      config_write(REG_STRIPES, 32'd4);
      start_traffic(0, 24, 40);
      for (int k = 0; k < 8; k++) begin
        int channel = k;
        logic [28:0] stripe;
        bit found = 0;
        logic [39:0] address;
        Transaction probe;
        while (!found) begin
          stripe = 29'(rand_below(4));
          address = line_on_channel(stripe, channel, found);
        end

        // Access the channel, then reset it a swept time later
        probe = make_request(OP_READ, address, '0);
        request_queue.push_front(probe);
        while (!probe.accepted) @(negedge vif.clk_fab);
        wait_cycles(k * 7);
        #((k * 137 % fab_period_ps) / 1000.0);
        channel_reset(channel);

        // Access the channel in the first cycle after the release
        request_queue.push_front(make_request(OP_READ, address, '0));
        confirm_map(channel, 1);

        // Rebuild the channels in pairs, since two may be lost at a time
        if (k % 2 == 1) replace_channels(channel - 1, channel);
      end
      stop_traffic();
      case_timing_in_reset(int'(rand_below(8)));
      wait_quiet();
      check_touched_stripes("after the channel resets");
      read_back_stripes(0, 4, "every line after the channel resets");
    endtask

    // Timing written while a channel is held in reset, as while its DIMM is swapped
    // The slower grade B set takes effect at the channel's change to grade B, so the DRAM model judges the rebuild's
    // commands by it.
    real timing_reset_hold_ns = 2000.0;

    task case_timing_in_reset(int channel);
      logic [31:0] words[4];
      logic [31:0] value;
      longint start_ps = longint'($realtime * 1000.0);
      words[0] = 32'(35) | (32'(12) << 6) | (32'(50) << 12) | (32'(64) << 19);
      words[1] = timing_default(1, 1);
      words[2] = 32'(80) | (32'(9) << 7) | (32'(9) << 13) | (32'(183) << 19);
      words[3] = timing_default(1, 3);
      note($sformatf("timing in reset: rst_ch_n[%0d] held for %0.0f ns while %s", channel, timing_reset_hold_ns,
                     "a grade B set with tRCD 35 and a change to grade B are written"));
      channel_reset_assert(channel);

      // Write the set and the grade, and read them back, while the reset is low
      for (int w = 0; w < 4; w++) config_write(reg_ch_timing(channel, 1, w), words[w]);
      config_write(reg_ch_ctrl(channel), 32'd1);
      for (int w = 0; w < 4; w++) config_read(reg_ch_timing(channel, 1, w), value);
      config_read(reg_ch_ctrl(channel), value);
      note($sformatf("timing in reset: written and read back in %0.0f ns", elapsed_ns(start_ps)));
      if (elapsed_ns(start_ps) >= timing_reset_hold_ns) begin
        bench_error("timing in reset: the writes and reads took longer than the reset");
      end
      #(timing_reset_hold_ns - elapsed_ns(start_ps));
      channel_reset_release(channel);

      // Change the erased channel to grade B, then rebuild it under the written set
      confirm_map(channel, 1);
      wait_grade_done(channel);
      if (dut_dfi_frequency[channel] !== 5'd1) begin
        bench_error($sformatf("timing in reset: channel %0d dfi_frequency is %0d after its change", channel,
                              dut_dfi_frequency[channel]));
      end
      replace_channel(channel);
      note($sformatf("timing in reset: channel %0d rebuilt at grade B with tRCD 35", channel));
    endtask

    function real elapsed_ns(longint start_ps);
      return real'(longint'($realtime * 1000.0) - start_ps) / 1000.0;
    endfunction

    // Fabric resets in mid-write and mid-read
    task test_reset_fabric();
      logic [31:0] value;
      logic [31:0] pointer_before;
      logic [31:0] slow_word = 32'(3) | (32'(9) << 4) | (32'(2) << 10) | (32'(5) << 14) | (32'(9) << 20);
      logic [39:0] address = line_address(29'd1, 0);
      logic [39:0] case_lines[$];
      Transaction t;
      config_write(REG_STRIPES, 32'd16);
      config_write(reg_ch_timing(6, 0, 1), slow_word);

      // Reset while a committed Q write waits behind reads held by the mesh
      case_reset_behind_reads(29'd5);

      // Resets between hand-overs, which leave channel 2 erased
      case_shared_hand_overs(8);

      // Reset again in reads and writes with channel 3 erased by its own reset, on a stripe whose Q is on channel 2
      note("channel 3 erased by its reset and kept through a fabric reset in mid-read and mid-write");
      erase_by_channel_reset(3);
      void'(submit_write(address, rand_line()));
      wait_quiet();
      traffic_exclude[address] = 1;
      start_traffic(0, 96, 40);
      wait_cycles(71);
      fabric_reset(0.2);
      stop_traffic();
      traffic_exclude.delete();
      config_read(reg_ch_map(3), value);
      config_read(reg_ch_timing(6, 0, 1), value);
      config_read(REG_STRIPES, value);
      t = submit_read(address);
      wait_done(t);
      if (t.status != ST_REBUILT) bench_error("a line on the erased channel was not rebuilt after the fabric reset");
      wait_quiet();
      check_touched_stripes("after the reset with channels 2 and 3 erased");

      note("rebuild pointer kept through a fabric reset");
      config_write(reg_ch_map(2), 32'd2);
      config_write(reg_ch_map(3), 32'd2);
      wait_cycles(300);
      config_read(REG_REBUILD, pointer_before);
      start_traffic(0, 96, 50);
      wait_cycles(50);
      fabric_reset(0.4);
      stop_traffic();
      config_read(REG_REBUILD, value);
      if (pointer_before[31] && value[31] && value[28:0] < pointer_before[28:0]) begin
        bench_error($sformatf("rebuild pointer went back from %0d to %0d over the fabric reset", pointer_before[28:0],
                              value[28:0]));
      end
      if (!pointer_before[31]) note("the rebuild had already ended before the reset");
      config_read(reg_ch_map(3), value);
      if (value[1:0] == 2'd1) bench_error("a replaced channel reads erased after the fabric reset");
      confirm_map(2, 0, 12000);
      confirm_map(3, 0, 12000);
      wait_quiet();
      check_touched_stripes("after the rebuild");
      read_back_stripes(0, 16, "every line after three fabric resets");

      // Two hand-overs on shared channels again, now with reads in flight and channel 3 erased by its reset
      note("shared hand-overs with reads in flight and channel 3 erased");
      erase_by_channel_reset(3);
      for (int n = 0; n < 2; n++) begin
        list_stripe_lines(hand_over_pairs[n][0], case_lines);
        list_stripe_lines(hand_over_pairs[n][1], case_lines);
      end
      foreach (case_lines[k]) traffic_exclude[case_lines[k]] = 1;
      start_traffic(0, 96, 0);
      case_shared_hand_overs(2);
      stop_traffic();
      traffic_exclude.delete();

      // Reset with sixteen reads in flight in one channel
      case_reset_late_reads(0);
    endtask

    // Read every register back to back, since each read is checked as it returns
    task check_defaults();
      logic [31:0] value;
      config_read(REG_REBUILD, value);
      if (value[31]) bench_error("rebuild running after a power-on reset");
      void'(submit(OP_CFG_READ, {28'd0, REG_STRIPES}, '0));
      for (int c = 0; c < 8; c++) begin
        void'(submit(OP_CFG_READ, {28'd0, reg_ch_ctrl(c)}, '0));
        void'(submit(OP_CFG_READ, {28'd0, reg_ch_map(c)}, '0));
        for (int g = 0; g < 2; g++) begin
          for (int w = 0; w < 4; w++) void'(submit(OP_CFG_READ, {28'd0, reg_ch_timing(c, g, w)}, '0));
        end
      end
      wait_idle();
    endtask

    // Write whole stripes one at a time, so that each one's six lines meet in one entry
    task write_full_stripes(int first, int count);
      for (int s = first; s < first + count; s++) begin
        for (int i = 0; i < DATA_LINES; i++) void'(submit_write(line_address(29'(s), i), rand_line()));
        wait_idle();
      end
    endtask

    // Every reset together at the minimum length, from traffic
    task test_reset_all();
      config_write(REG_STRIPES, 32'd100);
      config_write(reg_ch_timing(2, 0, 1), 32'(3) | (32'(9) << 4) | (32'(2) << 10) | (32'(5) << 14) | (32'(9) << 20));
      erase_channel(6);
      config_write(reg_ch_ctrl(1), 32'd1);
      start_traffic(0, 600, 50);
      wait_cycles(400 + int'(rand_below(200)));
      power_on_reset(0);
      stop_traffic();
      request_queue.delete();
      wait_idle();
      check_defaults();
      for (int c = 0; c < 8; c++) begin
        if (dut_dfi_frequency[c] !== 5'd0) bench_error($sformatf("channel %0d dfi_frequency %0d after the resets", c, dut_dfi_frequency[c]));
      end
      write_full_stripes(0, 8);
      read_back_stripes(0, 8, "whole stripes after the resets");
      wait_quiet();
      check_touched_stripes("whole stripes after the resets");

      note("resets during a rebuild and a waiting grade change");
      config_write(REG_STRIPES, 32'd64);
      config_write(reg_ch_map(4), 32'd2);
      config_write(reg_ch_ctrl(0), 32'd1);
      start_traffic(0, 96, 60);
      wait_cycles(200 + int'(rand_below(300)));
      power_on_reset(0);
      stop_traffic();
      request_queue.delete();
      wait_idle();
      check_defaults();
      write_full_stripes(16, 4);
      read_back_stripes(16, 4, "whole stripes after the second reset");
      wait_quiet();
      check_touched_stripes("whole stripes after the second reset");
    endtask

    // SEC-DED corrections and uncorrectable beats
    task test_ecc();
      logic [39:0] lines[$];
      logic [39:0] address;
      logic [28:0] stripe;
      bit found;
      Transaction t;
      int first_lost;
      int second_lost;
      int third_lost;
      config_write(REG_STRIPES, 32'd64);

      note("single-bit errors in data and check bits");
      for (int k = 0; k < 6; k++) begin
        stripe = 29'(k * 5 + 1);
        address = line_address(stripe, k % 6);
        dram_inject(channel_of(address), stripe, (k * 5) % 16, 40'd1 << ((k * 7) % 40));
        lines.push_back(address);
        void'(submit_read(address));
        void'(submit_read(address));
      end
      wait_idle();
      void'(submit_write(lines[0], rand_line()));
      read_back(lines, "corrected lines");
      wait_quiet();
      check_touched_stripes("after the corrections");

      note("double-bit error erases its channel");
      first_lost = int'(rand_below(8));
      found = 0;
      while (!found) begin
        stripe = 29'(rand_below(32));
        address = line_on_channel(stripe, first_lost, found);
      end
      dram_inject(first_lost, stripe, 11, 40'h00_0002_0040);
      t = submit_read(address);
      ch_map_known[first_lost] = 0;
      wait_done(t);
      confirm_map(first_lost, 1);
      read_back_stripes(0, 32, "every line with one channel erased by a double-bit error");

      note("third failure returns an error");
      second_lost = (first_lost + 2) % 8;
      third_lost = (first_lost + 5) % 8;
      erase_channel(second_lost);
      found = 0;
      while (!found) begin
        stripe = 29'(rand_below(32));
        address = line_on_channel(stripe, third_lost, found);
      end
      dram_inject(third_lost, stripe, 3, 40'h80_0000_0001);
      t = submit_read(address);
      wait_done(t);
      if (t.status != ST_ERROR) bench_error("a read with three lost lines did not return error");
      ch_map_known[third_lost] = 0;
      confirm_map(third_lost, 1);
      read_back_stripes(0, 32, "every line with three channels lost");

      // Rebuild and writes with three channels lost
      case_rebuild_three_lost(second_lost);
      erase_channel(second_lost);
      case_writes_three_lost('{second_lost, first_lost, third_lost});

      note("power-on reset after the third failure");
      power_on_reset(0);
      write_full_stripes(0, 8);
      read_back_stripes(0, 8, "whole stripes after the power-on reset");
    endtask

    // Reads against writes and hand-overs of their stripe
    task test_ordering();
      config_write(REG_STRIPES, 32'd16);
      case_read_loses_line(2, 3);
      note("degraded reads of channel 3 accepted just before a write to their line, P's channel loaded");
      case_read_before_write(3, 16);
      note("degraded reads accepted just before writes of their whole stripe, behind a hand-over of another stripe");
      case_read_behind_hand_over(3);
      note("rebuilt reads of channel 3 while a hand-over of their stripe waits for a busy channel");
      case_rebuilt_read_during_hand_over(3, 2);
      replace_channel(3);
      case_read_during_hand_over(1, 2);
      wait_quiet();
      check_touched_stripes("after the reads during hand-overs");
      replace_channel(1);

      // Hold writes to channel 5 back by refresh, while every channel is healthy and its change can start
      slow_channel(5);

      // Resets that meet a committed update and a folded one, with P or a data line held back by refresh
      case_reset_drain(5, 0, 0);
      case_reset_drain(5, 0, 1);
      case_folded_reset(5, 0);
    endtask

    // Registers, errors and address range
    task test_config();
      logic [31:0] value;
      logic [11:0] undefined[$] = '{12'h002, 12'h0FF, 12'h102, 12'h103, 12'h10C, 12'h10F, 12'h13E, 12'h180, 12'hFFF};
      int channel = int'(rand_below(8));
      Transaction t;
      bit found;
      logic [39:0] address;

      note("power-on values");
      check_defaults();

      note("register writes and reads");
      config_write(REG_STRIPES, 32'h0AB_CDEF);
      config_read(REG_STRIPES, value);
      for (int w = 0; w < 4; w++) begin
        config_write(reg_ch_timing(3, 0, w), timing_default(0, w) + 32'd1);
        config_write(reg_ch_timing(7, 1, w), timing_default(1, w) + 32'd2);
      end
      for (int w = 0; w < 4; w++) begin
        config_read(reg_ch_timing(3, 0, w), value);
        config_read(reg_ch_timing(7, 1, w), value);
        config_read(reg_ch_timing(3, 1, w), value);
      end

      note("fields, read-only registers and high address bits");
      config_write(reg_ch_timing(5, 0, 2), 32'hFFFF_FFFF);
      config_read(reg_ch_timing(5, 0, 2), value);
      config_write(reg_ch_timing(5, 0, 2), timing_default(0, 2));
      config_write(reg_ch_ctrl(5), 32'hFFFF_FFFE);
      config_read(reg_ch_ctrl(5), value);
      config_write(REG_REBUILD, 32'd5, ST_ERROR);
      t = submit(OP_CFG_WRITE, {28'hABC_DEF1, REG_STRIPES}, 512'h1234);
      wait_done(t);
      t = submit(OP_CFG_READ, {28'h000_0001, REG_STRIPES}, '0);
      wait_done(t);

      note("undefined registers");
      foreach (undefined[k]) begin
        config_write(undefined[k], 32'hFFFF_FFFF, ST_ERROR);
        config_read(undefined[k], value, ST_ERROR);
      end
      config_write(reg_ch_map(channel), 32'd3, ST_ERROR);
      config_read(reg_ch_map(channel), value);

      note("addresses out of range");
      config_write(REG_STRIPES, 32'd16);
      wait_quiet();
      begin
        longint unsigned writes_before = 0;
        longint unsigned writes_after = 0;
        for (int c = 0; c < 8; c++) writes_before += dram_write_count[c];
        read_and_check(40'd95);
        read_and_check(40'd96);
        read_and_check(40'hFF_FFFF_FFFF);
        t = submit_write(40'd96, rand_line());
        void'(submit_write(40'hFF_FFFF_FFFF, rand_line()));
        wait_done(t);
        wait_quiet(600);
        for (int c = 0; c < 8; c++) writes_after += dram_write_count[c];
        if (writes_after != writes_before) bench_error("a write out of range reached DRAM");
      end
      config_write(REG_STRIPES, 32'd32);
      read_and_check(40'd96);

      note("configuration writes ordered with requests");
      void'(submit(OP_CFG_WRITE, {28'd0, REG_STRIPES}, 512'd10));
      void'(submit_read(40'd60));
      void'(submit(OP_CFG_WRITE, {28'd0, REG_STRIPES}, 512'd11));
      void'(submit_read(40'd60));
      void'(submit_write(40'd65, rand_line()));
      void'(submit(OP_CFG_WRITE, {28'd0, REG_STRIPES}, 512'd16));
      void'(submit_read(40'd65));
      found = 0;
      while (!found) address = line_on_channel(29'(rand_below(16)), channel, found);
      void'(submit(OP_CFG_WRITE, {28'd0, reg_ch_map(channel)}, 512'd1));
      void'(submit_read(address));
      wait_idle();
      replace_channel(channel);
      check_rebuild_end("configuration test");
      read_and_check(address);
      wait_quiet();
      check_touched_stripes("after the configuration test");
    endtask


    // Known value of a line, when the scoreboard holds exactly one
    function bit line_known(logic [39:0] address, output line_t value);
      value = '0;
      if (sb_uncertain.exists(address)) return 0;
      if (sb_value.exists(address)) begin
        value = sb_value[address];
        return 1;
      end
      if (sb_unknown_all) return 0;
      value = background_line(address);
      return 1;
    endfunction

    // Present a request in the next cycle, ahead of the queue
    function Transaction submit_now(logic [1:0] op, logic [39:0] address, line_t data);
      Transaction t = make_request(op, address, data);
      request_queue.push_front(t);
      return t;
    endfunction

    // Wait until a channel's DRAM holds a value at a stripe
    task wait_dram_value(int channel, logic [28:0] stripe, line_t value, int limit, output bit landed);
      landed = 0;
      for (int waited = 0; waited < limit && !landed; waited++) begin
        if (beats_data(dram_peek(channel, stripe)) == value) landed = 1;
        else @(negedge vif.clk_fab);
      end
    endtask

    // Wait until a channel's PHY returns a read of a stripe
    task wait_dram_return(int channel, logic [28:0] stripe, int limit, output bit returned);
      longint unsigned seen = dram_return_count[channel];
      returned = 0;
      for (int waited = 0; waited < limit && !returned; waited++) begin
        @(negedge vif.clk_fab);
        if (dram_return_count[channel] != seen) begin
          seen = dram_return_count[channel];
          returned = (dram_return_stripe[channel] == stripe);
        end
      end
    endtask

    // Wait for the first write command on any of a set of channels
    task wait_write_command(bit [7:0] channels, int limit, output bit issued);
      longint unsigned previous[8];
      issued = 0;
      for (int c = 0; c < 8; c++) previous[c] = dram_write_commands[c];
      for (int waited = 0; waited < limit && !issued; waited++) begin
        @(negedge vif.clk_fab);
        for (int c = 0; c < 8; c++) if (channels[c] && dram_write_commands[c] != previous[c]) issued = 1;
      end
    endtask

    // Wait until a grade change has put its channel into self-refresh
    task wait_self_refresh(int channel, int limit, output bit entered);
      entered = 0;
      for (int waited = 0; waited < limit && !entered; waited++) begin
        if (dram_self_refresh[channel]) entered = 1;
        else @(negedge vif.clk_fab);
      end
    endtask

    // Keep a channel in refresh most of the time, through its grade B timing set
    task slow_channel(int channel);
      config_write(reg_ch_timing(channel, 1, 3), 32'(360) | (32'(240) << 14));
      config_write(reg_ch_ctrl(channel), 32'd1);
      wait_grade_done(channel);
      note($sformatf("channel %0d at grade B with tREFI 360 and tRFC 240 cycles", channel));
    endtask

    // Poll REBUILD until the rebuild has ended
    task wait_rebuild_done(int limit);
      bit matched;
      poll_register(REG_REBUILD, 32'h8000_0000, 32'h0, limit, "end of the rebuild", matched);
    endtask

    // Two hand-overs that share channels, cut by a fabric reset after the first commit
    // Stripes of rotation r and r + 2 share every channel, and channel r + 2 holds data line 0 of one and P of the
    // other. After the first pair, further pairs follow every 6 cycles, so that the reset meets some in mid-load.
    logic [28:0] hand_over_pairs[8][2] = '{'{29'd0, 29'd2}, '{29'd9, 29'd11}, '{29'd1, 29'd3}, '{29'd8, 29'd10},
                                           '{29'd4, 29'd6}, '{29'd13, 29'd15}, '{29'd5, 29'd7}, '{29'd12, 29'd14}};

    task case_shared_hand_overs(int pairs);
      int offset = 100 + int'(rand_below(60));
      logic [39:0] lines[$];
      bit issued;
      note($sformatf("shared hand-overs: %0d pairs of writes, fabric reset %0d cycles after the first write command",
                     pairs, offset));
      void'(submit_write(line_address(hand_over_pairs[0][0], 0), rand_line()));
      void'(submit_write(line_address(hand_over_pairs[0][1], 0), rand_line()));
      wait_write_command(8'b0001_1111, 3000, issued);
      if (!issued) bench_error("shared hand-overs: no write command of the first pair within 3000 cycles");
      for (int n = 1; n < pairs; n++) begin
        void'(submit_write(line_address(hand_over_pairs[n][0], 0), rand_line()));
        void'(submit_write(line_address(hand_over_pairs[n][1], 0), rand_line()));
        wait_cycles(6);
      end
      wait_cycles(offset - 6 * (pairs - 1));
      fabric_reset();

      // Stop the caller's reads, which kept the request queue filled, so that the quiet wait can end
      if (traffic_on) stop_traffic();

      // Settle each line in DRAM, then read them with channel 2 erased too
      wait_quiet();
      check_touched_stripes("shared hand-overs after the reset");
      erase_channel(2);
      for (int n = 0; n < pairs; n++) begin
        list_stripe_lines(hand_over_pairs[n][0], lines);
        list_stripe_lines(hand_over_pairs[n][1], lines);
      end
      read_back(lines, "shared hand-overs with channel 2 erased");
    endtask

    // Hold the response port low three times while reads wait in every channel
    // Reads that keep rows open while their partition has no free read slot must not stop its refresh. The first
    // hold lasts until every channel, with reads waiting in it, has closed its open rows with PREab and refreshed,
    // or for twice the longest refresh interval that the DRAM models accept. The two later holds follow 100 cycles
    // of ready high.
    int response_rehold_cycles = 600;

    // Longest refresh interval that a DRAM model accepts, tREFI, in clk_fab cycles
    function int refresh_limit_cycles();
      longint longest = 0;
      for (int c = 0; c < 8; c++) begin
        for (int grade = 0; grade < 2; grade++) begin
          logic [31:0] word3 = timing_programmed[c][grade][3];
          longint period_ps = grade ? 1667 : 1250;
          longint limit = longint'(word3[13:0]) * period_ps;
          if (limit > longest) longest = limit;
        end
      end
      return int'(longest / longint'(fab_period_ps)) + 1;
    endfunction

    // Reads of the hold, counted by channel
    // Each read goes to the channel with the fewest reads waiting. The first 192 fill the response queue and the
    // partitions' read FIFO slots. The rest follow once no channel has read DRAM for 64 cycles or refreshed for 400,
    // so that a channel that was refreshing while the queue filled is not counted as full. Random lines spread the
    // reads that back up behind the full queue unevenly, and a channel that holds no more than its slots and line
    // credits has no row open when its refresh falls due.
    bit hold_reads_on = 0;
    int hold_fill_reads = 192;
    longint unsigned hold_reads_accepted[8];
    longint unsigned hold_reads_base[8];
    Transaction hold_reads_presented[$];
    int hold_reads_channel[$];

    // Reads that a channel has accepted in the hold and its DRAM has not yet read
    function int hold_reads_waiting(int channel);
      return int'(hold_reads_accepted[channel]) - int'(dram_read_count[channel] - hold_reads_base[channel]);
    endfunction

    task hold_reads_loop();
      longint unsigned reads_seen[8];
      longint unsigned refreshes_seen[8];
      int read_quiet[8];
      int refresh_quiet[8];
      int sent = 0;
      bit settled = 0;
      bit refreshing;
      for (int c = 0; c < 8; c++) begin
        reads_seen[c] = dram_read_count[c];
        refreshes_seen[c] = dram_refresh_commands[c];
        read_quiet[c] = 0;
        refresh_quiet[c] = 0;
      end
      while (hold_reads_on) begin
        int channel = -1;
        bit found = 0;
        logic [39:0] address;

        // Wait until every channel has filled its slots
        if (!settled && sent >= hold_fill_reads) begin
          settled = 1;
          for (int c = 0; c < 8; c++) begin
            if (read_quiet[c] < 64 || refresh_quiet[c] < 400) settled = 0;
          end
          if (settled) begin
            string waiting = "";
            for (int c = 0; c < 8; c++) waiting = {waiting, $sformatf(" %0d", hold_reads_waiting(c))};
            note($sformatf("response hold: slots filled, reads waiting by channel%s", waiting));
          end
        end

        // Pause the last reads of the first fill while a channel refreshes, whose waiting reads may still take
        // free slots
        refreshing = 0;
        for (int c = 0; c < 8; c++) refreshing |= (refresh_quiet[c] < 400);

        // Pick the channel with the fewest reads waiting, the lowest number first
        if (request_queue.size() == 0 && hold_reads_presented.size() == 0
            && (sent < hold_fill_reads || (settled && (sent >= 256 || !refreshing)))) begin
          channel = 0;
          for (int c = 1; c < 8; c++) begin
            if (hold_reads_waiting(c) < hold_reads_waiting(channel)) channel = c;
          end
          while (!found) begin
            address = line_on_channel(29'(rand_below(int'(shadow_stripes))), channel, found);
          end
          hold_reads_presented.push_back(submit_read(address));
          hold_reads_channel.push_back(channel);
          sent++;
        end
        @(negedge vif.clk_fab);

        // Count each read once the block has accepted it
        while (hold_reads_presented.size() > 0 && hold_reads_presented[0].accepted) begin
          void'(hold_reads_presented.pop_front());
          hold_reads_accepted[hold_reads_channel.pop_front()]++;
        end

        // Count the cycles since each channel last read DRAM and refreshed
        for (int c = 0; c < 8; c++) begin
          read_quiet[c] = (dram_read_count[c] != reads_seen[c]) ? 0 : read_quiet[c] + 1;
          refresh_quiet[c] = (dram_refresh_commands[c] != refreshes_seen[c]) ? 0 : refresh_quiet[c] + 1;
          reads_seen[c] = dram_read_count[c];
          refreshes_seen[c] = dram_refresh_commands[c];
        end
      end
    endtask

    task start_hold_reads();
      for (int c = 0; c < 8; c++) begin
        hold_reads_accepted[c] = 0;
        hold_reads_base[c] = dram_read_count[c];
      end
      hold_reads_presented.delete();
      hold_reads_channel.delete();
      hold_reads_on = 1;
      fork
        hold_reads_loop();
      join_none
    endtask

    task stop_hold_reads();
      hold_reads_on = 0;
      wait_cycles(2);
    endtask

    // Hold fab_rsp_ready low until every channel has closed the rows of its waiting reads with PREab and then
    // refreshed, or until a limit
    task hold_until_refreshed(int limit, output int held, output bit [7:0] refreshed);
      longint unsigned refreshes_start[8];
      longint unsigned precharges_start[8];
      longint unsigned closes_seen[8];
      longint unsigned refreshes_at_close[8];
      int waiting_at_close[8];
      bit [7:0] closed = 8'h00;
      string waiting = "";
      refreshed = 8'h00;
      for (int c = 0; c < 8; c++) begin
        refreshes_start[c] = dram_refresh_commands[c];
        precharges_start[c] = dram_precharge_all_commands[c];
        closes_seen[c] = dram_precharge_open_commands[c];
      end
      held = 0;
      while (held < limit && refreshed != 8'hFF) begin
        wait_cycles(1);
        held++;
        for (int c = 0; c < 8; c++) begin
          // Take the latest PREab that closed rows while reads waited, and the next REFab behind it
          if (!refreshed[c] && dram_precharge_open_commands[c] != closes_seen[c]) begin
            closes_seen[c] = dram_precharge_open_commands[c];
            waiting_at_close[c] = hold_reads_waiting(c);
            closed[c] = (waiting_at_close[c] > 0);
            refreshes_at_close[c] = dram_refresh_commands[c];
          end
          if (closed[c] && dram_refresh_commands[c] != refreshes_at_close[c]) refreshed[c] = 1;
        end
      end
      for (int c = 0; c < 8; c++) waiting = {waiting, $sformatf(" %0d", refreshed[c] ? waiting_at_close[c] : 0)};
      note($sformatf("response hold 1: reads waiting at the PREab by channel%s", waiting));

      // Describe each channel that did not refresh behind its waiting reads
      for (int c = 0; c < 8; c++) begin
        if (!refreshed[c]) begin
          note($sformatf("response hold 1: channel %0d %0d REFab, %0d PREab, %0d rows open, %0d reads waiting", c,
                         dram_refresh_commands[c] - refreshes_start[c],
                         dram_precharge_all_commands[c] - precharges_start[c], dram_open_banks[c],
                         hold_reads_waiting(c)));
        end
      end
    endtask

    task case_response_hold(string speed);
      longint unsigned refreshes_before[8];
      longint unsigned precharges_before[8];
      longint start_ps;
      longint elapsed_ps;
      int errors_before = errors;
      int stalled = 0;
      int refreshes = 0;
      int precharges = 0;
      int limit = 2 * refresh_limit_cycles();
      int held;
      bit [7:0] refreshed;
      string waiting = "";
      note($sformatf("response hold at %s: fab_rsp_ready low until every channel refreshes behind a PREab of waiting reads",
                     speed));
      note($sformatf("response hold: the first hold lasts at most %0d cycles, the next two %0d cycles", limit,
                     response_rehold_cycles));
      for (int c = 0; c < 8; c++) begin
        refreshes_before[c] = dram_refresh_commands[c];
        precharges_before[c] = dram_precharge_all_commands[c];
      end
      start_ps = longint'($realtime * 1000.0);

      // Hold the port while reads spread evenly over the channels fill the block
      start_hold_reads();
      for (int k = 0; k < 3; k++) begin
        ready_percent = 0;
        if (k == 0) begin
          hold_until_refreshed(limit, held, refreshed);
          for (int c = 0; c < 8; c++) waiting = {waiting, $sformatf(" %0d", hold_reads_waiting(c))};
          note($sformatf("response hold 1: %0d cycles, channels refreshed behind a PREab of waiting reads %b", held,
                         refreshed));
          note($sformatf("response hold 1: reads waiting at its end by channel%s", waiting));
          if (refreshed != 8'hFF) begin
            bench_error($sformatf("response hold 1: channels %b did not refresh behind a PREab of waiting reads within %0d cycles",
                                  ~refreshed, limit));
          end
        end else begin
          wait_cycles(response_rehold_cycles);
        end

        // Confirm that reads waited behind the held response
        note($sformatf("response hold %0d: %0d requests outstanding, fab_rsp_valid %b, fab_req_ready %b", k + 1,
                       outstanding_count, dut_fab_rsp_valid, dut_fab_req_ready));
        if (dut_fab_rsp_valid === 1'b1 && outstanding_count >= 128) stalled++;
        ready_percent = 100;
        wait_cycles(100);
      end
      stop_hold_reads();
      wait_idle();
      if (stalled < 3) begin
        bench_error($sformatf("response hold: only %0d of 3 holds had 128 reads waiting behind a response", stalled));
      end

      // Count the refreshes, whose interval the DRAM models check
      elapsed_ps = longint'($realtime * 1000.0) - start_ps;
      for (int c = 0; c < 8; c++) begin
        refreshes += int'(dram_refresh_commands[c] - refreshes_before[c]);
        precharges += int'(dram_precharge_all_commands[c] - precharges_before[c]);
      end
      note($sformatf("response hold at %s: %0d ns, %0d REFab and %0d PREab in all channels, %0d errors", speed,
                     elapsed_ps / 1000, refreshes, precharges, errors - errors_before));
    endtask

    // Fabric reset while a committed P write waits in its partition
    // With the whole stripe written, P and Q need no old values, so the hand-over can meet the loaded window.
    task case_reset_drain(int slow, int erase_after, bit whole_stripe);
      logic [28:0] stripe = whole_stripe ? 29'd6 : 29'd0;
      logic [39:0] first;
      line_t value;
      line_t old_p;
      bit landed;
      bit hit = 0;
      Transaction t;
      while (position_channel(stripe, 6) != slow || channel_position(stripe, erase_after) >= DATA_LINES
             || channel_position(stripe, erase_after) == 0) stripe++;
      first = line_address(stripe, 0);
      note($sformatf("drain: fabric reset while P of stripe %0d waits on channel %0d, %s written", stripe, slow,
                     whole_stripe ? "every line" : "line 0"));
      for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
        old_p = beats_data(dram_peek(slow, stripe));
        value = rand_line();
        void'(submit_write(first, value));
        if (whole_stripe) begin
          for (int i = 1; i < DATA_LINES; i++) void'(submit_write(line_address(stripe, i), rand_line()));
        end

        // Fill the slow channel's request window with reads, so that the committed P queues in front of it
        load_channel(slow, 12);
        wait_dram_value(channel_of(first), stripe, value, 4000, landed);
        if (!landed) begin
          bench_error($sformatf("drain: line 0x%0h not in DRAM after 4000 cycles", first));
          return;
        end
        if (beats_data(dram_peek(slow, stripe)) == old_p) begin
          hit = 1;
          fabric_reset();
        end else begin
          note("drain: P reached DRAM with its data line, trying again");
          wait_quiet();
        end
      end
      if (!hit) begin
        bench_error("drain: P never waited behind its data line, so the drain was not tested");
        return;
      end

      // The data line was in DRAM before the reset, so the update was committed and must stand whole
      sb_value[first] = value;
      if (sb_uncertain.exists(first)) sb_uncertain.delete(first);
      read_and_check(first);
      wait_quiet();
      check_touched_stripes("drain after the reset");
      if (!(ch_map_known[erase_after] && ch_map[erase_after] == 1)) erase_channel(erase_after);
      read_and_check(line_address(stripe, channel_position(stripe, erase_after)));
    endtask

    // Folded lines take effect together across a fabric reset
    // Each stripe gets two writes, one on a slow channel, and one reset falls at a different time after each pair.
    task case_folded_reset(int slow, int erased);
      logic [28:0] stripes[$];
      int firsts[$];
      int seconds[$];
      line_t old_first[$];
      line_t old_second[$];
      line_t new_first[$];
      line_t new_second[$];
      Transaction reads_first[$];
      Transaction reads_second[$];
      int errors_before;
      for (int s = 0; s < 16 && stripes.size() < 6; s++) begin
        int j = channel_position(29'(s), slow);
        int k = channel_position(29'(s), erased);
        int i = 0;
        line_t value_i;
        line_t value_j;
        if (j >= DATA_LINES || k >= DATA_LINES) continue;

        // Keep the first write off channels that are already lost
        while (i < DATA_LINES && (i == j || i == k || !channel_trusted(position_channel(29'(s), i)))) i++;
        if (i >= DATA_LINES) continue;
        if (!line_known(line_address(29'(s), i), value_i) || !line_known(line_address(29'(s), j), value_j)) continue;
        stripes.push_back(29'(s));
        firsts.push_back(i);
        seconds.push_back(j);
        old_first.push_back(value_i);
        old_second.push_back(value_j);
      end
      note($sformatf("folded pair: pairs of folded writes to %0d stripes, one fabric reset 20 to %0d cycles after them",
                     stripes.size(), 20 + 40 * (stripes.size() - 1)));
      foreach (stripes[n]) begin
        new_first.push_back(rand_line());
        new_second.push_back(rand_line());
        void'(submit_write(line_address(stripes[n], firsts[n]), new_first[n]));
        void'(submit_write(line_address(stripes[n], seconds[n]), new_second[n]));
        wait_cycles(n == stripes.size() - 1 ? 20 : 40);
      end
      fabric_reset();
      wait_quiet();
      check_touched_stripes("folded pairs after the reset");

      // Read both lines of each pair and a line on the erased channel
      erase_channel(erased);
      errors_before = errors;
      foreach (stripes[n]) begin
        reads_first.push_back(submit_read(line_address(stripes[n], firsts[n])));
        reads_second.push_back(submit_read(line_address(stripes[n], seconds[n])));
        void'(submit_read(line_address(stripes[n], channel_position(stripes[n], erased))));
      end
      wait_idle();
      foreach (stripes[n]) begin
        bit both_new = reads_first[n].result == new_first[n] && reads_second[n].result == new_second[n];
        bit both_old = reads_first[n].result == old_first[n] && reads_second[n].result == old_second[n];
        if (!both_new && !both_old) begin
          bench_error($sformatf("folded pair: stripe %0d lines %0d and %0d did not take effect together (%s and %s)",
                                stripes[n], firsts[n], seconds[n],
                                reads_first[n].result == new_first[n] ? "new" : "not new",
                                reads_second[n].result == new_second[n] ? "new" : "not new"));
        end
      end
      note($sformatf("folded pair: %0d pairs read back, %0d errors", stripes.size(), errors - errors_before));
    endtask

    // Erase a channel by its own reset
    task erase_by_channel_reset(int channel);
      channel_reset(channel);
      confirm_map(channel, 1);
    endtask

    // Two replaced channels that need a grade change each
    task case_replaced_grade_changes(int first, int second, int healthy);
      logic [31:0] value;
      note($sformatf("replaced grade changes: channels %0d and %0d reset, replaced, then changed to grade B", first,
                     second));
      fork
        channel_reset(first);
        channel_reset(second);
      join
      confirm_map(first, 1);
      confirm_map(second, 1);
      config_write(reg_ch_map(first), 32'd2);
      config_write(reg_ch_map(second), 32'd2);
      ch_map_known[first] = 0;
      ch_map_known[second] = 0;

      // Request a healthy channel's change first, which must wait while the others go ahead of it
      for (int c = 0; c < 8; c++) self_refresh_start[c] = -1;
      config_write(reg_ch_ctrl(healthy), {31'd0, !ch_grade[healthy]});
      config_write(reg_ch_ctrl(first), 32'd1);
      config_write(reg_ch_ctrl(second), 32'd1);
      wait_grade_done(first);
      wait_grade_done(second);
      if (dut_dfi_frequency[first] !== 5'd1 || dut_dfi_frequency[second] !== 5'd1) begin
        bench_error($sformatf("replaced grade changes: dfi_frequency is %0d and %0d after both changes",
                              dut_dfi_frequency[first], dut_dfi_frequency[second]));
      end
      wait_rebuild_done(12000);
      confirm_map(first, 0, 12000);
      confirm_map(second, 0, 12000);
      wait_grade_done(healthy);
      if (self_refresh_start[healthy] < 0 || self_refresh_start[first] < 0 || self_refresh_start[second] < 0
          || self_refresh_start[healthy] < self_refresh_start[first]
          || self_refresh_start[healthy] < self_refresh_start[second]) begin
        bench_error($sformatf("replaced grade changes: healthy %0d and replaced %0d and %0d began %s %0d, %0d and %0d",
                              healthy, first, second, "self-refresh in cycles", self_refresh_start[healthy],
                              self_refresh_start[first], self_refresh_start[second]));
      end
      begin
        Transaction reads[$];
        for (int i = 0; i < DATA_LINES; i++) begin
          reads.push_back(submit_read(line_address(29'd0, i)));
          reads[i].allowed_override = 4'b0001;
        end
        wait_idle();
      end
      note("replaced grade changes: both changes done, rebuild ended, stripe 0 read back");
    endtask

    // One write timed on the return of an old value, after earlier writes to the same line
    int trials_running = 0;

    task timed_write(logic [39:0] address, int trigger_channel, int earlier, int offset);
      bit returned;
      for (int k = 0; k < earlier; k++) begin
        void'(submit_write(address, rand_line()));
        wait_cycles(3);
      end
      wait_dram_return(trigger_channel, stripe_of(address), 1500, returned);
      if (!returned) begin
        bench_error($sformatf("no read of stripe %0d returned on channel %0d within 1500 cycles", stripe_of(address),
                              trigger_channel));
        return;
      end
      wait_cycles(offset);
      void'(submit_now(OP_WRITE, address, rand_line()));
    endtask

    // Writes that meet the return of an old value, or the closing cycle after old Q
    task case_return_timing(int erased);
      logic [39:0] lines[$];
      logic [39:0] trial_lines[$];
      for (int s = 0; s < 16; s++) begin
        int line = channel_position(29'(s), erased);
        if (line < DATA_LINES) trial_lines.push_back(line_address(29'(s), line));
      end
      for (int batch = 0; batch < 4; batch++) begin
        // Time a third write on the old data line in the first two batches, a second write on old Q in the others
        bit third = (batch < 2);
        note($sformatf("timed writes: %s write 0 to 15 cycles after old %s returns, batch %0d",
                       third ? "third" : "second", third ? "data" : "Q", batch % 2));
        for (int n = 0; n < 8 && n < trial_lines.size(); n++) begin
          fork
            automatic logic [39:0] address = trial_lines[n];
            automatic int channel = third ? erased : position_channel(stripe_of(trial_lines[n]), 7);
            automatic int offset = 2 * n + batch % 2;
            automatic int earlier = third ? 2 : 1;
            begin
              trials_running++;
              timed_write(address, channel, earlier, offset);
              trials_running--;
            end
          join_none
          wait_cycles(1);
        end
        while (trials_running > 0) wait_cycles(1);
        wait_idle();
      end
      foreach (trial_lines[n]) if (n < 8) lines.push_back(trial_lines[n]);
      wait_quiet();
      check_touched_stripes("timed writes");
      erase_channel(erased);
      read_back(lines, "timed writes, lines rebuilt from P and Q");
    endtask

    // Reads of stripes 8 to 15 that load one channel's request queue
    function void load_channel(int channel, int count);
      logic [39:0] addresses[$];
      for (int s = 8; s < 16; s++) begin
        bit found;
        logic [39:0] address = line_on_channel(29'(s), channel, found);
        if (found) addresses.push_back(address);
      end
      for (int n = 0; n < count; n++) void'(submit_read(addresses[n % addresses.size()]));
    endfunction

    // Degraded reads accepted just before writes to their stripe
    // Keep the trial count as a member. In Verilator a local count that a loop with waits changes reads 0 after it.
    int case_trials = 0;

    task case_read_before_write(int erased, int load);
      int errors_before = errors;
      logic [28:0] stripes[$];

      // Pick stripes with a data line on the erased channel
      for (int s = 0; s < 8; s++) begin
        if (channel_position(29'(s), erased) < DATA_LINES && stripes.size() < 3) stripes.push_back(29'(s));
      end
      case_trials = 0;
      foreach (stripes[n]) begin
        logic [28:0] stripe = stripes[n];
        int line = channel_position(stripe, erased);
        Transaction read;
        Transaction write;

        // Load P's channel, then read the line and write it in the next cycle
        load_channel(position_channel(stripe, 6), load + 16 * n);
        read = submit_read(line_address(stripe, line));
        write = submit_write(line_address(stripe, line), rand_line());
        void'(submit_read(line_address(stripe, line)));
        wait_idle();
        if (read.accept_cycle >= write.accept_cycle) bench_error("the read was not accepted ahead of the write");
        case_trials++;
      end
      note($sformatf("%0d trials, %0d errors", case_trials, errors - errors_before));
    endtask

    // Degraded reads against hand-overs, with P and Q short of one channel
    task case_read_during_hand_over(int erased, int changing);
      int trials = 0;
      bit entered;
      note($sformatf("read during a hand-over: channel %0d changing grade, then channel %0d erased, %s",
                     changing, erased, "reads at 20 to 130 cycles after a write"));

      // Start the change while every channel is healthy, since a healthy channel's change waits otherwise
      config_write(reg_ch_ctrl(changing), {31'd0, !ch_grade[changing]});
      wait_self_refresh(changing, 3000, entered);
      if (!entered) begin
        bench_error($sformatf("read during a hand-over: channel %0d did not start its grade change", changing));
      end
      erase_channel(erased);
      for (int s = 0; s < 16; s++) begin
        logic [28:0] stripe = 29'(s);
        int read_line = channel_position(stripe, changing);
        int write_line = 0;
        if (read_line >= DATA_LINES || trials >= 12) continue;
        while (write_line == read_line || position_channel(stripe, write_line) == erased) write_line++;
        fork
          automatic logic [39:0] read_address = line_address(stripe, read_line);
          automatic logic [39:0] write_address = line_address(stripe, write_line);
          automatic int delay = 20 + 10 * trials;
          begin
            trials_running++;
            void'(submit_now(OP_WRITE, write_address, rand_line()));
            wait_cycles(delay);
            void'(submit_now(OP_READ, read_address, '0));
            trials_running--;
          end
        join_none
        wait_cycles(2);
        trials++;
      end
      while (trials_running > 0) wait_cycles(1);
      wait_idle();
      wait_grade_done(changing);
      note($sformatf("read during a hand-over: %0d trials done", trials));
    endtask

    // Degraded reads accepted just before whole-stripe writes, while a hand-over of another stripe delays them
    // A degraded read of the other stripe waits for that hand-over, so the reads behind it are planned late.
    task case_read_behind_hand_over(int erased);
      logic [28:0] stripes[$];
      int errors_before = errors;
      for (int s = 0; s < 16; s++) if (channel_position(29'(s), erased) < DATA_LINES) stripes.push_back(29'(s));
      case_trials = 0;
      for (int n = 0; n < 8; n++) begin
        logic [28:0] other = stripes[(2 * n) % stripes.size()];
        logic [28:0] stripe = stripes[(2 * n + 1) % stripes.size()];
        int other_line = channel_position(other, erased);
        int line = channel_position(stripe, erased);
        int delay = 10 + 5 * n;
        Transaction read;
        Transaction write;

        // Write the other stripe's lines but its lost one, so that its update reads old values first
        for (int i = 0; i < DATA_LINES; i++) begin
          if (i != other_line) void'(submit_write(line_address(other, i), rand_line()));
        end
        wait_cycles(delay);
        void'(submit_read(line_address(other, other_line)));
        read = submit_read(line_address(stripe, line));
        write = submit_write(line_address(stripe, line), rand_line());
        for (int i = 0; i < DATA_LINES; i++) if (i != line) void'(submit_write(line_address(stripe, i), rand_line()));
        wait_idle();
        if (read.accept_cycle >= write.accept_cycle) bench_error("the read was not accepted ahead of the write");
        case_trials++;
      end
      note($sformatf("%0d trials with the reads 10 to 45 cycles after the other stripe's writes, %0d errors",
                     case_trials, errors - errors_before));
    endtask

    // Degraded read that loses a further line, re-plans and keeps one state
    task case_read_loses_line(int changing, int lost);
      logic [28:0] stripe = 29'd0;
      int read_line;
      int write_line;
      int offset = 2 + int'(rand_below(18));
      bit entered;
      Transaction read;
      while (channel_position(stripe, changing) >= DATA_LINES || channel_position(stripe, lost) >= DATA_LINES) stripe++;
      read_line = channel_position(stripe, changing);
      write_line = channel_position(stripe, lost);
      note($sformatf("read losing a line: line %0d read on changing channel %0d, channel %0d reset %0d cycles later",
                     read_line, changing, lost, offset));
      void'(submit_write(line_address(stripe, write_line), rand_line()));
      wait_cycles(34);
      void'(submit(OP_CFG_WRITE, {28'd0, reg_ch_ctrl(changing)}, {511'd0, !ch_grade[changing]}));
      wait_self_refresh(changing, 3000, entered);
      if (!entered) bench_error($sformatf("read losing a line: channel %0d did not start its grade change", changing));
      read = submit_now(OP_READ, line_address(stripe, read_line), '0);
      read.allowed_override = 4'b0100;
      while (!read.accepted) @(negedge vif.clk_fab);
      wait_cycles(offset);
      channel_reset(lost);
      wait_done(read);
      confirm_map(lost, 1);
      wait_grade_done(changing);
      read_and_check(line_address(stripe, write_line));
      wait_quiet();
      check_touched_stripes("read losing a line");
    endtask


    // Check that REBUILD holds STRIPES with its running bit clear once a rebuild has ended
    task check_rebuild_end(string what);
      logic [31:0] value;
      logic [31:0] expected = {3'd0, shadow_stripes};
      config_read(REG_REBUILD, value);
      if (value != expected) begin
        bench_error($sformatf("%s: REBUILD reads 0x%08h once the rebuild has ended, expected 0x%08h (STRIPES)", what,
                              value, expected));
      end
    endtask

    // Rebuild of a channel whose stripes have three unknown lines
    // The pass ends at the first such stripe, the channel returns to erased and its lines read error.
    task case_rebuild_three_lost(int replaced);
      logic [31:0] value;
      int errors_before = errors;
      int lines = 0;
      note($sformatf("rebuild with three lost channels: channel %0d replaced with a new DIMM", replaced));
      config_write(REG_STRIPES, 32'd8);
      dram_lose(replaced);
      config_write(reg_ch_map(replaced), 32'd2);
      wait_rebuild_done(3000);
      config_read(reg_ch_map(replaced), value);
      if (value[1:0] != 2'd1) begin
        bench_error($sformatf("rebuild with three lost channels: channel %0d reads state %0d once the pass has ended, %s",
                              replaced, value[1:0], "expected erased"));
      end
      ch_map[replaced] = 1;
      ch_map_known[replaced] = 1;

      // Read the lines of the replaced channel, which no stripe can rebuild
      for (int s = 0; s < 8; s++) begin
        bit found;
        logic [39:0] address = line_on_channel(29'(s), replaced, found);
        if (found) begin
          Transaction t = submit_read(address);
          t.allowed_override = 4'b1000;
          lines++;
        end
      end
      wait_idle();
      note($sformatf("rebuild with three lost channels: %0d lines of channel %0d read, %0d errors", lines, replaced,
                     errors - errors_before));
    endtask

    // Writes of lines that cannot be rebuilt, with three lost channels, then a replacement
    // Each write goes to a lost line of its own stripe, which has another lost data line, so that no old value can
    // be rebuilt. Each such write is dropped, so more of them than the block has stripe entries must all be answered,
    // and the requests and polls behind them too.
    task case_writes_three_lost(int lost[3]);
      int errors_before = errors;
      logic [39:0] addresses[$];
      logic [31:0] value;
      Transaction last;
      config_write(REG_STRIPES, 32'd96);
      for (int s = 0; s < 96 && addresses.size() < 66; s++) begin
        logic [28:0] stripe = 29'(s);
        int lost_lines[$];
        foreach (lost[j]) begin
          if (channel_position(stripe, lost[j]) < DATA_LINES) lost_lines.push_back(channel_position(stripe, lost[j]));
        end
        if (lost_lines.size() >= 2) addresses.push_back(line_address(stripe, lost_lines[0]));
      end
      note($sformatf("writes with three lost channels: %0d writes of lost lines, one in each stripe, %s", addresses.size(),
                     $sformatf("with channels %0d, %0d and %0d lost", lost[0], lost[1], lost[2])));
      foreach (addresses[k]) last = submit_write(addresses[k], rand_line());
      wait_done(last, 2000);
      config_read(reg_ch_map(lost[0]), value);

      // Replace a lost channel with a new DIMM, poll the rebuild, and go on with requests to the channels in service
      dram_lose(lost[0]);
      config_write(reg_ch_map(lost[0]), 32'd2);
      wait_rebuild_done(3000);
      config_read(reg_ch_map(lost[0]), value);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < DATA_LINES; i++) begin
          int channel = position_channel(29'(s), i);
          if (channel != lost[0] && channel != lost[1] && channel != lost[2]) begin
            if (s == 1 && i == 0) void'(submit_write(line_address(29'(s), i), rand_line()));
            void'(submit_read(line_address(29'(s), i)));
          end
        end
      end
      wait_idle();
      note($sformatf("writes with three lost channels: every request answered, %0d errors", errors - errors_before));
    endtask

    // Wait until the PHYs have returned a stripe's old line and old P and Q, which an update reads
    task wait_old_values(logic [28:0] stripe, int line, int limit, output bit returned);
      int channels[3];
      longint unsigned counts[3];
      bit [2:0] seen = 3'b000;
      channels[0] = position_channel(stripe, line);
      channels[1] = position_channel(stripe, 6);
      channels[2] = position_channel(stripe, 7);
      for (int k = 0; k < 3; k++) counts[k] = dram_return_count[channels[k]];
      for (int waited = 0; waited < limit && seen != 3'b111; waited++) begin
        @(negedge vif.clk_fab);
        for (int k = 0; k < 3; k++) begin
          if (dram_return_count[channels[k]] != counts[k]) begin
            counts[k] = dram_return_count[channels[k]];
            if (dram_return_stripe[channels[k]] == stripe) seen[k] = 1;
          end
        end
      end
      returned = (seen == 3'b111);
    endtask

    // Erasures of a written line's channel while the hand-over loads the line, each followed by a replacement
    // The hand-over loads the line a fixed number of cycles after the update's old values have returned, give or take
    // a cycle of the clocks' phases, so the erasure is tried at three offsets from that return, on one channel each.
    // Each rebuild must run to its end, and the DRAM models check that the channel keeps refreshing.
    task case_erase_during_loading(int offsets[3]);
      config_write(REG_STRIPES, 32'd1);
      foreach (offsets[k]) begin
        int channel = position_channel(29'd0, k);
        Transaction write;
        bit returned;
        bit matched;
        note($sformatf("erasure during loading: channel %0d erased %0d cycles after the old values of stripe 0 line %0d %s",
                       channel, offsets[k], k, "returned"));
        write = submit_write(line_address(29'd0, k), rand_line());
        wait_old_values(29'd0, k, 1000, returned);
        if (!returned) begin
          bench_error($sformatf("erasure during loading: the old values of stripe 0 line %0d did not return in 1000 cycles",
                                k));
          return;
        end
        wait_cycles(offsets[k]);
        void'(submit_now(OP_CFG_WRITE, {28'd0, reg_ch_map(channel)}, 512'd1));
        for (int i = 0; i < DATA_LINES; i++) void'(submit_read(line_address(29'd0, i)));
        wait_idle();

        // Fit a new DIMM and rebuild it
        dram_lose(channel);
        config_write(reg_ch_map(channel), 32'd2);
        poll_register(REG_REBUILD, 32'h8000_0000, 32'h0, 6000, "erasure during loading: end of the rebuild", matched);
        if (!matched) return;
        confirm_map(channel, 0, 2000);
      end
      read_back_stripes(0, 1, "erasure during loading");
    endtask

    // Reads that keep one channel busy, from every stripe but one
    bit busy_on = 0;

    task busy_loop(int channel, logic [28:0] skip, int depth);
      Transaction reads[$];
      int n = 0;
      while (busy_on) begin
        while (reads.size() > 0 && reads[0].done) void'(reads.pop_front());
        if (reads.size() < depth && request_queue.size() == 0) begin
          bit found = 0;
          logic [39:0] address;
          while (!found) begin
            if (29'(n % 16) != skip) address = line_on_channel(29'(n % 16), channel, found);
            n++;
          end
          reads.push_back(submit_read(address));
        end
        @(negedge vif.clk_fab);
      end
    endtask

    // Rebuilt reads of a stripe while a hand-over of it waits for the credits of a busy channel
    // The written line's channel is kept busy with reads of other stripes, so that a rebuilt read's request to it
    // waits at the top. Each read must return its own line, never one rebuilt from old P and a new line. The second
    // trial writes two lines of the stripe in one update.
    task case_rebuilt_read_during_hand_over(int erased, int trials);
      int errors_before = errors;
      ready_percent = 60;
      case_trials = 0;
      for (int s = 0; s < 16 && case_trials < trials; s++) begin
        logic [28:0] stripe = 29'(s);
        int lost_line = channel_position(stripe, erased);
        int line = (lost_line + 1 + case_trials) % DATA_LINES;
        int busy;
        longint unsigned writes_before[8];
        longint first_write = -1;
        longint start_cycle;
        Transaction reads[$];
        bit returned;
        if (lost_line >= DATA_LINES) continue;
        if (line == lost_line) line = (line + 1) % DATA_LINES;
        busy = position_channel(stripe, line);

        // Keep the written line's channel busy with reads of other stripes
        busy_on = 1;
        fork
          busy_loop(busy, stripe, 24);
        join_none
        wait_cycles(60);
        for (int c = 0; c < 8; c++) writes_before[c] = dram_write_commands[c];
        void'(submit_write(line_address(stripe, line), rand_line()));
        if (case_trials % 2 == 1) begin
          int other = (line + 1) % DATA_LINES;
          if (other == lost_line) other = (other + 1) % DATA_LINES;
          void'(submit_write(line_address(stripe, other), rand_line()));
        end

        // Read the lost line every 3 to 6 cycles, with at most 8 reads open, from the return of old Q until 300 cycles
        // after the update's first write command
        wait_dram_return(position_channel(stripe, 7), stripe, 3000, returned);
        if (!returned) bench_error($sformatf("rebuilt reads during a hand-over: old Q of stripe %0d not read", stripe));
        start_cycle = fab_cycle;
        while ((first_write < 0 || fab_cycle - first_write < 300) && fab_cycle - start_cycle < 1500) begin
          int open = 0;
          foreach (reads[k]) if (!reads[k].done) open++;
          if (open < 8) reads.push_back(submit_now(OP_READ, line_address(stripe, lost_line), '0));
          wait_cycles(3 + int'(rand_below(4)));
          if (first_write < 0) begin
            for (int c = 0; c < 8; c++) if (dram_write_commands[c] != writes_before[c]) first_write = fab_cycle;
          end
        end
        busy_on = 0;
        wait_idle();
        note($sformatf("rebuilt reads during a hand-over: stripe %0d line %0d written on busy channel %0d, %s", stripe, line,
                       busy, $sformatf("%0d reads of line %0d", reads.size(), lost_line)));
        case_trials++;
      end
      ready_percent = 100;
      note($sformatf("rebuilt reads during a hand-over: %0d trials, %0d errors", case_trials, errors - errors_before));
    endtask

    // Fabric reset while a committed Q write waits behind reads that cannot leave their partition
    // The mesh takes no response, so the response queue fills and the reads of Q's channel fill its window with
    // their rows open, waiting for read FIFO slots, ahead of the Q write of a whole-stripe update. A grade change of
    // a channel of the stripe holds the update back until Q's channel has filled.
    task case_reset_behind_reads(logic [28:0] stripe);
      int q_channel = position_channel(stripe, 7);
      int changing = position_channel(stripe, 5);
      int first_channel = position_channel(stripe, 0);
      line_t values[DATA_LINES];
      line_t old_q = beats_data(dram_peek(q_channel, stripe));
      int fill_channels[$];
      bit landed;
      note($sformatf("reset behind reads: stripe %0d written whole while channel %0d changes grade, %s", stripe,
                     changing, $sformatf("no response taken, Q's channel %0d filled with reads", q_channel)));
      config_write(reg_ch_ctrl(changing), {31'd0, !ch_grade[changing]});

      // Write the stripe, whose update waits for the grade change
      ready_percent = 0;
      for (int i = 0; i < DATA_LINES; i++) begin
        values[i] = rand_line();
        void'(submit_write(line_address(stripe, i), values[i]));
      end

      // Fill the response queue from the other channels, then Q's channel beyond its read FIFO slots
      for (int c = 0; c < 8; c++) if (c != q_channel && c != changing) fill_channels.push_back(c);
      for (int n = 0; n < 108; n++) begin
        int c = fill_channels[n % fill_channels.size()];
        bit found = 0;
        logic [39:0] address;
        for (int t = n; !found; t++) if (29'(t % 16) != stripe) address = line_on_channel(29'(t % 16), c, found);
        void'(submit_read(address));
      end
      for (int n = 0; n < 60; n++) begin
        bit found = 0;
        logic [39:0] address;
        for (int t = n; !found; t++) begin
          if (29'(t % 16) != stripe) address = line_on_channel(29'(t % 16), q_channel, found);
        end
        void'(submit_read(address));
      end

      // Reset once line 0 is in DRAM and Q is not
      wait_dram_value(first_channel, stripe, values[0], 3000, landed);
      if (!landed) begin
        bench_error($sformatf("reset behind reads: line 0 of stripe %0d not in DRAM after 3000 cycles", stripe));
      end else if (beats_data(dram_peek(q_channel, stripe)) != old_q) begin
        bench_error("reset behind reads: Q reached DRAM with line 0, so the drain was not tested");
      end
      fabric_reset();
      ready_percent = 100;
      wait_grade_done(changing);

      // The update was committed before the reset, so it must stand whole
      for (int i = 0; i < DATA_LINES; i++) begin
        sb_value[line_address(stripe, i)] = values[i];
        if (sb_uncertain.exists(line_address(stripe, i))) sb_uncertain.delete(line_address(stripe, i));
      end
      wait_quiet();
      check_touched_stripes("reset behind reads");
    endtask

    // Fabric reset while a channel holds as many reads as it can, all of which its PHY returns late
    // Eight reads fill the channel's read FIFO slots and eight more wait in its request window with their rows open.
    // The flush of the reset issues those eight too, so sixteen reads are in flight, and the partition must take no
    // request until all sixteen lines have come back. The PHY returns each line later than the reset lasts, so the
    // reads sent after the release reach the channel while the old lines are still on their way.
    task case_reset_late_reads(int channel);
      longint period_ps = ch_grade[channel] ? 1667 : 1250;
      int refresh_interval = int'(timing_programmed[channel][ch_grade[channel]][3][13:0]);
      int added = int'(longint'(fab_reset_length) * longint'(fab_period_ps) / period_ps) + 200;
      logic [39:0] old_addresses[$];
      logic [39:0] new_addresses[$];
      line_t old_lines[$];
      Transaction reads[$];
      longint unsigned issued;
      longint unsigned returned;
      longint unsigned refreshes = dram_refresh_commands[channel];
      int waited = 0;

      // Take lines of the channel from stripes 16 to 47, which lie in 32 different banks, and from stripes 48 on
      config_write(REG_STRIPES, 32'd80);
      for (int s = 16; s < 80; s++) begin
        bit found;
        logic [39:0] address = line_on_channel(29'(s), channel, found);
        if (found && s < 48) old_addresses.push_back(address);
        if (found && s >= 48 && new_addresses.size() < 8) new_addresses.push_back(address);
      end
      foreach (old_addresses[k]) old_lines.push_back(background_line(old_addresses[k]));

      // Start after a refresh when the next one is near, because its PREab would close the rows of the waiting reads
      if ($realtime - dram_refresh_ns[channel] > real'((refresh_interval - 600) * period_ps) / 1000.0) begin
        while (dram_refresh_commands[channel] == refreshes && waited < 2000) begin
          @(negedge vif.clk_fab);
          waited++;
        end
      end
      note($sformatf("late reads: channel %0d returns reads %0d cycles late, %0d reads before a fabric reset",
                     channel, added, old_addresses.size()));

      // Fill the read FIFO slots and the request window
      issued = dram_read_count[channel];
      returned = dram_return_count[channel];
      phy_added_latency[channel] = added;
      foreach (old_addresses[k]) void'(submit_read(old_addresses[k]));
      waited = 0;
      while (waited < 1000 && !(dram_read_count[channel] - issued >= 8 && dram_open_banks[channel] >= 8)) begin
        @(negedge vif.clk_fab);
        waited++;
      end
      if (dram_read_count[channel] - issued < 8 || dram_open_banks[channel] < 8
          || dram_return_count[channel] != returned) begin
        bench_error($sformatf("late reads: channel %0d issued %0d reads with %0d rows open and %0d lines returned, %s",
                              channel, dram_read_count[channel] - issued, dram_open_banks[channel],
                              dram_return_count[channel] - returned, "so the case was not set up"));
      end
      fabric_reset();
      note($sformatf("late reads: channel %0d issued %0d reads and returned %0d lines by the end of the reset", channel,
                     dram_read_count[channel] - issued, dram_return_count[channel] - returned));

      // Read other lines of the channel, which must return their own data
      phy_added_latency[channel] = 0;
      foreach (new_addresses[k]) reads.push_back(submit_read(new_addresses[k]));
      foreach (reads[k]) begin
        wait_done(reads[k], 3000);
        foreach (old_lines[n]) begin
          if (reads[k].done && reads[k].result == old_lines[n]) begin
            bench_error($sformatf("late reads: the read of 0x%0h after the reset returned the line of 0x%0h, %s",
                                  reads[k].address, old_addresses[n],
                                  "a read before it, so the partition lost count of its sixteen reads in flight"));
          end
        end
      end
    endtask

    // Activity at every falling edge of clk_fab
    // Sampling and driving mid-cycle keeps the bench free of races with the block's rising-edge registers.
    task cycle_loop();
      forever begin
        @(negedge vif.clk_fab);
        fab_cycle++;
        monitor_step();
        driver_step();
        deadlock_step();
        grade_monitor_step();
      end
    endtask

    // Power-up ahead of the first reset
    // The block starts from whatever state the simulator gives it, with its resets high and its clocks running, and
    // nothing is judged. The first power-on reset then lowers every reset port together, so that each asynchronous
    // clear in the block sees a falling edge. A simulator acts on such a clear only at an edge: a clear that is low
    // from the start state is never applied, and a partition's memory side, whose clock the partition's mux stops
    // while rst_ch_n is low, would keep random DFI outputs through the whole reset. The power-up runs long enough
    // for each partition's mux to start its clock and for the reset synchronizers behind it to fill with ones.
    task power_up();
      power_up_phase = 1;
      vif.rst_fab_n = 1'b1;
      vif.rst_ch_n = 8'hFF;
      repeat (POWER_UP_CYCLES) @(posedge vif.clk_fab);
      #((rand_below(fab_period_ps - 20) + 10) / 1000.0);
    endtask

    // Run one test
    task run();
      power_up();
      fork
        cycle_loop();
      join_none
      power_on_reset(1);
      note("power-on reset done");

      case (test_name)
        "workload": test_workload();
        "writes": test_writes();
        "strides": test_strides();
        "degraded": test_degraded();
        "fold": test_fold();
        "grade": test_grade();
        "reset_channel": test_reset_channel();
        "reset_fabric": test_reset_fabric();
        "reset_all": test_reset_all();
        "ecc": test_ecc();
        "config": test_config();
        "ordering": test_ordering();
        default: bench_error($sformatf("unknown test %s", test_name));
      endcase

      wait_idle();
      note($sformatf("%0d requests accepted, %0d responses, %0d cycles of clk_fab", accepted_count, response_count,
                     fab_cycle));
      $display("FIGURE cycles %0d", fab_cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage
