# Hand-off views

# Source stage
# The views come from the final database. During development another
# stage can stand in for it (make views VIEWS_STAGE=dplace).
VIEWS_STAGE ?= final
VIEWS = $(BUILD)/views
VIEWS_SCRATCH = build/views$(patsubst build/$(DESIGN)%,%,$(BUILD))
VIEWS_CORNERS = SS FF

# Record the stage
# The file changes only when the stage does, so that views of one stage
# are never taken for those of another.
VIEWS_STAMP = $(VIEWS_SCRATCH)/stage.txt

$(VIEWS_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo $(VIEWS_STAGE) | cmp -s - $@ || echo $(VIEWS_STAGE) > $@

VIEWS_INPUTS = $(VIEWS_STAMP) $(call hashed,$(BUILD)/$(VIEWS_STAGE).odb flow/config.tcl)

# Abstract, netlist, constraints and GDS
$(VIEWS)/$(DESIGN).lef: $(VIEWS_INPUTS) \
  $(call hashed,flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(BUILD)/$(VIEWS_STAGE).gds))
	@mkdir -p $(VIEWS_SCRATCH)
	@echo "views of $(VIEWS_STAGE): abstract, netlist, constraints and GDS"
	RESULTS=$(BUILD) VIEWS=$(VIEWS) VIEWS_STAGE=$(VIEWS_STAGE) \
	  $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_SCRATCH)/views.log

# Timing model and parasitics of each corner
# Each corner runs in a session of its own, which reads only the libraries
# of that corner.
define views_corner
$(VIEWS)/$(DESIGN)_$(1).lib: $(VIEWS_INPUTS) $(call hashed,flow/views_corner.tcl $(FUNC_SDC) $(PNR_SETUP))
	@mkdir -p $(VIEWS_SCRATCH)
	@echo "views of $(VIEWS_STAGE): timing model at $(1)"
	RESULTS=$(BUILD) VIEWS=$(VIEWS) VIEWS_SCRATCH=$(VIEWS_SCRATCH) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_CORNER=$(1) \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) flow/views_corner.tcl 2>&1 | tee $(VIEWS_SCRATCH)/views_$(1).log
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# Check the views against the ports and the die
.PHONY: views check-views

check-views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(BUILD)/$(VIEWS_STAGE).def
	python3 scripts/check_views.py $(VIEWS) --def $(BUILD)/$(VIEWS_STAGE).def --rtl rtl/$(DESIGN).sv --top $(DESIGN) 2>&1 \
	  | tee $(VIEWS_SCRATCH)/check_views.log

views: check-views
