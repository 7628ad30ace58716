  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  // front end
  input  logic [63:0] lane0_rx_data,
  input  logic lane0_rx_valid,
  output logic lane0_sync,
  output logic lane0_slip,

  input  logic [63:0] lane1_rx_data,
  input  logic lane1_rx_valid,
  output logic lane1_sync,
  output logic lane1_slip,

  input  logic [63:0] lane2_rx_data,
  input  logic lane2_rx_valid,
  output logic lane2_sync,
  output logic lane2_slip,

  input  logic [63:0] lane3_rx_data,
  input  logic lane3_rx_valid,
  output logic lane3_sync,
  output logic lane3_slip,

  output logic [3:0] trigger,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail
