Runs
====

One row for each run that reached a stage. Slack is at SS in the functional
mode unless the row says otherwise. Hold slack is sign-off's, at FF in both
modes, except in run 04, where it is the shift mode at SS. From run 03 on,
cells are the logic cells of the routed layout, without fillers and taps.
Runs 11 to 13 ran the sign-off's slack group (and power) on their own
layouts, not the whole sign-off. Run 14 gives the loop's own slack, and
runs 14 and 15 read the layout of run 09. Run 19's figures are the ECO
flow's own timer, not the sign-off's. Runs 19 and 20 are release 1.1's ECO
on release 1.0's layout. Runs 21 to 28 are release 1.2, the 1.25 GHz grade,
at 800 ps; runs 21 to 25 ran the sign-off's slack group on their layouts,
and their overflow is the global router's after repair. Runs 29 and 30 are
release 1.3, the grade with gated macro clocks. Runs 31 to 33 are release
1.4, with spare cells, and release 1.5, its metal-only fix, whose global
routing covers the fixed nets alone; their cells include the 686 spares.
Runs 34 and 35 are release 1.6 in the 2:1 slot; its cells include the 658
spares. Run 34's second layout ran the sign-off's slack, electrical,
placement, routing, power and drop checks alone, and its fourth stopped at
the electrical check, so its slacks were not read. Run 36 rebuilt all seven
releases on a clean checkout with the testbench's stall-free length of 273
symbols; its row gives release 1.6's figures.

====  ========================  ===========  =========  ========  ========  ========  ====  ==========  ======
Run   What                      Stage        WNS (ps)   TNS (ps)  Hold WNS  Overflow  DRC   Core um2    Cells
====  ========================  ===========  =========  ========  ========  ========  ====  ==========  ======
01    Cell counts, N 3 to 7     Synthesis    \-         \-        \-        \-        \-    \-          24,154 to 37,536
02    N_HIDDEN 6                Placement    +9.8       0         \-        0         \-    14,050      33,979
02    N_HIDDEN 7                Placement    +27.6      0         \-        0         \-    14,871      37,528
03    Survivor banks abutting   Routing      \-         \-        \-        0         4     14,871      43,920
04    Survivor gap, func only   Final        met        0         -93.5     0         0     14,871      \-
05    Both modes, port buffers  Final        +99.2      0         +10.4     0         0     14,871      43,442
06    Macro clock twins         GDS          +101.1     0         +10.2     0         0     14,871      43,274
07    Whole sign-off, first     Sign-off     +86.9      0         +11.0     0         0     14,871      43,633
07    Whole sign-off, second    Sign-off     +86.9      0         +11.0     0         0     14,871      43,633
09    Vt recovery, SLVT 9.9%    Sign-off     +78.7      0         +10.9     \-        0     14,871      43,633
10    Pair sums named alike     Placement    \-         \-        \-        \-        \-    14,871      \-
11    Clock gating, 98.2%       Sign-off     +81.0      0         +10.7     0         0     14,871      44,053
12    Die at 1.6:1              Sign-off     +76.2      0         +11.7     0         0     14,865      43,305
13    Scan by clock leaf        Sign-off     +78.7      0         +10.1     0         0     14,865      41,048
14    Loop report document      Final        +113.2     \-        +59.9     \-        \-    14,871      \-
15    Hand-off folder           Final        +78.7      0         +10.9     \-        \-    14,871      43,633
16    Clean make signoff        Sign-off     +78.0      0         +9.4      0         0     14,865      40,978
17    Release bars, DRC seeds   Sign-off     +78.0      0         +9.4      \-        0     14,865      40,978
18    Release 1.0               Sign-off     +75.6      0         +9.8      0         0     14,865      41,449
19    Release 1.1 ECO           ECO route    +63.5      \-        +10.0     0         0     14,865      42,168
20    Release 1.1, clean build  Sign-off     +75.6      0         +9.9      0         0     14,865      42,008
21    1.25 GHz, 1.0 floorplan   Sign-off     +17.1      0         +9.8      30        0     14,865      42,778
22    1.25 GHz, macros moved    Sign-off     +65.0      0         +9.2      4         0     14,865      43,682
23    Control unit region       Sign-off     +41.4      0         +9.4      1         0     14,865      43,973
24    Stream gates fixed        Sign-off     -5.9       -21.5     +10.1     1         0     14,865      \-
25    1.25 GHz release layout   Sign-off     +59.1      0         +9.3      2         0     14,865      43,088
26    1.25 GHz, clean build     Sign-off     +59.1      0         +9.3      2         0     14,865      43,088
27    Bench at 0.8 ns, clean    Sign-off     +59.1      0         +9.3      2         0     14,865      43,088
28    1.2 signed off, clean     Sign-off     +59.1      0         +9.3      2         0     14,865      43,088
29    1.3 first layout          Sign-off     +71.7      0         +9.1      2         0     14,865      42,991
30    1.3 signed off, clean     Sign-off     +71.7      0         +9.1      2         0     14,865      42,991
31    1.4 spares, first layout  Sign-off     +76.9      0         +10.0     3         0     14,865      43,684
32    1.5 metal fix, first      Sign-off     +76.3      0         +10.0     \-        0     14,865      43,684
33    1.4 signed off, clean     Sign-off     +76.9      0         +10.0     3         0     14,865      43,684
33    1.5 signed off, clean     Sign-off     +76.3      0         +10.0     \-        0     14,865      43,684
34    1.6 try 1, 0.54 halos     Sign-off     +74.9      0         +9.6      0         0     13,829      44,562
34    1.6 try 2, 0.27 halos     Sign-off     +64.3      0         +9.4      0         0     13,829      44,940
34    1.6 try 3, 57 drivers     Sign-off     +41.5      0         +10.2     1         0     13,829      44,062
34    1.6 try 4, 8 drivers      Sign-off     \-         \-        \-        0         0     13,829      44,177
34    1.6 try 5, released       Sign-off     +55.7      0         +9.2      0         0     13,829      44,351
35    1.6 signed off, clean     Sign-off     +55.7      0         +9.2      0         0     13,829      44,351
36    All seven, bench 273      Sign-off     +55.7      0         +9.2      0         0     13,829      44,351
====  ========================  ===========  =========  ========  ========  ========  ====  ==========  ======
