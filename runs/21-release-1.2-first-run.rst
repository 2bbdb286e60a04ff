Run 21: release 1.2, first run at 800 ps on release 1.0's floorplan
===================================================================

The first run of the 1.25 GHz grade took release 1.1's patched copy through
synthesis at 800 ps and the whole flow to the final layout, with release
1.0's floorplan, macro places and settings unchanged (``1df0175``). Its
purpose was to find what 800 ps costs before the floorplan is changed.

Synthesis
---------

Synthesis at 800 ps gave 39,038 cells and 9,254.9 um2, against 38,348 cells
and 9,186.3 um2 for the same RTL at 900 ps (release 1.1's synthesis). Its
own estimate, before any layout, met 800 ps by +0.8 ps on a hidden-layer
product into ``u_output.pair_sum``. The starting utilization in release
1.0's core is 63.0%, 0.9 points above release 1.0's 62.15%.

Layout
------

======================================  ==================================
Stage                                   Figure
======================================  ==================================
Placement, before repair (aimed)        WNS -83.8 ps, TNS -3,287 ps,
                                        158 endpoints
Placement, after repair (aimed)         +14.7 ps
Global route, overflow after repair     30 tracks on 30 edges
Detailed route                          0 router markers
Recovery, before (aimed)                -40.0 ps, SLVT 33.2%
Recovery, after (aimed)                 -41.1 ps, SLVT 30.3%
Sign-off setup, func, SS                +17.1 ps
Sign-off hold, FF                       +9.8 ps
======================================  ==================================

The sign-off's worst setup path runs from ``u_weights.row_ready``, which
sits behind the weight copy's clock gate at 262 ps of insertion, to the
enable of the first weight bank's falling-edge clock gate, whose clock pin
sits at 154 ps after the falling edge. It is a half-cycle path with about
100 ps of skew against it:

.. code-block:: text

   u_weights.row_ready$_DFF_P_/CLK                       0.2571
   ... five SLVT gates ...                                0.4095
   u_weights.g_bank[0].bank.fall_gate.icg/ENA   required  0.4266   slack 0.0171

The flow's aim adds 23.9 ps for the 18 um wire from the last gate to the
clock gate, so the flow saw this path at -40 ps. Threshold recovery keeps the
worst aimed slack above its floor, and that floor is the worst slack itself
when it is negative, so recovery stopped after its first batch of 1,215
swaps. SLVT stayed at 30.3%, inside the 32% ceiling but far above release
1.0's 8.6%.

Decision
--------

The floorplan is changed for 800 ps (run 22). What the grade must fix is the
distance between each SRAM wrapper's control logic and its falling-edge
clock gate, and the threshold mix, which depends on the flow seeing no
negative slack before recovery.
