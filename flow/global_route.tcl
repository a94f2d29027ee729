# ------------------------------------------------------------------
# global_route.tcl: global routes, antenna repair and routed timing
# ------------------------------------------------------------------

set ::corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

# Metal2 and Metal3 carry the pin access of the cells and of the SRAM pin
# edges, so they keep a share of their tracks in reserve for the router.
# These adjustments apply here alone, since the placer reads its own.
foreach {layer adjustment} $route::adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $layout::signal_layers -clock $layout::clock_layers

# The routes are kept even with overflow, so that the congestion map and the
# DEF show where. The detailed router clears some hundreds of gcell edges
# of overflow, and its markers are checked after the routed repair, so the
# stage stops ahead of it only beyond the limit.
set congestion $reports/5_1_congestion.rpt
file delete $congestion
global_route \
    -congestion_iterations  $route::overflow_rounds \
    -congestion_report_file $congestion \
    -allow_congestion \
    -verbose
write_def [file rootname $::env(FLOW_OUTPUT)].def

# The report names each overflowing gcell edge, and stays empty without.
if {![file exists $congestion]} {
    close [open $congestion w]
}
set channel [open $congestion]
set overflow [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "global route: $overflow overflowing gcell edges"
if {$overflow > $route::overflow_limit} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    error "global route: $overflow gcell edges overflow, over $route::overflow_limit, see $congestion"
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $route::diode -ratio_margin $route::antenna_margin
check_antennas -report_file $reports/5_1_antennas.rpt

# ------------------------------------------------------------------
# Timing on the global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_guides [file rootname $::env(FLOW_OUTPUT)].guide
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
