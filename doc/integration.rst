Tellurite-DET integration notes
===============================

``tellurite_det`` is the joint detector of the two-track read channel, and
you place it in the read-channel SoC as one flat hard macro on ASAP7. Its
data path abuts the channel logic on its south edge, and an AHB-Lite slave on
the fabric clock gives software access to its weights and status. These notes
tell you how to place, power, clock, time and test it. The interface document
gives the ports and registers, and the specification the function.

Hand-off views
--------------

``make handoff`` writes every view into ``build/tellurite_det/handoff/`` from
the final layout. It checks the views against each other, against the DEF of
the layout and against the ports of the RTL, and it fails on any miss. The
folder's ``summary.rst`` lists each file with its size and hash, and holds the
figures that change with each layout. The figures in these notes that come
from one layout name the run that measured them.

==============================  ==============================================
File                            How it was made
==============================  ==============================================
``tellurite_det.gds``           The routed DEF with the kit's cell layouts
                                merged in by KLayout
``tellurite_det.lef``           Abstract written from the final layout: the
                                outline, the signal pins, the M9 supply
                                straps, and every layer from M1 to M9 blocked
                                over the die
``tellurite_det_SS.lib``,       Timing models of the functional mode, each
``tellurite_det_FF.lib``        written in a session that reads only its own
                                corner's libraries, on the extracted
                                parasitics, from the functional constraints
                                without their ``set_driving_cell`` lines
``tellurite_det.v``             The final netlist, with the scan chains, the
                                fill and the tap cells
``tellurite_det_SS.spef``,      Parasitics extracted from the final layout
``tellurite_det_FF.spef``       with the kit's rules, one file for each corner
``tellurite_det_func_SS.sdc``   Constraints of the functional and the shift
and three more                  mode at each corner, in plain SDC
``tellurite_det_pins.txt``      Pin order table, written from the final layout
``scan_chains.txt``             The registers of each scan chain in shift
                                order, followed in the final layout
``loop_report.rst``             Path metric loop report
``port_slacks.txt``             Port slacks of the hand-off constraints
                                against the project's own
``summary.rst``                 Files, outline, supply straps, clock
                                insertion, port slacks and sign-off figures of
                                the layout
==============================  ==============================================

For release 1.1, ``make eco11-views`` writes the same views from the ECO's
layout into ``build/eco11/views/``, and ``views/release-1.1`` in the
checkout holds its text views (the LEF, both Liberty files, the four
constraint files and the pin order table). Release 1.1 keeps release 1.0's
ports, pins, outline and clock tree, so its LEF equals release 1.0's in
everything but its header line, and its pin order table is the same file
(run 20). The timing models, netlist and parasitics differ, and so do the
port delays of the plain constraints, by at most 1.0 ps, since
they count from the clock arrival of a register that is picked again on each
layout.

The SRAM macros inside the block are the kit's fakeram views. They have a
typical timing view only and no layout, so the GDS places each of them as an
empty cell, which you replace with the SRAM's own layout. Every figure that
passes through them is an estimate: their own arcs in the timing models, the
slack of any path through them (``port_slacks.txt`` marks such a path with a
star), their power, and the static drop.

The kit has a single set of extraction rules. The SS file therefore carries
the same resistance and capacitance as the FF file, apart from values that
differ in their last digits, and the corners differ in the libraries only.

Timing the block
~~~~~~~~~~~~~~~~

At the top level you time the block by its Liberty model of the corner, or
flat with the netlist, the SPEF and the constraints of that corner. The
netlist's fill and tap cells have no timing view, so a timer links them as
empty boxes and warns about each of their masters.

The hand-off constraints stand alone and source nothing. The project's
constraints place the port budgets at the mean clock arrival at the
registers, through a helper of the sign-off tools that picks the register
nearest the mean in the timing session. The hand-off files carry that
register's arrival at their corner as a number in every input and output
delay, so they differ between SS and FF. Read without the helper, they give
the same port slacks as the project's constraints, except that an output
path loses the clock reconvergence credit that it gets against the reference
register. Such a path reads lower by the part of the clock tree that its
register shares with the reference, by up to 18.4 ps at SS in run 18.
``port_slacks.txt`` shows both readings for every port group, mode and
corner. Inputs differ by less than 0.01 ps.

