# ------------------------------------------------------------------
# Makefile: build of hts_top from RTL to GDS
# ------------------------------------------------------------------

include tools/tools.mk

top     := hts_top
results ?= build/$(top)
work    ?= build/flow
stamps  := $(work)/stamps
logs    := $(work)/logs

# The kit's SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, which
# no driver meets, so the run-time copy states the 64 fF that is meant.
sram    := RM_IHPSG13_1P_512x64_c2_bm_bist
views   := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,build/flow/kit/$(sram)_$(corner).lib)

# The kit's extraction rules are nominal. Routed layouts are extracted at
# the slow corner with their capacitance times 1.12 and at the fast corner
# times 0.88, from run-time copies (flow/extract.tcl).
kit_rules := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
rules     := build/flow/kit/rcx_max.rules build/flow/kit/rcx_min.rules
views     += $(rules)

# Every stage also reads the libraries and the constraints. Settings count
# by the namespaces of flow/config.tcl that each stage names.
common  := flow/open.tcl flow/extract.tcl flow/stamp.tcl $(LAYOUT_HOOKS) constraints/$(top)_common.sdc constraints/$(top)_func.sdc $(views)
spaces  := flow kit layout

stamp    = tclsh flow/stamp.tcl

.PHONY: all synth floorplan place cts route repair final gds signoff congestion check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:
all: gds

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

synth:     $(results)/1_synth.v
floorplan: $(results)/2_3_grid.odb $(results)/floorplan.png
place:     $(results)/3_3_place.odb $(results)/floorplan.png $(results)/place.png \
           $(results)/reports/3_3_place_func.rpt $(results)/reports/3_3_place_shift.rpt
cts:       $(results)/4_cts.odb $(results)/reports/4_cts_clock.rpt \
           $(results)/reports/4_cts_func.rpt $(results)/reports/4_cts_shift.rpt
route:     $(results)/5_2_route.odb $(results)/congestion.png $(results)/reports/5_2_sram_pins.rpt
repair:    $(results)/5_3_repair.odb $(results)/reports/5_3_markers.rpt
final:     $(results)/final.odb $(results)/reports/final_clock.rpt \
           $(results)/reports/final_func.rpt $(results)/reports/final_shift.rpt
gds:       $(results)/final.gds doc/images/layout.png

# stage: name, settings, input, output, script
# A stage is redone when the stamp of its settings and inputs changes. Its
# input is built first, but its date is not compared.
define stage
$(stamps)/$(1).sum: FORCE | $(3) $(views)
	@$(stamp) $$@ "$(spaces) $(2)" $(3) $(5) $(common)

$(4): $(stamps)/$(1).sum
	@mkdir -p $(logs)
	FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) $(PLACE_ROUTE) $(5) > $(logs)/$(1).log 2>&1 \
	    || { tail -20 $(logs)/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,floorplan route scan,$(results)/1_synth.v,$(results)/2_1_floorplan.odb,flow/floorplan.tcl))
$(eval $(call stage,scan_swap,scan,$(results)/2_1_floorplan.odb,$(results)/2_2_scan.odb,flow/scan_swap.tcl))
$(eval $(call stage,grid,grid,$(results)/2_2_scan.odb,$(results)/2_3_grid.odb,flow/grid.tcl))
$(eval $(call stage,global_place,place route,$(results)/2_3_grid.odb,$(results)/3_1_global.odb,flow/global_place.tcl))
$(eval $(call stage,scan_stitch,scan,$(results)/3_1_global.odb,$(results)/3_2_stitch.odb,flow/scan_stitch.tcl))
$(eval $(call stage,detail_place,place,$(results)/3_2_stitch.odb,$(results)/3_3_place.odb,flow/detail_place.tcl))
$(eval $(call stage,cts,cts,$(results)/3_3_place.odb,$(results)/4_cts.odb,flow/cts.tcl))
$(eval $(call stage,global_route,route,$(results)/4_cts.odb,$(results)/5_1_global_route.odb,flow/global_route.tcl))
$(eval $(call stage,detail_route,route,$(results)/5_1_global_route.odb,$(results)/5_2_route.odb,flow/detail_route.tcl))
$(eval $(call stage,repair,route repair,$(results)/5_2_route.odb,$(results)/5_3_repair.odb,flow/repair.tcl))
$(eval $(call stage,final,route,$(results)/5_3_repair.odb,$(results)/final.odb,flow/final.tcl))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(stamps)/synth.sum: FORCE | $(views)
	@$(stamp) $@ "flow kit synth" tools/synth.tcl tools/tools.mk $(common) @rtl/files.f

