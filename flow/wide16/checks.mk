# Own checks of release 1.6

WD_CONFIG = $(WD_FLOW)/config.tcl
WD_OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
LOOP_REGISTERS = u_acs.pm_q*

.PHONY: wide16-check-place wide16-gate-share wide16-vt-share wide16-utilization wide16-scan-shift wide16-reset-x wide16-equiv \
  wide16-loop-report wide16-port-slacks wide16-macro-timing wide16-macro-clocks wide16-enable-timing wide16-spares \
  wide16-check-faults wide16-checks

# Floorplan and scan targets
# The die must be the largest 2:1 rectangle on the grid within the slot, and
# the pins in release 1.0's order on the new edges. From the clock tree on,
# every chain must end in its scan_en gate. The first placement, the clock
# tree database, the spare stage's layout and the final one are all checked
# before the target fails.
wide16-check-place: $(WD_BUILD)/dplace.def $(WD_BUILD)/cts.def $(WD_BUILD)/spares.def $(WD_BUILD)/final.def \
  $(WD_BUILD)/scan_chains.txt
	@mkdir -p $(WD_LOGS)
	@status=0; \
	for stage in dplace cts spares final; do \
	  gate=$$([ $$stage = dplace ] && echo 0 || echo 1); \
	  echo "check-place: $$stage.def of release 1.6"; \
	  FLOW_CONFIG=$(WD_CONFIG) OUTLINE=slot REQUIRE_SCAN_OUT_GATE=$$gate SCAN_CHAINS=$(WD_BUILD)/scan_chains.txt \
	    RESULTS=$(WD_BUILD) DEF=$(WD_BUILD)/$$stage.def $(WD_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(WD_LOGS)/check_place_$$stage.log || status=1; \
	done; \
	exit $$status

# The same check on damaged copies
# Two in_* pins swapped must fail the pin order, and one chain without its
# scan_en gate must fail the chains.
wide16-check-faults: $(WD_BUILD)/final.def $(WD_BUILD)/scan_chains.txt
	@mkdir -p $(WD_LOGS)
	python3 tests/faults/pin_swap.py --def $(WD_BUILD)/final.def --pnr "$(WD_OPENROAD)" --work build/faults/$(WD)/pin_swap \
	  --flow-config $(WD_CONFIG) --results $(WD_BUILD) --scan-chains $(WD_BUILD)/scan_chains.txt 2>&1 | tee $(WD_LOGS)/pin_swap.log
	python3 tests/faults/scan_out_gate_missing.py --def $(WD_BUILD)/final.def --pnr "$(WD_OPENROAD)" \
	  --work build/faults/$(WD)/scan_out_gate_missing --flow-config $(WD_CONFIG) --results $(WD_BUILD) \
	  --scan-chains $(WD_BUILD)/scan_chains.txt 2>&1 \
	  | tee $(WD_LOGS)/scan_out_gate_missing.log

# Clock gates, threshold flavors and utilization of the final layout
# Release 1.6 adds no register on a clock, so release 1.0's list of ungated
# registers holds. The spare flip-flops, whose clocks are tied low, are left
# out and counted.
wide16-gate-share: $(WD_BUILD)/final.def
	@mkdir -p $(WD_LOGS)
	DEF=$(WD_BUILD)/final.def UNGATED=scripts/ungated_registers.tsv $(WD_OPENROAD) scripts/gate_share.tcl 2>&1 \
	  | tee $(WD_LOGS)/gate_share.log

wide16-vt-share: $(WD_BUILD)/final.def
	@mkdir -p $(WD_LOGS)
	DEF=$(WD_BUILD)/final.def CONE='$(LOOP_REGISTERS)' $(WD_OPENROAD) scripts/vt_share.tcl 2>&1 \
	  | tee $(WD_LOGS)/vt_share.log

wide16-utilization: $(WD_BUILD)/dplace.def $(WD_BUILD)/cts.def $(WD_BUILD)/spares.def $(WD_BUILD)/final.def
	@mkdir -p $(WD_LOGS)
	FLOW_CONFIG=$(WD_CONFIG) RESULTS=$(WD_BUILD) DEFS="$(WD_BUILD)/dplace.def $(WD_BUILD)/cts.def $(WD_BUILD)/spares.def $(WD_BUILD)/final.def" \
	  $(WD_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(WD_LOGS)/utilization.log

# Scan shift through every chain
# As for release 1.5: no listed miss, no macro clock pulse while scan_en is
# high, and the planted chip enable fault must fail the same run.
WD_SCAN_WORK = build/scan/$(WD)

wide16-scan-shift: $(WD_BUILD)/final.v $(WD_BUILD)/scan_chains.txt 1250lp-src
	@mkdir -p $(WD_SCAN_WORK)
	python3 scripts/scan_shift.py $(WD_BUILD) --netlist $(WD_BUILD)/final.v --models $(WD_SRC)/tb/models \
	  --work $(WD_SCAN_WORK) --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" --macro-clocks 2>&1 | tee $(WD_SCAN_WORK)/scan_shift.log
	python3 tests/faults/ungated_chip_enable.py --netlist $(WD_BUILD)/final.v --models $(WD_SRC)/tb/models \
	  --work build/faults/$(WD)/ungated_chip_enable --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 \
	  | tee $(WD_SCAN_WORK)/ungated_chip_enable.log

# Four-state reset runs at 800 ps
# The patched RTL and the final netlist run the reset bench with clk at
# 0.8 ns. scan_out is low while scan_en is, so the netlist run must find
# every output known, scan_out included, and no miss is listed.
WD_RESET_X = build/resetx/$(WD)
WD_RESET_X_RUN = "--seed 1 +period_ns=0.8"

wide16-reset-x: $(WD_BUILD)/final.v 1250lp-src
	@mkdir -p $(WD_RESET_X)
	@{ ls $(WD_SRC)/tb/models/*.sv; printf '%s\n' $(WD_RTL) $(WD_SRC)/tb/reset_x_tb.sv; } > $(WD_RESET_X)/files.f
	$(SIM_TOOL) $(RESET_X_OPTIONS) $(WD_RESET_X)/files.f --seed 1 +period_ns=0.8 2>&1 | tee $(WD_RESET_X)/reset_x_rtl.log
	@grep -q "^reset_x PASS" $(WD_RESET_X)/reset_x_rtl.log
	@grep -q "clk period 0.800 ns" $(WD_RESET_X)/reset_x_rtl.log
	python3 scripts/gate_bench.py --netlist $(WD_BUILD)/final.v --models $(WD_SRC)/tb/models --bench $(WD_SRC)/tb/reset_x_tb.sv \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --work $(WD_RESET_X)/final --verdict reset_x \
	  --sim "$(SIM_TOOL) $(RESET_X_NETLIST_OPTIONS)" $(WD_RESET_X_RUN) 2>&1 | tee $(WD_RESET_X)/reset_x_final.log; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q "clk period 0.800 ns" $(WD_RESET_X)/final/run0.log || { echo "reset run on the netlist: FAIL, not run at 0.8 ns"; exit 1; }; \
	  exit $$status

# Proof against the patched RTL
# Release 1.6's own synthesis stages are the hints. The scan outputs are
# compared with the RTL's constant low, which the output gates give in the
# functional mode.
wide16-equiv: $(WD_BUILD)/final.v $(WD_BUILD)/synth.v 1250lp-src
	@mkdir -p $(WD_LOGS)
	DESIGN_JSON=$(WD_SRC)/design.json $(EQUIV_RUN) $(EQUIV_SCAN_OUT) -n $(N_DEFAULT) -o build/equiv/$(WD) $(WD_BUILD) \
	  $(CURDIR)/$(WD_BUILD)/final.v \
	  2>&1 | tee $(WD_LOGS)/equiv.log

# Path metric loop report at 800 ps
wide16-loop-report: $(WD_BUILD)/final.def $(WD_BUILD)/final.spef
	@mkdir -p $(WD_LOGS)
	THREADS=$(THREADS) LOOP_SDC=$(WD_SDC) LOOP_TARGET=wide16-loop-report scripts/loop_report.sh $(WD_BUILD) $(WD_BUILD)/loop doc/loop_report_1.6.rst \
	  2>&1 | tee $(WD_LOGS)/loop_report.log

# Stream port slacks by endpoint
# Setup at SS and hold at FF, on the first placement with ideal clocks and
# on the final layout with its extracted wires.
wide16-port-slacks: $(WD_BUILD)/dplace.odb $(WD_BUILD)/final.odb $(WD_BUILD)/final.spef
	@mkdir -p $(WD_LOGS)
	PNR_SETUP=$(PNR_SETUP) python3 scripts/stream_slacks.py --timer "$(PNR_RUN)" --results $(WD_BUILD) --sdc $(WD_SDC) \
	  --work $(WD_BUILD)/port_slacks 2>&1 | tee $(WD_LOGS)/port_slacks.log

# Macro clocks and paths
# As for release 1.4, with the weight copy path from the banks' read
# registers to the weight registers of both layers, on the clock tree
# database with placement wires and on the final layout.
WD_MACRO_TIMING = $(WD_BUILD)/macro_timing

wide16-macro-timing: $(WD_BUILD)/cts.odb $(WD_BUILD)/final.odb $(WD_BUILD)/final.spef
	@mkdir -p $(WD_MACRO_TIMING)
	@status=0; \
	for stage in cts final; do \
	  for corner in SS FF; do \
	    echo "macro timing: $$stage.odb at $$corner, log in $(WD_MACRO_TIMING)/$${stage}_$$corner.log"; \
	    FLOW_CONFIG=$(WD_CONFIG) RESULTS=$(WD_BUILD) MACRO_STAGE=$$stage MACRO_CORNER=$$corner \
	      MACRO_OUT=$(WD_MACRO_TIMING)/$${stage}_$$corner.txt PNR_SETUP=$(PNR_SETUP) \
	      $(PNR_RUN) scripts/macro_timing.tcl > $(WD_MACRO_TIMING)/$${stage}_$$corner.log 2>&1 || status=1; \
	    grep "^macro timing: \(.*FAIL\|.*PASS\|final\|cts\)" $(WD_MACRO_TIMING)/$${stage}_$$corner.log || status=1; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "macro timing: PASS" || { echo "macro timing: FAIL"; exit 1; }

# Macro clock pulses against requests
# The workload run on the final netlist with the watch beside the locked
# bench, and the stuck-open gate fault that must fail it.
WD_MACRO_CLOCKS = build/macro_clocks/$(WD)
WD_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

wide16-macro-clocks: $(WD_BUILD)/final.v 1250lp-src
	@mkdir -p $(WD_MACRO_CLOCKS)
	python3 scripts/macro_clocks.py --netlist $(WD_BUILD)/final.v --models $(WD_SRC)/tb/models \
	  --bench $(WD_SRC)/tb/tellurite_det_tb.sv --cells $(WD_CELL_MODELS) --work $(WD_MACRO_CLOCKS)/final \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(WD_MACRO_CLOCKS)/macro_clocks.log
	python3 tests/faults/macro_gate_stuck_open.py --netlist $(WD_BUILD)/final.v --models $(WD_SRC)/tb/models \
	  --bench $(WD_SRC)/tb/tellurite_det_tb.sv --cells $(WD_CELL_MODELS) --work build/faults/$(WD)/macro_gate_stuck_open \
	  --sim "$(SIM_TOOL) $(MACRO_CLOCKS_SIM_OPTIONS)" 2>&1 | tee $(WD_MACRO_CLOCKS)/macro_gate_stuck_open.log

# Scan enable through the output gates
# The sign-off holds scan_en constant in both modes, so its rise after
# capture, through its tree and the output gate to each scan_out bit, is
# timed here without the case analysis, with 2 ns on each side.
WD_ENABLE = $(WD_BUILD)/enable

wide16-enable-timing: $(WD_BUILD)/final.odb $(WD_BUILD)/final.spef
	@mkdir -p $(WD_ENABLE)
	@for corner in SS FF; do \
	  echo "scan enable timing: release 1.6 at $$corner, log in $(WD_ENABLE)/$$corner.log"; \
	  FLOW_CONFIG=$(WD_CONFIG) RESULTS=$(WD_BUILD) ENABLE_CORNER=$$corner ENABLE_OUT=$(WD_ENABLE)/$$corner.txt \
	    PNR_SETUP=$(PNR_SETUP) $(PNR_RUN) scripts/scan_enable_timing.tcl > $(WD_ENABLE)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep "^scan enable timing: \(PASS\|FAIL\)" $(WD_ENABLE)/$$corner.log || { echo "scan enable timing: no verdict"; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Spare cells by kind and cluster
wide16-spares: $(WD_BUILD)/final.def
	@mkdir -p $(WD_LOGS)
	python3 scripts/spare_list.py $(WD_BUILD)/final.def 2>&1 | tee $(WD_LOGS)/spare_list.log

wide16-checks: wide16-check-place wide16-check-faults wide16-gate-share wide16-vt-share wide16-utilization wide16-scan-shift \
  wide16-reset-x wide16-equiv wide16-loop-report wide16-port-slacks wide16-macro-timing wide16-macro-clocks \
  wide16-enable-timing wide16-spares wide16-lef-pins-fault

# DRC draws on release 1.6's layout
WD_DRC_SEEDS ?= 1 2 3 4
WD_DRC_DRAWS = $(foreach seed,$(WD_DRC_SEEDS),build/signoff/wide16_drc_seed$(seed)/report.json)

.PHONY: wide16-drc-draws wide16-drc-windows

wide16-drc-draws: $(WD_DRC_DRAWS)

build/signoff/wide16_drc_seed%/report.json: $(WD_BUILD)/final.gds $(WD_BUILD)/final.def
	signoff run signoff/$(WD).toml --only drc --seed $* -j 3 --out build/signoff/wide16_drc_seed$*

wide16-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(WD_BUILD)/final.def $(wildcard build/signoff/$(WD)) \
	  $(sort $(wildcard build/signoff/wide16_drc_seed*)) 2>&1 | tee $(WD_LOGS)/drc_windows.log
