// Two-flop synchronizer wrapper

module bpu_sync (
  input  clk,
  input  d,
  output q
);

  reg first_stage;
  reg second_stage;

  // Sample the foreign level; no reset, so a held level passes through either reset
  always @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
