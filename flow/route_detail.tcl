# Detailed routing

source flow/settings.tcl
read_libraries
read_db $out/route_global.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas

source flow/spares.tcl
report_spares route_detail
write_db $out/route_detail.odb
write_def $out/route_detail.def
