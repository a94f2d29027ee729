# ------------------------------------------------------------------
# hts_top.toml: sign-off configuration of the base revision
# ------------------------------------------------------------------

include = ["signoff/hts_top.limits.toml", "signoff/hts_top.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/hts_top/synth.v"
def   = "build/hts_top/final.def"
gds   = "build/hts_top/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hts_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hts_top_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
