# ------------------------------------------------------------------
# hts_top.toml: sign-off configuration of the base revision
# ------------------------------------------------------------------

include = ["signoff/hts_top.limits.toml", "signoff/hts_top.power.toml"]
design  = "design.json"
patience = 4

# Both grades ship the layout closed at 144 MHz (make GRADE=144), which
# this configuration signs off at 128 MHz. -D layout=hts_top signs off the
# layout that make GRADE=128 builds instead.
[vars]
layout = "hts_top_144"

[files]
synth = "build/$layout/1_synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ------------------------------------------------------------------
# Goals of release 1.1
# ------------------------------------------------------------------

# Power at the locked workload and the cells' area, at most 150 mW and
# 2.37 mm2 (62% utilization, measured as release 1.0's 63.7% was).
[[goal]]
figure = "power_mw"
max    = 150

[[goal]]
figure = "cell_area_um2"
max    = 2370000

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hts_top_func.sdc"]
vars = { CORE_CLOCK_PERIOD = "7.8125" }

[[mode]]
name = "shift"
sdc  = ["constraints/hts_top_shift.sdc"]

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The kit's extra rules run on one core each and took over two hours on
# this die, beside 30 for the main rules. They are left out, as a release
# of over 10,000 cells leaves them out.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's views give A_DOUT a capacitance limit of 6.4e-14 pF, which no
# cell input meets. The constraints hold these pins to the 64 fF meant.
[[timing.macro_pin]]
name   = ["gen_lane*.u_lane.u_linebuf.gen_bank*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM view states A_DOUT max_capacitance 6.4e-14 pF, below any load; held to 64 fF by set_max_capacitance"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.port_request_q", "u_regport.core_ack_q", "u_regport.core_alive_q"]
reason = "request, acknowledge and core-alive levels of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.port_held_*"]
reason = "held write, address and data, stable while the synchronized request is 1"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.read_data_q"]
reason = "read data held by the core until the synchronized acknowledge loads them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test mode hands both resets to the tester, which holds them during shift"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in write-data bits 30 and 31, which the interface defines as ignored on writes"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
