# RELEASE 1.3 ECO
# The design of release 1.2 stays as committed in rtl/, flow/ and constraints/,
# and make rebuilds its final database. The functional change of 1.3 is a set
# of patches that are applied to a copy of the sources under $(ECO_BUILD)/src.
# The copy is the RTL, bench, cases and model of the ECO's sign-off
# configuration, and its synthesis is the reference for equivalence only.
export ECO_BUILD ?= build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES = rtl tb tests model

.PHONY: eco_sources eco_synth

eco_sources: $(ECO_BUILD)/sources

$(ECO_BUILD)/sources.inputs: FORCE $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f 2>/dev/null | sort)
	+@bash scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/sources: $(ECO_BUILD)/sources.inputs
	rm -rf $(ECO_BUILD)/src && mkdir -p $(ECO_BUILD)/src
	cp -r $(ECO_TREES) $(ECO_BUILD)/src/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src < $$patch || exit 1; done
	touch $@

ECO_RTL_FILES = $(sort $(wildcard rtl/*.sv) $(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(ECO_PATCHES)))

eco_synth: $(ECO_BUILD)/synth/1_synth.v

# The stage itself is the flow's synthesis, run by a second make with the
# patched sources and its own build folder.
ifneq ($(BUILD),$(ECO_BUILD)/synth)
$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/sources | $(ECO_BUILD)/synth
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/synth \
	  RTL_FILES="$(addprefix $(ECO_BUILD)/src/,$(ECO_RTL_FILES))"
endif

$(ECO_BUILD)/synth:
	mkdir -p $@

# LAYOUT
# The ECO starts from the final database of release 1.2 in $(BUILD). The edit
# writes its result as the routed database of a flow folder of its own, and
# the flow's extraction, ECO routing and finish stages then run there as
# they do for 1.2. Hold repair has a script of its own, since the flow's also
# moves flops to RVT and repairs slew.
ECO_FLOW = $(ECO_BUILD)/flow
ECO_CHAINS = $(BUILD)/5_cts_scan_chains.txt
ECO_ENV = BUILD=$(ECO_FLOW) ECO_FLOW=$(ECO_FLOW) ECO_START=$(BUILD)/7_finish.odb ECO_CHAINS=$(ECO_CHAINS)

.PHONY: eco_edit eco_layout

eco_edit: $(ECO_FLOW)/6_route.odb
eco_layout: $(ECO_FLOW)/7_finish.odb

$(ECO_FLOW):
	mkdir -p $@

# A second make that runs the flow's own targets on the ECO folder (views)
# sees only the flow's rules there, and -o keeps it off the stages.
ifneq ($(BUILD),$(ECO_FLOW))

$(ECO_FLOW)/%.inputs: FORCE | $(ECO_FLOW)
	+@bash scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_FLOW)/%.sha256: $(ECO_FLOW)/%
	+@if [ -e $< ]; then sha256sum $< > $@ && touch -r $< $@; fi

$(ECO_FLOW)/6_route.odb.inputs: $(BUILD)/7_finish.odb.sha256 $(ECO_CHAINS) eco/1_edit.tcl $(STAGE_TCL) $(KIT_FILES)
$(ECO_FLOW)/6_eco.odb.inputs: $(ECO_FLOW)/6_route.odb.sha256 flow/6_eco_extract.tcl eco/3_hold.tcl flow/6_eco.tcl \
                              $(TIMING_FILES) $(SDC_SHIFT) $(STAGE_TCL) $(KIT_FILES)
$(ECO_FLOW)/7_finish.odb.inputs: $(ECO_FLOW)/6_eco.odb.sha256 flow/7_finish.tcl flow/gds.py \
                                 $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)

$(ECO_FLOW)/6_route.odb: $(ECO_FLOW)/6_route.odb.inputs
	$(ECO_ENV) $(OPENROAD) eco/1_edit.tcl > $(ECO_FLOW)/1_edit.log 2>&1 || (tail -20 $(ECO_FLOW)/1_edit.log; false)
	sha256sum $(BUILD)/7_finish.odb > $(ECO_FLOW)/start.sha256

$(ECO_FLOW)/6_eco.odb: $(ECO_FLOW)/6_eco.odb.inputs
	$(ECO_ENV) $(OPENROAD) flow/6_eco_extract.tcl > $(ECO_FLOW)/6_eco_extract.log 2>&1 || (tail -20 $(ECO_FLOW)/6_eco_extract.log; false)
	$(ECO_ENV) ECO_MODE=func $(OPENROAD) eco/3_hold.tcl > $(ECO_FLOW)/6_eco_func.log 2>&1 || (tail -20 $(ECO_FLOW)/6_eco_func.log; false)
	$(ECO_ENV) ECO_MODE=shift $(OPENROAD) eco/3_hold.tcl > $(ECO_FLOW)/6_eco_shift.log 2>&1 || (tail -20 $(ECO_FLOW)/6_eco_shift.log; false)
	$(ECO_ENV) $(OPENROAD) flow/6_eco.tcl > $(ECO_FLOW)/6_eco.log 2>&1 || (tail -20 $(ECO_FLOW)/6_eco.log; false)

$(ECO_FLOW)/7_finish.odb: $(ECO_FLOW)/7_finish.odb.inputs
	$(ECO_ENV) $(OPENROAD) flow/7_finish.tcl > $(ECO_FLOW)/7_finish.log 2>&1 || (tail -20 $(ECO_FLOW)/7_finish.log; false)
endif

# SIGN-OFF OF THE ECO
# The command on the ECO's configuration, then the project's checks of the
# patched RTL and of the ECO layout.
ECO_NAME = $(DESIGN)_eco-$(GRADE)
ECO_DB = $(ECO_FLOW)/7_finish.odb
ECO_VIEWS = build/views/eco_$(GRADE)
ECO_FUNCTION_CHECKS = eco_checks eco_model
ECO_CHECKS = eco_power_limit eco_check_floorplan eco_bends eco_scan eco_check_clock eco_check_views eco_lef eco_vt_mix

.PHONY: eco_signoff eco_views $(ECO_CHECKS)

eco_signoff: $(ECO_DB) $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/sources
	signoff run signoff/peel_cfo_eco.toml -D grade=$(GRADE) -j 10 $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_NAME); \
	  status=$$?; \
	  $(MAKE) -k --no-print-directory $(ECO_CHECKS) $(ECO_FUNCTION_CHECKS) || status=1; \
	  exit $$status

eco_power_limit:
	python3 scripts/check_power.py build/signoff/$(ECO_NAME)/report.json $(GRADE)

# The floorplan check's chain, clock-gate and slice rules on the ECO layout
eco_check_floorplan: $(ECO_DB)
	SCAN_DB=$(ECO_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_FLOW)/check_floorplan.log; \
	  grep -q "^check_floorplan: PASS" $(ECO_FLOW)/check_floorplan.log

eco_scan: $(ECO_DB)
	DATABASE=$(ECO_DB) CHAINS=$(ECO_FLOW)/scan_chains.txt SCAN_DIR=build/eco/scan bash scripts/check_scan.sh

eco_check_clock: $(ECO_DB)
	$(GRADE_ENV) DATABASE=$(ECO_DB) SPEF=$(ECO_FLOW)/7_finish.spef CLOCK_OUT=build/eco/clock bash scripts/check_clock.sh

eco_views: $(ECO_DB)
	$(MAKE) --no-print-directory views BUILD=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt \
	  SIGNOFF_NAME=$(ECO_NAME) -o $(ECO_DB)

eco_check_views: eco_views
	$(GRADE_ENV) VIEWS=$(ECO_VIEWS) DATABASE=$(ECO_DB) bash scripts/check_views.sh

# The abstract of 1.3 against the one that the chip holds
eco_lef: eco_views
	$(MAKE) --no-print-directory views BUILD=$(BUILD) VIEWS=build/views/$(GRADE)
	python3 scripts/compare_lef.py build/views/$(GRADE)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef

eco_vt_mix: $(ECO_DB)
	DATABASE=$(ECO_DB) $(OPENROAD) scripts/check_vt_mix.tcl

# Reference model of 1.3 and its cases
.PHONY: eco_model
eco_model: $(ECO_BUILD)/sources
	cd $(ECO_BUILD)/src && python3 model/check_model.py

# Worst paths through the added cells, a mode and a corner a session
.PHONY: eco_paths
eco_paths: $(ECO_DB)
	mkdir -p $(ECO_BUILD)/paths
	for mode in func shift; do for corner in SS FF; do \
	  $(GRADE_ENV) MODE=$$mode CORNER=$$corner DATABASE=$(ECO_DB) SPEF=$(ECO_FLOW)/7_finish.spef \
	    $(OPENROAD) eco/paths.tcl > $(ECO_BUILD)/paths/$(GRADE)_$${mode}_$$corner.txt 2>&1 || exit 1; \
	  grep -E "^(eco path|worst)" $(ECO_BUILD)/paths/$(GRADE)_$${mode}_$$corner.txt; \
	done; done

# Routed picture with the added cells marked: make eco_picture [IMAGE=...]
.PHONY: eco_picture
eco_picture: $(ECO_DB)
	$(PYTHON_EXE) eco/picture.py $(ECO_FLOW)/7_finish.gds $(ECO_FLOW)/7_finish.def $(or $(IMAGE),runs/routed_eco.png)
