// Register port front end

module bpu_reg_port (
  input             reg_clk,
  input             reg_rst_n,
  input             scan_en,

  // External four-phase port
  input             reg_req,
  input             reg_write,
  input      [5:0]  reg_addr,
  input      [31:0] reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,

  // Request toward bpu_control, held stable while request_level is 1
  output reg        request_level,
  output reg        request_write,
  output reg [5:0]  request_address,
  output reg [31:0] request_wdata,

  // Answer from bpu_control (clk domain), read_data stable while acknowledge_level is 1
  input             acknowledge_level,
  input      [31:0] read_data
);

  wire       acknowledge_sync;
  reg  [1:0] settle_count;
  wire       settled;
  wire       start;
  wire       answered;
  wire       release_ack;
  wire       request_clk;
  wire       rdata_clk;

  // Synchronize the acknowledge
  bpu_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  // Wait after reset
  // The synchronized acknowledge can still show a request that the reset
  // abandoned. The clk side follows a change of request_level within five clk
  // cycles, well inside one reg_clk period, so two more reg_clk edges clear it.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = (settle_count == 2'd2);

  // Decode handshake steps
  assign start = settled & reg_req & ~request_level & ~reg_ack & ~acknowledge_sync;
  assign answered = request_level & acknowledge_sync;
  assign release_ack = reg_ack & ~reg_req & ~acknowledge_sync;

  // Drive the request level
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (answered) begin
      request_level <= 1'b0;
    end
  end

  // Drive the acknowledge
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (answered) begin
      reg_ack <= 1'b1;
    end else if (release_ack) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold the request fields
  bpu_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Capture read data
  bpu_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      ((answered & ~request_write) | ~reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