$(results)/1_synth.v: $(stamps)/synth.sum
	@mkdir -p $(logs) $(results)
	FLOW_OUTPUT=$@ $(SYNTHESIS) > $(logs)/synth.log 2>&1 || { tail -20 $(logs)/synth.log; exit 1; }

# ------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------

build/flow/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@
	@grep -q 'max_capacitance : 0.064' $@ || { rm -f $@; echo "$@: the limit to mend was not found"; exit 1; }

build/flow/kit/rcx_max.rules: $(kit_rules) scripts/scale_rules.py
	@mkdir -p $(@D)
	python3 scripts/scale_rules.py --rules $< --factor 1.12 --output $@

build/flow/kit/rcx_min.rules: $(kit_rules) scripts/scale_rules.py
	@mkdir -p $(@D)
	python3 scripts/scale_rules.py --rules $< --factor 0.88 --output $@

# ------------------------------------------------------------------
# Pictures, reports and checks
# ------------------------------------------------------------------

# picture: name, layout
define picture
$(stamps)/$(1).png.sum: FORCE | $(2:.def=.odb)
	@$(stamp) $$@ "kit" flow/picture.tcl $(2)

$(results)/$(1).png: $(stamps)/$(1).png.sum
	FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ $(PICTURE) flow/picture.tcl > $(logs)/$(1).png.log 2>&1 \
	    || { tail -20 $(logs)/$(1).png.log; exit 1; }
endef

$(eval $(call picture,floorplan,$(results)/2_3_grid.def))
$(eval $(call picture,place,$(results)/3_3_place.def))

# Overflow of the last global route over the layout. The global-route
# stage leaves its DEF and congestion report also when it stops on
# overflow, so `make congestion` draws them then too.
congestion: $(results)/5_1_global_route.def $(results)/reports/5_1_congestion.rpt
	python3 scripts/congestion_map.py --def $(results)/5_1_global_route.def \
	    --report $(results)/reports/5_1_congestion.rpt --output $(results)/congestion.png

$(results)/congestion.png: $(results)/5_1_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(results)/5_1_global_route.def \
	    --report $(results)/reports/5_1_congestion.rpt --output $@

# report: checkpoint, mode, clock tree built, parasitics
define report
$(stamps)/$(1)_$(2).rpt.sum: FORCE | $(results)/$(1).odb $(views)
	@$(stamp) $$@ "flow kit" flow/report.tcl $(results)/$(1).odb $(views) \
	    constraints/$(top)_common.sdc constraints/$(top)_$(2).sdc

$(results)/reports/$(1)_$(2).rpt: $(stamps)/$(1)_$(2).rpt.sum
	@mkdir -p $(results)/reports
	FLOW_INPUT=$(results)/$(1).odb FLOW_MODE=$(2) FLOW_TREE=$(3) FLOW_PARASITICS=$(4) \
	    $(PLACE_ROUTE) flow/report.tcl > $$@ 2>&1 || { tail -20 $$@; exit 1; }
endef

$(foreach mode,func shift,$(eval $(call report,3_3_place,$(mode),0,placement)))
$(foreach mode,func shift,$(eval $(call report,4_cts,$(mode),1,placement)))
$(foreach mode,func shift,$(eval $(call report,final,$(mode),1,extracted)))

# Insertion delay at every sink against the limit of the specification,
# skew, and the leaves of every clock gate. CLOCK_LIMIT=2.0 shows it fail.
CLOCK_LIMIT ?= 3.0

