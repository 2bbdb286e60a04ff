Tellurite-DET release notes
===========================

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
