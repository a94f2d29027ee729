# ------------------------------------------------------------------
# read_handoff.tcl: hand-off netlist, SPEF and SDC read back together
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $handoff::threads

# FLOW_INPUT is a revision's hand-off folder. The netlist is linked from
# the kit's views alone, as the chip reads it, and timed with one SPEF and
# one mode's SDC.
set folder $::env(FLOW_INPUT)
set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

foreach lib [set kit::${corner}_libs] {
    read_liberty $lib
}
read_lef $kit::tech_lef
read_lef $kit::cell_lef
read_lef $kit::sram_lef
read_verilog $folder/$flow::top.v
link_design $flow::top
read_spef $folder/${flow::top}_$corner.spef
read_sdc $folder/${flow::top}_$mode.sdc

# Every gap in the constraints is a warning, which the hand-off check
# counts as a failure.
check_setup -verbose

puts "ports [llength [get_ports *]]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
