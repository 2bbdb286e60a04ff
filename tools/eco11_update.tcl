# Netlist update with laypnr

# Take on the ECO netlist
# update_netlist keeps every cell whose signal the netlist still needs,
# brings the changed logic in next to its pins and sweeps what lost its
# loads. It takes the wires off the nets it changes, and cells that the
# constraints named lose their constraints, so the caller reads them again.
set eco_changed_nets [update_netlist $eco_netlist_file]
puts "eco11: the netlist update changed the pins of $eco_changed_nets nets"
