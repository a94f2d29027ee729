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

# constraints with the test ports free, and wires
set ::free_test_ports 1
read_sdc constraints/${flow::top}_$flow::main_mode.sdc
source $kit::wire_rc
set_dont_use $layout::dont_use
if {[file extension $input] eq ".odb"} {
    set_routing_layers -signal $layout::signal_layers
}
