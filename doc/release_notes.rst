Tellurite-DET release notes
===========================

Release 1.6, the grade in the SoC's 2:1 slot
--------------------------------------------

Release 1.6 is the 1.25 GHz grade laid out anew for the SoC's 2:1 slot:
a die of 172.800 x 86.400 um (14,929.9 um2) with its long side south, 6.5%
smaller than release 1.0's. It has release 1.5's behaviour at every port,
its function, registers, cycle behaviour and ID (version 0x02), so
software cannot tell the two apart, and it holds spare cells and the
``scan_out`` gates in its base. It is built from commit ``803e72c``, and its
layout is the final DEF with sha256 ``b03d00d2ece37bae``. A clean checkout of that
commit gives SIGNOFF PASS with ``make signoff``, and the same build passes
the sign-off's release bars (run 35).

Changes
~~~~~~~

* A new implementation of release 1.3's patched copy from synthesis at
  800 ps to GDS (``flow/wide16``). The floorplan stage sizes the die as the
  largest 2:1 rectangle on the site and row grid within 15,000 um2.
* The weight banks stand side by side in the north-west corner, both
  mirrored, with a 5.7 um channel for the west bank's wrapper and clock
  gate; the survivor columns stand against the north edge west of the
  reorder banks. Each macro keeps its 2 um halo on its pin side alone and
  0.27 um elsewhere, and the macro stage cuts the rows at these halos.
* The pins keep release 1.0's names, edges, layers and order, at places
  derived from the new edges.
* The clock tree stage puts an AND2 with ``scan_en`` between each chain's
  end and its port buffer right after the restitch, so every ``scan_out``
  bit is low outside shift, as in release 1.5.
* The spare stage of release 1.4 places 658 spares in 47 clusters (34 on
  the grid, 13 by the pins) with no other cell moved.
* Global routing repairs slew and load on the ``scan_en`` tree with the
  case analysis lifted, and the detailed placement stage brings macro pin
  drivers that placement left behind a macro to its pin side.

Sign-off
~~~~~~~~

The clean build of ``803e72c`` (run 35) gave:

.. code-block:: text

   SIGNOFF PASS tellurite_det_wide16: 31 passed; not applicable: antenna, levels, record

On the same build, ``signoff run signoff/tellurite_det_wide16.toml
--release`` passed 32 checks in 12 min 1 s, ``lock``, ``frozen`` (release
1.0's pin order), ``equiv`` with ``scan_out`` compared, ``faults`` (2 of 2)
and ``record`` among them, and gave SIGNOFF PASS.

==============================  ==================  ==================
Figure                          Release 1.5         Release 1.6
==============================  ==================  ==================
Die                             15,968 um2, 1.6:1   14,930 um2, 2:1
Utilization, start and routed   63.4%, 70.4%        68.1%, 76.8%
Setup, func, SS                 +76.3 ps            +55.7 ps
Hold, both modes, FF            +10.0 ps            +9.2 ps
Loop setup at SS, hold at FF    +92.8 ps, +56.1 ps  +118.8 ps, +54.8 ps
SLVT share                      16.1%               25.8%
Weight copy path, setup at SS   not reported        +299.4 ps
``scan_en`` to ``scan_out``,    +4,746.5 ps         +4,841.7 ps
shift, setup at SS
Workload power, TT (estimate)   44.54 mW            45.63 mW
Static drop (estimate)          0.35% VDD, 0.30%    0.35% VDD, 0.30%
                                VSS                 VSS
==============================  ==================  ==================

The floorplan check holds the outline, the halos by side, the pin order
against release 1.0's script, the macro orientations and the output gate
on all 32 chains, on the first placement, the clock tree and spare
layouts and the final one, and fails on a copy with two ``in_*`` pins
swapped and on one with chain 0's gate bypassed (``make
wide16-check-faults``). The sign-off's planted faults of release 1.6 are a
macro clock gate that opens a cycle late (the bench fails) and chain 0's
port buffer back on the chain's end (the equivalence fails).

Hand-off
~~~~~~~~

``make wide16-handoff`` writes ``build/tellurite_det_wide16/handoff/`` with
the same files and checks as release 1.5's. ``views/release-1.6`` holds the
text views. ``make wide16-lef-pins`` compares its LEF with release 1.5's:
the same 204 pins with the same directions, layers and edges, in the same
order along each edge, with the die and 202 signal pin places changed and
listed. The files of the clean build of run 35 have these sha256:

============================  ==================================================================
File                          sha256
============================  ==================================================================
``final.def``                 ``b03d00d2ece37bae2311389ce15efbbf9dc6d25ba462a3190060dfed79380082``
``tellurite_det.v``           ``616b60ed372623517a1407af5587c16f46eb9eb2c72256349afdff5ba1c55023``
``tellurite_det_SS.spef``     ``a2ac89bffa111f23326c9e7f514ccddacbc8037f2e098e1333525e61ead09394``
``tellurite_det_FF.spef``     ``9f73e4a9cd5355ed71ef54d4ac019d6d7171151b39e9a35ff91f2912fa85acbc``
``tellurite_det.gds``         ``9116d1d365d9588fb7da9db11a1c5d8b6597e825fe8daa7d60552d730cd6a350``
============================  ==================================================================

