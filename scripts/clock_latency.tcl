# core_clk latency by part of the tree, on one database at one corner

source flow/settings.tcl

set db_path $::env(CLOCK_DB)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}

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
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_ESTIMATE)]} {
    if {$::env(CLOCK_ESTIMATE) ne ""} { eval set_wire_rc -clock $::env(CLOCK_ESTIMATE) }
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# cells on the way from the port to a clock pin
# Each entry is the cell's name and the late arrival at its output.
proc clock_path {name} {
    global block
    set parts [split $name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    set net [[$inst findITerm [lindex $parts end]] getNet]
    set steps {}
    while {$net ne "NULL" && [llength $steps] < 32} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set output [get_pins [$cell getName]/[[$driver getMTerm] getName]]
        lappend steps [list [$cell getName] [get_property $output arrival_max_rise]]
        set input [$cell findITerm A]
        if {$input eq "NULL"} { set input [$cell findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [lreverse $steps]
}

# Parts of each path: root is the port to the output of the tree's first
# buffer (with any pin buffer), trunk the next two levels, leaf the last cell
# and its wire to the pin, and branches what lies between.
set parts {root trunk branches leaf}
set sums [dict create root 0.0 trunk 0.0 branches 0.0 leaf 0.0 total 0.0]
set count 0
set worst_total -1
foreach pin [all_registers -clock_pins -clock core_clk] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    # The SRAMs' port 1 clock pins are tied low and have no arrival.
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set steps [clock_path $name]
    set first 0
    while {$first < [llength $steps] - 1 && [string match *_pin_buffer* [lindex $steps $first 0]]} { incr first }
    set root_end [lindex $steps $first 1]
    set trunk_index [expr {min($first + 2, [llength $steps] - 2)}]
    set trunk_end [lindex $steps $trunk_index 1]
    set branch_end [lindex $steps end-1 1]
    if {$trunk_index <= $first} { set trunk_end $root_end }
    set split [dict create root $root_end trunk [expr {$trunk_end - $root_end}] \
        branches [expr {$branch_end - $trunk_end}] leaf [expr {$arrival - $branch_end}] total $arrival]
    dict for {part value} $split { dict set sums $part [expr {[dict get $sums $part] + $value}] }
    if {$arrival > $worst_total} {
        set worst_total $arrival
        set worst_split $split
        set worst_name $name
        set worst_steps $steps
    }
    incr count
}

puts [format "clock-latency: %s at %s, %d core_clk clock pins" [file tail $db_path] $corner $count]
set cfg_total 0.0
set cfg_count 0
foreach pin [all_registers -clock_pins -clock cfg_clk] {
    set cfg_total [expr {$cfg_total + [get_property $pin arrival_max_rise]}]
    incr cfg_count
}
puts [format "clock-latency: cfg_clk mean %.3f ns over %d pins" [expr {$cfg_total / $cfg_count}] $cfg_count]
puts [format "clock-latency: %-10s %10s %10s" part mean worst]
foreach part [concat $parts total] {
    puts [format "clock-latency: %-10s %10.3f %10.3f" $part [expr {[dict get $sums $part] / $count}] [dict get $worst_split $part]]
}
puts "clock-latency: worst path to $worst_name"
foreach step $worst_steps {
    lassign $step cell value
    set inst [$block findInst $cell]
    lassign [$inst getLocation] x y
    puts [format "clock-latency:   %-36s %-28s (%7.1f, %7.1f) %7.3f" $cell [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $value]
}
