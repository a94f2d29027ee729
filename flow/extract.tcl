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

# Wire estimates of placement and global routes take the kit's layer values
# (setRC.tcl) with the same corrections: cuts at the technology LEF's
# resistance, and capacitance times the factor of the corner, or of the slow
# corner where one corner is loaded. Run 13's routed layout read 0.43 ns of
# its 1.0 ns fall from global route to extraction this way.
namespace eval extract {
    variable capacitance_factor [dict create slow 1.12 fast 0.88 typical 1.0]
}

proc set_wire_estimates {} {
    set channel [open $kit::wire_rc]
    set lines [split [read $channel] \n]
    close $channel
    if {[llength $::corners] > 1} {
        set corners $::corners
    } else {
        set corners [list {}]
    }
    set count 0
    foreach line $lines {
        if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
        foreach corner $corners {
            set words $line
            set factor [dict get $extract::capacitance_factor [expr {$corner eq "" ? $::corners : $corner}]]
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                incr at
                lset words $at [expr {[lindex $words $at] * $factor}]
            }
            set at [lsearch -exact $words -via]
            if {$at >= 0} {
                set layer [lindex $words [expr {$at + 1}]]
                set at [lsearch -exact $words -resistance]
                lset words [expr {$at + 1}] [expr {[dict get $kit::cut_resistance $layer] / 1000.0}]
            }
            if {$corner ne ""} {
                lappend words -corner $corner
            }
            {*}$words
            incr count
        }
    }
    if {$count == 0} {
        error "extract: no wire values read from $kit::wire_rc"
    }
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
