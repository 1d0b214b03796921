# Hold endpoints of one mode

set ::clock_tree_built 1
source flow/open_corners.tcl
set reports [file dirname $::env(OUT)]
set mode $::env(MODE)

# Annotate the wires that the router drew
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# List every endpoint short of the margin at the fast corner. The
# functional stages repair hold in hr only, so the other modes' misses are
# mended by delay cells in the ECO stage.
set margin 0.05
set count 0
set out [open $::env(OUT).tmp w]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $out [format "%s %.4f" $pin $slack]
    incr count
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
puts [format "eco_hold: %s, %d endpoints under %.3f ns, worst hold %.3f ns" $mode $count $margin \
    [sta::worst_slack -min]]
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3 > $reports/eco_hold_$mode.txt
