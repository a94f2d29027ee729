# ------------------------------------------------------------------
# views.tcl: timing view of a routed layout at one corner
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $handoff::threads

# A session holds one corner, since with both loaded the fast view took the
# slow corner's least clock periods. The layout's SPEF of that corner lies
# beside it (flow/extract.tcl).
set corner $::env(FLOW_CORNER)
set input  $::env(FLOW_INPUT)
foreach lib [set kit::${corner}_libs] {
    read_liberty $lib
}
read_db $input
read_spef [file rootname $input]_$corner.spef

# The view leaves the input drivers out (::timing_view), because a driver
# would be counted into every arc that the chip then times again. The
# constraints in force are written beside the view for the hand-off check.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/${flow::top}_$flow::main_mode.sdc
write_sdc -no_timestamp $::env(FLOW_CONSTRAINTS)

write_timing_model -library_name ${flow::top}_$corner -cell_name $flow::top $::env(FLOW_OUTPUT)
