Run 36: the stall-free length and the interface's open outcomes
===============================================================

Verification of release 1.6's RTL against the documents found the sector
that follows a 513-symbol sector at the stall-free length of 272 symbols
taken one cycle late: ``in_ready`` was still low at the 65th edge after the
previous ``in_eos``. ``det_traceback`` frees a survivor bank in the cycle
of its pass's last read, and the release reaches ``in_ready`` through
``bank_ready`` in ``det_survivor`` and ``ready_q`` in ``det_ctrl``, so a
new sector's first symbol can use the bank from the second cycle after
that read. The cycle model took it in the next cycle. The RTL is kept,
since the handshake holds and no data is lost, and the model, the schedule
results, the specification and the interface follow the RTL.

Schedule model
--------------

The delay is now a model parameter (``--release-delay``, 2 cycles).
``python3 model/schedule.py --doc`` ran in 249 s on 4 threads:

===========================================  ================  ================
Result                                       Delay 1 (before)  Delay 2 (now)
===========================================  ================  ================
Stalling points of the mixed sweep           122,228           123,740
Longest follower that stalls                 271               272
Shortest leading sector that causes a stall  357               355
Stall with both lengths largest              P = 513, n = 271  P = 513, n = 272
Stall-free length of any mix                 272               273
Directed sequence 1, waits (cycles)          142 and 64        143 and 64
Directed sequence 2, waits (cycles)          140 and 63        141 and 63
===========================================  ================  ================

The equal-sector sweep (no stall, latency 840, slack 46) and the latency
margin (795 works, 794 fails) did not change, and 20,000 random mixes from
273 symbols gave no stall and no violation. The locked testbench now holds
``in_ready`` high at every ``in_sos`` from 273 symbols.

AHB-Lite wait states
--------------------

The interface gave "about 5" wait states for a register access and "7 or
8" for the weight store. The counts follow from the crossing: a request
takes two ``clk`` edges to be seen, one to launch, one (register) or six
(weight store, through its read, wait and merge cycles) to answer and one
to acknowledge, and the answer takes two ``hclk`` edges back. The
handshake must return to zero before the next crossing starts, and a
weight-store access that meets a copy waits for its ten rows and one more
cycle. A scratch bench outside the repository drove the patched RTL (the
sources of releases 1.3 to 1.6) with single and back-to-back accesses,
and commanded copies (400 rounds for each clock pair), and with accesses
at every ``hclk`` offset around the sector-end copy of a four-symbol
sector (3,000 rounds for each clock pair). The ``hclk`` periods of 2,497 to
2,511 ps made the phase between the clocks drift through every value:

=========================================  ==============  ==============
Access                                     ``clk`` 800 ps  ``clk`` 900 ps
=========================================  ==============  ==============
Register, after idle cycles                5               5
Register, back to back                     6               6 or 7
Weight store, after idle cycles            6 or 7          7
Weight store, back to back                 7 or 8          8 or 9
Weight store meeting a sector-end copy     up to 10        up to 11
The same, back to back after a register    up to 11        up to 13
=========================================  ==============  ==============

These agree with the counts above. The interface now gives 5 to 7 for a
register, 6 to 9 for the weight store, and at most 4 more (13 in all) when
a copy meets a weight-store access. The bench is not part of the project:
the numbers are documentation, and no check of the project rests on them.

Scan tester timing
------------------

The interface put the tester's strobe at 1.5 ns after each rising edge,
while the shift constraints give ``scan_out`` 2 ns of output delay at the
10 ns period and no check holds it to 1.5 ns. The interface now gives the
constraints' timing: ``scan_in`` changes within 2 ns after a rising edge
and ``scan_out`` is sampled in the last 2 ns before the next one. The
chain listings of all seven releases in this build show each of chains 0
to 30 starting with its one run of falling-edge registers and ending on a
rising-edge register, as the restitch orders them, and chain 31 with no
falling-edge register. Each of chains 0 to 30 therefore comes out one
cycle earlier than its length at that strobe.

Clean sign-off with the locked testbench
----------------------------------------

A clean clone of ``b2c8f32`` (release 1.6's inputs and the locked bench
with ``STALL_FREE = 273``) beside the locked limits and testbench, with an
empty ``build/`` folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 192 min 49 s and exited 0. The schedule model
(4 threads) and the scratch bench (2 threads) shared the machine for about
15 minutes at its start.

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250lp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_spare14: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_metal15: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_wide16: 31 passed; not applicable: antenna, levels, record

The bench passed 16 of 16 items for every release. Every final DEF equals
its released one: 93d29b3a33a5889c (1.0), e902f9510b210868 (1.1),
523e2bbbaddeb5d4 (1.2), e666aee81899424d (1.3), 9f94bdccf447c217 (1.4),
475e3342226aa93a (1.5) and b03d00d2ece37bae (1.6). ``--record`` left
``runs/signoff.csv`` as it was, and the loop reports differ from the
committed ones only in their source lines (commit and file dates).

Both ``tool:`` rows were tried again. Release 1.1's ``equiv`` leaves 209
of 7,215 registers' next states undecided, and the ``rtl`` check rests
1,382 of 22,067 (1.0), 1,382 of 22,229 (1.1), 1,435 of 22,229 (1.2), 1,437
of 22,237 (1.3), 1,439 of 22,237 (1.4), 1,439 of 22,269 (1.5) and 1,437 of
22,269 (1.6) compare points on random cycles, as in run 35.

Not run here
------------

No release run (``--release``) and no hand-off fault check ran in this
build, and ``make bench-set`` was not run. No layout changed.

CI
--

``bash .ci/run`` on a fresh clone of ``42f71bd`` beside the locked limits
and testbench, with ``HOME`` an empty folder and the machine otherwise idle,
passed 16 of 16 steps and exited 0; its step times add up to 1,186 s
(19 min 46 s). The routed sign-off subset took 320 s of it.

.. code-block:: text

   SIGNOFF PARTIAL tellurite_det_wide16 (not signed off): 8 passed; not run: lock, design, bench, ...
   failed steps: none
   16 passed, 0 failed
