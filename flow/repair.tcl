# ------------------------------------------------------------------
# repair.tcl: timing and limit repair on the routed layout
# ------------------------------------------------------------------

set ::corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# ------------------------------------------------------------------
# Timing before the repair
# ------------------------------------------------------------------

# Each corner is extracted at its own RC (flow/extract.tcl), and repair
# works on the slow corner's maximum RC.
extract_corners [file rootname $::env(FLOW_OUTPUT)]_before
puts "before the routed repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# ------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------

# Rounds of setup, hold, slew and capacitance repair, each routed and
# extracted again, belong to the layout tool (hook::routed_repair). The
# stage fails where the tool gives none.
if {![hook::call routed_repair [dict get $extract::rules slow] $reports/5_3_repair_rounds_drc.rpt]} {
    error "repair: the layout tool has no routed repair (hook::routed_repair)"
}
check_placement
check_antennas -report_file $reports/5_3_antennas.rpt

# A round that loses is undone, so the router's markers of the last round
# need not be those of the layout as kept. It is checked afresh.
drt::check_drc -output_file $reports/5_3_repair_drc.rpt

# ------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

extract_corners [file rootname $::env(FLOW_OUTPUT)]
puts "after the routed repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
