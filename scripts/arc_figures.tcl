# Port arc figures of the block or of its timing model

source flow/settings.tcl
set_thread_count $threads
set from $::env(FROM)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set out_file $::env(OUT)
if {$from ni {flat model}} {
    utl::error FLW 76 "FROM is $from, not flat or model"
}

# Load this corner alone, with the kit's cell Liberty or the copy in
# CELL_LIB_DIR when that is set
set role [lindex [split $corner _] 0]
set cell_lib_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIB_DIR)]} {
    set cell_lib_dir $::env(CELL_LIB_DIR)
}
read_lef $tech_lef
read_liberty $cell_lib_dir/sg13g2_stdcell_$corner.lib

# Link the hand-off netlist, or a shell that holds the model as one macro.
# OpenROAD links only against LEF masters, so the model comes with the
# abstract.
if {$from eq "flat"} {
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach master $sram_masters {
        read_liberty [glob $kit/sg13g2_sram/lib/${master}_${role}_*.lib]
    }
    read_verilog $views/$top.v
    link_design $top
} else {
    read_lef $views/$top.lef
    read_liberty $::env(MODEL)
    set file [open $views/$top.v]
    set header {}
    while {[gets $file line] >= 0 && ![regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        if {[regexp {^\s*(input|output)\s} $line]} {
            lappend header $line
        }
    }
    close $file
    set ports [lmap line $header {string trimright [lindex $line end] {;}}]
    set shell $out_file.v
    set file [open $shell w]
    puts $file "module ${top}_shell ([join $ports {, }]);"
    puts $file [join $header \n]
    puts $file "$top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $shell
    link_design ${top}_shell
}
puts "arc figures: $from $mode at $corner, [llength [get_cells *]] top cells, cells of $cell_lib_dir"

# Read the model's constraints. The shell has no inner pins, so the model's
# session keeps only the lines on ports and clocks.
set model_sdc $views/tcr_model_$mode.sdc
set sdc $model_sdc
if {$from eq "model"} {
    set file [open $model_sdc]
    set lines [split [string map [list "\\\n" " "] [read $file]] \n]
    close $file
    set sdc $out_file.sdc
    set file [open $sdc w]
    puts $file [join [lmap line $lines {
        if {[regexp {get_(pins|cells)} $line]} continue
        set line
    }] \n]
    close $file
}
utl::teeStringBegin
read_sdc $sdc
if {$from eq "flat"} {
    read_spef $views/${top}_$corner.spef
}
set messages [utl::teeStringEnd]
if {[regexp -line {^.*WARNING STA-[0-9]+\].* not found.*$} $messages line]} {
    utl::error FLW 77 "the $mode model constraints are refused at $corner after: $line"
}

# Time each port against each clock alone. The model's arcs carry no
# uncertainty and join no clocks, so the same holds here.
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports {}
foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group [get_clocks $clock]}]]
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Write the worst figure of each arc. An input arc is the model's margin:
# data delay less clock delay plus setup time, or clock delay less data
# delay plus hold time. An output arc is the delay from the clock edge.
proc write_figures {conditions} {
    global data_inputs out
    set figures {}
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set arrival [expr {[$end data_arrival_time] * 1e9}]
                if {[$end is_output_delay]} {
                    set key [list through $name $rf [get_full_name [$end pin]] -]
                    set figure $arrival
                    set detail {}
                } else {
                    set edge [$end target_clk_edge]
                    set latency [expr {[$end target_clk_delay] * 1e9}]
                    set margin [expr {[$end margin] * 1e9}]
                    if {[$end min_max] eq "max"} {
                        set check setup
                        set figure [expr {$arrival - $latency + $margin}]
                    } else {
                        set check hold
                        set figure [expr {$latency - $arrival + $margin}]
                    }
                    set key [list $check $name $rf [get_name [$edge clock]] [$edge transition]]
                    set detail [list $arrival $latency]
                }
                if {![dict exists $figures $key] || $figure > [lindex [dict get $figures $key] 0]} {
                    dict set figures $key [list $figure {*}$detail]
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach end [find_timing_paths -to $port -path_delay min_max \
                -group_path_count 100000 -endpoint_path_count 1000] {
            if {![regexp {^\S+ \S+ ([v^])(min|max) (\S+) ([v^])} [[$end path] tag] -> mark side clock edge]} {
                continue
            }
            set waveform [[get_clocks $clock] waveform]
            set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
            set figure [expr {([$end data_arrival_time] - $edge_time) * 1e9}]
            set rf [expr {$mark eq "^" ? "rise" : "fall"}]
            set key [list output_$side $name $rf $clock $edge]
            if {![dict exists $figures $key]
                    || ($side eq "max" && $figure > [dict get $figures $key])
                    || ($side eq "min" && $figure < [dict get $figures $key])} {
                dict set figures $key $figure
            }
        }
    }
    dict for {key value} $figures {
        puts $out "$conditions $key [lmap number $value {format %.5f $number}]"
    }
    puts "arc figures: [dict size $figures] arcs under $conditions conditions"
}

