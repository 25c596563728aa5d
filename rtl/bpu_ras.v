// Return stack

module bpu_ras (
  input          clk,
  input          rst_n,
  input          scan_en,

  // Current top, read in F3 and saved with each block
  output [4:0]   pointer,
  output [38:1]  top,

  // F3 block
  input          f3_push,
  input          f3_pop,
  input  [38:1]  f3_push_address,

  // Restore from an FTQ entry, then apply the resolved transfer
  input          restore_valid,
  input  [4:0]   restore_pointer,
  input  [38:1]  restore_top,
  input          restore_push,
  input          restore_pop,
  input  [38:5]  restore_window,
  input  [4:0]   restore_slot_offset
);

  localparam ENTRIES = 32;

  reg  [4:0]            stack_pointer;
  reg  [38:1]           top_address;
  reg  [ENTRIES-1:0]    written;
  reg                   resolved_push;
  reg                   resolved_pop;
  reg  [38:5]           resolved_window;
  reg  [4:0]            resolved_offset;
  reg  [3:0]            resolved_groups_ones;
  reg                   write_valid;
  reg  [4:0]            write_index;
  reg  [38:1]           write_address;
  wire [4:0]            group_carry;
  wire [38:5]           resolved_next_window;
  wire [38:1]           resolved_address;
  wire [ENTRIES*38-1:0] entry_bus;
  wire                  push;
  wire                  pop;
  wire [38:1]           push_address;
  wire [4:0]            push_pointer;
  wire [4:0]            below_pointer;
  wire [ENTRIES-1:0]    write_select;
  reg  [38:1]           below;
  integer               index;

  // Hold the resolved transfer for the cycle after the restore
  // No block is in F3 in that cycle, and a pop then reads below a pointer
  // that is already in a register.
  always @(posedge clk) begin
    if (!rst_n) begin
      resolved_push <= 1'b0;
      resolved_pop <= 1'b0;
    end else begin
      resolved_push <= restore_valid & restore_push;
      resolved_pop <= restore_valid & restore_pop;
    end
  end

  always @(posedge clk) begin
    resolved_window <= restore_window;
    resolved_offset <= restore_slot_offset;
    resolved_groups_ones[0] <= &restore_window[12:5];
    resolved_groups_ones[1] <= &restore_window[20:13];
    resolved_groups_ones[2] <= &restore_window[28:21];
    resolved_groups_ones[3] <= &restore_window[36:29];
  end

  // Form the return address from the window and the slot offset
  // The window is incremented group by group from registered all-ones flags
  // to keep the carry chain short.
  assign group_carry[0] = 1'b1;
  assign group_carry[1] = resolved_groups_ones[0];
  assign group_carry[2] = &resolved_groups_ones[1:0];
  assign group_carry[3] = &resolved_groups_ones[2:0];
  assign group_carry[4] = &resolved_groups_ones[3:0];

  assign resolved_next_window[12:5] = resolved_window[12:5] + {7'd0, group_carry[0]};
  assign resolved_next_window[20:13] = resolved_window[20:13] + {7'd0, group_carry[1]};
  assign resolved_next_window[28:21] = resolved_window[28:21] + {7'd0, group_carry[2]};
  assign resolved_next_window[36:29] = resolved_window[36:29] + {7'd0, group_carry[3]};
  assign resolved_next_window[38:37] = resolved_window[38:37] + {1'b0, group_carry[4]};

  assign resolved_address = {resolved_offset[4] ? resolved_next_window : resolved_window, resolved_offset[3:0]};

  // Choose the action
  assign push = ~restore_valid & (resolved_push | f3_push);
  assign pop = ~restore_valid & (resolved_pop | f3_pop);
  assign push_address = resolved_push ? resolved_address : f3_push_address;
  assign push_pointer = stack_pointer + 5'd1;
  assign below_pointer = stack_pointer - 5'd1;

  // Write the array one cycle later
  // The top register already holds a pushed or restored address, and a pop
  // reads the entry below it. The delay puts the clock-gate enables on flops.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= restore_valid | push;
    end
  end

  always @(posedge clk) begin
    write_index <= restore_valid ? restore_pointer : push_pointer;
    write_address <= restore_valid ? restore_top : push_address;
  end

  // Entries
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire        entry_clk;
      reg  [38:1] address;

      assign write_select[entry] = write_valid & (write_index == entry);

      bpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        address <= write_address;
      end

      assign entry_bus[38*entry +: 38] = address;
    end
  endgenerate

  // Read the entry below the top
  // An entry never written reads as zero, which keeps a pop on an empty stack
  // from giving an unknown target.
  always @(*) begin
    below = 38'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      below = below | ({38{written[index] && below_pointer == index[4:0]}} & entry_bus[38*index +: 38]);
    end
  end

  // Move the pointer and the top
  always @(posedge clk) begin
    if (!rst_n) begin
      stack_pointer <= 5'd0;
      top_address <= 38'd0;
      written <= {ENTRIES{1'b0}};
    end else begin
      written <= written | write_select;
      if (restore_valid) begin
        stack_pointer <= restore_pointer;
        top_address <= restore_top;
      end else if (push) begin
        stack_pointer <= push_pointer;
        top_address <= push_address;
      end else if (pop) begin
        stack_pointer <= below_pointer;
        top_address <= below;
      end
    end
  end

  assign pointer = stack_pointer;
  assign top = top_address;

endmodule
