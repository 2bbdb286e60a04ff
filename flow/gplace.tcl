# Global placement

set previous_stage scan
source [file dirname [file normalize [info script]]]/open.tcl

# Place cells
# Timing-driven placement sizes and buffers as it spreads, and the
# routability pass inflates cells where the M2 to M7 routes crowd.
global_placement -timing_driven -routability_driven -density $place_density

write_db $results/gplace.odb
