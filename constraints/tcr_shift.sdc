# Scan shift mode

# Grade: the clk_hr period, the bound on crossings and, in hr, the aclk period.
# Setup uncertainty is 3% of each period, rounded up to the picosecond.
set clk_hr_period $::env(CLK_HR_PERIOD)
set crossing_bound $::env(CROSSING_BOUND)

# Clocks. clk_hr and clk_lr keep running the glitch-free mux, whose output
# the test muxes leave out. aclk reaches no register in this mode.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name clk_hr -period $clk_hr_period [get_ports clk_hr]
create_clock -name clk_lr -period 10.0 [get_ports clk_lr]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 1.200 [get_clocks {scan_clk aclk}]
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_hr_period) / 1000.0}] [get_clocks clk_hr]
set_clock_uncertainty -setup 0.300 [get_clocks clk_lr]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Shift puts scan_clk on both trees and every chain in shift
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The timer does not stop a clock at a mux input that a constant select
# leaves out, so cut the functional inputs of the two test muxes: with
# scan_mode high only scan_clk reaches the clk_core and aclk trees
set_disable_timing -from A0 -to X [get_cells {u_clk_ctrl.u_core_test_mux.u_cell u_clk_ctrl.u_aclk_test_mux.u_cell}]

source constraints/tcr_common.sdc

# Every data port at the scan budget
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in* smp_* sym_ready s_axi_*} -filter "direction == input"]
set data_outputs [get_ports {scan_out* sym_* s_axi_*} -filter "direction == output"]
set_input_delay {*}$scan_clock -max 10.0 $data_inputs
set_input_delay {*}$scan_clock -min 0.0 $data_inputs
set_output_delay {*}$scan_clock -max 10.0 $data_outputs
set_output_delay {*}$scan_clock -min 0.0 $data_outputs

# Asynchronous inputs enter through two-stage synchronizers or as
# asynchronous clears. Bound them to one clk_hr period, so that every
# synchronizer sees a change within a cycle, and leave hold unchecked.
set async_inputs [get_ports {clk_sel rst_n aresetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The two sides of the glitch-free mux meet only at two-stage synchronizers
# and at the clock-loss clears, so bound those crossings in the same way
set hr_side [get_cells u_clk_ctrl.u_gfmux.u_hr.* -filter "ref_name =~ *df*"]
set lr_side [get_cells u_clk_ctrl.u_gfmux.u_lr.* -filter "ref_name =~ *df*"]
set_max_delay $crossing_bound -ignore_clock_latency -from $hr_side -to $lr_side
set_max_delay $crossing_bound -ignore_clock_latency -from $lr_side -to $hr_side
set_false_path -hold -from $hr_side -to $lr_side
set_false_path -hold -from $lr_side -to $hr_side

# mode_lr samples the low-rate enable while clk_core is stopped between the
# inputs, so the path is a crossing only here, where scan_clk drives clk_core
set mode_flag [get_cells u_clk_ctrl.mode_lr*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_clk_ctrl.u_gfmux.u_lr.enable*] -to $mode_flag
set_false_path -hold -from [get_cells u_clk_ctrl.u_gfmux.u_lr.enable*] -to $mode_flag
