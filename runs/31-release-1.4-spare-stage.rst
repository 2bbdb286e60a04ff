Run 31: release 1.4, the spare stage and its layout
===================================================

Release 1.3 has no spare cells, so a fix after tape-out would need new base
layers. Release 1.4 takes release 1.3's netlist and clock tree database as
they are and adds a spare stage before global routing
(``flow/spare14/spares.tcl``), then routes with release 1.3's settings.
This run is the first build of that flow in a working tree (commits
``58df45c`` to ``f76a6b5``), with THREADS=8 for every layout stage.

Spare stage
-----------

The stage cuts the core into a 10 by 6 grid of 15.6 by 15.9 um cells and
puts a cluster at each centre outside the macros, their halos and the 4 um
pin keep-outs (36 of 60). It then groups the pins by edge and port prefix
and puts a cluster beside the port buffers of each run of about sixteen
pins (13). Every other cell is set LOCKED while the detailed placer puts
the spares on free sites, and temporary blockages cover the pin keep-outs.

.. code-block:: text

   spares: 45234 cells in the clock tree database
   spares: 10 by 6 grid, 36 clusters, 24 cells on macros
   spares: 87 pins on the south edge with prefix ahb, 5 clusters
   spares: 28 pins on the south edge with prefix in, 2 clusters
   spares: 17 pins on the south edge with prefix out, 1 clusters
   spares: 5 pins on the west edge with prefix other, 1 clusters
   spares: 65 pins on the west edge with prefix scan, 4 clusters
   spares: 49 clusters, 686 cells
   max displacement            7.3 u
   spares: 0 of 45234 cells moved against the clock tree database
   spares: 0 spares in a halo or a pin keep-out, clusters listed in spares.txt

The clusters spread 0.65 to 3.55 um from their centres, the widest beside
the AHB pins, where the port buffers fill the rows. The first try found
every grid point blocked, because the supply pins' shapes cover the die,
and the stage now leaves supply pins out of the keep-outs. A second try
stopped in the placement check, which saw the locked port buffers under
the temporary keep-outs; the check now runs after they are removed.

Layout against release 1.3
--------------------------

The routing stages ran on release 1.3's settings with 0 router violations.
Figures from the sign-off of this layout in the working tree (27 checks
passed; the others failed only on files that the working tree had not yet
made) and from the project's own checks:

==========================  ==========================  ==========================
Figure                      Release 1.3 (run 30)        Release 1.4
==========================  ==========================  ==========================
Setup, func, SS             +71.7 ps                    +76.9 ps
Hold, both modes, FF        +9.1 ps                     +10.0 ps
Loop setup at SS, hold FF   +88.2 ps, +56.0 ps          +92.8 ps, +56.1 ps
SLVT share                  13.9% of 42,991 cells       16.1% of 43,684 cells
Utilization                 63.37% start, 70.3% routed  63.37% start, 70.4% routed
Workload power, TT          44.81 mW (estimate)         44.55 mW (estimate)
Static drop                 0.35% VDD, 0.30% VSS        0.35% VDD, 0.30% VSS
Router violations           0                           0
==========================  ==========================  ==========================

The spares add 58.6 um2, 0.39% of the core, but repair after global
routing placed 34 um2 less than on release 1.3, so the routed utilization
rose by 0.1 point, not the 0.5 that the plan expected. The SLVT share rose
because threshold recovery stopped earlier: after detailed routing the
worst setup slack stood at 4.2 ps, and the recovery stops a step once the
slack settles under its floor, so it swapped 7,829 SLVT cells to LVT where
release 1.3 swapped 9,118. The share stays far under the 32% limit. Power
fell by 0.26 mW with the different routing, and the spares' own leakage is
too small to show.

The port slacks by endpoint (``make spare14-port-slacks``, compared with
``scripts/port_slack_delta.py``) moved by more than the few picoseconds
that the plan expected, because global routing and its repairs run again
around the spares:

