include flow/config.mk

OPENROAD = openroad -no_init -exit
STAGE_TCL = flow/settings.tcl flow/libraries.tcl flow/config.mk

.PHONY: all synth floorplan pdn place cts route eco finish slice_map check_floorplan early model cases bench xprop latency scan check_clock views test test_bench test_mutants_coverage test_model test_xprop test_latency test_place test_early test_check_floorplan test_scan paths picture vt_mix signoff clean
.DELETE_ON_ERROR:

all: place

# FLOW
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/7_finish.odb

$(BUILD):
	mkdir -p $@

$(BUILD)/1_synth.v: $(RTL_FILES) flow/1_synth.tcl flow/config.mk | $(BUILD)
	yosys -q -c flow/1_synth.tcl -l $(BUILD)/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/2_floorplan.tcl flow/scan_replace.tcl $(STAGE_TCL)
	$(OPENROAD) flow/2_floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/2_floorplan.log; false)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/3_pdn.tcl $(STAGE_TCL)
	$(OPENROAD) flow/3_pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || (tail -20 $(BUILD)/3_pdn.log; false)

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/4_place.tcl flow/slice_place.tcl flow/slice_map.txt flow/scan_stitch.tcl \
                      $(SDC_FUNC) constraints/common.tcl flow/timing.tcl $(STAGE_TCL)
	$(OPENROAD) flow/4_place.tcl > $(BUILD)/4_place.log 2>&1 || (tail -20 $(BUILD)/4_place.log; false)

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb flow/5_cts.tcl flow/timing.tcl $(STAGE_TCL)
	$(OPENROAD) flow/5_cts.tcl > $(BUILD)/5_cts.log 2>&1 || (tail -20 $(BUILD)/5_cts.log; false)

$(BUILD)/6_route.odb: $(BUILD)/5_cts.odb flow/6_route.tcl flow/timing.tcl $(STAGE_TCL)
	$(OPENROAD) flow/6_route.tcl > $(BUILD)/6_route.log 2>&1 || (tail -20 $(BUILD)/6_route.log; false)

# Extraction of the routing, SRAM clock buffers and hold repair in the
# functional mode, hold repair in the shift mode, and routing again when
# anything changed.
$(BUILD)/6_eco.odb: $(BUILD)/6_route.odb flow/6_eco_extract.tcl flow/6_eco_hold.tcl flow/6_eco.tcl flow/timing.tcl $(SDC_SHIFT) $(STAGE_TCL)
	$(OPENROAD) flow/6_eco_extract.tcl > $(BUILD)/6_eco_extract.log 2>&1 || (tail -20 $(BUILD)/6_eco_extract.log; false)
	ECO_MODE=func $(OPENROAD) flow/6_eco_hold.tcl > $(BUILD)/6_eco_func.log 2>&1 || (tail -20 $(BUILD)/6_eco_func.log; false)
	ECO_MODE=shift $(OPENROAD) flow/6_eco_hold.tcl > $(BUILD)/6_eco_shift.log 2>&1 || (tail -20 $(BUILD)/6_eco_shift.log; false)
	$(OPENROAD) flow/6_eco.tcl > $(BUILD)/6_eco.log 2>&1 || (tail -20 $(BUILD)/6_eco.log; false)

$(BUILD)/7_finish.odb: $(BUILD)/6_eco.odb flow/7_finish.tcl flow/finish_straps.tcl flow/timing.tcl $(STAGE_TCL)
	$(OPENROAD) flow/7_finish.tcl > $(BUILD)/7_finish.log 2>&1 || (tail -20 $(BUILD)/7_finish.log; false)

# HAND-OFF VIEWS
# GDS, netlist and SPEF are the final stage's own. The Liberty views are
# written one corner a session and the SDC one mode a session.
export VIEWS ?= build/views
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef \
             $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib \
             $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/logs:
	mkdir -p $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/7_finish.odb | $(VIEWS)/logs
	cp $(BUILD)/7_finish.gds $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/7_finish.odb | $(VIEWS)/logs
	cp $(BUILD)/7_finish.v $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/7_finish.odb | $(VIEWS)/logs
	cp $(BUILD)/7_finish.spef $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/7_finish.odb flow/8_views.tcl $(STAGE_TCL) | $(VIEWS)/logs
	$(OPENROAD) flow/8_views.tcl > $(VIEWS)/logs/lef.log 2>&1 || (tail -20 $(VIEWS)/logs/lef.log; false)

