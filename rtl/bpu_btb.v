// Main BTB

module bpu_btb (
  input          clk,
  input          rst_n,
  input          scan_en,

  // F1 lookup
  input          lookup_valid,
  input  [38:1]  lookup_pc,

  // F2 block
  input          pipe_advance,
  input  [38:1]  f2_pc,
  input  [38:1]  f2_pred_next,

  // F2 way fields for the direction tables
  output [3:0]   f2_way_hit,
  output [15:0]  f2_way_slot,
  output [11:0]  f2_way_kind,

  // F3 way results
  output [3:0]   f3_way_hit,
  output [15:0]  f3_way_slot,
  output [11:0]  f3_way_kind,
  output [151:0] f3_way_target,
  output [3:0]   f3_way_after_start,
  output [3:0]   f3_way_target_eq_pred,

  // Update engine port
  input          init_busy,
  input          engine_read,
  input          engine_write,
  input  [3:0]   engine_way,
  input  [7:0]   engine_index,
  input  [63:0]  engine_write_data,
  output [255:0] engine_read_data
);

  // Row fields
  localparam VALID = 63;
  localparam TAG_HIGH = 62;
  localparam TAG_LOW = 45;
  localparam SLOT_HIGH = 44;
  localparam SLOT_LOW = 41;
  localparam KIND_HIGH = 40;
  localparam KIND_LOW = 38;
  localparam TARGET_HIGH = 37;

  wire [7:0]   lookup_index;
  wire         engine_grant;
  wire [3:0]   way_enable;
  wire [3:0]   way_write;
  wire [7:0]   macro_index;
  wire [255:0] row;
  wire [17:0]  f2_tag;
  wire [3:0]   way_hit;
  wire [3:0]   way_after_start;
  wire [3:0]   way_target_eq_pred;
  wire [191:0] f2_result;
  wire [191:0] f2_or_held;
  wire         hold_clk;
  wire         stage_clk;

  reg          fresh;
  reg          forced_miss;
  reg  [191:0] held_result;
  reg  [191:0] f3_result;

  // Hash the set index
  assign lookup_index = lookup_pc[12:5] ^ lookup_pc[20:13];

  // Share the port with the engine
  // Initialization takes the port from prediction, while an update only
  // uses cycles in which no lookup is issued.
  assign engine_grant = init_busy | ~lookup_valid;
  assign macro_index = engine_grant ? engine_index : lookup_index;

  assign way_enable = {4{lookup_valid | init_busy | engine_read}} | {4{engine_write}} & engine_way;
  assign way_write = {4{engine_grant & engine_write}} & engine_way;

  // Way macros
  bpu_sram_256x64 u_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .address    (macro_index),
    .write_data (engine_write_data),
    .read_data  (row[63:0])
  );

  bpu_sram_256x64 u_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .address    (macro_index),
    .write_data (engine_write_data),
    .read_data  (row[127:64])
  );

  bpu_sram_256x64 u_way2 (
    .clk        (clk),
    .enable     (way_enable[2]),
    .write      (way_write[2]),
    .address    (macro_index),
    .write_data (engine_write_data),
    .read_data  (row[191:128])
  );

  bpu_sram_256x64 u_way3 (
    .clk        (clk),
    .enable     (way_enable[3]),
    .write      (way_write[3]),
    .address    (macro_index),
    .write_data (engine_write_data),
    .read_data  (row[255:192])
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

  // Compare every way
  assign f2_tag = f2_pc[30:13] ^ {f2_pc[38:31], 10'b0};

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_compare
      wire [63:0] way_row;
      wire [47:0] way_f3;

      assign way_row = row[64 * way + 63:64 * way];
      assign way_hit[way] = way_row[VALID] & ~forced_miss & way_row[TAG_HIGH:TAG_LOW] == f2_tag;
      assign way_after_start[way] = way_row[SLOT_HIGH:SLOT_LOW] >= f2_pc[4:1];
      assign way_target_eq_pred[way] = way_row[TARGET_HIGH:0] == f2_pred_next;

      assign f2_way_slot[4 * way + 3:4 * way] = way_row[SLOT_HIGH:SLOT_LOW];
      assign f2_way_kind[3 * way + 2:3 * way] = way_row[KIND_HIGH:KIND_LOW];

      assign f2_result[48 * way + 47:48 * way] = {
        way_row[TARGET_HIGH:0],
        way_row[KIND_HIGH:KIND_LOW],
        way_row[SLOT_HIGH:SLOT_LOW],
        way_target_eq_pred[way],
        way_after_start[way],
        way_hit[way]
      };

      assign way_f3 = f3_result[48 * way + 47:48 * way];
      assign f3_way_hit[way] = way_f3[0];
      assign f3_way_after_start[way] = way_f3[1];
      assign f3_way_target_eq_pred[way] = way_f3[2];
      assign f3_way_slot[4 * way + 3:4 * way] = way_f3[6:3];
      assign f3_way_kind[3 * way + 2:3 * way] = way_f3[9:7];
      assign f3_way_target[38 * way + 37:38 * way] = way_f3[47:10];
    end
  endgenerate

  assign f2_way_hit = way_hit;

  // Hold the compare results while F2 waits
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

endmodule
