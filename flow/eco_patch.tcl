# Functional ECO on a routed database
#
# The patched RTL's synthesis gives the cones of every register whose next
# state changed (scripts/eco_cones.py). They are built into the routed layout
# beside the old logic, the changed registers move over to them, and the old
# cones are swept once nothing reads them. Cells of the start layout never
# move. New registers are scan flops, clocked from the nearest leaf of their
# clock and stitched into the nearest chain of that clock.

source flow/settings.tcl
read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(ECO_CONES)

# start state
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

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_clock_slack eco_before
puts [format "eco_before: hold %.3f ns, %d slew and capacitance misses" [sta::worst_slack -min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
# Fill cells are taken out for the new cells' legalization and put back where
# nothing took their place, so that the start layout keeps their names.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
lassign [layout_state $block] cells_before nets_before
global_route -start_incremental

# names
# Registers are found by their RTL name, without the register kind that
# synthesis appends, since that kind can differ between two syntheses.
proc plain_name {name} {
    regsub {\$_\w+_$} [string map {\\ ""} $name] "" name
    return $name
}

set registers [dict create]
set cells_by_name [dict create]
foreach inst [$block getInsts] {
    dict set cells_by_name [string map {\\ ""} [$inst getName]] $inst
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}

# A layout name keeps the escapes of the names around it.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set added_cells {}
set tie_count 0
proc tie_net {value} {
    global block db added_cells tie_count
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] eco_tie_[incr tie_count]]
    lappend added_cells $tie
    set net [odb::dbNet_create $block eco_tie_net_$tie_count]
    [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
    return $net
}

# leaves
# An input port is read behind a buffer, its input buffer where it has one,
# since sign-off wants a buffer between every port and its logic.
proc leaf_net {leaf} {
    global block registers cells_by_name
    lassign $leaf kind owner pin
    switch $kind {
        register {
            if {![dict exists $registers $owner]} { error "eco: no register $owner in the layout" }
            set net [[[dict get $registers $owner] findITerm Q] getNet]
            if {$net eq "NULL"} { error "eco: register $owner drives nothing" }
            return $net
        }
        port {
            set net [[$block findBTerm $owner] getNet]
            set buffered ""
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![$term isInputSignal] || ![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} continue
                if {$buffered eq "" || [string match input* [$inst getName]]} {
                    set buffered [[$inst findITerm X] getNet]
                }
            }
            if {$buffered eq ""} { error "eco: input port $owner has no buffer" }
            return $buffered
        }
        macro {
            set net [[dict get $cells_by_name $owner] findITerm $pin]
            return [$net getNet]
        }
        constant {
            return [tie_net [expr {$pin eq "HI"}]]
        }
    }
    error "eco: leaf $leaf cannot be joined"
}

set leaf_of [dict create]
foreach {net leaf} $eco_leaves {
    dict set leaf_of $net $leaf
}

# nets of the new netlist
set net_map [dict create]
proc mapped_net {name} {
    global block net_map leaf_of
    if {![dict exists $net_map $name]} {
        if {[dict exists $leaf_of $name]} {
            dict set net_map $name [leaf_net [dict get $leaf_of $name]]
        } else {
            regsub -all {[^A-Za-z0-9]+} $name _ plain
            dict set net_map $name [odb::dbNet_create $block eco_net[string trimright $plain _]]
        }
    }
    dict get $net_map $name
}

# new registers
# Each takes the scan twin of its synthesized flop.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name cell master clock_leaf
    set twin [$db findMaster [string map {__dfxtp __sdfxtp __edfxtp __sedfxtp __dfrtp __sdfrtp} $master]]
    if {$twin eq "NULL"} { error "eco: no scan twin of $master" }
    set inst [odb::dbInst_create $block $twin [layout_name $cell]]
    set net [odb::dbNet_create $block [layout_name $name]]
    [$inst findITerm Q] connect $net
    dict set registers $name $inst
    lappend added_cells $inst
    lappend new_registers [list $inst $clock_leaf]
}

# cone cells
foreach entry $eco_cells {
    lassign $entry name master pins
    regsub -all {[^A-Za-z0-9]+} $name _ plain
    set inst [odb::dbInst_create $block [$db findMaster $master] eco[string trimright $plain _]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [mapped_net $net]
    }
    lappend added_cells $inst
}

