# ------------------------------------------------------------------
# eco.mk: patched copy of the RTL and bench of the ECO revision
# ------------------------------------------------------------------

eco_patch  := eco/hts_top_eco.patch
eco_src    := build/eco/src
eco_stage  := build/eco/stage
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
