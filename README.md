# Tellurite-DET

Tellurite-DET is the neural-network joint detector of a two-track (TDMR)
hard-disk read channel, delivered as one flat hard macro on ASAP7 with
eight SRAM macros. Each `clk` cycle it takes one joint symbol (a 6-bit
equalized sample from each of two readers and a prior LLR per track) and,
840 cycles later, returns a hard decision and a 6-bit LLR per track in bit
order. A network of `N_HIDDEN` = 7 hidden neurons forms sixteen branch
metrics, a 4-state add-compare-select keeps the path metrics, and a block
traceback with soft output gives the LLRs. An AHB-Lite slave on the 400 MHz
fabric clock loads 24 zone-and-head weight sets.

## Releases

| Release | What it is | Built from | Verdict | Release bars | Rebuild and sign off |
|---|---|---|---|---|---|
| 1.0 | 1.11 GHz (900 ps at SS), first hand-off | `9d1ae00`, final DEF `93d29b3a33a5889c` | SIGNOFF PASS, 29 checks (run 18; again in runs 28, 30, 33, 35 and 36) | pass (runs 18 and 28) | `make signoff` (all seven releases); alone, `make route handoff equiv scan-shift reset-x check-place`, then `signoff run signoff/tellurite_det.toml` |
| 1.1 | LLR_SCALE register and SRAMs idle in scan shift, an ECO on release 1.0's layout | `1703d20`, final DEF `e902f9510b210868` | SIGNOFF OPEN, 30 checks pass, `equiv` open on a tool limit (runs 28, 30, 33, 35 and 36; first in run 20) | fail on that item alone (run 28) | `make eco11-signoff` |
| 1.2 | 1.25 GHz grade (800 ps at SS) of release 1.1, in release 1.0's die and pins | `343d03e`, final DEF `523e2bbbaddeb5d4` | SIGNOFF PASS, 31 checks (run 28; again in runs 30, 33, 35 and 36) | pass, 32 checks (run 28) | `make 1250-signoff`, hand-off `make 1250-handoff` |
| 1.3 | The 1.25 GHz grade with each SRAM macro clocked only when it is read or written, within the SoC's 57.9 mW | `5b64409`, final DEF `e666aee81899424d` | SIGNOFF PASS, 31 checks (run 30; again in runs 33, 35 and 36) | pass, 32 checks (run 30) | `make 1250lp-signoff`, hand-off `make 1250lp-handoff` |
| 1.4 | Release 1.3 with 686 spare cells in 49 clusters, the grade's base for fixes in metal | `1190f05`, final DEF `9f94bdccf447c217` | SIGNOFF PASS, 31 checks (run 33; again in runs 35 and 36) | pass, 32 checks (run 33) | `make spare14-signoff`, hand-off `make spare14-handoff` |
| 1.5 | A metal-only fix of release 1.4: every `scan_out` bit low outside scan shift, from 48 spares | `1190f05`, final DEF `475e3342226aa93a` | SIGNOFF PASS, 31 checks (run 33; again in runs 35 and 36) | pass, 32 checks (run 33) | `make metal15-signoff`, hand-off `make metal15-handoff` |
| 1.6 | The 1.25 GHz grade with release 1.5's behaviour in the SoC's 2:1 slot of 14,930 um2, a new layout with 658 spares and the scan output gates in its base | `803e72c`, final DEF `b03d00d2ece37bae` | SIGNOFF PASS, 31 checks (run 35; again in run 36) | pass, 32 checks (run 35) | `make wide16-signoff`, hand-off `make wide16-handoff` |

`make signoff THREADS=8` rebuilds all seven from a clean checkout and signs
each off. The verdicts of releases 1.0 to 1.2 come from that command on a
clean checkout of `343d03e` (run 28), those of release 1.3 from one of
`5b64409` (run 30), those of releases 1.4 and 1.5 from one of `1190f05`
(run 33), and all seven again from a clean checkout of `803e72c` beside the
locked limits and testbench (run 35), which gave each earlier release its
released final DEF again. A clean checkout of `b2c8f32`, whose only input
change is the locked testbench's stall-free length of 273 symbols, gave the
same verdicts and all seven final DEFs again (run 36). The other commits
after `803e72c` change only documents, run records, the pending rows' text,
the schedule cycle model and the script that maps the DRC windows drawn.
The DEF hashes are the first 16
digits of sha256. The hand-off of each release (GDS, LEF, Liberty at SS and
FF, netlist, SPEF, plain constraints, pin order, loop report) and its
figures are described in the [release notes](doc/release_notes.rst) and
the [integration notes](doc/integration.rst).

