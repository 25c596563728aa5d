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

# The seventh attempt's timing moves stopped at -101.7 ps while several cone
# outputs missed (routed: restore_index_n[1] -42.7, [0] -35.0, restore_keep_n
# -21.8 and [2] -9.5 ps), and a move that speeds one of them leaves the worst
# where it was. So the moves try every gate within 10 ps of the worst, and
# also take a move that keeps the worst and cuts the total negative slack by
# 2 ps or more. In the eighth attempt that took five moves more, and the
# routed cone gained 5.0 ps (-37.7 ps on the router, -9.9 ps at sign-off).
set timing_move_window 10
set timing_move_total_gain 2.0

# Its placement estimate read the cone 40 ps worse than the routed extraction
# (-101.7 against -62.6 ps), with the worst path elsewhere. Moves judged on the
# incremental global route read one choice at -97.8 and again at -116.5 ps, as
# the routes of the nets around it changed from trial to trial, so the moves
# stay on the placement estimate.
set timing_move_parasitics placement

# On the seventh attempt's worst path the inverter that gives the window test's
# complement took 36 ps, driving five multiplexers in four clusters up to
# 14 um away (13.6 fF). A free spare inverter on the same input may take one
# group of the loads, those nearer the farthest load or the others, and stays
# if the score gains. In the eighth attempt no copy of the three inverters
# tried gained, since the free inverters lie outside the clusters that the
# cone fills.
set spare_clone_inverter INVx2_ASAP7_75t_SL
set clone_min_loads 3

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
