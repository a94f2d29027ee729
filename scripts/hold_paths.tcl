# ------------------------------------------------------------------
# hold_paths.tcl: fast-corner hold at the routed repair's endpoints
# ------------------------------------------------------------------

# FLOW_INPUT is a routed layout, HOLD_SPEF its extraction at the fast
# corner and HOLD_ENDPOINTS the pins that scripts/hold_buffers.py found
# behind the repair's buffers. The constraints are those of the layout
# stages (flow/open.tcl), with scan_en free, so that shift paths are timed.
source flow/config.tcl
source flow/extract.tcl
set_thread_count [expr {[info exists ::env(REPORT_THREADS)] ? $::env(REPORT_THREADS) : $flow::threads}]
set ::corners fast

foreach name {FLOW_INPUT HOLD_SPEF HOLD_ENDPOINTS} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "hold_paths: $name names no file"
    }
}
foreach lib $kit::fast_libs {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
set ::free_test_ports 1
read_sdc constraints/${flow::top}_func.sdc
set_case_analysis 0 [get_ports test_mode]
set_wire_estimates
read_spef $::env(HOLD_SPEF)

set channel [open $::env(HOLD_ENDPOINTS)]
set names [split [string trim [read $channel]] \n]
close $channel
set marked {}
foreach name $names {
    if {[llength [get_pins -quiet $name]] != 1} {
        error "hold_paths: $name is no pin of [file tail $::env(FLOW_INPUT)]"
    }
    dict set marked $name 1
}
if {[dict size $marked] == 0} {
    error "hold_paths: $::env(HOLD_ENDPOINTS) names no pin"
}

puts "hold at the fast corner of [file tail $::env(FLOW_INPUT)] ([file tail $::env(HOLD_SPEF)]),\
      at [dict size $marked] endpoints behind the repair's buffers"
puts ""

# ------------------------------------------------------------------
# Endpoints by hold slack
# ------------------------------------------------------------------

puts [format "%-18s %10s %12s" "hold slack below" endpoints "of them marked"]
puts [string repeat - 42]
foreach limit {0.03 0.05 0.07 0.10 0.12 0.15 0.20} {
    set ends [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
    set hit 0
    foreach end $ends {
        if {[dict exists $marked [get_full_name [get_property $end endpoint]]]} {
            incr hit
        }
    }
    puts [format "%-18s %10d %12d" "$limit ns" [llength $ends] $hit]
}

# ------------------------------------------------------------------
# Paths to the marked endpoints
# ------------------------------------------------------------------

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

# Launch and capture are the clock network delays of the report's path.
# Pins within logic end no path, and are counted apart.
set figures {}
set inside 0
foreach name [dict keys $marked] {
    sta::redirect_string_begin
    report_checks -path_delay min -to [get_pins $name] -format full -digits 4
    set text [sta::redirect_string_end]
    if {![string match *Startpoint:* $text]} {
        incr inside
        continue
    }
    set clocks [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    if {[llength $clocks] != 4 || ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        error "hold_paths: the report of $name was not read"
    }
    set launch [lindex $clocks 1]
    set capture [lindex $clocks 3]
    set kind [expr {[string match */SCD $name] ? "scan data (SCD)" : "other pins"}]
    dict lappend figures $kind [list $slack [expr {$arrival - $launch}] $launch $capture [expr {$capture - $launch}]]
}
puts ""
puts "medians over the marked endpoints, in ns"
puts [format "%-16s %6s %8s %11s %8s %8s %16s" endpoints count slack "data delay" launch capture "capture-launch"]
puts [string repeat - 80]
dict for {kind rows} $figures {
    set columns {}
    foreach index {0 1 2 3 4} {
        lappend columns [median [lmap row $rows {lindex $row $index}]]
    }
    puts [format "%-16s %6d %8.3f %11.3f %8.3f %8.3f %16.3f" $kind [llength $rows] {*}$columns]
}
puts "marked pins within logic, which end no path: $inside"
