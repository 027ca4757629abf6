// Crossing FIFO of eight entries

module raim_xfifo
  import raim_channel_pkg::*;
#(
  parameter int SECTION_WIDTH = 32,
  parameter int SECTIONS = 1,
  parameter int WRITE_SYNC_STAGES = 2,
  parameter int READ_SYNC_STAGES = 3
) (
  input  logic                              test_enable,

  // Write side
  input  logic                              clk_write,
  input  logic                              reset_write_n,
  input  logic                              clear_write,
  input  logic [SECTIONS-1:0]               write_enable,
  input  logic [SECTIONS*SECTION_WIDTH-1:0] write_data,
  input  logic                              write_advance,
  input  logic                              write_hold,
  input  logic                              publish,
  output logic [3:0]                        write_pointer,
  output logic [3:0]                        write_side_read_pointer,

  // Read side
  input  logic                              clk_read,
  input  logic                              reset_read_n,
  input  logic                              clear_read,
  input  logic                              read_section,
  input  logic                              read_previous,
  input  logic                              read_advance,
  output logic [SECTION_WIDTH-1:0]          read_data,
  output logic [3:0]                        read_pointer,
  output logic [3:0]                        read_side_write_pointer
);

  logic [SECTION_WIDTH-1:0] section_data [SECTIONS];
  logic [3:0] publish_target;
  logic [3:0] visible_pointer;
  logic [3:0] visible_gray;
  logic       holding;
  logic [3:0] publish_base;
  logic [3:0] publish_target_next;
  logic       holding_next;
  logic       holding_kept;
  logic       visible_step;
  logic [3:0] visible_gray_at_read;
  logic [3:0] read_gray;
  logic [2:0] previous_address;
  logic [2:0] read_address;
  logic [3:0] read_gray_at_write;

  // Store each entry section on its own gated clock
  for (genvar section = 0; section < SECTIONS; section++) begin : g_section
    logic [SECTION_WIDTH-1:0] stored [8];

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic                     clk_entry;
      logic [SECTION_WIDTH-1:0] word;

      raim_clk_gate u_gate (
        .clk         (clk_write),
        .enable      (write_enable[section] & (write_pointer[2:0] == entry)),
        .test_enable (test_enable),
        .clk_gated   (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        word <= write_data[section*SECTION_WIDTH +: SECTION_WIDTH];
      end

      assign stored[entry] = word;
    end

    assign section_data[section] = stored[read_address];
  end

  // Hold entries from the first held one until a publish
  assign holding_kept = holding & ~publish;
  assign publish_base = publish ? write_pointer : publish_target;

  always_comb begin
    publish_target_next = publish_base;
    holding_next = holding_kept;
    if (write_advance) begin
      if (write_hold | holding_kept) begin
        holding_next = 1'b1;
      end else begin
        publish_target_next = write_pointer + 4'd1;
      end
    end
  end

  // Step while behind the target, or when the target moves this cycle
  assign visible_step = (visible_pointer != publish_target)
                        | (publish & (write_pointer != publish_target))
                        | (write_advance & ~write_hold & ~holding_kept);

  // Move the visible pointer one step a cycle, so that its Gray code changes one bit at a time
  always_ff @(posedge clk_write or negedge reset_write_n) begin
    if (!reset_write_n) begin
      write_pointer <= 4'd0;
      publish_target <= 4'd0;
      visible_pointer <= 4'd0;
      visible_gray <= 4'd0;
      holding <= 1'b0;
    end else if (clear_write) begin
      write_pointer <= 4'd0;
      publish_target <= 4'd0;
      visible_pointer <= 4'd0;
      visible_gray <= 4'd0;
      holding <= 1'b0;
    end else begin
      if (write_advance) begin
        write_pointer <= write_pointer + 4'd1;
      end
      publish_target <= publish_target_next;
      holding <= holding_next;
      if (visible_step) begin
        visible_pointer <= visible_pointer + 4'd1;
        visible_gray <= to_gray(visible_pointer + 4'd1);
      end
    end
  end

  // Visible pointer into the read clock
  raim_sync #(.WIDTH(4), .STAGES(READ_SYNC_STAGES)) u_write_pointer_sync (
    .clk     (clk_read),
    .reset_n (reset_read_n),
    .d       (visible_gray),
    .q       (visible_gray_at_read)
  );

  assign read_side_write_pointer = from_gray(visible_gray_at_read);

  // Read pointer, and the entry before it for a reader that frees an entry before its last section
  always_ff @(posedge clk_read or negedge reset_read_n) begin
    if (!reset_read_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      previous_address <= 3'd7;
    end else if (clear_read) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      previous_address <= 3'd7;
    end else if (read_advance) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
      previous_address <= read_pointer[2:0];
    end
  end

  assign read_address = read_previous ? previous_address : read_pointer[2:0];

  // Read pointer into the write clock
  raim_sync #(.WIDTH(4), .STAGES(WRITE_SYNC_STAGES)) u_read_pointer_sync (
    .clk     (clk_write),
    .reset_n (reset_write_n),
    .d       (read_gray),
    .q       (read_gray_at_write)
  );

  assign write_side_read_pointer = from_gray(read_gray_at_write);

  // Read the entry at the read pointer
  if (SECTIONS > 1) begin : g_select
    assign read_data = section_data[read_section];
  end else begin : g_single
    assign read_data = section_data[0];
  end

endmodule
