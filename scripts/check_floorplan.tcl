# Floorplan and scan check

# Read the flow settings
# FLOW_CONFIG names another settings file, such as a grade's, which sets
# flow_dir to its own folder and so also chooses the pin order.
if {[info exists env(FLOW_CONFIG)]} {
  source $env(FLOW_CONFIG)
} else {
  source [file dirname [file normalize [info script]]]/../flow/config.tcl
}
source $flow_dir/pin_order.tcl
set results $env(RESULTS)
set outline [expr {[info exists env(OUTLINE)] ? $env(OUTLINE) : "sized"}]
if {$outline ni {sized frozen slot}} {
  puts "check: OUTLINE is $outline, not sized, frozen or slot"
  exit 1
}
set require_gate [expr {[info exists env(REQUIRE_SCAN_OUT_GATE)] ? $env(REQUIRE_SCAN_OUT_GATE) : 0}]
if {$require_gate ni {0 1}} {
  puts "check: REQUIRE_SCAN_OUT_GATE is $require_gate, not 0 or 1"
  exit 1
}
set passed 0
set failed 0

# Report one check
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Read placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "check: [llength [$block getInsts]] instances in $env(DEF)"

# Frozen and slot outlines
# With OUTLINE=frozen the die must be frozen_die, and with OUTLINE=slot the
# largest die_aspect:1 rectangle on the site and row grid within
# die_area_max. Either way the core is the margin inside the die, in the DEF
# and in the floorplan report. The starting utilization is then the area
# cost of the netlist and is not bounded.
if {$outline in {frozen slot}} {
  set report_file $results/floorplan.txt
  if {[catch {open $report_file} channel]} {
    puts "check: $report_file could not be read: $channel"
    exit 1
  }
  set report [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(core_um|die_um|sized_die_um) ([0-9.]+ x [0-9.]+)$} $line -> key value]
      || [regexp {^(cells|cell_area_um2|macro_area_um2|utilization_pct) ([0-9.]+)$} $line -> key value]} {
      dict set report $key [string map {" x " " "} $value]
    } else {
      puts "check: $report_file has a line that is not understood: $line"
      exit 1
    }
  }
  close $channel
  foreach key {cell_area_um2 macro_area_um2 core_um die_um} {
    if {![dict exists $report $key]} {
      puts "check: $report_file has no $key line"
      exit 1
    }
  }

  # Size the slot's die
  # The die is taken from the DEF and must then be the one rectangle that
  # the slot allows. Its lower-left corner is held to the origin below.
  if {$outline eq "slot"} {
    set site [expr {round($site_width * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set rows [expr {[$die dy] / $row}]
    set misses {}
    if {[$die dx] <= [$die dy]} {
      lappend misses "long side west"
    }
    if {abs([$die dx] - $die_aspect * [$die dy]) >= 1} {
      lappend misses [format "width %.3f um is not %.1f times the height" $width $die_aspect]
    }
    if {[$die dx] % $site} {
      lappend misses [format "width off the %.3f um site grid" $site_width]
    }
    if {[$die dy] % $row} {
      lappend misses [format "height off the %.3f um row grid" $row_height]
    }
    if {$width * $height > $die_area_max + 1e-6} {
      lappend misses "area over $die_area_max um2"
    }

    # Look for a larger die that fits
    # Taller dies are tried until one is over the area. A row count whose
    # width falls off the site grid is skipped, as the floorplan skips it.
    set next [expr {$rows + 1}]
    while {1} {
      set next_height [expr {$next * $row_height}]
      set next_width [expr {$die_aspect * $next_height}]
      set next_area [expr {$next_width * $next_height}]
      if {$next_area > $die_area_max + 1e-6} {
        break
      }
      set sites [expr {$next_width / $site_width}]
      if {abs($sites - round($sites)) < 1e-6} {
        lappend misses [format "a die of %d rows, %.3f x %.3f um, also fits" $next $next_width $next_height]
        break
      }
      incr next
    }
    set slot_detail [format "%.1f um2 of at most %.0f, %d rows of %d sites, aspect %.4f, long side %s, %d rows would take %.1f um2" \
      [expr {$width * $height}] $die_area_max $rows [expr {[$die dx] / $site}] [expr {$width / $height}] \
      [expr {[$die dx] > [$die dy] ? "south" : "west"}] $next $next_area]
    set slot_misses $misses
  } else {
    lassign $frozen_die width height
  }

  # Compare the die and the core
  set expected [list die [list 0 0 $width $height] \
    core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]]
  set misses {}
  set found {}
  foreach {name box} $expected {
    set rect [set $name]
    set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]
    lassign $corners x0 y0 x1 y1
    lappend found [format "%s %.3f x %.3f um" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    foreach value $corners held $box {
      if {abs($value - $held) > 0.0005} {
        lappend misses [format "%s of the DEF at %.3f %.3f %.3f %.3f um, %s at %.3f %.3f %.3f %.3f um" \
          $name {*}$corners [expr {$outline eq "frozen" ? "frozen" : "expected"}] {*}$box]
        break
      }
    }
    lassign [dict get $report ${name}_um] report_width report_height
    lassign $box x0 y0 x1 y1
    if {abs($report_width - ($x1 - $x0)) > 0.0005 || abs($report_height - ($y1 - $y0)) > 0.0005} {
      lappend misses "${name}_um of the floorplan report is $report_width x $report_height um"
    }
  }
  if {$outline eq "frozen"} {
    verdict frozen_outline [expr {![llength $misses]}] \
      "[join $found {, }], frozen die $width x $height um with a $core_margin um margin [join $misses {, }]"
  } else {
    set misses [concat $slot_misses $misses]
    verdict slot_outline [expr {![llength $misses]}] \
      "[join $found {, }], $slot_detail, a $core_margin um margin [join $misses {, }]"
  }

  # Report the starting utilization
  lassign [dict get $report core_um] core_width core_height
  set start_area [expr {[dict get $report cell_area_um2] + [dict get $report macro_area_um2]}]
  puts [format "check: starting utilization %.2f%%, %.1f um2 of synthesized cells and macros over the core, the area cost of the netlist (not bounded)" \
    [expr {100.0 * $start_area / ($core_width * $core_height)}] $start_area]
}

# Outline
# The die passes when it lies within one site in width and one row in
# height of a 1.6:1 rectangle, which allows the width to stand a site plus
# 1.6 rows off 1.6 times the height.
if {$outline eq "sized"} {
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set aspect_error [expr {$die_width - $die_aspect * $die_height}]
  set aspect_tolerance [expr {$site_width + $die_aspect * $row_height}]
  verdict outline [expr {$die_width > $die_height && abs($aspect_error) <= $aspect_tolerance + 1e-6}] \
    [format "die %.3f x %.3f um, aspect %.4f, width %+.3f um off %.1f times the height (at most %.3f), long side %s" \
    $die_width $die_height [expr {$die_width / $die_height}] $aspect_error $die_aspect $aspect_tolerance \
    [expr {$die_width > $die_height ? "south" : "west"}]]

  # Starting utilization from the synthesized netlist
  set synth_area 0.0
  set netlist [open $results/synth.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL"} {
        set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  close $netlist
  set start [expr {100.0 * $synth_area / $core_area}]
  verdict start_utilization [expr {abs($start - 100.0 * $core_utilization) <= 0.5}] \
    [format "%.2f%% of the core from the synthesized cells and macros (target %.0f%%, within half a point)" \
    $start [expr {100.0 * $core_utilization}]]
}

# Placed utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed_max [expr {[info exists placed_utilization_max] ? 100.0 * $placed_utilization_max : 75.0}]
verdict placed_utilization [expr {$placed <= $placed_max}] \
  [format "%.1f%% of the core in cells, taps and macros after placement (at most %.0f%%)" $placed $placed_max]

# Macros inside the core and on the grid
# A macro flush with a core edge may stand off the grid on that axis.
lassign $macro_grid grid_x grid_y
set misses {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "[$inst getName] outside the core"
  }
  set flush_x [expr {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]}]
  set flush_y [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
  if {(!$flush_x && [$box xMin] % round($grid_x * $dbu)) || (!$flush_y && [$box yMin] % round($grid_y * $dbu))} {
    lappend misses "[$inst getName] off the macro grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "[$inst getName] not fixed"
  }
}
verdict macro_places [expr {[llength $macros] == 8 && ![llength $misses]}] \
  "[llength $macros] macros (8 expected) [join $misses {, }]"

# Find the edge that holds a macro's signal pins
proc pin_side {inst} {
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    incr pins
  }
  set box [$inst getBBox]
  set pin_x [expr {$pin_x / max($pins, 1)}]
  set pin_y [expr {$pin_y / max($pins, 1)}]
  set edges [list \
    west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
    south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
  lindex [lsort -stride 2 -index 1 -real $edges] 0
}

# Read the halo list of the macro stage
# Where macro_back_halo is set, the halo is macro_halo on the pin side only,
# and halos.txt names that side for each macro. Names keep their escapes,
# so the lines are split by pattern and not as Tcl lists.
if {[info exists macro_back_halo]} {
  set halo_file $results/halos.txt
  if {[catch {open $halo_file} channel]} {
    puts "check: $halo_file could not be read: $channel"
    exit 1
  }
  set halo_list [dict create]
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  while {[gets $channel line] >= 0} {
    if {![regexp "^(\\S+) (west|east|south|north) $number $number $number $number\$" $line -> name side x0 y0 x1 y1]} {
      puts "check: $halo_file has a line that is not understood: $line"
      exit 1
    }
    dict set halo_list $name [list $side {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
  close $channel
}

# Halos
# Each macro has a blockage over itself and its halo, and no cell enters it.
set halo [expr {round($macro_halo * $dbu)}]
set misses {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[info exists macro_back_halo]} {
    set side [pin_side $inst]
    if {![dict exists $halo_list [$inst getName]]} {
      lappend misses "[$inst getName] not in halos.txt"
      continue
    }
    lassign [dict get $halo_list [$inst getName]] listed_side listed_x0 listed_y0 listed_x1 listed_y1
    if {$listed_side ne $side} {
      lappend misses "[$inst getName] listed with its pins $listed_side, found $side"
    }
    set halos {}
    foreach edge {west south east north} {
      lappend halos [expr {round(($edge eq $side ? $macro_halo : $macro_back_halo) * $dbu)}]
    }
    lassign $halos west south east north
  } else {
    lassign [list $halo $halo $halo $halo] west south east north
  }
  set x0 [expr {max([$box xMin] - $west, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $south, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $east, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $north, [$core yMax])}]
  if {[info exists macro_back_halo]
    && ($listed_x0 > $x0 || $listed_y0 > $y0 || $listed_x1 < $x1 || $listed_y1 < $y1)} {
    lappend misses "[$inst getName] listed in halos.txt with a blockage short of its halo"
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend misses "[$inst getName] has no blockage over its halo"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend misses "[$other getName] inside the halo of [$inst getName]"
    }
  }
}
if {[info exists macro_back_halo]} {
  foreach name [dict keys $halo_list] {
    if {[$block findInst $name] eq "NULL"} {
      lappend misses "$name of halos.txt is no macro"
    }
  }
  verdict halos [expr {![llength $misses]}] \
    [format "%.1f um halo on the pin side and %.2f um on every other side round %d macros, as halos.txt lists them %s" \
    $macro_halo $macro_back_halo [llength $macros] [join [lrange $misses 0 9] {, }]]
} else {
  verdict halos [expr {![llength $misses]}] \
    [format "%.1f um halo round %d macros %s" $macro_halo [llength $macros] [join [lrange $misses 0 9] {, }]]
}

# Macro pins facing their logic
# The pins of a fakeram lie on one edge. The cells on its data, address and
# control nets must lie on the side that this edge faces. Wide nets such as
# the clock say nothing of the place and are left out.
set misses {}
foreach inst $macros {
  set cell_x 0.0
  set cell_y 0.0
  set cells 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        lassign [$cell getLocation] x y
        set cell_x [expr {$cell_x + $x}]
        set cell_y [expr {$cell_y + $y}]
        incr cells
      }
    }
  }
  set box [$inst getBBox]
  set cell_x [expr {$cell_x / max($cells, 1)}]
  set cell_y [expr {$cell_y / max($cells, 1)}]
  set side [pin_side $inst]
  switch $side {
    west {set facing [expr {$cell_x < [$box xMin]}]}
    east {set facing [expr {$cell_x > [$box xMax]}]}
    south {set facing [expr {$cell_y < [$box yMin]}]}
    north {set facing [expr {$cell_y > [$box yMax]}]}
  }
  set report [format "%s pins %s %s, its logic at %.1f %.1f" [$inst getName] $side [$inst getOrient] \
    [expr {$cell_x / $dbu}] [expr {$cell_y / $dbu}]]
  if {!$cells || !$facing} {
    lappend misses $report
  } else {
    puts "check: $report"
  }
}
verdict macro_orientation [expr {![llength $misses]}] "[llength $macros] macros [join $misses {, }]"