The add-compare-select loop closes in one ``clk`` cycle, from the path metric
registers ``u_acs.pm_q*`` back to themselves, and no exception or constant of
either mode applies to it. ``loop_report.rst`` shows this and gives the
loop's worst paths. Keep your own exceptions off these registers.

Outline and pin order
---------------------

The die is 159.840 x 99.900 um (15,968.0 um2), a rectangle of 1.6:1 with
its long side south, frozen from the starting utilization of 62% (run 12).
The core lies 2.16 um inside it on every side. Signals use M2 to M7, and M8 and M9
carry the power grid only.

Every stream pin and every AHB-Lite pin is on the south edge, on M5, west to
east: ``ahb_*``, ``in_*``, ``out_*``. The channel logic abuts there. The
clocks, resets, test controls and scan pins are on the west edge, on M4,
south to north: ``hresetn``, ``hclk`` and chain 31 next to the AHB slave,
then ``test_mode``, ``rst_n``, ``clk`` and ``scan_en``, then chains 0 to 30
with each chain's input beside its output. The order does not change after
RTL freeze, and a new layout moves the pins only if its outline changes.

``tellurite_det_pins.txt`` gives every signal pin in the order of the south
edge, west to east, then of the west edge, south to north. Lines that start
with ``#`` are comments, and the last of them names the columns:

=============  ================================================================
Column         Meaning
=============  ================================================================
``index``      Place in the order, from 1
``pin``        Port bit, as in the netlist
``direction``  ``input`` or ``output``
``group``      Group of the pin order: ``ahb``, ``in`` and ``out`` on the south
               edge, ``fabric``, ``control`` and ``scan`` on the west edge
``side``       Die edge that the pin shape touches
``layer``      Metal of the pin shape
``x``, ``y``   Centre of the pin shape in um, from the die's south-west corner
``width``,     Size of the pin shape in um
``height``
=============  ================================================================

Supply pins and the static drop
-------------------------------

``VDD`` and ``VSS`` are the block's M9 straps. They run south to north over
the core, 1.6 um wide, with the two nets alternating, each net at a pitch of
5.4 um (``summary.rst`` gives their count and extent). The abstract blocks
M9 over the whole die apart from the straps, so your grid cannot reach them
on M9 from the side. Join every strap from above, through V9 from the Pad
layer or with your bumps on the straps.

The block's static drop budget is 2% of the supply per rail, with the macro
powers of the sign-off limits (3 mW for each survivor bank, 1.5 mW for each
reorder bank, 1 mW for each weight bank). The block's sign-off feeds its grid
over every M9 pin shape, because the SoC's bump plan is not known, so its
own drop is the drop from the straps down to the cells. Your grid's drop from
the bumps to the straps adds to it, and the two together must stay within
2%:

==========================================  ===============  ===============
Share                                       ``VDD``          ``VSS``
==========================================  ===============  ===============
Block, from the M9 straps to the cells      0.47% (3.27 mV)  0.39% (2.76 mV)
Your grid, from the bumps to the M9 straps  At most 1.53%    At most 1.61%
==========================================  ===============  ===============

The block's figures are the sign-off's static drop on the layout of run 18,
with the workload power at TT and the macro powers above, as a share of the
0.7 V supply. The worst point of both rails lies at the survivor bank
``u_survivor.g_bank[3]``, so these figures rest on the SRAMs' assumed power
and are estimates. ``summary.rst`` shows the drop of the layout in hand when
a sign-off run of it is present. A grid that feeds fewer points than every
strap raises the block's own share, so run your bump plan through the
block's drop check before you take the rest of the budget.

Clocks
------

================  ===========  ==============================================
Clock             Period       Notes
================  ===========  ==============================================
``clk``           900 ps       Data path, weights, SRAMs. Setup uncertainty
                               27 ps, hold 8 ps
``hclk``          2.5 ns       AHB-Lite slave, asynchronous to ``clk``.
                               Uncertainty 75 ps
Both, shift mode  10 ns        Scan shift
================  ===========  ==============================================

Every crossing between ``clk`` and ``hclk`` is inside the block, with
two-stage synchronizers, so the SoC does not need to relate the two clocks.

