# Path metric loop session

source [file dirname [file normalize [info script]]]/../flow/config.tcl

set mode $env(LOOP_MODE)
set corner $env(LOOP_CORNER)
set def_file $env(LOOP_DEF)
set spef $env(LOOP_SPEF)
set sdc_file $env(LOOP_SDC)
set records_file $env(LOOP_RECORDS)
set work_dir $env(LOOP_WORK)
set path_count [expr {[info exists env(LOOP_PATHS)] ? $env(LOOP_PATHS) : 10}]

# Loop registers and their data pin
set loop_pattern {u_acs.pm_q*}
set data_pin D

# Checks of each session
# Setup is timed at SS and FF and hold at FF, in the functional mode. The
# shift mode only has its constraints checked, since scan_en there selects
# the scan input of every loop register.
set checks_by_session {func,SS {setup max} func,FF {setup max hold min} shift,SS {}}

set records {}
set failures 0

proc record {args} {
  lappend ::records [join $args \t]
}

proc fail {message} {
  incr ::failures
  record fail $message
  puts "loop: FAIL $message"
}

# Write the records and stop
proc finish {} {
  global records records_file failures mode corner
  file mkdir [file dirname $records_file]
  set channel [open $records_file w]
  puts $channel [join $records \n]
  close $channel
  puts "loop: $mode at $corner, $failures failures, records in $records_file"
  exit [expr {$failures ? 1 : 0}]
}

# Name a list of objects briefly
proc brief_names {names} {
  set count [llength $names]
  if {$count <= 3} {
    return [join $names ", "]
  }
  return "[join [lrange $names 0 1] ", "] and [expr {$count - 2}] more"
}

# Drop the suffix that synthesis gives register names
proc plain_name {name} {
  regsub -all {\$_[A-Z0-9_]+_} $name ""
}

# Check the inputs
record session $mode $corner [file tail $sdc_file]
if {![dict exists $checks_by_session $mode,$corner]} {
  fail "no loop session is defined for mode $mode at $corner"
  finish
}
foreach input [list $def_file $spef $sdc_file] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}
if {$failures} {
  finish
}
file mkdir $work_dir

# Read the layout at one corner
# Only this corner's libraries are read, because with several corners loaded
# the fast view would get the slow delays.
puts "loop: $mode mode at $corner, reading $def_file"
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Read the constraints, then the parasitics
# The parasitics come last, because a port load that the constraints set
# after them would be timed without its wires.
puts "loop: reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc [file tail $sdc_file]: $message"
  finish
}
source $rc_script
read_spef $spef

# Find the loop registers
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set registers {}
foreach cell [get_cells -quiet $loop_pattern] {
  if {[dict exists $register_names [get_full_name $cell]]} {
    lappend registers $cell
  }
}
puts "loop: [llength $registers] registers match $loop_pattern"
if {![llength $registers]} {
  fail "no register matches $loop_pattern"
  finish
}

# Sort the register pins
set clock_pins {}
set data_pins {}
set output_pins {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend output_pins $pin
    } elseif {[get_property $pin lib_pin_name] eq $data_pin} {
      lappend data_pins $pin
    }
  }
}
if {[llength $data_pins] != [llength $registers] || [llength $clock_pins] != [llength $registers]} {
  fail "expected one $data_pin pin and one clock pin on each of the [llength $registers] loop registers,\
    found [llength $data_pins] and [llength $clock_pins]"
  finish
}

# Find the loop clocks
set loop_clocks [dict create]
foreach pin $clock_pins {
  foreach clock [get_property $pin clocks] {
    dict set loop_clocks [get_name $clock] 1
  }
}
if {![dict size $loop_clocks]} {
  fail "no clock reaches the loop registers"
  finish
}

