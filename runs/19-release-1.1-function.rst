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
(40 compare points), and the flip-flops were stitched and repair kept off
start cells and the loop cone. The last run of the committed flow
(``9222fd5``) gave:

=============================  ============  ==============
Figure                         Release 1.0   ECO, run 19
=============================  ============  ==============
Setup, func, SS                +71.4 ps      +63.5 ps
Setup, func, SS, aimed         +4.6 ps       -15.4 ps
Hold, func and shift, FF       +10.0 ps      +10.0 ps
SLVT share                     8.6%          9.8%
Cells added                    \-            891
Cells removed                  \-            172
Cells moved, resized           \-            0, 0
Nets routed again              \-            1,698
Router markers, antennas       0, 0          0, 0
=============================  ============  ==============

Both columns are the flow's own timer on extracted parasitics, plain and
with the sign-off aim (sign-off itself gave +75.6 ps for release 1.0 in run
18). The start DEF's sha256 matched ``93d29b3a33a5889c``. The ECO's final
netlist was proved equal to the patched copy's netlist by the equivalence
tool, register by register. The 57 new flip-flops joined chains 6, 12 to
18, 23, 24 and 26 to 30 (at most four a chain, none on chain 31 or on the
chains through ``u_acs``), and the ECO's scan-shift run passed: every chain
shifts and no SRAM is accessed while ``scan_en`` is high. The loop cone check
passed (1,467 cells and 1,774 nets unchanged) and fails on a copy with one
cone cell moved by one site. The new clock sinks see at most 53.5 ps of
slew at SS.

Open on this layout:

* With the aim, setup in the functional mode at SS misses by 15.4 ps on
  ``u_reorder.out_llr0[4]`` and ``out_llr1[4]``, from ``entry_last_step``
  through ``start`` and the scale select into the scaler. Synthesis already
  estimated only +3 ps there, so the fix is in the RTL: register the scale
  select, or scale ahead of the ``start`` multiplexer. The plain timer gives
  +63.5 ps.
* The sign-off of release 1.1 has not run, so the frozen, goals, timing and
  layout checks on this layout are the flow's figures only.
* ``make eco11-equiv`` (the full equivalence script against the patched RTL)
  did not decide within its 1,800 s budget on the ECO's netlist; the ECO
  netlist against the patched netlist took 15 s.
* ``make eco11`` was not run through make: the flow ran with make's
  environment so that release 1.0's stages were not rebuilt.

CI
--

``.ci/run`` on a fresh clone of ``57ef3a7``, with an empty home and build
folder, passed 16 steps and failed none in 16 min 38 s. It runs the function
checks and the reset run on the patched copy and release 1.0's flow; the
ECO's route is not in it yet.
