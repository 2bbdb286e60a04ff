# Stream port slacks by endpoint

source [file dirname [file normalize [info script]]]/../flow/config.tcl
set results $env(RESULTS)
set stage $env(SLACKS_STAGE)
set corner $env(SLACKS_CORNER)
set sdc_file $env(SLACKS_SDC)
set output $env(SLACKS_OUT)

set inputs [list $results/$stage.odb $sdc_file]
if {$stage eq "final"} {
  lappend inputs $results/final.spef
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "slacks: cannot read $input"
    exit 1
  }
}

# Read the layout at one corner
puts "slacks: $stage at $corner, reading $results/$stage.odb"
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $results/$stage.odb
source $rc_script

# Time the final layout on its extracted wires
# The parasitics are read before the constraints, so that the port budgets
# take their reference register on the extracted clock tree, and again
# after them, so that the port loads get their wires.
if {$stage eq "final"} {
  read_spef $results/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
} else {
  read_sdc $sdc_file
  estimate_parasitics -placement
}

# Leave out the flow's sign-off aim
set ::plain_timing 1
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}

# Record the worst path into each endpoint
# An input port gets a row for each endpoint that it reaches, and an output
# port one for itself. An endpoint on the enable of an integrated clock
# gate is marked.
set records {}
set ports [get_ports -quiet {in_* out_*}]
if {![llength $ports]} {
  puts "slacks: no stream port found"
  exit 1
}
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  lappend records [join [list port $direction $name] \t]
  set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    foreach end [find_timing_paths $from_or_to $port -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set gate 0
      if {$direction eq "input"} {
        set gate [expr {[get_property $pin lib_pin_name] eq "ENA" && [string match ICG* [get_property [$pin instance] ref_name]]}]
      }
      lappend records [join [list $check $direction $name [get_full_name $pin] [format %.1f [get_property $end slack]] $gate] \t]
    }
  }
}

set channel [open $output w]
puts $channel [join $records \n]
close $channel
puts "slacks: $stage at $corner, [llength $ports] stream ports, [expr {[llength $records] - [llength $ports]}] endpoint slacks in $output"
