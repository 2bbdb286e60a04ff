Run 15: the hand-off folder
===========================

``make handoff`` at commit ``61da6a3`` wrote ``build/tellurite_det/handoff/``
from the final layout with sha256 ``c23168a38bc1``, the recovered layout of
run 09, routed before the pair-sum change of ``a6fef3e``. With the views
already written, it took 1 min 30 s on four threads, most of it the loop
report. Writing the views as well took 1 min 38 s.

Constraints without the helper
------------------------------

The project's constraints take each port budget from the sign-off's helper,
which picks the register nearest the mean clock arrival in the session and
gives ``-reference_pin`` to every input and output delay. The views now read
the corner's SPEF, then each mode's constraints, and write them again with
that register's arrival added to the delays. The helper picked the same
registers in both modes:

======  ======  =======================================  ========  ========
Clock   Corner  Reference register                       Early     Late
======  ======  =======================================  ========  ========
clk     SS      ``u_output.pair_sum[7][2][1]``           183.8 ps  219.4 ps
clk     FF      ``u_output.bm_metric[29]``               113.3 ps  132.1 ps
hclk    SS      ``u_ahb.ahb_hrdata[7]``                  79.7 ps   92.4 ps
hclk    FF      ``u_ahb.ahb_hrdata[12]``                 46.3 ps   53.2 ps
======  ======  =======================================  ========  ========

The first trial, in scratch sessions, showed two traps. The helper sets the
clocks propagated as a side effect, so the hand-off files need their own
``set_propagated_clock``, without which every input read about 195 ps worse
at SS. And the register that the helper picks depends on the parasitics that
are loaded when the constraints are read, and on the timer: OpenSTA's own
``sta``, reading the SPEF first, picked ``u_reorder.credit[1]`` for ``clk`` at
SS, and its output slacks came out 26 ps higher than the router's. The views therefore read the SPEF first, as the
comparison below does.

Port slacks
-----------

``scripts/compare_port_slacks.py`` timed every port group in both modes at
SS and FF, with the project's constraints in the router's session on
``final.odb`` and ``final.spef``, and with the hand-off constraints in a
session that read the hand-off folder and the kit's libraries alone. The
functional mode, setup at SS and hold at FF, in ps:

=====  ======  =====  ==========  ==================  =========  ========
Group  Ports   Check  Project     Project, no credit  Hand-off   Change
=====  ======  =====  ==========  ==================  =========  ========
ahb    input   setup  347.913     347.913             347.913    0.000
ahb    output  setup  665.557     660.016             660.016    -5.541
in     input   setup  97.606      97.606              97.606     0.000
in     output  setup  110.045     99.337              99.337     -10.708
out    output  setup  311.743     301.035             301.035    -10.708
reset  input   setup  413.195     413.195             413.195    0.000
scan   output  setup  147.531     136.823             136.823    -10.708
ahb    input   hold   30.001      30.001              30.001     0.000
ahb    output  hold   37.121      34.273              34.273     -2.848
in     input   hold   27.178      27.178              27.178     0.000
in     output  hold   63.864      57.798              57.798     -6.066
out    output  hold   39.854      33.788              33.788     -6.066
reset  input   hold   41.268      41.268              41.269     +0.001
scan   output  hold   39.248      36.400              36.401     -2.847
=====  ======  =====  ==========  ==================  =========  ========

.. code-block:: text

   ports: 56 passed, 0 failed

Inputs agree to 0.001 ps. Every output reads lower with the hand-off
constraints, by the clock reconvergence credit that an output path earns for
the part of the tree that its register shares with the reference register: a
plain delay has no clock path, so it earns none. With the credit turned off
in the project's session, the two readings agree within 0.001 ps for all 56
groups, so the resolution itself is exact. The largest loss is 17.4 ps, on
hold of the scan outputs at SS. The hand-off constraints are thus the more
cautious ones, which is why the comparison holds them to the project's
reading without the credit and never above it.

OpenSTA 3.1.0 (``sta``) read the same hand-off folder for the functional
mode as a second, independent timer. Its worst slacks lay within 0.71 ps of
the router's at SS and 0.29 ps at FF, the largest on ``in_ready`` setup.

Checks
------

``scripts/check_views.py`` on the folder passed 34 of 34. On the way it
found one real fault: the scan chain table of the stitch stage listed 1,415
registers that the final netlist does not hold, because the early stages of
this build folder had been rebuilt from the later RTL while the final layout
had not. The views now follow each chain in the final database instead,
through the buffers and inverter pairs that repair put on the scan
connections. While the table was still taken from the stitch stage, ``make
handoff`` had it as a prerequisite, and that rebuilt synthesis and the
stages through ``stitch`` from the current RTL in this build folder. The
final layout was not touched, and the prerequisite is gone.

``make handoff-faults`` damaged a copy of the folder and passed, 15 of 15:

.. code-block:: text

   check_views: FAIL pin order pins: 201 pins for 202 port bits, missing scan_out[30]
   check_views: FAIL scan chains: 32 chains, 7160 registers for 7161 scan flip-flops in the netlist, not in a chain: u_weights.g_hidden[27].weight_bit$_DFF_P_
   check_views: FAIL func SS sdc alone: still names source /opt/signoff/sdc.tcl
   check_views: FAIL SS spef nets: design tellurite_det, 51917 nets for the 50971 nets of the netlist that join two pins or a port, missing 1: _00002_
   check_views: FAIL gds top: top cells other
   ports: FAIL func SS in input setup: hand-off 92.606 ps, project 97.606 ps, 97.606 ps without credit
   15 passed, 0 failed

``make views VIEWS_STAGE=dplace`` still works: before the tree the helper
gives the clock alone, so the constraints keep the budgets at the ports and
carry no ``set_propagated_clock``.

Sign-off figures of the layout
------------------------------

``signoff run signoff/tellurite_det.toml --only power,ir -j 4 --out
build/signoff/drop`` on the same layout, for the integration notes:

.. code-block:: text

   PASS  power        4 of 4 items passed, 269 s
   PASS  ir           2 of 2 items passed, 379 s
           note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 29 pin shapes on M9
   drop/VDD: 0.469 % (at most 2), 3.28 mV at u_survivor.g_bank[3].sram.ram (125, 60.48)
   drop/VSS: 0.40871 % (at most 2), 2.86 mV at u_survivor.g_bank[3].sram.ram (125, 60.096)

=================================  ==============  ==============
Figure                             Run 07          Run 15
=================================  ==============  ==============
Static drop, ``VDD``               0.47% (3.3 mV)  0.47% (3.28 mV)
Power on the workload, TT          60.3 mW         59.99 mW
Sign-off setup slack, func, SS     +86.9 ps        +78.7 ps
Sign-off hold slack, FF            +11.0 ps        +10.9 ps
=================================  ==============  ==============

Not checked: the Liberty models and the LEF in another tool than the
router, the GDS's pin labels, the netlist in a gate-level simulation, and
any of it on a layout of the current RTL. The SS and FF SPEF files come from
the kit's single rule set, so "max" and "min" RC are the same here.
