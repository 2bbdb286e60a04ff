# Filler cells

set previous_stage recover
source [file dirname [file normalize [info script]]]/open_corners.tcl

# Fill every row
# Plain fillers carry no metal beside the rails, so they can go in after
# routing without touching a wire. Every row is filled, because the n-wells
# reach the taps only through continuous rows.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $results/fill.odb
