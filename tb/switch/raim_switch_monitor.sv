// Clock pulse monitor

module raim_switch_monitor #(
  parameter string PIN = "clock"
) (
  input logic clock
);

  timeunit 1ns;
  timeprecision 1fs;

  import raim_switch_pkg::*;

  int partition = -1;
  int record;
  realtime last_edge = 0.0;
  logic last_value = 1'bx;
  bit started = 0;

  // Register with the pulse table under the partition's number
  initial begin : register_pin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 4 < path.len(); k++) begin
      if (path.substr(k, k + 3) == "u_ch") begin
        partition = path.getc(k + 4) - "0";
        break;
      end
    end
    record = pulse_register(partition, PIN);
  end

  // Measure each pulse between two known edges
  always @(clock) begin
    if (clock === 1'b1 && last_value === 1'b0) begin
      if (started) pulse_seen(record, 0, $realtime - last_edge);
      started = 1;
    end else if (clock === 1'b0 && last_value === 1'b1) begin
      if (started) pulse_seen(record, 1, $realtime - last_edge);
    end else if (started && clock !== 1'b0 && clock !== 1'b1) begin
      pulse_unknown(record);
    end
    last_edge = $realtime;
    last_value = clock;
  end

endmodule
