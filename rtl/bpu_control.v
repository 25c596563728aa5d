// Control registers and event counters

module bpu_control #(
  parameter FTQ_DEPTH = 32
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  // Request from bpu_reg_port (reg_clk domain), fields stable while request_level is 1
  input             request_level,
  input             request_write,
  input      [5:0]  request_address,
  input      [31:0] request_wdata,

  // Answer to bpu_reg_port, read_data stable while acknowledge_level is 1
  output reg        acknowledge_level,
  output reg [31:0] read_data,

  // Enables from CTRL, micro-BTB, TAGE, corrector, ITTAGE, return stack and updates from bit 0
  output reg [5:0]  ctrl_enable,

  // Initialization start, a pulse on a write of 1 to INIT
  output reg        init_start,
  input             init_busy,

  // Event pulses, one per event and cycle
  input             event_block,
  input             event_override,
  input             event_redirect,
  input             event_correction,
  input             event_commit,
  input             event_stall,
  input             event_drop
);

  localparam [5:0] ADDRESS_CTRL = 6'h00;
  localparam [5:0] ADDRESS_INIT = 6'h01;
  localparam [5:0] ADDRESS_STATUS = 6'h02;
  localparam [5:0] ADDRESS_COUNTER = 6'h08;
  localparam COUNTERS = 7;
  localparam integer DEPTH_MINUS_ONE = FTQ_DEPTH - 1;
  localparam [4:0] DEPTH_FIELD = DEPTH_MINUS_ONE[4:0];

  wire                      request_sync;
  reg                       held;
  wire                      capture;
  wire                      serve;
  wire                      held_clk;
  reg                       held_write;
  reg  [5:0]                held_address;
  reg  [31:0]               held_wdata;
  wire                      write_strobe;
  wire                      read_strobe;
  wire                      read_clk;
  reg  [31:0]               read_value;
  reg  [COUNTERS-1:0]       event_seen;
  wire [COUNTERS-1:0]       counter_write;
  wire [32*COUNTERS-1:0]    counter_value;
  wire [31:0]               status_value;

  // Synchronize the request
  bpu_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // Capture the request fields
  // The fields are taken one cycle after the synchronized request rises, and
  // only their capture is gated by it, so that every other register is fed
  // from clk-domain flops.
  assign capture = rst_n & request_sync & ~acknowledge_level & ~held;

  bpu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_wdata <= request_wdata;
  end

  // Track the captured request
  assign serve = rst_n & held;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (capture) begin
      held <= 1'b1;
    end else if (serve) begin
      held <= 1'b0;
    end
  end

  // Drive the acknowledge
  // Neither rst_n nor anything else clears it before the synchronized request
  // falls, so a request served just before a reset still completes. It needs
  // no reset because it follows the request down.
  always @(posedge clk) begin
    acknowledge_level <= request_sync & (acknowledge_level | serve);
  end

  assign write_strobe = serve & held_write;
  assign read_strobe = serve & ~held_write;

  // Hold CTRL
  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 6'h3f;
    end else if (write_strobe && held_address == ADDRESS_CTRL) begin
      ctrl_enable <= held_wdata[5:0];
    end
  end

  // Pulse the initialization start
  always @(posedge clk) begin
    if (!rst_n) begin
      init_start <= 1'b0;
    end else begin
      init_start <= write_strobe & (held_address == ADDRESS_INIT) & held_wdata[0];
    end
  end

  // Register the event pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= {COUNTERS{1'b0}};
    end else begin
      event_seen <= {event_drop, event_stall, event_commit, event_correction, event_redirect, event_override, event_block};
    end
  end

  // Count events
  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
      localparam [5:0] ADDRESS = ADDRESS_COUNTER + index;
      wire       counter_clk;
      reg [31:0] count;

      assign counter_write[index] = write_strobe & (held_address == ADDRESS);

      bpu_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (event_seen[index] | counter_write[index] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      // The gate opens only for reset, a write or an event, so the last branch
      // needs no condition. A write in the cycle of an event loses that event.
      always @(posedge counter_clk) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else if (counter_write[index]) begin
          count <= held_wdata;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign counter_value[32*index +: 32] = count;
    end
  endgenerate

  // Select read data
  assign status_value = {19'd0, DEPTH_FIELD, 7'd0, init_busy};

  always @(*) begin
    case (held_address)
      ADDRESS_CTRL: read_value = {26'd0, ctrl_enable};
      ADDRESS_STATUS: read_value = status_value;
      6'h08: read_value = counter_value[31:0];
      6'h09: read_value = counter_value[63:32];
      6'h0a: read_value = counter_value[95:64];
      6'h0b: read_value = counter_value[127:96];
      6'h0c: read_value = counter_value[159:128];
      6'h0d: read_value = counter_value[191:160];
      6'h0e: read_value = counter_value[223:192];
      default: read_value = 32'd0;
    endcase
  end

  // Hold read data
  // It is loaded only by a read and never reset, so the data of a read served
  // just before rst_n reaches the port unchanged.
  bpu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
