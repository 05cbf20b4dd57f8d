# RELEASE 1.4 SPARE CELLS
# Release 1.3 stays as it is, and make rebuilds its final database: 1.2's,
# then the ECO of 1.3 on it. Release 1.4 adds spare cells to that database
# in a flow folder of its own, whose extraction, hold and finish stages are
# the flow's.
export SPARE_BUILD ?= build/spare
SPARE_FLOW = $(SPARE_BUILD)/flow
SPARE_START = $(ECO_FLOW)/7_finish.odb
SPARE_DB = $(SPARE_FLOW)/7_finish.odb
SPARE_ENV = BUILD=$(SPARE_FLOW) SPARE_FLOW=$(SPARE_FLOW) SPARE_START=$(SPARE_START) START_DEF=$(ECO_FLOW)/7_finish.def

.PHONY: spare_edit spare_layout spare_digests

spare_edit: $(SPARE_FLOW)/6_route.odb
spare_layout: $(SPARE_DB)

$(SPARE_FLOW):
	mkdir -p $@

# START
# The rebuilt final databases of 1.2 and 1.3 against their recorded digests
spare_digests: $(SPARE_FLOW)/start.checked

ifneq ($(BUILD),$(SPARE_FLOW))

$(SPARE_FLOW)/start.checked: $(BUILD)/7_finish.odb.sha256 $(ECO_FLOW)/7_finish.odb.sha256 spare/digests.txt | $(SPARE_FLOW)
	bash scripts/check_digests.sh spare/digests.txt 1.2=$(BUILD)/7_finish.odb 1.3=$(SPARE_START)
	touch $@

$(SPARE_FLOW)/%.inputs: FORCE | $(SPARE_FLOW)
	+@bash scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(SPARE_FLOW)/%.sha256: $(SPARE_FLOW)/%
	+@if [ -e $< ]; then sha256sum $< > $@ && touch -r $< $@; fi

$(SPARE_FLOW)/6_route.odb.inputs: $(SPARE_FLOW)/start.checked $(ECO_FLOW)/7_finish.odb.sha256 spare/1_spares.tcl $(STAGE_TCL) $(KIT_FILES)
$(SPARE_FLOW)/6_eco.odb.inputs: $(SPARE_FLOW)/6_route.odb.sha256 flow/6_eco_extract.tcl spare/3_hold.tcl flow/6_eco.tcl \
                                $(TIMING_FILES) $(SDC_SHIFT) $(STAGE_TCL) $(KIT_FILES)
$(SPARE_FLOW)/7_finish.odb.inputs: $(SPARE_FLOW)/6_eco.odb.sha256 flow/7_finish.tcl flow/gds.py \
                                   $(TIMING_FILES) $(STAGE_TCL) $(KIT_FILES)

# Edit, placement and routing of the spares in one session, then the nets
# whose wires differ from 1.3's
$(SPARE_FLOW)/6_route.odb: $(SPARE_FLOW)/6_route.odb.inputs
	$(SPARE_ENV) $(OPENROAD) spare/1_spares.tcl > $(SPARE_FLOW)/1_spares.log 2>&1 || (tail -20 $(SPARE_FLOW)/1_spares.log; false)
	sha256sum $(SPARE_START) > $(SPARE_FLOW)/start.sha256
	python3 spare/rerouted.py $(ECO_FLOW)/7_finish.def $(SPARE_FLOW)/6_route.def $(SPARE_FLOW)/spare_nets.txt $(SPARE_FLOW)/rerouted

# Extraction, the hold passes when hold needs them, and fill
$(SPARE_FLOW)/6_eco.odb: $(SPARE_FLOW)/6_eco.odb.inputs
	$(SPARE_ENV) $(OPENROAD) flow/6_eco_extract.tcl > $(SPARE_FLOW)/6_eco_extract.log 2>&1 || (tail -20 $(SPARE_FLOW)/6_eco_extract.log; false)
	$(SPARE_ENV) ECO_MODE=func $(OPENROAD) spare/3_hold.tcl > $(SPARE_FLOW)/6_eco_func.log 2>&1 || (tail -20 $(SPARE_FLOW)/6_eco_func.log; false)
	$(SPARE_ENV) ECO_MODE=shift $(OPENROAD) spare/3_hold.tcl > $(SPARE_FLOW)/6_eco_shift.log 2>&1 || (tail -20 $(SPARE_FLOW)/6_eco_shift.log; false)
	$(SPARE_ENV) $(OPENROAD) flow/6_eco.tcl > $(SPARE_FLOW)/6_eco.log 2>&1 || (tail -20 $(SPARE_FLOW)/6_eco.log; false)

