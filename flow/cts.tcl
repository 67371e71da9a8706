# Clock trees, port budgets against them, and setup and hold repair

source flow/settings.tcl
read_libraries
read_db $out/detailed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked ahead of
# the flops. Their clock pins come off the net while the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk0]
    if {[$term getNet] eq "NULL"} continue
    set captures {}
    foreach dout [$inst getITerms] {
        if {![string match dout0* [[$dout getMTerm] getName]] || [$dout getNet] eq "NULL"} continue
        foreach load [[$dout getNet] getITerms] {
            if {[$load getInst] ne $inst && [[[$load getInst] getMaster] isSequential]} {
                lappend captures [$load getInst]
            }
        }
    }
    if {![llength $captures]} {
        error "cts: no capture register on [$inst getName]/dout0"
    }
    lappend sram_clocks [list $term $captures]
    $term disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Each macro's clk0 joins the leaf of its capture register nearest to the
# pin, so the macro is clocked with that leaf's registers. The pin adds 7 fF.
foreach entry $sram_clocks {
    lassign $entry term captures
    set pin [$term getBBox]
    set nearest ""
    set shortest 0
    foreach capture $captures {
        set box [$capture getBBox]
        set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
        if {$nearest eq "" || $distance < $shortest} {
            set nearest $capture
            set shortest $distance
        }
    }
    $term connect [[$nearest findITerm CLK] getNet]
}

set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
global_connect

# Port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack tree

# cfg_clk against core_clk
# The cfg tree is far shallower than the core tree. Buffers at its pin bring
# its mean arrival to core_clk's, so that the 2:1 paths see no skew. A strong
# buffer drives the wire to the tree's root, and the balance buffers ahead of
# it drive only each other, so that their delay hardly changes once routed.
set pin_box [[$block findBTerm cfg_clk] getBBox]
set location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$core_box yMax] / double($dbu) - 20.0}]]
insert_buffer -buffer_cell $clock_root_buffer -net [[$block findBTerm cfg_clk] getNet] -location $location \
    -buffer_name cfg_clk_pin_buffer -net_name cfg_clk_pin
estimate_parasitics -placement
set gap [expr {[mean_register_latency core_clk] - [mean_register_latency cfg_clk]}]
set added 0
set step 0.0
while {$added < 24} {
    if {$step > 0 && $gap < $step / 2} break
    if {$step == 0 && $gap <= $cfg_balance_tolerance} break
    insert_buffer -buffer_cell $cfg_balance_cell -net [[$block findBTerm cfg_clk] getNet] -location $location \
        -buffer_name cfg_clk_balance -net_name cfg_clk_balance
    incr added
    estimate_parasitics -placement
    set next [expr {[mean_register_latency core_clk] - [mean_register_latency cfg_clk]}]
    set step [expr {$gap - $next}]
    set gap $next
}
puts [format "cts: %d buffers ahead of the cfg_clk tree, %.3f ns left at ss" $added $gap]
report_clock_skew -digits 3
foreach clock {core_clk cfg_clk rx_clk} {
    puts [format "cts: %s mean latency at ss %.3f ns" $clock [mean_register_latency $clock]]
}

# repair
set before [llength [$block getInsts]]
set cell_area_before 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area_before [expr {$cell_area_before + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
repair_timing -setup -skip_pin_swap
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_area 0.0
set hold_cells 0
foreach inst [lrange [$block getInsts] $after_setup end] {
    set hold_area [expr {$hold_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    incr hold_cells
}
puts [format "cts: %d hold cells, %.1f%% of cell area" $hold_cells [expr {100 * $hold_area / $cell_area_before}]]
detailed_placement
keep_registers_in_regions
check_placement

estimate_parasitics -placement
report_clock_slack cts
report_worst_slack -min -digits 3
report_design_area

write_db $out/cts.odb
write_def $out/cts.def
