#!/bin/sh
# deliberate test bug: a two-cycle path onto the path metric registers, which
# the loop report must catch

cat >> constraints/tellurite_det.sdc <<'SDC'

# Path metric registers taken over two cycles
set_multicycle_path -setup 2 -to [get_pins {u_acs.pm_q*/D}]
set_multicycle_path -hold 1 -to [get_pins {u_acs.pm_q*/D}]
SDC
echo "loop fault: a multicycle path onto u_acs.pm_q* planted in constraints/tellurite_det.sdc"
