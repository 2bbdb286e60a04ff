# Global routing of the 2:1 slot

set previous_stage spares
source [file dirname [file normalize [info script]]]/open_corners.tcl

# Route on a grid
# The adjustment keeps a share of every layer's tracks back for the detailed
# router's pin access and patches.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $results/groute_congestion.rpt

# Repair slew and load on routed wires
# Both modes hold scan_en constant, so the timer gives its tree no slew and
# the repair would pass it by, while the sign-off measures it. The case is
# lifted in both modes for this repair alone and then set again to the
# constraints' values (run 34: 12 pins of that tree at 0.375 ns).
set scan_enable_cases {func 0 shift 1}
estimate_parasitics -global_routing
foreach {mode value} $scan_enable_cases {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
foreach {mode value} $scan_enable_cases {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}
set_mode [lindex $mode_sdc_files 0]

# Repair timing on routed wires
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]

# Route the changed nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $results/groute_congestion.rpt

# Report timing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/groute.odb
