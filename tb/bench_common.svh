// Tasks shared by the top and partition benches, included inside each module

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // Run options and clock
  task automatic read_run_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    drive_skew = period_ns / 4.0;
  endtask

  task automatic start_core_clock();
    clk_core = 0;
    fork
      forever begin
        #(period_ns / 2.0) clk_core = 1;
        #(period_ns / 2.0) clk_core = 0;
      end
    join_none
  endtask

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    $display("ERROR %0.1f ns: watchdog, test %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // The neighbours' div_sync for the next edge, when that one is a d4 edge
  task automatic div_sync_edge();
    next_div_sync = 0;
    if (sync_enable && bench_phase == 2'd0) begin
      if (sync_countdown <= 0) begin
        next_div_sync = 1;
        sync_countdown = sync_interval > 0 ? rng.range(1, sync_interval) : 1 << 30;
      end else begin
        sync_countdown--;
      end
    end
  endtask

  // Credit return of the receiving side, one d2 edge
  //
  // A line may only use credits counted by an earlier edge. With
  // return_percent below 100 each owed credit is returned by chance, and the
  // chance is drawn only while credits are owed, so that a bench at 100 draws
  // no random numbers here.
  task automatic credit_return_edge(bit line_valid_seen, string port, int depth, int wait_edges, int return_percent);
    if (!rst_n) begin
      credit_wait_count = 0;
      credits_started = 0;
      initial_credits = 0;
      credits_to_return = 0;
      dut_credits = 0;
      drive_credit = 0;
      return;
    end

    if (line_valid_seen) begin
      if (dut_credits <= 0)
        fail($sformatf("%s without a credit", port));
      dut_credits--;
      credits_to_return++;
    end
    if (drive_credit)
      dut_credits++;

    drive_credit = 0;
    if (!credits_started) begin
      credit_wait_count++;
      if (credit_wait_count >= wait_edges) begin
        credits_started = 1;
        initial_credits = depth;
      end
    end else if (!credit_hold) begin
      if (initial_credits > 0) begin
        drive_credit = 1;
        initial_credits--;
      end else if (credits_to_return > 0 && return_percent > 0 &&
                   (return_percent >= 100 || rng.chance(return_percent))) begin
        drive_credit = 1;
        credits_to_return--;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    string lines[$];
    while (!(ingress_idle() && model.drained() && quiet_cycles > 64)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("outputs still owed after %0d core cycles", limit));
        model.report_leftovers(lines);
        foreach (lines[i])
          $display("  %s", lines[i]);
        return;
      end
    end
  endtask

  // Problems the model found on its own, then the verdict
  task automatic end_run(string counts);
    for (int i = 0; i < model.problems.size(); i++)
      fail(model.problems[i]);
    $display("test %s seed %0d: %s%0d errors, %0.1f ns", test_name, seed, counts, errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
