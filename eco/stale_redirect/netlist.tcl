# Guard of the restore against entries outside the FTQ's live window

set gate(inv) INVx2_ASAP7_75t_SL
set gate(nor) NOR2x1_ASAP7_75t_SL
set gate(nand) NAND2x1_ASAP7_75t_SL
set gate(ao21) AO21x1_ASAP7_75t_SL
set gate(ao31) AO31x2_ASAP7_75t_SL
set gate(xor) XOR2x2_ASAP7_75t_SL
set gate(xnor) XNOR2x2_ASAP7_75t_SL
set gate(maj) MAJx2_ASAP7_75t_SL
set gate(mux) AO22x2_ASAP7_75t_SL
set gate(or) OR2x2_ASAP7_75t_SL

# Find the registers, whose outputs are inverted
for {set bit 0} {$bit < 5} {incr bit} {
  set index_n($bit) [eco_register_output "u_predict_pipe.restore_q_index\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  set head_n($bit) [eco_register_output "u_ftq.commit_pointer\[$bit\]"]
  set tail_n($bit) [eco_register_output "u_ftq.enqueue_pointer\[$bit\]"]
}
set keep_n [eco_register_output u_predict_pipe.restore_q_keep]

# Build a lookahead comparator: NAME = index < pointer, from inverted bits
# Bit k of the index is below the pointer's where G is 1, and not above where P is 1.
proc eco_below {name pointer_n} {
  upvar #0 gate gate
  for {set bit 0} {$bit < 5} {incr bit} {
    eco_gate ${name}_under_$bit $gate(nor) [list A index_$bit B [lindex $pointer_n $bit] Y ${name}_under_$bit]
  }
  for {set bit 1} {$bit < 5} {incr bit} {
    eco_gate ${name}_level_$bit $gate(nand) [list A index_$bit B [lindex $pointer_n $bit] Y ${name}_level_$bit]
  }
  eco_gate ${name}_low $gate(ao21) [list A1 ${name}_level_1 A2 ${name}_under_0 B ${name}_under_1 Y ${name}_low]
  eco_gate ${name}_high $gate(ao21) [list A1 ${name}_level_3 A2 ${name}_under_2 B ${name}_under_3 Y ${name}_high]
  eco_gate ${name}_lower $gate(ao31) [list A1 ${name}_level_3 A2 ${name}_level_2 A3 ${name}_low B ${name}_high Y ${name}_lower]
  eco_gate $name $gate(ao21) [list A1 ${name}_level_4 A2 ${name}_lower B ${name}_under_4 Y $name]
}

# Compare the index with the head and the tail
for {set bit 0} {$bit < 5} {incr bit} {
  eco_gate index_$bit $gate(inv) [list A $index_n($bit) Y index_$bit]
}
eco_below before_tail [list $tail_n(0) $tail_n(1) $tail_n(2) $tail_n(3) $tail_n(4)]
eco_below before_head [list $head_n(0) $head_n(1) $head_n(2) $head_n(3) $head_n(4)]
eco_gate from_head $gate(inv) [list A before_head Y from_head]
eco_gate past_tail $gate(inv) [list A before_tail Y past_tail]

# Decide whether the queue holds the entry, with its window across the wrap or not
# The stale flag is built alongside the live one, to save an inverter on the index paths.
eco_gate window_wrapped $gate(xor) [list A $tail_n(5) B $head_n(5) Y window_wrapped]
eco_gate window_whole $gate(xnor) [list A $tail_n(5) B $head_n(5) Y window_whole]
eco_gate restore_live $gate(maj) [list A from_head B before_tail C window_wrapped Y restore_live]
eco_gate restore_stale $gate(maj) [list A before_head B past_tail C window_whole Y restore_stale]

# Cut at the head and keep nothing for a stale index
for {set bit 0} {$bit < 5} {incr bit} {
  eco_gate cut_index_$bit $gate(mux) [list A1 restore_live A2 $index_n($bit) B1 restore_stale B2 $head_n($bit) Y cut_index_$bit]
}
eco_gate cut_keep $gate(or) [list A $keep_n B restore_stale Y cut_keep]

# Hand the restore's loads to the guarded nets
for {set bit 0} {$bit < 5} {incr bit} {
  eco_move_loads $index_n($bit) cut_index_$bit
}
eco_move_loads $keep_n cut_keep
