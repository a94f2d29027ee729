# ------------------------------------------------------------------
# open.tcl: libraries, design and constraints of one stage
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $flow::threads

# libraries
foreach lib $kit::slow_libs {
    read_liberty $lib
}

# design
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $kit::tech_lef
    read_lef $kit::cell_lef
    read_lef $kit::sram_lef
    read_verilog $input
    link_design $flow::top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints with the test ports free, and wires. A stage behind the clock
# tree sets ::clock_tree_built before it sources this file, so that the port
# budgets count from the tree's mean arrival.
set ::free_test_ports 1
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc constraints/${flow::top}_$flow::main_mode.sdc
source $kit::wire_rc
set_dont_use $layout::dont_use
if {[file extension $input] eq ".odb"} {
    set_routing_layers -signal $layout::signal_layers
}
