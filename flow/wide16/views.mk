# Hand-off views of release 1.6

# Folders
# The rules below read only release 1.6's final files and scripts in
# flow/wide16, so that no other release's view or stage rules run here.
WD_VIEWS = $(WD_BUILD)/views
WD_VIEWS_TEXT = $(WD_BUILD)/views_text
WD_VIEWS_SCRATCH = build/views/wide16
WD_VIEWS_RELEASE = views/release-1.6
WD_CORNERS = SS FF
WD_MODES = func shift
WD_VIEWS_INPUTS = $(call hashed,$(WD_BUILD)/final.odb flow/config.tcl $(WD_FLOW)/config.tcl)

.PHONY: wide16-gds wide16-views wide16-check-views wide16-lef-pins wide16-lef-pins-fault wide16-views-text wide16-views-release

# GDS merge
wide16-gds: $(WD_BUILD)/final.gds

$(WD_BUILD)/final.gds: $(call hashed,$(WD_BUILD)/final.def flow/gds.py flow/config.tcl)
	@mkdir -p $(WD_LOGS)
	$(PYTHON) flow/gds.py $(WD_BUILD)/final.def $@ 2>&1 | tee $(WD_LOGS)/gds.log

# Abstract, netlist, pin order and GDS
$(WD_VIEWS)/$(DESIGN).lef: $(WD_VIEWS_INPUTS) \
  $(call hashed,$(WD_FLOW)/views.tcl $(WD_FLOW)/pin_order.tcl $(WD_BUILD)/final.gds)
	@mkdir -p $(WD_VIEWS_SCRATCH)
	@echo "views of release 1.6: abstract, netlist, pin order and GDS"
	RESULTS=$(WD_BUILD) VIEWS=$(WD_VIEWS) VIEWS_STAGE=final \
	  $(PNR_RUN) $(WD_FLOW)/views.tcl 2>&1 | tee $(WD_VIEWS_SCRATCH)/views.log

$(WD_VIEWS)/$(DESIGN).v $(WD_VIEWS)/$(DESIGN)_pins.txt $(WD_VIEWS)/$(DESIGN).gds $(WD_VIEWS)/scan_chains.txt: \
  $(WD_VIEWS)/$(DESIGN).lef

# Timing model and parasitics of each corner
# Each corner runs in a session of its own. With both corners loaded, the
# FF model would take the SS delays.
define lp_views_corner
$(WD_VIEWS)/$(DESIGN)_$(1).lib: $(WD_VIEWS_INPUTS) $(call hashed,$(WD_FLOW)/views_corner.tcl $(WD_SDC) $(PNR_SETUP))
	@mkdir -p $(WD_VIEWS_SCRATCH)
	@echo "views of release 1.6: timing model at $(1)"
	RESULTS=$(WD_BUILD) VIEWS=$(WD_VIEWS) VIEWS_SCRATCH=$(WD_VIEWS_SCRATCH) VIEWS_STAGE=final VIEWS_CORNER=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(WD_FLOW)/views_corner.tcl 2>&1 | tee $(WD_VIEWS_SCRATCH)/views_$(1).log

$(WD_VIEWS)/$(DESIGN)_$(1).spef: $(WD_VIEWS)/$(DESIGN)_$(1).lib
endef

$(foreach corner,$(WD_CORNERS),$(eval $(call lp_views_corner,$(corner))))

