# Wimble-CLI

Wimble-CLI is the TDD pattern and cross-link interference analyzer of a 5G NR drive-test scanner
baseband. For every symbol of the carrier it measures the power and the interference in each group
of 12 resource blocks from four antennas, keeps the last frame in a map that the host reads over
AHB-Lite, and infers the cell's TDD pattern slot by slot with a Viterbi search over 128 hypotheses.
It is one flat block, `wimble_cli`, on sky130hd with eleven SRAM macros, at 100 MHz in modes W
(100 MHz carrier), N (40 MHz carrier) and scan shift on one layout.

![routed layout](doc/layout.png)

The design is **signed off**: a whole `signoff run signoff/wimble_cli.toml --record` on the routed
and metal-filled layout of run 027, at commit 9c7a5e4, ended SIGNOFF PASS with 30 checks passed (DRC
with the kit's density rules, LVS, gatesim, equivalence, slack in every mode and corner, IR drop,
power and the hand-off views rebuilt among them) and frozen, levels, faults and record not
applicable. The RTL was frozen at commit dbc3290 and changed twice since: at commit d4443b3, where a
bench check found a wait-state miss, and at commit 6d73cbe, where the hold bank turns under the
estimator's reads and the product stages take a clock gate for each word, as the congestion reports
and the clock check of runs 024 and 025 called for. Targets that sign-off does not judge are held by
the project's own checks. One of them is missed: shift insertion delay is 4.001 ns on sign-off's
slow-corner parasitics and 4.053 ns on the flow's, against 4.0 ns (see Status).

## Release 1.0

Release 1.0 is commit 3ba9e6a (tag `v1.0`), the layout of run 027. What is signed off, on that
layout: a whole `signoff run signoff/wimble_cli.toml --record` ended SIGNOFF PASS with 30 checks
passed, and `signoff run signoff/wimble_cli.toml --release` ended SIGNOFF PASS with 31 checks
passed, its record check finding the 16 figures of `runs/signoff.csv` unchanged (release run 027,
42 minutes on six threads, beside the fresh-clone CI run below). Every figure in the table below
comes from run 027, built from commit 9c7a5e4, whose layout inputs 3ba9e6a keeps unchanged; the
run record is `runs/027_release_layout.rst`. Open: the project's own shift insertion target (4.001
ns on sign-off's parasitics against 4.0 ns), listed in `signoff/pending` as `clock_insertion`, which
sign-off's release bars do not judge; met5 fill and the supply entry, left to chip assembly. The
hand-off views are committed under `views/` and built by `make handoff`; the integration notes are
`doc/integration.rst`.

A fresh clone of the release commit 3ba9e6a ran `.ci/run` with an empty HOME to the end on twelve
threads (exit 0, 30 minutes) and rebuilt run 027's routed DEF and netlist byte for byte, as a
fresh clone of 55c2d82, which differs only in `doc/integration.rst`, had done on five threads. A fresh clone of 3ba9e6a ran `make signoff` on eight threads to the end (56 minutes,
exit 0): it rebuilt run 027 byte for byte, `make handoff` rebuilt every committed view unchanged,
the whole sign-off run ended SIGNOFF PASS with 31 checks passed and the record unchanged, and every
check of the project's own passed, the clock check with the shift insertion listed.

## Targets and results

