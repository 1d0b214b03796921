# Functional ECO: STATE through a hand-over

set ::clock_tree_built 1
source flow/open_corners.tcl
set reports [file join [file dirname $::env(OUT)] reports]
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# Find a register of the synthesized netlist and one of its pins
proc register_pin {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 40 "register $name is not in the database"
    }
    if {![[$inst getMaster] isSequential]} {
        utl::error FLW 41 "$name is a [[$inst getMaster] getName], not a register"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 42 "$name has no connected pin $pin"
    }
    return $iterm
}
proc register_output {name} {
    return [[register_pin $name Q] getNet]
}

# Record each cell's place and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
remove_fillers
foreach inst [$block getInsts] {
    set location_before([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}
set cells_before [llength [$block getInsts]]
puts "eco_state: start with $cells_before cells, fill removed"

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Registers that the new STATE term reads. STATE reads 1 in a clk_core cycle
# in which acq_done is set, so a STATUS read (STATUS word 0, byte address
# 0x020) that starts in that cycle takes STATE = 1. The transfer FSM is one-hot
# and its IDLE bit is set at reset, so its flip-flop holds the complement.
set acq_done [register_output {u_acq_ctrl.acq_done$_DFF_PN0_}]
set idle_n [register_output {u_axi_regs.u_core.state\[0\]$_DFF_PN1_}]
set req_sync [register_output {u_axi_regs.u_core.u_req_sync.stage2$_DFF_PN0_}]
set xfer_config [register_output {u_axi_regs.xfer_config$_DFFE_PN0P_}]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set addr($bit) [register_output "u_axi_regs.access_addr\\\[$bit\\\]\$_DFF_P_"]
}
set state_bit0 [register_pin {u_axi_regs.u_core.xfer_rdata\[0\]$_DFF_P_} D]
set state_bit1 [register_pin {u_axi_regs.u_core.xfer_rdata\[1\]$_DFF_P_} D]

# Place the new cells beside the two STATE bits of the read data
set flop0 [$state_bit0 getInst]
set flop1 [$state_bit1 getInst]
set x [expr {([lindex [$flop0 getLocation] 0] + [lindex [$flop1 getLocation] 0]) / 2}]
set y [expr {([lindex [$flop0 getLocation] 1] + [lindex [$flop1 getLocation] 1]) / 2}]
set new_cells {}
proc add_gate {name master inputs output} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] eco_state_$name]
    $cell setLocation $::x $::y
    $cell setPlacementStatus PLACED
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    [$cell findITerm [lindex $output 0]] connect [lindex $output 1]
    lappend ::new_cells $cell
}
proc add_net {name} {
    return [odb::dbNet_create $::block eco_state_${name}_net]
}

# Decode a STATUS read of word 0 that starts in the hand-over cycle
set low_addr [add_net low_addr]
set high_addr [add_net high_addr]
set idle_status [add_net idle_status]
set word0 [add_net word0]
set handover_read [add_net handover_read]
add_gate low_addr sg13g2_nor4_1 [list A $addr(2) B $addr(3) C $addr(4) D $addr(6)] [list Y $low_addr]
add_gate high_addr sg13g2_nor4_1 [list A $addr(7) B $addr(8) C $addr(9) D $addr(10)] [list Y $high_addr]
add_gate idle_status sg13g2_nor3_1 [list A $addr(11) B $idle_n C $xfer_config] [list Y $idle_status]
add_gate word0 sg13g2_and4_1 [list A $low_addr B $high_addr C $idle_status D $addr(5)] [list X $word0]
add_gate handover_read sg13g2_and3_1 [list A $word0 B $acq_done C $req_sync] [list X $handover_read]

# Force STATE = 1 into the two read data bits on such a read
set old_bit0 [$state_bit0 getNet]
set old_bit1 [$state_bit1 getNet]
$state_bit0 disconnect
$state_bit1 disconnect
set new_bit0 [add_net state_bit0]
set new_bit1 [add_net state_bit1]
$state_bit0 connect $new_bit0
$state_bit1 connect $new_bit1
add_gate state_bit0 sg13g2_or2_1 [list A $old_bit0 B $handover_read] [list X $new_bit0]
add_gate state_bit1 sg13g2_nor2b_1 [list A $handover_read B_N $old_bit1] [list Y $new_bit1]
puts "eco_state: [llength $new_cells] cells added at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[info exists location_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists location_before($name)] && $location_before($name) ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    utl::error FLW 43 "$moved cells of the start moved"
}
foreach cell $new_cells {
    set location [$cell getLocation]
    puts [format "eco_state: %s (%s) at (%.2f, %.2f) um" [$cell getName] [[$cell getMaster] getName] \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}

# Take up the wires of every net whose pins changed, and route those nets again
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco_state: [llength $rerouted] nets to route: [lsort $rerouted]"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_state.rpt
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
    utl::error FLW 44 "$open_supply supply pins left open"
}

detailed_route -output_drc $reports/eco_state_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 45 "the ECO left nets unrouted"
}
set violations 0
if {[file exists $reports/eco_state_drc.rpt]} {
    set violations [regexp -all -line {^violation type:} [read [open $reports/eco_state_drc.rpt]]]
}
puts "eco_state: $violations router violations"
if {$violations} {
    utl::error FLW 46 "the ECO's routes break $violations rules"
}

# Write the database before extraction, which reorders the wires into a
# form that a later detailed route cannot read (DRT-1010)
write_db $::env(OUT)

# Report the new paths on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set endpoints {}
foreach flop [list $flop0 $flop1] {
    lappend endpoints [get_pins "[$flop getName]/D"]
}
report_checks -to $endpoints -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_state_timing.txt
report_checks -to $endpoints -path_delay min -corner fast -format full_clock_expanded -digits 3 >> $reports/eco_state_timing.txt
puts [format "eco_state: hr at both corners, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach pin $endpoints {
    puts [format "eco_state: %s, setup %.3f ns, hold %.3f ns" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
