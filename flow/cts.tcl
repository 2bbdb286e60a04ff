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

# Take the macros off the clock
# The tree is built for the registers alone, and the macro clock pins are
# hung on it afterwards at the level of the registers' leaves.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set port [clock_port [$iterm getNet]]
    if {$port eq ""} {
      error "cts: [$inst getName] is clocked from no port"
    }
    lappend macro_pins [list $iterm $port]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Build the trees
# The slew aim and the skew bound are options of the tool, which its
# settings give as clock_tree_options.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -apply_ndr root_only \
  {*}$clock_tree_options

# Hang each macro on the register tree
# The nearest leaf buffer that clocks registers from the same port, without
# a clock gate on the way, gets a twin beside the macro pin. The twin hangs
# on the leaf's input net, so the macro is clocked at the level of the
# registers, and the macro pin's 25 fF stays off the leaf's own net.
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
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach entry $macro_pins {
  lassign $entry iterm port
  set macro [$iterm getInst]
  set box [$iterm getBBox]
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

  # Place the twin outside the halo, off the pin edge
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set twin_x [expr {[$macro_box xMin] - $halo}]
  } else {
    set twin_x [expr {[$macro_box xMax] + $halo}]
  }
  $iterm connect [[$best findITerm A] getNet]
  insert_buffer -buffer_cell [[$best getMaster] getName] \
    -load_pins [get_pins "[$macro getName]/clk"] \
    -location [list [expr {double($twin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
  puts [format "cts: %s clocked beside leaf %s, %.1f um from its registers" \
    [$macro getName] [$best getName] [expr {$best_distance / double($dbu)}]]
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
