# Layout settings, by stage

# design and kit
set top cerise_sync
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_copy $::env(KIT_COPY)
set out $::env(FLOW_OUT)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

proc read_libraries {} {
    global platform cell_libs kit_copy sram_masters
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $kit_copy/$master.lef
    }
    define_corners ss ff
    read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach master $sram_masters {
        read_liberty -corner ss $kit_copy/$master.lib
        read_liberty -corner ff $kit_copy/$master.lib
    }
}

# The layout reads the functional constraints with scan_en and test_mode
# free, so that repair buffers both nets and shift paths get hold repair.
# Sign-off holds them in each mode by case analysis.
proc read_constraints {} {
    global platform dont_use
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

# floorplan
set utilization 0.48
# The outline is frozen at release 1.0's core width. Later RTL changes move
# the utilization at the start of placement a little instead.
set frozen_core_width 2687.32
set aspect_limit 1.5
set core_margin 30.0
set site unithd
set row_height 2.72
set port0_channel 60.0
set port1_gap 20.0
set macro_halo 5.0
# Router grid of 15 met2 tracks. A macro edge 0.8 um past a grid line leaves
# the channel mouths their capacity.
set route_grid 6.9
set route_grid_offset 0.8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Signal pins, one a line: group, name, direction, side, layer, position
# (x y), rectangle relative to it (x1 y1 x2 y2) in um, and DEF status. The
# result is each pin's direction, layer, box in database units and status.
set pin_table flow/pins.tsv
proc read_pin_table {dbu} {
    global pin_table
    set channel [open $pin_table]
    set lines [split [read $channel] \n]
    close $channel
    set pins [dict create]
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 12} { error "pin table: unparsed line in $pin_table: $line" }
        lassign $fields group name direction side layer x y x1 y1 x2 y2 status
        if {[dict exists $pins $name]} { error "pin table: $name twice in $pin_table" }
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set box {}
        foreach {dx dy} [list $x1 $y1 $x2 $y2] {
            lappend box [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
        }
        dict set pins $name [list $direction $layer $box $status]
    }
    return $pins
}

# Repair puts the buffers that it adds behind a grouped register into that
# register's group, and places them outside its region. Only the registers
# themselves stay in the regions' groups.
proc keep_registers_in_regions {} {
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {![[$inst getMaster] isSequential]} { $group removeInst $inst }
        }
    }
}

# placement regions
# Each SRAM read is captured by a register at its dout0 pin, which allows about
# 80 um of wire. Registers of four neighbouring bits share one region.
set capture_bits_per_region 4
set capture_region_margin 10.0
set capture_region_depth 30.0
set butterfly_registers {^u_fft\.u_butterfly\.}
set nco_registers {^u_tracker\.(phase|frame_pos|pending)}
set butterfly_bound_depth 150.0
set nco_bound_size 120.0

# power grid
set supply_power VPWR
set supply_ground VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 6.785
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_offset 13.6
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.0
set grid_halo 2.0

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# scan
# Chains 0 to 12 are on core_clk, 13 and 14 on cfg_clk and 15 on rx_clk.
set scan_chains {core_clk 13 cfg_clk 2 rx_clk 1}
set scan_enable scan_en

# clock domain of a flop
# The clock pin is followed back through clock gates and buffers to its port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set source [$driver findITerm CLK]
        if {$source eq "NULL"} { set source [$driver findITerm A] }
        if {$source eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

# synchronizer first stages
# A flop whose D comes straight from a port, a tie cell or a flop of another
# domain is the first stage of a synchronizer, and no chain may end on one.
proc first_stage {inst clock_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        if {[string match *conb* [[$driver getMaster] getName]]} { return 1 }
        if {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of $inst]} { return 1 }
    }
    return 0
}

# global placement
set place_density 0.40
# At 0.85 the register file's logic under the AXI pins, with its clock gate
# copies, kept a track of overflow into detailed routing.
set route_demand_target 0.80

# repair
# The routed stage made about 30 of these buffers stronger in every run of
# release 1.3, and legalizing them then moved their neighbours up to 58 um
# along the macro edge, which left a pin over its slew limit (run 31). They
# start at buf_8.
set sram_input_buffer sky130_fd_sc_hd__buf_8
# Extraction at sign-off reads a few slews above the placement estimate, so
# repair keeps a tenth of each slew and capacitance limit in hand.
set slew_margin 10
set cap_margin 10

