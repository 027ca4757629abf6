// DFI port registers

module raim_dfi
  import raim_channel_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // Sequencer
  input  logic         command_valid,
  input  command_t     command_kind,
  input  logic [28:0]  command_address,
  input  logic [5:0]   read_tap,
  input  logic         dram_reset_n,
  input  logic         init_start,
  input  logic         frequency,
  output logic         init_complete,

  // Write and read beats
  input  logic         write_valid,
  input  logic [319:0] write_beats,
  output logic         read_valid,
  output logic [319:0] read_beats,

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

  logic [2:0]  bank_group;
  logic [1:0]  bank;
  logic [5:0]  column;
  logic [17:0] row;
  logic [13:0] first_phase;
  logic [13:0] second_phase;
  logic        read_now;
  logic [62:0] read_history;
  logic [63:0] read_taps;
  logic        read_tap_now;
  logic        read_tap_late;

  // Split the DRAM line address
  assign bank_group = command_address[2:0];
  assign bank = command_address[4:3];
  assign column = command_address[10:5];
  assign row = command_address[28:11];

  // Encode the command on phases 0 and 1
  always_comb begin
    first_phase = 14'd0;
    second_phase = 14'd0;
    case (command_kind)
      COMMAND_ACTIVATE: begin
        first_phase = {3'd0, bank_group, bank, row[3:0], 2'b00};
        second_phase = row[17:4];
      end
      COMMAND_READ: begin
        first_phase = {3'd0, bank_group, bank, 1'b0, 5'h1D};
        second_phase = {3'd0, 1'b1, 4'd0, column};
      end
      COMMAND_WRITE: begin
        first_phase = {3'd0, bank_group, bank, 1'b0, 5'h0D};
        second_phase = {3'd0, 1'b1, 4'd0, column};
      end
      COMMAND_PRECHARGE_ALL: begin
        first_phase = {9'd0, 5'h0B};
      end
      COMMAND_REFRESH: begin
        first_phase = {9'd0, 5'h13};
      end
      COMMAND_SELF_REFRESH_ENTRY: begin
        first_phase = {9'd0, 5'h17};
      end
      COMMAND_SELF_REFRESH_EXIT: begin
        first_phase = {9'd0, 5'h1B};
      end
      default: begin
        first_phase = 14'd0;
      end
    endcase
  end

  // Expect read data RL cycles after each RDA
  assign read_now = command_valid & (command_kind == COMMAND_READ);

  // Clear the history at SRE, by which time every read has returned. The grade change that follows moves the tap,
  // and an older RDA still in the history would reach the new tap and raise dfi_rddata_en with no read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_history <= 63'd0;
      read_tap_late <= 1'b0;
    end else begin
      if (command_valid & (command_kind == COMMAND_SELF_REFRESH_ENTRY)) begin
        read_history <= 63'd0;
      end else begin
        read_history <= {read_history[61:0], read_now};
      end
      read_tap_late <= read_tap_now;
    end
  end

  // Tap RL cycles back, where RL 0 takes the RDA in the command register
  assign read_taps = {read_history, read_now};
  assign read_tap_now = read_taps[read_tap];

  // Output registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dfi_address <= 56'd0;
      dfi_cs_n <= 4'hF;
      dfi_wrdata_en <= 4'h0;
      dfi_rddata_en <= 4'h0;
      dfi_reset_n <= 1'b0;
      dfi_init_start <= 1'b0;
      dfi_frequency <= 5'd0;
    end else begin
      dfi_address <= command_valid ? {28'd0, second_phase, first_phase} : 56'd0;
      dfi_cs_n <= command_valid ? 4'b1110 : 4'b1111;
      dfi_wrdata_en <= {4{write_valid}};
      dfi_rddata_en <= {4{read_tap_now | read_tap_late}};
      dfi_reset_n <= dram_reset_n;
      dfi_init_start <= init_start;
      dfi_frequency <= {4'd0, frequency};
    end
  end

  always_ff @(posedge clk) begin
    dfi_wrdata <= write_beats;
  end

  // Input registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      init_complete <= 1'b0;
    end else begin
      read_valid <= dfi_rddata_valid[0];
      init_complete <= dfi_init_complete;
    end
  end

  always_ff @(posedge clk) begin
    read_beats <= dfi_rddata;
  end

endmodule
