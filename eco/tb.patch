--- a/model/ed_model_pkg.sv
+++ b/model/ed_model_pkg.sv
@@ -76,6 +76,7 @@
   localparam logic [11:0] L_WORDS_HI = 12'h054;
   localparam logic [11:0] L_READS = 12'h058;
   localparam logic [11:0] L_CYCLES = 12'h05C;
+  localparam logic [11:0] L_LOSSES = 12'h060;
 
   // L_CONTROL fields
   localparam logic [31:0] CONTROL_RUN = 32'h1;
@@ -126,6 +127,13 @@
     return expected;
   endfunction
 
+  // losses of lock in L_LOSSES, which stops at its limit
+  localparam longint LOSSES_LIMIT = 65535;
+
+  function automatic longint counted_losses(longint losses);
+    return (losses > LOSSES_LIMIT) ? LOSSES_LIMIT : losses;
+  endfunction
+
   // pseudo-random source, the same in every simulator
   class random_source;
     logic [63:0] state;
--- a/tb/bungay_ed_tb.sv
+++ b/tb/bungay_ed_tb.sv
@@ -165,6 +165,7 @@
 
   // outputs are sampled at the falling edge, after the design's edge has settled
   always @(negedge clk_core) begin
+    for (int n = 0; n < 4; n++) if (sync_seen[n] === 1'b1 && lane_sync[n] === 1'b0) sync_falls[n]++;
     sync_seen = lane_sync;
     if (monitors_armed) begin
       for (int n = 0; n < 4; n++) begin
--- a/tb/ed_bench_pkg.sv
+++ b/tb/ed_bench_pkg.sv
@@ -24,6 +24,7 @@
   event reg_tick;
   longint core_cycle = 0;
   logic [3:0] sync_seen = '0;
+  longint sync_falls [4] = '{0, 0, 0, 0};
   bit [3:0] forbid_sync = '0;
   bit [3:0] hold_sync = '0;
   bit [3:0] forbid_slip = '0;
--- a/tb/ed_scoreboard_pkg.sv
+++ b/tb/ed_scoreboard_pkg.sv
@@ -39,6 +39,7 @@
     longint slips_logged = 0;
     longint locks = 0;
     longint losses = 0;
+    longint losses_at_clear = 0;
     bit may_lose = 1'b0;
     longint first_trigger = 0;
     longint errored_logged = 0;
@@ -89,6 +90,15 @@
       track.loss_threshold = threshold;
     endfunction
 
+    // L_LOSSES cleared by L_CONTROL[2] or run rising; it then counts the losses logged since
+    function void clear_losses(int lane);
+      tracks[lane].losses_at_clear = tracks[lane].losses;
+    endfunction
+
+    function longint expected_losses(int lane);
+      return counted_losses(tracks[lane].losses - tracks[lane].losses_at_clear);
+    endfunction
+
     // the lane may give no more events
     function void quiet(int lane);
       tracks[lane].state = QUIET;
--- a/tb/ed_tests_pkg.sv
+++ b/tb/ed_tests_pkg.sv
@@ -120,6 +120,29 @@
     for (int n = 0; n < 4; n++) sent[n].delete();
   endtask
 
+  // each later test of a run starts from both resets, with the harness as at the start
+  task restart();
+    for (int n = 0; n < 4; n++) begin
+      frontends[n].stop();
+      frontends[n].gap_percent = 0;
+      frontends[n].slip_delay = 0;
+      frontends[n].slip_response = 1'b1;
+      frontends[n].error_every = 0;
+      frontends[n].error_bits = 1;
+      frontends[n].error_queue.delete();
+    end
+    forbid_sync = '0;
+    hold_sync = '0;
+    forbid_slip = '0;
+    trigger_forbidden = '0;
+    mbist_request = 1'b0;
+    test_mode_request = 1'b0;
+    scan_noise = 1'b1;
+    wait_core(64);
+    bring_up();
+    board = new();
+  endtask
+
   task check_reset_values(input string what);
     logic [31:0] addresses [] = '{R_ID, R_REG_STATUS, R_CONTROL, R_LANE_STATUS, R_STICKY, R_SNAP_TIME_LO, R_SNAP_TIME_HI,
                                   R_LOAD_LANES, R_LOAD_STATUS, R_LOG_STATUS, R_LOG_INDEX, R_MBIST_STATUS};
@@ -1557,6 +1580,226 @@
     end
   endtask
 
