# Wimble-CLI

Wimble-CLI is the TDD pattern and cross-link interference analyzer of a 5G NR drive-test scanner
baseband. For every symbol of the carrier it measures the power and the interference in each group
of 12 resource blocks from four antennas, keeps the last frame in a map that the host reads over
AHB-Lite, and infers the cell's TDD pattern slot by slot with a Viterbi search over 128 hypotheses.
It is one flat block, `wimble_cli`, on sky130hd with eleven SRAM macros, at 100 MHz in modes W
(100 MHz carrier), N (40 MHz carrier) and scan shift on one layout.

![routed layout](doc/layout.png)

The design is **signed off**: a whole `signoff run signoff/wimble_cli.toml --record` on the routed
and metal-filled layout of run 026, at commit 0376e77, ended SIGNOFF PASS with 29 checks passed (DRC
with the kit's density rules, LVS, gatesim, equivalence, slack in every mode and corner, IR drop and
power among them) and frozen, rebuilt, levels, faults and record not applicable. The RTL was frozen
at commit dbc3290 and changed twice since: at commit d4443b3, where a bench check found a wait-state
miss, and at commit 6d73cbe, where the hold bank turns under the estimator's reads and the product
stages take a clock gate for each word, as the congestion reports and the clock check of runs 024 and
025 called for. Targets that sign-off does not judge are held by the project's own checks.

## Targets and results

Layout figures are those of run 026, built from commit 0376e77; later commits change no input of the
layout. Records of the runs are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode and corner, extracted wires, 5% derates | >= 0 | setup +0.153 ns, hold +0.232 ns (66 of 66 items); the flow's own extraction reads +0.085 / +0.262 ns; paths through SRAM pins are estimates, since the SRAMs have a typical view only, derated by 10% | sign-off `slack`, whole run on run 026 |
| Throughput: `symbol_cycles` (mode W, real clock rates) | 1,638 to 3,571 | 2,694 | sign-off `bench`, whole run on run 026 |
| Group power written after its last beat leaves the FIFO | 10 hclk cycles | 9 edges, every group (RTL assertion) | testbench |
| Mode switch: shortest pulse on the muxed ingress clock | 8.1 ns | 8.138 ns on the RTL and on the routed netlist, no beat lost or duplicated outside the windows | `make mode-switch`, `make mode-switch-netlist`, run 026 |
| Scan shift through every chain of the routed netlist | every bit at the listed length | 16 of 16 chains pass | `make scan-shift`, run 026 |
| Insertion delay, extracted, slow corner | 4.0 ns | hclk 3.66 ns, ingress 3.08 ns, shift 3.89 ns | `make clock-check`, run 026 |
| Skew per domain, extracted, slow corner | 0.6 ns | hclk 0.31 ns, clk_w 0.25 ns, clk_n 0.25 ns, shift 0.31 ns | `make clock-check`, run 026 |
| Synthesized cells, `PAIRS` = 6 | about 76,000 planned; the size check's ceiling is 172,000 | 74,599 | sign-off `size`, whole run on run 026 |
| Die | 1.4:1, at most 6,882,000 um² (the outline at RTL freeze, a goal of the limits) | 3,100 x 2,220 um, 6.882 mm² | floorplan |
| Starting utilization | 56% | 55.3% (nearest core height that the SRAM rows allow; see the specification, Outline at RTL freeze) | `make check-utilization`, run 026 |
| Final utilization, fillers left out | at most 70% | 59.4% | `make check-utilization`, run 026 |
| Global routing overflow | none | 0 in the final global route, by OpenROAD's global router with the flow's layer adjustments, whose guides detailed routing follows; the flow's own router, whose routes timing and antenna repair work on, still ends 7 edges one track over the 10 to 30% held back for detailed routing, none short of tracks | run 026 |
| Router DRC / antennas | 0 | 0 / 0 | run 026; sign-off `routing`, `antenna` |
| DRC and LVS (KLayout, Magic and Netgen decks of sign-off) | clean | clean (DRC 3 of 3, LVS 11 of 11 items) with 682,828 fill shapes on met1 to met4; the SRAMs are the kit's black boxes, and the kit's density deck has only upper bounds over the whole die | whole run on run 026 |
| Static IR drop | 3% per rail | 0.047% (0.85 mV); power 179 mW at tt on the workload (supplies taken ideal at every met5 strap end, since no bump plan is given); both estimates, with each SRAM taken at 4 mW since the SRAMs have no power view | sign-off `ir`, whole run on run 026 |
| Scan chains | 16, each in one root; within a root at most one register apart; the longest at most 5% over the even split | 16, each in one root; 4 x 906 and 12 x 1,012 to 1,013; the longest 2.8% over the split of 986 | `make check-scan`, run 026 |

## Status

Closed:
- RTL of every unit at full size (`PAIRS` = 6), the reference model and its generated cases.
- The testbench: all twelve runs pass, `registers` now with back-to-back AHB transfers and their wait
  states, and with transfers held while another slave on the bus holds `ahb_hready` low (32 held
  transfers, each taken once in the first cycle with `ahb_hready` high). Sign-off's bench (17 of 17
  items), coverage (97.7% of lines, 94.9% of branches) and mutants (29 of 30 and 19 of 20) pass
  with the `restart` run. Gatesim on the synthesized and final netlists (22 of 22) passed with the
  eleven runs before it and was not run again.
- Equivalence: the final routed netlist is proved equal to the RTL with scan enable and test mode at
  0 (`make equiv EQUIV_STAGE=final`); sign-off's equiv and rtl checks pass (sign-off's rtl check
  rests 2,266 of 48,079 compare points on 20,000 random cycles rather than a proof).
