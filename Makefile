# Tellurite-DET build

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

DESIGN = tellurite_det
THREADS ?= 8

# Network size
# The RTL's own value builds into build/tellurite_det, which sign-off reads,
# and every other value into a folder of its own below it.
N_DEFAULT := $(or $(shell sed -n 's/.*parameter *int *N_HIDDEN *= *\([0-9]*\).*/\1/p' rtl/$(DESIGN).sv 2>/dev/null | head -n 1),6)
N_HIDDEN ?= $(N_DEFAULT)
build_of = build/$(DESIGN)$(if $(filter $(N_DEFAULT),$(1)),,/n$(1))
BUILD = $(call build_of,$(N_HIDDEN))
LOGS = $(BUILD)/logs
HASHES = $(BUILD)/hash
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/$(DESIGN).sdc
SHIFT_SDC = constraints/$(DESIGN)_shift.sdc
FLOW_COMMON = flow/config.tcl flow/open.tcl $(FUNC_SDC) $(PNR_SETUP)

# Content hash of each input
# A hash file changes only when its file's content does, so a stage runs
# again only when an input really changed, whatever the file dates say.
hashed = $(patsubst %,$(HASHES)/%.sha,$(1))

$(HASHES)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE all synth floorplan macros pins pdn scan gplace stitch dplace place \
  cells check-place timing-place drop-place picture early equiv loop-report scan-shift reset-x model-test cases \
  schedule bench mutants signoff clean

all: place

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(call hashed,$(RTL) design.json $(SYNTH_SCRIPT) flow/config.tcl $(FUNC_SDC))
	@mkdir -p $(LOGS)
	@echo "synthesis of $(DESIGN) at N_HIDDEN=$(N_HIDDEN)"
	SYNTH_OUT=$(BUILD) SYNTH_FILES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) N_HIDDEN=$(N_HIDDEN) THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

# Layout stages
# Each stage reads the database of the stage before it and writes its own.
define layout_stage
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).odb: $(call hashed,$(BUILD)/$(2) flow/$(1).tcl $(3) $(FLOW_COMMON))
	@mkdir -p $(LOGS)
	@echo "layout stage $(1)"
	RESULTS=$(BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call layout_stage,floorplan,synth.v,))
$(eval $(call layout_stage,macros,floorplan.odb,))
$(eval $(call layout_stage,pins,macros.odb,flow/pin_order.tcl))
$(eval $(call layout_stage,pdn,pins.odb,))
$(eval $(call layout_stage,scan,pdn.odb,))
$(eval $(call layout_stage,gplace,scan.odb,))
$(eval $(call layout_stage,stitch,gplace.odb,))
$(eval $(call layout_stage,dplace,stitch.odb,))

$(BUILD)/dplace.def: $(BUILD)/dplace.odb

place: dplace

# Clock tree, routing and final views
# From the clock tree on, every stage times both modes at SS and FF.
.PHONY: cts groute droute recover fill final gds route eco clock-report vt-share gate-share utilization \
  route-reports picture-final signoff-timing signoff-layout

ROUTE_COMMON = flow/open_corners.tcl $(SHIFT_SDC)

$(eval $(call layout_stage,cts,dplace.odb,$(ROUTE_COMMON) flow/restitch.tcl))
$(eval $(call layout_stage,groute,cts.odb,$(ROUTE_COMMON)))
$(eval $(call layout_stage,droute,groute.odb,$(ROUTE_COMMON)))
$(eval $(call layout_stage,recover,droute.odb,$(ROUTE_COMMON)))
$(eval $(call layout_stage,fill,recover.odb,$(ROUTE_COMMON)))
$(eval $(call layout_stage,final,fill.odb,$(ROUTE_COMMON)))

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb
$(BUILD)/scan_chains.txt: $(BUILD)/cts.odb

# GDS merge
# The kit's cell layouts are merged into the routed DEF with KLayout.
PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(call hashed,$(BUILD)/final.def flow/gds.py flow/config.tcl)
	@mkdir -p $(LOGS)
	$(PYTHON) flow/gds.py $(BUILD)/final.def $@ 2>&1 | tee $(LOGS)/gds.log

