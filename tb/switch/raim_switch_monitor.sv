// Clock pulse monitor

module raim_switch_monitor #(
  parameter string PIN = "clock",
  parameter bit LISTED = 1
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
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  realtime width;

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
    record = pulse_register(partition, PIN, LISTED);
  end

  // Measure each pulse between two known edges
  // A listed pin gives the table every pulse. Any other pin only a new narrowest one or a narrow one, which keeps
  // the thousands of sink monitors cheap.
  always @(clock) begin
    width = $realtime - last_edge;
    if (clock === 1'b1 && last_value === 1'b0) begin
      if (started && (LISTED || width < narrowest_low || width < pulse_limit_ns)) begin
        pulse_seen(record, 0, width);
        if (width < narrowest_low) narrowest_low = width;
      end
      started = 1;
    end else if (clock === 1'b0 && last_value === 1'b1) begin
      if (started && (LISTED || width < narrowest_high || width < pulse_limit_ns)) begin
        pulse_seen(record, 1, width);
        if (width < narrowest_high) narrowest_high = width;
      end
    end else if (started && clock !== 1'b0 && clock !== 1'b1) begin
      pulse_unknown(record);
    end
    last_edge = $realtime;
    last_value = clock;
  end

endmodule
