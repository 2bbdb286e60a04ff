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

![Routed layout](doc/images/routed.png)

The picture is the routed layout (drawn by `make picture-final WIDTH=720` at commit
`bf2467d`): the weight banks on the west edge with their pins facing east,
the four survivor banks in two columns around the traceback logic, and the
reorder banks on the east edge by the output pins. The stream and AHB pins
are on the south edge, the clock, reset, test and scan pins on the west edge.

## Targets and results

The design signs off: a whole `signoff run signoff/tellurite_det.toml` on the
routed layout of commit `730d928` gives SIGNOFF PASS, 29 checks passed and five not
applicable (runs/07 and runs/09). The figures below come from that run unless
the last column names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup at SS (0.63 V, 100 C) | 900 ps, 27 ps uncertainty, 5% OCV | +78.7 ps worst slack | sign-off `slack` |
| Hold at FF, both modes | 8 ps uncertainty | +10.9 ps worst slack | sign-off `slack` |
| Scan shift at 100 MHz, setup at SS | 10 ns | +2,732.6 ps | sign-off `slack` |
| ACS loop, path metric to path metric | no exception, met at SS and FF | no exception; +112.5 ps at SS | `make loop-report` |
| Throughput | 1.0 symbol a cycle | 1.0000 | sign-off `bench` |
| Latency, acceptance to LLR | at most 1,060 cycles | 840 | sign-off `bench` |
| Standard cells | about 82,000 planned, 164,000 ceiling | 37,528 synthesized at `N_HIDDEN` = 7 | sign-off `size`, runs/01 |
| SLVT share | at most 32% of cells | 9.9% (31.7% before the recovery stage) | `make vt-share` |
| Starting utilization | 62% | 61.8%, 69.6% after routing | runs/02, sign-off `placement` |
| Outline | 1.6:1, long side south | core 154.278 x 96.390 um, die 158.598 x 100.710 um | runs/08 |
| Static IR drop | at most 2% per rail | 0.47% | sign-off `ir` |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | sign-off `routing` |
| Scan | at most 32 chains, clock gating throughout | 32 chains, all shift; 57.4% of flip-flops behind clock gates | `make scan-shift`, `make gate-share` |
| Clock skew at the registers | sign-off's bound | 18.8 ps; port skew 11.5 ps | sign-off `clocks` |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | sign-off `coverage` |

The synthesized size is well below the planned 82,000 cells at every
allowed `N_HIDDEN` (runs/01), so the largest value, 7, is used. Nothing was
added to reach a size.

## Status

Closed:

- The specification, interface document, integration notes and design
  review table (doc/).
- The bit-exact reference model and the schedule cycle model, which swept
  every sector length from 1 to 1,024 with every gap from 64 to 300.
- The full-size RTL, frozen at `bf2467d` (runs/08), with its testbench of
  twelve runs, the four-state reset run, coverage and mutants.
- The flow from synthesis to GDS, with a threshold recovery stage that
  swaps SLVT cells to LVT where slack allows, the hand-off views, and the
  whole sign-off with SIGNOFF PASS. The pending list is empty.

Open and known weaknesses:

- The SRAM macros have only typical timing views and no layout, so every
  figure through them (their paths, power and drop) is an estimate, and DRC
  and LVS treat them as black boxes. ASAP7 has no LVS deck, so the LVS
  check traced metal to the cells' pins and extracted no device.
- The static drop is fed over every M9 pin shape, because the SoC's bumps
  are not known yet.
- Two mutants survive the mutant check, which catches 29 of 30 and 19 of
  20: a clock inversion on one clock gate of the traceback's pass queue and
  a read-done term stuck at 1 in a survivor wrapper. By reading the RTL,
  neither can be seen at the ports in zero-delay simulation (the first only
  shifts a load by half a cycle, the second needs a read and a write of one
  bank in one cycle, which the bank rotation rules out). This is reasoned,
  not proved.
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
| `bash .ci/run` | The test command: model test, bench, coverage and mutants, reset run, flow to GDS, placed and routed checks, loop report, equivalence, scan shift |
| `make signoff` | Every stage to GDS, the project's own checks, then the whole sign-off |
| `make place`, `make route` | Synthesis and the layout through detailed placement, or to GDS |
| `make views` | Hand-off views: LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS |
| `make bench`, `make mutants` | The sign-off's bench and mutant checks |
| `make equiv`, `make scan-shift`, `make reset-x`, `make loop-report` | Equivalence, scan shift of every chain, four-state reset run, loop report |
| `make check-place`, `make route-reports` | Floorplan and scan targets; clock, SLVT, clock-gate and utilization reports |
| `make cells` | Synthesis at `N_HIDDEN` 3 to 7 and the cell counts |
| `make model-test`, `make cases`, `make schedule` | Reference model test, test cases, schedule model |

A fresh checkout builds everything into `build/`. Make `build/` a link to a
folder of your own outside the checkout if you want results to persist.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, schedule
- [Interface](doc/interface.rst): ports, registers, resets
- [Integration notes](doc/integration.rst): views, placement, budgets, bring-up
- [Units](doc/units.rst): the RTL units and their signals
- [Schedule results](doc/schedule_results.rst): the cycle model's sweep
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Layout flow](flow/README.rst): floorplan, macros, grid, scan, clock tree, routing
- [Runs](runs/table.rst): the table of runs and a record of each run that decided something
