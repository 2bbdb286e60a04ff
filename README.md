# Tellurite-DET

Tellurite-DET is the neural-network joint detector of a two-track (TDMR)
hard-disk read channel. Each cycle of its clock (1.11 GHz in releases 1.0
and 1.1, 1.25 GHz in release 1.2) it takes one joint symbol, a 6-bit
equalized sample from each of two readers and a prior LLR per track. A window of five samples per reader feeds a hidden layer of
`N_HIDDEN` = 7 neurons and an output layer that forms sixteen branch
metrics. A fully connected 4-state add-compare-select keeps 10-bit modulo
path metrics, and a block traceback with soft output returns a hard decision
and a 6-bit LLR per track, in bit order, 840 cycles after each symbol. An
AHB-Lite slave on the 400 MHz fabric clock loads 24 zone-and-head weight
sets. The block is one flat level on ASAP7, with eight SRAM macros.

<img src="doc/images/release12.png" alt="Release 1.2 routed layout, cells coloured by unit" width="760">

The picture is release 1.2's routed layout, the 1.25 GHz grade
(`make 1250-picture`, the layout of runs 25 and 26), with every cell
coloured by its unit. The
data flow reads from the `in_*` pins in the south through the sample window
and hidden layer (south-west), the output layer (north-west and centre) and
the compact ACS (centre), which writes the four survivor banks against the
north edge. The traceback lies in the pocket between the survivor columns
and in the channel east of them, the soft output in the north-east, and the
reorder banks stand over the `out_*` pins in the south-east, facing the
channel that holds their logic. The weight banks stand on the west edge.
Logic cells take the unit of the nearest register on their nets, so the
split between the weight registers and the network layers is approximate.
Release 1.0's routed layout is in [doc/images/routed.png](doc/images/routed.png)
and its placed layout in [doc/images/placed.png](doc/images/placed.png).

| Figure | Release 1.0 (run 18, `9d1ae00`) | Release 1.1 (run 20, `1703d20`) | Release 1.2 (run 26, `610d41c`; bench run 27) |
|---|---|---|---|
| Main clock at SS | 900 ps | 900 ps | 800 ps |
| Layout | own flow | ECO on release 1.0 | own flow in release 1.0's die and pins |
| Sign-off | SIGNOFF PASS, release bars pass | SIGNOFF OPEN (equiv, a tool limit) | SIGNOFF OPEN on the locked bench's faults at 0.8 ns (listed); with the corrected bench, every other check passes and the lock fails until it is renewed (run 27) |
| Bench, 12 runs | pass | pass | 12 pass at 0.8 ns on the corrected bench (run 27); on the locked bench copy and gaps fail (listed) |
| Coverage, lines and branches | 99.8%, 98.8% | 99.8%, 98.9% | 99.8%, 98.9% at 0.8 ns on the corrected bench (run 27) |
| Mutants caught, all and control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 at 0.8 ns on the corrected bench (run 27) |
| Throughput, latency | 1.0000, 840 | 1.0000, 840 | 1.0000, 840 |
| Setup at SS, func | +75.6 ps | +75.6 ps | +59.1 ps |
| Hold at FF, both modes | +9.8 ps | +9.9 ps | +9.3 ps |
| ACS loop at SS (loop report) | +140.9 ps | see loop report 1.1 | +84.1 ps |
| Workload power, TT (estimate) | 57.90 mW | 57.99 mW | 66.27 mW |
| Static drop, VDD and VSS (estimate) | 0.47%, 0.39% | as release 1.0 | 0.53%, 0.46% |
| SLVT share | 8.6% | 9.3% | 15.4% |
| Starting utilization | 62.15% | (ECO) | 63.01%, the grade's area cost |
| Utilization after routing | 68.6% | 68.6% | 70.7% |
| Scan shift | 32 chains; SRAM watch fails (listed) | 32 chains, no SRAM access in shift | 32 chains, no SRAM access in shift |
| DRC | none on 106 of 160 windows | none on 122 of 160 windows | none on 117 of 160 windows |

## Release 1.0

