# Where the clk_core skew comes from
#
# Reads a routed database in one mode at the slow corner with a SPEF of it,
# and prints the clock arrival of every clk_core register by group: behind a
# clock gate or free, by trunk tap and by the number of delay buffers that the
# tree builder put on the branch, with the earliest and latest registers and
# the cells of their clock paths. A report, not a check: the clock report
# judges the skew.
#
#   env CLK_HR_PERIOD=7.518 ACLK_PERIOD=15.036 CROSSING_BOUND=7.518 \
#       FLOW_THREADS=1 IN=build/final.odb SDC=constraints/tcr_hr.sdc \
#       SPEF=build/final_hr_133.spef openroad -exit -no_init scripts/clock_skew_trace.tcl
set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_latency.tcl
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    error "clock skew trace: give the database's SPEF in SPEF"
}
read_spef $::env(SPEF)
puts "clock skew trace: $::env(IN) with $::env(SPEF), clk_hr period $::env(CLK_HR_PERIOD) ns"

# Cells of a clock path, from the sink's driver back to the port, each as
# name:master@x,y in database units
proc clock_chain {iterm} {
    set chain {}
    while {[llength $chain] < 40} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            lappend chain "port:[[lindex [$net getBTerms] 0] getName]"
            break
        }
        set inst [$driver getInst]
        lappend chain "[$inst getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"
                && [[$input getMTerm] getName] in {A CLK GATE_CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            break
        }
        set iterm $next
    }
    return $chain
}

proc spread {name times} {
    set times [lsort -real $times]
    set count [llength $times]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    puts [format "clock skew trace: %-30s %5d registers, mean %.3f, from %.3f to %.3f ns, spread %.3f ns, 1st to 99th percentile %.3f ns" \
        $name $count [expr {$sum / $count}] [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] \
        [expr {[lindex $times [expr {$count * 99 / 100}]] - [lindex $times [expr {$count / 100}]]}]]
}

# Every clk_core register with its arrival and clock path
set sinks {}
foreach sink [clock_sinks clk_core ""] {
    lassign $sink pin time
    if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
        lappend sinks [list $pin $time [clock_chain [sta::sta_to_db_pin $pin]]]
    }
}
if {![llength $sinks]} {
    error "clock skew trace: clk_core reaches no register"
}
set sinks [lsort -real -index 1 $sinks]
set groups [dict create]
set levels [dict create]
foreach sink $sinks {
    lassign $sink pin time chain
    set gated free
    set tap none
    set delays 0
    foreach cell $chain {
        if {[string match *lgcp* $cell]} {
            set gated gated
        }
        regexp {^(clk_tap_\d+)_buf:} $cell -> tap
        if {[string match delaybuf* $cell]} {
            incr delays
        }
    }
    dict lappend groups "all" $time
    dict lappend groups $gated $time
    dict lappend groups "$tap, $delays delay buffers" $time
    dict incr levels "$gated, [llength $chain] cells"
}
foreach name [lsort [dict keys $groups]] {
    spread $name [dict get $groups $name]
}
dict for {name count} $levels {
    puts "clock skew trace: clock path of $name: $count registers"
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf* [$inst getName]]} {
        incr count
    }
}
puts "clock skew trace: $count delay buffers in the tree"

# The ends of the spread with their clock paths
foreach sink [concat [lrange $sinks 0 3] [lrange $sinks end-3 end]] {
    lassign $sink pin time chain
    puts [format "clock skew trace: %.3f ns %s, %d cells: %s" $time [get_full_name $pin] [llength $chain] [join $chain " < "]]
}