Each clock has its own tree inside the block. Balance your tree so that the
block's clock pin is reached earlier than your neighbouring registers by the
block's mean insertion delay, because the port budgets assume that the
neighbour's registers are clocked at the mean arrival of the block's own.
The Liberty models already hold the insertion in their arcs. The clock report
of the layout gives the insertion at the block's registers, and
``summary.rst`` repeats it. On the layout of run 18, in the functional mode:

========  ======  ==============  =========  =========
Clock     Corner  Insertion (ps)  Mean (ps)  Skew (ps)
========  ======  ==============  =========  =========
``clk``   SS      213.7 to 238.4  220.0      24.7
``clk``   FF      125.0 to 142.1  133.6      17.0
``hclk``  SS      80.7 to 83.5    82.0       2.8
``hclk``  FF      45.5 to 49.1    47.7       3.6
========  ======  ==============  =========  =========

The SRAM clock pins sit +17.7 to +33.4 ps after the register mean at SS,
and +8.6 to +16.2 ps after it at FF, the weight banks last. The shift mode has the same trees and the same
insertion.

Port budgets
------------

The block takes the part of each period that the budgets below leave it, and
assumes that your side uses no more than the rest. Each budget counts from
the mean clock arrival at the block's registers.

================================  ===========  ===============  ==============
Ports                             Clock        Outside, max     Outside, min
================================  ===========  ===============  ==============
``in_*`` inputs                   ``clk``      360 ps           0 ps
``in_ready``, ``out_*``           ``clk``      360 ps           0 ps
``ahb_*`` inputs and outputs,     ``hclk``     1,250 ps         0 ps
``hresetn``
``scan_out[0]`` to ``[30]``       ``clk``      450 ps           0 ps
``scan_out[31]``                  ``hclk``     450 ps           0 ps
Every timed port, shift mode      Its clock    2,000 ps         0 ps
================================  ===========  ===============  ==============

For an input, your launching register and wire must deliver the data within
the maximum after the clock edge, and may take no time at all, because the
block meets hold on its inputs by itself. For an output, your wire and
capturing register, with its setup, may take up to the maximum. The minimum
of 0 ps means that your wire must cover the hold time of your capturing
register.

The constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and the clock
ports with a ``BUFx4_ASAP7_75t_R``, and load every output with 5 fF and the
AHB-Lite outputs with 10 fF, so the slacks hold for neighbours within those
drives and loads. ``summary.rst`` gives the worst port slack of each group
with the hand-off constraints.

``test_mode``, ``scan_en`` and, in the functional mode, ``scan_in`` are held
by case analysis, so they have no timing budget. ``rst_n`` is asynchronous
and is bounded to one ``clk`` period into its synchronizers.

Resets
------

``rst_n`` resets the ``clk`` domain and is asynchronous. ``hresetn`` resets
the ``hclk`` domain and must be released in step with ``hclk``, as AHB-Lite
requires. Each is synchronized into both domains. Hold each reset low for at
least these lengths, with both clocks running (Interface, Resets):

===========  ==========================================
Reset        Low for at least
===========  ==========================================
``rst_n``    16 ``clk`` cycles and 6 ``hclk`` cycles
``hresetn``  6 ``hclk`` cycles and 16 ``clk`` cycles
===========  ==========================================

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
``clk`` and chain 31 on ``hclk``, both at 100 MHz, and the tester gets 2 ns of
the 10 ns period on each side. ``scan_chains.txt`` gives each chain's
registers from ``scan_in`` to ``scan_out`` with the clock edge that shifts
them. The scan flip-flops have an inverted output, so a chain of odd length
inverts its data, and the falling-edge registers of the SRAM wrappers make
their chain come out one cycle earlier than its length (Interface, Test
controls). Scan shift writes the SRAMs, so you load the weight store again
and reset both domains after a test.

The 1.25 GHz grade
------------------

Release 1.2 is a second layout of the block for a ``clk`` of 800 ps. You
place it where release 1.0 or 1.1 goes without a change to your floorplan:
the die, the pins (names, shapes, layers, places and order), the supply
straps' layer and the LEF footprint are release 1.0's, and ``make
1250-lef-pins`` compares the grade's LEF pin by pin with release 1.1's. The
function, the registers and the cycle behaviour are release 1.1's, so the
latency stays at 840 cycles and the throughput at one symbol a cycle. The
specification's section on speed grades gives the budgets at 800 ps.

