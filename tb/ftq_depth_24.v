// Queue depth of 24 for the bench

module ftq_depth_24;

  // Set the smallest accepted depth; only the depth target of the simulator makefile compiles this file
  defparam sirente_bpu_tb.dut.FTQ_DEPTH = 24;

endmodule