``make wide16-handoff-faults`` saw each of its 15 faults fail the hand-off
checks on a damaged copy of that folder (run 35).

Building
~~~~~~~~

``make wide16-route`` builds release 1.6 into
``build/tellurite_det_wide16/``, and ``make wide16-signoff`` runs the own
checks, the views, the hand-off and the whole sign-off.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.5, and:

* 25.8% of the cells are SLVT, within the 32% limit but above release
  1.5's 16.1%, because threshold recovery started from a worst slack of 1.2
  ps in the flow's own, more pessimistic reading (run 34).
* The ACS settles east of the survivor columns, not in the centre.
* The SoC must move its wires to the new pin places and its straps to the
  new outline; the integration notes list the pins by group.

Release 1.5, the scan output fix in metal
-----------------------------------------

Release 1.5 is a metal-only fix of release 1.4. Each ``scan_out`` bit now
passes a spare AND2, or a spare NAND2 and inverter, whose other input is
``scan_en``, so it is low in the functional mode from the first cycle,
reset or not, and shifts as before while ``scan_en`` is high. No cell is
added, moved, resized or removed against release 1.4's final layout, and
the function, registers, cycle behaviour and ID are release 1.4's, so
software cannot tell the two apart. It is built from commit ``1190f05``, and
its layout is the final DEF with sha256 ``475e3342226aa93a``. A clean
checkout of that commit gives SIGNOFF PASS with ``make signoff``, and the
same build passes the sign-off's release bars (run 33).

Changes
~~~~~~~

* 48 of release 1.4's spares are wired in: 16 AND2 and 16 NAND2 with their
  inverters, one gate for each chain in front of the cell that drives its
  port, with the other input on the nearest leaf of the ``scan_en`` tree
  (``flow/metal15/fix.tcl``, run 32).
* 117 nets are routed anew, and the metal and via layers M1 to M7 and V1
  to V6 change. M8, M9, V7, V8 and the base layers are as in release 1.4.
  Seventeen chains end on registers whose nets reach the port buffers on
  M5 to M7, so their cut takes wires off those layers.
* The functional budget on ``scan_out`` is dropped, since the output is a
  constant there. The equivalence compares ``scan_out`` with the RTL's
  constant low (``[[inserted]]`` names ``scan_in`` alone).
* The chain walkers pass the spare gate at a chain's end when its other
  input comes from ``scan_en`` without inversion, and fail on any other
  gate; the views stage has release 1.5's own copy.

Sign-off
~~~~~~~~

The clean build of ``1190f05`` (run 33) that signed off release 1.4 gave:

.. code-block:: text

   SIGNOFF PASS tellurite_det_metal15: 31 passed; not applicable: antenna, levels, record

On the same build, ``signoff run signoff/tellurite_det_metal15.toml
--release`` passed 32 checks in 12 min 20 s, ``lock``, ``frozen`` (release
1.4's base layers, clock tree, pins, pin order, outline and M8, M9, V7,
V8: no cell added, removed, moved or resized, 117 nets rerouted),
``equiv`` with ``scan_out`` compared, ``faults`` (3 of 3) and ``record``
among them, and gave SIGNOFF PASS.

==============================  ==================  ==================
Figure                          Release 1.4         Release 1.5
==============================  ==================  ==================
Setup, func, SS                 +76.9 ps            +76.3 ps
Hold, both modes, FF            +10.0 ps            +10.0 ps
Loop setup at SS, hold at FF    +92.8 ps, +56.1 ps  +92.8 ps, +56.1 ps
Four-state reset run, final     321 of 439 checks   every output known
netlist                         unknown
``scan_en`` to ``scan_out``,    no path             +4,746.5 ps
shift, setup at SS
``scan_en`` to ``scan_out``,    no path             +79.7 ps
shift, hold at FF
Workload power, TT (estimate)   44.55 mW            44.54 mW
Static drop (estimate)          0.35% VDD, 0.30%    0.35% VDD, 0.30%
                                VSS                 VSS
==============================  ==================  ==================

The sign-off's planted faults of release 1.5 each fail the equivalence:
a copy whose chain 0 port buffer is back on the chain's end, and release
1.4's layout in place of release 1.5's. ``make metal15-equiv`` proves the
final netlist equal to the RTL with ``scan_out`` compared and sees release
1.4's final netlist fail at ``scan_out[0]``. ``make metal15-walkers-fault``
puts chain 1's AND2 input back on its tie cell and sees the scan shift
run, the floorplan and scan check and the views stage each fail on that
chain. ``make metal15-enable-timing`` times ``scan_en`` to every
``scan_out`` bit without the case analysis and fails on release 1.4's
layout.

Hand-off
~~~~~~~~

``make metal15-handoff`` writes ``build/tellurite_det_metal15/handoff/``
with the same files and checks as release 1.3's. ``views/release-1.5``
holds the text views. The files of the clean build of run 33 have these
sha256:

