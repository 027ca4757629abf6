// Testbench functions and DRAM store
package raim_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [511:0] line_t;
  typedef logic [639:0] beats_t;

  localparam int CHANNELS = 8;
  localparam int DATA_LINES = 6;
  localparam logic [28:0] STRIPES_DEFAULT = 29'h1FFF_FFFF;

  // Response status codes
  localparam int ST_OK = 0;
  localparam int ST_CORRECTED = 1;
  localparam int ST_REBUILT = 2;
  localparam int ST_ERROR = 3;

  // Fabric opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CFG_WRITE = 2'd2;
  localparam logic [1:0] OP_CFG_READ = 2'd3;

  // Register addresses
  localparam logic [11:0] REG_STRIPES = 12'h000;
  localparam logic [11:0] REG_REBUILD = 12'h001;

  function automatic logic [11:0] reg_ch_ctrl(int channel);
    return 12'h100 + 12'(16 * channel);
  endfunction

  function automatic logic [11:0] reg_ch_map(int channel);
    return 12'h101 + 12'(16 * channel);
  endfunction

  function automatic logic [11:0] reg_ch_timing(int channel, int grade, int word);
    return 12'h104 + 12'(16 * channel) + 12'(4 * grade) + 12'(word);
  endfunction

  // Error count and report
  int errors = 0;
  int error_limit = 25;

  function automatic void bench_error(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);

    // End a run that has failed many times over, to keep failing runs short
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Pseudo-random numbers
  // Keep one generator of our own so that every simulator draws the same sequence.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned mix64(longint unsigned value);
    /* verilator no_inline_task */
    longint unsigned z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    random_state = mix64(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
  endfunction

  function automatic longint unsigned rand64();
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state);
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(rand64() % longint'(limit));
  endfunction

  function automatic line_t rand_line();
    line_t value;
    for (int word = 0; word < 8; word++) begin
      value[64*word+:64] = rand64();
    end
    return value;
  endfunction

  // Background content
  // Lines never written since power-on hold a fixed pattern derived from the address.
  longint unsigned background_seed = 64'h0123_4567_89AB_CDEF;

  function automatic line_t background_value(longint unsigned base, logic [39:0] address);
    /* verilator no_inline_task */
    line_t value;
    for (int word = 0; word < 8; word++) begin
      value[64*word+:64] = mix64(base ^ ({24'd0, address} << 3) ^ longint'(word));
    end
    return value;
  endfunction

  function automatic line_t background_line(logic [39:0] address);
    return background_value(background_seed, address);
  endfunction

  // Name the first 64-bit word where two lines differ
  function automatic string line_difference(line_t seen, line_t expected);
    for (int word = 0; word < 8; word++) begin
      if (seen[64*word+:64] !== expected[64*word+:64]) begin
        return $sformatf("word %0d is %016h, expected %016h", word, seen[64*word+:64], expected[64*word+:64]);
      end
    end
    return "no difference";
  endfunction

  // Galois field GF(2^8), polynomial 0x11D
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product = 8'h00;
    logic [7:0] x = a;
    logic [7:0] y = b;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (y[0]) product = product ^ x;
      y = y >> 1;
      x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow2(int exponent);
    /* verilator no_inline_task */
    logic [7:0] value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    /* verilator no_inline_task */
    logic [7:0] value = 8'h01;
    // Raise to the power 254, which is the inverse in GF(2^8)
    for (int step = 0; step < 254; step++) begin
      value = gf_mul(value, a);
    end
    return value;
  endfunction

  function automatic line_t line_scale(line_t line, logic [7:0] coefficient);
    /* verilator no_inline_task */
    line_t value;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      value[8*byte_index+:8] = gf_mul(line[8*byte_index+:8], coefficient);
    end
    return value;
  endfunction

  // Parity of a stripe
  function automatic line_t parity_p(line_t data[DATA_LINES]);
    /* verilator no_inline_task */
    line_t value = '0;
    for (int i = 0; i < DATA_LINES; i++) value = value ^ data[i];
    return value;
  endfunction

  function automatic line_t parity_q(line_t data[DATA_LINES]);
    /* verilator no_inline_task */
    line_t value = '0;
    for (int i = 0; i < DATA_LINES; i++) value = value ^ line_scale(data[i], gf_pow2(i));
    return value;
  endfunction

  // Rebuild the lost lines of a stripe, indexed by position
  // Returns 0 when more lines are lost than P and Q can rebuild.
  function automatic bit solve_stripe(line_t lines[8], bit have[8], output line_t solved[8], output bit used_p,
                                      output bit used_q);
    /* verilator no_inline_task */
    line_t data[DATA_LINES];
    line_t rest_p = '0;
    line_t rest_q = '0;
    int missing[$];
    used_p = 0;
    used_q = 0;
    for (int i = 0; i < DATA_LINES; i++) begin
      data[i] = lines[i];
      if (!have[i]) missing.push_back(i);
    end
    for (int i = 0; i < DATA_LINES; i++) begin
      if (have[i]) begin
        rest_p = rest_p ^ data[i];
        rest_q = rest_q ^ line_scale(data[i], gf_pow2(i));
      end
    end
    if (missing.size() == 1) begin
      int x = missing[0];
      if (have[6]) begin
        data[x] = lines[6] ^ rest_p;
        used_p = 1;
      end else if (have[7]) begin
        data[x] = line_scale(lines[7] ^ rest_q, gf_inv(gf_pow2(x)));
        used_q = 1;
      end else begin
        return 0;
      end
    end else if (missing.size() == 2) begin
      int x = missing[0];
      int y = missing[1];
      line_t sum_p;
      line_t sum_q;
      if (!have[6] || !have[7]) return 0;
      sum_p = rest_p ^ lines[6];
      sum_q = rest_q ^ lines[7];
      data[x] = line_scale(sum_q ^ line_scale(sum_p, gf_pow2(y)), gf_inv(gf_pow2(x) ^ gf_pow2(y)));
      data[y] = sum_p ^ data[x];
      used_p = 1;
      used_q = 1;
    end else if (missing.size() > 2) begin
      return 0;
    end
    for (int i = 0; i < DATA_LINES; i++) solved[i] = data[i];
    solved[6] = have[6] ? lines[6] : parity_p(data);
    solved[7] = have[7] ? lines[7] : parity_q(data);
    return 1;
  endfunction

  // SEC-DED over 32 data bits
  // Data bit d has the d-th largest 8-bit column with three bits set, and check bit j covers the bits whose column has bit j.
  function automatic logic [7:0] secded_column(int data_bit);
    int found = 0;
    for (int value = 255; value >= 0; value--) begin
      if ($countones(value) == 3) begin
        if (found == data_bit) return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [31:0] secded_mask(int check_bit);
    logic [31:0] mask = '0;
    for (int d = 0; d < 32; d++) begin
      logic [7:0] column = secded_column(d);
      mask[d] = column[check_bit];
    end
    return mask;
  endfunction

  localparam logic [31:0] SECDED_MASK0 = secded_mask(0);
  localparam logic [31:0] SECDED_MASK1 = secded_mask(1);
  localparam logic [31:0] SECDED_MASK2 = secded_mask(2);
  localparam logic [31:0] SECDED_MASK3 = secded_mask(3);
  localparam logic [31:0] SECDED_MASK4 = secded_mask(4);
  localparam logic [31:0] SECDED_MASK5 = secded_mask(5);
  localparam logic [31:0] SECDED_MASK6 = secded_mask(6);
  localparam logic [31:0] SECDED_MASK7 = secded_mask(7);

  function automatic logic [7:0] secded_check(logic [31:0] data);
    /* verilator no_inline_task */
    return {^(data & SECDED_MASK7), ^(data & SECDED_MASK6), ^(data & SECDED_MASK5), ^(data & SECDED_MASK4),
            ^(data & SECDED_MASK3), ^(data & SECDED_MASK2), ^(data & SECDED_MASK1), ^(data & SECDED_MASK0)};
  endfunction

  function automatic beats_t encode_line(line_t line);
    /* verilator no_inline_task */
    beats_t beats;
    for (int k = 0; k < 16; k++) begin
      beats[40*k+:40] = {secded_check(line[32*k+:32]), line[32*k+:32]};
    end
    return beats;
  endfunction

  function automatic line_t beats_data(beats_t beats);
    /* verilator no_inline_task */
    line_t line;
    for (int k = 0; k < 16; k++) line[32*k+:32] = beats[40*k+:32];
    return line;
  endfunction

  // Count the beats whose check bits disagree with their data
  function automatic int beats_bad_checks(beats_t beats);
    /* verilator no_inline_task */
    int bad = 0;
    for (int k = 0; k < 16; k++) begin
      if (beats[40*k+32+:8] != secded_check(beats[40*k+:32])) bad++;
    end
    return bad;
  endfunction

  // Stripe map
  function automatic logic [2:0] rotation(logic [28:0] stripe);
    /* verilator no_inline_task */
    logic [2:0] value = 3'd0;
    logic [29:0] padded = {1'b0, stripe};
    for (int group = 0; group < 10; group++) value = value ^ padded[3*group+:3];
    return value;
  endfunction

  // Position 0 to 5 is a data line, 6 is P and 7 is Q
  function automatic int position_channel(logic [28:0] stripe, int position);
    /* verilator no_inline_task */
    int r = int'(rotation(stripe));
    if (position == 6) return r;
    if (position == 7) return (r + 1) % 8;
    return (r + 2 + position) % 8;
  endfunction

  function automatic int channel_position(logic [28:0] stripe, int channel);
    /* verilator no_inline_task */
    int offset = (channel - int'(rotation(stripe)) + 8) % 8;
    if (offset == 0) return 6;
    if (offset == 1) return 7;
    return offset - 2;
  endfunction

  function automatic logic [28:0] stripe_of(logic [39:0] address);
    /* verilator no_inline_task */
    return 29'(address / 40'd6);
  endfunction

  function automatic int index_of(logic [39:0] address);
    /* verilator no_inline_task */
    return int'(address % 40'd6);
  endfunction

  function automatic int channel_of(logic [39:0] address);
    /* verilator no_inline_task */
    return position_channel(stripe_of(address), index_of(address));
  endfunction

  function automatic logic [39:0] line_address(logic [28:0] stripe, int index);
    /* verilator no_inline_task */
    return 40'(stripe) * 40'd6 + 40'(index);
  endfunction

  // Timing registers
  function automatic logic [31:0] timing_default(int grade, int word);
    /* verilator no_inline_task */
    case ({grade[0], word[1:0]})
      3'b0_00: return 32'(13) | (32'(13) << 6) | (32'(26) << 12) | (32'(39) << 19);
      3'b0_01: return 32'(2) | (32'(8) << 4) | (32'(2) << 10) | (32'(4) << 14) | (32'(8) << 20);
      3'b0_10: return 32'(52) | (32'(12) << 7) | (32'(12) << 13) | (32'(244) << 19);
      3'b0_11: return 32'(3120) | (32'(236) << 14);
      3'b1_00: return 32'(10) | (32'(10) << 6) | (32'(20) << 12) | (32'(29) << 19);
      3'b1_01: return 32'(2) | (32'(8) << 4) | (32'(2) << 10) | (32'(3) << 14) | (32'(7) << 20);
      3'b1_10: return 32'(40) | (32'(9) << 7) | (32'(9) << 13) | (32'(183) << 19);
      default: return 32'(2340) | (32'(177) << 14);
    endcase
  endfunction

  function automatic logic [31:0] timing_field_mask(int word);
    case (word)
      0: return 32'h03FF_FFFF;
      1: return 32'h03FF_FFFF;
      2: return 32'h1FFF_FFFF;
      default: return 32'h00FF_FFFF;
    endcase
  endfunction

  // Registers as programmed through the fabric port, which the DRAM models load at their next use
  logic [31:0] timing_programmed[CHANNELS][2][4];

  function automatic void timing_reset(int channel);
    for (int grade = 0; grade < 2; grade++) begin
      for (int word = 0; word < 4; word++) begin
        timing_programmed[channel][grade][word] = timing_default(grade, word);
      end
    end
  endfunction

  // DRAM store of every channel
  beats_t dram_lines[CHANNELS][bit [28:0]];
  int dram_faults[CHANNELS][bit [28:0]];
  int unsigned dram_epoch[CHANNELS];
  longint unsigned dram_write_count[CHANNELS];
  longint unsigned dram_read_count[CHANNELS];
  longint dram_last_write_time[CHANNELS];
  bit dram_self_refresh[CHANNELS];
  bit dram_trace = 0;

  // Cycles that each PHY adds to its read latency, which the Interface page leaves unbounded
  int phy_added_latency[CHANNELS];

  // Draw each read's return from 0 to this many cycles after its first dfi_rddata_en cycle, in every PHY, in place
  // of the fixed latency; -1 keeps the fixed latency
  int phy_delay_max = -1;

  // Block outputs that the bench reads
  // raim_tb copies them here in an always_comb block. As members of the bench's interface they made Verilator run
  // its event loop once more after every register update of the block, because each write of an interface member
  // counts as an event for the bench's processes. Verilator drops an assignment to a package variable that only
  // class code reads, so each is declared public.
  logic dut_fab_req_ready /* verilator public_flat_rd */;
  logic dut_fab_rsp_valid /* verilator public_flat_rd */;
  logic [7:0] dut_fab_rsp_tag /* verilator public_flat_rd */;
  logic [1:0] dut_fab_rsp_status /* verilator public_flat_rd */;
  logic [511:0] dut_fab_rsp_data /* verilator public_flat_rd */;
  logic [7:0][4:0] dut_dfi_frequency /* verilator public_flat_rd */;

  // Set until the bench's first power-on reset starts; the DRAM models judge nothing before it
  bit power_up_phase = 1;

  // Write commands and the last read that each PHY returned, for tests that time a request on them
  longint unsigned dram_write_commands[CHANNELS];
  longint unsigned dram_return_count[CHANNELS];
  logic [28:0] dram_return_stripe[CHANNELS];

  // Refresh and precharge-all commands, the time of the last REFab and the open banks, for tests that time reads
  // on refresh
  longint unsigned dram_refresh_commands[CHANNELS];
  real dram_refresh_ns[CHANNELS];
  longint unsigned dram_precharge_all_commands[CHANNELS];
  longint unsigned dram_precharge_open_commands[CHANNELS];
  int dram_open_banks[CHANNELS];

  // Give the content of a line that was never written
  // After a DRAM reset the content is arbitrary, with valid check bits.
  function automatic beats_t stripe_content(longint unsigned base, int unsigned epoch, int channel,
                                            logic [28:0] stripe);
    /* verilator no_inline_task */
    line_t data[DATA_LINES];
    int position;
    if (epoch != 0) begin
      line_t garbage;
      for (int word = 0; word < 8; word++) begin
        garbage[64*word+:64] = mix64({35'd0, stripe} ^ (longint'(channel) << 40) ^ (longint'(epoch) << 48)
                                     ^ longint'(word) ^ 64'hA5A5_0000_0000_0000);
      end
      return encode_line(garbage);
    end
    position = channel_position(stripe, channel);
    if (position < DATA_LINES) return encode_line(background_value(base, line_address(stripe, position)));
    for (int i = 0; i < DATA_LINES; i++) data[i] = background_value(base, line_address(stripe, i));
    if (position == 6) return encode_line(parity_p(data));
    return encode_line(parity_q(data));
  endfunction

  // Power-on content
  // A run that sets power_on_random starts from DRAM as it is after power-on: every line never written since then
  // holds random beats with random check bits, so nearly every beat of it is uncorrectable, and a DRAM read of such
  // a line is an error. A DRAM reset replaces that content as it replaces every other line.
  bit power_on_random = 0;
  int power_on_reads = 0;
  bit power_on_read_channels[CHANNELS];
  localparam int POWER_ON_READS_SHOWN = 8;

  function automatic bit power_on_line(int channel, logic [28:0] stripe);
    return power_on_random && dram_epoch[channel] == 0 && !dram_lines[channel].exists(stripe);
  endfunction

  function automatic beats_t power_on_beats(int channel, logic [28:0] stripe);
    /* verilator no_inline_task */
    beats_t beats;
    for (int word = 0; word < 10; word++) begin
      beats[64*word+:64] = mix64(background_seed ^ 64'h3C6E_F372_FE94_F82B ^ ({35'd0, stripe} << 8)
                                 ^ (longint'(channel) << 48) ^ longint'(word));
    end
    return beats;
  endfunction

  // Report a DRAM read of a line never written since power-on
  // The first few are reported one by one and the rest only counted, to keep the log short.
  function automatic void power_on_read(int channel, logic [28:0] stripe, longint cycle);
    power_on_reads++;
    power_on_read_channels[channel] = 1;
    if (power_on_reads <= POWER_ON_READS_SHOWN) begin
      bench_error($sformatf("channel %0d cycle %0d: RDA of stripe %0d, which was never written since power-on",
                            channel, cycle, stripe));
    end
  endfunction

  function automatic beats_t dram_background(int channel, logic [28:0] stripe);
    if (power_on_line(channel, stripe)) return power_on_beats(channel, stripe);
    return stripe_content(background_seed, dram_epoch[channel], channel, stripe);
  endfunction

  function automatic beats_t dram_peek(int channel, logic [28:0] stripe);
    if (dram_lines[channel].exists(stripe)) return dram_lines[channel][stripe];
    return dram_background(channel, stripe);
  endfunction

  function automatic bit dram_written(int channel, logic [28:0] stripe);
    return dram_lines[channel].exists(stripe);
  endfunction

  function automatic void dram_store(int channel, logic [28:0] stripe, beats_t beats);
    dram_lines[channel][stripe] = beats;
    if (dram_faults[channel].exists(stripe)) dram_faults[channel].delete(stripe);
    dram_write_count[channel]++;
    dram_last_write_time[channel] = longint'($realtime * 1000.0);
  endfunction

  // Lose the content, as a DRAM reset does
  function automatic void dram_lose(int channel);
    dram_lines[channel].delete();
    dram_faults[channel].delete();
    dram_epoch[channel]++;
  endfunction

  // Flip bits of one beat of a stored line
  function automatic void dram_inject(int channel, logic [28:0] stripe, int beat, logic [39:0] flip);
    beats_t beats = dram_peek(channel, stripe);
    beats[40*beat+:40] = beats[40*beat+:40] ^ flip;
    dram_lines[channel][stripe] = beats;
    dram_faults[channel][stripe] = $countones(flip);
  endfunction

  // Check the bench's own field, parity and check-bit functions against the reference model's vectors
  function automatic void vector_self_check();
    logic [7:0] products[0:767];
    logic [31:0] checks[0:511];
    line_t stripes[0:339];
    int failures = 0;
    for (int k = 0; k < 768; k++) products[k] = 8'hxx;
    for (int k = 0; k < 512; k++) checks[k] = 32'hxxxx_xxxx;
    for (int k = 0; k < 340; k++) stripes[k] = 'x;
    $readmemh("tests/cases/model_gf.hex", products);
    $readmemh("tests/cases/model_secded.hex", checks);
    $readmemh("tests/cases/model_stripe.hex", stripes);

    // Field products
    for (int k = 0; k < 256; k++) begin
      if ($isunknown(products[3*k+2]) || gf_mul(products[3*k], products[3*k+1]) != products[3*k+2]) failures++;
    end

    // Check bytes
    for (int k = 0; k < 256; k++) begin
      if ($isunknown(checks[2*k+1]) || 32'(secded_check(checks[2*k])) != checks[2*k+1]) failures++;
    end

    // Parity and rebuild of each stripe
    for (int n = 0; n < 20; n++) begin
      line_t lines[8];
      line_t data[DATA_LINES];
      for (int position = 0; position < 8; position++) lines[position] = stripes[17*n+position];
      for (int i = 0; i < DATA_LINES; i++) data[i] = lines[i];
      if ($isunknown(lines[7]) || parity_p(data) != lines[6] || parity_q(data) != lines[7]) failures++;
      for (int pair = 0; pair < 3; pair++) begin
        logic [7:0] positions = stripes[17*n+8+3*pair][7:0];
        bit have[8];
        line_t solved[8];
        bit used_p;
        bit used_q;
        for (int position = 0; position < 8; position++) have[position] = 1;
        have[positions[7:4]] = 0;
        have[positions[3:0]] = 0;
        if (!solve_stripe(lines, have, solved, used_p, used_q)) failures++;
        else if (solved[positions[7:4]] != stripes[17*n+9+3*pair] || solved[positions[3:0]] != stripes[17*n+10+3*pair]) failures++;
      end
    end
    if (failures != 0) bench_error($sformatf("%0d of the reference vectors disagree with the bench's own functions", failures));
    else note("bench functions agree with 256 field products, 256 check bytes and 20 stripes of reference vectors");
  endfunction

  function automatic void store_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      dram_epoch[c] = 0;
      dram_write_count[c] = 0;
      dram_read_count[c] = 0;
      phy_added_latency[c] = 0;
      dram_last_write_time[c] = 0;
      dram_self_refresh[c] = 0;
      dram_write_commands[c] = 0;
      dram_return_count[c] = 0;
      dram_return_stripe[c] = '0;
      dram_refresh_commands[c] = 0;
      dram_refresh_ns[c] = 0.0;
      dram_precharge_all_commands[c] = 0;
      power_on_read_channels[c] = 0;
      timing_reset(c);
    end
    power_on_random = 0;
    power_on_reads = 0;
    phy_delay_max = -1;
  endfunction

endpackage
