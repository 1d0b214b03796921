# Power grid

source flow/open.tcl

# Join every supply pin to VDD or VSS, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, Metal1 rails under TopMetal1 straps that carry the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 2.0}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins on Metal4 with Metal5 straps, joined to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Lay a Metal5 strap over a VDD and a VSS rail of every core_strap_rows
# rows, outside the SRAMs and their halos. Each strap takes in the rail's
# via stacks under the TopMetal1 straps of its net, and gets stacks of its
# own down to the rail halfway between them, where the other net's straps
# stand. pdngen joins parallel layers only by one via array along the whole
# overlap, which would close Metal2 to Metal4 over the rail, and it finds
# channels between the macros once Metal5 is part of the grid, so the
# straps and stacks are drawn here, with the vias that it built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_width [expr {round($core_strap_width * $dbu / 2)}]
set half_stack [expr {round($top_width * $dbu / 2)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Find the rail vias under TopMetal1
set stack {}
foreach cut {1_2 2_3 3_4 4_5} {
    set found {}
    foreach via [$block getVias] {
        if {[string match via${cut}_[expr {round($top_width * 1000)}]_[expr {round($rail_width * 1000)}]_* [$via getName]]} {
            lappend found $via
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 81 "expected one rail via via${cut} under TopMetal1, found [llength $found]"
    }
    lappend stack [lindex $found 0]
}

# Cut a span of x around the keep-outs that a y crosses
proc free_spans {start end y keepouts} {
    set spans [list [list $start $end]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
            continue
        }
        set next {}
        foreach span $spans {
            lassign $span from to
            if {$to <= $x0 || $from >= $x1} {
                lappend next $span
                continue
            }
            if {$from < $x0} {
                lappend next [list $from $x0]
            }
            if {$to > $x1} {
                lappend next [list $x1 $to]
            }
        }
        set spans $next
    }
    return $spans
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set straps 0
set joined 0
foreach net_name {VDD VSS} other_name {VSS VDD} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]

    # Columns of the other net's TopMetal1 straps, and this net's rails
    set columns {}
    foreach other_swire [[$block findNet $other_name] getSWires] {
        foreach box [$other_swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set rails {}
    foreach rail_swire [$net getSWires] {
        foreach box [$rail_swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
                dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Strap every core_strap_rows rows, VDD on the rail of the strap row and
    # VSS on the rail one row above it
    dict for {y segments} $rails {
        set row [expr {($y - [$core yMin]) / $row_height}]
        set phase [expr {$row % $core_strap_rows}]
        if {$phase != $core_strap_rows / 2 && $phase != $core_strap_rows / 2 + 1} {
            continue
        }
        foreach segment $segments {
            lassign $segment rail_start rail_end
            foreach span [free_spans $rail_start $rail_end $y $keepouts] {
                lassign $span x0 x1
                if {$x1 - $x0 < 2 * $half_stack} {
                    continue
                }
                odb::dbSBox_create $swire $metal5 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
                incr straps
                foreach x $columns {
                    if {$x - $half_stack >= $x0 && $x + $half_stack <= $x1} {
                        foreach via $stack {
                            odb::dbSBox_create $swire $via $x $y STRIPE
                        }
                        incr joined
                    }
                }
            }
        }
    }
}
puts "grid: $straps Metal5 straps on the rails, joined to them by $joined via stacks between TopMetal1 straps"

write_db $::env(OUT)
