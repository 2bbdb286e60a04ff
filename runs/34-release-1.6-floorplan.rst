Run 34: release 1.6, the floorplan of the 2:1 slot and its closure
==================================================================

Release 1.6 is a new layout of release 1.3's patched copy at 800 ps in the
SoC's 2:1 slot (``flow/wide16``). This run covers the five layouts that led
to the released flow, all built in a working tree with THREADS=8 from
synthesis to GDS, and the sign-off of the last one. Each try was judged at
placement and global routing first, and routed only with no overflow after
repair. The layout stages take about five minutes to the routed database,
threshold recovery one to six more.

Outline and first floorplan
---------------------------

.. code-block:: text

   floorplan: 39531 cells, 5869 um2 of cells and 3551 um2 of macros, core 168.480 x 82.080 um, 68.1% utilization
   floorplan: die 172.800 x 86.400 um (14929.9 um2 of at most 15000), 320 rows of 3200 sites

The first floorplan (commit ``593ffc6``) put the weight banks side by side
against the north edge with a 5.7 um channel, the survivor columns flush
with the north edge 8.8 um west of the reorder banks, full 2 um halos on the
pin sides and release 1.0's 0.54 um elsewhere, and a full row pair (2.16
um) between stacked survivor banks. It routed with no overflow after
repair, but:

* The sign-off's ``electrical`` check failed on 9 pins of one ``scan_en``
  net at SS (``rebuffer3545/A`` 0.3317 ns against 0.32 ns), an ``INVx1``
  driving six inverters. A slew and load margin of 10% in global routing's
  repair cleared it on the next route, and the whole sign-off then passed
  30 checks (``rebuilt`` and ``record`` failed only because the views and
  the record row were not yet committed).
* The cells stood at 74.0% of the area outside macros and halos after
  routing, over the plan's 73%.
* Threshold recovery found the flow's worst setup slack, read with the
  router's sign-off aim, at 3.9 ps after detailed routing and stopped after
  one batch, so 31.0% of the cells stayed SLVT against the limit of 32%.
  The worst path was the output layer's adder tree
  (``u_hidden.hid_h[9]`` to ``u_output.pair_sum[0][13]``), with the launch
  clock 29 ps later than the capture clock.

Narrower back halos
-------------------

The second floorplan (``555bbd4``) narrowed the back halos to 0.27 um and
the survivor stack gap to 0.48 um (ten M4 tracks), which gave 143 um2 back
to the rows. It routed at 72.8% with no overflow, recovery started from
15.4 ps and brought SLVT down to 16.1%, and the sign-off's slack, electrical,
placement, routing, power and drop checks passed. But the floorplan check
failed its macro orientation on the first placement: eight single-load
drivers of the east weight bank's address and data pins stood in the
channel behind it, next to the west bank's wrapper registers that feed
them, and pulled the mean of the bank's logic to 40.8 um against its pin
edge at 41.3 um. The clock tree and later layouts passed.

Pin drivers to the pin side
---------------------------

The detailed placement stage now moves each single-load driver of a macro
input that lies level with its macro and behind it to the front of its pin
before the repairs. The third layout moved every such driver level with
the bank (57 cells, many still over the bank's area after global
placement). The first placement passed, but the moves crowded the output
layer's edge: global routing kept one overflow on M4, and the sign-off
setup slack fell to +41.5 ps. The fourth layout (``6fa668d``) moves only the
drivers wholly behind the back edge (8 cells), and routes with no
overflow. Its sign-off failed ``electrical`` again, now on 12 pins of
another ``scan_en`` net at 0.375 ns (``rebuffer3649``, an ``INVx1`` driving
eleven loads over about 100 um).

That miss had a cause of its own. Both modes hold ``scan_en`` constant, so
the timer gives its tree no slew and the repair never sees it; with the
case lifted, the flow's timer on the fourth layout's global route showed
exactly the sign-off's 12 pins. Release 1.6's global routing now repairs
slew and load with the case lifted in both modes and sets it again before
timing repair (``ece69a5``); the worst slacks of all four scenes were seen
to come back to the same values. The macro timing report also failed on
that layout, on a reorder bank's clock gate 1.74 um from the bank, which
stands north-east of the bank's corner, outside its blockage; the report
now holds each gate out of the blockage over its macro (``5012b0c``).

Floorplan tries
---------------

Density is the standard-cell area over the core less the macros and their
blockages. Slacks are the sign-off's at SS (setup) and FF (hold) where a
sign-off ran, and the flow's own, read with the router's sign-off aim, at
global routing. Overflow is global routing's after repair.

