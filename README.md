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
| 1.0 | 1.11 GHz (900 ps at SS), first hand-off | `9d1ae00`, final DEF `93d29b3a33a5889c` | SIGNOFF PASS, 29 checks (run 18; again in runs 28 and 30) | pass (runs 18 and 28) | `make signoff` (all four releases); alone, `make route handoff equiv scan-shift reset-x check-place`, then `signoff run signoff/tellurite_det.toml` |
| 1.1 | LLR_SCALE register and SRAMs idle in scan shift, an ECO on release 1.0's layout | `1703d20`, final DEF `e902f9510b210868` | SIGNOFF OPEN, 30 checks pass, `equiv` open on a tool limit (runs 28 and 30; first in run 20) | fail on that item alone (run 28) | `make eco11-signoff` |
| 1.2 | 1.25 GHz grade (800 ps at SS) of release 1.1, in release 1.0's die and pins | `343d03e`, final DEF `523e2bbbaddeb5d4` | SIGNOFF PASS, 31 checks (run 28; again in run 30 from `5b64409`) | pass, 32 checks (run 28) | `make 1250-signoff`, hand-off `make 1250-handoff` |
| 1.3 | The 1.25 GHz grade with each SRAM macro clocked only when it is read or written, within the SoC's 57.9 mW | `5b64409`, final DEF `e666aee81899424d` | SIGNOFF PASS, 31 checks (run 30) | pass, 32 checks (run 30) | `make 1250lp-signoff`, hand-off `make 1250lp-handoff` |

`make signoff THREADS=8` rebuilds all four from a clean checkout and signs
each off; the verdicts of releases 1.0 to 1.2 come from that command on a
clean checkout of `343d03e` (run 28), and all four again from a clean
checkout of `5b64409` beside the locked limits and testbench (run 30),
which gave each earlier release its released final DEF again. The DEF
hashes are the first 16 digits of sha256. The hand-off of each release
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, plain constraints, pin
order, loop report) and its figures are described in the [release
notes](doc/release_notes.rst) and the [integration
notes](doc/integration.rst).

<img src="doc/images/release13.png" alt="Release 1.3 routed layout, cells coloured by unit" width="760">

Release 1.3's routed layout (`make 1250lp-picture`, the layout of runs 29
and 30), every cell coloured by its unit. Data flows from the `in_*` pins
in the south through the sample window and hidden layer (south-west), the
output layer (north-west and centre) and the compact ACS (centre) to the
four survivor banks against the north edge. The traceback sits between and
east of the survivor columns, the soft output in the north-east, and the
reorder banks over the `out_*` pins in the south-east. The weight banks
stand on the west edge. Each macro's clock gate stands beside its clock
pin. The layouts of [release 1.2](doc/images/release12.png) and [release
1.0](doc/images/routed.png) are pictured too.

## Targets and results

