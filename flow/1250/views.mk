# Hand-off views of the 1.25 GHz grade

# Folders
# The rules below read only the grade's final files and scripts in
# flow/1250, so that none of release 1.0's view or stage rules runs here.
GRADE_VIEWS = $(GRADE_BUILD)/views
GRADE_VIEWS_TEXT = $(GRADE_BUILD)/views_text
GRADE_VIEWS_SCRATCH = build/views/1250
GRADE_VIEWS_RELEASE = views/release-1.2
GRADE_CORNERS = SS FF
GRADE_MODES = func shift
GRADE_VIEWS_INPUTS = $(call hashed,$(GRADE_BUILD)/final.odb flow/config.tcl $(GRADE_FLOW)/config.tcl)

.PHONY: 1250-gds 1250-views 1250-check-views 1250-lef-pins 1250-lef-pins-fault 1250-views-text 1250-views-release

# GDS merge
1250-gds: $(GRADE_BUILD)/final.gds

$(GRADE_BUILD)/final.gds: $(call hashed,$(GRADE_BUILD)/final.def flow/gds.py flow/config.tcl)
	@mkdir -p $(GRADE_LOGS)
	$(PYTHON) flow/gds.py $(GRADE_BUILD)/final.def $@ 2>&1 | tee $(GRADE_LOGS)/gds.log

# Abstract, netlist, pin order and GDS
$(GRADE_VIEWS)/$(DESIGN).lef: $(GRADE_VIEWS_INPUTS) \
  $(call hashed,$(GRADE_FLOW)/views.tcl $(GRADE_FLOW)/pin_order.tcl $(GRADE_BUILD)/final.gds)
	@mkdir -p $(GRADE_VIEWS_SCRATCH)
	@echo "views of the 1.25 GHz grade: abstract, netlist, pin order and GDS"
	RESULTS=$(GRADE_BUILD) VIEWS=$(GRADE_VIEWS) VIEWS_STAGE=final \
	  $(PNR_RUN) $(GRADE_FLOW)/views.tcl 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/views.log

$(GRADE_VIEWS)/$(DESIGN).v $(GRADE_VIEWS)/$(DESIGN)_pins.txt $(GRADE_VIEWS)/$(DESIGN).gds $(GRADE_VIEWS)/scan_chains.txt: \
  $(GRADE_VIEWS)/$(DESIGN).lef

# Timing model and parasitics of each corner
# Each corner runs in a session of its own. With both corners loaded, the
# FF model would take the SS delays.
define grade_views_corner
$(GRADE_VIEWS)/$(DESIGN)_$(1).lib: $(GRADE_VIEWS_INPUTS) $(call hashed,$(GRADE_FLOW)/views_corner.tcl $(GRADE_SDC) $(PNR_SETUP))
	@mkdir -p $(GRADE_VIEWS_SCRATCH)
	@echo "views of the 1.25 GHz grade: timing model at $(1)"
	RESULTS=$(GRADE_BUILD) VIEWS=$(GRADE_VIEWS) VIEWS_SCRATCH=$(GRADE_VIEWS_SCRATCH) VIEWS_STAGE=final VIEWS_CORNER=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(GRADE_FLOW)/views_corner.tcl 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/views_$(1).log

$(GRADE_VIEWS)/$(DESIGN)_$(1).spef: $(GRADE_VIEWS)/$(DESIGN)_$(1).lib
endef

$(foreach corner,$(GRADE_CORNERS),$(eval $(call grade_views_corner,$(corner))))

# Constraints of each mode and corner
define grade_views_sdc
$(GRADE_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(GRADE_VIEWS)/$(DESIGN)_$(2).lib \
  $(call hashed,$(GRADE_FLOW)/views_sdc.tcl $(GRADE_SDC) $(SHIFT_SDC) $(PNR_SETUP))
	@echo "views of the 1.25 GHz grade: $(1) constraints at $(2)"
	RESULTS=$(GRADE_BUILD) VIEWS=$(GRADE_VIEWS) VIEWS_STAGE=final VIEWS_CORNER=$(2) VIEWS_MODE=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(GRADE_FLOW)/views_sdc.tcl 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/views_$(1)_$(2).log
endef

$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(eval $(call grade_views_sdc,$(mode),$(corner)))))

