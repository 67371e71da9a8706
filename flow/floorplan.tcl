# Floorplan, macros, pins, taps and power grid

source flow/settings.tcl
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# cell area with scan flops in
# Utilization counts cells, taps and macros after scan insertion, so every
# flop is sized as its scan twin here.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    regsub {^sky130_fd_sc_hd__(e?)(df)} [$master getName] {sky130_fd_sc_hd__s\1\2} twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && $twin_name ne [$master getName]} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
# Taps fill a fixed share of the rows outside the macros, so the core is
# solved for it: (cells + macros + taps * (core - macros)) = utilization * core.
set tap [$db findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / double([um [expr {2 * $tap_distance}]])}]
set core_area [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $aspect_limit)}]
set core_width [expr {$core_area / $core_height}]

# The band-facing edges of both macro rows sit 0.8 um past a router grid line.
# The core starts on a whole row, so the south macros stand up to a row above
# it, and the north row's gap to the core edge is set by the core height in
# whole rows. Both are chosen for the least gap, and no row fits in either.
set ring_bank [$db findMaster [lindex $sram_masters 0]]
set buffer [$db findMaster [lindex $sram_masters 1]]
set bank_height [expr {[$ring_bank getHeight] / double($dbu)}]
set bank_width [expr {[$ring_bank getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer getHeight] / double($dbu)}]
set buffer_width [expr {[$buffer getWidth] / double($dbu)}]

proc grid_gap {edge} {
    global route_grid route_grid_offset
    set gap [expr {fmod($edge - $route_grid_offset, $route_grid)}]
    if {$gap < 0} { set gap [expr {$gap + $route_grid}] }
    return $gap
}

proc rise_to_grid {edge} {
    global route_grid
    set gap [grid_gap $edge]
    if {$gap < 0.0001} { return 0.0 }
    return [expr {$route_grid - $gap}]
}

set first_row [expr {int(ceil($core_margin / $row_height))}]
set best_rise $route_grid
for {set row $first_row} {$row < $first_row + 20} {incr row} {
    set bottom [expr {$row * $row_height}]
    set buffer_rise [rise_to_grid [expr {$bottom + $buffer_height}]]
    set bank_rise [rise_to_grid [expr {$bottom + $bank_height}]]
    set rise [expr {max($buffer_rise, $bank_rise)}]
    if {$rise < $best_rise - 0.0001} {
        set best_rise $rise
        set core_y $bottom
        set south_rise [list $buffer_rise $bank_rise]
    }
}
set core_x [expr {ceil($core_margin / 0.46) * 0.46}]
set rows [expr {int(ceil($core_height / $row_height))}]
set best_gap $route_grid
foreach candidate [list $rows [expr {$rows + 1}] [expr {$rows + 2}] [expr {$rows + 3}] [expr {$rows + 4}]] {
    set top_edge [expr {$core_y + $candidate * $row_height}]
    set gap [grid_gap [expr {$top_edge - $bank_height}]]
    if {$gap < $best_gap} {
        set best_gap $gap
        set rows $candidate
    }
}
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / 0.46)}]
puts "floorplan: [format %.2f [expr {$sites * 0.46}]] um of core width for [format %.1f [expr {100 * $utilization}]]%, frozen at $frozen_core_width um"
set sites [expr {round($frozen_core_width / 0.46)}]
set core_width [expr {$sites * 0.46}]
set die_width [expr {$core_x + $core_width + $core_margin}]
set die_height [expr {$core_y + $core_height + $core_margin}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, tap share [format %.4f $tap_share]"
puts "floorplan: south macros [lmap rise $south_rise {format %.2f $rise}] um above the core edge, north gap [format %.2f $best_gap] um"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]]"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/make_tracks.tcl

# macros
# Port 0 has its pins on the macro's south edge and the lower west edge, port 1
# on the north and east edges. Both rows turn port 0 toward the band, and
# neighbours face port 0 across a channel and port 1 across a gap.
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

set bank_master [lindex $sram_masters 0]
set buffer_master [lindex $sram_masters 1]
set north_y [expr {$core_y + $core_height - $bank_height - $best_gap}]

set x $core_x
place_sram [find_macro $bank_master *u_ring*u_bank1*] $x $north_y MY
set x [expr {$x + $bank_width + $port0_channel}]
place_sram [find_macro $bank_master *u_ring*u_bank2*] $x $north_y R0
set x [expr {$x + $bank_width + $port1_gap}]
place_sram [find_macro $bank_master *u_ring*u_bank3*] $x $north_y MY

