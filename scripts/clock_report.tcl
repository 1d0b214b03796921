# Clock tree targets

# Name the grade by its clk_hr frequency (133 or 150). The figures do not
# depend on the period, but each grade's mode constraints must load.
set mode $::env(MODE)
set grade [format %.0f [expr {1000.0 / $::env(CLK_HR_PERIOD)}]]
set prefix "clock report $mode $grade"

# Read the database in one mode at the slow corner. A routed database is
# extracted, an earlier one is estimated from placement.
set ::env(IN) $::env(DB)
set ::env(SDC) constraints/tcr_$mode.sdc
set ::clock_tree_built 1
puts "$prefix: reading $::env(DB) with $::env(SDC), clk_hr period $::env(CLK_HR_PERIOD) ns"
source flow/open.tcl
source flow/clock_latency.tcl
if {[design_is_routed]} {
    set spef [file rootname $::env(DB)]_${mode}_$grade.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted to $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "$prefix: parasitics $parasitics"

set insertion_target [expr {[info exists ::env(INSERTION_NS)] ? $::env(INSERTION_NS) : 2.7}]
set skew_target [expr {[info exists ::env(SKEW_NS)] ? $::env(SKEW_NS) : 0.6}]
set crossing_target [expr {[info exists ::env(CROSSING_NS)] ? $::env(CROSSING_NS) : 0.5}]
set misses 0

proc figure {name value target} {
    set verdict [expr {$value ne "" && $value < $target ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::misses
    }
    set shown none
    if {$value ne ""} {
        set shown [format %.3f $value]
    }
    puts [format "%s: %-28s %7s ns  target under %.3f ns  %s" $::prefix $name $shown $target $verdict]
}

# Sort the clk_core sinks into registers and SRAM clock pins
set registers {}
set srams {}
foreach sink [clock_sinks clk_core ""] {
    lassign $sink pin time
    if {[[sta::sta_to_db_inst [$pin instance]] isBlock]} {
        lappend srams $time
    } else {
        lappend registers $time
    }
}
puts "$prefix: clk_core reaches [llength $registers] registers and [llength $srams] SRAM clock pins"

# Insertion delay from the clk_hr or clk_lr pin through the mux, and skew
# over every sink of clk_core: registers, gated registers, lock-up latches
# and SRAM clock pins
set insertion ""
set skew ""
set sinks [lsort -real [concat $registers $srams]]
if {[llength $registers]} {
    set registers [lsort -real $registers]
    set insertion [lindex $sinks end]
    set skew [expr {[lindex $sinks end] - [lindex $sinks 0]}]
    puts [format "%s: clk_core registers from %.3f to %.3f ns, skew %.3f ns" \
        $prefix [lindex $registers 0] [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]
}
if {[llength $srams]} {
    puts [format "%s: SRAM clock pins from %.3f to %.3f ns" \
        $prefix [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}
figure "clk_core insertion delay" $insertion $insertion_target
figure "clk_core skew, every sink" $skew $skew_target

# Skew between launch and capture registers of every path across the
# register crossing, both ways
set worst ""
set paths 0
foreach {from to} {aclk clk_core clk_core aclk} {
    foreach pair [crossing_pairs $from $to] {
        lassign $pair launch capture
        set skew [expr {abs([clock_arrival $capture $to ""] - [clock_arrival $launch $from ""])}]
        if {$worst eq "" || $skew > $worst} {
            set worst $skew
        }
        incr paths
    }
}
puts "$prefix: $paths timed paths across the register crossing"
figure "clk_core to aclk skew" $worst $crossing_target

# Lead of each SRAM clock pin over the registers that capture the macro's
# read data, found by tracing every read data pin through buffers to
# register D pins. Port B of a partial-sum bank only writes, so its clock
# pin is measured against the port A read registers on the same clock net.
#
# The budget is a window on every capture register. With ideal clocks at
# 150 MHz the placed reads kept 0.576 ns of setup slack and the SRAM inputs
# 0.621 ns, so an SRAM clock pin may lag its earliest capture register by
# at most 0.35 ns and lead its latest by at most 0.40 ns, each keeping
# about 0.2 ns for routing and extraction.
set lead_min [expr {[info exists ::env(SRAM_LEAD_MIN_NS)] ? $::env(SRAM_LEAD_MIN_NS) : -0.35}]
set lead_max [expr {[info exists ::env(SRAM_LEAD_MAX_NS)] ? $::env(SRAM_LEAD_MAX_NS) : 0.40}]
set clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [$pin instance]] $pin
}
set capture_pins [dict create]
foreach pin [sta::all_registers -data_pins] {
    if {[get_name [$pin liberty_port]] eq "D"} {
        dict set capture_pins [get_full_name $pin] 1
    }
}

# Registers that a pin reaches through buffers, the buffers passed and
# the other loads
proc capture_registers {driver} {
    set registers {}
    set buffers 0
    set other 0
    set pending [list $driver]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [$load instance]
            set cell [$instance liberty_cell]
            if {[dict exists $::capture_pins [get_full_name $load]]} {
                lappend registers [get_full_name $instance]
            } elseif {$cell ne "NULL" && [$cell is_buffer]} {
                lappend pending {*}[get_pins -of_objects $instance -filter "direction == output"]
                incr buffers
            } else {
                incr other
            }
        }
    }
    return [list $registers $buffers $other]
}

puts "$prefix: an SRAM clock pin's lead is the mean clk_core arrival at the macro's capture registers less the arrival at the pin"
set macros 0
foreach db_instance [[ord::get_db_block] getInsts] {
    if {![[$db_instance getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$db_instance getName]
    set macro [get_cells -quiet $name]
    if {[llength $macro] != 1 || ![dict exists $clock_pins $name]} {
        puts "$prefix: lead $name  none  the timer finds no clock pin  FAIL"
        incr misses
        continue
    }

    # trace the read data
    set registers {}
    set used 0
    set buffers 0
    set other 0
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        lassign [capture_registers $pin] found passed elsewhere
        if {[llength $found] || $elsewhere} {
            incr used
        }
        lappend registers {*}$found
        incr buffers $passed
        incr other $elsewhere
    }
    set arrivals {}
    foreach register [lsort -unique $registers] {
        set time [clock_arrival [lindex [dict get $clock_pins $register] 0] clk_core ""]
        if {$time ne ""} {
            lappend arrivals $time
        }
    }
    puts "$prefix: SRAM $name, $used read data pins in use, [llength $arrivals] capture registers on clk_core,\
        $buffers buffers passed, $other loads that are neither a buffer nor a register D pin"

    # compare each clock pin with the mean capture arrival
    foreach pin [dict get $clock_pins $name] {
        set pin_name [get_full_name $pin]
        set time [clock_arrival $pin clk_core ""]
        if {$time eq "" || ![llength $arrivals]} {
            puts [format "%s: lead %-36s %7s ns  clk_core at the pin %s, %d capture registers  FAIL" \
                $prefix $pin_name none [expr {$time eq "" ? "none" : [format %.3f $time]}] [llength $arrivals]]
            incr misses
            continue
        }
        set leads {}
        foreach arrival $arrivals {
            lappend leads [expr {$arrival - $time}]
        }
        set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
        set earliest [tcl::mathfunc::min {*}$leads]
        set latest [tcl::mathfunc::max {*}$leads]
        set verdict [expr {$earliest >= $lead_min && $latest <= $lead_max ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr misses
        }
        puts [format "%s: lead %-36s %7.3f ns  min %.3f max %.3f over %d registers, pin at %.3f ns  budget %.3f to %.3f ns  %s" \
            $prefix $pin_name $lead $earliest $latest [llength $leads] $time $lead_min $lead_max $verdict]
    }
}
puts "$prefix: $macros SRAMs found"
if {!$macros} {
    incr misses
}

puts "$prefix: [expr {$misses ? "FAIL, $misses missed" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
