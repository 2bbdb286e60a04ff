# Flow settings of the 1.25 GHz grade with spare cells

# Release 1.3 settings
# Release 1.4 takes release 1.3's settings and adds the spare cells. Stage
# scripts that it takes unchanged are links in this folder, so that they
# read this file.
source [file dirname [file dirname [file normalize [info script]]]]/1250lp/config.tcl
set flow_dir [file dirname [file normalize [info script]]]

# Spare cluster
# Any two-input function from one or two cells, a 2:1 mux (AOI22 and an
# inverter), a strong driver for a long wire, one flip-flop and both
# constants. RVT throughout, since a spare never switches and only leaks.
set spare_cells {
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  nand2_0 NAND2xp5_ASAP7_75t_R
  nand2_1 NAND2xp5_ASAP7_75t_R
  nor2_0  NOR2xp33_ASAP7_75t_R
  nor2_1  NOR2xp33_ASAP7_75t_R
  and2    AND2x2_ASAP7_75t_R
  or2     OR2x2_ASAP7_75t_R
  xor2    XOR2xp5_ASAP7_75t_R
  aoi22   AOI22xp5_ASAP7_75t_R
  buf     BUFx4_ASAP7_75t_R
  dff     DFFHQNx1_ASAP7_75t_R
  tiehi   TIEHIx1_ASAP7_75t_R
  tielo   TIELOx1_ASAP7_75t_R
}

# Cluster places
# One cluster per cell of a 16 um grid over the core whose centre lies
# outside the macros and their halos, and one per sixteen pins of each
# group of pins that share an edge and a port prefix, beside the port
# buffers of those pins. No spare stands within the keep-out of a pin.
set spare_grid_pitch 16.0
set spare_pins_per_cluster 16
set spare_pin_keepout 4.0
