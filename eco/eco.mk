# ------------------------------------------------------------------
# eco.mk: patched copy of the RTL and bench of the ECO revision
# ------------------------------------------------------------------

eco_patch  := eco/hts_top_eco.patch
eco_src    := build/eco/src
eco_stage  := build/eco/stage

# The patched copy serves both speed grades, and each grade's ECO layout
# has a folder of its own.
eco_root   := build/eco$(grade)
eco_inputs := $(eco_patch) $(sort $(shell find rtl tb -type f))

.PHONY: eco-src
eco-src: $(eco_src)/files.f

# The stamp holds the sums of the patch and of every file copied, and is
# rewritten only when one of them changes, so the copy is redone for a
# change of content and never for a date alone.
build/eco/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A hunk that does not apply exactly, at any offset, stops the build and
# leaves no copy behind.
$(eco_src)/files.f: build/eco/src.sum
	rm -rf $(eco_stage) $(eco_src)
	mkdir -p $(eco_stage)
	cp -r rtl tb $(eco_stage)/
	patch -d $(eco_stage) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(eco_patch) \
	    || { rm -rf $(eco_stage); echo "eco: $(eco_patch) does not apply to rtl/ and tb/"; exit 1; }
	sed 's|^rtl/|$(eco_src)/rtl/|' $(eco_stage)/rtl/files.f > $(eco_stage)/files.f
	mv $(eco_stage) $(eco_src)

# ------------------------------------------------------------------
# ECO stage on the base revision's routed layout
# ------------------------------------------------------------------

# The patched RTL is synthesized by the flow's own synthesis script,
# scripts/eco_diff.py writes the edit list (the changed registers' cones,
# matched by register names), and flow/eco.tcl applies it to the base
# revision's routed database. make eco builds the base layout first.
eco_results := $(eco_root)/hts_top
eco_lib     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco
eco: $(eco_results)/final.odb

$(eco_results)/1_synth.v: $(eco_src)/files.f tools/synth.tcl flow/config.tcl | $(views)
	@mkdir -p $(@D) $(eco_root)/logs
	SYNTH_FILES=$(eco_src)/files.f FLOW_OUTPUT=$@ $(SYNTHESIS) > $(eco_root)/logs/synth.log 2>&1 \
	    || { tail -20 $(eco_root)/logs/synth.log; exit 1; }

$(eco_root)/edit.tcl: $(eco_results)/1_synth.v $(results)/final.odb scripts/eco_diff.py
	python3 scripts/eco_diff.py --liberty $(eco_lib) --base $(results)/1_synth.v \
	    --eco $(eco_results)/1_synth.v --layout $(results)/final.v --output $@

# The base layout's clock wiring on Metal1 and Metal2, which new cells keep
# off while they are legalized.
$(eco_root)/clock_keepout.txt: $(results)/final.odb scripts/clock_keepout.py scripts/clock_wiring.py
	@mkdir -p $(@D)
	python3 scripts/clock_keepout.py --def $(results)/final.def --output $@

$(eco_results)/routed.odb: $(eco_root)/edit.tcl flow/eco.tcl $(eco_root)/clock_keepout.txt $(results)/final.odb
	FLOW_INPUT=$(results)/final.odb ECO_EDIT=$(eco_root)/edit.tcl ECO_KEEPOUT=$(eco_root)/clock_keepout.txt \
	    FLOW_OUTPUT=$@ $(PLACE_ROUTE) flow/eco.tcl > $(eco_root)/logs/eco.log 2>&1 \
	    || { tail -20 $(eco_root)/logs/eco.log; exit 1; }

# Clock nets whose wiring the router moved get the base revision's wiring
# again, and the signal nets that touch it are routed round it.
$(eco_results)/final.odb: $(eco_results)/routed.odb flow/eco_restore.tcl scripts/restore_clock_wiring.py
	python3 scripts/restore_clock_wiring.py --base $(results)/final.def --eco $(eco_results)/routed.def \
	    --output $(eco_root)/restored.def --list $(eco_root)/restored.txt \
	    --grows $$(cat $(eco_results)/reports/eco_leaf.txt)
	FLOW_INPUT=$(eco_root)/restored.def ECO_RESTORED=$(eco_root)/restored.txt \
	    ECO_SCAN_REPORT=$(logs)/scan_stitch.log FLOW_OUTPUT=$@ \
	    $(PLACE_ROUTE) flow/eco_restore.tcl > $(eco_root)/logs/eco_restore.log 2>&1 \
	    || { tail -20 $(eco_root)/logs/eco_restore.log; exit 1; }
	cat $(eco_root)/logs/eco.log $(eco_root)/logs/eco_restore.log > $(eco_results)/reports/eco.rpt

# GDS and the SPEF of each corner, as for the base revision
$(eco_results)/final.gds: $(eco_results)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(eco_results)/final.def \
	    --lef $(kit_lef)/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell.lef $(kit_lef)/$(sram).lef \
	    --gds $(kit_gds)/sg13g2_stdcell.gds $(kit_gds)/$(sram).gds \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --output $@ > $(eco_root)/logs/gds.log 2>&1 \
	    || { tail -20 $(eco_root)/logs/gds.log; exit 1; }
$(eco_results)/final.def $(foreach corner,slow fast,$(eco_results)/final_$(corner).spef): $(eco_results)/final.odb

.PHONY: eco-gds
eco-gds: $(eco_results)/final.gds

