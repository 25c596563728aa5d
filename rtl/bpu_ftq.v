// Fetch target queue

module bpu_ftq #(
  parameter FTQ_DEPTH = 32
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // F3 enqueue
  input              enqueue_valid,
  output             enqueue_ready,
  input      [38:1]  enqueue_start,
  input      [38:1]  enqueue_next,
  input              enqueue_taken,
  input      [3:0]   enqueue_slot,
  input              enqueue_has_cond,
  input      [6:0]   enqueue_history_pointer,
  input      [123:0] enqueue_fold,
  input      [3:0]   enqueue_leaving,
  input      [4:0]   enqueue_ras_pointer,
  input      [38:1]  enqueue_ras_top,
  input      [45:0]  enqueue_meta,

  // Redirect and restore
  input              flush,
  input              restore_valid,
  input              restore_boot,
  input              restore_keep,
  input      [4:0]   restore_index,
  input      [31:0]  restore_select,
  input      [31:0]  restore_cond_select,
  output     [38:5]  restore_window,
  output             restore_has_cond,
  output     [6:0]   restore_history_pointer,
  output     [123:0] restore_fold,
  output     [3:0]   restore_leaving,
  output     [4:0]   restore_ras_pointer,
  output     [38:1]  restore_ras_top,

  // Fetch block output
  input      [2:0]   epoch,
  input              fetch_ready,
  output reg         fetch_valid,
  output     [38:0]  fetch_start,
  output     [38:0]  fetch_next,
  output reg         fetch_taken,
  output reg [3:0]   fetch_taken_slot,
  output     [4:0]   fetch_ftq_index,
  output reg [2:0]   fetch_epoch,
  output             fetch_transfer,

  // Commit
  input              commit_request,
  output             commit_valid,
  output     [38:1]  commit_pc,
  output             commit_redirected,
  output     [123:0] commit_fold,
  output     [45:0]  commit_meta
);

  localparam WIDTH = 260;
  localparam integer LAST_ENTRY = FTQ_DEPTH - 1;
  localparam [4:0] LAST = LAST_ENTRY[4:0];

  // Entry fields
  localparam START = 0;
  localparam NEXT = 38;
  localparam TAKEN = 76;
  localparam SLOT = 77;
  localparam HAS_COND = 81;
  localparam HISTORY_POINTER = 82;
  localparam FOLD = 89;
  localparam LEAVING = 213;
  localparam RAS_POINTER = 217;
  localparam RAS_TOP = 222;

  reg  [5:0]               enqueue_pointer;
  reg  [5:0]               fetch_pointer;
  reg  [5:0]               commit_pointer;
  reg                      commit_pending;
  reg  [FTQ_DEPTH-1:0]     commit_select;
  reg  [FTQ_DEPTH-1:0]     redirected;
  wire [FTQ_DEPTH-1:0]     has_cond;
  reg  [38:1]              fetch_start_address;
  reg  [38:1]              fetch_next_address;
  wire [WIDTH-1:0]         enqueue_word;
  wire [WIDTH*FTQ_DEPTH-1:0] entry_bus;
  wire [5:0]               truncated_pointer;
  wire [4:0]               truncated_index;
  wire                     truncated_wrap;
  wire                     truncate;
  wire [5:0]               tail_pointer;
  wire                     full;
  wire                     commit_fire;
  wire [5:0]               commit_next;
  reg  [5:0]               fetch_after;
  reg  [FTQ_DEPTH-1:0]     fetch_after_select;
  wire [5:0]               next_fetch_after;
  wire [5:0]               offered_limit;
  wire                     offered;
  wire                     transfer;
  wire                     hold;
  wire                     drop;
  wire                     next_in_queue;
  wire                     load_queue;
  wire                     load_bypass;
  reg  [WIDTH-1:0]         restore_word;
  reg  [WIDTH-1:0]         commit_word;
  reg  [WIDTH-1:0]         fetch_word;
  integer                  index;

  // Step a pointer with its wrap bit
  function [5:0] increment;
    input [5:0] value;
    begin
      if (value[4:0] == LAST) begin
        increment = {~value[5], 5'd0};
      end else begin
        increment = {value[5], value[4:0] + 5'd1};
      end
    end
  endfunction

  // Store entries behind one clock gate each
  assign enqueue_word = {
    enqueue_ras_top,
    enqueue_ras_pointer,
    enqueue_leaving,
    enqueue_fold,
    enqueue_history_pointer,
    enqueue_has_cond,
    enqueue_slot,
    enqueue_taken,
    enqueue_next,
    enqueue_start
  };

  genvar entry;
  generate
    for (entry = 0; entry < FTQ_DEPTH; entry = entry + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] word;

      bpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enqueue_valid & (enqueue_pointer[4:0] == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= enqueue_word;
      end

      assign entry_bus[WIDTH*entry +: WIDTH] = word;
      assign has_cond[entry] = word[HAS_COND];
    end
  endgenerate

  // Keep the metadata in the register file
  // The read address is the entry that is oldest after this cycle's commit,
  // so its word is on the read port when that entry commits.
  bpu_regfile_32x46 u_meta (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (commit_next[4:0]),
    .read_data     (commit_meta),
    .write_enable  (enqueue_valid),
    .write_address (enqueue_pointer[4:0]),
    .write_data    (enqueue_meta)
  );

  // Read the restore, commit and fetch entries
  always @(*) begin
    restore_word = {WIDTH{1'b0}};
    commit_word = {WIDTH{1'b0}};
    fetch_word = {WIDTH{1'b0}};
    for (index = 0; index < FTQ_DEPTH; index = index + 1) begin
      restore_word = restore_word | ({WIDTH{restore_select[index]}} & entry_bus[WIDTH*index +: WIDTH]);
      commit_word = commit_word | ({WIDTH{commit_select[index]}} & entry_bus[WIDTH*index +: WIDTH]);
      fetch_word = fetch_word | ({WIDTH{fetch_after_select[index]}} & entry_bus[WIDTH*index +: WIDTH]);
    end
  end

  assign restore_window = restore_word[START+37:START+4];
  assign restore_has_cond = |(restore_cond_select[FTQ_DEPTH-1:0] & has_cond);
  assign restore_history_pointer = restore_word[HISTORY_POINTER +: 7];
  assign restore_fold = restore_word[FOLD +: 124];
  assign restore_leaving = restore_word[LEAVING +: 4];
  assign restore_ras_pointer = restore_word[RAS_POINTER +: 5];
  assign restore_ras_top = restore_word[RAS_TOP +: 38];

  assign commit_pc = commit_word[START +: 38];
  assign commit_redirected = |(commit_select & (redirected | ({FTQ_DEPTH{truncate & restore_keep}} & restore_select[FTQ_DEPTH-1:0])));

  // Mark entries that a redirect or a correction named
  // The commit port flags only back-end redirects, and the update must also
  // learn from a predecode correction.
  always @(posedge clk) begin
    if (!rst_n) begin
      redirected <= {FTQ_DEPTH{1'b0}};
    end else begin
      redirected <= (redirected | ({FTQ_DEPTH{truncate & restore_keep}} & restore_select[FTQ_DEPTH-1:0]))
                    & ~({FTQ_DEPTH{enqueue_valid}} & ({{(FTQ_DEPTH-1){1'b0}}, 1'b1} << enqueue_pointer[4:0]));
    end
  end
  assign commit_fold = commit_word[FOLD +: 124];

  // Cut the queue after the redirected entry
  // A kept entry stays, so the new tail is one past it. When that equals
  // the head index, the queue is either full again (the redirect named its
  // youngest entry) or empty (the entry is already committed). An entry
  // that is given up is removed too, so the new tail is the entry itself,
  // and when that equals the head index the queue is empty.
  assign truncated_index = ~restore_keep ? restore_index :
                           (restore_index == LAST) ? 5'd0 : restore_index + 5'd1;
  assign truncated_wrap = (truncated_index > commit_pointer[4:0]) ? commit_pointer[5] :
                          (truncated_index < commit_pointer[4:0]) ? ~commit_pointer[5] :
                          (restore_keep & full ? ~commit_pointer[5] : commit_pointer[5]);
  assign truncated_pointer = {truncated_wrap, truncated_index};
  assign truncate = restore_valid & ~restore_boot;
  assign tail_pointer = truncate ? truncated_pointer : enqueue_pointer;

  // Track occupancy
  assign full = (enqueue_pointer[4:0] == commit_pointer[4:0]) & (enqueue_pointer[5] != commit_pointer[5]);
  assign enqueue_ready = ~full | commit_fire;

  // Retire the oldest entry
  assign commit_fire = commit_pending & (commit_pointer != tail_pointer);
  assign commit_next = commit_fire ? increment(commit_pointer) : commit_pointer;

  assign commit_valid = commit_fire;

  // Accept a commit only for an entry already offered to fetch
  assign offered_limit = truncate ? truncated_pointer : (fetch_valid ? increment(fetch_pointer) : fetch_pointer);
  assign offered = offered_limit != commit_next;

  // Load the fetch output
  // With no block on offer the queue holds nothing unsent, and only an
  // entering block can fill the output. Nothing loads in a flush or in the
  // restore cycle after it.
  assign transfer = fetch_valid & fetch_ready;
  assign hold = fetch_valid & ~fetch_ready;
  assign drop = flush | restore_valid;
  assign next_in_queue = fetch_after != enqueue_pointer;
  assign load_queue = transfer & next_in_queue;
  assign load_bypass = ~load_queue & enqueue_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (drop) begin
      fetch_valid <= 1'b0;
    end else if (!hold) begin
      fetch_valid <= load_queue | enqueue_valid;
    end
  end

  always @(posedge clk) begin
    if (!hold) begin
      if (load_queue) begin
        fetch_start_address <= fetch_word[START +: 38];
        fetch_next_address <= fetch_word[NEXT +: 38];
      end else if (load_bypass) begin
        fetch_start_address <= enqueue_start;
        fetch_next_address <= enqueue_next;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_taken <= 1'b0;
      fetch_taken_slot <= 4'd0;
      fetch_epoch <= 3'd0;
    end else if (!hold) begin
      if (load_queue) begin
        fetch_taken <= fetch_word[TAKEN];
        fetch_taken_slot <= fetch_word[SLOT +: 4];
      end else if (load_bypass) begin
        fetch_taken <= enqueue_taken;
        fetch_taken_slot <= enqueue_slot;
      end
      fetch_epoch <= epoch;
    end
  end

  assign fetch_start = {fetch_start_address, 1'b0};
  assign fetch_next = {fetch_next_address, 1'b0};
  assign fetch_ftq_index = fetch_pointer[4:0];
  assign fetch_transfer = transfer;

  // Move the pointers
  // The entry after the one on offer and the oldest entry keep decoded
  // selects in flops for the fetch and commit reads.
  assign next_fetch_after = truncate ? increment(truncated_pointer) : (transfer ? increment(fetch_after) : fetch_after);

  always @(posedge clk) begin
    if (!rst_n) begin
      enqueue_pointer <= 6'd0;
      fetch_pointer <= 6'd0;
      fetch_after <= 6'd1;
      fetch_after_select <= {{(FTQ_DEPTH-1){1'b0}}, 1'b1} << 1;
      commit_pointer <= 6'd0;
      commit_select <= {{(FTQ_DEPTH-1){1'b0}}, 1'b1};
      commit_pending <= 1'b0;
    end else begin
      commit_pointer <= commit_next;
      commit_select <= {{(FTQ_DEPTH-1){1'b0}}, 1'b1} << commit_next[4:0];
      commit_pending <= commit_request & offered;
      fetch_after <= next_fetch_after;
      fetch_after_select <= {{(FTQ_DEPTH-1){1'b0}}, 1'b1} << next_fetch_after[4:0];
      if (truncate) begin
        enqueue_pointer <= truncated_pointer;
        fetch_pointer <= truncated_pointer;
      end else begin
        if (enqueue_valid) begin
          enqueue_pointer <= increment(enqueue_pointer);
        end
        if (transfer) begin
          fetch_pointer <= fetch_after;
        end
      end
    end
  end

endmodule
