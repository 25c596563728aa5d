diff --git a/tb/sirente_bpu_tb.sv b/tb/sirente_bpu_tb.sv
index 87bb7d9..dc5f113 100644
--- a/tb/sirente_bpu_tb.sv
+++ b/tb/sirente_bpu_tb.sv
@@ -2435,6 +2435,89 @@ module sirente_bpu_tb;
     register_read(REG_REDIRECT, value);
   endtask
 
+  function automatic bit ubtb_target_known(address_t next, address_t targets[3]);
+    foreach (targets[k]) if (next == targets[k]) return 1;
+    return 0;
+  endfunction
+
+  // Micro-BTB enable turned off and on around an indirect jump
+  // The jump alternates between two far targets, so with the micro-BTB off
+  // every block overrides and trains it. During the initialization that
+  // follows, blocks follow the micro-BTB alone.
+  task automatic run_ubtb_enable();
+    address_t head = 39'h05_23F0_BEA0;
+    address_t targets[3];
+    logic [31:0] overrides_before;
+    logic [31:0] overrides_after;
+    bit watching;
+    int judged;
+    int head_taken;
+    targets = '{39'h7B_42E0_BE00, 39'h4A_7F5F_41E0, head};
+
+    // Replace the transfers of the smallest layout with the loop
+    note($sformatf("indirect jump at slot 4 of window %h alternating between two far windows", head));
+    model = new(1, LAYOUT_UPDATE);
+    model.transfers.delete();
+    model.index_of.delete();
+    model.add(head + 8, KIND_INDIRECT, 2, targets[0]);
+    model.add_target(head + 8, targets[1]);
+    model.add(targets[0] + 20, KIND_JUMP, 2, head);
+    model.add(targets[1] + 20, KIND_JUMP, 2, head);
+    model.boot_address = head;
+    model.steady_address = head;
+    model.detour_address = head;
+
+    // Reset and boot into the loop
+    boot_target = head;
+    auto_boot = 1;
+    boot_delay = 2;
+    reset_hold = 12;
+    wait_cycles(14);
+    while (boot_pending) wait_cycles(1);
+    expect_traffic();
+
+    watching = 1;
+    judged = 0;
+    head_taken = 0;
+    fork
+      begin
+        note("training with every unit on");
+        wait_steady(40);
+        note("micro-BTB off for 1000 cycles");
+        register_read(REG_OVERRIDE, overrides_before);
+        register_write(REG_CTRL, 32'h3E);
+        wait_cycles(1000);
+        register_read(REG_OVERRIDE, overrides_after);
+        note($sformatf("%0d overrides trained the micro-BTB while it was off", overrides_after - overrides_before));
+        if (overrides_after - overrides_before < 100) fail("too few overrides while the micro-BTB was off");
+        note("micro-BTB on again for 1300 cycles");
+        register_write(REG_CTRL, 32'h3F);
+        wait_cycles(1300);
+        note("initialization: blocks follow the micro-BTB alone");
+        register_write(REG_INIT, 1);
+        wait_cycles(260);
+        watching = 0;
+      end
+
+      // Judge the next address of every offered block
+      while (watching) begin
+        @(posedge clk);
+        if (fetch_valid === 1'b1 && rst_n === 1'b1) begin
+          if (fetch_taken && !ubtb_target_known(fetch_next, targets))
+            fail($sformatf("block %h predicted taken at slot %0d to %h, which no transfer has as target", fetch_start, fetch_taken_slot, fetch_next));
+          if (!fetch_taken && fetch_next != window_end(fetch_start))
+            fail($sformatf("block %h not taken with next %h, expected %h", fetch_start, fetch_next, window_end(fetch_start)));
+          if (init_surely_running()) begin
+            judged++;
+            if (fetch_start == head && fetch_taken) head_taken++;
+          end
+        end
+      end
+    join
+    note($sformatf("%0d blocks offered during the initialization, %0d of them taken from %h", judged, head_taken, head));
+    if (head_taken < 20) fail($sformatf("only %0d taken blocks from %h during the initialization", head_taken, head));
+  endtask
+
   task automatic run_ftq_full_redirect();
     logic [31:0] value;
     read_status();
@@ -2955,6 +3038,87 @@ module sirente_bpu_tb;
     register_read(REG_REDIRECT, value);
   endtask
 
+  // Return stack after a restore
+  // Main calls A from two sites and jumps back, A calls B, and both return.
+  // Younger blocks pop and push again before the restore, so the entry below
+  // the restored top has been overwritten on the predicted path.
+  task automatic run_ras_restore();
+    address_t main_start = 39'h55_B876_3C20;
+    address_t a_start = 39'h7D_8780_A220;
+    address_t b_start = 39'h2F_155A_7740;
+    address_t a_return = a_start + 39'd20;
+    address_t b_return = b_start + 39'd10;
+    address_t b_branch = b_start + 39'd4;
+    longint redirects_before;
+
+    // Build the program and boot on main
+    model = new(1);
+    model.transfers.delete();
+    model.index_of.delete();
+    model.add(main_start + 39'd4, KIND_CALL, 4, a_start);
+    model.add(main_start + 39'd16, KIND_CALL, 4, a_start);
+    model.add(main_start + 39'd30, KIND_JUMP, 2, main_start);
+    model.add(a_start + 39'd8, KIND_CALL, 4, b_start);
+    model.add(a_return, KIND_RETURN, 2, 0);
+    model.add(b_return, KIND_RETURN, 2, 0);
+    model.boot_address = main_start;
+    model.steady_address = main_start;
+    model.detour_address = 0;
+    model.fresh_a_address = 0;
+    model.fresh_b_address = 0;
+    model.check_layout();
+    foreach (model.layout_errors[k]) fail($sformatf("program layout: %s", model.layout_errors[k]));
+    boot_target = main_start;
+    auto_boot = 1;
+    boot_delay = 2;
+    reset_hold = 12;
+    wait_cycles(14);
+    while (boot_pending) wait_cycles(1);
+    expect_traffic();
+    note("training the calls and returns");
+    wait_steady(30);
+
+    // Replay B's block once the blocks after it have popped and pushed
+    note("keep = 1 and keep = 0 redirects on B's block after younger blocks moved the stack");
+    open_accuracy_window();
+    redirects_before = redirects_total;
+    for (int k = 0; k < 60 && error_count < 40; k++) begin
+      scenario_keep = k % 2 == 0;
+      scenario_retarget = RETARGET_RETRY;
+      scenario_start = b_start;
+      scenario_younger = 3;
+      play(SCENARIO_REDIRECT, 0);
+      wait_cycles(random_source.range(4, 16));
+    end
+    scenario_keep = 1;
+    scenario_start = 0;
+    scenario_younger = 0;
+    wait_steady(4);
+    close_accuracy_window("replays");
+    note($sformatf("%0d redirects, A's return ran %0d times", redirects_total - redirects_before, runs_of(a_return)));
+    if (redirects_total - redirects_before < 60) fail("fewer redirects than replays asked for");
+    expect_errors(a_return, 0, "A's return after a replay of B's block");
+    expect_errors(b_return, 0, "B's return after a replay of its block");
+
+    // Mispredict a branch in B, whose wrong path returns twice and calls again
+    note("wrong paths from a random branch in B, repaired 8 to 10 cycles later");
+    model.add(b_branch, KIND_BRANCH, 2, b_start + 39'd8, RULE_NOISE, 5);
+    model.noisy = 1;
+    backend_latency_low = 8;
+    backend_latency_high = 10;
+    wait_steady(10);
+    open_accuracy_window();
+    wait_steady(60);
+    close_accuracy_window("wrong paths");
+    note($sformatf("the branch in B ran %0d times and was mispredicted %0d times", runs_of(b_branch), errors_of(b_branch)));
+    if (errors_of(b_branch) < 10) fail("too few wrong paths from the branch in B");
+    expect_errors(a_return, 0, "A's return after a wrong path");
+    expect_errors(b_return, 0, "B's return after a wrong path");
+    model.noisy = 0;
+    backend_latency_low = 6;
+    backend_latency_high = 12;
+  endtask
+
   // Set up a stale redirect and wait until its new block is due
   task automatic play_stale(int pick, int offset, bit keep, bit commit, int lead = LEAD_NONE, int distance = 0);
     longint judged = stale_outcomes_judged;
@@ -3542,6 +3706,312 @@ module sirente_bpu_tb;
     register_write(REG_CTRL, 32'h3F);
   endtask
 
+  // Wait for runs of a transfer while commits follow fetch by 2 to latest
+  // cycles, giving each run up to run_cycles cycles
+  task automatic wait_runs_near(int id, int count, int latest = 4, int run_cycles = 40);
+    int target = model.state.count[id] + count;
+    longint deadline = cycle + run_cycles * count + 2000;
+    while (model.state.count[id] < target && error_count < 40 && cycle < deadline) begin
+      commit_latency = random_source.range(2, latest);
+      wait_cycles(1);
+    end
+    if (cycle >= deadline) fail($sformatf("the transfer at %h did not run %0d times", model.transfers[id].address, count));
+  endtask
+
+  // Judge a window of loop runs, unless an update was dropped in it
+  task automatic judge_pairs(int head, int runs, string setting, int latest = 4, int run_cycles = 40);
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    register_read(REG_DROP, drops_before);
+    open_accuracy_window();
+    wait_runs_near(head, runs, latest, run_cycles);
+    close_accuracy_window(setting);
+    register_read(REG_DROP, drops_after);
+    if (drops_after != drops_before)
+      fail($sformatf("%0d updates dropped in the window, which the accuracy guarantee excludes", drops_after - drops_before));
+  endtask
+
+  // Two indirect transfers in one window
+  // Each block reads the ITTAGE rows of its window and history, so both
+  // transfers of a window meet in the same rows. The first loop has no
+  // conditional branch, and its history never changes. In the second, a
+  // branch taken once in three runs sets the jump's target. The jump learns
+  // first and holds the short table, so when the call beside it learns the
+  // same history its entries go to the long table and both tables hit at
+  // the jump's block.
+  task automatic run_ittage_slots();
+    address_t paired[$];
+    address_t jump;
+    address_t call;
+    int head;
+    logic [31:0] stall_before;
+    logic [31:0] stall_after;
+
+    // Jumps and calls with one target each
+    note("every unit on: two windows that each hold two indirect transfers with one target");
+    paired = '{pairs_place(0, 0), pairs_place(0, 3), pairs_place(PAIRS_FUNCTION_WINDOW, 0),
+               pairs_place(PAIRS_FUNCTION_WINDOW, 7)};
+    start_traffic(1, 300, 12, LAYOUT_INDIRECT_PAIRS);
+    head = model.id_at(pairs_place(0, 0));
+    wait_runs_near(head, 300);
+    register_read(REG_STALL, stall_before);
+    judge_pairs(head, 200, "trained pairs");
+    register_read(REG_STALL, stall_after);
+    foreach (paired[k]) expect_errors(paired[k], 0, "indirect transfer with one target");
+    if (accuracy_errors != 0) fail($sformatf("%0d prediction errors in the loop, expected none", accuracy_errors));
+    expect_quiet(stall_before, stall_after);
+
+    // Jump whose target follows the history
+    note("every unit on: an indirect jump whose target follows the last history bit");
+    jump = pairs_place(PAIRS_HISTORY_WINDOW, 0);
+    call = pairs_place(PAIRS_HISTORY_WINDOW, 5);
+    start_traffic(1, 300, 12, LAYOUT_INDIRECT_HISTORY);
+    head = model.id_at(pairs_place(PAIRS_BRANCH_WINDOW, 2));
+    wait_runs_near(head, 100);
+
+    // Give the call beside it targets that follow the same history
+    note("the call beside the jump now follows the last history bit too");
+    model.add_target(call, pairs_place(PAIRS_CALLEE_WINDOW + 1, 0));
+    model.add_target(call, pairs_place(PAIRS_CALLEE_WINDOW + 1, 0));
+    judge_pairs(head, 100, "call learning");
+    expect_errors(jump, 0, "trained jump while the call beside it learns");
+    wait_runs_near(head, 200);
+    judge_pairs(head, 200, "trained history pair");
+    expect_errors(jump, 0, "indirect jump whose target follows the history");
+    expect_errors(call, 0, "indirect call whose target follows the history");
+    commit_latency = 10;
+  endtask
+
+  // Indirect jump whose target follows a branch of period 8
+  // The jump's seven histories of 16 bits each repeat one byte, so their
+  // 8-bit folds are equal. Each history must still reach an ITTAGE entry of
+  // its own, and once trained the jump is predicted without error. Fetch
+  // stalls now and then, and the back end commits each block 2 to 4 cycles
+  // after fetch takes it.
+  task automatic run_ittage_period();
+    address_t jump;
+    int head;
+    note("every unit on: an indirect jump whose target follows the two newest bits of a period-8 history");
+    jump = period_place(0, 12);
+    start_traffic(1, 300, 12, LAYOUT_INDIRECT_PERIOD);
+    head = model.id_at(jump);
+    ready_percent = 98;
+    wait_runs_near(head, 2000);
+    judge_pairs(head, 400, "trained period-8 jump");
+    expect_errors(jump, 0, "indirect jump whose target follows a period-8 history");
+    if (accuracy_errors != 0) fail($sformatf("%0d prediction errors in the loop, expected none", accuracy_errors));
+    ready_percent = 100;
+    commit_latency = 10;
+  endtask
+
+  // Indirect jump whose target follows the two newest history bits, after a
+  // chain of always-taken branches
+  // The jump's four histories differ in bits 0 and 1 of the last 16, and
+  // its histories one run apart differ in the bits a run's length older.
+  // Each history must reach an ITTAGE entry of its own, and once trained the
+  // jump is predicted without error. The back end commits each block 2 to 6
+  // cycles after fetch takes it.
+  // First fetch stalls now and then, and the jump is judged after 2,000
+  // runs. Table 1 tells the histories apart from their first runs, so table
+  // 2 takes no entry for them. Then fetch is ready on 30% of cycles, so
+  // prediction waits on a full queue and leaves the update engine idle
+  // table ports, and updates are written sooner. For 200 runs the jump takes
+  // the target of the next run's outcome pair, and table 1 learns those
+  // targets. When the layout's own targets return, each history misses in
+  // table 1 and is given a table 2 entry, which from then on provides it,
+  // and after 200 more runs the jump is judged again.
+  task automatic run_ittage_loop(int layout, int bits);
+    address_t jump = loop_jump(layout);
+    address_t wanted[4];
+    transfer item;
+    int head;
+    note($sformatf("every unit on: an indirect jump whose target follows the two newest history bits, in a loop of %0d bits", bits));
+    start_traffic(1, 300, 12, layout);
+    head = model.id_at(jump);
+    item = model.transfers[head];
+    if (item.target_count != 4) fail($sformatf("the jump at %h has %0d targets, expected 4", jump, item.target_count));
+    // A run takes about 3 cycles for each of its windows at full rate; the
+    // waits and the watchdog allow 4 for each history bit that a run adds,
+    // and 8 while fetch is ready on 30% of cycles.
+    cycle_limit = cycle + 4 * bits * 2400 + 8 * bits * 800 + 20000;
+    ready_percent = 98;
+    wait_runs_near(head, 2000, 6, 4 * bits);
+    judge_pairs(head, 400, $sformatf("trained jump in the %0d-bit loop", bits), 6, 4 * bits);
+    expect_errors(jump, 0, $sformatf("indirect jump whose target follows the newest bits of a %0d-bit loop", bits));
+    if (accuracy_errors != 0) fail($sformatf("%0d prediction errors in the loop, expected none", accuracy_errors));
+
+    note("fetch ready on 30% of cycles; the jump takes the next outcome pair's target for 200 runs");
+    ready_percent = 30;
+    foreach (wanted[k]) wanted[k] = item.targets[k];
+    foreach (wanted[k]) item.targets[k] = wanted[(k + 1) % 4];
+    wait_runs_near(head, 200, 6, 8 * bits);
+    note("the jump's targets follow the layout's outcome pairs again");
+    foreach (wanted[k]) item.targets[k] = wanted[k];
+    wait_runs_near(head, 200, 6, 8 * bits);
+    judge_pairs(head, 400, $sformatf("jump in the %0d-bit loop retrained, fetch ready on 30%% of cycles", bits), 6, 8 * bits);
+    expect_errors(jump, 0, $sformatf("retrained indirect jump whose target follows the newest bits of a %0d-bit loop", bits));
+    if (accuracy_errors != 0) fail($sformatf("%0d prediction errors in the loop, expected none", accuracy_errors));
+    ready_percent = 100;
+    commit_latency = 10;
+  endtask
+
+  // Loops of jumps for the BTB removal cases, in windows of their own
+  function automatic address_t removal_place(int window, int slot);
+    return 39'h23_DCC2_2300 + address_t'(window) * 32 + address_t'(slot) * 2;
+  endfunction
+
+  // Boot on a loop of 2-byte jumps, the last target being the boot address
+  task automatic start_jump_loop(address_t sites[$], address_t targets[$]);
+    model = new(1, LAYOUT_UPDATE);
+    model.transfers.delete();
+    model.index_of.delete();
+    model.layout_errors.delete();
+    foreach (sites[k]) model.add(sites[k], KIND_JUMP, 2, targets[k]);
+    model.boot_address = targets[targets.size() - 1];
+    model.steady_address = model.boot_address;
+    model.detour_address = model.boot_address;
+    model.check_layout();
+    foreach (model.layout_errors[k]) fail($sformatf("program layout: %s", model.layout_errors[k]));
+    boot_target = model.boot_address;
+    auto_boot = 1;
+    boot_delay = 300;
+    reset_hold = 12;
+    wait_cycles(14);
+    while (boot_pending) wait_cycles(1);
+    expect_traffic();
+    wait_cycles(6);
+  endtask
+
+  // Ways of repairing a block predicted taken at the removed jump
+  localparam int REMOVAL_ALTERNATE = 0;
+  localparam int REMOVAL_LATER_JUMP = 1;
+
+  // Remove a trained jump and judge the block that held it
+  // Every block that starts at start and is predicted taken at the removed
+  // slot is repaired as mode says. With REMOVAL_ALTERNATE the repairs go by
+  // keep-1 redirect and by correction in turn, each with kind 0 at the
+  // predicted slot. With REMOVAL_LATER_JUMP fetch's correction names the
+  // jump at later, so the block commits taken there. Fetch stops for a
+  // while after each repaired block commits, so its update is written
+  // before the blocks that fetch takes next were predicted. At most one
+  // block still queued from before that write may err after the first stop,
+  // and none may err in the runs after.
+  task automatic remove_jump(address_t removed, address_t start, address_t later, address_t later_target,
+                             int counted, int mode, string what);
+    block_record patched;
+    int repairs;
+    bit stopped;
+    bit resumed;
+    longint errors_resumed;
+    longint deadline;
+    int target;
+    patched = null;
+    repairs = 0;
+    stopped = 0;
+    resumed = 0;
+    errors_resumed = 0;
+    hold_after_repair = 120;
+    hold_at[start] = 1;
+    if (mode == REMOVAL_LATER_JUMP) hold_at[later] = 1;
+
+    // Remove the jump from the code
+    note($sformatf("%s: the jump at %h is removed", what, removed));
+    model.index_of.delete(removed);
+    open_accuracy_window();
+    target = model.state.count[counted] + 40;
+    deadline = cycle + 12000;
+    while (model.state.count[counted] < target && error_count < 40 && cycle < deadline) begin
+      if (repair_block != null) begin
+        if (repair_block != patched && repair_block.start == start && repair_block.outcome.implausible
+            && !repair_block.repair_sent) begin
+          patched = repair_block;
+          repairs++;
+          if (mode == REMOVAL_LATER_JUMP) begin
+            patched.outcome.implausible = 0;
+            patched.outcome.slot = later[4:1];
+            patched.outcome.kind = KIND_JUMP;
+            patched.outcome.taken = 1;
+            patched.outcome.target = later_target;
+            patched.outcome.next = later_target;
+          end else begin
+            patched.outcome.slot = patched.taken_slot;
+            if (repairs % 2 == 1) patched.outcome.agent = AGENT_BACKEND;
+          end
+        end
+      end
+      if (!stopped && cycle < ready_low_until) stopped = 1;
+      if (stopped && !resumed && cycle >= ready_low_until) begin
+        resumed = 1;
+        errors_resumed = accuracy_errors;
+      end
+      wait_cycles(1);
+    end
+    close_accuracy_window($sformatf("%s, %0d repairs", what, repairs));
+    if (cycle >= deadline) fail($sformatf("%s: the loop did not run 40 times", what));
+    if (errors_of(start) == 0) fail($sformatf("%s: block %h was never predicted taken at the removed jump", what, start));
+    if (!resumed) fail($sformatf("%s: no repaired block of %h committed", what, start));
+    else if (accuracy_errors - errors_resumed > 1)
+      fail($sformatf("%s: %0d prediction errors after the first update was written, at most 1 expected",
+                     what, accuracy_errors - errors_resumed));
+    if (errors_of(later) != 0) fail($sformatf("%s: the jump at %h mispredicted %0d times", what, later, errors_of(later)));
+
+    // Judge the runs after the repairs
+    open_accuracy_window();
+    target = model.state.count[counted] + 30;
+    while (model.state.count[counted] < target && error_count < 40 && cycle < deadline + 6000) wait_cycles(8);
+    close_accuracy_window($sformatf("%s, later runs", what));
+    if (accuracy_errors != 0 || runs_of(model.transfers[counted].address) < 30)
+      fail($sformatf("%s: %0d prediction errors in %0d later runs, block %h must follow its remaining transfers",
+                     what, accuracy_errors, runs_of(model.transfers[counted].address), start));
+    else note($sformatf("%s: block %h predicted without error in %0d later runs", what, start,
+                        runs_of(model.transfers[counted].address)));
+    hold_after_repair = 0;
+    hold_at.delete();
+  endtask
+
+  // BTB entries of a jump that the code no longer has
+  // The first loop is two windows that jump to each other, at slot 13 and at
+  // slot 15, until the jump at slot 13 goes. The second loop runs its first
+  // window twice, to slot 4 and from slot 5 to slot 11, until the jump at
+  // slot 4 goes, so the block from slot 0 must then end at slot 11.
+  task automatic run_btb_removal();
+    address_t first = removal_place(0, 0);
+    address_t second = removal_place(1, 0);
+    address_t head = removal_place(8, 0);
+    address_t early = removal_place(8, 4);
+    address_t late = removal_place(8, 11);
+    address_t detour = removal_place(10, 0);
+    address_t exit = removal_place(12, 0);
+    address_t loop_one[$];
+    address_t targets_one[$];
+    address_t loop_two[$];
+    address_t targets_two[$];
+    loop_one = '{removal_place(0, 13), removal_place(1, 15)};
+    targets_one = '{second, first};
+    loop_two = '{early, removal_place(10, 3), late, removal_place(12, 2)};
+    targets_two = '{detour, removal_place(8, 5), exit, head};
+    ready_percent = 60;
+
+    note("jump at slot 13 of one window, jump back at slot 15 of the next");
+    start_jump_loop(loop_one, targets_one);
+    wait_runs(model.id_at(removal_place(1, 15)), 20);
+    remove_jump(removal_place(0, 13), first, 0, 0, model.id_at(removal_place(1, 15)), REMOVAL_ALTERNATE,
+                "block falls through");
+
+    note("jumps at slots 4 and 11 of one window, repaired at slot 4");
+    start_jump_loop(loop_two, targets_two);
+    wait_runs(model.id_at(removal_place(12, 2)), 20);
+    remove_jump(early, head, late, exit, model.id_at(removal_place(12, 2)), REMOVAL_ALTERNATE,
+                "block cut at the removed jump");
+
+    note("jumps at slots 4 and 11 of one window, repaired at slot 11");
+    start_jump_loop(loop_two, targets_two);
+    wait_runs(model.id_at(removal_place(12, 2)), 20);
+    remove_jump(early, head, late, exit, model.id_at(removal_place(12, 2)), REMOVAL_LATER_JUMP,
+                "block runs to the later jump");
+    ready_percent = 100;
+  endtask
+
   // Accuracy windows over the loop of the accuracy program
   task automatic wait_iterations(int count);
     int head = model.id_at(accuracy_place(0, 0));
@@ -3800,6 +4270,105 @@ module sirente_bpu_tb;
     wait_iterations(4);
   endtask
 
+  // Registers after the early power-up, then reg_rst_n just after a write is taken
+  task automatic run_power_up();
+    logic [31:0] value;
+    logic [31:0] expected;
+    traffic_expected = 0;
+    if (release_cycle > 3) fail($sformatf("rst_n rose in cycle %0d, the test needs it after two cycles", release_cycle));
+    note("reading every register with no request made since power-on");
+    for (int address = 0; address <= int'(REG_DROP); address++) begin
+      register_read(6'(address), value);
+      expected = address == int'(REG_CTRL) ? CTRL_RESET : 32'd0;
+      if (address != int'(REG_STATUS) && value !== expected)
+        fail($sformatf("register %h reads %h after power-up, expected %h", address, value, expected));
+    end
+    note($sformatf("CTRL %h, every counter read", ctrl_value));
+
+    // Lower reg_rst_n just after the edge that takes a write, so that it
+    // reaches the clk side with the request level
+    note("reg_rst_n just after the reg_clk edge at which the front end takes a write");
+    register_read(REG_CTRL, value);
+    @(negedge reg_clk);
+    reg_req <= 1'b1;
+    reg_write <= 1'b1;
+    reg_addr <= REG_CTRL;
+    reg_wdata <= 32'h15;
+    open_write(REG_CTRL);
+    @(posedge reg_clk);
+    #0.1;
+    reg_rst_n <= 1'b0;
+    reg_req <= 1'b0;
+    repeat (4) begin
+      @(posedge reg_clk);
+      if (reg_ack !== 1'b0) fail("reg_ack is not 0 during reg_rst_n");
+    end
+    reg_rst_n <= 1'b1;
+    ctrl_value = 6'h15;
+    ctrl_other = value[5:0];
+    ctrl_known = 0;
+    register_read(REG_CTRL, value);
+    if (value !== 32'h15) fail($sformatf("after reg_rst_n cut a write just taken, CTRL reads %h", value));
+    note($sformatf("reg_rst_n just after a write was taken: CTRL %h", value));
+    register_write(REG_CTRL, CTRL_RESET);
+    register_read(REG_CTRL, value);
+  endtask
+
+  // Three kept redirects on jump blocks, whose updates commit back to back
+  // while prediction runs every cycle
+  task automatic run_update_stall();
+    logic [31:0] stall_before;
+    logic [31:0] stall_after;
+    longint commits_before;
+    longint redirects_before;
+    start_traffic(6, 2, 12);
+    read_status();
+    wait_steady(30);
+    ready_percent = 100;
+    commit_latency = 2;
+    wait_cycles(100);
+
+    // Drain the update buffer while fetch holds fetch_ready low
+    note("steady loop, update buffer drained with fetch_ready held low");
+    ready_hold_low = 1;
+    wait_cycles(60);
+    ready_hold_low = 0;
+    wait_steady(10);
+    register_read(REG_STALL, stall_before);
+
+    // Redirect three jump blocks with commits held
+    note("three kept redirects on the block that jumps back to the loop head");
+    redirects_before = redirects_total;
+    commit_enable = 0;
+    scenario_start = place(43, 0);
+    scenario_need_taken = 1;
+    for (int round = 0; round < 3; round++) begin
+      if (round > 0) wait_cycles(8);
+      play(SCENARIO_REDIRECT, 0);
+    end
+    scenario_start = 0;
+    scenario_need_taken = 0;
+    if (redirects_total != redirects_before + 3) fail($sformatf("%0d redirects played, expected 3", redirects_total - redirects_before));
+
+    // Release the commits and judge every gap
+    note($sformatf("releasing %0d commits, three of them queue an update", alive.size()));
+    proven_worst = 0;
+    proven_bad = 0;
+    proven_gaps = 0;
+    proven_open = 1;
+    commits_before = commits_total;
+    commit_enable = 1;
+    wait_cycles(200);
+    proven_open = 0;
+    register_read(REG_STALL, stall_after);
+    note($sformatf("%0d commits, %0d gaps judged, %0d other than 0 or 2 cycles, %0d update-stall cycles",
+                   commits_total - commits_before, proven_gaps, proven_bad, stall_after - stall_before));
+    if (commits_total - commits_before < 150) fail("commits did not flow after the release");
+    if (proven_gaps < 150) fail($sformatf("only %0d gaps judged after the release", proven_gaps));
+    if (proven_bad != 0) fail($sformatf("%0d gaps with three updates buffered, worst %0d empty cycles", proven_bad, proven_worst));
+    if (stall_after != stall_before) fail($sformatf("CNT_STALL rose by %0d with three updates buffered", stall_after - stall_before));
+  endtask
+
   // Print the figures and the verdict
   task automatic finish_run();
     if (measured_redirects > 0) $display("FIGURE redirect_cycles %0d", worst_redirect_cycles);
@@ -3847,8 +4416,15 @@ module sirente_bpu_tb;
     note($sformatf("seed %0d, clk %0.3f ns, reg_clk %0.1f ns", seed, clk_period_ns, reg_period_ns));
 
     // Both resets at power-up
-    reset_hold = 12;
-    repeat (3) @(posedge reg_clk);
+    // The power_up test releases rst_n after two clk cycles, before reg_clk
+    // has sampled reg_rst_n, and reg_rst_n after two reg_clk cycles.
+    if (test_list.size() > 0 && test_list[0] == "power_up") begin
+      reset_hold = 1;
+      repeat (2) @(posedge reg_clk);
+    end else begin
+      reset_hold = 12;
+      repeat (3) @(posedge reg_clk);
+    end
     reg_rst_n <= 1'b1;
     while (reset_hold > 0) wait_cycles(1);
     wait_cycles(2);
@@ -3876,6 +4452,15 @@ module sirente_bpu_tb;
       "corrector_history": run_corrector_history();
       "corrector_way3": run_corrector_way3();
       "new_entry": run_new_entry();
+      "btb_removal": run_btb_removal();
+      "ittage_slots": run_ittage_slots();
+      "ittage_period": run_ittage_period();
+      "ittage_loop24": run_ittage_loop(LAYOUT_INDIRECT_LOOP24, 24);
+      "ittage_loop48": run_ittage_loop(LAYOUT_INDIRECT_LOOP48, 48);
+      "power_up": run_power_up();
+      "ras_restore": run_ras_restore();
+      "ubtb_enable": run_ubtb_enable();
+      "update_stall": run_update_stall();
       default: fail($sformatf("unknown test %s", test_list[k]));
     endcase
 
