// Indirect target tables

module bpu_ittage (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ittage_enable,

  // F1 lookup, fold bits [115:76] of the history
  input          lookup_valid,
  input  [38:1]  lookup_pc,
  input  [39:0]  lookup_fold,

  // F2 block
  input          pipe_advance,
  input  [38:1]  f2_pred_next,

  // F3 results
  output         f3_ittage_hit,
  output [38:1]  f3_ittage_target,
  output         f3_ittage_target_eq_pred,
  output         f3_ittage_changes,

  // Update engine port, two macros
  input          init_busy,
  input          engine_read,
  input  [1:0]   engine_write,
  input  [15:0]  engine_index,
  input  [127:0] engine_write_data,
  output [127:0] engine_read_data
);

  // Row fields
  localparam VALID = 63;
  localparam USEFUL = 62;
  localparam CONFIDENCE_HIGH = 61;
  localparam CONFIDENCE_LOW = 60;
  localparam TAG_HIGH = 59;
  localparam TAG_LOW = 38;
  localparam TARGET_HIGH = 37;

  wire [15:0]  lookup_index;
  wire [43:0]  lookup_tag;
  wire         engine_grant;
  wire [1:0]   table_enable;
  wire [1:0]   table_write;
  wire [127:0] row;
  wire         tag_clk;
  wire [1:0]   hit;
  wire [1:0]   target_eq_pred;
  wire [1:0]   confident;
  wire         provider_long;
  wire [40:0]  f2_result;
  wire [40:0]  f2_or_held;
  wire         hold_clk;
  wire         stage_clk;

  reg          fresh;
  reg          forced_miss;
  reg  [43:0]  f2_tag;
  reg  [40:0]  held_result;
  reg  [40:0]  f3_result;

  // Hash the row indices
  assign lookup_index[7:0] = lookup_pc[12:5] ^ lookup_pc[20:13] ^ lookup_fold[7:0];
  assign lookup_index[15:8] = lookup_pc[12:5] ^ lookup_pc[20:13] ^ lookup_fold[27:20];

  // Hash the tags
  assign lookup_tag[21:0] = {lookup_pc[26:17] ^ lookup_pc[36:27], lookup_pc[16:5] ^ lookup_fold[19:8]};
  assign lookup_tag[43:22] = {lookup_pc[26:17] ^ lookup_pc[36:27], lookup_pc[16:5] ^ lookup_fold[39:28]};

  // Share the ports with the engine
  assign engine_grant = init_busy | ~lookup_valid;
  assign table_enable = {2{lookup_valid | init_busy | engine_read}} | engine_write;
  assign table_write = {2{engine_grant}} & engine_write;

  // Target tables
  bpu_sram_256x64 u_table1 (
    .clk        (clk),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (engine_grant ? engine_index[7:0] : lookup_index[7:0]),
    .write_data (engine_write_data[63:0]),
    .read_data  (row[63:0])
  );

  bpu_sram_256x64 u_table2 (
    .clk        (clk),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (engine_grant ? engine_index[15:8] : lookup_index[15:8]),
    .write_data (engine_write_data[127:64]),
    .read_data  (row[127:64])
  );

  assign engine_read_data = row;

  // Track fresh read data
  always @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      forced_miss <= 1'b1;
    end else begin
      fresh <= lookup_valid;
      forced_miss <= init_busy;
    end
  end

  // Move the tags to F2
  bpu_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk) begin
    f2_tag <= lookup_tag;
  end

  // Compare both tables
  genvar level;
  generate
    for (level = 0; level < 2; level = level + 1) begin : g_table
      wire [63:0] entry;

      assign entry = row[64 * level + 63:64 * level];
      assign hit[level] = ittage_enable & ~forced_miss & entry[VALID] &
        entry[TAG_HIGH:TAG_LOW] == f2_tag[22 * level + 21:22 * level];
      assign target_eq_pred[level] = entry[TARGET_HIGH:0] == f2_pred_next;
      assign confident[level] = entry[USEFUL] & entry[CONFIDENCE_HIGH:CONFIDENCE_LOW] == 2'd3;
    end
  endgenerate

  // Take the longer table on a double hit
  // A correct target changes the provider row unless its confidence is
  // saturated and its useful bit is set.
  assign provider_long = hit[1];
  assign f2_result[0] = |hit;
  assign f2_result[1] = provider_long ? target_eq_pred[1] : target_eq_pred[0];
  assign f2_result[2] = provider_long ? ~confident[1] : hit[0] & ~confident[0];
  assign f2_result[40:3] = provider_long ? row[64 + TARGET_HIGH:64] : row[TARGET_HIGH:0];

  // Hold the results while F2 waits
  bpu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    held_result <= f2_result;
  end

  assign f2_or_held = fresh ? f2_result : held_result;

  // Load F3
  bpu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pipe_advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    f3_result <= f2_or_held;
  end

  assign f3_ittage_hit = f3_result[0];
  assign f3_ittage_target_eq_pred = f3_result[1];
  assign f3_ittage_changes = f3_result[2];
  assign f3_ittage_target = f3_result[40:3];

endmodule
