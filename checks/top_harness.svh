// bungay_ed with its clocks, resets and a register-port host, included by
// the project's own top-level checks

  // clk_core's period: the 120 MHz part's unless CORE_PERIOD_NS gives the
  // grade's (7.5 at 133 MHz)
`ifdef CORE_PERIOD_NS
  localparam real CORE_PERIOD = `CORE_PERIOD_NS;
`else
  localparam real CORE_PERIOD = 8.333;
`endif
  localparam real REG_PERIOD = 20.0;
  localparam int ACK_TIMEOUT = 400;

  localparam logic [31:0] ID = 32'h0000;
  localparam logic [31:0] REG_STATUS = 32'h0004;
  localparam logic [31:0] CONTROL = 32'h0008;
  localparam logic [31:0] LANE_STATUS = 32'h000C;
  localparam logic [31:0] LOG_STATUS = 32'h0300;
  localparam logic [31:0] MBIST_STATUS = 32'h0400;
  localparam logic [31:0] LANE_WINDOW = 32'h1000;
  localparam logic [31:0] L_STATUS = 32'h004;
  localparam logic [31:0] L_SEARCH = 32'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4245_4431;

  logic clk_core = 0;
  logic clk_reg = 0;
`ifdef RESET_AT_ZERO
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
`else
  logic rst_core_n = 1'bx;
  logic rst_reg_n = 1'bx;
`endif
  logic [63:0] lane0_rx_data = 'x;
  logic [63:0] lane1_rx_data = 'x;
  logic [63:0] lane2_rx_data = 'x;
  logic [63:0] lane3_rx_data = 'x;
  logic lane0_rx_valid = 0;
  logic lane1_rx_valid = 0;
  logic lane2_rx_valid = 0;
  logic lane3_rx_valid = 0;
  logic lane0_sync;
  logic lane1_sync;
  logic lane2_sync;
  logic lane3_sync;
  logic lane0_slip;
  logic lane1_slip;
  logic lane2_slip;
  logic lane3_slip;
  logic [3:0] trigger;
  logic reg_req = 0;
  logic reg_write = 'x;
  logic [31:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = 'x;
  logic [19:0] scan_out;
  logic mbist_en = 0;
  logic mbist_done;
  logic mbist_fail;

  int failures = 0;

  bungay_ed dut (.*);

  // clocks start with different phases
  initial begin
    #4.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #13.0;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // both resets fall at 1 ns, or are low from time 0 without a falling edge
  // (RESET_AT_ZERO), and rise after their minimum lengths (6 clk_core
  // cycles, 4 clk_reg cycles)
  task automatic reset_both();
`ifndef RESET_AT_ZERO
    #1.0;
    rst_core_n = 0;
    rst_reg_n = 0;
`endif
    fork
      #(6 * CORE_PERIOD) rst_core_n = 1;
      #(4 * REG_PERIOD) rst_reg_n = 1;
    join
  endtask

  task automatic fail(string message);
    failures++;
    $display("%t check: %s", $realtime, message);
  endtask

  // one register transfer: request after a clk_reg edge, held until reg_ack
  task automatic register_access(input logic write, input logic [31:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    #1.0;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    read_data = reg_rdata;
    #1.0;
    reg_req = 0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    if (cycles >= ACK_TIMEOUT)
      fail($sformatf("no reg_ack for %s of 0x%08h", write ? "write" : "read", address));
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] mask,
                             input logic [31:0] expected);
    logic [31:0] value;
    register_access(0, address, 'x, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read 0x%08h: 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected, mask));
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1, address, data, ignored);
  endtask

  // core ready through REG_STATUS, at most 50 reads
  task automatic wait_core_ready();
    logic [31:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      register_access(0, REG_STATUS, 'x, value);
      if (value === 32'h1)
        return;
    end
    fail("REG_STATUS never reads core ready");
  endtask
