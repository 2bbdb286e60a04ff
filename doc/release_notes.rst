Tellurite-DET release notes
===========================

Release 1.1 (in progress, not signed off)
-----------------------------------------

Release 1.1 adds an LLR scale for the LDPC decoder and keeps the SRAMs idle
in scan shift. It is a functional ECO on release 1.0's routed layout, so
placement, pins, outline and clock tree stay those of release 1.0, and its
sources are release 1.0's with the patches in ``eco/``.

Changes
~~~~~~~

* LLR_SCALE (0x1010, bits 2:0, reset 0) scales every output LLR magnitude
  *m* to ``floor((m * (8 - S) + 4) / 8)``, with the S sampled when a sector's
  first symbol is accepted and carried with the sector. With S = 0 the output
  is release 1.0's. Hard decisions, framing and the 840-cycle latency do not
  change.
* ID reads version 0x02.
* Every macro's chip enable and write enable are held inactive while
  ``scan_en`` is high, so scan shift no longer reads or writes the SRAMs.
* Every SRAM model flags unknown controls, and the scan-shift run fails on
  any error line and on any SRAM access while ``scan_en`` is high.

Status
~~~~~~

The function of the patched copy passes the sign-off's lock, design, bench,
coverage and mutant checks (run 19): the twelve runs pass, coverage is 99.8%
of lines and 98.9% of branches, and 28 of 30 and 18 of 20 mutants are caught.
The four-state reset run passes on it, and a planted fault that applies the
scale one sector late fails eleven of the twelve runs.

The ECO layout is open. Its run 19 routed without router markers, moved or
resized no release 1.0 cell, added 891 cells (goal at most 1,000), put the
57 new flip-flops on chains 0 to 30, kept the path metric loop's cone, and
was proved equal to the patched copy's netlist. Its scan-shift run sees no
SRAM access. With the sign-off aim, setup at SS misses by 15.4 ps on the new
scaling path into ``out_llr0[4]`` and ``out_llr1[4]``. The sign-off of release 1.1
(``signoff/tellurite_det_eco11.toml``), its release bars, its hand-off
views and its DRC draws have not run. The figures below are those of run 19,
from the ECO flow's own timer.

==========================  ==============  ==============
Figure                      Release 1.0     1.1, run 19
==========================  ==============  ==============
Setup, func, SS             +75.6 ps        +63.5 ps
Hold, both modes, FF        +9.8 ps         +10.0 ps
SLVT share                  8.6%            9.8%
Cells added, moved          \-              891, 0
==========================  ==============  ==============

Building
~~~~~~~~

``make eco11-src`` writes the patched copy, ``make eco11-synth`` synthesizes
it, and ``make eco11`` runs the ECO on ``build/tellurite_det/final.odb``,
which make rebuilds from release 1.0's files. ``make eco11-function`` runs
the function checks on the copy, and ``make eco11-signoff`` the own checks
and the whole sign-off of the ECO's layout. ``make signoff`` does both
releases.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0, and:

* Capture cycles (``scan_en`` low) can still access the SRAMs, so the weight
  store must be reloaded after scan in both releases.
* Release 1.0 misses the SRAM watch of the scan-shift run (3,336 accesses on
  eight macros, listed as ``scan_shift_sram``). Release 1.1 fixes it in the
  RTL, and the ECO's own scan-shift run sees no SRAM access (run 19).

Release 1.0
-----------

Release 1.0 is the first hand-off of ``tellurite_det``, the neural-network
joint detector of the two-track read channel, as a flat hard macro on ASAP7
closed at 900 ps at SS. It is built from commit ``9d1ae00``, and its layout
is the final DEF with sha256 ``93d29b3a33a5889c``. A clean checkout of that
commit gives SIGNOFF PASS with ``make signoff``, and the same layout passes
the sign-off's release bars (run 18).

Contents
~~~~~~~~

``make handoff`` writes the hand-off folder, ``build/tellurite_det/handoff/``.
The integration notes describe each file and how it was made.

========================  ====================================================
Item                      Files
========================  ====================================================
Layout and abstract       ``tellurite_det.gds``, ``tellurite_det.lef``
Timing models             ``tellurite_det_SS.lib``, ``tellurite_det_FF.lib``
Netlist                   ``tellurite_det.v``, with the scan chains
Parasitics                ``tellurite_det_SS.spef``, ``tellurite_det_FF.spef``
Constraints               Functional and shift mode at SS and FF, four files
                          that source nothing
Pins and scan             ``tellurite_det_pins.txt``, ``scan_chains.txt``
Reports                   ``loop_report.rst``, ``port_slacks.txt``,
                          ``summary.rst``
Documents                 Specification, interface, integration notes
========================  ====================================================

Figures
~~~~~~~

The figures of the released layout come from the whole sign-off of run 18,
its ``summary.rst`` and its loop report.

====================================  ========================================
Figure                                Value
====================================  ========================================
Worst setup slack, func, SS           +75.6 ps
Worst hold slack, FF, both modes      +9.8 ps
Path metric loop setup slack, SS      +140.9 ps (loop report)
Static drop, worst rail               0.47% (``VDD``), estimate
Power on the workload, TT             57.90 mW, estimate
``clk`` insertion at SS and FF        220.0 ps and 133.6 ps (mean)
Die                                   159.840 x 99.900 um, 1.6:1
====================================  ========================================

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAMs are the kit's fakeram macros, with a typical timing view only and
  no layout. Every figure through them (their paths, power and drop) is an
  estimate, the GDS holds them as empty cells, and DRC and LVS treat them as
  black boxes.
* ASAP7 has no LVS device deck, so the LVS check traces the metal to the
  cells' pins and extracts no device.
* The static drop is fed over every M9 pin shape of the grid, since the SoC's
  bump plan is not known. A feed over fewer points raises the block's share of
  the 2% budget.
* The kit has one set of extraction rules, so the SS and FF parasitics carry
  the same resistance and capacitance.
* The hand-off constraints give an output path no clock reconvergence credit
  against the reference register of the port budgets, so their output slacks
  read lower than the project's own, by up to 18.4 ps at SS in run 18.
* The loop report's slack is OpenROAD's, not the sign-off timer's.

Pending
~~~~~~~

* The rtl check of the sign-off leaves 1,382 of 22,067 compare points, the
  product sums of both network layers, to its random runs, since its solver
  stops before it decides them. ``make equiv`` proves the final and the
  synthesized netlists equal to the RTL in full and stands in. The pending
  list names it ``rtl_full_proof``.
* The DRC deck has run on 106 of the die's 160 windows over five draws, not on
  all of them.
* Four mutants survive the mutant check (28 of 30 and 18 of 20 caught). That
  none of them can be seen at the ports is reasoned from the RTL, not
  proved.

Rebuilding
~~~~~~~~~~

From a clean checkout, ``make signoff THREADS=4`` builds every stage to GDS,
runs the project's own checks, writes and checks the hand-off folder, and
then runs the whole sign-off. The steps can be run alone:

=========================  ===================================================
Command                    Result
=========================  ===================================================
``make route``             Synthesis and layout to the final DEF, SPEF and GDS
``make route-reports``     Clock, SLVT, clock-gate and utilization reports
``make loop-report``       ``doc/loop_report.rst`` from the routed layout
``make handoff``           The hand-off folder, its port slack comparison,
                           summary and checks
``make handoff-faults``    The hand-off checks on a damaged copy of the folder
``make signoff``           All of the above, then the whole sign-off
=========================  ===================================================
