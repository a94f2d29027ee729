# ------------------------------------------------------------------
# handoff.mk: hand-off views and reports of each revision
# ------------------------------------------------------------------

# Each revision is handed off from its routed layout into
# build/handoff/REVISION/ (build/handoff_144/REVISION/ with GRADE=144),
# with the constraints, timing views and sign-off reports of every speed
# grade. Every file is a target, so a missing layout file or sign-off
# report stops the hand-off.

handoff_root := build/handoff$(grade)
handoff_work := $(work)/handoff

# ------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------

# revision: layout folder, suffix of its sign-off configurations
handoff_layout_base := $(results)
handoff_run_base    :=
handoff_layout_eco  := $(eco_root)/$(top)
handoff_run_eco     := _eco

# The final stage writes the DEF and each corner's SPEF beside its database.
$(results)/final.def $(foreach corner,slow fast,$(results)/final_$(corner).spef): $(results)/final.odb

# The ECO stage leaves its log as its report, and make eco-equiv the
# equivalence proof of the edit, beside its layout (eco/eco.mk).
ECO_SCRIPT ?= flow/eco.tcl
ECO_REPORT ?= $(handoff_layout_eco)/reports/eco.rpt
ECO_PROOF  ?= $(handoff_layout_eco)/reports/eco_equiv.log

# The proof passes only with the verdict line of the equivalence check.
ECO_PROOF_PASS ?= EQUIV PASS

# ------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------

# Every grade's views are written from the same layout, at the grade's
# period (period_128, period_144 of the Makefile). The 128 MHz grade's
# files keep the names of earlier releases, and the others carry the grade
# (hts_top_144_func.sdc, signoff_144/). Each grade's sign-off reports come
# from the run of its own configuration (build/signoff/hts_top_144_eco for
# the ECO revision at 144 MHz).
handoff_grades  := 128 144
handoff_tag_128 :=
handoff_tag_144 := _144

# ------------------------------------------------------------------
# Contents
# ------------------------------------------------------------------

handoff_corners := slow fast
handoff_modes   := func shift

# Reports of a sign-off run, by mode and corner as the command names them
signoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
signoff_reports := report.json ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv \
                   $(foreach mode,$(handoff_modes),$(foreach corner,$(signoff_corners),\
                   $(foreach report,setup hold max_slew max_capacitance max_fanout,\
                   timing/$(mode)/$(corner)/$(report).rpt)))

# The scan-shift constraints do not depend on the grade.
handoff_sdcs  := $(top)_shift.sdc $(foreach grade,$(handoff_grades),$(top)$(handoff_tag_$(grade))_func.sdc)
handoff_views := $(top).gds $(top).def $(top).lef $(top).v $(handoff_sdcs) \
                 $(foreach corner,$(handoff_corners),$(top)_$(corner).spef) \
                 $(foreach grade,$(handoff_grades),\
                 $(foreach corner,$(handoff_corners),$(top)$(handoff_tag_$(grade))_$(corner).lib) \
                 $(addprefix signoff$(handoff_tag_$(grade))/,$(signoff_reports)))

handoff_eco_files := $(addprefix eco/,$(notdir $(ECO_SCRIPT) $(ECO_REPORT) $(ECO_PROOF)))

# Every session reads the kit's views and the settings.
handoff_inputs := flow/config.tcl $(views) constraints/$(top)_common.sdc

# Read-backs of the netlist, SPEF and one SDC at one corner each (named by
# the SDC after the top's name, such as read_144_func_slow.log), and of the
# abstract with each grade's timing views
handoff_sdc_reads := $(foreach sdc,$(handoff_sdcs:$(top)_%.sdc=%),$(foreach corner,$(handoff_corners),read_$(sdc)_$(corner).log))
handoff_reads     := $(handoff_sdc_reads) $(foreach grade,$(handoff_grades),read_cell$(handoff_tag_$(grade)).log)

# Options of the check for each grade: file prefix, period, sign-off folder
handoff_grade_options := $(foreach grade,$(handoff_grades),\
                         --grade $(top)$(handoff_tag_$(grade)) $(period_$(grade)) signoff$(handoff_tag_$(grade)))

# ------------------------------------------------------------------
# Rules of one revision
# ------------------------------------------------------------------

# handoff: revision, layout folder, extra files, extra check options
define handoff
handoff_files_$(1) := $(addprefix $(handoff_root)/$(1)/,$(handoff_views) $(3))