+  // losses of lock
+  task expect_losses(input int lane, input longint losses, input string what);
+    logic [31:0] data;
+    read_lane(lane, L_LOSSES, data);
+    check(data == 32'(counted_losses(losses)), $sformatf("%s: lane %0d L_LOSSES reads 0x%08h at 0x%08h, expected %0d with bits 31:16 at 0",
+                                                         what, lane, data, lane_address(lane, L_LOSSES), counted_losses(losses)));
+  endtask
+
+  // every event logged: lane n loses lock n + 1 times, on one word of 12 errors or on three
+  // words whose 11 errors pass the threshold of 10 in one window, and every lane has
+  // errored words below the threshold
+  task losses_logged(input pattern_model pattern);
+    longint falls [4];
+    frontends[1].gap_percent = 20;
+    lock_lanes_with_loss(4'hF, pattern, CONTROL_TRIGGER_ALL, 100, 10);
+    for (int n = 0; n < 4; n++) begin
+      board.clear_losses(n);
+      falls[n] = sync_falls[n];
+      expect_losses(n, 0, "locked after run rose");
+    end
+    for (int round = 0; round < 4; round++) begin
+      stop_streams(4'hF);
+      for (int n = 0; n < 4; n++) begin
+        longint base = frontends[n].words_sent;
+        longint first = board.tracks[n].first_locked;
+        longint window_start = first + ((base + 10 - first) / 100 + 1) * 100;
+        inject_at(n, base + 2, 3);
+        if (round <= n && round % 2 == 0) inject_at(n, base + 6, 12);
+        if (round <= n && round % 2 == 1) begin
+          inject_at(n, window_start + 1, 4);
+          inject_at(n, window_start + 2, 4);
+          inject_at(n, window_start + 3, 3);
+        end
+        frontends[n].start_pattern(pattern, frontends[n].offset);
+      end
+      wait_core(300);
+      wait_sync(4'hF, 1200, $sformatf("losses logged, round %0d: lanes relock", round));
+      wait_core(40);
+      drain_log();
+      for (int n = 0; n < 4; n++) begin
+        longint planned = (round < n ? round : n) + 1;
+        check(board.expected_losses(n) == planned, $sformatf("losses logged, round %0d: lane %0d logged %0d losses of lock, %0d planned",
+                                                             round, n, board.expected_losses(n), planned));
+        check(sync_falls[n] - falls[n] == board.expected_losses(n), $sformatf("losses logged, round %0d: lane %0d sync fell %0d times for %0d logged losses",
+                                                                            round, n, sync_falls[n] - falls[n], board.expected_losses(n)));
+        expect_losses(n, board.expected_losses(n), $sformatf("losses logged, round %0d", round));
+      end
+    end
+    stop_streams(4'hF);
+    drain_log();
+    check_log_totals(4'hF, "losses logged");
+    for (int n = 0; n < 4; n++) expect_reg(R_LOG_LOST + 4 * n, 0, 32'hFFFF_FFFF, "losses logged: no event lost");
+
+    // read only, and address bits 1:0 ignored
+    for (int n = 0; n < 4; n++) begin
+      write_lane(n, L_LOSSES, 32'hFFFF_FFFF);
+      expect_losses(n, n + 1, "written although read only");
+    end
+    expect_reg(lane_address(3, L_LOSSES) | 32'h3, 4, 32'hFFFF_FFFF, "L_LOSSES of lane 3 read with address bits 1:0 set");
+  endtask
+
+  // run falling in lock (lanes 0 and 1) and a disable in lock (lanes 2 and 3) are not
+  // losses, and the count is kept until run rises
+  task losses_not_counted(input pattern_model pattern);
+    longint falls [4];
+    longint kept [4];
+    for (int n = 0; n < 4; n++) begin
+      kept[n] = board.expected_losses(n);
+      frontends[n].start_pattern(pattern, frontends[n].offset);
+    end
+    wait_core(100);
+    for (int n = 0; n < 4; n++) begin
+      check(sync_seen[n] === 1'b1, $sformatf("lane %0d not locked before run falls or the lane is disabled", n));
+      falls[n] = sync_falls[n];
+      board.quiet(n);
+    end
+    write_lane(0, L_CONTROL, 0);
+    write_lane(1, L_CONTROL, 0);
+    set_enables(4'h3);
+    wait_core(200);
+    for (int n = 0; n < 4; n++)
+      check(sync_falls[n] - falls[n] == 1, $sformatf("lane %0d: sync fell %0d times as it left lock", n, sync_falls[n] - falls[n]));
+    for (int n = 0; n < 2; n++) begin
+      expect_reg(lane_address(n, L_STATUS), STATE_IDLE, 32'h7, "run fell in lock");
+      expect_losses(n, kept[n], "run fell in lock");
+    end
+    for (int n = 2; n < 4; n++) expect_losses(n, 0, "disabled lane");
+    set_enables(4'hF);
+    for (int n = 2; n < 4; n++) begin
+      expect_reg(lane_address(n, L_STATUS), STATE_IDLE, 32'h7, "enabled again after a disable in lock");
+      expect_losses(n, kept[n], "disabled in lock and enabled again");
+    end
+  endtask
+
+  // run rising clears the count, a slip is not a loss, and L_CONTROL[2] clears the count
+  // in lock
+  task losses_cleared(input pattern_model pattern);
+    longint slips [4];
+    for (int n = 0; n < 4; n++) begin
+      check(board.expected_losses(n) != 0, $sformatf("lane %0d has no losses to clear", n));
+      slips[n] = board.tracks[n].slips_logged;
+
+      // a held word of 12 errors misses, so the lane slips before it locks
+      frontends[n].inject(chance.error_mask(12));
+      start_hunt(n, pattern, chance.below(pattern.length), CONTROL_SLIP_ENABLE | CONTROL_TRIGGER_ALL, 100, 10);
+      board.clear_losses(n);
+      expect_losses(n, 0, "run rose");
+    end
+    wait_sync(4'hF, 2 * full_sweep_cycles(pattern.length, MATCH_UNITS) + 400, "lanes slip and lock after run rose");
+    wait_core(40);
+    drain_log();
+    for (int n = 0; n < 4; n++) begin
+      check(board.tracks[n].slips_logged > slips[n], $sformatf("lane %0d locked without a slip", n));
+      expect_losses(n, 0, "slip and lock after run rose");
+    end
+    stop_streams(4'hF);
+    for (int n = 0; n < 4; n++) begin
+      inject_at(n, frontends[n].words_sent + 4, 12);
+      frontends[n].start_pattern(pattern, frontends[n].offset);
+    end
+    wait_core(300);
+    wait_sync(4'hF, 1200, "one loss each: lanes relock");
+    wait_core(40);
+    drain_log();
+    for (int n = 0; n < 4; n++) begin
+      check(board.expected_losses(n) == 1, $sformatf("one loss each: lane %0d logged %0d losses", n, board.expected_losses(n)));
+      expect_losses(n, board.expected_losses(n), "one loss each");
+      write_lane(n, L_CONTROL, CONTROL_RUN | CONTROL_TRIGGER_ALL | CONTROL_CLEAR);
+      board.clear_losses(n);
+      expect_losses(n, 0, "L_CONTROL[2] in lock");
+      expect_reg(lane_address(n, L_STATUS), STATE_LOCK, 32'h7, "L_CONTROL[2] in lock");
+    end
+  endtask
+
+  localparam int LOSS_LOOP_CYCLES = 30000;
+
+  // Both log banks are filled and kept from the host, so that every event is lost. The
+  // losses are then counted at the pins: sync falls, and trigger pulses of code 2 alone
+  // (lanes 0 and 1) or of codes 1 and 2 (lanes 2 and 3).
+  task losses_log_full();
+    longint falls [4];
+    longint pulses [4];
+    logic [31:0] lost [4];
+    logic [31:0] data;
+    for (int n = 0; n < 4; n++) begin
+      no_loss(n);
+      board.tracks[n].may_lose = 1'b1;
+      frontends[n].error_every = 1;
+    end
+    wait_core(1300);
+    for (int n = 0; n < 4; n++) frontends[n].error_every = 0;
+    wait_core(64);
+    read_reg(R_LOG_STATUS, data);
+    check(data[10] && data[9:0] >= LOG_ENTRIES - 1 && data[25:16] >= LOG_ENTRIES - 1, $sformatf("log full: LOG_STATUS 0x%08h", data));
+    for (int n = 0; n < 4; n++) begin
+      board.quiet(n);
+      write_lane(n, L_SEARCH, DEFAULT_TOLERANCE | (1 << 8) | (DEFAULT_VERIFY_ERRORS << 16));
+      write_lane(n, L_CONTROL, CONTROL_RUN | (n < 2 ? 32'h40 : 32'h60));
+    end
+    wait_core(32);
+    for (int n = 0; n < 4; n++) begin
+      check(sync_seen[n] === 1'b1, $sformatf("log full: lane %0d not locked", n));
+      expect_losses(n, 0, "log full, before the losses");
+      falls[n] = sync_falls[n];
+      pulses[n] = trigger_cycles[n].size();
+      read_reg(R_LOG_LOST + 4 * n, lost[n]);
+    end
+
+    // with a threshold of 0 and one bit error in every word, each lock on one verify word
+    // is lost on its first locked word
+    for (int n = 0; n < 4; n++) write_lane(n, L_LOSS, 16);
+    for (int n = 0; n < 4; n++) frontends[n].error_every = 1;
+    wait_core(LOSS_LOOP_CYCLES);
+    stop_streams(4'hF);
+    for (int n = 0; n < 4; n++) frontends[n].error_every = 0;
+    for (int n = 0; n < 4; n++) begin
+      longint losses = sync_falls[n] - falls[n];
+      longint events = trigger_cycles[n].size() - pulses[n];
+      logic [31:0] now_lost;
+      read_reg(R_LOG_LOST + 4 * n, now_lost);
+      $display("log full: lane %0d lost lock %0d times, LOG_LOST rose by %0d", n, losses, now_lost - lost[n]);
+      check(losses >= 512, $sformatf("log full: lane %0d lost lock only %0d times", n, losses));
+      check(now_lost - lost[n] >= losses, $sformatf("log full: lane %0d LOG_LOST rose by %0d for %0d losses", n, now_lost - lost[n], losses));
+      if (n < 2) begin
+        check(events == losses, $sformatf("log full: lane %0d gave %0d loss triggers and sync fell %0d times", n, events, losses));
+      end else begin
+        check(events == now_lost - lost[n], $sformatf("log full: lane %0d gave %0d lock and loss triggers, LOG_LOST rose by %0d", n, events,
+                                                      now_lost - lost[n]));
+        check(events == 2 * losses || events == 2 * losses - 1, $sformatf("log full: lane %0d gave %0d lock and loss triggers for %0d losses",
+                                                                          n, events, losses));
+      end
+      expect_losses(n, losses, "log full");
+    end
+  endtask
+
+  // L_CONTROL[2] (lanes 0 and 1) and the core reset at its minimum length (lanes 2 and 3)
+  // clear a count of hundreds
+  task losses_reset();
+    for (int n = 0; n < 2; n++) begin
+      write_lane(n, L_CONTROL, CONTROL_RUN | CONTROL_CLEAR);
+      expect_losses(n, 0, "L_CONTROL[2] after many losses");
+    end
+    core_reset(6.0);
+    after_core_reset();
+    set_enables(4'hF);
+    for (int n = 0; n < 4; n++) expect_losses(n, 0, "core reset");
+  endtask
+
+  task test_losses();
+    pattern_model pattern = random_pattern(600);
+    set_enables(4'hF);
+    for (int n = 0; n < 4; n++) expect_losses(n, 0, "reset value");
+    load_pattern(4'hF, pattern);
+    losses_logged(pattern);
+    losses_not_counted(pattern);
+    losses_cleared(pattern);
+    losses_log_full();
+    losses_reset();
+  endtask
+
     // memory test pins
     task finish_mbist(input longint started, input longint limit, output bit done, output bit failed, output longint cycles);
       done = 1'b0;
@@ -1585,9 +1828,29 @@
       mbist_done_may_linger = 1'b0;
     endtask
 
+    // a run may name several tests, as in +test=disable,losses
+    function void split_names(string text, ref string names [$]);
+      int start = 0;
+      for (int i = 0; i <= text.len(); i++) begin
+        if (i == text.len() || text[i] == ",") begin
+          names.push_back(text.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    endfunction
+
     task run();
+      string names [$];
+      split_names(test_name, names);
       bring_up();
-      case (test_name)
+      foreach (names[i]) begin
+        if (i > 0) restart();
+        run_test(names[i]);
+      end
+    endtask
+
+    task run_test(input string name);
+      case (name)
         "workload": test_workload();
         "throughput": test_throughput();
         "power_all_disabled": test_power_all_disabled();
@@ -1600,7 +1863,8 @@
         "reset_core": test_reset(1'b1, 1'b0);
         "reset_reg": test_reset(1'b0, 1'b1);
         "reset_both": test_reset(1'b1, 1'b1);
-        default: fail($sformatf("unknown run %s", test_name));
+        "losses": test_losses();
+        default: fail($sformatf("unknown test %s in run %s", name, test_name));
       endcase
     endtask
   endclass
