# Hand-off views read back in a fresh timer, with the kit's libraries only

set top cerise_sync
set views $::env(FLOW_OUT)/views
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set failures 0

proc verdict {name ok text} {
    global failures mode corner
    if {!$ok} { incr failures }
    puts [format "check-views: %-5s %-2s %-8s %s  %s" $mode $corner $name [expr {$ok ? "PASS" : "FAIL"}] $text]
}

# Every message of a step counts, since the timer only warns about a name
# that matches nothing.
proc quietly {name script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} error]
    set text [sta::redirect_string_end]
    if {$failed} { append text "\n$error" }
    set messages [regexp -all -line {^(Warning|Error)} $text]
    verdict $name [expr {!$failed && $messages == 0}] "$messages warnings or errors"
    if {$messages || $failed} { puts $text }
}

read_liberty $kit/sky130_fd_sc_hd/lib/$library.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_verilog $views/$top.v
link_design $top

quietly spef { read_spef $views/${top}_$corner.spef }
quietly sdc { read_sdc $views/${top}_$mode.sdc }

# timing with the views alone
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
verdict slack [expr {$setup >= 0 && $hold >= 0}] [format "setup %+.3f ns, hold %+.3f ns" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# clock arrival at the registers, whose mean the port budgets count from
source $::env(SDC_HELPER)
foreach clock {core_clk cfg_clk rx_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times [lmap {pin corners} $pins { sta::time_sta_ui [lindex $corners 1] }]
    puts [format "check-views: %-5s %-2s arrival  %-8s mean %.3f ns, %.3f to %.3f ns at %d clock pins" $mode $corner $clock \
        [mean_clock_arrival $clock] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

quietly model { read_liberty $views/${top}_$corner.lib }

exit [expr {$failures > 0}]
