# ------------------------------------------------------------------
# Makefile: build of hts_top from RTL to GDS
# ------------------------------------------------------------------

include tools/tools.mk

top     := hts_top

# ------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------

# The core clock's period is the one thing that differs between grades.
# GRADE picks it (make GRADE=144), and each grade builds into folders of
# its own, so both build side by side from one checkout. The 128 MHz grade
# keeps the folders of earlier releases.
period_128 := 7.8125
period_144 := 6.944

# Placed setup may miss by 5% of the period before routing is judged.
floor_128  := -0.390
floor_144  := -0.347

# Both grades ship the layouts closed at 144 MHz.
ship_grade := 144

GRADE ?= 128
ifeq ($(period_$(GRADE)),)
$(error GRADE=$(GRADE) is no speed grade, use 128 or 144)
endif
export CORE_CLOCK_PERIOD := $(period_$(GRADE))
export FLOW_GRADE := $(GRADE)
place_floor := $(floor_$(GRADE))
grade       := $(if $(filter 128,$(GRADE)),,_$(GRADE))
config      := $(top)$(grade)

# The README's picture is that of the shipped layout.
readme_picture := $(if $(filter $(ship_grade),$(GRADE)),doc/images/layout.png,build/$(config)/layout.png)

results ?= build/$(config)
work    ?= build/flow$(grade)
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
common  := flow/open.tcl flow/clusters.tcl flow/extract.tcl flow/stamp.tcl $(LAYOUT_HOOKS) constraints/$(top)_common.sdc constraints/$(top)_func.sdc $(views)
spaces  := flow kit layout

# The 144 MHz grade places its pins from release 1.1's table.
common  += $(if $(filter 144,$(GRADE)),flow/pin_places.tsv)

stamp    = tclsh flow/stamp.tcl

.PHONY: all synth floorplan place cts route repair final gds signoff congestion check-floorplan floorplan-reports clean-flow FORCE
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
gds:       $(results)/final.gds $(readme_picture)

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

# The tree's own buffers take their inputs at up to 200 ps (specification
# 10.1). Release 1.1's layout, which the 128 MHz grade rebuilds, reads
# 204 ps at the ends of its quadrant wires and is held to 220 ps.
tree_slew_128 := 0.220
tree_slew_144 := 0.200
export CLOCK_TREE_SLEW := $(tree_slew_$(GRADE))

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

# The layout picture of the README is drawn from the final DEF, cells
# coloured by unit. Its caption names the run and the commit of the flow
# (make gds run=NN, and commit=ID where the layout is older than the
# checkout).
run    ?=
commit ?= $(shell git rev-parse --short HEAD)

$(readme_picture): $(results)/final.odb scripts/layout_picture.py scripts/layout_reader.py
	@mkdir -p $(@D) $(logs)
	$(PYTHON_EXE) scripts/layout_picture.py --def $(results)/final.def \
	    --lef $(kit_lef)/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell.lef $(kit_lef)/$(sram).lef \
	    $(if $(run),--run $(run)) --commit $(commit) \
	    --output $@ > $(logs)/layout.png.log 2>&1 || { tail -20 $(logs)/layout.png.log; exit 1; }

# ------------------------------------------------------------------
# Floorplan as built
# ------------------------------------------------------------------

# Where each unit's cells sit against its strip, where the register file's
# read ports sit with their slack, and the routed repair's cells by place
# and cause with the free sites of the pin channels (specification,
# sections 8.2 and 8.3).
lefs  := $(kit_lef)/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell.lef $(kit_lef)/$(sram).lef
built := $(results)/reports/built
label := $(if $(run),run $(run) at )commit $(commit)

floorplan-reports: $(built)/unit_extents.rpt $(built)/read_ports.rpt $(built)/hold_buffers.rpt \
                   $(built)/hold_paths_before.rpt $(built)/hold_paths_after.rpt

$(built)/unit_extents.rpt: $(results)/final.odb $(results)/3_3_place.odb scripts/unit_extents.py scripts/layout_reader.py
	@mkdir -p $(@D)
	python3 scripts/unit_extents.py --def $(results)/final.def --regions $(results)/3_3_place.def \
	    --lef $(lefs) --run "$(label)" > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@