============================  ==================================================================
File                          sha256
============================  ==================================================================
``final.def``                 ``475e3342226aa93a728aa068abffdfd267e104f21e922d9fe7bdd67b185dab57``
``tellurite_det.v``           ``6262e10b9baeddaf62690539945c5070d1ce256f62aecd166bcd34ad0e6dcc25``
``tellurite_det_SS.spef``     ``920f26a350e1359b65d377b48dae7d1198e7638f3dcccb22215e3470c9303aa3``
``tellurite_det_FF.spef``     ``6c3a6b3f36f31d4278d7a291f5311efc51f0969db035f9695d2eaa49277cde20``
``tellurite_det.gds``         ``dcea3c2678d52094ef34a851f23d2b439988a58758e9c1f1ddda96373b203efc``
============================  ==================================================================

``make metal15-handoff-faults`` saw each of its 15 faults fail the
hand-off checks on a damaged copy of that folder.

Building
~~~~~~~~

``make metal15-route`` builds release 1.4 and the fix into
``build/tellurite_det_metal15/``, and ``make metal15-signoff`` runs the own
checks, the views, the hand-off and the whole sign-off.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.4, but for ``scan_out`` after reset, and:

* The fix changes seven metal and six via layers, where the plan counted on
  the lower four metals. A base that ends its chains beside the scan ports
  would keep a fix of this kind on M1 to M4.
* ``scan_out`` is valid only once ``scan_en`` has risen through its tree and
  the spare gate, at most 1.5 ns at SS after the ``scan_en`` edge.

Release 1.4, spare cells in the grade's base
--------------------------------------------

Release 1.4 is release 1.3 with 686 spare cells in 49 clusters placed into
its layout after the clock tree, so that later fixes can be made in metal.
It keeps release 1.3's netlist, function, registers, cycle behaviour and
ID, release 1.0's die and pins, and every target of release 1.3. It is
built from commit ``1190f05``, and its layout is the final DEF with sha256
``9f94bdccf447c217``. A clean checkout of that commit gives SIGNOFF PASS
with ``make signoff``, and the same build passes the sign-off's release
bars (run 33).

Changes
~~~~~~~

* A spare stage after the clock tree places 36 clusters on a 16 um grid and
  13 beside the port buffers, fourteen RVT cells each, inputs on the
  cluster's tie-low cell and outputs open, and moves no other cell
  (``flow/spare14/spares.tcl``, run 31).
* Routing, threshold recovery and fill run again with release 1.3's
  settings, so the Liberty models, netlist, SPEF and GDS are new; the LEF's
  pins and outline equal release 1.0's.
* The register checks leave the 49 tied-off spare flip-flops out and count
  them; a spare flip-flop on a live clock still fails the gating check.

Sign-off
~~~~~~~~

A clean checkout of ``1190f05`` beside the locked limits and testbench,
built with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 125 min
10 s, gave SIGNOFF PASS for releases 1.0, 1.2, 1.3, 1.4 and 1.5 and OPEN
for release 1.1 on its ``equiv`` tool row alone, with the four earlier
releases' final DEFs as released (run 33):

.. code-block:: text

   SIGNOFF PASS tellurite_det_spare14: 31 passed; not applicable: antenna, levels, record

