Tellurite-DET interface
=======================

This document gives everything that can be seen at the ports of
``tellurite_det``: the channel streams on ``clk``, the AHB-Lite slave and its
registers on ``hclk``, the resets and the test controls. The function behind
the streams is given in the specification.

Ports
-----

=================  ===  =====  ======  ==============================================
Port               Dir  Width  Clock   Meaning
=================  ===  =====  ======  ==============================================
``clk``            in   1              Main clock, 1.11 GHz
``rst_n``          in   1      async   Reset of the ``clk`` domain, active low
``hclk``           in   1              Fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``        in   1      hclk    Reset of the ``hclk`` domain, active low
``in_valid``       in   1      clk     Symbol offered
``in_ready``       out  1      clk     Symbol taken when both are high
``in_sos``         in   1      clk     First symbol of a sector
``in_eos``         in   1      clk     Last symbol of a sector
``in_sample0``     in   6      clk     Equalized sample of reader 0, two's complement
``in_sample1``     in   6      clk     Equalized sample of reader 1
``in_prior0``      in   6      clk     Prior LLR of track 0, zero when there is none
``in_prior1``      in   6      clk     Prior LLR of track 1
``out_valid``      out  1      clk     Decoded symbol present
``out_sos``        out  1      clk     First symbol of a sector
``out_eos``        out  1      clk     Last symbol of a sector
``out_bit0``       out  1      clk     Hard decision of track 0
``out_bit1``       out  1      clk     Hard decision of track 1
``out_llr0``       out  6      clk     LLR of track 0, two's complement, -31 to 31
``out_llr1``       out  6      clk     LLR of track 1
``ahb_hsel``       in   1      hclk    Slave select
``ahb_haddr``      in   13     hclk    Byte address
``ahb_htrans``     in   2      hclk    Transfer type
``ahb_hwrite``     in   1      hclk    Write
``ahb_hsize``      in   3      hclk    Transfer size
``ahb_hwdata``     in   32     hclk    Write data
``ahb_hready``     in   1      hclk    Previous transfer done (bus HREADY)
``ahb_hreadyout``  out  1      hclk    This slave's HREADY
``ahb_hresp``      out  1      hclk    ERROR response when high
``ahb_hrdata``     out  32     hclk    Read data
``test_mode``      in   1      static  Test mode: bypasses the reset synchronizers
``scan_en``        in   1      static  Scan shift enable: opens every clock gate but the macro gates of release 1.3
``scan_in``        in   32     clk     Scan chain inputs (chain 31 is on ``hclk``)
``scan_out``       out  32     clk     Scan chain outputs
=================  ===  =====  ======  ==============================================

Every output is driven from a register, except ``in_ready``, which is the AND
of two register outputs (in test mode the second term is ``rst_n`` itself).
When ``out_valid`` is low, every other ``out_*`` port is zero.
``ahb_hreadyout`` is high outside this slave's data phases. ``ahb_hrdata`` is
zero except in the last cycle of a read that ends with OKAY, and
``ahb_hresp`` is low except during an ERROR response.

Channel input
-------------

A symbol is accepted at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. The source may offer a symbol and take it back at
any time while ``in_ready`` is low.

``in_ready`` is low in these cases, and high otherwise:

* while the ``clk`` domain is in reset, from the first cycle of its reset;
* from the cycle after the ``in_eos`` symbol of an open sector is accepted
  until the sector-end weight copy is done (about 30 cycles). A COPY command
  that is waiting is served by this copy and adds no time;
* during the reset-end weight copy and during a commanded weight copy (at
  most 12 cycles);
* while no sector is open, when the next survivor bank is still held or the
  output has 16 blocks waiting. Both only happen when sectors shorter than the
  stall-free length follow each other closely (see the schedule results).

A source that keeps the 64-cycle gap between sectors and sends sectors no
shorter than the stall-free length (273 symbols, from the schedule results)
never sees ``in_ready`` low at ``in_sos``, unless a COPY command lands in the
gap, which can hold it low for up to 12 cycles. ``in_ready`` is never low
inside a sector.

