# Release 1.5, the metal-only fix of scan_out on release 1.4

# Folders
# The fix starts from a copy of release 1.4's final database and chain
# file. Its stages are the fix and the final views.
MT = tellurite_det_metal15
MT_BUILD = build/$(MT)
MT_LOGS = $(MT_BUILD)/logs
MT_FLOW = flow/metal15
MT_SDC = $(SP_SDC)
MT_SRC = $(LP_SRC)
MT_COMMON = flow/config.tcl $(GRADE_FLOW)/config.tcl $(LP_FLOW)/config.tcl $(SP_FLOW)/config.tcl $(MT_FLOW)/config.tcl \
  $(MT_FLOW)/open.tcl $(MT_SDC) $(PNR_SETUP)
MT_ROUTE_COMMON = $(MT_FLOW)/open_corners.tcl $(SHIFT_SDC)

.PHONY: metal15-base metal15-route metal15-design metal15-picture metal15-signoff

# Release 1.4's final database
# With it come the chain file, the netlist from synthesis, the outline
# report and the first placement, which the checks read as release 1.4's.
MT_COPIED = scan_chains.txt synth.v floorplan.txt dplace.odb dplace.def

metal15-base: $(MT_BUILD)/base.odb

$(MT_BUILD)/base.odb: $(call hashed,$(SP_BUILD)/final.odb $(addprefix $(SP_BUILD)/,$(MT_COPIED)))
	@mkdir -p $(MT_BUILD)
	cp $(addprefix $(SP_BUILD)/,$(MT_COPIED)) $(MT_BUILD)/
	cp $(SP_BUILD)/final.odb $@

$(addprefix $(MT_BUILD)/,$(MT_COPIED)): $(MT_BUILD)/base.odb

# Fix and final views
define mt_stage
metal15-$(1): $(MT_BUILD)/$(1).odb

$(MT_BUILD)/$(1).odb: $(call hashed,$(MT_BUILD)/$(2) $(MT_FLOW)/$(1).tcl $(3) $(MT_COMMON))
	@mkdir -p $(MT_LOGS)
	@echo "layout stage $(1) of release 1.5"
	RESULTS=$(MT_BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(MT_FLOW)/$(1).tcl 2>&1 | tee $(MT_LOGS)/$(1).log
endef

$(eval $(call mt_stage,fix,base.odb,))
$(eval $(call mt_stage,final,fix.odb,$(MT_ROUTE_COMMON)))

$(MT_BUILD)/fix.txt: $(MT_BUILD)/fix.odb
$(MT_BUILD)/final.def $(MT_BUILD)/final.v $(MT_BUILD)/final.spef: $(MT_BUILD)/final.odb

metal15-route: metal15-final

# Design description
metal15-design: 1250lp-src
	@mkdir -p $(MT_BUILD)
	python3 scripts/grade_design.py $(LP_SRC)/design.json $(MT_BUILD)/design.json --config $(MT_FLOW)/config.tcl

# Picture of the layout
metal15-picture: $(MT_BUILD)/final.png

$(MT_BUILD)/final.png: $(call hashed,$(MT_BUILD)/final.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(MT_BUILD)/final.def $@ 2>&1 | tee $(MT_LOGS)/picture.log

include $(MT_FLOW)/checks.mk
include $(MT_FLOW)/views.mk

# Whole sign-off of release 1.5
# The loop report is written again after the sign-off, so that it can
# compare the loop's slack with the sign-off's worst slack.
metal15-signoff: metal15-route metal15-gds metal15-design metal15-checks metal15-views metal15-handoff metal15-picture
	@status=0; \
	signoff run signoff/$(MT).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal15-loop-report || status=1; \
	exit $$status
