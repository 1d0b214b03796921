# Timing model constraints of one mode

# Keep the clocks, uncertainties, case analysis and disabled arcs at the head
# of the mode's file, without clk_core. write_timing_model drops every arc of
# a clock defined on an inner pin, so the registers behind the glitch-free mux
# are left on the input clock that the case analysis passes through the mux.
# The rest of the file is left out, because the model writer sets port
# delays, loads and derates aside and would count the outside driver into
# every arc.
set mode $::env(MODE)
set config $::env(CONFIG)

# Take the grade's periods and bound from its sign-off configuration
set values {}
foreach assignment [exec python3 flow/grade.py $config $mode] {
    lassign [split $assignment =] name value
    dict set values $name $value
}

set file [open constraints/tcr_$mode.sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set command ""
set complete 0
set numbers {}
foreach line $lines {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    set command [string trim $command]
    if {[string match "source *tcr_common.sdc" $command]} {
        set complete 1
        break
    }

    # Put the grade's numbers in place of its variables
    if {[regexp {^set (\w+) \$::env\((\w+)\)$} $command -> variable name]} {
        if {![dict exists $values $name]} {
            error "$config gives $mode no $name"
        }
        dict set numbers $variable [dict get $values $name]
        set command ""
        continue
    }
    dict for {variable value} $numbers {
        regsub -all "\\\$$variable\\M" $command $value command
    }
    while {[regexp {\[expr \{([-+*/(). 0-9a-z]*)\}\]} $command match expression]} {
        set command [string map [list $match [format %.3f [expr $expression]]] $command]
    }
    if {$command ne "" && ![string match "#*" $command] && ![string match "*clk_core*" $command]} {
        if {[string match {*$*} $command]} {
            error "constraints/tcr_$mode.sdc holds a variable that the model constraints cannot resolve: $command"
        }
        lappend kept $command
    }
    set command ""
}
if {!$complete} {
    error "constraints/tcr_$mode.sdc has no line that sources the common file"
}

# Propagate every clock through the built tree
lappend kept "set_propagated_clock \[all_clocks\]"
set file [open $::env(OUT) w]
puts $file "# Timing model constraints, $mode mode, periods of $config\n"
puts $file [join $kept \n]
close $file
puts "views: wrote the timing model constraints $::env(OUT)"