# layout, GDS and SPEF as the layout stage wrote them
$(handoff_root)/$(1)/$(top).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(handoff_root)/$(1)/$(top).def: $(2)/final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(handoff_root)/$(1)/,$(foreach corner,$(handoff_corners),$(top)_$(corner).spef)): \
$(handoff_root)/$(1)/$(top)_%.spef: $(2)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# abstract and netlist, one session
$(handoff_root)/$(1)/$(top).lef $(handoff_root)/$(1)/$(top).v &: $(2)/final.odb flow/abstract.tcl flow/config.tcl
	@mkdir -p $$(@D) $(handoff_work)/$(1)
	FLOW_INPUT=$(2)/final.odb FLOW_ABSTRACT=$(handoff_root)/$(1)/$(top).lef FLOW_NETLIST=$(handoff_root)/$(1)/$(top).v \
	    $(PLACE_ROUTE) flow/abstract.tcl > $(handoff_work)/$(1)/abstract.log 2>&1 \
	    || { tail -20 $(handoff_work)/$(1)/abstract.log; exit 1; }

# scan-shift constraints
$(handoff_root)/$(1)/$(top)_shift.sdc: $(2)/final.odb $(2)/final_slow.spef flow/constraints.tcl $(handoff_inputs) \
                                       constraints/$(top)_shift.sdc
	@mkdir -p $$(@D) $(handoff_work)/$(1)
	FLOW_INPUT=$(2)/final.odb FLOW_MODE=shift FLOW_OUTPUT=$$@ \
	    $(PLACE_ROUTE) flow/constraints.tcl > $(handoff_work)/$(1)/constraints_shift.log 2>&1 \
	    || { tail -20 $(handoff_work)/$(1)/constraints_shift.log; exit 1; }

# ------------------------------------------------------------------
# Checks of one revision
# ------------------------------------------------------------------

# The netlist, SPEF and SDC are read back in one session for each SDC and
# corner. FLOW_MODE names the SDC after the top's name (func, 144_func,
# shift), and the corner is the last word of the log's name.
$(addprefix $(handoff_work)/$(1)/,$(handoff_sdc_reads)): $(handoff_work)/$(1)/read_%.log: \
        $(addprefix $(handoff_root)/$(1)/,$(top).v $(foreach corner,$(handoff_corners),$(top)_$(corner).spef) $(handoff_sdcs)) \
        scripts/read_handoff.tcl
	@mkdir -p $$(@D)
	FLOW_INPUT=$(handoff_root)/$(1) FLOW_CORNER=$$(lastword $$(subst _, ,$$*)) \
	    FLOW_MODE=$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*) \
	    $(PLACE_ROUTE) scripts/read_handoff.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	mv $$@.part $$@

# Every file non-empty and consistent with the others, the read-backs
# clean, each SDC and view at its grade's period, and every grade's
# sign-off run made on this GDS and DEF. The manifest of sizes and
# checksums is written only when every check passes.
$(handoff_root)/$(1)/manifest.tsv: $$(handoff_files_$(1)) $(addprefix $(handoff_work)/$(1)/,$(handoff_reads)) \
                                   scripts/check_handoff.py
	@echo "hand-off check of $(1), log $(handoff_work)/$(1)/check.log"
	@$(PYTHON_EXE) scripts/check_handoff.py --revision $(1) --folder $(handoff_root)/$(1) \
	    --logs $(handoff_work)/$(1) --output $$@ $(handoff_grade_options) $(4) \
	    $$(handoff_files_$(1)) > $(handoff_work)/$(1)/check.log 2>&1; \
	    status=$$$$?; cat $(handoff_work)/$(1)/check.log; exit $$$$status

.PHONY: handoff-$(1)
handoff-$(1): $(handoff_root)/$(1)/manifest.tsv

# One layout session at a time, since each holds the whole layout.
.NOTPARALLEL: $(handoff_root)/$(1)/manifest.tsv
endef

# ------------------------------------------------------------------
# Rules of one grade in one revision
# ------------------------------------------------------------------

# The grade's period reaches the functional constraints through
# CORE_CLOCK_PERIOD, set in each session.

