# Constraints shared by every mode

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros further, since they have a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drive every input, the clocks too, and load every output
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Reset
set_input_delay {*}$core_clock -max 640 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Fetch block output and predecode correction
set fetch_inputs [get_ports {fetch_ready fetch_pd_*}]
set fetch_outputs [get_ports {fetch_valid fetch_start* fetch_next* fetch_taken fetch_taken_slot* fetch_ftq_index* fetch_epoch*}]
set_input_delay {*}$core_clock -max 470 $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 470 $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs

# Back-end redirect and commit update
set backend_inputs [get_ports {be_redirect_* be_commit_*}]
set_input_delay {*}$core_clock -max 640 $backend_inputs
set_input_delay {*}$core_clock -min 0 $backend_inputs

# Register port
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 4500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan ports
# They keep the fetch ports' 470 ps outside the block in both modes. In shift
# that leaves over 9 ns inside, so a chain may end on any flop of the block and
# the tester's own timing is set to match.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 470 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 470 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Register-port crossings
set request_level [get_cells u_reg_port.request_level*]
set request_sync [get_cells u_control.u_request_sync.first_stage*]
set request_fields [get_cells {u_reg_port.request_write* u_reg_port.request_address* u_reg_port.request_wdata*}]
set held_fields [get_cells {u_control.held_write* u_control.held_address* u_control.held_wdata*}]
set acknowledge_level [get_cells u_control.acknowledge_level*]
set acknowledge_sync [get_cells u_reg_port.u_acknowledge_sync.first_stage*]
set read_data [get_cells u_control.read_data*]
set read_capture [get_cells u_reg_port.reg_rdata*]

# Bound the request level to one clk period, so it reaches its synchronizer
# within a cycle
set_max_delay -ignore_clock_latency $clk_period -from $request_level -to $request_sync
# Skip hold on the request level, since reg_clk and clk are unrelated
set_false_path -hold -from $request_level -to $request_sync

# Bound the request fields to one clk period. They are held from the request
# and captured two clk cycles after the synchronized request rises.
set_max_delay -ignore_clock_latency $clk_period -from $request_fields -to $held_fields
# Skip hold on the request fields, since they stay stable until the acknowledge
set_false_path -hold -from $request_fields -to $held_fields

# Bound the acknowledge level to one clk period, well inside a reg_clk cycle
set_max_delay -ignore_clock_latency $clk_period -from $acknowledge_level -to $acknowledge_sync
# Skip hold on the acknowledge level, since clk and reg_clk are unrelated
set_false_path -hold -from $acknowledge_level -to $acknowledge_sync

# Bound the register-side reset to one reg_clk period from the reg_clk edge
# that launches it, outside budget included, where the RTL repairs synchronize
# it into clk. The front end takes no request for three reg_clk cycles after
# reg_rst_n rises, so the clk side always sees it high first.
set port_reset_sync [get_cells -quiet u_control.u_port_reset_sync.first_stage*]
if {[llength $port_reset_sync] > 0} {
    set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n] -to $port_reset_sync
    # Skip hold on the reset, since reg_clk and clk are unrelated
    set_false_path -hold -from [get_ports reg_rst_n] -to $port_reset_sync
}

# Bound the read data to one clk period. It is held from the acknowledge and
# captured a reg_clk cycle after the synchronized acknowledge rises.
set_max_delay -ignore_clock_latency $clk_period -from $read_data -to $read_capture
# Skip hold on the read data, since it stays stable until the request falls
set_false_path -hold -from $read_data -to $read_capture
