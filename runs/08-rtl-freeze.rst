Run 08: RTL freeze
==================

The RTL is frozen at commit ``bf2467d``, whose routed layout gives SIGNOFF
PASS (run 07). The whole sign-off asked for no RTL change: every path met
at placement (run 02) and after routing, and no check failed on the RTL.
The last RTL change is ``b20dd9a`` (``N_HIDDEN`` = 7 and the network's
data registers without reset).

Frozen with it:

=====================  ===============================================  ======================
Item                   Value                                            Where
=====================  ===============================================  ======================
RTL                    ``rtl/*.sv`` as listed in ``design.json``        ``design.json``
South-edge pin order   ``ahb_*``, ``in_*``, ``out_*``, west to east,    ``flow/pin_order.tcl``
                       with the order within each group
Core                   154.278 x 96.390 um                              ``flow/config.tcl``
Die                    158.598 x 100.710 um, 15,972.4 um2               ``flow/config.tcl``
=====================  ===============================================  ======================

The outline comes from the synthesized area of the frozen RTL (5,643 um2 of
standard cells and 3,551 um2 of macros) at 62% starting utilization, 1.6:1
with the long side south, rounded up to whole rows and sites, with 2.16 um
between core and die for the pins (see the layout flow guide). The
floorplan stage now takes the frozen core instead of sizing it from the
netlist.

From here on, coverage runs in CI with the bench and the mutants, and an
RTL change needs a reason from a report, a review or a failing test.
