# Spare cells for metal-only ECOs
#
# Groups of a fixed mix are spread over the standard-cell area on a
# triangular lattice, and more are added until every cell has a group within
# reach, with a shorter reach over the units where an ECO is most likely.
# Every input of a group is tied low by the group's own tie cell, and every
# output is left open. The specification's floorplan section gives the plan.

# group mix, as full cell name and count
proc spare_mix {} {
    set mix {}
    foreach entry $::spare_mix {
        lassign [split $entry :] cell count
        lappend mix sky130_fd_sc_hd__$cell $count
    }
    return $mix
}

# kind of a spare: the cell's name without its drive strength
proc spare_kind {master} {
    regsub {^sky130_fd_sc_hd__} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

# Standard cells as points, in um, at their centres, with their area in a
# map of bins. Tie cells and antenna diodes hold no function that an ECO
# could change, and taps and fill none at all, so they are not served; a
# buffer that global placement left over a macro is legalized at the macro's
# edge, and is served once it is there.
proc spare_cell_points {block} {
    global spare_bin
    set dbu [expr {double([$block getDefUnits])}]
    set points {}
    set ::spare_used [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore]} continue
        set box [$inst getBBox]
        set x [expr {[$box xCenter] / $dbu}]
        set y [expr {[$box yCenter] / $dbu}]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        dict incr ::spare_used [spare_bin_of $x $y] [expr {int($area)}]
        if {[$master getType] ne "CORE" || [regexp {tapvpwrvgnd|__conb_|__diode_} [$master getName]]} continue
        if {[string match spare_g* [$inst getName]] || [spare_over_macro $x $y] || [spare_in_gap $x $y]} continue
        lappend points [list $x $y [$inst getName]]
    }
    return $points
}

proc spare_bin_of {x y} {
    return "[expr {int($x / $::spare_bin)}],[expr {int($y / $::spare_bin)}]"
}

# Keep-outs of a site: the macros with their halos and the core's edge,
# widened by the clearance, so that a group has rows around it.
proc spare_keepouts {block} {
    global spare_site_clearance macro_halo
    set dbu [expr {double([$block getDefUnits])}]
    set ::spare_keepout_boxes {}
    set ::spare_macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] x0 y0 x1 y1
        lappend ::spare_macro_boxes [list $x0 $y0 $x1 $y1]
        set margin [expr {$macro_halo + $spare_site_clearance}]
        lappend ::spare_keepout_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    set ::spare_gap_boxes [spare_gaps]
    set core [$block getCoreArea]
    set ::spare_site_core [list [expr {[$core xMin] / $dbu + $spare_site_clearance}] [expr {[$core yMin] / $dbu + $spare_site_clearance}] \
        [expr {[$core xMax] / $dbu - $spare_site_clearance}] [expr {[$core yMax] / $dbu - $spare_site_clearance}]]
}

# Gaps narrower than spare_gap between facing macro edges hold only the
# macros' port-1 ties and the odd pin buffer, and no group fits in one: their
# cells are reported by the check, not served.
proc spare_gaps {} {
    set gaps {}
    foreach a $::spare_macro_boxes {
        foreach b $::spare_macro_boxes {
            if {[lindex $b 0] - [lindex $a 2] >= 0 && [lindex $b 0] - [lindex $a 2] < $::spare_gap
                && min([lindex $a 3], [lindex $b 3]) > max([lindex $a 1], [lindex $b 1])} {
                lappend gaps [list [lindex $a 2] [expr {max([lindex $a 1], [lindex $b 1])}] [lindex $b 0] [expr {min([lindex $a 3], [lindex $b 3])}]]
            }
            if {[lindex $b 1] - [lindex $a 3] >= 0 && [lindex $b 1] - [lindex $a 3] < $::spare_gap
                && min([lindex $a 2], [lindex $b 2]) > max([lindex $a 0], [lindex $b 0])} {
                lappend gaps [list [expr {max([lindex $a 0], [lindex $b 0])}] [lindex $a 3] [expr {min([lindex $a 2], [lindex $b 2])}] [lindex $b 1]]
            }
        }
    }
    return $gaps
}