The gap between sectors is counted in idle cycles: after the edge that takes
an ``in_eos`` symbol, at least 64 edges pass without a transfer, so the next
``in_sos`` symbol is taken at the 65th edge or later.

STATUS shows the sector and copy state as the ``clk`` side saw it when it
served the read, a few ``clk`` cycles before the read data reaches the bus.

Framing errors are handled so that the output stays in step: ``in_sos``
inside an open sector is ignored, and a symbol accepted while no sector is
open and without ``in_sos`` is dropped, its ``in_eos`` included, and starts
no turnaround.

Channel output
--------------

The output has no ready. A symbol accepted in cycle *t* of a sector with no
``in_valid`` gaps is sent in cycle *t* + 840. With gaps the symbols come
later, as the specification's output timing describes, in the same order and
with the same values. The symbols of one block (256 from the sector's start,
or the rest of the sector) are always sent in consecutive cycles, so
``out_valid`` can only drop between blocks. ``out_sos`` and ``out_eos`` mark the first and last
symbol of each sector, and a one-symbol sector has both.

``out_llr0`` and ``out_llr1`` lie in -31 to 31. A positive LLR favours bit 0.
In release 1.1 they carry the LLRs scaled by the LLR_SCALE value of their
sector (see LLR scale below).

AHB-Lite slave
--------------

The slave decodes 8 KiB: the weight store in the lower 4 KiB and the
registers above it. A transfer is taken in its address phase when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. IDLE and BUSY
transfers get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are not
used, so bursts work as sequences of single transfers.

Only accesses to the ID register and reads of the COMMAND register are served
in the ``hclk`` domain. Every other access crosses to the ``clk`` domain and
back, and the slave holds ``ahb_hreadyout`` low meanwhile. With ``hclk`` at
400 MHz and ``clk`` at 1.11 or 1.25 GHz, the wait states at any phase between
the two clocks are:

=================================  ===========  ====================
Access                             Wait states  With a copy, at most
=================================  ===========  ====================
ID read, COMMAND read              1            1
Any other register                 5 to 7       7
Weight store                       6 to 9       13
=================================  ===========  ====================

A crossing access that follows two or more idle ``hclk`` cycles takes 5 wait
states to a register and 6 or 7 to the weight store. One that follows
another crossing access more closely takes up to two more, because the
handshake of the access before must return to zero first. A weight-store
access that meets a copy waits for it, at most 11 ``clk`` cycles, which adds
at most 4 wait states. Register accesses never wait for a copy.

An ERROR response is the usual two cycles: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. A transfer gets ERROR when:

* its size is above 32 bits, or its address is not aligned to its size;
* it addresses a register that does not exist, or writes a read-only one;
* a register access is not 32 bits wide;
* it writes a zone above 11 to SELECT;
* it needs the ``clk`` domain while that domain is in reset, as the slave
  sees it (see Resets).

An ERROR transfer changes nothing, with one exception: a weight-store
write that was already handed to the ``clk`` side when ``rst_n`` fell may or
may not have been written, as a whole 64-bit word, although it ends with
ERROR.

Register map
~~~~~~~~~~~~

===========  ===========  ======  ===========================================
Offset       Name         Access  Fields
===========  ===========  ======  ===========================================
0x000-0xFFF  WEIGHTS      RW      The weight store, byte, halfword or word
0x1000       ID           RO      31:16 0x5444, 15:8 version (0x01 in release
                                  1.0, 0x02 in releases 1.1 to 1.6), 7:0 ``N_HIDDEN``
0x1004       SELECT       RW      3:0 ZONE (0 to 11), 4 HEAD; reset 0
0x1008       COMMAND      WO      0 COPY: write 1 to request a weight copy. Reads 0
0x100C       STATUS       RO      See below
0x1010       LLR_SCALE    RW      2:0 S, the LLR scale; reset 0. Releases
                                  1.1 to 1.6; release 1.0 answers ERROR here
===========  ===========  ======  ===========================================

Unlisted fields read as zero and ignore writes.

STATUS:

