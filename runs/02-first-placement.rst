Run 02: first placement at N_HIDDEN 6 and 7
===========================================

The first run of the whole flow through detailed placement, ``make place``
at commit ``d908b4e``, with the real 900 ps clock from the start, then
``make timing-place``, ``make check-place`` and ``make drop-place``. Timing is
at SS in the functional mode with scan flip-flops, clock gates, 5% derates
and 27 ps of setup uncertainty, on ideal clocks and placement parasitics.

===================================  ==============  ==============
Figure                               ``N_HIDDEN`` 6  ``N_HIDDEN`` 7
===================================  ==============  ==============
Core (um)                            149.96 x 93.69  154.28 x 96.39
Starting utilization                 61.8%           61.8%
Placed utilization                   66.9%           67.2%
Worst setup slack, ``clk``           +9.8 ps         +27.6 ps
Worst setup slack, ``hclk``          +671.9 ps       +609.4 ps
Total negative slack                 0               0
Path metric loop slack               +61.2 ps        +48.5 ps
SLVT share of cells                  21.3%           26.9%
Global route overflow                0               0
Static drop estimate, VDD and VSS    1.25%, 1.08%    1.53%, 1.28%
===================================  ==============  ==============

The worst ``clk`` paths at ``N_HIDDEN`` = 7 are the pair sums of the output
and hidden layers (``u_output.pair_sum`` to ``u_output.sum`` and
``u_hidden.pair_sum`` to ``u_hidden.sum``) and the soft output's partial
minima into the reorder write (``u_sova.part_high_q`` to ``wr_data``). All
meet, so the placement target (worst slack no worse than -45 ps) is met
without an RTL change. The ACS loop keeps 48.5 ps.

The early sign-off run on the placed DEF passes its taps, ``constrained``
(19 of 19), ``sdc`` (21 of 21) and ``exceptions`` (3 of 3). The floorplan
and scan check passes 9 of 9, and fails as it should on a copy of the DEF
with ``in_valid`` moved. The equivalence check proves the placed netlist
equal to the RTL, and the scan shift test passes all 32 chains.

Two floorplan choices came from this run. The weight banks stand stacked on
the west edge, because side by side in the north-west corner the second
bank's logic sat behind it and its pins faced away from it. The grid was
made denser in five steps until the drop estimate came under 2% (see the
layout flow guide), at a cost of about a fifth of the M5 and M7 tracks.

Not checked: hold, the shift mode, and everything after the clock tree.
The drop figure is the flow's own estimate at SS with the timer's default
activity, not the sign-off's.
