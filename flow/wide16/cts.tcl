# Clock tree of the 2:1 slot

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

# Find the scan_en tree
# The tree is every buffer and inverter reached from the scan_en port.
# Repairs put inverter pairs into it, so each net's parity is counted, and
# the nets of even parity that reach a scan enable are its leaves.
set scan_en_leaves {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  set enables 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set next [expr {$kind in {INV CKINV} ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  if {$enables && $parity == 0} {
    set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}] 0]
    if {$driver ne ""} {
      lappend scan_en_leaves [list $net {*}[$driver getLocation]]
    }
  }
}
if {![llength $scan_en_leaves]} {
  error "cts: no leaf of the scan_en tree"
}
puts "cts: [llength $scan_en_leaves] leaf nets of even parity in the scan_en tree"

# Gate each scan output
# The restitch wires each chain's new end straight to scan_out_buffer_N, so
# the gate goes in only now: an AND2 between the chain's end and the buffer,
# beside the buffer, with scan_en from the nearest leaf of even parity.
# scan_out then stays low outside shift.
set gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
if {$gate_master eq "NULL"} {
  error "cts: no cell $scan_out_gate_cell"
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "cts: scan_out\[$chain\] has lost its buffer"
  }
  set buffer_input [$buffer findITerm A]
  set end_net [$buffer_input getNet]
  lassign [$buffer getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf $scan_en_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $buffer_input disconnect
  [$gate findITerm A] connect $end_net
  [$gate findITerm B] connect $best
  [$gate findITerm Y] connect $gated_net
  $buffer_input connect $gated_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "cts: scan_out\[%d\] gated by %s from %s, scan_en leaf %s %.1f um away" \
    $chain [$gate getName] [$end_net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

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
write_def $results/cts.def
