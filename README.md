# Wimble-CLI

Wimble-CLI is the TDD pattern and cross-link interference analyzer of a 5G NR drive-test scanner
baseband. For every symbol of the carrier it measures the power and the interference in each group
of 12 resource blocks from four antennas, keeps the last frame in a map that the host reads over
AHB-Lite, and infers the cell's TDD pattern slot by slot with a Viterbi search over 128 hypotheses.
It is one flat block, `wimble_cli`, on sky130hd with eleven SRAM macros, at 100 MHz in modes W
(100 MHz carrier), N (40 MHz carrier) and scan shift on one layout.

![routed layout](doc/layout.png)

The design is **signed off**: a whole `signoff run signoff/wimble_cli.toml --record` on the routed
and metal-filled layout of run 028 ended SIGNOFF PASS with 30 checks passed (DRC with the kit's
density rules, LVS, gatesim, equivalence, slack in every mode and corner, IR drop, power and the
hand-off views rebuilt among them) and frozen, levels, faults and record not applicable. The RTL was
frozen at commit dbc3290 and changed twice since: at commit d4443b3, where a bench check found a
wait-state miss, and at commit 6d73cbe, where the hold bank turns under the estimator's reads and the
product stages take a clock gate for each word, as the congestion reports and the clock check of runs
024 and 025 called for. Targets that sign-off does not judge are held by the project's own checks,
and every one of them is met on run 028 (see Status). Release 1.2, the layout of run 029, is an eco
on run 028 that counts lost tracker slots as dropped records; a whole sign-off run of its own
configuration ended SIGNOFF PASS as well (see Release 1.2).

## Release 1.2

Release 1.2 is commit 41fdcca (tag `v1.2`), the layout of run 029. It changes the function on
release 1.1's routed layout, as the interface description and the specification give it (Report
stream, Requests that meet, Pattern tracker, Release 1.2 eco):

- a tracker slot that closes while both places of the tracker's queue are taken is counted as a
  dropped record in REPORT_DROPS, STATUS[8] and the drop field of the next record, once a cycle
  (a port drop and a lost slot in one cycle, or two slots lost in one cycle, count one);
- ID reads 0x5743_0102 (0x5743_0100 in releases 1.0 and 1.1).

**It is not a metal-only ECO.** It uses eleven spare cells (group 1_3 whole, one inverter of group
2_4, a NAND, the mux and the tie of group 2_5) and adds one `buf_4` in the sites of two fillers.
Every arrangement of the spare gates alone missed setup at the slow corner, by 0.076 ns at best:
the tracker's late nets come from the smallest NAND2 and NOR2, the nearest spare group lies 100 um
away because the tracker row holds none, and one of those nets must enter the spare `mux2_2`. The
buffer beside that net's driver takes the wire (the reasons and the trials are in
`runs/029_release_1_2_eco.rst`). No other start cell is moved, resized or removed, the clock tree,
ports, pins, pin order and outline are unchanged, and via3, met4, via4 and met5 are unchanged; the
eco's wires are on met1 to met3. The frozen table therefore does not keep the base layers, which
change at the buffer and the two fillers it replaces.

![release 1.2 eco region](doc/eco_release_1_2.png)

The picture (`make eco-image`, run 029) shows the eco's region, 620 by 440 um: group 1_3 at the
lower left, the buffer above it, groups 2_4 and 2_5 at the top, and the rerouted nets highlighted.

The sources of release 1.1 stay frozen, and `make final` still rebuilds run 028 byte for byte. The
change to the RTL, the model and the testbench is `eco/release_1_2.patch`, which `make eco-source`
applies to a copy under `build/eco/src`; `make eco-layout` makes the eco from `make final`'s routed
database with `scripts/eco_plan.py` (nets found by their function) and `flow/eco_release_1_2.tcl`.
Sign-off's configuration of the eco is `signoff/wimble_cli_eco.toml`, with the same locked limits,
the patched design, the patched synthesis for equivalence, and a frozen table whose start is release
1.1's routed layout.

