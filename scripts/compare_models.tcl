# Timing models against flat timing

set usage "usage: tclsh scripts/compare_models.tcl REPORT {NAME FLAT MODEL LIBERTY}..."
set report_file [lindex $argv 0]
set groups [lrange $argv 1 end]
if {$report_file eq "" || ![llength $groups] || [llength $groups] % 4} {
    puts $usage
    exit 2
}

# Bounds in ns. The model gives every figure to 0.01 ps and each pin's
# capacitance to 0.1 fF, so under the conditions that it was written in,
# flat timing agrees to within the rounding of three figures (0.015 ps)
# and half that capacitance step times the steepest slope of the model's
# load tables. An outside load is charged through the resistance of the
# output's net, which the model leaves out. A ramp input moves a stage's
# 50% crossing by at most the time that the ramp spends beyond its own 50%
# point, 0.83 times its 20-80% transition, and the model takes every pin as
# a step.
set rounding 0.000015
set capacitance_step 0.00005
set outside_load 0.020
set ramp 0.83

# Read one figure file: CONDITIONS CLASS PIN EDGE CLOCK CLOCK_EDGE VALUE...
proc read_figures {path} {
    set figures {}
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] < 7} {
            error "$path: unparsed line: $line"
        }
        dict set figures [lrange $line 0 5] [lrange $line 6 end]
    }
    close $file
    return $figures
}

# Read the arcs of a model: a key as in the figure files for each table,
# with the table's first value
proc read_model {path} {
    global slope
    set slope 0.0
    set arcs {}
    set file [open $path]
    set pin ""
    set type ""
    set table ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
            set loads [split [string map {" " ""} $index] ,]
        }
        if {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && [string match cell_* $table]
                && [llength [split $values ,]] > 1} {
            set delays [split $values ,]
            for {set i 1} {$i < [llength $delays]} {incr i} {
                set step [expr {([lindex $delays $i] - [lindex $delays $i-1]) / ([lindex $loads $i] - [lindex $loads $i-1])}]
                set slope [expr {max($slope, $step)}]
            }
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set sense ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $table ne ""} {
            set value [lindex [split $values ,] 0]
            set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
            switch -regexp -matchvar match -- $type {
                {^(setup|hold)_(rising|falling)$} {
                    set edge [expr {[lindex $match 2] eq "rising" ? "^" : "v"}]
                    dict set arcs [list [lindex $match 1] $pin $rf $related $edge] $value
                }
                {^(rising|falling)_edge$} {
                    if {[string match cell_* $table]} {
                        set edge [expr {[lindex $match 1] eq "rising" ? "^" : "v"}]
                        dict set arcs [list output_max $pin $rf $related $edge] $value
                        dict set arcs [list output_min $pin $rf $related $edge] $value
                    }
                }
                {^(min|max)_clock_tree_path$} {
                    if {($sense eq "positive_unate") == ($rf eq "rise")} {
                        set edge ^
                    } else {
                        set edge v
                    }
                    dict set arcs [list tree_[lindex $match 1] $pin $rf $pin $edge] $value
                }
                default {
                    dict set arcs [list $type $pin $rf $related -] $value
                }
            }
            set table ""
        }
    }
    close $file
    return $arcs
}

