# Tellurite-DET

Tellurite-DET is the neural-network joint detector of a two-track (TDMR)
hard-disk read channel. Each cycle of its 1.11 GHz clock it takes one joint
symbol, a 6-bit equalized sample from each of two readers and a prior LLR per
track. A window of five samples per reader feeds a hidden layer of
`N_HIDDEN` = 7 neurons and an output layer that forms sixteen branch
metrics. A fully connected 4-state add-compare-select keeps 10-bit modulo
path metrics, and a block traceback with soft output returns a hard decision
and a 6-bit LLR per track, in bit order, 840 cycles after each symbol. An
AHB-Lite slave on the 400 MHz fabric clock loads 24 zone-and-head weight
sets. The block is one flat level on ASAP7, with eight SRAM macros.

![Placed layout](doc/images/placed.png)

The picture is the placed layout (`make picture`, at commit `d908b4e`):
weight banks on the west edge with their pins facing east, the four survivor
banks in two pairs around the traceback logic, and the reorder banks on the
east edge by the output pins. The stream and AHB pins are on the south edge.

## Targets and results

Figures come from the runs named, at the commit given. The placed timing is
with ideal clocks, before the clock tree.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C), setup | 900 ps, 27 ps uncertainty, 5% OCV | +27.6 ps worst slack after placement | runs/02, `d908b4e` |
| Hold at FF | 8 ps uncertainty | not measured yet (no clock tree) | |
| ACS loop, path metric to path metric | no exception, met at SS | +48.5 ps after placement | runs/02, `d908b4e` |
| Throughput | 1.0 symbol a cycle | 1.0000 (`bench_symbols_per_cycle`) | sign-off bench check, `b20dd9a` |
| Latency, acceptance to LLR | at most 1,060 cycles | 840 (`bench_latency_cycles`) | sign-off bench check, `b20dd9a` |
| Standard cells | about 82,000 planned, 164,000 ceiling | 37,536 at `N_HIDDEN` = 7 | runs/01, `b20dd9a` |
| SLVT share | at most 32% of cells | 26.9% after placement | runs/02, `d908b4e` |
| Starting utilization | 62% | 61.8% (154.28 x 96.39 um core) | runs/02, `d908b4e` |
| Static IR drop | at most 2% per rail | estimate 1.53% VDD, 1.28% VSS (flow's own, not sign-off) | runs/02, `d908b4e` |
| Scan | at most 32 chains | 32 chains, all shift in simulation | `make scan-shift`, `d908b4e` |
| Routing layers | signals on M1 to M7 | set in the flow, not routed yet | |

The synthesized size is well below the planned 82,000 cells at every
allowed `N_HIDDEN` (runs/01), so the largest value, 7, is used.

## Status

Closed:

- The specification, interface document and design review table (doc/).
- The bit-exact reference model and the schedule cycle model, which swept
  every sector length from 1 to 1,024 with every gap from 64 to 300.
- The full-size RTL of every unit, passing its unit tests and the top-level
  testbench: all twelve runs of the sign-off's bench check pass, and the
  sign-off's mutant check passes both draws. The sign-off's coverage check
  passes with 99.8% of lines and 99.4% of branches (at `9dffa35`).
- The flow through detailed placement on the designed floorplan, with the
  floorplan and scan checks, the early sign-off run, the equivalence of the
  placed netlist with the RTL, and the scan shift of every chain.

Open (each is listed in `signoff/pending` with its figure):

- Clock tree, routing, fill and GDS, and therefore every sign-off check
  that needs the final layout: timing with extracted parasitics at SS and
  FF, clocks, electrical, routing, grid, IR drop, power, DRC and LVS.

The design is not signed off: no whole `signoff run` has given SIGNOFF PASS.

The block is flat, so there is no hierarchy to time across.

## Using it

You need the machine's EDA tools and the sign-off command `signoff`, which
judges what the project builds. The tools behind each step are listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | The test command: model test, bench and mutants, flow through placement, placed checks, equivalence, scan shift |
| `make bench`, `make mutants` | The sign-off's bench and mutant checks |
| `make place` | Synthesis and every layout stage through detailed placement |
| `make check-place`, `make timing-place` | Floorplan and scan targets, placed timing |
| `make equiv`, `make scan-shift` | Equivalence of the placed netlist, scan shift of every chain |
| `make cells` | Synthesis at `N_HIDDEN` 3 to 7 and the cell counts |
| `make model-test`, `make cases`, `make schedule` | Reference model test, test cases, schedule model |

Make `build/` a link to a folder of your own outside the checkout if you
want results to persist; a fresh checkout builds everything into `build/`.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, schedule
- [Interface](doc/interface.rst): ports, registers, resets
- [Units](doc/units.rst): the RTL units and their signals
- [Schedule results](doc/schedule_results.rst): the cycle model's sweep
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Layout flow](flow/README.rst): floorplan, macros, grid, scan
- [Runs](runs/): records of the runs that decided something