# Pin sides and order
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$bpin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
}
set misses {}
set listed {}
foreach {edge groups} [list south $south_groups west $west_groups] {
  set last -1
  set last_name ""
  foreach {group first last_share names} $groups {
    if {$edge eq "south"} {
      set low [expr {[$core xMin] + $first * [$core dx] - $dbu}]
      set high [expr {[$core xMin] + $last_share * [$core dx] + $dbu}]
    } else {
      set low [expr {[$core yMin] + $first * [$core dy] - $dbu}]
      set high [expr {[$core yMin] + $last_share * [$core dy] + $dbu}]
    }
    foreach name $names {
      lappend listed $name
      set place [pin_center $name]
      if {![llength $place]} {
        lappend misses "$name not placed"
        continue
      }
      lassign $place x y box
      if {$edge eq "south"} {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set along $x
      } else {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set along $y
      }
      if {!$on_edge} {
        lappend misses "$name off the $edge edge"
      } elseif {$along <= $last} {
        lappend misses [format "%s out of order on the %s edge, at %.3f um, not past %s at %.3f um" \
          $name $edge [expr {double($along) / $dbu}] $last_name [expr {double($last) / $dbu}]]
      } elseif {$along < $low || $along > $high} {
        lappend misses "$name outside the span of $group"
      }
      set last $along
      set last_name $name
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed [$bterm getName]] < 0} {
    lappend misses "[$bterm getName] not in the pin order"
  }
}
verdict pin_order [expr {![llength $misses]}] "[llength $listed] pins in order [join [lrange $misses 0 9] {, }]"

