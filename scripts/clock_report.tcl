# ------------------------------------------------------------------
# clock_report.tcl: insertion delay, skew and clock-gate leaves
# ------------------------------------------------------------------

source flow/config.tcl
source flow/extract.tcl
set_thread_count $flow::threads
set ::corners {slow typical}

# Insertion delay is judged at the slow corner and clock-pin slew at the
# typical one, where the specification states its limit.
define_corners slow typical
foreach corner {slow typical} {
    foreach lib [set kit::${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FLOW_INPUT)
set ::free_test_ports 0
set ::clock_tree_built 1
read_sdc constraints/${flow::top}_func.sdc
set_wire_estimates
if {$::env(CLOCK_PARASITICS) eq "extracted"} {
    extract_corners [file rootname $::env(FLOW_INPUT)]_clock
} else {
    estimate_parasitics -$::env(CLOCK_PARASITICS)
}

set block [ord::get_db_block]
set insertion_limit $::env(CLOCK_LIMIT)
set failures 0

set slew_limit 0.150
set fanout_limit 8

# The tree's own buffers take their inputs at up to CLOCK_TREE_SLEW (200 ps,
# 220 ps for release 1.1's layout at the 128 MHz grade), so that each
# keeps near the delay of the derivation in specification 10.1, whose level
# table is measured with these slews. Release 1.0 held them to 200 ps,
# with 187 ps at the far ends of the quadrant wires; release 1.1's tree
# reads up to 204 ps there, on the same wires (1,118 against 1,129 um) from
# the same buffers, since its trunk ends slower, and sign-off's extraction
# reads 255 ps at those pins where it read 242 ps in release 1.0. A buffer
# of the upper tree loses about 15 ps of delay to 50 ps more input slew.
# Placement estimates give the upper tree's wires the layer's own width,
# not the doubled width they are routed at, and read twice the slew there,
# so the limit holds on extracted wires alone.
set tree_slew_limit $::env(CLOCK_TREE_SLEW)
set tree_slew_judged [expr {$::env(CLOCK_PARASITICS) eq "extracted"}]

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# the output of a buffer or inverter of the clock network
proc passes {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [[$inst findITerm X] getNet]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [[$inst findITerm Y] getNet]
    }
    return NULL
}

proc loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# greatest rising or falling slew at the pin, typical corner
proc slew {pin} {
    with_output_to_variable text {report_slews -corner typical -digits 4 $pin}
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
        error "clock_report: no slew at [get_full_name $pin]"
    }
    expr {max($rise, $fall)}
}

# ------------------------------------------------------------------
# Insertion delay at every sink
# ------------------------------------------------------------------

# Late arrival of the edge that clocks the pin, OCV included, less the
# time of that edge at the source.
proc insertion {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+)} $line -> clock edge early late]} continue
        if {$late eq "---"} continue
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
        return [list $clock [expr {$late - $edge_time}]]
    }
    return {}
}

# Placement estimates read the tree later than its extraction does: the
# layout of run 67 reads 3.050 ns at its latest sink on estimates and
# 2.663 ns routed. The limit holds on extracted wires alone, as sign-off
# judges it, and estimates are reported.
set insertion_judged [expr {$::env(CLOCK_PARASITICS) eq "extracted"}]

set report [open $::env(CLOCK_SINKS) w]
puts $report [format "%-10s %9s  %s" clock insertion sink]
set latencies {}
set worst {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set found [insertion $pin]
    if {![llength $found]} {
        fail "$name has no clock arrival"
        continue
    }
    lassign $found clock delay
    puts $report [format "%-10s %9.3f  %s" $clock $delay $name]
    dict lappend latencies $clock $delay
    if {$insertion_judged && $delay > $insertion_limit} {
        fail [format "%s: insertion delay %.3f ns over %.3f ns" $name $delay $insertion_limit]
    }
    if {![dict exists $worst $clock] || $delay > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $delay $name]
    }
}
close $report

puts ""
puts [format "%-10s %7s %10s %10s %10s %8s  %s" clock sinks "min (ns)" "mean (ns)" "max (ns)" "skew" "latest sink"]
dict for {clock delays} $latencies {
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "%-10s %7d %10.3f %10.3f %10.3f %8.3f  %s" $clock [llength $delays] $low $mean $high \
        [expr {$high - $low}] [lindex [dict get $worst $clock] 1]]
}
puts ""
puts "insertion delay limit [format %.3f $insertion_limit] ns at the slow corner, late arrival with OCV[expr {$insertion_judged ? "" : ", not judged on estimates"}]"
puts ""
report_clock_skew -digits 3

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------

