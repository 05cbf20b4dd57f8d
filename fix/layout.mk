# RELEASE 1.5 LAYOUT
# The fix is an edit of the final database of 1.4 in a flow folder of its
# own: the new logic on spares of 1.4, the synchronizer flops back on LVT,
# then the flow's extraction, a hold pass of its own and the flow's ECO and
# finish stages. The stamps list flow/settings.tcl and the kit's files, so
# this file is read after STAGE_TCL, KIT_FILES and TIMING_FILES are set.
FIX_FLOW = $(FIX_BUILD)/flow
FIX_START = $(SPARE_DB)
FIX_DB = $(FIX_FLOW)/7_finish.odb
FIX_ENV = BUILD=$(FIX_FLOW) FIX_FLOW=$(FIX_FLOW) FIX_START=$(FIX_START)

.PHONY: fix_edit fix_layout fix_digests

fix_edit: $(FIX_FLOW)/6_route.odb
fix_layout: $(FIX_DB)

$(FIX_FLOW):
	mkdir -p $@

# START
# The rebuilt final databases of 1.2, 1.3 and 1.4 against their recorded digests
fix_digests: $(FIX_FLOW)/start.checked

ifneq ($(BUILD),$(FIX_FLOW))

$(FIX_FLOW)/start.checked: $(BUILD)/7_finish.odb.sha256 $(ECO_FLOW)/7_finish.odb.sha256 $(SPARE_DB).sha256 \
                           fix/digests.txt | $(FIX_FLOW)
	bash scripts/check_digests.sh fix/digests.txt 1.2=$(BUILD)/7_finish.odb 1.3=$(ECO_FLOW)/7_finish.odb 1.4=$(FIX_START)
	touch $@

$(FIX_FLOW)/%.inputs: FORCE | $(FIX_FLOW)
	+@bash scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(FIX_FLOW)/%.sha256: $(FIX_FLOW)/%
	+@if [ -e $< ]; then sha256sum $< > $@ && touch -r $< $@; fi

$(FIX_FLOW)/6_route.odb.inputs: $(FIX_FLOW)/start.checked $(SPARE_DB).sha256 fix/1_edit.tcl $(STAGE_TCL) $(KIT_FILES)
$(FIX_FLOW)/6_eco.odb.inputs: $(FIX_FLOW)/6_route.odb.sha256 flow/6_eco_extract.tcl fix/3_hold.tcl flow/6_eco.tcl \
                              $(TIMING_FILES) $(SDC_SHIFT) $(STAGE_TCL) $(KIT_FILES)
$(FIX_FLOW)/7_finish.odb.inputs: $(FIX_FLOW)/6_eco.odb.sha256 flow/7_finish.tcl flow/gds.py \
                                 $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)

# Edit and route in one session, then the nets whose wires differ from 1.4's
$(FIX_FLOW)/6_route.odb: $(FIX_FLOW)/6_route.odb.inputs
	$(FIX_ENV) $(OPENROAD) fix/1_edit.tcl > $(FIX_FLOW)/1_edit.log 2>&1 || (tail -20 $(FIX_FLOW)/1_edit.log; false)
	sha256sum $(FIX_START) > $(FIX_FLOW)/start.sha256
	python3 spare/rerouted.py $(SPARE_FLOW)/7_finish.def $(FIX_FLOW)/6_route.def $(FIX_FLOW)/fix_nets.txt $(FIX_FLOW)/rerouted

# Extraction, the hold passes when hold needs them, and fill
$(FIX_FLOW)/6_eco.odb: $(FIX_FLOW)/6_eco.odb.inputs
	$(FIX_ENV) $(OPENROAD) flow/6_eco_extract.tcl > $(FIX_FLOW)/6_eco_extract.log 2>&1 || (tail -20 $(FIX_FLOW)/6_eco_extract.log; false)
	$(FIX_ENV) ECO_MODE=func $(OPENROAD) fix/3_hold.tcl > $(FIX_FLOW)/6_eco_func.log 2>&1 || (tail -20 $(FIX_FLOW)/6_eco_func.log; false)
	$(FIX_ENV) ECO_MODE=shift $(OPENROAD) fix/3_hold.tcl > $(FIX_FLOW)/6_eco_shift.log 2>&1 || (tail -20 $(FIX_FLOW)/6_eco_shift.log; false)
	$(FIX_ENV) $(OPENROAD) flow/6_eco.tcl > $(FIX_FLOW)/6_eco.log 2>&1 || (tail -20 $(FIX_FLOW)/6_eco.log; false)

$(FIX_DB): $(FIX_FLOW)/7_finish.odb.inputs
	$(FIX_ENV) $(OPENROAD) flow/7_finish.tcl > $(FIX_FLOW)/7_finish.log 2>&1 || (tail -20 $(FIX_FLOW)/7_finish.log; false)