GRADE_TEXT_NAMES = $(DESIGN).lef $(foreach corner,$(GRADE_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.txt \
  $(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
GRADE_HASHED_NAMES = $(DESIGN).gds $(DESIGN).v $(foreach corner,$(GRADE_CORNERS),$(DESIGN)_$(corner).spef)
GRADE_VIEWS_FILES = $(addprefix $(GRADE_VIEWS)/,$(GRADE_TEXT_NAMES) $(GRADE_HASHED_NAMES) scan_chains.txt)

# Check the views against the patched RTL's ports and the die
1250-check-views: $(GRADE_VIEWS_FILES) $(GRADE_BUILD)/final.def $(ECO_SRC)/rtl/$(DESIGN).sv
	python3 scripts/check_views.py $(GRADE_VIEWS) --def $(GRADE_BUILD)/final.def --rtl $(ECO_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(GRADE_SDC)) --routed --gds 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/check_views.log

# Compare the pins with release 1.0's
# Release 1.0's LEF was never committed. Release 1.1's is, and its pins are
# release 1.0's, which its sign-off's frozen check holds.
GRADE_PIN_REFERENCE = views/release-1.1/$(DESIGN).lef

1250-lef-pins: $(GRADE_VIEWS)/$(DESIGN).lef $(GRADE_PIN_REFERENCE)
	python3 scripts/compare_lef_pins.py $(GRADE_PIN_REFERENCE) $(GRADE_VIEWS)/$(DESIGN).lef --top $(DESIGN) 2>&1 \
	  | tee $(GRADE_VIEWS_SCRATCH)/lef_pins.log

# The comparison must fail on a copy with one pin moved
1250-lef-pins-fault: $(GRADE_VIEWS)/$(DESIGN).lef $(GRADE_PIN_REFERENCE)
	python3 tests/views/moved_pin.py $(GRADE_PIN_REFERENCE) $(GRADE_VIEWS)/$(DESIGN).lef --work $(GRADE_VIEWS_SCRATCH)/moved \
	  --top $(DESIGN) 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/moved_pin.log

# Text copies for the release folder
# The generator's header line gives way to one that names this target.
1250-views-text: $(addprefix $(GRADE_VIEWS)/,$(GRADE_TEXT_NAMES))
	@rm -rf $(GRADE_VIEWS_TEXT) && mkdir -p $(GRADE_VIEWS_TEXT)
	@for name in $(GRADE_TEXT_NAMES); do \
	  sed -e '1s|^/\* generated-by: .*|/* Written by make 1250-views from $(GRADE_BUILD)/final.odb; do not edit. */|' \
	    -e '1s|^# generated-by: .*|# Written by make 1250-views from $(GRADE_BUILD)/final.odb; do not edit.|' \
	    $(GRADE_VIEWS)/$$name > $(GRADE_VIEWS_TEXT)/$$name || exit 1; \
	done
	@! grep -l "generated-by" $(GRADE_VIEWS_TEXT)/* || { echo "views: a generator line is left"; exit 1; }
	@echo "views: $(words $(GRADE_TEXT_NAMES)) text views in $(GRADE_VIEWS_TEXT)"

# Whole set, with the hashes that the release notes quote
1250-views: 1250-check-views 1250-lef-pins 1250-views-text
	@echo "views: sha256 of the 1.25 GHz grade's views in $(GRADE_VIEWS)"
	@cd $(GRADE_VIEWS) && sha256sum $(GRADE_HASHED_NAMES) | tee sha256.txt

# Refresh the committed text views
# Copies the checked text views into the release folder, to be committed.
1250-views-release: 1250-views
	@mkdir -p $(GRADE_VIEWS_RELEASE)
	@rm -f $(GRADE_VIEWS_RELEASE)/*
	cp $(addprefix $(GRADE_VIEWS_TEXT)/,$(GRADE_TEXT_NAMES)) $(GRADE_VIEWS_RELEASE)/
	@git status --short $(GRADE_VIEWS_RELEASE)

# Clock tree report at 800 ps
# Insertion, skew at the port registers and clock pin slews of the grade's
# final layout, read with its own constraints.
.PHONY: 1250-clock-report 1250-handoff

1250-clock-report: $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.spef
	FLOW_CONFIG=$(GRADE_FLOW)/config.tcl TIMER="$(PNR_RUN)" PNR_SETUP=$(PNR_SETUP) \
	  scripts/clock_report.sh $(GRADE_BUILD) $(GRADE_BUILD)/clocks

# Hand-off folder of the grade
# The checked views with the GDS, the loop report at 800 ps and the
# integration notes, the port slacks of the hand-off constraints against
# the grade's own, and a summary with the layout's hash and figures.
GRADE_HANDOFF = $(GRADE_BUILD)/handoff

1250-handoff: 1250-views $(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.gds 1250-loop-report 1250-clock-report
	@echo "hand-off: collecting the views of the 1.25 GHz grade in $(GRADE_HANDOFF)"
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_HANDOFF)
	cp $(GRADE_VIEWS_FILES) $(GRADE_HANDOFF)/
	cp doc/loop_report_1.2.rst $(GRADE_HANDOFF)/loop_report.rst
	cp doc/integration.rst $(GRADE_HANDOFF)/integration.rst
	FLOW_CONFIG=$(GRADE_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 scripts/compare_port_slacks.py --timer "$(PNR_RUN)" \
	  --results $(GRADE_BUILD) --handoff $(GRADE_HANDOFF) --work $(GRADE_VIEWS_SCRATCH)/ports \
	  --output $(GRADE_HANDOFF)/port_slacks.txt 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/port_slacks.log
	python3 scripts/handoff_summary.py $(GRADE_HANDOFF) --results $(GRADE_BUILD) --top $(DESIGN) --target 1250-handoff \
	  --layout-target 1250-route --gds-target 1250-gds --notes 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/summary.log
	python3 scripts/check_views.py $(GRADE_HANDOFF) --def $(GRADE_BUILD)/final.def --rtl $(ECO_SRC)/rtl/$(DESIGN).sv \
	  --top $(DESIGN) --func-sdc $(notdir $(GRADE_SDC)) --handoff 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/check_handoff.log

# Hand-off checks on a damaged copy of the grade's folder
# Every check of the folder and the port slack comparison must fail on it.
.PHONY: 1250-handoff-faults

1250-handoff-faults:
	FLOW_CONFIG=$(GRADE_FLOW)/config.tcl PNR_SETUP=$(PNR_SETUP) python3 tests/handoff/bad_folder.py $(GRADE_HANDOFF) \
	  --results $(GRADE_BUILD) --work $(GRADE_VIEWS_SCRATCH)/bad --timer "$(PNR_RUN)" --rtl $(ECO_SRC)/rtl/$(DESIGN).sv \
	  --func-sdc $(notdir $(GRADE_SDC)) 2>&1 | tee $(GRADE_VIEWS_SCRATCH)/bad.log
