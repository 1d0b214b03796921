# Netlist, delays and probes for the mode-switch simulation

source flow/settings.tcl
set out $::env(OUT)
file mkdir $out

# Read the cell and SRAM timing of one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
switch $corner {
    slow {
        set libs [concat [list $cell_lib] $sram_libs]
    }
    fast {
        set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
        foreach master $sram_masters {
            lappend libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
        }
    }
    default {
        utl::error FLW 61 "unknown corner $corner, expected slow or fast"
    }
}
foreach lib $libs {
    read_liberty $lib
}
puts "mode switch: $corner corner, [llength $libs] Liberty files read"

# Open the database, or link the synthesized netlist
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$odb ne ""} {
    read_db $odb
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $top
}

# Find each probe by its RTL hierarchy. The flip-flop names carry a suffix
# from synthesis, so the one instance with the wanted output pin is taken.
set probes [open $out/probes.txt w]
foreach {macro pattern pin} {
    CLK_CORE  u_clk_ctrl.u_core_test_mux*          X
    ENABLE_HR u_clk_ctrl.u_gfmux.u_hr.enable*      Q
    ENABLE_LR u_clk_ctrl.u_gfmux.u_lr.enable*      Q
    GIVE_HR   u_clk_ctrl.u_gfmux.u_hr.give*        Q
    GIVE_LR   u_clk_ctrl.u_gfmux.u_lr.give*        Q
    LOST_LR   u_clk_ctrl.u_gfmux.u_hr.u_loss.lost* Q
    LOST_HR   u_clk_ctrl.u_gfmux.u_lr.u_loss.lost* Q
    MODE_LR   u_clk_ctrl.mode_lr*                  Q
} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[llength [get_pins -quiet $name/$pin]]} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 60 "probe $macro: [llength $found] instances match $pattern with pin $pin"
    }
    set name [lindex $found 0]
    set net [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
    puts "mode switch: probe $macro at $name/$pin (net $net)"
    puts $probes "$macro $name $pin"
}
close $probes

if {$odb eq ""} {
    exit
}

# Take the parasitics from a SPEF, from an extraction of the routing, or
# from an estimate for a database that is only placed. The kit's extraction
# rules are nominal, so every corner takes the same parasitics, as the
# flow's own extraction does.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    puts "mode switch: parasitics from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $out/tcr_top.spef
    read_spef $out/tcr_top.spef
    puts "mode switch: parasitics extracted from the routing"
} else {
    estimate_parasitics -placement
    puts "mode switch: parasitics estimated from placement, the database is not routed"
}

# Free the enables that each mode holds, since the SDF serves both modes
read_sdc constraints/tcr_hr.sdc
unset_case_analysis [get_pins u_clk_ctrl.u_gfmux.u_hr.enable*/Q]
unset_case_analysis [get_pins u_clk_ctrl.u_gfmux.u_lr.enable*/Q]

# Write the netlist without physical-only cells, and its delays
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
write_verilog -remove_cells $physical_only $out/netlist.v
write_sdf -no_timestamp $out/tcr_top.sdf
puts "mode switch: netlist and SDF written from $odb at the $corner corner"
