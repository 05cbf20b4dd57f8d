include flow/config.mk
include eco/eco.mk
include eco/checks.mk
include spare/spare.mk
include fix/fix.mk
include fix/checks.mk

OPENROAD = openroad -no_init -exit
STAGE_TCL = flow/settings.tcl flow/libraries.tcl flow/config.mk

.PHONY: all synth floorplan pdn place cts route eco finish slice_map check_floorplan early model cases bench xprop latency scan check_clock views test test_bench test_mutants_coverage test_model test_xprop test_latency test_place test_early test_check_floorplan test_scan paths picture vt_mix signoff clean FORCE check_slices gates test_gates check_views setup_classes reset_edges test_reset_edges test_bench_1v1 test_early_1v1 power_estimate ports test_ports power_limit gate_duty flavour_power \
        bends eco_bends spare_bends fix_bends test_bends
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

# STAMPS
# Stages rerun on a change of content, not of file dates, so that a new
# checkout over a kept build reruns nothing. Each result has a stamp
# (2_floorplan.odb.inputs) that holds the hashes of the stage's inputs and the
# values of the variables below. Its rule runs every time but rewrites the
# stamp only when that content changes, and the result depends on the stamp
# alone. A record (2_floorplan.odb.sha256) holds the hash of a result and
# carries its date. The next stage hashes the record in place of the
# database, so a rebuild that gives the same database stops there.
#
# THREADS is left out because it sets how a stage runs, not what it builds,
# and a check run with another thread count must not rebuild the flow. Tool
# versions and the recipes in this file are not stamped either.
export STAMP_VARIABLES = DESIGN LANES DONT_USE CLOCK_PERIOD_PS TIE_HIGH TIE_LOW SYNTH_BUFFER

$(BUILD)/%.inputs: FORCE
	+@bash scripts/stamp.sh $@ $(filter-out FORCE,$^)

# A dry run reaches a record before its database exists, and a missing
# database is left to the next stage, which fails on reading it.
$(BUILD)/%.sha256: $(BUILD)/%
	+@if [ -e $< ]; then sha256sum $< > $@ && touch -r $< $@; fi

# A dry run (make -n) lists the stages whose own inputs changed. The stages
# after them follow only if their results change, which is known only once
# they have run.
#
# A build kept from before the stamps has none, so every stage would run once
# more. When it is known to match the working tree, make -t finish writes the
# stamps and records and marks the databases current (make -t finish views
# when the views are kept as well).

# STAGE INPUTS
KIT_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(LIBS_SS) $(LIBS_FF) \
            $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
TIMING_FILES = flow/timing.tcl $(SDC_FUNC) constraints/common.tcl /opt/signoff/sdc.tcl

# Release 1.5's stamps list the stage inputs above, so its rules come after them.
include fix/layout.mk
include landing/landing.mk

$(BUILD)/1_synth.v.inputs: $(RTL_FILES) flow/1_synth.tcl flow/config.mk $(SYNTH_LIBS) $(MACRO_LIBS) $(ABC_SCRIPT)
$(BUILD)/2_floorplan.odb.inputs: $(BUILD)/1_synth.v.sha256 flow/2_floorplan.tcl flow/scan_replace.tcl $(STAGE_TCL) $(KIT_FILES)
$(BUILD)/3_pdn.odb.inputs: $(BUILD)/2_floorplan.odb.sha256 flow/3_pdn.tcl flow/sram_straps.tcl $(STAGE_TCL) $(KIT_FILES)
$(BUILD)/4_place.odb.inputs: $(BUILD)/3_pdn.odb.sha256 flow/4_place.tcl flow/slice_place.tcl flow/slice_map.txt \
                             flow/scan_stitch.tcl $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)
$(BUILD)/5_cts.odb.inputs: $(BUILD)/4_place.odb.sha256 flow/5_cts.tcl flow/scan_stitch.tcl flow/hold_classes.tcl flow/setup_classes.tcl \
                           $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)
$(BUILD)/6_route.odb.inputs: $(BUILD)/5_cts.odb.sha256 flow/6_route.tcl flow/hold_classes.tcl $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)
$(BUILD)/6_eco.odb.inputs: $(BUILD)/6_route.odb.sha256 flow/6_eco_extract.tcl flow/6_eco_hold.tcl flow/6_eco.tcl \
                           $(TIMING_FILES) $(SDC_SHIFT) $(STAGE_TCL) $(KIT_FILES)
$(BUILD)/7_finish.odb.inputs: $(BUILD)/6_eco.odb.sha256 flow/7_finish.tcl flow/gds.py \
                              $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)