# Trace a clock pin back to its port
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

# Loads of a net behind buffers
# Repairs may put buffers and inverter pairs on a chain, also where it
# shares a flip-flop output with the logic. The search passes them.
proc loads_behind_buffers {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

# Find the scan flip-flop that a net feeds
proc next_scan_register {net} {
  lassign [loads_behind_buffers $net] loads ports
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return "NULL"
}

# Trace an enable input back to its port
# Returns the port or the cell where the trace stops, and the number of
# inverters passed.
proc enable_source {net} {
  set inversions 0
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list "port [$bterm getName]" $inversions]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list "undriven net [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName] ($name)" $inversions]
    }
  }
  return [list "no driver" $inversions]
}

# Pass the scan_en gate at a chain's end
# Release 1.5 takes each chain's last register through a spare AND2, or a
# NAND2 and the inverter behind it, whose other input is scan_en. That input
# must come from the port through buffers, where repair may have put
# inverter pairs, and not inverted. Returns the gate, or what is wrong with
# the cell between the chain's end and its port.
proc end_gate {loads port} {
  set candidates {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {$port in [lindex [loads_behind_buffers [$output getNet]] 1]} {
        dict set candidates [$inst getName] [list $inst $iterm $output]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    return [list "" ""]
  }
  if {[dict size $candidates] > 1} {
    return [list "" "reaches $port through [join [dict keys $candidates] { and }]"]
  }
  lassign [lindex [dict values $candidates] 0] inst chain_input output
  set name "[$inst getName] ([[$inst getMaster] getName])"
  if {![regexp {^(N?AND2)x} [[$inst getMaster] getName]]} {
    return [list "" "reaches $port through $name, which is no AND2 or NAND2"]
  }

  # Find the inverter behind a NAND2
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set readers [lmap iterm [[$output getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $readers] != 1 || [[$readers getMTerm] getName] ne "A" \
      || ![regexp {^(INV|CKINV)} [[[$readers getInst] getMaster] getName]]} {
      return [list "" "reaches $port through $name, a NAND2 whose output feeds no single inverter"]
    }
  }

  # Trace the other input to scan_en
  set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[lsort [lmap iterm $inputs {[$iterm getMTerm] getName}]] ne {A B}} {
    return [list "" "reaches $port through $name, which has inputs other than A and B"]
  }
  set enable [lindex [lsearch -all -inline -not -exact $inputs $chain_input] 0]
  set enable_pin [[$enable getMTerm] getName]
  lassign [enable_source [$enable getNet]] source inversions
  if {$source ne "port scan_en" || $inversions % 2} {
    set inverted [expr {$inversions % 2 ? " inverted" : ""}]
    return [list "" "reaches $port through $name, whose $enable_pin comes from $source$inverted, not from scan_en"]
  }
  return [list $name ""]
}