# Write the clock tree figures: earliest and latest arrival at the clock
# pins of registers, latches and SRAMs, by clock edge and pin edge
proc write_clock_tree {conditions} {
    global out sram_masters
    set delays {}
    set sums {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set sink 0
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set sink 1
            }
        }
        $edges finish
        if {!$sink} {
            continue
        }
        set sram [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters}]
        foreach rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
                        continue
                    }
                    set waveform [[get_clocks $clock] waveform]
                    set delay [expr {([$path arrival] - [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]) * 1e9}]
                    set key [list tree_$side $clock $rf $clock $edge]
                    if {!$sram && $rf eq "rise" && $edge eq "^"} {
                        dict lappend sums $clock $delay
                    }
                    if {![dict exists $delays $key]
                            || ($side eq "max" && $delay > [dict get $delays $key])
                            || ($side eq "min" && $delay < [dict get $delays $key])} {
                        dict set delays $key $delay
                    }
                }
                $paths finish
            }
        }
    }
    dict for {key delay} $delays {
        puts $out "$conditions $key [format %.5f $delay]"
    }

    # The early and late arrival of each register count once each, so the
    # sum over both halves gives the mean of their midpoints
    dict for {clock values} $sums {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out "$conditions tree_mean $clock rise $clock ^ [format %.5f $mean]"
    }
    puts "arc figures: [dict size $delays] clock tree figures under $conditions conditions"
}

# Write the arrival of each clock at the model's pin, which holds the
# outside driver's delay once a driving cell is set. The clock tree paths
# of the model count from there.
proc write_clock_pins {conditions} {
    global out clocks
    foreach clock $clocks {
        set pin [get_pins u_block/[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
        foreach side {min max} {
            foreach rf {rise fall} {
                set edge [expr {$rf eq "rise" ? "^" : "v"}]
                set waveform [[get_clocks $clock] waveform]
                set arrival [expr {[get_property $pin arrival_${side}_$rf] - [lindex $waveform [expr {$rf eq "rise" ? 0 : 1}]] * 1e9}]
                puts $out "$conditions pin_$side $clock $rf $clock $edge [format %.5f $arrival]"
            }
        }
    }
}

# Take the figures as the model was written, with ideal transitions at the
# inputs and no load at the outputs
set out [open $out_file.tmp w]
write_figures ideal
if {$from eq "flat"} {
    write_clock_tree ideal
} else {
    write_clock_pins ideal
}

# Take them again with the load that the hand-off constraints assume, and
# then with their drive as well. The parasitics are read again after each
# change, because a load set after them is timed wrongly.
set_load 0.020 [all_outputs]
if {$from eq "flat"} {
    read_spef $views/${top}_$corner.spef
}
write_figures loaded
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
if {$from eq "flat"} {
    read_spef $views/${top}_$corner.spef
}
write_figures driven
if {$from eq "flat"} {
    write_clock_tree driven
} else {
    write_clock_pins driven
}

# Write the resistance of each output's net, the sum over its wires, from
# the parasitics. An outside load is charged through at most that.
if {$from eq "flat"} {
    set file [open $views/${top}_$corner.spef]
    set names {}
    set outputs [lmap port [all_outputs] {get_full_name $port}]
    set net ""
    set section ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && $name in $outputs} {
            dict set names *$index $name
        } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
            set section ""
            set resistance 0.0
        } elseif {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} {
        } elseif {$line eq "*END" && [dict exists $names $net]} {
            puts $out "loaded resistance [dict get $names $net] - - - [format %.3f $resistance]"
        } elseif {$section eq "RES" && [llength $line] == 4} {
            set resistance [expr {$resistance + [lindex $line 3]}]
        }
    }
    close $file
}

# Write the transition at each input pin under that drive
foreach port [all_inputs] {
    puts $out "driven transition [get_full_name $port] - - - [format %.5f [get_property $port slew_max]]"
}
close $out
file rename -force $out_file.tmp $out_file
puts "arc figures: wrote $out_file"
