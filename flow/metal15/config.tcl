# Flow settings of the metal-only fix of release 1.4

# Release 1.4 settings
source [file dirname [file dirname [file normalize [info script]]]]/spare14/config.tcl
set flow_dir [file dirname [file normalize [info script]]]

# Fix layers
# The fix routes on M2 to M4, with pin access on M1, so that the masks of M5
# and above stay as released.
set fix_layers M2-M4
set fix_layers_pattern {^M[1-4]$}

# Spare choice
# A NAND2 with an inverter is priced 2 um above an AND2 at the same place.
# A scan_en leaf whose wire reaches above M4 is priced 50 um further than
# it stands, and a cut on a chain net that reaches above M4 200 um, so that
# nets on the fix layers are taken wherever a chain has one.
set fix_pair_penalty 2.0
set fix_high_leaf_penalty 50.0
set fix_high_net_penalty 200.0
