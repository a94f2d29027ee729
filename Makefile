# ------------------------------------------------------------------
# Makefile: build of hts_top from RTL to placed layout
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
views   := build/flow/kit/$(sram)_slow_1p08V_125C.lib

# Every stage also reads the libraries and the constraints. Settings count
# by the namespaces of flow/config.tcl that each stage names.
common  := flow/open.tcl flow/stamp.tcl constraints/$(top)_common.sdc constraints/$(top)_func.sdc $(views)
spaces  := flow kit layout

stamp    = tclsh flow/stamp.tcl

.PHONY: all synth floorplan place check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:
all: place

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

synth:     $(results)/1_synth.v
floorplan: $(results)/2_3_grid.odb $(results)/floorplan.png
place:     $(results)/3_3_place.odb $(results)/floorplan.png $(results)/place.png \
           $(results)/reports/3_3_place_func.rpt $(results)/reports/3_3_place_shift.rpt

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

# report: checkpoint, mode
define report
$(stamps)/$(1)_$(2).rpt.sum: FORCE | $(results)/$(1).odb $(views)
	@$(stamp) $$@ "flow kit" flow/report.tcl $(results)/$(1).odb $(views) \
	    constraints/$(top)_common.sdc constraints/$(top)_$(2).sdc

$(results)/reports/$(1)_$(2).rpt: $(stamps)/$(1)_$(2).rpt.sum
	@mkdir -p $(results)/reports
	FLOW_INPUT=$(results)/$(1).odb FLOW_MODE=$(2) $(PLACE_ROUTE) flow/report.tcl > $$@ 2>&1 \
	    || { tail -20 $$@; exit 1; }
endef

$(foreach mode,func shift,$(eval $(call report,3_3_place,$(mode))))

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

# ------------------------------------------------------------------
# Supply feed points for sign-off
# ------------------------------------------------------------------

# The committed points must match the grid as built.
.PHONY: power-sources
power-sources: $(results)/2_3_grid.odb
	python3 scripts/power_sources.py $(results)/2_3_grid.def $(results)/hts_top.power.toml
	diff -q signoff/hts_top.power.toml $(results)/hts_top.power.toml
