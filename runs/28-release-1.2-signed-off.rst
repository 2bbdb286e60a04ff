Run 28: release 1.2 signed off on the renewed lock
==================================================

The lock now holds the testbench corrected in run 27: ``tb/tellurite_det_tb.sv``,
``tb/reset_x_tb.sv`` and ``eco/03-llr-scale-bench.patch`` as commit
``24fbbd2`` has them. Every other locked file (the limits of both clocks,
the SRAM and clock gate models, ``tb/scan_shift_tb.sv``, ``eco/02``, the test
cases, the design description and the locked bench pending list) is as it
was. This run brings the corrected bench back into the checkout, builds all
three releases from a clean checkout beside the lock, and runs the release
bars. No RTL, constraint, flow script or layout changed.

Checkout
--------

``962e5f1`` and ``a2d4669`` revert the two commits that had taken the locked
bench back (run 27), so the files under ``tb/``, ``eco/``, ``signoff/``,
``flow/``, ``scripts/``, ``tests/`` and ``tools/``, the Makefile and CI
equal ``a6f4c16``'s. ``e04dccb`` removes the project's own content check of
the bench files (``make bench-inputs`` and its hash list), since the
sign-off's ``lock`` item compares them, and the ``bench_lock_renewal`` row
of ``signoff/pending``. CI's function step takes ``lock`` again. ``signoff
lock`` on the checkout:

.. code-block:: text

   pass files: 0 of 41 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

``343d03e`` adds ``make 1250-handoff``, the grade's hand-off folder (see
below). The pending list keeps ``rtl_full_proof``, ``scan_shift_sram``,
``reset_x_netlist_scan_out`` and release 1.1's ``equiv`` row as they were;
release 1.2 has no row of its own.

``make bench-set`` now takes its sources from the checkout. On ``e04dccb``
it ran 389 runs in 5 min 14 s (three at a time): 369 passed and the 20
runs of the planted late copy failed, as expected, with none differing from
its expectation.

Clean build
-----------

A clone of ``343d03e`` under the folder that holds the lock, with an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
61 min 44 s, with exit status 0:

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250: 31 passed; not applicable: antenna, levels, record

``lock`` passed in all three configurations. Release 1.2's bench passed 16
of 16 items, coverage 3 of 3, mutants 2 of 2, gate simulation 24 of 24 and
the planted late copy's fault check 1 of 1. ``record`` wrote its figures and
``runs/signoff.csv`` came out unchanged, so no recorded figure moved. The
final DEFs are those released:

==============  ======================
Release         Final DEF, sha256
==============  ======================
1.0             ``93d29b3a33a5889c``
1.1             ``e902f9510b210868``
1.2             ``523e2bbbaddeb5d4``
==============  ======================

The project's own checks in the same build passed, apart from the two
listed misses: release 1.0's scan-shift run fails on its SRAM watch alone
(3,336 accesses, ``scan_shift_sram``), and the four-state reset run on
release 1.2's final netlist at 0.8 ns finds ``scan_out`` unknown in 321 of
439 checks and every other output known (``reset_x_netlist_scan_out``).
Both are accepted by their make targets only in that exact form. The
planted ungated write enable fails the scan-shift run on releases 1.1 and
1.2, as it must.

Release bars
------------

From the same checkout on the same build, each with its own output folder,
one after the other:

.. code-block:: text

   signoff run signoff/tellurite_det_1250.toml --release -j 8   (11 min 43 s)
   PASS  rebuilt      8 of 8 items passed
   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tellurite_det_1250: 32 passed; not applicable: antenna, levels

.. code-block:: text

   signoff run signoff/tellurite_det.toml --release -j 8   (12 min 32 s)
   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tellurite_det: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1's release bars fail on its listed ``equiv`` item alone, which
the release bars do not admit as open:

.. code-block:: text

   signoff run signoff/tellurite_det_eco11.toml --release -j 8   (15 min 10 s)
   ERROR equiv        5 of 6 items passed, 789 s
   SIGNOFF FAIL tellurite_det_eco11 (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

Release 1.2 is therefore signed off from ``343d03e``: SIGNOFF PASS on the
clean build and on its release bars.

Figures of release 1.2
----------------------

=====================================  ====================================
Figure                                 Release 1.2, this run
=====================================  ====================================
Setup, func, SS                        +59.1 ps
Hold, FF, both modes                   +9.3 ps
Setup, shift, SS                       +2,704.1 ps
Loop at SS and FF (loop report)        +84.1 ps setup, +51.1 ps hold
Throughput, latency                    1.0000, 840 cycles
Coverage, lines and branches           99.82%, 98.89%
Mutants caught, all and control        28 of 30, 18 of 20
Workload power, TT                     66.27 mW, 47.16 mW of it the SRAMs
                                       (estimate)
Static drop                            0.53% ``VDD`` (estimate)
Cells synthesized, placed              39,030, 43,088
Utilization after routing              70.7%
=====================================  ====================================

Every figure equals run 26's, since the layout is the same. Coverage and
mutants equal those that run 27 measured on the same bench.

Hand-off
--------

``make 1250-handoff`` (``343d03e``) writes the grade's hand-off folder as
``make handoff`` does for release 1.0: the GDS, the final netlist, the LEF,
Liberty and SPEF at SS and FF, the plain constraints of both modes at both
corners with ``clk`` at 800 ps, the pin order, the scan chains, the loop
report, the integration notes, the port slacks of the hand-off constraints
against the grade's own, and a summary with every file's hash and the
targets that rebuild the DEF and GDS. It also writes the grade's clock
report (``make 1250-clock-report``), which the summary reads. In the clean
build the folder checks passed 34 of 34, the port slack comparison 56 of 56
and the clock report passed (port registers within 20.0 ps of the mean
against 30 ps). ``make 1250-handoff-faults`` damages a copy of the folder;
on the same layout, built in the working tree before this run, it saw all
15 expected failures.

The integration notes' ``clk`` insertion for the grade is now the clock
report's mean at the registers (207.3 ps at SS, 120.3 ps at FF), as for
release 1.0, in place of run 26's 205.2 and 119.4 ps, which were the
sign-off's clock arrival figures of the same layout.

CI
--

CI (``.ci/run``, empty ``HOME``) on a fresh clone of ``e04dccb`` beside the
lock passed 16 of 16 steps in 22 min 40 s, while the clean build ran on the
same machine. On a fresh clone of ``a4d7fd6``, which adds to ``343d03e``
only documents, this record and a row of the tools' notes, CI passed 16 of
16 steps in 23 min 7 s, alone on the machine.

Tool rows tried again
---------------------

Release 1.1's ``equiv`` still leaves 209 of 7,215 registers' next states
undecided (933 s), and the ``rtl`` check leaves 1,382 of 22,067 compare
points on release 1.0, 1,382 of 22,229 on release 1.1 and 1,435 of 22,229 on
release 1.2 to its random cycles. Both rows stay.

Not done
--------

The DRC deck has still drawn 117 of release 1.2's 160 windows. The
``scan_out`` finding of run 27 is listed and explained in the integration
notes, not fixed: the RTL ties ``scan_out`` low and scan insertion makes it
the last register of each chain.
