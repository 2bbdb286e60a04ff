Run 07: the first whole sign-off runs
=====================================

``make route`` at commit ``11f5aab`` built the layout from a clean build
folder in about three minutes, with the survivor gap of run 03 and the
outline frozen at 154.278 x 96.390 um. The whole sign-off command then ran
twice on it (``signoff run signoff/tellurite_det.toml -j 12``), about ten
minutes each.

First run
---------

Every check passed its own items. Most still failed, because the pending
list described the placed design and each row under which nothing fails
must go. One real failure remained:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 517 s
           fail registers: 269 of 5746 registers' next states differ from the RTL:
           u_hidden.sum[0][10], u_hidden.sum[0][11], ... and 264 more
           note: 1415 registers of the RTL have no partner: u_output.pair_sum[0][58], ...
           note: 1415 registers of the final netlist have no partner: u_hidden.pair_sum[0][0][0], ...

The pair sums of the hidden and output layers are arrays of words.
Synthesis names their bits by array index and bit (``pair_sum[m][j][bit]``),
while the RTL reader of the rtl check flattens the inner index into the bit
(``pair_sum[m][bit]``), so no pair sum found its partner and every sum that
they feed differed. The equivalence check (``make equiv``), which pairs
registers by function, proves the final netlist equal to the RTL. The two
arrays are now listed under ``[[retimed]]`` with that reason, and the pending
list is empty.

Second run
----------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 295 s
   PASS  rtl          7 of 7 items passed, 685 s
           note: not a full proof: 270 of 17822 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 384 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others
   SIGNOFF PASS tellurite_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was made with ``--record``, and its figures stand in
``runs/signoff.csv``.

=================================  ==========================
Figure                             Second run
=================================  ==========================
Setup slack, func, SS              +86.9 ps
Setup slack, func, TT and FF       +229.7 ps, +269.4 ps
Hold slack, func and shift, FF     +11.0 ps
Setup slack, shift, SS             +2,732.6 ps
Clock skew, ``clk``                18.8 ps
Clock latency, ``clk`` at SS       200.1 ps
Port skew                          11.5 ps
Clock-pin slew                     35.6 ps
Static IR drop                     0.47% (3.3 mV)
Power, workload                    60.3 mW
Router violations, DRC             0, 0
Synthesized cells                  37,528
Placed cells                       43,633
Die                                158.598 x 100.710 um (15,972 um2)
Utilization                        69.6%
Coverage, lines and branches       99.8%, 99.4%
Mutants caught, all and control    90%, 95%
=================================  ==========================

The project's own reports on the same layout: SLVT 31.7% of the 43,633
cells (limit 32%), 57.4% of the flip-flops behind clock gates, skew 17.9 ps
at SS and 16.4 ps at FF at the registers, SRAM clock pins within -5.2 to
+17.5 ps of the register mean at SS, the loop report passes at SS and FF
(worst loop slack +134.9 ps at SS by OpenROAD's timer on the extracted
parasitics), the equivalence check proves ``final.v`` and ``synth.v`` equal
to the RTL, and all 32 chains of ``final.v`` shift.

The placement of this layout reads -0.6 ps of setup slack with ideal clocks
and placement parasitics (``make timing-place``), against +27.6 ps in run 02,
because the survivor gap of run 03 moved the banks. It is within the
placement target of 5% of the period, and the routed design meets timing
with the margin above. The placed timing check now holds the placement to
that target, and the sign-off's slack check holds the routed design to zero.

Not judged: the SRAMs are black boxes with only typical timing views, so
their paths, power and drop are estimates. The drop is fed over every M9
pin shape, as the SoC bumps are not known. ASAP7 has no LVS deck, so the
LVS check traced the metal to the cells' pins and extracted no device. The
SLVT share is 0.3 points under its limit, so a later repair that adds
SLVT cells must be watched.
