# Flow settings of the 1.25 GHz grade

# Release 1.0 settings
# The grade starts from release 1.0's settings and changes only those
# below. Stage scripts that it takes unchanged are links in this folder, so
# that they read this file and the grade's constraints.
source [file dirname [file dirname [file normalize [info script]]]]/config.tcl
set flow_dir [file dirname [file normalize [info script]]]

# Constraints by mode
set func_sdc_file tellurite_det_1250.sdc
set mode_sdc_files {func tellurite_det_1250.sdc shift tellurite_det_shift.sdc}

# Outline
# The die is release 1.0's, so the starting utilization is reported and
# only the placed utilization is bounded.
set placed_utilization_max 0.75

# Macro placement
# The reorder banks stand on a strip of rows over the out_* pins, which
# holds the output registers and port buffers. The survivor banks keep a
# channel to the east core edge for the soft output.
set reorder_strip 6.48
set survivor_east_channel 22.0

