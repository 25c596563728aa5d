--- a/tb/sirente_bpu_tb.sv
+++ b/tb/sirente_bpu_tb.sv
@@ -118,6 +118,22 @@
   localparam int SCENARIO_CORRECTION_PAIR = 9;
   localparam int SCENARIO_COMMITS_AFTER = 10;
   localparam int SCENARIO_COMMIT_OFFER = 11;
+  localparam int SCENARIO_STALE = 12;
+  localparam int SCENARIO_ALIAS = 13;
+
+  // Index that a stale redirect names
+  localparam int STALE_COMMITTED = 0;
+  localparam int STALE_UNUSED = 1;
+  localparam int STALE_TAIL = 2;
+  localparam int STALE_FIXED = 3;
+  localparam int STALE_ANY = 4;
+
+  // What comes just before a stale redirect
+  localparam int LEAD_NONE = 0;
+  localparam int LEAD_KEEP = 1;
+  localparam int LEAD_GIVE_UP = 2;
+  localparam int LEAD_TRAFFIC = 3;
+  localparam int LEAD_BOOT = 4;
 
   // How the back end flags a repaired block at its commit
   localparam int FLAG_AS_REDIRECTED = 0;
@@ -251,6 +267,46 @@
   longint give_ups;
   longint new_paths;
 
+  // Stale redirect scenario
+  int stale_pick;
+  int stale_offset;
+  bit stale_keep;
+  bit stale_commit;
+  int stale_lead;
+  int stale_lead_index;
+  bit stale_quiet;
+  bit stale_wrap;
+  bit stale_last_commit;
+  bit stale_correction;
+  int stale_min_alive;
+  int stale_max_next;
+  longint stale_lead_cycle;
+
+  // Stale requests on the ports and their expected outcome
+  bit redirect_stale;
+  bit redirect_alias;
+  bit correction_stale;
+  bit correction_previous_stale;
+  address_t correction_stale_target;
+  address_t correction_previous_target;
+  logic [4:0] correction_previous_index;
+  bit boot_previous;
+  bit backlog_free;
+  bit queue_settled;
+  block_record last_committed;
+  longint last_committed_cycle;
+  bit stale_check;
+  longint stale_cycle;
+  address_t stale_start;
+  logic [4:0] stale_named;
+  logic [4:0] stale_index;
+  logic [2:0] stale_epoch;
+  longint stales_total;
+  longint stale_requests;
+  longint stale_commits_ignored;
+  longint stale_outcomes_judged;
+  longint stale_boot_cycle;
+
   // Taken transfers on the true path, by address and target
   bit transfer_log;
   int predicted_right[string];
@@ -462,6 +518,42 @@
     give_up_percent = 0;
     give_ups = 0;
     new_paths = 0;
+    stale_pick = STALE_COMMITTED;
+    stale_offset = 0;
+    stale_keep = 0;
+    stale_commit = 0;
+    stale_lead = LEAD_NONE;
+    stale_lead_index = -1;
+    stale_quiet = 1;
+    stale_wrap = 0;
+    stale_last_commit = 0;
+    stale_correction = 0;
+    stale_min_alive = 0;
+    stale_max_next = 32;
+    stale_lead_cycle = -1;
+    redirect_stale = 0;
+    redirect_alias = 0;
+    correction_stale = 0;
+    correction_previous_stale = 0;
+    correction_stale_target = 0;
+    correction_previous_target = 0;
+    correction_previous_index = 0;
+    boot_previous = 0;
+    backlog_free = 1;
+    queue_settled = 0;
+    last_committed = null;
+    last_committed_cycle = -1;
+    stale_check = 0;
+    stale_cycle = 0;
+    stale_start = 0;
+    stale_named = 0;
+    stale_index = 0;
+    stale_epoch = 0;
+    stales_total = 0;
+    stale_requests = 0;
+    stale_commits_ignored = 0;
+    stale_outcomes_judged = 0;
+    stale_boot_cycle = -1;
     transfer_log = 0;
     predicted_right.delete();
     predicted_wrong.delete();
@@ -571,7 +663,13 @@
     gap_valid = 0;
     scenario_block = null;
     scenario_other = null;