proc spare_in_gap {x y} {
    foreach box $::spare_gap_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc spare_over_macro {x y} {
    foreach box $::spare_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# A site is clear of the keep-outs, and its bin has room for a group.
proc spare_site_clear {x y} {
    global spare_bin spare_site_density
    lassign $::spare_site_core x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { return 0 }
    foreach box $::spare_keepout_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    set bin [spare_bin_of $x $y]
    set used [expr {[dict exists $::spare_used $bin] ? [dict get $::spare_used $bin] : 0}]
    expr {$used + $::spare_group_area <= $spare_site_density * $spare_bin * $spare_bin}
}

# The clear site nearest to x y, within limit of fx fy, on a grid of bins
# around x y; empty if there is none.
proc spare_site_near {x y fx fy limit} {
    global spare_bin
    set best ""
    set nearest 1e9
    set steps [expr {int(ceil(2 * $limit / $spare_bin))}]
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set sx [expr {$x + $i * $spare_bin / 2.0}]
            set sy [expr {$y + $j * $spare_bin / 2.0}]
            set d [spare_distance $sx $sy $x $y]
            if {$d >= $nearest || [spare_distance $sx $sy $fx $fy] > $limit} continue
            if {![spare_site_clear $sx $sy]} continue
            set nearest $d
            set best [list $sx $sy]
        }
    }
    return $best
}

# The clear site within limit of fx fy, on a grid of bins, that comes
# within limit of the most of the given points; empty if there is none.
proc spare_site_best {fx fy limit points} {
    global spare_bin
    set best ""
    set most -1
    set steps [expr {int(ceil($limit / $spare_bin))}]
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set sx [expr {$fx + $i * $spare_bin}]
            set sy [expr {$fy + $j * $spare_bin}]
            if {[spare_distance $sx $sy $fx $fy] > $limit || ![spare_site_clear $sx $sy]} continue
            set count 0
            foreach point $points {
                if {[spare_distance $sx $sy {*}$point] <= $limit} { incr count }
            }
            if {$count > $most} {
                set most $count
                set best [list $sx $sy]
            }
        }
    }
    return $best
}

# a cell of the units where an ECO is most likely, by its hierarchical name
proc spare_unit_cell {name} {
    foreach unit $::spare_units {
        if {[string first "$unit." $name] == 0 || [string first "$unit\\." $name] == 0} { return 1 }
    }
    return 0
}

proc spare_distance {x1 y1 x2 y2} {
    expr {hypot($x1 - $x2, $y1 - $y2)}
}

