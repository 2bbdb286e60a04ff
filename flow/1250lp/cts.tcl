# Clock tree

set previous_stage dplace
set clock_tree_built 0
source [file dirname [file normalize [info script]]]/open_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its port
# Buffers and inverters are passed, and clock gates unless gates is 0; the
# search ends at a port.
proc clock_port {net {gates 1}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {$gates && [string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Buffer the ports
# Every port that switches gets a buffer of its own between the pin and the
# logic, which sign-off asks for and placement left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Take the macro gates off the clock
# Each macro is clocked by its own gate, which drives the macro's clock pin
# alone. The tree is built for the registers, and the gates are hung on it
# afterwards at the level of the registers' leaves.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$macro_net getITerms]] != 2} {
    error "cts: [$inst getName] is not clocked by a gate of its own"
  }
  set gate_clock [$gate findITerm CLK]
  set port [clock_port [$gate_clock getNet]]
  if {$port eq ""} {
    error "cts: [$gate getName] is clocked from no port"
  }
  lappend macro_gates [list $gate $inst $port]
  $gate_clock disconnect
}
puts "cts: [llength $macro_gates] macro clock gates taken off the tree"

# Build the trees
# The slew aim and the skew bound are options of the tool, which its
# settings give as clock_tree_options.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -apply_ndr root_only \
  {*}$clock_tree_options

# Hang each macro gate on the register tree
# The nearest leaf buffer that clocks registers from the same port, without
# a clock gate on the way, lends its input net to the gate, which takes the
# place that release 1.2 gave a twin of that buffer. The macro is then
# clocked one gate delay after the registers' leaves, and the macro pin's
# 25 fF stays off the leaf's own net.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $net $driver $x $y]
}
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
if {$gate_master eq "NULL"} {
  error "cts: no cell $macro_gate_cell"
}
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach entry $macro_gates {
  lassign $entry gate macro port
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [clock_port $net 0] eq $port} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $port for [$macro getName]"
  }

  # Place the gate outside the halo, off the pin edge
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set gate_x [expr {[$macro_box xMin] - $halo - [$gate_master getWidth]}]
  } else {
    set gate_x [expr {[$macro_box xMax] + $halo}]
  }
  $gate swapMaster $gate_master
  $gate setLocation $gate_x [expr {$pin_y - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  puts [format "cts: %s clocked by %s beside leaf %s, %.1f um from its registers" \
    [$macro getName] [$gate getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Stitch the scan chains again by leaf net
source $flow_dir/restitch.tcl

# Read constraints with the built tree
set ::clock_tree_built 1
foreach {mode sdc} $mode_sdc_files {
  read_sdc -mode $mode $project_dir/constraints/$sdc
}
estimate_parasitics -placement

# Report the tree
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Repair setup at SS and hold at FF
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_skew -hold

write_db $results/cts.odb