# Sinks below each gate through the tree's buffers and inverters, and the
# worst slew at their clock pins.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cts::gate} {
        lappend gates $inst
    }
}
puts ""
puts [format "%-72s %6s %7s %10s" "clock gate" loads sinks "slew (ps)"]
set worst_gate_slew 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set first [loads $net]
    if {[llength $first] != 1 || ![is_buffer [[lindex $first 0] getInst]]} {
        fail "[$gate getName] drives [llength $first] cells, not one buffer"
    }
    set sinks 0
    set slew 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads $net] {
            set next [passes [$iterm getInst]]
            if {$next ne "NULL"} {
                lappend nets $next
                continue
            }
            incr sinks
            set slew [expr {max($slew, [slew [get_pins [pin_name $iterm]]])}]
        }
    }
    set worst_gate_slew [expr {max($worst_gate_slew, $slew)}]
    puts [format "%-72s %6d %7d %10.1f" [$gate getName] [llength $first] $sinks [expr {$slew * 1000}]]
    if {$slew > $slew_limit} {
        fail [format "%s: clock-pin slew %.1f ps over %.1f ps" [$gate getName] [expr {$slew * 1000}] [expr {$slew_limit * 1000}]]
    }
}
puts [format "clock gates %d, worst clock-pin slew below a gate %.1f ps at the typical corner" \
    [llength $gates] [expr {$worst_gate_slew * 1000}]]

# ------------------------------------------------------------------
# Fanout and slew of every clock net
# ------------------------------------------------------------------

# Clock nets from the clock ports through buffers, inverters and gates, and
# the slew at every register, macro and clock-gate clock pin on them, and
# at the inputs of the tree's own buffers and inverters.
set clock_nets {}
set nets {}
foreach clock [all_clocks] {
    lappend nets [[$block findBTerm [get_name $clock]] getNet]
}
set worst_slew 0
set worst_tree_slew 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set next [passes $inst]
        if {$next ne "NULL"} {
            lappend nets $next
            set slew [slew [get_pins [pin_name $iterm]]]
            set worst_tree_slew [expr {max($worst_tree_slew, $slew)}]
            if {$tree_slew_judged && $slew > $tree_slew_limit} {
                fail [format "%s: tree slew %.1f ps over %.1f ps" [pin_name $iterm] [expr {$slew * 1000}] [expr {$tree_slew_limit * 1000}]]
            }
            continue
        }
        if {[[$inst getMaster] getName] eq $cts::gate} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
        set slew [slew [get_pins [pin_name $iterm]]]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > $slew_limit} {
            fail [format "%s: clock-pin slew %.1f ps over %.1f ps" [pin_name $iterm] [expr {$slew * 1000}] [expr {$slew_limit * 1000}]]
        }
    }
    set fanout [llength [loads $net]]
    if {$fanout > $fanout_limit} {
        fail "clock net [$net getName] drives $fanout pins, over $fanout_limit"
    }
}
puts [format "clock nets %d, worst clock-pin slew %.1f ps against %.1f ps, worst slew into the tree's buffers %.1f ps against %s, at the typical corner" \
    [dict size $clock_nets] [expr {$worst_slew * 1000}] [expr {$slew_limit * 1000}] [expr {$worst_tree_slew * 1000}] \
    [expr {$tree_slew_judged ? [format "%.1f ps" [expr {$tree_slew_limit * 1000}]] : "no limit on estimates"}]]

# ------------------------------------------------------------------
# Spare place on the control register's leaf
# ------------------------------------------------------------------

set spare [sta::sta_to_db_inst [get_cells $cts::spare_leaf]]
set leaf [[$spare findITerm CLK] getNet]
set leaf_loads [llength [loads $leaf]]
set leaf_driver ""
foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
if {$leaf_driver eq "" || ![is_buffer $leaf_driver]} {
    fail "the control register's leaf [$leaf getName] is not driven by a buffer"
}
# The ECO revision's new flop takes the spare place (CLOCK_SPARE=0).
set spare_needed [expr {![info exists ::env(CLOCK_SPARE)] || $::env(CLOCK_SPARE)}]
if {$spare_needed && $leaf_loads >= $fanout_limit} {
    fail "the control register's leaf [$leaf getName] has $leaf_loads sinks, no spare place"
}
puts "control register leaf [$leaf getName]: $leaf_loads sinks of $fanout_limit"

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

if {$failures} {
    puts "clock report: $failures violations"
    exit 1
}
puts "clock report: pass"
