# Metal-only ECO of the TDD switch on the routed layout
#
# No cell is added, removed, moved or resized. The fix frees distance_before
# and the compare of each lead against it, so bits 0 to 7 of distance_before
# hold the pending bits, keeping their clock, scan place and Q nets, and the
# compare's last two gates compute each bit's next state. The old event gate
# takes the pending bit in place of the old compare. Spare cells give the two
# signals that all outputs share: the armed state inverted and the advance of
# the symbol inverted. Every net whose pins change loses its wires, to be
# routed again with every other wire held.

source flow/settings.tcl
read_libraries
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
source $::env(METAL_TAPS)
set out $::env(METAL_OUT)
set report {}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

proc reach_of {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc inst_of {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc net_of {name} {
    set net [$::block findNet [layout_name $name]]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc fail {message} {
    puts "metal: ERROR $message"
    exit 1
}

# every net whose pins change loses its wires at the end
set changed [dict create]
set rewired [dict create]
proc touch {net} {
    dict set ::changed [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc attach {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "metal: [$inst getName] has no pin $pin"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    $term connect $net
    touch $net
    dict set ::rewired [$inst getName] [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { lappend loads $term }
    }
    return $loads
}

proc master_of {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
    return $name
}

# taps, proved by scripts/metal_taps.py
set taps [dict create]
foreach tap $metal_taps {
    lassign $tap kind index name polarity
    dict set taps $kind$index [net_of $name]
}
foreach entry $metal_fired {
    lassign $entry index name data
    dict set fired $index [inst_of $name]
}

# Spare groups: scripts/metal_groups.py picks the one nearest the armed
# register and the one nearest the symbol registers whose use leaves the
# spare plan's reach to the groups still complete.
source $::env(METAL_GROUPS)
set armed_group [dict get $metal_groups armed]
set symbol_group [dict get $metal_groups symbol]
proc group_free {group} {
    foreach inst [$::block getInsts] {
        if {![string match ${group}_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return 0 }
        }
    }
    return 1
}
foreach group [list $armed_group $symbol_group] {
    if {![group_free $group]} {
        fail "spare group $group is in use already"
    }
}
lappend report "metal: armed inverted by $armed_group, the advance by $symbol_group"
set armed [dict get $taps armed]
set symbol0 [dict get $taps symbol0]
set next0 [dict get $taps next_symbol0]

# armed inverted, buffered for the eight outputs
set armed_n [new_net metal_armed_n]
set armed_n_buf [new_net metal_armed_n_buf]
attach [inst_of ${armed_group}_inv0] A $armed
attach [inst_of ${armed_group}_inv0] Y $armed_n
attach [inst_of ${armed_group}_buf0] A $armed_n
attach [inst_of ${armed_group}_buf0] X $armed_n_buf

# The symbol advanced in the last cycle when bit 0 of the symbol and of
# next_symbol agree: the exclusive-or of the two is the advance inverted.
set next0_n [new_net metal_next_symbol0_n]
set advance_n [new_net metal_advance_n]
set advance_n_buf [new_net metal_advance_n_buf]
attach [inst_of ${symbol_group}_inv0] A $next0
attach [inst_of ${symbol_group}_inv0] Y $next0_n
attach [inst_of ${symbol_group}_mux20] S $symbol0
attach [inst_of ${symbol_group}_mux20] A0 $next0
attach [inst_of ${symbol_group}_mux20] A1 $next0_n
attach [inst_of ${symbol_group}_mux20] X $advance_n
attach [inst_of ${symbol_group}_buf0] A $advance_n
attach [inst_of ${symbol_group}_buf0] X $advance_n_buf

# The old event gate of each output, behind the buffers in front of its
# register, with the pin that takes the old compare of lead and
# distance_before
set disarm [dict get $taps disarm]
proc event_gate {register} {
    set net [pin_net $register D]
    for {set depth 0} {$depth < 4} {incr depth} {
        set gate [driver_of $net]
        if {$gate eq ""} break
        if {[regexp {^nor3b?_} [master_of $gate]]} {
            return $gate
        }
        if {![regexp {^(buf|clkbuf|dlygate)} [master_of $gate]]} break
        set net [pin_net $gate A]
    }
    fail "no nor3 event gate in front of [$register getName]"
}

# Each output's pending bit is the freed register nearest its old compare's
# last gate, which drives the register's D.
proc last_gate {index} {
    set gate [event_gate [dict get $::fired $index]]
    foreach term [$gate getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        set driver [driver_of $net]
        if {$driver ne "" && [string match o22ai_* [master_of $driver]] && [llength [loads_of $net]] == 1} {
            return $driver
        }
    }
    fail "no o22ai with one load on the event gate of output $index"
}
set pairs {}
for {set index 0} {$index < 8} {incr index} {
    set from [centre [last_gate $index]]
    for {set bit 0} {$bit < 12} {incr bit} {
        if {![dict exists $taps held_n$bit]} continue
        set to [centre [inst_of "u_tdd.distance_before\[$bit\]\$_DFF_P_"]]
        set d [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        lappend pairs [list $d $index $bit]
    }
}
# The assignment keeps the longest of these wires as short as it can be.
proc matching {pairs limit fixed} {
    # Kuhn's augmenting paths over the pairs within the limit, with some
    # pairs fixed in advance
    set edges [dict create]
    foreach pair $pairs {
        lassign $pair d index bit
        if {$d <= $limit} { dict lappend edges $index $bit }
    }
    set owner [dict create]
    dict for {index bit} $fixed {
        dict set owner $bit $index
    }
    for {set index 0} {$index < 8} {incr index} {
        if {[dict exists $fixed $index]} continue
        set ::seen {}
        if {![augment $index $edges owner $fixed]} { return "" }
    }
    set result [dict create]
    dict for {bit index} $owner {
        dict set result $index $bit
    }
    return $result
}
proc augment {index edges owner_name fixed} {
    upvar $owner_name owner
    if {![dict exists $edges $index]} { return 0 }
    foreach bit [dict get $edges $index] {
        if {[lsearch -exact $::seen $bit] >= 0} continue
        lappend ::seen $bit
        if {![dict exists $owner $bit]} {
            dict set owner $bit $index
            return 1
        }
        set other [dict get $owner $bit]
        if {[dict exists $fixed $other]} continue
        if {[augment $other $edges owner $fixed]} {
            dict set owner $bit $index
            return 1
        }
    }
    return 0
}
set limit ""
foreach pair [lsort -real -index 0 $pairs] {
    if {[matching $pairs [lindex $pair 0] {}] ne ""} {
        set limit [lindex $pair 0]
        break
    }
}
if {$limit eq ""} {
    fail "no freed register for every output"
}
set fixed [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair d index bit
    if {$d > $limit || [dict exists $fixed $index] || $bit in [dict values $fixed]} continue
    set trial $fixed
    dict set trial $index $bit
    if {[matching $pairs $limit $trial] ne ""} {
        set fixed $trial
    }
}
set held_of $fixed
foreach pair $pairs {
    lassign $pair d index bit
    if {[dict get $held_of $index] == $bit} {
        lappend report [format "metal: output %d pending bit in distance_before\[%d\], %.1f um of wire from its next-state gate" $index $bit $d]
    }
}

for {set index 0} {$index < 8} {incr index} {
    set register [dict get $fired $index]
    set gate [event_gate $register]
    set bit [dict get $held_of $index]
    set held [inst_of "u_tdd.distance_before\[$bit\]\$_DFF_P_"]
    set pending [pin_net $held Q]
    set held_n [dict get $taps held_n$bit]
    if {[dict exists $taps later$index]} {
        set compare [dict get $taps later$index]
        set polarity later
    } else {
        set compare [dict get $taps reached$index]
        set polarity reached
    }

    # the gate's pins: the disarm term, the lead compare, and the old compare
    set old_pin ""
    foreach term [$gate getITerms] {
        if {[$term isOutputSignal] || ![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] eq [$disarm getName] || [$net getName] eq [$compare getName]} continue
        if {$old_pin ne ""} {
            fail "[$gate getName] has more than one pin outside the disarm term and the compare"
        }
        set old_pin [[$term getMTerm] getName]
    }
    if {$old_pin eq ""} {
        fail "[$gate getName] has no pin for the old compare"
    }

    # its last two gates: the one on the event gate and one of its inputs
    set old_net [pin_net $gate $old_pin]
    set last [driver_of $old_net]
    if {$last eq "" || ![string match o22ai_* [master_of $last]] || [llength [loads_of $old_net]] != 1} {
        fail "the old compare of output $index does not end in an o22ai with one load"
    }
    set second ""
    foreach pin {A1 A2 B1 B2} {
        set net [pin_net $last $pin]
        set inst [driver_of $net]
        if {$inst ne "" && [string match o22ai_* [master_of $inst]] && [llength [loads_of $net]] == 1} {
            set second $inst
            break
        }
    }
    if {$second eq ""} {
        fail "the old compare of output $index has no second o22ai that feeds only its last gate"
    }

    # The event gate reads the pending bit through its register's inverter.
    attach $gate $old_pin $held_n

    # next state: advance | (later & (~armed | pending)), as
    # ~(advance_n & ~(later & (armed_n | pending)))
    set next [new_net metal_pending_next_$index]
    set inner [new_net metal_pending_term_$index]
    if {$polarity eq "later"} {
        # inner = ~((armed_n | pending) & later)
        attach $second A1 $armed_n_buf
        attach $second A2 $pending
        attach $second B1 $compare
        attach $second B2 $compare
        attach $second Y $inner
        attach $last A1 $advance_n_buf
        attach $last A2 $advance_n_buf
        attach $last B1 $inner
        attach $last B2 $inner
    } else {
        # inner = ~(armed_n | pending); next = ~(advance_n & (reached | inner))
        attach $second A1 $armed_n_buf
        attach $second A2 $pending
        attach $second B1 $armed_n_buf
        attach $second B2 $pending
        attach $second Y $inner
        attach $last A1 $advance_n_buf
        attach $last A2 $advance_n_buf
        attach $last B1 $compare
        attach $last B2 $inner
    }
    attach $last Y $next
    attach $held D $next
    lappend report [format "metal: output %d, %s compare %s, event gate %s pin %s takes %s, pending bit %s from %s and %s" \
        $index $polarity [$compare getName] [$gate getName] $old_pin [$held_n getName] [$held getName] [$last getName] [$second getName]]
}

# Nets left with a driver alone lose it too, so that no wire is left behind
# to a pin that nothing reads.
dict for {name net} $changed {
    set loads [llength [loads_of $net]]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
        lappend report "metal: $name left unread, its driver [[$driver getInst] getName] is disconnected"
        $driver disconnect
    }
}
set removed {}
dict for {name net} $changed {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed $name
        dict unset changed $name
        odb::dbNet_destroy $net
    }
}

# an undriven net would leave an input open
dict for {name net} $changed {
    if {[driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
        fail "net $name has loads and no driver"
    }
}

# every changed net is routed again
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# spare cells now in use
set used_out [open $out/spares_used.txt w]
foreach group [list $armed_group $symbol_group] {
    foreach inst [$block getInsts] {
        if {![string match ${group}_* [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match *_tie [$inst getName]]} {
                puts $used_out "[$inst getName] [[$inst getMaster] getName] $group"
                break
            }
        }
    }
}
close $used_out

set cells_out [open $out/rewired_cells.txt w]
dict for {name master} $rewired {
    puts $cells_out "$name $master"
}
close $cells_out

set nets_out [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $nets_out $name
}
close $nets_out

lappend report "metal: [dict size $changed] nets to route, [llength $removed] removed: $removed"
set report_out [open $out/metal_eco.txt w]
puts $report_out [join $report \n]
close $report_out
puts [join $report \n]
write_def $out/patched.def
