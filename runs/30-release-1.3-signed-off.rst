Run 30: release 1.3 signed off, clean build of all four releases
================================================================

A clean clone of ``5b64409`` under the same parent folder as the lock, with
an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 97 min 6 s and exited 0. It built release 1.0
to GDS, release 1.1's ECO, release 1.2's and release 1.3's flows, the own
checks, views and hand-off of each, and the whole sign-off of each:

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250lp: 31 passed; not applicable: antenna, levels, record

The recorded figures did not move: ``runs/signoff.csv`` came out as
committed, with release 1.3's rows from run 29. The final DEFs are:

=========  ====================  ============================
Release    Final DEF (sha256)    Against the released one
=========  ====================  ============================
1.0        ``93d29b3a33a5889c``  equal
1.1        ``e902f9510b210868``  equal
1.2        ``523e2bbbaddeb5d4``  equal
1.3        ``e666aee81899424d``  equal to run 29's layout
=========  ====================  ============================

Release bars
------------

``signoff run signoff/tellurite_det_1250lp.toml --release`` on the same
build, from the same checkout beside the lock and with its own output
folder, took 12 min 53 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 121 s
   PASS  faults       1 of 1 items passed, 109 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tellurite_det_1250lp: 32 passed; not applicable: antenna, levels

The planted fault, the reorder banks' macro gate opening one cycle late,
was caught by the workload run (mismatch at symbol 0 of the first sector).

Own checks of release 1.3
-------------------------

Every own check of release 1.3 passed in the same build: the floorplan and
scan targets on the placed and the final layout (9 of 9 each), clock gating
(7,108 of 7,215 flip-flops behind gates, the ungated groups listed), SLVT at
13.9% of 42,991 cells, utilization, the stream port slacks, the loop report,
the macro clock and path report, the equivalence of ``final.v`` and
``synth.v`` with the patched RTL, the macro clock count with its planted
stuck-open gate failing as expected (38,062 pulses without a request), the
scan shift of all 32 chains with no macro clock pulse or SRAM access in
shift and its planted ungated chip enable failing as expected (263 pulses,
263 accesses), the clock report, and the hand-off folder (34 of 34 checks,
56 of 56 port slacks). The four-state reset run passed on the RTL (439
checks) and on the final netlist found ``scan_out`` unknown in 321 of 439
checks and no other output, the listed miss ``reset_x_netlist_scan_out``.
``make 1250lp-handoff-faults`` on this build's hand-off folder saw all 15
planted faults fail its checks.

Power
-----

==========================================  ===========  ===========
Part (mW, TT, estimate)                     Release 1.2  Release 1.3
==========================================  ===========  ===========
Macros, fixed per bank (limits)             19.16        19.16
Macro models, clock and access energy       26.97        6.59
Macro models, leakage                       1.03         1.03
Standard cells, clock tree                  3.16         3.09
Standard cells, sequential                  8.04         7.72
Standard cells, combinational               7.91         7.22
Of the standard cells, leakage              0.16         0.14
Total (``power_mw``)                        66.27        44.81
==========================================  ===========  ===========

Hand-off
--------

``make 1250lp-handoff`` in this build wrote the hand-off folder. Its files
have these sha256 (the GDS records its write time, so its hash differs from
one build to the next):

============================  ==================================================================
File                          sha256
============================  ==================================================================
``final.def``                 ``e666aee81899424db5181645cd92987279b2ffab3ec79b61a1cbb7248f05c40d``
``tellurite_det.v``           ``757180d906774f7f77a15bb66e050fcbc1906867e506dc6e72cebd4262cfaa74``
``tellurite_det_SS.spef``     ``60ab5961064bfc84a3b4d740ca493b30a360518199c297230cc66c04675d5d0f``
``tellurite_det_FF.spef``     ``d5bddde6aba9aa39630fae83d724dd245b9abfded9c8e32faa3e218cfc798d10``
``tellurite_det.gds``         ``9aa2a554e374aca12b26c5d98839224a047eced1e66a9ea64236f2d0467ec585``
============================  ==================================================================

CI
--

A fresh clone of ``35f1a04`` (``5b64409`` with a tools note and release
1.3's set of ``make bench-set``) beside the lock, with an empty build folder
and an empty ``HOME``, ran ``bash .ci/run`` alone on the machine: 16 of 16
steps passed in 19 min 53 s (1,193 s). The function checks of release 1.3
took 185 s, the routed sign-off checks 277 s, and the macro clock count
24 s. A fresh clone of ``9c4a3e2``, which adds only documents and records,
passed the same 16 steps in 17 min 23 s (1,043 s), also alone.

Not run
-------

The DRC deck ran on 36 windows in each sign-off. Four more draws (seeds 1
to 4) on the same layout in a working tree brought release 1.3 to 101 of
the die's 160 windows, with no violation; the other 59, 30 of them with
logic cells, were not drawn.

``make handoff-faults`` and ``make 1250-handoff-faults`` of the earlier
releases, and ``make bench-set``, were not run in this build; release 1.3's
123 bench-set runs passed in a working tree on both simulators. The SRAM
figures (paths, power, drop) rest on typical-only models and are
estimates.