# The ECO layout against the base: cells added, removed, resized and moved
# (at most 400 added and moved), and the clock nets' wiring, which only the
# leaf that the new flop joins may extend.
.PHONY: eco-checks eco-check-cases
eco-checks: $(eco_results)/final.odb
	python3 scripts/eco_count.py --base $(results)/final.def --eco $(eco_results)/final.def
	python3 scripts/clock_wiring.py --base $(results)/final.def --eco $(eco_results)/final.def \
	    --grows $$(cat $(eco_results)/reports/eco_leaf.txt)

# Both checks fail on the hand-written case tests/cases/eco_checks_*.def, whose ECO
# adds and moves three cells and moves one clock wire, and pass on its base.
eco-check-cases:
	! python3 scripts/eco_count.py --base tests/cases/eco_checks_base.def \
	    --eco tests/cases/eco_checks_eco.def --limit 2
	! python3 scripts/clock_wiring.py --base tests/cases/eco_checks_base.def --eco tests/cases/eco_checks_eco.def
	python3 scripts/eco_count.py --base tests/cases/eco_checks_base.def --eco tests/cases/eco_checks_base.def --limit 0
	python3 scripts/clock_wiring.py --base tests/cases/eco_checks_base.def --eco tests/cases/eco_checks_base.def

# The scan shift simulation through every chain of the ECO netlist, at the
# lengths that the ECO stage walks from the ports.
.PHONY: eco-scan eco-equiv
eco-scan: $(eco_results)/final.odb
	$(MAKE) scan-sim SCAN_LAYOUT=$(eco_results)/final.odb \
	    SCAN_REPORT=$(eco_results)/reports/eco_scan_chains.rpt dft=$(eco_root)/dft

# The ECO revision's routed netlist against its RTL, the patched copy.
eco-equiv: $(eco_results)/final.odb
	@mkdir -p $(eco_root)/equiv
	FLOW_INPUT=$(eco_results)/final.odb FLOW_OUTPUT=$(eco_root)/equiv/netlist.v $(PLACE_ROUTE) \
	    tests/scan/write_netlist.tcl > $(eco_root)/equiv/netlist.log 2>&1 \
	    || { tail -20 $(eco_root)/equiv/netlist.log; echo "EQUIV FAIL"; exit 1; }
	@mkdir -p $(eco_results)/reports
	$(EQUIVALENCE) --netlist $(eco_root)/equiv/netlist.v --stages $(eco_results)/1_synth_stages \
	    --files $(eco_src)/files.f --build $(eco_root)/equiv/proof > $(eco_results)/reports/eco_equiv.log 2>&1; \
	    status=$$?; cat $(eco_results)/reports/eco_equiv.log; exit $$status

# The proof's log, for the hand-off, is made by make eco-equiv.
$(eco_results)/reports/eco_equiv.log:
	$(MAKE) eco-equiv

# ------------------------------------------------------------------
# The project's checks on the ECO revision
# ------------------------------------------------------------------

# The clock report on the ECO layout, as on the base revision's final stage
.PHONY: eco-clock eco-xcheck eco-floorplan eco-project-checks
eco-clock: $(eco_results)/reports/final_clock.rpt
$(eco_results)/reports/final_clock.rpt: $(eco_results)/final.odb scripts/clock_report.tcl
	FLOW_INPUT=$(eco_results)/final.odb CLOCK_LIMIT=$(CLOCK_LIMIT) CLOCK_PARASITICS=extracted CLOCK_SPARE=0 \
	    CLOCK_SINKS=$(eco_results)/reports/final_clock_sinks.rpt \
	    $(PLACE_ROUTE) scripts/clock_report.tcl > $@.log 2>&1 \
	    || { grep -v '^ ' $@.log | tail -20; exit 1; }
	mv $@.log $@

# The four-state reset check on the patched RTL
eco-xcheck: $(eco_src)/files.f
	$(MAKE) xcheck XCHECK_FILES=$(eco_src)/files.f dft=$(eco_root)/dft

# The ECO revision keeps the base revision's floorplan (outline, pins and
# SRAMs, which sign-off's frozen check and make eco-checks compare), and the
# floorplan check reads a placed layout before the tree, its buffers and
# fill: it runs on the base revision's placed layout, from which both
# revisions come.
eco-floorplan: $(results)/3_3_place.odb
	python3 scripts/check_floorplan.py $(results)/3_3_place.def

# Everything make signoff runs on the ECO revision before its sign-off
eco-project-checks:
	$(MAKE) eco-checks
	$(MAKE) eco-clock
	$(MAKE) eco-floorplan
	$(MAKE) eco-scan
	$(MAKE) eco-xcheck
	$(MAKE) eco-equiv

# The picture of the ECO layout, with the cells that it adds or changes
# marked (run=NN names the run, commit= the commit that made the layout).
.PHONY: eco-picture
eco-picture: $(eco_results)/final.odb scripts/layout_picture.py scripts/layout_reader.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(eco_results)/final.def --base $(results)/final.def \
	    --lef $(kit_lef)/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell.lef $(kit_lef)/$(sram).lef \
	    $(if $(run),--run $(run)) --commit $(commit) \
	    --output $(if $(filter $(ship_grade),$(GRADE)),doc/images/layout_eco.png,$(eco_root)/layout_eco.png) > $(eco_root)/logs/layout_eco.png.log 2>&1 \
	    || { tail -20 $(eco_root)/logs/layout_eco.png.log; exit 1; }
	cat $(eco_root)/logs/layout_eco.png.log
