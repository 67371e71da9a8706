# Cerise-SYNC functional mode

# clocks
create_clock -name core_clk -period 13.0208 -waveform {0 6.5104} [get_ports core_clk]
# cfg_clk is core_clk divided by two outside the block, rising edges aligned,
# so paths between the two are timed as ordinary 2:1 paths. Its period is
# written as exactly twice core_clk's (26.0416 ns, not the rounded 26.0417),
# or the timer finds edges 0.1 ps apart and times the 2:1 paths in no time.
create_clock -name cfg_clk -period 26.0416 -waveform {0 13.0208} [get_ports cfg_clk]
create_clock -name rx_clk -period 32.5521 -waveform {0 16.2760} [get_ports rx_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Scan is off and the reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# rx_clk interface (west)
set rx_clock [at_mean_arrival rx_clk]
set_input_delay {*}$rx_clock -max 14.6 [get_ports {sample_valid sample_ant0[*] sample_ant1[*]}]
set_input_delay {*}$rx_clock -min 1.0 [get_ports {sample_valid sample_ant0[*] sample_ant1[*]}]

# cfg_clk interface (north)
set cfg_clock [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$cfg_clock -max 13.0 $axi_inputs
set_input_delay {*}$cfg_clock -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clock -max 13.0 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs

# core_clk interface (east)
set core_clock [at_mean_arrival core_clk]
set_output_delay {*}$core_clock -max 5.2 [get_ports {fe_ctrl[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {fe_ctrl[*]}]

# scan ports (south)
# Chains 0 to 12 are on core_clk, 13 and 14 on cfg_clk and 15 on rx_clk. The
# ports idle in this mode and get 40% of their chain's period.
foreach {clock first last} {core_clk 0 12 cfg_clk 13 14 rx_clk 15 15} {
    set share [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set chain_in {}
    set chain_out {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend chain_in [get_ports "scan_in\[$index\]"]
        lappend chain_out [get_ports "scan_out\[$index\]"]
    }
    set_input_delay {*}[at_mean_arrival $clock] -max $share $chain_in
    set_input_delay {*}[at_mean_arrival $clock] -min 0.5 $chain_in
    set_output_delay {*}[at_mean_arrival $clock] -max $share $chain_out
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $chain_out
}

# resets
# Each reset port is asynchronous. core_rst_n and cfg_rst_n reach only the D
# input of their synchronizer's first flop, and rx_rst_n the asynchronous
# resets of both flops of its own. Each is bounded to one period of its
# domain, and its hold check is dropped because the synchronizer takes care
# of metastability.
set_max_delay 13.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 26.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_max_delay 32.5 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n}]

# rx_clk and core_clk crossing
# rx_clk has no phase or frequency relation to core_clk. Every path between
# the two is bounded to one core period, which keeps the FIFO's Gray pointers
# from overlapping at the far side and its words settled before the pointer
# that releases them. The hold check is dropped only into the pointers' first
# synchronizer stage, where metastability is expected.
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 13.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set write_pointer_sync [get_pins -hierarchical u_ingress*u_wr*sync*stage1*/D]
set read_pointer_sync [get_pins -hierarchical u_ingress*u_rd*sync*stage1*/D]
set_false_path -hold -from [get_clocks rx_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# design rules
# The SRAMs' Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. The run-time copy of their view holds every SRAM input but the clocks
# to 0.15 ns instead, and this design-wide limit holds everywhere else.
set_max_transition 0.75 [current_design]
