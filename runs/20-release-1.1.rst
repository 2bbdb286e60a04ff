Run 20: release 1.1, revised scale path and whole sign-off
==========================================================

Run 19 left release 1.1's ECO layout 15.4 ps short of setup at SS with the
flow's sign-off aim, on ``u_reorder.out_llr0[4]`` and ``out_llr1[4]``. The
path started at the output pointer, went through the 16-way compare that
forms ``start`` (``last_step[head] <= 1``), then through both the scale
select (``start ? block_scale[head] : head_scale``) and the field select
(``step_now[0]``, which is zero while ``start`` is high) into the scaler:

.. code-block:: text

   u_reorder.out_ptr[2]$_DFF_P_/CLK    233.8
   ... start and the two selects ...   575.8   (11 cells)
   ... the scaler ...                 1001.2   (16 cells)
   u_reorder.out_llr0[4]$_DFF_P_/D    1001.2   slack 63.5 plain, -15.4 aimed

Fix
---

Neither select needs ``start`` (``f62cc36``, a new revision of
``eco/01-llr-scale-and-sram-idle.patch``):

* The head's list entry is written only when its block is allocated, and
  the list never wraps onto a block in flight, so ``block_scale[head]`` holds
  still from the block's first step to its last. The scale now comes from it
  directly, and ``head_scale`` is gone.
* A block's first step reads the low half of the word, and ``streaming`` is
  low in that cycle, so the scaler's input is selected by
  ``streaming && step[0]`` alone. ``field`` keeps its old form for the hard
  decisions.

Two assertions in the reorder unit hold both claims in every bench run
(``llr_field == field`` whenever a step leaves, and no allocation onto the
head while a block streams).

Function of the patched copy
----------------------------

``make eco11-function`` on the new patch:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 263 s

Lines 99.8% and branches 98.9% are covered, and 28 of 30 and 18 of 20
mutants are caught, with release 1.0's four survivors.

ECO layout
----------

``make eco11`` ran through make on the session's build of release 1.0 and
took 1 min 51 s on 8 threads. The start DEF's sha256 matched
``93d29b3a33a5889c``, and a clean checkout gave the same ECO DEF
(``e902f9510b210868``).

=============================  ============  ==============  ==============
Figure                         Release 1.0   ECO, run 19     ECO, run 20
=============================  ============  ==============  ==============
Setup, func, SS, plain         +71.4 ps      +63.5 ps        +71.4 ps
Setup, func, SS, aimed         +4.6 ps       -15.4 ps        +5.6 ps
Hold, func and shift, FF       +10.0 ps      +10.0 ps        +10.0 ps
Power, func, SS (flow)         100 mW        \-              101 mW
SLVT share                     8.6%          9.8%            9.3%
Cells added                    \-            891             731
Cells removed                  \-            172             172
Cells moved, resized           \-            0, 0            0, 0
Nets routed again              \-            1,698           1,517
New flip-flops, clock gates    \-            57, 2           54, 2
Router markers, antennas       0, 0          0, 0            0, 0
=============================  ============  ==============  ==============

These are the flow's own timer on extracted parasitics, plain and with the
sign-off aim. The 54 new flip-flops joined chains 0, 3 to 18, 23, 24 and 26
to 30, at most four a chain, none on chain 31 or on a chain through
``u_acs``. The worst aimed path of the ECO layout is no longer a new one.

Whole sign-off
--------------

