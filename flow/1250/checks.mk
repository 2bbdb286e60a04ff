# Own checks of the 1.25 GHz grade

GRADE_CONFIG = $(GRADE_FLOW)/config.tcl
GRADE_OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
LOOP_REGISTERS = u_acs.pm_q*

.PHONY: 1250-check-place 1250-gate-share 1250-vt-share 1250-utilization 1250-scan-shift 1250-reset-x 1250-equiv \
  1250-loop-report 1250-port-slacks 1250-checks

# Floorplan and scan targets
# The die and core are release 1.0's, so the outline is held to frozen_die,
# and the starting utilization is printed as the area cost of the netlist.
# Both layouts are checked before the target fails.
1250-check-place: $(GRADE_BUILD)/dplace.def $(GRADE_BUILD)/final.def $(GRADE_BUILD)/scan_chains.txt
	@mkdir -p $(GRADE_LOGS)
	@status=0; \
	for stage in dplace final; do \
	  echo "check-place: $$stage.def of the 1.25 GHz grade"; \
	  FLOW_CONFIG=$(GRADE_CONFIG) OUTLINE=frozen SCAN_CHAINS=$(GRADE_BUILD)/scan_chains.txt RESULTS=$(GRADE_BUILD) \
	    DEF=$(GRADE_BUILD)/$$stage.def $(GRADE_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(GRADE_LOGS)/check_place_$$stage.log || status=1; \
	done; \
	exit $$status

# Clock gates, threshold flavors and utilization of the final layout
# The grade's RTL is release 1.1's, which adds no ungated register, so
# release 1.0's list holds.
1250-gate-share: $(GRADE_BUILD)/final.def
	@mkdir -p $(GRADE_LOGS)
	DEF=$(GRADE_BUILD)/final.def UNGATED=scripts/ungated_registers.tsv $(GRADE_OPENROAD) scripts/gate_share.tcl 2>&1 \
	  | tee $(GRADE_LOGS)/gate_share.log

1250-vt-share: $(GRADE_BUILD)/final.def
	@mkdir -p $(GRADE_LOGS)
	DEF=$(GRADE_BUILD)/final.def CONE='$(LOOP_REGISTERS)' $(GRADE_OPENROAD) scripts/vt_share.tcl 2>&1 \
	  | tee $(GRADE_LOGS)/vt_share.log

1250-utilization: $(GRADE_BUILD)/dplace.def $(GRADE_BUILD)/final.def
	@mkdir -p $(GRADE_LOGS)
	FLOW_CONFIG=$(GRADE_CONFIG) RESULTS=$(GRADE_BUILD) DEFS="$(GRADE_BUILD)/dplace.def $(GRADE_BUILD)/final.def" \
	  $(GRADE_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(GRADE_LOGS)/utilization.log

# Scan shift through every chain
# The SRAM models are the patched copy's. The grade has no listed miss, so
# any failure stops make. The planted ungated write enable must then make
# the same check fail on this netlist.
GRADE_SCAN_WORK = build/scan/$(GRADE)

1250-scan-shift: $(GRADE_BUILD)/final.v $(GRADE_BUILD)/scan_chains.txt eco11-src
	@mkdir -p $(GRADE_SCAN_WORK)
	python3 scripts/scan_shift.py $(GRADE_BUILD) --netlist $(GRADE_BUILD)/final.v --models $(ECO_SRC)/tb/models \
	  --work $(GRADE_SCAN_WORK) --sim "$(SIM_TOOL) $(SCAN_SIM_OPTIONS)" 2>&1 | tee $(GRADE_SCAN_WORK)/scan_shift.log
	python3 tests/faults/ungated_write_enable.py --netlist $(GRADE_BUILD)/final.v --models $(ECO_SRC)/tb/models \
	  --work build/faults/$(GRADE)/ungated_write_enable 2>&1 | tee $(GRADE_SCAN_WORK)/ungated_write_enable.log

# Four-state reset runs at 800 ps
# The patched RTL and the grade's final netlist run the reset bench with clk
# at 0.8 ns. On the netlist scan_out is the last register of each chain, and
# several of those hold data that no reset clears, so that run fails on
# scan_out alone. That miss is listed as reset_x_netlist_scan_out, and the
# classifier stops make on any other unknown output.
GRADE_RESET_X = build/resetx/$(GRADE)
GRADE_RESET_X_RUN = "--seed 1 +period_ns=0.8"

1250-reset-x: $(GRADE_BUILD)/final.v eco11-src
	@mkdir -p $(GRADE_RESET_X)
	@{ ls $(ECO_SRC)/tb/models/*.sv; printf '%s\n' $(ECO_RTL) $(ECO_SRC)/tb/reset_x_tb.sv; } > $(GRADE_RESET_X)/files.f
	$(SIM_TOOL) $(RESET_X_OPTIONS) $(GRADE_RESET_X)/files.f --seed 1 +period_ns=0.8 2>&1 | tee $(GRADE_RESET_X)/reset_x_rtl.log
	@grep -q "^reset_x PASS" $(GRADE_RESET_X)/reset_x_rtl.log
	@grep -q "clk period 0.800 ns" $(GRADE_RESET_X)/reset_x_rtl.log
	python3 scripts/gate_bench.py --netlist $(GRADE_BUILD)/final.v --models $(ECO_SRC)/tb/models --bench $(ECO_SRC)/tb/reset_x_tb.sv \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --work $(GRADE_RESET_X)/final --verdict reset_x \
	  --sim "$(SIM_TOOL) $(RESET_X_NETLIST_OPTIONS)" $(GRADE_RESET_X_RUN) 2>&1 | tee $(GRADE_RESET_X)/reset_x_final.log; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q "clk period 0.800 ns" $(GRADE_RESET_X)/final/run0.log || { echo "reset run on the netlist: FAIL, not run at 0.8 ns"; exit 1; }; \
	  [ $$status -eq 0 ] || python3 scripts/reset_x_listed.py $(GRADE_RESET_X)/final/run0.log

# Proofs against the patched RTL
# The final netlist and the synthesized one are proved with the grade's
# own synthesis stages as hints.
1250-equiv: $(GRADE_BUILD)/final.v $(GRADE_BUILD)/synth.v eco11-src
	@mkdir -p $(GRADE_LOGS)
	DESIGN_JSON=$(ECO_SRC)/design.json $(EQUIV_RUN) -n $(N_DEFAULT) -o build/equiv/$(GRADE) $(GRADE_BUILD) final.v synth.v \
	  2>&1 | tee $(GRADE_LOGS)/equiv.log

# Path metric loop report at 800 ps
1250-loop-report: $(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.spef
	@mkdir -p $(GRADE_LOGS)
	THREADS=$(THREADS) LOOP_SDC=$(GRADE_SDC) LOOP_TARGET=1250-loop-report scripts/loop_report.sh $(GRADE_BUILD) $(GRADE_BUILD)/loop doc/loop_report_1.2.rst \
	  2>&1 | tee $(GRADE_LOGS)/loop_report.log

# Stream port slacks by endpoint
# Setup at SS and hold at FF, on the first placement with ideal clocks and
# on the final layout with its extracted wires. The tables are written to
# port_slacks in the build folder.
1250-port-slacks: $(GRADE_BUILD)/dplace.odb $(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.spef
	@mkdir -p $(GRADE_LOGS)
	PNR_SETUP=$(PNR_SETUP) python3 scripts/stream_slacks.py --timer "$(PNR_RUN)" --results $(GRADE_BUILD) --sdc $(GRADE_SDC) \
	  --work $(GRADE_BUILD)/port_slacks 2>&1 | tee $(GRADE_LOGS)/port_slacks.log

1250-checks: 1250-check-place 1250-gate-share 1250-vt-share 1250-utilization 1250-scan-shift 1250-reset-x 1250-equiv \
  1250-loop-report 1250-port-slacks

# DRC draws on the grade's layout
# Each seed draws another sample of the die's windows; the coverage script
# maps the windows that every draw so far has clipped.
GRADE_DRC_SEEDS ?= 1 2 3 4
GRADE_DRC_DRAWS = $(foreach seed,$(GRADE_DRC_SEEDS),build/signoff/1250_drc_seed$(seed)/report.json)

.PHONY: 1250-drc-draws 1250-drc-windows

1250-drc-draws: $(GRADE_DRC_DRAWS)

build/signoff/1250_drc_seed%/report.json: $(GRADE_BUILD)/final.gds $(GRADE_BUILD)/final.def
	signoff run signoff/$(GRADE).toml --only drc --seed $* -j 3 --out build/signoff/1250_drc_seed$*

1250-drc-windows:
	$(PYTHON) scripts/drc_windows.py --def $(GRADE_BUILD)/final.def $(wildcard build/signoff/$(GRADE)) \
	  $(sort $(wildcard build/signoff/1250_drc_seed*)) 2>&1 | tee $(GRADE_LOGS)/drc_windows.log
