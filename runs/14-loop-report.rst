Run 14: the loop report as a document
=====================================

The loop report was a text file in the build folder. It found the exceptions
by sourcing each constraint file in an interpreter of its own, and it timed
the loop with ideal clocks: the port budgets propagate the clocks only behind
a built tree, and the report never said that the tree was built. ``make
loop-report`` now writes ``doc/loop_report.rst`` from the routed DEF and
SPEF. Each mode and corner runs in an OpenROAD session of its own, with
propagated clocks, and the exceptions and constants of both modes are read
back from the timer with ``write_sdc``, so that one made by a loop, a
variable or a sourced file is checked with its objects resolved. The report
names the commit and the layout's hash, and compares the loop's slack with
the sign-off's worst slack where ``build/signoff/`` holds a report of the
same layout.

The layout is the final DEF with sha256 ``c23168a38bc1``, the recovered
layout of run 09, routed before the pair-sum change of ``a6fef3e``. Its
sign-off slack came from ``signoff run signoff/tellurite_det.toml --only
slack --out build/signoff/slack``. The report took 53 s, three sessions of one
thread side by side.

.. code-block:: text

   loop: cone of 1014 cells, 19 of them SLVT
   loop: 46 exceptions and constants held in func, 0 on the loop
   loop: 12 exceptions and constants held in shift, 0 on the loop
   Path metric loop: PASS

The figures of the earlier report were taken again with the new script and
the tree flag cleared. They came out equal to the last digit (112.5, 482.7
and 62.3 ps), so the change below is the clock tree's alone.

=====================================  ==================  ==================
Figure                                 Before (ideal       After (propagated
                                       clocks)             clocks)
=====================================  ==================  ==================
Worst loop setup slack, SS             +112.5 ps           +113.2 ps
Worst loop setup slack, FF             +482.7 ps           +483.1 ps
Worst loop hold slack, FF              +62.3 ps            +59.9 ps
Loop cone, logic cells and SLVT        974, 19 (1.9%)      974, 19 (1.9%)
Functional exceptions and constants    15 commands read    46 held by the
                                       from the file       timer (12 path
                                                           exceptions, 34
                                                           case constants)
Shift exceptions and constants         12                  12
Sign-off's worst setup slack, SS       not compared        +78.7 ps, 34.5 ps
                                                           below the loop's
=====================================  ==================  ==================

Planted exception
-----------------

A scratch copy of the functional constraints got two more lines at its end,
and the report ran on it with ``LOOP_SDC`` pointing at the copy:

.. code-block:: text

   set_multicycle_path -setup 2 -to [get_pins {u_acs.pm_q*/D}]
   set_multicycle_path -hold 1 -to [get_pins {u_acs.pm_q*/D}]

It exited with status 1:

.. code-block:: text

   loop: FAIL func at SS: setup at SS: 0 of 40 loop endpoints are timed over one period, 40 are not (u_acs.pm_q[9] (clk 0.000 ps to clk 1800.000 ps), ...
   loop: FAIL func at SS: func exception 1 (set_multicycle_path -hold 1) covers the loop paths; names pin u_acs.pm_q[0]/D, pin u_acs.pm_q[10]/D and 38 more of the loop cone
   loop: FAIL func at SS: func exception 2 (set_multicycle_path -setup 2) covers the loop paths; names pin u_acs.pm_q[0]/D, ...
   Path metric loop: FAIL

==========================================  ============  ===========
Figure                                      Constraints   With the
                                                          planted lines
==========================================  ============  ===========
Result                                      PASS          FAIL, 6
Worst loop setup slack, SS                  +113.2 ps     +1,013.2 ps
Setup endpoints timed over one period       40 of 40      0 of 40
Exceptions on the loop                      0             2
==========================================  ============  ===========

The same fault stands in the sign-off configuration as ``[[fault]]``
``loop_multicycle``: its build step appends the two lines to the copy's
constraints, and its command runs ``scripts/loop_report.sh`` directly, since
``make`` would rebuild the layout after the change of the constraints. It
takes about a minute, so it was added. ``signoff run signoff/tellurite_det.toml
--only faults -j 4 --out build/signoff/faults`` passed in 140 s:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 140 s
   loop_multicycle: the command exited with 1 and printed 'covers the loop paths'

Not checked: the report on a layout of the current RTL, hold at SS, and a
planted exception in the shift mode. The report's slack is OpenROAD's, read
from the flow's SPEF, not the sign-off timer's with its own extraction.
