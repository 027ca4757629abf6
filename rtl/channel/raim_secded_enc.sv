// SEC-DED encoder for eight beats

module raim_secded_enc
  import raim_channel_pkg::*;
(
  input  logic [255:0] data,
  output logic [319:0] beats
);

  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      beats[40*beat +: 32] = data[32*beat +: 32];
      beats[40*beat + 32 +: 8] = secded_check(data[32*beat +: 32]);
    end
  end

endmodule
