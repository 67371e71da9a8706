# Scan chains stitched by placement

source flow/settings.tcl
read_libraries
read_db $out/global.odb
read_constraints

set block [ord::get_db_block]

set domain [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port $inst]
    if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict lappend domain $clock $inst
    dict set clock_of $inst $clock
}

# The tie and buffer that held a scan output low in the RTL read nothing once
# the chain drives the port, and go with their nets.
proc remove_unread {net} {
    if {[$net isSpecial] || [llength [$net getBTerms]]} return
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
    }
    set drivers [lmap term [$net getITerms] { $term getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unread $input }
    }
}

# order
# The domain's flops are cut into vertical strips of equal count, one a chain,
# and each strip is walked upward in bands of 20 um, alternating direction.
set band [expr {20 * [$block getDefUnits]}]
set chain_index 0
set report {}
foreach {clock count} $scan_chains {
    if {![dict exists $domain $clock]} { error "scan: no flops on $clock" }
    set members [lsort -integer -index 1 [lmap inst [dict get $domain $clock] { list $inst [lindex [$inst getLocation] 0] }]]
    set total [llength $members]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set strip {}
        foreach entry [lrange $members $first $last] {
            lassign [[lindex $entry 0] getLocation] x y
            set row [expr {$y / $band}]
            lappend strip [list [lindex $entry 0] $row [expr {$row % 2 ? -$x : $x}]]
        }
        set chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $strip]] { lindex $entry 0 }]

        if {[first_stage [lindex $chain end] $clock_of]} {
            for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
                if {![first_stage [lindex $chain $index] $clock_of]} break
            }
            set tail [lindex $chain $index]
            set chain [concat [lreplace $chain $index $index] [list $tail]]
        }

        # wiring
        set source [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SCD] connect $source
            set source [[$inst findITerm Q] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain_index\]"]
        set old [$port getNet]
        $port disconnect
        remove_unread $old
        $port connect $source

        lappend report [format "%2d %-8s %5d %s %s" $chain_index $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr chain_index
    }
}
set chains_file [open $out/scan_chains.txt w]
puts $chains_file [join $report \n]
close $chains_file
puts "scan: $chain_index chains\n[join $report \n]"

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
