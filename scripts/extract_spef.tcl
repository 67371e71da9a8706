# Parasitics of the routed DEF at one extraction corner, as sign-off extracts them

source flow/settings.tcl
set corner $::env(VIEW_CORNER)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit_copy/$master.lef
}
set def [expr {[info exists ::env(SPEF_DEF)] ? $::env(SPEF_DEF) : "$out/final.def"}]
read_def $def

# The technology LEF has no via resistance. These are the kit's figures,
# which sign-off uses too.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ss with maximum RC, tt nominal, ff minimum
set rules [dict get {ss max tt nom ff min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : "$out/views/${top}_$corner.spef"}]