route: final gds

# Timing repair on the routed design
# A round on the final database, for violations that sign-off finds; it
# writes eco.odb and its views beside the final ones.
eco: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	RESULTS=$(BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# Reports on the routed design
clock-report: $(BUILD)/final.odb
	TIMER="$(PNR_RUN)" PNR_SETUP=$(PNR_SETUP) scripts/clock_report.sh $(BUILD) $(BUILD)/clocks

vt-share: $(BUILD)/final.def
	DEF=$(BUILD)/final.def openroad -no_splash -no_init -threads $(THREADS) -exit scripts/vt_share.tcl 2>&1 \
	  | tee $(LOGS)/vt_share.log

gate-share: $(BUILD)/final.def
	DEF=$(BUILD)/final.def openroad -no_splash -no_init -threads $(THREADS) -exit scripts/gate_share.tcl 2>&1 \
	  | tee $(LOGS)/gate_share.log

utilization: $(BUILD)/dplace.def $(BUILD)/final.def
	RESULTS=$(BUILD) DEFS="$(BUILD)/dplace.def $(BUILD)/final.def" \
	  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/utilization.tcl 2>&1 | tee $(LOGS)/utilization.log

route-reports: clock-report vt-share gate-share utilization

picture-final: $(BUILD)/final.png

$(BUILD)/final.png: $(call hashed,$(BUILD)/final.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(BUILD)/final.def $@ 2>&1 | tee $(LOGS)/picture_final.log

# Sign-off groups on the routed design
signoff-timing: $(BUILD)/final.def
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks,corners,parasitics -j $(THREADS) \
	  --out build/signoff/timing

signoff-layout: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml --only layout,decks -j $(THREADS) --out build/signoff/layout

# Cell counts over the network sizes
cells:
	@for n in 3 4 5 6 7; do $(MAKE) --no-print-directory N_HIDDEN=$$n synth || exit 1; done
	@{ echo "N_HIDDEN cells registers area_um2"; \
	  for n in 3 4 5 6 7; do \
	    dir=build/$(DESIGN); [ $$n = $(N_DEFAULT) ] || dir=$$dir/n$$n; \
	    awk -v n=$$n '/^cells /{c=$$2} /^registers /{r=$$2} /^area /{a=$$2} END{print n, c, r, a}' $$dir/results.txt; \
	  done; } | tee build/$(DESIGN)/cell_counts.txt

# Floorplan and scan targets
check-place: $(call hashed,$(BUILD)/dplace.def $(BUILD)/synth.v scripts/check_floorplan.tcl flow/config.tcl flow/pin_order.tcl)
	RESULTS=$(BUILD) DEF=$(BUILD)/dplace.def openroad -no_splash -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_place.log

# Timing at placement
timing-place: $(call hashed,$(BUILD)/dplace.odb scripts/report_timing.tcl $(FLOW_COMMON))
	RESULTS=$(BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) scripts/report_timing.tcl 2>&1 | tee $(LOGS)/timing_place.log

# Static drop at placement
drop-place: $(call hashed,$(BUILD)/dplace.odb scripts/report_drop.tcl $(FLOW_COMMON))
	RESULTS=$(BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) scripts/report_drop.tcl 2>&1 | tee $(LOGS)/drop_place.log

# Layout picture
# Cells are drawn in the colour of their unit, with the macros, the pins and
# a legend. The pictures in doc/images are copies of these two.
picture: $(BUILD)/dplace.png

$(BUILD)/dplace.png: $(call hashed,$(BUILD)/dplace.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(BUILD)/dplace.def $@ 2>&1 | tee $(LOGS)/picture.log

# Constraints and taps on the placed design
early: $(BUILD)/dplace.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/dplace.def -j $(THREADS)

# Equivalence with the RTL
equiv: $(BUILD)/final.odb $(BUILD)/synth.v
	@mkdir -p $(LOGS)
	$(EQUIV_RUN) -n $(N_HIDDEN) $(BUILD) final.v synth.v 2>&1 | tee $(LOGS)/equiv.log

# Four-state reset simulation
RESET_X_WORK = build/resetx

reset-x:
	@mkdir -p $(RESET_X_WORK)
	@{ ls tb/models/*.sv; printf '%s\n' $(RTL) tb/reset_x_tb.sv; } > $(RESET_X_WORK)/files.f
	$(SIM_TOOL) $(RESET_X_OPTIONS) $(RESET_X_WORK)/files.f --seed 1 2>&1 | tee $(RESET_X_WORK)/reset_x.log
	@grep -q "PASS" $(RESET_X_WORK)/reset_x.log

# Path metric loop report
# The RTL's own build writes the committed document, every other size a
# copy in its build folder.
LOOP_REPORT = $(if $(filter $(N_DEFAULT),$(N_HIDDEN)),doc/loop_report.rst,$(BUILD)/loop/loop_report.rst)

loop-report: $(BUILD)/final.def $(BUILD)/final.spef
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) scripts/loop_report.sh $(BUILD) $(BUILD)/loop $(LOOP_REPORT) 2>&1 | tee $(LOGS)/loop_report.log

# Scan shift through every chain
SCAN_WORK = build/scan/$(notdir $(BUILD))

# Release 1.0 enables its SRAMs from scan registers, so its shift run fails
# the SRAM watch. The miss is listed as scan_shift_sram in signoff/pending
# and fixed by release 1.1; every other failure stops make.
SCAN_LISTED_MISS = $(if $(filter build/$(DESIGN),$(BUILD)),scan_shift_sram)

scan-shift: $(BUILD)/final.odb
	@mkdir -p $(SCAN_WORK)
	python3 scripts/scan_shift.py $(BUILD) --netlist $(BUILD)/final.v --work $(SCAN_WORK) --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 \
	  | tee $(SCAN_WORK)/scan_shift.log || { \
	  miss="$(SCAN_LISTED_MISS)"; \
	  if [ -n "$$miss" ] && grep -q "^$$miss " signoff/pending && grep -q "SRAM accesses while scan_en is high" $(SCAN_WORK)/scan_shift.log \
	    && ! grep -q "chain [0-9]* FAIL" $(SCAN_WORK)/scan_shift.log; then \
	    echo "scan shift: FAIL on the SRAM watch alone, listed as $$miss in signoff/pending"; \
	  else exit 1; fi; }

# Reference model self-test, test cases and schedule model
model-test:
	python3 tests/model/test_detector.py

cases:
	python3 model/make_cases.py --n-hidden $(N_HIDDEN) --jobs 4

schedule:
	$(MAKE) -C model
	python3 model/schedule.py --doc

# Whole sign-off from a clean checkout
# Builds every stage of release 1.0 to GDS, runs the project's own checks,
# writes and checks the hand-off folder, runs the sign-off command on every
# check, and then does the same for release 1.1's ECO, release 1.2 and
# release 1.3.
# Give SIGNOFF_FLAGS=--record after a change that moves the figures, or
# SIGNOFF_FLAGS=--release for the release bars.
SIGNOFF_FLAGS ?=

# The loop report is written once more after the sign-off, so that it can
# compare the loop's slack with the sign-off's worst slack. Every release is
# judged even when an earlier one fails, and make fails at the end if any
# sign-off or check did.
signoff: route route-reports loop-report equiv scan-shift reset-x check-place handoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory loop-report || status=1; \
	$(MAKE) --no-print-directory eco11-signoff || status=1; \
	$(MAKE) --no-print-directory 1250-signoff || status=1; \
	$(MAKE) --no-print-directory 1250lp-signoff || status=1; \
	$(MAKE) --no-print-directory spare14-signoff || status=1; \
	$(MAKE) --no-print-directory metal15-signoff || status=1; \
	$(MAKE) --no-print-directory wide16-signoff || status=1; \
	[ $$status -eq 0 ] || echo "make signoff: a release's sign-off or check failed, see above"; \
	exit $$status

# Testbench, coverage and mutants by the sign-off command
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j 4 --out build/signoff/bench

# Every release on both simulators
# Builds each source set once per simulator in build/bench_set, runs every
# bench run at seeds 1 to 5 and each main clock of the release, and checks
# that the planted copy fault fails. Give BENCH_SET_FLAGS to narrow it, for
# example --sets 1.1 --tests copy.
BENCH_SET_FLAGS ?=

.PHONY: bench-set
bench-set:
	python3 scripts/bench_set.py --sim "$(SIM_TOOL) $(BENCH_SIM_OPTIONS)" --reset-sim "$(SIM_TOOL) $(RESET_X_OPTIONS)" \
	  $(BENCH_SET_FLAGS)

mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j 4 --out build/signoff/mutants

clean:
	rm -rf $(BUILD)

# Hand-off views
include flow/views.mk

# Release 1.1
# A functional ECO on the routed release 1.0. The RTL and test changes are
# the patches in eco/, applied in order to a copy of the sources in
# build/eco11/src; release 1.0's sources and stages stay as they are.
ECO = eco11
ECO_BUILD = build/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LOGS = $(ECO_BUILD)/logs
ECO_SYNTH = $(ECO_BUILD)/synth

.PHONY: eco11-src eco11-synth eco11 eco11-gds eco11-picture eco11-scan-shift eco11-gate-share eco11-vt-share eco11-loop-report \
  eco11-loop-cone eco11-equiv eco11-reset-x eco11-views eco11-function eco11-signoff

# Patched copy
# The copy is made afresh in a scratch folder and synced by content, so that
# unchanged files keep their hashes and the stages after it stay built.
eco11-src:
	@rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new
	@cp -r $(ECO_COPIED) $(ECO_BUILD)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  echo "patched copy: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/src.new < $$patch || exit 1; \
	done
	@python3 scripts/patched_design.py $(ECO_BUILD)/src.new/design.json $(ECO_SRC)
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/ && rm -rf $(ECO_BUILD)/src.new

$(ECO_RTL): eco11-src

# Synthesis of the patched copy
eco11-synth: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/synth.v: $(call hashed,$(ECO_RTL) $(SYNTH_SCRIPT) flow/config.tcl $(FUNC_SDC)) | eco11-src
	@mkdir -p $(ECO_SYNTH)/logs
	@echo "synthesis of the release 1.1 copy at N_HIDDEN=$(N_DEFAULT)"
	SYNTH_OUT=$(ECO_SYNTH) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) N_HIDDEN=$(N_DEFAULT) THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(ECO_SYNTH)/logs/synth.log

# ECO on the routed database
# Starts from release 1.0's final database and writes the ECO's own.
eco11: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.odb: $(call hashed,build/$(DESIGN)/final.odb $(ECO_SYNTH)/synth.v flow/eco11.tcl $(wildcard flow/eco11_*) \
  $(ECO_COMPARE) $(ECO_UPDATE) $(ROUTE_COMMON) $(FLOW_COMMON))
	@mkdir -p $(ECO_LOGS)
	@echo "release 1.1 ECO on build/$(DESIGN)/final.odb"
	RESULTS=build/$(DESIGN) ECO_RESULTS=$(ECO_BUILD) ECO_NETLIST=$(ECO_SYNTH)/synth.v PNR_SETUP=$(PNR_SETUP) \
	  ECO_COMPARE=$(ECO_COMPARE) ECO_UPDATE=$(ECO_UPDATE) $(PNR_RUN) flow/eco11.tcl 2>&1 | tee $(ECO_LOGS)/eco11.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.odb

eco11-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(call hashed,$(ECO_BUILD)/final.def flow/gds.py flow/config.tcl)
	$(PYTHON) flow/gds.py $(ECO_BUILD)/final.def $@ 2>&1 | tee $(ECO_LOGS)/gds.log

# Picture of the ECO's layout
# Only the cells that the ECO added are coloured.
eco11-picture: $(ECO_BUILD)/final_eco.png

$(ECO_BUILD)/final_eco.png: $(call hashed,$(ECO_BUILD)/final.def build/$(DESIGN)/final.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(ECO_BUILD)/final.def $@ --since build/$(DESIGN)/final.def 2>&1 | tee $(ECO_LOGS)/picture.log

# Own checks on the ECO's layout
ECO_SCAN_WORK = build/scan/$(ECO)

eco11-scan-shift: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_SCAN_WORK)
	python3 scripts/scan_shift.py $(ECO_BUILD) --netlist $(ECO_BUILD)/final.v --models $(ECO_SRC)/tb/models \
	  --work $(ECO_SCAN_WORK) --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 | tee $(ECO_SCAN_WORK)/scan_shift.log
	python3 tests/faults/ungated_write_enable.py 2>&1 | tee $(ECO_SCAN_WORK)/ungated_write_enable.log

# The ECO adds no ungated register, so release 1.0's list holds.
eco11-gate-share: $(ECO_BUILD)/final.def
	DEF=$(ECO_BUILD)/final.def UNGATED=scripts/ungated_registers.tsv openroad -no_splash -no_init -threads $(THREADS) -exit \
	  scripts/gate_share.tcl 2>&1 | tee $(ECO_LOGS)/gate_share.log

eco11-vt-share: $(ECO_BUILD)/final.def
	DEF=$(ECO_BUILD)/final.def openroad -no_splash -no_init -threads $(THREADS) -exit scripts/vt_share.tcl 2>&1 \
	  | tee $(ECO_LOGS)/vt_share.log

eco11-loop-report: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef
	THREADS=$(THREADS) scripts/loop_report.sh $(ECO_BUILD) $(ECO_BUILD)/loop doc/loop_report_1.1.rst 2>&1 \
	  | tee $(ECO_LOGS)/loop_report.log

eco11-loop-cone: $(ECO_BUILD)/final.def build/$(DESIGN)/final.def
	START_DEF=build/$(DESIGN)/final.def ECO_DEF=$(ECO_BUILD)/final.def openroad -no_splash -no_init -threads $(THREADS) -exit \
	  scripts/loop_cone.tcl 2>&1 | tee $(ECO_LOGS)/loop_cone.log

# Prove the ECO's netlist in two steps
# The patched netlist is proved equal to the patched RTL with its synthesis
# stages as hints, and the ECO's netlist equal to the patched netlist register
# by register. Those hints name none of release 1.0's cones, so a direct proof
# of the ECO's netlist against the RTL ran out of its 1,800 s.
eco11-equiv: $(ECO_BUILD)/final.odb $(ECO_SYNTH)/synth.v
	@mkdir -p $(ECO_LOGS)
	DESIGN_JSON=$(ECO_SRC)/design.json $(EQUIV_RUN) -n $(N_DEFAULT) -o build/equiv/$(ECO) $(ECO_SYNTH) synth.v 2>&1 \
	  | tee $(ECO_LOGS)/equiv.log
	$(ECO_COMPARE) -j $(THREADS) $(ECO_SYNTH)/synth.v $(ECO_BUILD)/final.v build/equiv/$(ECO)/final_synth 2>&1 \
	  | tee $(ECO_LOGS)/equiv_final.log

eco11-reset-x: eco11-src
	@mkdir -p build/resetx/$(ECO)
	@{ ls $(ECO_SRC)/tb/models/*.sv; printf '%s\n' $(ECO_RTL) $(ECO_SRC)/tb/reset_x_tb.sv; } > build/resetx/$(ECO)/files.f
	$(SIM_TOOL) $(RESET_X_OPTIONS) build/resetx/$(ECO)/files.f --seed 1 2>&1 | tee build/resetx/$(ECO)/reset_x.log
	@grep -q "PASS" build/resetx/$(ECO)/reset_x.log

# Views of the ECO's layout
# The ECO's final files are taken as they are, so that the sub-make never
# builds them by release 1.0's stage rules, which it also holds for them.
# The text views are then copied for views/release-1.1, which sign-off
# compares with them, and the generator's header line gives way to one that
# names this target.
ECO_VIEWS_TEXT = $(ECO_BUILD)/views_text
ECO_VIEWS_NAMES = $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN)_pins.txt \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(DESIGN)_$(mode)_$(corner).sdc))

eco11-views: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEWS_SCRATCH=build/views/$(ECO) \
	  $(foreach file,final.odb final.def final.v final.spef final.gds,-o $(ECO_BUILD)/$(file)) views
	@rm -rf $(ECO_VIEWS_TEXT) && mkdir -p $(ECO_VIEWS_TEXT)
	@for name in $(ECO_VIEWS_NAMES); do \
	  sed -e '1s|^/\* generated-by: .*|/* Written by make eco11-views from build/eco11/final.odb; do not edit. */|' \
	    -e '1s|^# generated-by: .*|# Written by make eco11-views from build/eco11/final.odb; do not edit.|' \
	    $(ECO_BUILD)/views/$$name > $(ECO_VIEWS_TEXT)/$$name || exit 1; \
	done
	@! grep -l "generated-by" $(ECO_VIEWS_TEXT)/* || { echo "views: a generator line is left"; exit 1; }
	@echo "views: $(words $(ECO_VIEWS_NAMES)) text views in $(ECO_VIEWS_TEXT)"

# DRC draws on the ECO's layout
# The deck runs on a sample of the die's windows, and each seed draws
# another sample. The coverage script reads back the window of each clipped
# GDS and maps the die. Run the draws with make -j to have them side by side.
ECO_DRC_SEEDS ?= 1 2 3 4
ECO_DRC_DRAWS = $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/$(ECO)_drc_seed$(seed)/report.json)

.PHONY: eco11-drc-draws eco11-drc-windows

eco11-drc-draws: $(ECO_DRC_DRAWS)

build/signoff/$(ECO)_drc_seed%/report.json: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def
	signoff run signoff/$(DESIGN)_$(ECO).toml --only drc --seed $* -j 3 --out build/signoff/$(ECO)_drc_seed$*

eco11-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(ECO_BUILD)/final.def $(wildcard build/signoff/$(DESIGN)_$(ECO)) \
	  $(sort $(wildcard build/signoff/$(ECO)_drc_seed*)) 2>&1 | tee $(ECO_LOGS)/drc_windows.log

# Function checks of the patched copy
eco11-function: eco11-src
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(ECO)_function

# Whole sign-off of release 1.1
eco11-signoff: eco11 eco11-gds eco11-gate-share eco11-vt-share eco11-loop-cone eco11-loop-report eco11-equiv \
  eco11-scan-shift eco11-reset-x eco11-views
	signoff run signoff/$(DESIGN)_$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Release 1.2, the 1.25 GHz grade
# A new implementation of release 1.1's patched copy at 800 ps, in release
# 1.0's die and pins. Its stages are those of flow/1250, which links the
# stage scripts that it takes unchanged from flow/.
GRADE = tellurite_det_1250
GRADE_BUILD = build/$(GRADE)
GRADE_LOGS = $(GRADE_BUILD)/logs
GRADE_FLOW = flow/1250
GRADE_SDC = constraints/$(GRADE).sdc
GRADE_COMMON = flow/config.tcl $(GRADE_FLOW)/config.tcl $(GRADE_FLOW)/open.tcl $(GRADE_SDC) $(PNR_SETUP)
GRADE_ROUTE_COMMON = $(GRADE_FLOW)/open_corners.tcl $(SHIFT_SDC)

.PHONY: 1250-synth 1250-place 1250-route 1250-design 1250-picture 1250-signoff

# Synthesis of the patched copy at 800 ps
1250-synth: $(GRADE_BUILD)/synth.v

$(GRADE_BUILD)/synth.v: $(call hashed,$(ECO_RTL) $(SYNTH_SCRIPT) flow/config.tcl $(GRADE_SDC)) | eco11-src
	@mkdir -p $(GRADE_LOGS)
	@echo "synthesis of the release 1.1 copy at 800 ps, N_HIDDEN=$(N_DEFAULT)"
	SYNTH_OUT=$(GRADE_BUILD) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(GRADE_SDC) N_HIDDEN=$(N_DEFAULT) THREADS=$(THREADS) \
	  $(SYNTH_RUN) 2>&1 | tee $(GRADE_LOGS)/synth.log

# Layout stages of the grade
define grade_stage
1250-$(1): $(GRADE_BUILD)/$(1).odb

$(GRADE_BUILD)/$(1).odb: $(call hashed,$(GRADE_BUILD)/$(2) $(GRADE_FLOW)/$(1).tcl $(3) $(GRADE_COMMON))
	@mkdir -p $(GRADE_LOGS)
	@echo "layout stage $(1) of the 1.25 GHz grade"
	RESULTS=$(GRADE_BUILD) PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) $(GRADE_FLOW)/$(1).tcl 2>&1 | tee $(GRADE_LOGS)/$(1).log
endef

$(eval $(call grade_stage,floorplan,synth.v,))
$(eval $(call grade_stage,macros,floorplan.odb,))
$(eval $(call grade_stage,pins,macros.odb,$(GRADE_FLOW)/pin_order.tcl))
$(eval $(call grade_stage,pdn,pins.odb,))
$(eval $(call grade_stage,scan,pdn.odb,))
$(eval $(call grade_stage,gplace,scan.odb,))
$(eval $(call grade_stage,stitch,gplace.odb,))
$(eval $(call grade_stage,dplace,stitch.odb,))
$(eval $(call grade_stage,cts,dplace.odb,$(GRADE_ROUTE_COMMON) $(GRADE_FLOW)/restitch.tcl))
$(eval $(call grade_stage,groute,cts.odb,$(GRADE_ROUTE_COMMON)))
$(eval $(call grade_stage,droute,groute.odb,$(GRADE_ROUTE_COMMON)))
$(eval $(call grade_stage,recover,droute.odb,$(GRADE_ROUTE_COMMON)))
$(eval $(call grade_stage,fill,recover.odb,$(GRADE_ROUTE_COMMON)))
$(eval $(call grade_stage,final,fill.odb,$(GRADE_ROUTE_COMMON)))

$(GRADE_BUILD)/dplace.def: $(GRADE_BUILD)/dplace.odb
$(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.v $(GRADE_BUILD)/final.spef $(GRADE_BUILD)/scan_chains.txt: $(GRADE_BUILD)/final.odb

1250-place: 1250-dplace
1250-route: 1250-final

# Design description of the grade
# The patched copy's description with clk at 0.8 ns, which the sign-off
# passes to the workload run.
1250-design: eco11-src
	@mkdir -p $(GRADE_BUILD)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json $(GRADE_BUILD)/design.json

include flow/1250/views.mk
include flow/1250/checks.mk

# Frozen releases
# CI builds release 1.6 alone and holds the layout inputs of releases 1.0
# to 1.5 to the content of the commit of releases 1.4 and 1.5, from which
# make signoff rebuilds their layouts. The list is written from that commit
# by the same script.
.PHONY: frozen-inputs

frozen-inputs:
	python3 scripts/frozen_inputs.py

# Picture of the grade's layout
1250-picture: $(GRADE_BUILD)/final.png

$(GRADE_BUILD)/final.png: $(call hashed,$(GRADE_BUILD)/final.def scripts/picture.py flow/config.tcl)
	$(PYTHON) scripts/picture.py $(GRADE_BUILD)/final.def $@ 2>&1 | tee $(GRADE_LOGS)/picture.log

# Whole sign-off of release 1.2
# The loop report is written again after the sign-off, so that it can
# compare the loop's slack with the sign-off's worst slack.
1250-signoff: 1250-route 1250-gds 1250-design 1250-checks 1250-views 1250-handoff 1250-picture
	@status=0; \
	signoff run signoff/$(GRADE).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory 1250-loop-report || status=1; \
	exit $$status

# Release 1.3, the grade at reduced power
include flow/1250lp/stages.mk
include flow/spare14/stages.mk
include flow/metal15/stages.mk

# Release 1.6, the grade in the SoC's 2:1 slot
include flow/wide16/stages.mk
