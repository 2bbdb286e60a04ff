Run 03: first route and the survivor stack
==========================================

The first run of the new stages (clock tree, global and detailed routing,
fill and final views) on the placed design at ``N_HIDDEN`` = 7, with the
macros as the flow places them. The stages ran in a scratch folder from a
copy of ``dplace.odb``.

The clock tree and global routing went through: the flow's own timing at
global route had +20.9 ps of setup slack and +5.1 ps of hold slack, and the
global route ended with no overflow. The detailed router stopped with four
markers that it could not close:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_07290_ inst:u_survivor.g_bank\[0\].sram.ram
       bbox = (102.2320, 47.5200) - (102.2560, 47.5680) on Layer M4
   violation type: Short
       srcs: net:_07418_ net:VSS
       bbox = (116.6880, 47.5680) - (116.7130, 47.5920) on Layer M4
   [WARNING DRT-9910] 4 violations are left after 6 rounds; this layout does not close.

The extraction of the final stage then stopped on the short
(``RCX-0577 1 faults of the layout; no parasitics are kept``). Three other
router seeds left the same four markers.

Cause. The survivor banks of each column are stacked with no gap: the lower
bank spans y = 25.92 to 47.52 um and the upper one starts at 47.52 um. The
markers sit on ``rd_out[0]`` of the two upper banks, whose M4 pin lies
0.048 um above the bank's lower edge. The M4 obstruction of the lower bank
covers its whole outline, so it counts as wide metal, and the technology
LEF asks 0.072 um between wide and minimum-width metal. No wire onto that
pin can keep that spacing. The weight and reorder banks are 42.0 um tall
and stand 43.2 um apart, so their stacks keep a 1.2 um gap and route clean.

Fix. The upper survivor banks must stand one macro grid step (2.16 um)
higher, so that each column is 45.36 um tall instead of 43.2 um. The macro
stage was run again in the scratch folder with only that change, and all
later stages as they stand; runs 04 to 06 use that placement.

==========================  ===============  ===================
Figure                      Banks abutting   2.16 um gap (run 06)
==========================  ===============  ===================
Router markers              4                0
Extraction                  stopped          done
Global route overflow       0                0
==========================  ===============  ===================

``make route`` on the flow as it stands, synthesis included, gives the same
result in under two minutes: no overflow at global route (M3 the busiest at
29.3%), four markers left by the detailed router, and a final stage that
stops at the extraction.

Not done here: the macro stage of the flow itself is unchanged, so
``make route`` ends at the final stage with these four markers until the
upper survivor banks move up.
