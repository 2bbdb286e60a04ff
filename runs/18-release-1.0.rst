Run 18: release 1.0
===================

Run 16 signed off commit ``82b1040``, in which 128 flip-flops still stood
outside clock gates, among them 15 single-bit state registers that hold
their value under a load condition. Those, the weight access state and the
survivor read bank pipeline were then put behind seven more gates
(``879e7b7``, run 11), so that only groups that load in every cycle by their
function stay ungated. The first whole sign-off of that RTL gave two
failures, each mended before this run:

* ``make loop-report`` stopped on a pin without a net. The restitched chains
  now end chain 20 on ``u_acs.pm_q[9]``, so a scan output lies in the loop
  registers' fanout and ``scan_en`` in their fanin, and the top instance,
  which stands for the ports, came back from both traces. The report now
  drops it (``8ccd2ff``).
* The sign-off's fault check failed on ``ready_stall``. The register of
  ``in_ready`` is now behind the control unit's state gate, which stays shut
  inside a sector, so the planted bug no longer lowered ``in_ready`` for one
  cycle, and the workload run passed with it:

  .. code-block:: text

     FAIL  faults       1 of 2 items passed, 88 s
             fail ready_stall: no item of bench:run/test=workload went from pass to fail (fail run/test=review: ...)

  The patch now opens the gate for that cycle too (``9d1ae00``), and the
  workload run fails on it again.

Commit ``9d1ae00`` was then cloned into an empty folder with an empty build
folder. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built every stage
to GDS, ran the project's own checks and the hand-off, and the whole
sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 180 s
   PASS  rtl          7 of 7 items passed, 442 s
           note: not a full proof: 1382 of 22067 compare points rest on 20000 random cycles (u_hidden.pair_sum[0][10], u_hidden.pair_sum[0][11], u_hidden.pair_sum[0][12] and 1379 more)
   PASS  mutants      2 of 2 items passed, 605 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 75 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release bars were run on the same layout in a run of their own, since
the sign-off refuses ``--record`` and ``--release`` together::

   signoff run signoff/tellurite_det.toml --release -j 8 --out build/signoff/release

.. code-block:: text

   PASS  drc          3 of 3 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  faults       2 of 2 items passed, 82 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbols_per_cycle=1 bench_latency_cycles=840 synth_cells=37958 die_area_um2=15968 core_area_um2=14865 cell_area_um2=6582.8 wire_length_um=2.1621e+05 power_mw=57.902 period_ns=0.9 setup_slack_ns=0.075635 hold_slack_ns=0.009824 timed_endpoints=30052 exceptions=27 excepted_endpoints=354 max_delays_ns=13.4
   SIGNOFF PASS tellurite_det: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check found each of the 15 figures equal to ``runs/signoff.csv``
as the first run wrote it.

The project's own checks passed in the same ``make signoff``:
``make check-place`` 9 of 9 (die 159.840 x 99.900 um at 1.6000, starting
utilization 62.15%, 32 chains), ``make gate-share`` (7,054 of 7,161
flip-flops, 98.5%, behind clock gates, every ungated group listed),
``make vt-share`` (SLVT 8.6% of 41,449 cells), ``make utilization``,
``make scan-shift`` (32 of 32 chains), ``make reset-x``, ``make equiv``
(``final.v`` and ``synth.v`` proved equal to the RTL), ``make loop-report``
(PASS at SS and FF, no exception or constant on the loop) and
``make handoff`` (34 of 34 checks). The whole ``make signoff`` took 17 min
58 s on 8 threads.

The test command, ``.ci/run``, was run on another fresh clone of
``9d1ae00`` with an empty ``HOME``, beside this run: 15 steps passed and
none failed, in 14 min 22 s.

Before and after
----------------

================================  ======================  ======================
Figure                            Run 16 (``82b1040``)    Run 18 (``9d1ae00``)
================================  ======================  ======================
Flip-flops behind clock gates     98.2% (7,033)           98.5% (7,054)
Clock gates                       117                     124
Synthesized cells (sign-off)      37,564                  37,805
Placed cells, routed              40,978                  41,449
Starting utilization              62.00%                  62.15%
Hold buffers                      609 (47.9 um2)          617 (48.3 um2)
SLVT share                        7.0%                    8.6%
Setup slack, func, SS             +78.0 ps                +75.6 ps
Setup slack, shift, SS            +2,618.3 ps             +2,726.5 ps
Hold slack, both modes, FF        +9.4 ps                 +9.8 ps
``clk`` skew, SS                  25.9 ps                 26.7 ps
Port skew                         19.7 ps                 18.1 ps
Clock-pin slew, TT                41.6 ps                 39.6 ps
Workload power, TT                57.95 mW                57.90 mW
Static drop, VDD and VSS          0.47%, 0.39%            0.47%, 0.39%
Loop setup at SS, hold at FF      +122.9 ps, +54.3 ps     +140.9 ps, +54.6 ps
Loop cone, SLVT                   18 of 998               31 of 1,002
Coverage, lines and branches      99.8%, 99.4%            99.8%, 98.8%
Mutants, all and control          28 of 30, 18 of 20      28 of 30, 18 of 20
================================  ======================  ======================

The same four mutants survive, and the rtl check leaves the same 1,382
arithmetic points of 22,067 to its random runs.

DRC on further windows
----------------------

The drc check runs the deck on 36 of the die's 160 windows of 10 um. Four
more draws were run with ``--only drc --seed N -j 3`` for N = 1 to 4, on the
layout of the earlier clean build of ``8ccd2ff`` above, whose final DEF has
the same sha256 (``93d29b3a33a5889c``) as this one. Each draw first held
that build's GDS to its database. The window of each clipped GDS
was read back from the centre of its clipped layers, on a grid of 10 um
from the die's south-west corner.

=========  =======  ===  ==============  ===============
Draw       Windows  New  Markers judged  Stock markers
=========  =======  ===  ==============  ===============
Default    36       36   0               76,508
Seed 1     36       31   0               81,182
Seed 2     36       16   0               81,217
Seed 3     36       14   0               79,076
Seed 4     36       9    0               79,467
=========  =======  ===  ==============  ===============

The five draws cover 106 of the 160 windows. 54 windows were not checked by
any draw. No draw chose a window of column 0, which the weight banks fill.

No draw found a marker in a rule that stock blocks do not break. The
macros are black boxes to the deck.
