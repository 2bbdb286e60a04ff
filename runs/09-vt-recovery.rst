Run 09: threshold recovery
==========================

The signed-off layout of run 07 had 31.7% SLVT cells, against the limit of
32% that the drive's idle leakage budget sets. Synthesis picks among the
three flavors freely, and the setup repairs of the clock tree and routing
stages add SLVT cells, so the margin was 0.3 points and any later repair
could break it. The layout also had slack to spare, +86.9 ps of setup at SS
in sign-off's timing, which the SLVT cells did not need.

Method
------

A new stage, ``recover``, runs between detailed routing and fill. It swaps
SLVT cells for their LVT twins where the slack allows, with the timer's
incremental update and a check of setup, hold and the electrical limits
after each batch, as the layout flow guide describes. The twins have the
same footprint and pins, so no wire changes. Fill runs after it, so the
fillers take the flavor of their new neighbours, and the final views, the
SPEF and the GDS come from the recovered database.

Cells that drive a clock net, registers and clock gates are left alone, so
that the clock tree keeps its balance. The floors are the repair margins of
the flow plus 1 ps, in the same sign-off aim that the repairs use, which
reads the worst setup slack of this layout 72 ps lower than sign-off does.

Three things were found on the way, in scratch sessions on the routed
database:

* ``repair_timing -recover_power 100``, with ``-skip_size_down`` or with
  ``-match_cell_footprint``, changed no cell.
* The timer does not always return to the same worst slack when a batch is
  taken back. With the same masters it settled up to about 1 ps apart,
  depending on the swaps tried before, and a re-extraction did not move it.
  The first version of the stage held a fixed floor, and once the slack
  had settled under it every later batch failed. One that let the floor
  follow the settled slack went down to -2.2 ps in the aim. The stage now
  lets a batch stand where the slack has settled under the floor only if it
  does not lower it further, and stops once it stands more than the 1 ps
  allowance under the floor.
* A second step from LVT to RVT, tried after the first one in a scratch
  run, stopped at once for that reason, so the settings hold the SLVT step
  alone.

Results
-------

``make route`` rebuilt every stage from synthesis in 6 min 12 s, since the
flow settings changed. The stage took 189 s, 184 s of it in the swaps:

.. code-block:: text

   recover: before, worst setup slack 15.2 ps, hold 5.4 ps, 0 broken limits
   recover: before, RVT 19564 (44.8%), LVT 10259 (23.5%), SLVT 13810 (31.7%)
   recover: floors of 6.0 ps for setup and 5.4 ps for hold
   recover: SL to L, 12765 cells with slack to try, 0 clock cells kept
   recover: SL to L stops, worst setup slack 4.8 ps and hold 5.4 ps settled under the floors
   recover: SL to L, 9509 cells swapped, 661 kept, 1541 timing checks, worst setup slack 4.8 ps, hold 5.4 ps
   vt: PASS SLVT share 9.9% of 43633 cells (at most 32%)

A second run of the stage alone, after a change of its comments, wrote the
same database byte for byte, so fill and the later stages did not run
again. The stage stopped with 2,595 candidates untried. The swapped cells are
mostly full adders (2,712), OR2 (2,645) and inverters (1,948). The NETS and
SPECIALNETS sections of the final DEF are the same, line for line, as those
of run 07's detailed routes, so the routing was not touched.

The sign-off groups on timing and power, ``signoff run
signoff/tellurite_det.toml --only slack,electrical,clocks,corners,parasitics,power``,
took 5 min 55 s:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  power        4 of 4 items passed, 317 s
   PASS  clocks       16 of 16 items passed, 352 s
   figures: power_mw=59.99 period_ns=0.9 setup_slack_ns=0.078731 hold_slack_ns=0.010948

The first column is the whole sign-off of run 07's layout, whose final DEF
had the same hash as the one in the build folder before the stage. Its loop
slack is run 07's as well.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
SLVT share of logic cells           31.7%           9.9%
LVT and RVT shares                  23.5%, 44.8%    45.3%, 44.8%
Setup slack, func, SS, TT, FF       +86.9, +229.7,  +78.7, +209.7,
                                    +269.4 ps       +257.9 ps
Hold slack, func, SS, TT, FF        +25.9, +16.2,   +25.6, +16.1,
                                    +11.0 ps        +10.9 ps
Setup slack, shift, SS, TT, FF      +2,732.6,       +2,732.6,
                                    +2,812.5,       +2,812.5,
                                    +2,854.4 ps     +2,854.4 ps
Hold slack, shift, SS, TT, FF       +25.9, +16.2,   +25.6, +16.1,
                                    +11.0 ps        +10.9 ps
Power on the workload, TT           60.35 mW        59.99 mW
Leakage on the workload, TT         1.213 mW        1.126 mW
Combinational power, TT             7.13 mW         6.77 mW
Standard-cell leakage, TT           0.146 mW        0.080 mW
Standard-cell leakage, SS           0.930 mW        0.564 mW
Path metric loop setup slack, SS    +134.9 ps       +112.5 ps
Setup slack in the flow's aim       +15.2 ps        +4.8 ps
Setup slack of the final stage      +108.5 ps       +95.3 ps
``clk`` skew at SS                  18.8 ps         18.8 ps
==================================  ==============  ==============

Most of the leakage that sign-off reports is the macros' (1.03 mW), so the
standard-cell rows come from OpenROAD's power report on the DEF before the
stage and on the final DEF, which gives leakage without activity. The
swaps cut it by 45% at TT and 39% at SS. The loop report passes at SS and
FF, with 19 SLVT cells (1.9%) left in the loop cone. The clock report, the
clock-gate share (57.4%) and the utilization report pass, the clock tree
is unchanged, and ``make equiv`` proves ``final.v`` and ``synth.v`` equal
to the RTL.

Not checked
-----------

The GDS changed in its implant layers and fillers, but placement, macros,
grid, routing, antenna, drc, lvs and the static drop were not run again on
it, nor the gate-level simulation, the rtl check, the scan shift or the
hand-off views. The slack figure is 9% below the one in
``runs/signoff.csv``, so the record check of the next whole sign-off will
fail until that run is recorded again. The registers (1,006 SLVT) and
clock gates (32 SLVT) were not tried.

Whole sign-off
--------------

A whole ``signoff run signoff/tellurite_det.toml --record`` on the recovered
layout, with the stage in the flow, gave SIGNOFF PASS: 29 checks passed
(the fault check included) and five not applicable, in 15 minutes. Setup
slack +78.7 ps at SS, hold +10.9 ps at FF, 59.99 mW. The figures replace
those of run 07 in ``runs/signoff.csv``.