Layout figures are those of run 027, built from commit 9c7a5e4 (record in
`runs/027_release_layout.rst`); later commits change no input of the layout. Records of the runs
are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode and corner, extracted wires, 5% derates | >= 0 | setup +0.180 ns, hold +0.252 ns (66 of 66 items); the flow's own extraction reads +0.099 / +0.242 ns; paths through SRAM pins are estimates, since the SRAMs have a typical view only, derated by 10% | sign-off `slack`, whole run on run 027 |
| Throughput: `symbol_cycles` (mode W, real clock rates) | 1,638 to 3,571 | 2,694 | sign-off `bench`, whole run on run 027 |
| Group power written after its last beat leaves the FIFO | 10 hclk cycles | 9 edges, every group (RTL assertion) | testbench |
| Mode switch: shortest pulse on the muxed ingress clock | 8.1 ns | 8.138 ns on the RTL and on the routed netlist, no beat lost or duplicated outside the windows, also with either reset in each step of a switch | `make mode-switch`, `make resets`, `make mode-switch-netlist`, run 027 |
| Scan shift through every chain of the routed netlist | every bit at the listed length | 16 of 16 chains pass | `make scan-shift`, run 027 |
| Insertion delay, slow corner with the derates | 4.0 ns | hclk 3.82 ns, ingress 3.06 ns, shift **4.001 ns (missed)** on sign-off's parasitics; hclk 3.79, ingress 3.06, shift 4.053 ns on the flow's extraction with the kit's rules | `make clock-check-signoff`, `make clock-check`, run 027 |
| Skew per domain, slow corner | 0.6 ns | hclk 0.56 ns, clk_w 0.41 ns, clk_n 0.37 ns, shift 0.56 ns on sign-off's parasitics | `make clock-check-signoff`, run 027 |
| Synthesized cells, `PAIRS` = 6 | about 76,000 planned; the size check's ceiling is 172,000 | 74,599 | sign-off `size`, whole run on run 027 |
| Die | 1.4:1, at most 6,882,000 um² (the outline at RTL freeze, a goal of the limits) | 3,100 x 2,220 um, 6.882 mm² | sign-off `goals`, run 027 |
| Starting utilization | 56% | 55.3% (nearest core height that the SRAM rows allow; see the specification, Outline at RTL freeze) | `make check-utilization`, run 027 |
| Final utilization, fillers left out | at most 70% | 59.3% | `make check-utilization`, run 027 |
| Spare cells for metal-only ECOs | about 0.5% of the cells, on a regular grid | 48 groups, 384 cells (0.51%) on a 240 um grid, the farthest 12.1 um from its point | `make check-floorplan`, run 027 |
| Global routing overflow | none | 0 in the final global route, by OpenROAD's global router with the flow's layer adjustments, whose guides detailed routing follows; the flow's own router, whose routes timing and antenna repair work on, ends 2 edges over the 10 to 30% held back for detailed routing, none short of tracks | run 027 |
| Router DRC / antennas | 0 | 0 / 0 | run 027; sign-off `routing`, `antenna` |
| DRC and LVS (KLayout, Magic and Netgen decks of sign-off) | clean | clean (DRC 3 of 3, LVS 11 of 11 items) with 689,840 fill shapes on met1 to met4; the SRAMs are the kit's black boxes, and the kit's density deck has only upper bounds over the whole die | whole run on run 027 |
| Static IR drop | 3% per rail | 0.047% (0.853 mV); power 178.43 mW at tt on the workload (supplies taken ideal at every met5 strap end, since no bump plan is given); both estimates, with each SRAM taken at 4 mW since the SRAMs have no power view | sign-off `ir`, `power`, whole run on run 027 |
| Scan chains | 16, each in one root; within a root at most one register apart; the longest at most 5% over the even split | 16, each in one root; 4 x 906 and 12 x 1,012 to 1,013; the longest 2.8% over the split of 986 | `make check-scan`, run 027 |
| Hand-off views against the layout | LEF and pins as placed; models within 20 ps of flat timing and of the clock check | LEF and pin order match the routed DEF; port slacks within 9 ps, insertion within 3 ps | `make handoff-check`, run 027 |

## Status

Closed:
- RTL of every unit at full size (`PAIRS` = 6), the reference model and its generated cases.
- The testbench: all twelve runs pass, `registers` with back-to-back AHB transfers and their wait
  states and with transfers held while another slave holds `ahb_hready` low, and `restart` with the
  first beat after a front-end reset and the measured SSB read latency. Sign-off's bench (18 of 18
  items), coverage (97.7% of lines, 94.9% of branches), mutants (29 of 30 and 19 of 20) and gatesim
  on the synthesized and final netlists (24 of 24) pass on run 027.
- The reset simulations (`make resets`): each reset at its minimum length, alone and together,
  stepped through every crossing in mid-traffic, from random start states at four seeds, and in each
  step of a mode switch. No RTL change was needed.
- Equivalence: the final routed netlist is proved equal to the RTL with scan enable and test mode at
  0 (`make equiv EQUIV_STAGE=final`); sign-off's equiv and rtl checks pass (sign-off's rtl check
  rests 2,267 of 48,079 compare points on 20,000 random cycles rather than a proof).
