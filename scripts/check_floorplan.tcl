# Floorplan and scan targets held against the placed design

source flow/settings.tcl
read_libraries
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc verdict {item ok detail} {
    global failures
    if {$ok} {
        puts "check: PASS $item ($detail)"
    } else {
        puts "check: FAIL $item: $detail"
        incr failures
    }
}
proc near {a b {tolerance 0.005}} { expr {abs($a - $b) <= $tolerance} }
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# utilization and outline
# Utilization is judged at the start of placement, as the scan step left it.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set channel [open [file join [file dirname $::env(CHECK_DB)] scan_utilization.txt]]
set used [string trim [read $channel]]
close $channel
verdict utilization [expr {abs($used - 100 * $utilization) <= 0.5}] "$used% against [expr {100 * $utilization}]%"
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict aspect [expr {$aspect <= $aspect_limit}] "[format %.3f $aspect] for [format %.1f $core_width] x [format %.1f $core_height] um"

# macros
# Port 0 is on the west side of an unturned macro. R0 and MX keep it west,
# MY and R180 turn it east. The north row keeps its pin edge down (R0, MY),
# the south row turns it up (MX, R180).
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
verdict macro_count [expr {[llength $srams] == 7}] "[llength $srams] SRAMs"
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {north {} south {}}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict "inside $name" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getPlacementStatus] at [um [$box xMin]] [um [$box yMin]]"
    set row [expr {[$box yMin] > $middle ? "north" : "south"}]
    dict lappend rows $row $inst
    set allowed [expr {$row eq "north" ? {R0 MY} : {MX R180}}]
    verdict "orientation $name" [expr {$orient in $allowed}] "$orient in the $row row"
    set band_edge [expr {$row eq "north" ? [um [$box yMin]] : [um [$box yMax]]}]
    set offset [expr {fmod($band_edge - $route_grid_offset, $route_grid)}]
    verdict "grid $name" [expr {[near $offset 0] || [near $offset $route_grid]}] "band edge at [format %.3f $band_edge] um"
    set gap [expr {$row eq "north" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
    verdict "flush $name" [expr {$gap < $row_height}] "[format %.2f $gap] um from the core edge"
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set overlaps {}
    foreach other $srams {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    verdict "legal $name" [expr {$on_grid && ![llength $overlaps]}] [expr {[llength $overlaps] ? "overlaps $overlaps" : $on_grid ? "on the 5 nm grid, no overlap" : "off the 5 nm grid"}]
    set halo [$inst getHalo]
    verdict "halo $name" [expr {$halo ne "NULL" && [um [$halo xMin]] >= $macro_halo - 0.001}] "[expr {$halo eq "NULL" ? "none" : [um [$halo xMin]]}] um"
}

# channels
foreach {row members} $rows {
    set members [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $members]
    verdict "west end of the $row row" [expr {[[[lindex $members 0] getBBox] xMin] == [$core xMin]}] "[[lindex $members 0] getName]"
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set left_port0_east [expr {[$left getOrient] in {MY R180}}]
        set right_port0_west [expr {[$right getOrient] in {R0 MX}}]
        set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {$left_port0_east && $right_port0_west} {
            verdict "channel [$left getName] [$right getName]" [near $width $port0_channel] "port 0 across [format %.3f $width] um"
        } elseif {!$left_port0_east && !$right_port0_west} {
            verdict "gap [$left getName] [$right getName]" [near $width $port1_gap] "port 1 across [format %.3f $width] um"
        } else {
            verdict "facing [$left getName] [$right getName]" 0 "port 0 faces port 1"
        }
        set soft 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [[$left getBBox] xMax] && [$box xMax] >= [[$right getBBox] xMin]} { set soft 1 }
        }
        verdict "soft blockage [$left getName] [$right getName]" $soft "over the channel"
    }
}

# pins by side
set sides {
    west {sample_* rx_clk rx_rst_n}
    north {s_axi_* irq cfg_clk cfg_rst_n}
    east {fe_ctrl*}
    south {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}
set die [$block getDieArea]
set misplaced {}
set counted 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    set box [$term getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {$side ne $expected} { lappend misplaced "$name on $side" }
    incr counted
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "$counted pins"}]

