Run 32: release 1.5, the metal-only fix of scan_out
===================================================

On releases 1.2 to 1.4 each ``scan_out`` bit is the last register of its
chain, so the four-state reset run on the final netlist finds ``scan_out``
unknown after reset in 321 of 439 checks (``reset_x_netlist_scan_out``).
Release 1.5 gates each chain's end with ``scan_en`` through spares of
release 1.4, in metal alone (``flow/metal15/fix.tcl`` on a copy of release
1.4's final database). This run is the first build of that fix in a working
tree (commit ``a5b7f42``), with THREADS=8.

First tries
-----------

The plan put the spare between the last register and
``scan_out_buffer_N``. The first try stopped on ``scan_out_buffer_0``:
repair had taken out 14 of the 32 buffers of the stitch stage, the cell
that drives each port is the port buffer of the clock tree stage
(``output5915`` and on), with a hold buffer on chain 31, and the scan_en
tree holds inverter pairs from repair, so a walk through buffers alone
found one tree cell and no leaf. The fix now follows each port's driver
back through buffers and inverters and cuts only where the rest of the way
to the port does not invert, and follows the scan_en tree through
inverters, taking only leaves of even parity (439 tree cells, 407 leaf
nets). The spares' dont_touch, which keeps repairs off them, also barred
the edit; the fix lifts it around each spare's edit and sets it again.

The layout check then showed that half of the chains cannot be fixed on
M1 to M4. The nets on the way from 17 chain ends to their ports all run on
M5 to M7, since those chains end on registers deep in the core (for
example ``u_hidden.pair_sum[2][7]`` for chain 10). Every cut on such a chain takes those wires off. The fix prices a
cut on a net above M4 200 um higher, so that the 15 chains that have a net
on M1 to M4 on their way (most of them ``scan_out_N`` between the stitch
buffer and the port buffer) are cut there.

The first full run held the detailed router to M2 to M4. The router then
routed anew every net with a wire above M4, and the frozen check counted
the damage:

.. code-block:: text

   [WARNING DRT-9675] 4488 nets have wire above the top routing layer and are routed anew.
   fail layer/V4: 4505 changes: _00013_ (VIA45 gone from 142.236 4.668), ...
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6361

The fix now keeps the touched nets to M2 to M4 in global routing only, and
gives the detailed router the flow's whole range, so that it routes the
touched nets alone. A try with the layer range set before the incremental
global route as well gave 34 nets above M4 instead of 31; the router leaves
its guides where the lower layers are full.

Result
------

.. code-block:: text

   fix: 163018 cells in release 1.4's final database
   fix: scan_en tree of 439 buffers and inverters, 407 leaf nets
   fix: 147 free spare gates (AND2, or NAND2 with an inverter)
   fix: 116 nets to route again, 17 of them had wires above the fix layers
   fix: 0 router markers left, listed in fix_drc.rpt
   fix: 31 of 116 touched nets routed above the fix layers
   fix: 0 cells added, removed, moved or resized

Sixteen chains got an AND2 and sixteen a NAND2 with its inverter. The pin
clusters by the scan pins (``p09`` to ``p12``) serve eleven chains, two
clusters by the AHB pins two more, and grid clusters the other nineteen
(``make metal15-spares``):

.. code-block:: text

   spares: 686 spares in 49 clusters, 48 used
   spares: and2         49    16    33
   spares: nand2_0      49     9    40
   spares: nand2_1      49     7    42
   spares: inv_0        49     9    40
   spares: inv_1        49     7    42
   spares: all         686    48   638

The sign-off's frozen check against release 1.4's final DEF:

.. code-block:: text

   pass base_layers: 0 changes
   pass clock_tree: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   changed V4 and M5: 33 nets, V5 and M6: 28 nets, V6 and M7: 23 nets
   pass layer/V7, M8, V8, M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=117

The changed layers are M1 to M7 and V1 to V6; M8, M9, V7 and V8 stay, and
the [frozen] table holds them with the base layers, the clock tree, the
pins and the outline. The check counts 117 rerouted nets against the 116
that the fix touched; the extra net was not traced.

Before and after
----------------

==============================================  ====================  ====================
Check                                           Release 1.4           Release 1.5
==============================================  ====================  ====================
Four-state reset run, final netlist             321 of 439 checks     439 checks, every
                                                unknown (scan_out)    output known
Equivalence with scan_out compared (own,        NOT-EQUIVALENT at     EQUIVALENT
``-k``)                                         ``scan_out[0]``
Sign-off ``equiv``, ``[[inserted]]`` scan_in    fails (planted)       6 of 6 items
alone
scan_en to scan_out, shift, SS setup            no path (0 of 32)     32 bits, +4,746.5 ps
scan_en to scan_out, shift, FF hold             no path               32 bits, +79.7 ps
Scan shift, 32 chains, no macro clock or SRAM   PASS                  PASS
access in shift
Chain walkers with one AND2 on its tie cell     n/a                   all three fail on
                                                                      chain 1
==============================================  ====================  ====================

The slowest ``scan_en`` rise reaches ``scan_out[23]`` 1.42 ns after the
``scan_en`` edge at SS. No spare broke a slew, load or fan-out limit on its
new wire (the sign-off's ``electrical`` check, 13 of 13 items), so none had
to be swapped for a nearer or stronger one; the fix script itself does not
make such a swap, and one that is needed would show in that check. The sign-off's timing of the layout is the same as
release 1.4's within the fixed nets, and is given with the clean build.