- Constraints for `func_w`, `func_n` and `scan_shift`; sign-off's sdc, constrained, exceptions and
  slack pass in every mode at the slow, typical and fast corners. The closure by path class and the
  four known risks are recorded in `runs/027_release_layout.rst`.
- Floorplan, pins, power grid, scan flop swap, sixteen stitched chains, spare cells, input port
  buffers at their pins, the designed and balanced clock trees, routability-driven placement,
  routing, the eco stage on the routed database, fill cells, metal fill on met1 to met4 and GDS at
  full size (`make final`).
- The hand-off views (`make handoff`): GDS, LEF abstract, timing models for each mode and corner,
  netlists, SPEF, stand-alone constraints and pin order, with the LEF, models, constraints and pin
  order committed under `views/` and held to each build by sign-off's rebuilt check; their own check
  (`make handoff-check`). The integration notes are in `doc/integration.rst`.
- The project's own checks: clock insertion and skew on the flow's extraction and on sign-off's
  (`make clock-check`, `make clock-check-signoff`), floorplan targets and spare cells (`make
  check-floorplan`), starting and final utilization (`make check-utilization`), the scan chains traced
  from the layout (`make check-scan`), four-state simulation (`make xcheck`), the reset simulations,
  the testbench at `PAIRS` = 1 to 5 (`make pairs`), mode switch on the RTL and the netlist, scan shift
  on the netlist, the hand-off views. Each was seen to fail on a bad input.

Open:
- Shift insertion delay misses 4.0 ns: 4.001 ns on sign-off's slow-corner parasitics and 4.053 ns
  on the flow's extraction with the kit's rules (run 027), listed in `signoff/pending` as
  `clock_insertion`. The hclk root reaches the centre mux 0.24 ns later from the east `scan_clk` pin
  than from the south `hclk` pin, and the hclk tree's latest sinks stand at 3.82 ns in mode W.
  Closing it needs a faster hclk tree or `scan_clk` nearer the centre.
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
- Timing and antenna repair work on the flow's own global routes, which end 2 edges over the
  adjusted capacity on run 027; the final global route is OpenROAD's, made without timing weights,
  and only the eco stage after detailed routing times the wires that follow it.
- The flow's extraction gives 5 to 9% more net capacitance than sign-off's with the same kit rules,
  so the flow's timing and clock figures read later than sign-off's (shift 4.053 against 4.001 ns).
- The timing models cannot express port budgets given as maximum delays regardless of clock latency
  (33 port checks in each functional model, 378 in shift), and carry no on-chip variation on the
  arcs from a clock pin to the outputs; the hand-off check does not compare those checks.
- No metal-only ECO has been tried on the spare cells, and the floorplan check cannot see their
  dont_touch flag in a DEF.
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

`make signoff` builds the level from a clean checkout to GDS, builds the hand-off views, then runs
a whole `signoff run signoff/wimble_cli.toml` and every check of the project's own, and fails at the
end if any of them failed. `make handoff` builds the hand-off views into `build/handoff`, `make
handoff-views` and `make handoff-timing-views` copy the built LEF, pin order, models and constraints
into `views/`, and `make
handoff-check` checks them against the layout. `make path-classes` and `make clock-check-signoff`
read a whole sign-off run's output (`SIGNOFF_OUT`, by default `build/signoff/wimble_cli`). Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make
final`, `make image`, `make check-floorplan`, `make clock-check`, `make check-utilization`, `make
check-scan`, `make function`, `make mode-switch`, `make xcheck`, `make resets`, `make pairs`, `make
scan-shift`, `make mode-switch-netlist`, `make early`, `make equiv`. `build/` holds every result and
can be emptied.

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
- `doc/integration.rst`: integration notes for the chip: pins, clocks and balancing, port budgets,
  resets, mode switch, scan, supplies, spare cells and the hand-off views.
- `views/`: the committed hand-off views (LEF, timing models, stand-alone constraints, pin order),
  generated by `make handoff-views` and `make handoff-timing-views`.
- `runs/README.rst`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the last whole sign-off run.
