# Hand-off views of release 1.4

# Folders
# The rules below read only release 1.4's final files and scripts in
# flow/spare14, so that no other release's view or stage rules run here.
SP_VIEWS = $(SP_BUILD)/views
SP_VIEWS_TEXT = $(SP_BUILD)/views_text
SP_VIEWS_SCRATCH = build/views/spare14
SP_VIEWS_RELEASE = views/release-1.4
SP_CORNERS = SS FF
SP_MODES = func shift
SP_VIEWS_INPUTS = $(call hashed,$(SP_BUILD)/final.odb flow/config.tcl $(SP_FLOW)/config.tcl)

.PHONY: spare14-gds spare14-views spare14-check-views spare14-lef-pins spare14-lef-pins-fault spare14-views-text spare14-views-release

# GDS merge
spare14-gds: $(SP_BUILD)/final.gds

$(SP_BUILD)/final.gds: $(call hashed,$(SP_BUILD)/final.def flow/gds.py flow/config.tcl)
	@mkdir -p $(SP_LOGS)
	$(PYTHON) flow/gds.py $(SP_BUILD)/final.def $@ 2>&1 | tee $(SP_LOGS)/gds.log

# Abstract, netlist, pin order and GDS
$(SP_VIEWS)/$(DESIGN).lef: $(SP_VIEWS_INPUTS) \
  $(call hashed,$(SP_FLOW)/views.tcl $(SP_FLOW)/pin_order.tcl $(SP_BUILD)/final.gds)
	@mkdir -p $(SP_VIEWS_SCRATCH)
	@echo "views of release 1.4: abstract, netlist, pin order and GDS"
	RESULTS=$(SP_BUILD) VIEWS=$(SP_VIEWS) VIEWS_STAGE=final \
	  $(PNR_RUN) $(SP_FLOW)/views.tcl 2>&1 | tee $(SP_VIEWS_SCRATCH)/views.log

$(SP_VIEWS)/$(DESIGN).v $(SP_VIEWS)/$(DESIGN)_pins.txt $(SP_VIEWS)/$(DESIGN).gds $(SP_VIEWS)/scan_chains.txt: \
  $(SP_VIEWS)/$(DESIGN).lef

# Timing model and parasitics of each corner
# Each corner runs in a session of its own. With both corners loaded, the
# FF model would take the SS delays.
define lp_views_corner
$(SP_VIEWS)/$(DESIGN)_$(1).lib: $(SP_VIEWS_INPUTS) $(call hashed,$(SP_FLOW)/views_corner.tcl $(SP_SDC) $(PNR_SETUP))
	@mkdir -p $(SP_VIEWS_SCRATCH)
	@echo "views of release 1.4: timing model at $(1)"
	RESULTS=$(SP_BUILD) VIEWS=$(SP_VIEWS) VIEWS_SCRATCH=$(SP_VIEWS_SCRATCH) VIEWS_STAGE=final VIEWS_CORNER=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(SP_FLOW)/views_corner.tcl 2>&1 | tee $(SP_VIEWS_SCRATCH)/views_$(1).log

$(SP_VIEWS)/$(DESIGN)_$(1).spef: $(SP_VIEWS)/$(DESIGN)_$(1).lib
endef

$(foreach corner,$(SP_CORNERS),$(eval $(call lp_views_corner,$(corner))))

