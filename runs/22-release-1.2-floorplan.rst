Run 22: release 1.2, macros placed for 800 ps
=============================================

Run 21 showed that release 1.0's floorplan meets 800 ps only by 17.1 ps and
leaves the flow with a negative aimed slack that stops threshold recovery.
This run moved the reorder and survivor banks to follow the data flow at
800 ps (``b261a42``):

* The two reorder banks stand side by side over the ``out_*`` pins, on a strip
  of 6.48 um of rows that holds the output registers and port buffers, with
  their pins facing west. A bank's read port lies at the foot of its pin
  edge, next to the output registers, and its write port at the head,
  toward the soft output. Release 1.0 stacked them on the east edge, so the
  upper bank read out 45 um above the pins.
* The four survivor banks keep their two mirrored columns around the pocket
  but move against the north edge, with a 22 um channel east of them for
  the soft output on its way south. The ACS then settles as one compact
  block south of the banks and east of the output layer, as the plan places
  it, and writes the banks from below.
* The weight banks stay on the west edge.

Results
-------

======================================  ============  ============
Figure                                  Run 21        Run 22
======================================  ============  ============
Placement, before repair (aimed)        -83.8 ps      -147.6 ps
Placement endpoints failing first       158           325
Placement, after repair (aimed)         +14.7 ps      +15.0 ps
Global route overflow after repair      30            4
Router markers                          0             0
Recovery, before (aimed)                -40.0 ps      +16.2 ps
SLVT before and after recovery          33.2%, 30.3%  39.7%, 12.6%
Sign-off setup, func, SS                +17.1 ps      +65.0 ps
Weight bank fall gate, sign-off         +17.1 ps      +74.3 ps
Sign-off hold, FF                       +9.8 ps       +9.2 ps
======================================  ============  ============

The first placement is worse before repair, because the output layer is
split between the north-west and the area between the hidden layer and the
ACS, but repair closes it as before. The routed layout gains 48 ps of setup,
and with no negative aimed slack left, recovery swaps 11,866 cells from SLVT
to LVT. The worst sign-off path is now a stream port,
``in_sos`` to ``u_ctrl.ready_q``.

Whole sign-off
--------------

A whole sign-off of this layout passed 26 checks, among them ``equiv``,
``rtl``, ``frozen`` (pins, pin order and outline against release 1.0),
``power`` (65.49 mW on the workload at 0.8 ns), ``ir`` (0.53% VDD, 0.46% VSS)
and ``drc`` on the windows drawn. It failed ``bench``, ``coverage``,
``mutants``, ``gatesim`` and ``record``:

.. code-block:: text

   run/test=copy fail BENCH FAIL, after: [18730.200 ns] COPY commands at 18665.350 ns and
     18710.350 ns reached clk at edges 23339 and 23395, expected 50 edges apart
   run/test=gaps fail BENCH FAIL, after: [47805.200 ns] a symbol offered while in_ready was
     low was taken: in_ready changed between clock edges

Both are faults of the locked testbench, not of the design:

* The copy run places its commands at one clock phase from two constants,
  ``PHASE_REPEAT`` = 22.5 ns and ``PHASE_CLK_EDGES`` = 25, which hold only for
  ``clk`` at 0.9 ns. At 0.8 ns the phases repeat every 40 ns over 50 edges.
* The gaps run's drain ends with 16 clock slots in which the source no longer
  drives the stream, so a junk offer made while ``in_ready`` was low stays on
  ``in_valid``. When ``in_ready`` rises in those slots, the device takes the
  symbol, as the handshake defines. A trace in the simulator at 0.9 ns,
  seed 2, showed ``in_valid`` held high over the edge at which ``ready_q``
  rose, with the source idle. Seed 1 passes at 0.9 ns and fails at 0.8 ns,
  and seeds 2 and 3 fail at 0.9 ns on release 1.1's RTL too, with the bench
  that the sign-off built.

Coverage and mutants stop on the copy run, since they need every bench run
to pass. The bench is locked, so these items are listed in
``signoff/pending``, and ``make 1250-gate-bench`` runs copy and gaps at
0.9 ns on the grade's synthesized and final netlists in their place. The
``record`` check fails until the grade's figures are recorded.

Not yet done here: the control unit and its clock gates settled beside the
register crossing, 30 um west of the ``in_*`` pins (run 23).