endif

# SIGN-OFF OF 1.5
# The command on the configuration of 1.5, then the project's checks of its
# layout.
FIX_NAME = $(DESIGN)_fix-$(GRADE)
FIX_VIEWS = build/views/fix_$(GRADE)
FIX_CHECKS = fix_power_limit fix_check_floorplan fix_bends fix_scan fix_check_clock fix_check_views fix_lef fix_vt_mix fix_sync_flavour

.PHONY: fix_signoff fix_views $(FIX_CHECKS)

fix_signoff: $(FIX_DB) $(FIX_BUILD)/synth/1_synth.v $(FIX_BUILD)/sources
	signoff run signoff/peel_cfo_fix.toml -D grade=$(GRADE) -j 10 $(SIGNOFF_FLAGS) --out build/signoff/$(FIX_NAME); \
	  status=$$?; \
	  $(MAKE) -k --no-print-directory $(FIX_CHECKS) fix_checks || status=1; \
	  exit $$status

fix_power_limit:
	python3 scripts/check_power.py build/signoff/$(FIX_NAME)/report.json $(GRADE)

# Chains, clock-gate test enables and slice sites. The fix takes no spare
# flop, so every spare flop of 1.4 stays off the chains.
fix_check_floorplan: $(FIX_DB)
	grep -o '^spare_[0-9]*_flop_[0-9]*' $(SPARE_FLOW)/spare_cells.txt > $(FIX_FLOW)/off_chain.txt
	SCAN_DB=$(FIX_DB) OFF_CHAIN=$(FIX_FLOW)/off_chain.txt $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FIX_FLOW)/check_floorplan.log; \
	  grep -q "^check_floorplan: PASS" $(FIX_FLOW)/check_floorplan.log

fix_scan: $(FIX_DB)
	DATABASE=$(FIX_DB) CHAINS=$(ECO_FLOW)/scan_chains.txt SCAN_DIR=$(FIX_BUILD)/scan bash scripts/check_scan.sh

fix_check_clock: $(FIX_DB)
	$(GRADE_ENV) DATABASE=$(FIX_DB) SPEF=$(FIX_FLOW)/7_finish.spef CLOCK_OUT=$(FIX_BUILD)/clock bash scripts/check_clock.sh

fix_views: $(FIX_DB)
	$(MAKE) --no-print-directory views BUILD=$(FIX_FLOW) VIEWS=$(FIX_VIEWS) SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt \
	  SIGNOFF_NAME=$(FIX_NAME) -o $(FIX_DB)

fix_check_views: fix_views
	$(GRADE_ENV) VIEWS=$(FIX_VIEWS) DATABASE=$(FIX_DB) bash scripts/check_views.sh

# The abstract of 1.5 against 1.4's
fix_lef: fix_views spare_views
	python3 scripts/compare_lef.py $(SPARE_VIEWS)/$(DESIGN).lef $(FIX_VIEWS)/$(DESIGN).lef

fix_vt_mix: $(FIX_DB)
	DATABASE=$(FIX_DB) $(OPENROAD) scripts/check_vt_mix.tcl

# Both stages of every synchronizer on LVT and out of repair
fix_sync_flavour: $(FIX_DB)
	DATABASE=$(FIX_DB) $(OPENROAD) scripts/check_sync_flavour.tcl

# Routed picture with the fix's spares, the synchronizer flops and the
# edited nets highlighted: make fix_picture [IMAGE=...]
.PHONY: fix_picture
fix_picture: $(FIX_DB)
	DATABASE=$(FIX_DB) FIX_CELLS=$(FIX_FLOW)/fix_cells.txt FIX_NETS=$(FIX_FLOW)/fix_nets.txt \
	  IMAGE=$(or $(IMAGE),runs/fix.png) QT_QPA_PLATFORM=offscreen $(OPENROAD) fix/picture.tcl

# Worst paths through the fix's spares and the synchronizer flops, in each
# mode and corner: make fix_paths GRADE=...
.PHONY: fix_paths
fix_paths: $(FIX_DB)
	mkdir -p $(FIX_BUILD)/paths
	for mode in func shift; do for corner in SS FF; do \
	  $(GRADE_ENV) MODE=$$mode CORNER=$$corner DATABASE=$(FIX_DB) SPEF=$(FIX_FLOW)/7_finish.spef \
	    FIX_CELLS=$(FIX_FLOW)/fix_cells.txt $(OPENROAD) fix/paths.tcl > $(FIX_BUILD)/paths/$(GRADE)_$${mode}_$$corner.txt 2>&1 \
	    || exit 1; \
	  grep -E "^(fix path|worst)" $(FIX_BUILD)/paths/$(GRADE)_$${mode}_$$corner.txt; \
	done; done