- Constraints for `func_w`, `func_n` and `scan_shift`; sign-off's sdc, constrained, exceptions and
  slack pass in every mode at the slow, typical and fast corners.
- Floorplan, pins, power grid, scan flop swap, sixteen stitched chains, the designed and balanced
  clock trees, routability-driven placement, routing, the eco stage on the routed database, fill
  cells, metal fill on met1 to met4 and GDS at full size (`make final`). The final global route
  ends with no overflow (run 026). Insertion delay and skew are
  within their limits in every mode. Sign-off's DRC runs the kit's density rules on the filled GDS.
- The project's own checks: clock insertion and skew (`make clock-check`), floorplan targets
  (`make check-floorplan`), starting and final utilization (`make check-utilization`), the scan chains
  traced from the layout (`make check-scan`), four-state simulation (`make xcheck`), the testbench at
  `PAIRS` = 1 to 5 (`make pairs`), mode switch on the RTL and the netlist, scan shift on the netlist. Each
  was seen to fail on a bad input.

Open:
- met5 is not filled: its straps are the block's supply pins, and chip assembly fills met5 with the
  top's own straps. The kit's density deck has no minimum and no windows, so the fill's density is
  judged only by the platform's fill rules.
- The IR drop is computed with ideal supplies on every met5 strap end; no bump or pad plan is given.

Weaknesses found and not mended:
- Two mutants survive. The tracker queue's frame field without reset is read only in a step, which
  starts from a valid entry, after it was written. The estimator's group slot taken in every cycle
  differs only if the hold bank's context changes while a group is held, which only a clock gate's
  test enable allows. Both were read in the RTL and not proved: the equivalence checker gave no
  answer for either within 750 s, and it takes a named reset only with a single clock. The mutant
  that drops the reset of the ingress writer's first reset synchronizer stage is caught by the
  `restart` run, which checks the first beat taken after `fe_rst_n` against the specification.
- Timing and antenna repair work on the flow's own global routes, which end 7 edges over the
  adjusted capacity on run 026; the final global route is OpenROAD's, made without timing weights,
  and only the eco stage after detailed routing times the wires that follow it.
- Shift insertion keeps 112 ps of margin (3.89 ns against 4.0 ns, run 026), measured with the flow's own
  extraction: the hclk root ends about 0.24 ns later in shift than in mode W, because the `scan_clk`
  trunk to the centre is longer than the hclk pin's.
- Below `PAIRS` = 6 only the `ssb_sweep`, `interferer` and `workload` runs are made, at each size
  from 1 to 5 (`make pairs`); the other eight runs and the netlists below 6 are not simulated. The RTL's assertions on
  the hold bank count its turns, not its contents, which only the testbench's map and register
  checks compare.
- The tracker queues two closed slots; a third closing meanwhile is lost with no counter.
- `rtl/wimble_report.sv` reads entry 7 of a 7-entry store in one expression (never reached after
  reset).
- The RTL's latency assertion covers only groups that close into a free hold bank, away from another
  close, and the RTL's assertions can fire before the first reset when the simulation starts from
  random register values. The random-start reset simulation holds them off until the first reset has
  acted; other benches that start from random values would need the same.
- The netlist mode-switch run observes the array's ready net, found by its function, but no delay;
  the scan shift simulation covers neither capture nor shift timing.
- The reset simulations judge lost and duplicated beats per symbol at the ports, and a reset gap
  excuses whole symbols (about half of those sent in the crossing run).

## Building and testing

The test command is `make ci`. It runs the model's checks and the tests of the project's layout
scripts, `signoff run` for lock, design, bench,
coverage and mutants, the mode-switch, reset and four-state simulations, the testbench at `PAIRS` = 1 to 5, the
flow at full size through detailed routing, the eco stage, fill and GDS, the floorplan check, `signoff run --early` on the
placed design, equivalence of the placed and final netlists, and on the routed layout sign-off's
placement, macros, grid, routing, antenna, parasitics, slack, sdc, constrained and exceptions
checks, the clock, utilization and scan chain checks, the scan shift simulation and the netlist
mode-switch simulation. A miss passes only while `signoff/pending` lists it.

At commit e79024b a fresh clone ran `.ci/run` with an empty HOME to the end (exit 0, 31 minutes on
six threads) and rebuilt run 026's routed DEF and netlist and the final global route's guides byte
for byte (run 026 itself was built on ten threads). At commit 50907fa, with `make pairs` at every
`PAIRS` from 1 to 5, a second fresh clone ran `.ci/run` with an empty HOME to the end (exit 0) and
rebuilt the same DEF and netlist; later commits change documents only.

`make signoff` builds the level from a clean checkout to GDS, then runs a whole
`signoff run signoff/wimble_cli.toml` and every check of the project's own, and fails at the end
if any of them failed. A fresh clone at commit 8dda931 ran `make signoff` on eight threads to the
end (53 minutes): it rebuilt run 026 byte for byte, the whole sign-off run ended SIGNOFF PASS with
30 checks passed, its record check finding the 16 figures of `runs/signoff.csv` unchanged, and
every check of the project's own passed (`make pairs` then ran `PAIRS` = 1 only). Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make image`, `make check-floorplan`, `make clock-check`,
`make check-utilization`, `make check-scan`,
`make function`, `make mode-switch`, `make xcheck`, `make resets`, `make pairs`, `make scan-shift`,
`make mode-switch-netlist`, `make early`, `make equiv`. `build/` holds every result and can be emptied.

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