$(SPARE_DB): $(SPARE_FLOW)/7_finish.odb.inputs
	$(SPARE_ENV) $(OPENROAD) flow/7_finish.tcl > $(SPARE_FLOW)/7_finish.log 2>&1 || (tail -20 $(SPARE_FLOW)/7_finish.log; false)
endif

# SIGN-OFF OF 1.4
# The command on the configuration of 1.4, then the project's checks of its
# layout. The function is 1.3's, whose own checks ran in eco_signoff.
SPARE_NAME = $(DESIGN)_spares-$(GRADE)
SPARE_VIEWS = build/views/spare_$(GRADE)
SPARE_CHECKS = spare_power_limit spare_check_spares spare_check_floorplan spare_bends spare_scan spare_check_clock \
               spare_check_views spare_lef spare_vt_mix

.PHONY: spare_signoff spare_views $(SPARE_CHECKS)

spare_signoff: $(SPARE_DB) $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/sources
	signoff run signoff/peel_cfo_spares.toml -D grade=$(GRADE) -j 10 $(SIGNOFF_FLAGS) --out build/signoff/$(SPARE_NAME); \
	  status=$$?; \
	  $(MAKE) -k --no-print-directory $(SPARE_CHECKS) || status=1; \
	  exit $$status

spare_power_limit:
	python3 scripts/check_power.py build/signoff/$(SPARE_NAME)/report.json $(GRADE)

# Spares for a change the size of 1.3's within 25 um of every cell
spare_check_spares: $(SPARE_DB)
	DATABASE=$(SPARE_DB) POINTS=$(SPARE_FLOW)/spare_points.txt $(OPENROAD) scripts/spare_points.tcl
	python3 scripts/check_spares.py $(SPARE_FLOW)/spare_points.txt $(SPARE_CHECK_OPTIONS)

# Chains, clock-gate test enables and slice sites, with the spare flops as
# the only scan flops off a chain
spare_check_floorplan: $(SPARE_DB)
	grep -o '^spare_[0-9]*_flop_[0-9]*' $(SPARE_FLOW)/spare_cells.txt > $(SPARE_FLOW)/off_chain.txt
	SCAN_DB=$(SPARE_DB) OFF_CHAIN=$(SPARE_FLOW)/off_chain.txt $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(SPARE_FLOW)/check_floorplan.log; \
	  grep -q "^check_floorplan: PASS" $(SPARE_FLOW)/check_floorplan.log

spare_scan: $(SPARE_DB)
	DATABASE=$(SPARE_DB) CHAINS=$(ECO_FLOW)/scan_chains.txt SCAN_DIR=$(SPARE_BUILD)/scan bash scripts/check_scan.sh

spare_check_clock: $(SPARE_DB)
	$(GRADE_ENV) DATABASE=$(SPARE_DB) SPEF=$(SPARE_FLOW)/7_finish.spef CLOCK_OUT=$(SPARE_BUILD)/clock bash scripts/check_clock.sh

spare_views: $(SPARE_DB)
	$(MAKE) --no-print-directory views BUILD=$(SPARE_FLOW) VIEWS=$(SPARE_VIEWS) SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt \
	  SIGNOFF_NAME=$(SPARE_NAME) -o $(SPARE_DB)

spare_check_views: spare_views
	$(GRADE_ENV) VIEWS=$(SPARE_VIEWS) DATABASE=$(SPARE_DB) bash scripts/check_views.sh

# The abstract of 1.4 against 1.3's
spare_lef: spare_views eco_views
	python3 scripts/compare_lef.py $(ECO_VIEWS)/$(DESIGN).lef $(SPARE_VIEWS)/$(DESIGN).lef

spare_vt_mix: $(SPARE_DB)
	DATABASE=$(SPARE_DB) $(OPENROAD) scripts/check_vt_mix.tcl

