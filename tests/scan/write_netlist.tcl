# ------------------------------------------------------------------
# write_netlist.tcl: simulation netlist of a stitched layout
# ------------------------------------------------------------------

set_thread_count 3
read_db $::env(FLOW_INPUT)

# Fill, tap and decap cells have no signal pins and nothing to simulate.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(FLOW_OUTPUT)
