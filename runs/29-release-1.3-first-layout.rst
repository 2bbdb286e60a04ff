Run 29: release 1.3, power by part and the first layout
=======================================================

Release 1.2 draws 66.27 mW on the workload at TT (run 28), above the
57.9 mW that the SoC budgets for the detector. ``scripts/power_breakdown.py``
splits the sign-off's power run of run 28's clean build into the fixed
macro powers of the limits, the macro models' own power and the standard
cells by kind:

.. code-block:: text

   macros, fixed per bank (limits)                 19.16
   macros, model clock and access energy           26.97
   macros, model leakage                            1.03
   standard cells, clock tree                       3.16
   standard cells, sequential                       8.04
   standard cells, combinational                    7.91
     of which standard-cell leakage                 0.16
   total (power_mw)                                66.27

Each macro model charges 1.345 pJ on every rising and falling clock edge,
whatever its chip enable, and every macro's ``clk`` pin was clocked in
every cycle, so the eight models drew 3.36 to 3.38 mW each. The cause is
the free-running macro clock, not the access rate.

Fix
---

``eco/1250lp/04-macro-clock-gates.patch`` puts a ``det_clock_gate`` in
front of each macro's ``clk`` in the three SRAM wrappers, enabled by the
masked chip enable that the macro sees, with its test enable tied low.
The locked bench passed 16 of 16 runs on the patched RTL at 0.8 ns before
synthesis. ``flow/1250lp/cts.tcl`` takes the gates off the clock for tree
building and then hangs each on the input net of the nearest register leaf
buffer, outside the macro halo off the pin edge, as an ICGx4 driving the
macro pin alone, where release 1.2 put a twin of that leaf buffer.

First layout
------------

The flow ran from synthesis at 800 ps to GDS without a change to release
1.2's settings:

==================  ==========================  ==========================
Stage               Release 1.2 (run 25)        Release 1.3
==================  ==========================  ==========================
Synthesized cells   39,030                      39,531
Clock tree, setup   -31.3 ps, TNS -1,496.9 ps   -6.5 ps, TNS -12.7 ps
Global route        2 tracks of overflow        +6.6 ps, 2 tracks
Detailed route      0 violations                0 violations
Sign-off setup      +59.1 ps                    +71.7 ps
Sign-off hold (FF)  +9.3 ps                     +9.1 ps
Placed cells        43,088                      42,991
SLVT share          15.4%                       13.9%
Utilization         63.01% start, 70.7% routed  63.37% start, 70.3% routed
Static drop         0.53% VDD, 0.46% VSS        0.35% VDD, 0.30% VSS
Workload power, TT  66.27 mW                    44.81 mW
==================  ==========================  ==========================

The first sign-off of this layout passed 30 checks, ``power_mw`` among its
goals, and failed only ``rebuilt`` and ``record``, because the checkout
held no text views of release 1.3 and no record row yet. Both were then
committed from this build. The final DEF has sha256 ``e666aee81899424d``.

Two of the project's chain tracers stopped at a CKINVDCx20 that sizing had
put between two registers of chain 30: the floorplan check reported chain
30 ending after 17 registers, with 213 flip-flops in no chain, and the views
stage stopped. The scan shift run had shifted all 32 chains through it.
Both tracers now pass CKINV cells, as the clock tracers already did.

Power after the gates
---------------------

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

The macro models' clock energy fell by 20.4 mW, more than the plan's
18 mW, because the workload also holds sector gaps and store writes in
which the banks idle. Per model, a survivor bank now draws 0.97 mW, a
reorder bank 1.33 mW and a weight bank 0.03 mW of dynamic power.

The standard cells were read by pin activity with
``scripts/clock_activity.py`` on the power run's activity. The 7,215
flip-flops are clocked in 43% of the cycles on average, every large
register group only while its stage holds a symbol (0.75 to 0.78 of the
cycles, ``in_valid`` being high in 0.78), and 101 single-bit controls in
every cycle. No register was found clocked for work that the function does
not need, so no further standard-cell change was made.

Macro clocks and paths
----------------------

``make 1250lp-macro-timing`` reads the layout after the clock tree stage
(placement wires) and the final one (extracted wires). The macro clock pins
arrive after the register mean by one gate delay more than a leaf buffer:

=========  ======  ===================  ==============  ==============  ==============
Layout     Corner  Macro clock - mean   Read paths      Input paths     Gate enables
=========  ======  ===================  ==============  ==============  ==============
Placed     SS      +28.5 to +35.5 ps    +412.3 ps       +110.8 ps       +103.7 ps
Placed     FF      +12.7 to +16.9 ps    +176.9 ps hold  +359.6 ps hold  +472.3 ps hold
Final      SS      +26.2 to +37.5 ps    +413.1 ps       +109.9 ps       +107.7 ps
Final      FF      +10.8 to +18.0 ps    +176.0 ps hold  +360.4 ps hold  +470.6 ps hold
=========  ======  ===================  ==============  ==============  ==============

The slacks are the worst of the eight macros, setup at SS and hold at FF.
Release 1.2's final layout gave +12.7 to +51.7 ps, +399.1 ps read and
+119.6 ps input at SS. Every gate stands 2.48 to 2.75 um off its macro,
outside the 2.0 um halo, drives only the macro's clock pin and shares its
clock net with one to three register leaf buffers.

Macro clock pulses
------------------

``make 1250lp-macro-clocks`` ran the workload on the final netlist with a
watch beside the locked bench (38,432 cycles after reset, 7 s):

=========================  ======  ========  ====================  =========
Macro                      Pulses  Requests  Busy, active span     Schedule
=========================  ======  ========  ====================  =========
Reorder banks 0 and 1      15,002  15,002    0.491                 1/2
                           15,000  15,000    0.491
Survivor banks 0 to 3      10,526  10,526    0.353 to 0.373        3/8
                           to      to
                           11,312  11,312
Weight banks 0 and 1       370     370       0.010                 copies and
                                                                   AHB only
=========================  ======  ========  ====================  =========

No pulse came without a request, no request without a pulse, and no
control was unknown at a pulse. The weight banks' 370 pulses each are the
ten rows of nine copies and 140 store writes of a read and a write-back. A
copy with one weight bank's gate enable tied high failed with 38,062 pulses
without a request on that bank alone. The scan shift run shifted all 32
chains with no macro clock pulse while ``scan_en`` was high, release 1.2's
final netlist gave 4,184, and a copy with one macro's chip enable taken
past ``scan_en`` failed with 263 pulses and 263 accesses on that macro.
Release 1.1's planted ungated write enable no longer fails the shift check
on release 1.3, because a write enable reaches nothing while the macro
clock is stopped, so release 1.3 plants the ungated chip enable instead.

Not run here
------------

The four-state reset run on the final netlist gave ``scan_out`` unknown in
321 of 439 checks, as on release 1.2 (listed miss). The DRC deck ran on 36
of the 160 windows in this sign-off. The hand-off faults and further DRC
draws were not run on this layout.
