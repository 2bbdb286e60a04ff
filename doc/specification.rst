Tellurite-DET specification
===========================

Tellurite-DET is the joint detector of a two-track (TDMR) hard-disk read
channel. Each ``clk`` cycle it accepts one joint symbol, which holds an
equalized sample from each of the two readers and a prior LLR for each track.
A two-layer network turns a window of samples into sixteen branch metrics, a
4-state add-compare-select (ACS) keeps the path metrics, and a block traceback
with soft output returns a hard decision and a 6-bit LLR for each track, in
bit order and at a fixed latency. Weights, the zone and head select and the
status are reached over an AHB-Lite slave on ``hclk``.

The block is one flat level, ``tellurite_det``, built on ASAP7 and closed at
900 ps at the SS corner. Release 1.2 is a second speed grade of the same
function, closed at 800 ps (see Speed grades). The ports and registers are specified in the
interface document, and the floorplan, clocks and power in the integration
notes. This document fixes the function bit-exactly. The reference model
(``model/detector.py``) implements it, and the RTL must match the model on
every output bit in every cycle in which ``out_valid`` is high.

Sizing parameter
----------------

``N_HIDDEN`` is the number of hidden neurons. It is a parameter of the top
level, allowed from 3 to 7. The weight-set layout in the weight store does not
depend on it, so software writes the same layout for every size and the slots
of absent neurons are ignored.

Normal operation
----------------

A sector is a run of symbols from the one with ``in_sos`` to the one with
``in_eos`` (a one-symbol sector has both). The source leaves at least 64
cycles between the ``in_eos`` symbol and the next ``in_sos`` symbol. Within a
sector, symbol *k* (from 0) carries the samples ``y0[k]`` and ``y1[k]`` and
the prior LLRs ``p0[k]`` and ``p1[k]``. The block returns, for every symbol,
the bits ``b0[k]`` and ``b1[k]`` and the LLRs ``l0[k]`` and ``l1[k]``, in the
same order, with ``out_sos`` on the first and ``out_eos`` on the last.

When the sector has no gap in ``in_valid`` between its first and last symbol,
every symbol leaves exactly ``LATENCY`` = 840 cycles after it was accepted:
a symbol whose ``in_valid`` and ``in_ready`` are sampled high at a rising
edge of ``clk`` has its result on ``out_*``, with ``out_valid`` high, at the
rising edge 840 edges later. The decoder's iteration schedule allows
1,060 cycles. The section on output timing gives the rule for sectors with
gaps.

Arithmetic
----------

All quantities are integers. ``>>`` is an arithmetic shift right (floor
division by a power of two). ``sat(x, lo, hi)`` limits *x* to the range
[*lo*, *hi*].

Sample window
~~~~~~~~~~~~~

The window for bit *k* holds five samples of each reader, centred on *k*::

    x[i]     = y0[k - 2 + i]      i = 0 .. 4
    x[5 + i] = y1[k - 2 + i]      i = 0 .. 4

A sample outside the sector (index below 0 or beyond the last symbol) reads
as zero. Samples are 6-bit two's complement (-32 to 31).

Hidden layer
~~~~~~~~~~~~

Neuron *j* (0 to ``N_HIDDEN`` - 1) has ten weights ``w[j][i]`` and a bias
``a[j]``, all 6-bit two's complement::

    acc[j] = sum(w[j][i] * x[i] for i in 0..9) + 16 * a[j]
    h[j]   = sat((acc[j] + 8) >> 4, 0, 255)

The shift rounds half up, the lower limit is the ReLU and the upper one
saturates to 8 bits unsigned. ``acc`` lies within -10,432 to 10,736, so 15
bits hold it.

Output layer
~~~~~~~~~~~~

Output *m* (0 to 15) has ``N_HIDDEN`` weights ``v[m][j]`` and a bias
``c[m]``, all 6-bit two's complement::

    z[m] = sum(v[m][j] * h[j] for j in 0..N_HIDDEN-1) + 32 * c[m]
    n[m] = sat((z[m] + 16) >> 5, 0, 255)

