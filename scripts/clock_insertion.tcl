# core_clk insertion delay by part of the tree, for the worst pin and each schedule group

source flow/settings.tcl

set db_path $::env(CLOCK_DB)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit_copy/$master.lef
}
read_liberty $cell_libs/[dict get $corner_libs $corner]
foreach master $sram_masters {
    read_liberty $kit_copy/$master.lib
}
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics
# As in the clock check: SPEF if given, else the placement estimate. A routed
# database without SPEF is refused, because the figures would not be the
# check's.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} else {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { error "clock-insertion: $db_path is routed; give its SPEF in CLOCK_SPEF" }
    }
    estimate_parasitics -placement
    set parasitics "placement"
}

# path of one clock pin
# The cells from the clock port down to the pin, each with its master and
# the late arrival at its input and at its output. An inverter's output
# carries the falling edge of the clock, so its arrival is the falling one.
set cell_arrivals [dict create]
proc cell_arrival {inst input output inverted} {
    global cell_arrivals
    set name [$inst getName]
    if {![dict exists $cell_arrivals $name]} {
        set in_edge [expr {$inverted ? "fall" : "rise"}]
        set out_inverted [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]
        set out_edge [expr {$out_inverted ? "fall" : "rise"}]
        set in_pin [get_pins $name/[[$input getMTerm] getName]]
        set out_pin [get_pins $name/[[$output getMTerm] getName]]
        dict set cell_arrivals $name [list [get_property $in_pin arrival_max_$in_edge] \
            [get_property $out_pin arrival_max_$out_edge] $out_inverted]
    }
    dict get $cell_arrivals $name
}

proc clock_path {name port} {
    global block
    set parts [split $name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    set net [[$inst findITerm [lindex $parts end]] getNet]
    set chain {}
    while {1} {
        if {[llength $chain] > 32} { error "clock-insertion: $name: no port within 32 cells" }
        if {[llength [$net getBTerms]]} {
            if {[[lindex [$net getBTerms] 0] getName] ne $port} { error "clock-insertion: $name is reached from [[lindex [$net getBTerms] 0] getName]" }
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { error "clock-insertion: $name: net [$net getName] has no driver" }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} { set input [$cell findITerm CLK] }
        if {$input eq "NULL"} { error "clock-insertion: [$cell getName] has no clock input" }
        lappend chain [list $cell $input $driver]
        set net [$input getNet]
    }
    set steps {}
    set inverted 0
    foreach entry [lreverse $chain] {
        lassign $entry cell input output
        lassign [cell_arrival $cell $input $output $inverted] arrival_in arrival_out inverted
        lappend steps [list [$cell getName] [[$cell getMaster] getName] $arrival_in $arrival_out]
    }
    if {$inverted} { error "clock-insertion: $name sees the inverted clock" }
    return $steps
}

# Parts of a path. Root: the port, its wire and the first cell. Gate: the
# clock gate, from the output of the cell that drives it. Leaf: whatever
# follows the gate, or on a free path the last cell, down to the pin. Trunk:
# what lies between the root and the gate or the last cell.
set part_names {root trunk gate leaf}
proc split_path {steps arrival} {
    set gate_index -1
    for {set index 1} {$index < [llength $steps]} {incr index} {
        if {[string match *dlclkp* [lindex $steps $index 1]]} { set gate_index $index }
    }
    set root_end [lindex $steps 0 3]
    if {$gate_index > 0} {
        set trunk_end [lindex $steps [expr {$gate_index - 1}] 3]
        set gate_end [lindex $steps $gate_index 3]
        set gate [expr {$gate_end - $trunk_end}]
    } else {
        set last [expr {max(1, [llength $steps] - 1)}]
        set trunk_end [expr {[llength $steps] > 1 ? [lindex $steps [expr {$last - 1}] 3] : $root_end}]
        set gate_end $trunk_end
        set gate 0.0
    }
    dict create root $root_end trunk [expr {$trunk_end - $root_end}] gate $gate leaf [expr {$arrival - $gate_end}] \
        total $arrival levels [llength $steps]
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# clock pins by group, found as the clock check finds them
set core_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[finite [get_property $pin arrival_max_rise]]} { lappend core_pins [get_full_name $pin] }
}
set cfg_pins [lmap pin [all_registers -clock_pins -clock cfg_clk] { get_full_name $pin }]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
set sram_pins [lmap name $macros { expr {"$name/clk0" in $core_pins ? "$name/clk0" : [continue]} }]
set fe_out_pins {}
foreach pin [get_fanin -to [get_ports fe_ctrl*] -startpoints_only] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} { lappend fe_out_pins $name }
}
set scheduled [concat $sram_pins $fe_out_pins]
set unscheduled [lmap name $core_pins { expr {$name in $scheduled ? [continue] : $name} }]
set groups [dict create unscheduled $unscheduled sram $sram_pins fe_out $fe_out_pins cfg $cfg_pins]
set expected [dict create sram [llength $macros] fe_out [llength [get_ports fe_ctrl*]]]
dict for {group members} $groups {
    if {![llength $members]} { error "clock-insertion: no clock pins in group $group" }
    if {[dict exists $expected $group] && [llength $members] != [dict get $expected $group]} {
        error "clock-insertion: [llength $members] clock pins in group $group, [dict get $expected $group] expected"
    }
}

