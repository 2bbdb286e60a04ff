# Path metric loop cone comparison

source [file dirname [file normalize [info script]]]/../flow/config.tcl

set start_def $env(START_DEF)
set eco_def $env(ECO_DEF)
set fault [expr {[info exists env(CONE_FAULT)] ? $env(CONE_FAULT) : ""}]
set loop_pattern {u_acs.pm_q*}

foreach input [list $start_def $eco_def] {
  if {![file readable $input]} {
    puts "loop cone: FAIL cannot read $input"
    exit 1
  }
}

# Read the views
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Trace the fan-in of the loop registers
# Every input pin of the path metric registers is followed back through
# combinational cells to registers, clock gates, macros and ports, so the
# cone holds the loop logic, its clock tree and its scan_en buffers. Each
# cell is noted with its master and place, and each net with all its pins,
# loads outside the cone too.
proc cone_of {block pattern} {
  set cells [dict create]
  set nets [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend queue $inst
    }
  }
  set registers [llength $queue]
  set seen [dict create]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells $name "[[$inst getMaster] getName] $x $y [$inst getOrient]"
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match $pattern $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} {
        continue
      }
      set pins {}
      foreach other [$net getITerms] {
        lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
        if {[$other isOutputSignal]} {
          lappend queue [$other getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
      }
      dict set nets [$net getName] [lsort $pins]
    }
  }
  return [list $registers $cells $nets]
}

set sides {}
foreach {label def_file} [list start $start_def eco $eco_def] {
  if {[llength $sides]} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  puts "loop cone: reading the $label layout $def_file"
  read_def $def_file
  set block [ord::get_db_block]

  # Move one cone cell for the fault run
  if {$label eq "eco" && $fault eq "move"} {
    lassign [cone_of $block $loop_pattern] registers cells nets
    foreach name [lsort [dict keys $cells]] {
      set inst [$block findInst $name]
      if {![[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round($site_width * [$block getDbUnitsPerMicron])}] $y
        puts "loop cone: fault run, $name moved one site east"
        break
      }
    }
  }

  lassign [cone_of $block $loop_pattern] registers cells nets
  puts "loop cone: $label has $registers loop registers, [dict size $cells] cone cells and [dict size $nets] cone nets"
  if {!$registers} {
    puts "loop cone: FAIL no register of the $label layout matches $loop_pattern"
    exit 1
  }
  lappend sides $cells $nets
}
lassign $sides start_cells start_nets eco_cells eco_nets

# Compare the two cones
set differences {}
foreach {kind before after} [list cell $start_cells $eco_cells net $start_nets $eco_nets] {
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $after $name]} {
      lappend differences "$kind $name is gone, was [dict get $before $name]"
    } elseif {![dict exists $before $name]} {
      lappend differences "$kind $name is new: [dict get $after $name]"
    } elseif {[dict get $before $name] ne [dict get $after $name]} {
      lappend differences "$kind $name was [dict get $before $name], is [dict get $after $name]"
    }
  }
}
foreach difference [lrange $differences 0 19] {
  puts "loop cone: $difference"
}
if {[llength $differences] > 20} {
  puts "loop cone: ... and [expr {[llength $differences] - 20}] more"
}
if {[llength $differences]} {
  puts "loop cone: FAIL [llength $differences] differences in the cone of $loop_pattern"
  exit 1
}
puts "loop cone: PASS [dict size $eco_cells] cells and [dict size $eco_nets] nets of the cone are unchanged"
exit 0
