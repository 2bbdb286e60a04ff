Run 33: releases 1.4 and 1.5 signed off on a clean build
========================================================

A clean clone of ``1190f05`` beside the locked limits and testbench, with
an empty ``build/`` folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It rebuilt all six releases to GDS, ran the
project's own checks, views and hand-off of each, and the whole sign-off
of each, in 125 min 10 s (7,510 s), and exited 0:

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250lp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_spare14: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_metal15: 31 passed; not applicable: antenna, levels, record

The final DEFs, first 16 digits of sha256:

============  ====================  ===================================
Release       Final DEF             Against
============  ====================  ===================================
1.0           ``93d29b3a33a5889c``  as released
1.1           ``e902f9510b210868``  as released
1.2           ``523e2bbbaddeb5d4``  as released
1.3           ``e666aee81899424d``  as released
1.4           ``9f94bdccf447c217``  equal to run 31's working-tree layout
1.5           ``475e3342226aa93a``  equal to run 32's working-tree layout
============  ====================  ===================================

``--record`` added the figures of releases 1.4 and 1.5 to
``runs/signoff.csv`` and left every earlier row as it was.

Release bars
------------

On the same build, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/tellurite_det_spare14.toml --release -j 6   13 min 56 s
   SIGNOFF PASS tellurite_det_spare14: 32 passed; not applicable: antenna, levels
   signoff run signoff/tellurite_det_metal15.toml --release -j 8   12 min 20 s
   SIGNOFF PASS tellurite_det_metal15: 32 passed; not applicable: antenna, levels

Release 1.4's release run started when the clean build's whole sign-off of
release 1.4 ended, while make went on with release 1.5's checks, and the
clean build's whole sign-off of release 1.5 began before it ended, so for
about ten minutes two whole sign-offs shared the machine. Both passed, and
the figures agree with the working-tree runs 31 and 32.

Tool rows tried again
---------------------

Both ``tool:`` rows of ``signoff/pending`` were tried again in this build.
Release 1.1's ``equiv`` again leaves 209 of 7,215 registers' next states
undecided, and the ``rtl`` check again rests part of its compare points on
random cycles: 1,382 of 22,067 (1.0), 1,382 of 22,229 (1.1), 1,435 of
22,229 (1.2), 1,437 of 22,237 (1.3), 1,439 of 22,237 (1.4) and 1,439 of
22,269 (1.5, with ``scan_out`` compared). The project's own proofs of every
final netlist pass in full.

Own checks
----------

Release 1.4 (``make spare14-checks``): floorplan and scan check on the
first placement, the spare stage's layout and the final one; 98.5% of
flip-flops gated with 49 spare flip-flops left out, and a spare flip-flop
on a live clock fails; SLVT 16.1% of 43,684 cells; scan shift of 32 chains
with no macro clock pulse or SRAM access in shift; the four-state reset
run with ``scan_out`` unknown in 321 of 439 checks alone (listed); the
equivalence; the loop report; port slacks; macro timing; the macro clock
count; 686 spares, none used.

Release 1.5 (``make metal15-checks``): the same, with the reset run finding
every output known in its 439 checks, the equivalence with ``scan_out``
compared and release 1.4's final netlist failing it, the scan enable
report (+4,746.5 ps setup at SS, +79.7 ps hold at FF, release 1.4 refused),
the walkers failing on chain 1's AND2 back on its tie cell, and 48 of 686
spares in use. Both hand-off folders pass their 34 checks
(``check_views``).

Hand-off files of the clean build:

==========================  ====================================================================
File                        sha256
==========================  ====================================================================
1.4 ``tellurite_det.v``     ``a03cd6831340b52fd6df28e437ea62639c51826971b76528de45292be793d321``
1.4 ``_SS.spef``            ``97c5aa65026d0281601399f51e2a90c6058c361c862c09a6677087d98cc41e19``
1.4 ``_FF.spef``            ``1edf33c249983af8996fcdba8ad237cc28e0feaa4122542a463d523e2c0c51ac``
1.5 ``tellurite_det.v``     ``6262e10b9baeddaf62690539945c5070d1ce256f62aecd166bcd34ad0e6dcc25``
1.5 ``_SS.spef``            ``920f26a350e1359b65d377b48dae7d1198e7638f3dcccb22215e3470c9303aa3``
1.5 ``_FF.spef``            ``6c3a6b3f36f31d4278d7a291f5311efc51f0969db035f9695d2eaa49277cde20``
==========================  ====================================================================

CI
--

A fresh clone of ``ad8d859`` (``1190f05`` and commits that change only
documents, records and the tools notes)
beside the lock, with an empty ``HOME`` and alone on the machine, ran
``bash .ci/run``: 19 of 19 steps passed in 22 min 52 s (1,372 s). The
longest steps were release 1.4's routing (550 s), the routed and frozen
sign-off subset of release 1.5 (222 s) and the function checks (156 s).

Not run here
------------

The DRC deck's default draw ran on 36 windows of each layout in this
build; four more draws with seeds 1 to 4 on the same DEFs in a working
tree bring releases 1.4 and 1.5 to 100 of 160 windows each, with no
violation. ``make spare14-handoff-faults`` and ``make
metal15-handoff-faults`` ran in this build after the sign-off and passed
15 of 15 each. ``make bench-set`` was not run for releases 1.4 and 1.5, whose
RTL is release 1.3's (123 runs passed in run 30).
