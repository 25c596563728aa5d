// Micro-BTB

module bpu_ubtb (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          enable,

  // F1 lookup
  input  [38:1]  lookup_pc,
  input  [3:0]   lookup_groups_ones,
  input          lookup_fire,
  output         pred_hit,
  output [4:0]   pred_entry,
  output         pred_taken,
  output [3:0]   pred_slot,
  output [2:0]   pred_kind,
  output         pred_has_cond,
  output [38:1]  pred_next,
  output [3:0]   pred_groups_ones,

  // F3 training
  input          train_valid,
  input          train_hit,
  input  [4:0]   train_entry,
  input  [38:1]  train_pc,
  input          train_taken,
  input  [3:0]   train_slot,
  input  [2:0]   train_kind,
  input          train_has_cond,
  input  [38:1]  train_target
);

  localparam ENTRIES = 32;
  localparam TAG_BITS = 20;
  localparam FIELD_BITS = 51;
  localparam PAYLOAD_BITS = TAG_BITS + FIELD_BITS;

  reg  [ENTRIES-1:0]            valid;
  reg  [ENTRIES-2:0]            tree;
  wire [ENTRIES-1:0]            hit;
  wire [ENTRIES*FIELD_BITS-1:0] field_bus;
  wire [ENTRIES-1:0]            write_select;
  wire [PAYLOAD_BITS-1:0]       write_payload;
  wire [4:0]                    write_entry;
  wire [TAG_BITS-1:0]           lookup_tag;
  wire [38:5]                   next_window;
  wire                          touch_valid;
  wire [4:0]                    touch_entry;
  reg  [FIELD_BITS-1:0]         selected;
  reg  [4:0]                    hit_entry;
  reg  [4:0]                    victim;
  reg  [ENTRIES-2:0]            touched_tree;
  integer                       index;
  integer                       victim_level;
  integer                       touch_level;
  integer                       victim_node;
  integer                       touch_node;
  wire [4:0]                    group_carry;
  wire [3:0]                    fall_groups_ones;
  wire [3:0]                    train_groups_ones;

  // Tag on the slot and low window bits of the block start
  assign lookup_tag = lookup_pc[20:1];

  // Entries
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire                    entry_clk;
      reg  [PAYLOAD_BITS-1:0] payload;

      bpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        payload <= write_payload;
      end

      assign hit[entry] = valid[entry] & enable & (payload[PAYLOAD_BITS-1:FIELD_BITS] == lookup_tag);
      assign field_bus[FIELD_BITS*entry +: FIELD_BITS] = payload[FIELD_BITS-1:0];
    end
  endgenerate

  // Select the hit entry
  always @(*) begin
    selected = {FIELD_BITS{1'b0}};
    hit_entry = 5'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      selected = selected | ({FIELD_BITS{hit[index]}} & field_bus[FIELD_BITS*index +: FIELD_BITS]);
      hit_entry = hit_entry | ({5{hit[index]}} & index[4:0]);
    end
  end

  assign pred_hit = |hit;
  assign pred_entry = hit_entry;
  assign pred_taken = selected[50];
  assign pred_slot = selected[49:46];
  assign pred_kind = selected[45:43];
  assign pred_has_cond = selected[42];

  // Add one to the window group by group
  // Each 8-bit group of pc[36:5] comes with a registered all-ones flag. The
  // carry into a group is then a small AND, and no chain is longer than a group.
  assign group_carry[0] = 1'b1;
  assign group_carry[1] = lookup_groups_ones[0];
  assign group_carry[2] = &lookup_groups_ones[1:0];
  assign group_carry[3] = &lookup_groups_ones[2:0];
  assign group_carry[4] = &lookup_groups_ones[3:0];

  assign next_window[12:5] = lookup_pc[12:5] + {7'd0, group_carry[0]};
  assign next_window[20:13] = lookup_pc[20:13] + {7'd0, group_carry[1]};
  assign next_window[28:21] = lookup_pc[28:21] + {7'd0, group_carry[2]};
  assign next_window[36:29] = lookup_pc[36:29] + {7'd0, group_carry[3]};
  assign next_window[38:37] = lookup_pc[38:37] + {1'b0, group_carry[4]};

  // Pick the next address
  assign pred_next = pred_taken ? selected[37:0] : {next_window, 4'b0000};

  // Flag the all-ones groups of the next address
  // Each entry keeps the flags of its target. Those of the fall-through
  // window follow from pc.
  assign fall_groups_ones[0] = lookup_pc[12:5] == 8'hfe;
  assign fall_groups_ones[1] = group_carry[1] ? (lookup_pc[20:13] == 8'hfe) : (&lookup_pc[20:13]);
  assign fall_groups_ones[2] = group_carry[2] ? (lookup_pc[28:21] == 8'hfe) : (&lookup_pc[28:21]);
  assign fall_groups_ones[3] = group_carry[3] ? (lookup_pc[36:29] == 8'hfe) : (&lookup_pc[36:29]);

  assign pred_groups_ones = pred_taken ? selected[41:38] : fall_groups_ones;

  // Find the replacement victim
  always @(*) begin
    victim_node = 0;
    victim = 5'd0;
    for (victim_level = 0; victim_level < 5; victim_level = victim_level + 1) begin
      victim[4 - victim_level] = tree[victim_node];
      victim_node = 2 * victim_node + 1 + tree[victim_node];
    end
  end

  // Write a trained entry
  assign write_entry = train_hit ? train_entry : victim;
  assign train_groups_ones = {&train_target[36:29], &train_target[28:21], &train_target[20:13], &train_target[12:5]};
  assign write_payload = {train_pc[20:1], train_taken, train_slot, train_kind, train_has_cond, train_groups_ones, train_target};

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_select
      assign write_select[entry] = train_valid & (write_entry == entry);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {ENTRIES{1'b0}};
    end else begin
      valid <= valid | write_select;
    end
  end

  // Point the tree away from the used entry
  assign touch_valid = train_valid | (lookup_fire & pred_hit);
  assign touch_entry = train_valid ? write_entry : hit_entry;

  always @(*) begin
    touched_tree = tree;
    touch_node = 0;
    for (touch_level = 0; touch_level < 5; touch_level = touch_level + 1) begin
      touched_tree[touch_node] = ~touch_entry[4 - touch_level];
      touch_node = 2 * touch_node + 1 + touch_entry[4 - touch_level];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tree <= {(ENTRIES-1){1'b0}};
    end else if (touch_valid) begin
      tree <= touched_tree;
    end
  end

endmodule