# Group sites: a clear site near each lattice point that owns cells, then,
# for the farthest cell out of reach, the clear site nearest the centre of
# its uncovered neighbours, until none is left; then the same for the named
# units' cells. Each site takes its group's area from its bin.
proc spare_sites {block} {
    global spare_lattice_radius spare_reach spare_unit_reach spare_min_cells
    set ::spare_group_area 0.0
    set dbu [expr {double([$block getDefUnits])}]
    foreach {master count} [concat [spare_mix] [list $::spare_tie 1]] {
        set m [[ord::get_db] findMaster $master]
        set ::spare_group_area [expr {$::spare_group_area + $count * [$m getWidth] * [$m getHeight] / $dbu / $dbu}]
    }
    spare_keepouts $block
    set points [spare_cell_points $block]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / $dbu}]
    set y0 [expr {[$core yMin] / $dbu}]
    set dx [expr {sqrt(3.0) * $spare_lattice_radius}]
    set dy [expr {1.5 * $spare_lattice_radius}]

    # owner lattice point of each cell
    set owners [dict create]
    foreach point $points {
        lassign $point x y
        set row [expr {int(round(($y - $y0 - $dy / 2) / $dy))}]
        set best ""
        set nearest 1e9
        foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            set shift [expr {($r % 2) ? $dx / 2 : 0.0}]
            set col [expr {int(round(($x - $x0 - $dx / 2 - $shift) / $dx))}]
            foreach c [list [expr {$col - 1}] $col [expr {$col + 1}]] {
                set lx [expr {$x0 + $dx / 2 + $shift + $c * $dx}]
                set ly [expr {$y0 + $dy / 2 + $r * $dy}]
                set d [spare_distance $x $y $lx $ly]
                if {$d < $nearest} {
                    set nearest $d
                    set best [list $r $c $lx $ly]
                }
            }
        }
        dict incr owners $best
    }

    # lattice sites
    # Every lattice point gets a site near it if it owns cells or lies in
    # the standard-cell area, where later stages may still add cells.
    set core_x1 [expr {[$core xMax] / $dbu}]
    set core_y1 [expr {[$core yMax] / $dbu}]
    set sites {}
    for {set r 0} {$y0 + $dy / 2 + ($r - 1) * $dy < $core_y1} {incr r} {
        set shift [expr {($r % 2) ? $dx / 2 : 0.0}]
        for {set c -1} {$x0 + $dx / 2 + $shift + ($c - 1) * $dx < $core_x1} {incr c} {
            set lx [expr {$x0 + $dx / 2 + $shift + $c * $dx}]
            set ly [expr {$y0 + $dy / 2 + $r * $dy}]
            set owned [expr {[dict exists $owners [list $r $c $lx $ly]] ? [dict get $owners [list $r $c $lx $ly]] : 0}]
            if {$owned < $spare_min_cells && ![spare_site_clear $lx $ly]} continue
            set site [spare_site_near $lx $ly $lx $ly [expr {$spare_lattice_radius / 2}]]
            if {$site eq ""} continue
            spare_take {*}$site
            lappend sites [concat $site lattice]
        }
    }
    set lattice [llength $sites]

    # reach, then the units' reach
    set unit_points [lmap point $points {
        if {![spare_unit_cell [lindex $point 2]]} continue
        set point
    }]
    foreach {kind cells limit} [list reach $points $spare_reach unit $unit_points $spare_unit_reach] {
        set nearest [lmap cell $cells { expr {1e9} }]
        set done 0
        while {1} {
            set worst -1.0
            set worst_index -1
            set index 0
            set updated {}
            foreach cell $cells d $nearest {
                foreach site [lrange $sites $done end] {
                    set d [expr {min($d, [spare_distance [lindex $cell 0] [lindex $cell 1] [lindex $site 0] [lindex $site 1]])}]
                }
                lappend updated $d
                if {$d > $worst} {
                    set worst $d
                    set worst_index $index
                }
                incr index
            }
            set nearest $updated
            set done [llength $sites]
            if {$worst <= $limit} break

            # The new site covers the farthest cell and as many of the other
            # uncovered cells as a clear site within reach of it can.
            lassign [lindex $cells $worst_index] fx fy fname
            set uncovered {}
            foreach cell $cells d $nearest {
                lassign $cell x y
                if {$d > $limit && [spare_distance $x $y $fx $fy] <= 2 * $limit} { lappend uncovered [list $x $y] }
            }
            set site [spare_site_best $fx $fy $limit $uncovered]
            # A cell with no clear site in reach is left to the check.
            if {$site eq ""} {
                puts "spares: no clear site within $limit um of $fname"
                set cells [lreplace $cells $worst_index $worst_index]
                set nearest [lreplace $nearest $worst_index $worst_index]
                continue
            }
            spare_take {*}$site
            lappend sites [concat $site $kind]
        }
    }
    puts [format "spares: %d sites on the lattice, %d for reach, %d for the units' reach" $lattice \
        [llength [lsearch -all -index 2 $sites reach]] [llength [lsearch -all -index 2 $sites unit]]]
    return $sites
}

proc spare_take {x y} {
    dict incr ::spare_used [spare_bin_of $x $y] [expr {int(ceil($::spare_group_area))}]
}

