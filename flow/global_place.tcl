# ------------------------------------------------------------------
# global_place.tcl: timing-driven global placement of hts_top
# ------------------------------------------------------------------

source flow/open.tcl

foreach {layer adjustment} $route::adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven \
    -density     $place::density \
    -overflow    $place::overflow \
    -random_seed $flow::seed

write_db $::env(FLOW_OUTPUT)
