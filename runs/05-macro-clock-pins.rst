Run 05: macro clock pins and clock-pin slew
===========================================

The layout of run 04 with both modes timed and the port buffers in place.
The sign-off timing groups passed slack (setup +99.2 ps at SS, hold
+10.4 ps at FF), electrical, corners and parasitics, and failed the clock
slew:

.. code-block:: text

   fail slew/func/TT: 78.019 ps (at most 60), u_survivor.g_bank[0].sram.wdata_fall[62]$_DFF_N_/CLK;
        100 of 7161 pins over

Cause. The macro clock pins are kept out of the tree build and joined to
the register tree afterwards. In this run each macro pin was joined to the
net of the nearest leaf buffer, which then drove the macro's 25 fF clock
pin beside its registers. The registers on the eight loaded leaves, mostly
the falling-edge input registers of the SRAM wrappers, got 78 ps of slew at
TT, and 113 ps at SS. An earlier trial had also joined some macros to
leaves behind a clock gate (the read gate of a wrapper), which would stop
the macro's clock, so the search now passes only buffers on the way back to
the port.

Fix. Each macro gets a twin of its leaf buffer, driven from the leaf's
input net and placed beside the macro pin, outside the halo. The macro is
then clocked at the level of the registers, and the leaf keeps its own
load.

=======================================  ========  ========================
Figure                                   Run 05    Twins (run 06)
=======================================  ========  ========================
Worst clock-pin slew, TT (sign-off)      78.0 ps   38.8 ps
Clock pins over 60 ps at TT              100       0
Worst clock-pin slew, SS (own report)    112.8 ps  55.4 ps
Skew at the registers (sign-off)         32.4 ps   18.9 ps
Port registers from the mean             23.1 ps   9.4 ps
Macro clock pins from the mean, SS       ·         -6.9 to +10.3 ps
=======================================  ========  ========================

The project's clock report fails on the run 05 layout with the same finding
(102 clock pins over 60 ps at TT, the worst 78.3 ps), and passes on run 06.