``make 1250-handoff`` writes the grade's hand-off folder into
``build/tellurite_det_1250/handoff/`` from its final layout: the GDS, the
final netlist, the LEF, the Liberty models and parasitics at SS and FF, the
plain constraints of both modes at each corner with ``clk`` at 800 ps, the
pin order, the scan chains, the loop report at 800 ps, these notes, the
port slacks of the hand-off constraints against the grade's own, and
``summary.rst`` with each file's hash, the final DEF's hash and the targets
that rebuild them (``make 1250-route`` for the DEF, ``make 1250-gds`` for the
GDS). It runs the same checks on the folder as release 1.0's hand-off, and
``make 1250-handoff-faults`` shows each of them failing on a damaged copy.
``views/release-1.2`` in the checkout holds its text views.

What differs for you:

=========================  ===========================  ============================
Item                       Releases 1.0 and 1.1         Release 1.2
=========================  ===========================  ============================
``clk`` period at SS       900 ps                       800 ps
Liberty and SPEF           Of their layouts             Of the grade's own layout,
                                                        with new arcs and insertion
``clk`` insertion, mean    220.0 ps at SS, 133.6 ps     207.3 ps at SS,
                           at FF (run 18)               120.3 ps at FF (run 28)
``clk`` register skew      24.7 ps at SS, 17.0 ps at    31.7 ps at SS, 17.0 ps at
                           FF (run 18)                  FF (run 28)
SRAM clock pins after the  +17.7 to +33.4 ps at SS      +12.7 to +51.7 ps at SS
register mean              (run 18)                     (run 28)
Scan outputs, func mode    450 ps outside               400 ps outside
LLR_SCALE at 0x1010        Release 1.1 only; release    As release 1.1
                           1.0 answers ERROR
ID version                 0x01 and 0x02                0x02
Workload power, TT         57.90 and 57.99 mW           66.27 mW (estimate, run 26)
Static drop, block share   0.47% VDD, 0.39% VSS         0.53% VDD, 0.46% VSS
                                                        (estimate, run 26)
Your share of the drop     At most 1.53% and 1.61%      At most 1.47% and
                                                        1.54%
Macro powers in the drop   3.0, 1.5, 1.0 mW             3.38, 1.69, 1.13 mW
=========================  ===========================  ============================

The stream and AHB-Lite budgets outside the block are the same (360 ps and
1,250 ps), so your side of every port is unchanged, but your ``clk`` tree
must follow the grade's insertion from its Liberty model, which is about
13 ps earlier at SS than release 1.0's. The ``hclk`` tree and its budgets are
unchanged in kind, and ``summary.rst`` gives its insertion.

The power grid is fed from the same M9 straps as release 1.0's, and the
workload draws about 14% more (estimate), close to the ratio of the clocks.
Your grid therefore gets a slightly smaller share of the 2% drop limit, as
the table shows. The specification's limits scale the SRAM powers by
1.25 / 1.11 for the drop.

Release 1.2 has release 1.1's LLR_SCALE register (Interface, LLR scale).
Software written for release 1.0 leaves S at its reset value of 0, so the
LLRs leave unscaled and equal to release 1.0's. ID reads version 0x02 in
releases 1.1 and 1.2 alike, so software cannot tell the grade from release
1.1 by ID.

In the functional mode, ``scan_out`` is the last scan register of each
chain on the netlist of every release, not the constant that the RTL drives.
Several chains end on data registers that no reset clears, so the
four-state reset run on the grade's final netlist sees ``scan_out`` unknown
in 321 of its 439 checks (run 27). The reset runs of releases 1.0 and 1.1
are on the RTL alone. Leave ``scan_out`` unconnected in functional
operation, or gate it with your own test mode, and never take a functional
decision from it. Every other output of the grade is known after reset. Release 1.2 holds every SRAM's enables inactive while ``scan_en`` is
high, as release 1.1 does, so scan shift no longer writes the SRAMs.

The grade at reduced power
--------------------------

