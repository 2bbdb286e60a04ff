Run 16: whole sign-off from a clean checkout
============================================

Commit ``82b1040`` was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built every
stage from synthesis to GDS, ran the project's own checks and the hand-off,
and then the whole sign-off. It took 23 min 50 s. The RTL carries the
one-dimensional pair sums (run 10) and the clock gating of run 11, and the
flow the 1.6:1 die of run 12 and the scan chains restitched by clock leaf of
run 13.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 137 s
   PASS  rtl          7 of 7 items passed, 605 s
           note: not a full proof: 1382 of 22067 compare points rest on 20000 random cycles (u_hidden.pair_sum[0][10], ...)
   PASS  mutants      2 of 2 items passed, 767 s
   PASS  drc          3 of 3 items passed, 583 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed in the same run: ``make check-place`` 9 of
9 (die 159.840 x 99.900 um at 1.6000, starting utilization 62.00%, 32
chains), ``make gate-share`` (98.2% behind clock gates, every ungated group
listed), ``make vt-share`` (SLVT 7.0% of 40,978 cells), ``make utilization``,
``make scan-shift`` (32 of 32 chains), ``make reset-x``, ``make equiv``
(``final.v`` and ``synth.v`` proved equal to the RTL), ``make loop-report``
(PASS, no exception or constant on the loop) and ``make handoff`` (34 of 34
checks).

The placed and routed pictures in ``doc/images`` were drawn from this
build by ``make picture`` and ``make picture-final``, which colour each cell
by its unit. Synthesis names only the registers, so a logic cell takes the
unit of the nearest register on its nets. The counts in the legend move
between the two netlists for that reason (the weights from 4,072 placed to
8,005 routed cells, for example), while each unit's region stays in place.

Before and after
----------------

The first column is the whole sign-off of run 09 (commit ``730d928``).

====================================  ======================  ======================
Figure                                Run 09                  Run 16
====================================  ======================  ======================
Die                                   158.598 x 100.710 um    159.840 x 99.900 um
Die aspect                            1.575                   1.600
Die area                              15,972.4 um2            15,968.0 um2
Starting utilization                  61.8%                   62.0%
Synthesized cells (sign-off count)    37,528                  37,564
Placed cells, routed                  43,633                  40,978
Hold buffers                          3,189 (run 06)          609 (47.9 um2)
Flip-flops behind clock gates         57.4%                   98.2%
SLVT share                            9.9%                    7.0%
Setup slack, func, SS                 +78.7 ps                +78.0 ps
Setup slack, shift, SS                +2,732.6 ps             +2,618.3 ps
Hold slack, both modes, FF            +10.9 ps                +9.4 ps
``clk`` skew, SS                      18.8 ps                 25.9 ps
Port skew                             11.5 ps                 19.7 ps
Clock-pin slew, TT                    35.6 ps                 41.6 ps
Workload power, TT                    59.99 mW                57.95 mW
Clock and sequential power, TT        3.34 and 7.86 mW        2.96 and 6.54 mW
Static drop, VDD                      0.47%                   0.47%
rtl check, points left to random      270 of 17,822           1,382 of 22,067
Mutants, all and control              29 of 30, 19 of 20      28 of 30, 18 of 20
Coverage, lines and branches          99.8%, 99.4%            99.8%, 99.4%
====================================  ======================  ======================

The skew rose with the clock gates. 27 more gates, and the falling-edge
gates of the SRAM wrappers, put more registers behind gated branches, which
the tree builder balances against the free ones only coarsely. The clocks
check holds the port registers within 45 ps of the mean, and the worst,
``u_rst_clk.sync_q2``, is 19.7 ps off.

The rtl check now pairs every register by name, but its solver leaves more
points undecided than before. The pair sums of both network layers, whose
next states are whole product trees, are now compared, where before they
stood in one design only and were not compared at all. They rest on 64 random
runs of 20,000 cycles, and ``make equiv`` proves both netlists in full. The
pending list keeps this as ``rtl_full_proof``, with a reason that starts with
``tool:``.

Four mutants survive. Two are those of run 09. The other two (a reset value
of one data bit and ``ce`` stuck at 1 in a weight bank's clock gate enable)
change only the weight banks' data and address pins while the bank is not
accessed, as run 11 describes. They are listed in the README.

Not run: the sign-off's ``--release`` bars (run 17) and DRC on other
windows (run 17).
