# Routing of a metal-only ECO's changed nets, with every other wire held

source flow/settings.tcl
read_libraries
# The session reads DEF, since the same edits crashed the router on a
# database read from .odb.
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]
set scratch_def $::env(METAL_SCRATCH_DEF)
set drc_report [file rootname $scratch_def]_drc.rpt
set antenna_report [file rootname $scratch_def]_antenna.rpt

# changed nets
set changed [dict create]
set channel [open $::env(METAL_NETS)]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_route: changed net $name is not in $::env(METAL_PATCHED_DEF)" }
    if {[$net isSpecial]} { error "metal_route: changed net $name is a special net" }
    dict set changed $name $net
}
close $channel
if {[dict size $changed] == 0} { error "metal_route: no changed nets in $::env(METAL_NETS)" }
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts "metal_route: $name still had wires, which are routed anew"
        odb::dbWire_destroy $wire
    }
}

proc cell_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_before [cell_state $block]

proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# NDR keep-outs
# Special wiring carries no NDR, so the router would keep only the layers'
# own spacing to the held clock trunks. Every NDR shape of theirs on a
# signal layer gets a copy in its own net that is wider by the extra
# spacing that the NDR asks. Blockages would do the same for the new wires,
# but the router counts every held wire that touches one as a violation.
# Taper paths keep the plain rules and get no copy, nor do patch
# rectangles, which the path reader does not return.
set keep_outs [dict create]
set keep_out_count 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
    set margins [dict create]
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {[$layer getName] in {met1 met2 met3 met4} && $margin > 0} {
            dict set margins [$layer getName] [list $layer $margin]
        }
    }
    set boxes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set tapered [expr {[odb::dbWirePath_rule_get $path] eq "NULL"}]
        # A path's shapes must be read even when they are skipped, or the
        # next path starts in the wrong place.
        while {[$paths getNextShape $path_shape]} {
            if {$tapered} continue
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set shape_boxes [via_boxes $via {*}[$shape getViaXY]]
            } else {
                set shape_boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
            foreach box $shape_boxes {
                lassign $box name x0 y0 x1 y1
                if {![dict exists $margins $name]} continue
                lassign [dict get $margins $name] layer margin
                lappend boxes [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
    }
    dict set keep_outs [$net getName] $boxes
    incr keep_out_count [llength $boxes]
}
puts "metal_route: $keep_out_count keep-out shapes hold the NDR spacing of [dict size $keep_outs] nets"

# held nets
# Every other net becomes special, with each wire shape and via as a special
# box of its own. The router keeps special wiring where it is, while it
# pushes regular wires aside even when they are FIXED or dont_touch.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        if {[dict exists $keep_outs [$net getName]]} {
            foreach box [dict get $keep_outs [$net getName]] {
                odb::dbSBox_create $swire {*}$box NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "metal_route: [llength $held] nets held with $held_shapes shapes, [dict size $changed] nets to route"

# routing
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Held wires closer to a trunk than its NDR spacing meet its keep-out copy,
# and the router reports those as well. Only violations with a changed net
# among their sources count here. The read-back of the spliced layout
# checks every wire.
if {![file exists $drc_report]} { error "metal_route: the router wrote no $drc_report" }
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations 0
set held_violations 0
foreach entry [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    set ours 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
        if {[dict exists $changed $name]} { set ours 1 }
    }
    if {$ours} { incr violations } else { incr held_violations }
}
if {$held_violations + $violations != [regexp -all -line {^\s*violation type} $text]} {
    error "metal_route: $drc_report has violations without sources"
}
set antennas [check_antennas -report_file $antenna_report]

# cells
set cells_after [cell_state $block]
set cell_changes 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "metal_route: cell $name was added"
        incr cell_changes
    } elseif {[dict get $cells_before $name] ne $state} {
        puts "metal_route: cell $name went from [dict get $cells_before $name] to $state"
        incr cell_changes
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "metal_route: cell $name was removed"
        incr cell_changes
    }
}

# pins reached
# Each element is a wire segment, a via or a pin, as a list of
# {layer x0 y0 x1 y1} boxes on routing layers. Elements that share a layer
# and touch are joined, and every pin must end up with the first one.
proc net_elements {net} {
    set elements {}
    set names {}
    foreach term [$net getITerms] {
        set transform [[$term getInst] getTransform]
        set boxes {}
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend elements $boxes
        lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        set boxes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend elements $boxes
        lappend names [$term getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend elements [via_boxes $via {*}[$shape getViaXY]]
            } else {
                lappend elements [list [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return [list $names $elements]
}

proc touches {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
        }
    }
    return 0
}

proc unreached_pins {net} {
    lassign [net_elements $net] names elements
    set count [llength $elements]
    for {set i 0} {$i < $count} {incr i} { set group($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {![touches [lindex $elements $i] [lindex $elements $j]]} continue
            set from $group($j)
            set to $group($i)
            if {$from == $to} continue
            for {set k 0} {$k < $count} {incr k} {
                if {$group($k) == $from} { set group($k) $to }
            }
        }
    }
    set unreached {}
    for {set i 1} {$i < [llength $names]} {incr i} {
        if {$group($i) != $group(0)} { lappend unreached [lindex $names $i] }
    }
    return $unreached
}

set unrouted 0
dict for {name net} $changed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        puts "metal_route: $name has $pins pin and needs no wire"
        continue
    }
    set unreached [unreached_pins $net]
    if {[llength $unreached]} {
        puts "metal_route: $name does not reach [join $unreached {, }]"
        incr unrouted
    }
}
puts "metal_route: $violations router violations on changed nets, $held_violations among held wires only"
puts "metal_route: $antennas antenna violations, $unrouted nets not routed through, $cell_changes cells changed"

# scratch layout
# Held nets go back to regular nets without wires. The splice takes their
# wires from the patched layout, and the special boxes of patches would not
# fit into DEF's special wiring anyway.
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
write_def $scratch_def

if {$cell_changes > 0} { error "metal_route: the router changed $cell_changes cells" }
if {$unrouted > 0} { error "metal_route: $unrouted changed nets are not routed through" }
if {$violations > 0} { error "metal_route: $violations router violations, see $drc_report" }
