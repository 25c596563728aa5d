// 32x46 register file wrapper

module bpu_regfile_32x46 (
  input         clk,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data
);

  // Write whole rows, so every mask bit is set
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
