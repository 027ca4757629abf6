// Grade switch test and pulse table
package raim_switch_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import raim_tb_pkg::*;
  import raim_tb_bench::*;

  // Pulse limits
  // High pulses are told apart by grade at the midpoint of the two half periods (625 and 833 ps), and a low pulse
  // longer than a grade B period is a pause of the clock while the mux switches.
  realtime pulse_limit_ns = 0.600;
  realtime grade_split_ns = 0.729;
  realtime pause_ns = 1.667;

  // One row a monitored pin
  typedef struct {
    int partition;
    string pin;
    bit listed;
    realtime narrowest_high;
    realtime narrowest_low;
    realtime narrowest_high_time;
    realtime narrowest_low_time;
    realtime longest_pause;
    longint highs_a;
    longint highs_b;
    longint lows;
    longint pauses;
    longint narrow;
    longint unknown;
  } pulse_row_t;

  pulse_row_t pulse_rows[];
  int pulse_row_count = 0;
  bit narrow_reported[CHANNELS][2];
  bit unknown_reported[CHANNELS];

  function automatic int pulse_register(int partition, string pin, bit listed);
    pulse_row_t row;
    row.partition = partition;
    row.pin = pin;
    row.listed = listed;
    row.narrowest_high = 1.0e9;
    row.narrowest_low = 1.0e9;
    row.narrowest_high_time = 0.0;
    row.narrowest_low_time = 0.0;
    row.longest_pause = 0.0;
    row.highs_a = 0;
    row.highs_b = 0;
    row.lows = 0;
    row.pauses = 0;
    row.narrow = 0;
    row.unknown = 0;
    if (pulse_row_count == pulse_rows.size()) pulse_rows = new[2 * pulse_row_count + 64](pulse_rows);
    pulse_rows[pulse_row_count] = row;
    pulse_row_count++;
    return pulse_row_count - 1;
  endfunction

  // Record one pulse and fail on a narrow one
  function automatic void pulse_seen(int index, bit high, realtime width);
    if (high) begin
      if (width < grade_split_ns) pulse_rows[index].highs_a++;
      else pulse_rows[index].highs_b++;
      if (width < pulse_rows[index].narrowest_high) begin
        pulse_rows[index].narrowest_high = width;
        pulse_rows[index].narrowest_high_time = $realtime;
      end
    end else begin
      pulse_rows[index].lows++;
      if (width > pause_ns) begin
        pulse_rows[index].pauses++;
        if (width > pulse_rows[index].longest_pause) pulse_rows[index].longest_pause = width;
      end
      if (width < pulse_rows[index].narrowest_low) begin
        pulse_rows[index].narrowest_low = width;
        pulse_rows[index].narrowest_low_time = $realtime;
      end
    end

    // Report the first narrow pulse of each partition and edge, and count the rest
    if (width < pulse_limit_ns) begin
      int partition = pulse_rows[index].partition;
      pulse_rows[index].narrow++;
      if (partition < 0 || partition >= CHANNELS || !narrow_reported[partition][high]) begin
        if (partition >= 0 && partition < CHANNELS) narrow_reported[partition][high] = 1;
        bench_error($sformatf("partition %0d %s: %s pulse of %0.1f ps, under %0.0f ps, further ones counted only",
                              pulse_rows[index].partition, pulse_rows[index].pin, high ? "high" : "low", width * 1000.0,
                              pulse_limit_ns * 1000.0));
      end
    end
  endfunction

  function automatic void pulse_unknown(int index);
    int partition = pulse_rows[index].partition;
    pulse_rows[index].unknown++;
    if (partition < 0 || partition >= CHANNELS || !unknown_reported[partition]) begin
      if (partition >= 0 && partition < CHANNELS) unknown_reported[partition] = 1;
      bench_error($sformatf("partition %0d %s: clock unknown", pulse_rows[index].partition, pulse_rows[index].pin));
    end
  endfunction

  function automatic string picoseconds(realtime width);
    if (width > 1.0e8) return "none";
    return $sformatf("%0.1f", width * 1000.0);
  endfunction

  bit pulse_reported = 0;

  // Print the listed pins and every failing one, then the narrowest pulses of each partition
  // A listed pin must see pulses of both grades. Any other sink may sit behind a clock gate that stayed closed, so
  // it fails only on a narrow or unknown pulse.
  function automatic int pulse_report();
    int failing = 0;
    int shown = 0;
    pulse_reported = 1;
    $display("switch pulses: partition, pin, narrowest high ps (at ns), narrowest low ps (at ns), high pulses at A and B, pauses, longest pause ns");
    for (int k = 0; k < pulse_row_count; k++) begin
      pulse_row_t row = pulse_rows[k];
      string verdict = "ok";
      if (row.narrow != 0 || row.unknown != 0) verdict = "FAIL";
      else if (row.listed && (row.highs_a == 0 || row.highs_b == 0 || row.lows == 0)) verdict = "FAIL: both grades not seen";
      if (verdict != "ok") failing++;
      if (row.listed) begin
        $display("switch pulses: %0d %s high %s (%0.1f) low %s (%0.1f) highs %0d/%0d pauses %0d longest %0.1f, %0d narrow, %0d unknown %s",
                 row.partition, row.pin, picoseconds(row.narrowest_high), row.narrowest_high_time,
                 picoseconds(row.narrowest_low), row.narrowest_low_time, row.highs_a, row.highs_b, row.pauses,
                 row.longest_pause, row.narrow, row.unknown, verdict);
      end else if (verdict != "ok" && shown < 40) begin
        shown++;
        $display("switch pulses: %0d %s high %s (%0.1f) low %s (%0.1f), %0d narrow, %0d unknown %s", row.partition,
                 row.pin, picoseconds(row.narrowest_high), row.narrowest_high_time, picoseconds(row.narrowest_low),
                 row.narrowest_low_time, row.narrow, row.unknown, verdict);
      end
    end

    // Narrowest per partition and edge over all its pins
    for (int c = 0; c < CHANNELS; c++) begin
      realtime high = 1.0e9;
      realtime low = 1.0e9;
      string high_pin = "none";
      string low_pin = "none";
      int pins = 0;
      int idle = 0;
      int failed = 0;
      for (int k = 0; k < pulse_row_count; k++) begin
        if (pulse_rows[k].partition != c) continue;
        pins++;
        if (pulse_rows[k].listed && (pulse_rows[k].highs_a == 0 || pulse_rows[k].highs_b == 0)) idle++;
        if (pulse_rows[k].narrow != 0 || pulse_rows[k].unknown != 0) failed++;
        if (pulse_rows[k].narrowest_high < high) begin
          high = pulse_rows[k].narrowest_high;
          high_pin = pulse_rows[k].pin;
        end
        if (pulse_rows[k].narrowest_low < low) begin
          low = pulse_rows[k].narrowest_low;
          low_pin = pulse_rows[k].pin;
        end
      end
      if (pins == 0) failing++;
      $display("switch pulses: partition %0d, %0d pins, %0d with a narrow or unknown pulse, %0d listed ones without pulses of both grades, narrowest high %s ps at %s, narrowest low %s ps at %s",
               c, pins, failed, idle, picoseconds(high), high_pin, picoseconds(low), low_pin);
      $display("FIGURE narrowest_high_ps_u_ch%0d %s", c, picoseconds(high));
      $display("FIGURE narrowest_low_ps_u_ch%0d %s", c, picoseconds(low));
    end
    return failing;
  endfunction


  class SwitchBench extends Bench;

    // Traffic settings
    int stripes = 16;
    int traffic_gap = 12;
    int write_percent = 50;
    bit traffic_running = 0;
    Transaction issued[$];
    bit corrupt_line = 0;

    function new(virtual raim_tb_if bus, string name, longint unsigned run_seed, int period_ps);
      super.new(bus, name, run_seed, period_ps);
    endfunction

    // Issue a random read or write to the test stripes every few cycles
    task switch_traffic();
      while (traffic_running) begin
        if (request_queue.size() < 4) begin
          logic [39:0] address = 40'(rand_below(DATA_LINES * stripes));
          if (rand_below(100) < write_percent) issued.push_back(submit_write(address, rand_line()));
          else issued.push_back(submit_read(address));
        end
        wait_cycles(1 + int'(rand_below(2 * traffic_gap)));
      end
    endtask

    // Request one grade for all eight channels back to back, and follow each change to its end
    task switch_all(bit grade);
      longint start = fab_cycle;
      Transaction requests[$];
      note($sformatf("switch: grade %s requested for all eight channels back to back", grade ? "B" : "A"));
      for (int c = 0; c < CHANNELS; c++) requests.push_back(submit(OP_CFG_WRITE, {28'd0, reg_ch_ctrl(c)}, {511'd0, grade}));

      // Wait for the writes to be answered first, since the bench notes the requested grade only when a write is taken
      foreach (requests[c]) wait_done(requests[c]);
      for (int c = 0; c < CHANNELS; c++) begin
        wait_grade_done(c);
        if (dut_dfi_frequency[c] !== 5'(grade)) begin
          bench_error($sformatf("channel %0d dfi_frequency is %0d after its change", c, dut_dfi_frequency[c]));
        end
        note($sformatf("switch: channel %0d at grade %s, %0d requests answered, %0d errors", c, grade ? "B" : "A",
                       response_count, errors));
      end
      note($sformatf("switch: all eight channels at grade %s after %0d cycles", grade ? "B" : "A", fab_cycle - start));
    endtask

    // Change a line in DRAM behind the block's back, with valid check bits, to show that the checks catch it
    task corrupt_one_line();
      logic [28:0] stripe = 29'(rand_below(stripes));
      int channel = position_channel(stripe, int'(rand_below(DATA_LINES)));
      beats_t beats = dram_peek(channel, stripe);
      line_t line = beats_data(beats);
      line[7] = !line[7];
      dram_lines[channel][stripe] = encode_line(line);
      note($sformatf("switch: line of stripe %0d on channel %0d corrupted in DRAM", stripe, channel));
    endtask

    // Count the reads whose data was compared, the answered writes and the requests never answered
    bit lines_reported = 0;

    function void report_lines();
      int reads = 0;
      int writes = 0;
      int open_requests = 0;
      lines_reported = 1;
      foreach (issued[k]) begin
        if (!issued[k].done) begin
          open_requests++;
          continue;
        end
        if (issued[k].op == OP_READ && issued[k].check_data && issued[k].status != ST_ERROR) reads++;
        if (issued[k].op == OP_WRITE) writes++;
      end
      $display("FIGURE switch_lines_compared %0d", reads);
      $display("FIGURE switch_writes_answered %0d", writes);
      $display("FIGURE switch_requests_unanswered %0d", open_requests);
      $display("FIGURE switch_requests %0d", accepted_count);
    endfunction

    task test_switch();
      logic [39:0] addresses[$];
      config_write(REG_STRIPES, 32'(stripes));

      // Switch every channel to B and back to A under traffic
      if (traffic_gap > 0) begin
        note($sformatf("switch: traffic on %0d lines, a request every %0d cycles on average", DATA_LINES * stripes,
                       traffic_gap));
        traffic_running = 1;
        fork
          switch_traffic();
        join_none
      end else begin
        note("switch: no traffic, diagnosis only");
      end
      switch_all(1);
      switch_all(0);
      traffic_running = 0;
      wait_idle();

      // Check DRAM, then read every line back through the fabric port
      note("switch: waiting for the writes to reach DRAM");
      wait_quiet();
      if (corrupt_line) corrupt_one_line();
      check_touched_stripes("after the grade changes");
      for (int k = 0; k < DATA_LINES * stripes; k++) begin
        addresses.push_back(40'(k));
        issued.push_back(submit_read(40'(k)));
      end
      wait_idle();
      note($sformatf("switch: %0d lines read back", addresses.size()));
      report_lines();
    endtask

    task run_switch();
      int failing;
      power_up();
      fork
        cycle_loop();
      join_none
      power_on_reset(1);
      note("switch: power-on reset done");
      test_switch();
      wait_idle();
      failing = pulse_report();
      note($sformatf("switch: %0d requests accepted, %0d responses, %0d cycles of clk_fab", accepted_count,
                     response_count, fab_cycle));
      if (errors == 0 && failing == 0 && traffic_gap > 0) $display("SWITCH PASS");
      else if (errors == 0 && failing == 0) $display("SWITCH DONE without traffic, diagnosis only");
      else $display("SWITCH FAIL %0d errors, %0d pulse rows failing", errors, failing);
      $finish;
    endtask

  endclass

endpackage