# every pin split
set splits [dict create]
set worst_name ""
set worst_total -1.0
dict for {group members} $groups {
    set port [expr {$group eq "cfg" ? "cfg_clk" : "core_clk"}]
    foreach name $members {
        if {[dict exists $splits $name]} continue
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![finite $arrival]} { error "clock-insertion: $name has no arrival" }
        set steps [clock_path $name $port]
        dict set splits $name [split_path $steps $arrival]
        if {$port eq "core_clk" && $arrival > $worst_total} {
            set worst_total $arrival
            set worst_name $name
            set worst_steps $steps
        }
    }
}

proc mean_split {names} {
    global splits part_names
    set sums [dict create]
    foreach part [concat $part_names total levels] { dict set sums $part 0.0 }
    foreach name $names {
        dict for {part value} [dict get $splits $name] {
            dict set sums $part [expr {[dict get $sums $part] + $value}]
        }
    }
    dict map {part value} $sums { expr {$value / [llength $names]} }
}

# report
puts [format "clock-insertion: %s at %s, parasitics from %s" $db_path $corner $parasitics]
puts [format "clock-insertion: %-22s %6s %7s %7s %7s %7s %7s %7s %6s" row pins root trunk gate leaf total offset levels]
set reference [dict get [mean_split $unscheduled] total]
set worst [dict get $splits $worst_name]
puts [format "clock-insertion: %-22s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7s %6d" "worst pin" 1 \
    {*}[lmap part [concat $part_names total] { dict get $worst $part }] "" [dict get $worst levels]]
set gated_core {}
set free_core {}
foreach name $core_pins {
    if {[dict get $splits $name gate] > 0} { lappend gated_core $name } else { lappend free_core $name }
}
foreach {label names} [list "core_clk all" $core_pins "core_clk gated" $gated_core "core_clk free" $free_core] {
    if {![llength $names]} continue
    set mean [mean_split $names]
    puts [format "clock-insertion: %-22s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7s %6.1f" $label [llength $names] \
        {*}[lmap part [concat $part_names total] { dict get $mean $part }] "" [dict get $mean levels]]
}
dict for {group members} $groups {
    set mean [mean_split $members]
    set offset ""
    if {$group ne "unscheduled"} { set offset [format %+.3f [expr {[dict get $mean total] - $reference}]] }
    puts [format "clock-insertion: %-22s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7s %6.1f" "group $group" [llength $members] \
        {*}[lmap part [concat $part_names total] { dict get $mean $part }] $offset [dict get $mean levels]]
}

# clock cells and clock pin slew
set kinds [dict create]
set cells_seen [dict create]
foreach name $core_pins {
    foreach step [clock_path $name core_clk] {
        lassign $step cell master
        if {[dict exists $cells_seen $cell]} continue
        dict set cells_seen $cell 1
        dict incr kinds [regsub {^sky130_fd_sc_hd__} $master {}]
    }
}
puts "clock-insertion: core_clk cells [dict size $cells_seen]: [lsort -stride 2 -index 0 $kinds]"
set slews [dict create register {0.0 ""} macro {0.0 ""}]
foreach name [concat $core_pins $cfg_pins] {
    set slew [get_property [get_pins $name] slew_max]
    set kind [expr {[string first / $name] >= 0 && [[[$block findInst [file dirname $name]] getMaster] isBlock] ? "macro" : "register"}]
    if {[finite $slew] && $slew > [lindex [dict get $slews $kind] 0]} { dict set slews $kind [list $slew $name] }
}
dict for {kind worst_slew} $slews {
    puts [format "clock-insertion: worst %s clock pin slew %.1f ps at %s" $kind [expr {1000 * [lindex $worst_slew 0]}] [lindex $worst_slew 1]]
}

puts "clock-insertion: worst pin $worst_name"
set previous 0.0
foreach step $worst_steps {
    lassign $step cell master arrival_in arrival_out
    set inst [$block findInst $cell]
    lassign [$inst getLocation] x y
    set net [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts [format "clock-insertion:   %-40s %-12s (%7.1f, %7.1f) wire in %5.3f cell %5.3f out %6.3f  fanout %3d  %s" \
        $cell [lindex [split $master _] end-1]_[lindex [split $master _] end] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$arrival_in - $previous}] [expr {$arrival_out - $arrival_in}] $arrival_out [expr {[llength [$net getITerms]] - 1}] \
        [expr {$length > 0 ? [format "%.0f um routed" $length] : [format "%.0f um box" [expr {([[$net getTermBBox] dx] + [[$net getTermBBox] dy]) / double($dbu)}]]}]]
    set previous $arrival_out
}
puts [format "clock-insertion:   %-40s %-12s %27s wire in %5.3f %16.3f" $worst_name pin "" [expr {$worst_total - $previous}] $worst_total]