$(built)/read_ports.rpt: $(results)/final.odb scripts/read_ports.tcl $(views)
	@mkdir -p $(@D)
	FLOW_INPUT=$(results)/final.odb READ_PORTS_SPEF=$(results)/final_slow.spef \
	    $(PLACE_ROUTE) scripts/read_ports.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(built)/hold_buffers.rpt: $(results)/5_3_repair.odb scripts/hold_buffers.py scripts/layout_reader.py
	@mkdir -p $(@D)
	python3 scripts/hold_buffers.py --before $(results)/5_2_route.def --after $(results)/5_3_repair.def \
	    --lef $(lefs) --run "$(label)" --endpoints $(built)/hold_endpoints.txt > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@

# hold_paths: name, layout, fast-corner extraction
define hold_paths
$(built)/hold_paths_$(1).rpt: $(built)/hold_buffers.rpt scripts/hold_paths.tcl $(views)
	FLOW_INPUT=$(2) HOLD_SPEF=$(3) HOLD_ENDPOINTS=$(built)/hold_endpoints.txt \
	    $(PLACE_ROUTE) scripts/hold_paths.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
endef

$(eval $(call hold_paths,before,$(results)/5_2_route.odb,$(results)/5_3_repair_before_fast.spef))
$(eval $(call hold_paths,after,$(results)/final.odb,$(results)/final_fast.spef))

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Both revisions from a clean build: every stage of the base revision and
# the project's own checks on it, the ECO stage on its routed layout and the
# same checks on the ECO revision, then the sign-off command on each
# configuration of both grades. Both grades ship the layouts closed at
# 144 MHz, so the build is that grade's whatever GRADE says. SIGNOFF_ARGS
# takes the command's options (--record, --release, -j N). A failing check
# stops the run, and so does a failing sign-off.
configs      := $(top) $(top)_eco $(top)_144 $(top)_144_eco
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) GRADE=$(ship_grade) clean-flow
	rm -rf build/eco_$(ship_grade)
	$(MAKE) GRADE=$(ship_grade) place cts final gds
	$(MAKE) GRADE=$(ship_grade) project-checks
	$(MAKE) GRADE=$(ship_grade) eco eco-gds
	$(MAKE) GRADE=$(ship_grade) eco-project-checks
	$(foreach name,$(configs),signoff run signoff/$(name).toml $(SIGNOFF_ARGS) &&) true

# the checks that sign-off does not make, on the routed layout
.PHONY: project-checks
project-checks:
	python3 scripts/check_floorplan.py $(results)/3_3_place.def
	python3 scripts/check_slack.py --floor place:setup=$(place_floor) \
	    place:func=$(results)/reports/3_3_place_func.rpt place:shift=$(results)/reports/3_3_place_shift.rpt \
	    cts:func=$(results)/reports/4_cts_func.rpt cts:shift=$(results)/reports/4_cts_shift.rpt \
	    final:func=$(results)/reports/final_func.rpt final:shift=$(results)/reports/final_shift.rpt
	$(MAKE) scan-sim SCAN_LAYOUT=$(results)/final.odb
	$(MAKE) xcheck
	$(MAKE) power-sources
	$(MAKE) equiv EQUIV_LAYOUT=$(results)/final.odb
	$(if $(filter 144,$(GRADE)),$(MAKE) store-slack)
	$(if $(filter 144,$(GRADE)),$(MAKE) pin-check)

# Release 1.1's pin places, which every grade keeps: make pin-table writes
# the table from the 128 MHz grade's layout, which is release 1.1's, and
# make pin-check holds a layout of the 144 MHz grade to it.
.PHONY: pin-table pin-check
pin-table: build/hts_top/final.odb
	python3 scripts/pin_places.py --def build/hts_top/final.def --table flow/pin_places.tsv --write

pin-check: $(results)/final.odb
	python3 scripts/pin_places.py --def $(results)/final.def --table flow/pin_places.tsv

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

include flow/handoff.mk

# ------------------------------------------------------------------
# Speed grades' design files
# ------------------------------------------------------------------

# Each grade's design file is design.json with the grade's clock period,
# written by make grade-files. make grade-check also holds every sign-off
# configuration's functional period to the grade's.
grade_list := $(foreach name,128 144,--grade $(name)=$(period_$(name)))

.PHONY: grade-files grade-check
grade-files:
	python3 scripts/grade_files.py $(grade_list)

grade-check:
	python3 scripts/grade_files.py $(grade_list) --check
