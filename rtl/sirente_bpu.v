// Sirente-BPU top level

module sirente_bpu #(
  parameter FTQ_DEPTH = 32
) (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,
  input          scan_en,
  input  [11:0]  scan_in,
  output [11:0]  scan_out,

  // Fetch block output
  output         fetch_valid,
  input          fetch_ready,
  output [38:0]  fetch_start,
  output [38:0]  fetch_next,
  output         fetch_taken,
  output [3:0]   fetch_taken_slot,
  output [4:0]   fetch_ftq_index,
  output [2:0]   fetch_epoch,

  // Predecode correction
  input          fetch_pd_valid,
  input  [4:0]   fetch_pd_ftq_index,
  input  [2:0]   fetch_pd_epoch,
  input  [3:0]   fetch_pd_slot,
  input  [2:0]   fetch_pd_kind,
  input  [38:0]  fetch_pd_target,

  // Back-end redirect
  input          be_redirect_valid,
  input  [4:0]   be_redirect_ftq_index,
  input  [3:0]   be_redirect_slot,
  input  [2:0]   be_redirect_kind,
  input          be_redirect_taken,
  input          be_redirect_keep,
  input  [38:0]  be_redirect_target,

  // Commit update
  input          be_commit_valid,
  input          be_commit_taken,
  input  [3:0]   be_commit_slot,
  input  [2:0]   be_commit_kind,
  input  [15:0]  be_commit_branch_mask,
  input          be_commit_mispredict,
  input  [38:0]  be_commit_target,

  // Register port
  input          reg_req,
  input          reg_write,
  input  [5:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata
);

  // Control
  wire [5:0]   ctrl_enable;
  wire         init_start;
  wire         init_busy;
  wire         use_alternate_on_new;
  wire         update_stall;
  wire         event_block;
  wire         event_override;
  wire         event_redirect;
  wire         event_correction;
  wire         event_commit;
  wire         event_stall;
  wire         event_drop;

  // Register port crossing
  wire         request_level;
  wire         request_write;
  wire [5:0]   request_address;
  wire [31:0]  request_wdata;
  wire         acknowledge_level;
  wire [31:0]  read_data;

  // Lookup
  wire [38:1]  lookup_pc;
  wire [3:0]   lookup_groups_ones;
  wire         lookup_valid;
  wire [123:0] lookup_fold;
  wire [6:0]   f2_history_pointer;
  wire [123:0] f2_fold;
  wire [3:0]   f2_leaving;
  wire         pipe_advance;
  wire [38:1]  f2_pc;
  wire [38:1]  f2_pred_next;

  // Micro-BTB
  wire         ubtb_hit;
  wire [4:0]   ubtb_entry;
  wire         ubtb_taken;
  wire [3:0]   ubtb_slot;
  wire [2:0]   ubtb_kind;
  wire         ubtb_has_cond;
  wire [38:1]  ubtb_next;
  wire [3:0]   ubtb_groups_ones;
  wire         train_valid;
  wire         train_hit;
  wire [4:0]   train_entry;
  wire [38:1]  train_pc;
  wire         train_taken;
  wire [3:0]   train_slot;
  wire [2:0]   train_kind;
  wire         train_has_cond;
  wire [38:1]  train_target;

  // History
  wire         history_shift;
  wire         history_bit;
  wire         override;
  wire         f3_fire;
  wire         f3_shift;
  wire         f3_bit;
  wire [6:0]   f3_history_pointer;
  wire [123:0] f3_fold;
  wire [3:0]   f3_leaving;
  wire         history_restore_valid;
  wire         history_restore_shift;
  wire         history_restore_bit;

  // Return stack
  wire [4:0]   ras_pointer;
  wire [38:1]  ras_top;
  wire         ras_push;
  wire         ras_pop;
  wire [38:1]  ras_push_address;
  wire         ras_restore_valid;
  wire         ras_restore_push;
  wire         ras_restore_pop;
  wire [4:0]   ras_restore_offset;

  // FTQ
  wire         enqueue_valid;
  wire         enqueue_ready;
  wire [38:1]  enqueue_start;
  wire [38:1]  enqueue_next;
  wire         enqueue_taken;
  wire [3:0]   enqueue_slot;
  wire         enqueue_has_cond;
  wire [6:0]   enqueue_history_pointer;
  wire [123:0] enqueue_fold;
  wire [3:0]   enqueue_leaving;
  wire [45:0]  f3_meta;
  wire         redirect_flush;
  wire         restore_valid;
  wire         restore_boot;
  wire         restore_keep;
  wire [4:0]   restore_index;
  wire [31:0]  restore_select;
  wire [31:0]  restore_cond_select;
  wire [38:5]  restore_window;
  wire         restore_has_cond;
  wire [6:0]   restore_history_pointer;
  wire [123:0] restore_fold;
  wire [3:0]   restore_leaving;
  wire [4:0]   restore_ras_pointer;
  wire [38:1]  restore_ras_top;
  wire [2:0]   epoch;

  // Main predictor
  wire [3:0]   f2_way_hit;
  wire [15:0]  f2_way_slot;
  wire [11:0]  f2_way_kind;
  wire [31:0]  f2_way_sc_ge;
  wire [3:0]   f2_way_sc_max;
  wire [3:0]   f2_way_sc_min;
  wire [3:0]   f3_way_hit;
  wire [15:0]  f3_way_slot;
  wire [11:0]  f3_way_kind;
  wire [151:0] f3_way_target;
  wire [3:0]   f3_way_taken;
  wire [3:0]   f3_way_after_start;
  wire [3:0]   f3_way_target_eq_pred;
  wire [3:0]   f3_way_changes;
  wire         f3_ittage_hit;
  wire [38:1]  f3_ittage_target;
  wire         f3_ittage_target_eq_pred;
  wire         f3_ittage_changes;

  // Commit
  wire         commit_clk;
  wire         commit_valid;
  wire [38:1]  commit_pc;
  wire         commit_redirected;
  wire         update_mispredict;
  wire [123:0] commit_fold;
  wire [45:0]  commit_meta;
  reg          commit_taken;
  reg  [3:0]   commit_slot;
  reg  [2:0]   commit_kind;
  reg  [15:0]  commit_branch_mask;
  reg          commit_mispredict;
  reg  [38:1]  commit_target;

  // Update engine ports
  wire         btb_engine_read;
  wire         btb_engine_write;
  wire [3:0]   btb_engine_way;
  wire [7:0]   btb_engine_index;
  wire [63:0]  btb_engine_write_data;
  wire [255:0] btb_engine_read_data;
  wire         tage_engine_read;
  wire [4:0]   tage_engine_write;
  wire [39:0]  tage_engine_index;
  wire [287:0] tage_engine_write_data;
  wire [287:0] tage_engine_read_data;
  wire         sc_engine_read;
  wire         sc_engine_write;
  wire [7:0]   sc_engine_index;
  wire [31:0]  sc_engine_write_data;
  wire [31:0]  sc_engine_read_data;
  wire         ittage_engine_read;
  wire [1:0]   ittage_engine_write;
  wire [15:0]  ittage_engine_index;
  wire [127:0] ittage_engine_write_data;
  wire [127:0] ittage_engine_read_data;

  // Tie off the scan outputs until the chains are stitched in layout
  assign scan_out = 12'd0;

  // Register the commit fields at the south edge
  bpu_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (be_commit_valid),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always @(posedge commit_clk) begin
    commit_taken <= be_commit_taken;
    commit_slot <= be_commit_slot;
    commit_kind <= be_commit_kind;
    commit_branch_mask <= be_commit_branch_mask;
    commit_mispredict <= be_commit_mispredict;
    commit_target <= be_commit_target[38:1];
  end

  // Prediction pipeline
  bpu_predict_pipe u_predict_pipe (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .ctrl_enable              (ctrl_enable),
    .init_busy                (init_busy),
    .update_stall             (update_stall),
    .be_redirect_valid        (be_redirect_valid),
    .be_redirect_ftq_index    (be_redirect_ftq_index),
    .be_redirect_slot         (be_redirect_slot),
    .be_redirect_kind         (be_redirect_kind),
    .be_redirect_taken        (be_redirect_taken),
    .be_redirect_keep         (be_redirect_keep),
    .be_redirect_target       (be_redirect_target[38:1]),
    .fetch_pd_valid           (fetch_pd_valid),
    .fetch_pd_ftq_index       (fetch_pd_ftq_index),
    .fetch_pd_epoch           (fetch_pd_epoch),
    .fetch_pd_slot            (fetch_pd_slot),
    .fetch_pd_kind            (fetch_pd_kind),
    .fetch_pd_target          (fetch_pd_target[38:1]),
    .lookup_pc                (lookup_pc),
    .lookup_groups_ones       (lookup_groups_ones),
    .lookup_valid             (lookup_valid),
    .pipe_advance             (pipe_advance),
    .f2_pc                    (f2_pc),
    .f2_pred_next             (f2_pred_next),
    .ubtb_hit                 (ubtb_hit),
    .ubtb_entry               (ubtb_entry),
    .ubtb_taken               (ubtb_taken),
    .ubtb_slot                (ubtb_slot),
    .ubtb_kind                (ubtb_kind),
    .ubtb_has_cond            (ubtb_has_cond),
    .ubtb_next                (ubtb_next),
    .ubtb_groups_ones         (ubtb_groups_ones),
    .train_valid              (train_valid),
    .train_hit                (train_hit),
    .train_entry              (train_entry),
    .train_pc                 (train_pc),
    .train_taken              (train_taken),
    .train_slot               (train_slot),
    .train_kind               (train_kind),
    .train_has_cond           (train_has_cond),
    .train_target             (train_target),
    .history_shift            (history_shift),
    .history_bit              (history_bit),
    .f2_history_pointer       (f2_history_pointer),
    .f2_fold                  (f2_fold),
    .f2_leaving               (f2_leaving),
    .override                 (override),
    .f3_fire                  (f3_fire),
    .f3_shift                 (f3_shift),
    .f3_bit                   (f3_bit),
    .f3_history_pointer       (f3_history_pointer),
    .f3_fold                  (f3_fold),
    .f3_leaving               (f3_leaving),
    .history_restore_valid    (history_restore_valid),
    .history_restore_shift    (history_restore_shift),
    .history_restore_bit      (history_restore_bit),
    .ras_top                  (ras_top),
    .ras_push                 (ras_push),
    .ras_pop                  (ras_pop),
    .ras_push_address         (ras_push_address),
    .ras_restore_valid        (ras_restore_valid),
    .ras_restore_push         (ras_restore_push),
    .ras_restore_pop          (ras_restore_pop),
    .ras_restore_offset       (ras_restore_offset),
    .f3_way_hit               (f3_way_hit),
    .f3_way_slot              (f3_way_slot),
    .f3_way_kind              (f3_way_kind),
    .f3_way_target            (f3_way_target),
    .f3_way_taken             (f3_way_taken),
    .f3_way_after_start       (f3_way_after_start),
    .f3_way_target_eq_pred    (f3_way_target_eq_pred),
    .f3_ittage_hit            (f3_ittage_hit),
    .f3_ittage_target         (f3_ittage_target),
    .f3_ittage_target_eq_pred (f3_ittage_target_eq_pred),
    .enqueue_valid            (enqueue_valid),
    .enqueue_ready            (enqueue_ready),
    .enqueue_start            (enqueue_start),
    .enqueue_next             (enqueue_next),
    .enqueue_taken            (enqueue_taken),
    .enqueue_slot             (enqueue_slot),
    .enqueue_has_cond         (enqueue_has_cond),
    .enqueue_history_pointer  (enqueue_history_pointer),
    .enqueue_fold             (enqueue_fold),
    .enqueue_leaving          (enqueue_leaving),
    .redirect_flush           (redirect_flush),
    .restore_valid            (restore_valid),
    .restore_boot             (restore_boot),
    .restore_keep             (restore_keep),
    .restore_index            (restore_index),
    .restore_select           (restore_select),
    .restore_cond_select      (restore_cond_select),
    .restore_has_cond         (restore_has_cond),
    .epoch                    (epoch),
    .event_override           (event_override),
    .event_redirect           (event_redirect),
    .event_correction         (event_correction),
    .event_stall              (event_stall)
  );

  // Micro-BTB
  bpu_ubtb u_ubtb (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable         (ctrl_enable[0]),
    .lookup_pc      (lookup_pc),
    .lookup_groups_ones (lookup_groups_ones),
    .lookup_fire    (lookup_valid),
    .pred_hit       (ubtb_hit),
    .pred_entry     (ubtb_entry),
    .pred_taken     (ubtb_taken),
    .pred_slot      (ubtb_slot),
    .pred_kind      (ubtb_kind),
    .pred_has_cond  (ubtb_has_cond),
    .pred_next      (ubtb_next),
    .pred_groups_ones (ubtb_groups_ones),
    .train_valid    (train_valid),
    .train_hit      (train_hit),
    .train_entry    (train_entry),
    .train_pc       (train_pc),
    .train_taken    (train_taken),
    .train_slot     (train_slot),
    .train_kind     (train_kind),
    .train_has_cond (train_has_cond),
    .train_target   (train_target)
  );

  // Global history
  bpu_history u_history (
    .clk              (clk),
    .rst_n            (rst_n),
    .f2_shift         (history_shift),
    .f2_bit           (history_bit),
    .advance_f2       (pipe_advance),
    .f2_pointer       (f2_history_pointer),
    .f2_fold          (f2_fold),
    .f2_leaving       (f2_leaving),
    .lookup_fold      (lookup_fold),
    .f3_fire          (f3_fire),
    .f3_shift         (f3_shift),
    .f3_bit           (f3_bit),
    .override         (override),
    .f3_pointer       (f3_history_pointer),
    .f3_fold          (f3_fold),
    .f3_leaving       (f3_leaving),
    .restore_valid    (history_restore_valid),
    .restore_pointer  (restore_history_pointer),
    .restore_fold     (restore_fold),
    .restore_leaving  (restore_leaving),
    .restore_shift    (history_restore_shift),
    .restore_bit      (history_restore_bit)
  );

  // Return stack
  bpu_ras u_ras (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .pointer              (ras_pointer),
    .top                  (ras_top),
    .f3_push              (ras_push),
    .f3_pop               (ras_pop),
    .f3_push_address      (ras_push_address),
    .restore_valid        (ras_restore_valid),
    .restore_pointer      (restore_ras_pointer),
    .restore_top          (restore_ras_top),
    .restore_push         (ras_restore_push),
    .restore_pop          (ras_restore_pop),
    .restore_window       (restore_window),
    .restore_slot_offset  (ras_restore_offset)
  );

  // Fetch target queue
  bpu_ftq #(
    .FTQ_DEPTH (FTQ_DEPTH)
  ) u_ftq (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .enqueue_valid           (enqueue_valid),
    .enqueue_ready           (enqueue_ready),
    .enqueue_start           (enqueue_start),
    .enqueue_next            (enqueue_next),
    .enqueue_taken           (enqueue_taken),
    .enqueue_slot            (enqueue_slot),
    .enqueue_has_cond        (enqueue_has_cond),
    .enqueue_history_pointer (enqueue_history_pointer),
    .enqueue_fold            (enqueue_fold),
    .enqueue_leaving         (enqueue_leaving),
    .enqueue_ras_pointer     (ras_pointer),
    .enqueue_ras_top         (ras_top),
    .enqueue_meta            (f3_meta),
    .flush                   (redirect_flush),
    .restore_valid           (restore_valid),
    .restore_boot            (restore_boot),
    .restore_keep            (restore_keep),
    .restore_index           (restore_index),
    .restore_select          (restore_select),
    .restore_cond_select     (restore_cond_select),
    .restore_window          (restore_window),
    .restore_has_cond        (restore_has_cond),
    .restore_history_pointer (restore_history_pointer),
    .restore_fold            (restore_fold),
    .restore_leaving         (restore_leaving),
    .restore_ras_pointer     (restore_ras_pointer),
    .restore_ras_top         (restore_ras_top),
    .epoch                   (epoch),
    .fetch_ready             (fetch_ready),
    .fetch_valid             (fetch_valid),
    .fetch_start             (fetch_start),
    .fetch_next              (fetch_next),
    .fetch_taken             (fetch_taken),
    .fetch_taken_slot        (fetch_taken_slot),
    .fetch_ftq_index         (fetch_ftq_index),
    .fetch_epoch             (fetch_epoch),
    .fetch_transfer          (event_block),
    .commit_request          (be_commit_valid),
    .commit_valid            (commit_valid),
    .commit_pc               (commit_pc),
    .commit_redirected       (commit_redirected),
    .commit_fold             (commit_fold),
    .commit_meta             (commit_meta)
  );

  assign event_commit = commit_valid;

  // Flag a block that a correction fixed as mispredicted for the update
  assign update_mispredict = commit_mispredict | commit_redirected;

  // Main BTB
  bpu_btb u_btb (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid),
    .lookup_pc             (lookup_pc),
    .pipe_advance          (pipe_advance),
    .f2_pc                 (f2_pc),
    .f2_pred_next          (f2_pred_next),
    .f2_way_hit            (f2_way_hit),
    .f2_way_slot           (f2_way_slot),
    .f2_way_kind           (f2_way_kind),
    .f3_way_hit            (f3_way_hit),
    .f3_way_slot           (f3_way_slot),
    .f3_way_kind           (f3_way_kind),
    .f3_way_target         (f3_way_target),
    .f3_way_after_start    (f3_way_after_start),
    .f3_way_target_eq_pred (f3_way_target_eq_pred),
    .init_busy             (init_busy),
    .engine_read           (btb_engine_read),
    .engine_write          (btb_engine_write),
    .engine_way            (btb_engine_way),
    .engine_index          (btb_engine_index),
    .engine_write_data     (btb_engine_write_data),
    .engine_read_data      (btb_engine_read_data)
  );

  // TAGE direction predictor
  bpu_tage u_tage (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tage_enable       (ctrl_enable[1]),
    .use_alternate_on_new (use_alternate_on_new),
    .lookup_valid      (lookup_valid),
    .lookup_pc         (lookup_pc),
    .lookup_fold       (lookup_fold[75:0]),
    .pipe_advance      (pipe_advance),
    .f2_way_hit        (f2_way_hit),
    .f2_way_slot       (f2_way_slot),
    .f2_way_kind       (f2_way_kind),
    .f2_way_sc_ge      (f2_way_sc_ge),
    .f2_way_sc_max     (f2_way_sc_max),
    .f2_way_sc_min     (f2_way_sc_min),
    .f3_way_taken      (f3_way_taken),
    .f3_way_changes    (f3_way_changes),
    .init_busy         (init_busy),
    .engine_read       (tage_engine_read),
    .engine_write      (tage_engine_write),
    .engine_index      (tage_engine_index),
    .engine_write_data (tage_engine_write_data),
    .engine_read_data  (tage_engine_read_data)
  );

  // Statistical corrector
  bpu_sc u_sc (
    .clk               (clk),
    .rst_n             (rst_n),
    .sc_enable         (ctrl_enable[2]),
    .lookup_valid      (lookup_valid),
    .lookup_pc         (lookup_pc),
    .lookup_fold       (lookup_fold[123:116]),
    .f2_way_sc_ge      (f2_way_sc_ge),
    .f2_way_sc_max     (f2_way_sc_max),
    .f2_way_sc_min     (f2_way_sc_min),
    .init_busy         (init_busy),
    .engine_read       (sc_engine_read),
    .engine_write      (sc_engine_write),
    .engine_index      (sc_engine_index),
    .engine_write_data (sc_engine_write_data),
    .engine_read_data  (sc_engine_read_data)
  );

  // Indirect target predictor
  bpu_ittage u_ittage (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .ittage_enable            (ctrl_enable[3]),
    .lookup_valid             (lookup_valid),
    .lookup_pc                (lookup_pc),
    .lookup_fold              (lookup_fold[115:76]),
    .pipe_advance             (pipe_advance),
    .f2_pred_next             (f2_pred_next),
    .f3_ittage_hit            (f3_ittage_hit),
    .f3_ittage_target         (f3_ittage_target),
    .f3_ittage_target_eq_pred (f3_ittage_target_eq_pred),
    .f3_ittage_changes        (f3_ittage_changes),
    .init_busy                (init_busy),
    .engine_read              (ittage_engine_read),
    .engine_write             (ittage_engine_write),
    .engine_index             (ittage_engine_index),
    .engine_write_data        (ittage_engine_write_data),
    .engine_read_data         (ittage_engine_read_data)
  );

  // Update engine and initialization
  bpu_update u_update (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .ctrl_enable              (ctrl_enable),
    .init_start               (init_start),
    .lookup_valid             (lookup_valid),
    .commit_valid             (commit_valid),
    .commit_pc                (commit_pc),
    .commit_fold              (commit_fold),
    .commit_meta              (commit_meta),
    .commit_taken             (commit_taken),
    .commit_slot              (commit_slot),
    .commit_kind              (commit_kind),
    .commit_branch_mask       (commit_branch_mask),
    .commit_mispredict        (update_mispredict),
    .commit_target            (commit_target),
    .f3_way_changes           (f3_way_changes),
    .f3_way_slot              (f3_way_slot),
    .f3_ittage_changes        (f3_ittage_changes),
    .f3_meta                  (f3_meta),
    .use_alternate_on_new     (use_alternate_on_new),
    .update_stall             (update_stall),
    .init_busy                (init_busy),
    .event_drop               (event_drop),
    .btb_engine_read          (btb_engine_read),
    .btb_engine_write         (btb_engine_write),
    .btb_engine_way           (btb_engine_way),
    .btb_engine_index         (btb_engine_index),
    .btb_engine_write_data    (btb_engine_write_data),
    .btb_engine_read_data     (btb_engine_read_data),
    .tage_engine_read         (tage_engine_read),
    .tage_engine_write        (tage_engine_write),
    .tage_engine_index        (tage_engine_index),
    .tage_engine_write_data   (tage_engine_write_data),
    .tage_engine_read_data    (tage_engine_read_data),
    .sc_engine_read           (sc_engine_read),
    .sc_engine_write          (sc_engine_write),
    .sc_engine_index          (sc_engine_index),
    .sc_engine_write_data     (sc_engine_write_data),
    .sc_engine_read_data      (sc_engine_read_data),
    .ittage_engine_read       (ittage_engine_read),
    .ittage_engine_write      (ittage_engine_write),
    .ittage_engine_index      (ittage_engine_index),
    .ittage_engine_write_data (ittage_engine_write_data),
    .ittage_engine_read_data  (ittage_engine_read_data)
  );

  // Register port front end
  bpu_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  // Control registers and event counters
  bpu_control #(
    .FTQ_DEPTH (FTQ_DEPTH)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .ctrl_enable       (ctrl_enable),
    .init_start        (init_start),
    .init_busy         (init_busy),
    .event_block       (event_block),
    .event_override    (event_override),
    .event_redirect    (event_redirect),
    .event_correction  (event_correction),
    .event_commit      (event_commit),
    .event_stall       (event_stall),
    .event_drop        (event_drop)
  );

endmodule
