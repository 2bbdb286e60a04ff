# Place-and-route settings for laypnr

# Aim repairs and reports at sign-off
# Timing then carries the derates and crosstalk margins that the sign-off
# timer applies, so placed slack is not read too kindly. The aim is kept in
# the database, so a report that is compared with sign-off's own figures
# sets plain_timing and turns it off.
if {[info exists ::plain_timing] && $::plain_timing} {
  set_signoff_aim -off
} else {
  set_signoff_aim
}

# Keep port buffers
# Sign-off wants a buffer at every port that switches, while the aim would
# leave ports with given outside timing bare and let repairs remove theirs.
set_opt_config -keep_port_buffers 1

# Bound the clock tree
# The tree builder spends skew on timing unless a bound is given, and takes
# its slew aim at the register pins from the same options. The values are
# the flow's.
if {[info exists ::clock_max_slew] && [info exists ::clock_max_skew]} {
  set ::clock_tree_options [list -max_slew $::clock_max_slew -max_skew $::clock_max_skew]
}

# Pad only the ends that miss hold
# Hold repair also pads ends that already meet the flow's margin, which the
# sign-off aim counts twice, so it is held to the ends that miss.
set ::hold_repair_options [list -hold_missed_only]
