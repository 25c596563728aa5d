// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int EXTRA_BITS = 256;
  localparam real PERIOD_NS = 10.0;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  int length [CHAINS];
  int longest = 0;
  int total_cycles;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  bit pattern [CHAINS][$];
  int seed = 1;
  int cycle = 0;
  bit failed = 0;

  // Hold every functional input low, and both resets released
  sirente_bpu dut (
    .clk                   (clk),
    .rst_n                 (1'b1),
    .reg_clk               (reg_clk),
    .reg_rst_n             (1'b1),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .fetch_valid           (),
    .fetch_ready           (1'b0),
    .fetch_start           (),
    .fetch_next            (),
    .fetch_taken           (),
    .fetch_taken_slot      (),
    .fetch_ftq_index       (),
    .fetch_epoch           (),
    .fetch_pd_valid        (1'b0),
    .fetch_pd_ftq_index    (5'd0),
    .fetch_pd_epoch        (3'd0),
    .fetch_pd_slot         (4'd0),
    .fetch_pd_kind         (3'd0),
    .fetch_pd_target       (39'd0),
    .be_redirect_valid     (1'b0),
    .be_redirect_ftq_index (5'd0),
    .be_redirect_slot      (4'd0),
    .be_redirect_kind      (3'd0),
    .be_redirect_taken     (1'b0),
    .be_redirect_keep      (1'b0),
    .be_redirect_target    (39'd0),
    .be_commit_valid       (1'b0),
    .be_commit_taken       (1'b0),
    .be_commit_slot        (4'd0),
    .be_commit_kind        (3'd0),
    .be_commit_branch_mask (16'd0),
    .be_commit_mispredict  (1'b0),
    .be_commit_target      (39'd0),
    .reg_req               (1'b0),
    .reg_write             (1'b0),
    .reg_addr              (6'd0),
    .reg_wdata             (32'd0),
    .reg_ack               (),
    .reg_rdata             ()
  );

  // Run both clocks in phase at the shift rate
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  initial begin
    // Read each chain's flop count
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    total_cycles = longest + EXTRA_BITS;
    $display("shifting %0d cycles, longest chain %0d flops, seed %0d", total_cycles, longest, seed);

    // Draw a random pattern for every chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < total_cycles; bit_index++) begin
        pattern[chain].push_back($urandom_range(0, 1));
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
  end

  // Drive the next bit on the falling edge and compare what comes out
  always @(negedge clk) begin
    if (cycle >= total_cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %5d flops, %4d bits compared, %0d wrong, %0d unknown",
                 chain, length[chain], checked[chain], mismatches[chain], unknowns[chain]);
        if (checked[chain] < EXTRA_BITS || mismatches[chain] > 0 || unknowns[chain] > 0) failed = 1;
      end
      if (failed) begin
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      $display("SCAN SHIFT PASS");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      // The bit driven length cycles ago is at the output now
      automatic int source = cycle - length[chain];
      if (source >= 0) begin
        automatic logic expected = pattern[chain][source] ^ length[chain][0];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          if (unknowns[chain] == 0) $display("chain %0d: scan_out unknown at cycle %0d", chain, cycle);
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) $display("chain %0d: scan_out %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
          mismatches[chain]++;
        end
      end
      scan_in[chain] <= pattern[chain][cycle];
    end
    if (cycle % 500 == 0) $display("cycle %0d", cycle);
    cycle++;
  end

endmodule
