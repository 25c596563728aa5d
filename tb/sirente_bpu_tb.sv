// Sirente-BPU testbench

module sirente_bpu_tb;
  import bpu_model_pkg::*;

  // Clocks and resets
  real clk_period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Scan, held off
  logic scan_en;
  logic [11:0] scan_in;
  wire [11:0] scan_out;

  // Fetch block output
  wire fetch_valid;
  logic fetch_ready;
  wire [38:0] fetch_start;
  wire [38:0] fetch_next;
  wire fetch_taken;
  wire [3:0] fetch_taken_slot;
  wire [4:0] fetch_ftq_index;
  wire [2:0] fetch_epoch;

  // Predecode correction
  logic fetch_pd_valid;
  logic [4:0] fetch_pd_ftq_index;
  logic [2:0] fetch_pd_epoch;
  logic [3:0] fetch_pd_slot;
  logic [2:0] fetch_pd_kind;
  logic [38:0] fetch_pd_target;

  // Back-end redirect
  logic be_redirect_valid;
  logic [4:0] be_redirect_ftq_index;
  logic [3:0] be_redirect_slot;
  logic [2:0] be_redirect_kind;
  logic be_redirect_taken;
  logic be_redirect_keep;
  logic [38:0] be_redirect_target;

  // Commit update
  logic be_commit_valid;
  logic be_commit_taken;
  logic [3:0] be_commit_slot;
  logic [2:0] be_commit_kind;
  logic [15:0] be_commit_branch_mask;
  logic be_commit_mispredict;
  logic [38:0] be_commit_target;

  // Register port
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  sirente_bpu dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_start           (fetch_start),
    .fetch_next            (fetch_next),
    .fetch_taken           (fetch_taken),
    .fetch_taken_slot      (fetch_taken_slot),
    .fetch_ftq_index       (fetch_ftq_index),
    .fetch_epoch           (fetch_epoch),
    .fetch_pd_valid        (fetch_pd_valid),
    .fetch_pd_ftq_index    (fetch_pd_ftq_index),
    .fetch_pd_epoch        (fetch_pd_epoch),
    .fetch_pd_slot         (fetch_pd_slot),
    .fetch_pd_kind         (fetch_pd_kind),
    .fetch_pd_target       (fetch_pd_target),
    .be_redirect_valid     (be_redirect_valid),
    .be_redirect_ftq_index (be_redirect_ftq_index),
    .be_redirect_slot      (be_redirect_slot),
    .be_redirect_kind      (be_redirect_kind),
    .be_redirect_taken     (be_redirect_taken),
    .be_redirect_keep      (be_redirect_keep),
    .be_redirect_target    (be_redirect_target),
    .be_commit_valid       (be_commit_valid),
    .be_commit_taken       (be_commit_taken),
    .be_commit_slot        (be_commit_slot),
    .be_commit_kind        (be_commit_kind),
    .be_commit_branch_mask (be_commit_branch_mask),
    .be_commit_mispredict  (be_commit_mispredict),
    .be_commit_target      (be_commit_target),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata)
  );

  // Scenarios that the clock process plays on request
  localparam int SCENARIO_NONE = 0;
  localparam int SCENARIO_REDIRECT = 1;
  localparam int SCENARIO_RACE_SAME = 2;
  localparam int SCENARIO_RACE_NEXT = 3;
  localparam int SCENARIO_RACE_STALE = 4;
  localparam int SCENARIO_CORRECTION = 5;
  localparam int SCENARIO_DOUBLE_REDIRECT = 6;
  localparam int SCENARIO_COMMIT_ONE = 7;
  localparam int SCENARIO_EMPTY_COMMIT = 8;
  localparam int SCENARIO_CORRECTION_PAIR = 9;
  localparam int SCENARIO_COMMITS_AFTER = 10;
  localparam int SCENARIO_COMMIT_OFFER = 11;

  // How the back end flags a repaired block at its commit
  localparam int FLAG_AS_REDIRECTED = 0;
  localparam int FLAG_NEVER = 1;
  localparam int FLAG_RANDOM = 2;

  // Where a redirect that gives up its entry sends fetch
  localparam int RETARGET_RETRY = 0;
  localparam int RETARGET_NEW_PATH = 1;

  localparam address_t NOWHERE = 39'h12_3400_0780;

  // Run state
  string test_name;
  string test_list[$];
  int seed;
  bit verbose;
  int error_count;
  longint cycle;
  longint cycle_limit;
  bench_random random_source;
  program_model model;

  // Reset sequencing
  bit reset_seen;
  bit reset_previous;
  longint last_reset_cycle;
  longint release_cycle;
  int reset_hold;
  bit reset_noise;
  bit boot_pending;
  bit auto_boot;
  int boot_delay;
  int boot_countdown;
  address_t boot_target;

  // What the block shows at its ports
  logic [2:0] epoch;
  int depth;
  bit depth_known;
  int expected_depth;
  block_record alive[$];
  block_record last_block;
  longint serial_count;

  // First block of a new epoch
  bit first_pending;
  bit first_offered;
  address_t first_start;
  logic [4:0] first_index;
  longint first_issue;
  longint first_due;
  bit first_from_redirect;
  bit full_wait;
  longint full_wait_commit;
  longint full_release_due;

  // Offer held from the previous cycle
  bit held_previous;
  bit withdraw_previous;
  logic [38:0] held_start;
  logic [38:0] held_next;
  logic held_taken;
  logic [3:0] held_slot;
  logic [4:0] held_index;
  logic [2:0] held_epoch;

  // True path
  bit path_ok;
  address_t path_next;
  block_record repair_block;
  longint repair_due;
  int predecode_latency;
  int backend_latency_low;
  int backend_latency_high;
  bit strict_plausible;
  bit check_init_fall_through;

  // What is on the input ports in this cycle
  block_record redirect_block;
  bit redirect_boot;
  block_record correction_block;
  bit correction_expect_drop;
  block_record commit_block;
  bit correction_previous;
  bit correction_previous_current;
  bit correction_previous_expect_drop;
  block_record correction_previous_block;
  bit redirect_previous;
  bit correction_acted_previous;

  // Fetch and back-end behaviour
  bit commit_enable;
  int commit_latency;
  int commit_interval;
  int commit_wait;
  bit commit_with_redirect;
  int ready_percent;
  bit ready_hold_low;
  int commit_flag_mode;
  bit junk_fields;
  int linger_cycles;
  bit reset_after_commit;
  int hold_after_repair;
  bit hold_at[address_t];
  longint ready_low_until;
  longint last_commit_cycle;
  int stop_after_index;
  block_record offer_commit;
  bit offer_retired;

  // Directed scenario
  int scenario;
  int scenario_step;
  int scenario_distance;
  bit scenario_commit;
  longint scenario_cycle;
  block_record scenario_block;
  block_record scenario_other;
  logic [2:0] scenario_epoch;
  logic [4:0] scenario_index;
  int scenario_blocks;
  bit scenario_keep;
  int scenario_retarget;
  bit scenario_oldest;
  address_t scenario_start;
  bit scenario_need_taken;
  int scenario_younger;
  int scenario_empty_commits;
  int give_up_percent;
  longint give_ups;
  longint new_paths;

  // Taken transfers on the true path, by address and target
  bit transfer_log;
  int predicted_right[string];
  int predicted_wrong[string];
  int starts_seen[address_t];
  address_t watch_address;
  address_t watch_target;
  block_record watched_block;

  // Statistics
  longint transfers_total;
  longint path_blocks;
  longint mispredicts;
  longint predecode_mispredicts;
  longint commits_total;
  longint taken_commits;
  longint redirects_total;
  longint corrections_total;
  longint steady_visits;
  longint fresh_visits;
  longint last_progress_cycle;
  bit traffic_expected;

  // Counters as the register port should show them, low and high bounds
  longint counter_low[7];
  longint counter_high[7];
  bit counter_window[7];
  longint counter_window_events[7];
  longint counter_snapshot[7];

  // Control and initialization as the register port should show them
  logic [5:0] ctrl_value;
  logic [5:0] ctrl_other;
  bit ctrl_known;
  longint ctrl_since;
  longint init_early;
  longint init_late;
  bit init_known;

  // Windows over which the test measures
  bit window_active;
  longint window_cycles;
  longint window_transfers;
  longint window_mispredicts;
  bit window_ready_low;

  // Latency figures
  // redirect_cycles counts from the cycle in which be_redirect_valid is 1 to the
  // cycle in which the block at its target is first offered (4 expected). A
  // redirect that a later redirect or correction replaces before its block
  // appears, or that waits for a commit on a full queue, is not measured.
  // override_bubbles counts the empty cycles between a block and the next block
  // of its epoch while fetch_ready stays 1, the queue keeps room for three more
  // blocks and no redirect or correction acts. Overrides are identified where
  // CTRL has the micro-BTB off, since every taken prediction then differs from
  // F1's fall-through; other gaps count only inside a window that CNT_STALL,
  // read before and after, shows free of update stalls.
  int worst_redirect_cycles;
  int worst_override_bubbles;
  longint measured_redirects;
  longint identified_overrides;
  bit gap_valid;
  bit gap_clean;
  longint gap_last_cycle;
  logic [2:0] gap_last_epoch;
  bit gap_last_override;
  bit proven_open;
  int proven_worst;
  int proven_bad;
  longint proven_gaps;
  longint override_cycles[$];
  longint possible_override_cycles[$];

  // Prediction errors per transfer over an accuracy window
  bit accuracy_window;
  longint errors_at[address_t];
  longint accuracy_errors;
  int count_snapshot[MOST_TRANSFERS];

  // Report a mismatch
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic int counter_slot(logic [5:0] address);
    return int'(address) - int'(REG_BLOCKS);
  endfunction

  function automatic bit ubtb_off_known();
    return ctrl_known && !ctrl_value[0] && cycle >= ctrl_since + 8;
  endfunction

  function automatic bit updates_off_known();
    return ctrl_known && !ctrl_value[5] && cycle >= ctrl_since + 8;
  endfunction

  // Lookups in F1 of a block offered now fell inside the initialization
  function automatic bit init_surely_running();
    return init_known && cycle >= init_late + 8 && cycle <= init_early + 240;
  endfunction

  function automatic logic [4:0] index_after(logic [4:0] index);
    if (depth_known) return 5'((int'(index) + 1) % depth);
    return index + 5'd1;
  endfunction

  // Set up every variable, so that no run starts from a random bench state
  function automatic void initialize_bench();
    error_count = 0;
    cycle = 0;
    cycle_limit = 200000;
    reset_seen = 0;
    reset_previous = 0;
    last_reset_cycle = -100;
    release_cycle = -100;
    reset_hold = 0;
    reset_noise = 0;
    boot_pending = 1;
    auto_boot = 0;
    boot_delay = 2;
    boot_countdown = -1;
    epoch = 0;
    depth = 32;
    depth_known = 0;
    expected_depth = 0;
    alive.delete();
    last_block = null;
    serial_count = 0;
    first_pending = 0;
    first_offered = 0;
    first_start = 0;
    first_index = 0;
    first_issue = 0;
    first_due = 0;
    first_from_redirect = 0;
    full_wait = 0;
    full_wait_commit = -1;
    full_release_due = -1;
    held_previous = 0;
    withdraw_previous = 0;
    held_start = 0;
    held_next = 0;
    held_taken = 0;
    held_slot = 0;
    held_index = 0;
    held_epoch = 0;
    path_ok = 0;
    path_next = 0;
    repair_block = null;
    repair_due = 0;
    predecode_latency = 3;
    backend_latency_low = 6;
    backend_latency_high = 12;
    strict_plausible = 0;
    check_init_fall_through = 0;
    redirect_block = null;
    redirect_boot = 0;
    correction_block = null;
    correction_expect_drop = 0;
    commit_block = null;
    correction_previous = 0;
    correction_previous_current = 0;
    correction_previous_expect_drop = 0;
    correction_previous_block = null;
    redirect_previous = 0;
    correction_acted_previous = 0;
    commit_flag_mode = FLAG_AS_REDIRECTED;
    junk_fields = 0;
    linger_cycles = 0;
    reset_after_commit = 0;
    hold_after_repair = 0;
    ready_low_until = 0;
    last_commit_cycle = 0;
    stop_after_index = -1;
    offer_commit = null;
    offer_retired = 0;
    accuracy_window = 0;
    errors_at.delete();
    accuracy_errors = 0;
    commit_enable = 1;
    commit_latency = 10;
    commit_interval = 0;
    commit_wait = 0;
    commit_with_redirect = 0;
    ready_percent = 100;
    ready_hold_low = 0;
    scenario = SCENARIO_NONE;
    scenario_step = 0;
    scenario_distance = 0;
    scenario_commit = 0;
    scenario_cycle = 0;
    scenario_block = null;
    scenario_other = null;
    scenario_epoch = 0;
    scenario_index = 0;
    scenario_blocks = 0;
    scenario_keep = 1;
    scenario_retarget = RETARGET_RETRY;
    scenario_oldest = 0;
    scenario_start = 0;
    scenario_need_taken = 0;
    scenario_younger = 0;
    scenario_empty_commits = 0;
    give_up_percent = 0;
    give_ups = 0;
    new_paths = 0;
    transfer_log = 0;
    predicted_right.delete();
    predicted_wrong.delete();
    starts_seen.delete();
    watch_address = 0;
    watch_target = 0;
    watched_block = null;
    transfers_total = 0;
    path_blocks = 0;
    mispredicts = 0;
    predecode_mispredicts = 0;
    commits_total = 0;
    taken_commits = 0;
    redirects_total = 0;
    corrections_total = 0;
    steady_visits = 0;
    fresh_visits = 0;
    last_progress_cycle = 0;
    traffic_expected = 0;
    for (int k = 0; k < 7; k++) begin
      counter_low[k] = 0;
      counter_high[k] = 0;
      counter_window[k] = 0;
      counter_window_events[k] = 0;
      counter_snapshot[k] = 0;
    end
    ctrl_value = CTRL_RESET[5:0];
    ctrl_other = CTRL_RESET[5:0];
    ctrl_known = 1;
    ctrl_since = 0;
    init_early = 0;
    init_late = 0;
    init_known = 0;
    window_active = 0;
    window_cycles = 0;
    window_transfers = 0;
    window_mispredicts = 0;
    window_ready_low = 0;
    worst_redirect_cycles = -1;
    worst_override_bubbles = -1;
    measured_redirects = 0;
    identified_overrides = 0;
    gap_valid = 0;
    gap_clean = 0;
    gap_last_cycle = 0;
    gap_last_epoch = 0;
    gap_last_override = 0;
    proven_open = 0;
    proven_worst = 0;
    proven_bad = 0;
    proven_gaps = 0;
    override_cycles.delete();
    possible_override_cycles.delete();
    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    fetch_ready = 0;
    fetch_pd_valid = 0;
    fetch_pd_ftq_index = 0;
    fetch_pd_epoch = 0;
    fetch_pd_slot = 0;
    fetch_pd_kind = 0;
    fetch_pd_target = 0;
    be_redirect_valid = 0;
    be_redirect_ftq_index = 0;
    be_redirect_slot = 0;
    be_redirect_kind = 0;
    be_redirect_taken = 0;
    be_redirect_keep = 1;
    be_redirect_target = 0;
    be_commit_valid = 0;
    be_commit_taken = 0;
    be_commit_slot = 0;
    be_commit_kind = 0;
    be_commit_branch_mask = 0;
    be_commit_mispredict = 0;
    be_commit_target = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  endfunction

  // Counter events seen by the clk side
  function automatic void count_event(int slot, bit exact);
    counter_high[slot]++;
    if (exact) counter_low[slot]++;
    if (counter_window[slot]) counter_window_events[slot]++;
  endfunction

  // Clear the model of the clk domain, as rst_n does
  function automatic void reset_model();
    alive.delete();
    last_block = null;
    epoch = 0;
    first_pending = 0;
    first_offered = 0;
    full_wait = 0;
    full_release_due = -1;
    held_previous = 0;
    path_ok = 0;
    repair_block = null;
    boot_pending = 1;
    gap_valid = 0;
    scenario_block = null;
    scenario_other = null;
    if (scenario != SCENARIO_NONE) scenario = SCENARIO_NONE;
    for (int k = 0; k < 7; k++) begin
      counter_low[k] = 0;
      counter_high[k] = 0;
    end
    ctrl_value = CTRL_RESET[5:0];
    ctrl_known = 1;
    ctrl_since = cycle;
    correction_previous = 0;
    correction_acted_previous = 0;
    offer_commit = null;
    offer_retired = 0;
  endfunction

  function automatic void remove_younger(longint serial);
    while (alive.size() > 0) begin
      if (alive[alive.size() - 1].serial <= serial) break;
      void'(alive.pop_back());
    end
  endfunction

  function automatic bit is_alive(block_record block);
    foreach (alive[k]) if (alive[k] == block) return 1;
    return 0;
  endfunction

  // On-path block at a distance from the youngest one of the current epoch
  function automatic block_record pick_on_path(int distance);
    int seen = 0;
    for (int k = alive.size() - 1; k >= 0; k--) begin
      if (alive[k].on_path && alive[k].epoch == epoch) begin
        if (seen == distance) return alive[k];
        seen++;
      end
    end
    return null;
  endfunction

  // Restart the true path after the block that a redirect or correction named,
  // or before it where the redirect gives the block up
  function automatic void restart_path(block_record block, address_t target, bit keep = 1);
    if (!block.on_path) begin
      fail($sformatf("bench repaired wrong-path block %0d", block.index));
      return;
    end
    model.state = keep ? block.state_after.copy() : block.state_before.copy();
    path_ok = 1;
    path_next = target;
    if (keep) block.repaired = 1;
    if (repair_block != null) begin
      if (repair_block.serial >= block.serial) repair_block = null;
    end
  endfunction

  function automatic void expect_first(address_t start, logic [4:0] index, longint issue, longint due, bit from_redirect);
    first_pending = 1;
    first_offered = 0;
    first_start = start;
    first_index = index;
    first_issue = issue;
    first_due = due;
    first_from_redirect = from_redirect;
    full_wait = depth_known && alive.size() >= depth;
    full_wait_commit = -1;
    last_block = null;
    gap_valid = 0;
  endfunction

  // Check the block offered in this cycle
  function automatic void check_offer();
    address_t start;
    int start_slot;
    start = fetch_start;
    start_slot = fetch_start[4:1];
    if ($isunknown({fetch_start, fetch_next, fetch_taken, fetch_taken_slot, fetch_ftq_index, fetch_epoch})) begin
      fail("offered block has unknown fields");
      return;
    end
    if (boot_pending) begin
      fail("block offered before the boot redirect");
      return;
    end
    if (fetch_epoch != epoch) begin
      fail($sformatf("block at %h has epoch %0d, current epoch is %0d", fetch_start, fetch_epoch, epoch));
      return;
    end

    // Form of the block
    if (fetch_start[0] || fetch_next[0]) fail($sformatf("odd address in block %h -> %h", fetch_start, fetch_next));
    if (!fetch_taken) begin
      if (fetch_taken_slot != 0) fail($sformatf("fall-through block %h has taken slot %0d", fetch_start, fetch_taken_slot));
      if (fetch_next != window_end(start)) fail($sformatf("fall-through block %h has next %h", fetch_start, fetch_next));
    end else if (int'(fetch_taken_slot) < start_slot) begin
      fail($sformatf("block %h ends at slot %0d before its start", fetch_start, fetch_taken_slot));
    end
    if (check_init_fall_through && fetch_taken && ubtb_off_known() && init_surely_running())
      fail($sformatf("block %h predicted taken while initialization runs with the micro-BTB off", fetch_start));

    // Continuity within the epoch
    if (first_pending) begin
      if (fetch_start != first_start) fail($sformatf("first block of epoch %0d starts at %h, expected %h", epoch, fetch_start, first_start));
      if (fetch_ftq_index != first_index) begin
        if (!depth_known && fetch_ftq_index == 0 && int'(first_index) >= 24) begin
          depth = first_index;
          depth_known = 1;
        end else begin
          fail($sformatf("first block of epoch %0d has index %0d, expected %0d", epoch, fetch_ftq_index, first_index));
        end
      end
      if (!first_offered) begin
        longint latency = cycle - first_issue;
        first_offered = 1;
        if (full_wait) begin
          if (full_wait_commit < 0) fail("block offered while the queue is full and no commit freed an entry");
          else if (cycle < full_wait_commit + 1 || cycle < first_due) fail("waiting block offered too early");
          else if (cycle > full_wait_commit + 3 && cycle > first_due) fail($sformatf("waiting block offered %0d cycles after the commit", cycle - full_wait_commit));
          note($sformatf("redirected block waited for a commit and came %0d cycles after it", cycle - full_wait_commit));
        end else begin
          if (cycle != first_due) fail($sformatf("redirected block at %h offered %0d cycles after the %s, expected %0d",
                                                 fetch_start, latency, first_from_redirect ? "redirect" : "correction", first_due - first_issue));
          if (first_from_redirect) begin
            measured_redirects++;
            if (int'(latency) > worst_redirect_cycles) worst_redirect_cycles = int'(latency);
          end
        end
      end
    end else if (last_block != null) begin
      logic [4:0] expected_index;
      expected_index = index_after(last_block.index);
      if (fetch_start != last_block.next) fail($sformatf("block starts at %h, previous block's next is %h", fetch_start, last_block.next));
      if (fetch_ftq_index != expected_index) begin
        if (!depth_known && fetch_ftq_index == 0 && int'(last_block.index) >= 23) begin
          depth = int'(last_block.index) + 1;
          depth_known = 1;
        end else begin
          fail($sformatf("block %h has index %0d, expected %0d", fetch_start, fetch_ftq_index, expected_index));
        end
      end
    end

    // Room in the queue
    if (depth_known && alive.size() >= depth) fail($sformatf("block offered with %0d entries already taken and not committed", alive.size()));
  endfunction

  // Address of the transfer at which a block left the true path
  function automatic address_t deviation(block_record block);
    if (block.outcome.implausible) return block.start;
    return {block.start[38:5], 5'b0} + address_t'(block.outcome.slot) * 2;
  endfunction

  function automatic string transfer_key(address_t address, address_t target);
    return $sformatf("%h>%h", address, target);
  endfunction

  // Log a taken transfer of the true path and whether the block predicted it
  function automatic void log_transfer(block_record block);
    string key;
    address_t address;
    if (starts_seen.exists(block.start)) starts_seen[block.start]++;
    else starts_seen[block.start] = 1;
    if (!block.outcome.taken) return;
    address = {block.start[38:5], 5'b0} + address_t'(block.outcome.slot) * 2;
    if (watched_block == null && address == watch_address && block.outcome.target == watch_target) watched_block = block;
    key = transfer_key(address, block.outcome.target);
    if (!predicted_right.exists(key)) begin
      predicted_right[key] = 0;
      predicted_wrong[key] = 0;
    end
    if (block.outcome.mispredict) predicted_wrong[key]++;
    else predicted_right[key]++;
  endfunction

  function automatic void clear_transfer_log();
    predicted_right.delete();
    predicted_wrong.delete();
    starts_seen.delete();
  endfunction

  function automatic int right_count(address_t address, address_t target);
    string key = transfer_key(address, target);
    return predicted_right.exists(key) ? predicted_right[key] : 0;
  endfunction

  function automatic int wrong_count(address_t address, address_t target);
    string key = transfer_key(address, target);
    return predicted_wrong.exists(key) ? predicted_wrong[key] : 0;
  endfunction

  // Check that a transfer ran since the log was cleared and was predicted every time
  function automatic void expect_predicted(address_t address, address_t target, string what);
    int right = right_count(address, target);
    int wrong = wrong_count(address, target);
    if (wrong != 0 || right == 0)
      fail($sformatf("%s at %h to %h: predicted %0d times, mispredicted %0d times", what, address, target, right, wrong));
    else note($sformatf("%s at %h to %h predicted in all %0d runs", what, address, target, right));
  endfunction

  // A block that fetch takes in this cycle
  function automatic void take_block();
    block_record block = new();
    serial_count++;
    block.serial = serial_count;
    block.cycle = cycle;
    block.index = fetch_ftq_index;
    block.epoch = fetch_epoch;
    block.start = fetch_start;
    block.next = fetch_next;
    block.taken = fetch_taken;
    block.taken_slot = fetch_taken_slot;
    block.on_path = path_ok;
    transfers_total++;
    last_progress_cycle = cycle;
    if (window_active) window_transfers++;
    count_event(counter_slot(REG_BLOCKS), 1);

    // Judge it against the true path
    if (path_ok) begin
      if (fetch_start != path_next) fail($sformatf("block %h is not on the true path, which continues at %h", fetch_start, path_next));
      block.state_before = model.state.copy();
      block.outcome = model.resolve(fetch_start, fetch_taken, fetch_taken_slot, fetch_next);
      block.state_after = model.state.copy();
      if (transfer_log) log_transfer(block);
      path_blocks++;
      if (fetch_start == model.steady_address) steady_visits++;
      if (fetch_start == model.fresh_a_address || fetch_start == model.fresh_b_address) fresh_visits++;
      if (block.outcome.mispredict) begin
        if (verbose) note($sformatf("mispredicted block %h index %0d: taken %0d slot %0d next %h, true slot %0d kind %0d taken %0d next %h",
                                    fetch_start, fetch_ftq_index, fetch_taken, fetch_taken_slot, fetch_next,
                                    block.outcome.slot, block.outcome.kind, block.outcome.taken, block.outcome.next));
        mispredicts++;
        if (window_active) window_mispredicts++;
        if (accuracy_window) begin
          address_t where = deviation(block);
          if (errors_at.exists(where)) errors_at[where]++;
          else errors_at[where] = 1;
          accuracy_errors++;
        end
        path_ok = 0;
        repair_block = block;
        if (block.outcome.implausible && (strict_plausible || (init_surely_running() && ubtb_off_known()))) begin
          fail($sformatf("block %h predicted taken at slot %0d to %h, which no transfer of the program has", fetch_start, fetch_taken_slot, fetch_next));
        end
        if (block.outcome.agent == AGENT_PREDECODE) begin
          predecode_mispredicts++;
          repair_due = cycle + predecode_latency;
        end else begin
          repair_due = cycle + random_source.range(backend_latency_low, backend_latency_high);
        end
      end else begin
        path_next = block.outcome.next;
      end
    end
    // Keep a block that the back end committed while it was on offer out of the queue
    if (offer_retired && block.index == offer_commit.index && block.epoch == offer_commit.epoch) begin
      offer_retired = 0;
      offer_commit = null;
    end else begin
      alive.push_back(block);
    end
    last_block = block;
    first_pending = 0;
    if (stop_after_index >= 0 && int'(block.index) == stop_after_index) ready_hold_low = 1;

    // Gaps between blocks of one epoch
    if (gap_valid && gap_clean && gap_last_epoch == block.epoch) begin
      int gap = int'(cycle - gap_last_cycle) - 1;
      if (gap_last_override) begin
        identified_overrides++;
        if (gap != 2) fail($sformatf("override of the block before %h left %0d empty cycles, expected 2", fetch_start, gap));
        if (gap > worst_override_bubbles) worst_override_bubbles = gap;
      end
      if (proven_open) begin
        proven_gaps++;
        if (gap != 0 && gap != 2) proven_bad++;
        if (gap > proven_worst) proven_worst = gap;
      end
    end
    gap_valid = 1;
    gap_clean = 1;
    gap_last_cycle = cycle;
    gap_last_epoch = block.epoch;
    gap_last_override = ubtb_off_known() && fetch_taken && fetch_next != window_end(fetch_start);
    if (gap_last_override) override_cycles.push_back(cycle);
    if (ubtb_off_known() && fetch_taken) possible_override_cycles.push_back(cycle);
  endfunction

  // A commit on the port in this cycle
  function automatic void take_commit();
    if (commit_block != null && commit_block == offer_commit) begin
      offer_retired = 1;
      commits_total++;
      last_progress_cycle = cycle;
      count_event(counter_slot(REG_COMMIT), 1);
      if (!updates_off_known()) count_event(counter_slot(REG_DROP), 0);
      return;
    end
    if (alive.size() == 0) return;
    if (commit_block != null && alive[0] != commit_block) fail("bench committed a block that is not the oldest");
    if (!alive[0].on_path) fail($sformatf("bench committed wrong-path block %0d", alive[0].index));
    if (alive[0].outcome.taken) taken_commits++;
    if (hold_after_repair > 0 && alive[0].outcome.mispredict && hold_at.exists(deviation(alive[0]))) ready_low_until = cycle + hold_after_repair;
    void'(alive.pop_front());
    commits_total++;
    last_progress_cycle = cycle;
    count_event(counter_slot(REG_COMMIT), 1);
    if (!updates_off_known()) count_event(counter_slot(REG_DROP), 0);
    if (first_pending && full_wait && full_wait_commit < 0) full_wait_commit = cycle;
  endfunction

  // A redirect on the port in this cycle
  function automatic void take_redirect();
    redirects_total++;
    count_event(counter_slot(REG_REDIRECT), 1);
    correction_previous = 0;
    if (boot_pending) begin
      boot_pending = 0;
      alive.delete();
      model.restart();
      path_ok = 1;
      path_next = be_redirect_target;
      repair_block = null;
      expect_first(be_redirect_target, 5'd0, cycle, cycle + 4, 1);
      return;
    end
    if (redirect_block == null) begin
      fail("bench drove a redirect without a block");
      return;
    end
    remove_younger(redirect_block.serial);
    if (be_redirect_keep) begin
      redirect_block.backend_redirected = 1;
      restart_path(redirect_block, be_redirect_target);
      expect_first(be_redirect_target, index_after(redirect_block.index), cycle, cycle + 4, 1);
      return;
    end

    // Remove the given-up entry as well, so the new block takes its index
    if (alive.size() == 0 || alive[alive.size() - 1] != redirect_block) begin
      fail($sformatf("bench gave up entry %0d, which is not alive", redirect_block.index));
      return;
    end
    void'(alive.pop_back());
    restart_path(redirect_block, be_redirect_target, 0);
    expect_first(be_redirect_target, redirect_block.index, cycle, cycle + 4, 1);
  endfunction

  // The correction registered in the previous cycle acts in this one unless it is dropped
  function automatic bit take_correction();
    if (!correction_previous) return 0;
    if (!correction_previous_current || redirect_previous || be_redirect_valid) return 0;
    if (correction_acted_previous) return 0;
    if (correction_previous_expect_drop) begin
      fail("bench expected a correction to be dropped that the rules accept");
      return 0;
    end
    if (correction_previous_block == null) return 0;
    corrections_total++;
    count_event(counter_slot(REG_PREDECODE), 1);
    remove_younger(correction_previous_block.serial);
    restart_path(correction_previous_block, correction_previous_block.outcome.next);
    expect_first(correction_previous_block.outcome.next, index_after(correction_previous_block.index), cycle - 1, cycle + 4, 0);
    return 1;
  endfunction

  // Judge the cycle that has just ended
  function automatic void process_cycle();
    bit acted;
    bit correction_acted;
    logic [2:0] epoch_next;

    if (rst_n !== 1'b1) begin
      if (reset_previous && fetch_valid !== 1'b0) fail("fetch_valid is not 0 during reset");
      reset_model();
      reset_previous = 1;
      reset_seen = 1;
      last_reset_cycle = cycle;
      return;
    end
    if (reset_previous) begin
      release_cycle = cycle;
      init_early = cycle;
      init_late = cycle;
      init_known = 1;
      reset_previous = 0;
    end
    if (!reset_seen) return;

    // Possible counts that the model does not know exactly
    count_event(counter_slot(REG_OVERRIDE), 0);
    count_event(counter_slot(REG_STALL), 0);
    if (window_active) begin
      window_cycles++;
      if (!fetch_ready) window_ready_low = 1;
    end

    // Offer and transfer
    if (fetch_valid === 1'b1) check_offer();
    else if (fetch_valid !== 1'b0) fail("fetch_valid is unknown");
    if (held_previous && !withdraw_previous) begin
      if (fetch_valid !== 1'b1) fail("offered block withdrawn with no redirect or correction");
      else if ({fetch_start, fetch_next, fetch_taken, fetch_taken_slot, fetch_ftq_index, fetch_epoch}
               != {held_start, held_next, held_taken, held_slot, held_index, held_epoch})
        fail($sformatf("offered block %h changed while fetch_ready was 0", held_start));
    end
    if (first_pending && !first_offered && !full_wait && cycle == first_due && fetch_valid !== 1'b1)
      fail($sformatf("no block at %h %0d cycles after the %s", first_start, first_due - first_issue, first_from_redirect ? "redirect" : "correction"));
    if (first_pending && !first_offered && full_wait && full_wait_commit >= 0 && cycle == full_wait_commit + 4)
      fail("waiting block not offered within three cycles of the commit that freed its entry");
    if (full_release_due >= 0 && fetch_valid === 1'b1) full_release_due = -1;
    if (full_release_due >= 0 && cycle >= full_release_due) begin
      fail("commit freed a full queue but no waiting block entered");
      full_release_due = -1;
    end
    if (fetch_valid === 1'b1 && fetch_ready && !boot_pending && fetch_epoch == epoch) take_block();

    // Commit, redirect and correction
    // A block waits in F3 only if no update stall held the pipeline as the
    // queue filled, which commits held for a while make sure of
    if (be_commit_valid) begin
      // Ignore a commit of the entry that a redirect gives up in the same cycle
      if (be_redirect_valid && !be_redirect_keep && !boot_pending && alive.size() > 0 && alive[0] == redirect_block) begin
        if (verbose) note($sformatf("commit ignored, entry %0d is given up in the same cycle", redirect_block.index));
      end else begin
        if (alive.size() == depth && depth_known && !be_redirect_valid && !first_pending && cycle > last_commit_cycle + 20)
          full_release_due = cycle + 4;
        take_commit();
      end
      last_commit_cycle = cycle;
    end
    epoch_next = epoch;
    acted = 0;
    correction_acted = 0;
    if (be_redirect_valid) begin
      take_redirect();
      epoch_next = epoch + 3'd1;
      acted = 1;
    end else if (take_correction()) begin
      epoch_next = epoch + 3'd1;
      acted = 1;
      correction_acted = 1;
    end
    correction_acted_previous = correction_acted;

    // Gaps only count while fetch takes every block and the queue has room
    if (!fetch_ready || acted || (alive.size() + 2 >= depth)) gap_clean = 0;

    // Keep what the next cycle compares against
    held_previous = (fetch_valid === 1'b1) && !fetch_ready;
    withdraw_previous = acted;
    held_start = fetch_start;
    held_next = fetch_next;
    held_taken = fetch_taken;
    held_slot = fetch_taken_slot;
    held_index = fetch_ftq_index;
    held_epoch = fetch_epoch;
    correction_previous = fetch_pd_valid && !boot_pending;
    correction_previous_current = fetch_pd_epoch == epoch;
    correction_previous_expect_drop = correction_expect_drop;
    correction_previous_block = correction_block;
    redirect_previous = be_redirect_valid;
    epoch = epoch_next;

    if (traffic_expected && !boot_pending && cycle - last_progress_cycle > 3000) begin
      fail("no block taken and no commit for 3000 cycles");
      last_progress_cycle = cycle;
    end
  endfunction

  // Drivers for the next cycle
  // A redirect that gives its entry up sends fetch to the given target, and
  // its resolved-transfer fields are ignored, so they carry the block's own
  // outcome or noise.
  task automatic drive_redirect(block_record block, bit keep = 1, address_t target = 0, bit resolved_fields = 1);
    be_redirect_valid <= 1'b1;
    be_redirect_ftq_index <= block.index;
    be_redirect_keep <= keep;
    if (keep || resolved_fields) begin
      be_redirect_slot <= block.outcome.slot;
      be_redirect_kind <= block.outcome.kind;
      be_redirect_taken <= block.outcome.taken;
    end else begin
      be_redirect_slot <= 4'(random_source.next());
      be_redirect_kind <= 3'(random_source.next());
      be_redirect_taken <= random_source.percent(50);
    end
    be_redirect_target <= keep ? block.outcome.next : target;
    redirect_block = block;
    if (keep) block.repair_sent = 1;
  endtask

  // Give up an entry, as after a trap, and fetch again at its start or elsewhere
  // A new path starts only from a block outside any call, at a place of the
  // program that runs at that depth too.
  task automatic give_up(block_record block, int retarget, bit resolved_fields);
    address_t target = block.start;
    if (retarget == RETARGET_NEW_PATH && block.state_before.depth == 0 && model.detour_address != 0)
      target = (block.start == model.detour_address) ? model.boot_address : model.detour_address;
    give_ups++;
    if (target != block.start) new_paths++;
    drive_redirect(block, 0, target, resolved_fields);
  endtask

  function automatic int random_retarget();
    return random_source.percent(50) ? RETARGET_NEW_PATH : RETARGET_RETRY;
  endfunction

  // Pick the block that a directed redirect names
  function automatic block_record scenario_pick();
    if (scenario_oldest) begin
      if (alive.size() > 0 && alive[0].on_path) return alive[0];
      return null;
    end
    if (scenario_start != 0) begin
      for (int k = alive.size() - 1; k >= 0; k--) begin
        if (alive[k].on_path && alive[k].start == scenario_start && !alive[k].outcome.mispredict
            && (!scenario_need_taken || alive[k].outcome.taken) && alive.size() - 1 - k >= scenario_younger)
          return alive[k];
      end
      return null;
    end
    return pick_on_path(scenario_distance);
  endfunction

  task automatic drive_correction(block_record block, logic [2:0] correction_epoch, logic [4:0] index, bit bogus);
    fetch_pd_valid <= 1'b1;
    fetch_pd_ftq_index <= index;
    fetch_pd_epoch <= correction_epoch;
    if (bogus) begin
      fetch_pd_slot <= 4'd3;
      fetch_pd_kind <= KIND_JUMP;
      fetch_pd_target <= NOWHERE;
      correction_block = null;
      correction_expect_drop = 1;
    end else begin
      fetch_pd_slot <= block.outcome.slot;
      fetch_pd_kind <= block.outcome.kind;
      fetch_pd_target <= block.outcome.next;
      correction_block = block;
      correction_expect_drop = 0;
      block.repair_sent = 1;
    end
  endtask

  task automatic drive_commit(block_record block);
    be_commit_valid <= 1'b1;
    be_commit_taken <= block.outcome.taken;
    be_commit_slot <= block.outcome.slot;
    be_commit_kind <= block.outcome.kind;
    be_commit_branch_mask <= block.outcome.branch_mask;
    case (commit_flag_mode)
      FLAG_NEVER: be_commit_mispredict <= 1'b0;
      FLAG_RANDOM: be_commit_mispredict <= block.backend_redirected && random_source.percent(50);
      default: be_commit_mispredict <= block.backend_redirected;
    endcase
    be_commit_target <= block.outcome.target;
    commit_block = block;
  endtask

  function automatic bit commit_ready(block_record block, bit ignore_age);
    if (!block.on_path) return 0;
    if (block.outcome.mispredict && !block.repaired) return 0;
    if (!ignore_age && cycle + 1 - block.cycle < commit_latency) return 0;
    return 1;
  endfunction

  // Directed scenarios; each returns once it has driven its last step
  task automatic play_scenario(inout bit redirect_used, inout bit correction_used, inout bit commit_used);
    block_record younger;
    block_record older;
    bit quiet;
    quiet = repair_block == null && !first_pending && !correction_previous && !fetch_pd_valid && !be_redirect_valid;
    case (scenario)
      SCENARIO_REDIRECT: begin
        older = scenario_pick();
        if (quiet && older != null) begin
          if (scenario_keep) drive_redirect(older);
          else give_up(older, scenario_retarget, scenario_start != 0);
          redirect_used = 1;
          if (scenario_commit && alive.size() > 0) begin
            if (commit_ready(alive[0], 1)) begin
              drive_commit(alive[0]);
              commit_used = 1;
            end
          end
          scenario = SCENARIO_NONE;
          if (scenario_empty_commits > 0) begin
            scenario = SCENARIO_COMMITS_AFTER;
            scenario_step = scenario_empty_commits;
          end
        end
      end
      SCENARIO_COMMITS_AFTER: begin
        be_commit_valid <= 1'b1;
        be_commit_taken <= 1'b1;
        be_commit_slot <= 4'd5;
        be_commit_kind <= KIND_JUMP;
        be_commit_branch_mask <= 16'h0001;
        be_commit_mispredict <= 1'b0;
        be_commit_target <= NOWHERE;
        commit_block = null;
        commit_used = 1;
        scenario_step--;
        if (scenario_step == 0) scenario = SCENARIO_NONE;
      end
      SCENARIO_RACE_SAME: begin
        younger = pick_on_path(0);
        older = pick_on_path(scenario_distance + 1);
        if (quiet && younger != null && older != null) begin
          drive_redirect(older);
          drive_correction(younger, younger.epoch, younger.index, 1);
          redirect_used = 1;
          correction_used = 1;
          scenario = SCENARIO_NONE;
        end
      end
      SCENARIO_RACE_NEXT: begin
        if (scenario_step == 0) begin
          younger = pick_on_path(0);
          older = pick_on_path(scenario_distance + 1);
          if (quiet && younger != null && older != null) begin
            drive_correction(younger, younger.epoch, younger.index, 1);
            correction_used = 1;
            scenario_block = older;
            scenario_step = 1;
          end
        end else begin
          drive_redirect(scenario_block);
          redirect_used = 1;
          scenario = SCENARIO_NONE;
        end
      end
      SCENARIO_RACE_STALE: begin
        if (scenario_step == 0) begin
          older = pick_on_path(3);
          if (quiet && older != null) begin
            drive_redirect(older);
            redirect_used = 1;
            scenario_epoch = epoch;
            scenario_index = index_after(index_after(older.index));
            scenario_blocks = int'(serial_count);
            scenario_step = 1;
          end
        end else begin
          if (epoch != scenario_epoch && !correction_previous && serial_count >= scenario_blocks + 3 && first_pending == 0) begin
            drive_correction(null, scenario_epoch, scenario_index, 1);
            correction_used = 1;
            scenario = SCENARIO_NONE;
          end
        end
      end
      SCENARIO_CORRECTION: begin
        younger = pick_on_path(scenario_distance);
        if (quiet && younger != null) begin
          drive_correction(younger, younger.epoch, younger.index, 0);
          correction_used = 1;
          scenario = SCENARIO_NONE;
        end
      end
      SCENARIO_DOUBLE_REDIRECT: begin
        if (scenario_step == 0) begin
          younger = pick_on_path(0);
          older = pick_on_path(scenario_distance + 1);
          if (quiet && younger != null && older != null) begin
            if (give_up_percent > 0 && random_source.percent(give_up_percent)) give_up(younger, random_retarget(), 0);
            else drive_redirect(younger);
            redirect_used = 1;
            scenario_block = older;
            scenario_step = 1;
          end
        end else begin
          if (give_up_percent > 0 && random_source.percent(give_up_percent)) give_up(scenario_block, random_retarget(), 0);
          else drive_redirect(scenario_block);
          redirect_used = 1;
          scenario = SCENARIO_NONE;
        end
      end
      SCENARIO_CORRECTION_PAIR: begin
        if (scenario_step == 0) begin
          younger = pick_on_path(scenario_distance);
          if (quiet && younger != null) begin
            drive_correction(younger, younger.epoch, younger.index, 0);
            correction_used = 1;
            scenario_index = younger.index;
            scenario_step = 1;
          end
        end else begin
          drive_correction(null, epoch, scenario_index, 1);
          correction_used = 1;
          scenario = SCENARIO_NONE;
        end
      end
      SCENARIO_COMMIT_ONE: begin
        if (alive.size() > 0) begin
          if (commit_ready(alive[0], 1)) begin
            drive_commit(alive[0]);
            commit_used = 1;
            scenario = SCENARIO_NONE;
          end
        end
      end
      // Commit the block on offer before fetch takes it, then send one more commit
      // Every older block is committed, so the second commit finds no entry.
      SCENARIO_COMMIT_OFFER: begin
        if (scenario_step == 0) begin
          if (quiet && path_ok && alive.size() == 0 && fetch_valid === 1'b1 && !fetch_ready && ready_hold_low
              && fetch_epoch == epoch && int'(fetch_ftq_index) == scenario_distance) begin
            arch_state saved_state = model.state.copy();
            int saved_exit = model.exit_flag;
            block_record offer = new();
            offer.index = fetch_ftq_index;
            offer.epoch = fetch_epoch;
            offer.start = fetch_start;
            offer.on_path = 1;
            offer.outcome = model.resolve(fetch_start, fetch_taken, fetch_taken_slot, fetch_next);
            model.state = saved_state;
            model.exit_flag = saved_exit;
            if (offer.outcome.mispredict) begin
              scenario = SCENARIO_NONE;
            end else begin
              drive_commit(offer);
              offer_commit = offer;
              commit_used = 1;
              scenario_step = 1;
            end
          end
        end else begin
          be_commit_valid <= 1'b1;
          be_commit_taken <= 1'b0;
          be_commit_slot <= 4'd0;
          be_commit_kind <= KIND_NONE;
          be_commit_branch_mask <= 16'h0000;
          be_commit_mispredict <= 1'b0;
          be_commit_target <= 0;
          commit_block = null;
          commit_used = 1;
          scenario = SCENARIO_NONE;
        end
      end
      SCENARIO_EMPTY_COMMIT: begin
        be_commit_valid <= 1'b1;
        be_commit_taken <= 1'b1;
        be_commit_slot <= 4'd5;
        be_commit_kind <= KIND_JUMP;
        be_commit_branch_mask <= 16'h0001;
        be_commit_mispredict <= 1'b0;
        be_commit_target <= NOWHERE;
        commit_block = null;
        commit_used = 1;
        scenario = SCENARIO_NONE;
      end
      default: scenario = SCENARIO_NONE;
    endcase
  endtask

  task automatic drive_next();
    bit redirect_used;
    bit correction_used;
    bit commit_used;
    redirect_used = 0;
    correction_used = 0;
    commit_used = 0;
    redirect_block = null;
    redirect_boot = 0;
    correction_block = null;
    correction_expect_drop = 0;
    commit_block = null;
    be_redirect_valid <= 1'b0;
    fetch_pd_valid <= 1'b0;
    be_commit_valid <= 1'b0;

    // Fill the fields of idle ports with noise, which the block must ignore
    if (junk_fields) begin
      fetch_pd_ftq_index <= 5'(random_source.next());
      fetch_pd_epoch <= 3'(random_source.next());
      fetch_pd_slot <= 4'(random_source.next());
      fetch_pd_kind <= 3'(random_source.next());
      fetch_pd_target <= {random_source.next(), random_source.next()};
      be_redirect_ftq_index <= 5'(random_source.next());
      be_redirect_slot <= 4'(random_source.next());
      be_redirect_kind <= 3'(random_source.next());
      be_redirect_taken <= random_source.percent(50);
      be_redirect_keep <= random_source.percent(50);
      be_redirect_target <= {random_source.next(), random_source.next()};
      be_commit_taken <= random_source.percent(50);
      be_commit_slot <= 4'(random_source.next());
      be_commit_kind <= 3'(random_source.next());
      be_commit_branch_mask <= 16'(random_source.next());
      be_commit_mispredict <= random_source.percent(50);
      be_commit_target <= {random_source.next(), random_source.next()};
    end

    // Reset requests, with noise on the ports that reset must ignore
    if (reset_hold > 0) begin
      rst_n <= 1'b0;
      reset_hold--;
      if (reset_hold == 0) boot_countdown = auto_boot ? boot_delay : -1;
      if (reset_noise) begin
        be_redirect_valid <= random_source.percent(40);
        be_redirect_ftq_index <= random_source.range(0, 31);
        be_redirect_keep <= random_source.percent(50);
        be_redirect_target <= NOWHERE;
        be_commit_valid <= random_source.percent(50);
        be_commit_taken <= 1'b1;
        be_commit_target <= NOWHERE;
        fetch_pd_valid <= random_source.percent(40);
        fetch_pd_epoch <= 3'd0;
        fetch_pd_ftq_index <= random_source.range(0, 31);
        fetch_pd_target <= NOWHERE;
      end
      fetch_ready <= random_source.percent(50);
      return;
    end
    rst_n <= 1'b1;

    // Boot redirect
    if (boot_countdown == 0 && boot_pending) begin
      be_redirect_valid <= 1'b1;
      be_redirect_ftq_index <= random_source.range(0, 31);
      be_redirect_slot <= 4'd0;
      be_redirect_kind <= KIND_JUMP;
      be_redirect_taken <= 1'b1;
      be_redirect_keep <= random_source.percent(50);
      be_redirect_target <= boot_target;
      redirect_boot = 1;
      redirect_used = 1;
      boot_countdown = -1;
    end else if (boot_countdown > 0) begin
      boot_countdown--;
    end

    if (boot_pending && scenario == SCENARIO_EMPTY_COMMIT) play_scenario(redirect_used, correction_used, commit_used);
    if (!boot_pending) begin
      // Directed scenario
      if (scenario != SCENARIO_NONE && !redirect_used) play_scenario(redirect_used, correction_used, commit_used);

      // Repair of the first misprediction on the path
      if (repair_block != null) begin
        if (!is_alive(repair_block) || repair_block.epoch != epoch) begin
          repair_block = null;
        end else if (!repair_block.repair_sent && cycle + 1 >= repair_due && !redirect_used) begin
          if (repair_block.outcome.agent == AGENT_PREDECODE) begin
            if (!correction_used && !fetch_pd_valid) begin
              drive_correction(repair_block, repair_block.epoch, repair_block.index, 0);
              correction_used = 1;
            end
          end else if (!correction_used) begin
            if (give_up_percent > 0 && random_source.percent(give_up_percent)) begin
              give_up(repair_block, random_retarget(), 0);
            end else begin
              drive_redirect(repair_block);
              if (commit_with_redirect && !commit_used && alive[0] == repair_block && cycle + 1 - repair_block.cycle >= commit_latency) begin
                drive_commit(repair_block);
                commit_used = 1;
              end
            end
            redirect_used = 1;
          end
        end
      end

      // Commit in order
      // A scenario that names a block in its next step keeps that block
      // uncommitted, because a redirect must name an entry not yet committed.
      if (!commit_used && commit_enable && alive.size() > 0
          && !(scenario != SCENARIO_NONE && scenario_block != null && alive[0] == scenario_block)) begin
        if (commit_wait > 0) begin
          commit_wait--;
        end else if (commit_ready(alive[0], 0)) begin
          drive_commit(alive[0]);
          commit_used = 1;
          commit_wait = commit_interval;

          // Reset for one cycle right after a commit that queues an update
          if (reset_after_commit && alive[0].outcome.mispredict) begin
            reset_hold = 1;
            reset_after_commit = 0;
          end
        end
      end
    end

    // Fetch readiness
    if (ready_hold_low || cycle < ready_low_until) fetch_ready <= 1'b0;
    else fetch_ready <= random_source.percent(ready_percent);
  endtask

  // Clock process
  always @(posedge clk) begin
    process_cycle();
    drive_next();
    cycle++;
    if (cycle > cycle_limit) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // Clocks, asynchronous to each other
  initial begin
    clk = 0;
    #0.1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #0.1;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // Register port model of the clk side
  function automatic void open_write(logic [5:0] address);
    int slot = counter_slot(address);
    if (slot >= 0 && slot < 7) begin
      counter_window[slot] = 1;
      counter_window_events[slot] = 0;
    end
    if (address == REG_CTRL) begin
      ctrl_other = ctrl_value;
      ctrl_known = 0;
    end
  endfunction

  function automatic void close_write(logic [5:0] address, logic [31:0] data, longint request_cycle, longint acknowledge_cycle, bit across_reset);
    int slot = counter_slot(address);
    if (slot >= 0 && slot < 7) begin
      counter_window[slot] = 0;
      if (across_reset) begin
        counter_low[slot] = 0;
        counter_high[slot] = 64'h1_0000_0000 + counter_high[slot];
      end else begin
        counter_low[slot] = data;
        counter_high[slot] = longint'(data) + counter_window_events[slot];
      end
    end
    if (address == REG_CTRL) begin
      if (across_reset) begin
        ctrl_value = data[5:0];
        ctrl_other = CTRL_RESET[5:0];
        ctrl_known = 0;
      end else begin
        ctrl_value = data[5:0];
        ctrl_known = 1;
        ctrl_since = acknowledge_cycle;
      end
    end
    if (address == REG_INIT && data[0] && !across_reset) begin
      init_early = request_cycle;
      init_late = acknowledge_cycle;
      init_known = 1;
    end
  endfunction

  function automatic void check_read(logic [5:0] address, logic [31:0] data, longint request_cycle, longint acknowledge_cycle);
    int slot = counter_slot(address);
    if (slot >= 0 && slot < 7) begin
      longint above;
      longint span;
      above = longint'(32'(data - 32'(counter_snapshot[slot])));
      span = counter_high[slot] - counter_snapshot[slot];
      if (above > span) fail($sformatf("counter %h reads %0d, model allows %0d to %0d", address, data, counter_snapshot[slot], counter_high[slot]));
      else if (counter_snapshot[slot] + above > counter_low[slot]) counter_low[slot] = counter_snapshot[slot] + above;
      return;
    end
    case (address)
      REG_CTRL: begin
        if (ctrl_known && data != {26'b0, ctrl_value}) fail($sformatf("CTRL reads %h, expected %h", data, ctrl_value));
        if (!ctrl_known) begin
          if (data != {26'b0, ctrl_value} && data != {26'b0, ctrl_other}) fail($sformatf("CTRL reads %h, expected %h or %h", data, ctrl_value, ctrl_other));
          else begin
            ctrl_value = data[5:0];
            ctrl_known = 1;
            ctrl_since = acknowledge_cycle;
          end
        end
      end
      REG_INIT: if (data != 0) fail($sformatf("INIT reads %h", data));
      REG_STATUS: begin
        int status_depth = int'(data[12:8]) + 1;
        if ((data & ~32'h0000_1F01) != 0) fail($sformatf("STATUS reads %h with reserved bits set", data));
        if (status_depth < 24) fail($sformatf("STATUS gives a queue depth of %0d", status_depth));
        if (expected_depth != 0 && status_depth != expected_depth) fail($sformatf("STATUS gives depth %0d, the run set %0d", status_depth, expected_depth));
        if (depth_known && status_depth != depth) fail($sformatf("STATUS gives depth %0d, the indexes wrapped at %0d", status_depth, depth));
        depth = status_depth;
        depth_known = 1;
        if (init_known && request_cycle >= init_late + 4 && acknowledge_cycle <= init_early + 250 && !data[0])
          fail("STATUS.init_busy is 0 while initialization runs");
        if (init_known && request_cycle >= init_late + 256 + 32 && data[0])
          fail($sformatf("STATUS.init_busy is still 1 %0d cycles after initialization started", request_cycle - init_late));
      end
      default: if (data != 0) fail($sformatf("unlisted address %h reads %h", address, data));
    endcase
  endfunction

  // Register access through the four-phase handshake
  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] value, output longint request_cycle, output longint acknowledge_cycle);
    int waited;
    bit across_reset;
    @(posedge reg_clk);
    for (int k = 0; k < 7; k++) counter_snapshot[k] = counter_low[k];
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    request_cycle = cycle;
    if (write) open_write(address);

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (waited >= 200) fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
    value = reg_rdata;
    acknowledge_cycle = cycle;

    // Hold the request a little past the acknowledge, which must stay up
    if (linger_cycles > 0) begin
      repeat (random_source.range(0, linger_cycles)) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell while reg_req was still 1 for %h", address));
      end
    end
    reg_req <= 1'b0;

    // Read data stays valid until the acknowledge falls
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && !write && reg_rdata !== value) fail($sformatf("read data of %h changed while acknowledged", address));
    end while (reg_ack !== 1'b0 && waited < 200);
    if (waited >= 200) fail($sformatf("acknowledge of %h never fell", address));

    // Judge the access against the model
    across_reset = last_reset_cycle >= request_cycle - 1;
    if (write) close_write(address, data, request_cycle, acknowledge_cycle, across_reset);
    else if (!across_reset) check_read(address, value, request_cycle, acknowledge_cycle);
    if (write && $isunknown(value)) value = 0;
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] value);
    longint request_cycle;
    longint acknowledge_cycle;
    register_access(0, address, 0, value, request_cycle, acknowledge_cycle);
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] value;
    longint request_cycle;
    longint acknowledge_cycle;
    register_access(1, address, data, value, request_cycle, acknowledge_cycle);
  endtask

  // Test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_traffic(int outer, int delay, int hold, int layout = LAYOUT_TRAINING);
    model = new(outer, layout);
    foreach (model.layout_errors[k]) fail($sformatf("program layout: %s", model.layout_errors[k]));
    boot_target = model.boot_address;
    auto_boot = 1;
    boot_delay = delay;
    reset_hold = hold;
    wait_cycles(hold + 2);
    while (boot_pending) wait_cycles(1);
    expect_traffic();
    wait_cycles(6);
  endtask

  task automatic expect_traffic();
    last_progress_cycle = cycle;
    traffic_expected = 1;
  endtask

  task automatic wait_steady(longint visits);
    longint target = steady_visits + visits;
    while (steady_visits < target && error_count < 40) wait_cycles(16);
  endtask

  task automatic play(int kind, int distance);
    longint deadline = cycle + 4000;
    scenario_distance = distance;
    scenario_step = 0;
    scenario_block = null;
    scenario = kind;
    while (scenario != SCENARIO_NONE && error_count < 40 && cycle < deadline) wait_cycles(1);
    if (scenario != SCENARIO_NONE) begin
      fail($sformatf("scenario %0d found no quiet moment with enough blocks on the true path (%0d alive, first pending %0d, repair pending %0d, path %0d)",
                     kind, alive.size(), first_pending, repair_block != null, path_ok));
      scenario = SCENARIO_NONE;
    end
    wait_cycles(2);
  endtask

  task automatic read_status();
    logic [31:0] value;
    register_read(REG_STATUS, value);
  endtask

  task automatic read_counters(output logic [31:0] values[7]);
    for (int k = 0; k < 7; k++) register_read(REG_BLOCKS + 6'(k), values[k]);
  endtask

  // Pass through a fresh chain with commits held, then release them back to back
  task automatic fill_with_fresh_chain(int exit, int room, bit hold_ready);
    longint visits;
    commit_latency = 1;
    wait_cycles(40);
    visits = fresh_visits;
    model.exit_flag = exit;
    while (fresh_visits == visits && error_count < 40) wait_cycles(1);
    commit_enable = 0;
    while (alive.size() + room < depth && error_count < 40) wait_cycles(1);
    ready_hold_low = hold_ready;
    wait_cycles(30);
  endtask

  // Hold commits until every entry is taken by fetch and no repair is pending
  task automatic fill_queue();
    longint deadline = cycle + 20000;
    commit_enable = 0;
    while ((alive.size() < depth || first_pending || repair_block != null) && error_count < 40 && cycle < deadline) begin
      if (first_pending && full_wait && full_wait_commit < 0 && cycle > first_issue + 8) play(SCENARIO_COMMIT_ONE, 0);
      else wait_cycles(1);
    end
    if (cycle >= deadline) fail("the queue never filled with no repair pending");
  endtask

  task automatic open_proven_window(output logic [31:0] stall_before);
    register_read(REG_STALL, stall_before);
    proven_worst = 0;
    proven_bad = 0;
    proven_gaps = 0;
    proven_open = 1;
  endtask

  task automatic close_proven_window(input logic [31:0] stall_before);
    logic [31:0] stall_after;
    proven_open = 0;
    register_read(REG_STALL, stall_after);
    if (stall_after != stall_before) begin
      note($sformatf("window had %0d update-stall cycles, so its gaps are not judged", stall_after - stall_before));
      return;
    end
    if (proven_bad != 0) fail($sformatf("%0d gaps other than 0 or 2 cycles with no stall, redirect or correction", proven_bad));
    if (proven_gaps > 0 && proven_worst > worst_override_bubbles) worst_override_bubbles = proven_worst;
    note($sformatf("window without stalls: %0d gaps judged, worst %0d empty cycles", proven_gaps, proven_worst));
  endtask

  // A taken block whose target is the next window may or may not count as an override
  function automatic longint overrides_between(longint first, longint last, bit possible);
    longint found = 0;
    if (possible) foreach (possible_override_cycles[k]) begin
      if (possible_override_cycles[k] >= first && possible_override_cycles[k] <= last) found++;
    end
    else foreach (override_cycles[k]) begin
      if (override_cycles[k] >= first && override_cycles[k] <= last) found++;
    end
    return found;
  endfunction

  // Runs

  // throughput_pct is 100 times the blocks taken over the cycles of a steady
  // window with fetch_ready at 1, bracketed by reads of CNT_OVERRIDE,
  // CNT_REDIRECT, CNT_PREDECODE and CNT_STALL that show no change.
  task automatic run_workload();
    logic [31:0] opening[7];
    logic [31:0] closing[7];
    longint start_cycle;
    bit measured;
    int attempts;
    real throughput;
    start_traffic(24, 2, 12);
    read_status();
    note("training on loops, calls, returns and indirect transfers");
    wait_steady(60);
    note($sformatf("steady loop reached after %0d blocks, %0d mispredictions", path_blocks, mispredicts));
    measured = 0;
    attempts = 0;
    throughput = 0;
    while (!measured && attempts < 6 && error_count == 0) begin
      register_read(REG_OVERRIDE, opening[1]);
      register_read(REG_REDIRECT, opening[2]);
      register_read(REG_PREDECODE, opening[3]);
      register_read(REG_STALL, opening[5]);
      start_cycle = cycle;
      window_cycles = 0;
      window_transfers = 0;
      window_mispredicts = 0;
      window_ready_low = 0;
      window_active = 1;
      wait_cycles(1500);
      window_active = 0;
      register_read(REG_STALL, closing[5]);
      register_read(REG_PREDECODE, closing[3]);
      register_read(REG_REDIRECT, closing[2]);
      register_read(REG_OVERRIDE, closing[1]);
      attempts++;
      if (opening[1] == closing[1] && opening[2] == closing[2] && opening[3] == closing[3] && opening[5] == closing[5]
          && window_mispredicts == 0 && !window_ready_low && window_cycles > 0) begin
        measured = 1;
        throughput = 100.0 * real'(window_transfers) / real'(window_cycles);
        note($sformatf("steady window: %0d blocks in %0d cycles", window_transfers, window_cycles));
      end else begin
        note($sformatf("window %0d not steady: overrides %0d, redirects %0d, corrections %0d, stalls %0d",
                       attempts, closing[1] - opening[1], closing[2] - opening[2], closing[3] - opening[3], closing[5] - opening[5]));
        if (window_cycles > 0) throughput = 100.0 * real'(window_transfers) / real'(window_cycles);
      end
    end
    $display("FIGURE throughput_pct %0.2f", throughput);
    if (!measured) fail("no window of the steady loop was free of overrides, redirects, corrections and stalls");
    read_counters(closing);
  endtask

  task automatic run_override_latency();
    logic [31:0] stall_before;
    logic [31:0] overrides_before;
    logic [31:0] overrides_after;
    longint first_read;
    longint last_read;
    longint inner_first;
    longint inner_last;
    longint repairs_before;
    logic [31:0] value;
    start_traffic(6, 2, 12);
    read_status();
    wait_steady(40);

    // Every taken prediction is an override without the micro-BTB
    note("micro-BTB and updates off, each taken block is an override");
    register_write(REG_CTRL, 32'h1E);
    wait_cycles(100);
    repairs_before = redirects_total + corrections_total;
    register_access(0, REG_OVERRIDE, 0, overrides_before, first_read, inner_first);
    open_proven_window(stall_before);
    wait_cycles(600);
    close_proven_window(stall_before);
    register_access(0, REG_OVERRIDE, 0, overrides_after, inner_last, last_read);
    begin
      longint low_bound = overrides_between(inner_first + 4, inner_last - 4, 0);
      longint high_bound = overrides_between(first_read - 4, last_read + 4, 1);
      longint counted = longint'(overrides_after - overrides_before);
      note($sformatf("CNT_OVERRIDE advanced by %0d, bench saw %0d to %0d overrides", counted, low_bound, high_bound));
      if (redirects_total + corrections_total != repairs_before)
        note("repairs in the window squash overridden blocks before fetch sees them, so the count is not judged");
      else if (counted < low_bound || counted > high_bound) fail("CNT_OVERRIDE does not match the overrides seen at the port");
    end

    // Overrides on the training path, with redirects between them
    note("training path with the micro-BTB off");
    model.exit_flag = EXIT_TRAINING;
    wait_cycles(800);
    wait_steady(10);

    // Micro-BTB back on, updates still off, so no gap comes from a stall
    register_write(REG_CTRL, 32'h1F);
    wait_cycles(200);
    open_proven_window(stall_before);
    model.exit_flag = EXIT_TRAINING;
    wait_cycles(800);
    close_proven_window(stall_before);
    note($sformatf("%0d overrides measured", identified_overrides));
    if (identified_overrides == 0) fail("no override was identified");
    register_read(REG_DROP, value);
  endtask

  task automatic run_commit_flood();
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    logic [31:0] drop_before;
    logic [31:0] drop_after;
    logic [31:0] value;
    longint commits_before;
    start_traffic(6, 2, 12);
    read_status();
    wait_steady(30);
    note("fetching a chain of unseen jumps with commits held");
    fill_with_fresh_chain(EXIT_FRESH_A, 0, 0);
    register_read(REG_STALL, stall_before);
    register_read(REG_DROP, drop_before);
    note($sformatf("releasing %0d commits back to back", alive.size()));
    commits_before = commits_total;
    commit_latency = 0;
    commit_interval = 0;
    commit_enable = 1;
    wait_cycles(60);
    register_read(REG_STALL, stall_after);
    register_read(REG_DROP, drop_after);
    note($sformatf("flood of %0d commits: %0d stall cycles, %0d dropped updates",
                   commits_total - commits_before, stall_after - stall_before, drop_after - drop_before));
    if (commits_total - commits_before < 16) fail("the flood did not commit back to back");
    if (stall_after == stall_before && drop_after == drop_before) fail("a flood of row-changing commits gave neither stalls nor drops");
    if (longint'(drop_after - drop_before) > commits_total - commits_before) fail("more updates dropped than commits");
    register_read(REG_COMMIT, value);

    // The buffer drains and the steady loop runs again at full rate
    commit_latency = 10;
    wait_cycles(400);
    wait_steady(20);
    open_proven_window(stall_before);
    wait_cycles(400);
    close_proven_window(stall_before);
    register_read(REG_DROP, value);
  endtask

  task automatic run_buffer_full_redirect();
    longint baseline;
    start_traffic(6, 2, 12);
    read_status();
    wait_steady(30);

    // Redirects while the update buffer is full
    note("redirects during a commit flood");
    fill_with_fresh_chain(EXIT_FRESH_A, 0, 0);
    commit_latency = 0;
    commit_enable = 1;
    baseline = commits_total;
    while (commits_total < baseline + 6) wait_cycles(1);
    play(SCENARIO_REDIRECT, 6);
    play(SCENARIO_CORRECTION, 0);
    while (commits_total < baseline + 12) wait_cycles(1);
    play(SCENARIO_REDIRECT, 0);
    commit_latency = 10;
    wait_cycles(300);
    wait_steady(20);

    // Overrides while the update buffer is full
    note("overrides during a commit flood, micro-BTB off");
    register_write(REG_CTRL, 32'h3E);
    wait_cycles(50);
    baseline = identified_overrides;
    fill_with_fresh_chain(EXIT_FRESH_B, 0, 0);
    commit_latency = 0;
    commit_enable = 1;
    wait_cycles(200);
    note($sformatf("%0d overrides judged around the flood", identified_overrides - baseline));
    if (identified_overrides == baseline) fail("no override was identified during the flood");
    commit_latency = 10;
    register_write(REG_CTRL, 32'h3F);
    wait_cycles(200);
  endtask

  task automatic run_correction_race();
    logic [31:0] value;
    start_traffic(6, 2, 12);
    read_status();
    wait_steady(20);
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: correction with a redirect in the same cycle", round));
      play(SCENARIO_RACE_SAME, round);
      wait_cycles(20);
      note("correction followed by a redirect in the next cycle");
      play(SCENARIO_RACE_NEXT, round);
      wait_cycles(20);
      note("stale correction on a reused index several cycles after a redirect");
      play(SCENARIO_RACE_STALE, 0);
      wait_cycles(20);
      note("correction on the current epoch");
      play(SCENARIO_CORRECTION, round);
      wait_cycles(20);
      note("two redirects in consecutive cycles");
      play(SCENARIO_DOUBLE_REDIRECT, round);
      wait_cycles(20);
      note("corrections in consecutive cycles, the second one dropped");
      play(SCENARIO_CORRECTION_PAIR, round);
      wait_cycles(20);
      register_read(REG_PREDECODE, value);
      register_read(REG_REDIRECT, value);
    end

    // The same races among real repairs on the training path
    note("races on the training path");
    model.exit_flag = EXIT_TRAINING;
    for (int round = 0; round < 4; round++) begin
      play(SCENARIO_RACE_SAME, 0);
      wait_cycles(7);
      play(SCENARIO_RACE_NEXT, 1);
      wait_cycles(9);
      play(SCENARIO_RACE_STALE, 0);
      wait_cycles(5);
    end
    register_read(REG_PREDECODE, value);
    register_read(REG_REDIRECT, value);
  endtask

  task automatic run_stall_capture();
    logic [31:0] value;
    start_traffic(6, 2, 12);
    read_status();
    wait_steady(30);
    note("fresh chain with commits held until the queue is nearly full");
    fill_with_fresh_chain(EXIT_FRESH_A, 4, 1);
    wait_cycles(10);
    note("commits that queue updates while fetch_ready is 0 and the queue is full");
    commit_latency = 0;
    commit_interval = 3;
    commit_enable = 1;
    wait_cycles(70);
    commit_enable = 0;
    wait_cycles(10);
    note("fetch resumes; every block predicted during the stall must match a committed transfer");
    strict_plausible = 1;
    ready_hold_low = 0;
    commit_interval = 0;
    commit_latency = 10;
    commit_enable = 1;
    wait_cycles(200);
    strict_plausible = 0;
    register_read(REG_STALL, value);
    register_read(REG_DROP, value);
    register_read(REG_COMMIT, value);
  endtask

  task automatic run_init_traffic();
    logic [31:0] value;
    logic [31:0] overrides_before;
    longint request_cycle;
    longint acknowledge_cycle;
    note("boot redirect in the first cycle after rst_n rises");
    start_traffic(6, 0, 12);
    register_access(0, REG_OVERRIDE, 0, value, request_cycle, acknowledge_cycle);
    if (acknowledge_cycle < init_early + 250 && value != 0) fail($sformatf("%0d overrides during the initialization after reset", value));
    read_status();
    wait_cycles(300);
    read_status();
    register_read(REG_DROP, value);
    note($sformatf("%0d updates dropped, %0d taken blocks committed since reset", value, taken_commits));
    if (value == 0 && taken_commits >= 5) fail("commits during initialization dropped no update");
    wait_steady(30);

    // Initialization by command, micro-BTB off, with redirects on the training path
    note("initialization by command in mid-traffic");
    register_write(REG_CTRL, 32'h3E);
    wait_cycles(20);
    check_init_fall_through = 1;
    model.exit_flag = EXIT_TRAINING;
    register_write(REG_INIT, 1);
    register_access(0, REG_OVERRIDE, 0, overrides_before, request_cycle, acknowledge_cycle);
    read_status();
    wait_cycles(120);
    register_access(0, REG_OVERRIDE, 0, value, request_cycle, acknowledge_cycle);
    if (acknowledge_cycle < init_early + 250 && value != overrides_before) fail("override during initialization");
    note("INIT written again while it runs");
    register_write(REG_INIT, 1);
    wait_cycles(150);
    read_status();
    wait_cycles(200);
    read_status();
    check_init_fall_through = 0;
    register_write(REG_CTRL, 32'h3F);
    wait_steady(20);
    register_read(REG_DROP, value);
    register_read(REG_REDIRECT, value);
  endtask

  task automatic run_ftq_full_redirect();
    logic [31:0] value;
    read_status();
    start_traffic(6, 2, 12);
    read_status();
    note($sformatf("queue depth %0d", depth));
    wait_steady(30);
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: fill the queue with commits held", round));
      fill_queue();
      wait_cycles(20 + round * 3);
      case (round)
        0: begin
          note("redirect on the youngest entry of a full queue");
          play(SCENARIO_REDIRECT, 0);
          wait_cycles(30);
          play(SCENARIO_COMMIT_ONE, 0);
        end
        1: begin
          note("redirect on the youngest entry with a commit in the same cycle");
          scenario_commit = 1;
          play(SCENARIO_REDIRECT, 0);
          scenario_commit = 0;
        end
        default: begin
          note("commit while the queue is full and a block waits");
          play(SCENARIO_COMMIT_ONE, 0);
          wait_cycles(10);
          note("redirect on the youngest entry, then a commit at once");
          fill_queue();
          wait_cycles(5);
          play(SCENARIO_REDIRECT, 0);
          play(SCENARIO_COMMIT_ONE, 0);
        end
      endcase
      wait_cycles(20);
      commit_enable = 1;
      wait_cycles(60);
    end
    register_read(REG_COMMIT, value);
    register_read(REG_BLOCKS, value);
  endtask

  // Raise rst_n low for some cycles from the clk process
  task automatic request_reset(int length);
    reset_hold = length;
    while (reset_hold > 0) wait_cycles(1);
  endtask

  task automatic access_across_reset(input bit write, input logic [5:0] address, input logic [31:0] data, input int phase,
                                     output logic [31:0] value, output longint request_cycle, output longint acknowledge_cycle,
                                     output longint reset_cycle);
    longint start = cycle;
    fork
      register_access(write, address, data, value, request_cycle, acknowledge_cycle);
      begin
        wait (cycle > start + 1 && reg_req === 1'b1);
        wait_cycles(phase);
        reset_cycle = cycle + 1;
        request_reset(6);
      end
    join
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] written;
    longint request_cycle;
    longint acknowledge_cycle;
    longint reset_cycle;
    int phases[10] = '{0, 4, 8, 12, 16, 22, 28, 36, 48, 64};
    traffic_expected = 0;
    wait_cycles(40);
    read_status();

    // rst_n at several phases of a write
    foreach (phases[k]) begin
      written = 32'h20 | k;
      access_across_reset(1, REG_CTRL, written, phases[k], value, request_cycle, acknowledge_cycle, reset_cycle);
      while (rst_n !== 1'b1) wait_cycles(1);
      register_read(REG_CTRL, value);
      if (reset_cycle <= request_cycle + 2) begin
        if (value != written) fail($sformatf("write before rst_n fell was lost: CTRL %h", value));
      end else if (reset_cycle > acknowledge_cycle + 1) begin
        if (value != CTRL_RESET) fail($sformatf("write served before rst_n kept %h, expected the reset value", value));
      end else if (value != written && value != CTRL_RESET) begin
        fail($sformatf("write across rst_n left CTRL at %h", value));
      end
      note($sformatf("write with rst_n %0d cycles after the request: CTRL %h", reset_cycle - request_cycle, value));
      ctrl_value = value[5:0];
      ctrl_known = 1;
    end

    // rst_n at several phases of a read
    foreach (phases[k]) begin
      register_write(REG_BLOCKS, 32'h0123_4567);
      access_across_reset(0, REG_BLOCKS, 0, phases[k], value, request_cycle, acknowledge_cycle, reset_cycle);
      if (reset_cycle <= request_cycle + 2) begin
        if (value != 0) fail($sformatf("read served after rst_n gave %h, expected the reset value", value));
      end else if (reset_cycle > acknowledge_cycle + 1) begin
        if (value != 32'h0123_4567) fail($sformatf("read served before rst_n gave %h", value));
      end else if (value != 0 && value != 32'h0123_4567) begin
        fail($sformatf("read across rst_n gave %h", value));
      end
      note($sformatf("read with rst_n %0d cycles after the request: %h", reset_cycle - request_cycle, value));
      while (rst_n !== 1'b1) wait_cycles(1);
      @(posedge reg_clk);
      register_read(REG_BLOCKS, value);
    end

    // An access in the first reg_clk cycle after rst_n rises
    fork
      request_reset(5);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        register_read(REG_CTRL, value);
        if (value != CTRL_RESET) fail($sformatf("first read after rst_n gave %h", value));
      end
    join

    // reg_rst_n in the middle of an access
    reg_reset_access(1, 32'h15, 2, 0);
    reg_reset_access(1, 32'h2A, 0, 1);
    reg_reset_access(0, 32'h00, 2, 0);
    reg_reset_access(0, 32'h00, 0, 1);
    read_status();
  endtask

  // reg_rst_n during an access, then an access in the first cycle after it
  task automatic reg_reset_access(bit write, logic [31:0] data, int delay, bit after_acknowledge);
    logic [31:0] value;
    logic [31:0] previous;
    int waited;
    register_read(REG_CTRL, previous);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= REG_CTRL;
    reg_wdata <= data;
    if (write) open_write(REG_CTRL);
    if (after_acknowledge) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 200);
    end else begin
      repeat (delay) @(posedge reg_clk);
    end
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    @(posedge reg_clk);
    repeat (4) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack is not 0 during reg_rst_n");
    end
    reg_rst_n <= 1'b1;
    if (write) begin
      ctrl_value = data[5:0];
      ctrl_other = previous[5:0];
      ctrl_known = 0;
    end
    register_read(REG_CTRL, value);
    if (value != (write ? data : previous)) fail($sformatf("after reg_rst_n cut a %s, CTRL reads %h", write ? "write" : "read", value));
    note($sformatf("reg_rst_n during a %s %s the acknowledge: CTRL %h", write ? "write" : "read", after_acknowledge ? "after" : "before", value));
  endtask

  task automatic run_rst_traffic();
    logic [31:0] value;
    longint request_cycle;
    longint acknowledge_cycle;
    longint reset_cycle;
    start_traffic(30, 2, 12);
    read_status();
    wait_cycles(400);
    register_write(REG_CTRL, 32'h1F);

    // rst_n with a write in flight, in the training traffic
    note("rst_n during predictions, commits and a register write");
    reset_noise = 1;
    boot_delay = 3;
    access_across_reset(1, REG_PREDECODE, 32'h5000, 10, value, request_cycle, acknowledge_cycle, reset_cycle);
    while (boot_pending) wait_cycles(1);
    wait_cycles(10);
    register_read(REG_PREDECODE, value);
    if (value >= 32'h100 && (value < 32'h5000 || value >= 32'h5100)) fail($sformatf("CNT_PREDECODE %h after a write across rst_n", value));
    register_write(REG_PREDECODE, 0);
    register_read(REG_CTRL, value);
    register_read(REG_REDIRECT, value);
    register_read(REG_COMMIT, value);
    wait_cycles(300);

    // rst_n with a read in flight and the boot in the first cycle after it
    note("rst_n during a read, boot in the first cycle after it");
    register_write(REG_CTRL, 32'h1F);
    boot_delay = 0;
    access_across_reset(0, REG_CTRL, 0, 20, value, request_cycle, acknowledge_cycle, reset_cycle);
    if (value != 32'h1F && value != CTRL_RESET) fail($sformatf("read across rst_n gave CTRL %h", value));
    while (boot_pending) wait_cycles(1);
    register_read(REG_BLOCKS, value);
    register_read(REG_COMMIT, value);
    wait_cycles(200);

    // rst_n with the queue full and commits held, then an access in the first cycle after it
    note("rst_n with a full queue, register read in the first cycle after it");
    commit_enable = 0;
    wait_cycles(100);
    boot_delay = 5;
    fork
      request_reset(8);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        register_read(REG_STATUS, value);
        if (!value[0]) fail("STATUS.init_busy is 0 just after rst_n");
      end
    join
    commit_enable = 1;
    reset_noise = 0;
    while (boot_pending) wait_cycles(1);
    wait_cycles(300);
    register_read(REG_COMMIT, value);
    register_read(REG_BLOCKS, value);
    register_read(REG_REDIRECT, value);
    register_read(REG_CTRL, value);

    // A commit that initialization drops, then rst_n for one cycle
    note("rst_n for one cycle just after a commit that initialization drops");
    register_write(REG_INIT, 1);
    auto_boot = 0;
    reset_after_commit = 1;
    while (boot_pending == 0 && error_count < 40) wait_cycles(1);
    wait_cycles(20);
    register_read(REG_DROP, value);
    if (value != 0) fail($sformatf("CNT_DROP reads %0d after a reset with no commit since", value));
    register_read(REG_COMMIT, value);
    boot_countdown = 1;
    while (boot_pending) wait_cycles(1);
    wait_cycles(100);
    register_read(REG_DROP, value);
  endtask

  task automatic run_reg_access();
    logic [31:0] value;
    logic [31:0] drop_before;
    logic [5:0] unlisted[8] = '{6'h03, 6'h04, 6'h07, 6'h0F, 6'h10, 6'h1F, 6'h20, 6'h3F};
    traffic_expected = 0;
    linger_cycles = 3;
    wait_cycles(20);

    // Values after reset
    note("reset values");
    register_read(REG_CTRL, value);
    register_read(REG_INIT, value);
    read_status();
    for (int k = 0; k < 7; k++) register_read(REG_BLOCKS + 6'(k), value);
    wait_cycles(300);
    read_status();

    // Control, status and unlisted addresses
    note("CTRL, INIT, STATUS and unlisted addresses");
    register_write(REG_CTRL, 32'h0);
    register_read(REG_CTRL, value);
    register_write(REG_CTRL, 32'h2A);
    register_read(REG_CTRL, value);
    register_write(REG_CTRL, 32'hFFFF_FFD5);
    register_read(REG_CTRL, value);
    register_write(REG_CTRL, 32'hFFFF_FFFF);
    register_read(REG_CTRL, value);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    read_status();
    register_write(REG_INIT, 32'hFFFF_FFFE);
    read_status();
    register_write(REG_INIT, 32'h1);
    read_status();
    register_read(REG_INIT, value);
    wait_cycles(320);
    read_status();
    foreach (unlisted[k]) begin
      register_write(unlisted[k], 32'hFFFF_FFFF);
      register_read(unlisted[k], value);
    end

    // Every counter written and read back while nothing happens
    note("counters written and read back");
    for (int k = 0; k < 7; k++) begin
      logic [31:0] pattern = 32'h1111_1111 * (k + 1);
      register_write(REG_BLOCKS + 6'(k), pattern);
      register_read(REG_BLOCKS + 6'(k), value);
      if (value != pattern) fail($sformatf("counter %h reads %h after writing %h with no traffic", REG_BLOCKS + 6'(k), value, pattern));
      register_write(REG_BLOCKS + 6'(k), 0);
    end

    // Commits with no entry are not counted
    note("commits before the boot redirect");
    model = new(6);
    play(SCENARIO_EMPTY_COMMIT, 0);
    play(SCENARIO_EMPTY_COMMIT, 0);
    register_read(REG_COMMIT, value);
    if (value != 0) fail($sformatf("commits with no entry counted: %0d", value));

    // Counters with traffic, one of them across its wrap
    note("counters with traffic");
    boot_target = model.boot_address;
    boot_countdown = 1;
    while (boot_pending) wait_cycles(1);
    expect_traffic();
    wait_cycles(200);
    for (int k = 0; k < 7; k++) register_read(REG_BLOCKS + 6'(k), value);
    register_write(REG_BLOCKS, 32'hFFFF_FFF0);
    wait_cycles(100);
    register_read(REG_BLOCKS, value);
    if (value > 32'h1000) fail($sformatf("CNT_BLOCKS did not wrap: %h", value));
    register_write(REG_COMMIT, 32'h100);
    register_write(REG_REDIRECT, 32'h200);
    register_write(REG_PREDECODE, 32'h300);
    wait_cycles(200);
    for (int k = 0; k < 7; k++) register_read(REG_BLOCKS + 6'(k), value);

    // Each enable off in turn, then all of them, with updates off no update is dropped
    note("enables off in turn");
    for (int k = 0; k < 6; k++) begin
      register_write(REG_CTRL, 32'h3F & ~(32'h1 << k));
      register_read(REG_CTRL, value);
      wait_cycles(150);
    end
    register_write(REG_CTRL, 32'h0);
    wait_cycles(50);
    register_read(REG_DROP, drop_before);
    wait_cycles(300);
    register_read(REG_DROP, value);
    if (value != drop_before) fail($sformatf("%0d updates dropped with updates off", value - drop_before));
    register_write(REG_CTRL, 32'h3F);
    wait_cycles(100);
    for (int k = 0; k < 7; k++) register_read(REG_BLOCKS + 6'(k), value);
  endtask

  task automatic run_mixed_traffic();
    logic [31:0] value;
    start_traffic(8, 2, 12);
    read_status();
    commit_with_redirect = 1;
    commit_flag_mode = FLAG_RANDOM;
    junk_fields = 1;
    give_up_percent = 15;
    for (int round = 0; round < 10; round++) begin
      ready_percent = random_source.range(55, 100);
      commit_latency = random_source.range(5, 14);
      backend_latency_low = random_source.range(3, 8);
      backend_latency_high = backend_latency_low + random_source.range(0, 8);
      predecode_latency = random_source.range(1, 4);
      note($sformatf("round %0d: fetch ready %0d%%, commit after %0d cycles", round, ready_percent, commit_latency));
      case (round % 5)
        0: model.exit_flag = EXIT_TRAINING;
        1: register_write(REG_CTRL, 32'h3F & ~(32'h1 << random_source.range(1, 4)));
        2: play(SCENARIO_DOUBLE_REDIRECT, random_source.range(0, 1));
        3: begin
          register_write(REG_CTRL, 32'h3F);
          register_write(REG_INIT, 1);
        end
        default: begin
          scenario_keep = random_source.percent(50);
          scenario_retarget = random_retarget();
          play(SCENARIO_REDIRECT, random_source.range(0, 2));
          scenario_keep = 1;
        end
      endcase
      wait_cycles(500);
      register_read(REG_BLOCKS + 6'(random_source.range(0, 6)), value);
    end
    ready_percent = 100;
    give_up_percent = 0;
    register_write(REG_CTRL, 32'h3F);
    register_read(REG_COMMIT, value);
    if (give_ups == 0 || new_paths == 0) fail("no entry was given up for a retry and for a new path");
  endtask

  // Give up an entry and wait until the redirect has been driven
  task automatic play_give_up(int distance, int retarget, bit oldest = 0, int empty_commits = 0, bit same_cycle_commit = 0);
    scenario_keep = 0;
    scenario_retarget = retarget;
    scenario_oldest = oldest;
    scenario_empty_commits = empty_commits;
    scenario_commit = same_cycle_commit;
    play(SCENARIO_REDIRECT, distance);
    scenario_keep = 1;
    scenario_oldest = 0;
    scenario_empty_commits = 0;
    scenario_commit = 0;
  endtask

  // Give up a correctly predicted block that starts at an address, once younger blocks follow it, and fetch it again
  task automatic retry_block_at(address_t start, int younger, bit need_taken);
    scenario_keep = 0;
    scenario_retarget = RETARGET_RETRY;
    scenario_start = start;
    scenario_younger = younger;
    scenario_need_taken = need_taken;
    play(SCENARIO_REDIRECT, 0);
    scenario_keep = 1;
    scenario_start = 0;
    scenario_younger = 0;
    scenario_need_taken = 0;
  endtask

  task automatic run_redirect_keep();
    logic [31:0] commits_before;
    logic [31:0] commits_after;
    logic [31:0] value;
    longint first_give_ups;
    start_traffic(1, 2, 12, LAYOUT_SLOTS);
    read_status();
    commit_latency = 20;
    wait_steady(40);

    // Give up the oldest, a middle and the youngest entry
    note("keep = 0 on the oldest, a middle and the youngest entry, retried and on a new path");
    for (int retarget = RETARGET_RETRY; retarget <= RETARGET_NEW_PATH; retarget++) begin
      play_give_up(0, retarget, 1);
      wait_cycles(12);
      play_give_up(4, retarget);
      wait_cycles(12);
      play_give_up(0, retarget);
      wait_cycles(12);
    end

    // Give up the youngest entry of a full queue
    note("keep = 0 on the youngest entry of a full queue, which must not wait");
    fill_queue();
    wait_cycles(10);
    play_give_up(0, RETARGET_RETRY);
    wait_cycles(20);
    note("keep = 1 on the youngest entry of a full queue, which waits for a commit");
    play(SCENARIO_REDIRECT, 0);
    wait_cycles(20);
    play(SCENARIO_COMMIT_ONE, 0);
    wait_cycles(20);
    commit_enable = 1;
    wait_cycles(100);

    // Give up the oldest entry forty times in a row
    note("40 keep = 0 redirects in a row on the oldest entry, with commits held");
    commit_enable = 0;
    wait_cycles(20);
    register_read(REG_COMMIT, commits_before);
    first_give_ups = give_ups;
    for (int k = 0; k < 40 && error_count < 40; k++) play_give_up(0, (k % 3 == 2) ? RETARGET_NEW_PATH : RETARGET_RETRY, 1);
    if (give_ups - first_give_ups != 40) fail($sformatf("%0d of 40 redirects gave up the oldest entry", give_ups - first_give_ups));

    // Send commits that find no entry
    note("commits in the cycle of a give-up on the oldest entry and in the three cycles after it");
    play_give_up(0, RETARGET_RETRY, 1, 3, 1);
    play_give_up(0, RETARGET_NEW_PATH, 1, 3, 1);
    wait_cycles(20);
    register_read(REG_COMMIT, commits_after);
    if (commits_after != commits_before) fail($sformatf("CNT_COMMIT moved from %0d to %0d with no entry to commit", commits_before, commits_after));

    // Fill the queue again, then commit the rest in order
    note("the queue fills to its depth, and commits retire the remaining entries in order");
    fill_queue();
    wait_cycles(10);
    play_give_up(3, RETARGET_NEW_PATH);
    fill_queue();
    commit_enable = 1;
    wait_cycles(200);
    register_read(REG_COMMIT, value);

    // Mix keep = 0 with keep = 1
    note("keep = 0 and keep = 1 mixed, and in consecutive cycles");
    for (int k = 0; k < 24 && error_count < 40; k++) begin
      if (random_source.percent(50)) play(SCENARIO_REDIRECT, random_source.range(0, 4));
      else play_give_up(random_source.range(0, 4), random_retarget());
      wait_cycles(random_source.range(0, 12));
    end
    give_up_percent = 50;
    for (int k = 0; k < 8 && error_count < 40; k++) play(SCENARIO_DOUBLE_REDIRECT, random_source.range(0, 2));
    give_up_percent = 0;
    wait_steady(10);

    // Check the return stack after a retry
    // The inner call's block is given up after the two returns and the next
    // call have been predicted, so the stack has moved past it. Applying the
    // call on the restore would leave a second copy of the inner return
    // address, and the outer return would take it.
    note("return stack after the block of the inner call is given up and retried");
    for (int round = 0; round < 3 && error_count < 40; round++) begin
      wait_steady(3);
      retry_block_at(slots_place(23, 0), 10, 0);
      clear_transfer_log();
      transfer_log = 1;
      wait_steady(2);
      transfer_log = 0;
      expect_predicted(slots_place(24, 6), slots_place(23, 6), "inner return after the retry");
      expect_predicted(slots_place(23, 8), slots_place(6, 4), "outer return after the retry");
    end

    // Check the history after a retry
    // The block of a taken branch is given up, so its bit must not enter the
    // history on the restore. A second copy would shift the history that the
    // retried branch and the branch that repeats it are predicted from.
    note("history after the block of a taken branch is given up and retried");
    for (int round = 0; round < 3 && error_count < 40; round++) begin
      wait_steady(6);
      retry_block_at(slots_place(0, 0), 3, 1);
      open_accuracy_window();
      clear_transfer_log();
      transfer_log = 1;
      wait_steady(4);
      transfer_log = 0;
      close_accuracy_window("after the retry");
      expect_predicted(slots_place(0, 2), slots_place(0, 4), "retried branch");
      expect_predicted(slots_place(4, 5), slots_place(4, 7), "branch that repeats it");
      expect_errors(slots_place(0, 2), 0, "retried branch");
      expect_errors(slots_place(4, 5), 0, "branch that repeats it");
    end
    register_read(REG_COMMIT, value);
    register_read(REG_REDIRECT, value);
  endtask

  task automatic run_slot_crossing();
    longint corrections_before;
    start_traffic(1, 2, 12, LAYOUT_SLOTS);
    read_status();
    note("training the loop through transfers at the window edges");
    wait_steady(30);
    open_accuracy_window();
    clear_transfer_log();
    transfer_log = 1;
    wait_steady(12);
    transfer_log = 0;
    close_accuracy_window("trained loop");

    // Check the jump and the call that cross into the next window
    expect_fall_through(slots_place(1, 0), "window 1, which holds the first half of the jump");
    expect_predicted(slots_place(2, 0), slots_place(3, 0), "4-byte jump named by slot 0");
    expect_fall_through(slots_place(3, 0), "window 3, which holds the first half of the call");
    expect_predicted(slots_place(4, 0), slots_place(20, 0), "4-byte call named by slot 0");
    expect_predicted(slots_place(20, 3), slots_place(4, 1), "return from the call named by slot 0");

    // Check the calls in slot 15 that do not cross
    expect_predicted(slots_place(4, 15), slots_place(21, 0), "4-byte call in slot 15");
    expect_predicted(slots_place(21, 2), slots_place(5, 0), "return from the 4-byte call in slot 15");
    expect_predicted(slots_place(5, 15), slots_place(22, 0), "2-byte indirect call in slot 15");
    expect_predicted(slots_place(22, 1), slots_place(6, 0), "return from the 2-byte indirect call in slot 15");

    // Correct new calls in slot 15
    note("predecode corrections that name new calls in slot 15");
    corrections_before = corrections_total;
    clear_transfer_log();
    transfer_log = 1;
    model.exit_flag = EXIT_FRESH_A;
    wait_steady(2);
    transfer_log = 0;
    if (corrections_total - corrections_before < CHAIN_LENGTH)
      fail($sformatf("%0d corrections for %0d new calls", corrections_total - corrections_before, CHAIN_LENGTH));
    for (int k = 0; k < CHAIN_LENGTH; k++) begin
      address_t call = slots_place(CHAIN_WINDOW + k, 15);
      if (wrong_count(call, slots_place(21, 0)) != 1 || right_count(call, slots_place(21, 0)) != 0)
        fail($sformatf("new call at %h was not mispredicted exactly once", call));
      expect_predicted(slots_place(21, 2), slots_place(CHAIN_WINDOW + k + 1, 0), "return after a correction of a call in slot 15");
    end
    wait_steady(4);
  endtask

  // Check that a block with no taken transfer was predicted to fall through in every run
  function automatic void expect_fall_through(address_t start, string what);
    longint runs = starts_seen.exists(start) ? starts_seen[start] : 0;
    if (runs == 0 || errors_of(start) != 0) fail($sformatf("block of %s at %h: %0d runs, %0d mispredicted", what, start, runs, errors_of(start)));
    else note($sformatf("block of %s at %h falls through in all %0d runs", what, start, runs));
  endfunction

  // One commit of a block with a branch that falls through and an indirect
  // jump seen for the first time writes the BTB, TAGE, the corrector and
  // ITTAGE together. The branch's BTB entry comes from its first run, so the
  // merge finds it and moves its counter, which has not saturated yet.
  // Prediction reads the rows of the next run before that update is written
  // if no idle cycle comes between, so the jump is judged from its third run on.
  task automatic run_update_whole();
    logic [31:0] drops;
    address_t branch = update_place(0, 3);
    address_t jump = update_place(0, 9);
    address_t target = update_place(1, 0);
    int jump_id;
    longint deadline;
    note("boot once initialization has ended, fetch always ready, commits as early as possible");
    commit_latency = 0;
    commit_interval = 0;
    ready_percent = 100;
    clear_transfer_log();
    watch_address = jump;
    watch_target = target;
    transfer_log = 1;
    start_traffic(1, 300, 12, LAYOUT_UPDATE);
    jump_id = model.id_at(jump);

    // Find the first run of the jump
    deadline = cycle + 4000;
    while (model.state.count[jump_id] < 2 && error_count < 40 && cycle < deadline) wait_cycles(1);
    if (watched_block == null) begin
      fail("the indirect jump never ran");
      return;
    end
    if (watched_block.start != update_place(0, 0) || !watched_block.outcome.branch_mask[3] || !watched_block.outcome.mispredict)
      fail($sformatf("the jump first ran in block %h (branch mask %h, mispredicted %0d), not after the branch in one block",
                     watched_block.start, watched_block.outcome.branch_mask, watched_block.outcome.mispredict));
    else note($sformatf("block %h falls through the branch at %h and mispredicts the new jump at %h",
                        watched_block.start, branch, jump));
    note($sformatf("first two runs of the jump: %0d predicted, %0d mispredicted", right_count(jump, target), wrong_count(jump, target)));

    // Judge the later runs
    clear_transfer_log();
    while (model.state.count[jump_id] < 12 && error_count < 40 && cycle < deadline) wait_cycles(1);
    transfer_log = 0;
    if (right_count(jump, target) < 10 || wrong_count(jump, target) != 0)
      fail($sformatf("jump at %h from its third run on: %0d predicted at its slot with its target, %0d mispredicted",
                     jump, right_count(jump, target), wrong_count(jump, target)));
    else note($sformatf("jump at %h predicted at its slot with its target in all %0d runs from its third on", jump, right_count(jump, target)));
    register_read(REG_DROP, drops);
    if (drops != 0) fail($sformatf("%0d updates dropped", drops));
    register_read(REG_COMMIT, drops);
  endtask

  // Commit the block on offer at the last FTQ entry before fetch takes it
  // A block on offer counts as offered, so its commit retires it. The queue
  // holds younger blocks behind it, none of them offered yet, so the commit
  // after it must be ignored and not counted.
  task automatic run_commit_offered();
    logic [31:0] commits_before;
    logic [31:0] commits_after;
    int judged;
    start_traffic(6, 2, 12);
    read_status();
    commit_latency = 4;
    wait_steady(20);
    judged = 0;
    for (int attempt = 0; attempt < 8 && judged < 3 && error_count < 40; attempt++) begin
      longint deadline = cycle + 3000;

      // Hold fetch at the last entry and commit every block before it
      note($sformatf("hold fetch at entry %0d and commit every block taken before it", depth - 1));
      stop_after_index = depth - 2;
      while (!(ready_hold_low && alive.size() == 0 && repair_block == null && fetch_valid === 1'b1
               && int'(fetch_ftq_index) == depth - 1) && error_count < 40 && cycle < deadline) wait_cycles(1);
      stop_after_index = -1;
      if (cycle >= deadline) begin
        note("no quiet hold at the last entry, trying the next pass");
        ready_hold_low = 0;
        wait_cycles(50);
        continue;
      end
      wait_cycles(40);
      register_read(REG_COMMIT, commits_before);

      // Commit the held block, then once more
      offer_commit = null;
      scenario_distance = depth - 1;
      scenario_step = 0;
      scenario = SCENARIO_COMMIT_OFFER;
      deadline = cycle + 200;
      while (scenario != SCENARIO_NONE && cycle < deadline) wait_cycles(1);
      scenario = SCENARIO_NONE;
      if (offer_commit == null) begin
        note("the held block is not a quiet block of the true path, trying the next pass");
        ready_hold_low = 0;
        wait_cycles(50);
        continue;
      end
      wait_cycles(10);
      register_read(REG_COMMIT, commits_after);
      if (commits_after - commits_before != 1)
        fail($sformatf("commit of the held block at entry %0d and one more commit moved CNT_COMMIT by %0d, expected 1",
                       offer_commit.index, commits_after - commits_before));
      else note($sformatf("held block at entry %0d committed, and the commit after it ignored", offer_commit.index));
      judged++;

      // Let fetch take the held block, which the bench does not commit again
      ready_hold_low = 0;
      wait_cycles(100);
    end
    if (judged < 3) fail($sformatf("only %0d of 3 holds at the last entry were judged", judged));
    register_read(REG_COMMIT, commits_after);
  endtask

  task automatic wait_runs(int id, int count);
    int target = model.state.count[id] + count;
    longint deadline = cycle + 200 * count + 2000;
    while (model.state.count[id] < target && error_count < 40 && cycle < deadline) wait_cycles(8);
    if (cycle >= deadline) fail($sformatf("the branch at %h did not run %0d times", model.transfers[id].address, count));
  endtask

  // Judge the follower over a window, unless an update was dropped
  task automatic judge_follower(address_t follower, int id, string setting, string what = "branch that follows the newest history bit");
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    register_read(REG_DROP, drops_before);
    open_accuracy_window();
    wait_runs(id, 120);
    close_accuracy_window(setting);
    register_read(REG_DROP, drops_after);
    // Fail a window that can't be judged, so the run never passes unjudged
    if (drops_after != drops_before)
      fail($sformatf("%0d updates dropped in the window, which the accuracy guarantee excludes", drops_after - drops_before));
    else expect_errors(follower, 0, what);
  endtask

  // Corrector counters of a branch that follows the newest history bit
  // With TAGE off the follower's bimodal counter swings with every run, so
  // its two corrector counters, one for each history, decide its direction.
  // Fetch takes blocks at random, so the update engine often finds the
  // buffer empty and the ports idle. The second phase swaps the follower's
  // direction in both histories, so each counter must cross from one end
  // of its range to the other.
  task automatic run_corrector_history();
    address_t follower = corrector_place(FOLLOW_WINDOW, 4);
    int id;
    note("TAGE off, corrector on: a branch that repeats the newest history bit");
    fork
      start_traffic(1, 300, 12, LAYOUT_CORRECTOR);
      begin
        wait_cycles(20);
        register_write(REG_CTRL, 32'h3D);
      end
    join
    id = model.id_at(follower);
    ready_percent = 60;
    wait_runs(id, 300);
    judge_follower(follower, id, "follower trained");

    // Swap the direction in both histories
    note("the follower now takes the opposite of the newest history bit");
    model.transfers[id].pattern = 2'b10;
    wait_runs(id, 500);
    judge_follower(follower, id, "follower trained again");
    ready_percent = 100;
    register_write(REG_CTRL, 32'h3F);
  endtask

  // Corrector counter of a branch in BTB way 3
  // The branch's history holds its own last two outcomes, so each outcome
  // pair has a corrector counter of its own. It alternates first, which
  // drives the counter of the pair (taken, not taken) down while the
  // bimodal counter swings between 1 and 2. It then repeats taken, taken,
  // not taken, not taken, starting with a taken run, so that pair now comes
  // before a taken run with the bimodal counter at 2, and its counter must
  // climb back past the threshold of that bimodal value.
  task automatic run_corrector_way3();
    address_t branch = fourth_way_place(0, FOURTH_WAY_SLOT);
    int id;
    longint deadline;
    note("TAGE off, corrector on: a branch in BTB way 3 that follows its own last two outcomes");
    fork
      start_traffic(1, 300, 12, LAYOUT_FOURTH_WAY);
      begin
        wait_cycles(20);
        register_write(REG_CTRL, 32'h3D);
      end
    join
    id = model.id_at(branch);
    ready_percent = 60;
    wait_runs(id, 30);

    // Switch the pattern just before a run that it makes taken
    deadline = cycle + 20000;
    while (model.state.count[id] % 4 != 0 && error_count < 40 && cycle < deadline) wait_cycles(1);
    if (cycle >= deadline) fail("the branch stopped running before its pattern changed");
    note("the branch now goes taken twice and not taken twice");
    model.transfers[id].period = 4;
    model.transfers[id].pattern = 4'b0011;
    wait_runs(id, 160);
    judge_follower(branch, id, "branch in way 3 trained", "branch in way 3 that follows its own outcomes");
    ready_percent = 100;
    register_write(REG_CTRL, 32'h3F);
  endtask

  // New TAGE entries and the use-alternate count
  // A branch in BTB way 3 that is always taken is not taken once, three
  // times. Each one-off leaves a not-taken entry one table above the
  // provider of the time: table 1 over the bimodal counter, then table 2
  // and table 3. The first comes with the count at its reset value, so the
  // new entry provides when its history comes back. That run moves the
  // count, and the later ones are predicted through the alternate.
  task automatic run_new_entry();
    address_t branch = new_entry_place(0, NEW_ENTRY_SLOT);
    int id;
    int alternate_count;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    note("TAGE on, corrector off: a branch in BTB way 3 that is always taken but once");
    fork
      start_traffic(1, 300, 12, LAYOUT_NEW_ENTRY);
      begin
        wait_cycles(20);
        register_write(REG_CTRL, 32'h3B);
      end
    join
    id = model.id_at(branch);
    ready_percent = 60;
    wait_runs(id, 16);

    // Stop fetch for a while after each repaired run of the branch commits
    // Prediction otherwise runs ahead of the update on the idle FTQ that a
    // redirect leaves, and the next run would be predicted from the old rows.
    hold_after_repair = 120;
    hold_at[branch] = 1;
    alternate_count = ALTERNATE_COUNT_RESET;

    // Make the branch not taken once, two runs ahead, with the history
    // settled since the one-off before
    for (int table_above = 1; table_above <= 3; table_above++) begin
      int count_before;
      int expected;
      count_before = alternate_count;
      expected = one_miss_errors(alternate_count);
      register_read(REG_DROP, drops_before);
      open_accuracy_window();
      model.transfers[id].pattern = model.state.count[id] + 2;
      wait_runs(id, 16);
      close_accuracy_window($sformatf("not taken once, new entry in table %0d, use-alternate count %0d", table_above, count_before));
      register_read(REG_DROP, drops_after);
      if (drops_after != drops_before)
        fail($sformatf("%0d updates dropped around the one-off, which the count excludes", drops_after - drops_before));
      expect_errors(branch, expected, $sformatf("branch not taken once, new entry in table %0d", table_above));
      if (accuracy_errors != errors_of(branch))
        fail($sformatf("%0d prediction errors elsewhere in the loop", accuracy_errors - errors_of(branch)));
    end
    hold_after_repair = 0;
    hold_at.delete();
    ready_percent = 100;
    register_write(REG_CTRL, 32'h3F);
  endtask

  // Accuracy windows over the loop of the accuracy program
  task automatic wait_iterations(int count);
    int head = model.id_at(accuracy_place(0, 0));
    int target = model.state.count[head] + count;
    longint deadline = cycle + 400 * count + 2000;
    while (model.state.count[head] < target && error_count < 40 && cycle < deadline) wait_cycles(8);
    if (cycle >= deadline) fail($sformatf("the accuracy loop did not complete %0d iterations", count));
  endtask

  task automatic open_accuracy_window();
    errors_at.delete();
    accuracy_errors = 0;
    count_snapshot = model.state.count;
    accuracy_window = 1;
  endtask

  function automatic longint errors_of(address_t address);
    return errors_at.exists(address) ? errors_at[address] : 0;
  endfunction

  function automatic longint runs_of(address_t address);
    int id = model.id_at(address);
    return model.state.count[id] - count_snapshot[id];
  endfunction

  function automatic void expect_errors(address_t address, longint expected, string what);
    longint seen = errors_of(address);
    if (seen != expected)
      fail($sformatf("%s at %h: %0d prediction errors in %0d runs, expected %0d", what, address, seen, runs_of(address), expected));
  endfunction

  // Branches with a fixed direction, once trained
  function automatic void expect_steady_transfers();
    address_t steady[$];
    steady = '{accuracy_place(0, 0), accuracy_place(1, 9), accuracy_place(1, 13),
               accuracy_place(2, 11), accuracy_place(2, 12), accuracy_place(2, 13), accuracy_place(8, 8),
               accuracy_place(EARLY_EXIT_WINDOW, 12), accuracy_place(FOUR_WAY_WINDOW, 0),
               accuracy_place(FOUR_WAY_WINDOW, 3), accuracy_place(FOUR_WAY_WINDOW, 6)};
    foreach (steady[k]) expect_errors(steady[k], 0, "trained branch");
    expect_fixed_transfers();
  endfunction

  // Jumps, calls and returns, once trained
  function automatic void expect_fixed_transfers();
    address_t fixed[$];
    fixed = '{accuracy_place(6, 5), accuracy_place(7, 5), accuracy_place(THIRD_TARGET_WINDOW, 5),
              accuracy_place(8, 4), accuracy_place(8, 10), accuracy_place(FOUR_WAY_WINDOW + 1, 2)};
    foreach (fixed[k]) expect_errors(fixed[k], 0, "trained jump or call");
    for (int level = 0; level < CALL_DEPTH; level++) begin
      int window = FUNCTION_WINDOW + level;
      expect_errors(accuracy_place(window, 0), 0, $sformatf("jump in function %0d", level + 1));
      expect_errors(accuracy_place(window, level < CALL_DEPTH - 1 ? 3 : 2), 0,
                    $sformatf("%s in function %0d", level < CALL_DEPTH - 1 ? "call" : "return", level + 1));
      if (level < CALL_DEPTH - 1) expect_errors(accuracy_place(window, 4), 0, $sformatf("return in function %0d", level + 1));
    end
  endfunction

  task automatic close_accuracy_window(string setting);
    accuracy_window = 0;
    if (model.index_of.exists(model.steady_address))
      note($sformatf("%s: %0d prediction errors in %0d loop iterations", setting, accuracy_errors, runs_of(model.steady_address)));
    else note($sformatf("%s: %0d prediction errors", setting, accuracy_errors));
    foreach (errors_at[where]) note($sformatf("  %0d errors at %h", errors_at[where], where));
  endtask

  // A loop predicted without error has saturated counters and queues no update
  function automatic void expect_quiet(logic [31:0] stall_before, logic [31:0] stall_after);
    if (accuracy_errors == 0 && stall_after != stall_before)
      fail($sformatf("%0d update stalls in a window with no prediction error", stall_after - stall_before));
  endfunction

  // The loop branch in the fourth way is not taken once in six runs
  function automatic longint loop_exits(address_t address, int period);
    int id = model.id_at(address);
    longint found = 0;
    for (int k = count_snapshot[id]; k < model.state.count[id]; k++) if (k % period == period - 1) found++;
    return found;
  endfunction

  task automatic run_accuracy();
    address_t loop_branch;
    address_t history_branch;
    address_t indirect;
    address_t learned[$];
    address_t missed_once[$];
    address_t short_indirect;
    logic [31:0] drop_before;
    logic [31:0] drop_after;
    logic [31:0] stall_before;
    logic [31:0] stall_after;

    // Transfers that the checks name
    loop_branch = accuracy_place(2, 14);
    history_branch = accuracy_place(4, 6);
    indirect = accuracy_place(5, 3);
    short_indirect = accuracy_place(NOISE_WINDOW + NOISE_BRANCHES + QUIET_BRANCHES + 1, 5);
    learned = '{accuracy_place(8, 8), accuracy_place(9, 4), accuracy_place(9, 8),
                accuracy_place(SECOND_PATH_WINDOW, 6), accuracy_place(SECOND_PATH_WINDOW + 2, 6),
                accuracy_place(SECOND_PATH_WINDOW + 2, 7)};
    missed_once = '{accuracy_place(SECOND_PATH_WINDOW, 2), accuracy_place(SECOND_PATH_WINDOW + 1, 10),
                    accuracy_place(SECOND_PATH_WINDOW + 2, 3)};

    // Flag no repaired block at its commit, which the block must learn anyway
    commit_flag_mode = FLAG_NEVER;
    junk_fields = 1;
    linger_cycles = 3;

    // Boot during the initialization, on a spin loop
    // Only the micro-BTB predicts then, and it has learned nothing since rst_n,
    // so every block predicted taken must be a transfer of the program. The
    // loop starts after the initialization, so that no first run is dropped,
    // and its first commits are spaced so that the buffer never fills while
    // the branches taken once claim their ways.
    note("boot during the initialization, on a spin loop");
    commit_interval = 4;
    strict_plausible = 1;
    fork
      start_traffic(1, 2, 12, LAYOUT_ACCURACY);
      begin
        wait_cycles(1);
        model.spinning = 1;
        wait_cycles(30);
        register_write(REG_CTRL, 32'h39);
      end
    join
    wait_cycles(300);
    strict_plausible = 0;
    model.spinning = 0;

    // Bimodal counters alone
    // Fetch takes blocks at random while the window is open, so the update
    // engine finds idle ports and writes each update soon.
    note("TAGE and corrector off: directions from the bimodal counters");
    wait_iterations(8);
    commit_interval = 0;
    wait_iterations(32);
    read_status();
    ready_percent = 60;
    open_accuracy_window();
    wait_iterations(60);
    close_accuracy_window("bimodal");
    expect_steady_transfers();
    expect_errors(loop_branch, loop_exits(loop_branch, 6), "loop branch");
    expect_errors(accuracy_place(FOUR_WAY_WINDOW, 13), loop_exits(accuracy_place(FOUR_WAY_WINDOW, 13), 6), "loop branch");
    expect_errors(indirect, 0, "indirect jump");
    ready_percent = 100;

    // Every unit on
    note("every unit on: TAGE learns the branch that follows the history");
    register_write(REG_CTRL, 32'h3F);
    wait_iterations(60);
    register_read(REG_STALL, stall_before);
    open_accuracy_window();
    wait_iterations(30);
    close_accuracy_window("all units");
    register_read(REG_STALL, stall_after);
    expect_quiet(stall_before, stall_after);
    expect_steady_transfers();
    expect_errors(history_branch, 0, "branch that follows the history");
    expect_errors(indirect, 0, "indirect jump");

    // TAGE without the corrector
    note("corrector off: TAGE alone predicts the branch that follows the history");
    register_write(REG_CTRL, 32'h3B);
    wait_iterations(30);
    register_read(REG_STALL, stall_before);
    open_accuracy_window();
    wait_iterations(30);
    close_accuracy_window("TAGE alone");
    register_read(REG_STALL, stall_after);
    expect_quiet(stall_before, stall_after);
    expect_steady_transfers();
    expect_errors(history_branch, 0, "branch that follows the history");
    expect_errors(indirect, 0, "indirect jump");

    // Corrector on the bimodal counters
    // The loop branches are held taken, so the branch that follows the
    // history meets few patterns, each with corrector counters of its own.
    note("corrector on, TAGE off: the corrector learns the branch that follows the history");
    model.loops_held = 1;
    register_write(REG_CTRL, 32'h3D);
    wait_iterations(150);
    open_accuracy_window();
    wait_iterations(30);
    close_accuracy_window("corrector");
    expect_fixed_transfers();
    expect_errors(history_branch, 0, "branch that follows the history");
    model.loops_held = 0;

    // Noise in the long history
    // Random branches lie between 17 and 64 history bits before an indirect
    // jump whose target follows the last bit, so only the ITTAGE table with
    // the 16-bit history can learn it.
    note("noise beyond the last 16 history bits: ITTAGE predicts from the short history");
    register_write(REG_CTRL, 32'h3F);
    model.noise_path = 1;
    model.noisy = 1;
    wait_iterations(40);
    open_accuracy_window();
    wait_iterations(30);
    close_accuracy_window("noise");
    expect_fixed_transfers();
    expect_errors(short_indirect, 0, "indirect jump that follows the short history");
    model.noisy = 0;
    model.noise_path = 0;

    // Updates off, with a call site and a branch that no table has seen
    note("updates off: a new call site and its branch are never learned, returns still come from the stack");
    register_write(REG_CTRL, 32'h1F);
    model.switch_on = 1;
    wait_iterations(4);
    open_accuracy_window();
    wait_iterations(20);
    close_accuracy_window("updates off");
    expect_fixed_transfers();
    foreach (learned[k]) expect_errors(learned[k], runs_of(learned[k]), "transfer that updates off keep unlearned");
    foreach (missed_once[k]) expect_errors(missed_once[k], runs_of(missed_once[k]), "transfer that updates off keep unlearned");
    if (runs_of(accuracy_place(9, 4)) < 10) fail("the second call site ran too rarely");

    // Updates on again, TAGE and corrector off, each new transfer learned from its first run
    // Commits are spaced, and fetch stops for a while after a new transfer's
    // repaired block commits, so the queue fills, the update engine finds idle
    // ports, no update is dropped and each is written before the next run of
    // its transfer is predicted. Three new branches are not taken in their
    // third run, which the bimodal counter, raised to 3 by the second run,
    // absorbs with that one error.
    note("updates on: each new transfer is mispredicted at most once, and at its one not-taken run");
    commit_interval = 3;
    hold_after_repair = 150;
    foreach (learned[k]) hold_at[learned[k]] = 1;
    foreach (missed_once[k]) begin
      int id = model.id_at(missed_once[k]);
      hold_at[missed_once[k]] = 1;
      model.transfers[id].pattern = model.state.count[id] + 2;
    end
    register_write(REG_CTRL, 32'h39);
    register_read(REG_DROP, drop_before);
    open_accuracy_window();
    wait_iterations(12);
    close_accuracy_window("learning");
    register_read(REG_DROP, drop_after);
    hold_after_repair = 0;
    hold_at.delete();
    commit_interval = 0;
    expect_fixed_transfers();
    if (drop_after != drop_before) begin
      note($sformatf("%0d updates dropped while learning, so learning from one run is not judged", drop_after - drop_before));
    end else begin
      foreach (learned[k]) if (errors_of(learned[k]) > 1)
        fail($sformatf("new transfer at %h mispredicted %0d times after updates were turned on", learned[k], errors_of(learned[k])));
      foreach (missed_once[k]) if (errors_of(missed_once[k]) > 2)
        fail($sformatf("new branch at %h mispredicted %0d times, more than its first run and its one not-taken run", missed_once[k], errors_of(missed_once[k])));
    end
    model.switch_on = 0;
    register_write(REG_CTRL, 32'h3F);
    wait_iterations(4);
  endtask

  // Print the figures and the verdict
  task automatic finish_run();
    if (measured_redirects > 0) $display("FIGURE redirect_cycles %0d", worst_redirect_cycles);
    if (worst_override_bubbles >= 0) $display("FIGURE override_bubbles %0d", worst_override_bubbles);
    note($sformatf("%0d blocks, %0d on the true path, %0d mispredicted (%0d by predecode), %0d redirects, %0d corrections, %0d commits",
                   transfers_total, path_blocks, mispredicts, predecode_mispredicts, redirects_total, corrections_total, commits_total));
    if (give_ups > 0) note($sformatf("%0d entries given up, %0d of them for a new path", give_ups, new_paths));
    if (error_count > 0) $display("BENCH FAIL %s: %0d mismatches", test_name, error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    initialize_bench();
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ftq_depth=%d", expected_depth)) expected_depth = 0;
    verbose = $test$plusargs("verbose");

    // Split a list of tests run one after the other
    begin
      string rest;
      int comma;
      rest = test_name;
      while (rest.len() > 0) begin
        comma = -1;
        for (int k = 0; k < rest.len(); k++) if (rest[k] == ",") begin
          comma = k;
          break;
        end
        if (comma < 0) begin
          test_list.push_back(rest);
          rest = "";
        end else begin
          test_list.push_back(rest.substr(0, comma - 1));
          rest = rest.substr(comma + 1, rest.len() - 1);
        end
      end
    end
    reg_period_ns = 10.0;
    random_source = new(seed);
    reg_phase_ns = real'(random_source.range(0, 9000)) / 1000.0;
    model = new(6);
    note($sformatf("seed %0d, clk %0.3f ns, reg_clk %0.1f ns", seed, clk_period_ns, reg_period_ns));

    // Both resets at power-up
    reset_hold = 12;
    repeat (3) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    while (reset_hold > 0) wait_cycles(1);
    wait_cycles(2);

    if (test_list.size() == 0) fail("no test named");
    foreach (test_list[k]) case (test_list[k])
      "accuracy": run_accuracy();
      "workload": run_workload();
      "override_latency": run_override_latency();
      "commit_flood": run_commit_flood();
      "buffer_full_redirect": run_buffer_full_redirect();
      "correction_race": run_correction_race();
      "stall_capture": run_stall_capture();
      "init_traffic": run_init_traffic();
      "ftq_full_redirect": run_ftq_full_redirect();
      "reg_reset": run_reg_reset();
      "rst_traffic": run_rst_traffic();
      "reg_access": run_reg_access();
      "mixed_traffic": run_mixed_traffic();
      "redirect_keep": run_redirect_keep();
      "slot_crossing": run_slot_crossing();
      "update_whole": run_update_whole();
      "commit_offered": run_commit_offered();
      "corrector_history": run_corrector_history();
      "corrector_way3": run_corrector_way3();
      "new_entry": run_new_entry();
      default: fail($sformatf("unknown test %s", test_list[k]));
    endcase

    // Judge the gaps of a last window that CNT_STALL shows free of stalls
    if (traffic_expected && !boot_pending && error_count < 40) begin
      logic [31:0] stall_before;
      ready_percent = 100;
      ready_hold_low = 0;
      commit_enable = 1;
      open_proven_window(stall_before);
      wait_cycles(400);
      close_proven_window(stall_before);
    end
    wait_cycles(20);
    finish_run();
  end

endmodule