``z`` lies within -58,144 to 56,327 at ``N_HIDDEN`` = 7, so 17 bits hold it.

Branch patterns and states
~~~~~~~~~~~~~~~~~~~~~~~~~~

A state holds the current bit of each track: state ``s = b0 + 2 * b1``. The
branch from predecessor *p* (the bits of symbol *k* - 1) to state *s* (the
bits of symbol *k*) uses output ``m = 4 * p + s`` of the network.

Prior terms
~~~~~~~~~~~

A positive LLR favours bit 0. The prior cost of bit *b* on track *t* is::

    q(t, b) = max(0,  p_t[k])   when b = 1
    q(t, b) = max(0, -p_t[k])   when b = 0

so it lies in 0 to 32. A prior of zero (no prior) costs nothing. The branch
metric into state *s* from predecessor *p* is::

    bm[p][s] = sat(n[4p + s] + q(0, s & 1) + q(1, s >> 1), 0, 255)

The second saturation is kept on purpose: it bounds every branch metric to
0..255, which the modulo comparison below needs.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 10 bits, modulo 1,024. Before the first step of a sector all
four path metrics are zero. For step *k* and each state *s*::

    cand[p] = (pm[p] + bm[p][s]) mod 1024          p = 0 .. 3

``a`` is smaller than ``b`` when ``(a - b) mod 1024`` is 512 or more. The
survivor ``p*`` is the candidate that no other candidate is smaller than,
with ties going to the lowest *p*. The new path metric is ``cand[p*]``.
Because every branch metric lies in 0..255 and the trellis is fully
connected, the spread of the path metrics stays at most 255 and any two
candidates differ by at most 510, so the comparison is exact without
normalization.

Metric differences
~~~~~~~~~~~~~~~~~~

The competitor for track *t* into state *s* is the predecessor with track
*t*'s bit inverted, ``p* ^ (1 << t)``. Its difference is::

    d[t] = (cand[p* ^ (1 << t)] - cand[p*]) mod 1024        0 .. 510

It is stored as a 3-bit code whose levels are offset by the step number
modulo 4, ``o = k mod 4``::

    code[t]  = min(7, max(0, d[t] - o) >> 2)
    value    = 4 * code[t] + o

A code therefore stands for a value from 0 to 31, and across four steps every
value from 0 to 31 occurs, so every LLR magnitude can be reached. A
difference at or above ``28 + o`` stores code 7. Note that an exact tie
(``d = 0``) stands for ``o``, so a tied bit gets a magnitude from 0 to 3
depending on where its competitor starts.

Survivor field layout
~~~~~~~~~~~~~~~~~~~~~

Each step stores 8 bits for each state, 32 bits in all:

=========  ================================
Bits       Field of state *s*
=========  ================================
8s+1:8s    Surviving predecessor ``p*``
8s+4:8s+2  Code for track 0
8s+7:8s+5  Code for track 1
=========  ================================

Two steps fill a 64-bit survivor word: step 2*w* in bits 31:0 and step 2*w*+1
in bits 63:32 of word *w* of the block. A block is 256 steps, so it fills the
128 words of one survivor bank. The last block of a sector can be shorter,
and when its length is odd the upper half of its last word is written as zero
and never read.

Final metrics
~~~~~~~~~~~~~

After the sector's last step, with final path metrics ``pm``, the best final
state ``σ`` is the one that no other is smaller than, ties to the lowest
state. For each track *t*::

    e[t] = min(31, (pm[σ ^ (1 << t)] - pm[σ]) mod 1024)

These final differences give the last symbol of the sector its reliability.

Traceback and soft output
-------------------------

A traceback pass walks the survivors backward from a start state at its top
step ``K_hi`` down to its bottom step ``K_lo``. Steps are numbered within the
sector, and a pass can cross from one block to the block before it.

Decoded path
~~~~~~~~~~~~

