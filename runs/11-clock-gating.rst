Run 11: clock gating throughout
===============================

The signed-off layout of run 09 (commit ``730d928``) had 4,107 of its 7,161
flip-flops behind clock gates, 57.4%. The RTL gated the register banks that
hold their value through an explicit enable, but most data stages loaded at
every edge, with or without a symbol. The largest groups were the pair sums
of the output and hidden layers (960 and 455 flip-flops), their sums,
levels and branch metrics, the window, and the falling-edge address and
data registers of the eight SRAM wrappers (508). The read data of the AHB
slave and of the register port, the traceback's read-info stages, the
weight copy registers and most pointers of the reorder buffer also loaded
at every edge.

What was gated
--------------

Every network stage (window, pair sums, sums, levels, hidden values, prior
costs, branch metrics and the priors' delay stages) now loads only with the
valid of the stage that feeds it, so data moves only with a symbol. The
downstream units read these registers only under their valid, and the bench
and the network unit test still match the model bit for bit.

The SRAM wrappers gate address and write data by ``ce``. The kit has only
rising-edge clock gates, so the gate runs on the inverted clock and its
output is inverted back. Synthesis folded the two inversions into
rising-edge flip-flops, which the scan stitching would order as rising-edge
registers, so the synthesis script now keeps the net ``gclk_fall`` (a
commit of its own in ``tools/``). The netlist has 524 falling-edge
flip-flops before and after, and the stitching places all of them at the
heads of their chains.

Registers that show at a port or must read zero between answers (the output
stream, ``ahb_hrdata``, ``reg_rdata``) have enables that open in every cycle
in which their value changes, so each keeps the value sequence of a plain
register. The same holds for the pointers, queue counts, copy registers and
bank flags that were gated. The design has 117 clock gates, 27 more than
before.

What stays ungated
------------------

128 flip-flops stay on the plain clock. The 83 lines of
``scripts/ungated_registers.tsv`` name their groups, each with its reason.
They are synchronizer stages, valid, ``sos`` and ``eos`` flags that must
clear in a cycle without a symbol, one-cycle pulses, the macro enables
``ce_fall`` and ``we_fall``, which must fall after each access, the
free-running cycle count of the reorder buffer, single state bits, the
weight access state machine and the two-bit read bank pipeline of the
survivor memory. A gate costs about as much area as a flip-flop (0.262
against 0.292 um2 at x1), so a group of one or two bits gains nothing.

``make gate-share`` groups the ungated flip-flops of the routed DEF by
register and holds them against that list:

.. code-block:: text

   gates: clk     7051 flip-flops,   6930 behind clock gates (98.3%)
   gates: hclk     110 flip-flops,    103 behind clock gates (93.6%)
   gates: ungated u_reorder.now                               10  free-running cycle count
   gates: PASS 7033 of 7161 flip-flops (98.2%) are behind clock gates, and every ungated group is in the list

With the ``u_reorder.now`` line dropped from a copy of the list it fails:

.. code-block:: text

   gates: FAIL    u_reorder.now                               10  not in the list
   gates: FAIL 7033 of 7161 flip-flops (98.2%) are behind clock gates, with 1 ungated groups not in the list and 0 listed groups that match nothing

It also fails on a line that matches no ungated flip-flop, on a line without
a reason, on a missing list, and on run 09's layout, where 75 ungated
groups are not in the list.

Results
-------

The RTL is commit ``39d2bbe``. The network, control and trellis unit tests
pass (450 of 450 sectors, 1,413 checks, 37 cases), and so does
``make reset-x``. ``make route THREADS=4`` rebuilt every layout stage from
the synthesized netlist in 10 minutes. The flow's final reports meet timing
with +100.0 ps of setup at SS and +9.2 ps of hold at FF in the functional
mode. Sign-off's timing groups (``--only slack,electrical,clocks``) pass
too:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 250 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  clocks       16 of 16 items passed, 440 s
   figures: period_ns=0.9 setup_slack_ns=0.081045 hold_slack_ns=0.010733

The worst setup path at SS runs from the reset synchronizer to a gated
falling-edge data register of a weight bank, a half-cycle path.
``make scan-shift`` passes on all 32 chains.

==================================  ======================  ======================
Figure                              Before                  After (``39d2bbe``)
==================================  ======================  ======================
Flip-flops behind clock gates       57.4% (4,107), run 09   98.2% (7,033)
``clk`` and ``hclk`` shares         57.3%, 60.0%, run 09    98.3%, 93.6%
Flip-flops                          7,161 (``a6fef3e``)     7,161
Clock gates                         90 (``a6fef3e``)        117
Synthesized cells                   37,536 (``a6fef3e``)    37,737
Synthesized area                    9,083.2 um2             9,104.8 um2
                                    (``a6fef3e``)
Routed logic cells                  43,633, run 09          44,053
Setup slack, func, SS               +78.7 ps, run 09        +81.0 ps
Hold slack, func and shift, FF      +10.9 ps, run 09        +10.7 ps
``clk`` skew at SS                  18.8 ps, run 09         20.5 ps
Workload power, TT                  59.99 mW, run 09        58.07 mW
Clock power, TT                     3.34 mW, run 09         2.91 mW
Sequential power, TT                7.86 mW, run 09         6.43 mW
Bench                               16 of 16, run 09        16 of 16
Coverage, lines and branches        99.81%, 99.39%, run 09  99.81%, 99.40%
Mutants, all and control            29 of 30, 19 of 20,     28 of 30, 18 of 20
                                    run 09
==================================  ======================  ======================

The synthesized figures before come from ``make synth THREADS=4`` at
``a6fef3e``. The sign-off of run 09 counted 37,528 cells in the netlist of
``730d928`` by its own rules. The power, timing, bench, coverage and mutant
figures before come from the whole sign-off of run 09, whose layout is also
the one that the clock gate report read for the shares before. The figures
after come from ``signoff run signoff/tellurite_det.toml`` with ``--only
lock,design,bench,coverage``, ``--only mutants``, ``--only power`` and
``--only slack,electrical,clocks`` on ``39d2bbe`` and its routed layout.
The macros take 42.02 mW of the workload power before and after, so the
1.92 mW saved is 11% of the rest.

Mutants
-------

Four mutants survive. Two are the survivors of run 09 (a clock inversion at
a gate of the traceback's pass queue, and ``!we`` stuck at 1 in a survivor
wrapper's read flag). The other two are new and change only the weight
banks' address and data pins while ``ce_in`` is low:

.. code-block:: text

   9,all,survived,,"rtl/det_sram_256x64.sv:54: bit 62 of a constant inverted in 'if (rst) begin', in the logic of u_weights.g_bank[1].bank.wdata_fall (Yosys's $mux, pin B, bit 62 of 64)"
   108,control,survived,,"rtl/det_sram_256x64.sv:46: u_weights.g_bank[0].bank.ce stuck at 1 in 'ce | rst', in the logic of u_weights.g_bank[0].bank.fall_gate.enable"

The first gives one data bit a wrong reset value, which the first access
after reset overwrites before the macro sees it enabled. The second keeps
the gate open, which is the ungated design of ``a6fef3e``. By reading the
RTL, neither can be seen at the ports. Run 09 set the first one aside as a
change of idle RAM pins. Here the sign-off's proofs found the difference at
the macro pins and set neither aside, for a reason that was not analysed
further.

Not checked
-----------

The gate-level simulation, the IR drop, the equivalence of the netlists with
the RTL, the rtl check, the crossings and the other layout checks were not
run on this layout, nor the hand-off views and the loop report. The figures
in ``runs/signoff.csv`` still are those of run 09.

Single-bit state behind gates
-----------------------------

The list above still held eighteen groups that have a load condition and
were left on the plain clock only for their size. They now load through
clock gates, seven of them new, in RTL commit ``d140e69``:

=====================  ==============================================  ===================================================
Unit                   Registers                                       Gate enable
=====================  ==============================================  ===================================================
``det_cdc`` (hclk)     ``req``                                         ``cross_start``, ``ack_seen``, reset
``det_cdc`` (clk)      ``taken``, ``ack``, ``outstanding``             ``launch``, ``reg_req``, ``reg_done``, ``taken``
                                                                       after ``req_seen`` drops, reset
``det_ctrl``           ``ready_q``, ``sector_open``,                   no open sector, ``eos``, a command, a weight
                       ``drain_pending``, ``boot_pending``,            access or its ``wmem_ack``, reset
                       ``cmd_pending``, ``copying``, ``wmem_pending``
``det_traceback``      ``last``                                        ``rd_en``, ``pop``, reset
``det_reorder``        ``return_bank1``, ``return_bank2``,             ``read_valid_q``, ``return_valid1``, ``emit``,
                       ``streaming``                                   reset
``det_weights``        ``op_state``                                    an accepted access or a state other than idle,
                                                                       reset
``det_survivor``       ``read_bank1``, ``read_bank2``                  ``rd_en``, or the two stages differ
=====================  ==============================================  ===================================================

The bits of one unit and clock share a gate, and each keeps its own hold
logic. Copies in ``det_ctrl`` start and end only between sectors, and
``ready_q`` stays high through an open sector, so within a sector the gate
opens only for the ``eos``, a command or a weight access. The pass engine
holds ``rd_bank`` while it idles, so the survivor read bank stages keep the
values of plain registers. ``req`` and ``ack`` still drive the first stage of
their synchronizers directly, and no synchronizer stage is gated.

``scripts/ungated_registers.tsv`` now has 65 lines. The clock gate report on
the placed DEF of ``make place THREADS=6`` reads:

.. code-block:: text

   gates: clk     7051 flip-flops,   6950 behind clock gates (98.6%)
   gates: hclk     110 flip-flops,    104 behind clock gates (94.5%)
   gates: PASS 7054 of 7161 flip-flops (98.5%) are behind clock gates, and every ungated group is in the list

==============================  ======================  ========================
Figure                          Before (``39d2bbe``)    After (``d140e69``)
==============================  ======================  ========================
Flip-flops behind clock gates   98.2% (7,033), routed   98.5% (7,054), placed
``clk`` and ``hclk`` shares     98.3%, 93.6%            98.6%, 94.5%
Flip-flops                      7,161                   7,161
Clock gates                     117                     124
Synthesized cells               37,737                  37,966
Synthesized area                9,104.8 um2             9,127.0 um2
Ungated list lines              83                      65
Bench                           16 of 16                16 of 16
Mutants, all and control        28 of 30, 18 of 20      28 of 30, 18 of 20
==============================  ======================  ========================

The figures before are those of the results above. The cell count and area
after come from ``results.txt`` of the synthesis that ``make place`` ran.
The synthesized design grew by 229 cells and 22.1 um2, more than the seven
gates and their enables alone would explain, and the growth was not analysed
by unit.

The network, control and trellis unit tests pass (450 of 450 sectors, 1,413
checks, 37 cases), and so does ``make reset-x`` (440 checks). Sign-off's
``--only lock,design,bench,coverage`` passes. ``--early`` on the placed DEF
passes placement, sdc, constrained and exceptions, and ``--only
crossings,structure`` on a copy of the configuration that points at the
placed DEF passes too:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 24 s
   PASS  crossings    8 of 8 items passed, 51 s

``--only mutants`` passes with the same four survivors as before. Among the
new draws, ``handshake_enable`` stuck at 1 was proved to change no output,
and the reset term of the reorder buffer's new gate stuck at 0 was set aside.

The layout was not routed, so the timing, clock, power and layout checks,
the gate-level simulation, the equivalence and rtl checks and the hand-off
views were not run on this RTL. The routed figures above still are those of
``39d2bbe``.
