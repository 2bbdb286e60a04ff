# Detailed placement

set previous_stage stitch
source [file dirname [file normalize [info script]]]/open.tcl

# Repair slew, load and fan-out
estimate_parasitics -placement
repair_design

# Repair setup on ideal clocks
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Write placed design
write_db $results/dplace.odb
write_def $results/dplace.def
write_verilog $results/dplace.v
report_design_area