``ŝ[K_hi]`` is the start state, and ``ŝ[j-1] = pred(j, ŝ[j])`` for *j* from
``K_hi`` down to ``K_lo`` + 1, where ``pred(j, s)`` is the predecessor field
of state *s* at step *j*. The hard decisions of step *j* are ``b0 = ŝ[j] & 1``
and ``b1 = ŝ[j] >> 1``.

Tracers
~~~~~~~

At every step *k* of the pass with *k* - 1 at or above ``K_lo``, and for each
track *t*, a tracer starts. Its difference ``D`` is the value of the code for
track *t* of state ``ŝ[k]`` at step *k*. Its state at step *k* - 1 is
``c[k-1] = ŝ[k-1] ^ (1 << t)``, and it follows the survivors backward,
``c[j-1] = pred(j, c[j])``. It covers the 16 steps from *k* - 1 down to
*k* - 16, or down to ``K_lo`` if that comes first.

In a pass that ends a sector (see the schedule), two more tracers start at
the top: for track *t*, ``c[K_hi] = σ ^ (1 << t)`` with ``D = e[t]``. They
cover the 16 steps from ``K_hi`` down to ``K_hi`` - 15, or down to ``K_lo``
if that comes first.

Reliability
~~~~~~~~~~~

Each step *j* of the pass starts with ``r0[j] = r1[j] = 31``. For every tracer
that covers step *j* and for each track *u* whose bit differs between
``c[j]`` and ``ŝ[j]``, ``r_u[j] = min(r_u[j], D)``. When the pass is done,
the LLR of track *u* at step *j* is ``+r_u[j]`` for bit 0 and ``-r_u[j]`` for
bit 1. It lies in -31 to 31 and is sent as 6-bit two's complement. A step with
no differing competitor keeps 31.

Only the steps that a pass decodes are written out. Tracers during the
training part of a pass change only steps that are not written, except those
that start in its last 16 steps, which reach into the decoded block.

LLR scale (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 scales every LLR on its way out, because a soft-output Viterbi
detector gives optimistic reliabilities and the LDPC decoder's schedule
expects them scaled. With the scale *S* (0 to 7) of the LLR's sector, a
magnitude *m* leaves as::

    m' = floor((m * (8 - S) + 4) / 8)

with its sign unchanged, so an LLR whose magnitude becomes 0 leaves as 0.
With *S* = 0 the output is release 1.0's. *S* is the value of the LLR_SCALE
register at the edge that accepts the sector's first symbol, and it stays
with the sector to the output (see the interface document). Hard decisions,
framing and latency do not change. Release 1.0 has no scale and sends *m*.

Schedule
--------

Blocks
~~~~~~

A sector is cut into blocks of 256 symbols from its first symbol. The last
block, block *L*, holds *r* symbols, 1 to 256. Each block is written into its
own survivor bank as its steps leave the ACS, and the four banks are taken in
turn.

Passes
~~~~~~

The traceback engine runs one pass at a time, two steps a cycle, in the order
in which the passes were requested:

=========================  ====================================================  =========================
Event                      Pass                                                  Steps written out
=========================  ====================================================  =========================
Block *b* complete, not    From state 0 at step 255 of block *b* down to         Block *b* - 1
the last, *b* ≥ 1          step 0 of block *b* - 1 (train *b*, decode *b*-1)
Block 0 complete, not the  None
last
Last block *L* complete    From ``σ`` at the sector's last step down to          Blocks *L* and *L* - 1
                           step 0 of block *L* - 1 (or of *L* if *L* = 0),
                           with the two final tracers
=========================  ====================================================  =========================

A normal pass takes 256 cycles (128 training and 128 decoding), and a final
pass takes ``ceil(r / 2)`` cycles plus 128 if *L* ≥ 1. A bank takes a new
sector from the second cycle after the last read of the pass that frees it.
A block can start in a free bank only, and the banks are taken in a fixed
rotation, so a sector's first symbol waits (``in_ready`` low at ``in_sos``)
while the next bank in the rotation is not free. Within a sector this never
happens, because the passes are never later than the blocks that need their
banks. Between sectors it happens only when a sector follows a longer one
closely: sectors of 273 symbols or more, with gaps of 64 idle cycles or
more, never wait, whatever their mix. Equal sectors of any length never
wait. These lengths come from the cycle model (Schedule results).

Reorder buffer
~~~~~~~~~~~~~~

The two reorder banks form one circular buffer of 1,024 steps. Every
accepted symbol gets the next position, and a sector's first symbol always
takes an even position, so a word (two steps) never holds steps of two
sectors. Position *n* is in word ``w = (n >> 1) mod 512``, bank ``w & 1``,
address ``w >> 1``, bits 13:0 for an even position and 27:14 for an odd one.
A step is stored as ``{l1, b1, l0, b0}`` (6, 1, 6 and 1 bits). Bits 31:28
are zero. A pass writes one word a cycle, downward, and the output reads one
word every second cycle, upward, so the two streams alternate banks and the
reader can always find a cycle in which its bank is not written.

Output timing
~~~~~~~~~~~~~

For each block, the output starts in cycle ``max(A + LATENCY, R, E)``, where
*A* is the cycle in which the block's first symbol was accepted, *R* the
first cycle in which the block's first step can be on ``out_*`` (its lowest
word written, plus the read pipeline), and *E* the cycle after the previous
block's last output. It then sends one step every cycle. In a sector without
``in_valid`` gaps, the first term always wins, so the latency is exactly
``LATENCY``. With gaps inside a sector a block can only be decoded once the
following block is complete, so its output starts later and ``out_valid``
shows gaps between blocks, but the order and values stay the same. Because a
block is sent one step a cycle, the steps that were accepted after a gap can
leave less than ``LATENCY`` cycles after their acceptance. The exact start
cycle of such a block depends on the pipeline and is not part of this
specification.

