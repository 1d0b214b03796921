# ECO on the routed design

set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/hold.tcl
set reports [file join [file dirname $::env(OUT)] reports]
set block [ord::get_db_block]
set_dont_use $repair_dont_use

# Annotate the wires that the router drew
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

proc report_state {label} {
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $label \
        [sta::worst_slack -max] [sta::worst_slack -min] $slew_misses $cap_misses]
}
report_state "routed"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt

# Record each cell's master and each net's pins
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set location_before([$inst getName]) [$inst getLocation]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# Repair on the routed parasitics, with the global routes kept for the
# nets that the repair does not touch
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Buffer beside the SRAM every input whose routed transition is over half
# the SRAMs' 0.595 ns limit. Two pins of one net can lie several hundred um
# apart on one macro edge, and the repair of the earlier stages buffers
# such a net only at its driver. The pins are listed before the first
# buffer changes their nets.
set sram_slew_limit 0.5952
set sram_buffer sg13g2_buf_4
set far_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.5 * $sram_slew_limit && ![string match *CLK [get_name $pin]]} {
        lappend far_pins $pin
    }
}
foreach pin $far_pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    if {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {[$macro_box yMax] / 1000.0 + 4.0}]
    } else {
        set y [expr {[$macro_box yMin] / 1000.0 - 4.0}]
    }
    insert_buffer -buffer_cell $sram_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name eco_sram -net_name eco_sram_net
}
foreach inst [$block getInsts] {
    if {[string match eco_sram* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts "eco: [llength $far_pins] buffers beside SRAM inputs"

# Repair the rest on the extracted wires. Setup is repaired only when it
# misses, because each repair reroutes nets.
set design_rule_margin_pct 20
set setup_margin 0.1
set hold_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct
set_case_analysis 0 [get_ports scan_en]

# Take the earlier repairs' single-load rebuffer cells off every path under
# the setup margin. Such a cell inside a carry chain costs about 0.15 ns
# at the slow corner, and the 150 MHz sign-off of the first layout missed
# by 0.003 ns through one (rebuffer16557 on u_trk.nco_freq[31]).
set series [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set instance [[get_property $point pin] instance]
        set name [get_full_name $instance]
        if {[string match rebuffer* $name] && [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]] == 1} {
            dict set series $name 1
        }
    }
}
if {[dict size $series]} {
    remove_buffers {*}[dict keys $series]
}
puts "eco: [dict size $series] series rebuffer cells removed from paths under [format %.2f $setup_margin] ns"
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
unset_case_analysis [get_ports scan_en]
repair_hold_at_endpoints eco $hold_margin $hold_setup_keep ""
set_case_analysis 0 [get_ports scan_en]

# Delay the hold endpoints that only another mode's constraints find. One
# delay cell goes ahead of each such endpoint, unless hr setup has no room.
set delay_cell sg13g2_dlygate4sd1_1
set delayed 0
foreach list [split $::env(HOLD_LISTS)] {
    set file [open $list]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            puts "eco: [lindex $line 0] left alone, not a cell pin"
            continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < 1.0} {
            puts "eco: [lindex $line 0] left alone, [format %.3f $setup_slack] ns of hr setup slack"
            continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
        incr delayed
    }
    close $file
}
puts "eco: $delayed delay cells for hold in other modes"

# Free the SRAM buffers again, because global_connect leaves the supply
# pins of cells marked dont_touch unconnected
foreach inst [$block getInsts] {
    if {[string match eco_sram* [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net whose pins changed or moved, and route
# those nets again
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists location_before($name)] || $location_before($name) ne [$inst getLocation]
            || $master_before($name) ne [[$inst getMaster] getName]} {
        set changed_cell($name) 1
        incr moved
    }
}
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[info exists changed_cell([[$iterm getInst] getName])]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $moved cells new, resized or moved, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# Stop on any supply pin that is still open
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    utl::error FLW 31 "$open_supply supply pins left open"
}

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 30 "the ECO left nets unrouted"
}
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $reports/eco_drc.rpt]]]
}
puts "eco: $violations router violations"

# Write the database before extraction, which reorders the wires into a
# form that a later detailed route cannot read (DRT-1010)
write_db $::env(OUT)

# Report on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_state "after the ECO"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.txt
report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $reports/eco_timing.txt
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $reports/eco_timing.txt