Release 1.3 is the 1.25 GHz grade with each SRAM macro clocked through a
gate of its own, for an SoC that budgets 57.9 mW to the detector. You place
it where any earlier release goes: the die, the pins and their order, the
supply straps and the LEF footprint are release 1.0's, and ``make
1250lp-lef-pins`` compares its LEF pin by pin with release 1.1's. The
function, registers, cycle behaviour and ID (version 0x02) are release
1.2's, so software cannot tell release 1.3 from 1.1 or 1.2 by ID and needs
no change.

``make 1250lp-handoff`` writes the hand-off folder into
``build/tellurite_det_1250lp/handoff/`` with the same contents and checks as
release 1.2's (GDS, final netlist, LEF, Liberty and SPEF at SS and FF, plain
constraints of both modes at each corner with ``clk`` at 800 ps, pin order,
scan chains, loop report, these notes, port slacks and ``summary.rst`` with
the hashes and the targets that rebuild each file). ``views/release-1.3``
holds its text views.

What differs for you:

=========================  ============================  ============================
Item                       Release 1.2                   Release 1.3
=========================  ============================  ============================
SRAM macro clocks          Every cycle                   Only in a cycle that reads or
                                                         writes the macro; stopped in
                                                         scan shift
Liberty and SPEF           Of the grade's layout         Of release 1.3's own layout
``clk`` insertion, mean    207.3 ps at SS, 120.3 ps at   218.0 ps at SS, 130.9 ps at
                           FF (run 28)                   FF (run 30)
``clk`` register skew      31.7 ps at SS, 17.0 ps at FF  20.5 ps at SS, 15.7 ps at FF
                                                         (run 30)
SRAM clock pins after the  +12.7 to +51.7 ps at SS       +26.2 to +37.5 ps at SS
register mean              (run 28)                      (run 30)
Workload power, TT         66.27 mW (estimate, run 28)   44.81 mW (estimate, run 30)
Static drop, block share   0.53% VDD, 0.46% VSS          0.35% VDD, 0.30% VSS
                                                         (estimate, run 30)
Your share of the drop     At most 1.47% and 1.54%       At most 1.65% and 1.70%
=========================  ============================  ============================

The ports, their budgets and the clocks' periods are release 1.2's, so your
side of every interface is unchanged. Your ``clk`` tree follows release
1.3's insertion from its Liberty model, about 11 ps later at SS than release
1.2's.

The power figure rests on the SRAMs' typical-only timing models, which
charge 1.345 pJ on every clock edge whatever the chip enable. With the
macro clocks gated, the models' own power falls from 28.0 to 7.6 mW on the
workload, and the fixed macro powers of the specification (19.16 mW) do not
change. A compiled SRAM with its chip enable low draws much less than an
access, so on silicon the gates save less than these figures show, and you
should budget from the standard cells (18.0 mW on the workload) and your
SRAM vendor's idle and access figures. The release notes give the power by
part.

In scan shift the macro clocks stop, since each gate's enable is the
macro's chip enable masked by ``scan_en``. Scan shift therefore neither
reads nor writes the SRAMs, as in releases 1.1 and 1.2, and a capture cycle
with ``scan_en`` low can still access them. ``scan_out`` in the functional
mode is unknown after reset on the netlist, as in release 1.2, so leave it
unused outside scan.

Spare cells and the scan output fix
-----------------------------------

Release 1.4 is release 1.3 with spare cells in its layout, and is the
grade's base for later fixes in metal. Release 1.5 is such a fix: it holds
every ``scan_out`` bit low outside scan shift, using spares, with the base
layers of release 1.4 unchanged. Both place where any earlier release
goes: the die, the pins and their order, the supply straps and the LEF
footprint are release 1.0's. Their function, registers, cycle behaviour and
ID (version 0x02) are release 1.3's, so software cannot tell release 1.5
from 1.4, or either from 1.3.

The 686 spares stand in 49 clusters of fourteen cells (the specification's
Spare cells section lists them): 36 on a 16 um grid over the standard-cell
area and 13 beside the port buffers, one for every sixteen pins of each
edge and port prefix (5 by the AHB pins, 2 by the ``in_*`` pins, 1 by the
``out_*`` pins, 4 by the scan pins and 1 by the clock and reset pins). They
are RVT, tied off and never switch, so they add leakage alone. Release 1.5
uses 48 of them: 16 AND2 and 16 NAND2 with their inverters.

