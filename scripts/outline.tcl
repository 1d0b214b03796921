# Outline and utilization

source flow/settings.tcl
set fixed_die_width [expr {$core_width + 2 * $core_margin_x}]
set fixed_die_height [expr {$core_height + 2 * $core_margin_y}]
set misses 0

# Report a figure against its target, allowing the stated tolerance
proc target {name value goal tolerance format} {
    global misses
    set text [format "%s $format against $format" $name $value $goal]
    if {abs($value - $goal) <= $tolerance} {
        puts "outline: $text, met"
    } else {
        puts "outline: $text, MISSED"
        incr misses
    }
}

# Sum the area of the cells and macros and count the macros. Filler and
# decap cells only fill the rows, so they are left out.
proc used_area {block} {
    set area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        if {[$master isBlock]} {
            incr macros
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return [list $area $macros]
}

proc size_um {box} {
    return [list [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}]]
}

# Measure the utilization at the start, on the floorplan database
set start_file $::env(START)
puts "outline: start database $start_file"
set start [odb::dbDatabase_create]
odb::read_db $start $start_file
set start_block [[$start getChip] getBlock]
lassign [size_um [$start_block getCoreArea]] core_width core_height
lassign [used_area $start_block] start_used start_macros
set start_utilization [expr {100.0 * $start_used / ($core_width * $core_height)}]

# Measure the outline and the final utilization on the later database
set final_file $::env(DB)
puts "outline: final database $final_file"
read_db $final_file
set block [ord::get_db_block]
lassign [size_um [$block getDieArea]] die_width die_height
lassign [size_um [$block getCoreArea]] final_core_width final_core_height
lassign [used_area $block] final_used macros
set final_utilization [expr {100.0 * $final_used / ($final_core_width * $final_core_height)}]

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" \
    $die_width $die_height $final_core_width $final_core_height [expr {$final_core_width * $final_core_height}]]
puts [format "outline: cells and macros %.0f um2 at the start, %.0f um2 in the final database" $start_used $final_used]
target "die width (um)" $die_width $fixed_die_width 0.001 %.2f
target "die height (um)" $die_height $fixed_die_height 0.001 %.2f
target "aspect ratio of the die" [expr {$die_width / $die_height}] 4.0 0.04 %.3f
if {$start_utilization <= 100.0 * $start_utilization_limit} {
    puts [format "outline: starting utilization %.1f%%, at most %.0f%%, met" $start_utilization [expr {100.0 * $start_utilization_limit}]]
} else {
    puts [format "outline: starting utilization %.1f%%, at most %.0f%%, MISSED" $start_utilization [expr {100.0 * $start_utilization_limit}]]
    incr misses
}
puts [format "outline: final utilization %.1f%%" $final_utilization]
target "macros" $macros 7 0 %d

# Check that the core has not moved since the floorplan
if {abs($core_width - $final_core_width) > 0.001 || abs($core_height - $final_core_height) > 0.001} {
    puts [format "outline: core changed from %.2f x %.2f um at the start, MISSED" $core_width $core_height]
    incr misses
}

if {$misses} {
    puts "outline: $misses targets missed"
    exit 1
}
puts "outline: every target met"
