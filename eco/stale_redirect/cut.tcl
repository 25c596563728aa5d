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

# Metal-only settings
# The outputs are due earlier by what the spares' wires cost. The first cone
# took 150 ps more routed than synthesis estimated, over six crossings between
# clusters, and the weighted moves aim at two.
set cone_wire_margin 80
set choice_rounds 3

# The second cone still crossed between clusters four times on its worst path,
# since shorter weighted wires need not give a faster path, so the gates of
# the worst path then try the nearest spares of their type on the timer.
set timing_move_steps 25
set timing_move_candidates 6

# Spare buffers that take side loads off a failing path must sit this close to
# the stage's driver, or their wire slows the path more than the loads did.
# Each round gained 8 to 10 ps on the rehearsal, so more rounds run.
# At 6 um and 40 ps the sixth attempt stopped with failing stages left that
# had no free buffer within reach or no load with 40 ps to spare, so the
# seventh takes buffers up to 8 um away and loads with 20 ps to spare.
set spare_buffer_reach 8.0
set spare_side_slack 20
set spare_repair_rounds 6

# The fix misses 850 MHz on the rehearsal base, a miss listed in
# signoff/pending, so the stage writes the database for sign-off
set eco_miss_listed 1
