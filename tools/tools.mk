# ------------------------------------------------------------------
# tools.mk: commands of the tools that run each stage
# ------------------------------------------------------------------

# synthesis: gatesyn, by its own Tcl script
SYNTHESIS = gatesyn tools/synth.tcl

# floorplan, grid, scan, placement and later stages: laypnr on OpenROAD Tcl,
# with laypnr's own settings and routed repair in the flow's hooks
LAYOUT_HOOKS = tools/layout.tcl
PLACE_ROUTE = FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -no_init -exit

# pictures: OpenROAD's viewer without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# equivalence of a layout netlist with the RTL: eqcheck, with gatesyn's reference
EQUIVALENCE = bash tools/equiv.sh
