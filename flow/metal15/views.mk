# Hand-off views of release 1.5

# Folders
# The rules below read only release 1.5's final files and scripts in
# flow/metal15, so that no other release's view or stage rules run here.
MT_VIEWS = $(MT_BUILD)/views
MT_VIEWS_TEXT = $(MT_BUILD)/views_text
MT_VIEWS_SCRATCH = build/views/metal15
MT_VIEWS_RELEASE = views/release-1.5
MT_CORNERS = SS FF
MT_MODES = func shift
MT_VIEWS_INPUTS = $(call hashed,$(MT_BUILD)/final.odb flow/config.tcl $(MT_FLOW)/config.tcl)

.PHONY: metal15-gds metal15-views metal15-check-views metal15-lef-pins metal15-lef-pins-fault metal15-views-text metal15-views-release

# GDS merge
metal15-gds: $(MT_BUILD)/final.gds

$(MT_BUILD)/final.gds: $(call hashed,$(MT_BUILD)/final.def flow/gds.py flow/config.tcl)
	@mkdir -p $(MT_LOGS)
	$(PYTHON) flow/gds.py $(MT_BUILD)/final.def $@ 2>&1 | tee $(MT_LOGS)/gds.log

# Abstract, netlist, pin order and GDS
$(MT_VIEWS)/$(DESIGN).lef: $(MT_VIEWS_INPUTS) \
  $(call hashed,$(MT_FLOW)/views.tcl $(MT_FLOW)/pin_order.tcl $(MT_BUILD)/final.gds)
	@mkdir -p $(MT_VIEWS_SCRATCH)
	@echo "views of release 1.5: abstract, netlist, pin order and GDS"
	RESULTS=$(MT_BUILD) VIEWS=$(MT_VIEWS) VIEWS_STAGE=final \
	  $(PNR_RUN) $(MT_FLOW)/views.tcl 2>&1 | tee $(MT_VIEWS_SCRATCH)/views.log

$(MT_VIEWS)/$(DESIGN).v $(MT_VIEWS)/$(DESIGN)_pins.txt $(MT_VIEWS)/$(DESIGN).gds $(MT_VIEWS)/scan_chains.txt: \
  $(MT_VIEWS)/$(DESIGN).lef

# Timing model and parasitics of each corner
# Each corner runs in a session of its own. With both corners loaded, the
# FF model would take the SS delays.
define lp_views_corner
$(MT_VIEWS)/$(DESIGN)_$(1).lib: $(MT_VIEWS_INPUTS) $(call hashed,$(MT_FLOW)/views_corner.tcl $(MT_SDC) $(PNR_SETUP))
	@mkdir -p $(MT_VIEWS_SCRATCH)
	@echo "views of release 1.5: timing model at $(1)"
	RESULTS=$(MT_BUILD) VIEWS=$(MT_VIEWS) VIEWS_SCRATCH=$(MT_VIEWS_SCRATCH) VIEWS_STAGE=final VIEWS_CORNER=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(MT_FLOW)/views_corner.tcl 2>&1 | tee $(MT_VIEWS_SCRATCH)/views_$(1).log

$(MT_VIEWS)/$(DESIGN)_$(1).spef: $(MT_VIEWS)/$(DESIGN)_$(1).lib
endef

$(foreach corner,$(MT_CORNERS),$(eval $(call lp_views_corner,$(corner))))

