# ------------------------------------------------------------------
# hts_top_common.sdc: constraints of hts_top shared by every mode
# ------------------------------------------------------------------

# Periods, test values and port budgets come from the mode's own file.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# register-port clock, asynchronous to clk
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Layout steps leave both test ports free, so that repair buffers their
# nets and times the shift paths too. Every sign-off mode holds them.
if {![info exists ::free_test_ports] || !$::free_test_ports} {

    # Scan enable selects the shift path of every scan flop and opens every clock gate.
    set_case_analysis $test_value [get_ports scan_en]

    # Test mode replaces both reset synchronizer outputs by their reset pins.
    set_case_analysis $test_value [get_ports test_mode]
}

# ------------------------------------------------------------------
# Ports: drivers, loads and derates
# ------------------------------------------------------------------

# The block's timing views leave the driver out, since a timing model
# would count its delay into every arc that the chip then times again.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Port budgets against the mean clock arrival at the port registers
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# pixel input and drop-code output
set pixel_inputs [get_ports {pix_valid[*] pix_data[*]}]
set pixel_outputs [get_ports {pix_ready[*]}]
set drop_inputs [get_ports {drop_ready[*]}]
set drop_outputs [get_ports {drop_valid[*] drop_code[*]}]
set_input_delay  {*}$core_edge -max $lane_input_delay  [concat $pixel_inputs $drop_inputs]
set_input_delay  {*}$core_edge -min 0.0                [concat $pixel_inputs $drop_inputs]
set_output_delay {*}$core_edge -max $lane_output_delay [concat $pixel_outputs $drop_outputs]
set_output_delay {*}$core_edge -min 0.0                [concat $pixel_outputs $drop_outputs]

# register port
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_edge -max $register_delay $register_inputs
set_input_delay  {*}$register_edge -min 0.0             $register_inputs
set_output_delay {*}$register_edge -max $register_delay $register_outputs
set_output_delay {*}$register_edge -min 0.0             $register_outputs

# core reset and test ports
set test_inputs [get_ports {rst_n scan_en test_mode}]
set test_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend test_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend test_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max $other_input_delay  $test_inputs
set_input_delay  {*}$core_edge -min 0.0                 $test_inputs
set_output_delay {*}$core_edge -max $other_output_delay $test_outputs
set_output_delay {*}$core_edge -min 0.0                 $test_outputs

# scan chain 17, which holds the register port's flops
set_input_delay  {*}$register_edge -max $other_input_delay  [get_ports {scan_in[17]}]
set_input_delay  {*}$register_edge -min 0.0                 [get_ports {scan_in[17]}]
set_output_delay {*}$register_edge -max $other_output_delay [get_ports {scan_out[17]}]
set_output_delay {*}$register_edge -min 0.0                 [get_ports {scan_out[17]}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Both resets assert asynchronously and are released through their own
# reset synchronizer, so their paths are bounded by one period of their
# clock in place of recovery and removal checks.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------

# Request, acknowledge and in-reset levels cross through two-flop
# synchronizers, and address, write data and read data are held stable
# until the synchronized level qualifies them, so each crossing only has to
# arrive within one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------------
# Line-buffer SRAMs
# ------------------------------------------------------------------

# The SRAM's Liberty gives its outputs a capacitance limit of 6.4e-14 pF,
# which no driver meets, so they are held to the 64 fF that is meant.
set line_buffers [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set_max_capacitance 0.064 [get_pins -of_objects $line_buffers -filter "direction == output"]

# Read data go only to capture registers that load two cycles after the
# read, which an assertion in hts_linebuf proves, so the read path gets two
# core cycles for setup and keeps its hold check at the launch edge.
set_multicycle_path -setup 2 -from $line_buffers
set_multicycle_path -hold  1 -from $line_buffers