# Trace the loop cone
# Every arc is traced, disabled ones too, so that a disabled arc cannot hide
# a cell from the checks below. Other registers are dropped, because the scan
# chains put some of them in both cones although no loop path passes them.
puts "loop: tracing the cone between the loop registers"
set fanout_names [dict create]
foreach cell [get_fanout -from $output_pins -flat -only_cells -trace_arcs all] {
  dict set fanout_names [get_full_name $cell] 1
}
set loop_cells $registers
set loop_cell_names [dict create]
foreach cell $registers {
  dict set loop_cell_names [get_full_name $cell] register
}
# The top instance stands for the ports. A loop register that ends a scan
# chain drives a scan output, and scan_en reaches every register, so the top
# instance can come back from both traces. It holds no loop logic and is
# dropped.
foreach cell [get_fanin -to $data_pins -flat -only_cells -trace_arcs all] {
  set name [get_full_name $cell]
  if {$name eq ""} {
    continue
  }
  if {[dict exists $fanout_names $name] && ![dict exists $register_names $name]} {
    lappend loop_cells $cell
    dict set loop_cell_names $name logic
  }
}

# Collect the loop pins, nets and masters
# Every pin of a loop cell counts for the exception check. The scan pins of
# the registers are left out of the path pins, because the functional mode
# ties their enable low on purpose and no loop path uses them.
set loop_pin_names [dict create]
set path_pin_names [dict create]
set loop_net_names [dict create]
set loop_masters [dict create]
set slvt_cells 0
foreach cell $loop_cells {
  set master [get_property $cell ref_name]
  dict set loop_masters $master 1
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
  set kind [dict get $loop_cell_names [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    dict set loop_pin_names $name 1
    if {$kind eq "register" && ![get_property $pin is_register_clock] \
      && [get_property $pin direction] ne "output" && [get_property $pin lib_pin_name] ne $data_pin} {
      continue
    }
    dict set path_pin_names $name 1
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net ne "NULL"} {
        dict set loop_net_names [get_full_name $net] 1
      }
    }
  }
}
set cone_count [llength $loop_cells]
puts [format "loop: cone of %d cells, %d of them SLVT" $cone_count $slvt_cells]
record cone [llength $registers] [expr {$cone_count - [llength $registers]}] $slvt_cells \
  [join [dict keys $loop_clocks] ", "]

# Report the worst paths
# One path is taken per endpoint, so the table shows the worst endpoints.
set checks [dict get $checks_by_session $mode,$corner]
foreach {check delay} $checks {
  puts "loop: worst $check paths at $corner"
  set ends [find_timing_paths -from $registers -to $data_pins -path_delay $delay \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path from the loop registers to the loop registers"
    continue
  }
  set rank 0
  foreach end $ends {
    incr rank
    set cells {}
    foreach point [get_property $end points] {
      set instance [[get_property $point pin] instance]
      if {$instance ne "NULL"} {
        set name [plain_name [get_full_name $instance]]
        if {![dict exists $cells $name]} {
          dict set cells $name [get_property $instance ref_name]
        }
      }
    }
    set slvt [llength [lsearch -all [dict values $cells] *_SL]]
    set start_name [plain_name [get_full_name [[get_property $end startpoint] instance]]]
    set end_name [plain_name [get_full_name [[get_property $end endpoint] instance]]]
    record path $check $rank [format %.1f [get_property $end slack]] [dict size $cells] $slvt $start_name $end_name
    if {$rank == 1} {
      dict for {name master} $cells {
        record cell $check $name $master
      }
    }
  }
}

# Check that each endpoint is timed by one clock period
# The report lists unconstrained paths too. A loop path must sit in its
# clock's group and be captured one period after launch for setup and at
# the launch edge for hold.
set expected_ends [llength $data_pins]
foreach {check delay} $checks {
  puts "loop: checking that every $check path of the loop is timed over one period"
  set paths_file $work_dir/${mode}_${corner}_$check.txt
  report_checks -from $registers -to $data_pins -path_delay $delay -unconstrained \
    -group_path_count [expr {10 * $expected_ends}] -endpoint_path_count 1 -format full -digits 3 > $paths_file
  set channel [open $paths_file]
  set text [read $channel]
  close $channel
  set blocks [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end]
  set timed 0
  set wrong {}
  foreach block $blocks {
    set endpoint unknown
    regexp -line {^Endpoint: (\S+)} $block -> endpoint
    set endpoint [plain_name $endpoint]
    if {![regexp -line {^Path Group: (.*)$} $block -> group]} {
      set group none
    }
    set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $block]
    if {![dict exists $loop_clocks $group] || [llength $edges] != 6} {
      lappend wrong "$endpoint (group $group)"
      continue
    }
    lassign $edges - launch_time launch_clock - capture_time capture_clock
    set period [get_property [get_clocks $capture_clock] period]
    set cycle [expr {$check eq "setup" ? $period : 0.0}]
    if {![dict exists $loop_clocks $launch_clock] || ![dict exists $loop_clocks $capture_clock] \
      || abs($capture_time - $launch_time - $cycle) > 0.001} {
      lappend wrong [format "%s (%s %.3f ps to %s %.3f ps)" $endpoint $launch_clock $launch_time \
        $capture_clock $capture_time]
      continue
    }
    incr timed
  }
  record endpoints $check $timed $expected_ends [join [dict keys $loop_clocks] ", "] [brief_names $wrong]
  if {$timed != $expected_ends || [llength $wrong]} {
    fail "$check at $corner: $timed of $expected_ends loop endpoints are timed over one period,\
      [llength $wrong] are not ([brief_names $wrong])"
  }
}

