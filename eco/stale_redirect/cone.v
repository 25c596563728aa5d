// Stale-redirect guard at the restore registers

module stale_redirect_cone (
  input  [4:0] restore_q_index_n,
  input        restore_q_keep_n,
  input  [5:0] commit_pointer_n,
  input  [5:0] enqueue_pointer_n,
  output [4:0] restore_index_n,
  output       restore_keep_n
);

  wire [4:0] index = ~restore_q_index_n;
  wire [5:0] head = ~commit_pointer_n;
  wire [5:0] tail = ~enqueue_pointer_n;

  // Find whether the FTQ holds the named entry
  wire window_wrapped = tail[5] ^ head[5];
  wire from_head = index >= head[4:0];
  wire before_tail = index < tail[4:0];
  wire live = window_wrapped ? from_head | before_tail : from_head & before_tail;

  // Cut at the head and keep nothing for an entry outside the window
  assign restore_index_n = ~(live ? index : head[4:0]);
  assign restore_keep_n = ~(~restore_q_keep_n & live);

endmodule
