# ------------------------------------------------------------------
# abstract.tcl: abstract LEF and netlist of a routed layout
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $handoff::threads

read_db $::env(FLOW_INPUT)

# Every layer that the block uses is closed over the whole die, so the chip
# reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)

# Fill cells have no signal pins and nothing to time or simulate.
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
write_verilog -remove_cells $physical $::env(FLOW_NETLIST)
