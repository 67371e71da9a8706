# Layout picture from a DEF

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(KIT_COPY)/*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
