# Floorplan and scan check

source flow/settings.tcl
set failures 0
proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}
proc um {value} {
    return [expr {$value / 1000.0}]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Starting utilization and outline, from the floorplan database
puts "check: reading $::env(START)"
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START)
set block [[$start getChip] getBlock]
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
verdict [expr {$utilization <= $start_utilization_limit}] \
    [format "starting utilization %.1f%%, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization_limit}]]
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
verdict [expr {abs($die_right - $die_left - $die_width) < 0.001 && abs($die_top - $die_bottom - $die_height) < 0.001}] \
    [format "die %.2f x %.2f um against the fixed outline of %.2f x %.2f um" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $die_width $die_height]

# Everything else on the placed database
puts "check: reading $::env(PLACED)"
read_db $::env(PLACED)
set block [ord::get_db_block]
verdict [expr {[box_um [$block getCoreArea]] eq $core}] "core unchanged since the floorplan"

# Macros: kinds, rows, orientation and order
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] [$inst getOrient] {*}[box_um [$inst getBBox]] [$inst getPlacementStatus]]
        }
    }
    return [lsort -index 0 $found]
}
set sample_buffers [macros_of RM_IHPSG13_1P_256x64*]
set code_stores [macros_of RM_IHPSG13_1P_64x64*]
set sum_banks [macros_of RM_IHPSG13_2P_256x32*]
verdict [expr {[llength $sample_buffers] == 2 && [llength $code_stores] == 1 && [llength $sum_banks] == 4}] \
    "seven SRAMs: 2 sample buffers, 1 code store, 4 sum banks"
set all_macros [concat $sample_buffers $code_stores $sum_banks]
set fixed 1
foreach macro $all_macros {
    if {[lindex $macro 6] ni {FIRM LOCKED COVER}} {
        set fixed 0
    }
}
verdict $fixed "every macro is fixed"

set ok 1
set x $core_left
foreach macro $sample_buffers {
    lassign $macro name orient x0 y0 x1 y1
    if {$orient ne "R0" || abs($x0 - $x) > 0.01 || abs($y1 - $core_top) > 0.01} {
        set ok 0
    }
    set x [expr {$x1 + $sample_buffer_seam}]
}
set x [expr {$x - $sample_buffer_seam}]
verdict $ok [format "sample buffers side by side in the north row from the west edge, %.2f um apart, R0" $sample_buffer_seam]
lassign [lindex $code_stores 0] name orient x0 y0 x1 y1
set north_window [list [expr {$x + $macro_halo}] [expr {$x0 - $macro_halo}]]
verdict [expr {$orient eq "R0" && abs($y1 - $core_top) < 0.01 && $x0 > $x}] \
    [format "code store in the north row east of the window (%.2f to %.2f um), R0" {*}$north_window]
set ok 1
set previous $core_left
foreach macro $sum_banks {
    lassign $macro name orient x0 y0 x1 y1
    if {$orient ne "MX" || abs($y0 - $core_bottom) > 0.01 || $x0 < $previous - 0.01} {
        set ok 0
    }
    set previous $x1
}
set south_window [list [expr {[lindex $sum_banks 1 4] + $macro_halo}] [expr {[lindex $sum_banks 2 2] - $macro_halo}]]
set middle [expr {($core_left + $core_right) / 2.0}]
verdict [expr {$ok && [lindex $south_window 0] < $middle && [lindex $south_window 1] > $middle}] \
    [format "sum banks in order in the south row, MX, symbol window %.2f to %.2f um at the centre" {*}$south_window]

set inside 1
set apart 1
foreach macro $all_macros {
    lassign $macro name orient x0 y0 x1 y1
    if {$x0 < $core_left - 0.01 || $y0 < $core_bottom - 0.01 || $x1 > $core_right + 0.01 || $y1 > $core_top + 0.01} {
        set inside 0
    }
    foreach other $all_macros {
        if {[lindex $other 0] ne $name && [overlaps [lrange $macro 2 5] [lrange $other 2 5]]} {
            set apart 0
        }
    }
}
verdict $inside "macros inside the core"
verdict $apart "macros overlap no other macro"

