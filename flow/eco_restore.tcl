# ------------------------------------------------------------------
# eco_restore.tcl: the ECO layout with the base revision's clock wiring
# ------------------------------------------------------------------

# FLOW_INPUT is the ECO stage's routed DEF in which scripts/
# restore_clock_wiring.py has put back the base revision's wiring of every
# clock net that the router moved to make way for the new nets
# (ECO_RESTORED lists them). The detailed router keeps wiring read from a
# file where it lies, so the clock tree's wiring stays as the base
# revision has it, and only the signal nets that now touch a restored wire
# are routed again, round it, in rounds. FLOW_OUTPUT is the ECO revision's
# final database.

set ::corners {slow fast}
set ::clock_tree_built 1

# As in the ECO stage, the store registers' margin belongs to the base
# revision's flow, and the ECO's own paths need only be met.
set ::store_margin 0.0

# flow/open.tcl reads a netlist by read_verilog and link_design; here the
# design comes from the DEF, wiring and all.
rename read_verilog eco_read_verilog
rename link_design eco_link_design
proc read_verilog {file} { read_def $file }
proc link_design {top} {}
source flow/open.tcl
rename read_verilog {}
rename link_design {}
rename eco_read_verilog read_verilog
rename eco_link_design link_design
source flow/scan_chains.tcl
set_routing_layers -signal $layout::signal_layers -clock $layout::clock_layers

namespace eval restore {
    # Rounds of routing the signal nets that touch a violation
    variable rounds 4
}

set output [file rootname $::env(FLOW_OUTPUT)]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports

set channel [open $::env(ECO_RESTORED)]
set restored [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
puts "restore: [llength $restored] clock nets with the base revision's wiring"

# Signal nets named in the router's violations. A violation between two
# clock nets, or with a supply net alone, can't be mended here, and stays
# in the count at the end.
proc restore::signal_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![string match "*srcs:*" $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$::block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
            if {[string match *clock* $name]} continue
            set clock 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK}} {
                    set clock 1
                }
            }
            if {!$clock} {
                dict set nets $name 1
            }
        }
    }
    close $channel
    return [dict keys $nets]
}

lassign [split $layout::signal_layers -] bottom top
proc restore::route {report} {
    lassign [split $layout::signal_layers -] bottom top
    detailed_route \
        -output_drc           $report \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -or_seed              $flow::seed \
        -verbose              1
    return [detailed_route_num_drvs]
}

# Every clock net is dont_touch, the restored ones among them.
set held 0
set special_nets {}
foreach net [$block getNets] {
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match *clock* [$net getName]]}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK}} {
            set clock 1
        }
    }
    if {$clock} {
        $net setDoNotTouch 1
        $net setSpecial
        lappend special_nets $net
        incr held
    }
}
puts "restore: $held clock nets dont_touch"

detailed_route -check_only -output_drc $reports/eco_restore_0.rpt
set violations [detailed_route_num_drvs]
puts "restore: $violations violations with the base clock wiring"
set rerouted {}
set routed_globally 0
for {set round 1} {$round <= $restore::rounds && $violations > 0} {incr round} {
    set nets [restore::signal_nets $reports/eco_restore_[expr {$round - 1}].rpt]
    puts "restore: round $round, [llength $nets] signal nets to route again: [join [lrange $nets 0 9] { }]"
    if {[llength $nets] == 0} break
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    if {!$routed_globally} {
        foreach {layer adjustment} $route::adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_report_file $reports/eco_restore_congestion.rpt
        set routed_globally 1
    } else {
        global_route -start_incremental
        global_route -end_incremental
    }
    set violations [restore::route $reports/eco_restore_$round.rpt]
    puts "restore: round $round, $violations violations"
}
puts "restore: [llength [lsort -unique $rerouted]] signal nets routed again"
puts "router violations: $violations"
foreach net $special_nets {
    $net clearSpecial
}

check_antennas -report_file $reports/eco_antennas.rpt
drt::check_drc -output_file $reports/eco_drc.rpt
check_placement

write_db $::env(FLOW_OUTPUT)
write_def $output.def
write_verilog $output.v
# The chains as they now run, for the scan shift simulation; the domains
# are those of the base revision's stitch log (ECO_SCAN_REPORT).
scan_chains::report $block $::env(ECO_SCAN_REPORT) $reports/eco_scan_chains.rpt

extract_corners $output
puts "ECO revision:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -digits 3 -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 -format end
report_checks -path_delay min -digits 3 -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 -format end
