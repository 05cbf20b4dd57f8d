# RELEASE 1.6 SUPPLY LANDINGS
# A metal-only edit of the final database of 1.5 in a flow folder of its
# own: one M6 rectangle at each supply via stack whose V5 and V6 pads cross,
# then the flow's finish stage. No signal net and no cell changes, so the
# extraction and hold stages of the earlier ECOs are not run.
export LANDING_BUILD ?= build/landing
LANDING_FLOW = $(LANDING_BUILD)/flow
LANDING_START = $(FIX_DB)
LANDING_DB = $(LANDING_FLOW)/7_finish.odb
LANDING_ENV = BUILD=$(LANDING_FLOW) LANDING_START=$(LANDING_START)

.PHONY: landing_layout landing_digests

landing_layout: $(LANDING_DB)

$(LANDING_FLOW):
	mkdir -p $@

# START
# The rebuilt final databases of 1.2 to 1.5 against their recorded digests
landing_digests: $(LANDING_FLOW)/start.checked

ifneq ($(BUILD),$(LANDING_FLOW))

$(LANDING_FLOW)/start.checked: $(BUILD)/7_finish.odb.sha256 $(ECO_FLOW)/7_finish.odb.sha256 $(SPARE_DB).sha256 \
                               $(FIX_DB).sha256 landing/digests.txt | $(LANDING_FLOW)
	bash scripts/check_digests.sh landing/digests.txt 1.2=$(BUILD)/7_finish.odb 1.3=$(ECO_FLOW)/7_finish.odb \
	  1.4=$(SPARE_DB) 1.5=$(LANDING_START)
	touch $@

$(LANDING_FLOW)/%.inputs: FORCE | $(LANDING_FLOW)
	+@bash scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(LANDING_FLOW)/%.sha256: $(LANDING_FLOW)/%
	+@if [ -e $< ]; then sha256sum $< > $@ && touch -r $< $@; fi

$(LANDING_FLOW)/6_eco.odb.inputs: $(LANDING_FLOW)/start.checked $(FIX_DB).sha256 landing/1_landings.tcl $(STAGE_TCL) $(KIT_FILES)
$(LANDING_FLOW)/7_finish.odb.inputs: $(LANDING_FLOW)/6_eco.odb.sha256 flow/7_finish.tcl flow/gds.py \
                                     $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)

$(LANDING_FLOW)/6_eco.odb: $(LANDING_FLOW)/6_eco.odb.inputs
	$(LANDING_ENV) $(OPENROAD) landing/1_landings.tcl > $(LANDING_FLOW)/1_landings.log 2>&1 || (tail -20 $(LANDING_FLOW)/1_landings.log; false)
	sha256sum $(LANDING_START) > $(LANDING_FLOW)/start.sha256

$(LANDING_DB): $(LANDING_FLOW)/7_finish.odb.inputs
	$(LANDING_ENV) $(OPENROAD) flow/7_finish.tcl > $(LANDING_FLOW)/7_finish.log 2>&1 || (tail -20 $(LANDING_FLOW)/7_finish.log; false)
endif

# SIGN-OFF OF 1.6
# The command on the configuration of 1.6, then the project's checks of its
# layout. The RTL is 1.5's, whose function checks fix_signoff runs.
LANDING_NAME = $(DESIGN)_landing-$(GRADE)
LANDING_VIEWS = build/views/landing_$(GRADE)
LANDING_CHECKS = landing_power_limit landing_check_floorplan landing_bends landing_scan landing_check_clock \
                 landing_check_views landing_lef landing_vt_mix landing_sync_flavour

.PHONY: landing_signoff landing_views $(LANDING_CHECKS)

landing_signoff: $(LANDING_DB) $(FIX_BUILD)/synth/1_synth.v $(FIX_BUILD)/sources
	signoff run signoff/peel_cfo_landing.toml -D grade=$(GRADE) -j 10 $(SIGNOFF_FLAGS) --out build/signoff/$(LANDING_NAME); \
	  status=$$?; \
	  $(MAKE) -k --no-print-directory $(LANDING_CHECKS) || status=1; \
	  exit $$status