# Constraints of each mode and corner
define lp_views_sdc
$(MT_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(MT_VIEWS)/$(DESIGN)_$(2).lib \
  $(call hashed,$(MT_FLOW)/views_sdc.tcl $(MT_SDC) $(SHIFT_SDC) $(PNR_SETUP))
	@echo "views of release 1.5: $(1) constraints at $(2)"
	RESULTS=$(MT_BUILD) VIEWS=$(MT_VIEWS) VIEWS_STAGE=final VIEWS_CORNER=$(2) VIEWS_MODE=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(MT_FLOW)/views_sdc.tcl 2>&1 | tee $(MT_VIEWS_SCRATCH)/views_$(1)_$(2).log
endef

$(foreach mode,$(MT_MODES),$(foreach corner,$(MT_CORNERS),$(eval $(call lp_views_sdc,$(mode),$(corner)))))

MT_TEXT_NAMES = $(DESIGN).lef $(foreach corner,$(MT_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.txt \
  $(foreach mode,$(MT_MODES),$(foreach corner,$(MT_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
MT_HASHED_NAMES = $(DESIGN).gds $(DESIGN).v $(foreach corner,$(MT_CORNERS),$(DESIGN)_$(corner).spef)
MT_VIEWS_FILES = $(addprefix $(MT_VIEWS)/,$(MT_TEXT_NAMES) $(MT_HASHED_NAMES) scan_chains.txt)

# Check the views against the patched RTL's ports and the die
metal15-check-views: $(MT_VIEWS_FILES) $(MT_BUILD)/final.def $(MT_SRC)/rtl/$(DESIGN).sv
	python3 scripts/check_views.py $(MT_VIEWS) --def $(MT_BUILD)/final.def --rtl $(MT_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(MT_SDC)) --routed --gds 2>&1 | tee $(MT_VIEWS_SCRATCH)/check_views.log

# Compare the pins with release 1.0's
# Release 1.0's LEF was never committed. Release 1.1's is, and its pins are
# release 1.0's, which its sign-off's frozen check holds.
MT_PIN_REFERENCE = views/release-1.1/$(DESIGN).lef

metal15-lef-pins: $(MT_VIEWS)/$(DESIGN).lef $(MT_PIN_REFERENCE)
	python3 scripts/compare_lef_pins.py $(MT_PIN_REFERENCE) $(MT_VIEWS)/$(DESIGN).lef --top $(DESIGN) 2>&1 \
	  | tee $(MT_VIEWS_SCRATCH)/lef_pins.log

# The comparison must fail on a copy with one pin moved
metal15-lef-pins-fault: $(MT_VIEWS)/$(DESIGN).lef $(MT_PIN_REFERENCE)
	python3 tests/views/moved_pin.py $(MT_PIN_REFERENCE) $(MT_VIEWS)/$(DESIGN).lef --work $(MT_VIEWS_SCRATCH)/moved \
	  --top $(DESIGN) 2>&1 | tee $(MT_VIEWS_SCRATCH)/moved_pin.log

# Text copies for the release folder
# The generator's header line gives way to one that names this target.
metal15-views-text: $(addprefix $(MT_VIEWS)/,$(MT_TEXT_NAMES))
	@rm -rf $(MT_VIEWS_TEXT) && mkdir -p $(MT_VIEWS_TEXT)
	@for name in $(MT_TEXT_NAMES); do \
	  sed -e '1s|^/\* generated-by: .*|/* Written by make metal15-views from $(MT_BUILD)/final.odb; do not edit. */|' \
	    -e '1s|^# generated-by: .*|# Written by make metal15-views from $(MT_BUILD)/final.odb; do not edit.|' \
	    $(MT_VIEWS)/$$name > $(MT_VIEWS_TEXT)/$$name || exit 1; \
	done
	@! grep -l "generated-by" $(MT_VIEWS_TEXT)/* || { echo "views: a generator line is left"; exit 1; }
	@echo "views: $(words $(MT_TEXT_NAMES)) text views in $(MT_VIEWS_TEXT)"

# Whole set, with the hashes that the release notes quote
metal15-views: metal15-check-views metal15-lef-pins metal15-views-text
	@echo "views: sha256 of release 1.5's views in $(MT_VIEWS)"
	@cd $(MT_VIEWS) && sha256sum $(MT_HASHED_NAMES) | tee sha256.txt

# Refresh the committed text views
# Copies the checked text views into the release folder, to be committed.
metal15-views-release: metal15-views
	@mkdir -p $(MT_VIEWS_RELEASE)
	@rm -f $(MT_VIEWS_RELEASE)/*
	cp $(addprefix $(MT_VIEWS_TEXT)/,$(MT_TEXT_NAMES)) $(MT_VIEWS_RELEASE)/
	@git status --short $(MT_VIEWS_RELEASE)

# Clock tree report at 800 ps
# Insertion, skew at the port registers and clock pin slews of release 1.5's
# final layout, read with its own constraints.
.PHONY: metal15-clock-report metal15-handoff

metal15-clock-report: $(MT_BUILD)/final.odb $(MT_BUILD)/final.spef
	FLOW_CONFIG=$(MT_FLOW)/config.tcl TIMER="$(PNR_RUN)" PNR_SETUP=$(PNR_SETUP) \
	  scripts/clock_report.sh $(MT_BUILD) $(MT_BUILD)/clocks

# Hand-off folder of release 1.5
# The checked views with the GDS, the loop report at 800 ps and the
# integration notes, the port slacks of the hand-off constraints against
# release 1.5's own, and a summary with the layout's hash and figures.
MT_HANDOFF = $(MT_BUILD)/handoff

metal15-handoff: metal15-views $(MT_BUILD)/final.def $(MT_BUILD)/final.gds metal15-loop-report metal15-clock-report
	@echo "hand-off: collecting the views of release 1.5 in $(MT_HANDOFF)"
	rm -rf $(MT_HANDOFF)
	mkdir -p $(MT_HANDOFF)
	cp $(MT_VIEWS_FILES) $(MT_HANDOFF)/
	cp doc/loop_report_1.5.rst $(MT_HANDOFF)/loop_report.rst
	cp doc/integration.rst $(MT_HANDOFF)/integration.rst
	FLOW_CONFIG=$(MT_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 scripts/compare_port_slacks.py --timer "$(PNR_RUN)" \
	  --results $(MT_BUILD) --handoff $(MT_HANDOFF) --work $(MT_VIEWS_SCRATCH)/ports \
	  --output $(MT_HANDOFF)/port_slacks.txt 2>&1 | tee $(MT_VIEWS_SCRATCH)/port_slacks.log
	python3 scripts/handoff_summary.py $(MT_HANDOFF) --results $(MT_BUILD) --top $(DESIGN) --target metal15-handoff \
	  --layout-target metal15-route --gds-target metal15-gds --notes 2>&1 | tee $(MT_VIEWS_SCRATCH)/summary.log
	python3 scripts/check_views.py $(MT_HANDOFF) --def $(MT_BUILD)/final.def --rtl $(MT_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(MT_SDC)) --handoff 2>&1 | tee $(MT_VIEWS_SCRATCH)/check_handoff.log

# Hand-off checks on a damaged copy of release 1.5's folder
# Every check of the folder and the port slack comparison must fail on it.
.PHONY: metal15-handoff-faults

metal15-handoff-faults:
	FLOW_CONFIG=$(MT_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 tests/handoff/bad_folder.py $(MT_HANDOFF) \
	  --results $(MT_BUILD) --work $(MT_VIEWS_SCRATCH)/bad --timer "$(PNR_RUN)" --rtl $(MT_SRC)/rtl/$(DESIGN).sv \
	  --func-sdc $(notdir $(MT_SDC)) 2>&1 | tee $(MT_VIEWS_SCRATCH)/bad.log
