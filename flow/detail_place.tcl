# ------------------------------------------------------------------
# detail_place.tcl: repair, legal placement and placed timing
# ------------------------------------------------------------------

source flow/open.tcl

# Every port that switches gets a buffer. The stitched chains and scan_en
# add long nets and wide fanout, which repair buffers before the cells are
# made legal.
estimate_parasitics -placement
buffer_ports
repair_design

# The legalizer takes a partial blockage for a hard one and would empty the
# pin channels, so their density limits, which global placement has kept,
# become soft blockages from here on.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}
hold_fences
detailed_placement
report_fences

# setup repair under ideal clocks, then legal again
estimate_parasitics -placement
repair_timing -setup
hold_fences
detailed_placement
improve_placement -random_seed $flow::seed
check_placement
report_fences

report_design_area
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
