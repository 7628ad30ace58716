  localparam int ADDRESS_WIDTH = $clog2(BANK_WORDS);
  localparam int POSITION_WIDTH = ADDRESS_WIDTH + 7;
  localparam int LENGTH_WIDTH = POSITION_WIDTH + 1;
  localparam int PATTERN_MAX_BITS = 128 * BANK_WORDS;

  import ed_pkg::*;

  // CONFIG holds the longest pattern where the pattern banks are deeper than
  // 512 words. With 512-word banks 0x0020 stays outside the map.
  localparam logic [31:0] CONFIG_VALUE = BANK_WORDS > 512 ? 32'(PATTERN_MAX_BITS) : 32'd0;

  // resets
  logic core_rst_sync_n;
  logic core_rst_n;
  logic reg_rst_sync_n;
  logic reg_rst_n;

  // register port crossing
  logic cross_req;
  logic cross_write;
  logic [14:2] cross_addr;
  logic cross_outside;
  logic [31:0] cross_wdata;
  logic core_ack;
  logic core_busy;
  logic core_ready;
  logic [31:0] core_rdata;

  // register file access
  logic access_take;
  logic access_start;
  logic access_write;
  logic [14:2] access_addr;
  logic access_outside;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic host_idle;

  // units
  logic [3:0] window_start;
  logic [3:0] window_done;
  logic [3:0] bus_done;
  logic [3:0][31:0] bus_rdata;
  logic [3:0] disabled_access;
  logic snapshot_command;
  logic snapshot_read;
  logic snapshot_done;
  logic [31:0] snapshot_rdata;
  logic snapshot_busy;
  logic snapshot_clk;
  logic [3:0] snapshot_bus_start;
  logic [11:0] snapshot_bus_addr;
  logic loader_start;
  logic loader_done;
  logic [31:0] loader_rdata;
  logic loader_busy;
  logic loader_clk;
  logic [3:0] load_skipped;
  logic [3:0] loader_bus_start;
  logic loader_bus_write;
  logic [11:0] loader_bus_addr;
  logic [31:0] loader_bus_wdata;
  logic host_request;
  logic snapshot_request;
  logic loader_request;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic log_start;
  logic log_done;
  logic [31:0] log_rdata;
  logic log_idle;
  logic log_busy;
  logic log_clk;
  logic log_read;
  logic [1:0][63:0] log_captured;
  logic [47:0] timestamp;
  logic time_load;
  logic [47:0] time_value;

  // memory bist
  logic mbist_en_sync;
  logic mbist_busy;
  logic mbist_clk;
  logic bist_mode;
  logic bist_clock;
  logic bist_entry;
  logic [31:0] mbist_status;
  logic test_enable;
  logic test_req;
  logic test_write;
  logic [ADDRESS_WIDTH-1:0] test_addr;
  logic test_data;
  logic test_clear;

  // lanes
  logic [3:0] lane_clk;
  logic [3:0] lane_gate_enable;
  logic [3:0] lane_enable;
  logic [3:0] lane_active;
  logic [3:0] lane_disabled;
  logic [3:0] lane_mask;
  logic [3:0] lane_snapshot;
  logic [3:0] lane_sync;
  logic [3:0] lane_slip;
  logic [3:0] lane_trigger;
  logic [3:0] lreg_req;
  logic [3:0] lreg_write;
  logic [3:0][11:0] lreg_addr;
  logic [3:0][31:0] lreg_wdata;
  logic [3:0] lreg_ack;
  logic [3:0][31:0] lreg_rdata;
  logic [3:0] event_valid;
  logic [3:0][1:0] event_code;
  logic [3:0][POSITION_WIDTH-1:0] event_position;
  logic [3:0][6:0] event_errors;
  logic [3:0][1:0] lane_mbist_fail;

  // log banks
  logic [1:0] log_mem_enable;
  logic [1:0] log_write_enable;
  logic [1:0] log_read_enable;
  logic [1:0][8:0] log_address;
  logic [63:0] log_write_data;
  logic [1:0][63:0] log_read_data;

  // reset release, bypassed in test mode so that scan controls the flops
  ed_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(1'b1),
    .q(core_rst_sync_n)
  );

  assign core_rst_n = test_mode ? rst_core_n : core_rst_sync_n;

  ed_sync u_reg_reset_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(1'b1),
    .q(reg_rst_sync_n)
  );

  assign reg_rst_n = test_mode ? rst_reg_n : reg_rst_sync_n;

  // register port and its crossing
  ed_reg_port u_reg_port (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_outside(cross_outside),
    .cross_wdata(cross_wdata),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .core_ready(core_ready),
    .core_rdata(core_rdata)
  );

  ed_reg_bridge u_reg_bridge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_outside(cross_outside),
    .cross_wdata(cross_wdata),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .core_ready(core_ready),
    .core_rdata(core_rdata),
    .access_take(access_take),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_outside(access_outside),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // register file and address decode
  ed_reg_file #(
    .CONFIG_VALUE(CONFIG_VALUE)
  ) u_reg_file (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .access_take(access_take),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_outside(access_outside),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .host_idle(host_idle),
    .window_start(window_start),
    .window_done(window_done),
    .window_rdata(bus_rdata),
    .disabled_access(disabled_access),
    .snapshot_command(snapshot_command),
    .snapshot_read(snapshot_read),
    .snapshot_done(snapshot_done),
    .snapshot_rdata(snapshot_rdata),
    .loader_start(loader_start),
    .loader_done(loader_done),
    .loader_rdata(loader_rdata),
    .load_skipped(load_skipped),
    .log_start(log_start),
    .log_done(log_done),
    .log_rdata(log_rdata),
    .lane_disabled(lane_disabled),
    .lane_sync(lane_sync),
    .lane_enable(lane_enable),
    .timestamp(timestamp),
    .time_load(time_load),
    .time_value(time_value),
    .bist_mode(bist_mode),
    .mbist_status(mbist_status)
  );

  assign lane_active = lane_enable & ~lane_disabled;

  // The host, the snapshot unit and the loader never start transfers in one
  // cycle, so one request choice serves every master.
  assign host_request = |window_start;
  assign snapshot_request = |snapshot_bus_start;
  assign loader_request = |loader_bus_start;
  assign request_write = (host_request && access_write) || (loader_request && loader_bus_write);
  assign request_addr = ({12{host_request}} & {access_addr[11:2], 2'b00})
    | ({12{snapshot_request}} & snapshot_bus_addr)
    | ({12{loader_request}} & loader_bus_addr);
  assign request_wdata = ({32{host_request}} & access_wdata) | ({32{loader_request}} & loader_bus_wdata);

  // Coarse gates stop a whole unit while it is idle. Each enable is the unit's
  // busy flag or any input that could move one of its registers; like the leaf
  // gates, they stay open during reset.

  // lane register bus masters
  for (genvar n = 0; n < 4; n++) begin : gen_master
    logic busy;
    logic master_clk;

    ed_clock_gate u_master_gate (
      .clk(clk_core),
      .enable(window_start[n] || snapshot_bus_start[n] || loader_bus_start[n] || busy || !core_rst_n),
      .test_enable(test_mode),
      .gated_clk(master_clk)
    );

    ed_bus_master u_master (
      .clk(master_clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .lane_enable(lane_enable[n]),
      .lane_disabled(lane_disabled[n]),
      .host_start(window_start[n]),
      .snapshot_start(snapshot_bus_start[n]),
      .loader_start(loader_bus_start[n]),
      .request_write(request_write),
      .request_addr(request_addr),
      .request_wdata(request_wdata),
      .done(bus_done[n]),
      .host_done(window_done[n]),
      .rdata(bus_rdata[n]),
      .disabled_access(disabled_access[n]),
      .busy(busy),
      .lreg_req(lreg_req[n]),
      .lreg_write(lreg_write[n]),
      .lreg_addr(lreg_addr[n]),
      .lreg_wdata(lreg_wdata[n]),
      .lreg_ack(lreg_ack[n]),
      .lreg_rdata(lreg_rdata[n])
    );
  end

  // counter snapshots
  ed_clock_gate u_snapshot_gate (
    .clk(clk_core),
    .enable(snapshot_command || snapshot_read || snapshot_busy || !core_rst_n),
    .test_enable(test_mode),
    .gated_clk(snapshot_clk)
  );

  ed_snapshot u_snapshot (
    .clk(snapshot_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .command(snapshot_command),
    .read(snapshot_read),
    .access_write(access_write),
    .access_offset(access_addr[7:2]),
    .done(snapshot_done),
    .rdata(snapshot_rdata),
    .busy(snapshot_busy),
    .lane_active(lane_active),
    .timestamp(timestamp),
    .lane_snapshot(lane_snapshot),
    .bus_start(snapshot_bus_start),
    .bus_addr(snapshot_bus_addr),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
  );

  // pattern loader
  ed_clock_gate u_loader_gate (
    .clk(clk_core),
    .enable(loader_start || bist_entry || loader_busy || !core_rst_n),
    .test_enable(test_mode),
    .gated_clk(loader_clk)
  );

  ed_loader #(
    .PATTERN_MAX_BITS(PATTERN_MAX_BITS),
    .LENGTH_WIDTH(LENGTH_WIDTH),
    .LOAD_WORD_WIDTH(LENGTH_WIDTH - 5)
  ) u_loader (
    .clk(loader_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(loader_start),
    .access_write(access_write),
    .access_offset(access_addr[7:2]),
    .access_wdata(access_wdata),
    .done(loader_done),
    .rdata(loader_rdata),
    .busy(loader_busy),
    .lane_active(lane_active),
    .bist_entry(bist_entry),
    .skipped(load_skipped),
    .bus_start(loader_bus_start),
    .bus_write(loader_bus_write),
    .bus_addr(loader_bus_addr),
    .bus_wdata(loader_bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
  );

  // error-event log
  ed_timestamp u_timestamp (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .load(time_load),
    .load_value(time_value),
    .timestamp(timestamp)
  );

  // A lane presents its last event in the cycle after its enable falls, while
  // its gate enable and mask are still high.
  ed_clock_gate u_log_gate (
    .clk(clk_core),
    .enable(|lane_mask || log_start || bist_entry || log_read || log_busy || !core_rst_n),
    .test_enable(test_mode),
    .gated_clk(log_clk)
  );

  ed_event_log #(
    .POSITION_WIDTH(POSITION_WIDTH)
  ) u_event_log (
    .clk(log_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_mask(lane_mask),
    .event_valid(event_valid),
    .event_code(event_code),
    .event_position(event_position),
    .event_errors(event_errors),
    .timestamp(timestamp),
    .start(log_start),
    .access_write(access_write),
    .access_offset(access_addr[7:2]),
    .access_wdata(access_wdata),
    .done(log_done),
    .rdata(log_rdata),
    .bist_mode(bist_mode),
    .bist_clear(bist_entry),
    .bist_read(log_read),
    .log_idle(log_idle),
    .busy(log_busy),
    .captured(log_captured),
    .mem_enable(log_mem_enable),
    .write_enable(log_write_enable),
    .read_enable(log_read_enable),
    .address(log_address),
    .write_data(log_write_data),
    .read_data(log_read_data)
  );

  // memory bist, with its enable synchronized on the ungated clock, since the
  // synchronized enable is what opens the unit's gate
  ed_sync u_mbist_en_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(mbist_en),
    .q(mbist_en_sync)
  );

  ed_clock_gate u_mbist_gate (
    .clk(clk_core),
    .enable(mbist_en_sync || mbist_busy || !core_rst_n),
    .test_enable(test_mode),
    .gated_clk(mbist_clk)
  );

  ed_mbist #(
    .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) u_mbist (
    .clk(mbist_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .enable_sync(mbist_en_sync),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .status(mbist_status),
    .host_idle(host_idle),
    .lane_disabled(lane_disabled),
    .log_idle(log_idle),
    .bist_mode(bist_mode),
    .bist_clock(bist_clock),
    .bist_entry(bist_entry),
    .busy(mbist_busy),
    .test_enable(test_enable),
    .test_req(test_req),
    .test_write(test_write),
    .test_addr(test_addr),
    .test_data(test_data),
    .test_clear(test_clear),
    .log_read(log_read),
    .lane_fail(lane_mbist_fail),
    .log_captured(log_captured)
  );

  // lane clock gates, masks and trigger retiming
  ed_gate_control u_gate_control (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_enable(lane_enable),
    .lane_disabled(lane_disabled),
    .bist_clock(bist_clock),
    .lane_trigger(lane_trigger),
    .gate_enable(lane_gate_enable),
    .lane_mask(lane_mask),
    .trigger(trigger)
  );

  // lane 0
  ed_clock_gate u_lane_gate0 (
    .clk(clk_core),
    .enable(lane_gate_enable[0]),
    .test_enable(test_mode),
    .gated_clk(lane_clk[0])
  );

  `ED_LANE_MODULE u_lane0 (
    .clk(lane_clk[0]),
    .rst_n(core_rst_n),
    .rx_data(lane0_rx_data),
    .rx_valid(lane0_rx_valid),
    .sync(lane_sync[0]),
    .slip(lane_slip[0]),
    .enable(lane_enable[0]),
    .disabled(lane_disabled[0]),
    .snapshot(lane_snapshot[0]),
    .lreg_req(lreg_req[0]),
    .lreg_write(lreg_write[0]),
    .lreg_addr(lreg_addr[0]),
    .lreg_wdata(lreg_wdata[0]),
    .lreg_ack(lreg_ack[0]),
    .lreg_rdata(lreg_rdata[0]),
    .event_valid(event_valid[0]),
    .event_code(event_code[0]),
    .event_position(event_position[0]),
    .event_errors(event_errors[0]),
    .trigger(lane_trigger[0]),
    .mbist_enable(test_enable),
    .mbist_req(test_req),
    .mbist_write(test_write),
    .mbist_addr(test_addr),
    .mbist_data(test_data),
    .mbist_clear(test_clear),
    .mbist_fail(lane_mbist_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  assign lane0_sync = lane_sync[0];
  assign lane0_slip = lane_slip[0];

  // lane 1
  ed_clock_gate u_lane_gate1 (
    .clk(clk_core),
    .enable(lane_gate_enable[1]),
    .test_enable(test_mode),
    .gated_clk(lane_clk[1])
  );

  `ED_LANE_MODULE u_lane1 (
    .clk(lane_clk[1]),
    .rst_n(core_rst_n),
    .rx_data(lane1_rx_data),
    .rx_valid(lane1_rx_valid),
    .sync(lane_sync[1]),
    .slip(lane_slip[1]),
    .enable(lane_enable[1]),
    .disabled(lane_disabled[1]),
    .snapshot(lane_snapshot[1]),
    .lreg_req(lreg_req[1]),
    .lreg_write(lreg_write[1]),
    .lreg_addr(lreg_addr[1]),
    .lreg_wdata(lreg_wdata[1]),
    .lreg_ack(lreg_ack[1]),
    .lreg_rdata(lreg_rdata[1]),
    .event_valid(event_valid[1]),
    .event_code(event_code[1]),
    .event_position(event_position[1]),
    .event_errors(event_errors[1]),
    .trigger(lane_trigger[1]),
    .mbist_enable(test_enable),
    .mbist_req(test_req),
    .mbist_write(test_write),
    .mbist_addr(test_addr),
    .mbist_data(test_data),
    .mbist_clear(test_clear),
    .mbist_fail(lane_mbist_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  assign lane1_sync = lane_sync[1];
  assign lane1_slip = lane_slip[1];

  // lane 2
  ed_clock_gate u_lane_gate2 (
    .clk(clk_core),
    .enable(lane_gate_enable[2]),
    .test_enable(test_mode),
    .gated_clk(lane_clk[2])
  );

  `ED_LANE_MODULE u_lane2 (
    .clk(lane_clk[2]),
    .rst_n(core_rst_n),
    .rx_data(lane2_rx_data),
    .rx_valid(lane2_rx_valid),
    .sync(lane_sync[2]),
    .slip(lane_slip[2]),
    .enable(lane_enable[2]),
    .disabled(lane_disabled[2]),
    .snapshot(lane_snapshot[2]),
    .lreg_req(lreg_req[2]),
    .lreg_write(lreg_write[2]),
    .lreg_addr(lreg_addr[2]),
    .lreg_wdata(lreg_wdata[2]),
    .lreg_ack(lreg_ack[2]),
    .lreg_rdata(lreg_rdata[2]),
    .event_valid(event_valid[2]),
    .event_code(event_code[2]),
    .event_position(event_position[2]),
    .event_errors(event_errors[2]),
    .trigger(lane_trigger[2]),
    .mbist_enable(test_enable),
    .mbist_req(test_req),
    .mbist_write(test_write),
    .mbist_addr(test_addr),
    .mbist_data(test_data),
    .mbist_clear(test_clear),
    .mbist_fail(lane_mbist_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  assign lane2_sync = lane_sync[2];
  assign lane2_slip = lane_slip[2];

  // lane 3
  ed_clock_gate u_lane_gate3 (
    .clk(clk_core),
    .enable(lane_gate_enable[3]),
    .test_enable(test_mode),
    .gated_clk(lane_clk[3])
  );

  `ED_LANE_MODULE u_lane3 (
    .clk(lane_clk[3]),
    .rst_n(core_rst_n),
    .rx_data(lane3_rx_data),
    .rx_valid(lane3_rx_valid),
    .sync(lane_sync[3]),
    .slip(lane_slip[3]),
    .enable(lane_enable[3]),
    .disabled(lane_disabled[3]),
    .snapshot(lane_snapshot[3]),
    .lreg_req(lreg_req[3]),
    .lreg_write(lreg_write[3]),
    .lreg_addr(lreg_addr[3]),
    .lreg_wdata(lreg_wdata[3]),
    .lreg_ack(lreg_ack[3]),
    .lreg_rdata(lreg_rdata[3]),
    .event_valid(event_valid[3]),
    .event_code(event_code[3]),
    .event_position(event_position[3]),
    .event_errors(event_errors[3]),
    .trigger(lane_trigger[3]),
    .mbist_enable(test_enable),
    .mbist_req(test_req),
    .mbist_write(test_write),
    .mbist_addr(test_addr),
    .mbist_data(test_data),
    .mbist_clear(test_clear),
    .mbist_fail(lane_mbist_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign lane3_sync = lane_sync[3];
  assign lane3_slip = lane_slip[3];

  // The march covers the pattern banks' words, and the log banks take part
  // only at the addresses that they have.

  // log bank 0
  ed_sram_512x64 u_log_bank0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .mem_enable(log_mem_enable[0]),
    .write_enable(log_write_enable[0]),
    .read_enable(log_read_enable[0]),
    .address(log_address[0]),
    .write_data(log_write_data),
    .bit_mask({64{1'b1}}),
    .read_data(log_read_data[0]),
    .bist_enable(test_enable),
    .bist_mem_enable(test_req && test_addr < LOG_ENTRIES),
    .bist_write_enable(test_write),
    .bist_read_enable(!test_write),
    .bist_address(test_addr[8:0]),
    .bist_write_data({64{test_data}}),
    .bist_bit_mask({64{1'b1}})
  );

  // log bank 1
  ed_sram_512x64 u_log_bank1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .mem_enable(log_mem_enable[1]),
    .write_enable(log_write_enable[1]),
    .read_enable(log_read_enable[1]),
    .address(log_address[1]),
    .write_data(log_write_data),
    .bit_mask({64{1'b1}}),
    .read_data(log_read_data[1]),
    .bist_enable(test_enable),
    .bist_mem_enable(test_req && test_addr < LOG_ENTRIES),
    .bist_write_enable(test_write),
    .bist_read_enable(!test_write),
    .bist_address(test_addr[8:0]),
    .bist_write_data({64{test_data}}),
    .bist_bit_mask({64{1'b1}})
  );

  // top scan chains are stitched after placement
  assign scan_out[19:16] = '0;

  // Assertions judge only once the reset has acted, since the state before it
  // is the simulator's start state. The flag's start value holds only in
  // simulation, and synthesis removes the flag, which only assertions read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // the masters' shared request choice takes one requester at a time
  one_unit_requests : assert property (@(posedge clk_core) disable iff (!core_rst_n || !reset_seen)
    $onehot0({host_request, snapshot_request, loader_request}));