# TRIAL OF A METAL-ONLY FIX
# Recorded and not released: the fix in spare/trial_fix.txt on a copy of
# the final database of 1.4, its spares chosen by spare/select_fix.tcl and
# routed by spare/metal_fix.tcl, then the checks that judge a metal-only
# change. --only leaves the other checks out, so SIGNOFF PARTIAL is the
# verdict to expect.
SPARE_TRIAL = $(SPARE_BUILD)/trial
SPARE_TRIAL_CHECKS = frozen,equiv,rtl,timing,routing,drc,lvs

.PHONY: spare_trial spare_trial_layout

spare_trial_layout: $(SPARE_DB)
	rm -rf $(SPARE_TRIAL) && mkdir -p $(SPARE_TRIAL)
	DATABASE=$(SPARE_DB) FIX=spare/trial_fix.txt EDIT=$(SPARE_TRIAL)/edit.tcl $(OPENROAD) spare/select_fix.tcl \
	  > $(SPARE_TRIAL)/select.log 2>&1 || (tail -20 $(SPARE_TRIAL)/select.log; false)
	grep "^select:" $(SPARE_TRIAL)/select.log
	TRIAL_FLOW=$(SPARE_TRIAL) DATABASE=$(SPARE_DB) EDIT=$(SPARE_TRIAL)/edit.tcl $(OPENROAD) spare/metal_fix.tcl \
	  > $(SPARE_TRIAL)/metal_fix.log 2>&1 || (tail -20 $(SPARE_TRIAL)/metal_fix.log; false)
	BUILD=$(SPARE_TRIAL) $(OPENROAD) flow/7_finish.tcl > $(SPARE_TRIAL)/7_finish.log 2>&1 || (tail -20 $(SPARE_TRIAL)/7_finish.log; false)

# The two grades' runs and the scan shift run side by side.
spare_trial: spare_trial_layout $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/sources
	signoff run signoff/peel_cfo_spares_trial.toml -D grade=1v1 -j 10 --only $(SPARE_TRIAL_CHECKS) \
	  --out build/signoff/$(DESIGN)_spares_trial-1v1 > $(SPARE_TRIAL)/signoff_1v1.log 2>&1 & first=$$!; \
	  signoff run signoff/peel_cfo_spares_trial.toml -D grade=1v0 -j 4 --only timing \
	    --out build/signoff/$(DESIGN)_spares_trial-1v0 > $(SPARE_TRIAL)/signoff_1v0.log 2>&1 & second=$$!; \
	  DATABASE=$(SPARE_TRIAL)/7_finish.odb CHAINS=$(ECO_FLOW)/scan_chains.txt SCAN_DIR=$(SPARE_TRIAL)/scan \
	    bash scripts/check_scan.sh; \
	  status=$$?; \
	  wait $$first || status=1; \
	  wait $$second || status=1; \
	  tail -n 3 $(SPARE_TRIAL)/signoff_1v1.log $(SPARE_TRIAL)/signoff_1v0.log; \
	  exit $$status

# Placement picture with the spares highlighted: make spare_picture [IMAGE=...]
.PHONY: spare_picture
spare_picture: $(SPARE_DB)
	DATABASE=$(SPARE_DB) IMAGE=$(or $(IMAGE),runs/spares.png) QT_QPA_PLATFORM=offscreen $(OPENROAD) spare/picture.tcl

# Worst slack at the pins of the rerouted nets of 1.3, in 1.3 and in 1.4:
# make spare_rerouted_slack GRADE=1v1
.PHONY: spare_rerouted_slack
spare_rerouted_slack: $(SPARE_DB)
	$(GRADE_ENV) DATABASE=$(SPARE_START) SPEF=$(ECO_FLOW)/7_finish.spef NETS=$(SPARE_FLOW)/rerouted_moved.txt \
	  SLACK=$(SPARE_FLOW)/rerouted_slack_13.txt $(OPENROAD) spare/rerouted_slack.tcl > $(SPARE_FLOW)/rerouted_slack_13.log 2>&1
	$(GRADE_ENV) DATABASE=$(SPARE_DB) SPEF=$(SPARE_FLOW)/7_finish.spef NETS=$(SPARE_FLOW)/rerouted_moved.txt \
	  SLACK=$(SPARE_FLOW)/rerouted_slack_14.txt $(OPENROAD) spare/rerouted_slack.tcl > $(SPARE_FLOW)/rerouted_slack_14.log 2>&1
	python3 spare/slack_change.py $(SPARE_FLOW)/rerouted_slack_13.txt $(SPARE_FLOW)/rerouted_slack_14.txt
