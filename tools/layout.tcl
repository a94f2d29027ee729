# ------------------------------------------------------------------
# layout.tcl: laypnr's own settings and steps, called by the flow's hooks
# ------------------------------------------------------------------

# flow/open.tcl sources this file, which tools.mk names in FLOW_HOOKS, and
# the stages call its procedures by hook::call. The flow's scripts name
# OpenROAD's commands alone; what only laypnr has is here.

namespace eval hook {}

# ------------------------------------------------------------------
# Repair prices, in every stage
# ------------------------------------------------------------------

# The repair after the clock tree of run 10 stopped where 1% of the period
# was worth 2% of cell area (RSZ-9933), with 88% of the cells' area still
# free. The core has room, so 1% of the period is worth 10% of area. Slack
# beyond the repair's aim goes back for area and power (spend_slack): with
# it the layout of runs/018 drew 2.8 mW less and held 0.044 mm2 fewer
# cells, and kept +0.21 ns of setup slack at sign-off.
proc hook::settings {} {
    set_opt_config -area_per_period 10 -spend_slack 1

    # Repair buffers nets ahead of reset pins against crosstalk, which no
    # limit of the specification asks for. In run 31 that strung 69
    # buffers in a row on the core reset's tree, and its recovery at the
    # falling-edge line-buffer flops missed by 0.99 ns.
    set_signoff_parts -noise_cures 0

    # The flow gives constants a tie cell for each small group of loads
    # (flow/clusters.tcl), which repair keeps apart.
    set_opt_config -keep_tie_cells 1
}

# ------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------

# Rounds of repair on the extracted layout: setup, hold, slew and
# capacitance, each round routed and extracted again, and undone if it
# loses. The extraction takes the slow corner's rules.
proc hook::routed_repair {rules markers} {
    lassign [split $::layout::signal_layers -] bottom top
    repair_routed_timing \
        -rounds       $::repair::rounds \
        -setup_margin $::repair::setup_margin \
        -hold_margin  $::repair::hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args   [list -bottom_routing_layer $bottom -top_routing_layer $top \
                            -or_seed $::flow::seed -output_drc $markers]
}

# ------------------------------------------------------------------
# Clock trunk layers
# ------------------------------------------------------------------

# The trunk and H-tree keep to Metal4 and Metal5, the thickest signal
# layers, in both routers.
proc hook::clock_trunk_layers {nets} {
    set_net_routing -layers Metal4-Metal5 $nets
}

# ------------------------------------------------------------------
# ECO repair price
# ------------------------------------------------------------------

# The ECO's repair mends a few hundred new cells on paths of the base
# layout, so speed is worth any area there: 1% of the period for up to
# 100% of area.
proc hook::eco_settings {} {
    set_opt_config -area_per_period 100
}
