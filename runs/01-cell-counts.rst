Run 01: cell counts and the choice of N_HIDDEN
==============================================

Synthesis of the full RTL at every allowed network size, with the flow's
synthesis script (SS libraries of RVT, LVT and SLVT, registers kept by name,
900 ps clock), by ``make cells`` at commit ``b20dd9a``:

==========  ======  =========  ==========  =====================
N_HIDDEN    Cells   Registers  Area (um2)  Worst slack, estimate
==========  ======  =========  ==========  =====================
3           24,154  5,680      7,152       -91 ps
4           27,964  5,943      7,649       -55 ps
5           30,942  6,429      8,129       -72 ps
6           33,987  6,675      8,565       -71 ps
7           37,536  7,161      9,083       -89 ps
==========  ======  =========  ==========  =====================

The slack column is synthesis's own estimate with ideal clocks and wires by
fan-out, before any repair. Placement decides timing (run 02).

Every size lies far below the planned 82,000 cells. The plan assumed cells
of about 0.10 um2, and the measured cell area at ``N_HIDDEN`` = 7 is 5,643
um2 for 37,528 placed cells, or 0.15 um2 a cell. The network is the part
that scales: about 3,300 cells a neuron. ``N_HIDDEN`` = 7 comes nearest
82,000 and is set in the top level. Nothing was added to reach a size.

The cell limit of the sign-off (164,000, a ceiling of twice the plan) is
met by every size.

Not checked here: timing after placement, which run 02 gives for 6 and 7.
