# clk_core
set core_period 943
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# cfg_clk
set cfg_period 10000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The reset gates on pix_ready and res_valid are reached through the asynchronous set of
# their synchronizers, which the timer only follows when told to.
set sta_preset_clear_arcs_enabled 1

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival cfg_clk]

# rectifier link, west edge
set_input_delay {*}$core_outside -max 613 [get_ports {pix_valid pix_row_start pix_stripe_start pix_left_* pix_right_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_row_start pix_stripe_start pix_left_* pix_right_*}]
set_output_delay {*}$core_outside -max 613 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_ready]

# result link, east edge
set_input_delay {*}$core_outside -max 425 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 425 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]

# register port, north edge
set_input_delay {*}$cfg_outside -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports shift at 10 ns with 4 ns outside. In func mode they keep the same 40% of
# the cycle, so that their paths stay timed.
# Chains 0 to 33 shift on clk_core. Chain 34 holds the register port's flops and shifts
# on cfg_clk, so its ports count from that clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[34]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[34]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[34]}]

# scan_en and test_mode are held by case analysis in both sign-off modes. Here they are
# left free so that shift paths get hold repair, with no delay so that repair spends nothing
# on their fanout.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
# scan_en changes only between shift and capture, while the chains stand still, so it is
# bounded like test_mode rather than timed against the core clock. It has no hold relation
# to either clock. Both sign-off modes hold it by case analysis.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
# test_mode reaches both domains and their handshake outputs through the reset bypass, so
# it is bounded like the register port's reset rather than timed against either clock
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports test_mode]
# a static test pin has no hold relation to either clock
set_false_path -hold -from [get_ports test_mode]

# A reset asserts through the clear of its synchronizer, whose output then reaches every
# register's synchronous reset. Four core cycles are allowed for that, well inside the
# 40 ns minimum reset.
set_max_delay [expr {4 * $core_period}] -ignore_clock_latency -from [get_ports rst_core_n]
# The reset gates on pix_ready and res_valid must drop them in time for the next edge
# outside, so the reset's way through their own synchronizers keeps one core cycle, output
# delays included. Through the test bypass it reaches the gates only in test, where it is
# static, and keeps the four-cycle bound above.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] \
    -through [get_pins {u_reset_sync_ready.u_stage1/QN u_reset_sync_result.u_stage1/QN}] -to [get_ports {pix_ready res_valid}]
# reset assertion has no hold relation to the clock
set_false_path -hold -from [get_ports rst_core_n]
# the register port's reset, bounded to one cfg_clk cycle
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# reset assertion has no hold relation to the clock
set_false_path -hold -from [get_ports rst_cfg_n]

# The register crossing holds its data while two synchronizer stages pass the request or
# acknowledge, so data must settle within one core cycle, before the synchronized control
# can select it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# the same bound for status read back from the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
