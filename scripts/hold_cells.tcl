# Hold delay cells near the setup limit

# Read the database in hr at both corners with the grade's constraints, on
# extracted parasitics when a SPEF is given for each corner
set ::env(SDC) constraints/tcr_hr.sdc
set ::clock_tree_built 1
source flow/open_corners.tcl
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "from $::env(SPEF_SLOW) and $::env(SPEF_FAST)"
} else {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
}
set reach [expr {[info exists ::env(REACH_NS)] ? $::env(REACH_NS) : 0.5}]
puts "hold cells: $::env(IN) with clk_hr at $::env(CLK_HR_PERIOD) ns, parasitics $parasitics"

# Every delay cell that a hold repair added, with the setup slack through it
# and the hold slack at the endpoint that it serves
set cells [get_cells -quiet {hold_* eco_hold*}]
set near 0
foreach cell $cells {
    set name [get_full_name $cell]
    set output [get_pins $name/X]
    set setup [get_property $output slack_max]
    if {$setup < $reach} {
        set endpoints {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            lappend endpoints [format "%s hold %.3f" [get_full_name $pin] [get_property $pin slack_min]]
        }
        puts [format "hold cells: %s (%s), setup %.3f ns, serves %s" $name [get_property $cell ref_name] $setup [join $endpoints ", "]]
        incr near
    }
}
puts [format "hold cells: %d delay cells, %d on a path within %.2f ns of the setup limit" [llength $cells] $near $reach]
