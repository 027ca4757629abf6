// Fabric reset controller
module raim_reset_ctrl
  import raim_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_fab_n,
  input  logic [CHANNELS-1:0]  rst_ch_n,
  input  logic                 test_mode,
  input  logic                 handover_idle,
  input  logic [CHANNELS-1:0]  stat_in_reset,
  input  logic [CHANNELS-1:0]  stat_wr_empty,
  output logic                 rst_port_n,
  output logic                 rst_internal_n,
  output logic                 stop,
  output logic                 power_on,
  output logic [CHANNELS-1:0]  channel_reset_event
);

  localparam logic [2:0] STATE_RUN = 3'd0;
  localparam logic [2:0] STATE_STOP = 3'd1;
  localparam logic [2:0] STATE_DRAIN = 3'd2;
  localparam logic [2:0] STATE_HOLD = 3'd3;
  localparam logic [2:0] STATE_RELEASE = 3'd4;

  // Drop ready and response valid as soon as the reset is asserted
  logic port_reset_synced;

  raim_sync u_sync_port (
    .clk     (clk),
    .reset_n (rst_fab_n),
    .d       (1'b1),
    .q       (port_reset_synced)
  );

  // Sample every reset in the fabric clock
  logic                fab_running;
  logic [CHANNELS-1:0] channel_running;

  raim_sync u_sync_fab (
    .clk   (clk),
    .reset_n (1'b1),
    .d     (rst_fab_n),
    .q     (fab_running)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sync_channel
    raim_sync u_sync_channel (
      .clk   (clk),
      .reset_n (1'b1),
      .d     (rst_ch_n[c]),
      .q     (channel_running[c])
    );
  end

  // Power-on: all nine resets low together
  logic                all_low;
  logic [CHANNELS-1:0] channel_running_q;

  assign all_low = ~fab_running & ~|channel_running;

  always_ff @(posedge clk) begin
    power_on <= all_low;
    channel_running_q <= channel_running;
  end

  // A channel reset alone erases its channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_reset_event[c] = channel_running_q[c] & ~channel_running[c] & ~all_low & ~power_on;
    end
  end

  // Stop, drain committed writes, reset, release
  logic [2:0]  state;
  logic [11:0] count;
  logic        drained;

  assign drained = &(stat_wr_empty | stat_in_reset);

  always_ff @(posedge clk) begin
    if (power_on) begin
      state <= STATE_HOLD;
      count <= '0;
    end else begin
      case (state)
        STATE_RUN: begin
          count <= '0;
          if (!fab_running) begin
            state <= STATE_STOP;
          end
        end
        STATE_STOP: begin
          count <= count + 12'd1;
          if (handover_idle) begin
            state <= STATE_DRAIN;
            count <= '0;
          end
        end
        // Wait with no cycle limit, because the PHY may return a read any number of cycles late and a committed
        // write can wait behind such reads in its partition
        STATE_DRAIN: begin
          if (count != 12'(DRAIN_SETTLE)) begin
            count <= count + 12'd1;
          end
          if (drained && count == 12'(DRAIN_SETTLE)) begin
            state <= STATE_HOLD;
            count <= '0;
          end
        end
        STATE_HOLD: begin
          if (count != 12'(INTERNAL_RESET_CYCLES)) begin
            count <= count + 12'd1;
          end
          if (fab_running && count == 12'(INTERNAL_RESET_CYCLES)) begin
            state <= STATE_RELEASE;
            count <= '0;
          end
        end
        default: begin
          count <= count + 12'd1;
          if (count == 12'(RELEASE_CYCLES)) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  // Hold the port after a reset until every running channel has finished its start
  logic channels_starting;

  always_ff @(posedge clk) begin
    if (power_on || state == STATE_HOLD) begin
      channels_starting <= 1'b1;
    end else if ((stat_in_reset & channel_running_q) == '0) begin
      channels_starting <= 1'b0;
    end
  end

  logic internal_reset_q;

  always_ff @(posedge clk) begin
    internal_reset_q <= ~power_on & (state != STATE_HOLD);
    stop <= power_on | (state != STATE_RUN) | ~fab_running | channels_starting;
  end

  // Hold both clears inactive in test mode, because their registers are chain stages and would clear the
  // top's flops while they shift
  assign rst_port_n = port_reset_synced | test_mode;
  assign rst_internal_n = internal_reset_q | test_mode;

endmodule
