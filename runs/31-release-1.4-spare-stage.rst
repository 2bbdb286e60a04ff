Run 31: release 1.4, the spare stage and its layout
===================================================

Release 1.3 has no spare cells, so a fix after tape-out would need new base
layers. Release 1.4 takes release 1.3's netlist and clock tree database as
they are and adds a spare stage before global routing
(``flow/spare14/spares.tcl``), then routes with release 1.3's settings.
This run is the first build of that flow in a working tree (commits
``58df45c`` to ``f76a6b5``), with THREADS=8 for every layout stage.

Spare stage
-----------

The stage cuts the core into a 10 by 6 grid of 15.6 by 15.9 um cells and
puts a cluster at each centre outside the macros, their halos and the 4 um
pin keep-outs (36 of 60). It then groups the pins by edge and port prefix
and puts a cluster beside the port buffers of each run of about sixteen
pins (13). Every other cell is set LOCKED while the detailed placer puts
the spares on free sites, and temporary blockages cover the pin keep-outs.

.. code-block:: text

   spares: 45234 cells in the clock tree database
   spares: 10 by 6 grid, 36 clusters, 24 cells on macros
   spares: 87 pins on the south edge with prefix ahb, 5 clusters
   spares: 28 pins on the south edge with prefix in, 2 clusters
   spares: 17 pins on the south edge with prefix out, 1 clusters
   spares: 5 pins on the west edge with prefix other, 1 clusters
   spares: 65 pins on the west edge with prefix scan, 4 clusters
   spares: 49 clusters, 686 cells
   max displacement            7.3 u
   spares: 0 of 45234 cells moved against the clock tree database
   spares: 0 spares in a halo or a pin keep-out, clusters listed in spares.txt

The clusters spread 0.65 to 3.55 um from their centres, the widest beside
the AHB pins, where the port buffers fill the rows. The first try found
every grid point blocked, because the supply pins' shapes cover the die,
and the stage now leaves supply pins out of the keep-outs. A second try
stopped in the placement check, which saw the locked port buffers under
the temporary keep-outs; the check now runs after they are removed.

Layout against release 1.3
--------------------------

The routing stages ran on release 1.3's settings with 0 router violations.
Figures from the sign-off of this layout in the working tree (27 checks
passed; the others failed only on files that the working tree had not yet
made) and from the project's own checks:

==========================  ==========================  ==========================
Figure                      Release 1.3 (run 30)        Release 1.4
==========================  ==========================  ==========================
Setup, func, SS             +71.7 ps                    +76.9 ps
Hold, both modes, FF        +9.1 ps                     +10.0 ps
Loop setup at SS, hold FF   +88.2 ps, +56.0 ps          +92.8 ps, +56.1 ps
SLVT share                  13.9% of 42,991 cells       16.1% of 43,684 cells
Utilization                 63.37% start, 70.3% routed  63.37% start, 70.4% routed
Workload power, TT          44.81 mW (estimate)         44.55 mW (estimate)
Static drop                 0.35% VDD, 0.30% VSS        0.35% VDD, 0.30% VSS
Router violations           0                           0
==========================  ==========================  ==========================

The spares add 58.6 um2, 0.39% of the core, but repair after global
routing placed 34 um2 less than on release 1.3, so the routed utilization
rose by 0.1 point, not the 0.5 that the plan expected. The SLVT share rose
because threshold recovery stopped earlier: after detailed routing the
worst setup slack stood at 4.2 ps, and the recovery stops a step once the
slack settles under its floor, so it swapped 7,829 SLVT cells to LVT where
release 1.3 swapped 9,118. The share stays far under the 32% limit. Power
fell by 0.26 mW with the different routing, and the spares' own leakage is
too small to show.

The port slacks by endpoint (``make spare14-port-slacks``, compared with
``scripts/port_slack_delta.py``) moved by more than the few picoseconds
that the plan expected, because global routing and its repairs run again
around the spares:

.. code-block:: text

   port slack delta: 72 endpoints in build/tellurite_det_1250lp/port_slacks/final.txt, 72 in build/tellurite_det_spare14/port_slacks/final.txt
   port slack delta: setup changes -27.0 to +30.6 ps, hold changes -13.4 to +11.4 ps, worst setup 72.0 ps, worst hold 17.3 ps
   port slack delta: PASS

The largest hold loss is on ``in_sos`` into ``u_ctrl.ready_q`` (57.9 to
44.5 ps) and the smallest hold left is ``in_sample1[0]`` (17.3 ps); every
endpoint meets both budgets. The release notes list the groups.

Register checks
---------------

The first gate share on this layout failed with "49 flip-flops reach no
clock port", and the scan shift run failed every chain on registers outside
the chains, as the review expected (finding 36). With the spare flip-flops
left out and counted, the project's checks pass:

.. code-block:: text

   gates: 49 spare flip-flops with CLK on a tie net left out
   gates: PASS 7108 of 7215 flip-flops (98.5%) are behind clock gates, and every ungated group is in the list
   gates: FAIL spare flip-flop spare_g00_dff has CLK on _07696_, not on a tie net   (planted copy)
   scan shift: PASS
   reset_x FAIL: 321 of 439 checks found unknown outputs   (scan_out alone, listed)
   equiv: PASS: 1 netlist(s) proved equal to the RTL at N_HIDDEN=7

The first proof of the final netlist failed its count of dropped cells,
because the 49 spare tie-high cells have no connection but stay in the
proof as constants; the equivalence script now leaves tie cells out of
that count.
