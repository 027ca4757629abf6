// Channel partition definitions

package raim_channel_pkg;

  // SEC-DED data columns
  localparam logic [7:0] SECDED_COLUMN [32] = '{
    8'hE0, 8'hD0, 8'hC8, 8'hC4, 8'hC2, 8'hC1, 8'hB0, 8'hA8,
    8'hA4, 8'hA2, 8'hA1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8C,
    8'h8A, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A
  };

  // Check bits of one beat
  function automatic logic [7:0] secded_check(input logic [31:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      check = check ^ ({8{data[bit_index]}} & SECDED_COLUMN[bit_index]);
    end
    return check;
  endfunction

  // Line status codes
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd3;

  // DRAM commands
  typedef enum logic [2:0] {
    COMMAND_ACTIVATE,
    COMMAND_READ,
    COMMAND_WRITE,
    COMMAND_PRECHARGE_ALL,
    COMMAND_REFRESH,
    COMMAND_SELF_REFRESH_ENTRY,
    COMMAND_SELF_REFRESH_EXIT
  } command_t;

  // Timing words at reset
  localparam logic [31:0] TIMING_A_WORD0 = (32'd39 << 19) | (32'd26 << 12) | (32'd13 << 6) | 32'd13;
  localparam logic [31:0] TIMING_A_WORD1 = (32'd8 << 20) | (32'd4 << 14) | (32'd2 << 10) | (32'd8 << 4) | 32'd2;
  localparam logic [31:0] TIMING_A_WORD2 = (32'd244 << 19) | (32'd12 << 13) | (32'd12 << 7) | 32'd52;
  localparam logic [31:0] TIMING_A_WORD3 = (32'd236 << 14) | 32'd3120;
  localparam logic [31:0] TIMING_B_WORD0 = (32'd29 << 19) | (32'd20 << 12) | (32'd10 << 6) | 32'd10;
  localparam logic [31:0] TIMING_B_WORD1 = (32'd7 << 20) | (32'd3 << 14) | (32'd2 << 10) | (32'd8 << 4) | 32'd2;
  localparam logic [31:0] TIMING_B_WORD2 = (32'd183 << 19) | (32'd9 << 13) | (32'd9 << 7) | 32'd40;
  localparam logic [31:0] TIMING_B_WORD3 = (32'd177 << 14) | 32'd2340;

  // Timer loads of the active grade, each one less than its gap
  typedef struct packed {
    logic [5:0]  activate_to_column;
    logic [3:0]  activate_to_activate;
    logic [5:0]  four_activate_window;
    logic [3:0]  column_to_column;
    logic [5:0]  read_to_write;
    logic [6:0]  write_to_read;
    logic [6:0]  read_bank_gap;
    logic [6:0]  write_bank_gap;
    logic [5:0]  precharge;
    logic [6:0]  row_active;
    logic [9:0]  refresh_cycle;
    logic [9:0]  self_refresh_exit;
    logic [13:0] refresh_interval;
    logic [5:0]  write_tap;
    logic [5:0]  read_tap;
  } timing_t;

  function automatic logic [9:0] less_one(input logic [9:0] value);
    return (value == 10'd0) ? 10'd0 : value - 10'd1;
  endfunction

  // Row cycle of a read and of a write, each at least tRAS plus tRP
  typedef struct packed {
    logic [7:0] read_cycle;
    logic [7:0] write_cycle;
  } row_cycles_t;

  function automatic row_cycles_t derive_row_cycles(input logic [31:0] word0, input logic [31:0] word2);
    row_cycles_t cycles;
    logic [7:0] floor_cycle;
    floor_cycle = {1'b0, word0[18:12]} + {2'd0, word0[11:6]};
    cycles.read_cycle = ({1'b0, word0[25:19]} > floor_cycle) ? {1'b0, word0[25:19]} : floor_cycle;
    cycles.write_cycle = ({1'b0, word2[6:0]} > floor_cycle) ? {1'b0, word2[6:0]} : floor_cycle;
    return cycles;
  endfunction

  // Derive the timer loads from four timing words and their row cycles
  function automatic timing_t derive_timing(
    input logic [31:0] word0,
    input logic [31:0] word1,
    input logic [31:0] word2,
    input logic [31:0] word3,
    input row_cycles_t cycles
  );
    timing_t timing;
    logic [9:0] rcd;
    logic [9:0] read_gap;
    logic [9:0] write_gap;
    logic [9:0] ccd;
    logic [9:0] write_to_read;
    logic [9:0] write_tap;
    logic [9:0] settle;
    logic [9:0] closing;

    rcd = {4'd0, word0[5:0]};

    // Count bank gaps from the column command, which comes at least tRCD after ACT
    read_gap = ({2'd0, cycles.read_cycle} > rcd) ? less_one({2'd0, cycles.read_cycle} - rcd) : 10'd0;
    write_gap = ({2'd0, cycles.write_cycle} > rcd) ? less_one({2'd0, cycles.write_cycle} - rcd) : 10'd0;

    // Keep two cycles between column commands, since each burst takes two DFI cycles
    ccd = (word1[13:10] < 4'd2) ? 10'd2 : {6'd0, word1[13:10]};

    // Time RD after WR so that tWTR cycles pass between the second write data cycle and RD
    write_to_read = {4'd0, word2[12:7]} + {4'd0, word1[19:14]} + 10'd1;

    write_tap = ({4'd0, word2[12:7]} < 10'd2) ? 10'd0 : {4'd0, word2[12:7]} - 10'd2;

    timing.activate_to_column = 6'(less_one(rcd));
    timing.activate_to_activate = 4'(less_one({6'd0, word1[3:0]}));
    timing.four_activate_window = 6'(less_one({4'd0, word1[9:4]}));
    timing.column_to_column = 4'(less_one(ccd));
    timing.read_to_write = 6'(less_one({4'd0, word1[25:20]}));
    timing.write_to_read = (write_to_read > 10'd127) ? 7'd127 : write_to_read[6:0];
    timing.read_bank_gap = (read_gap > 10'd127) ? 7'd127 : read_gap[6:0];
    timing.write_bank_gap = (write_gap > 10'd127) ? 7'd127 : write_gap[6:0];
    timing.precharge = 6'(less_one({4'd0, word0[11:6]}));
    timing.row_active = 7'(less_one({3'd0, word0[18:12]}));
    timing.refresh_cycle = less_one(word3[23:14]);
    timing.self_refresh_exit = less_one(word2[28:19]);

    // Make refresh due early enough to close every row that it finds open. A row gets tRAS for its column
    // command and is then closed by PREab, and the banks take the longest bank gap or tRP more. Five cycles cover
    // the command and DFI registers and the input register of dfi_init_complete.
    settle = {3'd0, (timing.read_bank_gap > timing.write_bank_gap) ? timing.read_bank_gap : timing.write_bank_gap};
    if (settle < {4'd0, word0[11:6]}) begin
      settle = {4'd0, word0[11:6]};
    end
    if (settle < 10'd2) begin
      settle = 10'd2;
    end
    closing = {3'd0, timing.row_active} + 10'd1 + settle + 10'd5;
    timing.refresh_interval = (word3[13:0] > {4'd0, closing}) ? word3[13:0] - {4'd0, closing} : 14'd0;
    timing.write_tap = 6'(write_tap);
    timing.read_tap = word2[18:13];
    return timing;
  endfunction

  localparam timing_t TIMING_A_DEFAULT = derive_timing(TIMING_A_WORD0, TIMING_A_WORD1, TIMING_A_WORD2, TIMING_A_WORD3,
                                                       derive_row_cycles(TIMING_A_WORD0, TIMING_A_WORD2));

  // Gray code of a pointer
  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    value[2] = value[3] ^ gray[2];
    value[1] = value[2] ^ gray[1];
    value[0] = value[1] ^ gray[0];
    return value;
  endfunction

endpackage