# registers onto their new cones
# A register whose kind changed keeps its layout flop: a plain flop gets a
# multiplexer for the new enable, and a flop with an enable pin is held open.
set swept_nets {}
set data_pins [dict create]
foreach entry $eco_endpoints {
    lassign $entry kind owner pin net master
    if {$kind ne "register"} { error "eco: endpoint $entry is not a register" }
    dict lappend data_pins $owner $pin [mapped_net $net]
}
set muxes 0
dict for {owner pins} $data_pins {
    set inst [dict get $registers $owner]
    foreach pin {D DE} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend swept_nets [[$term getNet] getName]
            $term disconnect
        }
    }
    set data [dict get $pins D]
    set has_enable [dict exists $pins DE]
    if {[$inst findITerm DE] ne "NULL"} {
        [$inst findITerm D] connect $data
        [$inst findITerm DE] connect [expr {$has_enable ? [dict get $pins DE] : [tie_net 1]}]
    } elseif {$has_enable} {
        set mux [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__mux2_1] eco_enable_[incr muxes]]
        set next [odb::dbNet_create $block eco_enable_net_$muxes]
        [$mux findITerm A0] connect [[$inst findITerm Q] getNet]
        [$mux findITerm A1] connect $data
        [$mux findITerm S] connect [dict get $pins DE]
        [$mux findITerm X] connect $next
        [$inst findITerm D] connect $next
        lappend added_cells $mux
    } else {
        [$inst findITerm D] connect $data
    }
}