Release 1.0 is built from commit `9d1ae00`. A clean checkout of it, built
with `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, gives SIGNOFF PASS
(29 checks passed, five not applicable), and the same layout passes the
sign-off's release bars (run 18). The commits after `9d1ae00` leave
release 1.0's RTL, bench, constraints and flow scripts as they are; release
1.1 adds its patches, scripts, make targets and configuration beside them,
and a stricter scan-shift watch that release 1.0 misses (listed), and
release 1.2 its own flow folder, constraints and configuration. The clean
build of `1703d20` in run 20 gives release 1.0 the same final DEF (sha256
`93d29b3a33a5889c`) and SIGNOFF PASS again, and so does the clean build of
`b2318c9` in run 26. The clean build of `a6f4c16` in run 27 gives the same
final DEF, and every check passes but the lock, which fails there on the
corrected bench. Run 16 signed off the RTL before its last clock gates
(`82b1040`) in the same way. The hand-off folder that `make handoff` writes
is described in the [integration notes](doc/integration.rst), and the
[release notes](doc/release_notes.rst) list what it contains, its known
limitations and how to rebuild it.

## Release 1.1 (not signed off: one check open on a tool limit)

Release 1.1 adds the LLR_SCALE register (0x1010), which scales every output
LLR by (8 - S) / 8 with rounding, with S sampled when a sector's first
symbol is accepted, and holds every SRAM's enables inactive while `scan_en`
is high. It is a functional ECO on release 1.0's routed layout: release
1.0's sources and scripts stay as they are, the RTL and test changes are the
patches in [eco/](eco), and `flow/eco11.tcl` brings the changed logic into
release 1.0's final database. Its text views (LEF, Liberty at SS and FF,
plain constraints, pin order) are in [views/release-1.1](views/release-1.1).

Release 1.1 is built from commit `1703d20`. A clean checkout of it, built
with `make signoff THREADS=8`, gives SIGNOFF PASS for release 1.0 and
SIGNOFF OPEN for release 1.1 (31 checks passed, run 20), with every figure
equal to those that a clean build of `e25f6ec` recorded in
`runs/signoff.csv`. The commits between the two add that record, the
loop reports, the picture target and documents, and change CI's step list.
CI passes on a fresh clone of `1703d20` in 26 min 20 s. The commits after
it change only documents and records.

The open check is `equiv`: it compares the ECO's netlist with the patched
copy's new synthesis register by register and leaves 209 next states of the
hidden layer's adders undecided, because the new synthesis builds those
adders otherwise than the release 1.0 netlist that the ECO keeps. Its solver
stops at a conflict limit, and more patience did not change that. The item
is listed in [signoff/pending](signoff/pending) with a reason that starts
with `tool:`, and `make eco11-equiv` proves the same comparison (the ECO's
netlist equal to the patched netlist, and that equal to the patched RTL) and
stands in. The release bars fail on that open item.

<img src="doc/images/release11_added.png" alt="Release 1.1 layout, cells added by the ECO in red" width="760">

The picture is release 1.1's routed layout (`make eco11-picture`, run 20)
with the 731 cells that the ECO added in red: the scale register and its
sector sample by the control unit in the south-west, and the per-block scale
and the scaler by the reorder unit in the south-east.

## Release 1.2, the 1.25 GHz grade (not signed off: the locked bench's two runs are open)

Release 1.2 is release 1.1's function on an 800 ps main clock, for drives
that read at 2.5 Gb/s over both tracks. It is a new implementation, from
synthesis at 800 ps to GDS, of release 1.1's patched copy, unchanged, in
release 1.0's die and with release 1.0's pins in the same shapes, places and
order, so the SoC takes it without a floorplan change. Its flow is
`flow/1250`, whose stage scripts are release 1.0's where they serve and its
own where they differ (the macro places, the constraints at 800 ps and the
views), and its configuration `signoff/tellurite_det_1250.toml` includes the
grade's own locked limits, with `clk` at 0.8 ns. Its text views are in
[views/release-1.2](views/release-1.2), and its loop report is
[doc/loop_report_1.2.rst](doc/loop_report_1.2.rst).

Release 1.2 is built from commit `610d41c`. A clean checkout of `b2318c9`,
which differs from it only in CI's step list, the grade's DRC draw targets,
the loop report's matching of sign-off reports, the record and documents,
built with `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, gave SIGNOFF
PASS for release 1.0, SIGNOFF OPEN for release 1.1 on its listed tool row,
and SIGNOFF OPEN for release 1.2, with 25 checks passed and only the listed
items of the locked bench open (run 26). On the same layout, `signoff run
--release` from a checkout of `610d41c` passes 27 checks, `lock`, `frozen`
and `record` among them, and fails only on those items, which the release
bars do not admit (run 26). CI passes on a fresh clone of `610d41c` in 21 min 3 s. On `b2318c9`
it failed one step, the frozen check, which reads release 1.0's DEF that CI
no longer builds; CI now compares the grade's LEF pins with release 1.1's
instead.