# handoff_grade: revision, grade, layout folder, file prefix of the grade
define handoff_grade
# timing view of the main mode, one corner a session
$(foreach corner,$(handoff_corners),$(handoff_root)/$(1)/$(4)_$(corner).lib): \
$(handoff_root)/$(1)/$(4)_%.lib: $(3)/final.odb $(3)/final_%.spef flow/views.tcl $(handoff_inputs) \
                                 constraints/$(top)_func.sdc
	@mkdir -p $$(@D) $(handoff_work)/$(1)
	CORE_CLOCK_PERIOD=$(period_$(2)) FLOW_INPUT=$(3)/final.odb FLOW_CORNER=$$* FLOW_OUTPUT=$$@ \
	    FLOW_CONSTRAINTS=$(handoff_work)/$(1)/view$(handoff_tag_$(2))_$$*.sdc \
	    $(PLACE_ROUTE) flow/views.tcl > $(handoff_work)/$(1)/view$(handoff_tag_$(2))_$$*.log 2>&1 \
	    || { tail -20 $(handoff_work)/$(1)/view$(handoff_tag_$(2))_$$*.log; exit 1; }

# functional constraints
$(handoff_root)/$(1)/$(4)_func.sdc: $(3)/final.odb $(3)/final_slow.spef flow/constraints.tcl $(handoff_inputs) \
                                    constraints/$(top)_func.sdc
	@mkdir -p $$(@D) $(handoff_work)/$(1)
	CORE_CLOCK_PERIOD=$(period_$(2)) FLOW_INPUT=$(3)/final.odb FLOW_MODE=func FLOW_OUTPUT=$$@ \
	    $(PLACE_ROUTE) flow/constraints.tcl > $(handoff_work)/$(1)/constraints$(handoff_tag_$(2))_func.log 2>&1 \
	    || { tail -20 $(handoff_work)/$(1)/constraints$(handoff_tag_$(2))_func.log; exit 1; }

# sign-off reports
$(addprefix $(handoff_root)/$(1)/signoff$(handoff_tag_$(2))/,$(signoff_reports)): \
$(handoff_root)/$(1)/signoff$(handoff_tag_$(2))/%: build/signoff/$(4)$(handoff_run_$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

# The read-back takes the views by the 128 MHz grade's names, so each
# grade's are linked under those names in a folder of their own.
$(handoff_work)/$(1)/read_cell$(handoff_tag_$(2)).log: \
        $(addprefix $(handoff_root)/$(1)/,$(top).lef $(foreach corner,$(handoff_corners),$(4)_$(corner).lib)) \
        scripts/read_cell.tcl
	@mkdir -p $(handoff_work)/$(1)/cell$(handoff_tag_$(2))
	ln -sfn $(abspath $(handoff_root)/$(1)/$(top).lef) $(handoff_work)/$(1)/cell$(handoff_tag_$(2))/$(top).lef
	$(foreach corner,$(handoff_corners),ln -sfn $(abspath $(handoff_root)/$(1)/$(4)_$(corner).lib) $(handoff_work)/$(1)/cell$(handoff_tag_$(2))/$(top)_$(corner).lib &&) true
	FLOW_INPUT=$(handoff_work)/$(1)/cell$(handoff_tag_$(2)) $(PLACE_ROUTE) scripts/read_cell.tcl > $$@.part 2>&1 \
	    || { tail -20 $$@.part; exit 1; }
	mv $$@.part $$@
endef

$(eval $(call handoff,base,$(handoff_layout_base)))
$(eval $(call handoff,eco,$(handoff_layout_eco),$(handoff_eco_files),\
    --proof $(handoff_root)/eco/eco/$(notdir $(ECO_PROOF)) --proof-verdict '$(ECO_PROOF_PASS)' \
    --base $(handoff_root)/base --start $(results)/final.def))
$(foreach revision,base eco,$(foreach grade,$(handoff_grades),\
    $(eval $(call handoff_grade,$(revision),$(grade),$(handoff_layout_$(revision)),$(top)$(handoff_tag_$(grade))))))

# The ECO keeps the base revision's outline, pins and port budgets.
$(handoff_root)/eco/manifest.tsv: $(addprefix $(handoff_root)/base/,$(top).lef $(handoff_sdcs))

# ECO script, its report and its equivalence proof
$(handoff_root)/eco/eco/$(notdir $(ECO_SCRIPT)): $(ECO_SCRIPT)
$(handoff_root)/eco/eco/$(notdir $(ECO_REPORT)): $(ECO_REPORT)
$(handoff_root)/eco/eco/$(notdir $(ECO_PROOF)): $(ECO_PROOF)
$(addprefix $(handoff_root)/eco/,$(handoff_eco_files)):
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
.NOTPARALLEL: handoff
handoff: handoff-base handoff-eco
