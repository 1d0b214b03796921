# Hand-off constraints on the hand-off netlist

source flow/settings.tcl
set_thread_count $threads
set sdc $::env(SDC)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set config $::env(CONFIG)

# Read the kit's LEF, since OpenROAD links a netlist only against LEF masters
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# Read the Liberty that sign-off reads. CELL_LIB_DIR times the cells with
# another copy.
source flow/signoff_liberty.tcl
set cell_lib_dir [read_signoff_liberty $corner [expr {[info exists ::env(CELL_LIB_DIR)] ? $::env(CELL_LIB_DIR) : ""}]]
puts "check view sdc: cells timed with $cell_lib_dir"

# Link the netlist
read_verilog $views/$top.v
link_design $top

# Read the constraints, then the parasitics, so that the loads are timed
utl::teeStringBegin
read_sdc $sdc
read_spef $views/${top}_$corner.spef
set messages [utl::teeStringEnd]
puts "check view sdc: read $sdc on $views/$top.v at $corner with the cells of $cell_lib_dir"

# Look for names that match nothing
set failures {}
foreach line [split $messages \n] {
    if {[regexp {WARNING STA-[0-9]+\].* not found} $line]} {
        lappend failures $line
    }
}

# Hold the clocks and bounds to the grade's own figures, since a file of the
# other grade or a wrong period can leave every slack positive
set values {}
foreach assignment [exec python3 flow/grade.py $config $mode] {
    lassign [split $assignment =] name value
    dict set values $name $value
}
set expected [list clk_hr [dict get $values CLK_HR_PERIOD]]
if {[dict exists $values ACLK_PERIOD]} {
    lappend expected aclk [dict get $values ACLK_PERIOD]
}
foreach {clock period} $expected {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} {
        lappend failures "$clock is not defined"
        continue
    }
    set defined [get_property $clock_object period]
    puts [format "check view sdc: %s has a period of %.3f ns, %s gives %.3f ns" $clock $defined $config $period]
    if {abs($defined - $period) > 0.0005} {
        lappend failures [format "%s has a period of %.3f ns, not %.3f ns" $clock $defined $period]
    }
}
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^.*::env.*$} $text line]} {
    lappend failures "the file reads the environment: $line"
}
set bounds [regexp -all -inline {set_max_delay\s+(\S+)} $text]
set bound [dict get $values CROSSING_BOUND]
puts "check view sdc: [expr {[llength $bounds] / 2}] set_max_delay bounds, $config gives $bound ns"
foreach {match value} $bounds {
    if {![string is double -strict $value] || abs($value - $bound) > 0.0005} {
        lappend failures "a bound is $value ns, not $bound ns"
    }
}
if {![llength $bounds]} {
    lappend failures "no crossing is bounded"
}

# Look for endpoints without a check. check_setup also lists an endpoint that
# only an unclocked input reaches, although set_max_delay bounds it, and one
# that only a false path reaches. Such an endpoint is listed and passes, and
# one with a path that nothing times fails.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::teeStringEnd]
set listed [regexp -all -inline -line {^  (\S+)$} $report]
set counts {unconstrained 0 bounded 0 cut 0}
foreach {line name} $listed {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports $name]
    }
    set paths [find_timing_paths -to $endpoint -unconstrained -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    set kind cut
    foreach path $paths {
        if {[get_property $path slack] eq "INF"} {
            set kind unconstrained
            break
        }
        set kind bounded
    }
    dict incr counts $kind
    puts "check view sdc: $name is $kind"
    if {$kind eq "unconstrained"} {
        lappend failures "$name has a path that nothing times"
    }
}
puts "check view sdc: [dict get $counts unconstrained] endpoints unconstrained,\
    [dict get $counts bounded] bounded by set_max_delay alone, [dict get $counts cut] reached by false paths alone"

# Report the worst slack as the constraints time it, and refuse one that is
# not positive or none at all
foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || $slack > 1e6} {
        puts "worst slack $side none"
        lappend failures "no $check path is timed"
        continue
    }
    puts [format "worst slack %s %.3f" $side $slack]
    if {$slack <= 0} {
        lappend failures [format "%s slack is %.3f ns" $check $slack]
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        puts "check view sdc: $failure"
    }
    puts "FAIL $sdc"
    exit 1
}
puts "PASS $sdc"