landing_power_limit:
	python3 scripts/check_power.py build/signoff/$(LANDING_NAME)/report.json $(GRADE)

landing_check_floorplan: $(LANDING_DB)
	grep -o '^spare_[0-9]*_flop_[0-9]*' $(SPARE_FLOW)/spare_cells.txt > $(LANDING_FLOW)/off_chain.txt
	SCAN_DB=$(LANDING_DB) OFF_CHAIN=$(LANDING_FLOW)/off_chain.txt $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LANDING_FLOW)/check_floorplan.log; \
	  grep -q "^check_floorplan: PASS" $(LANDING_FLOW)/check_floorplan.log

landing_bends: $(LANDING_DB)
	$(CHECK_BENDS) $(LANDING_FLOW)/7_finish.gds

landing_scan: $(LANDING_DB)
	DATABASE=$(LANDING_DB) CHAINS=$(ECO_FLOW)/scan_chains.txt SCAN_DIR=$(LANDING_BUILD)/scan bash scripts/check_scan.sh

landing_check_clock: $(LANDING_DB)
	$(GRADE_ENV) DATABASE=$(LANDING_DB) SPEF=$(LANDING_FLOW)/7_finish.spef CLOCK_OUT=$(LANDING_BUILD)/clock bash scripts/check_clock.sh

landing_views: $(LANDING_DB)
	$(MAKE) --no-print-directory views BUILD=$(LANDING_FLOW) VIEWS=$(LANDING_VIEWS) SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt \
	  SIGNOFF_NAME=$(LANDING_NAME) -o $(LANDING_DB)

landing_check_views: landing_views
	$(GRADE_ENV) VIEWS=$(LANDING_VIEWS) DATABASE=$(LANDING_DB) bash scripts/check_views.sh

# The abstract of 1.6 against 1.5's
landing_lef: landing_views fix_views
	python3 scripts/compare_lef.py $(FIX_VIEWS)/$(DESIGN).lef $(LANDING_VIEWS)/$(DESIGN).lef

landing_vt_mix: $(LANDING_DB)
	DATABASE=$(LANDING_DB) $(OPENROAD) scripts/check_vt_mix.tcl

landing_sync_flavour: $(LANDING_DB)
	DATABASE=$(LANDING_DB) $(OPENROAD) scripts/check_sync_flavour.tcl

# One supply via stack of 1.5 and of 1.6 side by side: the stack of the M6
# marker at (2.437, 17.710) um in 1.5: make landing_picture [IMAGE=...]
.PHONY: landing_picture
landing_picture: $(LANDING_DB)
	$(PYTHON_EXE) landing/picture.py $(FIX_FLOW)/7_finish.gds $(LANDING_FLOW)/7_finish.gds 2.460 17.960 \
	  $(or $(IMAGE),runs/landing.png)

# The deck in other windows of 1.6's layout: fifteen more draws of the
# sign-off command's drc check (make -j3 landing_drc_seeds GRADE=1v1, after
# landing_signoff), then the distinct windows of those draws and of the
# sign-off run's own
LANDING_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
LANDING_SEED_RUNS = $(addprefix landing_drc_seed_,$(LANDING_SEEDS))
.PHONY: landing_drc_seeds $(LANDING_SEED_RUNS)
landing_drc_seeds: $(LANDING_SEED_RUNS)
	$(PYTHON_EXE) landing/drc_windows.py build/signoff/$(LANDING_NAME) $(addprefix build/signoff/landing_drc_seed,$(LANDING_SEEDS))

$(LANDING_SEED_RUNS): landing_drc_seed_%: $(LANDING_DB)
	signoff run signoff/peel_cfo_landing.toml -D grade=$(GRADE) -j 5 --only drc --seed $* \
	  --out build/signoff/landing_drc_seed$* > build/signoff/landing_drc_seed$*.log 2>&1 \
	  || (tail -20 build/signoff/landing_drc_seed$*.log; false)
	grep -q '^PASS  drc ' build/signoff/landing_drc_seed$*.log
