# Release 1.6, the grade in the SoC's 2:1 slot

# Folders
# A new implementation of release 1.3's patched copy at 800 ps, in its own
# outline, with release 1.4's spare stage and the scan output gate in its
# base. flow/wide16 holds the floorplan, macro, power grid and clock tree
# stages and links the rest from flow/1250 and flow/spare14.
WD = tellurite_det_wide16
WD_BUILD = build/$(WD)
WD_LOGS = $(WD_BUILD)/logs
WD_FLOW = flow/wide16
WD_SDC = $(LP_SDC)
WD_SRC = $(LP_SRC)
WD_RTL = $(LP_RTL)
WD_COMMON = flow/config.tcl $(GRADE_FLOW)/config.tcl $(LP_FLOW)/config.tcl $(SP_FLOW)/config.tcl $(WD_FLOW)/config.tcl \
  $(WD_FLOW)/open.tcl $(WD_SDC) $(PNR_SETUP)
WD_ROUTE_COMMON = $(WD_FLOW)/open_corners.tcl $(SHIFT_SDC)

.PHONY: wide16-synth wide16-place wide16-route wide16-design wide16-picture wide16-signoff

# Synthesis at 800 ps
wide16-synth: $(WD_BUILD)/synth.v

$(WD_BUILD)/synth.v: $(call hashed,$(WD_RTL) $(SYNTH_SCRIPT) flow/config.tcl $(WD_SDC)) | 1250lp-src
	@mkdir -p $(WD_LOGS)
	@echo "synthesis of the release 1.6 copy at 800 ps, N_HIDDEN=$(N_DEFAULT)"
	SYNTH_OUT=$(WD_BUILD) SYNTH_FILES="$(WD_RTL)" SYNTH_SDC=$(WD_SDC) N_HIDDEN=$(N_DEFAULT) THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(WD_LOGS)/synth.log

# Layout stages
define wd_stage
wide16-$(1): $(WD_BUILD)/$(1).odb

$(WD_BUILD)/$(1).odb: $(call hashed,$(WD_BUILD)/$(2) $(WD_FLOW)/$(1).tcl $(3) $(WD_COMMON))
	@mkdir -p $(WD_LOGS)
	@echo "layout stage $(1) of release 1.6"
	RESULTS=$(WD_BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(WD_FLOW)/$(1).tcl 2>&1 | tee $(WD_LOGS)/$(1).log
endef

$(eval $(call wd_stage,floorplan,synth.v,))
$(eval $(call wd_stage,macros,floorplan.odb,))
$(eval $(call wd_stage,pins,macros.odb,$(WD_FLOW)/pin_order.tcl))
$(eval $(call wd_stage,pdn,pins.odb,))
$(eval $(call wd_stage,scan,pdn.odb,))
$(eval $(call wd_stage,gplace,scan.odb,))
$(eval $(call wd_stage,stitch,gplace.odb,))
$(eval $(call wd_stage,dplace,stitch.odb,))
$(eval $(call wd_stage,cts,dplace.odb,$(WD_ROUTE_COMMON) $(WD_FLOW)/restitch.tcl))
$(eval $(call wd_stage,spares,cts.odb,))
$(eval $(call wd_stage,groute,spares.odb,$(WD_ROUTE_COMMON)))
$(eval $(call wd_stage,droute,groute.odb,$(WD_ROUTE_COMMON)))
$(eval $(call wd_stage,recover,droute.odb,$(WD_ROUTE_COMMON)))
$(eval $(call wd_stage,fill,recover.odb,$(WD_ROUTE_COMMON)))
$(eval $(call wd_stage,final,fill.odb,$(WD_ROUTE_COMMON)))

$(WD_BUILD)/floorplan.txt: $(WD_BUILD)/floorplan.odb
$(WD_BUILD)/halos.txt: $(WD_BUILD)/macros.odb
$(WD_BUILD)/dplace.def: $(WD_BUILD)/dplace.odb
$(WD_BUILD)/cts.def $(WD_BUILD)/scan_chains.txt: $(WD_BUILD)/cts.odb
$(WD_BUILD)/spares.txt $(WD_BUILD)/spares.def: $(WD_BUILD)/spares.odb
$(WD_BUILD)/final.def $(WD_BUILD)/final.v $(WD_BUILD)/final.spef: $(WD_BUILD)/final.odb

wide16-place: wide16-dplace
wide16-route: wide16-final $(WD_BUILD)/synth.v

# Design description
# Release 1.3's description with release 1.6's flow settings.
wide16-design: 1250lp-src
	@mkdir -p $(WD_BUILD)
	python3 scripts/grade_design.py $(LP_SRC)/design.json $(WD_BUILD)/design.json --config $(WD_FLOW)/config.tcl

# Picture of the layout
wide16-picture: $(WD_BUILD)/final.png

$(WD_BUILD)/final.png: $(call hashed,$(WD_BUILD)/final.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(WD_BUILD)/final.def $@ 2>&1 | tee $(WD_LOGS)/picture.log

include $(WD_FLOW)/views.mk
include $(WD_FLOW)/checks.mk

# Whole sign-off of release 1.6
# The loop report is written again after the sign-off, so that it can
# compare the loop's slack with the sign-off's worst slack.
wide16-signoff: wide16-route wide16-gds wide16-design wide16-checks wide16-views wide16-handoff wide16-picture
	@status=0; \
	signoff run signoff/$(WD).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory wide16-loop-report || status=1; \
	exit $$status
