# Clock tree

source flow/open_corners.tcl
source flow/hold.tcl
source flow/clock_latency.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# Convert between um and database units
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Place a clock buffer on a net and return the net that it drives. Trunk
# buffers are marked as timing buffers, which the tree builder passes
# through without building a tree on their nets.
proc clock_buffer {name master x y input trunk} {
    # Name the cell apart from its output net, since a Verilog netlist
    # cannot hold a cell and a wire of one name
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buf]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    if {$trunk} {
        $inst setSourceType TIMING
    }
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# List the input pins on a net
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# True for the clock pin of a register, a latch, an SRAM or a clock gate
proc clock_pin {iterm} {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::clock_pin_of($name)]} {
        set pins [get_lib_pins -quiet */$name]
        set ::clock_pin_of($name) [expr {[llength $pins] && [get_property [lindex $pins 0] is_clock]}]
    }
    return $::clock_pin_of($name)
}

# Move pins to another net
proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Split loads into groups of at most a given count and span, cutting
# across the longer side of their box each time
proc cluster {iterms limit span} {
    set points {}
    foreach iterm $iterms {
        lappend points [concat [list $iterm] [location $iterm]]
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $iterms] <= $limit && $width + $height <= $span} {
        return [list $iterms]
    }
    set groups [expr {max(2, int(ceil([llength $iterms] / double($limit))))}]
    set sorted [lmap point [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [cluster [lrange $sorted 0 $cut-1] $limit $span] [cluster [lrange $sorted $cut end] $limit $span]]
}

# Find the centre of a group of pins
proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Buffer the clock ports. One buffer at each port drives the glitch-free
# mux's gates alone, so that clk_core passes one lightly loaded buffer
# before the mux. A second drives leaf buffers of at most tree_fanout of
# the mux's own flip-flops.
foreach port {clk_hr clk_lr aclk} {
    set port_net [[$block findBTerm $port] getNet]
    set port_loads [loads $port_net]
    lassign [location [lindex $port_loads 0]] x y
    set buffered [clock_buffer ${port}_buffer [lindex $tree_buffers end] $x $y $port_net 0]
    set registers {}
    foreach iterm $port_loads {
        if {[clock_pin $iterm]} {
            lappend registers $iterm
        }
        move_loads [list $iterm] $buffered
    }
    set index 0
    if {[llength $registers]} {
        set register_net [clock_buffer ${port}_register_buffer [lindex $tree_buffers end] $x $y $port_net 0]
        foreach group [cluster $registers $tree_fanout $tree_cluster_um] {
            lassign [centre $group] x y
            move_loads $group [clock_buffer ${port}_leaf_$index [lindex $tree_buffers end] $x $y $register_net 0]
            incr index
        }
    }
    puts "cts: $port buffered, [llength $registers] registers behind $index leaf buffers"
}

# Size up the clk_core test mux, which drives the trunk
replace_cell u_clk_ctrl.u_core_test_mux.u_cell sg13g2_mux2_2

# Delay scan_clk into the clk_core test mux by two buffers, as much as the
# glitch-free mux's gates delay the functional clocks, so that the clk_core
# and aclk trees meet in shift as they do in hr and lr
foreach index {0 1} {
    insert_buffer -load_pins [get_pins u_clk_ctrl.u_core_test_mux.u_cell/A1] -buffer_cell [lindex $tree_buffers 0] \
        -buffer_name scan_clk_delay_$index -net_name scan_clk_delay_$index
}

# Hold the sample buffers and the code store off the tree builder, which
# would give them a macro tree of its own. They are clocked from their trunk
# tap through a delay chain once the leaves are built.
set core_root [[$block findITerm u_clk_ctrl.u_core_test_mux.u_cell/X] getNet]
set sram_pins {}
foreach iterm [loads $core_root] {
    if {[[$iterm getInst] isBlock]} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# Split every clock gate into copies of at most gate_fanout loads within
# tree_cluster_um, each at its cluster of registers. A copy then stands
# where a leaf buffer would, and no tree is built behind it.
set gate_nets {}
set copies 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set index 0
    foreach group [cluster [loads $gated] $gate_fanout $tree_cluster_um] {
        lassign [centre $group] x y
        if {$index == 0} {
            set copy $gate
            set net $gated
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_copy$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            move_loads $group $net
            incr copies
        }
        $copy setLocation [um $x] [um $y]
        $copy setPlacementStatus PLACED
        lappend gate_nets [$net getName]
        incr index
    }
}
puts "cts: [llength $gate_nets] clock gates after $copies copies"

