`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int TAIL = 64;
  localparam real PERIOD = 40.0;

  logic clock = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int errors;

  // shift clock, 25 MHz on every clock pin
  always #(PERIOD / 2) clock = ~clock;

`ifdef SCAN_TOP
  bungay_ed dut (
    .clk_core(clock),
    .clk_reg(clock),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .lane0_rx_data('0),
    .lane0_rx_valid(1'b0),
    .lane0_sync(),
    .lane0_slip(),
    .lane1_rx_data('0),
    .lane1_rx_valid(1'b0),
    .lane1_sync(),
    .lane1_slip(),
    .lane2_rx_data('0),
    .lane2_rx_valid(1'b0),
    .lane2_sync(),
    .lane2_slip(),
    .lane3_rx_data('0),
    .lane3_rx_valid(1'b0),
    .lane3_sync(),
    .lane3_slip(),
    .trigger(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(),
    .mbist_fail()
  );
`else
  ed_lane dut (
    .clk(clock),
    .rst_n(1'b1),
    .rx_data('0),
    .rx_valid(1'b0),
    .sync(),
    .slip(),
    .enable(1'b0),
    .disabled(),
    .snapshot(1'b0),
    .lreg_req(1'b0),
    .lreg_write(1'b0),
    .lreg_addr('0),
    .lreg_wdata('0),
    .lreg_ack(),
    .lreg_rdata(),
    .event_valid(),
    .event_code(),
    .event_position(),
    .event_errors(),
    .trigger(),
    .mbist_enable(1'b0),
    .mbist_req(1'b0),
    .mbist_write(1'b0),
    .mbist_addr('0),
    .mbist_data(1'b0),
    .mbist_clear(1'b0),
    .mbist_fail(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // marker first, then 0110 repeated
  function automatic logic stream(int cycle);
    if (cycle < 0)
      return 1'bx;
    if (cycle < MARKER_BITS)
      return MARKER[MARKER_BITS - 1 - cycle];
    return ((cycle - MARKER_BITS) % 4 == 1) || ((cycle - MARKER_BITS) % 4 == 2);
  endfunction

  initial begin
    int value;
    int first_known [CHAINS];
    int chain_errors [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value) || value <= 0)
        $fatal(1, "scan: no length for chain %0d", chain);
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
      first_known[chain] = -1;
      chain_errors[chain] = 0;
    end
    $display("scan: a full load takes %0d shift cycles", longest);

    // scan_in changes at the falling edge, scan_out is read just before the next rising edge
    for (int cycle = 0; cycle < longest + MARKER_BITS + TAIL; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(cycle);
      @(posedge clock);
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle < length[chain] - 1 || cycle >= length[chain] + MARKER_BITS + TAIL - 1)
          continue;
        expected = stream(cycle - length[chain] + 1) ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (chain_errors[chain] < 3)
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          chain_errors[chain]++;
        end
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d, first known output after %0d shifts, %0d bits compared, %0d wrong",
               chain, length[chain], first_known[chain] + 1, MARKER_BITS + TAIL, chain_errors[chain]);
      if (chain_errors[chain] != 0 || first_known[chain] + 1 != length[chain])
        errors++;
    end
    if (errors != 0)
      $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
