# Scan flops in place of plain flops

source flow/settings.tcl
read_libraries
read_db $out/floorplan.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# swap
# Every flop takes its scan twin of the same drive (dfxtp to sdfxtp, dfrtp to
# sdfrtp, edfxtp to sedfxtp). Scan enable is wired now and scan data at the
# stitch, once the flops have places.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {![regsub {^sky130_fd_sc_hd__(e?)(df)} $name {sky130_fd_sc_hd__s\1\2} twin_name]} {
        lappend plain $name
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        lappend plain $name
        continue
    }
    # The twin has two more pins, which swapMaster refuses, so the flop is
    # made anew under its own name, wiring and group.
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set wiring {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend wiring [[$term getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $wiring {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $plain] sequential cells left plain ([lsort -unique $plain])"

# utilization at the start of placement
set dbu [$block getDefUnits]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set used [format %.2f [expr {100 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
puts "scan: utilization $used%"
set report [open $out/scan_utilization.txt w]
puts $report $used
close $report

write_db $out/scan.odb
write_def $out/scan.def
