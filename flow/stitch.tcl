# Scan chain stitching

set previous_stage gplace
source [file dirname [file normalize [info script]]]/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed; the search ends at a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order registers in a band
# The lower half runs west to east and the upper half comes back, so each
# chain starts and ends near the west edge where its pins are.
proc band_order {registers} {
  set by_y [lsort -real -index 2 $registers]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  concat $lower $upper
}

# Put falling-edge registers first
# A falling-edge register behind a rising-edge one would take the same bit
# in the same cycle, so every chain shifts through its falling-edge
# registers first. A chain also never ends on a synchronizer's first stage,
# whose output would then reach a port.
proc chain_order {registers} {
  set falling {}
  set rising {}
  foreach register $registers {
    if {[lindex $register 3] eq "fall"} {
      lappend falling $register
    } else {
      lappend rising $register
    }
  }
  set chain [concat $falling $rising]
  set count [llength $falling]
  for {set moves 0} {$moves < [llength $chain] && [string match *sync_q1* [[lindex $chain end 0] getName]]} {incr moves} {
    set last [lindex $chain end]
    set chain [linsert [lrange $chain 0 end-1] $count $last]
  }
  return $chain
}

# Collect scan flip-flops by clock
set clk_registers {}
set hclk_registers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $name -> edge]} {
    continue
  }
  lassign [$inst getLocation] x y
  set register [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$edge eq "L" ? "fall" : "rise"}]]
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq "clk"} {
    lappend clk_registers $register
  } elseif {$port eq "hclk"} {
    lappend hclk_registers $register
  } else {
    error "stitch: [$inst getName] is clocked from '$port', not from clk or hclk"
  }
}
puts "stitch: [llength $clk_registers] clk and [llength $hclk_registers] hclk scan flip-flops"

# Cut the clk registers into bands
# Chains 0 to 30 take equal bands from south to north, and chain 31 takes
# every hclk register.
set clk_chains [expr {$scan_chain_count - 1}]
set by_y [lsort -real -index 2 $clk_registers]
set total [llength $by_y]
set chains [dict create]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  dict set chains $chain [chain_order [band_order [lrange $by_y $first $last]]]
}
dict set chains $scan_hclk_chain [chain_order [band_order $hclk_registers]]

# Find or make the net of a pin
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_masters {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_SL TIEHIx1_ASAP7_75t_SL}
set chain_file [open $results/scan_chains.txt w]
dict for {chain registers} $chains {
  if {![llength $registers]} {
    error "stitch: chain $chain has no registers"
  }

  # Feed the first register from scan_in
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach register $registers {
    set inst [lindex $register 0]
    [$inst findITerm SI] connect $net
    set net [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
    puts $chain_file "$chain [$inst getName] [lindex $register 3]"
  }

  # Drop the constant that drove scan_out
  # Ties and buffers left without a load go, back to the tie cell.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
  }
  while {$old_net ne "NULL" && ![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
    set iterm [lindex [$old_net getITerms] 0]
    if {![$iterm isOutputSignal]} {
      break
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      set input_net "NULL"
    } elseif {[string match BUF* $master_name]} {
      set input_net [[$driver findITerm A] getNet]
    } else {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }

  # Drive scan_out through a buffer at the pin
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED

  puts "stitch: chain $chain holds [llength $registers] registers"
}
close $chain_file

# Gather the loads of scan_en
set scan_en_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
dict for {chain registers} $chains {
  foreach register $registers {
    lappend loads [[lindex $register 0] findITerm SE]
  }
}

# Build the scan_en tree
# Leaf buffers drive the loads of one tile each, a branch buffer drives the
# leaves of one column of tiles, and a root buffer at the pin drives the
# branches. scan_en is constant in the functional mode, so the timer would
# not buffer it on its own.
set core [$block getCoreArea]
set tiles [expr {int(ceil([llength $loads] / 32.0))}]
set columns [expr {max(1, int(round(sqrt($tiles * double([$core dx]) / [$core dy]))))}]
set rows [expr {max(1, int(ceil(double($tiles) / $columns)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set tile_loads [dict create]
foreach iterm $loads {
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  dict lappend tile_loads "$column $row" $iterm
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]
set root [odb::dbInst_create $block $root_master scan_en_root_buffer]
[$root findITerm A] connect $scan_en_net
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$core xMin] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
$root setPlacementStatus PLACED

set leaf_count 0
for {set column 0} {$column < $columns} {incr column} {
  set branch ""
  set branch_y {}
  for {set row 0} {$row < $rows} {incr row} {
    if {![dict exists $tile_loads "$column $row"]} {
      continue
    }
    if {$branch eq ""} {
      set branch [odb::dbInst_create $block $branch_master scan_en_branch_buffer_$column]
      [$branch findITerm A] connect $root_net
      set branch_net [odb::dbNet_create $block scan_en_branch_$column]
      [$branch findITerm Y] connect $branch_net
    }
    set leaf [odb::dbInst_create $block $leaf_master scan_en_leaf_buffer_${column}_$row]
    [$leaf findITerm A] connect $branch_net
    set leaf_net [odb::dbNet_create $block scan_en_leaf_${column}_$row]
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $tile_loads "$column $row"]
    foreach iterm $members {
      $iterm connect $leaf_net
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf_x [expr {round($sum_x / [llength $members])}]
    set leaf_y [expr {round($sum_y / [llength $members])}]
    $leaf setLocation $leaf_x $leaf_y
    $leaf setPlacementStatus PLACED
    lappend branch_y $leaf_y
    incr leaf_count
  }
  if {$branch ne ""} {
    set middle [lindex [lsort -integer $branch_y] [expr {[llength $branch_y] / 2}]]
    $branch setLocation [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}] $middle
    $branch setPlacementStatus PLACED
  }
}
puts "stitch: scan_en reaches [llength $loads] pins through $leaf_count leaf buffers in $columns columns"

global_connect

write_db $results/stitch.odb