On the same build, ``signoff run signoff/tellurite_det_spare14.toml
--release`` passed 32 checks in 13 min 56 s, ``lock``, ``frozen`` (release
1.0's die, pins and pin order), ``faults`` and ``record`` among them, and
gave SIGNOFF PASS.

==============================  ==================  ==================
Figure                          Release 1.3         Release 1.4
==============================  ==================  ==================
Setup, func, SS                 +71.7 ps            +76.9 ps
Hold, both modes, FF            +9.1 ps             +10.0 ps
Loop setup at SS, hold at FF    +88.2 ps, +56.0 ps  +92.8 ps, +56.1 ps
Port slacks, worst setup and    72 endpoints met    72 endpoints met,
hold at the ports                                   setup -27.0 to
                                                    +30.6 ps, hold -13.4
                                                    to +11.4 ps against
                                                    release 1.3
SLVT share                      13.9%               16.1%
Utilization, start and routed   63.37%, 70.3%       63.37%, 70.4%
Cells placed                    42,991              43,684, 686 spares
Workload power, TT (estimate)   44.81 mW            44.55 mW
Static drop (estimate)          0.35% VDD, 0.30%    0.35% VDD, 0.30%
                                VSS                 VSS
==============================  ==================  ==================

The SLVT share rose because threshold recovery stopped a step earlier on
the new routing (run 31); it stays far under 32%.

Hand-off
~~~~~~~~

``make spare14-handoff`` writes ``build/tellurite_det_spare14/handoff/``
with the same files and checks as release 1.3's. ``views/release-1.4``
holds the text views. The files of the clean build of run 33 have these
sha256:

============================  ==================================================================
File                          sha256
============================  ==================================================================
``final.def``                 ``9f94bdccf447c217bdb35431bd253bb55f93e790eec06e781b785b96adef8049``
``tellurite_det.v``           ``a03cd6831340b52fd6df28e437ea62639c51826971b76528de45292be793d321``
``tellurite_det_SS.spef``     ``97c5aa65026d0281601399f51e2a90c6058c361c862c09a6677087d98cc41e19``
``tellurite_det_FF.spef``     ``1edf33c249983af8996fcdba8ad237cc28e0feaa4122542a463d523e2c0c51ac``
``tellurite_det.gds``         ``aed2e07b3243628199f79efc5e698f8d200d6ae64d5a0a9ca6e3b6938f371fbe``
============================  ==================================================================

The GDS records its write time, so its hash differs from one build to the
next. ``make spare14-handoff-faults`` saw each of its 15 faults fail the
hand-off checks on a damaged copy of that folder.

Building
~~~~~~~~

``make spare14-route`` builds release 1.3 through the clock tree and
release 1.4 from the spare stage on into ``build/tellurite_det_spare14/``,
and ``make spare14-signoff`` runs the own checks, the views, the hand-off
and the whole sign-off.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.3, and:

* The spares are placed where the clock tree database leaves room, so a
  cluster spreads up to 3.6 um beside the AHB pins, where the port buffers
  fill the rows.
* The DRC deck has run on 100 of the die's 160 windows over five draws,
  with no violation (run 33).

Release 1.3, the 1.25 GHz grade at reduced power
------------------------------------------------

Release 1.3 is release 1.2 with every SRAM macro clocked only when it is
read or written, which brings the grade's workload power under the
57.9 mW that the SoC budgets for the detector. It keeps release 1.2's
function, registers, cycle behaviour and ID, release 1.0's die and pins,
and every target of the 1.25 GHz grade. It is a new layout from synthesis
at 800 ps. It is built from commit ``5b64409``, and its layout is the
final DEF with sha256 ``e666aee81899424d``. A clean checkout of that
commit gives SIGNOFF PASS with ``make signoff``, and the same build passes
the sign-off's release bars (run 30).

Changes
~~~~~~~

* Each SRAM wrapper clocks its macro through a ``det_clock_gate`` enabled
  by the macro's masked chip enable (``eco/1250lp``). A macro gets a clock
  edge only in a cycle that reads or writes it, and none in scan shift.
  The gate's test enable is tied low, the one gate that ``scan_en`` does not
  open.
* In the clock tree each macro gate stands where release 1.2 put a twin of
  the nearest register leaf buffer: on that buffer's input net, outside the
  macro halo off the pin edge, driving the macro pin alone.
* The Liberty models, netlist, SPEF and GDS are new; the LEF's pins and
  outline equal release 1.0's.

Power
~~~~~

The workload power at TT falls from 66.27 mW (release 1.2, run 28) to
44.81 mW (run 30), by part:

==========================================  ===========  ===========
Part (mW, TT, estimate)                     Release 1.2  Release 1.3
==========================================  ===========  ===========
Macros, fixed per bank (limits)             19.16        19.16
Macro models, clock and access energy       26.97        6.59
Macro models, leakage                       1.03         1.03
Standard cells, clock tree                  3.16         3.09
Standard cells, sequential                  8.04         7.72
Standard cells, combinational               7.91         7.22
Of the standard cells, leakage              0.16         0.14
Total (``power_mw``)                        66.27        44.81
==========================================  ===========  ===========

``scripts/power_breakdown.py`` gives this table from a sign-off's power
run. The macro models charge an idle clock edge like an access, so the
macro saving rests on typical-only models and is an estimate; a compiled
SRAM with its chip enable low draws much less than an access. No
standard-cell change was made, because the workload's pin activity showed
every large register clocked only while its stage holds a symbol (run 29),
so the standard cells differ by the new layout alone.

Sign-off
~~~~~~~~

A clean checkout of ``5b64409`` beside the locked limits and testbench,
built with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 97 min 6 s,
gave (run 30):

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250lp: 31 passed; not applicable: antenna, levels, record

Releases 1.0, 1.1 and 1.2 came out with their released final DEFs, and the
recorded figures did not move. On the same build, ``signoff run
signoff/tellurite_det_1250lp.toml --release`` passed 32 checks in 12 min
53 s, ``lock``, ``frozen``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``faults`` (the macro gate that opens a cycle late fails the
workload run) and ``record`` (17 of 17 figures) among them, and gave
SIGNOFF PASS. CI passes on a fresh clone of ``35f1a04``, which adds only
a tools note and release 1.3's set of ``make bench-set`` to ``5b64409``,
beside the lock: 16 of 16 steps in 19 min 53 s.

==============================  ==============  ==============
Figure                          Release 1.2     Release 1.3
==============================  ==============  ==============
Main clock at SS                800 ps          800 ps
Setup, func, SS                 +59.1 ps        +71.7 ps
Hold, both modes, FF            +9.3 ps         +9.1 ps
Loop setup at SS, loop report   +84.1 ps        +88.2 ps
Loop hold at FF, loop report    +51.1 ps        +56.0 ps
Macro clock pins after the      +12.7 to        +26.2 to
register mean, SS               +51.7 ps        +37.5 ps
Coverage, lines and branches    99.8%, 98.9%    99.8%, 98.9%
Mutants, all and control        28/30, 18/20    28/30, 18/20
Workload power, TT (estimate)   66.27 mW        44.81 mW
Static drop, VDD (estimate)     0.53%           0.35%
SLVT share                      15.4%           13.9%
Starting utilization            63.01%          63.37%
Cells synthesized, placed       39,030, 43,088  39,531, 42,991
==============================  ==============  ==============

The project's own checks of release 1.3 pass: every macro clock pulse of
the workload on the final netlist answers a masked request and every
request gets its pulse (``make 1250lp-macro-clocks``), scan shift moves all
32 chains with no macro clock pulse or SRAM access while ``scan_en`` is
high (``make 1250lp-scan-shift``), and the macro read, input and gate
enable paths keep +107.7 ps or more at SS and +176.0 ps or more of hold at
FF (``make 1250lp-macro-timing``). A copy with one gate's enable tied high,
and one with a chip enable taken past ``scan_en``, each fail those checks.

Hand-off
~~~~~~~~

``make 1250lp-handoff`` writes ``build/tellurite_det_1250lp/handoff/`` with
the same files and checks as release 1.2's hand-off: GDS, LEF, Liberty and
SPEF at SS and FF, the final netlist with its scan chains, the plain
constraints of both modes at both corners with ``clk`` at 800 ps, the pin
order table, the loop report at 800 ps, the integration notes (whose
section on the grade at reduced power gives what differs for the SoC), the
port slacks and ``summary.rst``. ``views/release-1.3`` holds the text views.
The files of the clean build of run 30 have these sha256:

============================  ==================================================================
File                          sha256
============================  ==================================================================
``final.def``                 ``e666aee81899424db5181645cd92987279b2ffab3ec79b61a1cbb7248f05c40d``
``tellurite_det.v``           ``757180d906774f7f77a15bb66e050fcbc1906867e506dc6e72cebd4262cfaa74``
``tellurite_det_SS.spef``     ``60ab5961064bfc84a3b4d740ca493b30a360518199c297230cc66c04675d5d0f``
``tellurite_det_FF.spef``     ``d5bddde6aba9aa39630fae83d724dd245b9abfded9c8e32faa3e218cfc798d10``
``tellurite_det.gds``         ``9aa2a554e374aca12b26c5d98839224a047eced1e66a9ea64236f2d0467ec585``
============================  ==================================================================

The GDS records its write time, so its hash differs from one build to the
next. ``make 1250lp-handoff-faults`` saw each of its 15 faults fail the
hand-off checks on a damaged copy of that folder.

Building
~~~~~~~~

``make 1250lp-route`` builds the patched copy and the layout into
``build/tellurite_det_1250lp/``, ``make 1250lp-handoff`` writes and checks
the hand-off folder, and ``make 1250lp-signoff`` runs the own checks, the
views, the hand-off and the whole sign-off. ``make signoff`` does all six
releases.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.2, and:

* Every power figure is an estimate on the SRAMs' typical-only models,
  which charge an idle clock edge like an access.
* The SRAM models' own check for unknown controls arms only after a clock
  edge with ``ce_in`` low, which a gated macro clock never gives. The macro
  clock check counts unknown controls at every pulse in its place.
* The four-state reset run on the final netlist finds ``scan_out`` unknown
  after reset in 321 of 439 checks, as on release 1.2; every other output is
  known.
* The ``rtl`` check leaves 1,437 of 22,237 compare points to its random
  cycles; ``make 1250lp-equiv`` proves both netlists in full.
* The DRC deck has run on 101 of the die's 160 windows over five draws,
  with no violation; 59 were never drawn, 30 of them with logic cells
  (run 30).

Release 1.2, the 1.25 GHz grade
-------------------------------

Release 1.2 is release 1.1's function on a 1.25 GHz main clock (800 ps at
SS), for drives that read at 2.5 Gb/s over both tracks. It is a new layout
of release 1.1's patched copy, in release 1.0's die and with release 1.0's
pins in the same shapes, places and order, so it drops into the place of
either earlier release. It is built from commit ``343d03e``, and its layout
is the final DEF with sha256 ``523e2bbbaddeb5d4``. A clean checkout of that
commit gives SIGNOFF PASS with ``make signoff``, and the same build passes
the sign-off's release bars (run 28).