=====  ==================  ==================================================
Bits   Name                Meaning
=====  ==================  ==================================================
0      COPY_PENDING        A commanded copy waits for the gap
1      COPY_BUSY           A copy is running
2      SECTOR_OPEN         A sector is open at the input
12:8   SET                 The weight set in place (``2 * ZONE + HEAD``),
                           which changes when a copy ends
=====  ==================  ==================================================

Weight store
~~~~~~~~~~~~

The weight store holds 256 rows of 128 bits. Byte offset *a* reaches bits
``8 * (a mod 16) + 7`` to ``8 * (a mod 16)`` of row ``a >> 4``, little
endian. The specification gives the layout of the 24 sets. Each row is split
over the two weight banks (bits 63:0 and 127:64), which have no write mask,
so a write reads the 64-bit word, merges its bytes and writes it back. A read
returns the 32-bit word that holds the addressed bytes.

Zone and head select
~~~~~~~~~~~~~~~~~~~~

SELECT chooses the set copied into the weight registers at the next copy:
set ``2 * ZONE + HEAD``. A write changes nothing in a sector that is open.

LLR scale (releases 1.1 to 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LLR_SCALE holds the scale *S* that the specification applies to every
output LLR: a magnitude *m* leaves as ``floor((m * (8 - S) + 4) / 8)``
with its sign. Any value may be written, bits 31:3 are ignored and read as
zero, and ``rst_n`` returns S to 0 (``hresetn`` alone leaves it). A write
crosses to ``clk`` as a SELECT write does and takes effect at one rising edge
*W* of ``clk``.

Each sector uses the S that the register holds at the edge *E* that accepts
its first symbol (``in_sos``, ``in_valid`` and ``in_ready`` high), so a
write with *W* before *E* applies to that sector, and a write with *W* at
*E* or later applies from the next sector on. The sector keeps its S to the
output, however many sectors are in flight, so you can change S in any gap
or inside a sector without disturbing the sectors already taken. A COPY
command crosses in the same way: on an idle stream it starts its copy at
once, with ``in_ready`` still high at edge *W* + 1 and low from *W* + 2.

Where requests meet
-------------------

==========================================  ======================================================
Requests                                    Outcome
==========================================  ======================================================
AHB access to WEIGHTS during a copy         The copy has priority. The access waits until the copy
                                            ends, then completes. An access already reading or
                                            writing its word finishes first (two cycles).
AHB write to a row that a copy is reading   The write lands wholly before or wholly after the
                                            copy, so the copy takes either the old or the new
                                            row, never a mix of words within one 64-bit word.
                                            Which one is free: software that wants a definite set
                                            writes it before commanding the copy.
COPY command and an ``in_sos`` symbol       If ``in_sos`` is accepted in the cycle in which the
                                            command could start, the command waits and the
                                            sector-end copy at the end of that sector serves it.
COPY command while a sector is open         Waits for the gap, where the sector-end copy serves it.
Two COPY commands before a copy starts      One copy serves both.
COPY command while a copy runs              Another copy follows it, as on an idle stream.
SELECT write during a sector                Takes effect at the next copy, normally the sector-end
                                            copy of that sector.
SELECT write and a copy start               If the write reaches ``clk`` before the copy starts,
                                            the copy uses the new set, else the next copy does.
                                            The order is free to the software.
LLR_SCALE write and an ``in_sos`` symbol    A write that reaches ``clk`` at the accepting edge or
(release 1.1)                               later applies from the next sector, an earlier one to
                                            this sector.
``rst_n`` and ``hresetn`` together          Each domain resets as if its reset came alone. The
                                            outcome does not depend on their order.
==========================================  ======================================================

Resets
------

Each reset is synchronized with two register stages into its own domain and
into the other domain. Every control register is reset synchronously, and a
register that only carries data behind a reset valid bit has no reset.
``test_mode`` bypasses the synchronizers, so that a tester controls the
resets directly.

========================  ===================================================
Event                     Effect
========================  ===================================================
``rst_n`` low             From the first cycle that the ``clk`` domain is in
                          reset (two or three ``clk`` edges after ``rst_n``
                          falls), ``in_ready`` is low, and from the cycle
                          after it ``out_valid`` is low too. Every
                          symbol in flight, open sector and pending copy
                          command is dropped. The weight store keeps its
                          contents. SELECT returns to 0.
``rst_n`` seen in hclk    An access that needs ``clk``, or that waits for its
                          answer, gets ERROR. ID reads and COMMAND reads still
                          work.
``rst_n`` high            The ``clk`` domain leaves reset two or three ``clk``
                          edges after ``rst_n`` rises (at once in test mode).
                          The selected set (set 0) is then copied into the
                          weight registers, with ``in_ready`` low for at most
                          20 cycles, and then symbols are taken.
                          Accesses that start within three ``hclk`` cycles
                          after ``rst_n`` rises can still get ERROR, later ones
                          are served.
``hresetn`` low           The slave's outputs go to ``ahb_hreadyout`` high
                          with OKAY at the first ``hclk`` edge at which
                          ``hresetn`` is sampled low, and the slave is in
                          reset from then on. The ``clk`` side drops any answer that it
                          owes, but a weight-store word that it is writing is
                          finished. The channel streams go on. SELECT,
                          LLR_SCALE, a waiting COPY command and the weight
                          store are kept.
``hresetn`` high          ``hresetn`` is released in step with ``hclk``. An
                          address phase in the first ``hclk`` cycle after the
                          release is captured, and its data phase holds
                          ``ahb_hreadyout`` low until the slave's own
                          synchronized reset ends two cycles later, and is
                          then served.
========================  ===================================================

Minimum lengths, with both clocks running:

===========  =====================================  =========================================
Reset        Low for at least                       Why
===========  =====================================  =========================================
``rst_n``    16 ``clk`` cycles and 6 ``hclk``       Two synchronizer stages in each domain,
             cycles                                 one cycle to clear the synchronous
                                                    registers, and the ``hclk`` side's request
                                                    cleared before the ``clk`` side leaves reset
``hresetn``  6 ``hclk`` cycles and 16 ``clk``       The same, the other way round
             cycles
===========  =====================================  =========================================

Test controls
-------------

``test_mode`` and ``scan_en`` are held low in functional operation. In scan
shift, ``scan_en`` is high, every clock gate is open, and both clocks run at
100 MHz. Chains 0 to 30 hold ``clk`` registers and chain 31 the ``hclk``
registers. Every chain is stitched through scan flip-flops whose output is
inverted, so a chain of odd length inverts its data. The chain order, length
and polarity come from the flow with each layout (``scan_chains.txt``).

A tester changes ``scan_in`` within 2 ns after a rising edge of the chain's
clock and samples ``scan_out`` in the last 2 ns before the next one. Each of
chains 0 to 30 starts with a run of falling-edge registers (the SRAM
wrappers' input registers) and ends on a rising-edge one. The first register
of that run takes ``scan_in`` at the falling edge in the middle of the period
in which the tester changed it, so the chain comes out one cycle earlier than
its length. Chain 31 holds no falling-edge register.

In release 1.0, scan shift reads and writes the SRAMs, because their
enables come from scan registers. Release 1.1 holds every macro's chip
enable and write enable inactive while ``scan_en`` is high, so shift leaves
the SRAMs alone. Capture cycles (``scan_en`` low) can still access them, so
in both releases you reload the weight store and reset both domains after
scan before functional use.

In release 1.3 each macro's clock is gated by its masked chip enable, and
that gate is the one that ``scan_en`` does not open. The macro clocks
therefore stop while ``scan_en`` is high, and a macro gets a clock edge only
in a cycle that reads or writes it.

In releases 1.0 to 1.4 each ``scan_out`` bit is the last register of its
chain in every mode, so in the functional mode it follows that register and
can be unknown after reset. In releases 1.5 and 1.6 each bit is that
register ANDed with ``scan_en``: low while ``scan_en`` is low, from the
first cycle and with or without reset, and the chain's output while
``scan_en`` is high. After a capture cycle the first bit of the unload is
at the pin once ``scan_en`` has risen through its buffer tree and the gate
(at most 1.5 ns at SS after the ``scan_en`` edge, shift mode reports of
releases 1.5 and 1.6), well within the 10 ns shift period, so the tester's
timing is unchanged.
