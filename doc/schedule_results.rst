Schedule results
================

These figures come from the cycle model of the survivor and reorder schedule (``model/schedule.py``), which runs the Schedule and Output timing sections of the specification cycle by cycle. You regenerate this page with ``python3 model/schedule.py --doc``, which took 249 s on 4 threads for the run shown here.

Model settings
--------------

The pipeline offsets are parameters of the model. The run used the values below. A symbol takes its sector's next reorder position when it is accepted, the reader keeps a prefetch buffer of two words, and it reads only in a cycle in which its bank is not written. The model takes the output start rule with *R* counted at the ports, that is the cycle after the block's lowest word is written plus the read-to-output offset.

=================================================================  ======
Parameter                                                          Cycles
=================================================================  ======
``LATENCY``                                                        840
Acceptance to survivor write of a step                             16
Survivor read to reorder write                                     6
Reorder read to ``out_*``                                          4
Last read of a pass to the first symbol in the bank that it frees  2
=================================================================  ======

In every run the model checks each cycle that no reorder bank is read and written in one cycle, that no unread step is overwritten, that a survivor bank is read only by the one running pass and only after its block is complete, that a block inside a sector always finds its bank and a block-list entry free, that each step is read before it is due on ``out_*``, that the steps leave once and in order, and that every step of a sector without ``in_valid`` gaps leaves exactly ``LATENCY`` cycles after it was accepted.

Equal sectors
-------------

The sweep runs six equal sectors for every length from 1 to 1,024 and every gap from 64 to 300 idle cycles, 242,688 points in all.

======================================================  =====
Result                                                  Value
======================================================  =====
Points that stall at ``in_sos``                         0
Points with a violation                                 0
Stall-free length of equal sectors                      1
Worst latency (cycles)                                  840
Largest block-list occupancy                            7
Smallest slack of *R* against ``A + LATENCY`` (cycles)  46
======================================================  =====

Equal sectors never stall, so their stall-free length is 1. Every block but the last of a sector is decoded by the pass that starts one cycle after the next block is complete, and its *R* comes 46 cycles before ``A + LATENCY``. When a final pass follows at once and writes the bank that the reader needs, the first read slips by one cycle, so the reader uses one more cycle of that margin. The same sweep at lower latencies finds the smallest that works:

===========  =======================  ==========
``LATENCY``  Points with a violation  Violations
===========  =======================  ==========
840          0                        none
795          0                        none
794          60,672                   late_read
===========  =======================  ==========

``LATENCY`` = 840 therefore leaves 45 cycles of slack with these offsets. Deeper pipelines found at timing closure must fit in it, and you rerun the model with the new offsets to check.

Mixed sectors
-------------

A long sector followed closely by short ones does stall, because its last two blocks keep their banks until its final pass ends, and a freed bank takes a new sector's first symbol only 2 cycles after that pass's last read. The mixed sweep runs one sector of every length P from 1 to 1,024 followed by five sectors of every length n from 1 to 1,024, at a gap of 64, and repeats lengths up to 400 after P of 257 and more at the gaps 65, 80, 96, 128, 160, 200, 256, 300.

===========================================  ========================
Result                                       Value
===========================================  ========================
Points that stall                            123,740
Points with a violation                      0
Longest follower that stalls                 272
Shortest leading sector that causes a stall  355
Stall with both lengths largest              P = 513, n = 272, gap 64
Stall-free length of any mix                 273
===========================================  ========================

No run in which every sector had at least 273 symbols stalled, so 273 is the stall-free length that these runs support for any mix. As a further check, 20,000 random sequences of twelve sectors with lengths from 273 to 1,300 and gaps from 64 to 300 gave 0 stalls and 0 violations.

Directed sequences
------------------

The gap of a sector is the number of idle cycles before its ``in_sos`` symbol, and a hole is a run of cycles with ``in_valid`` low inside a sector.

=====================================================  =======================  ===========  =============  ==========
Sequence                                               Stalled sector (cycles)  Latency      Blocks listed  Violations
=====================================================  =======================  ===========  =============  ==========
513, twenty of 1, then 2, 255 and 256, gap 64          2 (143), 3 (64)          840 to 840   13             none
513, then ten of 1, gap 65                             2 (141), 3 (63)          840 to 840   11             none
36,900 then six of 548, gap 64                         none                     840 to 840   6              none
300, hole of 100, 212 more, then 512                   none                     794 to 894   4              none
255, hole of 100 at the block end, 257 more, then 512  none                     794 to 894   4              none
1,000 with holes of 1 after every 100, then 600        none                     837 to 840   5              none
700 with a hole of 2,000 in the last block, then 300   none                     692 to 2692  4              none
2,000 with holes of 300 and 700, then 2,000            none                     794 to 1494  5              none
=====================================================  =======================  ===========  =============  ==========

In the first sequence sectors 2 and 3 wait because all four survivor banks are held. The long sector's blocks wait for its two passes, and the first short sector's block waits behind them in the pass queue. Every stall in this page's runs came from a survivor bank. The block list held at most 13 blocks and caused 0 stalls. The reorder buffer takes the turnaround of the 36,900-symbol sector without a conflict, because the banks alternate by word.

With holes, a block is decoded only after the next block of its sector is complete, so its output waits for *R* and the latency exceeds ``LATENCY``. Its steps still leave one a cycle, so the steps after a hole leave fewer than ``LATENCY`` cycles after they were accepted. The sector after it is on time again, and the order holds in every run.
