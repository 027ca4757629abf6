// Top-level constants
package raim_pkg;

  // GF array width in byte lanes
  localparam int GF_LANES = 32;

  // Line and bus widths
  localparam int LINE_BITS = 512;
  localparam int HALF_BITS = 256;
  localparam int ADDR_BITS = 40;
  localparam int STRIPE_BITS = 29;
  localparam int TAG_BITS = 8;
  localparam int ID_BITS = 10;
  localparam int CHANNELS = 8;

  // Stores
  localparam int ENTRIES = 64;
  localparam int SLOTS = 64;
  localparam int TRACKS = 128;
  localparam int QUEUE_LINES = 128;

  // Response queue reserve under sustained reads, the longest that a response waits for it, and the healthy reads
  // outstanding below which it is not gathered
  localparam int RESERVE_LINES = 64;
  localparam int RESERVE_WAIT = 96;
  localparam int RESERVE_READS = 32;

  // Healthy reads parked at each channel bus while its partition has no request credit
  localparam int PARK_DEPTH = 28;

  // Credits
  localparam int REQ_CREDITS = 8;
  localparam int LANDING_SLOTS = 2;

  // Write gathering window, in ticks of 8 cycles
  localparam int WINDOW_TICKS = 4;

  // Fabric reset sequence
  localparam int DRAIN_SETTLE = 16;
  localparam int INTERNAL_RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 8;

  // Request opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CFG_WRITE = 2'd2;
  localparam logic [1:0] OP_CFG_READ = 2'd3;

  // Response status
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_CORRECTED = 2'd1;
  localparam logic [1:0] ST_REBUILT = 2'd2;
  localparam logic [1:0] ST_ERROR = 2'd3;

  // Channel states
  localparam logic [1:0] CH_HEALTHY = 2'd0;
  localparam logic [1:0] CH_ERASED = 2'd1;
  localparam logic [1:0] CH_REPLACED = 2'd2;

  // Line roles within a stripe, counted from the rotation
  localparam logic [2:0] ROLE_P = 3'd0;
  localparam logic [2:0] ROLE_Q = 3'd1;

  // Power-on timing words of grades A and B
  localparam logic [31:0] TA0_DEFAULT = {6'd0, 7'd39, 7'd26, 6'd13, 6'd13};
  localparam logic [31:0] TA1_DEFAULT = {6'd0, 6'd8, 6'd4, 4'd2, 6'd8, 4'd2};
  localparam logic [31:0] TA2_DEFAULT = {3'd0, 10'd244, 6'd12, 6'd12, 7'd52};
  localparam logic [31:0] TA3_DEFAULT = {8'd0, 10'd236, 14'd3120};
  localparam logic [31:0] TB0_DEFAULT = {6'd0, 7'd29, 7'd20, 6'd10, 6'd10};
  localparam logic [31:0] TB1_DEFAULT = {6'd0, 6'd7, 6'd3, 4'd2, 6'd8, 4'd2};
  localparam logic [31:0] TB2_DEFAULT = {3'd0, 10'd183, 6'd9, 6'd9, 7'd40};
  localparam logic [31:0] TB3_DEFAULT = {8'd0, 10'd177, 14'd2340};

  // Defined bits of the four timing words
  localparam logic [31:0] TIMING_MASK0 = 32'h03ff_ffff;
  localparam logic [31:0] TIMING_MASK1 = 32'h03ff_ffff;
  localparam logic [31:0] TIMING_MASK2 = 32'h1fff_ffff;
  localparam logic [31:0] TIMING_MASK3 = 32'h00ff_ffff;

  // Compare unsigned values by a tree of bit pairs, so that the compare does not run bit by bit
  function automatic logic below(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] less;
    logic [31:0] equal;
    for (int i = 0; i < 32; i++) begin
      less[i] = ~left[i] & right[i];
      equal[i] = ~(left[i] ^ right[i]);
    end
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        less[i] = less[i + width] | (equal[i + width] & less[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    below = less[0];
  endfunction

  // Multiply by g = 2 modulo 0x11D
  function automatic logic [7:0] gf_xtime(input logic [7:0] value);
    gf_xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  // Inverse of g^i, i = 0 to 5
  function automatic logic [7:0] gf_inv_pow(input logic [2:0] exponent);
    case (exponent)
      3'd0: gf_inv_pow = 8'h01;
      3'd1: gf_inv_pow = 8'h8e;
      3'd2: gf_inv_pow = 8'h47;
      3'd3: gf_inv_pow = 8'had;
      3'd4: gf_inv_pow = 8'hd8;
      3'd5: gf_inv_pow = 8'h6c;
      default: gf_inv_pow = 8'h00;
    endcase
  endfunction

  // Inverse of g^i + g^j for i != j, both 0 to 5
  function automatic logic [7:0] gf_inv_pair(input logic [2:0] first, input logic [2:0] second);
    logic [2:0] low;
    logic [2:0] high;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    case ({low, high})
      {3'd0, 3'd1}: gf_inv_pair = 8'hf4;
      {3'd0, 3'd2}: gf_inv_pair = 8'ha7;
      {3'd0, 3'd3}: gf_inv_pair = 8'h9d;
      {3'd0, 3'd4}: gf_inv_pair = 8'h72;
      {3'd0, 3'd5}: gf_inv_pair = 8'hed;
      {3'd1, 3'd2}: gf_inv_pair = 8'h7a;
      {3'd1, 3'd3}: gf_inv_pair = 8'hdd;
      {3'd1, 3'd4}: gf_inv_pair = 8'hc0;
      {3'd1, 3'd5}: gf_inv_pair = 8'h39;
      {3'd2, 3'd3}: gf_inv_pair = 8'h3d;
      {3'd2, 3'd4}: gf_inv_pair = 8'he0;
      {3'd2, 3'd5}: gf_inv_pair = 8'h60;
      {3'd3, 3'd4}: gf_inv_pair = 8'h90;
      {3'd3, 3'd5}: gf_inv_pair = 8'h70;
      {3'd4, 3'd5}: gf_inv_pair = 8'h48;
      default: gf_inv_pair = 8'h00;
    endcase
  endfunction

endpackage
