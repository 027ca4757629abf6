// SEC-DED decoder for eight beats

module raim_secded_dec
  import raim_channel_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         beats_valid,
  input  logic [319:0] beats,
  output logic         half_valid,
  output logic [255:0] half_data,
  output logic [1:0]   half_status
);

  logic         syndrome_valid;
  logic [255:0] syndrome_data;
  logic [63:0]  syndrome;
  logic [255:0] corrected_data;
  logic [7:0]   beat_corrected;
  logic [7:0]   beat_uncorrectable;

  // Stage 1: syndromes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= beats_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 8; beat++) begin
      syndrome_data[32*beat +: 32] <= beats[40*beat +: 32];
      syndrome[8*beat +: 8] <= beats[40*beat + 32 +: 8] ^ secded_check(beats[40*beat +: 32]);
    end
  end

  // Stage 2: correct single errors, flag the rest
  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      logic [7:0] beat_syndrome;
      logic       data_match;
      logic       check_match;
      beat_syndrome = syndrome[8*beat +: 8];
      data_match = 1'b0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        corrected_data[32*beat + bit_index] = syndrome_data[32*beat + bit_index] ^ (beat_syndrome == SECDED_COLUMN[bit_index]);
        data_match = data_match | (beat_syndrome == SECDED_COLUMN[bit_index]);
      end
      check_match = 1'b0;
      for (int check_index = 0; check_index < 8; check_index++) begin
        check_match = check_match | (beat_syndrome == (8'd1 << check_index));
      end
      beat_corrected[beat] = data_match | check_match;
      beat_uncorrectable[beat] = (beat_syndrome != 8'd0) & ~data_match & ~check_match;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= syndrome_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_data <= corrected_data;
    if (|beat_uncorrectable) begin
      half_status <= STATUS_UNCORRECTABLE;
    end else if (|beat_corrected) begin
      half_status <= STATUS_CORRECTED;
    end else begin
      half_status <= STATUS_OK;
    end
  end

endmodule