# Constraints of each mode and corner
define lp_views_sdc
$(WD_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(WD_VIEWS)/$(DESIGN)_$(2).lib \
  $(call hashed,$(WD_FLOW)/views_sdc.tcl $(WD_SDC) $(SHIFT_SDC) $(PNR_SETUP))
	@echo "views of release 1.6: $(1) constraints at $(2)"
	RESULTS=$(WD_BUILD) VIEWS=$(WD_VIEWS) VIEWS_STAGE=final VIEWS_CORNER=$(2) VIEWS_MODE=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(WD_FLOW)/views_sdc.tcl 2>&1 | tee $(WD_VIEWS_SCRATCH)/views_$(1)_$(2).log
endef

$(foreach mode,$(WD_MODES),$(foreach corner,$(WD_CORNERS),$(eval $(call lp_views_sdc,$(mode),$(corner)))))

WD_TEXT_NAMES = $(DESIGN).lef $(foreach corner,$(WD_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.txt \
  $(foreach mode,$(WD_MODES),$(foreach corner,$(WD_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
WD_HASHED_NAMES = $(DESIGN).gds $(DESIGN).v $(foreach corner,$(WD_CORNERS),$(DESIGN)_$(corner).spef)
WD_VIEWS_FILES = $(addprefix $(WD_VIEWS)/,$(WD_TEXT_NAMES) $(WD_HASHED_NAMES) scan_chains.txt)

# Check the views against the patched RTL's ports and the die
wide16-check-views: $(WD_VIEWS_FILES) $(WD_BUILD)/final.def $(WD_SRC)/rtl/$(DESIGN).sv
	python3 scripts/check_views.py $(WD_VIEWS) --def $(WD_BUILD)/final.def --rtl $(WD_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(WD_SDC)) --routed --gds 2>&1 | tee $(WD_VIEWS_SCRATCH)/check_views.log

# Compare the pins with release 1.5's
# Release 1.6 keeps every pin's name, direction, layer and edge and the
# order along each edge. The die and the positions differ by design, so
# the comparison lists them instead of holding the shapes.
WD_PIN_REFERENCE = views/release-1.5/$(DESIGN).lef

wide16-lef-pins: $(WD_VIEWS)/$(DESIGN).lef $(WD_PIN_REFERENCE)
	python3 scripts/compare_lef_pins.py $(WD_PIN_REFERENCE) $(WD_VIEWS)/$(DESIGN).lef --top $(DESIGN) --order 2>&1 \
	  | tee $(WD_VIEWS_SCRATCH)/lef_pins.log

# The comparison must fail on a copy with two in_* pins swapped
wide16-lef-pins-fault: $(WD_VIEWS)/$(DESIGN).lef $(WD_PIN_REFERENCE)
	python3 tests/views/moved_pin.py $(WD_PIN_REFERENCE) $(WD_VIEWS)/$(DESIGN).lef --work $(WD_VIEWS_SCRATCH)/swapped \
	  --top $(DESIGN) --swap 'in_sample0[5]' 'in_sample0[4]' 2>&1 | tee $(WD_VIEWS_SCRATCH)/swapped_pin.log

# Text copies for the release folder
# The generator's header line gives way to one that names this target.
wide16-views-text: $(addprefix $(WD_VIEWS)/,$(WD_TEXT_NAMES))
	@rm -rf $(WD_VIEWS_TEXT) && mkdir -p $(WD_VIEWS_TEXT)
	@for name in $(WD_TEXT_NAMES); do \
	  sed -e '1s|^/\* generated-by: .*|/* Written by make wide16-views from $(WD_BUILD)/final.odb; do not edit. */|' \
	    -e '1s|^# generated-by: .*|# Written by make wide16-views from $(WD_BUILD)/final.odb; do not edit.|' \
	    $(WD_VIEWS)/$$name > $(WD_VIEWS_TEXT)/$$name || exit 1; \
	done
	@! grep -l "generated-by" $(WD_VIEWS_TEXT)/* || { echo "views: a generator line is left"; exit 1; }
	@echo "views: $(words $(WD_TEXT_NAMES)) text views in $(WD_VIEWS_TEXT)"

# Whole set, with the hashes that the release notes quote
wide16-views: wide16-check-views wide16-lef-pins wide16-views-text
	@echo "views: sha256 of release 1.6's views in $(WD_VIEWS)"
	@cd $(WD_VIEWS) && sha256sum $(WD_HASHED_NAMES) | tee sha256.txt

# Refresh the committed text views
# Copies the checked text views into the release folder, to be committed.
wide16-views-release: wide16-views
	@mkdir -p $(WD_VIEWS_RELEASE)
	@rm -f $(WD_VIEWS_RELEASE)/*
	cp $(addprefix $(WD_VIEWS_TEXT)/,$(WD_TEXT_NAMES)) $(WD_VIEWS_RELEASE)/
	@git status --short $(WD_VIEWS_RELEASE)

# Clock tree report at 800 ps
# Insertion, skew at the port registers and clock pin slews of release 1.6's
# final layout, read with its own constraints.
.PHONY: wide16-clock-report wide16-handoff

wide16-clock-report: $(WD_BUILD)/final.odb $(WD_BUILD)/final.spef
	FLOW_CONFIG=$(WD_FLOW)/config.tcl TIMER="$(PNR_RUN)" PNR_SETUP=$(PNR_SETUP) \
	  scripts/clock_report.sh $(WD_BUILD) $(WD_BUILD)/clocks

# Hand-off folder of release 1.6
# The checked views with the GDS, the loop report at 800 ps and the
# integration notes, the port slacks of the hand-off constraints against
# release 1.6's own, and a summary with the layout's hash and figures.
WD_HANDOFF = $(WD_BUILD)/handoff

wide16-handoff: wide16-views $(WD_BUILD)/final.def $(WD_BUILD)/final.gds wide16-loop-report wide16-clock-report
	@echo "hand-off: collecting the views of release 1.6 in $(WD_HANDOFF)"
	rm -rf $(WD_HANDOFF)
	mkdir -p $(WD_HANDOFF)
	cp $(WD_VIEWS_FILES) $(WD_HANDOFF)/
	cp doc/loop_report_1.6.rst $(WD_HANDOFF)/loop_report.rst
	cp doc/integration.rst $(WD_HANDOFF)/integration.rst
	FLOW_CONFIG=$(WD_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 scripts/compare_port_slacks.py --timer "$(PNR_RUN)" \
	  --results $(WD_BUILD) --handoff $(WD_HANDOFF) --work $(WD_VIEWS_SCRATCH)/ports \
	  --output $(WD_HANDOFF)/port_slacks.txt 2>&1 | tee $(WD_VIEWS_SCRATCH)/port_slacks.log
	python3 scripts/handoff_summary.py $(WD_HANDOFF) --results $(WD_BUILD) --top $(DESIGN) --target wide16-handoff \
	  --layout-target wide16-route --gds-target wide16-gds --notes 2>&1 | tee $(WD_VIEWS_SCRATCH)/summary.log
	python3 scripts/check_views.py $(WD_HANDOFF) --def $(WD_BUILD)/final.def --rtl $(WD_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(WD_SDC)) --handoff 2>&1 | tee $(WD_VIEWS_SCRATCH)/check_handoff.log

# Hand-off checks on a damaged copy of release 1.6's folder
# Every check of the folder and the port slack comparison must fail on it.
.PHONY: wide16-handoff-faults

wide16-handoff-faults:
	FLOW_CONFIG=$(WD_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 tests/handoff/bad_folder.py $(WD_HANDOFF) \
	  --results $(WD_BUILD) --work $(WD_VIEWS_SCRATCH)/bad --timer "$(PNR_RUN)" --rtl $(WD_SRC)/rtl/$(DESIGN).sv \
	  --func-sdc $(notdir $(WD_SDC)) 2>&1 | tee $(WD_VIEWS_SCRATCH)/bad.log