# Trace the scan chains
# With REQUIRE_SCAN_OUT_GATE=1 a chain that reaches its scan_out without
# the scan_en gate fails.
set misses {}
set chains 0
set gated 0
set chained [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set register [next_scan_register [$bterm getNet]]
  set domains {}
  set length 0
  set last ""
  set edges {}
  while {$register ne "NULL" && ![dict exists $chained [$register getName]]} {
    dict set chained [$register getName] $chain
    incr length
    set domain [clock_port [$register findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    lappend edges [expr {[string match SDFL* [[$register getMaster] getName]] ? "fall" : "rise"}]
    set last $register
    set register [next_scan_register [[$register findITerm QN] getNet]]
  }
  if {!$length} {
    continue
  }
  incr chains
  set expected [expr {$chain == $scan_hclk_chain ? "hclk" : "clk"}]
  if {$domains ne [list $expected]} {
    lappend misses "chain $chain clocked by [join $domains { and }], not $expected"
  }
  set first_rise [lsearch -exact $edges rise]
  if {$first_rise >= 0 && [lsearch -exact [lrange $edges $first_rise end] fall] >= 0} {
    lappend misses "chain $chain has a falling-edge register behind a rising-edge one"
  }
  if {[string match *sync_q1* [$last getName]]} {
    lappend misses "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lassign [loads_behind_buffers [[$last findITerm QN] getNet]] loads ports
  set reaches [expr {"scan_out\[$chain\]" in $ports}]
  set through ""
  if {$reaches && $require_gate} {
    lappend misses "chain $chain reaches scan_out\[$chain\] with no scan_en gate"
  } elseif {!$reaches} {
    lassign [end_gate $loads "scan_out\[$chain\]"] gate problem
    if {$problem ne ""} {
      lappend misses "chain $chain $problem"
    } elseif {$gate ne ""} {
      set through ", through $gate with scan_en"
      incr gated
    } else {
      lappend misses "chain $chain does not reach scan_out\[$chain\]"
    }
  }
  puts "check: chain $chain holds $length registers on [join $domains { and }]$through"
}
puts "check: $gated of $chains chains end in a scan_en gate[expr {$require_gate ? ", every one required" : ""}]"

# Count the scan flip-flops in no chain
# Spare flip-flops with their clock on a tie net are left out.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set unchained 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] && [$master isSequential] && [$inst findITerm CLK] ne "NULL"
    && [tie_net [[$inst findITerm CLK] getNet]]} {
    incr spares
    continue
  }
  if {[string match SDF* [$master getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
puts "check: $spares spare flip-flops with CLK on a tie net left out of the chain count"
if {$unchained} {
  lappend misses "$unchained scan flip-flops in no chain"
}
verdict scan_chains [expr {$chains >= 1 && $chains <= $scan_chain_count && ![llength $misses]}] \
  "$chains chains (at most $scan_chain_count) holding [dict size $chained] registers [join [lrange $misses 0 9] {, }]"

# Chain file
# With SCAN_CHAINS set, the chain file of the flow must list exactly the
# traced registers, each with the edge of its flip-flop, in as many chains.
if {[info exists env(SCAN_CHAINS)]} {
  if {[catch {open $env(SCAN_CHAINS)} channel]} {
    puts "check: $env(SCAN_CHAINS) could not be read: $channel"
    exit 1
  }
  set misses {}
  set listed_chains [dict create]
  set listed [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) (\S+) (rise|fall)$} $line -> chain name edge]} {
      puts "check: $env(SCAN_CHAINS) has a line that is not understood: $line"
      exit 1
    }
    dict incr listed_chains $chain
    if {[dict exists $listed $name]} {
      lappend misses "$name listed twice"
    }
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $chained $name]} {
      lappend misses "$name listed but in no traced chain"
    } elseif {[string match SDFL* [[$inst getMaster] getName]] != ($edge eq "fall")} {
      lappend misses "$name listed as $edge"
    }
  }
  close $channel
  foreach name [dict keys $chained] {
    if {![dict exists $listed $name]} {
      lappend misses "$name traced but not listed"
    }
  }
  set count [dict size $listed_chains]
  verdict chain_file [expr {$count <= $scan_chain_count && $count == $chains && ![llength $misses]}] \
    "$count chains (at most $scan_chain_count, $chains traced) listing [dict size $listed] registers in $env(SCAN_CHAINS) [join [lrange $misses 0 9] {, }]"
}

# Routing layers
# The signal and clock ranges of the flow, and the pins, stay on M1 to M7.
proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
set top_level [layer_level M7]
set misses {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_level $high] > $top_level} {
    lappend misses "range $range reaches above M7"
  }
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {[layer_level $layer] > $top_level} {
    lappend misses "pin layer $layer above M7"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend misses "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set def_file [open $env(DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
      if {[layer_level $layer] > $top_level} {
        lappend misses "a signal wire on $layer"
      }
    }
  }
}
close $def_file
verdict routing_layers [expr {![llength $misses]}] \
  "signals on $signal_layers, clocks on $clock_layers, pins on $pin_layer_horizontal and $pin_layer_vertical [join [lrange $misses 0 9] {, }]"

puts "check: $passed passed, $failed failed"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