``make spare14-handoff`` and ``make metal15-handoff`` write the hand-off
folders into ``build/tellurite_det_spare14/handoff/`` and
``build/tellurite_det_metal15/handoff/``, with the same files and checks as
release 1.3's. ``views/release-1.4`` and ``views/release-1.5`` hold their
text views.

What differs for you:

==========================  =====================  ======================  ======================
Item                        Release 1.3            Release 1.4             Release 1.5
==========================  =====================  ======================  ======================
``scan_out``, functional    Last register of each  As release 1.3          Low from the first
mode                        chain, unknown after                           cycle, reset or not
                            reset
``scan_out``, shift mode    Chain output           Chain output            Chain output, valid
                                                                           once ``scan_en`` has
                                                                           risen
Spare cells                 None                   686 in 49 clusters      638 left, 48 in use
Budget on ``scan_out``,     400 ps outside         400 ps outside          None: the output is
functional mode                                                            constant
Liberty, SPEF, netlist      Release 1.3's layout   Release 1.4's layout    Release 1.5's layout
==========================  =====================  ======================  ======================

In release 1.5 ``scan_out`` is valid only while ``scan_en`` is high. After
a capture cycle, the first bit of the unload reaches the pin once
``scan_en`` has risen through its buffer tree and the spare gate, at most
1.5 ns after the ``scan_en`` edge at SS (``make metal15-enable-timing``),
so a tester that raises ``scan_en`` one shift period before it samples the
first bit sees no change. You may now leave ``scan_out`` connected in the
functional mode, where it stays low.

The 2:1 outline
---------------

Release 1.6 is the 1.25 GHz grade laid out anew for the SoC's 2:1 slot
along the channel's data path. Its function, registers, cycle behaviour
and ID (version 0x02) are release 1.5's, every ``scan_out`` bit is low
outside shift as in release 1.5, and it holds 658 spare cells in 47
clusters, so software cannot tell release 1.6 from release 1.5. What
changes for you is the outline and the pin places.

The die is 172.800 x 86.400 um (14,929.9 um2), a rectangle of 2:1 with its
long side south, and the core lies 2.16 um inside it. Signals use M2 to M7,
and M8 and M9 carry the power grid only, with the supply pins on M9 as
before. Every pin keeps its name, direction, edge, layer and place in the
order of release 1.0, and each group keeps its share of its edge, so the
pins spread over the new edges:

=======  =====  =====  ====  ================================  ====================  ==========
Group    Edge   Layer  Pins  First and last                    Place (um)            Pitch (um)
=======  =====  =====  ====  ================================  ====================  ==========
``ahb``  South  M5     87    ``ahb_hsel``, ``ahb_hrdata[0]``   x 7.212 to 57.756     0.588
``in``   South  M5     28    ``in_valid``, ``in_prior1[0]``    x 62.796 to 86.412    0.875
``out``  South  M5     17    ``out_valid``, ``out_llr1[0]``    x 133.596 to 162.204  1.788
fabric   West   M4     4     ``hresetn``, ``scan_out[31]``     y 5.436 to 10.380     1.648
control  West   M4     4     ``test_mode``, ``scan_en``        y 12.012 to 16.956    1.648
scan     West   M4     62    ``scan_in[0]``, ``scan_out[30]``  y 18.588 to 49.788    0.511
=======  =====  =====  ====  ================================  ====================  ==========

``views/release-1.6/tellurite_det_pins.txt`` gives every pin with its
place, in the columns described above, and ``make wide16-lef-pins``
compares the LEF with release 1.5's: the same 204 pins, directions, layers
and edges, in the same order along each edge, with 202 signal pins at new
places. To take release 1.6 you therefore change:

* the block's outline and keep-out in your floorplan, and its place along
  the channel's data path;
* the ends of your wires to the block's pins, whose order is unchanged, so
  that your routes keep their sequence and only stretch or shrink along the
  edge (the south pins now spread over 172.8 um, the west pins over 86.4
  um);
* your power straps over the block, since its M9 straps stand at release
  1.0's pitch of 5.4 um from the new core edge.

Nothing else changes: the port budgets, clocks, resets, the constraints of
the hand-off and the scan procedure are those of release 1.5.
``make wide16-handoff`` writes the folder into
``build/tellurite_det_wide16/handoff/`` with the same files and checks as
release 1.5's, and ``views/release-1.6`` holds its text views.
