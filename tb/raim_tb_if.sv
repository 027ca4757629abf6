// Testbench fabric and reset signals
interface raim_tb_if;

  logic clk_fab;
  logic clk_mem_a;
  logic clk_mem_b;

  // Resets
  logic rst_fab_n;
  logic [7:0] rst_ch_n;

  // Fabric request
  logic fab_req_valid;
  logic [1:0] fab_req_op;
  logic [39:0] fab_req_addr;
  logic [7:0] fab_req_tag;
  logic [511:0] fab_req_data;

  // Fabric response
  logic fab_rsp_ready;

endinterface
