// Statistical corrector

module bpu_sc (
  input          clk,
  input          rst_n,
  input          sc_enable,

  // F1 lookup, fold bits [123:116] of the history
  input          lookup_valid,
  input  [38:1]  lookup_pc,
  input  [7:0]   lookup_fold,

  // F2 candidate directions per way
  output [31:0]  f2_way_sc_ge,
  output [3:0]   f2_way_sc_max,
  output [3:0]   f2_way_sc_min,

  // Update engine port
  input          init_busy,
  input          engine_read,
  input          engine_write,
  input  [7:0]   engine_index,
  input  [31:0]  engine_write_data,
  output [31:0]  engine_read_data
);

  wire [7:0]  lookup_index;
  wire        engine_grant;
  wire        table_enable;
  wire        table_write;
  wire [31:0] row;
  wire        active;

  reg         forced_miss;

  // Hash the row index
  assign lookup_index = lookup_pc[12:5] ^ lookup_pc[20:13] ^ lookup_fold;

  // Share the port with the engine
  assign engine_grant = init_busy | ~lookup_valid;
  assign table_enable = lookup_valid | init_busy | engine_read | engine_write;
  assign table_write = engine_grant & engine_write;

  bpu_sram_256x32 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (engine_grant ? engine_index : lookup_index),
    .write_data (engine_write_data),
    .read_data  (row)
  );

  assign engine_read_data = row;

  // Track lookups made during initialization
  always @(posedge clk) begin
    if (!rst_n) begin
      forced_miss <= 1'b1;
    end else begin
      forced_miss <= init_busy;
    end
  end

  assign active = sc_enable & ~forced_miss;

  // Compare each counter with every candidate threshold
  // Candidate v is a provider counter of value v. Its threshold is
  // 8 * (7 - 2v), so only the counter bits above bit 2 take part. The
  // compare uses the counter with its sign bit inverted, which is its
  // value plus 128.
  genvar way;
  genvar value;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire [7:0] counter;
      wire [4:0] biased;

      assign counter = row[8 * way + 7:8 * way];
      assign biased = {~counter[7], counter[6:3]};
      assign f2_way_sc_max[way] = active & counter == 8'h7f;
      assign f2_way_sc_min[way] = active & counter == 8'h80;

      for (value = 0; value < 8; value = value + 1) begin : g_value
        localparam [4:0] LIMIT = 23 - 2 * value;
        localparam TAGE_TAKEN = value >= 4;

        assign f2_way_sc_ge[8 * way + value] = active ? biased >= LIMIT : TAGE_TAKEN;
      end
    end
  endgenerate

endmodule