# Keep-outs: no row and no cell within the halo of a macro
set rows_clear 1
set cells_clear 1
foreach macro $all_macros {
    lassign [lrange $macro 2 5] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
        [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $keepout]} {
            set rows_clear 0
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [box_um [$inst getBBox]] $keepout]} {
            set cells_clear 0
        }
    }
}
verdict $rows_clear "no row within $macro_halo um of a macro"
verdict $cells_clear "no cell within $macro_halo um of a macro"
set narrow 0
set covered 0
foreach {west east} {0 1 2 3} {
    set gap_left [lindex $sum_banks $west 4]
    set gap_right [lindex $sum_banks $east 2]
    if {$gap_right - $gap_left >= $blocked_channel_um} {
        continue
    }
    incr narrow
    foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
        if {[$blockage isSoft] && $x0 <= $gap_left + 0.01 && $x1 >= $gap_right - 0.01} {
            incr covered
            break
        }
    }
}
verdict [expr {$covered == $narrow}] "$covered of $narrow narrow channels between sum banks under a soft blockage"

# Pins: side by port name, north and south pins in their windows
proc side_of {bterm} {
    global die_right die_top
    set box [box_um [[lindex [$bterm getBPins] 0] getBBox]]
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$y1 >= $die_top - 0.01} { return [list north $x] }
    if {$y0 <= 0.01} { return [list south $x] }
    if {$x0 <= 0.01} { return [list west $y] }
    if {$x1 >= $die_right - 0.01} { return [list east $y] }
    return [list inside $x]
}
set sides {
    north {clk_hr clk_lr aclk scan_clk clk_sel rst_n smp_*}
    south {sym_*}
    west {aresetn s_axi_*}
    east {scan_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    lassign [side_of $bterm] side along
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, not $wanted)"
    } elseif {$side eq "north" && ($along < [lindex $north_window 0] || $along > [lindex $north_window 1])} {
        lappend misplaced "$name (outside the north window)"
    } elseif {$side eq "south" && ($along < [lindex $south_window 0] || $along > [lindex $south_window 1])} {
        lappend misplaced "$name (outside the south window)"
    }
}
verdict [expr {![llength $unplaced]}] "every port placed [lrange $unplaced 0 4]"
verdict [expr {![llength $misplaced]}] "every port on its side [lrange $misplaced 0 4]"

# Layers: signals and pins on Metal1 to Metal5, nothing on TopMetal2
set signal_top [lindex [split $signal_layers -] 1]
verdict [expr {$signal_top eq "Metal5"}] "flow routes signals up to $signal_top"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {![llength $high_pins]}] "signal pins on Metal1 to Metal5 [lrange $high_pins 0 4]"
set top_metal2 0
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                incr top_metal2
            }
            if {$layer ni $supply_layers} {
                lappend supply_layers $layer
            }
        }
    }
}
verdict [expr {$top_metal2 == 0}] "nothing on TopMetal2"
verdict [expr {[lsort $supply_layers] eq [lsort {Metal1 Metal5 TopMetal1}]}] "grid on [lsort $supply_layers]"
foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict [expr {[lsort -unique $layers] eq "TopMetal1"}] "$supply pins on [lsort -unique $layers]"
}

# Scan: every flip-flop outside the exclusions is a scan flip-flop
set scan 0
set plain {}
set excluded 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} {
        continue
    }
    set name [$inst getName]
    set out 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set out 1
        }
    }
    if {$out} {
        incr excluded
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan
    } else {
        lappend plain $name
    }
}
verdict [expr {$scan > 0 && ![llength $plain]}] "$scan scan flip-flops, $excluded left out, [llength $plain] plain [lrange $plain 0 4]"

# Scan chains: trace each from its input port through buffers and lock-up
# latches, and hold it to its output port, its length and its trees

# Tell the buffers and delay cells that a chain may pass through
proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Collect the scan data pins, lock-up latches and scan outputs of a net
proc scan_targets {net} {
    global scan_lockup_cell
    set targets {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend targets [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend targets [list flop $inst]
        } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $scan_lockup_cell} {
            lappend targets [list latch $inst]
        } elseif {[$iterm isInputSignal] && [passes_through $inst]} {
            lappend targets {*}[scan_targets [[$inst findITerm X] getNet]]
        }
    }
    return $targets
}

# Follow a net back through buffers to its port or driving cell
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
            return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Follow a clock net up through buffers and clock gates to its tree's root
