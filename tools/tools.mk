# Tool commands

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route
PNR_TOOL = laypnr
PNR_SETUP = tools/pnr_setup.tcl
PNR_RUN = $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# Simulation and equivalence
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# Scan shift simulation
# The runner appends a file list and a plusarg. Errors set the exit status
# but do not stop the run, so that the log lists every SRAM access in shift
# and every chain still gets its report.
SCAN_SIM_OPTIONS = sim -nospecify --error-exit 1 --threads 2 --build-threads 2 --top scan_shift_tb -f

# Equivalence with the RTL
EQUIV_SCRIPT = tools/equiv.sh
EQUIV_RUN = $(EQUIV_SCRIPT) -j $(THREADS)
EQUIV_SCAN_OUT = -k

# Macro clock check on a netlist
# The watch module is a second top beside the locked bench, which reaches
# the macros by hierarchical names.
MACRO_CLOCKS_SIM_OPTIONS = sim -nospecify --error-exit 1 --threads 2 --build-threads 2 --top tellurite_det_tb --top macro_clock_watch -f

# Four-state reset simulation
RESET_X_OPTIONS = sim --threads 2 --top reset_x_tb -f

# Four-state reset simulation of a netlist
# The runner appends a file list and the plusargs of the run.
RESET_X_NETLIST_OPTIONS = sim -nospecify --error-exit 1 --threads 2 --build-threads 2 --top reset_x_tb -f

# Release 1.1 ECO
# The changed cones are compared by the equivalence tool. The router's own
# netlist update is used only with ECO_METHOD=update, kept for comparison,
# because it reuses heavily loaded start logic on the out_llr paths.
ECO_COMPARE = tools/eco11_compare.sh
ECO_UPDATE = tools/eco11_update.tcl

# Bench runs of every release
# The runner replaces {cache} with a build folder of each source set, so that
# each set is built once, and appends a file list and the plusargs of a run.
BENCH_SIM_OPTIONS = sim --threads 2 --build-threads 2 --cache {cache} --top tellurite_det_tb -f