The whole sign-off of this layout, without ``--record``, gave:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 116 s
           fail pending/setup/func/*: nothing fails under the pending row tellurite_det_eco11:slack:setup/func/*: remove the row
   PASS  frozen       6 of 6 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 705 s
   ERROR equiv        5 of 6 items passed, 926 s
           error registers: 209 of 7215 registers' next states are undecided: u_hidden.pair_sum[11][10], ...
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 55 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tellurite_det_eco11 (not signed off): 28 passed; failed: equiv, slack, record

Setup at SS is +75.6 ps and hold at FF +9.9 ps, as in release 1.0, and the
worst setup path is release 1.0's own (``u_output.pair_sum`` to
``u_output.sum``). The pending row for the run 19 risk was removed. The
``frozen`` check finds no change beyond the 172 removed cells and the new
flip-flops and gates that its list names, and the goals give 731 cells added
and 0 moved. Gate simulation of the ECO's final netlist passes every bench
test from three random start states and from all ones.

The ``equiv`` check compares the ECO's netlist with ``files.synth``, the
patched copy's new synthesis, and fails on any point that it cannot decide.
It leaves 209 next states of ``u_hidden.pair_sum`` open. The new synthesis
builds the hidden layer's adders otherwise than release 1.0's synthesis did
(worst estimated slack -140.7 ps against -127.0 ps, 4,954 against 3,497
``OR2x2`` cells), and the ECO keeps release 1.0's adders, which is what an
ECO must do. The check's solver stops at a conflict limit on such pairs, not at a
time-out: a second run of the check alone with ``patience = 4`` in a scratch
copy of the configuration ran the same conflict limit of 50,000 and left the
same 209 points open after 2,469 s. The same comparison is proved by ``make eco11-equiv``: the
ECO's ``final.v`` against the patched copy's ``synth.v``, register by
register, in 15 s, and ``synth.v`` against the patched RTL with the
synthesis stages as hints, in 16 s. The item stands in
``signoff/pending`` with a reason that starts with ``tool:``.

Own checks
----------

==========================  ==================================================
Check                       Result on the ECO's layout
==========================  ==================================================
``make eco11-gate-share``   PASS, 7,108 of 7,215 flip-flops (98.5%) behind
                            clock gates, every ungated group listed
``make eco11-vt-share``     PASS, SLVT 9.3% of 42,008 cells
``make eco11-loop-cone``    PASS, 1,467 cells and 1,774 nets unchanged
``make eco11-loop-report``  PASS at SS and FF, no exception or constant on the
                            loop (``doc/loop_report_1.1.rst``)
``make eco11-scan-shift``   PASS, 32 chains shift, no SRAM access in shift
Ungated write enable        FAIL as planted: 263 accesses in shift on
                            ``u_reorder.g_bank[0].sram.ram`` (260 with
                            ``we_in`` high), every chain still shifts
``make eco11-equiv``        PASS in two steps, as above
``make eco11-views``        32 view checks pass; eight text views written
==========================  ==================================================

The views' Liberty and LEF carry a header line that names the layout tool;
``make eco11-views`` replaces it with a line that names the target, and the
copies in ``views/release-1.1`` are what the ``rebuilt`` check compares.

``make eco11-views`` had first run release 1.0's stage rules in
``build/eco11``: its sub-make holds both the ECO's rule and release 1.0's
generic stage rule for ``build/eco11/final.odb``, and make merges their
prerequisites. The run was stopped before its final stage, its stray stage
files were deleted, and the sub-make now takes the ECO's final files as
they are (``-o``).

Clean build of both releases
----------------------------

Commit ``e25f6ec`` (the revised patch, the two-step equivalence target, the
text views with their ``[[rebuilt]]`` entry, the pending rows and the ECO in
CI) was cloned into an empty folder with an empty build folder, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in 44 min 8 s. It built
release 1.0 to GDS with its own checks and hand-off, signed it off, then
ran the ECO, its own checks and views, and signed release 1.1 off:

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   eco11: start DEF build/tellurite_det/final.def, sha256 93d29b3a33a5889c..., as expected
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  frozen       6 of 6 items passed, 163 s
   OPEN  equiv        5 of 6 items passed, 971 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 61 s
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

Release 1.0's figures equal those of run 18, and its final DEF has the same
sha256. The ECO's final DEF equals that of the session's build
(``e902f9510b210868``). The record wrote release 1.1's 15 figures to
``runs/signoff.csv``. Release 1.1's figures from this run:

================================  ======================  ======================
Figure                            Release 1.0             Release 1.1
================================  ======================  ======================
Setup, func, SS                   +75.6 ps                +75.6 ps
Hold, FF                          +9.8 ps                 +9.9 ps
Clock skew, port skew             26.7 ps, 18.1 ps        25.9 ps, 17.6 ps
Static drop, VDD                  0.47%                   0.47%
Workload power, TT (estimate)     57.90 mW                57.99 mW
Cells synthesized, placed         37,958, 41,449          38,340, 42,008
Utilization after routing         68.6%                   69.1%
Coverage, lines and branches      99.8%, 98.8%            99.8%, 98.9%
Mutants, all and control          28 of 30, 18 of 20      28 of 30, 18 of 20
DRC markers judged, stock         0, 76,508               0, 76,745
================================  ======================  ======================

The rtl check passes on release 1.1 as on 1.0, with 1,382 of 22,229
compare points resting on its random runs (release 1.0's
``rtl_full_proof`` row now names both).

Release bars
------------

``signoff run signoff/tellurite_det_eco11.toml --release -j 8`` on the same
clean build took 17 min 57 s:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 987 s
           error registers: 209 of 7215 registers' next states are undecided: u_hidden.pair_sum[11][10], ... [open: tool: ...]
   SIGNOFF FAIL tellurite_det_eco11 (not signed off): 31 passed; failed: equiv; not applicable: antenna, levels

Every other check passes the release bars, the record check among them. The
release bars admit no open item, so release 1.1 cannot pass them while the
``equiv`` row stands.

DRC on further windows
----------------------

The drc check runs the deck on 36 of the die's 160 windows of 10 um, and
``--seed N`` draws another 36. ``make -j2 eco11-drc-draws`` ran seeds 1 to 16
on the session's build of the ECO layout (the same DEF as the clean build),
two to four draws side by side at three threads each, about 9 minutes a
round. Every draw passed with no marker in a rule that stock blocks do not
break (78,273 to 83,575 stock markers a draw). ``make eco11-drc-windows``
read the window of each clipped GDS back from the extent of its fins, on a
10 um grid from the die's south-west corner (a window that holds only a
sliver of shapes lies under a macro and is placed by its margin):

.. code-block:: text

   Draw                                     Windows  New Total
   tellurite_det_eco11                           36   36    36
   eco11_drc_seed1                               36   29    65
   eco11_drc_seed2                               36   17    82
   eco11_drc_seed3                               36   12    94
   eco11_drc_seed4                               36   12   106
   eco11_drc_seed5                               36    4   110
   ...
   eco11_drc_seed12                              36    1   122
   eco11_drc_seed13 to seed16                    36    0   122
   map: # drawn, . not drawn, M not drawn and wholly under macros
      9 ..#############.
      8 .##############.
      7 ..#############.
      6 ..#######M##M##.
      5 .########M##M##.
      4 ..#######.##.##.
      3 ..#######M##M##.
      2 ..#######.##.##.
      1 ..#############.
      0 .#########.####.

The seventeen draws cover 122 of the 160 windows, and the last four added
none. The 38 windows that no draw chose are all of column 0 (the weight
banks and the west pins) and column 15 (the reorder banks), column 1 beside
the weight banks but for rows 0, 5 and 8, the windows over and between the
survivor banks in columns 9 and 12 (rows 2 to 6), and column 10 of row 0.
Four of them hold logic cells: column 0 row 0 (29 cells), column 9 row 2
(174), column 10 row 0 (170) and column 12 row 2 (10). Had the check drawn
from all 160 windows alike, one window would have escaped seventeen draws
with a chance of 1.3%, and 38 of them together with a chance below
10^-70; so the check does not draw these windows. Its help does not say
how it chooses them, and the reason is not known. They have not
been checked by the deck. The same columns were never drawn on release
1.0's layout either: read with this script, run 18's five draws cover 105
windows, where run 18's own reading counted 106.

The coverage script fails on a draw folder without window files and on a
window file that cannot be read; both were seen once on a scratch folder.

CI
--

CI now runs the ECO after release 1.0's route: the patched copy's
synthesis, ``make eco11``, the sign-off's routed and frozen checks on the
ECO's layout, ``make eco11-equiv`` and the ECO's scan shift. On a fresh
clone of ``e25f6ec`` with an empty home and build folder, ``.ci/run`` passed
20 steps and failed one in 27 min 30 s. The failing step asked the goals
check for figures that only the bench and the placement check measure:

.. code-block:: text

   ERROR goals        2 of 5 items passed, 0 s
           error bench_symbols_per_cycle: this run measured no figure bench_symbols_per_cycle; ...

``1703d20`` leaves the goals to ``make signoff``; ``frozen`` still holds
placement and clock tree in CI. On a fresh clone of ``1703d20``, ``.ci/run``
passed 21 steps and failed none in 26 min 20 s, on 8 threads, with two DRC
draws of three threads each beside it for its first nine minutes. The ECO's
steps took 8 min 27 s of that (synthesis 9 s, ECO 99 s, routed check 296 s,
equivalence 84 s, scan shift 19 s).

Clean build of the release commit
---------------------------------

A fresh clone of ``1703d20`` with an empty build folder, built with
``make signoff THREADS=8`` (no record), took 43 min 2 s:

.. code-block:: text

   SIGNOFF PASS tellurite_det: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OPEN  equiv        5 of 6 items passed, 790 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 31 passed; open: equiv; not applicable: antenna, levels

Both final DEFs have the sha256 of the earlier builds (``93d29b3a33a5889c``
and ``e902f9510b210868``), and the record check found all 15 figures of each
release equal to ``runs/signoff.csv``. The loop reports in ``doc/`` are
those of this checkout.

Not done
--------

* Release 1.1 is not signed off: ``equiv`` stays open on its tool limit, so
  the release bars fail too.
* 38 windows of the die have not been checked by the DRC deck.
* ``make eco11-equiv`` against the patched RTL in one step (the ECO's
  netlist directly) did not decide within 1,800 s in run 19 and was not run
  again; the two-step proof replaced it.
