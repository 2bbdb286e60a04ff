Run 13: scan chains by clock leaf
=================================

On the 1.6:1 layout of run 12, hold repair put 3,367 hold buffers into the
design (the flow names them ``hold`` and a number), 275.1 um2 and 7.8% of
the logic cells. The chains are stitched by location after global
placement, before the clock tree exists, so neighbouring flip-flops on
different leaf buffers follow each other. Such a scan connection sees the
skew between the two leaves and the 5% derates on the clock paths that the
leaves do not share. Counted at the clock tree stage, where 2,652 of the
buffers go in, 1,281 sat on ``clk`` scan connections, and most of those
joined leaves that part three or four levels up the tree:

.. code-block:: text

   clk cross_up3  links/holds  982 558
   clk cross_up4  links/holds  481 388
   clk same       links/holds 4254  88

Fix. The clock tree stage now takes the chains apart and stitches them again
by leaf net before repair, as the scan section of the layout flow guide
describes. The registers of each clock follow a walk of its tree, leaf by
leaf and nearest first, and the ``clk`` sequence is cut into 31 equal
chains, each with its falling-edge registers first. The first version cut
the sequence as it came, so the first two chains held falling-edge
registers alone and ended far from the west edge, and setup repair failed on their scan outputs
(``scan_out[0]``, -254 ps after repair), which have half a period in the
functional mode. Each chain now takes a share of the falling-edge and of
the rising-edge registers, and ends on the rising end nearer its pin. No
lockup latch was put in: no chain changes clock, and the changes of leaf
carry few hold cells (see below).

Once the ``clk`` connections were mended, the ``hclk`` chain and the
functional paths of ``hclk`` held most of the rest, about five buffers per
connection for the 75 ps hold uncertainty of that clock. Two settings of
the hold repair were then judged at the clock tree and global route, each
from the same placement in a scratch folder. The router's hold repair also
padded ends that met the 5 ps margin already (306 buffers at global route
for 10 ends that missed the margin alone), so it now pads only the ends
that miss. And the kit's ``HB`` delay cells, which the flow bars with the
weakest sizes, are freed for hold repair alone.

==================================  ===========  ============  ======
Hold cells added                    Clock tree   Global route  Sum
==================================  ===========  ============  ======
Run 12 flow                         2,652        715           3,367
Restitched                          1,648        307           1,955
Restitched, ends that miss only     1,253        26            1,279
Restitched, delay cells             986          397           1,383
Both settings, not restitched       1,334        88            1,422
Restitched with both settings       601          17            618
==================================  ===========  ============  ======

The last row is the flow now. ``make route`` ran from synthesis in
7 min 41 s at 4 threads, with no overflow at global route and no router
marker. The chains shift, 32 of 32 (``make scan-shift`` on ``final.v``),
and the clock tree stage reports 32 chains of 110 to 228 registers with
288 changes of leaf net. On the routed layout the 281 changes of leaf in
the ``clk`` chains carry 36 delay cells, and the 6,739 connections within
a leaf carry 54. A ``DLLx1`` takes the area of two to four delay cells, so
no change of leaf pays for a latch. The ``hclk`` chain keeps 259 cells for
its uncertainty, which a latch would not remove.

Sign-off figures come from ``signoff run signoff/tellurite_det.toml --only
power`` and ``--only slack`` on each final DEF, the others from the flow's
reports on it.

==================================  ==================  ==================
Figure                              Run 12              Run 13
==================================  ==================  ==================
Hold cells in the final layout      3,367               618
Their area                          275.1 um2           48.3 um2
Of them on scan inputs              2,074               348
Hold cells by kind                  BUFx2, BUFx4        609 HB, 9 BUF
Logic cells (no fillers, no taps)   43,305              41,048
Final utilization                   69.7%               68.3%
Global route wire                   290,554 um          293,196 um
Hold slack, FF, final stage         +0.6 ps             +5.9 ps
Setup slack, func, SS (sign-off)    +76.2 ps            +78.7 ps
Hold slack, FF (sign-off)           +11.7 ps            +10.1 ps
Hold slack, SS (sign-off)           +27.4 ps            +24.8 ps
Power on the workload, TT           60.03 mW            59.79 mW
Combinational power, TT             6.80 mW             6.55 mW
Leakage on the workload, TT         1.119 mW            1.121 mW
Chains that shift                   ·                   32 of 32
==================================  ==================  ==================

The worst hold path at sign-off is still a scan connection within a leaf
(``u_traceback.rd_en`` to ``u_traceback.info1[29]``, +10.1 ps at FF in both
modes). The clock report, the SLVT share (8.7%), the clock-gate share
(57.4%) and the utilization report pass on the new layout, and ``make
equiv`` proves ``final.v`` and ``synth.v`` equal to the RTL. The sign-off
placement group passes 4 of 4 and reads ``die_area_um2=15968``, under the
15,973 um2 goal.

Not checked: the other sign-off groups (electrical, clocks, layout, decks,
goals) on this layout, and the hand-off views. The delay cells
are weak cells that the flow had barred for routability. They routed clean
here, but the margin they leave at the detailed router was not measured.
``eco.tcl`` keeps its own hold repair without these settings. The
falling-edge scan connections in the functional mode get half a period, and
none failed, but they were not listed apart.
