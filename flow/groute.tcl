# Global routing

set ::clock_tree_built 1
source flow/open_corners.tcl
source flow/hold.tcl
set reports [file join [file dirname $::env(OUT)] reports]
set_dont_use $repair_dont_use

# Route on Metal2 to Metal5, leaving more of the lower layers' tracks free
# for pin access
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# Repair the design rules and the timing on the routed wires, with scan_en
# freed from case analysis for the design rules and for hold, as in the
# clock tree stage. The design rules keep a margin, because sign-off
# extracts the slow corner with 12% more capacitance than the flow
# estimates. Each repair is legalized and its nets routed again.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
# Repair without buffering here: removing the rebuffer chains that the
# repair strings through the nco_freq carry chain crashes OpenROAD once the
# nets are globally routed
repair_timing -setup -setup_margin $setup_margin -skip_buffering
unset_case_analysis [get_ports scan_en]
repair_hold_at_endpoints groute $hold_margin $hold_setup_keep -global_routing
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Protect the gates of long nets with diodes
repair_antennas $antenna_diode -iterations $antenna_iterations
check_placement -verbose
global_connect

# Report the slack on the routed wires
estimate_parasitics -global_routing
puts [format "groute: wns %.3f ns, tns %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $reports/groute_timing.txt
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $reports/groute_timing.txt

write_db $::env(OUT)
