Run 19: release 1.1, function and first ECO layout
==================================================

Release 1.1 adds the LLR_SCALE register and holds every SRAM's enables low
while ``scan_en`` is high. It is made as an ECO on release 1.0's routed
database, so the change is a set of patches in ``eco/`` that
``make eco11-src`` applies to a copy of the sources in ``build/eco11/src``.
Release 1.0's own sources, scripts and database stay as they were: its final
DEF, rebuilt by make in this session's build folder, still has the sha256
``93d29b3a33a5889c``.

Function of the patched copy
----------------------------

``make eco11-function`` ran the sign-off's function checks on the patched
copy (sources, bench and models from ``build/eco11/src``) at commit
``6042365``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 291 s
   figures: bench_symbols_per_cycle=1 bench_latency_cycles=840

Lines 99.8% and branches 98.9% are covered, and the mutants caught are 28 of
30 and 18 of 20. The new logic is in the draw: a stuck ``reg_write`` in
front of ``u_ctrl.scale_write``, a stuck ``u_ahb.scale_register`` and an
inverted weight-bank ``macro_we`` were all caught. The four survivors are
release 1.0's four.

The late-scale fault (``eco/faults/scale_one_sector_late.sh``, each sector
takes the scale of the sector before) was planted in the copy by hand and
the bench run again: eleven of the twelve runs fail, the first at symbol 0
of the workload case (``LLR_SCALE 3``: expected ``llr0 -6``, seen ``-9``).
Only ``test=ahb`` runs no scaled sector ahead of its failure point.

``make eco11-reset-x`` gave ``reset_x PASS: 440 checks`` on the patched
copy.

Scan shift and the SRAMs
------------------------

The scan-shift run now fails on any error line and watches the enables of
every macro that it finds in the netlist. On release 1.0's final netlist
every chain shifts, but the watch fails:

.. code-block:: text

   scan shift: 32 chains passed, 0 failed
   scan shift: FAIL: 3336 SRAM accesses while scan_en is high on 8 of 8 macros (1249 read, 811 write, 1228 we_in alone, 48 unknown)

The 21 weight-bank lines of the old run were only the accesses with an
unknown address. Release 1.0 keeps the miss as ``scan_shift_sram`` in
``signoff/pending``, and ``make scan-shift`` passes on that listed failure
alone. A planted netlist fault that takes one macro's ``we_in`` back to the
ungated register (``tests/faults/ungated_write_enable.py``) fails the check
on a scratch netlist with the gating added by hand; it has not yet run on
the ECO's own netlist.

First ECO layout
----------------

The first run of ``flow/eco11.tcl`` on the 1.0 database gave a routed layout
with no router marker, antenna or unrouted net, no start cell moved or
resized, and these figures from the flow's own timer:

=============================  ============  ==============
Figure                         Release 1.0   ECO, first run
=============================  ============  ==============
Setup, func, SS                +75.6 ps      +30.6 ps
Hold, func and shift, FF       +9.8 ps       +10.2 ps
Setup, shift, SS               +2,726.5 ps   +2,705.5 ps
SLVT share                     8.6%          11.9%
Cells added                    \-            2,088
Cells removed                  \-            175
Cells moved                    \-            0
=============================  ============  ==============

Release 1.0's column is the sign-off's (run 18), the ECO's is the flow's.
It misses three targets, so it is not the release layout: the 57 new
flip-flops are on no scan chain yet, 2,088 added cells are over the goal of
1,000 (the copied cones of the changed registers still carry logic that the
resynthesis of the patched copy restructured around them), and every filler
was taken out and put back, which the frozen placement check counts as
removed cells. The sign-off of release 1.1 has not been run on it.