foreach {tree root} $scan_trees {
    set tree_at_root($root) $tree
}
proc clock_tree_of {net} {
    global clock_gate_cell tree_at_root
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[info exists tree_at_root([$inst getName])]} {
            return $tree_at_root([$inst getName])
        }
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[passes_through $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Walk every chain from its input port
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops [$inst getName]
    }
}
set lengths {}
set broken {}
set chained [dict create]
set crossings 0
set lockups 0
set bad_lockups {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set tree ""
    set latch NULL
    while 1 {
        set targets [expr {$net eq "NULL" ? {} : [scan_targets $net]}]
        if {[llength $targets] != 1} {
            lappend broken "chain $chain after $length flip-flops: [llength $targets] scan loads"
            break
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends on $target"
            }
            break
        }
        if {$kind eq "latch"} {
            if {$latch ne "NULL"} {
                lappend bad_lockups "[$target getName] follows another latch"
            }
            set latch $target
            set net [[$target findITerm Q] getNet]
            continue
        }
        set name [$target getName]
        if {[dict exists $chained $name]} {
            lappend broken "chain $chain meets $name a second time"
            break
        }
        dict set chained $name $chain
        incr length
        set next_tree [clock_tree_of [[$target findITerm CLK] getNet]]
        if {$tree ne "" && $next_tree ne $tree} {
            incr crossings
            if {$latch eq "NULL"} {
                lappend bad_lockups "no latch before $name"
            }
        }
        if {$latch ne "NULL"} {
            incr lockups
            set gate_tree [clock_tree_of [[$latch findITerm GATE_N] getNet]]
            set reset_source [[[$latch findITerm RESET_B] getNet] getFirstOutput]
            if {$gate_tree ne $tree || $next_tree eq $tree} {
                lappend bad_lockups "[$latch getName] between $tree and $next_tree, clocked by $gate_tree"
            }
            if {$reset_source eq "NULL" || [[[$reset_source getInst] getMaster] getName] ne [lindex $tie_high 0]} {
                lappend bad_lockups "[$latch getName] reset not tied high"
            }
            set latch NULL
        }
        set tree $next_tree
        set net [[$target findITerm Q] getNet]
    }
    lappend lengths $length
}
set sorted [lsort -integer $lengths]
verdict [expr {![llength $broken] && [lindex $sorted end] - [lindex $sorted 0] <= 1}] \
    "$scan_chains chains from scan_in to scan_out, lengths [lindex $sorted 0] to [lindex $sorted end] [lrange $broken 0 2]"
set unchained {}
foreach name $scan_flops {
    if {![dict exists $chained $name]} {
        lappend unchained $name
    }
}
verdict [expr {[dict size $chained] == [llength $scan_flops] && ![llength $unchained]}] \
    "[dict size $chained] of [llength $scan_flops] scan flip-flops in a chain [lrange $unchained 0 4]"
verdict [expr {$crossings == $lockups && ![llength $bad_lockups]}] \
    "$lockups lock-up latches at $crossings crossings between trees, each on the launching tree [lrange $bad_lockups 0 2]"

# Scan enable on every scan flip-flop and clock gate
set off_enable {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" || $master eq $clock_gate_cell} {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [source_of $net] ne $scan_enable_port} {
            lappend off_enable [$inst getName]
        }
    }
}
verdict [expr {![llength $off_enable]}] "scan enable on every scan flip-flop and clock gate [lrange $off_enable 0 4]"

# Flip-flops left out of scan, such as the first stage of a synchronizer,
# must feed no chain, so that no chain ends on one
set leaks {}
foreach inst [$block getInsts] {
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            set net [[$inst findITerm Q] getNet]
            if {$net ne "NULL" && [llength [scan_targets $net]]} {
                lappend leaks [$inst getName]
            }
        }
    }
}
verdict [expr {![llength $leaks]}] "no flip-flop kept out of scan feeds a chain [lrange $leaks 0 4]"

# Kit cells that the RTL places: each still there with its function
set file [open $::env(RTL_CELLS)]
set missing {}
set kit_cells 0
foreach line [split [read $file] \n] {
    set name [join [lrange [split $line /] 1 end] /]
    if {$name eq ""} {
        continue
    }
    incr kit_cells
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
    }
}
close $file
verdict [expr {$kit_cells > 0 && ![llength $missing]}] "$kit_cells kit cells from the RTL in place [lrange $missing 0 4]"

puts "check: $failures failed"
if {$failures} {
    exit 1
}