# places
# Each new cell starts at the mean of the cells that it connects to. Cells of
# the layout hold still, and new ones follow each other for a few rounds.
set new_cells [dict create]
foreach inst $added_cells {
    dict set new_cells [$inst getName] 1
}
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set terms [$net getITerms]
            if {[llength $terms] > 40} continue
            foreach other $terms {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $new_cells $name]} {
                    if {![dict exists $places $name]} continue
                    lassign [dict get $places $name] x y
                } else {
                    lassign [location_of $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added_cells {
    if {![dict exists $places [$inst getName]]} { error "eco: no place found for [$inst getName]" }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# clock leaves
# A gated register goes on the nearest copy of its gate, a free-running one on
# the nearest leaf buffer whose registers all run free on the same port.
proc free_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set source [$driver findITerm A]
        if {$source eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set leaf_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $new_cells [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $leaf_nets [$net getName]]} continue
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
        regsub {_copy.*$} [string map {\\ ""} [$driver getName]] "" gate
        dict set leaf_nets [$net getName] [list gate $gate $net [location_of $driver]]
    } else {
        dict set leaf_nets [$net getName] [list port [free_root $net] $net [location_of $driver]]
    }
}

foreach entry $new_registers {
    lassign $entry inst clock_leaf
    lassign $clock_leaf kind owner
    set best ""
    set best_distance 1e12
    dict for {name leaf} $leaf_nets {
        lassign $leaf leaf_kind leaf_owner net place
        if {$leaf_kind ne $kind || $leaf_owner ne $owner} continue
        set span [distance $place [location_of $inst]]
        if {$span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    if {$best eq ""} { error "eco: no clock leaf of $kind $owner for [$inst getName]" }
    [$inst findITerm CLK] connect $best
    puts [format "eco: %s on clock leaf %s, %.1f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# scan
# A new flop goes into the chain of its clock right after the nearest flop
# that is not the last of its chain, ahead of that flop's successor.
proc scan_successor {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {[[$term getMTerm] getName] eq "SCD"} { return $term }
            set load [$term getInst]
            if {[regexp {__(buf|dlygate|clkbuf|dlymetal)} [[$load getMaster] getName]] && $next eq ""} {
                set next [[$load findITerm X] getNet]
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

proc scan_chain_of {inst} {
    for {set steps 0} {$steps < 2000} {incr steps} {
        set net [[$inst findITerm SCD] getNet]
        while {1} {
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "INPUT"} { return [$term getName] }
            }
            set driver [driver_of $net]
            if {$driver eq ""} { return "" }
            if {[$driver findITerm SCD] ne "NULL"} break
            set net [[$driver findITerm A] getNet]
        }
        set inst $driver
    }
    return ""
}

set chain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $new_cells [$inst getName]]} continue
    lappend chain_flops $inst
}
set chain_growth [dict create]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    set port [clock_port $inst]
    set best ""
    set best_distance 1e12
    foreach flop $chain_flops {
        set span [distance [location_of $flop] [location_of $inst]]
        if {$span >= $best_distance || [clock_port $flop] ne $port} continue
        if {[scan_successor $flop] eq ""} continue
        set best $flop
        set best_distance $span
    }
    if {$best eq ""} { error "eco: no chain flop on $port for [$inst getName]" }
    set successor [scan_successor $best]
    set shift_net [$successor getNet]
    $successor disconnect
    [$inst findITerm SCD] connect $shift_net
    $successor connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    set chain [scan_chain_of $inst]
    if {![regexp {^scan_in\[(\d+)\]$} $chain -> index]} { error "eco: [$inst getName] reaches no scan input ($chain)" }
    dict incr chain_growth $index
    puts [format "eco: %s stitched after %s on chain %d, %.1f um away" [$inst getName] [$best getName] $index [expr {$best_distance / 1000.0}]]
}

set chains_out [open $out/scan_chains.txt w]
set chains_in [open $::env(ECO_START_CHAINS)]
foreach line [split [string trimright [read $chains_in]] \n] {
    lassign $line index clock length first last
    if {[dict exists $chain_growth $index]} { set length [expr {$length + [dict get $chain_growth $index]}] }
    puts $chains_out [format "%2d %-8s %4d %s %s" $index $clock $length $first $last]
}
close $chains_in
close $chains_out

# dead logic
# Old cones are swept from the nets that the registers left, back through
# every cell that is left driving nothing. Antenna diodes on a dead net go too.
set removed_cells {}
while {[llength $swept_nets]} {
    set net [$block findNet [lindex $swept_nets 0]]
    set swept_nets [lrange $swept_nets 1 end]
    if {$net eq "NULL"} continue
    set loads 0
    set diodes {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[string match *diode* [[[$term getInst] getMaster] getName]]} {
            lappend diodes [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match *dlclkp* [$master getName]]} continue
        set live 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
                foreach other [[$term getNet] getITerms] {
                    if {[$other isInputSignal]} { set live 1 }
                }
            }
        }
        if {$live} continue
        foreach term [$driver getITerms] {
            set input [$term getNet]
            if {$input ne "NULL" && ![$input isSpecial] && [$term isInputSignal]} { lappend swept_nets [$input getName] }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
        lappend removed_cells [$diode getName]
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# legal places for the new cells
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement

# repair of the new logic
# The new cones come from synthesis unsized and unbuffered. Repair may size
# and buffer them, and buffer the nets they read, but no cell of the start
# layout is touched. Hold is repaired only where it fails, since the start
# layout's own margins were set by its flow. Timing repair makes no cell
# moves.
# On the new nets sign-off read slews 14% above the layout tool's extraction
# (0.762 against 0.670 ns), more than repair's margin of a tenth. After the
# flow's repair, a second one therefore keeps a quarter of each limit in hand
# on the new nets alone, with every start net held as it is.
set eco_limit_margin 25

proc repair_new_logic {held stage} {
    global nets_before
    set touchable {}
    foreach inst $held {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend touchable $inst
        }
    }
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $nets_before [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    if {[sta::worst_slack -max] < 0.1} {
        repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin 0.1
    }
    if {[sta::worst_slack -min] < 0.0} {
        repair_timing -hold -skip_cell_moves -hold_margin 0.0
    }
    foreach inst $touchable {
        $inst setDoNotTouch 0
    }
    report_clock_slack $stage
    puts [format "%s: hold %.3f ns" $stage [sta::worst_slack -min]]
}

# Cells and nets that differ from a state, whose wires must go
proc touched_nets {block cells_before nets_before} {
    lassign [layout_state $block] cells_after nets_after
    set moved 0
    set touched [dict create]
    dict for {name state} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
        if {[dict exists $cells_before $name]} { incr moved }
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    return [list [dict keys $touched] $moved]
}

proc router_violations {} {
    if {![file exists $::out/eco_drc.rpt]} { return 0 }
    set channel [open $::out/eco_drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

proc route_changes {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    # A route that ends with violations goes on from where it stopped.
    for {set round 0} {$round < 2 && [router_violations] > 0} {incr round} {
        detailed_route -output_drc $::out/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    }
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -output_drc $::out/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    }
}

# A start cell that a repair moved in spite of its hold (a register of the
# pattern file once) goes back to its place first, and the new cells make
# room around it.
proc legalize_new {block held} {
    global cells_before
    foreach inst $held {
        lassign [dict get $cells_before [$inst getName]] master location orient
        if {[$inst getLocation] ne $location} {
            puts "eco: start cell [$inst getName] put back"
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    # New cells keep two sites on each side, so that the new logic, which
    # gathers around the frequency register, leaves the router its tracks.
    set_placement_padding -global -left 2 -right 2
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

repair_new_logic $held eco_repaired
legalize_new $block $held
# The start layout was checked without the tie cells' padding, as here.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
global_connect

# first route of the changes
lassign [touched_nets $block $cells_before $nets_before] touched moved
route_changes $block $touched
set rerouted [dict create]
foreach name $touched { dict set rerouted $name 1 }

# Routed nets read slower than the placement estimates of the first repair,
# so each round repairs again on extracted parasitics and routes what changed.
# The loop ends at a route that needs no repair: setup with 0.1 ns in hand,
# hold and the limits.
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -for_timing
    report_clock_slack eco_route$round
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco_route%d: hold %.3f ns, %d slew and capacitance misses" $round [sta::worst_slack -min] $limits]
    if {[sta::worst_slack -max] >= 0.1 && [sta::worst_slack -min] >= 0.0 && $limits == 0} break
    if {$round == $rounds} break
    lassign [layout_state $block] round_cells round_nets
    global_route -start_incremental
    repair_new_logic $held eco_route${round}_repaired
    legalize_new $block $held
    lassign [touched_nets $block $round_cells $round_nets] changed round_moved
    if {[llength $changed] == 0} {
        global_route -end_incremental
        break
    }
    route_changes $block $changed
    foreach name $changed { dict set rerouted $name 1 }
}

set removed_count [llength $removed_cells]
lassign [layout_state $block] cells_final nets_final
set added 0
set moved 0
dict for {name state} $cells_final {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved
        puts "eco: start cell $name moved or resized"
    }
}
puts [format "eco: %d cells added, %d removed, %d start cells moved or resized, %d nets rerouted" \
    $added $removed_count $moved [dict size $rerouted]]
set changes [open $out/eco_changes.txt w]
foreach name [lsort $removed_cells] { puts $changes "removed $name" }
foreach name [lsort [dict keys $cells_final]] {
    if {![dict exists $cells_before $name]} { puts $changes "added $name" }
}
foreach name [lsort [dict keys $rerouted]] { puts $changes "rerouted $name" }
close $changes

puts "eco: [router_violations] router violations, [check_antennas] antenna violations"

# fill
# The start layout's fill cells go back first, then new ones fill the gaps.
set grid [dict create]
proc grid_key {x y} { return "[expr {$x / 460}],[expr {$y / 2720}]" }
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x 460} {
        dict set grid [grid_key $x [$box yMin]] 1
    }
}
set fill_kept 0
set fill_dropped {}
foreach entry $fillers {
    lassign $entry name master location orient
    lassign $location x y
    set width [[$db findMaster $master] getWidth]
    set free 1
    for {set step $x} {$step < $x + $width} {incr step 460} {
        if {[dict exists $grid [grid_key $step $y]]} { set free 0 }
    }
    if {!$free} {
        lappend fill_dropped $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_kept
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement
puts "eco: $fill_kept fill cells kept, [llength $fill_dropped] gave way to new cells"
set changes [open $out/eco_changes.txt a]
foreach name [lsort $fill_dropped] { puts $changes "removed $name" }
close $changes

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing after
extract_parasitics -for_timing
report_clock_slack eco_after
puts [format "eco_after: hold %.3f ns" [sta::worst_slack -min]]
report_design_area
