Run 26: release 1.2, clean build of all three releases
======================================================

A clean clone of ``b2318c9`` with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 72 min 31 s. It built
release 1.0 to GDS, release 1.1's ECO and release 1.2's flow, their own
checks and views, and the whole sign-off of each, and recorded the figures
in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tellurite_det: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, levels, record
   SIGNOFF OPEN tellurite_det_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: lock, antenna, levels, faults, record

The final DEFs of releases 1.0 and 1.1 came out as released (sha256
``93d29b3a33a5889c`` and ``e902f9510b210868``), and release 1.2's equals
that of run 25 (``523e2bbbaddeb5d4``). The clone stood outside the folder
that holds the lock, so ``lock`` had nothing to compare there.

Release bars
------------

``signoff run signoff/tellurite_det_1250.toml --release`` on the same build,
from a checkout of ``b2318c9`` beside the lock, took 12 min 39 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  bench        14 of 16 items passed, 208 s
   ERROR coverage     1 of 2 items passed, 428 s
   ERROR mutants      0 of 1 items passed, 552 s
   FAIL  gatesim      20 of 24 items passed, 689 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tellurite_det_1250 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record

The bench, coverage, mutant and gate simulation items are the locked
bench's copy and gaps runs at 0.8 ns (run 22), which the release bars do not
admit as open items. ``record`` fails because ``b2318c9`` holds no grade
rows yet; the clean build above wrote them, and ``3943b23`` commits them.
The same run from a checkout of ``610d41c``, which holds the record, took
11 min 8 s. It passed 27 checks, ``lock``, ``frozen``, ``ir`` and
``record`` (17 of 17 figures as recorded) among them, and failed only the
bench, coverage, mutant and gate simulation items:

.. code-block:: text

   SIGNOFF FAIL tellurite_det_1250 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: antenna, levels, faults

Its ``rtl`` check proves every register pair but leaves 1,435 of 22,229
compare points, the network layers' sums, to 20,000 random cycles, as on
releases 1.0 and 1.1; ``make 1250-equiv`` proves both netlists in full.

Figures
-------

=====================================  ====================================
Figure                                 Release 1.2
=====================================  ====================================
Setup, func, SS                        +59.1 ps (output layer sum)
Hold, FF, both modes                   +9.3 ps
Setup, shift, SS                       +2,704.1 ps
Loop at SS and FF (loop report)        +84.1 ps setup, +51.1 ps hold
Throughput, latency                    1.0000, 840 cycles
Workload power, TT                     66.27 mW, 47.16 mW of it the SRAMs
                                       (estimate)
Static drop                            0.53% ``VDD``, 0.46% ``VSS``
                                       (estimate)
``clk`` insertion, mean                205.2 ps at SS, 119.4 ps at FF
Clock skew, port skew                  30.6 ps, 19.5 ps
Cells placed, utilization              43,088, 70.7%
SLVT share                             15.4%
Router markers, DRC                    0, none in the deck's judged rules
=====================================  ====================================

The power rose from release 1.1's 57.99 mW by 14%, close to the ratio of
the clocks (12.5%) with the SRAMs' powers scaled alike.

DRC windows
-----------

The sign-off's own draw and eight further draws (``make 1250-drc-draws``,
seeds 1 to 8) have drawn 117 of the die's 160 windows, and the last two
added three and two. Of the 43 never drawn, 14 hold logic cells and 4 lie
wholly under macros. None of the nine draws found a marker outside the
rules that stock blocks break too.

CI
--

``.ci/run`` on a fresh clone of ``b2318c9``, with an empty ``HOME``, took
21 min 37 s and failed one of 14 steps:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/tellurite_det/final.def

CI no longer builds release 1.0, so the routed sign-off step of release 1.2
cannot run ``frozen``. ``610d41c`` leaves ``frozen`` to ``make signoff``
and adds a step that compares the grade's LEF pins with release 1.1's
committed LEF, beside the floorplan check's outline and pin order. CI on a
fresh clone of ``610d41c`` passed all 15 steps in 21 min 3 s:

==========================  ======
Step                        Time
==========================  ======
Function checks (sign-off)  216 s
Frozen inputs               1 s
Placement                   32 s
Early sign-off              76 s
Route to the final layout   475 s
Own checks                  47 s
Loop report                 51 s
Routed sign-off             268 s
LEF pins                    37 s
Equivalence                 34 s
Scan shift                  18 s
==========================  ======