| Target | Limit | Release 1.0 (run 18, built from `9d1ae00`) | Release 1.2 (run 28, clean build of `343d03e`) | Release 1.3 (run 30, clean build of `5b64409`) |
|---|---|---|---|---|
| Main clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV | 900 ps; 800 ps for the grade | +75.6 ps | +59.1 ps | +71.7 ps |
| Hold at FF, both modes, 8 ps uncertainty | met | +9.8 ps | +9.3 ps | +9.1 ps |
| Scan shift at 100 MHz, setup at SS | 10 ns | +2,726.5 ps | +2,704.1 ps | +2,702.7 ps |
| ACS loop, path metric to path metric | no exception, met at SS and FF | +140.9 ps at SS, no exception ([report](doc/loop_report.rst)) | +84.1 ps at SS, +51.1 ps hold at FF, no exception ([report](doc/loop_report_1.2.rst)) | +88.2 ps at SS, +56.0 ps hold at FF, no exception ([report](doc/loop_report_1.3.rst)) |
| Throughput, latency | 1.0 symbol a cycle, at most 1,060 cycles | 1.0000, 840 | 1.0000, 840 | 1.0000, 840 |
| Standard cells | ceiling 76,000, twice the measured 37,528 | 37,805 synthesized | 39,030 synthesized | 39,531 synthesized |
| SLVT share | at most 32% of cells | 8.6% | 15.4% | 13.9% |
| Starting utilization | 62%, fixed at RTL freeze; the grade reports its own, placed at most 75% | 62.15% | 63.01% start, 70.7% routed | 63.37% start, 70.3% routed |
| Outline | 1.6:1, long side south | 159.840 x 99.900 um (15,968 um2) | release 1.0's die and pins (`frozen`) | release 1.0's die and pins (`frozen`) |
| Static IR drop | at most 2% per rail | 0.47% VDD, 0.39% VSS (estimate) | 0.53% VDD, 0.46% VSS (estimate) | 0.35% VDD, 0.30% VSS (estimate) |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | M2 to M7, no router violation | M2 to M7, no router violation |
| DRC | no error beyond a stock block's | none on 106 of 160 windows | none on 117 of 160 windows | none on 101 of 160 windows |
| Scan | at most 32 chains, clock gating throughout | 32 chains; 98.5% of flip-flops gated | 32 chains, no SRAM access in shift | 32 chains, no SRAM access and no macro clock pulse in shift |
| Coverage, lines and branches | 90% | 99.8%, 98.8% | 99.8%, 98.9% | 99.8%, 98.9% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Workload power, TT | at most 57.9 mW for release 1.3 | 57.90 mW (estimate) | 66.27 mW (estimate) | 44.81 mW (estimate) |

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
- The function of releases 1.1, 1.2 and 1.3: bench, coverage, mutants, gate
  simulation, the four-state reset run and the planted faults (runs 28 and
  30), and every bench run at seeds 1 to 5 on two simulators (`make
  bench-set`, run 28; release 1.3's 123 runs in a working tree, run 30).
- Release 1.1's layout: every check but `equiv` (runs 28 and 30).
- CI: the function checks of release 1.3's patched copy, release 1.3's flow
  to the routed layout with its sign-off and own checks, and the check that
  releases 1.0, 1.1 and 1.2 keep their released inputs. CI passes on a
  fresh clone beside the locked limits and testbench, 16 of 16 steps in
  19 min 53 s on `35f1a04` and in 17 min 23 s on `9c4a3e2` (run 30).

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- Release 1.1 is not signed off. Its `equiv` check leaves 209 of 7,215
  registers' next states of the hidden layer's adders undecided against the
  patched copy's new synthesis (run 28). This is a limit of the check's
  solver; `make eco11-equiv` proves the same comparison in two steps and
  stands in. The release bars fail on this item alone.
- The `rtl` check passes but is not a full proof: 1,382 of 22,067 compare
  points (1,435 of 22,229 on release 1.2, 1,437 of 22,237 on release 1.3),
  the sums of both network layers, rest on its random cycles. `make equiv`,
  `make eco11-equiv`, `make 1250-equiv` and `make 1250lp-equiv` prove the
  netlists equal to the RTL in full.
- Release 1.0's scan-shift run sees 3,336 SRAM accesses while `scan_en` is
  high, because its macro enables come from scan registers. Releases 1.1
  to 1.3 hold the enables inactive in shift, and release 1.3 also stops
  the macro clocks there.
- On the final netlists of releases 1.2 and 1.3, `scan_out` is unknown
  after reset in 321 of 439 checks of the four-state run, since chains end
  on registers that no reset clears. Every other output is known. The integration notes tell the
  SoC to leave `scan_out` unused in the functional mode.

Known weaknesses:

- The SRAM macros have typical-only timing views and no layout, so every
  figure through them (paths, power, drop) is an estimate, and DRC and LVS
  treat them as black boxes. ASAP7 has no LVS device deck. Their models
  charge an idle clock edge like an access, so release 1.3's power saving
  (20.4 mW of the models' clock energy) is larger than silicon would give.
- The locked SRAM models check for unknown controls only after a clock edge
  with `ce_in` low, which release 1.3's gated macro clocks never give. The
  macro clock check counts unknown controls at every pulse in its place.
- The DRC deck has drawn 106, 122 and 117 of the die's 160 windows on
  releases 1.0, 1.1 and 1.2, and 101 on release 1.3; the rest have not
  been checked.
- The static drop is fed over every M9 pin shape, since the SoC's bump plan
  is not known.
- Four mutants survive; that none can be seen at the ports is reasoned from
  the RTL, not proved.
- The two simulators evaluate a call's arguments in opposite orders, so the
  gaps and ahb runs get different stimulus on each (run 27). The bench
  runner does not judge Verilator's warnings.
- The loop report's slack comes from OpenROAD's timer, not the sign-off's.
- Not run in the clean build of run 30: DRC draws beyond the sign-off's own
  (release 1.3's 101 windows come from four more draws on the same layout
  in a working tree), `make handoff-faults` and `make 1250-handoff-faults` of
  the earlier releases, and `make bench-set` (release 1.3's 123 runs passed
  in a working tree).

How each release got here is in the [release notes](doc/release_notes.rst)
and the [run records](runs/table.rst).

## Using it

You need the machine's EDA tools and the sign-off command `signoff`, which
judges what the project builds and is the project's sign-off; only its
SIGNOFF PASS counts as signed off. The tools
behind each step are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | The test command: release 1.3's patched copy with its model test, bench, coverage and mutants at 0.8 ns, the check that releases 1.0, 1.1 and 1.2 keep their released inputs, then release 1.3's flow to the final layout with its early and routed sign-off checks, floorplan, clock-gate, SLVT, utilization, port and macro timing checks, loop report, LEF pin comparison, equivalence, scan shift, macro clock count and four-state reset run |
| `make signoff` | All four releases: every stage to GDS, the ECO, the project's own checks, the views and hand-off, and the whole sign-off of each (`SIGNOFF_FLAGS=--record` or `--release` pass on) |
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
| `make frozen-inputs` | The check that the layout inputs of releases 1.0, 1.1 and 1.2 keep their released content |
| `make 1250-gds`, `make 1250-views` | Release 1.2's GDS, and its views with their checks, the LEF pin comparison with `views/release-1.1` and the sha256 of the GDS, netlist and SPEF |
| `make 1250-views-release`, `make 1250-lef-pins-fault` | Release 1.2's checked text views copied into `views/release-1.2`; the LEF pin comparison on a copy with one pin moved |
| `make 1250lp-place`, `make 1250lp-route`, `make 1250lp-picture` | Release 1.3's patched copy, synthesis at 800 ps and layout to detailed placement, or to the final layout; its picture |
| `make 1250lp-checks`, `make 1250lp-signoff` | Release 1.3's own checks, the macro clock and path report and the macro clock count among them; those, its views, hand-off and its whole sign-off |
| `make 1250lp-handoff`, `make 1250lp-handoff-faults`, `make 1250lp-views-release` | Release 1.3's hand-off folder and its checks; the checks on a damaged copy; its text views copied into `views/release-1.3` |
| `make model-test`, `make cases`, `make schedule` | Reference model test, test cases, schedule model |

A fresh checkout builds everything into `build/`. Make `build/` a link to a
folder of your own outside the checkout if you want results to persist.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, schedule
- [Interface](doc/interface.rst): ports, registers, resets
- [Integration notes](doc/integration.rst): views, outline, pins, supplies, clocks, budgets
- [Loop report](doc/loop_report.rst): the path metric loop at SS and FF, and those of [release 1.1](doc/loop_report_1.1.rst), [release 1.2](doc/loop_report_1.2.rst) and [release 1.3](doc/loop_report_1.3.rst)
- [Release notes](doc/release_notes.rst): releases 1.0 to 1.3, with release 1.3's power by part
- [Units](doc/units.rst): the RTL units and their signals
- [Schedule results](doc/schedule_results.rst): the cycle model's sweep
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Layout flow](flow/README.rst): floorplan, macros, grid, scan, clock tree, routing
- [Runs](runs/table.rst): the table of runs and a record of each run that decided something
