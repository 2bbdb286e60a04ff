Tellurite-DET integration notes
===============================

These notes are for you if you place ``tellurite_det`` in the read-channel
SoC. The interface document gives the ports and registers, and the
specification the function.

Hand-off views
--------------

The block is delivered flat, as one hard macro:

=============================  ==============================================
View                           Source
=============================  ==============================================
GDS                            The final layout of the flow
LEF                            Written from the final layout
Liberty at SS and FF           Timing views written from the final layout, one
                               corner per session
Netlist                        The final netlist, with the scan chains
SPEF                           Extracted from the final layout
SDC                            ``constraints/tellurite_det.sdc`` (functional)
                               and ``constraints/tellurite_det_shift.sdc``
Pin order                      ``flow/pin_order.tcl``
Loop report                    ``scripts/loop_report.tcl`` on the final layout
=============================  ==============================================

The SRAM macros inside the block are the kit's fakeram views. Their timing
comes from a typical-only view, so every figure that passes through them is
an estimate.

Placement in the SoC
--------------------

The channel data path abuts the block's south edge, where every stream pin
and the AHB-Lite pins lie, west to east: ``ahb_*``, ``in_*``, ``out_*``. The
order within each group is fixed in ``flow/pin_order.tcl`` and does not
change after RTL freeze. Clocks, resets, test and scan pins are on the west
edge. The outline is a rectangle of 1.6:1 with its long side south.

Signals use M1 to M7. M8 and M9 carry the chip's power: the block's supply
pins are its M9 straps, which the SoC grid must join. The static drop
budget of the block is 2% per rail with the macro powers of the sign-off
limits (3 mW for each survivor bank, 1.5 mW for each reorder bank, 1 mW for
each weight bank). If the SoC grid adds its own drop, the budget is shared
between the levels, because their drops add.

Clocks and timing budgets
-------------------------

================  ===========  ==============================================
Clock             Period       Notes
================  ===========  ==============================================
``clk``           900 ps       Data path, weights, SRAMs. Setup uncertainty
                               27 ps, hold 8 ps
``hclk``          2.5 ns       AHB-Lite slave. Asynchronous to ``clk``.
                               Uncertainty 75 ps
Both, shift mode  10 ns        Scan shift
================  ===========  ==============================================

The channel streams have 360 ps of input and output delay outside the block,
counted from the mean clock arrival at the block's registers, because the
neighbour abuts. The AHB-Lite ports have 1.25 ns on ``hclk``. Every crossing
between ``clk`` and ``hclk`` is inside the block, with two-stage
synchronizers.

``rst_n`` is asynchronous. ``hresetn`` must be released in step with
``hclk``, as AHB-Lite requires. The minimum reset lengths are in the
interface document.

Bring-up
--------

After both resets, you write the weight sets into the weight store over
AHB-Lite (set *n* at rows 10 *n* to 10 *n* + 9), select the zone and head
with SELECT, and write COPY to COMMAND, or let the first sector-end copy
take the set. The reset-end copy loads set 0, whatever the store holds.
The first sector then starts with ``in_sos``.

Scan test
---------

``test_mode`` high bypasses the reset synchronizers, and ``scan_en`` high
opens every clock gate and selects the scan inputs. Chains 0 to 30 shift on
``clk`` and chain 31 on ``hclk``, both at 100 MHz. The chain order, length
and polarity are in ``scan_chains.txt`` from the flow. Scan shift writes the
SRAMs, so the weight store must be loaded again after a test.
