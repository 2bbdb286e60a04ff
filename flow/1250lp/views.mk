# Hand-off views of release 1.3

# Folders
# The rules below read only release 1.3's final files and scripts in
# flow/1250lp, so that no other release's view or stage rules run here.
LP_VIEWS = $(LP_BUILD)/views
LP_VIEWS_TEXT = $(LP_BUILD)/views_text
LP_VIEWS_SCRATCH = build/views/1250lp
LP_VIEWS_RELEASE = views/release-1.3
LP_CORNERS = SS FF
LP_MODES = func shift
LP_VIEWS_INPUTS = $(call hashed,$(LP_BUILD)/final.odb flow/config.tcl $(LP_FLOW)/config.tcl)

.PHONY: 1250lp-gds 1250lp-views 1250lp-check-views 1250lp-lef-pins 1250lp-lef-pins-fault 1250lp-views-text 1250lp-views-release

# GDS merge
1250lp-gds: $(LP_BUILD)/final.gds

$(LP_BUILD)/final.gds: $(call hashed,$(LP_BUILD)/final.def flow/gds.py flow/config.tcl)
	@mkdir -p $(LP_LOGS)
	$(PYTHON) flow/gds.py $(LP_BUILD)/final.def $@ 2>&1 | tee $(LP_LOGS)/gds.log

# Abstract, netlist, pin order and GDS
$(LP_VIEWS)/$(DESIGN).lef: $(LP_VIEWS_INPUTS) \
  $(call hashed,$(LP_FLOW)/views.tcl $(LP_FLOW)/pin_order.tcl $(LP_BUILD)/final.gds)
	@mkdir -p $(LP_VIEWS_SCRATCH)
	@echo "views of release 1.3: abstract, netlist, pin order and GDS"
	RESULTS=$(LP_BUILD) VIEWS=$(LP_VIEWS) VIEWS_STAGE=final \
	  $(PNR_RUN) $(LP_FLOW)/views.tcl 2>&1 | tee $(LP_VIEWS_SCRATCH)/views.log

$(LP_VIEWS)/$(DESIGN).v $(LP_VIEWS)/$(DESIGN)_pins.txt $(LP_VIEWS)/$(DESIGN).gds $(LP_VIEWS)/scan_chains.txt: \
  $(LP_VIEWS)/$(DESIGN).lef

# Timing model and parasitics of each corner
# Each corner runs in a session of its own. With both corners loaded, the
# FF model would take the SS delays.
define lp_views_corner
$(LP_VIEWS)/$(DESIGN)_$(1).lib: $(LP_VIEWS_INPUTS) $(call hashed,$(LP_FLOW)/views_corner.tcl $(LP_SDC) $(PNR_SETUP))
	@mkdir -p $(LP_VIEWS_SCRATCH)
	@echo "views of release 1.3: timing model at $(1)"
	RESULTS=$(LP_BUILD) VIEWS=$(LP_VIEWS) VIEWS_SCRATCH=$(LP_VIEWS_SCRATCH) VIEWS_STAGE=final VIEWS_CORNER=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(LP_FLOW)/views_corner.tcl 2>&1 | tee $(LP_VIEWS_SCRATCH)/views_$(1).log

$(LP_VIEWS)/$(DESIGN)_$(1).spef: $(LP_VIEWS)/$(DESIGN)_$(1).lib
endef

$(foreach corner,$(LP_CORNERS),$(eval $(call lp_views_corner,$(corner))))