<img src="doc/images/release16.png" alt="Release 1.6 routed layout in the 2:1 slot, cells coloured by unit, spare cells marked" width="760">

Release 1.6's routed layout in the SoC's 2:1 slot (`make wide16-picture`,
the layout of runs 34 and 35), every cell coloured by its unit and the
spare cells in magenta. Data flows from the `in_*` pins in the south
through the sample window and hidden layer (south-west) and the output
layer (centre and north, between the weight and survivor banks) to the
ACS, which settles east of the survivor columns. The survivor write logic
fills the pocket between the columns, the traceback and soft output sit in
the north-east, and the reorder banks stand over the `out_*` pins in the
south-east. The two weight banks stand side by side in the north-west
corner, the west one's wrapper in the channel between them, with the scan
pins on the west edge below and behind them. The layouts of [release
1.5](doc/images/release15.png), [release 1.3](doc/images/release13.png),
[release 1.2](doc/images/release12.png) and [release
1.0](doc/images/routed.png) are pictured too.

## Targets and results

| Target | Limit | Release 1.0 (run 18, built from `9d1ae00`) | Release 1.3 (run 30, clean build of `5b64409`) | Release 1.4 (run 33, clean build of `1190f05`) | Release 1.5 (run 33, clean build of `1190f05`) | Release 1.6 (run 35, clean build of `803e72c`) |
|---|---|---|---|---|---|---|
| Main clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV | 900 ps; 800 ps for the grade | +75.6 ps | +71.7 ps | +76.9 ps | +76.3 ps | +55.7 ps |
| Hold at FF, both modes, 8 ps uncertainty | met | +9.8 ps | +9.1 ps | +10.0 ps | +10.0 ps | +9.2 ps |
| Scan shift at 100 MHz, setup at SS | 10 ns | +2,726.5 ps | +2,702.7 ps | +2,709.1 ps | +2,709.2 ps | +2,676.5 ps |
| ACS loop, path metric to path metric | no exception, met at SS and FF | +140.9 ps at SS, no exception ([report](doc/loop_report.rst)) | +88.2 ps at SS, +56.0 ps hold at FF, no exception ([report](doc/loop_report_1.3.rst)) | +92.8 ps at SS, +56.1 ps hold at FF, no exception ([report](doc/loop_report_1.4.rst)) | +92.8 ps at SS, +56.1 ps hold at FF, no exception ([report](doc/loop_report_1.5.rst)) | +118.8 ps at SS, +54.8 ps hold at FF, no exception ([report](doc/loop_report_1.6.rst)) |
| Throughput, latency | 1.0 symbol a cycle, at most 1,060 cycles | 1.0000, 840 | 1.0000, 840 | 1.0000, 840 | 1.0000, 840 | 1.0000, 840 |
| Standard cells | ceiling 76,000, twice the measured 37,528 | 37,805 synthesized | 39,531 synthesized | 39,531 synthesized, 686 spares | 39,531 synthesized, 686 spares | 39,531 synthesized, 658 spares |
| SLVT share | at most 32% of cells | 8.6% | 13.9% | 16.1% | 16.1% | 25.8% |
| Starting utilization | 62%, fixed at RTL freeze; the grade reports its own, placed at most 75% (78% in release 1.6's outline) | 62.15% | 63.37% start, 70.3% routed | 63.37% start, 70.4% routed | 63.37% start, 70.4% routed | 68.1% start, 76.8% routed, 73.1% of the area outside macros and halos |
| Outline | 1.6:1, long side south; release 1.6 2:1 within 15,000 um2 | 159.840 x 99.900 um (15,968 um2) | release 1.0's die and pins (`frozen`) | release 1.0's die and pins (`frozen`) | release 1.4's base layers, pins and outline (`frozen`) | 172.800 x 86.400 um (14,930 um2, 2:1, at most 15,000), release 1.0's pin order (`frozen`) |
| Static IR drop | at most 2% per rail | 0.47% VDD, 0.39% VSS (estimate) | 0.35% VDD, 0.30% VSS (estimate) | 0.35% VDD, 0.30% VSS (estimate) | 0.35% VDD, 0.30% VSS (estimate) | 0.35% VDD, 0.30% VSS (estimate) |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | M2 to M7, no router violation | M2 to M7, no router violation | M2 to M7, no router violation; the fix changes M1 to M7 and V1 to V6 | M2 to M7, no router violation |
| DRC | no error beyond a stock block's | none on 106 of 160 windows | none on 101 of 160 windows | none on 100 of 160 windows | none on 100 of 160 windows | none on 103 of 162 windows (draws of runs 34 and 35) |
| Scan | at most 32 chains, clock gating throughout | 32 chains; 98.5% of flip-flops gated | 32 chains, no SRAM access and no macro clock pulse in shift | as release 1.3; 49 spare flip-flops tied off | as release 1.3; `scan_out` low in the functional mode | as release 1.5, with the output gates built from library cells; 47 spare flip-flops tied off |
| Coverage, lines and branches | 90% | 99.8%, 98.8% | 99.8%, 98.9% | 99.8%, 98.9% | 99.8%, 98.9% | 99.8%, 98.9% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Workload power, TT | at most 57.9 mW from release 1.3 on | 57.90 mW (estimate) | 44.81 mW (estimate) | 44.55 mW (estimate) | 44.54 mW (estimate) | 45.63 mW (estimate) |

Release 1.2's figures are in the [release notes](doc/release_notes.rst).
Release 1.1 keeps release 1.0's layout and its figures within 0.2 ps (run
20). The first synthesis gave 24,154 to 37,536 cells over `N_HIDDEN` = 3 to
7 with every unit at full function (run 01), so `N_HIDDEN` is 7 and the
planned 82,000 cells, an estimate made before the RTL, was corrected to the
measured size. Nothing was added to reach a size.

