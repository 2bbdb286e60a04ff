Runs
====

One row for each run that reached a stage. Slack is at SS in the functional
mode unless the row says otherwise.

====  ========================  ===========  =========  ========  ========  ========  ====  ==========  ======
Run   What                      Stage        WNS (ps)   TNS (ps)  Hold WNS  Overflow  DRC   Core um2    Cells
====  ========================  ===========  =========  ========  ========  ========  ====  ==========  ======
01    Cell counts, N 3 to 7     Synthesis    \-         \-        \-        \-        \-    \-          24,154 to 37,536
02    N_HIDDEN 6                Placement    +9.8       0         \-        0         \-    14,050      33,979
02    N_HIDDEN 7                Placement    +27.6      0         \-        0         \-    14,871      37,528
====  ========================  ===========  =========  ========  ========  ========  ====  ==========  ======
