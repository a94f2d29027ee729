# ------------------------------------------------------------------
# constraints.tcl: hand-off constraints of a routed layout, one mode
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $handoff::threads

# The mode's constraints as sign-off reads them, with the test ports held
# and the port budgets counted from the tree's mean arrival. The layout is
# read with its slow-corner SPEF, so the budgets' reference pins are chosen
# there.
set input $::env(FLOW_INPUT)
foreach lib $kit::slow_libs {
    read_liberty $lib
}
read_db $input
read_spef [file rootname $input]_slow.spef

set ::clock_tree_built 1
read_sdc constraints/${flow::top}_$::env(FLOW_MODE).sdc
write_sdc -no_timestamp $::env(FLOW_OUTPUT)
