# Guard's cut at the restore registers

# The scan flops give only QN, so the cone takes and gives inverted values
set cone_top stale_redirect_cone

# Cone inputs: port, register, pin
set cone_inputs {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend cone_inputs "restore_q_index_n\[$bit\]" "u_predict_pipe.restore_q_index\[$bit\]" QN
}
lappend cone_inputs restore_q_keep_n u_predict_pipe.restore_q_keep QN
for {set bit 0} {$bit < 6} {incr bit} {
  lappend cone_inputs "commit_pointer_n\[$bit\]" "u_ftq.commit_pointer\[$bit\]" QN
  lappend cone_inputs "enqueue_pointer_n\[$bit\]" "u_ftq.enqueue_pointer\[$bit\]" QN
}

# Cone outputs: port, and the register whose loads move to it
set cone_outputs {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend cone_outputs "restore_index_n\[$bit\]" "u_predict_pipe.restore_q_index\[$bit\]" QN
}
lappend cone_outputs restore_keep_n u_predict_pipe.restore_q_keep QN