# Compare each model with flat timing of its mode and corner
set report {}
set faults 0
set summary {}
foreach {name flat_file model_file lib_file} $groups {
    set flat [read_figures $flat_file]
    set timed [read_figures $model_file]
    set arcs [read_model $lib_file]
    set exact [expr {$rounding + $capacitance_step * $slope}]
    set transitions {}
    set resistances {}
    dict for {key value} $flat {
        switch [lindex $key 1] {
            transition {
                dict set transitions [lindex $key 2] [lindex $value 0]
            }
            resistance {
                dict set resistances [lindex $key 2] [lindex $value 0]
            }
        }
    }
    lappend report [format "%s: figures agree to %.5f ns under ideal conditions, the steepest load slope being %.3f ns/pF" \
        $name $exact $slope]
    set means {}
    dict for {key value} $flat {
        if {[lindex $key 1] eq "tree_mean"} {
            dict set means [lindex $key 0] [lindex $key 2] [lindex $value 0]
        }
    }

    # Arcs that flat timing finds and the model lacks
    dict for {key value} $flat {
        lassign $key conditions class
        if {$conditions eq "ideal" && $class ni {tree_mean}
                && ![dict exists $arcs [lrange $key 1 end]]} {
            lappend report "$name: FAIL flat timing has $key, the model has no such arc"
            incr faults
        }
    }

    foreach conditions {ideal loaded driven} {
        set worst {}
        set counts {}
        dict for {arc value} $arcs {
            lassign $arc class pin rf clock edge
            if {$class ni {setup hold output_max output_min tree_min tree_max}} {
                lappend report "$name: FAIL $arc is a kind of arc that is not compared"
                incr faults
                continue
            }

            # Take the model's figure from its own timing. The timer does
            # not use a clock tree path, so that figure is the table's value
            # added to the clock's arrival at the model's pin.
            set key [list $conditions {*}$arc]
            if {[string match tree_* $class]} {
                if {$conditions eq "loaded"} {
                    continue
                }
                set side [string range $class 5 end]
                set pin_key [list $conditions pin_$side $clock [expr {$edge eq "^" ? "rise" : "fall"}] $clock $edge]
                if {![dict exists $timed $pin_key]} {
                    lappend report "$name: FAIL the model's own timing gives no arrival for $pin_key"
                    incr faults
                    continue
                }
                set model [expr {$value + [lindex [dict get $timed $pin_key] 0]}]
            } elseif {[dict exists $timed $key]} {
                set model [lindex [dict get $timed $key] 0]
            } else {
                lappend report "$name: FAIL the model's own timing gives no figure for $key"
                incr faults
                continue
            }
            if {![dict exists $flat $key]} {
                lappend report "$name: FAIL flat timing gives no figure for $key"
                incr faults
                continue
            }
            set figure [lindex [dict get $flat $key] 0]
            set difference [expr {$model - $figure}]

            # Bound of this arc under these conditions
            set bound $exact
            if {$class eq "output_min"} {
                set mean_conditions [expr {$conditions eq "loaded" ? "ideal" : $conditions}]
                if {![dict exists $means $mean_conditions $clock]} {
                    lappend report "$name: FAIL no mean clock arrival of $clock for $key"
                    incr faults
                    continue
                }
                set bound [expr {$model - [dict get $means $mean_conditions $clock] + $exact}]
            } elseif {$conditions ne "ideal"} {
                set wire 0.0
                if {$class eq "output_max"} {
                    if {![dict exists $resistances $pin]} {
                        lappend report "$name: FAIL no resistance of the net of $pin for $key"
                        incr faults
                        continue
                    }
                    set wire [expr {[dict get $resistances $pin] * $outside_load * 1e-3}]
                }
                set ramps 0.0
                if {$conditions eq "driven"} {
                    set ramps [dict get $transitions $clock]
                    if {$class in {setup hold}} {
                        set ramps [expr {$ramps + [dict get $transitions $pin]}]
                    }
                }
                set bound [expr {$exact + $wire + $ramp * $ramps}]
            }
            set size [expr {abs($difference)}]
            if {$class eq "output_min"} {
                set size $difference
            }
            if {$size > $bound} {
                lappend report [format "%s: FAIL %s model %.4f flat %.4f difference %.4f bound %.4f" \
                    $name $key $model $figure $difference $bound]
                incr faults
            }
            set group [list $conditions $class]
            if {![dict exists $worst $group] || $size > [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $size $difference $bound $arc]
            }
            dict incr counts $group
        }
        dict for {group entry} $worst {
            lassign $entry size difference bound arc
            lappend report [format "%s: %-7s %-10s %4d arcs, worst difference %8.4f ns (bound %.4f) at %s" \
                $name {*}$group [dict get $counts $group] $difference $bound $arc]
            dict set summary $name {*}$group $difference
        }
    }

    # Derates that flat timing applies inside the block and that the
    # model's checks cannot take
    set allowance 0.0
    set allowance_arc ""
    dict for {key value} $flat {
        lassign $key conditions class
        if {$conditions eq "ideal" && $class in {setup hold} && [llength $value] == 3} {
            lassign $value figure data latency
            set derate [expr {0.05 * ($data + $latency)}]
            if {$derate > $allowance} {
                set allowance $derate
                set allowance_arc [lrange $key 1 end]
            }
        }
    }
    lappend report [format "%s: 5%% derates on data and clock inside the block, at most %.4f ns at %s" \
        $name $allowance $allowance_arc]
    puts "compare models: $name compared"
}

set file [open $report_file w]
puts $file [join $report \n]
if {$faults} {
    puts $file "FAIL $faults arcs beyond their bounds or without a figure"
} else {
    puts $file "PASS [expr {[llength $groups] / 4}] models agree with flat timing within their bounds"
}
close $file
puts [join [lsearch -all -inline $report *FAIL*] \n]
if {$faults} {
    puts "FAIL $faults arcs beyond their bounds or without a figure"
    exit 1
}
puts "PASS [expr {[llength $groups] / 4}] models agree with flat timing within their bounds"