The floorplan was designed again for 800 ps (runs 21 to 25). On release
1.0's floorplan the grade met setup by only 17.1 ps, on a half-cycle path
into a weight bank's falling-edge clock gate, and threshold recovery could
not start. The reorder banks now stand over the `out_*` pins, facing each
other across the channel that holds their logic, and the survivor banks
against the north edge, so that the ACS settles compact south of them.
Setup rose to +59.1 ps and SLVT fell to 15.4%. Two ways of holding the
control unit over the `in_*` pins were tried and dropped (runs 23 and 24).
The placement rule is retired: the stream paths into its clock gate enables
keep +126.3 ps or more on the final layout (run 25), and `make
1250-port-slacks`, the port slack by endpoint at 800 ps, holds that budget.

What is not signed off: the locked testbench cannot run its copy test at
0.8 ns, because that test places its commands from clock-phase constants
that hold for 0.9 ns alone, and its gaps test leaves a junk offer standing
on `in_valid` at the end of its plan of sectors, which fails seed 1 at
0.8 ns (and seeds 2 to 4 at 0.9 ns on release 1.1's RTL too). Both are
faults of the bench, not of the design. The two runs, coverage and mutants
(which need every run to pass) and the gate simulations of the two runs are
listed in [signoff/pending](signoff/pending), and `make 1250-gate-bench`
runs the copy test at 0.9 ns on the grade's synthesized and final netlists.

The bench was corrected in commit `a6f4c16` (its bench files are those of
`24fbbd2`): the copy run derives its clock phase from both clock periods,
the stream is driven idle wherever the bench stops sending, the four-state
reset bench takes its clock period from the run, and a cover check reads
negative LLRs correctly (run 27). With it, release 1.2 passes all twelve
bench runs at 0.8 ns, coverage (99.8% of lines, 98.9% of branches), the
mutants (28 of 30, 18 of 20 in control logic) and the gate simulation of
both netlists, and a weight copy planted one clock edge late fails the copy
run at 0.8 and 0.9 ns. The corrected bench differs from the locked copy, so
the lock fails in every configuration until the lock is renewed, and the
sign-off admits no pending row on the lock. This checkout therefore keeps
the locked bench (commit `4c6fd16`), and release 1.2 is not signed off
until the bench of `24fbbd2` is locked and the sign-off is run again.
`make bench-set` repeats every bench run of both releases from `a6f4c16`.
A clean build of `e63476a`, with the locked bench, gives SIGNOFF PASS for
release 1.0, and SIGNOFF OPEN for releases 1.1 and 1.2 on their listed
items, with the lock passing and the three final DEFs as released (run 27).
CI passes on a fresh clone of `6b2acbc` beside the lock in 17 min 53 s, and
did on `d92e63f` in 20 min 48 s; the commits after it change only the
README and the run record.

## Targets and results of release 1.0

The figures come from the whole sign-off of run 18 unless the last column
names another source. Release 1.2's are in the table at the top.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup at SS (0.63 V, 100 C) | 900 ps, 27 ps uncertainty, 5% OCV | +75.6 ps worst slack | sign-off `slack`, run 18 |
| Hold at FF, both modes | 8 ps uncertainty | +9.8 ps worst slack | sign-off `slack`, run 18 |
| Scan shift at 100 MHz, setup at SS | 10 ns | +2,726.5 ps | sign-off `slack`, run 18 |
| ACS loop, path metric to path metric | no exception, met at SS and FF | no exception or constant on the loop; +140.9 ps setup at SS, +54.6 ps hold at FF ([loop report](doc/loop_report.rst)) | `make loop-report`, run 18 |
| Throughput | 1.0 symbol a cycle | 1.0000 | sign-off `bench`, run 18 |
| Latency, acceptance to LLR | at most 1,060 cycles | 840 | sign-off `bench`, run 18 |
| Standard cells | ceiling 76,000, twice the measured 37,528 | 37,805 synthesized at `N_HIDDEN` = 7 | sign-off `size`, run 18 |
| SLVT share | at most 32% of cells | 8.6% | `make vt-share`, run 18 |
| Starting utilization | 62% | 62.15%, 68.6% after routing | `make check-place`, sign-off `placement`, run 18 |
| Outline | 1.6:1, long side south, die at most 15,973 um2 | die 159.840 x 99.900 um (1.600, 15,968 um2) | `make check-place`, sign-off `goals`, run 18 |
| Static IR drop | at most 2% per rail | 0.47% VDD, 0.39% VSS, fed over every M9 pin | sign-off `ir`, run 18 |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | sign-off `routing`, run 18 |
| DRC | nothing beyond a stock block's markers | none on 106 of 160 windows over five draws | sign-off `drc`, run 18 |
| Scan | at most 32 chains | 32 chains, every one shifts | `make scan-shift`, run 18 |
| Clock gating | throughout | 98.5% of flip-flops; every ungated group listed with its reason | `make gate-share`, run 18 |
| Hold buffers | (no limit) | 617, 48.3 um2 (3,189 in run 06) | run 13, run 18 |
| Clock skew at the registers | sign-off's bound | 26.7 ps; port skew 18.1 ps | sign-off `clocks`, run 18 |
| Workload power, TT | (no limit) | 57.90 mW, 42.02 mW of it the SRAMs (estimate) | sign-off `power`, run 18 |
| Coverage | 90% of lines and branches | 99.8% and 98.8% | sign-off `coverage`, run 18 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants`, run 18 |

The planned size of about 82,000 cells was an estimate made before the
RTL. The first synthesis gave 24,154 to 37,536 cells over `N_HIDDEN` = 3 to
7 with every unit at its specified function (run 01), so `N_HIDDEN` is 7 and
the sign-off's cell ceiling is twice the measured 37,528 cells. The clock
gates added since then bring the count to 37,805. Nothing was added to reach
a size.

## Status

Closed:

- The specification, interface document, integration notes, loop reports
  and design review table (doc/), with 31 findings, each with the run that
  covers it.
- The bit-exact reference model and the schedule cycle model, which swept
  every sector length from 1 to 1,024 with every gap from 64 to 300.
- The full-size RTL with clock gating throughout, its testbench of twelve
  runs, the four-state reset run, coverage and mutants.
- The flow from synthesis to GDS: a 1.6:1 die, scan chains restitched by
  clock leaf after the clock tree, a threshold recovery stage, the hand-off
  folder with stand-alone constraints and a pin order table, and the whole
  sign-off with SIGNOFF PASS from a clean checkout, and the release bars.
- Release 1.1's function: the patches in `eco/`, whose copy passes the
  sign-off's lock, design, bench, coverage and mutant checks and the
  four-state reset run, with the late-scale fault caught by the sign-off's
  fault check (runs 19 and 20).
- Release 1.1's ECO layout: every sign-off check but `equiv` passes from a
  clean checkout, among them `frozen` (pins, pin order, outline, placement
  and clock tree against release 1.0), the goals (731 cells added, none
  moved), timing, gate simulation of the ECO's netlist and `rebuilt` on the
  committed text views. The own checks pass on it: clock gating, SLVT share,
  the loop cone, the loop report, scan shift with no SRAM access (and a
  planted ungated write enable fails it), and the two-step equivalence proof
  (run 20).
- Release 1.2's layout at 800 ps in release 1.0's die and pins: every
  sign-off check passes from a clean checkout but the bench, coverage,
  mutants and gate simulation items of the locked bench's two runs, among
  them `slack`, `frozen` (pins, pin order and outline against release 1.0),
  `equiv`, `rtl`, `power` on the workload at 0.8 ns, `ir` with the scaled
  macro powers, `lock` on the grade's own limits and `rebuilt` on the
  committed text views (run 26). The own checks pass on it: floorplan and
  scan targets, clock gating, SLVT share overall and in the loop cone, scan
  shift with no SRAM access, the four-state reset run, the proofs of both
  netlists, the loop report at SS and FF, the stream port slacks by endpoint
  on the first placement and the final layout, and the copy run at 0.9 ns
  on both netlists (runs 25 and 26).
- The testbench corrected at the grade's clock, in `a6f4c16`: with it,
  release 1.2 passes every bench run, coverage, mutants, gate simulation and
  a planted late weight copy at 0.8 ns, and every bench run passes at seeds
  1 to 5 on both simulators, at 0.8 and 0.9 ns on release 1.1's RTL and at
  0.9 ns on release 1.0's (`make bench-set`, run 27).
- CI builds release 1.2 and holds the layout inputs of releases 1.0 and 1.1
  to their released content (`make frozen-inputs`); `make signoff` rebuilds
  all three releases and judges each even when an earlier one fails.

Open and known weaknesses:

- Release 1.2 is not signed off. This checkout keeps the locked testbench,
  whose copy run fails at 0.8 ns on its own clock-phase constants and whose
  gaps run fails on a junk offer that it leaves standing at the end of its
  plan; coverage and mutants stop on the copy run. These items and the two
  runs' gate simulations are listed in [signoff/pending](signoff/pending)
  with their reasons, and the release bars fail on them. The corrected bench
  of `24fbbd2` passes them all (run 27) and awaits the lock's renewal. The
  sign-off refuses a pending row on the lock, so a checkout with the
  corrected bench fails every sign-off, CI's early run included, on the lock
  alone; that is why the corrected bench is not the one checked out here.
- The gaps fault also fails seeds 2 to 4 at 0.9 ns on release 1.1's RTL with
  the locked bench, which the sign-off of releases 1.0 and 1.1 does not run
  (it runs seed 1).
- With the corrected reset bench, release 1.2's final netlist shows
  `scan_out` unknown after reset in 321 of 439 checks at 0.8 ns, because
  chains end on registers that no reset clears; every control and data
  output is known. The locked reset bench runs on the RTL alone, at 0.9 ns
  (run 27).
- The two simulators evaluate a call's arguments in opposite orders, and the
  gaps and ahb runs draw twice from one random stream in one call, so their
  stimulus differs between Verilator and the project's simulator (run 27).
- Release 1.2's DRC has been drawn on 117 of the die's 160 windows over nine
  draws, and the last two added five. The other 43, 14 of them with logic
  cells, have not been checked by the deck (run 26).
- Release 1.1 is not signed off. Its `equiv` check leaves 209 registers of
  the hidden layer's adders undecided against the patched copy's new
  synthesis and fails on them. It is listed as a tool limit in
  [signoff/pending](signoff/pending), and `make eco11-equiv` stands in. The
  release bars of release 1.1 fail on that open item.
- The DRC draws on release 1.1's layout have covered 122 of the die's 160
  windows, and the last four of seventeen draws added none. Columns 0 and 15
  of the window grid, most of column 1, the windows over and between the
  survivor banks and one window of the south row were never drawn; four of
  them hold logic cells. The check's help does not say how it chooses
  windows, so why it leaves them out is not known, and the deck has not
  checked them (run 20).
- Not run again on release 1.1: the one-step proof of the ECO's netlist
  against the patched RTL, which ran out of its 1,800 s in run 19; the
  two-step proof of `make eco11-equiv` replaced it.
- Release 1.0's scan-shift run sees 3,336 SRAM accesses while `scan_en` is
  high on all eight macros, because the macro enables come from scan
  registers. It is listed as `scan_shift_sram` in
  [signoff/pending](signoff/pending) and fixed in release 1.1's RTL.
- The rtl check pairs every register by name, but its solver leaves 1,382
  of 22,067 compare points undecided (the product sums of both network
  layers, 1,382 of 22,229 on release 1.1), which rest on its random runs.
  `make equiv` proves the final and the synthesized netlists equal to the
  RTL in full and stands in, and `make eco11-equiv` on release 1.1. The item
  is listed in [signoff/pending](signoff/pending) with a reason that starts
  with `tool:`.
- The SRAM macros have only typical timing views and no layout, so every
  figure through them (their paths, power and drop) is an estimate, and DRC
  and LVS treat them as black boxes. ASAP7 has no LVS deck, so the LVS
  check traced metal to the cells' pins and extracted no device.
- The static drop is fed over every M9 pin shape, because the SoC's bumps
  are not known yet.
- Four mutants survive the mutant check. A clock inversion on one clock gate
  of the traceback's pass queue only shifts a load by half a cycle in
  zero-delay simulation, and a read-done term stuck at 1 in a survivor
  wrapper needs a read and a write of one bank in one cycle, which the bank
  rotation rules out. The other two change a weight bank's data and address
  pins only while the bank is not accessed (a reset value of one data bit,
  and the bank's clock gate held open). That none of them can be seen at the
  ports is reasoned from the RTL, not proved.
- 107 flip-flops stay outside clock gates, each group because it loads in
  every cycle by its function: synchronizers, valid and framing flags that
  must clear, one-cycle pulses, the macro enables and a free-running count
  ([scripts/ungated_registers.tsv](scripts/ungated_registers.tsv)). Seven
  shared gates hold single state bits whose enables rest on invariants of
  the control logic that the bench and the mutants exercise but no proof
  covers.
- Logic cells carry no unit name after synthesis, so the picture's split by
  unit is approximate.
- The loop report's slack comes from OpenROAD's timer on the extracted
  parasitics, not from the sign-off's timer, which reports the whole
  design's worst slack.

The block is flat, so there is no hierarchy to time across.

## Using it

You need the machine's EDA tools and the sign-off command `signoff`, which
judges what the project builds and is the project's sign-off. The tools
behind each step are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | The test command: the patched copy's model test, bench, coverage, mutants and reset run, the check that releases 1.0 and 1.1 keep their released inputs, then release 1.2's flow to the final layout with its early and routed sign-off checks, floorplan, clock-gate, SLVT, utilization and port checks, loop report, equivalence, scan shift and LEF pin comparison |
| `make signoff` | All three releases: every stage to GDS, the ECO, the project's own checks, the views and hand-off, and the whole sign-off of each (`SIGNOFF_FLAGS=--record` or `--release` pass on) |
| `make place`, `make route` | Synthesis and the layout through detailed placement, or to GDS |
| `make handoff`, `make handoff-faults` | The hand-off folder and its checks; the checks on a damaged copy |
| `make views` | The views alone: LEF, Liberty at SS and FF, netlist, SPEF, plain SDC, pin order, GDS |
| `make bench`, `make mutants` | The sign-off's bench and mutant checks |
| `make bench-set` | Every bench run of releases 1.0 and 1.1 at seeds 1 to 5 and each release's main clocks, on Verilator and the simulator, with the planted late copy, from the corrected bench of `a6f4c16` (`BENCH_SET_COMMIT=HEAD` for this checkout's bench) |
| `make equiv`, `make scan-shift`, `make reset-x`, `make loop-report` | Equivalence, scan shift of every chain, four-state reset run, loop report |
| `make check-place`, `make route-reports` | Floorplan and scan targets; clock, SLVT, clock-gate and utilization reports |
| `make picture`, `make picture-final` | The placed and routed pictures, cells coloured by unit |
| `make cells` | Synthesis at `N_HIDDEN` 3 to 7 and the cell counts |
| `make eco11-src`, `make eco11-function` | Release 1.1's patched copy, and its bench, coverage and mutants |
| `make eco11`, `make eco11-signoff` | Release 1.1's ECO on release 1.0's database, and its own checks and sign-off |
| `make eco11-views`, `make eco11-picture` | Release 1.1's views and its text copies for `views/release-1.1`; the picture of the added cells |
| `make -j4 eco11-drc-draws ECO_DRC_SEEDS="1 2 3 4"`, `make eco11-drc-windows` | Further DRC draws on release 1.1's layout, and the map of the windows drawn |
| `make 1250-place`, `make 1250-route`, `make 1250-picture` | Release 1.2's synthesis at 800 ps and layout to detailed placement, or to the final layout; its picture |
| `make 1250-checks`, `make 1250-signoff` | Release 1.2's own checks; those, its views and its whole sign-off |
| `make frozen-inputs` | The check that the inputs of releases 1.0 and 1.1 keep their released content |
| `make 1250-gds`, `make 1250-views` | Release 1.2's GDS, and its views with their checks, the LEF pin comparison with `views/release-1.1` and the sha256 of the GDS, netlist and SPEF |
| `make 1250-views-release`, `make 1250-lef-pins-fault` | Release 1.2's checked text views copied into `views/release-1.2`; the LEF pin comparison on a copy with one pin moved |
| `make model-test`, `make cases`, `make schedule` | Reference model test, test cases, schedule model |

A fresh checkout builds everything into `build/`. Make `build/` a link to a
folder of your own outside the checkout if you want results to persist.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, schedule
- [Interface](doc/interface.rst): ports, registers, resets
- [Integration notes](doc/integration.rst): views, outline, pins, supplies, clocks, budgets
- [Loop report](doc/loop_report.rst): the path metric loop at SS and FF, and those of [release 1.1](doc/loop_report_1.1.rst) and [release 1.2](doc/loop_report_1.2.rst)
- [Release notes](doc/release_notes.rst): releases 1.0, 1.1 and 1.2
- [Units](doc/units.rst): the RTL units and their signals
- [Schedule results](doc/schedule_results.rst): the cycle model's sweep
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Layout flow](flow/README.rst): floorplan, macros, grid, scan, clock tree, routing
- [Runs](runs/table.rst): the table of runs and a record of each run that decided something
