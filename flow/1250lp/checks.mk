# Own checks of release 1.3

LP_CONFIG = $(LP_FLOW)/config.tcl
LP_OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
LOOP_REGISTERS = u_acs.pm_q*

.PHONY: 1250lp-check-place 1250lp-gate-share 1250lp-vt-share 1250lp-utilization 1250lp-scan-shift 1250lp-reset-x 1250lp-equiv \
  1250lp-loop-report 1250lp-port-slacks 1250lp-checks

# Floorplan and scan targets
# The die and core are release 1.0's, so the outline is held to frozen_die,
# and the starting utilization is printed as the area cost of the netlist.
# Both layouts are checked before the target fails.
1250lp-check-place: $(LP_BUILD)/dplace.def $(LP_BUILD)/final.def $(LP_BUILD)/scan_chains.txt
	@mkdir -p $(LP_LOGS)
	@status=0; \
	for stage in dplace final; do \
	  echo "check-place: $$stage.def of release 1.3"; \
	  FLOW_CONFIG=$(LP_CONFIG) OUTLINE=frozen SCAN_CHAINS=$(LP_BUILD)/scan_chains.txt RESULTS=$(LP_BUILD) \
	    DEF=$(LP_BUILD)/$$stage.def $(LP_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LP_LOGS)/check_place_$$stage.log || status=1; \
	done; \
	exit $$status

# Clock gates, threshold flavors and utilization of the final layout
# Release 1.3 adds gates in front of the macros and no register, so release
# 1.0's list of ungated registers holds.
1250lp-gate-share: $(LP_BUILD)/final.def
	@mkdir -p $(LP_LOGS)
	DEF=$(LP_BUILD)/final.def UNGATED=scripts/ungated_registers.tsv $(LP_OPENROAD) scripts/gate_share.tcl 2>&1 \
	  | tee $(LP_LOGS)/gate_share.log

1250lp-vt-share: $(LP_BUILD)/final.def
	@mkdir -p $(LP_LOGS)
	DEF=$(LP_BUILD)/final.def CONE='$(LOOP_REGISTERS)' $(LP_OPENROAD) scripts/vt_share.tcl 2>&1 \
	  | tee $(LP_LOGS)/vt_share.log

