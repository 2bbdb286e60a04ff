# Release 1.4, the grade's base with spare cells

# Folders
# Release 1.3's implementation through the clock tree stage, then the spare
# stage and release 1.3's routing stages. flow/spare14 links the stage
# scripts that it takes unchanged from flow/1250, and holds the spare stage
# and the global routing stage, which reads the spare stage's database.
SP = tellurite_det_spare14
SP_BUILD = build/$(SP)
SP_LOGS = $(SP_BUILD)/logs
SP_FLOW = flow/spare14
SP_SDC = $(LP_SDC)
SP_SRC = $(LP_SRC)
SP_COMMON = flow/config.tcl $(GRADE_FLOW)/config.tcl $(LP_FLOW)/config.tcl $(SP_FLOW)/config.tcl $(SP_FLOW)/open.tcl \
  $(SP_SDC) $(PNR_SETUP)
SP_ROUTE_COMMON = $(SP_FLOW)/open_corners.tcl $(SHIFT_SDC)

.PHONY: spare14-synth spare14-cts spare14-route spare14-design spare14-picture spare14-signoff

# Release 1.3 through the clock tree
# Release 1.4 starts from release 1.3's netlist, outline report, first
# placement and clock tree database, with its port buffers, tree and chain
# file, which it copies.
SP_COPIED = floorplan.txt dplace.odb dplace.def scan_chains.txt

spare14-synth: $(SP_BUILD)/synth.v
spare14-cts: $(SP_BUILD)/cts.odb

$(SP_BUILD)/synth.v: $(call hashed,$(LP_BUILD)/synth.v)
	@mkdir -p $(SP_BUILD)
	cp $(LP_BUILD)/synth.v $@

$(SP_BUILD)/cts.odb: $(call hashed,$(LP_BUILD)/cts.odb $(addprefix $(LP_BUILD)/,$(SP_COPIED)))
	@mkdir -p $(SP_BUILD)
	cp $(addprefix $(LP_BUILD)/,$(SP_COPIED)) $(SP_BUILD)/
	cp $(LP_BUILD)/cts.odb $@

$(addprefix $(SP_BUILD)/,$(SP_COPIED)): $(SP_BUILD)/cts.odb

# Spare stage and routing
define sp_stage
spare14-$(1): $(SP_BUILD)/$(1).odb

$(SP_BUILD)/$(1).odb: $(call hashed,$(SP_BUILD)/$(2) $(SP_FLOW)/$(1).tcl $(3) $(SP_COMMON))
	@mkdir -p $(SP_LOGS)
	@echo "layout stage $(1) of release 1.4"
	RESULTS=$(SP_BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(SP_FLOW)/$(1).tcl 2>&1 | tee $(SP_LOGS)/$(1).log
endef

$(eval $(call sp_stage,spares,cts.odb,))
$(eval $(call sp_stage,groute,spares.odb,$(SP_ROUTE_COMMON)))
$(eval $(call sp_stage,droute,groute.odb,$(SP_ROUTE_COMMON)))
$(eval $(call sp_stage,recover,droute.odb,$(SP_ROUTE_COMMON)))
$(eval $(call sp_stage,fill,recover.odb,$(SP_ROUTE_COMMON)))
$(eval $(call sp_stage,final,fill.odb,$(SP_ROUTE_COMMON)))

$(SP_BUILD)/spares.txt $(SP_BUILD)/spares.def: $(SP_BUILD)/spares.odb
$(SP_BUILD)/final.def $(SP_BUILD)/final.v $(SP_BUILD)/final.spef: $(SP_BUILD)/final.odb

spare14-route: spare14-final $(SP_BUILD)/synth.v

# Design description
# Release 1.3's description with release 1.4's flow settings.
spare14-design: 1250lp-src
	@mkdir -p $(SP_BUILD)
	python3 scripts/grade_design.py $(LP_SRC)/design.json $(SP_BUILD)/design.json --config $(SP_FLOW)/config.tcl

# Picture of the layout
spare14-picture: $(SP_BUILD)/final.png

$(SP_BUILD)/final.png: $(call hashed,$(SP_BUILD)/final.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(SP_BUILD)/final.def $@ 2>&1 | tee $(SP_LOGS)/picture.log

include $(SP_FLOW)/checks.mk
include $(SP_FLOW)/views.mk

# Whole sign-off of release 1.4
# The loop report is written again after the sign-off, so that it can
# compare the loop's slack with the sign-off's worst slack.
spare14-signoff: spare14-route spare14-gds spare14-design spare14-checks spare14-views spare14-handoff spare14-picture
	@status=0; \
	signoff run signoff/$(SP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare14-loop-report || status=1; \
	exit $$status
