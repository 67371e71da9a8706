# Design repair, legalization and setup repair at the slow corner

source flow/settings.tcl
read_libraries
read_db $out/placed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tie cell breaks npc.2 beside some cells unless it keeps a site clear on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -placement
report_clock_slack start
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
keep_registers_in_regions
check_placement

estimate_parasitics -placement
report_clock_slack detailed
report_worst_slack -min -digits 3
report_design_area

write_db $out/detailed.odb
write_def $out/detailed.def
