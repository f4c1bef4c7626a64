# clk_core
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift: every chain shifts and test bypasses are on
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set outside [at_mean_arrival clk_core]

# Every slice port has a register at its far end, in the spine or in the next slice. Each
# side keeps 40% of the cycle for its register and local wire, and the 20% between them
# covers the wire across the boundary.
set boundary [expr {0.6 * $period}]

# broadcast and reset from the spine
set_input_delay {*}$outside -max $boundary [get_ports {rst_n bc_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bc_*}]

# right stream from the western neighbour
set_input_delay {*}$outside -max $boundary [get_ports hop_in_*]
set_input_delay {*}$outside -min 0 [get_ports hop_in_*]

# right stream to the eastern neighbour
set_output_delay {*}$outside -max $boundary [get_ports hop_out_*]
set_output_delay {*}$outside -min 0 [get_ports hop_out_*]

# winner record and early left sums to the spine
set_output_delay {*}$outside -max $boundary [get_ports {win_* lsum_*}]
set_output_delay {*}$outside -min 0 [get_ports {win_* lsum_*}]

# scan chains
set_input_delay {*}$outside -max $boundary [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $boundary [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
