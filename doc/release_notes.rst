Tellurite-DET release notes
===========================

Release 1.0
-----------

Release 1.0 is the first hand-off of ``tellurite_det``, the neural-network
joint detector of the two-track read channel, as a flat hard macro on ASAP7
closed at 900 ps at SS. It is built from commit ``<commit: fill in>``, and
its layout is the final DEF with sha256 ``<layout hash: fill in>``.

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

The figures of the released layout come from its ``summary.rst``, its loop
report and its whole sign-off run. Fill them in at release.

====================================  ========================================
Figure                                Value
====================================  ========================================
Worst setup slack, func, SS           ``<fill in>``
Worst hold slack, FF, both modes      ``<fill in>``
Path metric loop setup slack, SS      ``<fill in>``
Static drop, worst rail               ``<fill in>``
Power on the workload, TT             ``<fill in>``
``clk`` insertion at SS and FF        ``<fill in>``
Die                                   158.598 x 100.710 um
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
  read lower than the project's own, by up to 17.4 ps at SS in run 15.
* The loop report's slack is OpenROAD's, not the sign-off timer's.

Pending
~~~~~~~

* The layout of the hand-off in run 15 was routed before the RTL change that
  declares the pair sums as one-dimensional arrays (``a6fef3e``). The release
  layout must be rebuilt from the released RTL, and ``make signoff`` run on it,
  before the figures above are filled in.
* Two mutants survive the mutant check. That neither can be seen at the ports
  is reasoned from the RTL, not proved.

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
