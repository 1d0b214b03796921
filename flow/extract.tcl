# Parasitics of the routed wires

source flow/settings.tcl
set_thread_count $threads
read_db $::env(IN)

# Extract with the kit's pattern rules, one corner for both views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
puts "extract: wrote $::env(OUT)"