lassign $south_rise buffer_y bank_y
set buffer_y [expr {$core_y + $buffer_y}]
set bank_y [expr {$core_y + $bank_y}]
set x $core_x
place_sram [find_macro $bank_master *u_ring*u_bank0*] $x $bank_y R180
set x [expr {$x + $bank_width + $port0_channel}]
place_sram [find_macro $buffer_master *u_fft*u_buf0*] $x $buffer_y MX
set x [expr {$x + $buffer_width + $port1_gap}]
place_sram [find_macro $buffer_master *u_fft*u_buf1*] $x $buffer_y R180
set x [expr {$x + $buffer_width + $port0_channel}]
place_sram [find_macro $buffer_master *u_pbch*u_softbits*] $x $buffer_y MX

# halos and channels
# Hard halos keep cells off the macro edges. Soft blockages keep the placer
# from filling the channels, whose mouths then stay open for port 0's wires,
# while repair can still put buffers there.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set halo [um $macro_halo]
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach row_pattern {{*u_bank1* *u_bank2* *u_bank3*} {*u_bank0* *u_buf0* *u_buf1* *u_softbits*}} {
    set row {}
    foreach pattern $row_pattern {
        foreach inst $srams {
            if {[string match $pattern [$inst getName]]} { lappend row $inst }
        }
    }
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set low [expr {max([$left_box yMin], [$right_box yMin])}]
        set high [expr {min([$left_box yMax], [$right_box yMax])}]
        set channel [odb::dbBlockage_create $block [$left_box xMax] $low [$right_box xMin] $high]
        $channel setSoft
    }
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master

# pins
# Every signal pin stands where release 1.3 put it, as the pin table gives
# it, and is fixed there so that no later stage can move it. Release 1.3's
# status (core_clk FIXED, the others PLACED) stays in the table.
set tech [$db getTech]
set pins [read_pin_table $dbu]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![dict exists $pins $name]} { error "floorplan: $name is not in $pin_table" }
    lassign [dict get $pins $name] direction layer box status
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
    $pin setPlacementStatus FIRM
    dict unset pins $name
}
if {[dict size $pins]} { error "floorplan: [join [dict keys $pins] {, }] of $pin_table not in the design" }

# read-capture regions
# Each SRAM read is captured by a register straight at its dout0 pin. Registers
# of neighbouring bits share a region in the band just off the macro's port-0
# edge, which holds their wires under the pin's capacitance limit. The regions
# are inclusive, since repair buffers that join no group land in them too.
proc make_region {name box_list kind members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $box_list {
        odb::dbBox_create $region {*}$box
    }
    $region setRegionType $kind
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

proc capture_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
            lappend found [$load getInst]
        }
    }
    return $found
}

set depth [um $capture_region_depth]
set margin [um $capture_region_margin]
foreach inst $srams {
    set box [$inst getBBox]
    set north_row [expr {[$box yMin] > [um [expr {$core_y + $core_height / 2}]]}]
    set bits [llength [lsearch -all -glob [lmap term [[$inst getMaster] getMTerms] { $term getName }] {dout0*}]]
    for {set first 0} {$first < $bits} {incr first $capture_bits_per_region} {
        set members {}
        set low_x {}
        set high_x {}
        for {set bit $first} {$bit < $first + $capture_bits_per_region} {incr bit} {
            set pin [$inst findITerm "dout0\[$bit\]"]
            set members [concat $members [capture_register $pin]]
            set pin_box [$pin getBBox]
            lappend low_x [$pin_box xMin]
            lappend high_x [$pin_box xMax]
        }
        if {![llength $members]} continue
        set x1 [expr {[tcl::mathfunc::min {*}$low_x] - $margin}]
        set x2 [expr {[tcl::mathfunc::max {*}$high_x] + $margin}]
        if {$north_row} {
            set y2 [expr {[$box yMin] - $halo}]
            set y1 [expr {$y2 - $depth}]
        } else {
            set y1 [expr {[$box yMax] + $halo}]
            set y2 [expr {$y1 + $depth}]
        }
        regsub -all {[^A-Za-z0-9]+} "[$inst getName]_capture_$first" _ name
        make_region $name [list [list $x1 $y1 $x2 $y2]] INCLUSIVE $members
    }
}

# butterfly and NCO bounds
# The butterfly's operand registers stay over the two FFT buffers and the NCO
# near the east pins, so that neither is spread thin across the band.
proc matching_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

set fft_box0 [[find_macro $buffer_master *u_fft*u_buf0*] getBBox]
set fft_box1 [[find_macro $buffer_master *u_fft*u_buf1*] getBBox]
set butterfly [matching_insts $butterfly_registers]
set y1 [expr {[$fft_box0 yMax] + $halo + $depth}]
make_region butterfly_bound [list [list [$fft_box0 xMin] $y1 [$fft_box1 xMax] [expr {$y1 + [um $butterfly_bound_depth]}]]] \
    INCLUSIVE $butterfly
