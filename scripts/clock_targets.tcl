# Clock tree, hold buffer and outline targets of one database at one corner

source flow/settings.tcl

set db_path $::env(CLOCK_DB)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set targets [expr {[info exists ::env(CLOCK_TARGETS)] ? $::env(CLOCK_TARGETS) : "tree"}]
set schedule_file [expr {[info exists ::env(CLOCK_SCHEDULE)] ? $::env(CLOCK_SCHEDULE) : "doc/skew_schedule.rst"}]
set hold_pattern [expr {[info exists ::env(CLOCK_HOLD_PATTERN)] ? $::env(CLOCK_HOLD_PATTERN) : "hold*"}]
set stage [file rootname [file tail $db_path]]

set failures 0
proc verdict {name value limit ok {note ""}} {
    global failures stage corner
    if {!$ok} { incr failures }
    puts [format "clock-check: %-26s %-10s %-3s %12s  limit %-16s %s%s" $name $stage $corner $value $limit \
        [expr {$ok ? "PASS" : "FAIL"}] [expr {$note eq "" ? "" : "  ($note)"}]]
}
proc unknown_value {name limit reason} {
    verdict $name n/a $limit 0 $reason
}

# limits
# The clock limits and the planned offsets are read from the skew schedule,
# so the document stays the only place they are written. Utilization and
# aspect come from the floorplan settings.
proc rst_tables {path} {
    set tables {}
    set rows {}
    set row {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*\* - ?(.*)$} $line -> text]} {
            if {[llength $row]} { lappend rows $row }
            set row [list [string trim $text]]
        } elseif {[llength $row] && [regexp {^\s+- ?(.*)$} $line -> text]} {
            lappend row [string trim $text]
        } elseif {[llength $row] && [regexp {^\s+\S} $line]} {
            lset row end [string trim "[lindex $row end] [string trim $line]"]
        } elseif {[llength $row] && [regexp {^\S} $line]} {
            lappend rows $row
            lappend tables $rows
            set rows {}
            set row {}
        }
    }
    close $channel
    if {[llength $row]} { lappend rows $row }
    if {[llength $rows]} { lappend tables $rows }
    return $tables
}

set limits [dict create hold_share 8.0 utilization [expr {100 * $utilization}] utilization_tolerance 0.5 aspect $aspect_limit]
set plan [dict create]
foreach table [rst_tables $schedule_file] {
    set header [lindex $table 0]
    set ss_column [lsearch -glob $header "offset at ss*"]
    set ff_column [lsearch -glob $header "offset at ff*"]
    # The routed-result table also starts with "group", but has no planned offsets.
    if {[lindex $header 0] eq "group" && $ss_column >= 0 && $ff_column >= 0} {
        foreach row [lrange $table 1 end] {
            dict set plan [lindex $row 0] ss [lindex $row $ss_column]
            dict set plan [lindex $row 0] ff [lindex $row $ff_column]
        }
    } elseif {[lindex $header 0] eq "quantity"} {
        foreach row [lrange $table 1 end] {
            if {![regexp {^[0-9.]+} [lindex $row 1] value]} continue
            switch -glob -- [lindex $row 0] {
                "*insertion*" { dict set limits insertion $value }
                "skew among*" { dict set limits skew $value }
                "*offset against the plan*" { dict set limits offset_tolerance $value }
            }
        }
    }
}

foreach name {insertion skew offset_tolerance} {
    if {![dict exists $limits $name]} { error "no $name limit in $schedule_file" }
}
if {![dict size $plan]} { error "no group table in $schedule_file" }

# A fault run tightens limits by name, for example "insertion=-1".
if {[info exists ::env(CLOCK_LIMITS)]} {
    foreach setting $::env(CLOCK_LIMITS) {
        lassign [split $setting =] name value
        dict set limits $name $value
    }
}

