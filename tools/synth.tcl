# Synthesis of cerise_sync

set top $env(TOP)
set out $env(SYNTH_OUT)

# libraries
set_thread_count $env(THREADS)
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use [concat $env(DONT_USE_CELLS) {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}]

# design, with top parameters from SYNTH_PARAMETERS as NAME=VALUE words
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)

# Registers keep their names and are not merged, so that the sign-off check of
# the netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
