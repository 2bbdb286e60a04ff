Run 35: release 1.6 signed off on a clean build
===============================================

A clean clone of ``803e72c`` beside the locked limits and testbench, with
an empty ``build/`` folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It rebuilt all seven releases to GDS, ran the
project's own checks, views and hand-off of each, and the whole sign-off
of each, in 140 min 46 s (8,446 s), and exited 0:

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250lp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_spare14: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_metal15: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_wide16: 31 passed; not applicable: antenna, levels, record

The final DEFs, first 16 digits of sha256:

============  ====================  ===================================
Release       Final DEF             Against
============  ====================  ===================================
1.0           ``93d29b3a33a5889c``  as released
1.1           ``e902f9510b210868``  as released
1.2           ``523e2bbbaddeb5d4``  as released
1.3           ``e666aee81899424d``  as released
1.4           ``9f94bdccf447c217``  as released
1.5           ``475e3342226aa93a``  as released
1.6           ``b03d00d2ece37bae``  equal to run 34's released layout
============  ====================  ===================================

``--record`` added the figures of release 1.6 to ``runs/signoff.csv`` and
left every earlier row as it was. The sign-off's ``frozen`` check on
release 1.6 compared its pin order with release 1.0's final DEF of the same
build and passed.

Release bars
------------

On the same build, with its own ``--out``:

.. code-block:: text

   signoff run signoff/tellurite_det_wide16.toml --release -j 8   12 min 1 s
   SIGNOFF PASS tellurite_det_wide16: 32 passed; not applicable: antenna, levels

It ran alone as a whole sign-off, beside the hand-off fault checks of the
same build. ``lock``, ``frozen`` (release 1.0's pin order), ``equiv`` with
``scan_out`` compared, ``faults`` (2 of 2) and ``record`` were among its
checks.

Tool rows tried again
---------------------

Both ``tool:`` rows of ``signoff/pending`` were tried again in this build.
Release 1.1's ``equiv`` again leaves 209 of 7,215 registers' next states
undecided, and the ``rtl`` check again rests part of its compare points on
random cycles: 1,382 of 22,067 (1.0), 1,382 of 22,229 (1.1), 1,435 of
22,229 (1.2), 1,437 of 22,237 (1.3), 1,439 of 22,237 (1.4), 1,439 of
22,269 (1.5) and 1,437 of 22,269 (1.6). The project's own proofs of every
final netlist pass in full.

Own checks of release 1.6
-------------------------

``make wide16-checks`` in this build: the floorplan and scan check passes
9 checks on the first placement, the clock tree database, the spare
stage's layout and the final one, with 32 of 32 chains ending in their
``scan_en`` gate from the clock tree on, and fails on the copy with
``in_sample0[5]`` and ``in_sample0[4]`` swapped and on the copy with chain
0's gate bypassed; 98.5% of flip-flops gated; SLVT 25.8% of 44,351 cells;
utilization 68.1% at the start, 76.8% routed, 73.1% of the area outside
macros and halos; scan shift of 32 chains with no macro clock pulse or
SRAM access in shift, and the ungated chip enable fault failing it; the
four-state reset run with every output known, ``scan_out`` included; the
equivalence with ``scan_out`` compared; loop +118.8 ps at SS, +54.8 ps hold
at FF; the port slacks; the macro timing with the weight copy path at
+292.0 ps (clock tree database) and +299.4 ps (final) setup at SS; the
macro clock count and its stuck-open fault; the scan enable report
(+4,841.7 ps setup at SS, +128.7 ps hold at FF); 658 spares in 47 clusters,
none used; the LEF pin order against release 1.5's, and its fault. The
hand-off folder passes its 34 checks (``check_views``).

Hand-off files of the clean build:

==========================  ====================================================================
File                        sha256
==========================  ====================================================================
``final.def``               ``b03d00d2ece37bae2311389ce15efbbf9dc6d25ba462a3190060dfed79380082``
``tellurite_det.v``         ``616b60ed372623517a1407af5587c16f46eb9eb2c72256349afdff5ba1c55023``
``tellurite_det_SS.spef``   ``a2ac89bffa111f23326c9e7f514ccddacbc8037f2e098e1333525e61ead09394``
``tellurite_det_FF.spef``   ``9f73e4a9cd5355ed71ef54d4ac019d6d7171151b39e9a35ff91f2912fa85acbc``
``tellurite_det.gds``       ``9116d1d365d9588fb7da9db11a1c5d8b6597e825fe8daa7d60552d730cd6a350``
==========================  ====================================================================

CI
--

A fresh clone of ``9b92a20`` (``803e72c`` and commits that change only
documents, records, the pending rows' text and the DRC window map) beside
the lock, with an empty ``HOME`` and alone on the machine, ran ``bash
.ci/run``: 16 of 16 steps passed in 15 min 32 s (932 s). The longest steps
were the routed sign-off subset without ``frozen`` (250 s), the function
checks (161 s), release 1.6's routing (147 s) and its own checks (142 s).
A first CI run on ``c107f49`` failed its early sign-off on the functional
budget of ``scan_out`` on the first placement, which ``803e72c`` restored
to the configuration.

Not run here
------------

The DRC deck's default draw ran on 36 of release 1.6's 162 windows in this
build; four more draws with seeds 1 to 4 on the same layout in a working
tree (run 34) bring it to 103 of 162, with no violation. ``make
wide16-handoff-faults`` ran in this build after the sign-off, beside the
release run, and passed 15 of 15. ``make bench-set`` was not run for release 1.6, whose RTL
is release 1.3's (123 runs passed in run 30).