Changes
~~~~~~~

* ``clk`` is 800 ps at SS, with the same uncertainty and OCV. The stream and
  AHB-Lite budgets outside the block are unchanged, and the scan outputs
  keep half the period (400 ps) in the functional mode.
* The RTL, registers, function and cycle behaviour are release 1.1's: one
  joint symbol a cycle and 840 cycles from acceptance to LLR. ID reads 0x02,
  and LLR_SCALE is at 0x1010.
* The layout is new: synthesis at 800 ps, the reorder banks over the
  ``out_*`` pins facing each other, the survivor banks against the north
  edge, and its own clock tree, timing repair and threshold mix.
* The Liberty models, netlist, SPEF and GDS are new; the LEF's pins and
  outline equal release 1.0's.

Sign-off
~~~~~~~~

A clean checkout of ``343d03e`` beside the locked limits and testbench,
built with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 61 min 44 s,
gave (run 28):

.. code-block:: text

   SIGNOFF PASS tellurite_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN tellurite_det_eco11 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record
   SIGNOFF PASS tellurite_det_1250: 31 passed; not applicable: antenna, levels, record

The recorded figures did not move. On the same build, ``signoff run
signoff/tellurite_det_1250.toml --release`` passed 32 checks, ``lock``,
``frozen``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``faults``
and ``record`` (17 of 17 figures) among them, and gave SIGNOFF PASS.
CI passes on a fresh clone of ``a4d7fd6``, which adds only documents,
records and a tools note to ``343d03e``, beside the lock: 16 of 16 steps in
23 min 7 s.

