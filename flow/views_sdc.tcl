# Hand-off constraints of one mode and corner

source [file dirname [file normalize [info script]]]/config.tcl
set results $env(RESULTS)
set stage $env(VIEWS_STAGE)
set views $env(VIEWS)
set corner $env(VIEWS_CORNER)
set mode $env(VIEWS_MODE)
if {![dict exists $mode_sdc_files $mode]} {
  error "views: no constraints for mode $mode"
}
set project_sdc $project_dir/constraints/[dict get $mode_sdc_files $mode]
set spef $views/${design_top}_$corner.spef

# Read the layout at this corner
puts "views: $mode constraints at $corner from $stage"
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $results/$stage.odb
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the parasitics, the constraints, then the parasitics again
# The port budgets pick their reference register from the arrivals that
# the parasitics give, and a port load that the constraints set after the
# first reading is timed only once they are read again.
set ::clock_tree_built [expr {$stage ni {floorplan macros pins pdn scan gplace stitch dplace}}]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_sdc $project_sdc
if {[file exists $spef]} {
  read_spef $spef
}
set plain_timing 1
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}

# Resolve each reference of the port budgets
# An input delay counts from the reference register's late arrival for -max
# and its early arrival for -min. An output delay counts back from its early
# arrival for -max and its late arrival for -min.
set source_file [open $project_sdc]
set text [read $source_file]
close $source_file
set references [dict create]
foreach {- variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
  set words [set ::$variable]
  if {!$::clock_tree_built} {
    dict set references $variable [list $clock "" 0.0 0.0]
    puts "views: $clock counts from its port, since $stage has no clock tree"
    continue
  }
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "views: $variable is '$words', which names no reference register"
  }
  set pin [lindex $words 3]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict set references $variable [list $clock [get_full_name $pin] $early $late]
  puts [format "views: %s counts from %s, %.3f ps early, %.3f ps late" $clock [get_full_name $pin] $early $late]
}
if {![dict size $references]} {
  error "views: $project_sdc takes no port budget from the mean clock arrival"
}

# Write the constraints with plain delays
set output $views/${design_top}_${mode}_$corner.sdc
set channel [open $output w]
puts $channel "# [string totitle $mode] mode at $corner, hand-off constraints"
puts $channel "# Written from $stage.odb and [file tail $spef] by the hand-off views; do not edit."
set resolved 0
set first_line 1
foreach line [split [string trimright $text \n] \n] {
  if {$first_line} {
    set first_line 0
    continue
  }
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]} $line -> variable]} {
    lassign [dict get $references $variable] clock pin early late
    if {$pin eq ""} {
      if {$variable eq [lindex [dict keys $references] 0]} {
        puts $channel "# Before the clock tree the delays count from the clock edge at the ports."
      }
      continue
    }
    if {$variable eq [lindex [dict keys $references] 0]} {
      puts $channel "# The delays below add the $corner clock arrival at the register nearest the"
      puts $channel "# mean. They carry no clock reconvergence credit, so an output path reads up"
      puts $channel "# to the shared part of its clock path lower than against that register."
      puts $channel "set_propagated_clock \[all_clocks\]"
    }
    puts $channel [format "# %s: %s, %.3f ps early, %.3f ps late" $clock $pin $early $late]
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.*)$} \
      $line -> indent command variable side value rest] && [dict exists $references $variable]} {
    lassign [dict get $references $variable] clock pin early late
    if {$command eq "set_input_delay"} {
      set delay [expr {$value + ($side eq "-max" ? $late : $early)}]
    } else {
      set delay [expr {$value - ($side eq "-max" ? $early : $late)}]
    }
    puts $channel [format "%s%s -clock %s %s %.3f %s" $indent $command $clock $side $delay $rest]
    incr resolved
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl} $line]} {
    error "views: cannot resolve '$line'"
  }
  foreach variable [dict keys $references] {
    if {[string first "\$$variable" $line] >= 0} {
      error "views: cannot resolve '$line'"
    }
  }
  puts $channel $line
}
close $channel
puts "views: wrote $output with $resolved port delays"
