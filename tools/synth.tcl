# Synthesis with gatesyn

source [file dirname [file normalize [info script]]]/../flow/config.tcl

set out_dir $env(SYNTH_OUT)
set n_hidden $env(N_HIDDEN)
file mkdir $out_dir
puts "synthesis: $design_top with N_HIDDEN=$n_hidden into $out_dir"

# Read libraries
# The first library sets the units (ps, fF), so the macros come last.
read_liberty {*}$cell_libs(SS)
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
set_dont_use $dont_use_cells
set_thread_count $env(THREADS)

# Read design
read_rtl -top $design_top -parameter N_HIDDEN=$n_hidden {*}$env(SYNTH_FILES)

# Keep registers by name
# Registers that are constant or equal from reset on stay, so that the
# register-by-register checks of the netlist can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep instantiated clock gates
# Every gate stands in det_clock_gate as the instance icg. Synthesis keeps
# such cells, but drops one whose enable is constant unless it is under
# dont_touch.
link_design
set gates [get_cells -hierarchical *.icg]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the gated clocks of falling-edge registers
# Each SRAM wrapper gates its falling-edge registers on the inverted clock and
# inverts the gate output back. Without dont_touch on that net, synthesis folds
# both inversions into rising-edge flip-flops, which the scan stitching would
# then order as rising-edge registers.
set fall_clocks [get_nets -hierarchical *.gclk_fall]
puts "synthesis: [llength $fall_clocks] falling-edge gated clocks kept"
if {[llength $fall_clocks]} {
  set_dont_touch $fall_clocks
}

# Read constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -stages $out_dir/stages

# Write results
write_netlist $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_results