The cycle model (``model/schedule.py``) runs this schedule cycle by cycle. It
checks that no reorder bank is read and written in one cycle, that no
unread step is overwritten, that no block's output waits for *R* when its
sector has no gaps, and that no survivor bank is read by two passes at once.

Sector turnaround and weights
-----------------------------

After the ``in_eos`` symbol the window is flushed with two zero samples, the
network drains, and the selected weight set is copied from the weight store
into the weight registers: ten 128-bit rows in ten cycles. ``in_ready`` is
low from the cycle after ``in_eos`` until the copy is done, which takes about
30 cycles, well inside the 64-cycle gap. A copy also runs when the main
reset ends and on a command from the AHB slave.

A commanded copy waits until no sector is open and the network is empty,
holds ``in_ready`` low for at most 12 cycles, and always finishes once
started. A command that meets an ``in_sos`` symbol waits for the next gap,
where the sector-end copy serves it. Each sector is computed with the weight
set that was in place when its ``in_sos`` symbol was accepted.

Weight-set layout
~~~~~~~~~~~~~~~~~

Set *n* (0 to 23) occupies rows 10*n* to 10*n* + 9 of the weight store.
Row *r* of the set holds bits 128*r* + 127 to 128*r* of the set's 1,280-bit
vector. Weight number *i* occupies bits 6*i* + 5 to 6*i*:

==============  ========================================
Index *i*       Weight
==============  ========================================
11 *j* + *i'*   ``w[j][i']``, *j* = 0..6, *i'* = 0..9
11 *j* + 10     ``a[j]``
77 + 8 *m* + j  ``v[m][j]``, *m* = 0..15, *j* = 0..6
77 + 8 *m* + 7  ``c[m]``
==============  ========================================

Bits 1,279 to 1,230 are unused. Rows 240 to 255 hold no set and can be used
as scratch space.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
Each is synchronized into its own domain and into the other one. Every
control register is reset synchronously, and registers that only carry data
behind a reset valid bit have no reset. ``hresetn`` is released synchronously to
``hclk``, as AHB-Lite requires, so the AHB address-phase register uses it
directly. The reset behaviour and the minimum lengths are given in the
interface document.

Speed grades
------------

