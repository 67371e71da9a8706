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
    set capture ""
    foreach term [$inst getITerms] {
        if {[string match dout0* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            foreach load [[$term getNet] getITerms] {
                if {[[[$load getInst] getMaster] isSequential] && [$load getInst] ne $inst} { set capture [$load getInst] }
            }
        }
    }
    foreach pin {clk0 clk1} {
        set term [$inst findITerm $pin]
        if {[$term getNet] eq "NULL"} continue
        lappend sram_clocks [list $term $capture [$term getNet]]
        $term disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Each macro gets a buffer of its own beside its clk0 pin, driven from the net
# above its capture registers' leaf. It stands level with that leaf, so the
# macro is clocked with its registers, and the leaf keeps its own slew.
set db [ord::get_db]
set dbu [$block getDefUnits]
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set sram_nets [dict create]
foreach entry $sram_clocks {
    lassign $entry term capture old
    set inst [$term getInst]
    if {![dict exists $sram_nets $inst]} {
        set source $old
        if {$capture ne ""} {
            set leaf [[$capture findITerm CLK] getNet]
            foreach load [$leaf getITerms] {
                if {[$load isOutputSignal]} { set source [[[$load getInst] findITerm A] getNet] }
            }
        }
        regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
        set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        set pin [[$inst findITerm clk0] getBBox]
        set box [$inst getBBox]
        set north [expr {[$box yMin] > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
        set y [expr {$north ? [$box yMin] - 10 * $dbu : [$box yMax] + 8 * $dbu}]
        $buffer setLocation [$pin xMin] $y
        $buffer setPlacementStatus PLACED
        dict set sram_nets $inst $net
    }
    $term connect [dict get $sram_nets $inst]
}
global_connect

# Port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack tree

# cfg_clk against core_clk
# The cfg tree is far shallower than the core tree. Buffers at its root bring
# its mean arrival to core_clk's, so that the 2:1 paths see no skew.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set pin_box [[$block findBTerm cfg_clk] getBBox]
set core_box [$block getCoreArea]
set location [list [expr {[$pin_box xCenter] / double([$block getDefUnits])}] \
    [expr {([$core_box yMax] - 20000) / double([$block getDefUnits])}]]
set gap [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival cfg_clk ss]}]
set added 0
while {$gap > $cfg_balance_tolerance && $added < 24} {
    insert_buffer -buffer_cell $cfg_balance_cell -net $cfg_net -location $location \
        -buffer_name cfg_clk_balance -net_name cfg_clk_balance
    incr added
    estimate_parasitics -placement
    set next [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival cfg_clk ss]}]
    if {abs($next) > abs($gap)} {
        puts "cts: last balance buffer overshoots"
        set gap $next
        break
    }
    set gap $next
}
puts [format "cts: %d buffers ahead of the cfg_clk tree, %.3f ns left at ss" $added $gap]
report_clock_skew -digits 3
foreach clock {core_clk cfg_clk rx_clk} {
    foreach corner {ss ff} {
        puts [format "cts: %s mean latency at %s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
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
