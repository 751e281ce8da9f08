# Hand-off views of the final layout, one kind a session: VIEW names it, VIEW_CORNER or VIEW_MODE the rest

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set results $::env(RESULTS)

switch -- $::env(VIEW) {
    picture {
        # OpenROAD draws it from the DEF, since the routed database is the router's own.
        foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
            read_lef $lef
        }
        read_def $results/6_final.def
        save_image -width 800 $::env(PICTURE)
    }
    corner {
        # The model is timed without the SDC's driving cells, or it would count the port's driver
        # into every arc that starts at an input.
        set corner $::env(VIEW_CORNER)
        proc set_driving_cell {args} {}
        foreach lib [concat $::env(VIEW_LIBS) $::env(SRAM_LIBS)] {
            read_liberty $lib
        }
        read_db $results/6_final.odb
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $::env(VIEW_RULES)
        write_spef $results/$design.$corner.spef
        read_spef $results/$design.$corner.spef
        write_timing_model -library_name ${design}_$corner $results/$design.$corner.lib
    }
    abstract {
        read_db $results/6_final.odb
        write_abstract_lef -bloat_occupied_layers $results/$design.lef
    }
    constraints {
        # One mode, with the port budgets resolved against the built tree
        set mode $::env(VIEW_MODE)
        foreach lib [concat $::env(LIB_SLOW) $::env(SRAM_LIBS)] {
            read_liberty $lib
        }
        read_db $results/6_final.odb
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        write_sdc $results/$design.$mode.sdc
    }
    default {
        error "no view named $::env(VIEW)"
    }
}