How it got here
~~~~~~~~~~~~~~~

The floorplan was designed again for 800 ps (runs 21 to 25). On release
1.0's floorplan the grade met setup by only 17.1 ps, on a half-cycle path
into a weight bank's falling-edge clock gate. The reorder banks now stand
over the ``out_*`` pins and the survivor banks against the north edge, so
that the ACS settles compact south of them; setup rose to +59.1 ps and SLVT
fell to 15.4%. The layout was first signed off in run 26 from ``610d41c``
with every layout check passing, but the testbench locked at the time could
not run its copy test at 0.8 ns and left a junk offer standing in its gaps
test, so the bench, coverage, mutant and gate simulation items stayed open.
The bench was corrected with every check kept (run 27), the corrected bench
was locked, and run 28 signed the unchanged layout off on it.

==============================  ==============  ==============  ==============
Figure                          Release 1.0     Release 1.1     Release 1.2
==============================  ==============  ==============  ==============
Main clock at SS                900 ps          900 ps          800 ps
Setup, func, SS                 +75.6 ps        +75.6 ps        +59.1 ps
Hold, both modes, FF            +9.8 ps         +9.9 ps         +9.3 ps
Loop setup at SS, loop report   +140.9 ps       \-              +84.1 ps
Coverage, lines and branches    99.8%, 98.8%    99.8%, 98.9%    99.8%, 98.9%
Mutants, all and control        28/30, 18/20    28/30, 18/20    28/30, 18/20
Workload power, TT (estimate)   57.90 mW        57.99 mW        66.27 mW
Static drop, VDD (estimate)     0.47%           0.47%           0.53%
SLVT share                      8.6%            9.3%            15.4%
Starting utilization            62.15%          \-              63.01%
Cells placed                    41,449          42,008          43,088
==============================  ==============  ==============  ==============

The figures are those of the clean build of run 28, which equal runs 18,
20 and 26 on the same layouts.

Hand-off
~~~~~~~~

``make 1250-handoff`` writes ``build/tellurite_det_1250/handoff/`` from the
final layout and checks it as release 1.0's hand-off is checked:

========================  ====================================================
Item                      Files
========================  ====================================================
Layout and abstract       ``tellurite_det.gds``, ``tellurite_det.lef``
Timing models             ``tellurite_det_SS.lib``, ``tellurite_det_FF.lib``
Netlist                   ``tellurite_det.v``, with the scan chains
Parasitics                ``tellurite_det_SS.spef``, ``tellurite_det_FF.spef``
Constraints               Functional mode with ``clk`` at 800 ps and shift
                          mode, at SS and FF, four files that source nothing
Pins and scan             ``tellurite_det_pins.txt``, ``scan_chains.txt``
Reports                   ``loop_report.rst`` (at 800 ps), ``port_slacks.txt``,
                          ``summary.rst``
Documents                 ``integration.rst``, whose section on the grade
                          gives what differs for the SoC
========================  ====================================================

``summary.rst`` gives each file's hash, the final DEF's hash, and the
targets that rebuild them: ``make 1250-route`` for the final DEF and
``make 1250-gds`` for the GDS. ``views/release-1.2`` in the checkout holds
the text views (LEF, Liberty at SS and FF, the four constraint files and the
pin order table), which the sign-off's ``rebuilt`` check finds equal to those
that ``make 1250-views`` builds. The GDS, netlist and SPEF are not
committed. Those of the clean build of run 28 have these sha256:

============================  ==================================================================
File                          sha256
============================  ==================================================================
``final.def``                 ``523e2bbbaddeb5d4fd41037327f6e2b1e276327034fa38529dc042421027b142``
``tellurite_det.v``           ``b88d29e69c0c5e72c59f9aa788e84ab55d38be8cc22baf1449d918613d7bc3da``
``tellurite_det_SS.spef``     ``ca004ef5b1b6784cd05d0cb22f658f56b1b56336a0fe2dba85c64afcd512e8c1``
``tellurite_det_FF.spef``     ``5b7c03e8d121f2f9bba345fe0c5db3a1344d206117feff99e0bc9ee94b2d61a7``
``tellurite_det.gds``         ``5ad10d242bbfa5a65693c540a86e562e5b840f891ae1427ae130f56362099205``
============================  ==================================================================

The GDS records its write time, so its hash differs from one build to the
next. The DEF, netlist and SPEF equal those of run 26.

Building
~~~~~~~~

``make 1250-route`` synthesizes the patched copy at 800 ps and builds the
layout into ``build/tellurite_det_1250/``, ``make 1250-handoff`` writes and
checks the hand-off folder, and ``make 1250-signoff`` runs the own checks,
the views, the hand-off and the whole sign-off. ``make signoff`` does all
three releases. Add ``SIGNOFF_FLAGS=--release`` for the release bars, or
run ``signoff run signoff/tellurite_det_1250.toml --release`` on the build.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.1 but its scan-shift and ``equiv`` items, and:

