# ------------------------------------------------------------------
# read_ports.tcl: place and slack of the register file's read ports
# ------------------------------------------------------------------

# FLOW_INPUT is a routed layout and READ_PORTS_SPEF its extraction at the
# slow corner. Slack is setup in the functional mode, as flow/report.tcl
# times a layout.
source flow/config.tcl
source flow/extract.tcl
set_thread_count [expr {[info exists ::env(REPORT_THREADS)] ? $::env(REPORT_THREADS) : $flow::threads}]
set ::corners slow

foreach name {FLOW_INPUT READ_PORTS_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "read_ports: $name names no file"
    }
}
foreach lib $kit::slow_libs {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set ::clock_tree_built 1
read_sdc constraints/${flow::top}_func.sdc
set_wire_estimates
read_spef $::env(READ_PORTS_SPEF)

proc microns {value} {
    expr {$value / double($::dbu)}
}

# centre of an instance or a port, in um of the core
proc place_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
        set bounds [[$iterm getInst] getBBox]
    } else {
        set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
        set bounds [$bterm getBBox]
    }
    list [microns [expr {([$bounds xMin] + [$bounds xMax]) / 2 - [$::core xMin]}]] \
         [microns [expr {([$bounds yMin] + [$bounds yMax]) / 2 - [$::core yMin]}]]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# worst path: slack, start, end, distance from start to end, and the
# length of the way through every cell of the path
proc worst_path {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set places [lmap point $points {place_of [get_property $point pin]}]
    set way 0.0
    for {set index 1} {$index < [llength $places]} {incr index} {
        set way [expr {$way + [distance [lindex $places [expr {$index - 1}]] [lindex $places $index]]}]
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    list [get_property $end slack] $start $finish \
        [distance [lindex $places 0] [lindex $places end]] $way
}

# ------------------------------------------------------------------
# Register groups of each port
# ------------------------------------------------------------------

# median place of the instances whose plain names match, and the x range
# of the middle 80%
proc centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        set bounds [$inst getBBox]
        lappend xs [microns [expr {([$bounds xMin] + [$bounds xMax]) / 2 - [$::core xMin]}]]
        lappend ys [microns [expr {([$bounds yMin] + [$bounds yMax]) / 2 - [$::core yMin]}]]
    }
    if {[llength $xs] == 0} {
        error "read_ports: no instance matches $pattern"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set count [llength $xs]
    list $count [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]] \
        [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count * 9 / 10}]]
}

set lanes [llength [get_ports pix_valid*]]
if {$lanes == 0} {
    error "read_ports: no pix_valid port"
}

puts "read ports of [file tail $::env(FLOW_INPUT)], slow corner, functional mode; places in um of the core"
puts ""
puts [format "%-5s %-22s %5s  %-19s %-19s" port registers count "centre (x, y)" "x range (10-90%)"]
puts [string repeat - 76]
set groups [list \
    index_q        {u_regfile.gen_port\[LANE\].index_q*} \
    vertices_q     {u_regfile.gen_port\[LANE\].vertices_q*} \
    plane_coef_q   {u_regfile.gen_port\[LANE\].plane_coef_q*} \
    tetra_matrix_q {u_regfile.gen_port\[LANE\].tetra_matrix_q*} \
    tetra_color_q  {u_regfile.gen_port\[LANE\].tetra_color_q*} \
    tetra_code_q   {u_regfile.gen_port\[LANE\].tetra_code_q*} \
    "lane matrix_q7" {gen_lane\[LANE\].u_lane.matrix_q7*} \
    "lane u_weight"  {gen_lane\[LANE\].u_lane.u_weight.*}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach {group pattern} $groups {
        lassign [centre [string map [list LANE $lane] $pattern]] count x y x0 x1
        puts [format "%-5d %-22s %5d  (%6.0f, %6.0f)    %6.0f to %6.0f" $lane $group $count $x $y $x0 $x1]
    }
}
foreach {group pattern} {
    "matrices (gen_tetra)" {u_regfile.gen_tetra*}
    "vertices (gen_vertex)" {u_regfile.gen_vertex*}
    "planes (gen_plane)"    {u_regfile.gen_plane*}
    "map (gen_map)"         {u_regfile.gen_map*}
} {
    lassign [centre $pattern] count x y x0 x1
    puts [format "%-5s %-22s %5d  (%6.0f, %6.0f)    %6.0f to %6.0f" - $group $count $x $y $x0 $x1]
}

# ------------------------------------------------------------------
# Worst paths into and out of each port
# ------------------------------------------------------------------

puts ""
puts "worst setup path of each kind; distance is start to end, way is through every cell of the path"
puts [format "%-5s %-34s %8s %9s %7s  %s" port path "slack" distance way "start -> end"]
puts [string repeat - 120]
set missing 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set port "u_regfile.gen_port\\\[$lane\\\]"
    set lane_inputs [get_pins "gen_lane\\\[$lane\\\].u_lane.*/D"]
    set kinds [list \
        "table read into tetra_matrix_q" [list -to [get_pins $port.tetra_matrix_q*/D]] \
        "table read into tetra_color_q"  [list -to [get_pins $port.tetra_color_q*/D]] \
        "table read into tetra_code_q"   [list -to [get_pins $port.tetra_code_q*/D]] \
        "table read into plane_coef_q"   [list -to [get_pins $port.plane_coef_q*/D]] \
        "map read into index_q"          [list -to [get_pins $port.index_q*/D]] \
        "tetra_matrix_q to the lane"     [list -from [get_pins $port.tetra_matrix_q*/CLK] -to $lane_inputs] \
        "tetra_color_q to the lane"      [list -from [get_pins $port.tetra_color_q*/CLK] -to $lane_inputs] \
        "plane_coef_q to the lane"       [list -from [get_pins $port.plane_coef_q*/CLK] -to $lane_inputs]]
    foreach {kind selection} $kinds {
        set path [worst_path {*}$selection]
        if {[llength $path] == 0} {
            puts "FAIL  port $lane: no path for $kind"
            incr missing
            continue
        }
        lassign $path slack start finish reach way
        puts [format "%-5d %-34s %8.3f %9.0f %7.0f  %s -> %s" $lane $kind $slack $reach $way $start $finish]
    }
}
if {$missing} {
    error "read_ports: $missing paths not found"
}
