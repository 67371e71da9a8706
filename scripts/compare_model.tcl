# Port timing of the block against its Liberty model, at one corner

set top cerise_sync
set views $::env(FLOW_OUT)/views
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set figures_file $::env(COMPARE_FILE)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]

# port, clock
set inputs {s_axi_wdata[0] cfg_clk s_axi_awaddr[2] cfg_clk scan_in[0] core_clk scan_in[13] cfg_clk sample_valid rx_clk}
set outputs {fe_ctrl[0] core_clk scan_out[0] core_clk s_axi_rdata[0] cfg_clk irq cfg_clk}

read_liberty $kit/sky130_fd_sc_hd/lib/$library.lib
if {$side eq "block"} {
    foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef
} else {
    # The model stands in a wrapper with the block's own ports.
    read_liberty $views/${top}_$corner.lib
    set netlist [open $views/$top.v]
    set declarations {}
    set connections {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range $name;"
            lappend connections ".$name\($name\)"
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $netlist
    set wrapper [file join [file dirname $figures_file] model_top.v]
    set channel [open $wrapper w]
    puts $channel "module model_top ([join [lmap connection $connections { regsub {^\.(\w+)\(.*} $connection {\1} }] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design model_top
}

# The same constraints on both sides: sign-off's clocks, drivers and loads,
# and a zero delay on each compared port against an ideal source clock.
create_clock -name core_clk -period 13.0208 [get_ports core_clk]
create_clock -name cfg_clk -period 26.0416 [get_ports cfg_clk]
create_clock -name rx_clk -period 32.5521 [get_ports rx_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk cfg_clk rx_clk}]
set_load 0.010 [all_outputs]
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

# the block's own derates, as constraints/func.sdc sets them
if {$side eq "block"} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
}

# figures
# An input's setup and hold requirement at its pin, and an output's latest
# and earliest clock-to-output, each against the clock's edge at the input
# of its driver.
# A path is read at once, since the next search frees it.
proc worst_slack {args} {
    get_property [lindex [find_timing_paths {*}$args -group_path_count 1] 0] slack
}
proc worst_arrival {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    get_property [lindex [get_property $path points] end] arrival
}
proc period {clock} {
    get_property [get_clocks $clock] period
}

proc port_figures {inputs outputs} {
    set figures {}
    foreach {port clock} $inputs {
        dict set figures "$port setup" [expr {[period $clock] - 0.4 - [worst_slack -from [get_ports $port] -path_delay max]}]
        dict set figures "$port hold" [expr {-0.05 - [worst_slack -from [get_ports $port] -path_delay min]}]
    }
    foreach {port clock} $outputs {
        dict set figures "$port latest" [worst_arrival -to [get_ports $port] -path_delay max]
        dict set figures "$port earliest" [worst_arrival -to [get_ports $port] -path_delay min]
    }
    return $figures
}
set figures [port_figures $inputs $outputs]

if {$side eq "block"} {
    set channel [open $figures_file w]
    puts $channel $figures
    close $channel
    exit
}

set channel [open $figures_file]
set block [read $channel]
close $channel

# A chip that derates its own cells by 5% derates the model's delays too, but
# not its checks, which hold the block's derates already.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set derated [port_figures $inputs $outputs]

puts [format "model-compare: %-16s %-8s %8s %8s %8s %8s %8s" port figure block model ps derated ps]
set worst 0.0
dict for {key model} $figures {
    set own [dict get $block $key]
    set chip [dict get $derated $key]
    set worst [expr {max($worst, abs($chip - $own) * 1000.0)}]
    puts [format "model-compare: %-16s %-8s %8.3f %8.3f %+8.1f %8.3f %+8.1f" {*}$key $own \
        $model [expr {($model - $own) * 1000.0}] $chip [expr {($chip - $own) * 1000.0}]]
}
puts [format "model-compare: largest difference with the chip's derate %.1f ps" $worst]
