// Copy of the block's fabric outputs and DFI grades into the bench package's variables, which the bench classes read
module raim_tb_port_copy (
  input  logic            fab_req_ready,
  input  logic            fab_rsp_valid,
  input  logic [7:0]      fab_rsp_tag,
  input  logic [1:0]      fab_rsp_status,
  input  logic [511:0]    fab_rsp_data,
  input  logic [7:0][4:0] dfi_frequency
);

  import raim_tb_pkg::*;

  always_comb begin
    dut_fab_req_ready = fab_req_ready;
    dut_fab_rsp_valid = fab_rsp_valid;
    dut_fab_rsp_tag = fab_rsp_tag;
    dut_fab_rsp_status = fab_rsp_status;
    dut_fab_rsp_data = fab_rsp_data;
    dut_dfi_frequency = dfi_frequency;
  end

endmodule