Release 1.2 is the 1.25 GHz grade, for drives that read at 2.5 Gb/s over
both tracks. It has release 1.1's function, registers and cycle behaviour:
one joint symbol a cycle and a latency of exactly 840 cycles from acceptance
to LLR. It is a new layout of the same RTL in release 1.0's die, with the
same pins in the same shapes, places and order. Only the main clock's
period and the budgets that follow from it change.

============================  ===================  ===================
Target                        1.11 GHz grade       1.25 GHz grade
============================  ===================  ===================
``clk`` period at SS          900 ps               800 ps
Setup and hold uncertainty    27 ps, 8 ps          27 ps, 8 ps
On-chip variation             5%                   5%
``hclk`` period               2.5 ns               2.5 ns
Stream ports, outside         360 ps               360 ps
Stream ports, inside          540 ps               440 ps
AHB-Lite ports, outside       1,250 ps             1,250 ps
Scan outputs in func mode     450 ps               400 ps
Crossing bounds               900 ps               800 ps
Macro powers for the drop     3.0, 1.5, 1.0 mW     3.38, 1.69, 1.13 mW
============================  ===================  ===================

The budgets of the 1.25 GHz grade are derived as follows.

* A path between two ``clk`` registers has 800 ps less the 27 ps setup
  uncertainty, so 773 ps for clock-to-output, logic and setup. The 5% OCV
  derate lengthens the data path by 5% and takes 10% of the part of the
  clock tree that launch and capture do not share. With about 220 ps of
  insertion at SS, most of it shared, that costs 40 ps of data delay on a
  path of 750 ps and a few picoseconds on the clock.
* The add-compare-select loop, from a path metric register through the
  branch metric sums, the compare and the select back to a path metric
  register, must close in one cycle with no exception. At 900 ps its worst
  path had +140.9 ps (run 18), so the same cells leave about +41 ps at
  800 ps. SLVT cells go to the loop's cone first if it needs them, and
  the ACS is kept in one compact region.
* A stream input has 800 - 360 = 440 ps inside the block, counted from the
  mean clock arrival at the block's registers, less the 27 ps uncertainty.
  ``in_valid`` and ``in_sos`` reach the enables of the symbol and state clock
  gates without a register, and a clock gate's clock pin lies ahead of the
  register mean by its place in the tree, so these paths lose that lead
  too. They had +97.6 ps at 900 ps (run 15), about -2 ps on the same cells at
  800 ps. The grade closes them by synthesis and placement at 800 ps, and a
  D-input enable on the symbol registers in place of their clock gate is the
  change held in reserve.
* A stream output has the same 440 ps from its register's clock to the pin,
  and every output is driven from a register at the pins.
* The scan outputs keep half the period in the functional mode, 400 ps.
* Every crossing between ``clk`` and ``hclk`` is bounded to one ``clk``
  period without clock latency, 800 ps.
* The SRAMs' powers are given at 1.11 GHz and scale with the clock, so the
  static drop is judged with them scaled by 1.25 / 1.11.

Macro clocks
~~~~~~~~~~~~

Release 1.3 is the 1.25 GHz grade at lower power. Its function, registers,
cycle behaviour and ID are release 1.2's. Each SRAM wrapper clocks its macro
through a clock gate of its own, whose enable is the chip enable that the
macro sees: the request, registered on the falling edge and masked by
``scan_en`` as in release 1.1. The request of cycle *n* is captured at the
falling edge in cycle *n*. The gate's latch is open in the second half of
that cycle and holds the masked request when the next rising edge comes, so
the macro gets that edge exactly when it is read or written, and its clock
pin stays low in every other cycle.

The macro gates are the only clock gates whose test enable is tied low.
Every other gate is opened by ``scan_en`` so that its registers shift. A
macro is on no chain and must stay idle in shift, where its masked enable
is low, so the macro clocks stop while ``scan_en`` is high.

