# Wimble-CLI

Wimble-CLI is the TDD pattern and cross-link interference analyzer of a 5G NR drive-test scanner
baseband. For every symbol of the carrier it measures the power and the interference in each group
of 12 resource blocks from four antennas, keeps the last frame in a map that the host reads over
AHB-Lite, and infers the cell's TDD pattern slot by slot with a Viterbi search over 128 hypotheses.
It is one flat block, `wimble_cli`, on sky130hd with eleven SRAM macros, at 100 MHz in modes W
(100 MHz carrier), N (40 MHz carrier) and scan shift on one layout.

![routed layout](doc/layout.png)

The design is **not signed off**. The RTL is frozen (commit dbc3290). A whole `signoff run` on
the routed layout of run 016 passed 26 checks, DRC, LVS, gatesim, equivalence, IR drop and slack in every mode among them, and failed three
(crossings, clocks, electrical). The configuration and run 017's layout mend all three, and sign-off's
layout and timing checks pass on run 017, but no whole run has been made on run 017, and shift
insertion delay and the scan chain balance miss their targets (see Status).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Layout figures are those
of run 017, built from commit 1e4a54a (later commits change no layout input); sign-off figures
come from the runs named in the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode and corner, extracted wires, 5% derates | >= 0 | run 017: setup +0.142 ns, hold +0.252 ns (66 of 66 items); run 016: +0.181 / +0.153 ns | sign-off `slack`, `signoff run --only` 15 layout and timing checks on run 017; whole run on run 016 |
| Throughput: `symbol_cycles` (mode W, real clock rates) | 1,638 to 3,571 | 2,694 | sign-off `bench`, whole run on run 016 |
| Group power written after its last beat leaves the FIFO | 10 hclk cycles | 9 edges, every group (RTL assertion) | testbench |
| Mode switch: shortest pulse on the muxed ingress clock | 8.1 ns | 8.138 ns on the RTL and on the routed netlist, no beat lost or duplicated outside the windows | `make mode-switch`, `make mode-switch-netlist`, run 017 |
| Scan shift through every chain of the routed netlist | every bit at the listed length | 16 of 16 chains pass | `make scan-shift`, run 017 |
| Insertion delay, extracted, slow corner | 4.0 ns | hclk 3.79 ns, ingress 3.27 ns; **shift 4.71 ns (missed)** | `make clock-check`, run 017 |
| Skew per domain, extracted, slow corner | 0.6 ns | hclk 0.36 ns, clk_w 0.47 ns, clk_n 0.47 ns, shift 0.59 ns | `make clock-check`, run 017 |
| Synthesized cells, `PAIRS` = 6 | about 86,000 planned | 75,517 | sign-off `size`, whole run on run 016 |
| Die | 1.4:1, within 7 mm² | 3,100 x 2,220 um, 6.882 mm² | floorplan |
| Starting utilization | 56% | 55.4% (nearest core height that the SRAM rows allow; see the specification, Outline at RTL freeze) | floorplan, run 016 |
| Router DRC / antennas | 0 | 0 / 0 | run 017; sign-off `routing`, `antenna` |
| DRC and LVS (KLayout, Magic and Netgen decks of sign-off) | clean | clean on run 016; not run on run 017 | whole run on run 016 (commit 581cc72) |
| Static IR drop | 3% per rail | 0.047% (supplies taken ideal at every met5 strap end, since no bump plan is given) | sign-off `ir`, whole run on run 016 |
| Scan chains | 16, lengths within 10% | 4 x 906 and 12 x 1,012 to 1,013, 10.6% apart (missed) | run 017 |

## Status

Closed:
- RTL of every unit at full size (`PAIRS` = 6), the reference model and its generated cases. The
  RTL is frozen at commit dbc3290, whose change the scan shift simulation called for.
- The testbench: all eleven runs pass; sign-off's bench, coverage (90% of lines and branches),
  mutants (28 of 30 and 18 of 20; four survivors change no output, see commit e3f955a) and gatesim
  (synthesized and final netlists, three random starts and all ones) pass.
