# ------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of hts_top at the slow corner
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $flow::threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The cells' library comes first, since it sets the units, and the SRAM's last.
foreach lib $kit::slow_libs {
    read_liberty $lib
}
read_lef $kit::tech_lef
read_lef $kit::cell_lef
read_lef $kit::sram_lef
set_dont_use $synth::dont_use
set_tie_cells -low $kit::tie_low -high $kit::tie_high -per_port

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Registers keep their names and polarity, and none is dropped or joined for
# being constant or equal from reset on, so that sign-off's RTL check and
# the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------

set sources {}
set folders {}
set channel [open $synth::files]
foreach line [split [read $channel] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
            lappend folders -include $folder
        } elseif {![string match {[-+]*} $word]} {
            lappend sources $word
        }
    }
}
close $channel
read_rtl -top $flow::top {*}$folders {*}$sources
read_sdc -read_dir /opt/signoff $synth::sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages [file rootname $::env(FLOW_OUTPUT)]_stages
report_results
report_cell_usage > [file rootname $::env(FLOW_OUTPUT)].stat
write_netlist $::env(FLOW_OUTPUT)
