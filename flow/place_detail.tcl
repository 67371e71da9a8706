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

# SRAM input buffers
# The kit characterizes the SRAM inputs up to 0.04 ns of slew only. A buffer
# just outside the halo drives each switching input pin and nothing else, so
# the long wire from the logic ends at the buffer and the pin sees about the
# slew of an unloaded buffer. Tied inputs and the clocks are left alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
        set pin_name [[$term getMTerm] getName]
        if {![$term isInputSignal] || [string match clk* $pin_name] || [$term getNet] eq "NULL"} continue
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [string match *conb* [[$driver getMaster] getName]]} continue

        # just outside the halo, on the pin's edge
        set pin [$term getBBox]
        set x [expr {[$pin xCenter] / double($dbu)}]
        set y [expr {[$pin yCenter] / double($dbu)}]
        set gap [expr {$macro_halo + 1.0}]
        set distances [list \
            [expr {abs([$pin yCenter] - [$box yMax])}] [expr {abs([$pin yCenter] - [$box yMin])}] \
            [expr {abs([$pin xCenter] - [$box xMin])}] [expr {abs([$pin xCenter] - [$box xMax])}]]
        switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set y [expr {[$box yMax] / double($dbu) + $gap}] }
            1 { set y [expr {[$box yMin] / double($dbu) - $gap - $row_height}] }
            2 { set x [expr {[$box xMin] / double($dbu) - $gap - 2.0}] }
            3 { set x [expr {[$box xMax] / double($dbu) + $gap}] }
        }
        set buffer [insert_buffer -buffer_cell $sram_input_buffer -load_pins [list [$inst getName]/$pin_name] \
            -location [list $x $y] -buffer_name sram_input -net_name sram_input]
        # The repairs that follow may size the buffer but never buffer its
        # short net to the pin again.
        set pin_net [[[$block findInst [get_name $buffer]] findITerm X] getNet]
        set_dont_touch [get_nets [$pin_net getName]]
        incr buffered
    }
}
puts "place_detail: $buffered SRAM inputs buffered"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# spare cells, on the global placement with the port and repair buffers
source flow/spares.tcl
place_spares
detailed_placement
for {set round 1} {$round <= $spare_topup_rounds} {incr round} {
    if {[spare_topup $round] == 0} break
    detailed_placement
}
write_spares
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
keep_registers_in_regions
check_placement
fix_spares
report_spares detailed

estimate_parasitics -placement
report_clock_slack detailed
report_worst_slack -min -digits 3
report_design_area

write_db $out/detailed.odb
write_def $out/detailed.def
