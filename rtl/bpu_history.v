// Global history

module bpu_history (
  input          clk,
  input          rst_n,

  // F2 block, whose bit enters when it moves to F3
  input          f2_shift,
  input          f2_bit,
  input          advance_f2,
  output [6:0]   f2_pointer,
  output [123:0] f2_fold,
  output [3:0]   f2_leaving,

  // F1 lookup, with the F2 bit or a restore bypassed
  output [123:0] lookup_fold,

  // F3 block, written as it enters the FTQ and repaired on an override
  input          f3_fire,
  input          f3_shift,
  input          f3_bit,
  input          override,
  input  [6:0]   f3_pointer,
  input  [123:0] f3_fold,
  input  [3:0]   f3_leaving,

  // Restore from an FTQ entry
  input          restore_valid,
  input  [6:0]   restore_pointer,
  input  [123:0] restore_fold,
  input  [3:0]   restore_leaving,
  input          restore_shift,
  input          restore_bit
);

  reg  [127:0] history;
  reg  [6:0]   pointer;
  reg  [123:0] fold;
  wire [3:0]   leaving;
  wire [123:0] stepped_fold;
  wire [6:0]   stepped_pointer;
  wire [123:0] restored_fold;
  wire [6:0]   restored_pointer;
  wire [123:0] repaired_fold;
  wire [6:0]   repaired_pointer;
  wire         repair;
  wire         step;
  reg  [6:0]   next_pointer;
  reg  [123:0] next_fold;
  reg  [127:0] next_history;
  integer      position;

  // Fold layout: low bit, width and length code (length 8 << code)
  function integer fold_low;
    input integer slice;
    begin
      case (slice)
        0: fold_low = 0;
        1: fold_low = 8;
        2: fold_low = 19;
        3: fold_low = 27;
        4: fold_low = 38;
        5: fold_low = 46;
        6: fold_low = 57;
        7: fold_low = 65;
        8: fold_low = 76;
        9: fold_low = 84;
        10: fold_low = 96;
        11: fold_low = 104;
        default: fold_low = 116;
      endcase
    end
  endfunction

  function integer fold_width;
    input integer slice;
    begin
      case (slice)
        1, 3, 5, 7: fold_width = 11;
        9, 11: fold_width = 12;
        default: fold_width = 8;
      endcase
    end
  endfunction

  function integer fold_code;
    input integer slice;
    begin
      case (slice)
        0, 1, 12: fold_code = 0;
        2, 3, 8, 9: fold_code = 1;
        4, 5: fold_code = 2;
        default: fold_code = 3;
      endcase
    end
  endfunction

  // Shift one bit into every fold
  // The bit that leaves a window of length L lands on fold bit L mod W after
  // the rotation, where it cancels its own earlier contribution.
  function [123:0] advance;
    input [123:0] value;
    input         new_bit;
    input [3:0]   old_bits;
    integer       slice;
    integer       bit_index;
    integer       low;
    integer       width;
    integer       length;
    begin
      advance = value;
      for (slice = 0; slice < 13; slice = slice + 1) begin
        low = fold_low(slice);
        width = fold_width(slice);
        length = 8 << fold_code(slice);
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
          if (bit_index < width) begin
            advance[low + bit_index] = value[low + (bit_index + width - 1) % width];
            if (bit_index == 0) begin
              advance[low + bit_index] = advance[low + bit_index] ^ new_bit;
            end
            if (bit_index == length % width) begin
              advance[low + bit_index] = advance[low + bit_index] ^ old_bits[fold_code(slice)];
            end
          end
        end
      end
    end
  endfunction

  // Read the bits that leave each window
  assign leaving[0] = history[pointer - 7'd8];
  assign leaving[1] = history[pointer - 7'd16];
  assign leaving[2] = history[pointer - 7'd32];
  assign leaving[3] = history[pointer - 7'd64];

  // Snapshot the state before the F2 block
  // The registers hold every block older than F2 and none younger.
  assign f2_pointer = pointer;
  assign f2_fold = fold;
  assign f2_leaving = leaving;

  // Step past the F2 block
  assign stepped_fold = f2_shift ? advance(fold, f2_bit, leaving) : fold;
  assign stepped_pointer = pointer + {6'd0, f2_shift};

  // Restore from the entry
  // The entry keeps its leaving bits because a buffer read through the
  // restored pointer would not fit in the cycle.
  assign restored_fold = restore_shift ? advance(restore_fold, restore_bit, restore_leaving) : restore_fold;
  assign restored_pointer = restore_pointer + {6'd0, restore_shift};

  // Repair from the F3 snapshot
  assign repaired_fold = f3_shift ? advance(f3_fold, f3_bit, f3_leaving) : f3_fold;
  assign repaired_pointer = f3_pointer + {6'd0, f3_shift};

  // Bypass into the F1 lookup
  assign lookup_fold = restore_valid ? restored_fold : stepped_fold;

  // Choose the next state
  assign repair = override & ~restore_valid;
  assign step = advance_f2 & f2_shift;

  always @(*) begin
    if (restore_valid) begin
      next_pointer = restored_pointer;
      next_fold = restored_fold;
    end else if (repair) begin
      next_pointer = repaired_pointer;
      next_fold = repaired_fold;
    end else if (advance_f2) begin
      next_pointer = stepped_pointer;
      next_fold = stepped_fold;
    end else begin
      next_pointer = pointer;
      next_fold = fold;
    end
  end

  // Write the new bits
  // A bit written ahead of the pointer is written again before it is read.
  // The writes therefore ignore the override decision, and the F3 block
  // rewrites its own bit, which changes only on an override.
  always @(*) begin
    next_history = history;
    for (position = 0; position < 128; position = position + 1) begin
      if (restore_valid) begin
        if (restore_shift && restore_pointer == position[6:0]) begin
          next_history[position] = restore_bit;
        end
      end else if (f3_fire && f3_shift && f3_pointer == position[6:0]) begin
        next_history[position] = f3_bit;
      end else if (step && pointer == position[6:0]) begin
        next_history[position] = f2_bit;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      history <= 128'd0;
      pointer <= 7'd0;
      fold <= 124'd0;
    end else begin
      history <= next_history;
      pointer <= next_pointer;
      fold <= next_fold;
    end
  end

endmodule
