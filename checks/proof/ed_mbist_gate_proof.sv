module ed_mbist_gate_proof (
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable_sync,
  input  logic host_idle,
  input  logic [3:0] lane_disabled,
  input  logic log_idle,
  input  logic [7:0] lane_fail,
  input  logic [127:0] log_captured
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] CLEAR = 4'd4;
  localparam logic [3:0] MARCH = 4'd5;
  localparam logic [3:0] DRAIN = 4'd6;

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

  logic bist_entry;
  logic busy;
  logic test_enable;
  logic test_req;
  logic test_data;
  logic test_clear;
  logic [`PROOF_ADDRESS_WIDTH-1:0] test_addr;
  logic [3:0] state;
  logic read_late;
  logic read_later;
  logic expect_late;
  logic expect_later;
  logic seen_entry;
  logic seen_wait;

  // Each solver step is half a clock period, so that the gate latches of the
  // unit are seen as the cell has them. The clock starts low.
  always @($global_clock) begin
    clk <= !clk;
    clk_before <= clk;
    past_valid <= 1'b1;
  end

  // The unit runs on the ungated clock. The proof script makes every flop of
  // the unit drive the port registers, and the state named below a port.
  ed_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable_sync(enable_sync),
    .mbist_done(),
    .mbist_fail(),
    .status(),
    .host_idle(host_idle),
    .lane_disabled(lane_disabled),
    .log_idle(log_idle),
    .bist_mode(),
    .bist_clock(),
    .bist_entry(bist_entry),
    .busy(busy),
    .test_enable(test_enable),
    .test_req(test_req),
    .test_write(),
    .test_addr(test_addr),
    .test_data(test_data),
    .test_clear(test_clear),
    .log_read(),
    .lane_fail(lane_fail),
    .log_captured(log_captured),
    .registers(registers),
    .state(state),
    .read_late(read_late),
    .read_later(read_later),
    .expect_late(expect_late),
    .expect_later(expect_later)
  );

  // enable of u_mbist_gate in the top, whose enable_sync comes from the
  // synchronizer on the ungated clock
  assign enable = enable_sync || busy || !rst_n;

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
      assume ({test_mode, enable_sync, host_idle, lane_disabled, log_idle, lane_fail, log_captured}
              == $past({test_mode, enable_sync, host_idle, lane_disabled, log_idle, lane_fail, log_captured}));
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

  // idle state
  always @($global_clock) begin
    if (low) begin
      bist_states: assert (!test_enable || state == CLEAR || state == MARCH || state == DRAIN);
      access_states: assert (!test_req || state == MARCH || state == DRAIN);
      idle_quiet: assert (state != IDLE || !(test_enable | test_req | test_clear | bist_entry));
      idle_collar: assert (state != IDLE || !(read_late | read_later));
      idle_expect: assert (state != IDLE || (expect_late == test_data && expect_later == test_data));
    end
  end

  // history since the reset, for the witnesses
  always @($global_clock) begin
    if (!rst_n) begin
      seen_entry <= 1'b0;
      seen_wait <= 1'b0;
    end else if (low) begin
      seen_entry <= seen_entry | bist_entry;
      seen_wait <= seen_wait | (state == IDLE && busy);
    end
  end

  // witnesses
  always @($global_clock) begin
    if (low) begin
      closed_after_entry: cover (closed & seen_entry);
      closed_after_wait: cover (closed & seen_wait);
    end
  end

endmodule
