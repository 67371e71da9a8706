# First global placement

source flow/settings.tcl
read_libraries
read_db $out/scan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
report_design_area

write_db $out/global.odb
write_def $out/global.def
