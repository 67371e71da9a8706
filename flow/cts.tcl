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
# and every other register would be delayed to match. Each gate is copied,
# once for each group of neighbouring sinks, so that every copy drives its
# registers itself as a leaf cell of the tree. The copies share the gate's
# clock, enable and test enable.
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

proc located_sinks {inst {output GCLK}} {
    set located {}
    foreach term [[[$inst findITerm $output] getNet] getITerms] {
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

# SRAM gates
# A gate whose one load is a macro's clk0 goes beside that pin, where the
# placer may have left it hundreds of um away.
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set loads [lmap term [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set box [[lindex $loads 0] getBBox]
    $inst setLocation [expr {[$box xCenter] - [[$inst getMaster] getWidth] / 2}] [expr {[$box yCenter] - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Leaf buffers
# The free registers of a clock go under leaf buffers of their own, in groups
# of at most clock_cluster_size within clock_leaf_span. With the gate copies
# they make one level of leaf cells, each of which drives registers.
proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc located_term {term} {
    set box [[$term getInst] getBBox]
    list $term [$box xCenter] [$box yCenter]
}

proc make_leaf_buffers {port} {
    global clock_cluster_size clock_leaf_span clock_small_leaf clock_root_buffer clock_leaf_buffers
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set free {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match *dlclkp* [[[$term getInst] getMaster] getName]]} {
            lappend free [located_term $term]
        }
    }
    set span [expr {round($clock_leaf_span * [$block getDefUnits])}]
    set count 0
    foreach group [sink_groups $free $clock_cluster_size $span] {
        set master [expr {[llength $group] > $clock_small_leaf ? $clock_root_buffer : [lindex $clock_leaf_buffers 0]}]
        set leaf [new_cell $master clkbuf_leaf_${count}_$port]
        set leaf_net [new_clock_net clknet_leaf_${count}_$port]
        [$leaf findITerm X] connect $leaf_net
        foreach term $group {
            $term disconnect
            $term connect $leaf_net
        }
        [$leaf findITerm A] connect $net
        place_among $leaf $group
        incr count
    }
    puts "cts: $port has [llength $free] free registers under $count leaf buffers"
}

# Trunks
# The tree builder splits a clock two or three ways at each level, and a
# clkbuf_16 with such a load costs about 0.45 ns at ss. The trunk here splits
# the leaf cells by place instead, between clock_trunk_roots root buffers
# and then four ways at each level (clock_trunk_fanouts), with clkinv_16
# between the roots and the leaf cells. An inverter costs about 0.3 ns on the
# same load. Each cell sits at the mean place of the cells it drives.
proc halve {points parts} {
    if {$parts <= 1 || [llength $points] < 2} { return [list $points] }
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set values [expr {$index == 1 ? $xs : $ys}]
    set sorted [lsort -integer -index $index $points]

    # Cut halfway between the median and the middle of the span. At the
    # median alone the sparse east half of core_clk took as many leaf cells
    # as the west over a wider area, and its taps came 0.1 ns late.
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
    set below 0
    foreach value $values { if {$value < $middle} { incr below } }
    set cut [expr {max(1, min([llength $sorted] - 1, ([llength $sorted] / 2 + $below) / 2))}]
    concat [halve [lrange $sorted 0 [expr {$cut - 1}]] [expr {$parts / 2}]] \
        [halve [lrange $sorted $cut end] [expr {$parts / 2}]]
}

proc trunk_cell {port points level masters} {
    global clock_trunk_fanouts trunk_cells
    if {$level == 0} {
        set loads [list [trunk_cell $port $points 1 $masters]]
    } elseif {$level == [llength $masters] - 1} {
        set loads $points
    } else {
        set loads {}
        foreach part [halve $points [lindex $clock_trunk_fanouts [expr {$level - 1}]]] {
            if {[llength $part]} { lappend loads [trunk_cell $port $part [expr {$level + 1}] $masters] }
        }
    }
    set x 0
    set y 0
    foreach load $loads {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set cell [new_cell [lindex $masters $level] clktrunk_${level}_[llength $trunk_cells]_$port]
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    set net [new_clock_net clknet_trunk_${level}_[llength $trunk_cells]_$port]
    lappend trunk_cells [list $port $level $net]
    [lindex [lmap term [$cell getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] connect $net
    foreach load $loads {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    list [$cell findITerm A] $x $y
}

# The fewest levels whose taps drive at most clock_trunk_tap leaf cells. The
# taps are inverters where that makes the inversions from the port even, and
# clkbuf_16 where it would not.
proc make_trunk {port} {
    global clock_trunk_roots clock_trunk_fanouts clock_trunk_tap clock_trunk_root clock_trunk_cell clock_root_buffer
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set points [lmap term [$net getITerms] { expr {[$term isInputSignal] ? [located_term $term] : [continue]} }]
    set levels 2
    set taps $clock_trunk_roots
    while {[llength $points] > $taps * $clock_trunk_tap} {
        if {$levels - 2 >= [llength $clock_trunk_fanouts]} { error "cts: $port has [llength $points] leaf cells, more than clock_trunk_fanouts reach" }
        set taps [expr {$taps * [lindex $clock_trunk_fanouts [expr {$levels - 2}]]}]
        incr levels
    }
    set masters [list $clock_trunk_root]
    for {set level 1} {$level < $levels} {incr level} { lappend masters $clock_trunk_cell }
    if {($levels - 1) % 2} { lset masters end $clock_root_buffer }
    foreach part [halve $points $clock_trunk_roots] {
        [lindex [trunk_cell $port $part 0 $masters] 0] connect $net
    }
    puts "cts: $port has [llength $points] leaf cells under $clock_trunk_roots roots and [expr {$levels - 1}] levels ([lmap master $masters { regsub {^sky130_fd_sc_hd__} $master {} }])"
}

set trunk_cells {}
foreach port {core_clk cfg_clk} {
    make_leaf_buffers $port
    make_trunk $port
}

# Trunk wires
# The upper levels' long wires are routed at twice the spacing, as the tree
# builder's own upper levels were.
create_ndr -name clock_trunk -width *1 -spacing *2
foreach entry $trunk_cells {
    lassign $entry port level net
    if {$level < $clock_trunk_ndr_levels} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# rx_clk has no gate and keeps the tree builder's tree.
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets [[[$block findBTerm rx_clk] getNet] getName]
set_propagated_clock [all_clocks]

# core_clk roots
# The pin lies in the 20 um gap between the FFT buffers, which holds no row,
# and the chip's clock driver would drive the whole wire to wherever the
# trunk's mean place put its roots. The root buffers move to the first row
# above the gap, so that their own stronger drive takes that wire. One root
# for each half of the core, in place of one for both, took 0.2 ns off every
# path on run 34's placement, because each drives half the wire.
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
# buffer, and a gate copy or strongest leaf buffer that is too slow is split
# once more between its sinks, which keeps the tree's depth.
proc copy_leaf_buffer {inst terms suffix} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set net [new_clock_net "[[[$inst findITerm X] getNet] getName]_$suffix"]
    [$copy findITerm X] connect $net
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    place_among $copy $terms
}

estimate_parasitics -placement
set upsized 0
set halved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_gate [string match *dlclkp* $master]
    set is_leaf [expr {[string match clkbuf_* [$inst getName]] && $master in $clock_leaf_buffers && $master ne $clock_root_buffer}]
    set is_strong_leaf [expr {[string match clkbuf_leaf_* [$inst getName]] && $master eq $clock_root_buffer}]
    if {!$is_gate && !$is_leaf && !$is_strong_leaf} continue
    set output [expr {$is_gate ? "GCLK" : "X"}]
    if {[get_property [get_pins [$inst getName]/$output] slew_max] <= $clock_pin_slew} continue
    if {$is_leaf} {
        replace_cell [$inst getName] $clock_root_buffer
        incr upsized
        continue
    }
    set located [located_sinks $inst $output]
    if {[llength $located] < 2} continue
    set groups [sink_groups $located [expr {([llength $located] + 1) / 2}] $span]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        if {$is_gate} {
            copy_clock_gate $inst [lindex $groups $index] half$index
        } else {
            copy_leaf_buffer $inst [lindex $groups $index] half$index
        }
    }
    place_among $inst [lindex $groups 0]
    incr halved
}
detailed_placement
puts "cts: $upsized leaf buffers made stronger and $halved clock gates or leaf buffers split again for clock pin slew"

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