$(BUILD)/8_views_$(GRADE).inputs: $(BUILD)/7_finish.odb.sha256 flow/8_views.tcl $(SDC_FUNC) $(SDC_SHIFT) constraints/common.tcl \
                         /opt/signoff/sdc.tcl $(STAGE_TCL) $(KIT_FILES) $(LIBS_TT)

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/1_synth.v.inputs | $(BUILD)
	yosys -q -c flow/1_synth.tcl -l $(BUILD)/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.odb.inputs
	$(OPENROAD) flow/2_floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/2_floorplan.log; false)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.odb.inputs
	$(OPENROAD) flow/3_pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || (tail -20 $(BUILD)/3_pdn.log; false)

$(BUILD)/4_place.odb: $(BUILD)/4_place.odb.inputs
	$(OPENROAD) flow/4_place.tcl > $(BUILD)/4_place.log 2>&1 || (tail -20 $(BUILD)/4_place.log; false)

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.odb.inputs
	$(OPENROAD) flow/5_cts.tcl > $(BUILD)/5_cts.log 2>&1 || (tail -20 $(BUILD)/5_cts.log; false)

$(BUILD)/6_route.odb: $(BUILD)/6_route.odb.inputs
	$(OPENROAD) flow/6_route.tcl > $(BUILD)/6_route.log 2>&1 || (tail -20 $(BUILD)/6_route.log; false)

# Extraction of the routing, hold repair in the functional and the shift
# mode, and a route of the touched nets when anything changed
# (ECO_FULL_ROUTE=1 routes the whole block again).
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.odb.inputs
	$(OPENROAD) flow/6_eco_extract.tcl > $(BUILD)/6_eco_extract.log 2>&1 || (tail -20 $(BUILD)/6_eco_extract.log; false)
	ECO_MODE=func $(OPENROAD) flow/6_eco_hold.tcl > $(BUILD)/6_eco_func.log 2>&1 || (tail -20 $(BUILD)/6_eco_func.log; false)
	ECO_MODE=shift $(OPENROAD) flow/6_eco_hold.tcl > $(BUILD)/6_eco_shift.log 2>&1 || (tail -20 $(BUILD)/6_eco_shift.log; false)
	$(OPENROAD) flow/6_eco.tcl > $(BUILD)/6_eco.log 2>&1 || (tail -20 $(BUILD)/6_eco.log; false)

$(BUILD)/7_finish.odb: $(BUILD)/7_finish.odb.inputs
	$(OPENROAD) flow/7_finish.tcl > $(BUILD)/7_finish.log 2>&1 || (tail -20 $(BUILD)/7_finish.log; false)

# HAND-OFF VIEWS
# GDS, netlist and SPEF are the final stage's own. The Liberty views are
# written one corner a session, the early library with the late one, and
# the SDC one mode a session. The chain file is the one that the final
# layout was stitched with. Each grade has its own folder and stamp, since
# its SDC carries the grade's period; the sessions read the constraints at
# that period.
export VIEWS ?= build/views/$(GRADE)
GRADE_ENV = CORE_PERIOD_PS=$(GRADE_PERIOD_PS)
SCAN_CHAINS ?= $(BUILD)/5_cts_scan_chains.txt
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef \
             $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib \
             $(DESIGN)_SS_min.lib $(DESIGN)_TT_min.lib $(DESIGN)_FF_min.lib \
             $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_scan_chains.txt \
             slice_place.tcl slice_map.tcl slice_map.txt signoff.csv

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/logs:
	mkdir -p $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/7_finish.odb | $(VIEWS)/logs
	cp $(BUILD)/7_finish.gds $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/7_finish.odb | $(VIEWS)/logs
	cp $(BUILD)/7_finish.v $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/7_finish.odb | $(VIEWS)/logs
	cp $(BUILD)/7_finish.spef $@

$(VIEWS)/$(DESIGN)_scan_chains.txt: $(BUILD)/7_finish.odb | $(VIEWS)/logs
	cp $(SCAN_CHAINS) $@

$(VIEWS)/$(DESIGN).lef: $(BUILD)/8_views_$(GRADE).inputs | $(VIEWS)/logs
	$(GRADE_ENV) $(OPENROAD) flow/8_views.tcl > $(VIEWS)/logs/lef.log 2>&1 || (tail -20 $(VIEWS)/logs/lef.log; false)

