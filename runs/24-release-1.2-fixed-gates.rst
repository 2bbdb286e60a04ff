Run 24: release 1.2, stream clock gates fixed at the in_* pins
==============================================================

The picture of run 23's layout showed the control unit region as an empty
block over the ``in_*`` pins. The region had lost 81 of its 87 members at
the scan swap, which replaces every flip-flop with a new scan flip-flop
that joins no region, and the placer kept every other cell out of it. Only
the six clock gates of ``u_ctrl`` were left in it, pushed against its west
edge at x = 53.8 um. So run 23 kept 500 um2 over the pins free of logic and
did not hold the control unit there at all.

This run drops the region and fixes only the two clock gates that the
stream inputs reach, ``u_ctrl.sym_gate.icg`` and ``u_ctrl.state_gate.icg``,
over the middle of the ``in_*`` pins, four rows in, before placement, so
that the placer draws the control unit toward them (``flow/1250/macros.tcl``
in the working tree, not committed).

======================================  ================  ================
Figure                                  Run 23 (region)   Fixed gates
======================================  ================  ================
Placement, before repair (aimed)        \-                -80.4 ps
Placement endpoints failing first       \-                130
Recovery, before (aimed)                -10.1 ps          -77.2 ps
SLVT before and after recovery          30.4%, 15.9%      39.9%, 6.7%
Sign-off setup, func, SS                +41.4 ps          -5.9 ps
Sign-off hold, FF                       +9.4 ps           +10.1 ps
======================================  ================  ================

The flow's repair after the clock tree left an output layer path,
``u_output.pair_sum[25][13]``, at -77.2 ps with the aim, and threshold
recovery, whose floor is the worst slack when that is negative, then
swapped 14,184 cells to LVT down to that floor. At sign-off five output
layer sums miss by up to 5.9 ps:

.. code-block:: text

   setup/func/SS -0.005929 ns, u_output.pair_sum[32][4]$_DFF_P_/QN to
     u_output.sum[8][15]$_DFF_P_/D; 5 of 15038 endpoints miss, by 0.0215 ns in all

The fixed gates changed the placement of the output layer enough to leave a
path that repair did not close, and the recovery floor then spent the rest.
The run is rejected. Run 25 goes back to run 22's floorplan, with the
reorder banks facing as in run 23, and leaves the control unit where the
placer puts it.
