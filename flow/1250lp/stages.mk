# Release 1.3, the 1.25 GHz grade at reduced power

# Folders
# A new implementation of release 1.2's sources with the macro clock gates
# of eco/1250lp, at 800 ps in release 1.0's die and pins. Its stages are
# those of flow/1250lp, which links the stage scripts that it takes
# unchanged from flow/1250.
LP = tellurite_det_1250lp
LP_BUILD = build/$(LP)
LP_LOGS = $(LP_BUILD)/logs
LP_SRC = $(LP_BUILD)/src
LP_FLOW = flow/1250lp
LP_SDC = $(GRADE_SDC)
LP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/1250lp/*.patch))
LP_RTL = $(addprefix $(LP_SRC)/,$(RTL))
LP_COMMON = flow/config.tcl $(GRADE_FLOW)/config.tcl $(LP_FLOW)/config.tcl $(LP_FLOW)/open.tcl $(LP_SDC) $(PNR_SETUP)
LP_ROUTE_COMMON = $(LP_FLOW)/open_corners.tcl $(SHIFT_SDC)

.PHONY: 1250lp-src 1250lp-synth 1250lp-place 1250lp-route 1250lp-design 1250lp-picture 1250lp-signoff

# Patched copy
# Release 1.1's patches and then the macro clock gates, on a fresh copy of
# the sources, synced by content as release 1.1's copy is.
1250lp-src:
	@rm -rf $(LP_BUILD)/src.new && mkdir -p $(LP_BUILD)/src.new
	@cp -r $(ECO_COPIED) $(LP_BUILD)/src.new/
	@for patch in $(LP_PATCHES); do \
	  echo "patched copy of release 1.3: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(LP_BUILD)/src.new < $$patch || exit 1; \
	done
	@python3 scripts/patched_design.py $(LP_BUILD)/src.new/design.json $(LP_SRC)
	@mkdir -p $(LP_SRC) && rsync -rc --delete $(LP_BUILD)/src.new/ $(LP_SRC)/ && rm -rf $(LP_BUILD)/src.new

$(LP_RTL): 1250lp-src

# Synthesis at 800 ps
1250lp-synth: $(LP_BUILD)/synth.v

$(LP_BUILD)/synth.v: $(call hashed,$(LP_RTL) $(SYNTH_SCRIPT) flow/config.tcl $(LP_SDC)) | 1250lp-src
	@mkdir -p $(LP_LOGS)
	@echo "synthesis of the release 1.3 copy at 800 ps, N_HIDDEN=$(N_DEFAULT)"
	SYNTH_OUT=$(LP_BUILD) SYNTH_FILES="$(LP_RTL)" SYNTH_SDC=$(LP_SDC) N_HIDDEN=$(N_DEFAULT) THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(LP_LOGS)/synth.log

# Layout stages
define lp_stage
1250lp-$(1): $(LP_BUILD)/$(1).odb

$(LP_BUILD)/$(1).odb: $(call hashed,$(LP_BUILD)/$(2) $(LP_FLOW)/$(1).tcl $(3) $(LP_COMMON))
	@mkdir -p $(LP_LOGS)
	@echo "layout stage $(1) of release 1.3"
	RESULTS=$(LP_BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(LP_FLOW)/$(1).tcl 2>&1 | tee $(LP_LOGS)/$(1).log
endef

$(eval $(call lp_stage,floorplan,synth.v,))
$(eval $(call lp_stage,macros,floorplan.odb,))
$(eval $(call lp_stage,pins,macros.odb,$(LP_FLOW)/pin_order.tcl))
$(eval $(call lp_stage,pdn,pins.odb,))
$(eval $(call lp_stage,scan,pdn.odb,))
$(eval $(call lp_stage,gplace,scan.odb,))
$(eval $(call lp_stage,stitch,gplace.odb,))
$(eval $(call lp_stage,dplace,stitch.odb,))
$(eval $(call lp_stage,cts,dplace.odb,$(LP_ROUTE_COMMON) $(LP_FLOW)/restitch.tcl))
$(eval $(call lp_stage,groute,cts.odb,$(LP_ROUTE_COMMON)))
$(eval $(call lp_stage,droute,groute.odb,$(LP_ROUTE_COMMON)))
$(eval $(call lp_stage,recover,droute.odb,$(LP_ROUTE_COMMON)))
$(eval $(call lp_stage,fill,recover.odb,$(LP_ROUTE_COMMON)))
$(eval $(call lp_stage,final,fill.odb,$(LP_ROUTE_COMMON)))

$(LP_BUILD)/dplace.def: $(LP_BUILD)/dplace.odb
$(LP_BUILD)/final.def $(LP_BUILD)/final.v $(LP_BUILD)/final.spef $(LP_BUILD)/scan_chains.txt: $(LP_BUILD)/final.odb

1250lp-place: 1250lp-dplace
1250lp-route: 1250lp-final

# Design description
# The patched copy's description with clk at 0.8 ns, which the sign-off
# passes to the workload run, and release 1.3's flow settings.
1250lp-design: 1250lp-src
	@mkdir -p $(LP_BUILD)
	python3 scripts/grade_design.py $(LP_SRC)/design.json $(LP_BUILD)/design.json --config $(LP_FLOW)/config.tcl

# Picture of the layout
1250lp-picture: $(LP_BUILD)/final.png

$(LP_BUILD)/final.png: $(call hashed,$(LP_BUILD)/final.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(LP_BUILD)/final.def $@ 2>&1 | tee $(LP_LOGS)/picture.log

include $(LP_FLOW)/checks.mk
include $(LP_FLOW)/views.mk

# Whole sign-off of release 1.3
# The loop report is written again after the sign-off, so that it can
# compare the loop's slack with the sign-off's worst slack.
1250lp-signoff: 1250lp-route 1250lp-gds 1250lp-design 1250lp-checks 1250lp-views 1250lp-handoff 1250lp-picture
	@status=0; \
	signoff run signoff/$(LP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory 1250lp-loop-report || status=1; \
	exit $$status
