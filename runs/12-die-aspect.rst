Run 12: die at 1.6:1
====================

The specification's outline of 1.6:1 with the long side south is the die,
but the flow sized the core to 1.6:1 and added 2.16 um on every side, so
the frozen die of 158.598 x 100.710 um stood at 1.575:1. The floorplan
check held the core and passed.

Fix. The floorplan stage now sizes the die: its height solves
(1.6 *h* - 4.32)(*h* - 4.32) = core area at 62%, rounded up to whole rows,
and its width is 1.6 times that, which is a whole number of sites. For the
frozen RTL this gives 370 rows and 2,960 sites, 159.840 x 99.900 um, and
the outline is frozen there in ``config.tcl`` (``frozen_die``). The next row
up would give 16,055 um2, over the 15,973 um2 goal. The stage also prints the
die that the current netlist would need (``sized_die_um``), which a new
freeze copies. The derivation is in the outline section of the layout flow
guide.

The floorplan check now holds the die, not the core: the width must be no
more than one site plus 1.6 rows (0.486 um) off 1.6 times the height, which
is the same as one site in width and one row in height, with the width the
larger. The starting utilization must be within half a point of 62%. The
check was run on the placed DEF of the old outline and on a copy of the new
one with its width and height swapped, and failed on both:

.. code-block:: text

   FAIL outline: die 158.598 x 100.710 um, aspect 1.5748, width -2.538 um off 1.6 times the height (at most 0.486), long side south
   FAIL outline: die 99.900 x 159.840 um, aspect 0.6250, width -155.844 um off 1.6 times the height (at most 0.486), long side west
   check: 8 passed, 1 failed

On the new placement it passes 9 of 9:

.. code-block:: text

   PASS outline: die 159.840 x 99.900 um, aspect 1.6000, width -0.000 um off 1.6 times the height (at most 0.486), long side south
   PASS start_utilization: 61.86% of the core from the synthesized cells and macros (target 62%, within half a point)

The macros, pins and power grid are placed from the core by query and
followed the outline. The macros sit as the table of the layout flow guide
says: the weight banks stacked on the west edge from the north-west corner
(x 2.160, y 54.000 and 10.800, MY), the survivor columns at x 86.832 (MY)
and 117.936 (R0) from y 25.920, with the upper banks one grid step higher,
and the reorder banks in the south-east corner (x 149.040, R0). The macro
and pin checks pass, with the south-edge order unchanged.

The layout was then routed with ``make route`` at 4 threads (7 min 52 s
from the clock tree to the GDS), and the sign-off groups slack and power
were run on it. The first column is the layout of run 09, whose placement
is that of run 07. Between the two columns the pair sums were also
declared as one-dimensional arrays, which renamed registers but kept the
37,528 synthesized cells.

=================================  ======================  ======================
Figure                             Run 09                  Run 12
=================================  ======================  ======================
Die (um)                           158.598 x 100.710       159.840 x 99.900
Die aspect                         1.575                   1.600
Die area (um2)                     15,972.4                15,968.0
Core (um)                          154.278 x 96.390        155.520 x 95.580
Core area (um2)                    14,870.9                14,864.6
Starting utilization               61.8%                   61.9%
Placed utilization                 67.0%                   68.3%
Placed setup slack, ideal clocks   -0.6 ps                 +4.8 ps
Global route overflow              ·                       0
Router markers                     0                       0
Setup slack, func, SS (sign-off)   +78.7 ps                +76.2 ps
Hold slack, FF (sign-off)          +10.9 ps                +11.7 ps
Logic cells (no fillers, no taps)  43,633                  43,305
Hold buffers                       ·                       3,367
Power on the workload, TT          59.99 mW                60.03 mW
=================================  ======================  ======================

Not checked: the sign-off groups other than slack and power (electrical,
clocks, layout, decks, goals) and the hand-off views on the new outline.
The frozen die rests on the synthesized area of the present RTL. The clock
gating that is about to land changes that area, so the outline must be
frozen again from ``sized_die_um`` once it has.
