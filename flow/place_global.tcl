# First global placement

source flow/settings.tcl
read_libraries
read_db $out/scan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer makes room for wires where global routes fill more than
# $route_demand_target of a gcell edge's capacity, which spreads the register
# file's dense logic under the AXI pins.
global_placement -timing_driven -density $place_density -routability_target_rc_metric $route_demand_target
report_design_area

write_db $out/global.odb
write_def $out/global.def
