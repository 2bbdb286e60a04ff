# Timing repair on the routed design

set previous_stage final
source [file dirname [file normalize [info script]]]/open_corners.tcl

set block [ord::get_db_block]

# Read parasitics
# Sign-off's extraction of the final layout is read where ECO_SPEF names
# its folder (SS.spef and FF.spef), else the design is extracted here.
if {[info exists env(ECO_SPEF)] && $env(ECO_SPEF) ne ""} {
  foreach {mode sdc} $mode_sdc_files {
    foreach corner $timing_corners {
      read_spef -corner ${mode}_$corner $env(ECO_SPEF)/$corner.spef
    }
  }
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
puts [format "eco: worst setup slack %.1f ps, hold %.1f ps before the round" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note the master and place of every cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair what misses
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

# Legalize the changed cells alone
# Unchanged cells are locked around the legalization, so that only new and
# resized cells move and the wires of the rest stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the touched nets
# A net loses its wires where a pin of it was added, removed or moved.
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added new cells, [dict size $touched] nets to route again"
global_route -end_incremental

# Route and fill again
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $results/eco_drc.rpt \
  -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the views before extraction
write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

# Time the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "eco: worst setup slack %.1f ps, hold %.1f ps after the round" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