$(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_TT.lib $(VIEWS)/$(DESIGN)_FF.lib: $(VIEWS)/$(DESIGN)_%.lib: \
    $(BUILD)/8_views_$(GRADE).inputs | $(VIEWS)/logs
	$(GRADE_ENV) VIEW_CORNER=$* $(OPENROAD) flow/8_views.tcl > $(VIEWS)/logs/$*.log 2>&1 || (tail -20 $(VIEWS)/logs/$*.log; false)

$(VIEWS)/$(DESIGN)_%_min.lib: $(VIEWS)/$(DESIGN)_%.lib
	@test -f $@ || (echo "$@ was not written with $<"; false)

$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_%.sdc: \
    $(BUILD)/8_views_$(GRADE).inputs | $(VIEWS)/logs
	$(GRADE_ENV) VIEW_MODE=$* $(OPENROAD) flow/8_views.tcl > $(VIEWS)/logs/$*.log 2>&1 || (tail -20 $(VIEWS)/logs/$*.log; false)

$(VIEWS)/slice_place.tcl $(VIEWS)/slice_map.tcl $(VIEWS)/slice_map.txt: $(VIEWS)/%: flow/% | $(VIEWS)/logs
	cp $< $@

$(VIEWS)/signoff.csv: runs/signoff.csv | $(VIEWS)/logs
	grep -E '^(name,|$(SIGNOFF_NAME),)' $< > $@

# The LEF's pins against the database and the GDS, the SDC of each mode in
# a fresh timer session, and the Liberty against flat timing.
check_views: views
	$(GRADE_ENV) DATABASE=$(BUILD)/7_finish.odb bash scripts/check_views.sh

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
	signoff run signoff/peel_cfo.toml -D grade=$(GRADE) --early $(BUILD)/4_place.odb --out build/signoff/early

# VERIFICATION
model:
	python3 model/check_model.py

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/peel_cfo.toml -D grade=$(GRADE) --only lock,design,bench --out build/signoff/bench

xprop:
	bash scripts/check_xprop.sh

latency:
	bash scripts/check_latency.sh

# core_clk insertion and skew at SS, TT and FF: make check_clock [DATABASE=...] [SPEF=...]
# An empty SPEF estimates the parasitics from placement, for a database right after the tree.
check_clock: SPEF ?= $(BUILD)/7_finish.spef
check_clock:
	$(GRADE_ENV) DATABASE=$(or $(DATABASE),$(BUILD)/7_finish.odb) SPEF=$(SPEF) bash scripts/check_clock.sh

# Scan shift through every chain. Placement stitches the chains and the clock
# tree stitches them again, each writing its own chain file:
# make scan DATABASE=build/flow/4_place.odb CHAINS=build/flow/4_place_scan_chains.txt
scan:
	DATABASE=$(or $(DATABASE),$(BUILD)/7_finish.odb) CHAINS=$(or $(CHAINS),$(BUILD)/5_cts_scan_chains.txt) bash scripts/check_scan.sh

# Sliced registers on their sites in the final layout, after the ECO stage
# and fill
check_slices: $(BUILD)/7_finish.odb
	FINAL_DB=$(BUILD)/7_finish.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_slices.log; \
	  grep -q "^check_floorplan: PASS" $(BUILD)/check_slices.log

# The kit's bend rules of M4 to M7 (M6.AUX.3, "M6 may not bend") over the
# whole final GDS, where the sign-off command's deck reads a sample of
# windows. The releases' layouts each have a target of their own.
CHECK_BENDS = $(or $(PYTHON_EXE),python3) scripts/check_bends.py
bends: $(BUILD)/7_finish.odb
	$(CHECK_BENDS) $(BUILD)/7_finish.gds
eco_bends: $(ECO_DB)
	$(CHECK_BENDS) $(ECO_FLOW)/7_finish.gds
spare_bends: $(SPARE_DB)
	$(CHECK_BENDS) $(SPARE_FLOW)/7_finish.gds
fix_bends: $(FIX_DB)
	$(CHECK_BENDS) $(FIX_FLOW)/7_finish.gds
# The check itself on small cases with and without bends
test_bends:
	bash tests/bends/run.sh build/tests/bends

# Handshake ports on the exact edges around each reset
reset_edges:
	bash scripts/check_reset_edges.sh

# Clock gates open in reset and in shift, and closed otherwise
gates:
	bash scripts/check_clock_gates.sh

# Every output port in every cycle of each bench run, at both periods, against
# the RTL of release 1.1: make ports [PORTS_OPTIONS="-o folder -m cand_valid"]
ports:
	bash scripts/check_ports.sh $(PORTS_OPTIONS)

test_ports: ports

# Share of the workload's edges that each clock gate passes, from the RTL
gate_duty:
	$(GRADE_ENV) bash scripts/gate_duty.sh

# Power of a sign-off run's database with its RVT flops back to LVT, then its
# LVT clock buffers back to SLVT, on the run's parasitics and activity
flavour_power:
	RUN=$(or $(RUN),build/signoff/$(SIGNOFF_NAME)) $(OPENROAD) scripts/flavour_power.tcl > $(BUILD)/flavour_power.log 2>&1; \
	  grep -E "^FLAVOUR|Error" $(BUILD)/flavour_power.log; grep -q "^FLAVOUR" $(BUILD)/flavour_power.log

# Standard-cell power of the sign-off power check against its limit
power_limit:
	python3 scripts/check_power.py $(or $(REPORT),build/signoff/$(SIGNOFF_NAME)/report.json) $(GRADE)

# Standard-cell power of a placed or tree-stage database on the workload, an
# estimate of the project's own: make power_estimate [DATABASE=...] [OUT=...]
power_estimate:
	$(GRADE_ENV) DATABASE=$(or $(DATABASE),$(BUILD)/5_cts.odb) OUT=$(or $(OUT),build/verif/power_estimate) \
	  bash scripts/power_estimate.sh

# CI
# Each step runs even when an earlier one fails, and the closing line counts
# them.
# The RTL checks run on the patched sources of 1.3, which hold all of the
# frozen RTL of 1.2 but the modules that the ECO changed, and make signoff
# runs them on both.
TEST_STEPS = bench bench_1v1 eco_bench eco_bench_1v1 fix_bench fix_bench_1v1 fix_mutants_coverage model eco_model \
             fix_model fix_xprop fix_latency fix_gates fix_reset_edges fix_clamp_edge fix_commands \
             place early early_1v1 check_floorplan scan bends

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
test_bench_1v1:
	$(MAKE) --no-print-directory bench GRADE=1v1
test_mutants_coverage:
	signoff run signoff/peel_cfo.toml -D grade=$(GRADE) --only mutants,coverage -j 6 --out build/signoff/mutants
test_model: model
test_eco_bench: eco_bench
test_eco_bench_1v1:
	$(MAKE) --no-print-directory eco_bench GRADE=1v1
test_eco_mutants_coverage: eco_mutants_coverage
test_eco_model: eco_model
test_eco_xprop: eco_xprop
test_eco_latency: eco_latency
test_eco_gates: eco_gates
test_eco_reset_edges: eco_reset_edges
test_eco_clamp_edge: eco_clamp_edge
test_fix_bench: fix_bench
test_fix_bench_1v1:
	$(MAKE) --no-print-directory fix_bench GRADE=1v1
test_fix_mutants_coverage: fix_mutants_coverage
test_fix_model: fix_model
test_fix_xprop: fix_xprop
test_fix_latency: fix_latency
test_fix_gates: fix_gates
test_fix_reset_edges: fix_reset_edges
test_fix_clamp_edge: fix_clamp_edge
test_fix_commands: fix_commands
test_xprop: xprop
test_latency: latency
test_gates: gates
test_reset_edges: reset_edges
test_place: place
test_early: early
test_early_1v1: $(BUILD)/4_place.odb
	signoff run signoff/peel_cfo.toml -D grade=1v1 --early $(BUILD)/4_place.odb --out build/signoff/early_1v1
test_check_floorplan: check_floorplan
test_scan: $(BUILD)/4_place.odb
	$(MAKE) --no-print-directory scan DATABASE=$(BUILD)/4_place.odb CHAINS=$(BUILD)/4_place_scan_chains.txt

clean:
	rm -rf $(BUILD)

# REPORTS
# Worst paths of a saved stage: make paths DATABASE=build/flow/4_place.odb
paths:
	DATABASE=$(DATABASE) $(OPENROAD) scripts/report_paths.tcl

# Setup endpoints by cause: make setup_classes DATABASE=build/flow/5_cts.odb [MARGIN=0]
setup_classes:
	DATABASE=$(DATABASE) MARGIN=$(or $(MARGIN),0) REPORT=$(basename $(DATABASE))_setup_classes.txt \
	  $(OPENROAD) scripts/setup_classes.tcl

# Layout picture of a saved stage: make picture DATABASE=... IMAGE=runs/placed.png
picture:
	DATABASE=$(DATABASE) IMAGE=$(IMAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl

# Vt mix of a saved stage: make vt_mix DATABASE=build/flow/5_cts.odb
vt_mix:
	DATABASE=$(DATABASE) $(OPENROAD) scripts/check_vt_mix.tcl

# SIGN-OFF
# The whole flow from a clean checkout, the sign-off command on the final
# layout, and the project's own checks of what it doesn't measure, for
# release 1.2, then for the ECO of release 1.3 (eco/eco.mk) and the spare
# cells of release 1.4 (spare/spare.mk).
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/7_finish.odb
	signoff run signoff/peel_cfo.toml -D grade=$(GRADE) -j 10 $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME); \
	  status=$$?; \
	  $(MAKE) -k --no-print-directory power_limit xprop latency gates ports reset_edges check_floorplan check_slices bends scan check_clock check_views || status=1; \
	  $(MAKE) --no-print-directory vt_mix DATABASE=$(BUILD)/7_finish.odb || status=1; \
	  $(MAKE) --no-print-directory eco_signoff || status=1; \
	  $(MAKE) --no-print-directory spare_signoff || status=1; \
	  $(MAKE) --no-print-directory fix_signoff || status=1; \
	  $(MAKE) --no-print-directory landing_signoff || status=1; \
	  exit $$status
