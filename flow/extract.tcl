# ------------------------------------------------------------------
# extract.tcl: extraction of a routed layout at each timing corner
# ------------------------------------------------------------------

# The kit's extraction rules hold one nominal set. The slow corner takes
# their capacitance times 1.12 (maximum RC) and the fast corner times 0.88
# (minimum RC), which are the corners that sign-off times, from run-time
# copies of the rules that the Makefile writes. Cut resistances are the
# technology LEF's, which the kit's wire estimate (setRC.tcl) replaces by
# far smaller ones for placement.

namespace eval extract {
    variable rules [dict create slow build/flow/kit/rcx_max.rules \
                                fast build/flow/kit/rcx_min.rules \
                                typical $kit::extraction_rules]
}

proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $kit::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Extracts the layout once for each corner of ::corners and annotates that
# corner alone. The SPEF files are PREFIX_CORNER.spef.
proc extract_corners {prefix} {
    set_cut_resistances
    foreach corner $::corners {
        set rules [dict get $extract::rules $corner]
        if {![file isfile $rules]} {
            error "extract: rules $rules for corner $corner are missing"
        }
        extract_parasitics -ext_model_file $rules
        write_spef ${prefix}_$corner.spef
        if {[llength $::corners] > 1} {
            read_spef -corner $corner ${prefix}_$corner.spef
        } else {
            read_spef ${prefix}_$corner.spef
        }
    }
}
