# ------------------------------------------------------------------
# hts_top.toml: sign-off configuration of the base revision
# ------------------------------------------------------------------

include = "signoff/hts_top.limits.toml"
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
from   = ["u_regport.*"]
reason = "request, acknowledge and in-reset levels of the register port"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