* In the functional mode, ``scan_out`` is the last scan register of each
  chain, and the four-state reset run on the final netlist finds it unknown
  after reset in 321 of 439 checks; every other output is known (listed as
  ``reset_x_netlist_scan_out``). Leave ``scan_out`` unused outside scan.
* The ``rtl`` check leaves 1,435 of 22,229 compare points, the sums of both
  network layers, to its random cycles (``rtl_full_proof``); ``make
  1250-equiv`` proves both netlists equal to the RTL in full.
* The control unit's state registers and state clock gate sit beside the
  register crossing, 30 um west of the ``in_*`` pins, as in release 1.0.
  The stream paths into its gate enables keep +126.3 ps (run 25).
* The DRC deck has run on 117 of the die's 160 windows over nine draws; 43,
  14 of them with logic cells, were never drawn (run 26).
* The two simulators evaluate a call's arguments in opposite orders, so the
  gaps and ahb runs get different stimulus on each (run 27).

Release 1.1 (not signed off, one check open)
--------------------------------------------

Release 1.1 adds an LLR scale for the LDPC decoder and keeps the SRAMs idle
in scan shift. It is a functional ECO on release 1.0's routed layout, so
placement, pins, outline and clock tree stay those of release 1.0, and its
sources are release 1.0's with the patches in ``eco/``. It is built from
commit ``1703d20``.

Changes
~~~~~~~

* LLR_SCALE (0x1010, bits 2:0, reset 0) scales every output LLR magnitude
  *m* to ``floor((m * (8 - S) + 4) / 8)``, with the S sampled when a sector's
  first symbol is accepted and carried with the sector. With S = 0 the output
  is release 1.0's. Hard decisions, framing and the 840-cycle latency do not
  change.
* ID reads version 0x02.
* Every macro's chip enable and write enable are held inactive while
  ``scan_en`` is high, so scan shift no longer reads or writes the SRAMs.
* Every SRAM model flags unknown controls, and the scan-shift run fails on
  any error line and on any SRAM access while ``scan_en`` is high.

Status
~~~~~~

A clean checkout of ``1703d20``, built with ``make signoff THREADS=8``,
gives SIGNOFF PASS for release 1.0 and SIGNOFF OPEN for release 1.1
(run 20): 31 checks pass and ``equiv`` is open. The figures were recorded
by a clean build of ``e25f6ec``; the commits between the two add that
record, the loop reports, the picture target and documents, and change CI's
step list. That
check compares the ECO's netlist with the patched copy's new synthesis and
leaves 209 registers of the hidden layer's adders undecided, because the new
synthesis builds those adders otherwise than the release 1.0 netlist that
the ECO keeps. It is listed as a tool limit, and ``make eco11-equiv`` proves
the same comparison and stands in. The release bars fail on the open item.

The ECO added 731 cells (goal at most 1,000), removed 172 that the change
left without loads, and moved or resized none. The ``frozen`` check finds
pins, pin order, outline, placement and clock tree unchanged but for the
listed cells. The 54 new flip-flops are on chains 0 to 30, and the loop
cone of ``u_acs.pm_q*`` keeps its cells and places.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Setup, func, SS                 +75.6 ps        +75.6 ps
Hold, both modes, FF            +9.8 ps         +9.9 ps
Workload power, TT (estimate)   57.90 mW        57.99 mW
SLVT share                      8.6%            9.3%
Cells placed                    41,449          42,008
Cells added, removed            \-              731, 172
Cells moved, resized            \-              0, 0
Nets routed again               \-              1,515
Loop report, SS and FF          PASS            PASS
==============================  ==============  ==============

Hand-off
~~~~~~~~

``views/release-1.1`` holds the text views: ``tellurite_det.lef``, Liberty
at SS and FF, the plain constraints of both modes at both corners and the
pin order table. The sign-off's ``rebuilt`` check finds them equal to those
that ``make eco11-views`` builds. The GDS, netlist and SPEF are not
committed. Those of the clean build of run 20 have these sha256:

============================  ==================================================================
File                          sha256
============================  ==================================================================
``final.def``                 ``e902f9510b210868042a1f6b2f2d6ada1365bb48ad17688e9e7d27ca9907c9fb``
``tellurite_det.v``           ``2615d43e775dcd25fd4e41fe77c86785e935a633c58f71d5b7d0b2e10b2212fd``
``tellurite_det_SS.spef``     ``cd3e6d1cc8b2098e093c571c018d2d02af30e3aba05cb495ea976b4ab4a6d41b``
``tellurite_det_FF.spef``     ``da6392389a3a722817e48e0155e513b46dd95d7db6de60c22226816ae1ea0832``
``tellurite_det.gds``         ``31080bc13b6e69c78b820c1abf7502a53f743ae1eacade9598388ca37db32b60``
============================  ==================================================================

The GDS records its write time in its library and cell headers, so its
hash differs from one build to the next. Two builds of run 20 differed in
those date fields alone (1,542 bytes), and the DEF, netlist and SPEF were
equal.

Building
~~~~~~~~

