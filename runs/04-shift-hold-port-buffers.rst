Run 04: shift-mode hold and port buffers
========================================

The first routed layout with the survivor gap of run 03, judged by the
sign-off groups on timing (slack, electrical, clocks, corners and
parasitics). The stages then read the functional constraints alone, at SS
and FF. Setup, the functional hold and the parasitics passed. Two items
failed:

.. code-block:: text

   fail port_buffers: 105 ports meet logic with no buffer or pad between:
        ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[1] and 100 more
   fail hold/shift/SS: -0.093464 ns (at least 0), scan_in[31] to u_rst_hclk.sync_q1$_DFF_P_/SI;
        13 of 14871 endpoints miss, by 0.5511 ns in all

Causes. The scan inputs are held low by case analysis in the functional
constraints, so the flow never timed their paths, and the first register of
each chain took its scan input with no delay behind the pin. ``scan_in[31]``
is on ``hclk``, whose hold uncertainty is 75 ps, so it missed by most. The
port buffers were missing because placement puts no cell between a port
and its logic where the constraints give the port's outside timing.

Fixes. From the clock tree on, every stage reads both constraint files as
two modes and times each at SS and FF, so hold repair sees the scan inputs
in the shift mode. The clock tree stage first puts a buffer at every
switching port, and the flow keeps port buffers through later repairs.

=================================  ==========  ========================
Figure                             Run 04      After the fixes (run 05)
=================================  ==========  ========================
Hold slack, shift, SS              -93.5 ps    +27.5 ps
Endpoints missing hold             13          0
Ports without a buffer             105         0
=================================  ==========  ========================

Not checked here: the layout groups and the clock-pin slew, which run 05
found over its limit.
