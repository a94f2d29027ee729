# ------------------------------------------------------------------
# hts_top_eco.toml: sign-off configuration of the ECO revision
# ------------------------------------------------------------------

include  = ["signoff/hts_top.limits.toml", "signoff/hts_top.power.toml"]
design   = "eco/design.json"
patience = 4

# The design names the patched copy under build/eco/src, which make eco-src
# writes from rtl/, tb/ and the patch in eco/. The layout is the ECO stage's
# edit of the base revision's routed layout (make eco, eco/eco.mk), and the
# synthesized netlist is that of the patched copy, from which the edit list
# is drawn.
# Both grades ship the ECO layout made on the base closed at 144 MHz (make
# GRADE=144), which this configuration signs off at 128 MHz. -D eco=eco
# -D layout=hts_top signs off those that make GRADE=128 builds instead.
[vars]
layout = "hts_top_144"
eco    = "eco_144"

[files]
synth = "build/$eco/hts_top/1_synth.v"
def   = "build/$eco/hts_top/final.def"
gds   = "build/$eco/hts_top/final.gds"

# ------------------------------------------------------------------
# Frozen: the base revision's routed layout
# ------------------------------------------------------------------

# The ECO revision is the base revision's routed layout with the change's
# cells added in free sites. Pins, their order, the outline and the clock
# tree stay as they are. Cells in place are not kept by place: the ECO's
# legalization may shift a cell in place to the nearest free site. Those
# moves count against the 400 below, and make eco-checks lists every cell
# moved, the SRAMs among them (they are FIXED and have never moved).
[frozen]
start  = "build/$layout/final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_regfile.saturate_q$_DFFE_PP0P_"]
reason = "u_regfile.saturate_q is the new control flop of CTRL.SATURATE, the one sink that the change adds to the clock tree, on the leaf of its sibling u_regfile.run_q"

# The change's own goals: the cells it adds, resizes (a resized cell is a
# replaced one) and moves, at most 400 in all (make eco-checks counts each
# cell once; the sum below counts a cell both resized and moved twice).
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 400

[[goal]]
figure = "eco_cells_added_and_moved"
value  = "cells_added + cells_moved"
max    = 400

[[goal]]
figure = "eco_cells_disturbed"
value  = "cells_added + cells_resized + cells_moved"
max    = 400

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

# As for the base revision: the kit's extra rules run on one core each and
# took over two hours on this die.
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