## Status

Closed:

- Release 1.0, signed off with its release bars (runs 18 and 28).
- Release 1.2, signed off with its release bars on the locked testbench at
  its own clock (run 28), and its hand-off folder (`make 1250-handoff`).
- Release 1.3, signed off with its release bars at 44.81 mW against the
  57.9 mW goal (run 30), and its hand-off folder (`make 1250lp-handoff`).
  Every macro clock pulse answers a request, and no macro clock runs in
  scan shift (`make 1250lp-macro-clocks`, `make 1250lp-scan-shift`).
- Release 1.4, signed off with its release bars (run 33), and its hand-off
  folder (`make spare14-handoff`). 686 spare cells in 49 clusters, placed
  after the clock tree with no other cell moved (run 31); every register
  check leaves the tied-off spare flip-flops out and counts them.
- Release 1.5, signed off with its release bars (run 33), and its hand-off
  folder (`make metal15-handoff`). 48 spares hold every `scan_out` bit low
  outside shift, with no cell added, moved, resized or removed against
  release 1.4 (the sign-off's `frozen`). The four-state reset run on its
  final netlist finds every output known, `scan_out` included, and the
  equivalence compares `scan_out` with the RTL's constant low.
- Release 1.6, signed off with its release bars (run 35), and its hand-off
  folder (`make wide16-handoff`). The die is the largest 2:1 rectangle on
  the site and row grid within the SoC's 15,000 um2 (14,930 um2), with
  release 1.0's pin order on the new edges; every chain ends in an AND2
  with `scan_en` that its own clock tree stage builds after the restitch,
  and 658 spares stand in 47 clusters. The floorplan tries and the layout
  that closed are in run 34.
- The function of releases 1.1 to 1.6: bench, coverage, mutants, gate
  simulation, the four-state reset run and the planted faults (runs 28, 30,
  33, 35 and 36), and every bench run at seeds 1 to 5 on two simulators (`make
  bench-set`, run 28; release 1.3's 123 runs, whose RTL releases 1.4 and
  1.5 keep, in a working tree, run 30).
- Release 1.1's layout: every check but `equiv` (runs 28, 30, 33, 35 and 36).
- CI: the function checks of the patched copy, release 1.6's flow to the
  routed layout with its early sign-off, a routed sign-off subset without
  `frozen`, its own checks and the floorplan check's faults, the LEF pin
  order against release 1.5's, and the check that releases 1.0 to 1.5 keep
  their released inputs. CI passes on a fresh clone beside the locked limits
  and testbench, 16 of 16 steps in 19 min 46 s on `42f71bd` (run 36).

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- Release 1.1 is not signed off. Its `equiv` check leaves 209 of 7,215
  registers' next states of the hidden layer's adders undecided against the
  patched copy's new synthesis (run 28). This is a limit of the check's
  solver; `make eco11-equiv` proves the same comparison in two steps and
  stands in. The release bars fail on this item alone.
- The `rtl` check passes but is not a full proof: 1,382 of 22,067 compare
  points (1,435 of 22,229 on release 1.2, 1,437 of 22,237 on release 1.3,
  1,439 of 22,237 on release 1.4, 1,439 of 22,269 on release 1.5 and
  1,437 of 22,269 on release 1.6), the sums of both network layers, rest
  on its random cycles. `make equiv`, `make eco11-equiv`, `make
  1250-equiv`, `make 1250lp-equiv`, `make spare14-equiv`, `make
  metal15-equiv` and `make wide16-equiv` prove the netlists equal to the
  RTL in full.
- Release 1.0's scan-shift run sees 3,336 SRAM accesses while `scan_en` is
  high, because its macro enables come from scan registers. Releases 1.1
  to 1.6 hold the enables inactive in shift, and releases 1.3 to 1.6 also
  stop the macro clocks there.
- On the final netlists of releases 1.2, 1.3 and 1.4, `scan_out` is
  unknown after reset in 321 of 439 checks of the four-state run, since
  chains end on registers that no reset clears. Every other output is
  known. Releases 1.5 and 1.6 remove this miss; for the earlier releases the
  integration notes tell the SoC to leave `scan_out` unused in the
  functional mode.

Known weaknesses:

- Release 1.6's SLVT share is 25.8% against release 1.4's 16.1%, within
  the 32% limit. Threshold recovery stops once the flow's own worst slack,
  which the router's sign-off aim reads 50 to 70 ps below the sign-off's,
  settles under its floor, and on the released layout that slack stood at
  1.2 ps after detailed routing; over the five layouts of run 34 the share
  came out between 12.9% and 31.0%. Setup at SS is +55.7 ps, 21 ps under
  release 1.4's, on a half-cycle path into a weight bank's falling-edge
  clock gate.
- In release 1.6 the placer settles the ACS east of the survivor columns,
  not in the centre as the plan drew it, and the survivor write logic
  fills the pocket; the loop keeps +118.8 ps at SS.
- Release 1.6's routed density is 73.1% of the area outside macros and
  halos, at the plan's bound of about 73%, and its placed utilization
  bound of 78% rests on the global routes of one outline (run 34).

- Release 1.5's fix changes M1 to M7 and V1 to V6, not the lower metals
  alone that the plan expected: 17 of the 32 chains end on registers deep
  in the core whose nets reach the port buffers on M5 to M7, so every cut
  of those chains takes wires off the upper layers (run 32). Only M8, M9,
  V7 and V8 and the base layers are held. A base whose chains end beside
  the scan ports would keep such a fix lower.
- Port slacks of release 1.4 moved by up to 30 ps against release 1.3's,
  and its SLVT share rose from 13.9% to 16.1%, because routing and its
  repairs ran again around the spares (run 31). Every budget is met.
- The chain walkers pass one spare gate at a chain's end only, and the
  gating check fails any spare flip-flop on a live clock; a later fix that
  puts a second gate at a chain's end or uses a spare flip-flop needs them
  changed. The floorplan and scan
  check does not follow the data's polarity, which the scan shift run
  judges.
- The SRAM macros have typical-only timing views and no layout, so every
  figure through them (paths, power, drop) is an estimate, and DRC and LVS
  treat them as black boxes. ASAP7 has no LVS device deck. Their models
  charge an idle clock edge like an access, so release 1.3's power saving
  (20.4 mW of the models' clock energy) is larger than silicon would give.
- The locked SRAM models check for unknown controls only after a clock edge
  with `ce_in` low, which release 1.3's gated macro clocks never give. The
  macro clock check counts unknown controls at every pulse in its place.
- The DRC deck has drawn 106, 122 and 117 of the die's 160 windows on
  releases 1.0, 1.1 and 1.2, 101 on release 1.3, and 100 on each of
  releases 1.4 and 1.5, and 103 of release 1.6's 162; the rest have
  not been checked.
- The static drop is fed over every M9 pin shape, since the SoC's bump plan
  is not known.
- Four mutants survive; that none can be seen at the ports is reasoned from
  the RTL, not proved.
- The two simulators evaluate a call's arguments in opposite orders, so the
  gaps and ahb runs get different stimulus on each (run 27). The bench
  runner does not judge Verilator's warnings.
- The loop report's slack comes from OpenROAD's timer, not the sign-off's.
- The interface's AHB-Lite wait states come from the crossing's cycle
  counts and a scratch bench on the patched RTL that the project does not
  keep (run 36). No bench of the project checks them.
- Not run in the clean build of run 36: release runs, hand-off fault
  checks and `make bench-set`.
- Not run in the clean build of run 35: DRC draws beyond the sign-off's
  own (the 103 windows of release 1.6 and the 100 of releases 1.4 and 1.5
  come from four more draws on each of the same layouts in a working
  tree), the hand-off fault checks of releases 1.0 to 1.5 (those of
  release 1.6 passed 15 of 15 in that build after the sign-off, and those
  of releases 1.4 and 1.5 in run 33), and `make bench-set` (release 1.3's 123 runs passed in a
  working tree, run 30, on the RTL that releases 1.4 to 1.6 keep).
- Release 1.4's release run overlapped the clean build's whole sign-off of
  release 1.5 for part of its time (run 33).

How each release got here is in the [release notes](doc/release_notes.rst)
and the [run records](runs/table.rst).

## Using it

You need the machine's EDA tools and the sign-off command `signoff`, which
judges what the project builds and is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The tools
behind each step are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | The test command: the patched copy's model test, bench, coverage and mutants at 0.8 ns, the check that releases 1.0 to 1.5 keep their released inputs, release 1.6's flow to the final layout with its early sign-off, routed sign-off subset and own checks (floorplan and scan targets with their two damaged copies, clock gates, SLVT, utilization, spares, macro timing, scan enable), loop report, LEF pin order against release 1.5's, equivalence with `scan_out` compared, scan shift, macro clock count and four-state reset run |
| `make signoff` | All seven releases: every stage to GDS, the ECO, the project's own checks, the views and hand-off, and the whole sign-off of each (`SIGNOFF_FLAGS=--record` or `--release` pass on) |
| `make place`, `make route` | Synthesis and the layout through detailed placement, or to GDS |
| `make handoff`, `make handoff-faults` | The hand-off folder and its checks; the checks on a damaged copy |
| `make views` | The views alone: LEF, Liberty at SS and FF, netlist, SPEF, plain SDC, pin order, GDS |
| `make bench`, `make mutants` | The sign-off's bench and mutant checks |
| `make bench-set` | Every bench run of releases 1.0, 1.1 and 1.3 at seeds 1 to 5 and each release's main clocks, on Verilator and the simulator, with the planted late copy |
| `make equiv`, `make scan-shift`, `make reset-x`, `make loop-report` | Equivalence, scan shift of every chain, four-state reset run, loop report |
| `make check-place`, `make route-reports` | Floorplan and scan targets; clock, SLVT, clock-gate and utilization reports |
| `make picture`, `make picture-final` | The placed and routed pictures, cells coloured by unit |
| `make cells` | Synthesis at `N_HIDDEN` 3 to 7 and the cell counts |
| `make eco11-src`, `make eco11-function` | Release 1.1's patched copy, and its bench, coverage and mutants |
| `make eco11`, `make eco11-signoff` | Release 1.1's ECO on release 1.0's database, and its own checks and sign-off |
| `make eco11-views`, `make eco11-picture` | Release 1.1's views and its text copies for `views/release-1.1`; the picture of the added cells |
| `make -j4 eco11-drc-draws ECO_DRC_SEEDS="1 2 3 4"`, `make eco11-drc-windows` | Further DRC draws on release 1.1's layout, and the map of the windows drawn |
| `make 1250-place`, `make 1250-route`, `make 1250-picture` | Release 1.2's synthesis at 800 ps and layout to detailed placement, or to the final layout; its picture |
| `make 1250-checks`, `make 1250-signoff` | Release 1.2's own checks; those, its views, hand-off and its whole sign-off |
| `make 1250-handoff`, `make 1250-handoff-faults` | Release 1.2's hand-off folder and its checks, with its clock report; the checks on a damaged copy |
| `make frozen-inputs` | The check that the layout inputs of releases 1.0 to 1.5 keep their released content |
| `make 1250-gds`, `make 1250-views` | Release 1.2's GDS, and its views with their checks, the LEF pin comparison with `views/release-1.1` and the sha256 of the GDS, netlist and SPEF |
| `make 1250-views-release`, `make 1250-lef-pins-fault` | Release 1.2's checked text views copied into `views/release-1.2`; the LEF pin comparison on a copy with one pin moved |
| `make 1250lp-place`, `make 1250lp-route`, `make 1250lp-picture` | Release 1.3's patched copy, synthesis at 800 ps and layout to detailed placement, or to the final layout; its picture |
| `make 1250lp-checks`, `make 1250lp-signoff` | Release 1.3's own checks, the macro clock and path report and the macro clock count among them; those, its views, hand-off and its whole sign-off |
| `make 1250lp-handoff`, `make 1250lp-handoff-faults`, `make 1250lp-views-release` | Release 1.3's hand-off folder and its checks; the checks on a damaged copy; its text views copied into `views/release-1.3` |
| `make spare14-route`, `make spare14-picture`, `make spare14-spares` | Release 1.4: release 1.3's flow to the clock tree, the spare stage and routing to the final layout; its picture; the spares by kind and cluster |
| `make spare14-checks`, `make spare14-signoff` | Release 1.4's own checks, with the gating check on a planted spare flip-flop on a live clock; those, its views, hand-off and its whole sign-off |
| `make spare14-handoff`, `make spare14-views-release` | Release 1.4's hand-off folder and its checks; its text views copied into `views/release-1.4` |
| `make metal15-route`, `make metal15-picture`, `make metal15-spares` | Release 1.5: the scan output fix on release 1.4's final database and its final views; its picture; the spares used and left |
| `make metal15-checks`, `make metal15-signoff` | Release 1.5's own checks, the scan enable report, the walkers on a planted tied gate and the equivalence with `scan_out` compared among them; those, its views, hand-off and its whole sign-off |
| `make metal15-handoff`, `make metal15-views-release` | Release 1.5's hand-off folder and its checks; its text views copied into `views/release-1.5` |
| `make wide16-place`, `make wide16-route`, `make wide16-picture` | Release 1.6: synthesis at 800 ps and the layout in the 2:1 slot to detailed placement, or through the clock tree with the output gates, the spares and routing to the final layout; its picture |
| `make wide16-checks`, `make wide16-signoff` | Release 1.6's own checks, the floorplan and scan check on four layouts and on two damaged copies, the weight copy path and the utilization with density among them; those, its views, hand-off and its whole sign-off |
| `make wide16-handoff`, `make wide16-handoff-faults`, `make wide16-views-release` | Release 1.6's hand-off folder and its checks; the checks on a damaged copy; its text views copied into `views/release-1.6` |
| `make -j2 wide16-drc-draws WD_DRC_SEEDS="1 2 3 4"`, `make wide16-drc-windows` | Further DRC draws on release 1.6's layout, and the map of the windows drawn |
| `make model-test`, `make cases`, `make schedule` | Reference model test, test cases, schedule model |

A fresh checkout builds everything into `build/`. Make `build/` a link to a
folder of your own outside the checkout if you want results to persist.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, schedule
- [Interface](doc/interface.rst): ports, registers, resets
- [Integration notes](doc/integration.rst): views, outline, pins, supplies, clocks, budgets
- [Loop report](doc/loop_report.rst): the path metric loop at SS and FF, and those of [release 1.1](doc/loop_report_1.1.rst), [release 1.2](doc/loop_report_1.2.rst), [release 1.3](doc/loop_report_1.3.rst), [release 1.4](doc/loop_report_1.4.rst), [release 1.5](doc/loop_report_1.5.rst) and [release 1.6](doc/loop_report_1.6.rst)
- [Release notes](doc/release_notes.rst): releases 1.0 to 1.6, with release 1.3's power by part
- [Units](doc/units.rst): the RTL units and their signals
- [Schedule results](doc/schedule_results.rst): the cycle model's sweep
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Layout flow](flow/README.rst): floorplan, macros, grid, scan, clock tree, routing
- [Runs](runs/table.rst): the table of runs and a record of each run that decided something
