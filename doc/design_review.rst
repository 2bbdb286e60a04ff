Design review findings
======================

The plan was reviewed before design work by reading it against the
requirements, and a second reading added four cases. A reading of the
signed-off layout, its constraints and its records added six more (14 to 19).
The plan of release 1.1 was read in the same way, and gave 20 to 25, and
the plan of release 1.2, the 1.25 GHz grade, gave 26 to 30. Finding 31 came
from the grade's first whole sign-off. The plan of release 1.3, the grade
with gated macro clocks, gave 32 and 33, and 34 was found while building it.
The plan of releases 1.4 and 1.5, spare cells in the grade's base and a
metal-only fix of ``scan_out``, gave 35 to 38, and 39 and 40 were found
while building them. The plan of release 1.6, the grade in the SoC's 2:1
slot, gave 41 to 44, and 45 and 46 were found while building it.
Each finding below gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. The status column says whether that test has run on
the design as it stands, and with what result.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A 36,900-symbol sector leaves a 36-step last block, and the next
       sector follows after 64 idle cycles. Its first block would be decoded
       into a reorder bank while both banks still hold unread steps of the
       previous sector. Any last-block length plus gap below 128 does it.
     - High
     - The reorder banks form one circular buffer interleaved by word, so a
       pass's writes alternate banks every cycle and the reader, which needs
       one word every second cycle, always finds a cycle in which its bank
       is idle. The reorder unit asserts that no bank is read and written in
       one cycle and that no unread word is overwritten. The cycle model
       sweeps sector lengths 1 to 1,024 and gaps 64 to 300.
     - Cycle model sweep (Schedule results). Bench run ``turnaround``: six
       equal sectors for each last-block length of 1, 36, 63, 64, 95, 96,
       127, 128, 255 and 256, after exactly 64 idle cycles, bit-exact at a
       constant latency.
     - Passed: sweep with no violation; ``turnaround`` passes at ``b20dd9a``
   * - 2
     - A 513-symbol sector, then 1-symbol sectors 65 cycles apart. The four
       survivor banks hold the long sector's three blocks and the first
       short sector, and the next short sector has no bank.
     - High
     - ``in_ready`` falls at ``in_sos`` while the next survivor bank is
       held. The specification gives the stall-free sector length from the
       cycle model.
     - Bench run ``short``: a 513-symbol sector, twenty 1-symbol sectors,
       then 2, 255 and 256 symbols, 64 cycles apart, every symbol once, in
       order and bit-exact, ``in_ready`` low only at ``in_sos``.
     - Passed: ``short`` at ``b20dd9a``, two sectors wait at ``in_sos``
   * - 3
     - A survivor word with one runner-up and a 4-bit difference per state
       caps every LLR at 15 and can trace a competitor that differs in the
       wrong track.
     - High
     - Each state stores its predecessor and a 3-bit code per track, whose
       competitor is the predecessor with that track's bit inverted. The
       code levels are offset by the step number modulo 4, so the minimum
       over codes can give every magnitude from 0 to 31.
     - Bench run ``review`` (directed cases a and b) and run ``workload``
       (magnitudes 16 to 31 occur).
     - Passed: ``review`` and ``workload`` at ``b20dd9a``; every magnitude 0 to 31 occurs in the workload case
   * - 4
     - A copy command reaching ``clk`` one cycle after ``in_eos`` loads new
       weights while the sector's last symbols are in the network, and one
       reaching it 58 cycles after ``in_eos`` holds ``in_ready`` low at the
       next ``in_sos``.
     - High
     - A commanded copy starts only with no sector open and the network
       empty, lasts at most 12 cycles of ``in_ready`` low and always
       finishes. A command that meets ``in_sos`` waits for the sector-end
       copy.
     - Bench run ``review``: the command's arrival swept from ``in_eos`` to
       70 cycles later, one ``hclk`` cycle at a time, every output checked
       against the set the specification assigns.
     - Passed: ``review`` at ``b20dd9a``, at most 12 cycles low
   * - 5
     - ``rst_n`` falls just before an edge, and the ``in_ready`` register
       still loads 1, so a symbol is taken and then dropped. On the AHB
       side a request forwarded just before the reset is seen gets no
       acknowledge.
     - Medium
     - ``in_ready`` is its register ANDed with the inverted synchronized
       reset. The slave answers ERROR for a request still waiting when it
       sees the ``clk`` reset. Each reset's minimum length covers both
       clocks' synchronizers.
     - Bench run ``reset_clk``: ``rst_n`` pulsed at many offsets of
       continuous traffic, AHB accesses in each ``hclk`` cycle around it,
       and an access in the first cycle after the reset ends.
     - Passed: ``reset_clk`` at ``b20dd9a``
   * - 6
     - The limits gave the ``in_*`` ports an input budget only, so
       ``in_ready`` had no output budget.
     - Medium
     - The limits give ``in_*`` an output budget of 360 ps as well.
     - Early sign-off run: ``in_ready`` carries the 360 ps output delay.
     - Passed: the early run's ``sdc`` check, 21 of 21 items, at ``d908b4e``
   * - 7
     - A 1,000-symbol sector with one stall spans cycles 0 to 1,000, and
       dividing by 1,000 gives a throughput of 1.0.
     - Medium
     - The figure divides by the cycles from the first to the last symbol,
       both included.
     - Bench run ``workload`` computes the figure so, and fails on any
       ``in_ready`` low inside a sector. A sign-off fault
       (``tests/faults/ready_stall.patch``) drops ``in_ready`` for one cycle
       inside sectors and must fail that run.
     - Passed: ``workload`` prints 1.0000 at ``b20dd9a``; the fault fails the
       workload run
   * - 8
     - Two predecessors at path metric 100 with network metrics 250 and 230
       and prior terms of 40: the second saturation turns a 20-point win
       into a tie.
     - Medium, kept
     - None. Without the second saturation two candidates can differ by
       574, and a 10-bit modulo comparison then picks the worse path. The
       reference model saturates in the same place.
     - Bench run ``review`` (directed case c) and run ``priors`` with both
       priors at -32, bit-exact.
     - Passed: ``review`` and ``priors`` at ``b20dd9a``
   * - 9
     - The locked cell limit of 164,000 lets synthesis reach 246,000 cells
       against a planned 82,000.
     - Medium, kept
     - None. The limit is a ceiling. The size is steered by ``N_HIDDEN``
       and reported against 82,000.
     - Cell counts at the first synthesis for ``N_HIDDEN`` 3 to 7, in
       runs/ and the README.
     - Done: runs/01
   * - 10
     - ``in_valid`` drops for 100 cycles inside a sector, so a block is
       complete late and cannot be decoded by its symbol's fixed output
       time. An output built only on the fixed latency would send reorder
       words that are not yet written.
     - High
     - Each block's output starts at the latest of its fixed time, the
       first cycle its decoded steps can be read, and the end of the
       previous block's output. The fixed latency is promised for sectors
       without ``in_valid`` gaps.
     - Cycle model run with gaps inside a sector. Bench run ``gaps``.
     - Passed: cycle model; ``gaps`` at ``b20dd9a``
   * - 11
     - An AHB address phase in the first ``hclk`` cycle after ``hresetn``
       rises completes on the bus while the slave's registers are still in
       reset, and the write is lost.
     - High
     - The address-phase register is reset directly by ``hresetn``, which
       AHB releases in step with ``hclk``. A captured access holds
       ``ahb_hreadyout`` low until the slave's synchronized reset ends, and
       is then served.
     - Bench run ``reset_ahb``: an access in the first cycle after
       ``hresetn`` rises is served and its write lands.
     - Passed: ``reset_ahb`` at ``b20dd9a``
   * - 12
     - A 3-bit difference code gives only eight magnitudes, because a
       minimum is always one of its inputs.
     - High
     - The code levels are offset by the step number modulo 4, so that the
       32 magnitudes occur within the same 8-bit field.
     - Reference model test of the quantizer levels, and run ``workload``
       (every magnitude from 0 to 31 occurs).
     - Passed: model test (22 of 22); ``workload`` at ``b20dd9a``
   * - 13
     - The last symbol of a sector has no following step, so no stored
       difference rates its bits, and a one-symbol sector never gets a real
       LLR.
     - High
     - At the sector's last step the differences between the best final
       state and the final states with each track's bit inverted are taken,
       and two final tracers start from those states.
     - Bench run ``review`` (directed case d) and run ``short``
       (one-symbol sectors), bit-exact.
     - Passed: ``review`` and ``short`` at ``b20dd9a``
   * - 14
     - The rtl check paired the pair sums of both network layers only
       through a retimed entry, because their two unpacked dimensions were
       named differently by synthesis and by the check's reader. 270 compare
       points rested on random cycles.
     - Medium
     - The pair sums are one-dimensional arrays. The retimed entry is gone.
     - Sign-off rtl check (run 10). ``make equiv`` for the arithmetic that
       the check's solver leaves undecided.
     - Open in part: every register pairs by name at ``9d1ae00``, 1,382
       arithmetic points rest on random runs, ``make equiv`` proves both
       netlists (run 18); pending as ``rtl_full_proof``
   * - 15
     - Hold repair added 3,189 buffers, about 7% of the cells, mostly on
       scan links between neighbouring flip-flops on different clock
       leaves.
     - Medium
     - The chains are stitched again after the clock tree, by leaf buffer
       and then by location, before hold repair.
     - Hold buffer count, ``make scan-shift`` and sign-off slack in both
       modes (run 13).
     - Passed: 617 hold buffers, 32 of 32 chains shift, hold +9.8 ps in
       both modes at ``9d1ae00`` (run 18)
   * - 16
     - 42.6% of the flip-flops were outside any clock gate, many of them in
       pipeline stages that a valid qualifies and in registers that hold
       through a multiplexer.
     - Medium
     - Every register group with a load condition is behind a clock gate.
       The groups left ungated load every cycle by their function, and the
       clock gate report names each with its reason.
     - ``make gate-share`` with the list of ungated groups, bench, coverage
       and mutants (run 11).
     - Passed: 98.5% gated, every ungated group listed; bench, coverage and
       mutants pass at ``9d1ae00`` (run 18)
   * - 17
     - The die was 158.598 x 100.710 um (1.575:1). Only the core was 1.6:1.
     - Medium
     - The die is 1.6:1 within one site and one row, inside the frozen die
       area, at a starting utilization of 62%, with the frozen pin order.
     - ``make check-place`` holds the die's aspect and long side (run 12).
     - Passed: die 159.840 x 99.900 um at ``9d1ae00`` (run 18); the check
       fails on the old outline (run 12)
   * - 18
     - The layout picture showed only the macros, so the floorplan could not
       be judged against the data flow.
     - Low
     - The picture colours the placed cells by unit, with macros and pins.
     - ``make picture`` and ``make picture-final`` (run 16).
     - Passed: both pictures of run 18 in the README and ``doc/images``
   * - 19
     - A compiled Python file was committed with the scan shift script.
     - Low
     - Removed. Compiled files are ignored.
     - Repository contents.
     - Passed: removed at ``3851669``
   * - 20
     - Release 1.1. LLR_SCALE's flip-flops hung on the nearest clock gate
       (SELECT's) would take its enable: a SELECT write would load S.
     - High
     - Each new group sits behind a gate whose enable is its own load
       condition: new gates for LLR_SCALE and its sector sample, the block
       list's own entry gates for the per-block scale.
     - Equivalence of the ECO's netlist with the patched RTL (sign-off
       ``equiv``, ``make eco11-equiv``) and ``make eco11-gate-share``.
     - Passed: ``make eco11-gate-share`` on the ECO's layout (7,108 of
       7,215 flip-flops behind gates, every ungated group listed) and ``make
       eco11-equiv`` (run 20). The sign-off's ``equiv`` leaves 209 registers
       of the hidden layer's adders undecided and is listed as a tool limit
   * - 21
     - Release 1.1. Repair in the ECO round could resize or move a start
       cell, and legalization would then move it.
     - High
     - Start cells are locked and kept from resizing; repair buffers and
       sizes new cells only.
     - The sign-off's ``frozen`` placement item and the ``cells_moved`` goal.
     - Passed: ``frozen`` finds no change beyond the listed ones, and
       ``cells_moved`` and ``cells_resized`` are 0 (run 20)
   * - 22
     - Release 1.1. No goal describes the path metric loop's cone, and a
       restitch through the chain that ends on a path metric register
       changes its fanout.
     - Medium
     - An own check compares the cone's cells and places with release 1.0's;
       new flip-flops join no chain that passes through the ACS.
     - ``make eco11-loop-cone`` and the ECO's loop report at SS and FF.
     - Passed: the own check (1,467 cells and 1,774 nets unchanged; fails
       on a moved cone cell) and the ECO's loop report at SS and FF
       (run 20)
   * - 23
     - Release 1.1. A second function run and the ECO's route push CI past
       30 minutes.
     - Medium
     - CI runs the function checks on the patched copy alone; ``make
       signoff`` runs both releases.
     - CI time of the release commit on a fresh clone.
     - Passed: CI with the ECO's synthesis, route, routed checks,
       equivalence and scan shift took 26 min 20 s on a fresh clone of the
       release commit ``1703d20`` (run 20)
   * - 24
     - Release 1.1. With S sampled when the first symbol leaves, a write
       during output scales the sector's first symbol with the wrong S, and a
       model written to the rule disagrees at the boundary.
     - Medium
     - S is sampled at the edge that accepts a sector's first symbol and
       travels with the sector's blocks.
     - Bench: writes landing at that edge and one cycle on either side, S
       changed between sectors in flight, every S on the workload and
       priors cases; a planted one-sector-late scale.
     - Passed on the patched RTL; the late-scale fault fails eleven of
       twelve runs (run 19) and the sign-off's ``faults`` check (run 20)
   * - 25
     - Release 1.0's scan-shift run logged 21 weight-bank accesses with an
       unknown address while ``scan_en`` was high and still passed.
     - High
     - Release 1.1 holds every macro's enables inactive while ``scan_en`` is
       high. Every SRAM model flags unknown controls, and the scan-shift run
       fails on any error line and on any SRAM access in shift.
     - ``make eco11-scan-shift`` on the ECO's netlist, and a planted
       ungated write enable that must fail it.
     - Passed on the ECO's netlist, and the ungated write enable planted in
       it fails the check with 263 accesses (run 20); release 1.0 fails the
       new check (3,336 accesses, listed)
   * - 26
     - Release 1.2. The die is release 1.0's, whose core release 1.0 fills
       to 62.15% at the start. The floorplan check passes within 0.5 points
       of 62%, which leaves 52 um2, and release 1.1's RTL alone adds about
       57 um2, so the grade's first floorplan check fails.
     - High
     - The grade keeps release 1.0's die and reports its own starting
       utilization as the area cost of 800 ps. The placed utilization stays
       at most 75%.
     - ``make 1250-check-place`` in CI: die, core, pins, orientation,
       halos, chains and layers, the 75% ceiling, and the starting figure
       printed.
     - Passed: starting utilization 63.01%, placed 68.7% and final 70.7%
       (run 25)
   * - 27
     - Release 1.2. A configuration that includes release 1.0's locked
       limits passes the lock, and its 0.9 ns period is only a longest
       bound, so a grade constrained at 900 ps would sign off.
     - High
     - The grade's configuration includes its own locked limits, with
       ``clk`` at 0.8 ns in the functional mode and the scaled macro powers.
     - The ``lock`` item of ``signoff/tellurite_det_1250.toml``, in CI's
       early run and in ``make signoff``.
     - Passed: ``lock`` in the release run of the clean build, ``sdc`` at
       0.8 ns in every run, and ``lock`` in CI's early run (runs 25 and 26)
   * - 28
     - Release 1.2. The locked description gives ``clk`` 0.9 ns, and the
       sign-off passes that period to the workload run, so the power check
       fails at 800 ps and the drop is judged on activity about 11% low.
     - Medium
     - The grade's description, written by ``scripts/grade_design.py``,
       gives ``clk`` 0.8 ns and keeps the locked bench section as it is.
     - The grade's ``power`` item, whose workload log shows the 0.8 ns clock.
     - Passed: the workload runs ``clk`` at 0.8 ns, 66.27 mW at TT, and the
       drop is 0.53% on ``VDD`` with the scaled macro powers (run 26)
   * - 29
     - Release 1.2. ``in_valid`` and ``in_sos`` reach the enables of the
       symbol and state clock gates without a register. At 900 ps that path
       had +97.6 ps, so about -2 ps at 800 ps on the same cells.
     - Medium
     - Port slack by endpoint is measured on the first placement and the
       final layout, and a D-input enable in place of the symbol gate stays
       in reserve as a reviewed RTL change. Synthesis and placement at
       800 ps closed the path, so it was not needed. Holding the control
       unit over the ``in_*`` pins cost slack both ways it was tried, so the
       unit stays where the placer puts it, as in release 1.0, and the
       placement rule is retired.
     - ``make 1250-port-slacks``: every stream port by endpoint at 800 ps on
       the first placement and the final layout; the sign-off's setup item.
     - Passed: worst stream setup +76.5 ps on the first placement and
       +63.4 ps on the final layout, and +126.3 ps or more into the clock
       gate enables (runs 23 to 25)
   * - 30
     - Release 1.2. CI took 26 min 20 s with release 1.0's flow and release
       1.1's ECO, and the grade's flow adds 9 to 12 minutes.
     - Medium
     - CI runs the function checks on the patched copy and the grade's flow
       with its checks. Releases 1.0 and 1.1 leave CI, held by ``make
       frozen-inputs``, which compares 49 of their inputs with release 1.1's
       commit; ``make signoff`` rebuilds all three.
     - CI time of the release commit on a fresh clone.
     - Passed: CI took 21 min 3 s on a fresh clone of the release commit
       ``610d41c``, 15 steps passed. The clone of ``b2318c9`` failed the
       frozen check, which needs release 1.0's DEF; CI now compares the
       grade's LEF pins instead (run 26)
   * - 31
     - Release 1.2's first whole sign-off. The locked bench's copy run fails
       at 0.8 ns on any design, because its clock phase constants hold for
       0.9 ns alone. Its gaps run leaves a junk offer on ``in_valid`` while
       it waits at the end of its plan, which the device takes once
       ``in_ready`` rises (seed 1 at 0.8 ns, seeds 2 to 4 at 0.9 ns). Its
       reset bench runs ``clk`` at 0.9 ns whatever the run asks.
     - High
     - None in the design, which behaves as the handshake defines. The
       bench is corrected in ``a6f4c16`` (bench files of ``24fbbd2``): the
       copy run derives its phase repeat from both clock periods, every slot
       after a plan and a drain drives the stream idle, the reset bench reads
       ``+period_ns``, and the LLR scale cover reads negative LLRs by their
       six-bit code. Every check is kept. The corrected bench of
       ``24fbbd2`` is now the locked copy.
     - ``make bench-set``: every run at seeds 1 to 5 on both simulators, at
       0.8 and 0.9 ns on release 1.1's RTL and 0.9 ns on release 1.0's, and
       a planted late weight copy; the sign-off's bench, coverage, mutant,
       gate simulation and fault items of release 1.2 on the corrected bench.
     - Fixed in ``a6f4c16``: all 389 runs as expected, and release 1.2's
       bench, coverage, mutants, gate simulation and fault check pass at
       0.8 ns (run 27). Closed in run 28 on the renewed lock: the clean
       build of ``343d03e`` gives release 1.2 SIGNOFF PASS (31 checks) and
       its release bars pass (32 checks), with ``lock`` passing in every
       configuration and ``make bench-set`` at 369 runs passing and the 20
       planted-fault runs failing
   * - 32
     - Release 1.3. A macro gate whose enable is stuck at 1 (a bug or a
       mutant) still leaves the macro's own chip enable to block every idle
       cycle, so every port behaves as in release 1.2 and the locked bench
       passes. One weight bank clocked in every cycle adds about 3.4 mW and
       stays under the 57.9 mW goal. The planted late-enable fault tests only
       the other direction.
     - Medium
     - ``scripts/macro_clocks.py`` runs the workload on the final netlist
       beside a watch that counts each macro's clock pulses against its
       masked requests. It fails on a pulse without a request, a request
       without a pulse or an unknown control at a pulse, and prints each
       bank's busy share against the schedule's.
     - ``make 1250lp-macro-clocks``, in CI and ``make signoff``, with the
       planted stuck-open gate of ``tests/faults/macro_gate_stuck_open.py``.
     - Passed: 74,568 pulses on the eight macros, each answering a request;
       the weight bank with its enable tied high fails with 38,062 pulses
       without a request (run 29), and again in the clean build of run 30
   * - 33
     - Release 1.3. The falling-edge request register is a scan flip-flop,
       so with the request alone as the gate's enable, a 1 shifted into it
       opens the gate and the macro clock pulses in shift. The macro stays
       idle only because release 1.1's mask holds its chip enable low.
     - Low
     - The gate's enable is the masked chip enable that the macro sees (the
       request and not ``scan_en``), so the macro clocks stop in shift. Its
       test enable is tied low.
     - ``make 1250lp-scan-shift``: all 32 chains shifted on the final
       netlist, counting macro clock pulses while ``scan_en`` is high, and a
       copy with one macro's chip enable taken past ``scan_en``
       (``tests/faults/ungated_chip_enable.py``), which must fail.
     - Passed: 32 chains, no macro clock pulse and no SRAM access in shift;
       the planted copy fails with 263 pulses and 263 accesses on its macro
       alone, and release 1.2's ungated clocks give 4,184 pulses (run 29);
       the same in the clean build of run 30
   * - 34
     - Release 1.3. The SRAM models flag an unknown control only after a
       clock edge on which ``ce_in`` was low. A gated macro clock never gives
       one, so on release 1.3 that check of the locked models never arms.
       Release 1.1's planted ungated write enable also no longer fails the
       scan shift check, because the stopped macro clock makes it harmless.
     - Low
     - The macro clock check counts a pulse at which ``ce_in``, ``we_in`` or
       ``addr_in`` is unknown as a failure, in place of the models' own
       check. The scan shift check of release 1.3 plants an ungated chip
       enable instead of an ungated write enable.
     - ``make 1250lp-macro-clocks`` and ``make 1250lp-scan-shift``.
     - Passed: no unknown control at any of the 74,568 pulses (run 29). The
       models' own check stays unarmed on release 1.3, since the locked
       bench is not changed
   * - 35
     - Release 1.5. The chain walkers (the scan shift run, the floorplan and
       scan check, the views' chain listing) follow buffers and inverters
       alone, so on release 1.5 they stop at the spare gate and fail all 32
       chains: "comes from cell ``spare_...``", "does not reach scan_out" and
       "0 loads". The views stage then stops and release 1.5 has no
       hand-off.
     - High
     - Each walker passes one two-input gate at a chain's end (an AND2, or a
       NAND2 with its inverter) whose other input comes from ``scan_en``
       through buffers and inverter pairs without inversion, and fails on
       any other gate. The views stage of earlier releases is a released
       input, so release 1.5 has its own copy (``flow/metal15/views.tcl``).
     - Every walker on release 1.5's final layout, and
       ``tests/faults/spare_tied_enable.py`` (``make
       metal15-walkers-fault``): one spare gate's second input back on its
       tie cell must fail all three walkers and the shift simulation.
     - Passed: 32 chains on each walker; the copy with chain 1's AND2 on its
       tie cell fails all three on that chain (run 32), and again in the
       clean build of run 33
   * - 36
     - Release 1.4. Its final layout has 49 spare flip-flops with their
       clock on a tie cell. The clock gating share finds no clock port
       behind them and fails "49 flip-flops reach no clock port", and the
       scan shift run lists each as a register in no chain and fails every
       chain.
     - High
     - The spare flip-flop is a non-scan type. Every register check leaves
       out a ``spare_*`` register whose clock pin is on a tie net and prints
       how many it left out. A spare flip-flop on a live clock net still
       fails the gating check.
     - ``make spare14-gate-share`` with ``tests/faults/spare_on_clock.py``,
       ``make spare14-scan-shift``, ``make spare14-check-place``.
     - Passed: 49 spare flip-flops left out and counted by each check; the
       copy with one spare flip-flop's clock on a live leaf net fails the
       gating check (run 31), and again in the clean build of run 33
   * - 37
     - Release 1.4. The port buffers are made in the clock tree stage, so a
       spare stage before it would find only the scan output buffers and
       leave the 132 south pins without a pin cluster, and release 1.3's
       clock tree script, which reads the detailed placement database,
       would drop the spares without an error.
     - High
     - The spare stage runs after the clock tree stage and before global
       routing, on a copy of release 1.3's clock tree database. It places
       the pin clusters beside the port buffers of each run of sixteen pins,
       locks every other cell while it legalizes the spares and fails if one
       moved. Release 1.4 owns its global routing script, which reads the
       spare stage's database.
     - The spare stage's log and ``spares.txt``, ``make spare14-spares`` on
       the final DEF, and the port slacks of releases 1.3 and 1.4 by
       endpoint (``scripts/port_slack_delta.py``).
     - Passed: 36 grid and 13 pin clusters, 686 spares, 0 of 45,234 cells
       moved; every one of the 72 port endpoints meets both budgets (run 31);
       the clean build of run 33 gives the same layout
   * - 38
     - Release 1.5. The constraints hold ``scan_en`` constant in both modes,
       so the new path from ``scan_en`` through its tree and the spare gate
       to ``scan_out`` is timed in neither. After capture the first unload
       bit reaches the pin only once ``scan_en`` has risen.
     - Low
     - The sign-off does not time this path. ``scripts/scan_enable_timing.tcl``
       times it in the shift mode without the case analysis, with 2 ns input
       delay on ``scan_en`` and the 2 ns output budget, setup at SS and hold
       at FF. The integration notes say that ``scan_out`` is valid only
       while ``scan_en`` is high.
     - ``make metal15-enable-timing``, which must also fail on release
       1.4's layout, where no ``scan_out`` bit depends on ``scan_en``.
     - Passed: all 32 bits, setup and hold met with several ns and about
       100 ps to spare; release 1.4 fails with 0 of 32 bits timed (run 32), and
       again in the clean build of run 33
   * - 39
     - Release 1.5, found while building it. Seventeen of the 32 chains end
       on registers deep in the core whose nets reach the port buffers on
       M5 to M7. Every net on such a chain's way to its port runs above M4,
       so cutting it takes wires off M5 to M7, and a fix held to M1 to M4
       cannot be made on this base. A detailed route held to M4 would also
       route anew all 4,488 nets with wires above it.
     - Medium
     - The fix cuts each chain on the net nearest the port that stays on M1
       to M4 where there is one (15 chains), and otherwise on the port
       buffer's input. Global routing keeps the touched nets to M2 to M4,
       and the detailed router takes the flow's whole range so that no
       other net is routed again. The [frozen] table holds M8, M9, V7 and V8
       and the base layers, and the record lists the changed layers. A
       later base that ends its chains beside the scan ports would keep such
       a fix on the lower metals.
     - The sign-off's frozen check on release 1.5 against release 1.4's
       final DEF.
     - Passed with the layers above: no cell added, removed, moved or
       resized, 117 nets routed again, M1 to M7 and V1 to V6 changed
       (run 32), and the release run of run 33
   * - 40
     - Release 1.5, found while building it. The cell that drives each
       ``scan_out`` pin is the port buffer of the clock tree stage
       (``output*``), with a hold buffer on chain 31, and 14 of the 32
       ``scan_out_buffer_N`` cells of the stitch stage were taken out by
       repair. The scan_en tree holds inverter pairs from repair. A fix
       that looks for ``scan_out_buffer_N`` or for buffers alone finds
       neither.
     - Low
     - The fix follows each chain back from the cell that drives its port
       through buffers and inverters, and cuts only where the rest of the
       way does not invert. The scan_en tree is followed through inverter
       pairs, and only leaves of even parity are taken.
     - ``make metal15-route``, the scan shift run and the four-state reset
       run on release 1.5's final netlist.
     - Passed: 32 chains shift, every output known after reset (run 32),
       and again in the clean build of run 33
   * - 41
     - Release 1.6. The clock tree stage stitches every chain again by leaf:
       it takes the net on ``scan_out_buffer_N``'s input as the chain's
       tail, disconnects it and wires the new chain end straight to the
       buffer. A gate built at the first stitch keeps an open output, every
       ``scan_out`` bit follows a raw chain end in the functional mode, and
       the chain walkers, which accept a chain without a gate, see nothing.
     - High
     - Release 1.6 has its own ``cts.tcl``, which puts an AND2 between each
       final chain end and ``scan_out_buffer_N`` right after the restitch,
       beside the buffer, with ``scan_en`` from the nearest leaf of even
       parity in its tree. The released clock tree and restitch scripts
       stay as they are.
     - The floorplan and scan check with ``REQUIRE_SCAN_OUT_GATE=1`` on the
       clock tree, spare and final layouts, and ``make wide16-check-faults``,
       where it must fail on a copy with chain 0's gate bypassed; the
       equivalence with ``scan_out`` compared and the four-state reset run
       on the final netlist; the sign-off fault ``scan_out_ungated``.
     - Passed: 32 of 32 chains end in a scan_en gate on all three layouts,
       the bypassed copy fails on chain 0, equivalence and reset run pass
       with every output known (run 34), and again in the clean build of
       run 35
   * - 42
     - Release 1.6. Every signal pin of the weight bank lies on its x = 0
       edge, so only the mirrored bank faces east. Two mirrored banks side by
       side put the west bank's pins against the east bank's back, and an
       unmirrored west bank against the west core edge has its pins, its
       logic and its macro clock gate off the core. The stack of release
       1.0 (84 um) does not fit the 82 um core.
     - Medium
     - Both banks mirrored, the west one flush with the west core edge,
       with a channel of 5.7 um to the east bank for the west bank's
       wrapper and macro clock gate; its read data cross the east bank on M5
       to M7. Found while building it: the first placement drew drivers of
       the east bank's address and data pins into that channel, behind the
       bank, so the detailed placement stage first brings every single-load
       macro pin driver that lies wholly behind its macro to the pin side.
     - The floorplan check's macro orientation on the first placement and
       every later layout; both weight gates outside their halos in the
       macro timing report; the weight copy path in the same report on the
       clock tree database and the final layout.
     - Passed on every layout of the released flow: both weight gates 2.13
       um off their banks, outside the halos, and the copy path at +292.0 ps
       (clock tree database) and +299.4 ps (final) setup at SS, +38.9 ps
       hold at FF (run 34)
   * - 43
     - Release 1.6. The [frozen] table compares with release 1.0's final
       DEF, which CI does not build, and CI's LEF comparison holds the exact
       pin shapes of release 1.1's LEF, which fail in the new outline by
       design.
     - Medium
     - CI's sign-off subset for release 1.6 leaves out ``frozen``. The
       floorplan check holds the edges and order against the released pin
       order script, and ``make wide16-lef-pins`` compares the LEF with
       release 1.5's by name, direction, layer, edge and order, listing the
       positions. ``make signoff`` builds release 1.0 first and runs
       ``frozen`` in full.
     - CI on a fresh clone; the floorplan check on a copy with two ``in_*``
       pins swapped (``tests/faults/pin_swap.py``) and the LEF comparison on
       a LEF with the same two pins swapped (``make wide16-lef-pins-fault``),
       each of which must fail.
     - Passed: both swapped copies fail on ``in_sample0[4]`` and
       ``in_sample0[5]`` alone (run 34, and in the clean build of run 35);
       CI passed 16 of 16 steps in 15 min 32 s on a fresh clone (run 35)
   * - 44
     - Release 1.6. The 16 um spare grid cuts the 168.48 x 82.08 um core into
       11 by 5 cells, and about 18 centres fall on macros and halos, so the
       plan's count of about 45 grid clusters is too high.
     - Low
     - The plan states about 37 grid clusters and about 50 in all.
     - The spare stage's log line with the grid and count, and the spare
       listing on the final layout.
     - Passed: 11 by 5 grid, 21 centres on macros, 34 grid and 13 pin
       clusters, 658 spares, 0 cells moved (run 34)
   * - 45
     - Release 1.6, found while building it. The first layout broke the
       0.32 ns slew limit at SS on nine pins of one ``scan_en`` net (0.332
       ns), because the extracted wires came out slower than the global
       routes that the repair had used.
     - Medium
     - Release 1.6's global routing repairs slew and load with a 10%
       margin.
     - The sign-off's ``electrical`` check.
     - Passed from the second route on (run 34)
   * - 46
     - Release 1.6, found while building it. With release 1.0's back halos
       of 0.54 um and a full row pair between stacked survivor banks, the
       cells stood at 74.0% of the free area after routing, over the plan's
       73%, and threshold recovery stopped at once on 3.9 ps of the flow's
       slack, leaving 31.0% of the cells SLVT, near the 32% limit.
     - Medium
     - Back halos of 0.27 um and a stack gap of 0.48 um (ten M4 tracks),
       which give 143 um2 back to the rows.
     - The utilization report's density outside macros and halos, the Vt
       share and the sign-off on the final layout.
     - Passed: 73.1% of the free area after routing and 25.8% SLVT on the
       released layout, whose recovery started from 1.2 ps of the flow's
       slack (run 34)
