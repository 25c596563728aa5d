// Prediction pipeline

module bpu_predict_pipe (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [5:0]   ctrl_enable,
  input          init_busy,
  input          update_stall,

  // Back-end redirect
  input          be_redirect_valid,
  input  [4:0]   be_redirect_ftq_index,
  input  [3:0]   be_redirect_slot,
  input  [2:0]   be_redirect_kind,
  input          be_redirect_taken,
  input          be_redirect_keep,
  input  [38:1]  be_redirect_target,

  // Predecode correction
  input          fetch_pd_valid,
  input  [4:0]   fetch_pd_ftq_index,
  input  [2:0]   fetch_pd_epoch,
  input  [3:0]   fetch_pd_slot,
  input  [2:0]   fetch_pd_kind,
  input  [38:1]  fetch_pd_target,

  // Table lookup
  output [38:1]  lookup_pc,
  output [3:0]   lookup_groups_ones,
  output         lookup_valid,
  output         pipe_advance,
  output [38:1]  f2_pc,
  output [38:1]  f2_pred_next,

  // Micro-BTB
  input          ubtb_hit,
  input  [4:0]   ubtb_entry,
  input          ubtb_taken,
  input  [3:0]   ubtb_slot,
  input  [2:0]   ubtb_kind,
  input          ubtb_has_cond,
  input  [38:1]  ubtb_next,
  input  [3:0]   ubtb_groups_ones,
  output         train_valid,
  output         train_hit,
  output [4:0]   train_entry,
  output [38:1]  train_pc,
  output         train_taken,
  output [3:0]   train_slot,
  output [2:0]   train_kind,
  output         train_has_cond,
  output [38:1]  train_target,

  // History
  output         history_shift,
  output         history_bit,
  input  [6:0]   f2_history_pointer,
  input  [123:0] f2_fold,
  input  [3:0]   f2_leaving,
  output         override,
  output         f3_fire,
  output         f3_shift,
  output         f3_bit,
  output [6:0]   f3_history_pointer,
  output [123:0] f3_fold,
  output [3:0]   f3_leaving,
  output         history_restore_valid,
  output         history_restore_shift,
  output         history_restore_bit,

  // Return stack
  input  [38:1]  ras_top,
  output         ras_push,
  output         ras_pop,
  output [38:1]  ras_push_address,
  output         ras_restore_valid,
  output         ras_restore_push,
  output         ras_restore_pop,
  output [4:0]   ras_restore_offset,

  // Main predictor results in F3
  input  [3:0]   f3_way_hit,
  input  [15:0]  f3_way_slot,
  input  [11:0]  f3_way_kind,
  input  [151:0] f3_way_target,
  input  [3:0]   f3_way_taken,
  input  [3:0]   f3_way_after_start,
  input  [3:0]   f3_way_target_eq_pred,
  input          f3_ittage_hit,
  input  [38:1]  f3_ittage_target,
  input          f3_ittage_target_eq_pred,

  // FTQ
  output         enqueue_valid,
  input          enqueue_ready,
  output [38:1]  enqueue_start,
  output [38:1]  enqueue_next,
  output         enqueue_taken,
  output [3:0]   enqueue_slot,
  output         enqueue_has_cond,
  output [6:0]   enqueue_history_pointer,
  output [123:0] enqueue_fold,
  output [3:0]   enqueue_leaving,
  output         redirect_flush,
  output         restore_valid,
  output         restore_boot,
  output         restore_keep,
  output [4:0]   restore_index,
  output [31:0]  restore_select,
  output [31:0]  restore_cond_select,
  input          restore_has_cond,
  output [2:0]   epoch,

  // Events
  output         event_override,
  output         event_redirect,
  output         event_correction,
  output         event_stall
);

  localparam [2:0] KIND_COND = 3'd1;
  localparam [2:0] KIND_CALL = 3'd3;
  localparam [2:0] KIND_INDIRECT = 3'd4;
  localparam [2:0] KIND_INDIRECT_CALL = 3'd5;
  localparam [2:0] KIND_RETURN = 3'd6;
  localparam [2:0] KIND_SHORT_CALL = 3'd7;

  // Flag the all-ones 8-bit groups of an address window
  function [3:0] groups_ones;
    input [38:1] address;
    begin
      groups_ones = {&address[36:29], &address[28:21], &address[20:13], &address[12:5]};
    end
  endfunction

  // Corrections on entry
  reg          booted;
  reg          correction_valid;
  reg  [4:0]   correction_index;
  reg  [3:0]   correction_slot;
  reg  [2:0]   correction_kind;
  reg  [38:1]  correction_target;
  wire         correction_accept;
  wire         correction_act;
  wire         correction_taken;

  // Restore request, registered from a redirect or an acting correction
  reg          restore_q_valid;
  reg          restore_q_boot;
  reg  [4:0]   restore_q_index;
  reg  [31:0]  restore_q_select;
  reg  [31:0]  restore_q_cond_select;
  reg  [3:0]   restore_q_slot;
  reg  [2:0]   restore_q_kind;
  reg          restore_q_taken;
  reg          restore_q_keep;
  wire [4:0]   restore_source_index;
  wire         restore_cond;
  wire         restore_call;

  // F0 and F1
  reg  [2:0]   epoch_count;
  reg  [38:1]  pc;
  reg  [3:0]   pc_groups_ones;
  reg          f1_valid;
  reg          f1_protected;
  wire         f1_advance;
  wire         f1_fire;
  wire         flush;
  wire         ubtb_shift;
  wire         ubtb_bit;
  reg  [38:1]  next_pc;
  reg  [3:0]   next_groups_ones;

  // F2
  reg          f2_valid;
  reg  [38:1]  f2_start;
  reg  [38:1]  f2_next;
  reg          f2_ubtb_hit;
  reg  [4:0]   f2_ubtb_entry;
  reg          f2_ubtb_taken;
  reg  [3:0]   f2_ubtb_slot;
  reg  [2:0]   f2_ubtb_kind;
  reg          f2_ubtb_shift;
  reg          f2_ubtb_bit;
  reg          f2_init;
  wire [38:5]  f2_next_window;
  wire         f2_fall_eq;
  wire         f2_clk;

  // F3
  reg          f3_valid;
  reg  [38:1]  f3_start;
  reg  [38:1]  f3_next;
  reg          f3_ubtb_hit;
  reg  [4:0]   f3_ubtb_entry;
  reg          f3_ubtb_taken;
  reg  [3:0]   f3_ubtb_slot;
  reg  [2:0]   f3_ubtb_kind;
  reg          f3_ubtb_shift;
  reg          f3_ubtb_bit;
  reg          f3_init;
  reg          f3_init_control;
  reg  [6:0]   f3_pointer;
  reg  [123:0] f3_snapshot_fold;
  reg  [3:0]   f3_snapshot_leaving;
  reg  [38:5]  f3_next_window;
  reg          f3_fall_eq;
  wire         f3_clk;

  // F3 final prediction
  wire         main_active;
  wire         main_control;
  wire         ras_eq;
  reg  [3:0]   candidate;
  reg  [3:0]   beaten;
  reg  [3:0]   chosen;
  reg  [3:0]   cond_before;
  reg  [3:0]   way_cond;
  reg  [3:0]   way_eq;
  reg  [3:0]   way_match;
  reg  [151:0] way_target;
  reg  [3:0]   final_slot;
  reg  [2:0]   final_kind;
  reg  [38:1]  final_target;
  wire         final_taken;
  wire         final_has_cond;
  wire         final_bit;
  wire         agree;
  wire [38:1]  final_next;
  wire         mismatch;
  wire         record_taken;
  wire [3:0]   record_slot;
  wire         stack_taken;
  wire [2:0]   stack_kind;
  wire         stack_call;
  wire [4:0]   push_low;
  integer      way;
  integer      other;

  // Register the correction at the north edge
  assign correction_accept = fetch_pd_valid & booted & (fetch_pd_epoch == epoch_count) & ~be_redirect_valid & ~correction_act;

  always @(posedge clk) begin
    correction_index <= fetch_pd_ftq_index;
    correction_slot <= fetch_pd_slot;
    correction_kind <= fetch_pd_kind;
    correction_target <= fetch_pd_target;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= correction_accept;
    end
  end

  // Act on the correction one cycle later unless a redirect arrives
  assign correction_act = correction_valid & ~be_redirect_valid;

  // Treat a correction that names a transfer as taken
  // Kind 0 says that the block has no transfer; every slot, 15 included,
  // can hold one.
  assign correction_taken = correction_kind != 3'd0;

  // Register the restore request
  // Only be_redirect_valid and be_redirect_target act in the cycle they
  // arrive. The other redirect fields are registered here with the index
  // already decoded, and the restore runs one cycle later.
  assign restore_source_index = be_redirect_valid ? be_redirect_ftq_index : correction_index;

  always @(posedge clk) begin
    restore_q_boot <= ~booted;
    restore_q_index <= restore_source_index;
    restore_q_select <= 32'd1 << restore_source_index;
    restore_q_cond_select <= 32'd1 << restore_source_index;
    restore_q_slot <= be_redirect_valid ? be_redirect_slot : correction_slot;
    restore_q_kind <= be_redirect_valid ? be_redirect_kind : correction_kind;
    restore_q_taken <= be_redirect_valid ? be_redirect_taken : correction_taken;
    restore_q_keep <= ~be_redirect_valid | be_redirect_keep;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      restore_q_valid <= 1'b0;
      booted <= 1'b0;
    end else begin
      restore_q_valid <= be_redirect_valid | correction_act;
      booted <= booted | be_redirect_valid;
    end
  end

  assign restore_valid = restore_q_valid;
  assign restore_boot = restore_q_valid & restore_q_boot;
  assign restore_index = restore_q_index;
  assign restore_keep = restore_q_keep;
  assign restore_select = restore_q_select;

  // Read the entry's branch flag through a copy of the select
  // The flag decides whether all 124 restored fold bits shift, and the main
  // select is heavily loaded by the entry read.
  assign restore_cond_select = restore_q_cond_select;

  // Apply the resolved transfer to the restored history and stack
  // An entry that is kept gets its resolved transfer. One that is given up
  // leaves the state as it was before its block, which the entry holds.
  assign restore_cond = restore_q_kind == KIND_COND;
  assign restore_call = (restore_q_kind == KIND_CALL) | (restore_q_kind == KIND_INDIRECT_CALL) | (restore_q_kind == KIND_SHORT_CALL);

  assign history_restore_valid = restore_valid & ~restore_boot;
  assign history_restore_shift = restore_q_keep & (restore_cond | restore_has_cond);
  assign history_restore_bit = restore_q_keep & restore_cond & restore_q_taken;

  assign ras_restore_valid = restore_valid & ~restore_boot;
  assign ras_restore_push = restore_q_keep & restore_q_taken & restore_call;
  assign ras_restore_pop = restore_q_keep & restore_q_taken & (restore_q_kind == KIND_RETURN);

  // Give the return address offset within the window
  // A slot names the last halfword of its transfer, so every call returns
  // to the halfword after its slot, which may open the next window.
  assign ras_restore_offset = {1'b0, restore_q_slot} + 5'd1;

  // Decide the stall
  // An update stall holds only F1. A block already past the table read
  // drains to F3, and the protected F1 after a flush always reads.
  assign pipe_advance = ~(f3_valid & ~enqueue_ready);
  assign f1_advance = pipe_advance & ~(update_stall & ~f1_protected);
  assign f1_fire = f1_valid & f1_advance;

  assign lookup_pc = pc;
  assign lookup_groups_ones = pc_groups_ones;
  assign lookup_valid = f1_fire;

  // Keep the micro-BTB history outcome for F2
  assign ubtb_shift = ubtb_hit & ubtb_has_cond;
  assign ubtb_bit = ubtb_taken & (ubtb_kind == KIND_COND);

  // Select the next fetch address
  assign redirect_flush = be_redirect_valid | correction_act;
  assign flush = redirect_flush | override;

  always @(*) begin
    if (be_redirect_valid) begin
      next_pc = be_redirect_target;
    end else if (correction_act) begin
      next_pc = correction_target;
    end else if (override) begin
      next_pc = final_next;
    end else if (f1_fire) begin
      next_pc = ubtb_next;
    end else begin
      next_pc = pc;
    end
  end

  // Flag the all-ones window groups of the next pc for the micro-BTB increment
  always @(*) begin
    if (be_redirect_valid) begin
      next_groups_ones = groups_ones(be_redirect_target);
    end else if (correction_act) begin
      next_groups_ones = groups_ones(correction_target);
    end else if (override) begin
      next_groups_ones = groups_ones(final_next);
    end else if (f1_fire) begin
      next_groups_ones = ubtb_groups_ones;
    end else begin
      next_groups_ones = pc_groups_ones;
    end
  end

  always @(posedge clk) begin
    pc_groups_ones <= next_groups_ones;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pc <= 38'd0;
      f1_valid <= 1'b0;
      f1_protected <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      epoch_count <= 3'd0;
    end else begin
      pc <= next_pc;
      f1_valid <= f1_valid | flush;
      f1_protected <= flush | (f1_protected & ~f1_fire);
      if (flush) begin
        f2_valid <= 1'b0;
        f3_valid <= 1'b0;
      end else if (pipe_advance) begin
        f2_valid <= f1_fire;
        f3_valid <= f2_valid;
      end
      if (redirect_flush) begin
        epoch_count <= epoch_count + 3'd1;
      end
    end
  end

  assign epoch = epoch_count;

  // Load F2
  bpu_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (pipe_advance),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  always @(posedge f2_clk) begin
    f2_start <= pc;
    f2_next <= ubtb_next;
    f2_ubtb_hit <= ubtb_hit;
    f2_ubtb_entry <= ubtb_entry;
    f2_ubtb_taken <= ubtb_taken;
    f2_ubtb_slot <= ubtb_slot;
    f2_ubtb_kind <= ubtb_kind;
    f2_ubtb_shift <= ubtb_shift;
    f2_ubtb_bit <= ubtb_bit;
    f2_init <= init_busy;
  end

  assign f2_pc = f2_start;
  assign f2_pred_next = f2_next;

  // Shift the F2 outcome into the history as the block moves on
  assign history_shift = f2_valid & f2_ubtb_shift;
  assign history_bit = f2_ubtb_bit;

  // Compare the fall-through address early
  assign f2_next_window = f2_start[38:5] + 34'd1;
  assign f2_fall_eq = {f2_next_window, 4'b0000} == f2_next;

  // Load F3
  bpu_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (pipe_advance),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  always @(posedge f3_clk) begin
    f3_start <= f2_start;
    f3_next <= f2_next;
    f3_ubtb_hit <= f2_ubtb_hit;
    f3_ubtb_entry <= f2_ubtb_entry;
    f3_ubtb_taken <= f2_ubtb_taken;
    f3_ubtb_slot <= f2_ubtb_slot;
    f3_ubtb_kind <= f2_ubtb_kind;
    f3_ubtb_shift <= f2_ubtb_shift;
    f3_ubtb_bit <= f2_ubtb_bit;
    f3_init <= f2_init;
    f3_init_control <= f2_init;
    f3_pointer <= f2_history_pointer;
    f3_snapshot_fold <= f2_fold;
    f3_snapshot_leaving <= f2_leaving;
    f3_next_window <= f2_next_window;
    f3_fall_eq <= f2_fall_eq;
  end

  // Find the first taken way by slot
  // Every way is resolved with one-hot selects to keep the override decision
  // a few gates behind the F3 registers.
  assign ras_eq = ras_top == f3_next;

  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      way_cond[way] = f3_way_kind[3*way +: 3] == KIND_COND;
      candidate[way] = f3_way_hit[way] & f3_way_after_start[way] & f3_way_taken[way];
    end
    for (way = 0; way < 4; way = way + 1) begin
      beaten[way] = 1'b0;
      for (other = 0; other < 4; other = other + 1) begin
        if (other < way) begin
          beaten[way] = beaten[way] | (candidate[other] & (f3_way_slot[4*other +: 4] <= f3_way_slot[4*way +: 4]));
        end else if (other > way) begin
          beaten[way] = beaten[way] | (candidate[other] & (f3_way_slot[4*other +: 4] < f3_way_slot[4*way +: 4]));
        end
      end
      chosen[way] = candidate[way] & ~beaten[way];
      cond_before[way] = f3_way_hit[way] & f3_way_after_start[way] & way_cond[way] & ~beaten[way];
    end
  end

  // Take return and indirect targets from their own predictors
  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      if (ctrl_enable[4] && f3_way_kind[3*way +: 3] == KIND_RETURN) begin
        way_target[38*way +: 38] = ras_top;
        way_eq[way] = ras_eq;
      end else if (ctrl_enable[3] && f3_ittage_hit &&
                   (f3_way_kind[3*way +: 3] == KIND_INDIRECT || f3_way_kind[3*way +: 3] == KIND_INDIRECT_CALL ||
                    f3_way_kind[3*way +: 3] == KIND_SHORT_CALL)) begin
        way_target[38*way +: 38] = f3_ittage_target;
        way_eq[way] = f3_ittage_target_eq_pred;
      end else begin
        way_target[38*way +: 38] = f3_way_target[38*way +: 38];
        way_eq[way] = f3_way_target_eq_pred[way];
      end
    end
  end

  always @(*) begin
    final_slot = 4'd0;
    final_kind = 3'd0;
    final_target = 38'd0;
    for (way = 0; way < 4; way = way + 1) begin
      final_slot = final_slot | ({4{chosen[way]}} & f3_way_slot[4*way +: 4]);
      final_kind = final_kind | ({3{chosen[way]}} & f3_way_kind[3*way +: 3]);
      final_target = final_target | ({38{chosen[way]}} & way_target[38*way +: 38]);
    end
  end

  assign final_taken = |candidate;
  assign final_has_cond = |cond_before;
  assign final_bit = |(chosen & way_cond);
  assign final_next = final_taken ? final_target : {f3_next_window, 4'b0000};

  // Override on any difference from the micro-BTB
  // Each way is matched against the micro-BTB result ahead of the way select,
  // which leaves one AND-OR behind it.
  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      way_match[way] = way_eq[way] & (f3_way_slot[4*way +: 4] == f3_ubtb_slot) & (way_cond[way] == f3_ubtb_bit);
    end
  end

  assign agree = (final_has_cond == f3_ubtb_shift) &
                 (final_taken ? (f3_ubtb_taken & |(chosen & way_match)) : (~f3_ubtb_taken & f3_fall_eq));
  assign mismatch = ~agree;

  // Leave out the main predictor for a block read during initialization
  // The flag follows the block from its lookup, as the tables forced its hits
  // to miss in that same cycle.
  assign main_active = ~f3_init;

  // Drive the stack and history decisions from a copy of the flag
  // The copy keeps the record selects, which load the flag heavily, off the
  // path to the return-stack clock gates.
  assign main_control = ~f3_init_control;
  assign f3_fire = f3_valid & enqueue_ready;
  assign override = f3_fire & main_control & mismatch;

  // Hand the F3 snapshot to the history
  assign f3_history_pointer = f3_pointer;
  assign f3_fold = f3_snapshot_fold;
  assign f3_leaving = f3_snapshot_leaving;
  assign f3_shift = main_control ? final_has_cond : f3_ubtb_shift;
  assign f3_bit = main_control ? final_bit : f3_ubtb_bit;

  // Train the micro-BTB
  assign train_valid = override;
  assign train_hit = f3_ubtb_hit;
  assign train_entry = f3_ubtb_entry;
  assign train_pc = f3_start;
  assign train_taken = final_taken;
  assign train_slot = final_slot;
  assign train_kind = final_kind;
  assign train_has_cond = final_has_cond;
  assign train_target = final_target;

  // Record what the block follows
  // Without the main predictor the micro-BTB result stands. Otherwise the two
  // agree or the block overrides, and the main result is kept.
  assign record_taken = main_active ? final_taken : f3_ubtb_taken;
  assign record_slot = main_active ? final_slot : f3_ubtb_slot;

  assign enqueue_valid = f3_fire;
  assign enqueue_start = f3_start;
  assign enqueue_next = main_active ? final_next : f3_next;
  assign enqueue_taken = record_taken;
  assign enqueue_slot = record_taken ? record_slot : 4'd0;
  assign enqueue_has_cond = main_active ? final_has_cond : f3_ubtb_shift;
  assign enqueue_history_pointer = f3_pointer;
  assign enqueue_fold = f3_snapshot_fold;
  assign enqueue_leaving = f3_snapshot_leaving;

  // Push or pop the return stack
  assign stack_taken = main_control ? final_taken : f3_ubtb_taken;
  assign stack_kind = main_control ? final_kind : f3_ubtb_kind;
  assign stack_call = (stack_kind == KIND_CALL) | (stack_kind == KIND_INDIRECT_CALL) | (stack_kind == KIND_SHORT_CALL);
  assign ras_push = f3_fire & stack_taken & stack_call;
  assign ras_pop = f3_fire & stack_taken & (stack_kind == KIND_RETURN);
  assign push_low = {1'b0, record_slot} + 5'd1;
  assign ras_push_address = {push_low[4] ? f3_next_window : f3_start[38:5], push_low[3:0]};

  // Report events
  assign event_override = override & ~redirect_flush;
  assign event_redirect = be_redirect_valid;
  assign event_correction = correction_act;
  assign event_stall = f1_valid & pipe_advance & update_stall & ~f1_protected;

endmodule
