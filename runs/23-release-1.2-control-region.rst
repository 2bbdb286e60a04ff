Run 23: release 1.2, control unit at the in_* pins and reorder banks facing
===========================================================================

In run 22 the control unit's state registers and the state clock gate
settled beside the register crossing in the south-west, about 30 um west of
the ``in_*`` pins (``u_ctrl.state_gate.icg`` at x = 25.7 um, the pins from
58.1 to 79.9 um), because the unit also serves the register interface. The
plan keeps the control unit and both stream clock gates over the ``in_*``
pins, since ``in_valid`` and ``in_sos`` reach their enables without a
register.

Control unit region (``53f472f``)
---------------------------------

``flow/1250/macros.tcl`` puts every ``u_ctrl.*`` cell (87 registers and
clock gates) into a region over the pins, from 53.8 to 84.2 um and up to
19.4 um from the die edge. Other cells may share it. The layout is the same
at 4 and at 8 threads (DEF sha256 ``6ac9ceea72e3675c`` both times).

The floorplan check then failed one target:

.. code-block:: text

   FAIL macro_orientation: 8 macros u_reorder.g_bank\[0\].sram.ram pins west R0, its logic at 137.7 31.2

Run 22's floorplan had the same fault: the west reorder bank's logic sits
in the channel east of it, while its pins face west.

Reorder banks facing (``04dc49e``)
----------------------------------

The west reorder bank is mirrored, so that both banks face the channel
between them, which holds their logic.

Results
-------

Slacks are the sign-off's. Stream port slacks are the flow's plain timer on
the final layout (``make 1250-port-slacks``).

======================================  ============  ============  ============
Figure                                  Run 22        Region        Region and
                                                                    facing banks
======================================  ============  ============  ============
Placement, before repair (aimed)        -147.6 ps     -201.4 ps     \-
Global route overflow after repair      4             1             1
Recovery, before (aimed)                +16.2 ps      -8.9 ps       -10.1 ps
SLVT before and after recovery          39.7%, 12.6%  35.4%, 13.1%  30.4%, 15.9%
Sign-off setup, func, SS                +65.0 ps      +56.0 ps      +41.4 ps
Sign-off hold, FF                       +9.2 ps       +6.6 ps       +9.4 ps
Stream port setup, worst                +62.2 ps      +52.8 ps      +37.1 ps
``in_valid``, ``in_sos`` to the clock   +128.9 to     +108.8 to     +79.1 to
gate enables                            +135.8 ps     +163.7 ps     +89.0 ps
Floorplan check                         fails         fails         passes
======================================  ============  ============  ============

The region did not buy slack. The worst stream path lost about 10 ps, and
with the facing banks the sign-off's worst path is ``in_sos`` to
``u_ctrl.ready_q`` at +41.4 ps. Recovery again starts from a small negative
aimed slack on that path and stops earlier, so SLVT ends at 15.9%.

A whole sign-off of the layout with the region and the facing banks passed
26 checks, with ``bench``, ``coverage``, ``mutants`` and ``gatesim`` open on
the listed faults of the locked bench, and ``record`` failing until the
figures are recorded. Its picture then showed that the region does not do
what it was made for (run 24), so this layout is not the release.
