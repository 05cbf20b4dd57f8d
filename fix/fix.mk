# RELEASE 1.5 FIX
# Releases 1.2 to 1.4 stay as committed, and make rebuilds 1.4's final
# database. The function of 1.5 is 1.3's patched sources with the patches in
# fix/ applied on top, in a copy under $(FIX_BUILD)/src. Its synthesis is the
# reference for equivalence only.
export FIX_BUILD ?= build/fix
FIX_PATCHES = $(sort $(wildcard fix/*.patch))
FIX_SOURCES = $(FIX_BUILD)/src

.PHONY: fix_sources fix_synth

fix_sources: $(FIX_BUILD)/sources

$(FIX_BUILD)/sources.inputs: FORCE $(ECO_BUILD)/sources $(FIX_PATCHES)
	+@bash scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(FIX_BUILD)/sources: $(FIX_BUILD)/sources.inputs
	rm -rf $(FIX_SOURCES) && mkdir -p $(FIX_SOURCES)
	cp -r $(addprefix $(ECO_BUILD)/src/,$(ECO_TREES)) $(FIX_SOURCES)/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SOURCES) < $$patch || exit 1; done
	touch $@

FIX_RTL_FILES = $(sort $(ECO_RTL_FILES) $(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(FIX_PATCHES)))

fix_synth: $(FIX_BUILD)/synth/1_synth.v

ifneq ($(BUILD),$(FIX_BUILD)/synth)
$(FIX_BUILD)/synth/1_synth.v: $(FIX_BUILD)/sources | $(FIX_BUILD)/synth
	$(MAKE) --no-print-directory synth BUILD=$(FIX_BUILD)/synth \
	  RTL_FILES="$(addprefix $(FIX_SOURCES)/,$(FIX_RTL_FILES))"
endif

$(FIX_BUILD)/synth:
	mkdir -p $@