# Constraints of each mode and corner
define lp_views_sdc
$(LP_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(LP_VIEWS)/$(DESIGN)_$(2).lib \
  $(call hashed,$(LP_FLOW)/views_sdc.tcl $(LP_SDC) $(SHIFT_SDC) $(PNR_SETUP))
	@echo "views of release 1.3: $(1) constraints at $(2)"
	RESULTS=$(LP_BUILD) VIEWS=$(LP_VIEWS) VIEWS_STAGE=final VIEWS_CORNER=$(2) VIEWS_MODE=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(LP_FLOW)/views_sdc.tcl 2>&1 | tee $(LP_VIEWS_SCRATCH)/views_$(1)_$(2).log
endef

$(foreach mode,$(LP_MODES),$(foreach corner,$(LP_CORNERS),$(eval $(call lp_views_sdc,$(mode),$(corner)))))

LP_TEXT_NAMES = $(DESIGN).lef $(foreach corner,$(LP_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.txt \
  $(foreach mode,$(LP_MODES),$(foreach corner,$(LP_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
LP_HASHED_NAMES = $(DESIGN).gds $(DESIGN).v $(foreach corner,$(LP_CORNERS),$(DESIGN)_$(corner).spef)
LP_VIEWS_FILES = $(addprefix $(LP_VIEWS)/,$(LP_TEXT_NAMES) $(LP_HASHED_NAMES) scan_chains.txt)

# Check the views against the patched RTL's ports and the die
1250lp-check-views: $(LP_VIEWS_FILES) $(LP_BUILD)/final.def $(LP_SRC)/rtl/$(DESIGN).sv
	python3 scripts/check_views.py $(LP_VIEWS) --def $(LP_BUILD)/final.def --rtl $(LP_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(LP_SDC)) --routed --gds 2>&1 | tee $(LP_VIEWS_SCRATCH)/check_views.log

# Compare the pins with release 1.0's
# Release 1.0's LEF was never committed. Release 1.1's is, and its pins are
# release 1.0's, which its sign-off's frozen check holds.
LP_PIN_REFERENCE = views/release-1.1/$(DESIGN).lef

1250lp-lef-pins: $(LP_VIEWS)/$(DESIGN).lef $(LP_PIN_REFERENCE)
	python3 scripts/compare_lef_pins.py $(LP_PIN_REFERENCE) $(LP_VIEWS)/$(DESIGN).lef --top $(DESIGN) 2>&1 \
	  | tee $(LP_VIEWS_SCRATCH)/lef_pins.log

# The comparison must fail on a copy with one pin moved
1250lp-lef-pins-fault: $(LP_VIEWS)/$(DESIGN).lef $(LP_PIN_REFERENCE)
	python3 tests/views/moved_pin.py $(LP_PIN_REFERENCE) $(LP_VIEWS)/$(DESIGN).lef --work $(LP_VIEWS_SCRATCH)/moved \
	  --top $(DESIGN) 2>&1 | tee $(LP_VIEWS_SCRATCH)/moved_pin.log

# Text copies for the release folder
# The generator's header line gives way to one that names this target.
1250lp-views-text: $(addprefix $(LP_VIEWS)/,$(LP_TEXT_NAMES))
	@rm -rf $(LP_VIEWS_TEXT) && mkdir -p $(LP_VIEWS_TEXT)
	@for name in $(LP_TEXT_NAMES); do \
	  sed -e '1s|^/\* generated-by: .*|/* Written by make 1250lp-views from $(LP_BUILD)/final.odb; do not edit. */|' \
	    -e '1s|^# generated-by: .*|# Written by make 1250lp-views from $(LP_BUILD)/final.odb; do not edit.|' \
	    $(LP_VIEWS)/$$name > $(LP_VIEWS_TEXT)/$$name || exit 1; \
	done
	@! grep -l "generated-by" $(LP_VIEWS_TEXT)/* || { echo "views: a generator line is left"; exit 1; }
	@echo "views: $(words $(LP_TEXT_NAMES)) text views in $(LP_VIEWS_TEXT)"

# Whole set, with the hashes that the release notes quote
1250lp-views: 1250lp-check-views 1250lp-lef-pins 1250lp-views-text
	@echo "views: sha256 of release 1.3's views in $(LP_VIEWS)"
	@cd $(LP_VIEWS) && sha256sum $(LP_HASHED_NAMES) | tee sha256.txt

# Refresh the committed text views
# Copies the checked text views into the release folder, to be committed.
1250lp-views-release: 1250lp-views
	@mkdir -p $(LP_VIEWS_RELEASE)
	@rm -f $(LP_VIEWS_RELEASE)/*
	cp $(addprefix $(LP_VIEWS_TEXT)/,$(LP_TEXT_NAMES)) $(LP_VIEWS_RELEASE)/
	@git status --short $(LP_VIEWS_RELEASE)

# Clock tree report at 800 ps
# Insertion, skew at the port registers and clock pin slews of release 1.3's
# final layout, read with its own constraints.
.PHONY: 1250lp-clock-report 1250lp-handoff

1250lp-clock-report: $(LP_BUILD)/final.odb $(LP_BUILD)/final.spef
	FLOW_CONFIG=$(LP_FLOW)/config.tcl TIMER="$(PNR_RUN)" PNR_SETUP=$(PNR_SETUP) \
	  scripts/clock_report.sh $(LP_BUILD) $(LP_BUILD)/clocks

# Hand-off folder of release 1.3
# The checked views with the GDS, the loop report at 800 ps and the
# integration notes, the port slacks of the hand-off constraints against
# release 1.3's own, and a summary with the layout's hash and figures.
LP_HANDOFF = $(LP_BUILD)/handoff

1250lp-handoff: 1250lp-views $(LP_BUILD)/final.def $(LP_BUILD)/final.gds 1250lp-loop-report 1250lp-clock-report
	@echo "hand-off: collecting the views of release 1.3 in $(LP_HANDOFF)"
	rm -rf $(LP_HANDOFF)
	mkdir -p $(LP_HANDOFF)
	cp $(LP_VIEWS_FILES) $(LP_HANDOFF)/
	cp doc/loop_report_1.3.rst $(LP_HANDOFF)/loop_report.rst
	cp doc/integration.rst $(LP_HANDOFF)/integration.rst
	FLOW_CONFIG=$(LP_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 scripts/compare_port_slacks.py --timer "$(PNR_RUN)" \
	  --results $(LP_BUILD) --handoff $(LP_HANDOFF) --work $(LP_VIEWS_SCRATCH)/ports \
	  --output $(LP_HANDOFF)/port_slacks.txt 2>&1 | tee $(LP_VIEWS_SCRATCH)/port_slacks.log
	python3 scripts/handoff_summary.py $(LP_HANDOFF) --results $(LP_BUILD) --top $(DESIGN) --target 1250lp-handoff \
	  --layout-target 1250lp-route --gds-target 1250lp-gds --notes 2>&1 | tee $(LP_VIEWS_SCRATCH)/summary.log
	python3 scripts/check_views.py $(LP_HANDOFF) --def $(LP_BUILD)/final.def --rtl $(LP_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(LP_SDC)) --handoff 2>&1 | tee $(LP_VIEWS_SCRATCH)/check_handoff.log

# Hand-off checks on a damaged copy of release 1.3's folder
# Every check of the folder and the port slack comparison must fail on it.
.PHONY: 1250lp-handoff-faults

1250lp-handoff-faults:
	FLOW_CONFIG=$(LP_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 tests/handoff/bad_folder.py $(LP_HANDOFF) \
	  --results $(LP_BUILD) --work $(LP_VIEWS_SCRATCH)/bad --timer "$(PNR_RUN)" --rtl $(LP_SRC)/rtl/$(DESIGN).sv \
	  --func-sdc $(notdir $(LP_SDC)) 2>&1 | tee $(LP_VIEWS_SCRATCH)/bad.log
