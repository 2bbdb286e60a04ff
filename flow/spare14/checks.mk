# Own checks of release 1.4

SP_CONFIG = $(SP_FLOW)/config.tcl
SP_RTL = $(LP_RTL)
SP_OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
LOOP_REGISTERS = u_acs.pm_q*

.PHONY: spare14-check-place spare14-gate-share spare14-vt-share spare14-utilization spare14-scan-shift spare14-reset-x spare14-equiv \
  spare14-loop-report spare14-port-slacks spare14-checks

# Floorplan and scan targets
# The die and core are release 1.0's, so the outline is held to frozen_die,
# and the starting utilization is printed as the area cost of the netlist.
# The first placement (release 1.3's), the spare stage's layout and the
# final one are all checked before the target fails.
spare14-check-place: $(SP_BUILD)/dplace.def $(SP_BUILD)/spares.def $(SP_BUILD)/final.def $(SP_BUILD)/scan_chains.txt
	@mkdir -p $(SP_LOGS)
	@status=0; \
	for stage in dplace spares final; do \
	  echo "check-place: $$stage.def of release 1.4"; \
	  FLOW_CONFIG=$(SP_CONFIG) OUTLINE=frozen SCAN_CHAINS=$(SP_BUILD)/scan_chains.txt RESULTS=$(SP_BUILD) \
	    DEF=$(SP_BUILD)/$$stage.def $(SP_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(SP_LOGS)/check_place_$$stage.log || status=1; \
	done; \
	exit $$status

# Clock gates, threshold flavors and utilization of the final layout
# Release 1.4 adds no register on a clock, so release 1.0's list of ungated
# registers holds. The spare flip-flops, whose clocks are tied low, are left
# out and counted, and the check must still fail on a copy with one spare
# flip-flop's clock on a live clock net.
spare14-gate-share: $(SP_BUILD)/final.def
	@mkdir -p $(SP_LOGS)
	DEF=$(SP_BUILD)/final.def UNGATED=scripts/ungated_registers.tsv $(SP_OPENROAD) scripts/gate_share.tcl 2>&1 \
	  | tee $(SP_LOGS)/gate_share.log
	python3 tests/faults/spare_on_clock.py --def $(SP_BUILD)/final.def --pnr "$(SP_OPENROAD)" \
	  --work build/faults/$(SP)/spare_on_clock 2>&1 | tee $(SP_LOGS)/spare_on_clock.log

spare14-vt-share: $(SP_BUILD)/final.def
	@mkdir -p $(SP_LOGS)
	DEF=$(SP_BUILD)/final.def CONE='$(LOOP_REGISTERS)' $(SP_OPENROAD) scripts/vt_share.tcl 2>&1 \
	  | tee $(SP_LOGS)/vt_share.log

spare14-utilization: $(SP_BUILD)/dplace.def $(SP_BUILD)/final.def
	@mkdir -p $(SP_LOGS)
	FLOW_CONFIG=$(SP_CONFIG) RESULTS=$(SP_BUILD) DEFS="$(SP_BUILD)/dplace.def $(SP_BUILD)/final.def" \
	  $(SP_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(SP_LOGS)/utilization.log

# Scan shift through every chain
# The SRAM models are the patched copy's. Release 1.4 has no listed miss, so
# any failure stops make, and the run also counts the macro clock pulses
# while scan_en is high, which must be none. A write enable that shift
# leaves ungated can no longer reach a macro whose clock is stopped, so the
# planted fault here takes one macro's chip enable past scan_en, into both
# the macro and its clock gate, and the same check must then fail.
SP_SCAN_WORK = build/scan/$(SP)

spare14-scan-shift: $(SP_BUILD)/final.v $(SP_BUILD)/scan_chains.txt 1250lp-src
	@mkdir -p $(SP_SCAN_WORK)
	python3 scripts/scan_shift.py $(SP_BUILD) --netlist $(SP_BUILD)/final.v --models $(SP_SRC)/tb/models \
	  --work $(SP_SCAN_WORK) --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" --macro-clocks 2>&1 | tee $(SP_SCAN_WORK)/scan_shift.log
	python3 tests/faults/ungated_chip_enable.py --netlist $(SP_BUILD)/final.v --models $(SP_SRC)/tb/models \
	  --work build/faults/$(SP)/ungated_chip_enable --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 \
	  | tee $(SP_SCAN_WORK)/ungated_chip_enable.log

# Four-state reset runs at 800 ps
# The patched RTL and the final netlist run the reset bench with clk at
# 0.8 ns. On the netlist scan_out is the last register of each chain, and
# several of those hold data that no reset clears, so that run fails on
# scan_out alone, as release 1.3's does. That miss is listed as
# reset_x_netlist_scan_out, and the classifier stops make on any other
# unknown output.
SP_RESET_X = build/resetx/$(SP)
SP_RESET_X_RUN = "--seed 1 +period_ns=0.8"

spare14-reset-x: $(SP_BUILD)/final.v 1250lp-src
	@mkdir -p $(SP_RESET_X)
	@{ ls $(SP_SRC)/tb/models/*.sv; printf '%s\n' $(SP_RTL) $(SP_SRC)/tb/reset_x_tb.sv; } > $(SP_RESET_X)/files.f
	$(SIM_TOOL) $(RESET_X_OPTIONS) $(SP_RESET_X)/files.f --seed 1 +period_ns=0.8 2>&1 | tee $(SP_RESET_X)/reset_x_rtl.log
	@grep -q "^reset_x PASS" $(SP_RESET_X)/reset_x_rtl.log
	@grep -q "clk period 0.800 ns" $(SP_RESET_X)/reset_x_rtl.log
	python3 scripts/gate_bench.py --netlist $(SP_BUILD)/final.v --models $(SP_SRC)/tb/models --bench $(SP_SRC)/tb/reset_x_tb.sv \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --work $(SP_RESET_X)/final --verdict reset_x \
	  --sim "$(SIM_TOOL) $(RESET_X_NETLIST_OPTIONS)" $(SP_RESET_X_RUN) 2>&1 | tee $(SP_RESET_X)/reset_x_final.log; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q "clk period 0.800 ns" $(SP_RESET_X)/final/run0.log || { echo "reset run on the netlist: FAIL, not run at 0.8 ns"; exit 1; }; \
	  [ $$status -eq 0 ] || python3 scripts/reset_x_listed.py $(SP_RESET_X)/final/run0.log

# Proof against the patched RTL
# Release 1.4's final netlist is proved with release 1.3's synthesis stages
# as hints, since its netlist from synthesis is release 1.3's.
spare14-equiv: $(SP_BUILD)/final.v $(LP_BUILD)/synth.v 1250lp-src
	@mkdir -p $(SP_LOGS)
	DESIGN_JSON=$(SP_SRC)/design.json $(EQUIV_RUN) -n $(N_DEFAULT) -o build/equiv/$(SP) $(LP_BUILD) $(CURDIR)/$(SP_BUILD)/final.v \
	  2>&1 | tee $(SP_LOGS)/equiv.log

# Path metric loop report at 800 ps
spare14-loop-report: $(SP_BUILD)/final.def $(SP_BUILD)/final.spef
	@mkdir -p $(SP_LOGS)
	THREADS=$(THREADS) LOOP_SDC=$(SP_SDC) LOOP_TARGET=spare14-loop-report scripts/loop_report.sh $(SP_BUILD) $(SP_BUILD)/loop doc/loop_report_1.4.rst \
	  2>&1 | tee $(SP_LOGS)/loop_report.log

# Stream port slacks by endpoint
# Setup at SS and hold at FF, on the first placement with ideal clocks and
# on the final layout with its extracted wires. The tables are written to
# port_slacks in the build folder.
spare14-port-slacks: $(SP_BUILD)/dplace.odb $(SP_BUILD)/final.odb $(SP_BUILD)/final.spef
	@mkdir -p $(SP_LOGS)
	PNR_SETUP=$(PNR_SETUP) python3 scripts/stream_slacks.py --timer "$(PNR_RUN)" --results $(SP_BUILD) --sdc $(SP_SDC) \
	  --work $(SP_BUILD)/port_slacks 2>&1 | tee $(SP_LOGS)/port_slacks.log

spare14-checks: spare14-check-place spare14-gate-share spare14-vt-share spare14-utilization spare14-scan-shift spare14-reset-x spare14-equiv \
  spare14-loop-report spare14-port-slacks spare14-macro-timing spare14-macro-clocks spare14-spares

# DRC draws on release 1.4's layout
# Each seed draws another sample of the die's windows; the coverage script
# maps the windows that every draw so far has clipped.
SP_DRC_SEEDS ?= 1 2 3 4
SP_DRC_DRAWS = $(foreach seed,$(SP_DRC_SEEDS),build/signoff/spare14_drc_seed$(seed)/report.json)

.PHONY: spare14-drc-draws spare14-drc-windows

spare14-drc-draws: $(SP_DRC_DRAWS)

build/signoff/spare14_drc_seed%/report.json: $(SP_BUILD)/final.gds $(SP_BUILD)/final.def
	signoff run signoff/$(SP).toml --only drc --seed $* -j 3 --out build/signoff/spare14_drc_seed$*

spare14-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(SP_BUILD)/final.def $(wildcard build/signoff/$(SP)) \
	  $(sort $(wildcard build/signoff/spare14_drc_seed*)) 2>&1 | tee $(SP_LOGS)/drc_windows.log

# Macro clocks and paths
# The macro clock pin arrival against the register mean, and the slack of
# the macro read paths, the macro input paths and the gate enables, at SS
# for setup and at FF for hold. The placed layout is read after the clock
# tree stage with placement wires, the final one with its extracted wires.
SP_MACRO_TIMING = $(SP_BUILD)/macro_timing

.PHONY: spare14-macro-timing

spare14-macro-timing: $(SP_BUILD)/cts.odb $(SP_BUILD)/final.odb $(SP_BUILD)/final.spef
	@mkdir -p $(SP_MACRO_TIMING)
	@status=0; \
	for stage in cts final; do \
	  for corner in SS FF; do \
	    echo "macro timing: $$stage.odb at $$corner, log in $(SP_MACRO_TIMING)/$${stage}_$$corner.log"; \
	    FLOW_CONFIG=$(SP_CONFIG) RESULTS=$(SP_BUILD) MACRO_STAGE=$$stage MACRO_CORNER=$$corner \
	      MACRO_OUT=$(SP_MACRO_TIMING)/$${stage}_$$corner.txt PNR_SETUP=$(PNR_SETUP) \
	      $(PNR_RUN) scripts/macro_timing.tcl > $(SP_MACRO_TIMING)/$${stage}_$$corner.log 2>&1 || status=1; \
	    grep "^macro timing: \(.*FAIL\|.*PASS\|final\|cts\)" $(SP_MACRO_TIMING)/$${stage}_$$corner.log || status=1; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "macro timing: PASS" || { echo "macro timing: FAIL"; exit 1; }

# Macro clock pulses against requests
# The workload run on the final netlist, with a watch beside the locked
# bench that counts each macro's clock pulses against its masked requests.
# The same check must then fail on a copy with one weight bank's gate
# enable tied high, which no port and no bench run can see.
SP_MACRO_CLOCKS = build/macro_clocks/$(SP)
SP_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: spare14-macro-clocks

spare14-macro-clocks: $(SP_BUILD)/final.v 1250lp-src
	@mkdir -p $(SP_MACRO_CLOCKS)
	python3 scripts/macro_clocks.py --netlist $(SP_BUILD)/final.v --models $(SP_SRC)/tb/models \
	  --bench $(SP_SRC)/tb/tellurite_det_tb.sv --cells $(SP_CELL_MODELS) --work $(SP_MACRO_CLOCKS)/final \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(SP_MACRO_CLOCKS)/macro_clocks.log
	python3 tests/faults/macro_gate_stuck_open.py --netlist $(SP_BUILD)/final.v --models $(SP_SRC)/tb/models \
	  --bench $(SP_SRC)/tb/tellurite_det_tb.sv --cells $(SP_CELL_MODELS) --work build/faults/$(SP)/macro_gate_stuck_open \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(SP_MACRO_CLOCKS)/macro_gate_stuck_open.log

# Spare cells by kind and cluster
.PHONY: spare14-spares

spare14-spares: $(SP_BUILD)/final.def
	@mkdir -p $(SP_LOGS)
	python3 scripts/spare_list.py $(SP_BUILD)/final.def 2>&1 | tee $(SP_LOGS)/spares.log
