include flow/config.mk

OPENROAD = openroad -no_init -exit
STAGE_TCL = flow/settings.tcl flow/libraries.tcl flow/config.mk

.PHONY: all synth floorplan pdn place cts route finish slice_map check_floorplan early model cases bench xprop latency test test_bench test_mutants_coverage test_model test_xprop test_latency test_place test_early test_check_floorplan paths picture vt_mix signoff clean
.DELETE_ON_ERROR:

all: place

# FLOW
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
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

$(BUILD)/7_finish.odb: $(BUILD)/6_route.odb flow/7_finish.tcl $(STAGE_TCL)
	$(OPENROAD) flow/7_finish.tcl > $(BUILD)/7_finish.log 2>&1 || (tail -20 $(BUILD)/7_finish.log; false)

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

# CI
# Each step runs even when an earlier one fails, and the closing line counts
# them.
TEST_STEPS = bench mutants_coverage model xprop latency place early check_floorplan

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
	  $(MAKE) --no-print-directory xprop latency check_floorplan || status=1; \
	  $(MAKE) --no-print-directory vt_mix DATABASE=$(BUILD)/7_finish.odb || status=1; \
	  exit $$status