# One group at a site, laid out in rows of the group's width, largest cells
# first; the next legalization spreads it around the site. A group on a
# placement region joins its group, since the legalizer moves cells of no
# group out of a region. Returns the group's cells as "instance cell" pairs.
proc place_group {name x y} {
    global spare_tie spare_group_width row_height
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set net [odb::dbNet_create $block ${name}_lo]
    set members {}
    foreach {master count} [concat [spare_mix] [list $spare_tie 1]] {
        set m [[ord::get_db] findMaster $master]
        for {set index 0} {$index < $count} {incr index} {
            set inst_name [expr {$master eq $spare_tie ? "${name}_tie" : "${name}_[spare_kind $master]$index"}]
            lappend members [list $inst_name $m [$m getWidth]]
        }
    }
    set cx [expr {int($x * $dbu)}]
    set cy [expr {int($y * $dbu)}]
    set region_group NULL
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
                set region_group [$block findGroup [$region getName]]
            }
        }
    }
    set width [expr {int($spare_group_width * $dbu)}]
    set offset 0
    set listed {}
    foreach member [lsort -integer -decreasing -index 2 $members] {
        lassign $member inst_name m w
        if {$offset + $w > $width} {
            set offset 0
            incr cy [expr {int($row_height * $dbu)}]
        }
        set inst [odb::dbInst_create $block $m $inst_name]
        if {$region_group ne "NULL"} { $region_group addInst $inst }
        $inst setLocation [expr {$cx + $offset}] $cy
        $inst setPlacementStatus PLACED
        incr offset $w
        if {[$m getName] eq $spare_tie} {
            [$inst findITerm LO] connect $net
        } else {
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $term connect $net
                }
            }
        }
    }
    foreach member $members {
        lappend listed "[lindex $member 0] [[lindex $member 1] getName]"
    }
    return $listed
}

# Groups at their sites, numbered from south to north, with every input
# tied low by the group's tie cell.
proc place_spares {} {
    global out
    set block [ord::get_db_block]
    set sites [lsort -real -index 1 [lsort -real -index 0 [spare_sites $block]]]
    set ::spare_listed {}
    set group 0
    foreach site $sites {
        set name [format "spare_g%03d" $group]
        foreach entry [place_group $name {*}[lrange $site 0 1]] { lappend ::spare_listed "$entry $name" }
        incr group
    }
    set ::spare_group_count $group
    puts [format "spares: %d groups placed" $group]
    hold_spares
}

