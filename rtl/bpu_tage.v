// TAGE direction tables

module bpu_tage (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          tage_enable,
  input          use_alternate_on_new,

  // F1 lookup, fold bits [75:0] of the history
  input          lookup_valid,
  input  [38:1]  lookup_pc,
  input  [75:0]  lookup_fold,

  // F2 inputs from the BTB and the corrector
  input          pipe_advance,
  input  [3:0]   f2_way_hit,
  input  [15:0]  f2_way_slot,
  input  [11:0]  f2_way_kind,
  input  [31:0]  f2_way_sc_ge,
  input  [3:0]   f2_way_sc_max,
  input  [3:0]   f2_way_sc_min,

  // F3 results
  output [3:0]   f3_way_taken,
  output [3:0]   f3_way_changes,

  // Update engine port, five macros
  input          init_busy,
  input          engine_read,
  input  [4:0]   engine_write,
  input  [39:0]  engine_index,
  input  [287:0] engine_write_data,
  output [287:0] engine_read_data
);

  wire [39:0]  lookup_index;
  wire [43:0]  lookup_tag;
  wire         engine_grant;
  wire [4:0]   table_enable;
  wire [4:0]   table_write;
  wire [287:0] row;
  wire [31:0]  base_row;
  wire         tag_clk;
  wire [3:0]   way_taken;
  wire [3:0]   way_quiet;
  wire [3:0]   way_changes;
  wire [7:0]   f2_result;
  wire [7:0]   f2_or_held;
  wire         hold_clk;
  wire         stage_clk;

  reg          fresh;
  reg          forced_miss;
  reg  [43:0]  f2_tag;
  reg  [7:0]   held_result;
  reg  [7:0]   f3_result;

  // Hash the row indices
  // Every index is the same two address bytes folded with the history of
  // its table, two XOR levels in front of the macro address.
  assign lookup_index[7:0] = lookup_pc[12:5] ^ lookup_pc[20:13] ^ lookup_fold[7:0];
  assign lookup_index[15:8] = lookup_pc[12:5] ^ lookup_pc[20:13] ^ lookup_fold[26:19];
  assign lookup_index[23:16] = lookup_pc[12:5] ^ lookup_pc[20:13] ^ lookup_fold[45:38];
  assign lookup_index[31:24] = lookup_pc[12:5] ^ lookup_pc[20:13] ^ lookup_fold[64:57];
  assign lookup_index[39:32] = lookup_pc[12:5] ^ lookup_pc[20:13];

  // Hash the tags
  assign lookup_tag[10:0] = lookup_pc[15:5] ^ lookup_pc[26:16] ^ lookup_fold[18:8];
  assign lookup_tag[21:11] = lookup_pc[15:5] ^ lookup_pc[26:16] ^ lookup_fold[37:27];
  assign lookup_tag[32:22] = lookup_pc[15:5] ^ lookup_pc[26:16] ^ lookup_fold[56:46];
  assign lookup_tag[43:33] = lookup_pc[15:5] ^ lookup_pc[26:16] ^ lookup_fold[75:65];

  // Share the ports with the engine
  assign engine_grant = init_busy | ~lookup_valid;
  assign table_enable = {5{lookup_valid | init_busy | engine_read}} | engine_write;
  assign table_write = {5{engine_grant}} & engine_write;

  // Tagged tables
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

  bpu_sram_256x64 u_table3 (
    .clk        (clk),
    .enable     (table_enable[2]),
    .write      (table_write[2]),
    .address    (engine_grant ? engine_index[23:16] : lookup_index[23:16]),
    .write_data (engine_write_data[191:128]),
    .read_data  (row[191:128])
  );

  bpu_sram_256x64 u_table4 (
    .clk        (clk),
    .enable     (table_enable[3]),
    .write      (table_write[3]),
    .address    (engine_grant ? engine_index[31:24] : lookup_index[31:24]),
    .write_data (engine_write_data[255:192]),
    .read_data  (row[255:192])
  );

  // Bimodal base
  bpu_sram_256x32 u_base (
    .clk        (clk),
    .enable     (table_enable[4]),
    .write      (table_write[4]),
    .address    (engine_grant ? engine_index[39:32] : lookup_index[39:32]),
    .write_data (engine_write_data[287:256]),
    .read_data  (base_row)
  );

  assign row[287:256] = base_row;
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

  // Select provider and alternate for each way
  // The corrector has already compared its counter with the threshold of
  // every counter value, so each table only selects its own candidate.
  genvar way;
  genvar level;
  genvar position;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire [3:0]  hit;
      wire [3:0]  useful;
      wire [3:0]  unsure;
      wire [3:0]  own;
      wire [3:0]  counter_taken;
      wire [3:0]  saturated_taken;
      wire [3:0]  saturated_not_taken;
      wire [7:0]  candidate;
      wire [3:0]  base_candidate;
      wire [3:0]  way_slot;
      wire [15:0] slot_own;
      wire [15:0] slot_taken;
      wire [15:0] slot_saturated;
      wire        base_own;
      wire        base_taken;
      wire        base_saturated;
      wire [3:0]  provider;
      wire [3:0]  rest;
      wire [3:0]  alternate;
      wire        provider_is_base;
      wire        alternate_is_base;
      wire        use_alternate;
      wire        provider_own;
      wire        provider_taken;
      wire        alternate_own;
      wire        alternate_taken;
      wire        used_taken;
      wire        final_taken;
      wire        provider_saturated;
      wire        useful_change;
      wire        corrector_change;

      assign candidate = f2_way_sc_ge[8 * way + 7:8 * way];
      assign base_candidate = candidate[5:2];

      // Check the entry of this way in each table
      for (level = 0; level < 4; level = level + 1) begin : g_table
        wire [15:0] entry;
        wire [2:0]  counter;

        assign entry = row[64 * level + 16 * way + 15:64 * level + 16 * way];
        assign counter = entry[13:11];
        assign hit[level] = tage_enable & ~forced_miss & entry[15] & entry[10:0] == f2_tag[11 * level + 10:11 * level];
        assign useful[level] = entry[14];
        assign unsure[level] = counter == 3'd3 | counter == 3'd4;
        assign own[level] = candidate[counter];
        assign counter_taken[level] = counter[2];
        assign saturated_taken[level] = counter == 3'd7;
        assign saturated_not_taken[level] = counter == 3'd0;
      end

      // Pick the base counter of the way's slot
      // Every slot's candidate is formed first, because the slot comes from
      // the BTB macros on the far side and arrives last.
      for (position = 0; position < 16; position = position + 1) begin : g_base
        wire [1:0] counter;

        assign counter = base_row[2 * position + 1:2 * position];
        assign slot_own[position] = base_candidate[counter];
        assign slot_taken[position] = counter[1];
        assign slot_saturated[position] = counter == 2'd3 | counter == 2'd0;
      end

      assign way_slot = f2_way_slot[4 * way + 3:4 * way];
      assign base_own = slot_own[way_slot];
      assign base_taken = slot_taken[way_slot];
      assign base_saturated = slot_saturated[way_slot];

      // Provider is the longest hit, alternate the next one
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

      // Use the alternate while the provider is new
      assign use_alternate = use_alternate_on_new & |(provider & unsure & ~useful);
      assign provider_own = |(provider & own) | provider_is_base & base_own;
      assign provider_taken = |(provider & counter_taken) | provider_is_base & base_taken;
      assign alternate_own = |(alternate & own) | alternate_is_base & base_own;
      assign alternate_taken = |(alternate & counter_taken) | alternate_is_base & base_taken;
      assign used_taken = use_alternate ? alternate_taken : provider_taken;
      assign final_taken = use_alternate ? alternate_own : provider_own;

      // Only conditional branches take the predicted direction
      assign way_taken[way] = final_taken | f2_way_kind[3 * way + 2:3 * way] != 3'd1;

      // Find whether a correct outcome would change a row
      // Both saturated bimodal values share one flag, and the counter's own
      // direction tells them apart.
      assign provider_saturated = final_taken ?
        |(provider & saturated_taken) | provider_is_base & base_saturated & base_taken :
        |(provider & saturated_not_taken) | provider_is_base & base_saturated & ~base_taken;
      assign useful_change = ~provider_is_base & alternate_taken != provider_taken &
        |(provider & useful) != (provider_taken == final_taken);
      assign corrector_change = final_taken != used_taken &
        ~(final_taken ? f2_way_sc_max[way] : f2_way_sc_min[way]);
      assign way_quiet[way] = provider_saturated & ~useful_change & ~corrector_change;
    end
  endgenerate

  // Mark the conditional branches that train even when correct
  assign way_changes = f2_way_hit & ~way_quiet & {
    f2_way_kind[11:9] == 3'd1,
    f2_way_kind[8:6] == 3'd1,
    f2_way_kind[5:3] == 3'd1,
    f2_way_kind[2:0] == 3'd1
  };

  assign f2_result = {way_changes, way_taken};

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

  assign f3_way_taken = f3_result[3:0];
  assign f3_way_changes = f3_result[7:4];

endmodule
