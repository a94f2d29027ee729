# ------------------------------------------------------------------
# report.tcl: timing and area of a checkpoint in one mode
# ------------------------------------------------------------------

source flow/config.tcl
source flow/extract.tcl
set_thread_count $flow::threads
set ::corners slow

foreach lib $kit::slow_libs {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# Behind the clock tree the port budgets count from its mean arrival, and
# routed layouts are extracted at the slow corner (flow/extract.tcl).
set ::clock_tree_built $::env(FLOW_TREE)
read_sdc constraints/${flow::top}_$::env(FLOW_MODE).sdc
set_wire_estimates
if {$::env(FLOW_PARASITICS) eq "extracted"} {
    extract_corners [file rootname $::env(FLOW_INPUT)]_$::env(FLOW_MODE)
} else {
    estimate_parasitics -$::env(FLOW_PARASITICS)
}

report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