$(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_TT.lib $(VIEWS)/$(DESIGN)_FF.lib: $(VIEWS)/$(DESIGN)_%.lib: \
    $(BUILD)/7_finish.odb flow/8_views.tcl $(SDC_FUNC) constraints/common.tcl $(STAGE_TCL) | $(VIEWS)/logs
	VIEW_CORNER=$* $(OPENROAD) flow/8_views.tcl > $(VIEWS)/logs/$*.log 2>&1 || (tail -20 $(VIEWS)/logs/$*.log; false)

$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_%.sdc: \
    $(BUILD)/7_finish.odb flow/8_views.tcl constraints/%.sdc constraints/common.tcl $(STAGE_TCL) | $(VIEWS)/logs
	VIEW_MODE=$* $(OPENROAD) flow/8_views.tcl > $(VIEWS)/logs/$*.log 2>&1 || (tail -20 $(VIEWS)/logs/$*.log; false)

# SLICE SITES
# The map is committed. Rebuild it from the floorplan after a change of the
# outline or of the register names, and commit the result.
slice_map: $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/slice_map.tcl > $(BUILD)/slice_map.log 2>&1 || (tail -20 $(BUILD)/slice_map.log; false)

# CHECKS
check_floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log; \
	  grep -q "^check_floorplan: PASS" $(BUILD)/check_floorplan.log

early: $(BUILD)/4_place.odb
	signoff run signoff/peel_cfo.toml --early $(BUILD)/4_place.odb --out build/signoff/early

# VERIFICATION
model:
	python3 model/check_model.py

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/peel_cfo.toml --only lock,design,bench --out build/signoff/bench

xprop:
	bash scripts/check_xprop.sh

latency:
	bash scripts/check_latency.sh

# core_clk insertion and skew at SS, TT and FF: make check_clock [DATABASE=...] [SPEF=...]
# An empty SPEF estimates the parasitics from placement, for a database right after the tree.
check_clock: SPEF ?= $(BUILD)/7_finish.spef
check_clock:
	DATABASE=$(or $(DATABASE),$(BUILD)/7_finish.odb) SPEF=$(SPEF) bash scripts/check_clock.sh

# Scan shift through every chain: make scan DATABASE=build/flow/4_place.odb
scan:
	DATABASE=$(or $(DATABASE),$(BUILD)/7_finish.odb) CHAINS=$(or $(CHAINS),$(BUILD)/scan_chains.txt) bash scripts/check_scan.sh

# CI
# Each step runs even when an earlier one fails, and the closing line counts
# them.
TEST_STEPS = bench mutants_coverage model xprop latency place early check_floorplan scan

test:
	@passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory test_$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test_bench: bench
test_mutants_coverage:
	signoff run signoff/peel_cfo.toml --only mutants,coverage -j 6 --out build/signoff/mutants
test_model: model
test_xprop: xprop
test_latency: latency
test_place: place
test_early: early
test_check_floorplan: check_floorplan
test_scan: $(BUILD)/4_place.odb
	$(MAKE) --no-print-directory scan DATABASE=$(BUILD)/4_place.odb

clean:
	rm -rf $(BUILD)

# REPORTS
# Worst paths of a saved stage: make paths DATABASE=build/flow/4_place.odb
paths:
	DATABASE=$(DATABASE) $(OPENROAD) scripts/report_paths.tcl

# Layout picture of a saved stage: make picture DATABASE=... IMAGE=runs/placed.png
picture:
	DATABASE=$(DATABASE) IMAGE=$(IMAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl

# Vt mix of a saved stage: make vt_mix DATABASE=build/flow/5_cts.odb
vt_mix:
	DATABASE=$(DATABASE) $(OPENROAD) scripts/check_vt_mix.tcl

# SIGN-OFF
# The whole flow from a clean checkout, the sign-off command on the final
# layout, and the project's own checks of what it doesn't measure.
signoff: $(BUILD)/7_finish.odb
	signoff run signoff/peel_cfo.toml -j 10 --out build/signoff/peel_cfo; \
	  status=$$?; \
	  $(MAKE) --no-print-directory xprop latency check_floorplan scan check_clock views || status=1; \
	  $(MAKE) --no-print-directory vt_mix DATABASE=$(BUILD)/7_finish.odb || status=1; \
	  exit $$status
