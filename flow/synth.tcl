# Synthesis of tcr_top

yosys -import
source flow/settings.tcl
set pmf_count $::env(PMF_COUNT)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)
set by_unit [expr {[info exists ::env(BY_UNIT)] && $::env(BY_UNIT)}]
file mkdir $reports

# Read kit cells and SRAMs as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$sram_libs

# Read the RTL
set rtl_folder [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
foreach file [lsort [glob $rtl_folder/*.v]] {
    read_verilog -defer $file
}
hierarchy -check -top $top -chparam PMF_COUNT $pmf_count

# Keep kit cells that the RTL places itself
select -set rtl_cells t:sg13g2_* t:RM_IHPSG13_*
setattr -set keep 1 @rtl_cells
select -clear

# Keep each unit whole when counting by unit
if {$by_unit} {
    setattr -mod -set keep_hierarchy 1 $top/c:* %M
    synth -top $top -run :fine
    flatten
} else {
    synth -top $top -flatten -run :fine
}
synth -top $top -run fine:check

# Gate the clocks of enabled registers, except in the clock unit, whose
# glitch-free mux flops make clk_core and must see their own clocks
dffunmap -ce-only w:u_clk_ctrl.* %ci1
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# Name each flip-flop after its register. opt must not merge the clock
# unit's enables back into its flops, which would lose those names.
splitnets
yosys rename -wire t:*DFF*
opt -purge -nodffe

# Map latches and flip-flops
techmap -map $platform_dir/cells_latch.v
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic with the area script
set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Give each inferred clock gate's test enable the scan enable
if {!$by_unit} {
    yosys cd $top
    foreach cell [tee -q -s result.string select -list t:$clock_gate_cell a:keep %d] {
        connect -port [lindex [split $cell /] end] SCE $scan_enable_port
    }
    yosys cd
}

# Check and report
set stat_args {}
foreach lib [concat [list $cell_lib] $sram_libs] {
    lappend stat_args -liberty $lib
}
if {$by_unit} {
    tee -o $reports/synth_units_stat.txt stat {*}$stat_args
    tee -q -o $reports/synth_units_stat.json stat -json {*}$stat_args
} else {
    tee -o $reports/synth_check.txt check -mapped
    tee -o $reports/synth_stat.txt stat {*}$stat_args
    tee -q -o $reports/synth_stat.json stat -json {*}$stat_args
    check -assert -mapped
    tee -q -o $reports/rtl_cells.txt select -list a:keep
    write_verilog -noattr -noexpr -nohex -nodec $netlist
}
