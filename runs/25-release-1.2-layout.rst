Run 25: release 1.2, the release layout
=======================================

Runs 23 and 24 tried two ways to hold the control unit and its stream clock
gates over the ``in_*`` pins, and both cost slack without holding the unit
there. This run keeps run 22's floorplan with the reorder banks facing
across their channel (run 23), and no region or fixed cell for the control
unit (``a91a8f8``). The symbol clock gate settles over the ``in_*`` pins
(x = 72.6 um in run 22), and the state clock gate and the state registers
beside the register crossing, as in release 1.0, where the unit also reads
the crossing's request and writes its response.

Results
-------

======================================  ============  ============
Figure                                  Run 22        Run 25
======================================  ============  ============
Placement, before repair (aimed)        -147.6 ps     -174.6 ps
Placement endpoints failing first       325           277
Placement, after repair (aimed)         +15.0 ps      +15.0 ps
Global route overflow after repair      4             2
Router markers                          0             0
Recovery, before (aimed)                +16.2 ps      -5.3 ps
SLVT before and after recovery          39.7%, 12.6%  38.8%, 15.4%
Sign-off setup, func, SS                +65.0 ps      +59.1 ps
Sign-off hold, FF                       +9.2 ps       +9.3 ps
Floorplan check                         fails         passes
======================================  ============  ============

The worst sign-off setup path is an output layer sum,
``u_output.pair_sum[17][3]`` to ``u_output.sum[4][15]``, and the worst hold
path a scan shift path inside the soft output. The flow ran in 8 min 34 s on
8 threads, 6 min of it in threshold recovery, which swapped 10,053 cells
from SLVT to LVT.

Own checks
----------

``make 1250-checks THREADS=4`` took 3 min:

=====================  ============================================================
Check                  Result
=====================  ============================================================
Floorplan and scan     9 of 9 on the placed and the final layout: die and core
                       as release 1.0's, pins in order, macros facing their
                       logic, halos, 32 chains, layers; starting utilization
                       63.01% (not bounded), placed 68.7% and final 70.7%
                       (at most 75%)
Clock gating           7,108 of 7,215 flip-flops (98.5%) behind clock gates
SLVT share             15.4% of 43,088 cells; 45 of the 1,142 cells of the loop
                       registers' fan-in cone (3.9%)
Scan shift             32 chains shift, no SRAM access in shift; the planted
                       ungated write enable fails it (261 accesses)
Equivalence            ``final.v`` and ``synth.v`` proved equal to the patched RTL
Four-state reset run   PASS on the patched RTL, with ``clk`` at the locked
                       reset bench's 0.9 ns; it was not run at 0.8 ns
Loop report            PASS: +84.1 ps setup at SS, +51.1 ps hold at FF, no
                       exception or constant on the loop
Stream port slacks     PASS: worst setup +76.5 ps on the first placement and
                       +63.4 ps on the final layout (``in_valid`` to
                       ``u_ctrl.drain_pending``), worst hold +21.4 ps
Clock gate enables     ``in_valid`` and ``in_sos`` reach
                       ``u_ctrl.state_gate``, ``u_ctrl.sector_scale_gate`` and
                       (``in_valid`` only) ``u_ctrl.sym_gate`` with +126.3 to
                       +230.0 ps on the final layout
Copy run at 0.9 ns     PASS on the synthesized and the final netlist
=====================  ============================================================

Each new check of the grade was seen to fail on a bad input: the floorplan
check on a DEF with ``in_valid`` moved past ``in_sos`` and on a ceiling of
65%, the SLVT check with every RVT cell made SLVT, the equivalence proof on
one XNOR2 turned into XOR2, the loop report on a planted two-cycle path onto
``u_acs.pm_q*``, the port slacks on an input delay raised to 760 ps, the
netlist bench on the copy run at 0.8 ns and on the gaps run at 0.9 ns, and
``make frozen-inputs`` on a copy with one stage script changed, one patch
removed and one RTL file added.