# one corner
# Only this corner's Liberty is loaded, so every arrival read below belongs
# to it and none is the worst of two corners.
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
proc area_um2 {master} {
    global dbu
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# utilization and outline
if {"floorplan" in $targets} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [area_um2 [$inst getMaster]]}]
    }
    set core_um2 [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set share [expr {100 * $used / $core_um2}]
    set target [dict get $limits utilization]
    set tolerance [dict get $limits utilization_tolerance]
    verdict utilization [format %.2f%% $share] [format "%.1f +- %.1f%%" $target $tolerance] \
        [expr {abs($share - $target) <= $tolerance}] "cells and macros over the core"

    set die [$block getDieArea]
    set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
    verdict aspect [format %.3f $aspect] "<= [dict get $limits aspect]" [expr {$aspect <= [dict get $limits aspect]}] \
        [format "outline %.1f x %.1f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# hold buffers
if {"hold" in $targets} {
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [area_um2 $master]
        set cell_area [expr {$cell_area + $area}]
        if {[string match $hold_pattern [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set hold_share [expr {100 * $hold_area / $cell_area}]
    verdict hold_buffer_share [format %.2f%% $hold_share] "< [dict get $limits hold_share]%" \
        [expr {$hold_share < [dict get $limits hold_share]}] \
        [format "%d cells named %s, %.0f of %.0f um2" $hold_count $hold_pattern $hold_area $cell_area]
}

if {"tree" ni $targets} {
    exit [expr {$failures ? 1 : 0}]
}

# timing
# Latencies are read propagated, also on a database without a tree, where
# they show the unbuffered clock nets.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics
# Extracted SPEF wins, then the routed wires, the global routes and last the
# placement.
set has_wires 0
set has_guides 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set has_wires 1 }
    if {[llength [$net getGuides]]} { set has_guides 1 }
    if {$has_wires} break
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
} elseif {$has_wires} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} elseif {$has_guides} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
puts "clock-check: $db_path at $corner, parasitics from $parasitics"

# clock pins by group
# Latency is the late rising arrival at the pin, with the constraints' 5%
# derate on, so the insertion delay is read on the pessimistic side.
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set latency [dict create]
proc collect {pins} {
    global latency
    set names {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $latency $name]} {
            dict set latency $name [get_property $pin arrival_max_rise]
        }
        lappend names $name
    }
    return $names
}
proc latencies {names} {
    global latency
    lmap name $names { dict get $latency $name }
}

set core_pins [collect [all_registers -clock_pins -clock core_clk]]
set cfg_pins [collect [all_registers -clock_pins -clock cfg_clk]]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
set sram_pins [lmap name $macros { expr {"$name/clk0" in $core_pins ? "$name/clk0" : [continue]} }]
set fe_out_pins [lmap name [collect [get_fanin -to [get_ports fe_ctrl*] -startpoints_only]] {
    expr {[string first / $name] >= 0 ? $name : [continue]}
}]
set scheduled [concat $sram_pins $fe_out_pins [lmap name $macros { string cat $name /clk1 }]]
set unscheduled [lmap name $core_pins { expr {$name in $scheduled ? [continue] : $name} }]

# insertion delay
# Scheduled pins count too, so the limit holds with the offsets included.
if {$corner eq "ss"} {
    if {[llength $core_pins]} {
        set worst [tcl::mathfunc::max {*}[latencies $core_pins]]
        verdict core_clk_insertion [format "%.3f ns" $worst] "<= [dict get $limits insertion] ns" \
            [expr {$worst <= [dict get $limits insertion]}] "[llength $core_pins] clock pins"
    } else {
        unknown_value core_clk_insertion "<= [dict get $limits insertion] ns" "no core_clk clock pins"
    }
}

# skew among unscheduled flops
if {[llength $unscheduled] > 1} {
    set values [latencies $unscheduled]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    verdict unscheduled_skew [format "%.3f ns" $spread] "<= [dict get $limits skew] ns" \
        [expr {$spread <= [dict get $limits skew]}] "[llength $unscheduled] flops"
} else {
    unknown_value unscheduled_skew "<= [dict get $limits skew] ns" "no unscheduled core_clk flops"
}

# scheduled groups
# An offset is the group's mean latency minus the mean of the unscheduled
# core_clk flops, at the same corner.
set groups [dict create sram $sram_pins fe_out $fe_out_pins cfg $cfg_pins]
set expected [dict create sram [llength $macros] fe_out [llength [get_ports fe_ctrl*]]]
set tolerance [dict get $limits offset_tolerance]
dict for {group plans} $plan {
    set planned [dict get $plans $corner]
    set limit [format "%s +- %s ns" $planned $tolerance]
    if {![dict exists $groups $group]} {
        unknown_value offset_$group $limit "no rule for finding this group's pins"
        continue
    }
    set members [dict get $groups $group]
    if {![llength $members] || [llength $unscheduled] < 1} {
        unknown_value offset_$group $limit "no clock pins found"
        continue
    }
    if {[dict exists $expected $group] && [llength $members] != [dict get $expected $group]} {
        unknown_value offset_$group $limit "[llength $members] clock pins found, [dict get $expected $group] expected"
        continue
    }
    set offset [expr {[mean [latencies $members]] - [mean [latencies $unscheduled]]}]
    verdict offset_$group [format "%.3f ns" $offset] $limit \
        [expr {abs($offset - $planned) <= $tolerance}] "[llength $members] pins"
}
foreach group [dict keys $groups] {
    if {![dict exists $plan $group]} {
        unknown_value offset_$group "in the schedule" "group missing from $schedule_file"
    }
}

exit [expr {$failures ? 1 : 0}]
