include flow/config.mk

OPENROAD = openroad -no_init -exit
STAGE_TCL = flow/settings.tcl flow/libraries.tcl flow/config.mk

.PHONY: all synth floorplan pdn place cts route finish slice_map check_floorplan early model bench clean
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
	signoff run signoff/peel_cfo.toml --early $(BUILD)/4_place.odb

model:
	@echo "make model: no protocol model is set up yet"; false

bench:
	@echo "make bench: no bench target is set up yet"; false

clean:
	rm -rf $(BUILD)