==========================  ===========  ===========  ===========  ===========  ===========
Figure                      1            2            3            4            5 (release)
==========================  ===========  ===========  ===========  ===========  ===========
Back halo, stack gap (um)   0.54, 2.16   0.27, 0.48   0.27, 0.48   0.27, 0.48   0.27, 0.48
Pin drivers moved           none         none         57           8            8
Density, placed and routed  70.8, 74.0%  69.4, 72.8%  69.5, 72.0%  69.6, ·      69.6, 73.1%
Overflow after repair       0            0            1 (M4)       0            0
Global route WNS, TNS (ps)  -7.6, -26.8  +6.4, 0      -18.6, -712  -3.9, -4.9   -5.6, -7.8
Setup at SS, sign-off       +74.9 ps     +64.3 ps     +41.5 ps     ·            +55.7 ps
Hold at FF, sign-off        +9.6 ps      +9.4 ps      +10.2 ps     ·            +9.2 ps
SLVT share                  31.0%        16.1%        12.9%        15.8%        25.8%
Workload power, TT          45.63 mW     45.25 mW     45.02 mW     ·            45.63 mW
Static drop, worst rail     0.35%        0.35%        0.35%        ·            0.35%
Miss                        slew (first  macro        overflow     slew on      none
                            route)       orientation               scan_en
==========================  ===========  ===========  ===========  ===========  ===========

Try 1's figures are those of its second route, with the slew margin. A dot
marks a figure that was not read for that try. The worst setup paths of the
released layout at the sign-off are the half-cycle path from the weight
control state into the east bank's falling-edge clock gate (+55.7 ps) and
the soft output's tracer state into its low part (+73.7 ps); the worst hold
paths are the soft output's shift registers (+9.2 ps). The picture of each
try showed the ACS settling east of the survivor columns, between them and
the soft output, where the plan had it in the centre; the survivor write
logic fills the pocket.

Threshold recovery is sensitive to the flow's worst slack after detailed
routing, which the router's sign-off aim reads 50 to 70 ps below the
sign-off, and which came out between 1.2 and 15.4 ps over these tries.
The released layout started recovery at 1.2 ps, so it ended at 25.8% SLVT,
within the 32% limit but above release 1.4's 16.1%.

Released layout
---------------

The fifth layout passed the sign-off's slack, electrical, placement,
routing, power and drop checks in the working tree (the whole sign-off is
in run 35) and every own check:

.. code-block:: text

   PASS slot_outline: die 172.800 x 86.400 um, core 168.480 x 82.080 um, 14929.9 um2 of at most 15000, 320 rows of 3200 sites, aspect 2.0000, long side south, 321 rows would take 15023.4 um2, a 2.16 um margin
   PASS halos: 2.0 um halo on the pin side and 0.27 um on every other side round 8 macros, as halos.txt lists them
   check: 32 of 32 chains end in a scan_en gate, every one required
   utilization: final.def density 73.1% outside macros and halos, 7067.2 um2 of cells over 9672.7 um2
   vt: PASS SLVT share 25.8% of 44351 cells (at most 32%)
   spares: 11 by 5 grid, 34 clusters, 21 cells on macros
   spares: 0 of 45910 cells moved against the clock tree database

Before and after
----------------

==============================  ==========================  ==========================
Figure                          Release 1.4 (run 33)        Release 1.6
==============================  ==========================  ==========================
Die                             159.840 x 99.900 um,        172.800 x 86.400 um,
                                15,968 um2, 1.6:1           14,930 um2, 2:1
Core                            155.520 x 95.580 um,        168.480 x 82.080 um,
                                14,865 um2                  13,829 um2
Utilization, start              63.4%                       68.1%
Utilization, placed and routed  69.1%, 70.4%                74.4%, 76.8%
Density outside macros, halos   65.9% placed, 67.9% routed  69.6% placed, 73.1% routed
Overflow after repair           3                           0
Setup at SS (WNS), TNS          +76.9 ps, 0                 +55.7 ps, 0
Hold at FF                      +10.0 ps                    +9.2 ps
SLVT share                      16.1%                       25.8%
Logic cells, of them buffers    43,684, 2,273               44,351, 2,622
Spare cells                     686 in 49 clusters          658 in 47 clusters
Wire length                     217,421 um                  230,140 um
Workload power, TT (estimate)   44.55 mW                    45.63 mW
Static drop (estimate)          0.35% VDD, 0.30% VSS        0.35% VDD, 0.30% VSS
==============================  ==========================  ==========================

Release 1.4's density comes from the present utilization report run on its
final layout and first placement (release 1.3's). The loop figures of both
releases are in their loop reports and the README.

Not run here
------------

The DRC windows of this layout beyond the sign-off's own draw, the bench
set on both simulators (release 1.6's RTL is release 1.3's), and the
hand-off fault checks, which run 35 covers.
