# Global routing of the 2:1 slot

set previous_stage spares
source [file dirname [file normalize [info script]]]/open_corners.tcl

# Route on a grid
# The adjustment keeps a share of every layer's tracks back for the detailed
# router's pin access and patches.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $results/groute_congestion.rpt

# Repair on routed wires
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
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
