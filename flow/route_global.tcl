# Global routing, antenna repair and timing on routed wires

source flow/settings.tcl
read_libraries
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $out/congestion.rpt -verbose
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# Slew and capacitance repair on routed wire estimates, then the touched
# nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
keep_registers_in_regions
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_slack global_route
report_worst_slack -min -digits 3
report_design_area

source flow/spares.tcl
report_spares route_global
write_db $out/route_global.odb
write_guides $out/route_global.guide
