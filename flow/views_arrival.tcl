# Mean clock arrival of one mode at one corner

source flow/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set mode_sdc constraints/tcr_$mode.sdc

# Load this corner alone, as sign-off does. With the three corners in one
# session, the timer gave clk_core other arrivals than sign-off's. Time the
# cells with the Liberty that sign-off reads (hand-off check, same reason).
source flow/signoff_liberty.tcl
read_signoff_liberty $corner
read_db $::env(IN)

# Read the mode's constraints on the built tree, and the parasitics after
# them, because a load set after the parasitics is timed wrongly
utl::teeStringBegin
set clock_tree_built 1
read_sdc $mode_sdc
read_spef $views/${top}_$corner.spef
set messages [utl::teeStringEnd]
if {[regexp -line {^.*WARNING STA-[0-9]+\].* not found.*$} $messages line]} {
    utl::error FLW 75 "the $mode constraints are refused at $corner after: $line"
}
puts [format "views: %s at %s read with clk_hr at %.3f ns" $mode $corner [get_property [get_clocks clk_hr] period]]

# Measure every clock that a port delay counts from. A clock defined on an
# inner pin also gets its arrival at that pin, because the timer adds it to
# a port delay on that clock.
set clocks {}
foreach path [list $mode_sdc constraints/tcr_common.sdc] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
}
set out [open $::env(OUT) w]
foreach clock $clocks {
    set mean [mean_clock_arrival $clock]
    set pin [lindex [get_property [get_clocks $clock] sources] 0]
    set own 0.0
    if {![$pin is_top_level_port]} {
        set own [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    puts $out [format "%s %.4f %.4f" $clock $mean $own]
    puts [format "views: %s at %s, %s arrives at its registers at %.3f ns on average and at its own pin at %.3f ns" \
        $mode $corner $clock $mean $own]
}
close $out
