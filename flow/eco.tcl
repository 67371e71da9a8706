# Repair of the last timing, limit and antenna misses on the routed layout

source flow/settings.tcl
read_libraries
read_db $out/route_detail.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# parasitics
# Sign-off's SPEF is only valid for the layout that it was extracted from,
# which is this stage's input when nothing was changed here last time.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    foreach corner {ss ff} {
        set files [glob -nocomplain $spef_dir/${corner}_*.spef]
        if {[llength $files] != 1} {
            error "eco: expected one ${corner}_*.spef in $spef_dir, found [llength $files]"
        }
        read_spef -corner $corner [lindex $files 0]
    }
    puts "eco: parasitics from $spef_dir"
} else {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    puts "eco: parasitics extracted from the routed layout"
}

# Cell masters and places, and the pins on each net, for comparison after the
# repairs.
proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

proc report_violations {stage} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    report_clock_slack $stage
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold %.3f ns, slew misses %d, capacitance misses %d" \
        $stage $setup [sta::total_negative_slack -max] $hold $slews $loads]
    return [list $setup $hold [expr {$slews + $loads}]]
}

# before
lassign [report_violations eco_before] setup_before hold_before limits_before
set antennas_before [check_antennas]
lassign [layout_state $block] cells_before nets_before

# repairs
remove_fillers
global_route -start_incremental

# cfg_clk balance trim
# The balance buffers were counted on placement estimates, which put the core
# tree about 0.2 ns later at ss than extraction does, while the compact cfg
# tree hardly moves. Each buffer's delay is read here from the extracted
# chain, and buffers next to the port come out while that brings the gap at
# both corners closer to zero. Late arrivals are the slow corner's, early ones
# the fast corner's.
proc mean_arrival {clock property} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$total / $count}
}

set chain {}
set net [[$block findBTerm cfg_clk] getNet]
while {1} {
    set next ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match cfg_clk_balance* [[$term getInst] getName]]} { set next [$term getInst] }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
}
set gap_ss [expr {[mean_arrival core_clk arrival_max_rise] - [mean_arrival cfg_clk arrival_max_rise]}]
set gap_ff [expr {[mean_arrival core_clk arrival_min_rise] - [mean_arrival cfg_clk arrival_min_rise]}]
set best 0
set best_error [expr {max(abs($gap_ss), abs($gap_ff))}]
set shift_ss 0.0
set shift_ff 0.0
for {set count 1} {$count <= [llength $chain]} {incr count} {
    set buffer [lindex $chain [expr {$count - 1}]]
    set input [get_pins [$buffer getName]/A]
    set output [get_pins [$buffer getName]/X]
    set shift_ss [expr {$shift_ss + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set shift_ff [expr {$shift_ff + [get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set error [expr {max(abs($gap_ss + $shift_ss), abs($gap_ff + $shift_ff))}]
    if {$error < $best_error} {
        set best $count
        set best_error $error
    }
}
puts [format "eco: cfg_clk gap %.3f ns at ss and %.3f ns at ff, %d of %d balance buffers removed, %.3f ns expected at worst" \
    $gap_ss $gap_ff $best [llength $chain] $best_error]
if {$best > 0} {
    remove_buffers {*}[lmap buffer [lrange $chain 0 [expr {$best - 1}]] { $buffer getName }]
    set hold_before [sta::worst_slack -min]
}

if {$limits_before > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# SRAM input drivers
# The short nets from the input buffers to the SRAM pins are dont_touch, so
# repair cannot buffer them. A pin that is still over its slew aim gets the
# next stronger buffer, up to buf_16.
set stronger {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16}
# A tenth of the limit is kept in hand, as in the other repairs.
set sram_drivers 0
set sram_slew_aim [expr {$::env(SRAM_INPUT_SLEW) * (1.0 - $slew_margin / 100.0)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![regexp {^(din0|addr0|csb0|web0)} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew <= $sram_slew_aim} continue
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![dict exists $stronger [[$driver getMaster] getName]]} continue
        $driver swapMaster [[ord::get_db] findMaster [dict get $stronger [[$driver getMaster] getName]]]
        incr sram_drivers
    }
}
puts "eco: $sram_drivers SRAM input drivers made stronger"
if {$setup_before < 0} {
    repair_timing -setup -skip_pin_swap
}
if {$hold_before < 0} {
    repair_timing -hold -hold_margin $hold_margin
}
# Hold buffers on long nets can break the slew limit again.
if {$setup_before < 0 || $hold_before < 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
keep_registers_in_regions

# Only new and resized cells are legalized. The rest are locked for the
# placer and get their own status back after it.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# changed cells and nets
lassign [layout_state $block] cells_after nets_after
set added 0
set resized 0
set moved 0
set touched [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved
    } else {
        continue
    }
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}

# Repair already drops the wires of most nets that it edits, but not of those
# whose cells were only moved, so every touched net loses its wire here.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted [dict size $touched]
global_route -end_incremental
global_connect
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
    $added $resized $moved $removed $rerouted]

# routing
set drc_report $out/eco_drc.rpt
file delete -force $drc_report
if {$rerouted > 0 || $antennas_before > 0} {
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    }
} else {
    detailed_route -check_only -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
}
set antennas_after [check_antennas]
set router_violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "eco: $router_violations router violations, $antennas_after antenna violations after, $antennas_before before"

# after
if {$rerouted > 0 || $antennas_before > 0} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    report_violations eco
    report_design_area
} else {
    puts "eco: nothing to repair, the routed layout is unchanged"
}

source flow/spares.tcl
report_spares eco
write_db $out/eco.odb
