// Branch prediction reference model

package bpu_model_pkg;

  typedef logic [38:0] address_t;

  // Control-transfer kinds
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_BRANCH = 3'd1;
  localparam logic [2:0] KIND_JUMP = 3'd2;
  localparam logic [2:0] KIND_CALL = 3'd3;
  localparam logic [2:0] KIND_INDIRECT = 3'd4;
  localparam logic [2:0] KIND_INDIRECT_CALL = 3'd5;
  localparam logic [2:0] KIND_RETURN = 3'd6;
  localparam logic [2:0] KIND_INDIRECT_CALL_SHORT = 3'd7;

  // Direction rules of conditional branches
  localparam int RULE_ALWAYS = 0;
  localparam int RULE_NEVER = 1;
  localparam int RULE_LOOP = 2;
  localparam int RULE_PATTERN = 3;
  localparam int RULE_FLAG = 4;
  localparam int RULE_FIRST = 5;
  localparam int RULE_SWITCH = 6;
  localparam int RULE_SPIN = 7;
  localparam int RULE_ONE_MISS = 8;
  localparam int RULE_NOISE = 9;
  localparam int RULE_NOISE_PATH = 10;

  // Program layouts
  localparam int LAYOUT_TRAINING = 0;
  localparam int LAYOUT_ACCURACY = 1;
  localparam int LAYOUT_SLOTS = 2;
  localparam int LAYOUT_UPDATE = 3;
  localparam int LAYOUT_CORRECTOR = 4;
  localparam int LAYOUT_FOURTH_WAY = 5;
  localparam int LAYOUT_NEW_ENTRY = 6;

  // Agents that repair a misprediction
  localparam int AGENT_NONE = 0;
  localparam int AGENT_PREDECODE = 1;
  localparam int AGENT_BACKEND = 2;

  // Program layout
  localparam address_t CODE_BASE = 39'h12_3400_0000;
  localparam int MOST_TRANSFERS = 160;
  localparam int STACK_DEPTH = 16;
  localparam int FRESH_LENGTH = 24;
  localparam int FRESH_A_WINDOW = 128;
  localparam int FRESH_B_WINDOW = 320;
  localparam int EXIT_TRAINING = 1;
  localparam int EXIT_FRESH_A = 2;
  localparam int EXIT_FRESH_B = 3;

  // Accuracy program, away from the training code so that its addresses set
  // the high bits that the hashes use
  localparam address_t ACCURACY_BASE = 39'h5A_2B90_0000;
  localparam int CALL_DEPTH = 16;
  localparam int FUNCTION_WINDOW = 10;
  localparam int THIRD_TARGET_WINDOW = 36;
  localparam int EARLY_EXIT_WINDOW = 40;
  localparam int SECOND_PATH_WINDOW = 41;
  localparam int FOUR_WAY_WINDOW = 44;
  localparam int SPIN_WINDOW = 46;
  localparam int NOISE_GATE_WINDOW = 48;
  localparam int NOISE_WINDOW = 50;
  localparam int NOISE_BRANCHES = 4;
  localparam int QUIET_BRANCHES = 16;
  localparam int SHORT_TARGET_WINDOW = 80;
  localparam int LANDING_WINDOW = 32'h7FFF;

  // Directed programs, each in a region of its own
  localparam address_t SLOTS_BASE = 39'h2C_5600_0000;
  localparam address_t UPDATE_BASE = 39'h31_0E40_0000;
  localparam address_t CORRECTOR_BASE = 39'h47_9A00_0000;
  localparam int SELECT_WINDOW = 32;
  localparam int FOLLOW_WINDOW = 34;
  localparam int FILLER_WINDOW = 3;
  localparam int FILLER_BRANCHES = 8;
  localparam int CHAIN_WINDOW = 30;
  localparam int CHAIN_LENGTH = 4;
  localparam address_t FOURTH_WAY_BASE = 39'h63_1D80_0000;
  localparam int FOURTH_WAY_SLOT = 6;
  localparam int FOURTH_WAY_FILLERS = 3;
  localparam int FOURTH_WAY_EMPTY = 60;
  localparam address_t NEW_ENTRY_BASE = 39'h6E_4A20_0000;
  localparam int NEW_ENTRY_SLOT = 6;
  localparam int NEW_ENTRY_EMPTY = 40;
  localparam int NEW_ENTRY_FILLERS = 7;

  // TAGE entry rules
  // A tagged entry predicts taken from counter 4. An entry allocated after a
  // misprediction starts at 4 for a taken outcome and at 3 for a not-taken
  // one, with its useful bit at 0. A provider at 3 or 4 with its useful bit
  // at 0 is new, and a new provider gives the prediction to its alternate
  // while the use-alternate count is at 8 or more. rst_n sets the count to 7.
  // Each update in which a new provider and its alternate disagree moves it
  // one step toward the alternate being right, within 0 to 15.
  localparam int TAGE_TAKEN_FROM = 4;
  localparam int NEW_NOT_TAKEN_COUNTER = 3;
  localparam int ALTERNATE_COUNT_RESET = 7;
  localparam int ALTERNATE_COUNT_USED = 8;
  localparam int ALTERNATE_COUNT_MOST = 15;

  // Register map
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_INIT = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_BLOCKS = 6'h08;
  localparam logic [5:0] REG_OVERRIDE = 6'h09;
  localparam logic [5:0] REG_REDIRECT = 6'h0A;
  localparam logic [5:0] REG_PREDECODE = 6'h0B;
  localparam logic [5:0] REG_COMMIT = 6'h0C;
  localparam logic [5:0] REG_STALL = 6'h0D;
  localparam logic [5:0] REG_DROP = 6'h0E;
  localparam logic [31:0] CTRL_RESET = 32'h0000_003F;

  // True outcome of one fetch block
  typedef struct packed {
    logic mispredict;
    logic implausible;
    logic [1:0] agent;
    logic [3:0] slot;
    logic [2:0] kind;
    logic taken;
    address_t target;
    address_t next;
    logic [15:0] branch_mask;
  } outcome_t;

  function automatic address_t place(int window, int slot);
    return CODE_BASE + address_t'(window) * 32 + address_t'(slot) * 2;
  endfunction

  function automatic address_t accuracy_place(int window, int slot);
    return ACCURACY_BASE + address_t'(window) * 32 + address_t'(slot) * 2;
  endfunction

  function automatic address_t slots_place(int window, int slot);
    return SLOTS_BASE + address_t'(window) * 32 + address_t'(slot) * 2;
  endfunction

  function automatic address_t update_place(int window, int slot);
    return UPDATE_BASE + address_t'(window) * 32 + address_t'(slot) * 2;
  endfunction

  function automatic address_t corrector_place(int window, int slot);
    return CORRECTOR_BASE + address_t'(window) * 32 + address_t'(slot) * 2;
  endfunction

  function automatic address_t fourth_way_place(int window, int slot);
    return FOURTH_WAY_BASE + address_t'(window) * 32 + address_t'(slot) * 2;
  endfunction

  function automatic address_t new_entry_place(int window, int slot);
    return NEW_ENTRY_BASE + address_t'(window) * 32 + address_t'(slot) * 2;
  endfunction

  function automatic bit tage_counter_new(int counter);
    return counter == 3 || counter == 4;
  endfunction

  // Errors of a branch that is always taken but once, over its not-taken run
  // and the later runs in the same history, and the use-alternate count after
  // them
  // The not-taken run is mispredicted and allocates a not-taken entry in the
  // table above the saturated provider. Each later run in the new entry's
  // history finds it as provider and the old provider, still taken, as
  // alternate. The taken outcome moves the entry up by one, and a new entry,
  // which disagrees with the alternate, moves the count toward the
  // alternate. A longer entry that a misprediction allocates holds the
  // not-taken run in its history, so that history does not come back.
  function automatic int one_miss_errors(inout int alternate_count);
    int counter = NEW_NOT_TAKEN_COUNTER;
    int errors = 1;
    while (counter < TAGE_TAKEN_FROM) begin
      bit fresh;
      fresh = tage_counter_new(counter);
      if (!(fresh && alternate_count >= ALTERNATE_COUNT_USED)) errors++;
      if (fresh && alternate_count < ALTERNATE_COUNT_MOST) alternate_count++;
      counter++;
    end
    return errors;
  endfunction

  function automatic address_t window_end(address_t start);
    return {start[38:5], 5'b0} + 39'd32;
  endfunction

  // Deterministic random numbers, independent of the simulator's own
  class bench_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0) state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction
  endclass

  // A transfer is known by the address of its last halfword, which its slot
  // names. A 4-byte one also takes the halfword before, which may lie in the
  // window before.
  class transfer;
    address_t address;
    logic [2:0] kind;
    int length;
    int rule;
    int period;
    int pattern;
    address_t targets[4];
    int target_count;
  endclass

  // Architectural state that decides the true path
  class arch_state;
    int count[MOST_TRANSFERS];
    address_t stack[STACK_DEPTH];
    int depth;

    function arch_state copy();
      copy = new();
      copy.count = count;
      copy.stack = stack;
      copy.depth = depth;
    endfunction
  endclass

  // One block that fetch took from the block
  class block_record;
    longint serial;
    longint cycle;
    logic [4:0] index;
    logic [2:0] epoch;
    address_t start;
    address_t next;
    logic taken;
    logic [3:0] taken_slot;
    bit on_path;
    outcome_t outcome;
    arch_state state_before;
    arch_state state_after;
    bit repair_sent;
    bit repaired;
    bit backend_redirected;
  endclass

  // The program that the bench executes
  class program_model;
    transfer transfers[$];
    int index_of[address_t];
    arch_state state;
    int exit_flag;
    bit switch_on;
    bit loops_held;
    bit spinning;
    bit noisy;
    bit noise_path;
    int outer_iterations;
    address_t boot_address;
    address_t steady_address;
    address_t fresh_a_address;
    address_t fresh_b_address;
    address_t detour_address;
    string layout_errors[$];

    function new(int outer, int layout = LAYOUT_TRAINING);
      outer_iterations = outer;
      state = new();
      exit_flag = 0;
      switch_on = 0;
      loops_held = 0;
      spinning = 0;
      noisy = 0;
      noise_path = 0;
      detour_address = 0;
      case (layout)
        LAYOUT_ACCURACY: build_accuracy();
        LAYOUT_SLOTS: build_slots();
        LAYOUT_UPDATE: build_update();
        LAYOUT_CORRECTOR: build_corrector();
        LAYOUT_FOURTH_WAY: build_fourth_way();
        LAYOUT_NEW_ENTRY: build_new_entry();
        default: build();
      endcase
      check_layout();
    endfunction

    function int id_at(address_t address);
      return index_of[address];
    endfunction

    function void add(address_t address, logic [2:0] kind, int length, address_t target,
                      int rule = RULE_ALWAYS, int period = 0, int pattern = 0);
      transfer item = new();
      item.address = address;
      item.kind = kind;
      item.length = length;
      item.rule = rule;
      item.period = period;
      item.pattern = pattern;
      item.targets[0] = target;
      item.target_count = 1;
      index_of[address] = transfers.size();
      transfers.push_back(item);
    endfunction

    function void add_target(address_t address, address_t target);
      transfer item = transfers[index_of[address]];
      item.targets[item.target_count] = target;
      item.target_count++;
    endfunction

    function void add_fresh_chain(int first_window);
      for (int k = 0; k < FRESH_LENGTH; k++) begin
        int entry = (k == 0) ? 0 : k % 4;
        int jump_slot = entry + 2 + k % 7;
        address_t target;
        if (k == FRESH_LENGTH - 1) target = steady_address;
        else target = place(first_window + 5 * (k + 1), (k + 1) % 4);
        add(place(first_window + 5 * k, jump_slot), KIND_JUMP, 2, target);
      end
    endfunction

    function void build();
      address_t function_one = place(16, 0);
      address_t function_two = place(17, 0);
      address_t function_three = place(18, 2);
      address_t function_steady = place(44, 2);
      boot_address = place(8, 0);
      steady_address = place(40, 0);
      detour_address = steady_address;
      fresh_a_address = place(FRESH_A_WINDOW, 0);
      fresh_b_address = place(FRESH_B_WINDOW, 0);

      // Outer training loop
      add(place(8, 3), KIND_BRANCH, 2, place(8, 12), RULE_PATTERN, 4, 4'b0110);
      add(place(8, 7), KIND_CALL, 4, function_one);
      add(place(8, 8), KIND_BRANCH, 2, place(8, 5), RULE_LOOP, 3);
      add(place(8, 10), KIND_JUMP, 2, place(9, 0));
      add(place(8, 12), KIND_JUMP, 2, place(9, 4));
      add(place(9, 2), KIND_INDIRECT_CALL_SHORT, 2, function_two);
      add_target(place(9, 2), function_three);
      add(place(9, 6), KIND_BRANCH, 2, place(12, 0), RULE_NEVER);
      add(place(9, 9), KIND_INDIRECT, 2, place(10, 0));
      add_target(place(9, 9), place(10, 6));
      add_target(place(9, 9), place(11, 1));
      add(place(10, 4), KIND_INDIRECT_CALL, 4, function_one);
      add(place(10, 8), KIND_BRANCH, 2, place(10, 6), RULE_LOOP, 5);
      add(place(10, 10), KIND_JUMP, 2, place(11, 1));
      add(place(11, 5), KIND_CALL, 4, function_three);
      add(place(11, 7), KIND_BRANCH, 2, boot_address, RULE_LOOP, outer_iterations);
      add(place(12, 5), KIND_JUMP, 2, steady_address);

      // Called functions
      add(place(16, 4), KIND_BRANCH, 2, place(16, 8), RULE_PATTERN, 2, 2'b10);
      add(place(16, 6), KIND_RETURN, 2, 0);
      add(place(16, 10), KIND_RETURN, 2, 0);
      add(place(17, 2), KIND_CALL, 4, function_one);
      add(place(17, 5), KIND_RETURN, 2, 0);
      add(place(18, 10), KIND_RETURN, 4, 0);

      // Steady loop, six blocks that every unit predicts alike
      add(place(40, 4), KIND_CALL, 4, function_steady);
      add(place(40, 8), KIND_INDIRECT, 2, place(41, 1));
      add(place(41, 6), KIND_BRANCH, 2, place(41, 10), RULE_NEVER);
      add(place(41, 11), KIND_BRANCH, 2, boot_address, RULE_FLAG, EXIT_TRAINING);
      add(place(41, 13), KIND_BRANCH, 2, fresh_a_address, RULE_FLAG, EXIT_FRESH_A);
      add(place(41, 14), KIND_BRANCH, 2, fresh_b_address, RULE_FLAG, EXIT_FRESH_B);
      add(place(42, 7), KIND_BRANCH, 2, place(43, 0));
      add(place(43, 2), KIND_JUMP, 2, steady_address);
      add(place(44, 9), KIND_RETURN, 2, 0);

      // Chains of jumps that no table has seen
      add_fresh_chain(FRESH_A_WINDOW);
      add_fresh_chain(FRESH_B_WINDOW);
    endfunction

    // One loop whose transfers each have a known steady behaviour
    function void build_accuracy();
      boot_address = accuracy_place(LANDING_WINDOW, 15);
      steady_address = accuracy_place(0, 0);
      fresh_a_address = 0;
      fresh_b_address = 0;

      // Landing place at the last slot below a 2 MB boundary, then a spin
      // loop that holds the path until initialization has ended
      add(accuracy_place(LANDING_WINDOW, 15), KIND_JUMP, 2, accuracy_place(SPIN_WINDOW, 0));
      add(accuracy_place(SPIN_WINDOW, 0), KIND_BRANCH, 2, accuracy_place(SPIN_WINDOW, 0), RULE_SPIN);
      add(accuracy_place(SPIN_WINDOW + 1, 0), KIND_JUMP, 2, accuracy_place(0, 0));

      // Taken branch at slot 0
      add(accuracy_place(0, 0), KIND_BRANCH, 2, accuracy_place(1, 1));

      // Branch taken once, then a branch in the second way that is always taken
      add(accuracy_place(1, 9), KIND_BRANCH, 2, accuracy_place(2, 1), RULE_FIRST);
      add(accuracy_place(1, 13), KIND_BRANCH, 2, accuracy_place(2, 1));

      // Four ways: three branches taken once, then a loop branch in the fourth way
      add(accuracy_place(2, 11), KIND_BRANCH, 2, accuracy_place(3, 1), RULE_FIRST);
      add(accuracy_place(2, 12), KIND_BRANCH, 2, accuracy_place(3, 1), RULE_FIRST);
      add(accuracy_place(2, 13), KIND_BRANCH, 2, accuracy_place(3, 1), RULE_FIRST);
      add(accuracy_place(2, 14), KIND_BRANCH, 2, accuracy_place(3, 1), RULE_LOOP, 6);

      // Branch taken once in three runs, then one that repeats its direction
      add(accuracy_place(3, 4), KIND_BRANCH, 2, accuracy_place(4, 1), RULE_PATTERN, 3, 3'b001);
      add(accuracy_place(4, 6), KIND_BRANCH, 2, accuracy_place(5, 1), RULE_PATTERN, 3, 3'b001);

      // Indirect jump whose target follows the same branches
      add(accuracy_place(5, 3), KIND_INDIRECT, 2, accuracy_place(6, 2));
      add_target(accuracy_place(5, 3), accuracy_place(7, 2));
      add_target(accuracy_place(5, 3), accuracy_place(THIRD_TARGET_WINDOW, 2));
      add(accuracy_place(6, 5), KIND_JUMP, 2, accuracy_place(8, 1));
      add(accuracy_place(7, 5), KIND_JUMP, 2, accuracy_place(8, 1));
      add(accuracy_place(THIRD_TARGET_WINDOW, 5), KIND_JUMP, 2, accuracy_place(8, 1));

      // Nested calls, a branch to a second call site, and the jump back
      add(accuracy_place(8, 4), KIND_CALL, 4, accuracy_place(FUNCTION_WINDOW, 0));
      add(accuracy_place(8, 8), KIND_BRANCH, 2, accuracy_place(9, 1), RULE_SWITCH);
      add(accuracy_place(8, 10), KIND_JUMP, 2, accuracy_place(EARLY_EXIT_WINDOW, 0));
      add(accuracy_place(9, 4), KIND_CALL, 4, accuracy_place(FUNCTION_WINDOW, 0));
      add(accuracy_place(9, 8), KIND_JUMP, 2, accuracy_place(SECOND_PATH_WINDOW, 0));

      // Rest of the second path, none of it seen before the switch
      add(accuracy_place(SECOND_PATH_WINDOW, 2), KIND_BRANCH, 2, accuracy_place(SECOND_PATH_WINDOW, 6), RULE_ONE_MISS, 0, -1);
      add(accuracy_place(SECOND_PATH_WINDOW, 6), KIND_JUMP, 2, accuracy_place(SECOND_PATH_WINDOW + 1, 3));
      add(accuracy_place(SECOND_PATH_WINDOW + 1, 10), KIND_BRANCH, 2, accuracy_place(SECOND_PATH_WINDOW + 2, 1), RULE_ONE_MISS, 0, -1);
      add(accuracy_place(SECOND_PATH_WINDOW + 2, 3), KIND_BRANCH, 2, accuracy_place(SECOND_PATH_WINDOW + 2, 5), RULE_ONE_MISS, 0, -1);
      add(accuracy_place(SECOND_PATH_WINDOW + 2, 6), KIND_CALL, 4, accuracy_place(FUNCTION_WINDOW + CALL_DEPTH - 1, 0));
      add(accuracy_place(SECOND_PATH_WINDOW + 2, 7), KIND_JUMP, 2, accuracy_place(0, 0));

      // Branch taken in one run of three ahead of a branch that is always taken
      add(accuracy_place(EARLY_EXIT_WINDOW, 4), KIND_BRANCH, 2, accuracy_place(FOUR_WAY_WINDOW, 0), RULE_PATTERN, 3, 3'b100);
      add(accuracy_place(EARLY_EXIT_WINDOW, 12), KIND_BRANCH, 2, accuracy_place(FOUR_WAY_WINDOW, 0));

      // Four ways again, a loop branch behind three branches taken once
      add(accuracy_place(FOUR_WAY_WINDOW, 0), KIND_BRANCH, 2, accuracy_place(NOISE_GATE_WINDOW, 0), RULE_FIRST);
      add(accuracy_place(FOUR_WAY_WINDOW, 3), KIND_BRANCH, 2, accuracy_place(NOISE_GATE_WINDOW, 0), RULE_FIRST);
      add(accuracy_place(FOUR_WAY_WINDOW, 6), KIND_BRANCH, 2, accuracy_place(NOISE_GATE_WINDOW, 0), RULE_FIRST);
      add(accuracy_place(FOUR_WAY_WINDOW, 13), KIND_BRANCH, 2, accuracy_place(NOISE_GATE_WINDOW, 0), RULE_LOOP, 6);
      add(accuracy_place(FOUR_WAY_WINDOW + 1, 2), KIND_JUMP, 2, accuracy_place(NOISE_GATE_WINDOW, 0));

      // Branch into the noise section, which only its own phase runs
      add(accuracy_place(NOISE_GATE_WINDOW, 2), KIND_BRANCH, 2, accuracy_place(NOISE_WINDOW, 0), RULE_NOISE_PATH);
      add(accuracy_place(NOISE_GATE_WINDOW + 1, 2), KIND_JUMP, 2, accuracy_place(0, 0));

      // Branches that are random while noise is on, then enough branches that
      // are always taken to push them out of the last 16 history bits, and an
      // indirect jump whose target follows the branch just before it
      for (int k = 0; k < NOISE_BRANCHES + QUIET_BRANCHES; k++)
        add(accuracy_place(NOISE_WINDOW + k, 2), KIND_BRANCH, 2, accuracy_place(NOISE_WINDOW + k + 1, 1),
            k < NOISE_BRANCHES ? RULE_NOISE : RULE_ALWAYS, k);
      add(accuracy_place(NOISE_WINDOW + NOISE_BRANCHES + QUIET_BRANCHES, 4), KIND_BRANCH, 2,
          accuracy_place(NOISE_WINDOW + NOISE_BRANCHES + QUIET_BRANCHES + 1, 1), RULE_PATTERN, 3, 3'b001);
      add(accuracy_place(NOISE_WINDOW + NOISE_BRANCHES + QUIET_BRANCHES + 1, 5), KIND_INDIRECT, 2, accuracy_place(SHORT_TARGET_WINDOW, 2));
      add_target(accuracy_place(NOISE_WINDOW + NOISE_BRANCHES + QUIET_BRANCHES + 1, 5), accuracy_place(SHORT_TARGET_WINDOW + 1, 2));
      add_target(accuracy_place(NOISE_WINDOW + NOISE_BRANCHES + QUIET_BRANCHES + 1, 5), accuracy_place(SHORT_TARGET_WINDOW + 1, 2));
      add(accuracy_place(SHORT_TARGET_WINDOW, 5), KIND_JUMP, 2, accuracy_place(0, 0));
      add(accuracy_place(SHORT_TARGET_WINDOW + 1, 5), KIND_JUMP, 2, accuracy_place(0, 0));

      // Each function jumps, calls the next one and returns
      for (int level = 0; level < CALL_DEPTH; level++) begin
        int window = FUNCTION_WINDOW + level;
        add(accuracy_place(window, 0), KIND_JUMP, 2, accuracy_place(window, 2));
        if (level < CALL_DEPTH - 1) begin
          add(accuracy_place(window, 3), KIND_CALL, 4, accuracy_place(window + 1, 0));
          add(accuracy_place(window, 4), KIND_RETURN, 2, 0);
        end else begin
          add(accuracy_place(window, 2), KIND_RETURN, 2, 0);
        end
      end
    endfunction

    // One loop through transfers at the window edges, nested calls and two
    // branches that the history ties together
    function void build_slots();
      address_t chain = slots_place(CHAIN_WINDOW, 0);
      boot_address = slots_place(0, 0);
      steady_address = boot_address;
      detour_address = slots_place(3, 0);
      fresh_a_address = chain;
      fresh_b_address = 0;

      // Branch taken in one pass of three
      add(slots_place(0, 2), KIND_BRANCH, 2, slots_place(0, 4), RULE_PATTERN, 3, 3'b001);
      add(slots_place(0, 4), KIND_JUMP, 2, slots_place(1, 0));

      // Jump whose first half is the last slot of window 1
      add(slots_place(2, 0), KIND_JUMP, 4, slots_place(3, 0));

      // Call whose first half is the last slot of window 3, returning to slot 1 of window 4
      add(slots_place(4, 0), KIND_CALL, 4, slots_place(20, 0));
      add(slots_place(20, 3), KIND_RETURN, 2, 0);

      // Branch that repeats the first one, then calls in the last slot
      add(slots_place(4, 5), KIND_BRANCH, 2, slots_place(4, 7), RULE_PATTERN, 3, 3'b001);
      add(slots_place(4, 15), KIND_CALL, 4, slots_place(21, 0));
      add(slots_place(21, 2), KIND_RETURN, 2, 0);
      add(slots_place(5, 15), KIND_INDIRECT_CALL_SHORT, 2, slots_place(22, 0));
      add(slots_place(22, 1), KIND_RETURN, 2, 0);

      // Outer function that calls an inner one
      add(slots_place(6, 3), KIND_CALL, 4, slots_place(23, 0));
      add(slots_place(23, 5), KIND_CALL, 4, slots_place(24, 0));
      add(slots_place(23, 8), KIND_RETURN, 2, 0);
      add(slots_place(24, 6), KIND_RETURN, 2, 0);

      // Way out to call sites that no table has seen, and back to the head
      add(slots_place(6, 6), KIND_BRANCH, 2, chain, RULE_FLAG, EXIT_FRESH_A);
      add(slots_place(6, 9), KIND_JUMP, 2, boot_address);
      for (int k = 0; k < CHAIN_LENGTH; k++)
        add(slots_place(CHAIN_WINDOW + k, 15), KIND_CALL, 4, slots_place(21, 0));
      add(slots_place(CHAIN_WINDOW + CHAIN_LENGTH, 1), KIND_JUMP, 2, boot_address);
    endfunction

    // Two-block loop: a branch taken on its first run only, then an indirect
    // jump that the first run skips
    function void build_update();
      boot_address = update_place(0, 0);
      steady_address = boot_address;
      detour_address = boot_address;
      fresh_a_address = 0;
      fresh_b_address = 0;
      add(update_place(0, 3), KIND_BRANCH, 2, update_place(2, 0), RULE_FIRST);
      add(update_place(0, 9), KIND_INDIRECT, 2, update_place(1, 0));
      add(update_place(1, 2), KIND_JUMP, 2, boot_address);
      add(update_place(2, 2), KIND_JUMP, 2, boot_address);
    endfunction

    // Loop of a branch that alternates, a branch that follows it, and eight
    // branches that are always taken
    // The eight fill the rest of the last 8 history bits, so the follower's
    // history holds only the newest bit of the first branch and its own
    // last outcome never reaches its corrector index.
    function void build_corrector();
      address_t follow = corrector_place(FOLLOW_WINDOW, 0);
      address_t filler = corrector_place(FILLER_WINDOW, 0);
      boot_address = corrector_place(SELECT_WINDOW, 0);
      steady_address = boot_address;
      detour_address = boot_address;
      fresh_a_address = 0;
      fresh_b_address = 0;
      add(corrector_place(SELECT_WINDOW, 2), KIND_BRANCH, 2, follow, RULE_PATTERN, 2, 2'b01);
      add(corrector_place(SELECT_WINDOW, 5), KIND_JUMP, 2, follow);
      add(corrector_place(FOLLOW_WINDOW, 4), KIND_BRANCH, 2, filler, RULE_PATTERN, 2, 2'b01);
      add(corrector_place(FOLLOW_WINDOW, 7), KIND_JUMP, 2, filler);
      for (int k = 0; k < FILLER_BRANCHES; k++)
        add(corrector_place(FILLER_WINDOW + k, 2), KIND_BRANCH, 2,
            k == FILLER_BRANCHES - 1 ? boot_address : corrector_place(FILLER_WINDOW + k + 1, 0));
    endfunction

    // Loop of the branch's window, a run of empty windows and three branches
    // that are always taken
    // Three branches ahead of it in its window are taken once, so they hold
    // BTB ways 0 to 2 and it gets way 3. Its block shifts one bit, 1 only
    // when it is taken, so the last 8 history bits hold its last two
    // outcomes. The empty windows fall through with no table entry and make
    // the loop longer than the FTQ, so each run is predicted only after the
    // update of the run before has been written.
    function void build_fourth_way();
      boot_address = fourth_way_place(0, 0);
      steady_address = boot_address;
      detour_address = boot_address;
      fresh_a_address = 0;
      fresh_b_address = 0;
      for (int k = 1; k <= 3; k++) add(fourth_way_place(0, k), KIND_BRANCH, 2, fourth_way_place(2, 0), RULE_FIRST);
      add(fourth_way_place(0, FOURTH_WAY_SLOT), KIND_BRANCH, 2, fourth_way_place(2, 0), RULE_PATTERN, 2, 2'b01);
      for (int k = 0; k < FOURTH_WAY_FILLERS; k++)
        add(fourth_way_place(FOURTH_WAY_EMPTY + 1 + k, 2), KIND_BRANCH, 2,
            k == FOURTH_WAY_FILLERS - 1 ? boot_address : fourth_way_place(FOURTH_WAY_EMPTY + 2 + k, 0));
    endfunction

    // Loop of a branch that is always taken but once, a run of empty windows
    // and seven branches that are always taken
    // Three branches ahead of it in its window are taken once, so it gets BTB
    // way 3. Each pass shifts 8 history bits, so the history of its not-taken
    // run comes back after 2, 3, 5 and 9 passes in tables 1 to 4. The empty
    // windows make the loop longer than the FTQ.
    function void build_new_entry();
      boot_address = new_entry_place(0, 0);
      steady_address = boot_address;
      detour_address = boot_address;
      fresh_a_address = 0;
      fresh_b_address = 0;
      for (int k = 1; k <= 3; k++) add(new_entry_place(0, k), KIND_BRANCH, 2, new_entry_place(2, 0), RULE_FIRST);
      add(new_entry_place(0, NEW_ENTRY_SLOT), KIND_BRANCH, 2, new_entry_place(2, 0), RULE_ONE_MISS, 0, -1);
      for (int k = 0; k < NEW_ENTRY_FILLERS; k++)
        add(new_entry_place(NEW_ENTRY_EMPTY + 2 + k, 2), KIND_BRANCH, 2,
            k == NEW_ENTRY_FILLERS - 1 ? boot_address : new_entry_place(NEW_ENTRY_EMPTY + 3 + k, 0));
    endfunction

    // Find overlaps, and targets on the last halfword of a 4-byte transfer
    function void check_layout();
      address_t starts[$];
      foreach (transfers[k]) begin
        if (transfers[k].length == 4 && index_of.exists(transfers[k].address - 2))
          layout_errors.push_back($sformatf("transfer at %h overlaps the 4-byte one at %h", transfers[k].address - 2, transfers[k].address));
        if (transfers[k].kind != KIND_RETURN)
          for (int t = 0; t < transfers[k].target_count; t++) starts.push_back(transfers[k].targets[t]);
      end
      starts.push_back(boot_address);
      starts.push_back(steady_address);
      if (detour_address != 0) starts.push_back(detour_address);
      foreach (starts[k])
        if (index_of.exists(starts[k]) && transfers[index_of[starts[k]]].length == 4)
          layout_errors.push_back($sformatf("target %h is the last halfword of a 4-byte transfer", starts[k]));
    endfunction

    function void restart();
      state = new();
      exit_flag = 0;
    endfunction

    function void push(address_t value);
      if (state.depth < STACK_DEPTH) begin
        state.stack[state.depth] = value;
        state.depth++;
      end
    endfunction

    function address_t pop();
      if (state.depth == 0) return 0;
      state.depth--;
      return state.stack[state.depth];
    endfunction

    // Fixed pseudo-random sequence for each salt
    function bit noise_bit(int seen, int salt);
      bit [31:0] mixed = (32'(seen) * 32'h9E37_79B1) ^ (32'(salt) * 32'h85EB_CA6B);
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2C1B_3C6D;
      return mixed[19];
    endfunction

    // Execute one transfer and give its true direction and target
    function void execute(int id, output bit taken, output address_t target);
      transfer item = transfers[id];
      int seen = state.count[id];
      taken = 1;
      target = item.targets[0];
      case (item.kind)
        KIND_BRANCH: begin
          case (item.rule)
            RULE_NEVER: taken = 0;
            RULE_LOOP: taken = (seen % item.period) != item.period - 1 || loops_held;
            RULE_PATTERN: taken = item.pattern[seen % item.period];
            RULE_FLAG: begin
              taken = exit_flag == item.period;
              if (taken) exit_flag = 0;
            end
            RULE_FIRST: taken = seen == 0;
            RULE_SWITCH: taken = switch_on;
            RULE_SPIN: taken = spinning;
            RULE_ONE_MISS: taken = seen != item.pattern;
            RULE_NOISE: taken = !noisy || noise_bit(seen, item.period);
            RULE_NOISE_PATH: taken = noise_path;
            default: taken = 1;
          endcase
        end
        KIND_CALL: push(item.address + 2);
        KIND_INDIRECT: target = item.targets[seen % item.target_count];
        KIND_INDIRECT_CALL, KIND_INDIRECT_CALL_SHORT: begin
          target = item.targets[seen % item.target_count];
          push(item.address + 2);
        end
        KIND_RETURN: target = pop();
        default: ;
      endcase
      state.count[id] = seen + 1;
    endfunction

    function int repair_agent(logic [2:0] kind);
      return (kind == KIND_JUMP || kind == KIND_CALL) ? AGENT_PREDECODE : AGENT_BACKEND;
    endfunction

    // Walk the window from the start and find the first place where the prediction leaves the true path
    // A slot that names nothing may hold the first half of a 4-byte transfer.
    // In slot 15 that transfer belongs to the next window's block, and a block
    // that starts on its last halfword, in slot 0, still runs it.
    function outcome_t resolve(address_t start, logic predicted_taken, logic [3:0] predicted_slot, address_t predicted_next);
      outcome_t result;
      address_t window = {start[38:5], 5'b0};
      int slot = start[4:1];
      result = '0;
      while (slot < 16) begin
        address_t here = window + address_t'(slot) * 2;
        int id;
        transfer item;
        bit taken;
        address_t target;

        // Predicted taken where no transfer is named
        if (!index_of.exists(here)) begin
          if (predicted_taken && slot == predicted_slot) begin
            result.mispredict = 1;
            result.implausible = 1;
            result.agent = AGENT_PREDECODE;
            result.slot = 4'd15;
            result.kind = KIND_NONE;
            result.taken = 0;
            result.target = 0;
            result.next = here + 2;
            return result;
          end
          slot++;
          continue;
        end

        id = index_of[here];
        item = transfers[id];
        if (item.kind == KIND_BRANCH) result.branch_mask[slot] = 1'b1;
        execute(id, taken, target);
        result.slot = slot;
        result.kind = item.kind;
        result.taken = taken;
        result.target = target;

        // Predicted transfer; a direct one can only have been learned with its own target
        if (predicted_taken && slot == predicted_slot) begin
          if (item.kind inside {KIND_BRANCH, KIND_JUMP, KIND_CALL} && predicted_next != item.targets[0]) result.implausible = 1;
          if (taken) begin
            result.next = target;
            if (target != predicted_next) begin
              result.mispredict = 1;
              result.agent = repair_agent(item.kind);
            end
          end else begin
            result.next = here + 2;
            result.mispredict = 1;
            result.agent = AGENT_BACKEND;
          end
          return result;
        end

        // Taken transfer that the prediction missed
        if (taken) begin
          result.next = target;
          result.mispredict = 1;
          result.agent = repair_agent(item.kind);
          return result;
        end
        slot++;
      end

      // Fall through to the next window
      result.slot = 0;
      result.kind = KIND_NONE;
      result.taken = 0;
      result.target = 0;
      result.next = window + 39'd32;
      if (predicted_taken || predicted_next != result.next) begin
        result.mispredict = 1;
        result.implausible = 1;
        result.agent = AGENT_PREDECODE;
        result.slot = 4'd15;
      end
      return result;
    endfunction
  endclass

endpackage
