# Pins of the abstract against the timing models

set lef_file [lindex $argv 0]
set lib_files [lrange $argv 1 end]
if {$lef_file eq "" || ![llength $lib_files]} {
    puts "usage: tclsh scripts/check_view_pins.tcl LEF LIBERTY..."
    exit 2
}

# Read the abstract's pins: direction, and use for the supply pins
set file [open $lef_file]
set lef_lines [split [read $file] \n]
close $file
set lef_pins {}
set supplies {}
set macro ""
set pin ""
foreach line $lef_lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        dict set lef_pins $pin [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        lappend supplies $pin
    }
}
puts "check view pins: $lef_file has [dict size $lef_pins] pins of $macro, supply pins $supplies"

# Compare each model with the abstract. The model writer gives the supply
# pins as plain inputs, so they are compared by name alone.
set failures 0
foreach lib_file $lib_files {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set cells [lmap {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $text] {set cell}]
    set lib_pins {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {^\s*(bus|bundle|timing)\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            dict set lib_pins $pin $direction
            set pin ""
        }
    }
    set faults {}
    if {$cells ne [list $macro]} {
        lappend faults "cells $cells against the macro $macro"
    }
    dict for {name direction} $lef_pins {
        if {![dict exists $lib_pins $name]} {
            lappend faults "$name is missing"
        } elseif {$name ni $supplies && [dict get $lib_pins $name] ne $direction} {
            lappend faults "$name is [dict get $lib_pins $name], the abstract has $direction"
        }
    }
    dict for {name direction} $lib_pins {
        if {![dict exists $lef_pins $name]} {
            lappend faults "$name is not in the abstract"
        }
    }
    foreach fault $faults {
        puts "check view pins: [file tail $lib_file]: $fault"
    }
    puts "check view pins: [file tail $lib_file] has [dict size $lib_pins] pins, [llength $faults] faults"
    incr failures [llength $faults]
}

if {$failures} {
    puts "FAIL $failures faults"
    exit 1
}
puts "PASS [llength $lib_files] models agree with the abstract"
