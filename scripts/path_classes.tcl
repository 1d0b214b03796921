# Worst setup path of each path class

# Read one stage's database in hr at the slow corner, with the flow grade's
# constraints. A database before the tree has ideal clocks.
set ::env(SDC) constraints/tcr_hr.sdc
if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)} {
    set ::clock_tree_built 1
}
source flow/open.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "from $::env(SPEF)"
} elseif {[design_is_routed]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "path classes: $::env(IN), parasitics $parasitics, clk_hr [get_property [get_clocks clk_hr] period] ns"

# Classes in order of precedence, each a test on the start and end points
# of a path. The first class that matches takes the path.
set classes {
    "SRAM read"                       {[string match *u_macro/*DOUT* $start]}
    "SRAM address, data and enable"   {[string match *u_macro/* $end]}
    "clock-gate enable"               {[string match */GATE $end]}
    "clock mux half-cycle"            {[string match u_clk_ctrl.u_gfmux.* $start] && [string match u_clk_ctrl.u_gfmux.* $end]}
    "bounded crossing and reset"      {$start in {clk_sel rst_n aresetn} || [string match u_clk_ctrl.* $start]}
    "north and south ports"           {[string match smp_* $start] || $start eq "sym_ready" || [string match sym_* $end]}
    "register crossing and AXI"       {[string match s_axi_* $start] || [string match s_axi_* $end] || [string match u_axi_regs.* $end]}
    "partial-sum add and chain"       {[string match u_psum.* $end]}
    "filter adder trees and magnitudes" {[string match u_mf_core.* $end]}
    "replay and mixer"                {[string match u_mf_replay.* $end]}
    "tracking"                        {[string match u_trk.* $end]}
    "output unit"                     {[string match u_out_unit.* $end]}
    "input unit"                      {[string match u_in_unit.* $end]}
    "acquisition and code store"      {[string match u_acq_ctrl.* $end] || [string match u_code_arb.* $end]}
    "other"                           {1}
}

# Take the worst path to every endpoint
set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 1.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
puts "path classes: [llength $paths] endpoints with setup slack under $limit ns"
set worst [dict create]
set count [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start [regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $start ""]
    set start [regsub {/(Q|CLK|X)$} $start ""]
    set end [regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $end ""]
    set slack [get_property $path slack]
    foreach {class test} $classes {
        if $test {
            dict incr count $class
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack $start $end]
            }
            break
        }
    }
}

# Print one line a class
foreach {class test} $classes {
    if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] slack start end
        puts [format "path class %-34s %8.3f ns  %5d endpoints  %s -> %s" $class $slack [dict get $count $class] $start $end]
    } else {
        puts [format "path class %-34s     none under %.1f ns" $class $limit]
    }
}
