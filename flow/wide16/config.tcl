# Flow settings of the grade in the 2:1 slot

# Release 1.4 settings
# Release 1.6 takes release 1.4's settings, spare cells included, and
# changes the outline, the floorplan and the scan output. Stage scripts
# that it takes unchanged are links in this folder, so that they read this
# file.
source [file dirname [file dirname [file normalize [info script]]]]/spare14/config.tcl
set flow_dir [file dirname [file normalize [info script]]]

# Outline
# The die is the largest 2:1 rectangle on the site and row grid within the
# slot's area, with release 1.0's core margin. The floorplan stage sizes it
# from these figures, so there is no frozen die.
unset frozen_die
set die_aspect 2.0
set die_area_max 15000.0

# Placed bound
# Derived from the first global route of this outline in the flow guide.
set placed_utilization_max 0.78

# Macro halos
# A macro keeps its full halo on the side that holds its pins, where its
# wrapper logic and the router's pin access need room. Every other side
# keeps only the router's spacing from the M1 to M4 obstruction and the
# end cap of each cut row.
set macro_halo 2.0
set macro_back_halo 0.27

# Macro grid
# Macros stand on M4 and M5 tracks (0.048 um) and on sites (0.054 um). A
# bank against a core edge stands flush with it.
set macro_grid {0.432 0.048}

# Weight banks
# Side by side in the north-west, both mirrored, with a channel between
# them for the west bank's wrapper and macro clock gate.
set weight_channel 5.4

# Reorder banks
# Over the out_* pins on a strip of rows that holds the output registers,
# facing each other across the reorder logic, the east one flush with the
# east core edge.
set reorder_strip 6.48
set reorder_channel 14.0

# Survivor banks
# Two columns of two against the north edge around the traceback pocket,
# west of the reorder banks with a channel for the soft output between.
# The upper bank of each column stands ten M4 tracks above the lower one.
set survivor_pocket 14.0
set survivor_reorder_channel 8.64
set survivor_stack_gap 0.48

# Power grid
# Release 1.0's strap pitches and offsets, which the flow guide checks
# against the new outline and macro places.
set strap_pitch_m5 1.35
set strap_pitch 5.4

# Scan output gate
# An AND2 between each chain's end and its scan_out port buffer holds the
# port low outside shift.
set scan_out_gate_cell AND2x2_ASAP7_75t_L

# Repair on routed wires
# Slew and load are repaired to this share below their limits, in percent,
# because the extracted wires of the final layout come out a few percent
# slower than the global routes (run 34: 9 pins at 0.332 ns against 0.32).
set route_slew_margin 10