By the schedule a survivor bank is read or written in about 3 of every 8
cycles, a reorder bank in about half of its cycles, and a weight bank only
during a copy (ten cycles a sector) and an AHB access. The macros' timing
models charge 1.345 pJ on every clock edge, whatever the chip enable, so
the power that the gates save is figured from models that cost an idle edge
like an access. A compiled SRAM with its chip enable low draws much less
than an access, so the saving on silicon is smaller than the models give,
and every power figure of release 1.3 is an estimate.

Spare cells
~~~~~~~~~~~

Release 1.4 is release 1.3 with spare cells placed into its layout, so that
a later fix can be made in metal alone. Its function, registers, cycle
behaviour and ID (version 0x02) are release 1.3's. Each cluster holds
fourteen RVT cells, named ``spare_<cluster>_<kind>``:

============================  =======  ==========================================
Kind                          Count    Serves
============================  =======  ==========================================
``inv_0``, ``inv_1``          2        Inversion, and with a NAND2 an AND2
``nand2_0``, ``nand2_1``      2        Any two-input function with the others
``nor2_0``, ``nor2_1``        2
``and2``, ``or2``, ``xor2``   3
``aoi22``                     1        A 2:1 mux with an inverter
``buf`` (BUFx4)               1        A strong driver for a long wire
``dff`` (DFFHQNx1)            1        One flip-flop, not a scan type
``tiehi``, ``tielo``          2        Constants for a fix
============================  =======  ==========================================

Every spare input, the flip-flop's clock and data among them, is tied to
the cluster's ``tielo`` cell, and every output is left open. No spare
switches, and the flip-flop is on no clock tree and no chain. A grid
cluster stands at each cell of a 16 um grid over the core whose centre
lies outside the macros and their halos (36), and a pin cluster beside the
port buffers of every run of about sixteen pins that share an edge and a
port prefix (13), 49 clusters and 686 cells in all. Spares stay 4 um clear
of every pin.

Scan outputs in the functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL ties ``scan_out`` low. In the layouts of releases 1.0 to 1.4 each
``scan_out`` bit is the last register of a chain, so it follows that
register in the functional mode, and several of those registers are
cleared by no reset. Release 1.5 gates each chain's end with ``scan_en``
through a spare AND2, or a spare NAND2 and inverter, in front of the cell
that drives the port. With ``scan_en`` low every ``scan_out`` bit is low
from the first cycle, reset or not, and with ``scan_en`` high the chain
shifts out as before. The first bit after a capture cycle reaches the pin
only once ``scan_en`` has risen through its buffer tree and the gate, so
``scan_out`` is valid only while ``scan_en`` is high. Software cannot tell
release 1.5 from release 1.4.

The 2:1 outline
~~~~~~~~~~~~~~~

Release 1.6 is the 1.25 GHz grade with release 1.5's behaviour at every
port, laid out anew for the SoC's 2:1 slot of at most 15,000 um2 along the
channel's data path. Its function, registers, cycle behaviour and ID
(version 0x02) are release 1.3's, so software cannot tell it from release
1.5. Every target of release 1.5 stands, and the die changes:

============================  ===========================  ===========================
Item                          Releases 1.0 to 1.5          Release 1.6
============================  ===========================  ===========================
Die                           159.840 x 99.900 um, 1.6:1   172.800 x 86.400 um, 2:1
Die area                      15,968.0 um2                 14,929.9 um2
Core                          155.520 x 95.580 um          168.480 x 82.080 um
Pins                          Release 1.0's places         Release 1.0's names, edges,
                                                           layers and order, at places
                                                           derived from the new edges
``scan_out`` outside shift    Last register of each chain  Low, as in release 1.5
                              (1.0 to 1.4), low (1.5)
Spare cells                   686 (1.4, 1.5)               658 in 47 clusters
============================  ===========================  ===========================

The die is the largest 2:1 rectangle on the site and row grid within the
slot. Each pin group keeps its share of its edge, so the south pins spread
over 172.8 um and the west pins over 86.4 um. Each ``scan_out`` bit is the
last register of its chain ANDed with ``scan_en`` by a gate that the
layout builds from library cells, as release 1.5 does from spares.
