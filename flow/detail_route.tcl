# ------------------------------------------------------------------
# detail_route.tcl: fill, detailed routes and antenna repair
# ------------------------------------------------------------------

set ::corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill cells only, since the kit's decap cells break rule M1.b. Fill
# placed ahead of the routes leaves them clean.
filler_placement $route::fill
global_connect
check_placement

# ------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------

lassign [split $layout::signal_layers -] bottom top
detailed_route \
    -output_drc           $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -or_seed              $flow::seed \
    -verbose              1

# Antennas the router could not cure get diodes and a further route.
for {set round 1} {$round < $route::route_rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/5_2_antennas_$round.rpt]
    puts "antenna check, round $round: $antennas nets"
    if {$antennas == 0} {
        break
    }
    repair_antennas $route::diode -ratio_margin $route::antenna_margin
    detailed_placement
    global_connect
    detailed_route \
        -output_drc           $reports/5_2_route_drc.rpt \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -or_seed              $flow::seed \
        -verbose              1
}

puts "router violations: [detailed_route_num_drvs]"
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
