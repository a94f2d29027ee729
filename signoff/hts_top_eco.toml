# ------------------------------------------------------------------
# hts_top_eco.toml: sign-off configuration of the ECO revision
# ------------------------------------------------------------------

include  = ["signoff/hts_top.limits.toml"]
design   = "eco/design.json"
patience = 4

# The design names the patched copy under build/eco/src, which make eco-src
# writes from rtl/, tb/ and the patch in eco/.

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The draw of mutants holds the narrow clamp but not its select, so these
# faults name the select. Each damages the patched copy that make eco-src
# writes, and the run of the bench that covers it must fail.
[[fault]]
name  = "select_clear"
build = "patch -d build/eco/src -p1 --fuzz=0 < eco/faults/select_clear.patch"
fails = "bench:run/test=eco_tables,saturate=1"

[[fault]]
name  = "select_set"
build = "patch -d build/eco/src -p1 --fuzz=0 < eco/faults/select_set.patch"
fails = "bench:run/test=eco_tables,saturate=0"

[[fault]]
name  = "late_switch"
build = "patch -d build/eco/src -p1 --fuzz=0 < eco/faults/late_switch.patch"
fails = "bench:run/test=eco_switch"

[[fault]]
name  = "read_back"
build = "patch -d build/eco/src -p1 --fuzz=0 < eco/faults/read_back.patch"
fails = "bench:run/test=regport"
