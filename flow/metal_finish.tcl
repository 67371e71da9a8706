# Database, netlist and a first timing look of the metal-only ECO's layout

source flow/settings.tcl
read_libraries
read_def $out/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_placement

write_db $out/final.odb
write_verilog $out/final.v

# The layout tool's own extraction, at both corners, for the paths through
# the new nets. Sign-off times the layout on its own parasitics.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set new_nets [get_nets metal_*]
report_checks -through $new_nets -path_delay max -corner ss -format end -group_path_count 20
report_checks -through $new_nets -path_delay min -corner ff -format end -group_path_count 20
report_check_types -max_slew -max_capacitance -violators
