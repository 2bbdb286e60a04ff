Run 06: routed to GDS, timing met
=================================

The layout of run 05 with the macro clock twins: every stage from the clock
tree to the final views, and the GDS merge, on the placement with the
survivor gap of run 03. It was judged by the sign-off groups on timing
(slack, electrical, clocks, corners, parasitics), on the layout (placement,
macros, grid, routing, antenna, power, ir) and on the decks (drc, lvs), and
by the project's reports.

Every check that was run passes. The only lines that fail are the pending rows of
the checks, which describe the placed design and no longer match.

.. code-block:: text

   figures: period_ns=0.9 setup_slack_ns=0.10109 hold_slack_ns=0.010238
   FAIL  clocks       16 of 17 items passed, 285 s
           fail pending/*: nothing fails under the pending row tellurite_det:clocks: remove the row
   FAIL  drc          3 of 4 items passed, 289 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others
   FAIL  lvs          7 of 8 items passed, 105 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x64

===================================  ===================  ===================
Figure                               Placed (run 02)      Routed
===================================  ===================  ===================
Setup slack, func, SS                +27.6 ps (ideal)     +101.1 ps
Hold slack, func, FF                 ·                    +10.2 ps
Hold slack, func, SS                 ·                    +27.6 ps
Setup slack, shift, SS               ·                    +2,785.6 ps
Hold slack, shift, FF                ·                    +10.2 ps
Total negative slack                 0                    0
Global route overflow                0                    0
Router markers                       ·                    0
``clk`` insertion, SS                ·                    191 to 211 ps
``clk`` insertion, FF                ·                    116 to 131 ps
``clk`` skew, SS and FF              ·                    19.6 ps, 14.4 ps
``hclk`` insertion, SS               ·                    83 to 86 ps
Port registers from the mean         ·                    9.4 ps at most
Macro clock pins from the mean, SS   ·                    -6.9 to +10.3 ps
Clock-pin slew, SS and TT            ·                    55.4 ps, 39.5 ps
Flip-flops behind clock gates        ·                    57.4%
SLVT share of logic cells            28.3%                29.6%
Logic cells (no fillers, no taps)    39,547               43,274
Utilization                          67.1%                69.5%
Power on the workload, TT            ·                    60.2 mW
Static drop, worst rail              1.53% (SS estimate)  0.47% (3.3 mV)
===================================  ===================  ===================

The worst ``clk`` setup path runs from ``u_output.pair_sum[9][2][3]`` to
``u_output.sum[9][15]`` (+101.1 ps), the output layer's final sum, as at
placement. The worst hold path is inside the traceback, from
``u_traceback.tb_state_low[0]`` to ``u_traceback.tb_state_next[1]``
(+10.2 ps at FF). A second run of the stages from the same placement wrote
the same ``final.def``, byte for byte.

The SLVT share counts logic cells without taps and fillers, so the placed
figure reads 28.3% here against the 26.9% of all cells in run 02. The hold
repair added 3,189 buffers over the two repair stages, most of them on
the scan connections between neighbouring flip-flops that different leaf
buffers clock. These hold paths exist in the shift mode and are timed in the
functional mode as well.

Stage times on 8 threads, with the time of the sign-off groups:

====================================  ==========
Step                                  Wall time
====================================  ==========
Synthesis                             about 10 s
Floorplan to detailed placement       about 15 s
Clock tree (``cts``)                  49 s
Global routing (``groute``)           30 s
Detailed routing (``droute``)         12 s
Fill (``fill``)                       3 s
Final views (``final``)               7 s
GDS merge (``gds``)                   52 s
Sign-off, timing groups               4 min 46 s
Sign-off, layout and decks groups     4 min 52 s
Sign-off, power and drop              6 min
====================================  ==========

The power comes from the workload on the final netlist without cell delays,
so glitches are left out, and 42.0 mW of it is the macros' Liberty power.
The drop is sign-off's static figure with every M9 pin shape of the grid as
a feed point, which is kinder than a feed from the chip's bumps alone.

Not checked here: the whole sign-off run (function, logic and project
groups). The drc check ran on 36 of 176 windows, as sign-off draws them. Figures that
involve the macros rest on their typical-only views and are estimates. The
placement is not the one that ``make route`` builds today: that one keeps
the survivor banks abutting and stops at the final stage (run 03).
