set sdc_version 2.1
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Scan mode is low in functional operation. Holding it keeps the reset
# synchronizers, rather than the tester's direct reset path, on the resets.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has only a typical view, so its delays take twice the
# derate of the cells that have slow and fast views.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# CU load
set cu_inputs [get_ports {cu_valid cu_data[*] cu_start cu_last cu_size[*]}]
set_input_delay {*}$core_outside -min 0 $cu_inputs
set_input_delay {*}$core_outside -max 319 $cu_inputs
set_output_delay {*}$core_outside -min 0 [get_ports cu_ready]
set_output_delay {*}$core_outside -max 319 [get_ports cu_ready]

# Candidates
set cand_inputs [get_ports {cand_valid cand_desc[*]}]
set_input_delay {*}$core_outside -min 0 $cand_inputs
set_input_delay {*}$core_outside -max 400 $cand_inputs
set_output_delay {*}$core_outside -min 0 [get_ports cand_ready]
set_output_delay {*}$core_outside -max 400 [get_ports cand_ready]

# Cost
set cost_outputs [get_ports {cost_valid cost_tag[*] cost_value[*]}]
set_output_delay {*}$core_outside -min 0 $cost_outputs
set_output_delay {*}$core_outside -max 400 $cost_outputs

# Pass-through bus
set pass_inputs [get_ports {pass_in_valid pass_in_data[*]}]
set pass_outputs [get_ports {pass_out_valid pass_out_data[*]}]
set_input_delay {*}$core_outside -min 0 $pass_inputs
set_input_delay {*}$core_outside -max 360 $pass_inputs
set_output_delay {*}$core_outside -min 0 $pass_outputs
set_output_delay {*}$core_outside -max 360 $pass_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs

# Scan chains
# The chains carry no data in functional operation, but they are timed on the
# clock of their first and last flops so that the flow repairs hold on them
# with the same trees that shift mode uses. Chain 0 starts with the apb_clk
# flops.
set scan_core_inputs [get_ports {scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_input_delay {*}$core_outside -max 400 $scan_core_inputs
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]

# ASYNCHRONOUS INPUTS
# The resets are asserted asynchronously and released through the reset
# synchronizers, so their pins have no clock. They are bounded to one core
# period to the synchronizer flops and the ready gates, without hold.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_max_delay -ignore_clock_latency 800 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan enable is held low while the core runs and changes only between
# functional operation and shift, so it has no hold check here. The bound keeps
# its buffer tree to the scan flops and clock gates within one core period.
set_max_delay -ignore_clock_latency 800 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# Each single-bit crossing enters a two-stage synchronizer. The path to its
# first stage is bounded to one core period, and its hold check is dropped
# because the two clocks have no fixed phase.
set apb_to_core_sync [get_pins -hierarchical {*u_regs*u_request_sync*stage1*/D *u_regs*u_reset_echo_sync*stage1*/D}]
set core_to_apb_sync [get_pins -hierarchical {*u_apb*u_acknowledge_sync*stage1*/D *u_apb*u_reset_flag_sync*stage1*/D}]
set_max_delay -ignore_clock_latency 800 -from [get_clocks apb_clk] -to $apb_to_core_sync
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core_sync
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to $core_to_apb_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_apb_sync

# The request fields are held while the request is up and are taken only
# under the synchronized request, at least one core period after they settle.
# The response fields are held while the acknowledge is up in the same way.
# Both are bounded to one core period without hold.
set request_fields [get_cells -hierarchical {*u_apb*request_write* *u_apb*request_addr* *u_apb*request_wdata*}]
set response_fields [get_cells -hierarchical {*u_regs*response_rdata* *u_regs*response_error*}]
set_max_delay -ignore_clock_latency 800 -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 800 -from $response_fields -to [get_clocks apb_clk]
set_false_path -hold -from $response_fields -to [get_clocks apb_clk]

# The scan path of chain 0 leaves its apb_clk flops through the lockup latch
# into a core_clk flop. It carries data only in shift, where the clocks are in
# phase, so here it is bounded like a crossing. The latch is added when the
# chains are stitched after global placement, so earlier stages skip this.
set lockup [get_pins -quiet scan_lockup/Q]
if {[llength $lockup]} {
  set_max_delay -ignore_clock_latency 800 -through $lockup -to [get_clocks core_clk]
  set_false_path -hold -through $lockup -to [get_clocks core_clk]
}
