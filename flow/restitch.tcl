# Scan chains by clock leaf

set block [ord::get_db_block]

# Collect scan flip-flops by leaf net
set leaf_registers [dict create]
set register_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaf_registers [$net getName] [list $inst $x $y [expr {$edge eq "L" ? "fall" : "rise"}]]
  incr register_count
}
puts "restitch: $register_count scan flip-flops on [dict size $leaf_registers] leaf nets"

# Take the old chains apart
# Every scan input and the buffer in front of each scan_out port are freed.
# Buffers and inverters that fed only those pins are removed, back to the
# flip-flop that drove them or to the port buffer of scan_in.
proc remove_unloaded {name kept} {
  set block [ord::get_db_block]
  set removed 0
  set net [$block findNet $name]
  while {$net ne "NULL" && ![dict exists $kept [$net getName]] && ![llength [$net getBTerms]]} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $removed
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

set heads [dict create]
set tails [dict create]
set kept [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set port_buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    set net [[$port_buffer findITerm Y] getNet]
  }
  dict set heads $chain $net
  dict set kept [$net getName] 1

  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "restitch: scan_out\[$chain\] has lost its buffer"
  }
  dict set tails $chain [$buffer findITerm A]
}

set freed {}
foreach iterm [dict values $tails] {
  lappend freed [[$iterm getNet] getName]
  $iterm disconnect
}
dict for {leaf registers} $leaf_registers {
  foreach register $registers {
    set iterm [[lindex $register 0] findITerm SI]
    lappend freed [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set removed 0
foreach name [lsort -unique $freed] {
  incr removed [remove_unloaded $name $kept]
}
puts "restitch: old chains taken apart, $removed chain buffers removed"

# Order the leaves along the clock tree
# A walk from the clock port takes the branches of each buffer one after
# the other, nearest first. Leaves that follow each other then share most
# of their clock path, so the skew between them is small, and they also
# lie close together.
proc leaf_order {net x y} {
  global leaf_registers
  set branches {}
  if {[dict exists $leaf_registers [$net getName]]} {
    set registers [dict get $leaf_registers [$net getName]]
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      set sum_x [expr {$sum_x + [lindex $register 1]}]
      set sum_y [expr {$sum_y + [lindex $register 2]}]
    }
    lappend branches [list [list [$net getName]] [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    lassign [$inst getLocation] branch_x branch_y
    set branch [leaf_order $output $branch_x $branch_y]
    if {[llength [lindex $branch 0]]} {
      lappend branches $branch
    }
  }

  # Visit the branches nearest first
  set order {}
  set sum_x 0.0
  set sum_y 0.0
  foreach branch $branches {
    set sum_x [expr {$sum_x + [lindex $branch 1]}]
    set sum_y [expr {$sum_y + [lindex $branch 2]}]
  }
  while {[llength $branches]} {
    set best 0
    set best_distance inf
    set index 0
    foreach branch $branches {
      set distance [expr {abs([lindex $branch 1] - $x) + abs([lindex $branch 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $branches $best] leaves x y
    lappend order {*}$leaves
    set branches [lreplace $branches $best $best]
  }
  set count [expr {max(1, [llength $order])}]
  return [list $order [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Order the registers of one leaf
# The walk starts at the register nearest the last one placed in the chain
# and goes on to the nearest register left.
proc register_order {registers x y} {
  set order {}
  while {[llength $registers]} {
    set best 0
    set best_distance inf
    set index 0
    foreach register $registers {
      set distance [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set register [lindex $registers $best]
    lappend order $register
    lassign $register inst x y
    set registers [lreplace $registers $best $best]
  }
  return $order
}

# Put each domain in one sequence
set sequences [dict create]
set core [$block getCoreArea]
foreach port {clk hclk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lassign [leaf_order [[$block findBTerm $port] getNet] [$pin_box xMin] [$pin_box yMin]] leaves
  set falling {}
  set rising {}
  set x [$core xMin]
  set y [$core yMin]
  foreach leaf $leaves {
    foreach register [register_order [dict get $leaf_registers $leaf] $x $y] {
      if {[lindex $register 3] eq "fall"} {
        lappend falling [linsert $register end $leaf]
      } else {
        lappend rising [linsert $register end $leaf]
      }
      lassign $register inst x y
    }
  }
  dict set sequences $port [list $falling $rising]
  puts "restitch: $port, [llength $leaves] leaf nets, [llength $falling] falling-edge and [llength $rising] rising-edge registers"
}

# Distance from a register to a port
proc port_distance {register port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  expr {abs([lindex $register 1] - [$box xMin]) + abs([lindex $register 2] - [$box yMin])}
}

# Cut the sequences into chains
# Chains 0 to 30 take equal runs of the clk sequences and chain 31 the hclk
# ones. Each chain shifts through its run of falling-edge registers first,
# so that none shifts behind a rising-edge register of the same cycle, and
# ends on a rising-edge one, because the scan output has half a period in
# the functional mode. Each run of rising-edge registers is turned so that
# it ends at its end nearer the scan output, and the falling run so that
# it ends nearer the start of the rising one.
set chains [dict create]
set clk_chains [expr {$scan_chain_count - 1}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_hclk_chain} {
    lassign [dict get $sequences hclk] falling rising
  } else {
    lassign [dict get $sequences clk] all_falling all_rising
    set index [expr {$chain < $scan_hclk_chain ? $chain : $chain - 1}]
    set falling [lrange $all_falling [expr {$index * [llength $all_falling] / $clk_chains}] \
      [expr {($index + 1) * [llength $all_falling] / $clk_chains - 1}]]
    set rising [lrange $all_rising [expr {$index * [llength $all_rising] / $clk_chains}] \
      [expr {($index + 1) * [llength $all_rising] / $clk_chains - 1}]]
  }
  if {![llength $rising]} {
    error "restitch: chain $chain has no rising-edge register to end on"
  }
  set port "scan_out\[$chain\]"
  if {[port_distance [lindex $rising 0] $port] < [port_distance [lindex $rising end] $port]} {
    set rising [lreverse $rising]
  }
  if {[llength $falling]} {
    set start [lindex $rising 0]
    set head_distance [expr {abs([lindex $falling 0 1] - [lindex $start 1]) + abs([lindex $falling 0 2] - [lindex $start 2])}]
    set tail_distance [expr {abs([lindex $falling end 1] - [lindex $start 1]) + abs([lindex $falling end 2] - [lindex $start 2])}]
    if {$head_distance < $tail_distance} {
      set falling [lreverse $falling]
    }
  }

  # Keep synchronizer first stages off the end
  # Such a register trades places with the one before it, which sits on
  # the same leaf net in practice.
  set registers [concat $falling $rising]
  set end [expr {[llength $registers] - 1}]
  while {$end > [llength $falling] && [string match *sync_q1* [[lindex $registers $end 0] getName]]} {
    set registers [lreplace $registers [expr {$end - 1}] $end [lindex $registers $end] [lindex $registers [expr {$end - 1}]]]
    incr end -1
  }
  dict set chains $chain $registers
}
set chained 0
foreach registers [dict values $chains] {
  incr chained [llength $registers]
}
if {$chained != $register_count} {
  error "restitch: $chained of $register_count scan flip-flops are reached from clk or hclk"
}

# Stitch each chain
set chain_file [open $results/scan_chains.txt w]
set crossings 0
dict for {chain registers} $chains {
  set net [dict get $heads $chain]
  set previous ""
  foreach register $registers {
    lassign $register inst x y edge leaf
    [$inst findITerm SI] connect $net
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    puts $chain_file "$chain [$inst getName] $edge"
  }
  [dict get $tails $chain] connect $net
}
close $chain_file
set lengths [lsort -integer [lmap registers [dict values $chains] {llength $registers}]]
puts "restitch: [dict size $chains] chains of [lindex $lengths 0] to [lindex $lengths end] registers, $crossings changes of leaf net along them"
