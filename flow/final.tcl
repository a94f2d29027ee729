# ------------------------------------------------------------------
# final.tcl: checks, final views and extracted timing of hts_top
# ------------------------------------------------------------------

set ::corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set output [file rootname $::env(FLOW_OUTPUT)]

check_placement
check_antennas
report_design_area

# The netlist's readers refuse a cell and a net of one name.
set clashes [lmap inst [$block getInsts] {
    if {[$block findNet [$inst getName]] eq "NULL"} continue
    $inst getName
}]
if {[llength $clashes]} {
    error "final: [llength $clashes] cells share their names with nets, such as [lindex $clashes 0]"
}

# Extraction drops the router's patches, so every view is written first.
write_db $::env(FLOW_OUTPUT)
write_def $output.def
write_verilog $output.v

# The timer takes the extracted wires of each corner from its SPEF
# (flow/extract.tcl).
extract_corners $output
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
