# Hand-off views of the routed layout, one family or corner a session

source flow/settings.tcl
set view $::env(VIEW)
set views $out/views
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit_copy/$master.lef
}

# timing libraries
# A Liberty model is written with its own corner alone. With several loaded,
# a model takes the slow corner's clock-to-output and hides hold at the top.
# A mode's SDC is written with all three, so that each port budget counts from
# a register near the mean clock arrival at every corner.
if {$view eq "lib"} {
    set corner $::env(VIEW_CORNER)
    read_liberty $cell_libs/[dict get $libraries $corner].lib
    foreach master $sram_masters {
        read_liberty $kit_copy/$master.lib
    }
} elseif {$view eq "sdc"} {
    define_corners {*}[dict keys $libraries]
    dict for {corner library} $libraries {
        read_liberty -corner $corner $cell_libs/$library.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit_copy/$master.lib
        }
    }
}
read_db $out/final.odb

switch $view {
    lef {
        # Every layer in use is closed over the whole block, since signals
        # fill met1 to met4 and power met5. Only the pins stay open.
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
    }
    netlist {
        # Fill and tap cells carry no signal and have no timing view, so the
        # plain netlist leaves them out. The power netlist keeps every cell.
        write_verilog -remove_cells [concat $fill_cells $tap_master] $views/$top.v
        write_verilog -include_pwr_gnd $views/${top}_pg.v
    }
    lib {
        # The model's SDC has no outside drivers on the ports, which would
        # otherwise be counted into every arc.
        read_spef $views/${top}_$corner.spef
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        report_clock_slack $corner
        write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
    }
    sdc {
        foreach corner [dict keys $libraries] {
            read_spef -corner $corner $views/${top}_$corner.spef
        }
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        write_sdc $views/${top}_$::env(VIEW_MODE).sdc
    }
}