.. code-block:: text

   port slack delta: 72 endpoints in build/tellurite_det_1250lp/port_slacks/final.txt, 72 in build/tellurite_det_spare14/port_slacks/final.txt
   port slack delta: setup changes -27.0 to +30.6 ps, hold changes -13.4 to +11.4 ps, worst setup 72.0 ps, worst hold 17.3 ps
   port slack delta: PASS

The largest hold loss is on ``in_sos`` into ``u_ctrl.ready_q`` (57.9 to
44.5 ps) and the smallest hold left is ``in_sample1[0]`` (17.3 ps); every
endpoint meets both budgets. By endpoint, setup at SS and hold at FF on
the final layouts with extracted wires (ps):

.. code-block:: text

   =============  =============================================  =========  =========  ======  ========  ========  ======
   Port           Endpoint                                       Setup 1.3  Setup 1.4  Change  Hold 1.3  Hold 1.4  Change
   =============  =============================================  =========  =========  ======  ========  ========  ======
   in_eos         u_ctrl.drain_pending$_DFFE_PP_/D               150.4      123.4      -27.0   56.3      67.7      +11.4 
   in_eos         u_ctrl.ready_q$_DFF_P_/D                       147.4      178.0      +30.6   58.7      46.9      -11.8 
   in_eos         u_ctrl.sector_open$_DFFE_PP_/D                 155.7      137.9      -17.8   55.7      61.8      +6.1  
   in_eos         u_ctrl.state_gate.icg/ENA (clock gate)         107.3      123.9      +16.6   82.4      72.9      -9.5  
   in_eos         u_ctrl.sym_eos$_SDFF_PP0_/D                    185.4      181.6      -3.8    40.6      40.7      +0.1  
   in_prior0[0]   u_ctrl.sym_prior0[0]$_DFF_P_/D                 197.7      199.3      +1.6    33.1      31.6      -1.5  
   in_prior0[1]   u_ctrl.sym_prior0[1]$_DFF_P_/D                 199.9      200.2      +0.3    32.4      31.3      -1.1  
   in_prior0[2]   u_ctrl.sym_prior0[2]$_DFF_P_/D                 196.0      200.8      +4.8    34.1      31.2      -2.9  
   in_prior0[3]   u_ctrl.sym_prior0[3]$_DFF_P_/D                 196.4      198.1      +1.7    33.9      32.4      -1.5  
   in_prior0[4]   u_ctrl.sym_prior0[4]$_DFF_P_/D                 203.1      203.2      +0.1    31.3      30.3      -1.0  
   in_prior0[5]   u_ctrl.sym_prior0[5]$_DFF_P_/D                 209.7      208.8      -0.9    28.2      27.7      -0.5  
   in_prior1[0]   u_ctrl.sym_prior1[0]$_DFF_P_/D                 199.0      214.5      +15.5   32.6      24.9      -7.7  
   in_prior1[1]   u_ctrl.sym_prior1[1]$_DFF_P_/D                 200.4      213.3      +12.9   32.0      25.4      -6.6  
   in_prior1[2]   u_ctrl.sym_prior1[2]$_DFF_P_/D                 199.6      213.7      +14.1   32.3      25.2      -7.1  
   in_prior1[3]   u_ctrl.sym_prior1[3]$_DFF_P_/D                 209.9      198.9      -11.0   27.7      31.7      +4.0  
   in_prior1[4]   u_ctrl.sym_prior1[4]$_DFF_P_/D                 210.4      209.4      -1.0    27.7      27.2      -0.5  
   in_prior1[5]   u_ctrl.sym_prior1[5]$_DFF_P_/D                 198.8      198.6      -0.2    32.7      31.8      -0.9  
   in_ready       in_ready                                       133.1      129.3      -3.8    62.5      57.8      -4.7  
   in_sample0[0]  u_ctrl.sym_sample0[0]$_DFF_P_/D                195.3      180.9      -14.4   31.9      36.1      +4.2  
   in_sample0[1]  u_ctrl.sym_sample0[1]$_DFF_P_/D                203.0      202.4      -0.6    28.7      28.0      -0.7  
   in_sample0[2]  u_ctrl.sym_sample0[2]$_DFF_P_/D                200.1      199.8      -0.3    29.7      28.9      -0.8  
   in_sample0[3]  u_ctrl.sym_sample0[3]$_DFF_P_/D                201.2      200.4      -0.8    29.2      28.5      -0.7  
   in_sample0[4]  u_ctrl.sym_sample0[4]$_DFF_P_/D                201.3      200.7      -0.6    29.2      28.5      -0.7  
   in_sample0[5]  u_ctrl.sym_sample0[5]$_DFF_P_/D                202.7      202.1      -0.6    28.7      27.9      -0.8  
   in_sample1[0]  u_ctrl.sym_sample1[0]$_DFF_P_/D                201.9      232.1      +30.2   30.2      17.3      -12.9 
   in_sample1[1]  u_ctrl.sym_sample1[1]$_DFF_P_/D                201.8      200.9      -0.9    29.9      29.3      -0.6  
   in_sample1[2]  u_ctrl.sym_sample1[2]$_DFF_P_/D                198.4      198.2      -0.2    31.0      30.2      -0.8  
   in_sample1[3]  u_ctrl.sym_sample1[3]$_DFF_P_/D                203.6      202.5      -1.1    29.1      28.6      -0.5  
   in_sample1[4]  u_ctrl.sym_sample1[4]$_DFF_P_/D                200.8      201.1      +0.3    29.8      28.7      -1.1  
   in_sample1[5]  u_ctrl.sym_sample1[5]$_DFF_P_/D                201.8      201.1      -0.7    29.5      28.8      -0.7  
   in_sos         u_ctrl.boot_pending$_DFFE_PP_/D                109.1      110.9      +1.8    55.0      53.5      -1.5  
   in_sos         u_ctrl.cmd_pending$_DFF_P_/D                   98.0       100.0      +2.0    51.1      49.4      -1.7  
   in_sos         u_ctrl.copy_start$_DFF_P_/D                    142.2      143.2      +1.0    52.6      51.2      -1.4  
   in_sos         u_ctrl.copying$_DFFE_PP_/D                     100.7      102.7      +2.0    45.9      44.4      -1.5  
   in_sos         u_ctrl.drain_pending$_DFFE_PP_/D               70.3       72.0       +1.7    67.9      66.4      -1.5  
   in_sos         u_ctrl.ready_q$_DFF_P_/D                       94.8       96.3       +1.5    57.9      44.5      -13.4 
   in_sos         u_ctrl.sector_open$_DFFE_PP_/D                 123.0      106.2      -16.8   40.9      39.4      -1.5  
   in_sos         u_ctrl.sector_scale_gate.icg/ENA (clock gate)  146.8      147.3      +0.5    51.1      50.0      -1.1  
   in_sos         u_ctrl.state_gate.icg/ENA (clock gate)         78.1       95.7       +17.6   98.4      88.5      -9.9  
   in_sos         u_ctrl.sym_eos$_SDFF_PP0_/D                    152.6      149.9      -2.7    56.4      56.0      -0.4  
   in_sos         u_ctrl.sym_sos$_SDFF_PP0_/D                    142.9      141.8      -1.1    44.8      45.2      +0.4  
   in_sos         u_ctrl.sym_valid$_SDFF_PP0_/D                  202.1      202.5      +0.4    40.2      39.0      -1.2  
   in_valid       u_ctrl.boot_pending$_DFFE_PP_/D                110.6      112.5      +1.9    77.7      75.7      -2.0  
   in_valid       u_ctrl.cmd_pending$_DFF_P_/D                   99.4       101.6      +2.2    73.8      71.7      -2.1  
   in_valid       u_ctrl.copy_start$_DFF_P_/D                    143.7      144.8      +1.1    70.1      68.3      -1.8  
   in_valid       u_ctrl.copying$_DFFE_PP_/D                     102.2      104.3      +2.1    63.4      61.5      -1.9  
   in_valid       u_ctrl.drain_pending$_DFFE_PP_/D               71.8       73.6       +1.8    74.0      84.9      +10.9 
   in_valid       u_ctrl.ready_q$_DFF_P_/D                       96.3       97.9       +1.6    72.5      60.3      -12.2 
   in_valid       u_ctrl.sector_open$_DFFE_PP_/D                 124.5      107.7      -16.8   63.6      61.7      -1.9  
   in_valid       u_ctrl.sector_scale_gate.icg/ENA (clock gate)  148.3      148.9      +0.6    68.6      67.1      -1.5  
   in_valid       u_ctrl.state_gate.icg/ENA (clock gate)         73.2       90.9       +17.7   96.2      86.2      -10.0 
   in_valid       u_ctrl.sym_eos$_SDFF_PP0_/D                    154.1      151.5      -2.6    58.3      57.9      -0.4  
   in_valid       u_ctrl.sym_gate.icg/ENA (clock gate)           196.0      199.2      +3.2    35.0      32.8      -2.2  
   in_valid       u_ctrl.sym_sos$_SDFF_PP0_/D                    138.1      137.1      -1.0    63.8      63.7      -0.1  
   in_valid       u_ctrl.sym_valid$_SDFF_PP0_/D                  197.2      197.8      +0.6    41.0      39.7      -1.3  
   out_bit0       out_bit0                                       201.4      201.0      -0.4    54.0      57.0      +3.0  
   out_bit1       out_bit1                                       222.4      221.1      -1.3    46.6      49.9      +3.3  
   out_eos        out_eos                                        207.6      200.8      -6.8    52.0      57.3      +5.3  
   out_llr0[0]    out_llr0[0]                                    224.3      222.7      -1.6    45.6      49.0      +3.4  
   out_llr0[1]    out_llr0[1]                                    212.1      210.5      -1.6    48.8      52.3      +3.5  
   out_llr0[2]    out_llr0[2]                                    210.0      207.9      -2.1    49.5      53.1      +3.6  
   out_llr0[3]    out_llr0[3]                                    209.0      200.0      -9.0    51.3      55.9      +4.6  
   out_llr0[4]    out_llr0[4]                                    200.3      198.7      -1.6    53.0      56.4      +3.4  
   out_llr0[5]    out_llr0[5]                                    196.8      192.9      -3.9    54.2      58.4      +4.2  
   out_llr1[0]    out_llr1[0]                                    202.4      200.8      -1.6    54.2      57.6      +3.4  
   out_llr1[1]    out_llr1[1]                                    222.6      220.8      -1.8    46.6      50.1      +3.5  
   out_llr1[2]    out_llr1[2]                                    224.5      223.0      -1.5    45.6      49.0      +3.4  
   out_llr1[3]    out_llr1[3]                                    217.5      215.9      -1.6    47.2      50.6      +3.4  
   out_llr1[4]    out_llr1[4]                                    214.8      213.4      -1.4    48.2      51.5      +3.3  
   out_llr1[5]    out_llr1[5]                                    213.4      211.8      -1.6    48.7      52.1      +3.4  
   out_sos        out_sos                                        188.3      190.2      +1.9    59.3      61.4      +2.1  
   out_valid      out_valid                                      183.0      186.5      +3.5    60.2      62.0      +1.8  
   =============  =============================================  =========  =========  ======  ========  ========  ======


Register checks
---------------

The first gate share on this layout failed with "49 flip-flops reach no
clock port", and the scan shift run failed every chain on registers outside
the chains, as the review expected (finding 36). With the spare flip-flops
left out and counted, the project's checks pass:

.. code-block:: text

   gates: 49 spare flip-flops with CLK on a tie net left out
   gates: PASS 7108 of 7215 flip-flops (98.5%) are behind clock gates, and every ungated group is in the list
   gates: FAIL spare flip-flop spare_g00_dff has CLK on _07696_, not on a tie net   (planted copy)
   scan shift: PASS
   reset_x FAIL: 321 of 439 checks found unknown outputs   (scan_out alone, listed)
   equiv: PASS: 1 netlist(s) proved equal to the RTL at N_HIDDEN=7

The first proof of the final netlist failed its count of dropped cells,
because the 49 spare tie-high cells have no connection but stay in the
proof as constants; the equivalence script now leaves tie cells out of
that count.