# pins at their table positions
proc shape_text {layer box} {
    return "$layer ([join [lmap value $box { format %.3f [um $value] }]])"
}
set table [read_pin_table $dbu]
set moved {}
set counted 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $table $name]} {
        lappend moved "$name not in $pin_table"
        continue
    }
    lassign [dict get $table $name] direction layer box
    dict unset table $name
    set shapes {}
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            lappend shapes [shape_text [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    if {$shapes ne [list [shape_text $layer $box]]} {
        lappend moved "$name at [expr {[llength $shapes] ? [join $shapes {, }] : "no shape"}], table [shape_text $layer $box]"
    } elseif {[string tolower [$term getIoType]] ne $direction} {
        lappend moved "$name [string tolower [$term getIoType]], table $direction"
    }
    incr counted
}
foreach name [dict keys $table] { lappend moved "$name not in the design" }
set more [expr {[llength $moved] > 3 ? ", [expr {[llength $moved] - 3}] more" : ""}]
verdict pin_table [expr {![llength $moved]}] [expr {[llength $moved] ? "[join [lrange $moved 0 2] {; }]$more" : "$counted pins as $pin_table gives them"}]

# scan chains
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { dict set clock_of $inst [clock_port $inst] }
}
set in_chain 0
set expected_chains [dict create]
set chain_index 0
foreach {clock count} $scan_chains {
    for {set part 0} {$part < $count} {incr part} {
        dict set expected_chains $chain_index $clock
        incr chain_index
    }
}
# The next scan flop or port along a chain, through the buffers and inverter
# pairs that repair may have put in.
proc scan_successor {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[[$term getMTerm] getName] eq "SCD"} { return [list flop [$term getInst]] }
            }
            foreach term [$net getBTerms] {
                if {[string match scan_out* [$term getName]]} { return [list port $term] }
            }
            foreach term [$net getITerms] {
                set cell [$term getInst]
                if {[$term isInputSignal] && [regexp {__(buf_|bufbuf_|clkbuf_|dlygate|dlymetal|clkdlybuf|inv_|clkinv_)} [[$cell getMaster] getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return {}
}

set chain_faults {}
dict for {index clock} $expected_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set last ""
    set length 0
    set end ""
    while {1} {
        set step [scan_successor $net]
        if {![llength $step]} break
        lassign $step kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict get $clock_of $object] ne $clock} { lappend chain_faults "chain $index reaches [dict get $clock_of $object]" }
        set last $object
        incr length
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at [expr {$end eq "" ? "no port" : $end}]"
    } elseif {[first_stage $last $clock_of]} {
        lappend chain_faults "chain $index ends on a synchronizer's first stage"
    }
    incr in_chain $length
}
if {$in_chain != [dict size $clock_of]} { lappend chain_faults "$in_chain of [dict size $clock_of] scan flops in chains" }
verdict scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "[dict size $expected_chains] chains, $in_chain flops"}]

# capture registers
set worst 0.0
set far {}
foreach inst $srams {
    foreach term [$inst getITerms] {
        if {![string match dout0* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        set pin [$term getBBox]
        foreach load [[$term getNet] getITerms] {
            if {[$load getInst] eq $inst || ![[[$load getInst] getMaster] isSequential]} continue
            set distance [um [expr {abs([[$load getBBox] xCenter] - [$pin xCenter]) + abs([[$load getBBox] yCenter] - [$pin yCenter])}]]
            set worst [expr {max($worst, $distance)}]
            if {$distance > 80.0} { lappend far "[[$load getInst] getName] [format %.0f $distance] um" }
        }
    }
}
verdict capture_distance [expr {![llength $far]}] [expr {[llength $far] ? "[llength $far] over 80 um, such as [lindex $far 0]" : "worst [format %.1f $worst] um"}]

# layers and supplies
# Cells are not legal yet after global placement, so the grid is checked as
# it stands and each cell only for a joined supply pin.

set top_layer [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict signal_layers [expr {$signal_layers eq "met1-met4" && $top_layer eq "met4"}] "settings $signal_layers, database top layer $top_layer"
set power_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] in {STRIPE RING FOLLOWPIN}} {
                lappend power_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set power_layers [lsort -unique $power_layers]
verdict power_layers [expr {[lsort $power_layers] eq {met1 met4 met5}}] "$power_layers"
set open_supply {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { lappend open_supply "[$inst getName]/[[$term getMTerm] getName]" }
    }
}
verdict supply_pins [expr {![llength $open_supply]}] [expr {[llength $open_supply] ? "[llength $open_supply] open, such as [lindex $open_supply 0]" : "all joined"}]
foreach net_name [list $supply_power $supply_ground] {
    verdict "grid $net_name" [expr {![catch {check_power_grid -net $net_name -floorplanning}]}] "one connected grid"
}

puts "check: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
