# ------------------------------------------------------------------
# handoff.mk: hand-off views and reports of each revision
# ------------------------------------------------------------------

# Each revision is handed off from its routed layout and its own sign-off
# run into build/handoff/REVISION/. Every file is a target, so a missing
# layout file or sign-off report stops the hand-off.

handoff_root := build/handoff$(grade)
handoff_work := $(work)/handoff

# ------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------

# revision: layout folder, sign-off output folder
handoff_layout_base  := $(results)
handoff_signoff_base := build/signoff/$(config)
handoff_layout_eco   := $(eco_root)/$(top)
handoff_signoff_eco  := build/signoff/$(config)_eco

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
# Contents
# ------------------------------------------------------------------

handoff_corners := slow fast
handoff_modes   := func shift
handoff_views   := $(top).gds $(top).def $(top).lef $(top).v \
                   $(foreach corner,$(handoff_corners),$(top)_$(corner).lib $(top)_$(corner).spef) \
                   $(foreach mode,$(handoff_modes),$(top)_$(mode).sdc)

# Reports of the sign-off run, by mode and corner as the command names them
signoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
signoff_reports := report.json ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv \
                   $(foreach mode,$(handoff_modes),$(foreach corner,$(signoff_corners),\
                   $(foreach report,setup hold max_slew max_capacitance max_fanout,\
                   timing/$(mode)/$(corner)/$(report).rpt)))

handoff_eco_files := $(addprefix eco/,$(notdir $(ECO_SCRIPT) $(ECO_REPORT) $(ECO_PROOF)))

# Every session reads the kit's views and the settings.
handoff_inputs := flow/config.tcl $(views) constraints/$(top)_common.sdc

# Read-backs of the netlist, SPEF and SDC, one mode at one corner each
handoff_reads := $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),read_$(mode)_$(corner).log)) \
                 read_cell.log

# ------------------------------------------------------------------
# Rules of one revision
# ------------------------------------------------------------------

# handoff: revision, layout folder, sign-off folder, extra files, extra check options
define handoff
handoff_files_$(1) := $(addprefix $(handoff_root)/$(1)/,$(handoff_views) $(addprefix signoff/,$(signoff_reports)) $(4))

# layout, GDS and SPEF as the layout stage wrote them
$(handoff_root)/$(1)/$(top).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(handoff_root)/$(1)/$(top).def: $(2)/final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(handoff_root)/$(1)/$(top)_%.spef: $(2)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# abstract and netlist, one session
$(handoff_root)/$(1)/$(top).lef $(handoff_root)/$(1)/$(top).v &: $(2)/final.odb flow/abstract.tcl flow/config.tcl
	@mkdir -p $$(@D) $(handoff_work)/$(1)
	FLOW_INPUT=$(2)/final.odb FLOW_ABSTRACT=$(handoff_root)/$(1)/$(top).lef FLOW_NETLIST=$(handoff_root)/$(1)/$(top).v \
	    $(PLACE_ROUTE) flow/abstract.tcl > $(handoff_work)/$(1)/abstract.log 2>&1 \
	    || { tail -20 $(handoff_work)/$(1)/abstract.log; exit 1; }

# timing view of the main mode, one corner a session
$(handoff_root)/$(1)/$(top)_%.lib: $(2)/final.odb $(2)/final_%.spef flow/views.tcl $(handoff_inputs) \
                                   constraints/$(top)_func.sdc
	@mkdir -p $$(@D) $(handoff_work)/$(1)
	FLOW_INPUT=$(2)/final.odb FLOW_CORNER=$$* FLOW_OUTPUT=$$@ FLOW_CONSTRAINTS=$(handoff_work)/$(1)/view_$$*.sdc \
	    $(PLACE_ROUTE) flow/views.tcl > $(handoff_work)/$(1)/view_$$*.log 2>&1 \
	    || { tail -20 $(handoff_work)/$(1)/view_$$*.log; exit 1; }

