# Floorplan

source flow/settings.tcl
set_thread_count $threads

# Read views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Protect the kit cells that the RTL places while buffers are removed. Later
# stages may size them, but dont_touch would stop every buffer on their nets.
set kept {}
set file [open $::env(RTL_CELLS)]
foreach line [split [read $file] \n] {
    set name [join [lrange [split $line /] 1 end] /]
    if {$name ne "" && ![[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
        lappend kept $name
    }
}
close $file
set_dont_touch [get_cells $kept]
puts "floorplan: [llength $kept] kit cells from the RTL kept"

# Split the tie cells, then remove the buffers from synthesis
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
remove_buffers
unset_dont_touch [get_cells $kept]

# Replace flip-flops with scan flip-flops, but for the glitch-free mux and
# the first stages of synchronizers, which stay out of the chains
set unscanned [get_cells -quiet $scan_excluded -filter "ref_name =~ *df*"]
set_dont_touch $unscanned
scan_replace
unset_dont_touch $unscanned
puts "floorplan: [llength $unscanned] flip-flops kept out of scan"

# Count the cell and macro area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "floorplan: %d cells of %.0f um2, macros %.0f um2" $cells $cell_area $macro_area]

# Take the outline fixed at the RTL freeze
set mx $core_margin_x
set my $core_margin_y
set width $core_width
set height $core_height
set die_width [expr {$width + 2 * $mx}]
set die_height [expr {$height + 2 * $my}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$mx + $width}] [expr {$my + $height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Lay routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

write_db $::env(OUT)