1250lp-utilization: $(LP_BUILD)/dplace.def $(LP_BUILD)/final.def
	@mkdir -p $(LP_LOGS)
	FLOW_CONFIG=$(LP_CONFIG) RESULTS=$(LP_BUILD) DEFS="$(LP_BUILD)/dplace.def $(LP_BUILD)/final.def" \
	  $(LP_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(LP_LOGS)/utilization.log

# Scan shift through every chain
# The SRAM models are the patched copy's. Release 1.3 has no listed miss, so
# any failure stops make, and the run also counts the macro clock pulses
# while scan_en is high, which must be none. A write enable that shift
# leaves ungated can no longer reach a macro whose clock is stopped, so the
# planted fault here takes one macro's chip enable past scan_en, into both
# the macro and its clock gate, and the same check must then fail.
LP_SCAN_WORK = build/scan/$(LP)

1250lp-scan-shift: $(LP_BUILD)/final.v $(LP_BUILD)/scan_chains.txt 1250lp-src
	@mkdir -p $(LP_SCAN_WORK)
	python3 scripts/scan_shift.py $(LP_BUILD) --netlist $(LP_BUILD)/final.v --models $(LP_SRC)/tb/models \
	  --work $(LP_SCAN_WORK) --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" --macro-clocks 2>&1 | tee $(LP_SCAN_WORK)/scan_shift.log
	python3 tests/faults/ungated_chip_enable.py --netlist $(LP_BUILD)/final.v --models $(LP_SRC)/tb/models \
	  --work build/faults/$(LP)/ungated_chip_enable --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 \
	  | tee $(LP_SCAN_WORK)/ungated_chip_enable.log

# Four-state reset runs at 800 ps
# The patched RTL and the final netlist run the reset bench with clk at
# 0.8 ns. On the netlist scan_out is the last register of each chain, and
# several of those hold data that no reset clears, so that run fails on
# scan_out alone, as release 1.2's does. That miss is listed as
# reset_x_netlist_scan_out, and the classifier stops make on any other
# unknown output.
LP_RESET_X = build/resetx/$(LP)
LP_RESET_X_RUN = "--seed 1 +period_ns=0.8"

1250lp-reset-x: $(LP_BUILD)/final.v 1250lp-src
	@mkdir -p $(LP_RESET_X)
	@{ ls $(LP_SRC)/tb/models/*.sv; printf '%s\n' $(LP_RTL) $(LP_SRC)/tb/reset_x_tb.sv; } > $(LP_RESET_X)/files.f
	$(SIM_TOOL) $(RESET_X_OPTIONS) $(LP_RESET_X)/files.f --seed 1 +period_ns=0.8 2>&1 | tee $(LP_RESET_X)/reset_x_rtl.log
	@grep -q "^reset_x PASS" $(LP_RESET_X)/reset_x_rtl.log
	@grep -q "clk period 0.800 ns" $(LP_RESET_X)/reset_x_rtl.log
	python3 scripts/gate_bench.py --netlist $(LP_BUILD)/final.v --models $(LP_SRC)/tb/models --bench $(LP_SRC)/tb/reset_x_tb.sv \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --work $(LP_RESET_X)/final --verdict reset_x \
	  --sim "$(SIM_TOOL) $(RESET_X_NETLIST_OPTIONS)" $(LP_RESET_X_RUN) 2>&1 | tee $(LP_RESET_X)/reset_x_final.log; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q "clk period 0.800 ns" $(LP_RESET_X)/final/run0.log || { echo "reset run on the netlist: FAIL, not run at 0.8 ns"; exit 1; }; \
	  [ $$status -eq 0 ] || python3 scripts/reset_x_listed.py $(LP_RESET_X)/final/run0.log

# Proofs against the patched RTL
# The final netlist and the synthesized one are proved with release 1.3's
# own synthesis stages as hints.
1250lp-equiv: $(LP_BUILD)/final.v $(LP_BUILD)/synth.v 1250lp-src
	@mkdir -p $(LP_LOGS)
	DESIGN_JSON=$(LP_SRC)/design.json $(EQUIV_RUN) -n $(N_DEFAULT) -o build/equiv/$(LP) $(LP_BUILD) final.v synth.v \
	  2>&1 | tee $(LP_LOGS)/equiv.log

# Path metric loop report at 800 ps
1250lp-loop-report: $(LP_BUILD)/final.def $(LP_BUILD)/final.spef
	@mkdir -p $(LP_LOGS)
	THREADS=$(THREADS) LOOP_SDC=$(LP_SDC) LOOP_TARGET=1250lp-loop-report scripts/loop_report.sh $(LP_BUILD) $(LP_BUILD)/loop doc/loop_report_1.3.rst \
	  2>&1 | tee $(LP_LOGS)/loop_report.log

# Stream port slacks by endpoint
# Setup at SS and hold at FF, on the first placement with ideal clocks and
# on the final layout with its extracted wires. The tables are written to
# port_slacks in the build folder.
1250lp-port-slacks: $(LP_BUILD)/dplace.odb $(LP_BUILD)/final.odb $(LP_BUILD)/final.spef
	@mkdir -p $(LP_LOGS)
	PNR_SETUP=$(PNR_SETUP) python3 scripts/stream_slacks.py --timer "$(PNR_RUN)" --results $(LP_BUILD) --sdc $(LP_SDC) \
	  --work $(LP_BUILD)/port_slacks 2>&1 | tee $(LP_LOGS)/port_slacks.log

1250lp-checks: 1250lp-check-place 1250lp-gate-share 1250lp-vt-share 1250lp-utilization 1250lp-scan-shift 1250lp-reset-x 1250lp-equiv \
  1250lp-loop-report 1250lp-port-slacks 1250lp-macro-timing 1250lp-macro-clocks

# DRC draws on release 1.3's layout
# Each seed draws another sample of the die's windows; the coverage script
# maps the windows that every draw so far has clipped.
LP_DRC_SEEDS ?= 1 2 3 4
LP_DRC_DRAWS = $(foreach seed,$(LP_DRC_SEEDS),build/signoff/1250lp_drc_seed$(seed)/report.json)

.PHONY: 1250lp-drc-draws 1250lp-drc-windows

1250lp-drc-draws: $(LP_DRC_DRAWS)

build/signoff/1250lp_drc_seed%/report.json: $(LP_BUILD)/final.gds $(LP_BUILD)/final.def
	signoff run signoff/$(LP).toml --only drc --seed $* -j 3 --out build/signoff/1250lp_drc_seed$*

1250lp-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(LP_BUILD)/final.def $(wildcard build/signoff/$(LP)) \
	  $(sort $(wildcard build/signoff/1250lp_drc_seed*)) 2>&1 | tee $(LP_LOGS)/drc_windows.log

# Macro clocks and paths
# The macro clock pin arrival against the register mean, and the slack of
# the macro read paths, the macro input paths and the gate enables, at SS
# for setup and at FF for hold. The placed layout is read after the clock
# tree stage with placement wires, the final one with its extracted wires.
LP_MACRO_TIMING = $(LP_BUILD)/macro_timing

.PHONY: 1250lp-macro-timing

1250lp-macro-timing: $(LP_BUILD)/cts.odb $(LP_BUILD)/final.odb $(LP_BUILD)/final.spef
	@mkdir -p $(LP_MACRO_TIMING)
	@status=0; \
	for stage in cts final; do \
	  for corner in SS FF; do \
	    echo "macro timing: $$stage.odb at $$corner, log in $(LP_MACRO_TIMING)/$${stage}_$$corner.log"; \
	    FLOW_CONFIG=$(LP_CONFIG) RESULTS=$(LP_BUILD) MACRO_STAGE=$$stage MACRO_CORNER=$$corner \
	      MACRO_OUT=$(LP_MACRO_TIMING)/$${stage}_$$corner.txt PNR_SETUP=$(PNR_SETUP) \
	      $(PNR_RUN) scripts/macro_timing.tcl > $(LP_MACRO_TIMING)/$${stage}_$$corner.log 2>&1 || status=1; \
	    grep "^macro timing: \(.*FAIL\|.*PASS\|final\|cts\)" $(LP_MACRO_TIMING)/$${stage}_$$corner.log || status=1; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "macro timing: PASS" || { echo "macro timing: FAIL"; exit 1; }

# Macro clock pulses against requests
# The workload run on the final netlist, with a watch beside the locked
# bench that counts each macro's clock pulses against its masked requests.
# The same check must then fail on a copy with one weight bank's gate
# enable tied high, which no port and no bench run can see.
LP_MACRO_CLOCKS = build/macro_clocks/$(LP)
LP_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: 1250lp-macro-clocks

1250lp-macro-clocks: $(LP_BUILD)/final.v 1250lp-src
	@mkdir -p $(LP_MACRO_CLOCKS)
	python3 scripts/macro_clocks.py --netlist $(LP_BUILD)/final.v --models $(LP_SRC)/tb/models \
	  --bench $(LP_SRC)/tb/tellurite_det_tb.sv --cells $(LP_CELL_MODELS) --work $(LP_MACRO_CLOCKS)/final \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(LP_MACRO_CLOCKS)/macro_clocks.log
	python3 tests/faults/macro_gate_stuck_open.py --netlist $(LP_BUILD)/final.v --models $(LP_SRC)/tb/models \
	  --bench $(LP_SRC)/tb/tellurite_det_tb.sv --cells $(LP_CELL_MODELS) --work build/faults/$(LP)/macro_gate_stuck_open \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(LP_MACRO_CLOCKS)/macro_gate_stuck_open.log
