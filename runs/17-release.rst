Run 17: release bars and DRC on further windows
===============================================

The layout that the clean ``make signoff`` of run 16 built (commit
``82b1040``, final DEF sha256 ``df92e3b18acde397``) was run once more through
the whole sign-off with the release bars, in its own output folder::

   signoff run signoff/tellurite_det.toml --release -j 8 --out build/signoff/release

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 778 s
           note: not a full proof: 1382 of 22067 compare points rest on 20000 random cycles (...)
   PASS  mutants      2 of 2 items passed, 778 s
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbols_per_cycle=1 bench_latency_cycles=840 synth_cells=37729 die_area_um2=15968 core_area_um2=14865 cell_area_um2=6542 wire_length_um=2.1664e+05 power_mw=57.952 period_ns=0.9 setup_slack_ns=0.078018 hold_slack_ns=0.009393 timed_endpoints=30038 exceptions=27 excepted_endpoints=354 max_delays_ns=13.4
   SIGNOFF PASS tellurite_det: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the 15 figures with ``runs/signoff.csv`` of run 16
and found each equal. Both faults were caught: the one-cycle stall fails the
workload run, and the multicycle path onto ``u_acs.pm_q*`` fails the loop
report.

DRC on further windows
----------------------

The drc check runs the deck on 36 of the die's 160 windows of 10 um. Four
more draws were run on the same GDS, one at a time, with ``--only drc
--seed N -j 3`` for N = 1 to 4, each into ``build/signoff/drc_seedN``. The
window of each clipped GDS was read back from the centre of its clipped
layers, on a grid of 10 um from the die's south-west corner (column, row).

=========  =======  =========  ==================  ===============
Draw       Windows  New        Markers judged      Stock markers
=========  =======  =========  ==================  ===============
Default    36       36         0                   75,878
Seed 1     36       30         0                   81,506
Seed 2     36       16         0                   80,884
Seed 3     36       12         0                   77,773
Seed 4     36       9          0                   80,302
=========  =======  =========  ==================  ===============

The five draws cover 103 of the 160 windows, with no marker in a rule that
stock blocks do not break. No draw chose a window of column 0, which the
weight banks fill, and one chose a window of column 15, which the reorder
banks fill. The macros are black boxes to the deck. 57 windows were not
checked by any draw.