# Reach on the legal places. Each group counts as the circle around its
# cells' middle that holds them all, so that a cell's distance to the
# group's farthest cell is at most that to the middle plus the radius.
# Cells beyond either reach get new groups at the best clear sites, which
# the caller legalizes; returns the number of groups added.
proc spare_topup {round} {
    global spare_legal_reach spare_legal_unit_reach spare_group_radius
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
        if {[string match *_tie [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend members $group [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    }
    set circles {}
    dict for {group places} $members {
        set mx 0.0
        set my 0.0
        foreach place $places {
            set mx [expr {$mx + [lindex $place 0]}]
            set my [expr {$my + [lindex $place 1]}]
        }
        set mx [expr {$mx / [llength $places]}]
        set my [expr {$my / [llength $places]}]
        set radius 0.0
        foreach place $places { set radius [expr {max($radius, [spare_distance {*}$place $mx $my])}] }
        lappend circles [list $mx $my $radius $places]
    }
    spare_keepouts $block
    set points [spare_cell_points $block]
    set added 0
    foreach {kind limit} [list reach $spare_legal_reach unit $spare_legal_unit_reach] {
        set site_reach [expr {$limit - $spare_group_radius}]
        set far {}
        set worst 0.0
        foreach point $points {
            if {$kind eq "unit" && ![spare_unit_cell [lindex $point 2]]} continue
            set d [spare_reach_of [lindex $point 0] [lindex $point 1] $circles $limit]
            if {$d > $limit} {
                set d [spare_reach_of [lindex $point 0] [lindex $point 1] $circles 1e9]
                lappend far [list {*}[lrange $point 0 2] $d]
            }
            set worst [expr {max($worst, $d)}]
        }
        puts [format "spares: round %d, %s %.1f um at worst, %d cells over %.0f um" $round $kind $worst [llength $far] $limit]
        while {[llength $far]} {
            set far [lsort -real -decreasing -index 3 $far]
            lassign [lindex $far 0] fx fy fname
            set site [spare_site_best $fx $fy $site_reach [lmap cell $far { lrange $cell 0 1 }]]
            if {$site eq ""} {
                puts "spares: no clear site within $site_reach um of $fname"
                set far [lrange $far 1 end]
                continue
            }
            set name [format "spare_g%03d" $::spare_group_count]
            incr ::spare_group_count
            foreach entry [place_group $name {*}$site] { lappend ::spare_listed "$entry $name" }
            lappend circles [list {*}$site $spare_group_radius {}]
            incr added
            set far [lmap cell $far {
                if {[spare_distance {*}[lrange $cell 0 1] {*}$site] + $spare_group_radius <= $limit} continue
                set cell
            }]
        }
    }
    hold_spares
    return $added
}

# Distance from x y to the farthest cell of its best group, exact where it
# decides against limit: a group whose middle lies within limit less its
# radius serves, and one whose middle lies beyond limit plus its radius
# cannot. A group not yet legalized has no cells and counts by its circle.
proc spare_reach_of {x y circles limit} {
    set best 1e9
    foreach circle $circles {
        lassign $circle cx cy r places
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d - $r > min($limit, $best)} continue
        if {![llength $places] || $d + $r <= $limit} {
            set best [expr {min($best, $d + $r)}]
            continue
        }
        set far 0.0
        foreach place $places { set far [expr {max($far, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}] }
        set best [expr {min($best, $far)}]
    }
    return $best
}

# The list of spares, and the count that later stages hold the layout to
proc write_spares {} {
    global out
    set block [ord::get_db_block]
    set list [open $out/spares.txt w]
    puts $list "# spare cells: instance, cell, group (written by the layout's spare stage)"
    foreach entry $::spare_listed { puts $list $entry }
    close $list
    odb::dbIntProperty_create $block spare_groups $::spare_group_count
    set cells [expr {[llength $::spare_listed] - $::spare_group_count}]
    puts [format "spares: %d groups of %d cells, %d cells and %d tie cells" $::spare_group_count \
        [expr {$cells / $::spare_group_count}] $cells $::spare_group_count]
}

# No repair may size, buffer or remove a spare or its tie net. The flops stay
# free, since the tree builder stops on a flop that may not be touched.
proc hold_spares {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match spare_g*_lo [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# Once legal, the spares are fixed where they stand. A group that
# legalization pulled apart stops the flow.
proc fix_spares {} {
    global spare_group_span
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
        lassign [$inst getLocation] x y
        dict lappend members $group [list [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getName]]
    }
    set widest 0.0
    set widest_group ""
    dict for {group places} $members {
        set xs [lsort -real [lmap place $places { lindex $place 0 }]]
        set ys [lsort -real [lmap place $places { lindex $place 1 }]]
        set mx [lindex $xs [expr {[llength $xs] / 2}]]
        set my [lindex $ys [expr {[llength $ys] / 2}]]
        foreach place $places {
            set d [spare_distance [lindex $place 0] [lindex $place 1] $mx $my]
            if {$d > $widest} {
                set widest $d
                set widest_group "$group ([lindex $place 2])"
            }
        }
    }
    puts [format "spares: legal, the farthest cell %.1f um from its group's middle, in %s" $widest $widest_group]
    if {$widest > $spare_group_span} { error "spares: $widest_group lies over $spare_group_span um from its group" }
}

# Spares by cell at the end of a stage. A missing, extra, resized or moved
# spare stops the flow.
proc report_spares {stage} {
    set block [ord::get_db_block]
    set property [odb::dbIntProperty_find $block spare_groups]
    if {$property eq "NULL"} { error "spares: no spare groups recorded in the database" }
    set groups [$property getValue]
    set expected [dict create sky130_fd_sc_hd__conb_1 $groups]
    foreach {master count} [spare_mix] { dict incr expected $master [expr {$count * $groups}] }
    set found [dict create]
    set loose 0
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        dict incr found [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} && $stage ne "placed"} { incr loose }
    }
    set line {}
    dict for {master count} $expected {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        lappend line "[spare_kind $master] $have"
        if {$have != $count} { error "spares: $stage: $have of $count [spare_kind $master] cells" }
    }
    if {[dict size $found] != [dict size $expected]} { error "spares: $stage: spare cells of another cell type" }
    if {$loose} { error "spares: $stage: $loose spare cells are not fixed in place" }
    puts "spares: $stage: $groups groups, [join $line {, }]"
}