# Constraints of each mode and corner
define lp_views_sdc
$(SP_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(SP_VIEWS)/$(DESIGN)_$(2).lib \
  $(call hashed,$(SP_FLOW)/views_sdc.tcl $(SP_SDC) $(SHIFT_SDC) $(PNR_SETUP))
	@echo "views of release 1.4: $(1) constraints at $(2)"
	RESULTS=$(SP_BUILD) VIEWS=$(SP_VIEWS) VIEWS_STAGE=final VIEWS_CORNER=$(2) VIEWS_MODE=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(SP_FLOW)/views_sdc.tcl 2>&1 | tee $(SP_VIEWS_SCRATCH)/views_$(1)_$(2).log
endef

$(foreach mode,$(SP_MODES),$(foreach corner,$(SP_CORNERS),$(eval $(call lp_views_sdc,$(mode),$(corner)))))

SP_TEXT_NAMES = $(DESIGN).lef $(foreach corner,$(SP_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.txt \
  $(foreach mode,$(SP_MODES),$(foreach corner,$(SP_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
SP_HASHED_NAMES = $(DESIGN).gds $(DESIGN).v $(foreach corner,$(SP_CORNERS),$(DESIGN)_$(corner).spef)
SP_VIEWS_FILES = $(addprefix $(SP_VIEWS)/,$(SP_TEXT_NAMES) $(SP_HASHED_NAMES) scan_chains.txt)

# Check the views against the patched RTL's ports and the die
spare14-check-views: $(SP_VIEWS_FILES) $(SP_BUILD)/final.def $(SP_SRC)/rtl/$(DESIGN).sv
	python3 scripts/check_views.py $(SP_VIEWS) --def $(SP_BUILD)/final.def --rtl $(SP_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(SP_SDC)) --routed --gds 2>&1 | tee $(SP_VIEWS_SCRATCH)/check_views.log

# Compare the pins with release 1.0's
# Release 1.0's LEF was never committed. Release 1.1's is, and its pins are
# release 1.0's, which its sign-off's frozen check holds.
SP_PIN_REFERENCE = views/release-1.1/$(DESIGN).lef

spare14-lef-pins: $(SP_VIEWS)/$(DESIGN).lef $(SP_PIN_REFERENCE)
	python3 scripts/compare_lef_pins.py $(SP_PIN_REFERENCE) $(SP_VIEWS)/$(DESIGN).lef --top $(DESIGN) 2>&1 \
	  | tee $(SP_VIEWS_SCRATCH)/lef_pins.log

# The comparison must fail on a copy with one pin moved
spare14-lef-pins-fault: $(SP_VIEWS)/$(DESIGN).lef $(SP_PIN_REFERENCE)
	python3 tests/views/moved_pin.py $(SP_PIN_REFERENCE) $(SP_VIEWS)/$(DESIGN).lef --work $(SP_VIEWS_SCRATCH)/moved \
	  --top $(DESIGN) 2>&1 | tee $(SP_VIEWS_SCRATCH)/moved_pin.log

# Text copies for the release folder
# The generator's header line gives way to one that names this target.
spare14-views-text: $(addprefix $(SP_VIEWS)/,$(SP_TEXT_NAMES))
	@rm -rf $(SP_VIEWS_TEXT) && mkdir -p $(SP_VIEWS_TEXT)
	@for name in $(SP_TEXT_NAMES); do \
	  sed -e '1s|^/\* generated-by: .*|/* Written by make spare14-views from $(SP_BUILD)/final.odb; do not edit. */|' \
	    -e '1s|^# generated-by: .*|# Written by make spare14-views from $(SP_BUILD)/final.odb; do not edit.|' \
	    $(SP_VIEWS)/$$name > $(SP_VIEWS_TEXT)/$$name || exit 1; \
	done
	@! grep -l "generated-by" $(SP_VIEWS_TEXT)/* || { echo "views: a generator line is left"; exit 1; }
	@echo "views: $(words $(SP_TEXT_NAMES)) text views in $(SP_VIEWS_TEXT)"

# Whole set, with the hashes that the release notes quote
spare14-views: spare14-check-views spare14-lef-pins spare14-views-text
	@echo "views: sha256 of release 1.4's views in $(SP_VIEWS)"
	@cd $(SP_VIEWS) && sha256sum $(SP_HASHED_NAMES) | tee sha256.txt

# Refresh the committed text views
# Copies the checked text views into the release folder, to be committed.
spare14-views-release: spare14-views
	@mkdir -p $(SP_VIEWS_RELEASE)
	@rm -f $(SP_VIEWS_RELEASE)/*
	cp $(addprefix $(SP_VIEWS_TEXT)/,$(SP_TEXT_NAMES)) $(SP_VIEWS_RELEASE)/
	@git status --short $(SP_VIEWS_RELEASE)

# Clock tree report at 800 ps
# Insertion, skew at the port registers and clock pin slews of release 1.4's
# final layout, read with its own constraints.
.PHONY: spare14-clock-report spare14-handoff

spare14-clock-report: $(SP_BUILD)/final.odb $(SP_BUILD)/final.spef
	FLOW_CONFIG=$(SP_FLOW)/config.tcl TIMER="$(PNR_RUN)" PNR_SETUP=$(PNR_SETUP) \
	  scripts/clock_report.sh $(SP_BUILD) $(SP_BUILD)/clocks

# Hand-off folder of release 1.4
# The checked views with the GDS, the loop report at 800 ps and the
# integration notes, the port slacks of the hand-off constraints against
# release 1.4's own, and a summary with the layout's hash and figures.
SP_HANDOFF = $(SP_BUILD)/handoff

spare14-handoff: spare14-views $(SP_BUILD)/final.def $(SP_BUILD)/final.gds spare14-loop-report spare14-clock-report
	@echo "hand-off: collecting the views of release 1.4 in $(SP_HANDOFF)"
	rm -rf $(SP_HANDOFF)
	mkdir -p $(SP_HANDOFF)
	cp $(SP_VIEWS_FILES) $(SP_HANDOFF)/
	cp doc/loop_report_1.4.rst $(SP_HANDOFF)/loop_report.rst
	cp doc/integration.rst $(SP_HANDOFF)/integration.rst
	FLOW_CONFIG=$(SP_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 scripts/compare_port_slacks.py --timer "$(PNR_RUN)" \
	  --results $(SP_BUILD) --handoff $(SP_HANDOFF) --work $(SP_VIEWS_SCRATCH)/ports \
	  --output $(SP_HANDOFF)/port_slacks.txt 2>&1 | tee $(SP_VIEWS_SCRATCH)/port_slacks.log
	python3 scripts/handoff_summary.py $(SP_HANDOFF) --results $(SP_BUILD) --top $(DESIGN) --target spare14-handoff \
	  --layout-target spare14-route --gds-target spare14-gds --notes 2>&1 | tee $(SP_VIEWS_SCRATCH)/summary.log
	python3 scripts/check_views.py $(SP_HANDOFF) --def $(SP_BUILD)/final.def --rtl $(SP_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(SP_SDC)) --handoff 2>&1 | tee $(SP_VIEWS_SCRATCH)/check_handoff.log

# Hand-off checks on a damaged copy of release 1.4's folder
# Every check of the folder and the port slack comparison must fail on it.
.PHONY: spare14-handoff-faults

spare14-handoff-faults:
	FLOW_CONFIG=$(SP_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 tests/handoff/bad_folder.py $(SP_HANDOFF) \
	  --results $(SP_BUILD) --work $(SP_VIEWS_SCRATCH)/bad --timer "$(PNR_RUN)" --rtl $(SP_SRC)/rtl/$(DESIGN).sv \
	  --func-sdc $(notdir $(SP_SDC)) 2>&1 | tee $(SP_VIEWS_SCRATCH)/bad.log
