# ------------------------------------------------------------------
# grid.tcl: power grid of hts_top and its SRAMs
# ------------------------------------------------------------------

source flow/open.tcl

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Metal1 rails reach the TopMetal1 straps through stacked vias. Metal5 is
# left to signals over the cell rows, because a horizontal strap there would
# cover the rails of both nets and block their stacks (a pdngen run with such
# straps left rails under them unconnected, PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $grid::rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid::top_width \
    -pitch $grid::top_pitch -offset $grid::top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# Metal5 straps cross every Metal4 supply pin of each SRAM. Their pitch
# puts a VDD strap over the short periphery pins of VDD! as well.
define_pdn_grid -name sram -macro -cells $kit::sram -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $grid::sram_width \
    -pitch $grid::sram_pitch -offset $grid::sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
