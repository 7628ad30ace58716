  input  logic clk,
  input  logic rst_n,

  // front end
  input  logic [63:0] rx_data,
  input  logic rx_valid,
  output logic sync,
  output logic slip,

  // control
  input  logic enable,
  output logic disabled,
  input  logic snapshot,

  // lane register bus
  input  logic lreg_req,
  input  logic lreg_write,
  input  logic [11:0] lreg_addr,
  input  logic [31:0] lreg_wdata,
  output logic lreg_ack,
  output logic [31:0] lreg_rdata,

  // events
  output logic event_valid,
  output logic [1:0] event_code,
  output logic [POSITION_WIDTH-1:0] event_position,
  output logic [6:0] event_errors,
  output logic trigger,

  // memory bist
  input  logic mbist_enable,
  input  logic mbist_req,
  input  logic mbist_write,
  input  logic [ADDRESS_WIDTH-1:0] mbist_addr,
  input  logic mbist_data,
  input  logic mbist_clear,
  output logic [1:0] mbist_fail,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
