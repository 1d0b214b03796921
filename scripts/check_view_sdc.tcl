# Hand-off constraints on the hand-off netlist

source flow/settings.tcl
set_thread_count $threads
set sdc $::env(SDC)
set views $::env(VIEWS)
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]

# Link the netlist. OpenROAD links a netlist only against LEF masters, so
# the kit's LEF is read beside its Liberty.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty [glob $kit/sg13g2_sram/lib/${master}_${role}_*.lib]
}
read_verilog $views/$top.v
link_design $top

# Read the constraints, then the parasitics, so that the loads are timed
utl::teeStringBegin
read_sdc $sdc
read_spef $views/${top}_$corner.spef
set messages [utl::teeStringEnd]
puts "check view sdc: read $sdc on $views/$top.v at $corner"

# Look for names that match nothing
set failures {}
foreach line [split $messages \n] {
    if {[regexp {WARNING STA-[0-9]+\].* not found} $line]} {
        lappend failures $line
    }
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

# Report the worst slack as the constraints time it, and refuse a negative
# one or none at all
foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || $slack > 1e6} {
        puts "worst slack $side none"
        lappend failures "no $check path is timed"
        continue
    }
    puts [format "worst slack %s %.3f" $side $slack]
    if {$slack < 0} {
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
