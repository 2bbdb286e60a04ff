# Flow settings of the 1.25 GHz grade at reduced power

# Release 1.2 settings
# Release 1.3 takes the grade's settings and changes only those below.
# Stage scripts that it takes unchanged are links in this folder, so that
# they read this file.
source [file dirname [file dirname [file normalize [info script]]]]/1250/config.tcl
set flow_dir [file dirname [file normalize [info script]]]

# Macro clock gates
# Each gate drives its macro's clock pin alone from beside the pin, with
# the drive of the leaf buffers that it stands in for.
set macro_gate_cell ICGx4_ASAP7_75t_L
