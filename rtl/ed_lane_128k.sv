module ed_lane_128k #(
  parameter int MATCH_UNITS = ed_pkg::MATCH_UNITS,
  parameter int BANK_WORDS = 1024,
  localparam int ADDRESS_WIDTH = $clog2(BANK_WORDS),
  localparam int POSITION_WIDTH = ADDRESS_WIDTH + 7
) (
`include "ed_lane_ports.svh"
);

`define ED_LANE_BANK ed_sram_1024x64
`include "ed_lane_body.svh"
`undef ED_LANE_BANK

endmodule