# Lay the clk_core trunk along the middle of the logic band between the
# macro rows. It splits in two at each level, with repeaters where a branch
# is longer than trunk_span_um, so every tap sees the same buffers and wire.
set south_top [expr {[$core yMin] / double($dbu)}]
set north_bottom [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $core_middle} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    }
}
set trunk_y [expr {($south_top + $north_bottom) / 2.0}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_sinks [loads $core_root]

# Start the trunk beside the mux, so that the mux drives one short net
lassign [location [$block findITerm u_clk_ctrl.u_core_test_mux.u_cell/X]] root_x root_y
set start [clock_buffer clk_trunk_root $trunk_buffer $root_x $root_y $core_root 1]
set centre_x [expr {$core_x + $core_width / 2.0}]
set nodes [list [list $centre_x [clock_buffer clk_trunk_0 $trunk_buffer $centre_x $trunk_y $start 1]]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    set offset [expr {$core_width / pow(2, $level + 1)}]
    set segments [expr {int(ceil($offset / $trunk_span_um))}]
    set children {}
    foreach node $nodes {
        lassign $node parent_x net
        foreach side {-1 1} {
            set x [expr {$parent_x + $side * $offset}]
            set index [llength $children]
            for {set step 1} {$step < $segments} {incr step} {
                set repeater_x [expr {$parent_x + $side * $offset * $step / $segments}]
                set net [clock_buffer clk_trunk_${level}_${index}_$step $trunk_buffer $repeater_x $trunk_y $net 1]
            }
            if {$level < $trunk_levels} {
                lappend children [list $x [clock_buffer clk_trunk_${level}_$index $trunk_buffer $x $trunk_y $net 1]]
            } else {
                lappend children [list $x [clock_buffer clk_tap_$index $trunk_buffer $x $trunk_y $net 0]]
            }
            set net [lindex $node 1]
        }
    }
    set nodes [lsort -real -index 0 $children]
}

# Hand each sink to the tap of its slice of the core
set taps [lmap node $nodes {lindex $node 1}]
set slice [expr {$core_width / [llength $taps]}]
foreach iterm $core_sinks {
    lassign [location $iterm] x y
    set index [expr {max(0, min(int(($x - $core_x) / $slice), [llength $taps] - 1))}]
    move_loads [list $iterm] [lindex $taps $index]
}
puts [format "cts: clk_core trunk at y %.1f um, %d sinks on %d taps %.1f um apart" \
    $trunk_y [llength $core_sinks] [llength $taps] $slice]

# Run the aclk trunk from its mux to the middle of its sinks at the west end
set axi_root [[$block findITerm u_clk_ctrl.u_aclk_test_mux.u_cell/X] getNet]
set axi_sinks [loads $axi_root]
lassign [centre $axi_sinks] tap_x tap_y
lassign [location [$block findITerm u_clk_ctrl.u_aclk_test_mux.u_cell/X]] root_x root_y
set segments [expr {int(ceil((abs($tap_x - $root_x) + abs($tap_y - $root_y)) / $trunk_span_um))}]
set net [clock_buffer aclk_trunk_root $trunk_buffer $root_x $root_y $axi_root 1]
for {set step 1} {$step < $segments} {incr step} {
    set x [expr {$root_x + ($tap_x - $root_x) * $step / $segments}]
    set y [expr {$root_y + ($tap_y - $root_y) * $step / $segments}]
    set net [clock_buffer aclk_trunk_$step $trunk_buffer $x $y $net 1]
}
set axi_tap [clock_buffer aclk_tap $trunk_buffer $tap_x $tap_y $net 0]
move_loads $axi_sinks $axi_tap
puts [format "cts: aclk trunk of %d segments to (%.1f, %.1f) um, %d sinks" $segments $tap_x $tap_y [llength $axi_sinks]]
detailed_placement

# Build the leaves under the taps. The tree builder is given clocks at the
# two tree roots only: with the mode clocks it would also balance the
# glitch-free mux's own flip-flops against the whole tree.
delete_generated_clock [get_clocks clk_core]
delete_clock [get_clocks *]
set period [expr {$clock_period_ps / 1000.0}]
create_clock -name core_tree -period $period [get_pins u_clk_ctrl.u_core_test_mux.u_cell/X]
create_clock -name axi_tree -period $period [get_pins u_clk_ctrl.u_aclk_test_mux.u_cell/X]
estimate_parasitics -placement
set_cts_config -skip_nets [join $gate_nets " "]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer -sink_clustering_enable \
    -sink_clustering_size $tree_fanout -sink_clustering_max_diameter $tree_cluster_um \
    -macro_clustering_size $tree_fanout -macro_clustering_max_diameter $gate_group_um \
    -distance_between_buffers $tree_buffer_um -repair_clock_nets -apply_ndr none
delete_clock [get_clocks *]

# Clock each SRAM from the tap of its slice for now
foreach iterm $sram_pins {
    lassign [location $iterm] x y
    set index [expr {max(0, min(int(($x - $core_x) / $slice), [llength $taps] - 1))}]
    $iterm connect [lindex $taps $index]
}

# Read the constraints again with the port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Arrivals of clk_core at the registers, keyed by pin
proc register_arrivals {} {
    set arrivals [dict create]
    foreach sink [clock_sinks clk_core slow] {
        lassign $sink pin time
        set iterm [sta::sta_to_db_pin $pin]
        if {![[$iterm getInst] isBlock]} {
            dict set arrivals $iterm $time
        }
    }
    return $arrivals
}

# Clock pins of registers below a tree net
proc sinks_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            set gate [expr {[[$inst getMaster] getName] eq $::clock_gate_cell}]
            if {!$gate && [clock_pin $iterm] || $output eq "NULL" || [$output getNet] eq "NULL"} {
                lappend found $iterm
            } else {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# Delay buffers of the balancing on the clock path of a pin, root first
proc pads_above {iterm} {
    set pads {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match delaybuf_* [$driver getName]]} {
            set pads [linsert $pads 0 $driver]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $pads
}

# Take out the balancing's delay buffers on the path of the latest register
# while that lowers the latest arrival and keeps the skew within the limit.
# The tree builder pads each branch by its average arrival, which lifts the
# latest registers above the slowest unpadded branch.
set trimmed 0
while {1} {
    set arrivals [register_arrivals]
    set latest ""
    set latest_time -1.0
    set earliest_time 1e9
    dict for {iterm time} $arrivals {
        if {$time > $latest_time} {
            set latest $iterm
            set latest_time $time
        }
        set earliest_time [expr {min($earliest_time, $time)}]
    }
    set removed ""
    foreach pad [pads_above $latest] {
        set name [$pad getName]
        set delay [expr {[clock_arrival [get_pins $name/X] clk_core slow] - [clock_arrival [get_pins $name/A] clk_core slow]}]
        set below [dict create]
        foreach iterm [sinks_below [[$pad findITerm X] getNet]] {
            dict set below $iterm 1
        }
        set new_latest -1.0
        set new_earliest 1e9
        dict for {iterm time} $arrivals {
            if {[dict exists $below $iterm]} {
                set time [expr {$time - $delay}]
            }
            set new_latest [expr {max($new_latest, $time)}]
            set new_earliest [expr {min($new_earliest, $time)}]
        }
        if {$new_latest < $latest_time - 0.005 && $new_latest - $new_earliest <= $tree_skew_ns} {
            set removed $name
            break
        }
    }
    if {$removed eq ""} {
        break
    }
    remove_buffers $removed
    estimate_parasitics -placement
    incr trimmed
    puts [format "cts: removed %s, latest register %.3f ns before" $removed $latest_time]
}
set arrivals [register_arrivals]
set times [lsort -real [dict values $arrivals]]
puts [format "cts: %d balancing buffers removed, registers from %.3f to %.3f ns" $trimmed [lindex $times 0] [lindex $times end]]

# Clock pins of the registers that capture a macro's read data, reached
# from its DOUT pins through buffers alone
proc capture_clock_pins {macro} {
    set found {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads $net] {
            set load [$iterm getInst]
            set clock [$load findITerm CLK]
            if {$clock ne "NULL"} {
                lappend found [get_pins [$load getName]/CLK]
            } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    return $found
}

# Delay each SRAM clock pin on its tap to sram_lead_ns before the mean
# arrival of its own capture registers, with a chain of buffers at the pin,
# stopping at the buffer that comes closest
foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set captures [capture_clock_pins [$iterm getInst]]
    if {![llength $captures]} {
        utl::error FLW 81 "$name has no capture register on its read data"
    }
    set capture_sum 0.0
    foreach capture $captures {
        set capture_sum [expr {$capture_sum + [clock_arrival $capture clk_core slow]}]
    }
    set capture_mean [expr {$capture_sum / [llength $captures]}]
    set target [expr {$capture_mean - $sram_lead_ns}]
    set arrival [clock_arrival $pin clk_core slow]
    set index 0
    while {$arrival < $target} {
        set prefix [string map {. _} $name]_clock_delay_$index
        insert_buffer -load_pins $pin -buffer_cell $sram_clock_buffer -buffer_name $prefix \
            -net_name $prefix -location [location $iterm]
        estimate_parasitics -placement
        set next [clock_arrival $pin clk_core slow]
        if {$next - $target > $target - $arrival} {
            set inserted [get_cells -quiet ${prefix}*]
            if {[llength $inserted] != 1} {
                utl::error FLW 80 "expected one cell named ${prefix}*, found [llength $inserted]"
            }
            remove_buffers [get_full_name $inserted]
            estimate_parasitics -placement
            break
        }
        set arrival $next
        incr index
    }
    puts [format "cts: %s clocked at %.3f ns after %d delay buffers, %d capture registers' mean %.3f ns, lead %.3f ns" \
        [get_full_name $pin] [clock_arrival $pin clk_core slow] $index [llength $captures] $capture_mean \
        [expr {$capture_mean - [clock_arrival $pin clk_core slow]}]]
}

# Mean gap between the clk_core and aclk registers of the register crossing
proc crossing_gap {} {
    set sum 0.0
    set count 0
    foreach {from to} {aclk clk_core clk_core aclk} {
        foreach pair [crossing_pairs $from $to] {
            lassign $pair launch capture
            set skew [expr {[clock_arrival $capture $to slow] - [clock_arrival $launch $from slow]}]
            set sum [expr {$from eq "aclk" ? $sum + $skew : $sum - $skew}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Delay the aclk tree at its root while that brings its crossing registers
# closer to clk_core's. The aclk tree is shorter and bypasses the
# glitch-free mux, so it would run about 0.6 ns early.
set gap [crossing_gap]
puts [format "cts: clk_core registers of the crossing %.3f ns after aclk's" $gap]
set delays 0
while {$gap > 0.0} {
    insert_buffer -net [$axi_root getName] -buffer_cell $crossing_buffer -buffer_name aclk_delay_$delays \
        -net_name aclk_delay_$delays -location [list $root_x $root_y]
    estimate_parasitics -placement
    set next_gap [crossing_gap]
    set inserted [get_cells -quiet aclk_delay_${delays}*]
    if {abs($next_gap) >= abs($gap) && [llength $inserted] == 1} {
        remove_buffers [get_full_name $inserted]
        estimate_parasitics -placement
        break
    }
    set gap $next_gap
    incr delays
    puts [format "cts: %d delay buffers on the aclk root, gap %.3f ns" $delays $gap]
}

# Repair the design rules, then setup and hold at both corners. Both repairs
# leave nets under case analysis alone, so scan_en, which the gate copies
# load, is freed for the first, and for the hold repair, which then also
# sees the scan chains' shift paths.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup cts $setup_margin
unset_case_analysis [get_ports scan_en]
repair_hold_at_endpoints cts $hold_margin $hold_setup_keep -placement
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and the slack
estimate_parasitics -placement
report_clock_latency -clocks {clk_core aclk} -digits 3
puts [format "cts: wns %.3f ns, tns %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Join the new cells to the supplies
global_connect
write_db $::env(OUT)
