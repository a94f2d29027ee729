# ------------------------------------------------------------------
# views.tcl: hand-off views of the final layout, one corner a session
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $flow::threads

# A session holds one corner, so each timing view gets its own delays.
set corner $::env(FLOW_CORNER)
set output $::env(FLOW_OUTPUT)
foreach lib [set kit::${corner}_libs] {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/${flow::top}_$flow::main_mode.sdc

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's extraction rules have one set, so both corners share the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit::extraction_rules

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_timing_model -library_name ${flow::top}_$corner $output/$flow::top.$corner.lib
if {$corner eq "slow"} {
    write_spef $output/$flow::top.spef
    write_abstract_lef -bloat_occupied_layers $output/$flow::top.lef
    write_verilog $output/$flow::top.v
    write_sdc -no_timestamp $output/$flow::top.sdc
}
