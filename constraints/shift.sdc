# Cerise-SYNC scan shift mode

# clocks
# The tester shifts every chain at 20 MHz, on each functional clock port.
create_clock -name core_clk -period 50.0 -waveform {0 25.0} [get_ports core_clk]
create_clock -name cfg_clk -period 50.0 -waveform {0 25.0} [get_ports cfg_clk]
create_clock -name rx_clk -period 50.0 -waveform {0 25.0} [get_ports rx_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Scan enable selects the chains, and test mode bypasses the reset
# synchronizers so that the tester drives each domain's reset from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# drivers and loads
# The chip's clock generator drives the clock ports through a clock buffer.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk cfg_clk rx_clk}]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# tester budgets
# Inputs change up to 20 ns and at least 1 ns after the edge, and outputs are
# strobed 20 ns before the next one. Chains 0 to 12 shift on core_clk, 13 and
# 14 on cfg_clk and 15 on rx_clk, and each reset and functional port goes with
# the clock of its domain.
set tester_max 20.0
set tester_min 1.0
set domain_ports {
    core_clk {core_rst_n} {fe_ctrl[*]} 0 12
    cfg_clk {cfg_rst_n s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
        s_axi_araddr[*] s_axi_arvalid s_axi_rready}
        {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*]
        s_axi_rvalid irq} 13 14
    rx_clk {rx_rst_n sample_valid sample_ant0[*] sample_ant1[*]} {} 15 15
}
foreach {clock inputs outputs first last} $domain_ports {
    set reference [at_mean_arrival $clock]
    set input_ports [get_ports $inputs]
    set output_ports [expr {[llength $outputs] ? [get_ports $outputs] : {}}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend input_ports [get_ports "scan_in\[$index\]"]
        lappend output_ports [get_ports "scan_out\[$index\]"]
    }
    set_input_delay {*}$reference -max $tester_max $input_ports
    set_input_delay {*}$reference -min $tester_min $input_ports
    set_output_delay {*}$reference -max $tester_max $output_ports
    set_output_delay {*}$reference -min 0.0 $output_ports
}

# rx_clk and core_clk crossing
# The FIFO's pointer synchronizers take the rx crossing on their D pins, which
# shift mode does not use. The tester runs both clocks from one source, but
# in function they have no relation, so the pointers keep their functional
# bound and the hold check into the first stage is dropped, as in func.sdc.
set write_pointer_sync [get_pins -hierarchical u_ingress*u_wr*sync*stage1*/D]
set read_pointer_sync [get_pins -hierarchical u_ingress*u_rd*sync*stage1*/D]
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks rx_clk] -to $write_pointer_sync
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks rx_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# design rules
# The SRAMs' Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. The run-time copy of their view drops that limit, and this design-wide
# limit of 0.75 ns holds at those pins instead.
set_max_transition 0.75 [current_design]
