# Hand-off views

# Source stage
# The views come from the final database. During development another
# stage can stand in for it (make views VIEWS_STAGE=dplace).
VIEWS_STAGE ?= final
VIEWS = $(BUILD)/views
VIEWS_SCRATCH = build/views$(patsubst build/$(DESIGN)%,%,$(BUILD))
VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift

# Record the stage
# The file changes only when the stage does, so that views of one stage
# are never taken for those of another.
VIEWS_STAMP = $(VIEWS_SCRATCH)/stage.txt

$(VIEWS_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo $(VIEWS_STAGE) | cmp -s - $@ || echo $(VIEWS_STAGE) > $@

VIEWS_INPUTS = $(VIEWS_STAMP) $(call hashed,$(BUILD)/$(VIEWS_STAGE).odb flow/config.tcl)

# Abstract, netlist, pin order and GDS
$(VIEWS)/$(DESIGN).lef: $(VIEWS_INPUTS) \
  $(call hashed,flow/views.tcl flow/pin_order.tcl $(wildcard $(BUILD)/$(VIEWS_STAGE).gds))
	@mkdir -p $(VIEWS_SCRATCH)
	@echo "views of $(VIEWS_STAGE): abstract, netlist, pin order and GDS"
	RESULTS=$(BUILD) VIEWS=$(VIEWS) VIEWS_STAGE=$(VIEWS_STAGE) \
	  $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_SCRATCH)/views.log

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pins.txt $(VIEWS)/scan_chains.txt: $(VIEWS)/$(DESIGN).lef

# Timing model and parasitics of each corner
# Each corner runs in a session of its own, which reads only the libraries
# of that corner.
define views_corner
$(VIEWS)/$(DESIGN)_$(1).lib: $(VIEWS_INPUTS) $(call hashed,flow/views_corner.tcl $(FUNC_SDC) $(PNR_SETUP))
	@mkdir -p $(VIEWS_SCRATCH)
	@echo "views of $(VIEWS_STAGE): timing model at $(1)"
	RESULTS=$(BUILD) VIEWS=$(VIEWS) VIEWS_SCRATCH=$(VIEWS_SCRATCH) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_CORNER=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) flow/views_corner.tcl 2>&1 | tee $(VIEWS_SCRATCH)/views_$(1).log

$(VIEWS)/$(DESIGN)_$(1).spef: $(VIEWS)/$(DESIGN)_$(1).lib
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# Constraints of each mode and corner
# The port budgets of the project's constraints count from a register that
# the sign-off's helper picks in the session. Each mode and corner gets a
# session of its own, on that corner's SPEF, which writes them as plain
# delays.
define views_sdc
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(VIEWS)/$(DESIGN)_$(2).lib \
  $(call hashed,flow/views_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_SETUP))
	@echo "views of $(VIEWS_STAGE): $(1) constraints at $(2)"
	RESULTS=$(BUILD) VIEWS=$(VIEWS) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_CORNER=$(2) VIEWS_MODE=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_SCRATCH)/views_$(1)_$(2).log
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(mode),$(corner)))))

VIEWS_FILES = $(VIEWS)/scan_chains.txt $(addprefix $(VIEWS)/$(DESIGN),.lef .v _pins.txt \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),_$(mode)_$(corner).sdc)))

# Check the views against the ports and the die
.PHONY: views check-views handoff handoff-faults

VIEWS_ROUTED = $(if $(filter final,$(VIEWS_STAGE)),--routed)

check-views: $(VIEWS_FILES) $(BUILD)/$(VIEWS_STAGE).def
	python3 scripts/check_views.py $(VIEWS) --def $(BUILD)/$(VIEWS_STAGE).def --rtl rtl/$(DESIGN).sv --top $(DESIGN) \
	  $(VIEWS_ROUTED) 2>&1 | tee $(VIEWS_SCRATCH)/check_views.log

views: check-views

# Hand-off folder
# The views of the final layout with its GDS and loop report, a summary of
# the figures that the integration notes refer to, and the checks of the
# whole folder. The hand-off constraints are timed alone against the
# project's own in the flow's session.
HANDOFF = $(BUILD)/handoff

handoff: $(VIEWS_FILES) $(BUILD)/final.def $(BUILD)/final.gds loop-report clock-report
	$(if $(filter final,$(VIEWS_STAGE)),,$(error the hand-off comes from the final stage, not $(VIEWS_STAGE)))
	@echo "hand-off: collecting the views of final in $(HANDOFF)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(VIEWS_FILES) $(HANDOFF)/
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(LOOP_REPORT) $(HANDOFF)/loop_report.rst
	PNR_SETUP=$(PNR_SETUP) python3 scripts/compare_port_slacks.py --timer "$(PNR_RUN)" --results $(BUILD) --handoff $(HANDOFF) \
	  --work $(VIEWS_SCRATCH)/ports --output $(HANDOFF)/port_slacks.txt 2>&1 | tee $(VIEWS_SCRATCH)/port_slacks.log
	python3 scripts/handoff_summary.py $(HANDOFF) --results $(BUILD) --top $(DESIGN) 2>&1 \
	  | tee $(VIEWS_SCRATCH)/summary.log
	python3 scripts/check_views.py $(HANDOFF) --def $(BUILD)/final.def --rtl rtl/$(DESIGN).sv --top $(DESIGN) \
	  --handoff 2>&1 | tee $(VIEWS_SCRATCH)/check_handoff.log

# Hand-off checks on a damaged copy
# Every check of the folder and the port slack comparison must fail on it.
handoff-faults:
	PNR_SETUP=$(PNR_SETUP) python3 tests/handoff/bad_folder.py $(HANDOFF) --results $(BUILD) --work $(VIEWS_SCRATCH)/bad \
	  --timer "$(PNR_RUN)" 2>&1 \
	  | tee $(VIEWS_SCRATCH)/bad.log