What is signed off, on run 029 (the layout of commit c773099, rebuilt in a clean build folder from
`make final`'s byte-for-byte copy of run 028): a whole `signoff run signoff/wimble_cli_eco.toml
--record` at commit 3787881 ended SIGNOFF PASS with 31 checks passed (34 minutes on nine threads;
levels, faults and record not applicable), and wrote the `wimble_cli_eco` rows of
`runs/signoff.csv`. Its figures, all from that run:

| Check | Run 029 (release 1.2) | Run 028 (release 1.1) |
|---|---|---|
| frozen: ports, pins, pin order, outline, placement, clock tree, via3 to met5 | 10 of 10 unchanged; cells added 1, removed 0, resized 0, moved 0; 24 nets rerouted | not applicable |
| goals of the eco configuration | 9 of 9 | not applicable |
| equivalence: the eco netlist against the patched synthesis (equiv), the patched RTL (rtl) | 6 of 6, 7 of 7 | equiv 6 of 6 |
| slack, every mode and corner on the eco's parasitics | setup +0.019 ns, hold +0.196 ns (66 of 66) | +0.082 ns, +0.196 ns |
| gatesim, bench | 24 of 24; `symbol_cycles` 2,694 | 2,694 |
| DRC with density, LVS, antennas | 3 of 3, 11 of 11, 1 of 1 | 3 of 3, 11 of 11, antennas 0 |
| IR drop, power | 0.047% (ideal supplies), 178.41 mW | 0.047%, 178.41 mW |
| synthesized cells (patched RTL) | 74,649 | 74,599 |

The setup loss of 63 ps is a path that release 1.1 does not have: a lost slot adds to the drop count
in its own cycle, so the tracker's head release (9 gates, 8.25 ns at the slow corner) now runs on
through the buffer, the spare mux and NOR and the drop counter's increment to
`u_report.pending_drops[4]`. Run 028's worst path, in the covariance product, is unchanged at
+0.082 ns (the record lists the worst paths through every new cell, from `make eco-paths`). The
project's checks on run 029 pass: `make eco-checks` (spare cells and floorplan with the eleven
spares in use; the clock check with run 028's figures; utilization 59.2%; 16 scan chains; scan
shift; netlist mode switch at 8.138 ns), `make eco-handoff-check` (port slacks within 11.4 ps,
insertion within 2 ps) and `make eco-equiv` (the eco netlist and the patched synthesis EQUIVALENT to
the patched RTL). The hand-off views of run 029 are under `views/release_1_2/`; their LEF and pin
order equal release 1.1's byte for byte, and the timing models and constraints differ by the
buffer's area and up to about 1 ps.

`signoff run signoff/wimble_cli_eco.toml --release` at the release commit 41fdcca ended SIGNOFF
PASS with 32 checks passed, its record check finding the 16 figures of the `wimble_cli_eco` rows
unchanged (43 minutes on eight threads, beside a CI run). A fresh clone of 41fdcca ran `.ci/run`
with an empty HOME to the end (exit 0, 44.5 minutes on six threads beside that sign-off run; the
eco's part took 6 minutes after the layout checks). A fresh clone of 41fdcca ran `make signoff` on eight threads to the end (113 minutes, exit 0,
beside CI runs for part of it): it rebuilt run 028 and run 029 byte for byte (routed DEF and
netlist), both whole sign-off runs ended SIGNOFF PASS (the base configuration on run 028 with 31
checks passed, the eco configuration on run 029 with 32, each record check finding its figures
unchanged), every check of the project's own passed on both layouts, and `make eco-paths` gave the
committed table unchanged. With the eco's part of CI beside the routed layout's checks (commit
642af32), a fresh clone ran `.ci/run` alone on the machine with CI=true, an empty HOME and its
default eight threads in 31.5 minutes (exit 0), within the 34 minutes of release 1.1's CI and above
the 30-minute aim. HEAD adds these records and that CI change only.

Open for release 1.2, besides the list under Status: the count of a cycle is one, a lower bound on
the records lost; a read of REPORT_DROPS or STATUS in the cycle of a loss, losses while the tracker
clears its metrics after reset, and losses at saturation are not simulated; the testbench run
`slot_loss` takes the place of `report_drops` in the patched bench (sign-off takes twelve runs),
and its rounds repeat `report_drops`'s; two of the nets that the eco reads are matched by
simulation only and rest on the equivalence proof; 69 fill shapes beside the new wires were left
out and not replaced.

## Release 1.1

Release 1.1 is commit a0ea0b4 (tag `v1.1`), the layout of run 028, which release 1.2 keeps as its
base; release 1.0 is commit 3ba9e6a (tag `v1.0`), the layout of run 027. It changes the clock
structure from a measured breakdown of run 027's insertion delay, so that every clock is within the
specification's 4.0 ns of insertion: release 1.0's shift insertion was 4.001 ns on sign-off's
slow-corner parasitics (4.053 ns on the flow's extraction). Changed since 1.0, with the reasons in
`runs/028_clock_structure.rst` and the specification (Insertion delay and skew, Clock tree as built):

- hclk clock gates whose registers lie more than 500 um from their middle are cloned at their
  clusters' centres, each clone with a trunk chain of its own (9 clones, 48 chains), since the
  widest gate's five-level tree set every chain's balance target;
- the centre mux's output nand has a copy, each driving half the chains, and its input nands are
  `nand2_8`, since one output took 0.48 ns with 48 chains;
- the hclk pin buffer, the west `scan_clk` trunk's second stage, the tap chain repeaters and the
  taps are `buf_16`;
- a gap smaller than the fastest delay cell is taken by a weaker chain head, and on the routed
  database a trim first takes delay out of chains that end past the latest undelayed chain;
- the eco's clock balance and timing repair and the clock check extract the layout with OpenROAD's
  extractor, which reproduces sign-off's SPEF, since the router's extractor read the clock nets 7%
  heavier (the cause is in `tools/README.rst`);
- the final netlist's clock gate clones are checked against their gates and merged before the
  equivalence proof, the hand-off SPEF comes from OpenROAD's extractor as well, and the two mutant
  survivors were given sequential proofs (`make mutant-proofs`): mutant 9 is proved, mutant 109 got
  no answer.

What is signed off, on run 028: the whole run with `--record` above (commit 5d43c59, 42 minutes on
ten threads). Every figure in the table below comes from run 028, built from commit 3a28e14 in a
clean checkout; later commits change no input of the layout, and the hand-off views were rebuilt at
fc41a0f with parasitics from OpenROAD's extractor. `signoff run signoff/wimble_cli.toml --release`
at the release commit a0ea0b4 ended SIGNOFF PASS with 31 checks passed, its record check finding the
16 figures of `runs/signoff.csv` unchanged (39 minutes on six threads). Open: met5 fill and the
supply entry, left to chip assembly, and the weaknesses below.

A fresh clone of a0ea0b4 ran `.ci/run` with an empty HOME to the end on seven threads (exit 0, 34
minutes) and rebuilt run 028's routed DEF and netlist byte for byte. A fresh clone of a0ea0b4 ran
`make signoff` on eight threads to the end (53 minutes, exit 0): it rebuilt run 028 byte for byte,
`make handoff` rebuilt every committed view unchanged, the whole sign-off run ended SIGNOFF PASS with
31 checks passed and the record unchanged, and every check of the project's own passed. The tag
`v1.0` stays on 3ba9e6a, and a fresh clone of it rebuilt run 027's routed DEF and netlist byte for
byte with the installed tools (`make final`, exit 0). HEAD adds these records only.

Release 1.0 is commit 3ba9e6a (tag `v1.0`), the layout of run 027, whose record is
`runs/027_release_layout.rst`; it missed only the shift insertion above.

## Targets and results

Layout figures are those of run 028, built from commit 3a28e14 (record in
`runs/028_clock_structure.rst`), the layout of release 1.1. Release 1.2's figures on run 029 are in
its section above. Records of the runs are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, every mode and corner, extracted wires, 5% derates | >= 0 | setup +0.082 ns, hold +0.196 ns (66 of 66 items); paths through SRAM pins are estimates, since the SRAMs have a typical view only, derated by 10% | sign-off `slack`, whole run on run 028 |
| Throughput: `symbol_cycles` (mode W, real clock rates) | 1,638 to 3,571 | 2,694 | sign-off `bench`, whole run on run 028 |
| Group power written after its last beat leaves the FIFO | 10 hclk cycles | 9 edges, every group (RTL assertion) | testbench |
| Mode switch: shortest pulse on the muxed ingress clock | 8.1 ns | 8.138 ns on the RTL and on the routed netlist, no beat lost or duplicated outside the windows, also with either reset in each step of a switch | `make mode-switch`, `make resets`, `make mode-switch-netlist`, run 028 |
| Scan shift through every chain of the routed netlist | every bit at the listed length | 16 of 16 chains pass | `make scan-shift`, run 028 |
| Insertion delay, slow corner with the derates | 4.0 ns, aimed at 3.90 ns | hclk 3.646 ns, ingress 3.052 ns, shift 3.895 ns on sign-off's parasitics and on the flow's extraction | `make clock-check-signoff`, `make clock-check`, run 028 |
| Skew per domain, slow corner | 0.6 ns, aimed at 0.45 ns | hclk 0.399 ns, clk_w 0.295 ns, clk_n 0.273 ns, shift 0.399 ns | `make clock-check-signoff`, run 028 |
| Synthesized cells, `PAIRS` = 6 | about 76,000 planned; the size check's ceiling is 172,000 | 74,599 | sign-off `size`, whole run on run 028 |
| Die | 1.4:1, at most 6,882,000 um² (the outline at RTL freeze, a goal of the limits) | 3,100 x 2,220 um, 6.882 mm² | sign-off `goals`, run 028 |
| Starting utilization | 56% | 55.3% (nearest core height that the SRAM rows allow; see the specification, Outline at RTL freeze) | `make check-utilization`, run 028 |
| Final utilization, fillers left out | at most 70% | 59.2% | `make check-utilization`, run 028 |
| Spare cells for metal-only ECOs | about 0.5% of the cells, on a regular grid | 48 groups, 384 cells (0.51%) on a 240 um grid, the farthest 12.1 um from its point | `make check-floorplan`, run 028 |
| Global routing overflow | none | 0 in the final global route, by OpenROAD's global router with the flow's layer adjustments, whose guides detailed routing follows | run 028 |
| Router DRC / antennas | 0 | 0 / 0 | run 028; sign-off `routing`, `antenna` |
| DRC and LVS (KLayout, Magic and Netgen decks of sign-off) | clean | clean (DRC 3 of 3 items, LVS 11 of 11 items) with 690,150 fill shapes on met1 to met4; the SRAMs are the kit's black boxes, and the kit's density deck has only upper bounds over the whole die | whole run on run 028 |
| Static IR drop | 3% per rail | 0.047% (0.853 mV, VSS; VDD 0.046%); power 178.41 mW at tt on the workload (supplies taken ideal at every met5 strap end, since no bump plan is given); both estimates, with each SRAM taken at 4 mW since the SRAMs have no power view | sign-off `ir`, `power`, whole run on run 028 |
| Scan chains | 16, each in one root; within a root at most one register apart; the longest at most 5% over the even split | 16, each in one root; 4 x 906 and 12 x 1,012 to 1,013; the longest 2.8% over the split of 986 | `make check-scan`, run 028 |
| Hand-off views against the layout | LEF and pins as placed; models within 20 ps of flat timing and of the clock check | LEF and pin order match the routed DEF; port slacks within 11.5 ps, insertion within 2 ps | `make handoff-check`, run 028 |

## Status

Closed:
- RTL of every unit at full size (`PAIRS` = 6), the reference model and its generated cases.
- The testbench: all twelve runs pass, `registers` with back-to-back AHB transfers and their wait
  states and with transfers held while another slave holds `ahb_hready` low, and `restart` with the
  first beat after a front-end reset and the measured SSB read latency. Sign-off's bench, coverage
  (97.7% of lines, 94.9% of branches), mutants (29 of 30 and 19 of 20) and gatesim on the synthesized and final netlists (24 of 24)
  pass on run 028.
- The reset simulations (`make resets`): each reset at its minimum length, alone and together,
  stepped through every crossing in mid-traffic, from random start states at four seeds, and in each
  step of a mode switch. No RTL change was needed.
- Equivalence: the final routed netlist, with its nine clock gate clones checked against their gates
  and merged, is proved equal to the RTL with scan enable and test mode at 0 (`make equiv
  EQUIV_STAGE=final`); sign-off's equiv and rtl checks pass (sign-off's rtl check rests 2,264 of 48,079
  compare points on random cycles rather than a proof).
- Mutant survivors: mutant 9 (the tracker queue's frame field without reset) is proved equal to the
  design at the ports of `wimble_tracker` in the equivalence checker's sequential mode with reset
  (`make mutant-proofs`, EQUIVALENT after 729 s, with the let-offs listed in `tools/README.rst`).
  Shift cannot expose it: the reset is held off during shift, and every `queue_frame` bit is a scan
  register that shifts its chain's bits whatever its reset does. Mutant 107, which the bench kills,
  is found different in 15 s.
- Constraints for `func_w`, `func_n` and `scan_shift`; sign-off's sdc, constrained, exceptions and
  slack pass in every mode at the slow, typical and fast corners.
- Floorplan, pins, power grid, scan flop swap, sixteen stitched chains, spare cells, input port
  buffers at their pins, the designed and balanced clock trees, routability-driven placement,
  routing, the eco stage on the routed database, fill cells, metal fill on met1 to met4 and GDS at
  full size (`make final`).
- Clock insertion within 4.0 ns in every mode on sign-off's parasitics and on the flow's extraction,
  and within the 3.90 ns aim (shift 3.895 ns, run 028).
- The hand-off views (`make handoff`): GDS, LEF abstract, timing models for each mode and corner,
  netlists, SPEF, stand-alone constraints and pin order, with the LEF, models, constraints and pin
  order committed under `views/` and held to each build by sign-off's rebuilt check; their own check
  (`make handoff-check`). The integration notes are in `doc/integration.rst`.
- Release 1.2 on run 029: the lost-slot count and the ID revision as a patch of the frozen sources
  with the patched testbench's `slot_loss` run, the eco on release 1.1's routed database (eleven
  spares, one buffer, 24 nets rerouted), its own sign-off configuration (SIGNOFF PASS), the project's
  checks, hand-off views and equivalence proofs on the eco layout, and the worst paths through every
  new cell (`make eco-paths`, whose summary was seen to fail on a missing corner, an unparsed line and
  a pin with no timed path).
- The project's own checks: clock insertion and skew on the flow's extraction and on sign-off's
  (`make clock-check`, `make clock-check-signoff`), the stage-by-stage breakdown (`make
  clock-breakdown`), floorplan targets and spare cells (`make check-floorplan`), starting and final
  utilization (`make check-utilization`), the scan chains traced from the layout (`make
  check-scan`), four-state simulation (`make xcheck`), the reset simulations, the testbench at
  `PAIRS` = 1 to 5 (`make pairs`), mode switch on the RTL and the netlist, scan shift on the netlist,
  the hand-off views. Each was seen to fail on a bad input.

Open:
- met5 is not filled: its straps are the block's supply pins, and chip assembly fills met5 with the
  top's own straps. The kit's density deck has no minimum and no windows, so the fill's density is
  judged only by the platform's fill rules.
- The IR drop is computed with ideal supplies on every met5 strap end; no bump or pad plan is given.

Weaknesses found and not mended:
- Mutant 109 (the estimator's group slot taken in every cycle) survives without a proof, with two
  answers. At the estimator's own ports it is not equivalent, since its group slot input may change
  while a group is held. Joined with the covariance array at the hold bank, the equivalence checker
  stopped with no answer after 1,589 s (release 1.1). The second route states the property that makes
  the mutant harmless as a check, that the covariance array's group slot holds while the estimator
  holds a group, bound into the estimator in every testbench run (`make group-slot-check`, which
  fails on a planted fault that moves the slot during a hold), and proves the estimator behind a
  register that holds the slot over the same window, since the equivalence checker takes no
  assumption on an input (`tests/mutant_proofs/wimble_estimator_held_slot.sv`); that proof also
  ended with no answer, after 1,045 s, while the same edit on the group symbol is found different in
  7 s. `make mutant-proofs` fails on 109. The sign-off bench cannot carry the check, since sign-off
  refuses a bench that reaches inside the design. In shift both designs move the
  same chain bits, but a capture cycle after a shift can load a group slot that differs from the held
  context, and the mutant then captures the context: that changes the expected test response, not
  the function. The mutant 9 proof rests on the let-offs in `tools/README.rst`.
- The routed trim cannot take a delay cell out, and it acts only on chains behind delay cells: on
  run 028 the latest hclk sinks (chains 41 and 7, 3.646 and 3.640 ns) stand behind delay cells 0.16
  ns past the latest chain without one, and that chain itself is never made faster. Trim and balance steps are
  coarse (0.02 to 0.32 ns) against a 0.04 ns tolerance. Shift keeps 5 ps below the 3.90 ns aim.
- Twice the width and spacing on the clock trunks was judged on the router's extraction only, and
  the centre `scan_clk` trunk runs on met4 alone, against met4's direction; neither was measured on
  sign-off's extraction.
- The flow's reports of the final stage time the layout on the router's extraction, which reads 9%
  more capacitance than sign-off's on the data nets; only the eco and the clock check use OpenROAD's.
- Timing and antenna repair work on the flow's own global routes; the final global route is
  OpenROAD's, made without timing weights, and only the eco stage after detailed routing times the
  wires that follow it.
- The timing models cannot express port budgets given as maximum delays regardless of clock latency
  (33 port checks in each functional model, 378 in shift), and carry no on-chip variation on the
  arcs from a clock pin to the outputs; the hand-off check does not compare those checks.
- Release 1.2's eco could not be made with the spare cells alone at the timing it needs, and adds
  one buffer; the floorplan check cannot see the spares' dont_touch flag in a DEF.
- Below `PAIRS` = 6 only the `ssb_sweep`, `interferer` and `workload` runs are made, at each size
  from 1 to 5 (`make pairs`); the other eight runs and the netlists below 6 are not simulated. The RTL's assertions on
  the hold bank count its turns, not its contents, which only the testbench's map and register
  checks compare.
- The tracker queues two closed slots; in releases 1.0 and 1.1 a third closing meanwhile is lost
  with no counter, and release 1.2 counts it once a cycle.
- `rtl/wimble_report.sv` reads entry 7 of a 7-entry store in one expression (never reached after
  reset).
- The RTL's latency assertion covers only groups that close into a free hold bank, away from another
  close, and the RTL's assertions can fire before the first reset when the simulation starts from
  random register values. The random-start reset simulation holds them off until the first reset has
  acted; other benches that start from random values would need the same.
- The netlist mode-switch run observes the array's ready net, found by its function, but no delay;
  scan capture is neither timed nor simulated, and the scan shift simulation covers no shift timing.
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
mode-switch simulation. It also runs the group slot check on every testbench run (`make
group-slot-check`) and, for release 1.2 (`make ci-eco`), builds the eco on the routed layout that
it has just made, runs sign-off's lock, design, bench (the patched testbench), placement, frozen and goals
checks of `signoff/wimble_cli_eco.toml`, and proves the patched synthesis and the eco netlist
against the patched RTL (`make eco-equiv`); `make ci-routed` runs the eco's part beside the routed
layout's checks, since sign-off's layout checks wait mostly on single-threaded steps. The eco
configuration's other checks, its hand-off
views and the project's checks on the eco layout run in `make signoff`, not in CI. A miss passes
only while `signoff/pending` lists it.

`make signoff` builds the level from a clean checkout to GDS, builds the hand-off views, then runs
a whole `signoff run signoff/wimble_cli.toml` and every check of the project's own; then it builds
release 1.2's eco, its patched synthesis and its hand-off views, runs a whole `signoff run
signoff/wimble_cli_eco.toml`, the project's checks on the eco layout (`make eco-checks`: spare
cells and floorplan, clock, utilization, scan chains, scan shift and netlist mode switch), `make
eco-handoff-check`, `make eco-equiv` and `make eco-paths`, and fails at the end if any of them failed. `make handoff` builds the hand-off views into `build/handoff`, `make
handoff-views` and `make handoff-timing-views` copy the built LEF, pin order, models and constraints
into `views/`, and `make
handoff-check` checks them against the layout. `make path-classes` and `make clock-check-signoff`
read a whole sign-off run's output (`SIGNOFF_OUT`, by default `build/signoff/wimble_cli`). Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make
final`, `make image`, `make check-floorplan`, `make clock-check`, `make check-utilization`, `make
check-scan`, `make function`, `make mode-switch`, `make xcheck`, `make resets`, `make pairs`, `make
scan-shift`, `make mode-switch-netlist`, `make early`, `make equiv`, and for release 1.2 `make
eco-source`, `make eco-function`, `make eco-layout`, `make eco-synth`, `make eco-floorplan`, `make
eco-checks`, `make eco-handoff`, `make eco-handoff-views`, `make eco-handoff-timing-views`, `make
eco-handoff-check`, `make eco-equiv`, `make eco-paths` and `make eco-image`. `build/` holds every result and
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