``make eco11-src`` writes the patched copy, ``make eco11-synth`` synthesizes
it, and ``make eco11`` runs the ECO on ``build/tellurite_det/final.odb``,
which make rebuilds from release 1.0's files. ``make eco11-function`` runs
the function checks on the copy, and ``make eco11-signoff`` the own checks,
the views and the whole sign-off of the ECO's layout. ``make signoff`` does
both releases.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0, and:

* The sign-off's ``equiv`` check is open, as above.
* Capture cycles (``scan_en`` low) can still access the SRAMs, so the weight
  store must be reloaded after scan in both releases.
* Release 1.0 misses the SRAM watch of the scan-shift run (3,336 accesses on
  eight macros, listed as ``scan_shift_sram``). Release 1.1 fixes it in the
  RTL, and the ECO's own scan-shift run sees no SRAM access (run 20).
* The DRC draws on release 1.1's layout cover 122 of the 160 windows. The
  other 38, four of them with logic cells, were never drawn in seventeen
  draws and have not been checked by the deck (run 20).

Release 1.0
-----------

Release 1.0 is the first hand-off of ``tellurite_det``, the neural-network
joint detector of the two-track read channel, as a flat hard macro on ASAP7
closed at 900 ps at SS. It is built from commit ``9d1ae00``, and its layout
is the final DEF with sha256 ``93d29b3a33a5889c``. A clean checkout of that
commit gives SIGNOFF PASS with ``make signoff``, and the same layout passes
the sign-off's release bars (run 18).

Contents
~~~~~~~~

``make handoff`` writes the hand-off folder, ``build/tellurite_det/handoff/``.
The integration notes describe each file and how it was made.

========================  ====================================================
Item                      Files
========================  ====================================================
Layout and abstract       ``tellurite_det.gds``, ``tellurite_det.lef``
Timing models             ``tellurite_det_SS.lib``, ``tellurite_det_FF.lib``
Netlist                   ``tellurite_det.v``, with the scan chains
Parasitics                ``tellurite_det_SS.spef``, ``tellurite_det_FF.spef``
Constraints               Functional and shift mode at SS and FF, four files
                          that source nothing
Pins and scan             ``tellurite_det_pins.txt``, ``scan_chains.txt``
Reports                   ``loop_report.rst``, ``port_slacks.txt``,
                          ``summary.rst``
Documents                 Specification, interface, integration notes
========================  ====================================================

Figures
~~~~~~~

The figures of the released layout come from the whole sign-off of run 18,
its ``summary.rst`` and its loop report.

====================================  ========================================
Figure                                Value
====================================  ========================================
Worst setup slack, func, SS           +75.6 ps
Worst hold slack, FF, both modes      +9.8 ps
Path metric loop setup slack, SS      +140.9 ps (loop report)
Static drop, worst rail               0.47% (``VDD``), estimate
Power on the workload, TT             57.90 mW, estimate
``clk`` insertion at SS and FF        220.0 ps and 133.6 ps (mean)
Die                                   159.840 x 99.900 um, 1.6:1
====================================  ========================================

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAMs are the kit's fakeram macros, with a typical timing view only and
  no layout. Every figure through them (their paths, power and drop) is an
  estimate, the GDS holds them as empty cells, and DRC and LVS treat them as
  black boxes.
* ASAP7 has no LVS device deck, so the LVS check traces the metal to the
  cells' pins and extracts no device.
* The static drop is fed over every M9 pin shape of the grid, since the SoC's
  bump plan is not known. A feed over fewer points raises the block's share of
  the 2% budget.
* The kit has one set of extraction rules, so the SS and FF parasitics carry
  the same resistance and capacitance.
* The hand-off constraints give an output path no clock reconvergence credit
  against the reference register of the port budgets, so their output slacks
  read lower than the project's own, by up to 18.4 ps at SS in run 18.
* The loop report's slack is OpenROAD's, not the sign-off timer's.

Pending
~~~~~~~

* The rtl check of the sign-off leaves 1,382 of 22,067 compare points, the
  product sums of both network layers, to its random runs, since its solver
  stops before it decides them. ``make equiv`` proves the final and the
  synthesized netlists equal to the RTL in full and stands in. The pending
  list names it ``rtl_full_proof``.
* The DRC deck has run on 106 of the die's 160 windows over five draws, not on
  all of them.
* Four mutants survive the mutant check (28 of 30 and 18 of 20 caught). That
  none of them can be seen at the ports is reasoned from the RTL, not
  proved.

Rebuilding
~~~~~~~~~~

From a clean checkout, ``make signoff THREADS=4`` builds every stage to GDS,
runs the project's own checks, writes and checks the hand-off folder, and
then runs the whole sign-off. The steps can be run alone:

=========================  ===================================================
Command                    Result
=========================  ===================================================
``make route``             Synthesis and layout to the final DEF, SPEF and GDS
``make route-reports``     Clock, SLVT, clock-gate and utilization reports
``make loop-report``       ``doc/loop_report.rst`` from the routed layout
``make handoff``           The hand-off folder, its port slack comparison,
                           summary and checks
``make handoff-faults``    The hand-off checks on a damaged copy of the folder
``make signoff``           All of the above, then the whole sign-off
=========================  ===================================================