set nco [matching_insts $nco_registers]
set band_low [expr {$bank_y + $bank_height + $macro_halo + 2 * $route_grid}]
set band_high [expr {$north_y - $macro_halo - 2 * $route_grid}]
set x2 [um [expr {$core_x + $core_width - $macro_halo}]]
set y_mid [um [expr {($band_low + $band_high) / 2}]]
set size [um $nco_bound_size]
make_region nco_bound [list [list [expr {$x2 - $size}] [expr {$y_mid - $size / 2}] $x2 [expr {$y_mid + $size / 2}]]] \
    INCLUSIVE $nco
puts "floorplan: [llength $butterfly] butterfly and [llength $nco] NCO registers bounded"

# power grid
# Cells use VPWR and VGND, the SRAMs vccd1 and vssd1 on the same nets. Met4
# straps stop at the macros, whose LEF blocks met4, and met5 crosses
# everything, joining each macro's met4 rails through via4.
add_global_connection -net $supply_power -pin_pattern {^VPWR$|^VPB$|^vccd1$} -power
add_global_connection -net $supply_ground -pin_pattern {^VGND$|^VNB$|^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers met5 -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

pdngen

# met5 over the macros
# The grid generator cuts every core strap at a macro, and its own macro grids
# leave the flush west macros unfed. The met5 straps are therefore carried
# across each macro and its channels here, on the core straps' tracks, with a
# via4 wherever one crosses a met4 rail of the macro's supply of the same net.
set core_box [$block getCoreArea]
set via4 ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "met4" && [[$via getTopLayer] getName] eq "met5"} {
        set via4 $via
        break
    }
}
set met5 [[$db getTech] findLayer met5]
foreach net_name [list $supply_power $supply_ground] pin_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    set tracks {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $met5 && [$shape getWireShapeType] eq "STRIPE" && [$shape getDX] > [$shape getDY]} {
                dict set tracks [$shape yMin] [$shape yMax]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach inst $srams {
        set box [$inst getBBox]
        set x1 [expr {max([$box xMin] - [um $port0_channel], [$core_box xMin])}]
        set x2 [expr {min([$box xMax] + [um $port0_channel], [$core_box xMax])}]
        set rails {}
        foreach geometry [[$inst findITerm $pin_name] getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "met4"} { lappend rails [list [$rect xMin] [$rect xMax]] }
        }
        dict for {low high} $tracks {
            if {$low < [$box yMin] || $high > [$box yMax]} continue
            odb::dbSBox_create $wire $met5 $x1 $low $x2 $high STRIPE
            foreach rail $rails {
                lassign $rail left right
                odb::dbSBox_create $wire $via4 [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] STRIPE
            }
        }
    }
}

# met5 to the west and east ring
# On one layer only the inner ring's net can reach the ring sides across the
# rows of straps. Its straps are carried out to it, and the outer net is fed
# from the north and south sides through met4.
set inner_net [$block findNet $supply_power]
set ring_inner [um [expr {$ring_offset + $ring_width / 2}]]
set reach {}
foreach wire [$inner_net getSWires] {
    foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $met5 || [$shape getWireShapeType] ne "STRIPE"} continue
        if {[$shape getDX] <= [$shape getDY]} continue
        if {[$shape xMin] - [$core_box xMin] < [um $strap5_pitch]} {
            lappend reach [list [expr {[$core_box xMin] - $ring_inner}] [$shape yMin] [$shape xMin] [$shape yMax]]
        }
        if {[$core_box xMax] - [$shape xMax] < [um $strap5_pitch]} {
            lappend reach [list [$shape xMax] [$shape yMin] [expr {[$core_box xMax] + $ring_inner}] [$shape yMax]]
        }
    }
}
set bridges [odb::dbSWire_create $inner_net ROUTED]
foreach box $reach {
    odb::dbSBox_create $bridges $met5 {*}$box STRIPE
}

# block supply pins on the ring
# Sign-off feeds the grid at the block's pins, which are the ring's four sides.
foreach net_name [list $supply_power $supply_ground] kind {POWER GROUND} {
    set net [$block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType $kind
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            if {[$shape getWireShapeType] ne "RING"} continue
            odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# A grid cut in parts fails here rather than at sign-off.
check_power_grid -net $supply_power
check_power_grid -net $supply_ground

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# outputs
set core_box [$block getCoreArea]
set core_um2 [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts "floorplan: utilization with scan flops and taps [format %.2f [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_um2}]]%"
write_db $out/floorplan.odb
write_def $out/floorplan.def
