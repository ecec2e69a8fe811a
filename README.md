# Wimble-CLI

Wimble-CLI is the TDD pattern and cross-link interference analyzer of a 5G NR drive-test scanner
baseband. For every symbol of the carrier it measures the power and the interference in each group
of 12 resource blocks from four antennas, keeps the last frame in a map that the host reads over
AHB-Lite, and infers the cell's TDD pattern slot by slot with a Viterbi search over 128 hypotheses.
It is one flat block, `wimble_cli`, on sky130hd with eleven SRAM macros, at 100 MHz in modes W
(100 MHz carrier), N (40 MHz carrier) and scan shift on one layout.

![placed layout](doc/layout.png)

The design is **not signed off**. The layout is routed with no router DRC violation and meets
functional timing on extracted wires, but clock skew, shift hold and the scan chain balance miss
their targets, and no whole sign-off run has been made yet (see Status).

## Targets and results

Figures come from the runs named in the last column, at the commit given there.

| Target | Limit | Measured | Run |
|---|---|---|---|
| hclk setup, ss 1.60 V 100 C, placed, ideal clocks | WNS >= 0 (-0.5 ns allowed at placement) | +0.275 ns | runs/ layout run 005, commit 0531b0a |
| clk_w / clk_n setup, placed, ideal clocks | WNS >= 0 | +7.135 / +19.778 ns | run 005, commit 0531b0a |
| hold, ff 1.95 V -40 C, placed, ideal clocks | >= 0 | +0.147 ns | run 005, commit 0531b0a |
| Throughput: `symbol_cycles` (mode W, real clock rates) | 1,638 to 3,571 | 2,694 | `signoff --only bench`, commit 471c4eb |
| Group power written after its last beat leaves the FIFO | 10 hclk cycles | 9 edges, every group (RTL assertion) | testbench, commit 471c4eb |
| Mode switch: shortest pulse on the muxed ingress clock | 8.1 ns | 8.138 ns, no beat lost or duplicated outside the windows | `make mode-switch`, commit 471c4eb |
| Synthesized cells, `PAIRS` = 6 | about 86,000 planned | 74,334 (76,442 at the first synthesis) | runs/ synthesis table |
| Die | 1.4:1, within 7 mm² | 3,100 x 2,220 um, 6.88 mm² | floorplan, commit 0531b0a |
| Starting utilization | 56% | 53.9% synthesized, 57% placed with scan flops and taps | run 005 |
| Insertion delay (routed, extracted) | 4.0 ns | hclk 3.25 ns, ingress 2.50 ns, scan_clk 3.51 ns | runs/ layout run 011 |
| Skew per domain (routed, extracted) | 0.6 ns | hclk 1.05 ns, ingress 0.34 ns, scan_clk 1.52 ns (missed) | run 011 |
| Setup / hold, func_w and func_n, routed, extracted wires | >= 0 | +0.620 / +0.006 ns | run 011 |
| Hold, scan_shift, routed | >= 0 | -0.241 ns at 4 endpoints (missed) | run 011 |
| Router DRC / antennas | 0 | 0 / 0 | run 011 |
| Static IR drop | 3% per rail | not measured yet | |

## Status

Closed:
- RTL of every unit at full size (`PAIRS` = 6), the reference model and its generated cases.
- The testbench: all eleven runs pass, and `signoff run --only lock,design,bench,mutants` passes
  (28 of 30 mutants caught over all modules, 18 of 20 in control logic; commit e3f955a).
- Coverage: `signoff run --only coverage` passes the 90% line and branch bars (commit 1870182).
- Equivalence: the synthesized netlist and the stitched netlist after the trial clock tree are
  proved equal to the RTL with scan enable and test mode at 0 (`make equiv`).
- Constraints for `func_w`, `func_n` and `scan_shift`; `signoff --early` passes sdc, constrained and
  exceptions on the placed design.
- Floorplan, pins, power grid, scan flop swap, placement with sixteen stitched scan chains, the
  designed clock trunk, routing and GDS at full size (`make place cts route final`).

Open (listed in `signoff/pending` where sign-off judges them):
- Clock skew (1.05 ns on hclk, 1.52 ns in shift), four shift hold endpoints, scan chains 10.6%
  apart, and 74 tracks of global-route overflow against the reduced capacity.
- Metal fill, KLayout DRC and LVS, and a whole sign-off run on the routed layout.
- Gate-level simulation and the equivalence of the routed netlist.
- The scan shift simulation and the mode-switch simulation on the netlist.
- The locked limits give `cells = 172000` where the specification plans about 86,000; the lock
  stands as written and the difference is listed.

## Building and testing

The test command is `make ci`. It runs the model's checks, `signoff run` for lock, design, bench and
mutants, the mode-switch and four-state simulations, the flow at full size to detailed placement,
the floorplan check and `signoff run --early` on the placed design. Other targets: `make synth`,
`make floorplan`, `make place`, `make image`, `make check-floorplan`, `make function`,
`make mode-switch`, `make xcheck`, `make early`. `build/` holds every result and can be emptied.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with the sky130 SRAM
macros, Verilator, OpenROAD and Python 3 with pytest. The synthesizer, the layout tool, the
simulator and the equivalence checker that the flow uses are named, with their versions and the
steps they run, in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, clocks and modes, resets, budgets, size, floorplan.
- `doc/interface.rst`: ports, registers, map, report records, SSB link, mode switch, resets and
  the outcome of requests that meet.
- `doc/design_review.rst`: the failing cases found in review and what covers them.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
