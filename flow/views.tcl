# Hand-off views of one corner: Liberty model, and at ss the LEF and SDC

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output and hides hold at the top.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit_copy/$master.lef
}
read_liberty $cell_libs/$library.lib
foreach master $sram_masters {
    read_liberty $kit_copy/$master.lib
}
read_db $out/final.odb

# The model is written from constraints without the ports' outside drivers,
# which would otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEW)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

file mkdir $out/views
write_timing_model -library_name ${top}_$corner $out/views/${top}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef $out/views/$top.lef
    write_sdc $out/views/$top.sdc
}
