# Low-rate mode

# Grade: the clk_hr period, the bound on crossings and, in hr, the aclk period.
# Setup uncertainty is 3% of each period, rounded up to the picosecond.
set clk_hr_period $::env(CLK_HR_PERIOD)
set crossing_bound $::env(CROSSING_BOUND)

# Input clocks
create_clock -name clk_hr -period $clk_hr_period [get_ports clk_hr]
create_clock -name clk_lr -period 10.0 [get_ports clk_lr]
create_clock -name aclk -period 20.0 [get_ports aclk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_hr_period) / 1000.0}] [get_clocks clk_hr]
set_clock_uncertainty -setup 0.300 [get_clocks clk_lr]
set_clock_uncertainty -setup 0.600 [get_clocks aclk]

# clk_core is clk_lr through the glitch-free mux. A combinational clock keeps
# the timer from tracing its latency through the enable flip-flops.
create_generated_clock -name clk_core -combinational -source [get_ports clk_lr] -master_clock clk_lr \
    [get_pins u_clk_ctrl.u_gfmux.u_merge.u_cell/X]
set_clock_uncertainty -setup 0.300 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Functional use holds scan_mode and scan_en low
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The mux has settled on clk_lr, so only its low-rate enable is set
set_case_analysis 0 [get_pins u_clk_ctrl.u_gfmux.u_hr.enable*/Q]
set_case_analysis 1 [get_pins u_clk_ctrl.u_gfmux.u_lr.enable*/Q]

source constraints/tcr_common.sdc

# North edge and sym_ready
set core_clock [at_mean_arrival clk_core]
set north_inputs [get_ports {smp_* sym_ready}]
set_input_delay {*}$core_clock -max 4.5 $north_inputs
set_input_delay {*}$core_clock -min 0.0 $north_inputs

# South edge
set south_outputs [get_ports {sym_data* sym_mark sym_valid}]
set_output_delay {*}$core_clock -max 4.0 $south_outputs
set_output_delay {*}$core_clock -min 0.0 $south_outputs

# West edge
set axi_clock [at_mean_arrival aclk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_clock -max 10.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 10.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# East edge. The chain ports carry nothing while scan_en is low, and shift
# mode times them, so they get zero delays on clk_core and a false path.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock 0.0 $scan_inputs
set_output_delay {*}$core_clock 0.0 $scan_outputs
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs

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
