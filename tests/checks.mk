# ------------------------------------------------------------------
# checks.mk: scan shift, four-state reset and equivalence checks
# ------------------------------------------------------------------

dft          := build/dft$(grade)

SCAN_LAYOUT  ?= $(results)/3_3_place.odb
SCAN_REPORT  ?= $(logs)/scan_stitch.log
SCAN_NETLIST ?= $(dft)/hts_top.v
XCHECK_FILES ?= rtl/files.f
XCHECK_NETLIST ?=

.PHONY: scan-sim scan-netlist xcheck

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

# The netlist is written afresh from the layout at every run, so that the
# check never starts a stage of the flow. make place builds the layout.
scan-netlist:
	@mkdir -p $(dft)
	@test -f $(SCAN_LAYOUT) || { echo "missing layout $(SCAN_LAYOUT)"; echo "SCAN FAIL"; exit 1; }
	FLOW_INPUT=$(SCAN_LAYOUT) FLOW_OUTPUT=$(dft)/hts_top.v $(PLACE_ROUTE) tests/scan/write_netlist.tcl \
	    > $(dft)/netlist.log 2>&1 || { tail -20 $(dft)/netlist.log; echo "SCAN FAIL"; exit 1; }

scan-sim: $(if $(filter $(dft)/hts_top.v,$(SCAN_NETLIST)),scan-netlist)
	bash tests/scan/run.sh --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --build $(dft)/scan

# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------

# XCHECK_NETLIST=FILE.v runs the same check on a netlist in place of the RTL.
xcheck:
	bash tests/xcheck/run.sh $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST),--design $(XCHECK_FILES)) \
	    --build $(dft)/xcheck

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

equiv         := build/equiv$(grade)

EQUIV_LAYOUT  ?= $(results)/3_3_place.odb
EQUIV_STAGES  ?= $(results)/1_synth_stages
EQUIV_NETLIST ?= $(equiv)/netlist.v

.PHONY: equiv equiv-netlist

# The last layout of the flow against the RTL, at the constants of the
# functional mode. Its netlist is written afresh at every run, and make place
# builds the layout and the synthesis stages. EQUIV_NETLIST=FILE.v proves
# that netlist in place of the layout's.
equiv-netlist:
	@mkdir -p $(equiv)
	@test -f $(EQUIV_LAYOUT) || { echo "missing layout $(EQUIV_LAYOUT)"; echo "EQUIV FAIL"; exit 1; }
	FLOW_INPUT=$(EQUIV_LAYOUT) FLOW_OUTPUT=$(equiv)/netlist.v $(PLACE_ROUTE) tests/scan/write_netlist.tcl \
	    > $(equiv)/netlist.log 2>&1 || { tail -20 $(equiv)/netlist.log; echo "EQUIV FAIL"; exit 1; }

equiv: $(if $(filter $(equiv)/netlist.v,$(EQUIV_NETLIST)),equiv-netlist)
	$(EQUIVALENCE) --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) --files rtl/files.f --build $(equiv)/proof

# ------------------------------------------------------------------
# Power breakdown and timer correlation, on hand-written cases
# ------------------------------------------------------------------

# Each script fails on its bad case and passes on its good one:
# power_breakdown.py where sign-off's clock figure is not the table's sum,
# timer_correlation.py where the flow reads a slew far under sign-off's.
.PHONY: report-check-cases
report-check-cases:
	python3 scripts/power_breakdown.py --def tests/cases/power_case.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --power tests/cases/power_case.tsv --report tests/cases/power_case_good.json
	! python3 scripts/power_breakdown.py --def tests/cases/power_case.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --power tests/cases/power_case.tsv --report tests/cases/power_case_bad.json
	python3 scripts/timer_correlation.py --flow tests/cases/timer_signoff.tsv --signoff tests/cases/timer_signoff.tsv --check
	! python3 scripts/timer_correlation.py --flow tests/cases/timer_flow.tsv --signoff tests/cases/timer_signoff.tsv --check
	python3 scripts/path_classes.py --paths tests/cases/path_classes_good.tsv --least "$(store_class)=0.45"
	! python3 scripts/path_classes.py --paths tests/cases/path_classes_bad.tsv --least "$(store_class)=0.45"

# ------------------------------------------------------------------
# Setup paths by class
# ------------------------------------------------------------------

# Every endpoint's worst setup path within PATHS_SLACK of failing, grouped
# by class and the error loop's by clock tap pair, on the placed layout, the
# tree or the routed layout (PATHS_STAGE=3_3_place, 4_cts or final).
PATHS_STAGE ?= final
PATHS_SLACK ?= 0.87
store_class := line-buffer store (stored_q)
paths_table := $(results)/reports/$(PATHS_STAGE)_paths.tsv

.PHONY: path-classes store-slack
path-classes: $(results)/$(PATHS_STAGE).odb scripts/path_paths.tcl scripts/path_classes.py
	@mkdir -p $(results)/reports
	FLOW_INPUT=$(results)/$(PATHS_STAGE).odb PATHS_SLACK=$(PATHS_SLACK) PATHS_OUTPUT=$(paths_table) \
	    PATHS_TREE=$(if $(filter 3_3_place,$(PATHS_STAGE)),0,1) \
	    PATHS_PARASITICS=$(if $(filter final,$(PATHS_STAGE)),$(results)/final_slow.spef,placement) \
	    $(PLACE_ROUTE) scripts/path_paths.tcl > $(paths_table).log 2>&1 || { tail -20 $(paths_table).log; exit 1; }
	python3 scripts/path_classes.py --paths $(paths_table) $(if $(filter 3_3_place,$(PATHS_STAGE)),,--def $(results)/$(PATHS_STAGE).def) \
	    --label "$(config), $(PATHS_STAGE)" $(PATHS_CHECK)

# The routed base of the 144 MHz grade keeps the setup slack that the flow
# holds at every line-buffer store register (repair::store_margin of
# flow/config.tcl), where the ECO puts its saturator.
store_reserve := 1.2
store-slack:
	$(MAKE) path-classes PATHS_STAGE=final PATHS_SLACK=2.5 PATHS_CHECK='--least "$(store_class)=$(store_reserve)"'
