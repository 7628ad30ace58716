module ed_request_gate_proof (
  input  logic rst_n,
  input  logic test_mode,
  input  logic cross_req,
  input  logic cross_write,
  input  logic [14:2] cross_addr,
  input  logic cross_outside,
  input  logic [31:0] cross_wdata,
  input  logic [3:0] lane_disabled,
  input  logic [3:0] lane_sync,
  input  logic [3:0] lane_mask,
  input  logic [3:0] event_valid,
  input  logic [7:0] event_code,
  input  logic [4*`PROOF_POSITION_WIDTH-1:0] event_position,
  input  logic [27:0] event_errors,
  input  logic [47:0] timestamp,
  input  logic bist_mode,
  input  logic bist_entry,
  input  logic log_read,
  input  logic [31:0] mbist_status,
  input  logic [127:0] log_read_data,
  input  logic [3:0] lreg_ack,
  input  logic [127:0] lreg_rdata
);

  logic clk = 1'b0;
  logic clk_before;
  logic past_valid = 1'b0;
  logic low;

  // register file access
  logic access_take;
  logic access_start;
  logic access_write;
  logic [14:2] access_addr;
  logic access_outside;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  // units
  logic [3:0] window_start;
  logic [3:0] window_done;
  logic [3:0] bus_done;
  logic [3:0][31:0] bus_rdata;
  logic [3:0] disabled_access;
  logic [3:0] lane_enable;
  logic [3:0] lane_active;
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
  logic log_busy;
  logic log_clk;

  // Each solver step is half a clock period, so that the gate latches are
  // seen as the cell has them. The clock starts low.
  always @($global_clock) begin
    clk <= !clk;
    clk_before <= clk;
    past_valid <= 1'b1;
  end

  // The register side of the top, wired as bungay_ed.sv wires it, with its
  // coarse gates. The register port's holding registers, the lanes, the
  // bist controller, the timestamp and the log banks are free inputs.
  ed_reg_bridge u_reg_bridge (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_outside(cross_outside),
    .cross_wdata(cross_wdata),
    .core_ack(),
    .core_busy(),
    .core_ready(),
    .core_rdata(),
    .access_take(access_take),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_outside(access_outside),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  ed_reg_file u_reg_file (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .access_take(access_take),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_outside(access_outside),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .host_idle(),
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
    .time_load(),
    .time_value(),
    .bist_mode(bist_mode),
    .mbist_status(mbist_status)
  );

  assign lane_active = lane_enable & ~lane_disabled;

  // shared request choice
  assign host_request = |window_start;
  assign snapshot_request = |snapshot_bus_start;
  assign loader_request = |loader_bus_start;
  assign request_write = (host_request && access_write) || (loader_request && loader_bus_write);
  assign request_addr = ({12{host_request}} & {access_addr[11:2], 2'b00})
    | ({12{snapshot_request}} & snapshot_bus_addr)
    | ({12{loader_request}} & loader_bus_addr);
  assign request_wdata = ({32{host_request}} & access_wdata) | ({32{loader_request}} & loader_bus_wdata);

  for (genvar n = 0; n < 4; n++) begin : gen_master
    logic busy;
    logic master_clk;

    ed_clock_gate u_master_gate (
      .clk(clk),
      .enable(window_start[n] || snapshot_bus_start[n] || loader_bus_start[n] || busy || !rst_n),
      .test_enable(test_mode),
      .gated_clk(master_clk)
    );

    ed_bus_master u_master (
      .clk(master_clk),
      .rst_n(rst_n),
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
      .lreg_req(),
      .lreg_write(),
      .lreg_addr(),
      .lreg_wdata(),
      .lreg_ack(lreg_ack[n]),
      .lreg_rdata(lreg_rdata[32 * n +: 32])
    );
  end

  ed_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_command || snapshot_read || snapshot_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk(snapshot_clk)
  );

  ed_snapshot u_snapshot (
    .clk(snapshot_clk),
    .rst_n(rst_n),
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
    .lane_snapshot(),
    .bus_start(snapshot_bus_start),
    .bus_addr(snapshot_bus_addr),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata)
  );

  ed_clock_gate u_loader_gate (
    .clk(clk),
    .enable(loader_start || bist_entry || loader_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk(loader_clk)
  );

  ed_loader u_loader (
    .clk(loader_clk),
    .rst_n(rst_n),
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

  ed_clock_gate u_log_gate (
    .clk(clk),
    .enable(|lane_mask || log_start || bist_entry || log_read || log_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk(log_clk)
  );

  ed_event_log u_event_log (
    .clk(log_clk),
    .rst_n(rst_n),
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
    .log_idle(),
    .busy(log_busy),
    .captured(),
    .mem_enable(),
    .write_enable(),
    .read_enable(),
    .address(),
    .write_data(),
    .read_data(log_read_data)
  );

  assign low = past_valid & !clk & rst_n;

  // environment
  always @($global_clock) begin
    if (!past_valid) begin
      assume (!rst_n);
    end

    // Inputs come from flops on the core clock, so they change only at its
    // rising edge. The reset is released only in the low half of the clock.
    if (past_valid & !(clk & !clk_before)) begin
      assume ({test_mode, cross_req, cross_write, cross_addr, cross_outside, cross_wdata, lane_disabled, lane_sync,
               lane_mask, event_valid, event_code, event_position, event_errors, timestamp, bist_mode, bist_entry,
               log_read, mbist_status, log_read_data, lreg_ack, lreg_rdata}
              == $past({test_mode, cross_req, cross_write, cross_addr, cross_outside, cross_wdata, lane_disabled,
                        lane_sync, lane_mask, event_valid, event_code, event_position, event_errors, timestamp,
                        bist_mode, bist_entry, log_read, mbist_status, log_read_data, lreg_ack, lreg_rdata}));
    end
    if (past_valid & rst_n & !$past(rst_n)) begin
      assume (!clk);
    end
  end

  // the host, the snapshot unit and the loader never start in one cycle
  always @($global_clock) begin
    if (low) begin
      one_requester: assert ($onehot0({host_request, snapshot_request, loader_request}));
    end
  end

  // witnesses
  always @($global_clock) begin
    if (low) begin
      host_transfer: cover (host_request);
      snapshot_transfer: cover (snapshot_request);
      loader_transfer: cover (loader_request);
    end
  end

endmodule