# Worst and total negative setup slack of each clock's endpoints, in one line
# for the run table.
proc report_clock_slack {stage} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable text {
            report_checks -path_delay max -path_group $name -group_path_count 100000 -format end -slack_max 0.0 -digits 3
        }
        set total 0.0
        foreach line [split $text \n] {
            if {[lindex $line end] eq "(VIOLATED)"} { set total [expr {$total + [lindex $line end-1]}] }
        }
        with_output_to_variable worst {
            report_checks -path_delay max -path_group $name -format end -digits 3
        }
        set wns "met"
        foreach line [split $worst \n] {
            if {[lindex $line end] in {(MET) (VIOLATED)}} { set wns [lindex $line end-1] }
        }
        puts [format "%s: %-8s WNS %s ns, TNS %.3f ns" $stage $name $wns $total]
    }
}

# Latest late arrival of a clock at its registers' clock pins
proc latest_register_latency {clock} {
    set latest 0.0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

# Mean late arrival of a clock at its registers' clock pins. With the slow
# and fast corners loaded, the late arrival is the slow corner's.
proc mean_register_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        # The SRAMs' port 1 clock pins are tied low and have no arrival.
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_diameter 200
# core_clk and cfg_clk get trunks of their own: two buf_16 roots, one for
# each half of the leaf cells, then clkinv_16 levels that split them four ways,
# down to taps of at most clock_trunk_tap leaf cells. The three upper levels
# are routed at twice the spacing.
set clock_trunk_root sky130_fd_sc_hd__buf_16
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_trunk_roots 2
set clock_trunk_fanouts {4 4 4}
set clock_trunk_tap 16
set clock_trunk_ndr_levels 3
# Free registers go under leaf buffers of up to clock_cluster_size within
# clock_leaf_span, a clkbuf_8 for at most clock_small_leaf of them.
set clock_cluster_size 24
set clock_leaf_span 150.0
set clock_small_leaf 12
# Each clock gate copy drives its registers itself, and sdlclkp_4 keeps the
# clock pin slew at 0.21 ns at ss for about ten of them.
set clock_gate_fanout 10
# The stage builds a tree for each pair of copy and leaf size and keeps the
# one whose latest register is earliest. On run 34's placement the four pairs
# below ended within 0.03 ns of each other.
set clock_gate_fanouts {8 10}
set clock_cluster_sizes {24 32}
set clock_gate_span 100.0
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
# 150 ps at tt reads about 0.23 ns at ss on placement wires.
set clock_pin_slew 0.21
set clock_max_skew 0.3
set cfg_balance_cell sky130_fd_sc_hd__clkbuf_4
set cfg_balance_tolerance 0.1
set hold_margin 0.1

# global routing
# Lower layers give up more of their capacity to pins and vias. These shares
# follow what flat sky130 blocks with SRAMs routed with.
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# finish
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# spare cells
# A group's mix, as sky130_fd_sc_hd cell and count. A triangular lattice of
# this covering radius (um) places the groups, and more are added until all
# cells are within reach of a site. A group's cells spread about 10 um around
# its site, which these reaches leave for against the plan's 150 and 105 um.
set spare_mix {nand2_2:2 nor2_2:2 inv_2:2 mux2_1:1 a21o_1:1 buf_4:1 sdfrtp_1:1}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_lattice_radius 135.0
set spare_min_cells 20
set spare_reach 140.0
set spare_units {u_regs u_tracker u_tdd u_status u_commands}
set spare_unit_reach 90.0
# A site keeps this far from the macros' halos and the core's edge, in a bin
# whose cells leave room for the group at this density, and a legal group
# lies within the span of its middle.
set spare_site_clearance 10.0
set spare_bin 20.0
set spare_site_density 0.6
set spare_group_span 40.0
# On the legal places, groups are added until every cell has a group's
# farthest cell within these reaches, inside the plan's, for as many
# rounds; a new group counts by this radius until legalized. The tree and
# the timing repairs add cells after this stage, and in run 38 one repair
# inverter at the east edge of the core ended 156 um from a group, so the
# whole-core reach keeps 18 um in hand.
set spare_legal_reach 132.0
set spare_legal_unit_reach 98.0
set spare_group_radius 20.0
set spare_topup_rounds 3
# Facing macro edges closer than this make a gap that is not served.
set spare_gap 30.0
# A group is laid out in rows of this width (um) before legalization.
set spare_group_width 24.0
