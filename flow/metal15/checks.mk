# Own checks of release 1.5

MT_CONFIG = $(MT_FLOW)/config.tcl
MT_RTL = $(LP_RTL)
MT_OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
LOOP_REGISTERS = u_acs.pm_q*

.PHONY: metal15-check-place metal15-gate-share metal15-vt-share metal15-utilization metal15-scan-shift metal15-reset-x metal15-equiv \
  metal15-loop-report metal15-port-slacks metal15-checks

# Floorplan and scan targets
# The die and core are release 1.0's, so the outline is held to frozen_die,
# and the starting utilization is printed as the area cost of the netlist.
# Release 1.5's own layout is the final one, whose chains end in the spare
# gates.
metal15-check-place: $(MT_BUILD)/final.def $(MT_BUILD)/scan_chains.txt
	@mkdir -p $(MT_LOGS)
	@status=0; \
	for stage in final; do \
	  echo "check-place: $$stage.def of release 1.5"; \
	  FLOW_CONFIG=$(MT_CONFIG) OUTLINE=frozen SCAN_CHAINS=$(MT_BUILD)/scan_chains.txt RESULTS=$(MT_BUILD) \
	    DEF=$(MT_BUILD)/$$stage.def $(MT_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(MT_LOGS)/check_place_$$stage.log || status=1; \
	done; \
	exit $$status

# Clock gates, threshold flavors and utilization of the final layout
# Release 1.5 adds no register on a clock, so release 1.0's list of ungated
# registers holds. The spare flip-flops, whose clocks are tied low, are left
# out and counted.
metal15-gate-share: $(MT_BUILD)/final.def
	@mkdir -p $(MT_LOGS)
	DEF=$(MT_BUILD)/final.def UNGATED=scripts/ungated_registers.tsv $(MT_OPENROAD) scripts/gate_share.tcl 2>&1 \
	  | tee $(MT_LOGS)/gate_share.log

metal15-vt-share: $(MT_BUILD)/final.def
	@mkdir -p $(MT_LOGS)
	DEF=$(MT_BUILD)/final.def CONE='$(LOOP_REGISTERS)' $(MT_OPENROAD) scripts/vt_share.tcl 2>&1 \
	  | tee $(MT_LOGS)/vt_share.log

metal15-utilization: $(MT_BUILD)/dplace.def $(MT_BUILD)/final.def
	@mkdir -p $(MT_LOGS)
	FLOW_CONFIG=$(MT_CONFIG) RESULTS=$(MT_BUILD) DEFS="$(MT_BUILD)/dplace.def $(MT_BUILD)/final.def" \
	  $(MT_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(MT_LOGS)/utilization.log

# Scan shift through every chain
# The SRAM models are the patched copy's. Release 1.5 has no listed miss, so
# any failure stops make, and the run also counts the macro clock pulses
# while scan_en is high, which must be none. A write enable that shift
# leaves ungated can no longer reach a macro whose clock is stopped, so the
# planted fault here takes one macro's chip enable past scan_en, into both
# the macro and its clock gate, and the same check must then fail.
MT_SCAN_WORK = build/scan/$(MT)

metal15-scan-shift: $(MT_BUILD)/final.v $(MT_BUILD)/scan_chains.txt 1250lp-src
	@mkdir -p $(MT_SCAN_WORK)
	python3 scripts/scan_shift.py $(MT_BUILD) --netlist $(MT_BUILD)/final.v --models $(MT_SRC)/tb/models \
	  --work $(MT_SCAN_WORK) --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" --macro-clocks 2>&1 | tee $(MT_SCAN_WORK)/scan_shift.log
	python3 tests/faults/ungated_chip_enable.py --netlist $(MT_BUILD)/final.v --models $(MT_SRC)/tb/models \
	  --work build/faults/$(MT)/ungated_chip_enable --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 \
	  | tee $(MT_SCAN_WORK)/ungated_chip_enable.log

# Four-state reset runs at 800 ps
# The patched RTL and the final netlist run the reset bench with clk at
# 0.8 ns. Release 1.5's scan_out is low while scan_en is, so the netlist run
# must find every output known, scan_out included, and no miss is listed.
MT_RESET_X = build/resetx/$(MT)
MT_RESET_X_RUN = "--seed 1 +period_ns=0.8"

metal15-reset-x: $(MT_BUILD)/final.v 1250lp-src
	@mkdir -p $(MT_RESET_X)
	@{ ls $(MT_SRC)/tb/models/*.sv; printf '%s\n' $(MT_RTL) $(MT_SRC)/tb/reset_x_tb.sv; } > $(MT_RESET_X)/files.f
	$(SIM_TOOL) $(RESET_X_OPTIONS) $(MT_RESET_X)/files.f --seed 1 +period_ns=0.8 2>&1 | tee $(MT_RESET_X)/reset_x_rtl.log
	@grep -q "^reset_x PASS" $(MT_RESET_X)/reset_x_rtl.log
	@grep -q "clk period 0.800 ns" $(MT_RESET_X)/reset_x_rtl.log
	python3 scripts/gate_bench.py --netlist $(MT_BUILD)/final.v --models $(MT_SRC)/tb/models --bench $(MT_SRC)/tb/reset_x_tb.sv \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --work $(MT_RESET_X)/final --verdict reset_x \
	  --sim "$(SIM_TOOL) $(RESET_X_NETLIST_OPTIONS)" $(MT_RESET_X_RUN) 2>&1 | tee $(MT_RESET_X)/reset_x_final.log; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q "clk period 0.800 ns" $(MT_RESET_X)/final/run0.log || { echo "reset run on the netlist: FAIL, not run at 0.8 ns"; exit 1; }; \
	  exit $$status

# Proof against the patched RTL
# Release 1.5's final netlist is proved with release 1.3's synthesis stages
# as hints, since its netlist from synthesis is release 1.3's. Its scan
# outputs are compared with the RTL's constant low, which they now follow.
# The same comparison must fail on release 1.4's final netlist, whose scan
# outputs are the chains' last registers.
metal15-equiv: $(MT_BUILD)/final.v $(LP_BUILD)/synth.v 1250lp-src
	@mkdir -p $(MT_LOGS)
	DESIGN_JSON=$(MT_SRC)/design.json $(EQUIV_RUN) $(EQUIV_SCAN_OUT) -n $(N_DEFAULT) -o build/equiv/$(MT) $(LP_BUILD) \
	  $(CURDIR)/$(MT_BUILD)/final.v \
	  2>&1 | tee $(MT_LOGS)/equiv.log
	@echo "equiv: release 1.4's final netlist with scan_out compared, expected to fail"
	@DESIGN_JSON=$(MT_SRC)/design.json $(EQUIV_RUN) $(EQUIV_SCAN_OUT) -n $(N_DEFAULT) -o build/equiv/$(MT)_release14 $(LP_BUILD) \
	  $(CURDIR)/$(SP_BUILD)/final.v > $(MT_LOGS)/equiv_release14.log 2>&1; \
	  status=$$?; \
	  grep "difference .*scan_out" $(MT_LOGS)/equiv_release14.log | head -n 1 | cut -c 1-120; \
	  [ $$status -ne 0 ] && grep -q "difference .*scan_out" $(MT_LOGS)/equiv_release14.log \
	    && echo "equiv: expected failure seen on release 1.4's scan_out" \
	    || { echo "equiv: FAIL, release 1.4's scan_out was not told apart"; exit 1; }

# Path metric loop report at 800 ps
metal15-loop-report: $(MT_BUILD)/final.def $(MT_BUILD)/final.spef
	@mkdir -p $(MT_LOGS)
	THREADS=$(THREADS) LOOP_SDC=$(MT_SDC) LOOP_TARGET=metal15-loop-report scripts/loop_report.sh $(MT_BUILD) $(MT_BUILD)/loop doc/loop_report_1.5.rst \
	  2>&1 | tee $(MT_LOGS)/loop_report.log

# Stream port slacks by endpoint
# Setup at SS and hold at FF, on the first placement with ideal clocks and
# on the final layout with its extracted wires. The tables are written to
# port_slacks in the build folder.
metal15-port-slacks: $(MT_BUILD)/dplace.odb $(MT_BUILD)/final.odb $(MT_BUILD)/final.spef
	@mkdir -p $(MT_LOGS)
	PNR_SETUP=$(PNR_SETUP) python3 scripts/stream_slacks.py --timer "$(PNR_RUN)" --results $(MT_BUILD) --sdc $(MT_SDC) \
	  --work $(MT_BUILD)/port_slacks 2>&1 | tee $(MT_LOGS)/port_slacks.log

metal15-checks: metal15-check-place metal15-gate-share metal15-vt-share metal15-utilization metal15-scan-shift metal15-reset-x metal15-equiv \
  metal15-loop-report metal15-port-slacks metal15-macro-timing metal15-macro-clocks metal15-enable-timing \
  metal15-walkers-fault metal15-spares

# DRC draws on release 1.5's layout
# Each seed draws another sample of the die's windows; the coverage script
# maps the windows that every draw so far has clipped.
MT_DRC_SEEDS ?= 1 2 3 4
MT_DRC_DRAWS = $(foreach seed,$(MT_DRC_SEEDS),build/signoff/metal15_drc_seed$(seed)/report.json)

.PHONY: metal15-drc-draws metal15-drc-windows

metal15-drc-draws: $(MT_DRC_DRAWS)

build/signoff/metal15_drc_seed%/report.json: $(MT_BUILD)/final.gds $(MT_BUILD)/final.def
	signoff run signoff/$(MT).toml --only drc --seed $* -j 3 --out build/signoff/metal15_drc_seed$*

metal15-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(MT_BUILD)/final.def $(wildcard build/signoff/$(MT)) \
	  $(sort $(wildcard build/signoff/metal15_drc_seed*)) 2>&1 | tee $(MT_LOGS)/drc_windows.log

# Macro clocks and paths
# The macro clock pin arrival against the register mean, and the slack of
# the macro read paths, the macro input paths and the gate enables, at SS
# for setup and at FF for hold, on the final layout with its extracted
# wires.
MT_MACRO_TIMING = $(MT_BUILD)/macro_timing

.PHONY: metal15-macro-timing

metal15-macro-timing: $(MT_BUILD)/final.odb $(MT_BUILD)/final.spef
	@mkdir -p $(MT_MACRO_TIMING)
	@status=0; \
	for stage in final; do \
	  for corner in SS FF; do \
	    echo "macro timing: $$stage.odb at $$corner, log in $(MT_MACRO_TIMING)/$${stage}_$$corner.log"; \
	    FLOW_CONFIG=$(MT_CONFIG) RESULTS=$(MT_BUILD) MACRO_STAGE=$$stage MACRO_CORNER=$$corner \
	      MACRO_OUT=$(MT_MACRO_TIMING)/$${stage}_$$corner.txt PNR_SETUP=$(PNR_SETUP) \
	      $(PNR_RUN) scripts/macro_timing.tcl > $(MT_MACRO_TIMING)/$${stage}_$$corner.log 2>&1 || status=1; \
	    grep "^macro timing: \(.*FAIL\|.*PASS\|final\|cts\)" $(MT_MACRO_TIMING)/$${stage}_$$corner.log || status=1; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "macro timing: PASS" || { echo "macro timing: FAIL"; exit 1; }

# Macro clock pulses against requests
# The workload run on the final netlist, with a watch beside the locked
# bench that counts each macro's clock pulses against its masked requests.
# The same check must then fail on a copy with one weight bank's gate
# enable tied high, which no port and no bench run can see.
MT_MACRO_CLOCKS = build/macro_clocks/$(MT)
MT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: metal15-macro-clocks

metal15-macro-clocks: $(MT_BUILD)/final.v 1250lp-src
	@mkdir -p $(MT_MACRO_CLOCKS)
	python3 scripts/macro_clocks.py --netlist $(MT_BUILD)/final.v --models $(MT_SRC)/tb/models \
	  --bench $(MT_SRC)/tb/tellurite_det_tb.sv --cells $(MT_CELL_MODELS) --work $(MT_MACRO_CLOCKS)/final \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(MT_MACRO_CLOCKS)/macro_clocks.log
	python3 tests/faults/macro_gate_stuck_open.py --netlist $(MT_BUILD)/final.v --models $(MT_SRC)/tb/models \
	  --bench $(MT_SRC)/tb/tellurite_det_tb.sv --cells $(MT_CELL_MODELS) --work build/faults/$(MT)/macro_gate_stuck_open \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(MT_MACRO_CLOCKS)/macro_gate_stuck_open.log

# Scan enable through the spare gates
# The sign-off holds scan_en constant in both modes, so the rise of scan_en
# after capture, through its tree and the spare gate to each scan_out bit,
# is timed here in the shift mode without the case analysis, with the scan
# ports' 2 ns on each side: setup at SS and hold at FF. Release 1.4's layout,
# where no scan_out bit depends on scan_en, must fail the same report.
MT_ENABLE = $(MT_BUILD)/enable

.PHONY: metal15-enable-timing

metal15-enable-timing: $(MT_BUILD)/final.odb $(MT_BUILD)/final.spef $(SP_BUILD)/final.odb $(SP_BUILD)/final.spef
	@mkdir -p $(MT_ENABLE)
	@for corner in SS FF; do \
	  echo "scan enable timing: release 1.5 at $$corner, log in $(MT_ENABLE)/$$corner.log"; \
	  FLOW_CONFIG=$(MT_CONFIG) RESULTS=$(MT_BUILD) ENABLE_CORNER=$$corner ENABLE_OUT=$(MT_ENABLE)/$$corner.txt \
	    PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) scripts/scan_enable_timing.tcl > $(MT_ENABLE)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep "^scan enable timing: \(PASS\|FAIL\)" $(MT_ENABLE)/$$corner.log || { echo "scan enable timing: no verdict"; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@echo "scan enable timing: release 1.4 at SS, expected to fail"
	@FLOW_CONFIG=$(SP_FLOW)/config.tcl RESULTS=$(SP_BUILD) ENABLE_CORNER=SS ENABLE_OUT=$(MT_ENABLE)/release14_SS.txt \
	  PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) scripts/scan_enable_timing.tcl > $(MT_ENABLE)/release14_SS.log 2>&1; \
	  status=$$?; \
	  grep "^scan enable timing: FAIL, 0 of 32" $(MT_ENABLE)/release14_SS.log \
	    && [ $$status -ne 0 ] && echo "scan enable timing: expected failure seen on release 1.4" \
	    || { echo "scan enable timing: FAIL, release 1.4's layout was not refused"; exit 1; }

# Chain walkers against a gate that scan_en does not drive
# On a copy of the final layout and netlist where one chain's spare gate
# keeps its second input on the tie cell, the floorplan and scan check, the
# views' chain listing and the scan shift run must each fail on that chain.
.PHONY: metal15-walkers-fault metal15-spares

metal15-walkers-fault: $(MT_BUILD)/final.def $(MT_BUILD)/final.v $(MT_BUILD)/scan_chains.txt 1250lp-src
	@mkdir -p $(MT_LOGS)
	python3 tests/faults/spare_tied_enable.py $(MT_BUILD) --pnr "$(MT_OPENROAD)" --models $(MT_SRC)/tb/models \
	  --work build/faults/$(MT)/spare_tied_enable --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 \
	  | tee $(MT_LOGS)/spare_tied_enable.log

# Spare cells by kind and cluster, used and left
metal15-spares: $(MT_BUILD)/final.def
	@mkdir -p $(MT_LOGS)
	python3 scripts/spare_list.py $(MT_BUILD)/final.def 2>&1 | tee $(MT_LOGS)/spares.log