# Check for disabled arcs and constants on the loop
# A constant from case analysis, a set_disable_timing or a broken
# combinational loop shows up here as a disabled arc.
if {[llength $checks]} {
  puts "loop: checking for disabled arcs on the loop"
  with_output_to_variable text {
    report_disabled_edges
  }
  set disabled {}
  set scan_arcs 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3} {
      continue
    }
    lassign $words first second third
    if {[dict exists $loop_cell_names $first]} {
      if {[dict exists $path_pin_names $first/$second] && [dict exists $path_pin_names $first/$third]} {
        lappend disabled "$first $second to $third ([lindex $words end])"
      } else {
        incr scan_arcs
      }
    } elseif {[dict exists $path_pin_names $second]} {
      lappend disabled "$first to $second ([lindex $words end])"
    } elseif {[dict exists $loop_pin_names $second]} {
      incr scan_arcs
    }
  }
  record disabled [llength $disabled] $scan_arcs [brief_names $disabled]
  if {[llength $disabled]} {
    fail "disabled arcs on the loop at $corner: [brief_names $disabled]"
  }
}

# Write the constraints as the timer holds them
# The timer writes every exception and constant with its objects resolved,
# whatever loops, variables or sourced files made them.
set held_sdc $work_dir/${mode}_${corner}_held.sdc
write_sdc -digits 4 $held_sdc
puts "loop: constraints as held by the timer in $held_sdc"

# Commands of the held constraints
set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_data_check}
set other_exceptions {
  set_disable_timing set_clock_groups set_case_analysis set_logic_zero set_logic_one set_logic_dc set_sense
  set_clock_sense
}
set plain_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_gating_check set_load set_driving_cell set_drive set_input_transition
  set_timing_derate set_input_delay set_output_delay set_max_fanout set_max_transition set_max_capacitance
  set_min_capacitance set_fanout_load set_units set_operating_conditions set_wire_load_model set_wire_load_mode
  set_max_area set_ideal_network set_ideal_latency set_ideal_transition set_resistance set_port_fanout_number
  set_max_time_borrow set_min_pulse_width set_hierarchy_separator set_voltage set_wire_load_selection_group
  set_wire_load_min_block_size set_level_shifter_strategy set_level_shifter_threshold
}

# Describe an object of the held constraints
proc object_on_loop {type name} {
  global loop_cell_names loop_pin_names loop_net_names loop_masters loop_clocks
  switch $type {
    pin {return [dict exists $loop_pin_names $name]}
    cell {return [dict exists $loop_cell_names $name]}
    net {return [dict exists $loop_net_names $name]}
    lib_cell {return [dict exists $loop_masters [lindex [split $name /] end]]}
    lib_pin {return [dict exists $loop_masters [lindex [split $name /] end-1]]}
    clock {return [dict exists $loop_clocks $name]}
  }
  return 0
}