- Equivalence: the final routed netlist is proved equal to the RTL with scan enable and test mode at
  0 (`make equiv EQUIV_STAGE=final`); sign-off's equiv and rtl checks pass.
- Constraints for `func_w`, `func_n` and `scan_shift`; sign-off's sdc, constrained, exceptions and
  slack pass in every mode at the slow, typical and fast corners.
- Floorplan, pins, power grid, scan flop swap, sixteen stitched chains, the designed and balanced
  clock trees, routing, the eco stage on the routed database, fill cells and GDS at full size
  (`make final`).
- The project's own checks: clock insertion and skew (`make clock-check`), floorplan targets
  (`make check-floorplan`), four-state simulation (`make xcheck`), mode switch on the RTL and the
  netlist, scan shift on the netlist. Each was seen to fail on a bad input.

Open (listed in `signoff/pending`):
- Shift insertion delay is 4.71 ns against 4.0 ns: `scan_clk` enters on the east edge and crosses the
  die to the ingress root on the west edge. A `scan_clk` pin or a scan clock of its own near the
  ingress root is needed.
- The scan chains are 10.6% apart against 10%, since every chain stays in one clock root.
- The locked limits give `cells = 172000` where the specification plans about 86,000; the lock
  stands as written and the difference is listed.
- No whole sign-off run has been made on run 017, the last layout: its DRC, LVS, power, IR,
  gatesim and mutants figures rest on run 016, whose layout differs from the clock tree on.
- Global routing ends 42 tracks over the adjusted capacity on 39 gcell edges (each edge still has
  free tracks), no metal fill is inserted, and no script holds the final utilization to a target.
- The IR drop is computed with ideal supplies on every met5 strap end; no bump or pad plan is given.
- Sign-off's record check compares against `runs/signoff.csv`, written by the run on run 016.

Weaknesses found and not mended:
- The tracker queues two closed slots; a third closing meanwhile is lost with no counter.
- `rtl/wimble_report.sv` reads entry 7 of a 7-entry store in one expression (never reached after
  reset).
- The pin-to-FIFO-read latency of 4 to 8 cycles is derived, not measured in mode N.
- The RTL's latency assertion covers only groups that close into a free hold bank, away from another
  close, and the RTL's assertions can fire before the first reset when the simulation starts from
  random register values.
- The netlist mode-switch run forms the array's ready again from registers, so the real ready net
  is not observed; the scan shift simulation covers neither capture nor shift timing.
- AHB back-to-back pipelined transfers are not exercised by a bench run of their own.

## Building and testing

The test command is `make ci`. It runs the model's checks, `signoff run` for lock, design, bench,
coverage and mutants, the mode-switch and four-state simulations, the flow at full size through
detailed routing, the eco stage, fill and GDS, the floorplan check, `signoff run --early` on the
placed design, equivalence of the placed and final netlists, and on the routed layout sign-off's
placement, macros, grid, routing, antenna, parasitics, slack, sdc, constrained and exceptions
checks, the clock check, the scan shift simulation and the netlist mode-switch simulation. A miss
passes only while `signoff/pending` lists it.

`make signoff` builds the level from a clean checkout to GDS, then runs a whole
`signoff run signoff/wimble_cli.toml` and every check of the project's own, and fails at the end
if any of them failed. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make image`, `make check-floorplan`, `make clock-check`,
`make function`, `make mode-switch`, `make xcheck`, `make scan-shift`, `make mode-switch-netlist`,
`make early`, `make equiv`. `build/` holds every result and can be emptied.

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with the sky130 SRAM
macros, Verilator, OpenROAD, KLayout and Python 3 with pytest. The synthesizer, the layout tool,
the simulator and the equivalence checker that the flow uses are named, with their versions and the
steps they run, in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, clocks and modes, resets, budgets, size, floorplan, the outline
  at RTL freeze, the clock trees as built, scan and verification.
- `doc/interface.rst`: ports, registers, map, report records, SSB link, mode switch, resets and
  the outcome of requests that meet.
- `doc/design_review.rst`: the failing cases found in review and what covers them.
- `runs/README.rst`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the last whole sign-off run.
