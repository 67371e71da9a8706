# Clock trees, port budgets against them, and setup and hold repair

source flow/settings.tcl
read_libraries
read_db $out/detailed.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# SRAM clock gates
# Each macro's clk0 must come straight from the clock gate in its wrapper.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver ""
    set net [[$inst findITerm clk0] getNet]
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [[$term getInst] getMaster] }
        }
    }
    if {$driver eq "" || ![string match *dlclkp* [$driver getName]]} {
        error "cts: [$inst getName]/clk0 is not driven by a clock gate"
    }
}

# Clock gate copies
# A gate in front of a whole unit puts a subtree of several levels behind it,
# and the tree builder then delays every other register to match. Each gate
# with more sinks than a leaf is copied, once for each group of neighbouring
# sinks, so that every copy takes the place of a leaf buffer. The copies share
# the gate's clock, enable and test enable.
proc sink_groups {located size span} {
    set xs {}
    set ys {}
    foreach entry $located {
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $located] == 1 || ([llength $located] <= $size && max($width, $height) <= $span)} {
        set group {}
        foreach entry $located { lappend group [lindex $entry 0] }
        return [list $group]
    }

    # halve across the longer side of the sinks' bounding box
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $located]
    set half [expr {[llength $sorted] / 2}]
    concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] [sink_groups [lrange $sorted $half end] $size $span]
}

# A copy of the gate inst for the sinks in terms, placed among them
proc copy_clock_gate {inst terms suffix} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
    foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
    }
    set net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_$suffix"]
    [$copy findITerm GCLK] connect $net
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    place_among $copy $terms

    # a copy for registers in a placement region stays in that region
    set region_group [[[lindex $terms 0] getInst] getGroup]
    if {$region_group ne "NULL"} { $region_group addInst $copy }
    return $copy
}

proc place_among {inst terms} {
    set x 0
    set y 0
    foreach term $terms {
        set box [[$term getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    $inst setLocation [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
    $inst setPlacementStatus PLACED
}

proc located_sinks {inst} {
    set located {}
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set box [[$term getInst] getBBox]
        lappend located [list $term [$box xCenter] [$box yCenter]]
    }
    return $located
}

# The copies' size of this build, one of clock_gate_fanouts
if {[info exists ::env(CTS_GATE_FANOUT)]} { set clock_gate_fanout $::env(CTS_GATE_FANOUT) }
if {[info exists ::env(CTS_CLUSTER_SIZE)]} { set clock_cluster_size $::env(CTS_CLUSTER_SIZE) }
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set span [expr {round($clock_gate_span * [$block getDefUnits])}]
set gates_split 0
set copies 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    set located [located_sinks $inst]
    if {[llength $located] <= 1} continue
    set groups [sink_groups $located $clock_gate_fanout $span]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        copy_clock_gate $inst [lindex $groups $index] copy$index
        incr copies
    }
    place_among $inst [lindex $groups 0]
    incr gates_split
}
global_connect
detailed_placement
puts "cts: $gates_split clock gates split into $copies more copies of at most $clock_gate_fanout sinks within $clock_gate_span um"

clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# core_clk root
# The pin lies in the 20 um gap between the FFT buffers, which holds no row,
# and the chip's clock driver would drive the whole wire to wherever the
# tree builder put its root. The root buffer moves to the first row above
# the gap, so that its own stronger drive takes that wire.
set pin_box [[$block findBTerm core_clk] getBBox]
set gap_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {abs([$box xMax] - [$pin_box xCenter]) < 30 * [$block getDefUnits] || abs([$box xMin] - [$pin_box xCenter]) < 30 * [$block getDefUnits]} {
        set gap_top [expr {max($gap_top, [$box yMax])}]
    }
}
foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
    set root [$term getInst]
    $root setLocation [expr {[$pin_box xCenter] - [[$root getMaster] getWidth] / 2}] \
        [expr {$gap_top + round(($macro_halo + $row_height) * [$block getDefUnits])}]
    $root setPlacementStatus PLACED
    puts "cts: [$root getName] moved to the first row above the clock pin"
}
detailed_placement

# Clock pin slew
# Sign-off holds clock pins to 150 ps at tt. A leaf buffer whose output is
# slower than clock_pin_slew at ss on placement wires becomes the strongest
# buffer, and a gate copy that is too slow is split once more between its
# sinks, which keeps the tree's depth.
estimate_parasitics -placement
set upsized 0
set halved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_gate [string match *dlclkp* $master]
    set is_leaf [expr {[string match clkbuf_* [$inst getName]] && $master in $clock_leaf_buffers && $master ne $clock_root_buffer}]
    if {!$is_gate && !$is_leaf} continue
    set output [expr {$is_gate ? "GCLK" : "X"}]
    if {[get_property [get_pins [$inst getName]/$output] slew_max] <= $clock_pin_slew} continue
    if {!$is_gate} {
        replace_cell [$inst getName] $clock_root_buffer
        incr upsized
        continue
    }
    set located [located_sinks $inst]
    if {[llength $located] < 2} continue
    set groups [sink_groups $located [expr {([llength $located] + 1) / 2}] $span]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        copy_clock_gate $inst [lindex $groups $index] half$index
    }
    place_among $inst [lindex $groups 0]
    incr halved
}
detailed_placement
puts "cts: $upsized leaf buffers made stronger and $halved clock gates split again for clock pin slew"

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
puts [format "cts: core_clk latest register at ss %.3f ns with copies of at most %d sinks and leaves of %d" \
    [latest_register_latency core_clk] $clock_gate_fanout $clock_cluster_size]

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

source flow/spares.tcl
report_spares cts
set name [expr {[info exists ::env(CTS_GATE_FANOUT)] ? "cts_${clock_gate_fanout}_$clock_cluster_size" : "cts"}]
write_db $out/$name.odb
write_def $out/$name.def
