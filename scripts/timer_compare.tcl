# ------------------------------------------------------------------
# timer_compare.tcl: slew and wire delay of chosen nets, one timer's view
# ------------------------------------------------------------------

# Reads a routed layout from its DEF at the slow corner, with the
# functional constraints and propagated clocks, and writes for each net of
# a list (or for the longest nets that a buffer or inverter drives) the
# driver, its span, the slew at the driver and the worst slew and wire
# delay at its loads, as a tab-separated table. The same script runs in
# the layout tool and in the sign-off timer, so that their readings of the
# same layout can be set side by side (scripts/timer_correlation.py).
#
# Environment:
#   COMPARE_DEF      routed layout
#   COMPARE_WIRES    extract | placement | global_routing | a SPEF file
#   COMPARE_RULES    extraction rules for 'extract'
#   COMPARE_NETS     file of net names, one a line; else the longest nets
#   COMPARE_COUNT    how many of the longest nets (default 80)
#   COMPARE_SPAN     least span in um of a chosen net (default 500)
#   COMPARE_OUTPUT   table to write

source flow/config.tcl
set_thread_count $flow::threads

foreach lib $kit::slow_libs {
    read_liberty $lib
}
read_lef $kit::tech_lef
read_lef $kit::cell_lef
read_lef $kit::sram_lef
read_def $::env(COMPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::free_test_ports 1
read_sdc constraints/${flow::top}_${flow::main_mode}.sdc
set_propagated_clock [all_clocks]

# wires: the kit's layer values at the slow corner's capacitance, as the
# flow's estimates take them, or extraction, or a given SPEF
set wires $::env(COMPARE_WIRES)
proc scaled_wire_values {} {
    set channel [open $kit::wire_rc]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
        set at [lsearch -exact $line -capacitance]
        if {$at >= 0} {
            lset line [expr {$at + 1}] [expr {[lindex $line [expr {$at + 1}]] * 1.12}]
        }
        set at [lsearch -exact $line -via]
        if {$at >= 0} {
            set layer [lindex $line [expr {$at + 1}]]
            set at [lsearch -exact $line -resistance]
            lset line [expr {$at + 1}] [expr {[dict get $kit::cut_resistance $layer] / 1000.0}]
        }
        {*}$line
    }
}
switch -- $wires {
    placement -
    global_routing {
        scaled_wire_values
        estimate_parasitics -$wires
    }
    extract {
        dict for {layer ohms} $kit::cut_resistance {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file $::env(COMPARE_RULES)
    }
    default {
        read_spef $wires
    }
}

# nets to read
proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc span {net} {
    set bounds [$net getTermBBox]
    expr {([$bounds dx] + [$bounds dy]) / double($::dbu)}
}
if {[info exists ::env(COMPARE_NETS)] && $::env(COMPARE_NETS) ne ""} {
    set channel [open $::env(COMPARE_NETS)]
    set names [lmap line [split [read $channel] \n] {string trim $line}]
    close $channel
    set nets {}
    foreach name $names {
        if {$name eq "" || [string index $name 0] eq "#"} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "timer_compare: no net $name in $::env(COMPARE_DEF)"
        }
        lappend nets $net
    }
} else {
    set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 80}]
    set least [expr {[info exists ::env(COMPARE_SPAN)] ? $::env(COMPARE_SPAN) : 500.0}]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [output_iterm $net]
        if {$driver eq "NULL"} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        set length [span $net]
        if {$length < $least} continue
        lappend found [list $length $net]
    }
    set nets [lmap item [lrange [lsort -real -decreasing -index 0 $found] 0 [expr {$count - 1}]] {lindex $item 1}]
}
if {[llength $nets] == 0} {
    error "timer_compare: no nets to read"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc worst_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}
}
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    expr {[$path arrival] * 1e9}
}

# arrivals are searched before they are read
report_worst_slack -max -digits 3

set channel [open $::env(COMPARE_OUTPUT) w]
puts $channel "net\tdriver\tmaster\tloads\tspan_um\tdriver_slew_ns\tload_slew_ns\twire_delay_ns\tnet_cap_pf"
foreach net $nets {
    set driver [output_iterm $net]
    set driver_pin [get_pins [pin_name $driver]]
    set driver_slew [worst_slew $driver_pin]
    set driver_arrival [arrival $driver_pin]
    set load_slew 0.0
    set wire_delay ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        incr loads
        set pin [get_pins [pin_name $iterm]]
        set load_slew [expr {max($load_slew, [worst_slew $pin])}]
        set load_arrival [arrival $pin]
        if {$driver_arrival ne "" && $load_arrival ne ""} {
            set delay [expr {$load_arrival - $driver_arrival}]
            if {$wire_delay eq "" || $delay > $wire_delay} {
                set wire_delay $delay
            }
        }
    }
    set capacitance [expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e12}]
    puts $channel [format "%s\t%s\t%s\t%d\t%.1f\t%.4f\t%.4f\t%s\t%.4f" [$net getName] [pin_name $driver] \
        [[[$driver getInst] getMaster] getName] $loads [span $net] $driver_slew $load_slew \
        [expr {$wire_delay eq "" ? "-" : [format %.4f $wire_delay]}] $capacitance]
}
close $channel
puts "timer_compare: [llength $nets] nets to $::env(COMPARE_OUTPUT)"
