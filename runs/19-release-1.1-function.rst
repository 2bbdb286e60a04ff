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

ECO layouts
-----------

``flow/eco11.tcl`` copies the fan-in cones of the changed registers, macro
pins and ports from the patched copy's netlist into release 1.0's final
database, sweeps the gates left without loads, places the new cells with
every start cell locked, repairs new cells only, routes the changed nets
incrementally and fills. Its first run copied too much of the resynthesized
logic and added 2,088 cells, setup +30.6 ps. The cone copy was narrowed to
the registers, macro pins and ports whose function the patches change
(40 compare points), and the next runs gave:

=============================  ============  ==============
Figure                         Release 1.0   ECO, run 19
=============================  ============  ==============
Setup, func, SS                +75.6 ps      +72.0 ps
Hold, func and shift, FF       +9.8 ps       +10.0 ps
SLVT share                     8.6%          9.9%
Cells added                    \-            966
Cells removed                  \-            172
Cells moved, resized           \-            0, 0
Nets routed again              \-            2,036
Router markers, antennas       0, 0          0, 0
=============================  ============  ==============

Release 1.0's column is the sign-off's (run 18), the ECO's the flow's own
timer. The start DEF's sha256 matched ``93d29b3a33a5889c``. The patched
copy's netlist and the ECO's final netlist were proved equal by the
equivalence tool (exit 0, ``EQUIVALENT``).

The layout is not the release layout yet:

* The 57 new flip-flops (LLR_SCALE, its sector sample, the 48 block-list
  scale bits and the head scale) are on no scan chain.
* The loop cone check (``scripts/loop_cone.tcl``) fails with 12 differences
  in the cone of ``u_acs.pm_q*``: repair put ``rebuffer*`` cells on nets of
  the cone, so repair must be kept off the loop.
* Every filler is taken out and new ones put in, which the sign-off's frozen
  placement item would count as removed start cells.

The sign-off of release 1.1 has not run. The committed ECO scripts are a
later edit of those that gave the figures above, and have not completed a
run.

CI
--

``.ci/run`` on a fresh clone of ``57ef3a7``, with an empty home and build
folder, passed 16 steps and failed none in 16 min 38 s. It runs the function
checks and the reset run on the patched copy and release 1.0's flow; the
ECO's route is not in it yet.