# clock report: checkpoint, parasitics
define clock_report
$(results)/reports/$(1)_clock.rpt: $(results)/$(1).odb scripts/clock_report.tcl
	@mkdir -p $(results)/reports
	FLOW_INPUT=$(results)/$(1).odb CLOCK_LIMIT=$(CLOCK_LIMIT) CLOCK_PARASITICS=$(2) \
	    CLOCK_SINKS=$(results)/reports/$(1)_clock_sinks.rpt \
	    $(PLACE_ROUTE) scripts/clock_report.tcl > $$@.log 2>&1 \
	    || { grep -v '^ ' $$@.log | tail -20; exit 1; }
	mv $$@.log $$@
endef

$(eval $(call clock_report,4_cts,placement))
$(eval $(call clock_report,final,extracted))

# router markers at the SRAM pins, none allowed
$(results)/reports/5_2_sram_pins.rpt: $(results)/5_2_route.odb scripts/sram_pin_violations.py
	python3 scripts/sram_pin_violations.py --def $(results)/5_2_route.def \
	    --lef $(kit_lef)/$(sram).lef --markers $(results)/reports/5_2_route_drc.rpt > $@.log \
	    || { cat $@.log; exit 1; }
	mv $@.log $@

# router markers of the routed repair's layout, none allowed anywhere
$(results)/reports/5_3_markers.rpt: $(results)/5_3_repair.odb scripts/sram_pin_violations.py
	python3 scripts/sram_pin_violations.py --any --def $(results)/5_3_repair.def \
	    --lef $(kit_lef)/$(sram).lef --markers $(results)/reports/5_3_repair_drc.rpt > $@.log \
	    || { cat $@.log; exit 1; }
	mv $@.log $@

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

kit_lef := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
kit_gds := $(FLOW_HOME)/platforms/ihp-sg13g2/gds

$(results)/final.gds: $(results)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(results)/final.def \
	    --lef $(kit_lef)/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell.lef $(kit_lef)/$(sram).lef \
	    --gds $(kit_gds)/sg13g2_stdcell.gds $(kit_gds)/$(sram).gds \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --output $@ > $(logs)/gds.log 2>&1 \
	    || { tail -20 $(logs)/gds.log; exit 1; }

# The layout picture of the README is generated from the GDS.
doc/images/layout.png: $(results)/final.gds scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_picture.py --gds $< --lyp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    --output $@ > $(logs)/layout.png.log 2>&1 || { tail -20 $(logs)/layout.png.log; exit 1; }

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# every stage from a clean build, then the sign-off command on the result
signoff:
	$(MAKE) clean-flow
	$(MAKE) gds
	signoff run signoff/$(top).toml

check-floorplan: $(results)/3_3_place.odb
	python3 scripts/check_floorplan.py $(results)/3_3_place.def

clean-flow:
	rm -rf $(results) $(stamps) $(logs)

FORCE:

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

include tests/checks.mk
include eco/eco.mk

# ------------------------------------------------------------------
# Supply feed points for sign-off
# ------------------------------------------------------------------

# The committed points must match the grid as built.
.PHONY: power-sources
power-sources: $(results)/2_3_grid.odb
	python3 scripts/power_sources.py $(results)/2_3_grid.def $(results)/hts_top.power.toml
	diff -q signoff/hts_top.power.toml $(results)/hts_top.power.toml

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# GDS, abstract LEF, netlist, SPEF and SDC, and a timing view for each
# corner, written in a session of its own.
handoff := $(results)/handoff
.PHONY: handoff
handoff: $(results)/final.gds $(handoff)/$(top).slow.lib $(handoff)/$(top).fast.lib

$(handoff)/$(top).%.lib: $(results)/final.odb flow/views.tcl
	@mkdir -p $(handoff)
	FLOW_CORNER=$* FLOW_INPUT=$(results)/final.odb FLOW_OUTPUT=$(handoff) $(PLACE_ROUTE) flow/views.tcl \
	    > $(handoff)/$*.log 2>&1 || { tail -20 $(handoff)/$*.log; exit 1; }
