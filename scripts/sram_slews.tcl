# Worst slew at the SRAMs' input pins, by pin class, at one corner

source flow/settings.tcl

set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "ss"}]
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
read_db $::env(SLEW_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# The kit characterizes these pins for input slews up to 0.04 ns only, so
# every figure above that is extrapolated from the tables.
set classes {address addr0* data din0* mask wmask0* "chip select" csb0 "write enable" web0 clock clk0}
puts [format "sram-slews: %s at %s, slews in ns" [file tail $::env(SLEW_DB)] $corner]
puts [format "sram-slews: %-14s %8s %8s  %s" class worst pins "worst pin"]
foreach {class pattern} $classes {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -quiet [$inst getName]/$pattern] {
            if {[get_net -quiet -of_objects $pin] eq ""} continue
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {[string is double -strict $slew] && $slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
            incr count
        }
    }
    if {$count == 0} { error "sram-slews: no connected pins of class $class" }
    puts [format "sram-slews: %-14s %8.3f %8d  %s" $class $worst $count $worst_pin]
}