# Resolve the object queries of the held constraints
# Each query returns words of the form type:name, so that an exception's
# objects can be matched against the loop by name.
proc query {type command args} {
  set found {}
  set patterns {}
  set options {}
  foreach word $args {
    if {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {$type eq "clock"} {
    foreach pattern $patterns {
      foreach clock [get_clocks -quiet $pattern] {
        lappend found clock:[get_name $clock]
      }
    }
    return $found
  }
  foreach object [$command -quiet {*}$options $patterns] {
    lappend found $type:[get_full_name $object]
  }
  if {![llength $found]} {
    lappend found unresolved:[join $patterns " "]
  }
  return $found
}

# Flatten nested object lists into type:name words
proc tagged {value} {
  set found {}
  foreach item $value {
    if {[regexp {^[a-z_]+:} $item]} {
      lappend found $item
    } elseif {[llength $item] > 1 || $item ne $value} {
      lappend found {*}[tagged $item]
    }
  }
  return $found
}

set held_exceptions {}
proc hold_command {command args} {
  lappend ::held_exceptions [list $command $args]
  return ""
}
interp create held
foreach {command type} {
  get_ports port get_pins pin get_cells cell get_nets net get_clocks clock get_lib_cells lib_cell get_lib_pins lib_pin
} {
  interp alias held $command {} query $type $command
}
held eval {proc all_clocks {} {return {}}}
foreach command [concat $path_exceptions $other_exceptions] {
  interp alias held $command {} hold_command $command
}
foreach command $plain_commands {
  held eval [list proc $command args {return ""}]
}
held eval {rename unknown ""}
held eval {proc unknown {args} {error "unknown command [lindex $args 0]"}}
if {[catch {held eval [list source $held_sdc]} message]} {
  fail "the held constraints of $mode cannot be read: $message"
}
interp delete held

# Check each exception against the loop
# A path exception applies to a loop path when each of its -from, -through
# and -to lists names a loop object or the loop clock. Any other exception
# fails as soon as it names a cell, pin or net of the cone.
set touching 0
set index 0
foreach entry $held_exceptions {
  lassign $entry command words
  incr index
  set lists [dict create]
  set flags {}
  for {set position 0} {$position < [llength $words]} {incr position} {
    set word [lindex $words $position]
    if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> key]} {
      dict lappend lists $key [tagged [lindex $words [incr position]]]
    } elseif {$word in {-group -clocks -clock}} {
      dict lappend lists clocks [tagged [lindex $words [incr position]]]
    } elseif {$word in {-comment -name}} {
      incr position
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } elseif {[llength [tagged $word]]} {
      dict lappend lists objects [tagged $word]
    } else {
      lappend flags $word
    }
  }
  set named {}
  set on_loop {}
  set reasons {}
  dict for {key groups} $lists {
    foreach group $groups {
      foreach object $group {
        regexp {^([a-z_]+):(.*)$} $object -> type name
        lappend named "$type $name"
        if {$type eq "unresolved"} {
          lappend reasons "names $name, which matches no object"
        } elseif {$type ne "clock" && [object_on_loop $type $name]} {
          lappend on_loop "$type [plain_name $name]"
        }
      }
    }
  }
  if {[llength $on_loop]} {
    lappend reasons "names [brief_names [lsort -unique $on_loop]] of the loop cone"
  }
  if {$command in $path_exceptions} {
    set covers [expr {[dict size $lists] > 0}]
    foreach key {from to through} {
      if {![dict exists $lists $key]} {
        continue
      }
      set hit 0
      foreach group [dict get $lists $key] {
        foreach object $group {
          regexp {^([a-z_]+):(.*)$} $object -> type name
          if {[object_on_loop $type $name] && ($type ne "clock" || $key ne "through")} {
            set hit 1
          }
        }
      }
      if {!$hit} {
        set covers 0
      }
    }
    if {$covers} {
      lappend reasons "covers the loop paths"
    }
  }
  set counts [dict create]
  foreach object $named {
    dict incr counts [lindex $object 0]
  }
  set summary [join [lmap {type count} $counts {string cat "$count $type" [expr {$count == 1 ? "" : "s"}]}] ", "]
  set examples [brief_names [lmap object [lsort -unique $named] {plain_name [lindex $object 1]}]]
  set verdict [expr {[llength $reasons] ? "FAIL" : "ok"}]
  record exception $index $command [join $flags " "] $summary $examples $verdict [join [lsort -unique $reasons] "; "]
  if {[llength $reasons]} {
    incr touching
    fail "$mode exception $index ($command [join $flags " "]) [join [lsort -unique $reasons] "; "]"
  }
}
puts "loop: [llength $held_exceptions] exceptions and constants held in $mode, $touching on the loop"

finish
