# Hold repair at the endpoints

# Delay each early path at its own endpoint. A hold endpoint under the
# margin gets a delay cell ahead of its pin, so that only paths ending there
# are slowed, never a path that merely shares a net with it. A cell stays
# only while its endpoint keeps setup_keep of setup slack at the slow
# corner. repair_timing -hold buffers at the driver instead, and in Release
# 1.0 that put two delay cells on bank 1's setup-critical carry chain.
# On routed wires, pass no estimate: the new short nets are then timed on
# their pins alone and the rest keep their extracted parasitics.
proc repair_hold_at_endpoints {stage hold_margin setup_keep parasitics} {
    set ladder {0.06 sg13g2_buf_1 0.20 sg13g2_dlygate4sd1_1 1e9 sg13g2_dlygate4sd3_1}
    set added 0
    set refused [dict create]
    set ports 0
    for {set round 1} {$round <= 8} {incr round} {
        # Take the endpoints from the paths before the first cell goes in,
        # since a change to the netlist frees the path objects
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            lappend endpoints [get_full_name $pin] [$pin is_top_level_port] [get_property $path slack]
        }
        set inserted {}
        foreach {name is_port slack} $endpoints {
            if {[dict exists $refused $name]} {
                continue
            }
            if {$is_port} {
                incr ports
                dict set refused $name port
                continue
            }
            set pin [get_pins $name]
            if {[get_property $pin slack_max] < $setup_keep} {
                dict set refused $name setup
                continue
            }
            set need [expr {$hold_margin - $slack}]
            foreach {up_to cell} $ladder {
                if {$need <= $up_to} {
                    break
                }
            }
            set prefix hold_${stage}_${added}_
            insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $prefix -net_name ${prefix}net
            lappend inserted $name $prefix
            incr added
        }
        if {![llength $inserted]} {
            break
        }
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }

        # Take back each cell whose endpoint fell under the setup keep
        set removed {}
        foreach {name prefix} $inserted {
            if {[get_property [get_pins $name] slack_max] < $setup_keep} {
                set cells [get_cells -quiet ${prefix}*]
                if {[llength $cells] != 1} {
                    utl::error FLW 90 "expected one cell named ${prefix}*, found [llength $cells]"
                }
                lappend removed [get_full_name $cells]
                dict set refused $name setup
            }
        }
        if {[llength $removed]} {
            remove_buffers {*}$removed
            if {$parasitics ne ""} {
                estimate_parasitics $parasitics
            }
        }
        puts [format "hold %s: round %d, %d delay cells, %d taken back for setup, hold %.3f ns" $stage $round \
            [expr {[llength $inserted] / 2}] [llength $removed] [sta::worst_slack -min]]
    }
    set setup_refused [llength [lsearch -all [dict values $refused] setup]]
    puts [format "hold %s: %d delay cells at endpoints; %d endpoints left for setup under %.2f ns, %d ports" \
        $stage [llength [get_cells -quiet hold_${stage}_*]] $setup_refused $setup_keep $ports]
    dict for {name reason} $refused {
        puts "hold $stage: $name left, $reason"
    }
}

# Setup repair, then the rebuffer chains that it can leave taken out.
# repair_timing strung dozens of single-load rebuffer cells in series
# through the carry chain of u_trk.nco_freq, which then missed by 0.74 ns
# after hold repair and legalization. Every rebuffer cell that drives
# another one alone, and the one it drives, is removed, and the repair
# runs again without buffering.
proc repair_setup {stage setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    set series [dict create]
    foreach instance [get_cells -quiet rebuffer*] {
        set name [get_full_name $instance]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
        if {[llength $loads] == 1} {
            set load [get_full_name [[lindex $loads 0] instance]]
            if {[string match rebuffer* $load]} {
                dict set series $name 1
                dict set series $load 1
            }
        }
    }
    if {[dict size $series]} {
        remove_buffers {*}[dict keys $series]
        repair_timing -setup -setup_margin $setup_margin -skip_buffering
    }
    puts [format "%s: %d rebuffer cells in chains removed, setup %.3f ns" $stage [dict size $series] [sta::worst_slack -max]]
}
