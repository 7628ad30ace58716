module bungay_ed_128k #(
  parameter int BANK_WORDS = 1024
) (
`include "bungay_ed_ports.svh"
);

`define ED_LANE_MODULE ed_lane_128k
`include "bungay_ed_body.svh"
`undef ED_LANE_MODULE

endmodule
