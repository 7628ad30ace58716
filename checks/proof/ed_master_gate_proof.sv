module ed_master_gate_proof #(
  parameter int LANE = 0
) (
  input  logic rst_n,
  input  logic test_mode,
  input  logic [3:0] lane_enable,
  input  logic [3:0] lane_disabled,
  input  logic [3:0] window_start,
  input  logic [3:0] snapshot_bus_start,
  input  logic [3:0] loader_bus_start,
  input  logic request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0] lreg_ack,
  input  logic [127:0] lreg_rdata
);

  logic clk = 1'b0;
  logic clk_before;
  logic past_valid = 1'b0;
  logic rising;
  logic low;
  logic enable;
  logic closed;
  logic closed_before = 1'b0;
  logic [`REGISTER_BITS-1:0] registers;
  logic [`REGISTER_BITS-1:0] registers_before;

  logic done;
  logic disabled_access;
  logic busy;
  logic lreg_req;
  logic own_answer;
  logic seen_transfer;
  logic seen_own;

  // Each solver step is half a clock period, so that the gate latches of the
  // unit are seen as the cell has them. The clock starts low.
  always @($global_clock) begin
    clk <= !clk;
    clk_before <= clk;
    past_valid <= 1'b1;
  end

  // The master of lane LANE runs on the ungated clock. The proof script makes
  // every flop of the unit drive the port registers, and the state named
  // below a port.
  ed_bus_master u_master (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lane_enable(lane_enable[LANE]),
    .lane_disabled(lane_disabled[LANE]),
    .host_start(window_start[LANE]),
    .snapshot_start(snapshot_bus_start[LANE]),
    .loader_start(loader_bus_start[LANE]),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .done(done),
    .host_done(),
    .rdata(),
    .disabled_access(disabled_access),
    .busy(busy),
    .lreg_req(lreg_req),
    .lreg_write(),
    .lreg_addr(),
    .lreg_wdata(),
    .lreg_ack(lreg_ack[LANE]),
    .lreg_rdata(lreg_rdata[32 * LANE +: 32]),
    .registers(registers),
    .own_answer(own_answer)
  );

  // enable of gen_master[LANE].u_master_gate in the top
  assign enable = window_start[LANE] || snapshot_bus_start[LANE] || loader_bus_start[LANE] || busy || !rst_n;

  // A cycle is judged in its low half, where its inputs are settled and the
  // gate's latch takes the enable, and the edge that ends it follows.
  assign rising = past_valid & clk & !clk_before;
  assign low = past_valid & !clk & rst_n;
  assign closed = low & !enable & !test_mode;

  always @($global_clock) begin
    closed_before <= closed;
    registers_before <= registers;
  end

  // environment
  always @($global_clock) begin
    if (!past_valid) begin
      assume (!rst_n);
    end

    // Inputs come from flops on the core clock, so they change only at its
    // rising edge. The reset is released only in the low half of the clock.
    if (past_valid & !rising) begin
      assume ({test_mode, lane_enable, lane_disabled, window_start, snapshot_bus_start, loader_bus_start,
               request_write, request_addr, request_wdata, lreg_ack, lreg_rdata}
              == $past({test_mode, lane_enable, lane_disabled, window_start, snapshot_bus_start, loader_bus_start,
                        request_write, request_addr, request_wdata, lreg_ack, lreg_rdata}));
    end
    if (past_valid & rst_n & !$past(rst_n)) begin
      assume (!clk);
    end
  end

  // gate rule
  always @($global_clock) begin
    if (rising & rst_n & closed_before) begin
      held: assert (registers == registers_before);
    end
  end

  // answer
  always @($global_clock) begin
    if (low) begin
      answered_own: assert (!disabled_access || done);
    end
  end

  // history since the reset, for the witnesses
  always @($global_clock) begin
    if (!rst_n) begin
      seen_transfer <= 1'b0;
      seen_own <= 1'b0;
    end else if (low) begin
      seen_transfer <= seen_transfer | lreg_req;
      seen_own <= seen_own | own_answer;
    end
  end

  // witnesses
  always @($global_clock) begin
    if (low) begin
      closed_after_transfer: cover (closed & seen_transfer);
      closed_after_own: cover (closed & seen_own);
    end
  end

endmodule