# constraints of one mode a session
$(handoff_root)/$(1)/$(top)_%.sdc: $(2)/final.odb $(2)/final_slow.spef flow/constraints.tcl $(handoff_inputs) \
                                   constraints/$(top)_%.sdc
	@mkdir -p $$(@D) $(handoff_work)/$(1)
	FLOW_INPUT=$(2)/final.odb FLOW_MODE=$$* FLOW_OUTPUT=$$@ \
	    $(PLACE_ROUTE) flow/constraints.tcl > $(handoff_work)/$(1)/constraints_$$*.log 2>&1 \
	    || { tail -20 $(handoff_work)/$(1)/constraints_$$*.log; exit 1; }

# sign-off reports
$(addprefix $(handoff_root)/$(1)/signoff/,$(signoff_reports)): $(handoff_root)/$(1)/signoff/%: $(3)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# ------------------------------------------------------------------
# Checks of one revision
# ------------------------------------------------------------------

# netlist, SPEF and SDC read back in one session for each mode and corner
$(handoff_work)/$(1)/read_%.log: $(addprefix $(handoff_root)/$(1)/,$(top).v $(foreach corner,$(handoff_corners),$(top)_$(corner).spef) \
                                 $(foreach mode,$(handoff_modes),$(top)_$(mode).sdc)) scripts/read_handoff.tcl
	@mkdir -p $$(@D)
	FLOW_INPUT=$(handoff_root)/$(1) FLOW_MODE=$$(word 1,$$(subst _, ,$$*)) FLOW_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    $(PLACE_ROUTE) scripts/read_handoff.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	mv $$@.part $$@

# abstract and timing views read back
$(handoff_work)/$(1)/read_cell.log: $(addprefix $(handoff_root)/$(1)/,$(top).lef $(foreach corner,$(handoff_corners),$(top)_$(corner).lib)) \
                                    scripts/read_cell.tcl
	@mkdir -p $$(@D)
	FLOW_INPUT=$(handoff_root)/$(1) $(PLACE_ROUTE) scripts/read_cell.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	mv $$@.part $$@

# Every file non-empty and consistent with the others, the read-backs
# clean, and the sign-off run made on this GDS and DEF. The manifest of
# sizes and checksums is written only when every check passes.
$(handoff_root)/$(1)/manifest.tsv: $$(handoff_files_$(1)) $(addprefix $(handoff_work)/$(1)/,$(handoff_reads)) \
                                   scripts/check_handoff.py
	@echo "hand-off check of $(1), log $(handoff_work)/$(1)/check.log"
	@$(PYTHON_EXE) scripts/check_handoff.py --revision $(1) --folder $(handoff_root)/$(1) \
	    --logs $(handoff_work)/$(1) --output $$@ $(5) $$(handoff_files_$(1)) > $(handoff_work)/$(1)/check.log 2>&1; \
	    status=$$$$?; cat $(handoff_work)/$(1)/check.log; exit $$$$status

.PHONY: handoff-$(1)
handoff-$(1): $(handoff_root)/$(1)/manifest.tsv

# One layout session at a time, since each holds the whole layout.
.NOTPARALLEL: $(handoff_root)/$(1)/manifest.tsv
endef

$(eval $(call handoff,base,$(handoff_layout_base),$(handoff_signoff_base)))
$(eval $(call handoff,eco,$(handoff_layout_eco),$(handoff_signoff_eco),$(handoff_eco_files),\
    --proof $(handoff_root)/eco/eco/$(notdir $(ECO_PROOF)) --proof-verdict '$(ECO_PROOF_PASS)' \
    --base $(handoff_root)/base --start $(results)/final.def))

# The ECO keeps the base revision's outline, pins and port budgets.
$(handoff_root)/eco/manifest.tsv: $(addprefix $(handoff_root)/base/,$(top).lef $(foreach mode,$(handoff_modes),$(top)_$(mode).sdc))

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
