# ------------------------------------------------------------------
# path_paths.tcl: worst setup path of each endpoint near the period
# ------------------------------------------------------------------

# FLOW_INPUT is a layout; PATHS_PARASITICS is placement, or the SPEF of the
# slow corner; PATHS_TREE is 1 once the clock tree is built; PATHS_SLACK
# bounds the slack listed; PATHS_OUTPUT is the table written. Slack is
# functional setup at the slow corner, timed as flow/report.tcl times it.
source flow/config.tcl
source flow/extract.tcl
set_thread_count $flow::threads
set ::corners slow

foreach name {FLOW_INPUT PATHS_PARASITICS PATHS_TREE PATHS_SLACK PATHS_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "path_paths: $name is not set"
    }
}
foreach lib $kit::slow_libs {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

set ::clock_tree_built $::env(PATHS_TREE)
read_sdc constraints/${flow::top}_func.sdc
set_wire_estimates
if {$::env(PATHS_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(PATHS_PARASITICS)
}

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

# One line an endpoint: slack, startpoint, endpoint, the launch clock's
# arrival at the startpoint, the data arrival and the required time.
set ends [find_timing_paths -path_delay max -slack_max $::env(PATHS_SLACK) \
              -group_path_count 1000000 -endpoint_path_count 1]
set channel [open $::env(PATHS_OUTPUT) w]
puts $channel "slack\tstart\tend\tlaunch_clock\tarrival\trequired"
foreach end $ends {
    set points [get_property $end points]
    set first [lindex $points 0]
    set launch_clock [get_property $first arrival]
    puts $channel [join [list \
        [format %.4f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] \
        [format %.4f $launch_clock] \
        [format %.4f [get_property $end arrival]] \
        [format %.4f [get_property $end required]]] \t]
}
close $channel
puts "path_paths: [llength $ends] endpoints within $::env(PATHS_SLACK) ns written to $::env(PATHS_OUTPUT)"
