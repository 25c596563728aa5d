// Update engine and table initialization

module bpu_update (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [5:0]   ctrl_enable,
  input          init_start,

  // Prediction port use this cycle
  input          lookup_valid,

  // Commit fields, registered at the south edge
  input          commit_valid,
  input  [38:1]  commit_pc,
  input  [123:0] commit_fold,
  input  [45:0]  commit_meta,
  input          commit_taken,
  input  [3:0]   commit_slot,
  input  [2:0]   commit_kind,
  input  [15:0]  commit_branch_mask,
  input          commit_mispredict,
  input  [38:1]  commit_target,

  // F3 metadata fields and the FTQ word built from them
  input  [3:0]   f3_way_changes,
  input  [15:0]  f3_way_slot,
  input          f3_ittage_changes,
  output [45:0]  f3_meta,

  // Status and events
  output         use_alternate_on_new,
  output         update_stall,
  output         init_busy,
  output         event_drop,

  // BTB port
  output         btb_engine_read,
  output         btb_engine_write,
  output [3:0]   btb_engine_way,
  output [7:0]   btb_engine_index,
  output [63:0]  btb_engine_write_data,
  input  [255:0] btb_engine_read_data,

  // TAGE port
  output         tage_engine_read,
  output [4:0]   tage_engine_write,
  output [39:0]  tage_engine_index,
  output [287:0] tage_engine_write_data,
  input  [287:0] tage_engine_read_data,

  // Corrector port
  output         sc_engine_read,
  output         sc_engine_write,
  output [7:0]   sc_engine_index,
  output [31:0]  sc_engine_write_data,
  input  [31:0]  sc_engine_read_data,

  // ITTAGE port
  output         ittage_engine_read,
  output [1:0]   ittage_engine_write,
  output [15:0]  ittage_engine_index,
  output [127:0] ittage_engine_write_data,
  input  [127:0] ittage_engine_read_data
);

  // Metadata word
  //
  // | bits    | field                                                      |
  // |---------|------------------------------------------------------------|
  // | [3:0]   | way changes: the conditional branch in this BTB way moves  |
  // |         | a direction row even when it resolves as predicted         |
  // | [19:4]  | way slots, four bits a way                                 |
  // | [20]    | target changes: a correct indirect target still moves the  |
  // |         | ITTAGE provider row                                        |
  // | [45:21] | zero                                                       |
  assign f3_meta = {25'b0, f3_ittage_changes, f3_way_slot, f3_way_changes};

  // Buffer record fields
  localparam RECORD_WIDTH = 225;

  localparam PHASE_READ = 2'd0;
  localparam PHASE_MERGE = 2'd1;
  localparam PHASE_WRITE = 2'd2;

  wire                        tage_enable;
  wire                        sc_enable;
  wire                        ittage_enable;
  wire                        commit_indirect;
  wire [3:0]                  commit_branch_changes;
  wire                        commit_needs;
  wire                        commit_queue;
  wire                        commit_drop;
  wire                        commit_accept;
  wire [RECORD_WIDTH - 1:0]   commit_record;
  wire [1:0]                  tail;
  wire [4 * RECORD_WIDTH - 1:0] buffer_records;
  wire [RECORD_WIDTH - 1:0]   head_record;
  wire                        job_valid;
  wire                        read_request;
  wire                        write_request;
  wire                        any_write;
  wire                        pop;
  wire                        merge_clk;

  reg                         init_active;
  reg  [7:0]                  init_row;
  reg  [1:0]                  head;
  reg  [2:0]                  count;
  reg  [1:0]                  phase;
  reg                         drop_pulse;
  reg  [3:0]                  alternate_counter;
  reg  [1:0]                  replace_way;

  assign tage_enable = ctrl_enable[1];
  assign sc_enable = ctrl_enable[2];
  assign ittage_enable = ctrl_enable[3];

  // Decide whether a commit changes a row
  // A mispredicted block always queues, and the merge finds what it
  // changes. A correct one queues only where the metadata says that some
  // counter, useful bit or corrector entry will move.
  assign commit_indirect = commit_kind == 3'd4 | commit_kind == 3'd5 | commit_kind == 3'd7;
  assign commit_branch_changes[0] = commit_meta[0] & commit_branch_mask[commit_meta[7:4]];
  assign commit_branch_changes[1] = commit_meta[1] & commit_branch_mask[commit_meta[11:8]];
  assign commit_branch_changes[2] = commit_meta[2] & commit_branch_mask[commit_meta[15:12]];
  assign commit_branch_changes[3] = commit_meta[3] & commit_branch_mask[commit_meta[19:16]];
  assign commit_needs = commit_mispredict | |commit_branch_changes |
    commit_taken & commit_indirect & commit_meta[20];
  assign commit_queue = commit_valid & ctrl_enable[5] & commit_needs;
  assign commit_drop = commit_queue & (init_active | count[2]);
  assign commit_accept = commit_queue & ~commit_drop;

  assign commit_record = {
    commit_target,
    commit_mispredict,
    commit_branch_mask,
    commit_kind,
    commit_slot,
    commit_taken,
    commit_fold,
    commit_pc
  };

  // Update buffer
  assign tail = head + count[1:0];

  genvar place;
  generate
    for (place = 0; place < 4; place = place + 1) begin : g_entry
      wire                      entry_clk;
      reg  [RECORD_WIDTH - 1:0] record;

      bpu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (commit_accept & tail == place),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        record <= commit_record;
      end

      assign buffer_records[RECORD_WIDTH * place + RECORD_WIDTH - 1:RECORD_WIDTH * place] = record;
    end
  endgenerate

  assign head_record = buffer_records[RECORD_WIDTH * head +: RECORD_WIDTH];
  assign job_valid = count != 3'd0;

  // Split the head record
  wire [38:1]  head_pc;
  wire [123:0] head_fold;
  wire         head_taken;
  wire [3:0]   head_slot;
  wire [2:0]   head_kind;
  wire [15:0]  head_mask;
  wire         head_mispredict;
  wire [38:1]  head_target;

  assign head_pc = head_record[37:0];
  assign head_fold = head_record[161:38];
  assign head_taken = head_record[162];
  assign head_slot = head_record[166:163];
  assign head_kind = head_record[169:167];
  assign head_mask = head_record[185:170];
  assign head_mispredict = head_record[186];
  assign head_target = head_record[224:187];

  // Hash the head as the lookup does
  wire [7:0]  head_base_index;
  wire [17:0] head_btb_tag;
  wire [39:0] head_tage_index;
  wire [10:0] head_tag_address;
  wire [43:0] head_tage_tag;
  wire [7:0]  head_sc_index;
  wire [15:0] head_ittage_index;
  wire [43:0] head_ittage_tag;

  assign head_base_index = head_pc[12:5] ^ head_pc[20:13];
  assign head_btb_tag = head_pc[30:13] ^ {head_pc[38:31], 10'b0};
  assign head_tage_index[7:0] = head_base_index ^ head_fold[7:0];
  assign head_tage_index[15:8] = head_base_index ^ head_fold[26:19];
  assign head_tage_index[23:16] = head_base_index ^ head_fold[45:38];
  assign head_tage_index[31:24] = head_base_index ^ head_fold[64:57];
  assign head_tage_index[39:32] = head_base_index;
  assign head_tag_address = head_pc[15:5] ^ head_pc[26:16];
  assign head_tage_tag[10:0] = head_tag_address ^ head_fold[18:8];
  assign head_tage_tag[21:11] = head_tag_address ^ head_fold[37:27];
  assign head_tage_tag[32:22] = head_tag_address ^ head_fold[56:46];
  assign head_tage_tag[43:33] = head_tag_address ^ head_fold[75:65];
  assign head_sc_index = head_base_index ^ head_fold[123:116];
  assign head_ittage_index[7:0] = head_base_index ^ head_fold[83:76];
  assign head_ittage_index[15:8] = head_base_index ^ head_fold[103:96];
  assign head_ittage_tag[21:0] = {head_pc[26:17] ^ head_pc[36:27], head_pc[16:5] ^ head_fold[95:84]};
  assign head_ittage_tag[43:22] = {head_pc[26:17] ^ head_pc[36:27], head_pc[16:5] ^ head_fold[115:104]};

  // Find the mispredicted conditional branch
  // A taken block ends at it, and a block that fell through was cut at its
  // last conditional branch.
  wire [3:0]  last_branch;
  wire [7:0]  mask_eight;
  wire [3:0]  mask_four;
  wire [1:0]  mask_two;

  assign last_branch[3] = |head_mask[15:8];
  assign mask_eight = last_branch[3] ? head_mask[15:8] : head_mask[7:0];
  assign last_branch[2] = |mask_eight[7:4];
  assign mask_four = last_branch[2] ? mask_eight[7:4] : mask_eight[3:0];
  assign last_branch[1] = |mask_four[3:2];
  assign mask_two = last_branch[1] ? mask_four[3:2] : mask_four[1:0];
  assign last_branch[0] = mask_two[1];

  // Hold the job for the merge
  // The tags and fields are copied while the job waits to read, so the
  // merge starts from flops and not from the buffer select.
  wire         job_clk;

  reg          job_taken;
  reg  [3:0]   job_slot;
  reg  [2:0]   job_kind;
  reg  [15:0]  job_mask;
  reg          job_mispredict;
  reg  [38:1]  job_target;
  reg  [17:0]  job_btb_tag;
  reg  [43:0]  job_tage_tag;
  reg  [43:0]  job_ittage_tag;
  reg          btb_job;
  reg          direction_job;
  reg          ittage_job;
  reg          allocate_valid;
  reg  [3:0]   allocate_slot;

  bpu_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (phase == PHASE_READ),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always @(posedge job_clk) begin
    job_taken <= head_taken;
    job_slot <= head_slot;
    job_kind <= head_kind;
    job_mask <= head_mask;
    job_mispredict <= head_mispredict;
    job_target <= head_target;
    job_btb_tag <= head_btb_tag;
    job_tage_tag <= head_tage_tag;
    job_ittage_tag <= head_ittage_tag;
    btb_job <= head_mispredict & head_taken & head_kind != 3'd0;
    direction_job <= |head_mask;
    ittage_job <= head_taken & (head_kind == 3'd4 | head_kind == 3'd5 | head_kind == 3'd7);
    allocate_valid <= head_mispredict & (head_taken ? head_kind == 3'd1 : |head_mask);
    allocate_slot <= head_taken ? head_slot : last_branch;
  end

  // Find the BTB way of the branch
  wire [3:0]  way_match;
  wire [3:0]  way_same_slot;
  wire [3:0]  way_empty;
  wire [15:0] way_slot;
  wire [11:0] way_kind;
  wire        btb_found;
  wire [3:0]  btb_victim;
  wire        btb_rotate;
  wire [63:0] btb_new_row;

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_btb
      wire [63:0] btb_row;

      assign btb_row = btb_engine_read_data[64 * way + 63:64 * way];
      assign way_match[way] = btb_row[63] & btb_row[62:45] == job_btb_tag;
      assign way_slot[4 * way + 3:4 * way] = btb_row[44:41];
      assign way_kind[3 * way + 2:3 * way] = btb_row[40:38];
      assign way_same_slot[way] = way_match[way] & btb_row[44:41] == job_slot;
      assign way_empty[way] = ~btb_row[63];
    end
  endgenerate

  // Choose the way to write
  // A branch already held keeps its way, then an empty way is taken. Past
  // that the victim rotates over the ways on every such replacement, which
  // needs no state per set.
  assign btb_found = |way_same_slot;
  assign btb_rotate = ~btb_found & ~|way_empty;
  assign btb_victim = btb_found ? way_same_slot & ~(way_same_slot - 4'd1) :
    |way_empty ? way_empty & ~(way_empty - 4'd1) :
    4'b0001 << replace_way;
  assign btb_new_row = {1'b1, job_btb_tag, job_slot, job_kind, job_target};

  // Merge the direction rows
  wire [255:0] tage_new_rows;
  wire [31:0]  base_new_row;
  wire [31:0]  sc_new_row;
  wire [3:0]   way_base_train;
  wire [3:0]   way_outcome;
  wire [3:0]   alternate_up;
  wire [3:0]   alternate_down;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire [3:0]  slot;
      wire        branch;
      wire        outcome;
      wire        wrong;
      wire [7:0]  corrector;
      wire [4:0]  biased;
      wire [7:0]  candidate;
      wire [1:0]  base_counter;
      wire [3:0]  base_candidate;
      wire        base_own;
      wire [3:0]  hit;
      wire [3:0]  valid;
      wire [3:0]  useful;
      wire [3:0]  unsure;
      wire [3:0]  own;
      wire [3:0]  counter_taken;
      wire [11:0] counter;
      wire [3:0]  provider;
      wire [3:0]  rest;
      wire [3:0]  alternate;
      wire        provider_is_base;
      wire        alternate_is_base;
      wire        provider_new;
      wire        use_alternate;
      wire        provider_taken;
      wire        alternate_taken;
      wire        used_taken;
      wire        final_taken;
      wire        disagree;
      wire [3:0]  longer;
      wire [3:0]  free;
      wire [3:0]  allocate;
      wire        decay;
      wire [7:0]  carry_up;
      wire [7:0]  carry_down;
      wire [7:0]  corrector_up;
      wire [7:0]  corrector_down;
      wire        corrector_train;

      assign slot = way_slot[4 * way + 3:4 * way];
      assign branch = way_match[way] & way_kind[3 * way + 2:3 * way] == 3'd1 & job_mask[slot];
      assign outcome = job_taken & slot == job_slot;
      assign wrong = allocate_valid & slot == allocate_slot;

      // Compare the corrector with every threshold
      assign corrector = sc_engine_read_data[8 * way + 7:8 * way];
      assign biased = {~corrector[7], corrector[6:3]};

      genvar value;
      for (value = 0; value < 8; value = value + 1) begin : g_value
        localparam [4:0] LIMIT = 23 - 2 * value;
        localparam TAGE_TAKEN = value >= 4;

        assign candidate[value] = sc_enable ? biased >= LIMIT : TAGE_TAKEN;
      end

      assign base_counter = tage_engine_read_data[256 + 2 * slot +: 2];
      assign base_candidate = candidate[5:2];
      assign base_own = base_candidate[base_counter];

      // Check the entry of this way in each table
      genvar level;
      for (level = 0; level < 4; level = level + 1) begin : g_table
        wire [15:0] entry;
        wire [2:0]  level_counter;

        assign entry = tage_engine_read_data[64 * level + 16 * way + 15:64 * level + 16 * way];
        assign level_counter = entry[13:11];
        assign valid[level] = entry[15];
        assign hit[level] = tage_enable & entry[15] & entry[10:0] == job_tage_tag[11 * level + 10:11 * level];
        assign useful[level] = entry[14];
        assign unsure[level] = level_counter == 3'd3 | level_counter == 3'd4;
        assign own[level] = candidate[level_counter];
        assign counter_taken[level] = level_counter[2];
        assign counter[3 * level + 2:3 * level] = level_counter;
      end

      // Provider and alternate as at prediction
      assign provider[3] = hit[3];
      assign provider[2] = hit[2] & ~hit[3];
      assign provider[1] = hit[1] & ~hit[2] & ~hit[3];
      assign provider[0] = hit[0] & ~hit[1] & ~hit[2] & ~hit[3];
      assign rest = hit & ~provider;
      assign alternate[3] = 1'b0;
      assign alternate[2] = rest[2];
      assign alternate[1] = rest[1] & ~rest[2];
      assign alternate[0] = rest[0] & ~rest[1] & ~rest[2];
      assign provider_is_base = ~|hit;
      assign alternate_is_base = ~|rest;

      assign provider_new = |(provider & unsure & ~useful);
      assign use_alternate = use_alternate_on_new & provider_new;
      assign provider_taken = |(provider & counter_taken) | provider_is_base & base_counter[1];
      assign alternate_taken = |(alternate & counter_taken) | alternate_is_base & base_counter[1];
      assign used_taken = use_alternate ? alternate_taken : provider_taken;
      assign final_taken = use_alternate ?
        |(alternate & own) | alternate_is_base & base_own :
        |(provider & own) | provider_is_base & base_own;
      assign disagree = ~provider_is_base & alternate_taken != provider_taken;

      // Allocate above the provider after a misprediction
      // The first longer table whose entry is free gets the branch. With
      // none free, the useful bits of the longer entries are cleared.
      assign longer[3] = ~hit[3];
      assign longer[2] = ~|hit[3:2];
      assign longer[1] = ~|hit[3:1];
      assign longer[0] = ~|hit[3:0];
      assign free = longer & (~valid | ~useful) & {4{tage_enable & branch & wrong}};
      assign allocate = free & ~(free - 4'd1);
      assign decay = tage_enable & branch & wrong & ~|free;

      // Write the entries of this way
      for (level = 0; level < 4; level = level + 1) begin : g_write
        wire [15:0] entry;
        wire [2:0]  level_counter;
        wire        train;
        wire [2:0]  trained_counter;
        wire        new_useful;

        assign entry = tage_engine_read_data[64 * level + 16 * way + 15:64 * level + 16 * way];
        assign level_counter = counter[3 * level + 2:3 * level];
        assign train = branch & provider[level];
        assign trained_counter = outcome ?
          level_counter + {2'b0, level_counter != 3'd7} :
          level_counter - {2'b0, level_counter != 3'd0};
        assign new_useful = train & disagree ? provider_taken == outcome :
          entry[14] & ~(decay & longer[level]);

        assign tage_new_rows[64 * level + 16 * way + 15:64 * level + 16 * way] = allocate[level] ?
          {1'b1, 1'b0, outcome ? 3'd4 : 3'd3, job_tage_tag[11 * level + 10:11 * level]} :
          {entry[15], new_useful, train ? trained_counter : level_counter, entry[10:0]};
      end

      // Train the bimodal counter when no table hits
      assign way_base_train[way] = branch & provider_is_base;
      assign way_outcome[way] = outcome;

      // Train the corrector when it was wrong or when it decided
      // Step the counter without a carry chain
      // Both steps are formed from the read data alone, so the late training
      // decision only selects between them.
      assign carry_up = {&corrector[6:0], &corrector[5:0], &corrector[4:0], &corrector[3:0],
        &corrector[2:0], &corrector[1:0], corrector[0], 1'b1};
      assign carry_down = {~|corrector[6:0], ~|corrector[5:0], ~|corrector[4:0], ~|corrector[3:0],
        ~|corrector[2:0], ~|corrector[1:0], ~corrector[0], 1'b1};
      assign corrector_up = corrector == 8'h7f ? corrector : corrector ^ carry_up;
      assign corrector_down = corrector == 8'h80 ? corrector : corrector ^ carry_down;
      assign corrector_train = sc_enable & branch & (final_taken != outcome | final_taken != used_taken);
      assign sc_new_row[8 * way + 7:8 * way] = ~corrector_train ? corrector :
        outcome ? corrector_up : corrector_down;

      // Vote on the alternate for new entries
      assign alternate_up[way] = branch & provider_new & disagree & alternate_taken == outcome;
      assign alternate_down[way] = branch & provider_new & disagree & alternate_taken != outcome;
    end
  endgenerate

  // Merge the bimodal row
  // A conditional branch that the BTB takes in starts weakly taken, because
  // it was just seen taken.
  genvar position;
  generate
    for (position = 0; position < 16; position = position + 1) begin : g_base
      wire [1:0] base_counter;
      wire [3:0] train;
      wire       taken;
      wire       seed;

      assign base_counter = tage_engine_read_data[256 + 2 * position + 1:256 + 2 * position];
      assign train[0] = way_base_train[0] & way_slot[3:0] == position;
      assign train[1] = way_base_train[1] & way_slot[7:4] == position;
      assign train[2] = way_base_train[2] & way_slot[11:8] == position;
      assign train[3] = way_base_train[3] & way_slot[15:12] == position;
      assign taken = |(train & way_outcome);
      assign seed = btb_job & ~btb_found & job_kind == 3'd1 & job_slot == position;

      assign base_new_row[2 * position + 1:2 * position] = seed ? 2'd2 :
        ~|train ? base_counter :
        taken ? base_counter + {1'b0, base_counter != 2'd3} :
        base_counter - {1'b0, base_counter != 2'd0};
    end
  endgenerate

  // Merge the target rows
  wire [1:0]   ittage_hit;
  wire [1:0]   ittage_provider;
  wire [1:0]   ittage_free;
  wire [1:0]   ittage_allocate;
  wire [1:0]   ittage_decay;
  wire [127:0] ittage_new_rows;

  genvar level;
  generate
    for (level = 0; level < 2; level = level + 1) begin : g_target
      wire [63:0] entry;
      wire [1:0]  confidence;
      wire        correct;
      wire [63:0] trained;

      assign entry = ittage_engine_read_data[64 * level + 63:64 * level];
      assign confidence = entry[61:60];
      assign ittage_hit[level] = entry[63] & entry[59:38] == job_ittage_tag[22 * level + 21:22 * level];
      assign correct = entry[37:0] == job_target;

      // Count confidence up on a correct target and down on a wrong one
      // A wrong target at zero confidence is replaced.
      assign trained = correct ? {entry[63], 1'b1, confidence + {1'b0, confidence != 2'd3}, entry[59:0]} :
        confidence == 2'd0 ? {entry[63], 1'b0, 2'd0, entry[59:38], job_target} :
        {entry[63], 1'b0, confidence - 2'd1, entry[59:0]};

      assign ittage_new_rows[64 * level + 63:64 * level] = ittage_allocate[level] ?
        {1'b1, 1'b0, 2'd0, job_ittage_tag[22 * level + 21:22 * level], job_target} :
        ittage_provider[level] ? trained :
        {entry[63], entry[62] & ~ittage_decay[level], entry[61:0]};
    end
  endgenerate

  // Allocate above the provider after a misprediction
  assign ittage_provider[1] = ittage_hit[1];
  assign ittage_provider[0] = ittage_hit[0] & ~ittage_hit[1];
  assign ittage_free[0] = ~|ittage_hit & (~ittage_engine_read_data[63] | ~ittage_engine_read_data[62]);
  assign ittage_free[1] = ~ittage_hit[1] & (~ittage_engine_read_data[127] | ~ittage_engine_read_data[126]);
  assign ittage_allocate[0] = job_mispredict & ittage_free[0];
  assign ittage_allocate[1] = job_mispredict & ittage_free[1] & ~ittage_free[0];
  assign ittage_decay[0] = job_mispredict & ~|ittage_free & ~|ittage_hit;
  assign ittage_decay[1] = job_mispredict & ~|ittage_free & ~ittage_hit[1];

  // Register the merged rows
  reg          btb_pending;
  reg  [3:0]   btb_way;
  reg  [63:0]  btb_row;
  reg          direction_pending;
  reg  [287:0] tage_rows;
  reg          sc_pending;
  reg  [31:0]  sc_row;
  reg          ittage_pending;
  reg  [127:0] ittage_rows;

  bpu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (phase == PHASE_MERGE),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always @(posedge merge_clk) begin
    btb_way <= btb_victim;
    btb_row <= btb_new_row;
    tage_rows <= {base_new_row, tage_new_rows};
    sc_row <= sc_new_row;
    ittage_rows <= ittage_new_rows;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      btb_pending <= 1'b0;
      direction_pending <= 1'b0;
      sc_pending <= 1'b0;
      ittage_pending <= 1'b0;
    end else if (phase == PHASE_MERGE) begin
      btb_pending <= btb_job;
      direction_pending <= direction_job | btb_job & job_kind == 3'd1;
      sc_pending <= direction_job & sc_enable;
      ittage_pending <= ittage_job & ittage_enable;
    end
  end

  // Step the engine
  // A read and a write each wait for a cycle in which no lookup is issued.
  // The next job reads only after this one has written, so a second update
  // of a row always sees the first.
  assign any_write = btb_pending | direction_pending | sc_pending | ittage_pending;
  assign read_request = ~init_active & job_valid & phase == PHASE_READ;
  assign write_request = ~init_active & phase == PHASE_WRITE & any_write;
  assign pop = ~init_active & phase == PHASE_WRITE & (~any_write | ~lookup_valid);

  always @(posedge clk) begin
    if (!rst_n | init_start) begin
      phase <= PHASE_READ;
    end else if (phase == PHASE_READ & read_request & ~lookup_valid) begin
      phase <= PHASE_MERGE;
    end else if (phase == PHASE_MERGE) begin
      phase <= PHASE_WRITE;
    end else if (pop) begin
      phase <= PHASE_READ;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | init_start) begin
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count + {2'b0, commit_accept} - {2'b0, pop};
    end
  end

  // Track the replacement way and the alternate counter
  always @(posedge clk) begin
    if (!rst_n) begin
      replace_way <= 2'd0;
      alternate_counter <= 4'd7;
    end else if (phase == PHASE_MERGE) begin
      replace_way <= replace_way + {1'b0, btb_job & btb_rotate};
      if (|alternate_up & alternate_counter != 4'd15) begin
        alternate_counter <= alternate_counter + 4'd1;
      end else if (|alternate_down & ~|alternate_up & alternate_counter != 4'd0) begin
        alternate_counter <= alternate_counter - 4'd1;
      end
    end
  end

  assign use_alternate_on_new = alternate_counter[3];

  // Initialize the tables
  always @(posedge clk) begin
    if (!rst_n | init_start) begin
      init_active <= 1'b1;
      init_row <= 8'd0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      init_active <= init_row != 8'd255;
    end
  end

  assign init_busy = init_active;

  // Count dropped updates
  always @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= commit_drop;
    end
  end

  assign event_drop = drop_pulse;

  // Stall prediction while the buffer is nearly full
  assign update_stall = (count[2] | count[1] & count[0]) & (read_request | write_request);

  // Drive the table ports
  assign btb_engine_read = read_request;
  assign btb_engine_write = init_active | write_request & btb_pending;
  assign btb_engine_way = init_active ? 4'b1111 : btb_way;
  assign btb_engine_index = init_active ? init_row : head_base_index;
  assign btb_engine_write_data = init_active ? 64'b0 : btb_row;

  assign tage_engine_read = read_request;
  assign tage_engine_write = {5{init_active | write_request & direction_pending}};
  assign tage_engine_index = init_active ? {5{init_row}} : head_tage_index;
  assign tage_engine_write_data = init_active ? 288'b0 : tage_rows;

  assign sc_engine_read = read_request;
  assign sc_engine_write = init_active | write_request & sc_pending;
  assign sc_engine_index = init_active ? init_row : head_sc_index;
  assign sc_engine_write_data = init_active ? 32'b0 : sc_row;

  assign ittage_engine_read = read_request;
  assign ittage_engine_write = {2{init_active | write_request & ittage_pending}};
  assign ittage_engine_index = init_active ? {2{init_row}} : head_ittage_index;
  assign ittage_engine_write_data = init_active ? 128'b0 : ittage_rows;

endmodule
