# Clock tree targets

# Read the database in one mode at the slow corner. A routed database is
# extracted, an earlier one is estimated from placement.
set mode $::env(MODE)
set ::env(IN) $::env(DB)
set ::env(SDC) constraints/tcr_$mode.sdc
set ::clock_tree_built 1
puts "clock report $mode: reading $::env(DB)"
source flow/open.tcl
source flow/clock_latency.tcl
if {[design_is_routed]} {
    set spef [file rootname $::env(DB)]_$mode.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted to $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock report $mode: parasitics $parasitics"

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
    puts [format "clock report %s: %-28s %7s ns  target under %.3f ns  %s" $::mode $name $shown $target $verdict]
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
puts "clock report $mode: clk_core reaches [llength $registers] registers and [llength $srams] SRAM clock pins"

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
    puts [format "clock report %s: clk_core registers from %.3f to %.3f ns, skew %.3f ns" \
        $mode [lindex $registers 0] [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]
}
if {[llength $srams]} {
    puts [format "clock report %s: SRAM clock pins from %.3f to %.3f ns" \
        $mode [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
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
puts "clock report $mode: $paths timed paths across the register crossing"
figure "clk_core to aclk skew" $worst $crossing_target

puts "clock report $mode: [expr {$misses ? "FAIL, $misses missed" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
