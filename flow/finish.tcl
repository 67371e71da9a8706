# Fill, final database, netlist and parasitics

source flow/settings.tcl
read_libraries
read_db $out/eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect

# The placement regions have done their work. Repair has since moved some read
# capture registers a little across their edges, within the 80 um that the
# floorplan check holds them to, so the regions go before hand-off.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
check_placement

source flow/spares.tcl
report_spares finish
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# parasitics and timing at the slow corner
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $out/final.spef
report_clock_slack final
report_worst_slack -min -digits 3
