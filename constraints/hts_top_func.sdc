# ------------------------------------------------------------------
# hts_top_func.sdc: functional-mode constraints of hts_top
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode settings
# ------------------------------------------------------------------

# The core clock's period is the speed grade's, which make and each
# sign-off configuration set.
set clk_period         $::env(CORE_CLOCK_PERIOD)
set reg_clk_period     20.0
set test_value         0

set lane_input_delay   3.1
set lane_output_delay  3.5
set register_delay     9.0
set other_input_delay  3.1
set other_output_delay 3.5

source constraints/hts_top_common.sdc

# ------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------

# The scan input of each chain head is deselected while scan_en is 0, so the
# functional mode times no setup from scan_in. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
