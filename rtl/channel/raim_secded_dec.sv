// SEC-DED decoder for eight beats

module raim_secded_dec
  import raim_channel_pkg::*;
(
  input  logic [319:0] beats,
  output logic [255:0] half_data,
  output logic [1:0]   half_status
);

  logic [7:0] beat_corrected;
  logic [7:0] beat_uncorrectable;

  // Correct single errors and flag the rest
  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      logic [7:0] syndrome;
      logic       data_match;
      logic       check_match;
      syndrome = beats[40*beat + 32 +: 8] ^ secded_check(beats[40*beat +: 32]);
      data_match = 1'b0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        half_data[32*beat + bit_index] = beats[40*beat + bit_index] ^ (syndrome == SECDED_COLUMN[bit_index]);
        data_match = data_match | (syndrome == SECDED_COLUMN[bit_index]);
      end
      check_match = 1'b0;
      for (int check_index = 0; check_index < 8; check_index++) begin
        check_match = check_match | (syndrome == (8'd1 << check_index));
      end
      beat_corrected[beat] = data_match | check_match;
      beat_uncorrectable[beat] = (syndrome != 8'd0) & ~data_match & ~check_match;
    end
  end

  // Status of the half
  always_comb begin
    if (|beat_uncorrectable) begin
      half_status = STATUS_UNCORRECTABLE;
    end else if (|beat_corrected) begin
      half_status = STATUS_CORRECTED;
    end else begin
      half_status = STATUS_OK;
    end
  end

endmodule
