// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 700;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        fetch_ready = 1'b1;
  logic        be_redirect_valid = 1'b0;
  logic [38:0] be_redirect_target = 39'h0;
  logic        reg_req = 1'b0;
  logic [5:0]  reg_addr = 6'd0;

  wire         fetch_valid;
  wire         fetch_taken;
  wire [4:0]   fetch_ftq_index;
  wire [2:0]   fetch_epoch;
  wire         reg_ack;

  // Hold the remaining inputs at known values
  sirente_bpu dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .scan_en               (1'b0),
    .scan_in               (12'd0),
    .scan_out              (),
    .fetch_valid           (fetch_valid),
    .fetch_ready           (fetch_ready),
    .fetch_start           (),
    .fetch_next            (),
    .fetch_taken           (fetch_taken),
    .fetch_taken_slot      (),
    .fetch_ftq_index       (fetch_ftq_index),
    .fetch_epoch           (fetch_epoch),
    .fetch_pd_valid        (1'b0),
    .fetch_pd_ftq_index    (5'd0),
    .fetch_pd_epoch        (3'd0),
    .fetch_pd_slot         (4'd0),
    .fetch_pd_kind         (3'd0),
    .fetch_pd_target       (39'd0),
    .be_redirect_valid     (be_redirect_valid),
    .be_redirect_ftq_index (5'd0),
    .be_redirect_slot      (4'd0),
    .be_redirect_kind      (3'd0),
    .be_redirect_taken     (1'b0),
    .be_redirect_keep      (1'b1),
    .be_redirect_target    (be_redirect_target),
    .be_commit_valid       (1'b0),
    .be_commit_taken       (1'b0),
    .be_commit_slot        (4'd0),
    .be_commit_kind        (3'd0),
    .be_commit_branch_mask (16'd0),
    .be_commit_mispredict  (1'b0),
    .be_commit_target      (39'd0),
    .reg_req               (reg_req),
    .reg_write             (1'b0),
    .reg_addr              (reg_addr),
    .reg_wdata             (32'd0),
    .reg_ack               (reg_ack),
    .reg_rdata             ()
  );

  // Run clk at 850 MHz and reg_clk at 100 MHz, out of phase
  always #0.588 clk = ~clk;
  initial begin
    #3.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Watch the control outputs once both resets are released
  localparam int WATCHED = 5;
  string names [WATCHED] = '{"fetch_valid", "fetch_taken", "reg_ack", "fetch_ftq_index", "fetch_epoch"};
  int unknown_cycles [WATCHED] = '{default: 0};
  bit watching = 0;
  int cycle = 0;
  int blocks = 0;

  always @(negedge clk) begin
    cycle++;
    if (fetch_valid === 1'b1 && fetch_ready) blocks++;
    if (watching) begin
      automatic bit [WATCHED-1:0] unknown = {$isunknown(fetch_epoch), $isunknown(fetch_ftq_index),
                                              $isunknown(reg_ack), $isunknown(fetch_taken), $isunknown(fetch_valid)};
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) $display("%s is unknown at cycle %0d", names[index], cycle);
          unknown_cycles[index]++;
        end
      end
    end
  end

  initial begin
    // Hold both resets from an unknown start
    $display("resets held for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1;
    $display("resets released at cycle %0d", cycle);

    // Redirect once the tables are cleared, then fetch with stalls
    repeat (300) @(negedge clk);
    be_redirect_target = 39'h12_3456_7890;
    be_redirect_valid = 1'b1;
    @(negedge clk);
    be_redirect_valid = 1'b0;
    $display("redirect at cycle %0d", cycle);
    for (int step = 0; step < 200; step++) begin
      fetch_ready = (step % 7) != 3;
      @(negedge clk);
    end
    fetch_ready = 1'b1;

    // Read a register through the port
    @(negedge reg_clk);
    reg_req = 1'b1;
    $display("register read at cycle %0d", cycle);
    fork
      begin
        wait (reg_ack === 1'b1);
        @(negedge reg_clk);
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
        $display("register read done at cycle %0d", cycle);
      end
      begin
        repeat (40) @(negedge reg_clk);
        $display("register read not acknowledged");
      end
    join_any
    disable fork;
    while (cycle < RUN_CYCLES) @(negedge clk);

    // Report each output
    begin
      automatic bit failed = 0;
      $display("%0d fetch blocks taken", blocks);
      for (int index = 0; index < WATCHED; index++) begin
        $display("%s unknown in %0d cycles", names[index], unknown_cycles[index]);
        if (unknown_cycles[index] > 0) failed = 1;
      end
      if (failed) begin
        $display("XPROP FAIL");
        $fatal(1);
      end
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