-    if (scenario != SCENARIO_NONE) scenario = SCENARIO_NONE;
+    if (scenario != SCENARIO_NONE && !(scenario == SCENARIO_STALE && stale_lead == LEAD_BOOT)) scenario = SCENARIO_NONE;
+    correction_previous_stale = 0;
+    backlog_free = 1;
+    queue_settled = 0;
+    last_committed = null;
+    last_committed_cycle = -1;
+    stale_check = 0;
     for (int k = 0; k < 7; k++) begin
       counter_low[k] = 0;
       counter_high[k] = 0;
@@ -639,6 +737,81 @@
     gap_valid = 0;
   endfunction
 
+  // Index that the next block to enter the queue takes
+  function automatic logic [4:0] next_index();
+    if (first_pending) return first_index;
+    if (last_block != null) return index_after(last_block.index);
+    return 5'd0;
+  endfunction
+
+  // Oldest entry that the queue holds, or the next block's index when it is empty
+  function automatic logic [4:0] oldest_index();
+    if (alive.size() > 0) return alive[0].index;
+    return next_index();
+  endfunction
+
+  // Whether the queue surely holds no entry at an index when a redirect in the next cycle acts
+  // Right after a redirect the queue holds exactly the blocks that fetch
+  // took. Otherwise blocks that entered behind the one on offer are not yet
+  // known, which is only safe to bound while fetch has never held a block
+  // since the last redirect.
+  function automatic bit surely_stale(logic [4:0] index, int margin);
+    logic [4:0] unknown;
+    if (alive.size() >= depth) return 0;
+    foreach (alive[k]) if (alive[k].index == index) return 0;
+    if (redirect_previous) return 1;
+    if (!backlog_free) return 0;
+    unknown = next_index();
+    for (int k = 0; k < margin; k++) begin
+      if (index == unknown) return 0;
+      unknown = index_after(unknown);
+    end
+    return 1;
+  endfunction
+
+  // Restart after a redirect or correction that names an entry the queue no longer holds
+  // Every entry is removed and the new block takes the oldest entry's index.
+  // The history and the return stack start from zero, so the program restarts too.
+  function automatic void restart_stale(address_t target, logic [4:0] named, bit from_redirect);
+    logic [4:0] index = oldest_index();
+    foreach (alive[k]) if (alive[k].index == named) fail($sformatf("bench named entry %0d as stale, but the queue holds it", named));
+    if (verbose) note($sformatf("stale %s on entry %0d with %0d entries held, new block expected at entry %0d",
+                                from_redirect ? "redirect" : "correction", named, alive.size(), index));
+    alive.delete();
+    model.restart();
+    path_ok = 1;
+    path_next = target;
+    repair_block = null;
+    if (from_redirect) expect_first(target, index, cycle, cycle + 4, 1);
+    else expect_first(target, index, cycle - 1, cycle + 4, 0);
+    stale_check = 1;
+    stale_cycle = cycle;
+    stale_start = target;
+    stale_named = named;
+    stale_index = index;
+    stale_epoch = epoch + 3'd1;
+    stales_total++;
+  endfunction
+
+  // Check the path after a stale redirect: nothing until its fourth cycle, then the new block
+  function automatic void check_stale();
+    if (!stale_check || cycle <= stale_cycle) return;
+    if (cycle < stale_cycle + 4) begin
+      if (fetch_valid === 1'b1)
+        fail($sformatf("stale request on entry %0d: block %h at entry %0d epoch %0d offered %0d cycles after it",
+                       stale_named, fetch_start, fetch_ftq_index, fetch_epoch, cycle - stale_cycle));
+      return;
+    end
+    stale_check = 0;
+    stale_outcomes_judged++;
+    if (fetch_valid !== 1'b1) begin
+      fail($sformatf("stale request on entry %0d: no block 4 cycles after it", stale_named));
+    end else if (fetch_start != stale_start || fetch_ftq_index != stale_index || fetch_epoch != stale_epoch) begin
+      fail($sformatf("stale request on entry %0d: new block %h at entry %0d epoch %0d, expected %h at entry %0d epoch %0d",
+                     stale_named, fetch_start, fetch_ftq_index, fetch_epoch, stale_start, stale_index, stale_epoch));
+    end
+  endfunction
+
   // Check the block offered in this cycle
   function automatic void check_offer();
     address_t start;
@@ -870,6 +1043,8 @@
     if (alive.size() == 0) return;
     if (commit_block != null && alive[0] != commit_block) fail("bench committed a block that is not the oldest");
     if (!alive[0].on_path) fail($sformatf("bench committed wrong-path block %0d", alive[0].index));
+    last_committed = alive[0];
+    last_committed_cycle = cycle;
     if (alive[0].outcome.taken) taken_commits++;
     if (hold_after_repair > 0 && alive[0].outcome.mispredict && hold_at.exists(deviation(alive[0]))) ready_low_until = cycle + hold_after_repair;
     void'(alive.pop_front());
@@ -893,8 +1068,18 @@
       path_next = be_redirect_target;
       repair_block = null;
       expect_first(be_redirect_target, 5'd0, cycle, cycle + 4, 1);
+      boot_previous = 1;
+      stale_boot_cycle = cycle;
+      return;
+    end
+    if (redirect_stale) begin
+      restart_stale(be_redirect_target, be_redirect_ftq_index, 1);
       return;
     end
+    stale_check = 0;
+
+    // An entry that fetch has not seen yet took the named index again
+    if (redirect_alias) alive.push_back(redirect_block);
     if (redirect_block == null) begin
       fail("bench drove a redirect without a block");
       return;
@@ -922,6 +1107,13 @@
     if (!correction_previous) return 0;
     if (!correction_previous_current || redirect_previous || be_redirect_valid) return 0;
     if (correction_acted_previous) return 0;
+    if (correction_previous_stale) begin
+      corrections_total++;
+      count_event(counter_slot(REG_PREDECODE), 1);
+      restart_stale(correction_previous_target, correction_previous_index, 0);
+      return 1;
+    end
+    stale_check = 0;
     if (correction_previous_expect_drop) begin
       fail("bench expected a correction to be dropped that the rules accept");
       return 0;
@@ -939,6 +1131,8 @@
   function automatic void process_cycle();
     bit acted;
     bit correction_acted;
+    bit stale_now;
+    bit repair_open;
     logic [2:0] epoch_next;
 
     if (rst_n !== 1'b1) begin
@@ -967,6 +1161,7 @@
     end
 
     // Offer and transfer
+    check_stale();
     if (fetch_valid === 1'b1) check_offer();
     else if (fetch_valid !== 1'b0) fail("fetch_valid is unknown");
     if (held_previous && !withdraw_previous) begin
@@ -985,13 +1180,23 @@
       full_release_due = -1;
     end
     if (fetch_valid === 1'b1 && fetch_ready && !boot_pending && fetch_epoch == epoch) take_block();
+    if (fetch_valid === 1'b1 && !fetch_ready) backlog_free = 0;
+
+    // Find a stale redirect or correction acting in this cycle
+    boot_previous = 0;
+    stale_now = !boot_pending && ((be_redirect_valid && redirect_stale)
+                || (!be_redirect_valid && correction_previous && correction_previous_stale && correction_previous_current
+                    && !redirect_previous && !correction_acted_previous));
 
     // Commit, redirect and correction
     // A block waits in F3 only if no update stall held the pipeline as the
     // queue filled, which commits held for a while make sure of
     if (be_commit_valid) begin
-      // Ignore a commit of the entry that a redirect gives up in the same cycle
-      if (be_redirect_valid && !be_redirect_keep && !boot_pending && alive.size() > 0 && alive[0] == redirect_block) begin
+      // Ignore a commit beside a stale request, or of the entry that a redirect gives up in the same cycle
+      if (stale_now) begin
+        stale_commits_ignored++;
+        if (verbose) note("commit ignored beside a stale request");
+      end else if (be_redirect_valid && !be_redirect_keep && !boot_pending && alive.size() > 0 && alive[0] == redirect_block) begin
         if (verbose) note($sformatf("commit ignored, entry %0d is given up in the same cycle", redirect_block.index));
       end else begin
         if (alive.size() == depth && depth_known && !be_redirect_valid && !first_pending && cycle > last_commit_cycle + 20)
@@ -1013,6 +1218,15 @@
       correction_acted = 1;
     end
     correction_acted_previous = correction_acted;
+    if (acted) begin
+      backlog_free = 1;
+      full_release_due = -1;
+    end
+    // Judge the full queue for the tasks, with the null test kept apart
+    // A bit ANDed with a handle compared equal to null came out as 1 with
+    // the handle set, in Verilator 5.046.
+    repair_open = repair_block != null;
+    queue_settled = depth_known && alive.size() >= depth && !first_pending && !repair_open;
 
     // Gaps only count while fetch takes every block and the queue has room
     if (!fetch_ready || acted || (alive.size() + 2 >= depth)) gap_clean = 0;
@@ -1030,6 +1244,9 @@
     correction_previous_current = fetch_pd_epoch == epoch;
     correction_previous_expect_drop = correction_expect_drop;
     correction_previous_block = correction_block;
+    correction_previous_stale = correction_stale;
+    correction_previous_target = correction_stale_target;
+    correction_previous_index = fetch_pd_ftq_index;
     redirect_previous = be_redirect_valid;
     epoch = epoch_next;
 
@@ -1321,10 +1538,192 @@
         commit_used = 1;
         scenario = SCENARIO_NONE;
       end
+      // Stale redirect or correction, right after a lead redirect where one is asked for
+      SCENARIO_STALE: begin
+        if (scenario_step == 0) begin
+          case (stale_lead)
+            LEAD_KEEP: begin
+              older = pick_on_path(scenario_distance);
+              if (older != null) begin
+                if (quiet && alive.size() < depth && (stale_lead_index < 0 || int'(older.index) == stale_lead_index)) begin
+                  drive_redirect(older);
+                  redirect_used = 1;
+                  scenario_step = 1;
+                end
+              end
+            end
+            LEAD_GIVE_UP: begin
+              if (quiet && alive.size() >= stale_min_alive && alive.size() > 0 && alive[0].on_path) begin
+                give_up(alive[0], RETARGET_RETRY, 0);
+                redirect_used = 1;
+                scenario_step = 1;
+              end
+            end
+            // Follow a repair of the traffic, or make a redirect of its own once the wait is over
+            LEAD_TRAFFIC: begin
+              if (redirect_previous && !boot_previous) begin
+                fire_stale(redirect_used, correction_used, commit_used);
+              end else if (cycle >= stale_lead_cycle && !fetch_pd_valid && !correction_previous && !be_redirect_valid) begin
+                older = pick_on_path(random_source.range(0, 3));
+                if (older != null) begin
+                  if (random_source.percent(50)) give_up(older, random_retarget(), 0);
+                  else drive_redirect(older);
+                  redirect_used = 1;
+                  scenario_step = 1;
+                end
+              end
+            end
+            LEAD_BOOT: if (boot_previous) fire_stale(redirect_used, correction_used, commit_used);
+            default: if ((quiet || !stale_quiet) && stale_ready()) fire_stale(redirect_used, correction_used, commit_used);
+          endcase
+        end else if (scenario_step == 1) begin
+          fire_stale(redirect_used, correction_used, commit_used);
+        end else begin
+          // Keep other repairs off the cycle in which the correction acts
+          redirect_used = 1;
+          correction_used = 1;
+          if (stale_commit && alive.size() > 0) drive_commit(alive[0]);
+          commit_used = 1;
+          scenario = SCENARIO_NONE;
+        end
+      end
+      // Commit the oldest entry of a full queue, then redirect on its index
+      // The block that waited takes that index in the cycle after the commit,
+      // before fetch can see it, so the bench resolves it here.
+      SCENARIO_ALIAS: begin
+        if (scenario_step == 0) begin
+          if (quiet && path_ok && depth_known && alive.size() == depth && cycle > last_commit_cycle + 20) begin
+            drive_commit(alive[0]);
+            commit_used = 1;
+            scenario_index = alive[0].index;
+            scenario_step = 1;
+          end
+        end else begin
+          block_record waiting = new();
+          arch_state saved_state = model.state.copy();
+          int saved_exit = model.exit_flag;
+          serial_count++;
+          waiting.serial = serial_count;
+          waiting.cycle = cycle;
+          waiting.index = scenario_index;
+          waiting.epoch = epoch;
+          waiting.start = path_next;
+          waiting.on_path = 1;
+          waiting.state_before = model.state.copy();
+          waiting.outcome = model.resolve(path_next, 1'b0, 4'd0, window_end(path_next));
+          waiting.state_after = model.state.copy();
+          model.state = saved_state;
+          if (!stale_keep) model.exit_flag = saved_exit;
+          if (stale_keep) drive_redirect(waiting);
+          else drive_redirect(waiting, 0, waiting.start, 0);
+          redirect_alias = 1;
+          redirect_used = 1;
+          commit_used = 1;
+          scenario = SCENARIO_NONE;
+        end
+      end
       default: scenario = SCENARIO_NONE;
     endcase
   endtask
 
+  // Whether the queue is in the state that a directed stale redirect asks for
+  function automatic bit stale_ready();
+    if (alive.size() < stale_min_alive) return 0;
+    if (int'(next_index()) > stale_max_next) return 0;
+    if (stale_wrap && (alive.size() == 0 || alive[0].index <= next_index())) return 0;
+    return 1;
+  endfunction
+
+  // Index for a stale redirect, or -1 while the queue may still hold it
+  function automatic int stale_choice(int margin);
+    int candidate;
+    int choices[$];
+    case (stale_pick)
+      STALE_COMMITTED: begin
+        if (last_committed == null) return -1;
+        candidate = (int'(oldest_index()) + depth - 1 - stale_offset) % depth;
+        if (stale_last_commit && (last_committed_cycle != cycle || int'(last_committed.index) != candidate)) return -1;
+      end
+      STALE_UNUSED: candidate = (int'(next_index()) + 3 + stale_offset) % depth;
+      STALE_TAIL: candidate = int'(next_index());
+      STALE_FIXED: candidate = stale_offset;
+      default: begin
+        for (int k = 0; k < depth; k++) if (surely_stale(5'(k), margin)) choices.push_back(k);
+        if (choices.size() == 0) return -1;
+        return choices[random_source.range(0, choices.size() - 1)];
+      end
+    endcase
+    if (!surely_stale(5'(candidate), margin)) return -1;
+    return candidate;
+  endfunction
+
+  task automatic drive_empty_commit();
+    be_commit_valid <= 1'b1;
+    be_commit_taken <= 1'b1;
+    be_commit_slot <= 4'd5;
+    be_commit_kind <= KIND_JUMP;
+    be_commit_branch_mask <= 16'h0001;
+    be_commit_mispredict <= 1'b0;
+    be_commit_target <= NOWHERE;
+    commit_block = null;
+  endtask
+
+  // Drive the stale redirect or correction, with its resolved fields as noise
+  // A correction needs a quiet port in the cycle after it as well, so it
+  // leaves the scenario one step short of its end.
+  task automatic fire_stale(inout bit redirect_used, inout bit correction_used, inout bit commit_used);
+    int index;
+    address_t target;
+    index = stale_choice(stale_correction ? 4 : 2);
+    if (index < 0) begin
+      if (scenario_step == 1) begin
+        fail("no entry outside the queue right after the lead redirect");
+        scenario = SCENARIO_NONE;
+      end
+      return;
+    end
+    target = (stales_total % 2 == 0) ? model.boot_address : model.steady_address;
+
+    // Correction in the current epoch
+    if (stale_correction) begin
+      fetch_pd_valid <= 1'b1;
+      fetch_pd_ftq_index <= 5'(index);
+      fetch_pd_epoch <= epoch;
+      fetch_pd_slot <= 4'd3;
+      fetch_pd_kind <= KIND_JUMP;
+      fetch_pd_target <= target;
+      correction_stale = 1;
+      correction_stale_target = target;
+      correction_block = null;
+      correction_expect_drop = 0;
+      correction_used = 1;
+      redirect_used = 1;
+      commit_used = 1;
+      scenario_step = 2;
+      return;
+    end
+
+    // Back-end redirect, with a commit beside it when asked
+    be_redirect_valid <= 1'b1;
+    be_redirect_ftq_index <= 5'(index);
+    be_redirect_keep <= stale_keep;
+    be_redirect_slot <= 4'(random_source.next());
+    be_redirect_kind <= 3'(random_source.next());
+    be_redirect_taken <= random_source.percent(50);
+    be_redirect_target <= target;
+    redirect_block = null;
+    redirect_stale = 1;
+    redirect_used = 1;
+    if (stale_commit) begin
+      if (alive.size() > 0) drive_commit(alive[0]);
+      else drive_empty_commit();
+      commit_used = 1;
+    end else if (stale_lead != LEAD_TRAFFIC) begin
+      commit_used = 1;
+    end
+    scenario = SCENARIO_NONE;
+  endtask
+
   task automatic drive_next();
     bit redirect_used;
     bit correction_used;
@@ -1334,8 +1733,11 @@
     commit_used = 0;
     redirect_block = null;
     redirect_boot = 0;
+    redirect_stale = 0;
+    redirect_alias = 0;
     correction_block = null;
     correction_expect_drop = 0;
+    correction_stale = 0;
     commit_block = null;
     be_redirect_valid <= 1'b0;
     fetch_pd_valid <= 1'b0;
@@ -2553,6 +2955,281 @@
     register_read(REG_REDIRECT, value);
   endtask
 
+  // Set up a stale redirect and wait until its new block is due
+  task automatic play_stale(int pick, int offset, bit keep, bit commit, int lead = LEAD_NONE, int distance = 0);
+    longint judged = stale_outcomes_judged;
+    stale_pick = pick;
+    stale_offset = offset;
+    stale_keep = keep;
+    stale_commit = commit;
+    stale_lead = lead;
+    stale_lead_cycle = cycle + random_source.range(10, 80);
+    stale_requests++;
+    play(SCENARIO_STALE, distance);
+    stale_lead = LEAD_NONE;
+    wait_cycles(6);
+    if (stale_outcomes_judged != judged + 1 && error_count < 40)
+      fail($sformatf("stale %s was not judged", stale_correction ? "correction" : "redirect"));
+  endtask
+
+  // Hold commits until fetch has taken a full queue, and check that no more blocks come
+  task automatic fill_exactly(string what);
+    longint deadline = cycle + 3000;
+    longint taken;
+    commit_enable = 0;
+    ready_percent = 100;
+    while (!queue_settled && error_count < 40 && cycle < deadline) begin
+      if (first_pending && full_wait && full_wait_commit < 0 && cycle > first_issue + 8) play(SCENARIO_COMMIT_ONE, 0);
+      else wait_cycles(1);
+    end
+    if (!queue_settled) begin
+      fail($sformatf("%s: with commits held fetch took %0d blocks, the queue has %0d entries", what, alive.size(), depth));
+      return;
+    end
+    taken = transfers_total;
+    wait_cycles(24);
+    if (transfers_total != taken) fail($sformatf("%s: %0d blocks offered past a full queue", what, transfers_total - taken));
+    else note($sformatf("%s: the queue took exactly %0d blocks", what, depth));
+  endtask
+
+  // Read the commit and redirect counts of a full queue, in which nothing moves
+  task automatic expect_counts(string what);
+    logic [31:0] value;
+    longint commits;
+    longint redirects;
+    wait_cycles(4);
+    commits = counter_low[counter_slot(REG_COMMIT)];
+    redirects = counter_low[counter_slot(REG_REDIRECT)];
+    register_read(REG_COMMIT, value);
+    if (longint'(value) != commits) fail($sformatf("%s: CNT_COMMIT reads %0d, %0d commits retired an entry", what, value, commits));
+    register_read(REG_REDIRECT, value);
+    if (longint'(value) != redirects) fail($sformatf("%s: CNT_REDIRECT reads %0d after %0d redirects", what, value, redirects));
+    note($sformatf("%s: CNT_COMMIT %0d, CNT_REDIRECT %0d", what, commits, redirects));
+  endtask
+
+  // Commit one entry of a full queue at a time, each of which lets exactly one block in
+  task automatic release_one_by_one(string what);
+    for (int k = 0; k < 3 && error_count < 40; k++) begin
+      play(SCENARIO_COMMIT_ONE, 0);
+      wait_cycles(8);
+      if (alive.size() != depth) fail($sformatf("%s: a commit of a full queue left %0d blocks taken", what, alive.size()));
+    end
+    commit_enable = 1;
+  endtask
+
+  // Empty the queue, then let commits keep it part full
+  task automatic settle();
+    commit_enable = 1;
+    ready_percent = 100;
+    play_give_up(0, RETARGET_RETRY, 1);
+    wait_cycles(30);
+  endtask
+
+  task automatic check_queue(string what);
+    fill_exactly(what);
+    expect_counts(what);
+    release_one_by_one(what);
+  endtask
+
+  task automatic run_stale_redirect();
+    logic [31:0] value;
+    commit_latency = 10;
+    commit_interval = 0;
+    ready_percent = 100;
+
+    // Write every entry once before the reset
+    // A stale restore reads the named entry's storage, which rst_n leaves as
+    // it is. An entry never written since power-up would carry X into the
+    // predictions of a four-state simulation.
+    start_traffic(6, 2, 12);
+    read_status();
+    fill_exactly("before the reset");
+    commit_enable = 1;
+
+    // Stale redirect in the cycle after the boot redirect, commits held
+    note("stale redirect on entry 9 in the cycle after the boot redirect, the queue never written");
+    commit_enable = 0;
+    stale_pick = STALE_FIXED;
+    stale_offset = 9;
+    stale_keep = 1;
+    stale_commit = 1;
+    stale_lead = LEAD_BOOT;
+    scenario_step = 0;
+    scenario = SCENARIO_STALE;
+    stale_requests++;
+    start_traffic(6, 0, 12);
+    stale_lead = LEAD_NONE;
+    if (scenario != SCENARIO_NONE || stale_cycle != stale_boot_cycle + 1) begin
+      fail("no stale redirect in the cycle after the boot redirect");
+      scenario = SCENARIO_NONE;
+    end
+    wait_cycles(4);
+    read_status();
+
+    // Never allocated since reset, with part of the first lap in the queue
+    note("stale redirect on entry 20 before the indexes first reach it, commit beside it");
+    stale_min_alive = 6;
+    stale_max_next = 12;
+    stale_quiet = 0;
+    play_stale(STALE_FIXED, 20, 0, 1);
+    stale_quiet = 1;
+    stale_max_next = 32;
+    check_queue("stale redirects after reset");
+
+    // Part-full queue
+    note("part-full queue: entries committed in the cycle before and earlier");
+    settle();
+    stale_last_commit = 1;
+    play_stale(STALE_COMMITTED, 0, 1, 0);
+    play_stale(STALE_COMMITTED, 0, 0, 1);
+    stale_last_commit = 0;
+    play_stale(STALE_COMMITTED, 3, 1, 1);
+    play_stale(STALE_COMMITTED, 5, 0, 0);
+    note("part-full queue: entries never allocated in this lap");
+    play_stale(STALE_UNUSED, 0, 1, 1);
+    play_stale(STALE_UNUSED, 6, 0, 0);
+    play_stale(STALE_UNUSED, 0, 0, 1);
+    play_stale(STALE_UNUSED, 10, 1, 0);
+    check_queue("stale redirects on a part-full queue");
+
+    // Window across the wrap of the index
+    note("queue window across index 0: committed and never allocated entries");
+    settle();
+    stale_wrap = 1;
+    play_stale(STALE_COMMITTED, 0, 0, 1);
+    play_stale(STALE_UNUSED, 0, 1, 1);
+    play_stale(STALE_COMMITTED, 2, 1, 0);
+    play_stale(STALE_UNUSED, 4, 0, 0);
+    stale_wrap = 0;
+    check_queue("stale redirects across the wrap");
+
+    // Empty queue after the oldest entry is given up
+    note("empty queue: committed, removed and never allocated entries right after a give-up of the oldest");
+    settle();
+    stale_min_alive = 4;
+    play_stale(STALE_COMMITTED, 0, 1, 0, LEAD_GIVE_UP);
+    play_stale(STALE_COMMITTED, 2, 0, 1, LEAD_GIVE_UP);
+    play_stale(STALE_TAIL, 0, 1, 1, LEAD_GIVE_UP);
+    play_stale(STALE_UNUSED, 4, 0, 0, LEAD_GIVE_UP);
+
+    // Tail of the queue right after a redirect that keeps its entry
+    note("tail entry right after a redirect kept the entry before it");
+    play_stale(STALE_TAIL, 0, 1, 0, LEAD_KEEP, 2);
+    play_stale(STALE_TAIL, 0, 0, 1, LEAD_KEEP, 4);
+    note("tail entry 0 right after a redirect kept entry 31");
+    stale_lead_index = 31;
+    play_stale(STALE_TAIL, 0, 1, 0, LEAD_KEEP, 0);
+    play_stale(STALE_TAIL, 0, 0, 1, LEAD_KEEP, 0);
+    stale_lead_index = -1;
+    check_queue("stale redirects on an empty queue and on its tail");
+
+    // Full queue, where every index is held
+    note("full queue: redirect on the entry that a commit freed and the waiting block took again");
+    fill_exactly("before the redirects on a reused entry");
+    wait_cycles(24);
+    stale_keep = 0;
+    play(SCENARIO_ALIAS, 0);
+    wait_cycles(30);
+    stale_keep = 1;
+    play(SCENARIO_ALIAS, 0);
+    wait_cycles(20);
+    play(SCENARIO_COMMIT_ONE, 0);
+    wait_cycles(10);
+    check_queue("redirects on a reused entry");
+
+    // Commit of the named entry in the same cycle
+    note("keep 1 on the oldest entry with its commit in the same cycle: both act");
+    settle();
+    scenario_oldest = 1;
+    scenario_commit = 1;
+    play(SCENARIO_REDIRECT, 0);
+    scenario_oldest = 0;
+    scenario_commit = 0;
+    wait_cycles(20);
+    note("keep 0 on the oldest entry with its commit in the same cycle: the commit finds no entry");
+    play_give_up(0, RETARGET_RETRY, 1, 0, 1);
+    wait_cycles(20);
+    check_queue("redirects beside a commit of their entry");
+
+    // Predecode correction
+    note("stale predecode corrections in the current epoch");
+    settle();
+    stale_correction = 1;
+    stale_min_alive = 6;
+    play_stale(STALE_COMMITTED, 2, 0, 0);
+    play_stale(STALE_UNUSED, 2, 0, 1);
+    stale_correction = 0;
+    register_read(REG_PREDECODE, value);
+    check_queue("stale corrections");
+    stale_min_alive = 0;
+
+    // Random traffic around stale redirects
+    note("stale redirects in random traffic");
+    settle();
+    commit_with_redirect = 1;
+    commit_flag_mode = FLAG_RANDOM;
+    junk_fields = 1;
+    give_up_percent = 15;
+    for (int round = 0; round < 8 && error_count < 40; round++) begin
+      case (round % 4)
+        0: model.exit_flag = EXIT_TRAINING;
+        1: register_write(REG_CTRL, 32'h3F & ~(32'h1 << random_source.range(1, 4)));
+        2: model.exit_flag = EXIT_FRESH_A;
+        default: register_write(REG_CTRL, 32'h3F);
+      endcase
+      ready_percent = random_source.range(55, 100);
+      commit_latency = random_source.range(5, 14);
+      backend_latency_low = random_source.range(3, 8);
+      backend_latency_high = backend_latency_low + random_source.range(0, 8);
+      predecode_latency = random_source.range(1, 4);
+      wait_cycles(random_source.range(60, 200));
+      play_stale(STALE_ANY, 0, random_source.percent(50), random_source.percent(50), LEAD_TRAFFIC);
+      end
+    ready_percent = 100;
+    commit_latency = 10;
+    backend_latency_low = 6;
+    backend_latency_high = 12;
+    predecode_latency = 3;
+    give_up_percent = 0;
+    junk_fields = 0;
+    commit_flag_mode = FLAG_AS_REDIRECTED;
+    commit_with_redirect = 0;
+    wait_cycles(200);
+    check_queue("stale redirects in random traffic");
+
+    // Right after a write of 1 to INIT
+    note("stale redirect as the write of 1 to INIT is acknowledged");
+    settle();
+    stale_quiet = 0;
+    fork
+      register_write(REG_INIT, 1);
+      begin
+        wait (reg_ack === 1'b1);
+        play_stale(STALE_ANY, 0, 1, 1);
+      end
+    join
+    read_status();
+
+    // Right after reg_rst_n
+    note("stale redirect in the first cycle after reg_rst_n");
+    @(posedge reg_clk);
+    reg_rst_n <= 1'b0;
+    repeat (4) @(posedge reg_clk);
+    reg_rst_n <= 1'b1;
+    play_stale(STALE_ANY, 0, 0, 1);
+    stale_quiet = 1;
+    register_read(REG_REDIRECT, value);
+    register_read(REG_COMMIT, value);
+    wait_cycles(300);
+    check_queue("stale redirects after INIT and reg_rst_n");
+
+    // Every stale request judged
+    note($sformatf("%0d stale requests judged, %0d commits beside them ignored", stale_outcomes_judged, stale_commits_ignored));
+    if (stale_outcomes_judged != stale_requests) fail($sformatf("%0d of %0d stale requests judged", stale_outcomes_judged, stale_requests));
+    if (stale_commits_ignored == 0) fail("no commit came beside a stale request");
+    settle();
+  endtask
+
   task automatic run_slot_crossing();
     longint corrections_before;
     start_traffic(1, 2, 12, LAYOUT_SLOTS);
@@ -3192,6 +3869,7 @@
       "reg_access": run_reg_access();
       "mixed_traffic": run_mixed_traffic();
       "redirect_keep": run_redirect_keep();
+      "stale_redirect": run_stale_redirect();
       "slot_crossing": run_slot_crossing();
       "update_whole": run_update_whole();
       "commit_offered": run_commit_offered();
