# ------------------------------------------------------------------
# hts_top_shift.sdc: scan-shift constraints of hts_top
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode settings
# ------------------------------------------------------------------

set clk_period         40.0
set reg_clk_period     40.0
set test_value         1

# Every port takes 30% of the shift period each way.
set lane_input_delay   [expr {0.30 * $clk_period}]
set lane_output_delay  [expr {0.30 * $clk_period}]
set register_delay     [expr {0.30 * $reg_clk_period}]
set other_input_delay  [expr {0.30 * $clk_period}]
set other_output_delay [expr {0.30 * $clk_period}]

source constraints/hts_top_common.sdc
