# Read-back of a spliced metal-only ECO layout

source flow/settings.tcl
read_libraries
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set drc_report [file rootname $::env(METAL_DEF)]_check_drc.rpt
set antenna_report [file rootname $::env(METAL_DEF)]_check_antenna.rpt

check_placement

file delete -force $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} { error "metal_check: the rule checker wrote no $drc_report" }
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

set antennas [check_antennas -report_file $antenna_report]

# changed nets beside NDR wires
# The rule checker keeps only the layers' own spacing. The spacing of every
# changed wire to the NDR paths of other nets is measured here, taper paths
# and patch rectangles left out.
proc shape_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

proc wire_boxes {net} {
    set boxes {}
    if {[$net getWire] eq "NULL"} { return $boxes }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        lappend boxes {*}[shape_boxes $shape]
    }
    return $boxes
}

proc ndr_boxes {net} {
    set boxes {}
    if {[$net getWire] eq "NULL"} { return $boxes }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set tapered [expr {[odb::dbWirePath_rule_get $path] eq "NULL"}]
        while {[$paths getNextShape $path_shape]} {
            if {!$tapered} { lappend boxes {*}[shape_boxes [odb::dbWirePathShape_shape_get $path_shape]] }
        }
    }
    return $boxes
}

set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net isSpecial]} continue
    set spacing [dict create]
    foreach layer_rule [$rule getLayerRules] {
        dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    lappend ndr_nets [list $net $spacing [ndr_boxes $net]]
}

set channel [open $::env(METAL_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set dbu [expr {double([$block getDefUnits])}]
set close_pairs 0
foreach name $names {
    set net [$block findNet [string trim $name]]
    if {$net eq "NULL"} { error "metal_check: changed net $name is not in $::env(METAL_DEF)" }
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        foreach entry $ndr_nets {
            lassign $entry other spacing boxes
            if {$other eq $net || ![dict exists $spacing $layer]} continue
            set limit [dict get $spacing $layer]
            foreach neighbour $boxes {
                lassign $neighbour other_layer u0 v0 u1 v1
                if {$other_layer ne $layer} continue
                set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
                set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
                if {$dx >= $limit || $dy >= $limit || hypot($dx, $dy) >= $limit} continue
                incr close_pairs
                if {$close_pairs <= 20} {
                    puts [format "metal_check: %s on %s at (%.3f %.3f) is %.3f um from %s, NDR spacing %.3f um" \
                        $name $layer [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
                        [expr {hypot($dx, $dy) / $dbu}] [$other getName] [expr {$limit / $dbu}]]
                }
            }
        }
    }
}

puts "metal_check: $violations DRC violations, $antennas antenna violations, $close_pairs changed shapes inside NDR spacing"
if {$violations > 0} { error "metal_check: $violations DRC violations, see $drc_report" }
if {$antennas > 0} { error "metal_check: $antennas antenna violations, see $antenna_report" }
if {$close_pairs > 0} { error "metal_check: $close_pairs changed shapes inside the NDR spacing of other nets" }
