# Wimble-CLI

Wimble-CLI is the TDD pattern and cross-link interference analyzer of a 5G NR drive-test scanner
baseband. For every symbol of the carrier it measures the power and the interference in each group
of 12 resource blocks from four antennas, keeps the last frame in a map that the host reads over
AHB-Lite, and infers the cell's TDD pattern slot by slot with a Viterbi search over 128 hypotheses.
It is one flat block, `wimble_cli`, on sky130hd with eleven SRAM macros, at 100 MHz in modes W
(100 MHz carrier), N (40 MHz carrier) and scan shift on one layout.

![routed layout](doc/layout.png)

The sources hold release 1.2's function (the lost-slot count, ID 0x5743_0102) with four repairs, and
the testbench and its cases are locked with the limits. The FIFO's write side takes the hclk reset as
well as `fe_rst_n`; a power path forms every group's power byte from its close; the estimator starts
an aligned group every two cycles and takes an unaligned one in one cycle, so that groups are taken at
the ingress rate; and a SERVING write holds no group. For the last two, the estimator reads the hold
bank four words a cycle against a register cache of the serving signature, stages a newly selected
signature in its write buffer and copies it to the cache between groups, and reserves each group's
removal entry when the group starts, and the covariance array forms its products and their term sums
in one stage. The RTL of commit 2d5abfb synthesizes to 95,423 cells with 14,316 registers and is laid
out as run 059 (the layout of commit a13b753), on release 1.2's outline, pins and pin order. A whole
`signoff run signoff/wimble_cli.toml --record` on run 059 (at commit ea59566) ended SIGNOFF PASS with
30 checks passed (frozen, levels, faults and record not applicable) and wrote the `wimble_cli` rows of
`runs/signoff.csv`.
Shift insertion stays missed and listed in `signoff/pending` (4.292 ns against 4.0 ns), and the
hand-off models miss their 20 ps match on the AHB read data outputs (28.3 ps). Release 1.3 itself
(the release run, its tag and the fresh-clone runs) is not made yet, so the last release is 1.2
(commit 41fdcca, tag `v1.2`). The releases, and how each rebuilds from its commit, are in
`doc/releases.rst`. Runs 039, 047 and 052 rebuild from commits 30b95a2, f1a7b2a and 4154cbd; the
rework needs every stage from synthesis on, so no eco script or patch was set aside.

## Targets and results

Layout figures are those of run 059, the layout of commit a13b753, with the RTL of commit 2d5abfb
(record in `runs/055_full_rate.rst`; run 052's in `runs/048_estimator_rate.rst`). Records of the
runs are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload in `func_w` at the typical corner | at most 160.5 mW, aimed at 151.6 mW (10% and 15% below release 1.2's 178.41 mW) | 114.55 mW (126.78 mW on run 052, 178.41 mW on release 1.2's run 029), of which 44 mW is the SRAMs' fixed allowance; an estimate, since the SRAMs have only a typical view and the Liberty charges a deselected clock edge as a selected one (specification, Power) | sign-off `power` and `goals`, run 059 |
| Setup and hold, every mode and corner, extracted wires, 5% derates | >= 0, setup aimed at +0.05 ns | setup +0.030 ns, 20 ps short of the aim, hold +0.206 ns (66 of 66 items); paths through SRAM pins are estimates, since the SRAMs have a typical view only, derated by 10% | sign-off `slack`, run 059 |
| Throughput: `symbol_cycles` (mode W, real clock rates) | 1,638 to 3,571 | 2,678 | sign-off `bench`, run 059 |
| Group power written after its last beat leaves the FIFO | 10 hclk cycles | 8 cycles from the FIFO read to the map's bank pins, the macro writing at the ninth edge, for every aligned group of the testbench runs (RTL assertion), of the short last groups after 72-beat groups and of the 90 settings of short groups; no beat waits in the ingress output register | testbench, `make group-latency`, `make short-groups`, `make short-groups-full`, RTL of 2d5abfb |
| Beats lost to overflow with groups at the full ingress rate | none | none in 62 settings of short groups and 26 of 28 at the full rate (one-beat unaligned symbols back to back in modes W and N, aligned ones in mode N, SERVING written 1 to 4 times under two-beat symbols); aligned one-beat symbols back to back in mode W need 1.23 map writes a cycle and lose beats, counted (the two burst settings, open items) | `make short-groups`, `make short-groups-full`, RTL of 2d5abfb |
| Mode switch: shortest pulse on the muxed ingress clock | 8.1 ns | 8.138 ns on the RTL and on the routed netlist, no beat lost or duplicated outside the windows, also with either reset in each step of a switch | `make mode-switch`, `make resets`, `make mode-switch-netlist`, run 059 |
| Scan shift through every chain of the routed netlist | every bit at the listed length | 16 of 16 chains pass | `make scan-shift`, run 059 |
| Insertion delay, slow corner with the derates | 4.0 ns, aimed at 3.90 ns | hclk 3.816 ns, ingress 3.442 ns, shift 4.292 ns, over the limit and listed in `signoff/pending` | `make clock-check`, run 059 |
| Skew per domain, slow corner | 0.6 ns, aimed at 0.45 ns | hclk 0.385 ns, clk_w 0.277 ns, clk_n 0.277 ns, shift 0.589 ns | `make clock-check`, run 059 |
| Synthesized cells, `PAIRS` = 6 | about 76,000 planned; the size check's ceiling is 172,000 | 95,423 (94,070 without buffers and ties) | sign-off `size`, run 059 |
| Die | 1.4:1, at most 6,882,000 um² (a goal of the limits) | 3,100 x 2,220 um, 6.882 mm², the outline of release 1.2 | sign-off `goals`, run 059 |
| Pins and pin order | those of release 1.2 | equal; the LEF differs from release 1.2's only in the pins' antenna figures | `make handoff`, run 059 |
| Starting and final utilization, fillers left out | 56% within one point; final at most 70% | 56.5% starting, 61.7% final | `make check-utilization`, run 059 |
| Spare cells for ECOs | about 0.5% of the cells on a regular grid, and within reach of the tracker's and the report unit's control logic | 48 grid groups, 384 cells, the farthest 14.8 um from its point; two more groups of ten cells, within 26.6 um of the centre of the tracker's slot-queue registers and 20.8 um of the report unit's | `make check-floorplan`, run 059 |
| Global routing overflow, router DRC, antennas | none | 0, 0, 0 | run 059; sign-off `routing`, `antenna` |
| DRC and LVS (sign-off's decks) | clean | clean: DRC 3 of 3 items with the kit's 236 rules and its density rules, 571,428 fill shapes on met1 to met4, LVS 11 of 11 items; the SRAMs are the kit's black boxes | sign-off, run 059 |
| Static IR drop | 3% per rail | 0.033% (0.59 mV, the larger rail) (ideal supplies at every met5 strap end, since no bump plan is given) | sign-off `ir`, run 059 |
| Scan chains | 16, each in one root; within a root at most one register apart; the longest at most 5% over the even split | 16; 4 x 906 and 12 x 889 or 890; the longest 1.4% over the split | `make check-scan`, run 059 |
| Hand-off views against the layout | LEF and pins as placed; models within 20 ps of flat timing and of the clock check | LEF and pin order match the routed DEF; insertion within 3 ps; port slacks up to 28.3 ps below flat timing on `ahb_hrdata` at the slow corner, over the limit (open items) | `make handoff-check`, run 059 |

## Status

Closed:
- RTL of every unit at full size (`PAIRS` = 6), the reference model and its generated cases, with
  release 1.2's function in the sources; the testbench's twelve runs pass against the locked cases.
- The repairs: after `ahb_hresetn` alone from a random power-up state the ingress comes up (the
  reset simulation applies that reset alone first, and failed before the repair at seeds 66 and
  118); a short last group's power is written within the bound (`make group-latency`, short last
  groups of 1 to 10 beats after 72-beat groups, which failed before the repair in all 40 symbols);
  the estimator's first rework, so that no group waits in the ingress output register and short
  groups sent back to back lose no beat (`make short-groups`, 62 settings, all of which fail before
  it, 52 of them with beats lost); and the full-rate rework (commits 8785713 and 2d5abfb): one-beat
  unaligned symbols back to back lose no beat in modes W and N at `PAIRS` = 6 and 1, aligned one-beat
  symbols back to back lose none in mode N, SERVING written 1 to 4 times under two-beat symbols loses
  none, and bursts of one-beat symbols after SSB transfers at `PAIRS` = 1 keep every SYMBOL record once
  and in order with no RTL assertion (`make short-groups-full`, 28 settings, of which 17 fail on the
  RTL of 4517707; the 28th was not run on it). The RTL's latency assertion is armed for every aligned
  group; the power reaches the bank pins 8 cycles after the FIFO read, one inside the bound, and the
  assertion fails with two registers added before the map.
- The first revised plan of the estimator reviewed against the requirements (ER-1 to ER-10 in the
  design review); its three serious cases were already ruled out by the RTL and are now stated in the
  plan. The full-rate revision has had no such review.
- Starting utilization 56.5% (977,634 um² of cells with the scan flops) and the scan chain balance
  (4 ingress chains of 906 and 12 hclk chains of 889 or 890, 1.4% over the even split), run 059.
- The power breakdown of release 1.2 (`make power-breakdown`, whose total equals sign-off's) and the
  datapath toggles by beat (`make power-toggles`), from which the changes were chosen.
- The clock gates of release 1.3, reviewed against the requirements before the RTL change (PG-1 to
  PG-13 in the design review), and simulated in every testbench run, the reset, mode-switch,
  four-state and `PAIRS` runs, with an assertion in each SRAM wrapper that every access is followed
  by a park edge. The report unit is proved equal to its release 1.2 version in the equivalence
  checker's sequential mode (`make gating-proofs`); the map and the SRAM wrappers are proved equal
  everywhere but at the macro clock pins.
- Equivalence of the final routed netlist with the RTL (`make equiv EQUIV_STAGE=final`), sign-off's
  equiv and rtl checks.
- Constraints, floorplan, pins, power grid, scan, spare cells, clock trees, routing, the eco stage on
  the routed database, fill and GDS at full size (`make final`), and the hand-off views.
- The project's own checks, each seen to fail on a bad input: clock insertion and skew, floorplan
  and spare cells, utilization, scan chains, four-state, reset, mode-switch and `PAIRS` simulations,
  scan shift on the netlist, the hand-off views, the power breakdown.

Open:
- Shift insertion: 4.292 ns against the 4.0 ns limit on run 059 (hclk 3.816 ns and the ingress root
  3.421 ns in modes W and N), listed in `signoff/pending`. The latest sinks are ingress FIFO
  registers: the array's smaller placement lets the FIFO spread over 407 um against 222 um on run 052,
  and the ingress root comes 0.21 ns later than there, behind 1.33 ns of `scan_clk` trunk in shift. A
  tap for each cluster of the ungated ingress registers made the FIFO gates 0.6 ns later (run 058,
  stopped), and the routed shift balance, which had raised the roots to 4.559 ns (run 057), now keeps
  its first target (record of runs 055 to 059).
- The hand-off timing models lie up to 28.3 ps below flat timing at the slow corner on the AHB read
  data outputs against 20 ps (`make handoff-check` fails on run 059; 7.2 ps on run 052). Insertion
  matches within 3 ps. The cause was not found, so `make signoff` fails on that check.
- Aligned one-beat groups sent back to back in mode W close every 1.63 cycles and need a power and
  an interference write each, 1.23 map writes a cycle against the port's one: the array throttles,
  the FIFO overflows and the beats lost are counted and reported (`make short-groups-full`,
  settings `burst_w1` and `burst_w1_ssb`, which check the records and writes of the symbols kept).
- Release 1.3: `signoff run --release`, the tag, a fresh clone's `.ci/run` and `make signoff`, and a
  fresh clone of release 1.2's commit rebuilding run 029 byte for byte. Fresh clones of commits
  c2b894c and 52cfd87 ran `.ci/run` with an empty HOME and CI=true (environment cleared but PATH,
  PDK_ROOT and FLOW_HOME) to the end with no failure, in 46 and 50 minutes on eight threads (16 and
  20 over the 30-minute aim), and rebuilt run 052 byte for byte (`6_final.def` md5 27fddaf2); a
  fresh clone of commit 92ce056 did the same in 54 minutes and rebuilt run 059 byte for byte
  (`6_final.def` md5 640c5f01). Their `make signoff` was not run.
- The SRAM clock gating is not proved by the equivalence checker: it compares the macros as black
  boxes at their pins, and the gates change exactly what their clock pins see.
- Sign-off draws its mutants from the RTL, so the full-rate rework brought a new draw, at the bar of
  26 of 30 in the whole draw. Its survivors there are 1 (the dividers' run left out of the estimator's wait for a new serving
  signature: the locked testbench has no group within nine cycles of a formation, and
  `make short-groups` fails on it, `make short-groups-mutant`), 9
  (the tracker queue's frame without reset: proved equal on release 1.1's tracker in 729 s, run 028;
  on the current tracker, which holds release 1.2's lost-slot count, `make mutant-proof-9` ended
  with no answer after 2,911 s on three threads and 2,932 s on four; proved equivalent in 2 s on the
  slot queue with the head's frame shown only while the head is valid, since the tracker reads it
  only between taking a valid head and releasing it, `make mutant-proof-9_framed`), 28
  (the power path's word address loaded in every cycle but that of a close: the locked testbench has
  no one-beat group after a group of another word, and `make group-latency` fails on it,
  `make group-latency-mutant`) and 11 (the map bank select without reset): its write enable is still
  reset, so the accesses that a stale select adds in and just after a reset are reads whose data no
  output uses. It is proved equivalent on the map with its read data shown only with `rd_done`, as
  the register unit takes them, and a two-word memory model in place of each SRAM wrapper
  (`make mutant-proof-11`, 31 s, and the select with no reset at all, `make mutant-proof-11_loaded`;
  both fail at the map's own ports or with the write enable's reset removed too). The model leaves
  out the clock gates and holds two of a bank's 512 words, and the checker cannot see the macros'
  select pins, which the mutant does change in reset. The survivors of the control draw are 102 (a
  cached signature of a reformed index kept), 103 (removal queue entry 1 written at pushes to other
  entries) and 104 (a reloaded signature never copied to the cache), on which `make short-groups-full`
  fails (`make short-groups-full-mutants`, in CI), and 108 (a slot opened by another slot's symbol
  takes the old classes but not their presence bits: proved equivalent on the slot queue with its
  classes masked by presence, `make mutant-proof-108`).
- met5 is not filled: its straps are the block's supply pins, and chip assembly fills met5 with the
  top's own straps. The kit's density deck has no minimum and no windows.
- The IR drop is computed with ideal supplies on every met5 strap end; no bump or pad plan is given.

Weaknesses found and not mended:
- Mutant 109 of release 1.2's draw (the estimator's group slot taken in every cycle) has no proof.
  Its register does not exist in the reworked estimator, which reads the hold bank's context while
  it reads a group; the two proof routes (`make mutant-proof-group_slot`, with no answer after 1,045
  s on release 1.2's RTL) run at commit 92c8af9 only (`tools/README.rst`). The property they rested
  on, that the group slot holds while the estimator reads a group, is checked in every testbench run
  (`make group-slot-check`). The mutant 9 proof rests on the let-offs in `tools/README.rst`.
- The clock structure is sensitive to placement. Two trial builds whose only change was before or at
  placement (port buffers held dont_touch, and a repeater behind the raw-root copies) moved the
  placement and missed hclk insertion (4.026 and 4.018 ns) and ingress skew (0.66 to 0.93 ns); the
  same two fixes made on the routed database (the port eco) kept run 034's placement and tree. The
  repaired RTL's placement gave 13 region taps in place of 15 and missed insertion with run 039's
  flow (run 040: hclk 4.003 ns, shift 4.233 ns); five more builds led to the SRAM feed rule of
  run 047 (record of runs 040 to 047). The estimator's rework moved it again (run 048: hclk 4.694 ns
  with run 047's flow), and the routed chains came out 0.25 ns later than their placement estimates at
  the median and up to 0.39 ns later. The routed stage lowers its latest chains and keeps its first
  target, but cannot take a delay cell out (removing the fastest ones on re-extracted wires gained
  nothing, run 051), and trim and balance steps are coarse (0.02 to 0.32 ns) against a 0.04 ns
  tolerance. The full-rate rework's smaller array let the ingress FIFO spread and moved the latest
  sinks to the ingress root (runs 055 to 059); a delay cell ahead of a scan mux input takes up to
  twice its guess on routed wires, so the routed shift balance keeps its first target and a reserve.
- Twice the width and spacing on the clock trunks was judged on the router's extraction only. The
  centre `scan_clk` trunk runs on met4 alone, against met4's direction; with met3 as well it put
  shift 0.03 ns later (run 054).
- The flow's reports of the final stage time the layout on the router's extraction, which reads 9%
  more capacitance than sign-off's on the data nets; only the eco and the clock check use OpenROAD's.
- Timing and antenna repair work on the flow's own global routes; the final global route is
  OpenROAD's, made without timing weights, and only the eco stage after detailed routing times the
  wires that follow it.
- The timing models cannot express port budgets given as maximum delays regardless of clock latency
  (33 port checks in each functional model, 378 in shift), and carry no on-chip variation on the
  arcs from a clock pin to the outputs; the hand-off check does not compare those checks.
- The floorplan check cannot see the spares' dont_touch flag in a DEF.
- A reset asserted asynchronously can move a gate enable inside the gate latch's window (PG-8), as for
  every clock gate since release 1.0, and the netlist simulations run without delays (PG-13).
- A cycle with a loss counts one (a port drop and a lost slot in one cycle, or two slots lost, count
  one), a lower bound on the records lost. A read of REPORT_DROPS or STATUS in the cycle of a loss,
  losses while the tracker clears its metrics after reset, and losses at counter saturation are not
  simulated. The `slot_loss` run takes the place of `report_drops` (sign-off takes twelve runs), and
  its rounds repeat `report_drops`'s.
- Below `PAIRS` = 6 only the `ssb_sweep`, `interferer` and `workload` runs are made, at each size
  from 1 to 5 (`make pairs`); the other eight runs and the netlists below 6 are not simulated. The RTL's assertions on
  the hold bank check that no transfer comes during a turn and that no beat meets a waiting group, not
  its contents, which only the testbenches' map and register checks compare.
- The tracker queues two closed slots; a third closing meanwhile is lost and counted once a cycle
  (releases 1.0 and 1.1 did not count it).
- `rtl/wimble_report.sv` reads entry 7 of a 7-entry store in one expression (never reached after
  reset).
- The RTL's latency assertion counts a last beat's wait in the ingress output register only up to 15
  cycles and fails at 7 or more, where the power would be late anyway; no beat waits there now. The
  RTL's assertions can fire before the first reset when the simulation starts from random register
  values. The random-start reset simulation holds them off until the first reset has acted; other
  benches that start from random values would need the same.
- The random-start reset run fails at seed 100, which stays out of its list: the random start sets
  the core reset low from time 0 with no falling edge, and with the ingress clock gated off in reset
  the writer's reset synchronizer, which the RTL model clears only on that edge, is never cleared. In
  silicon the clear acts on the level. The writer's reset register has no reset and its clock stops
  in reset, so at the first ingress edge after a release the writer acts once on its old state before
  the reset takes hold; the handshake then clears the pointer, and no run showed a fault.
- The reader's worst stall (12 cycles, a formation of the serving index waiting for the dividers of
  another) is derived from the RTL in the specification's Ingress FIFO depth; the directed runs reach
  6 cycles without losses (`aligned_n6_ssb`, with occurrences of every index one after another), and
  none was built to reach the derived case. Repeated formations of
  the serving index come a half frame apart at the least, and the drain of aligned one-beat groups in
  mode N (0.04 beats a cycle) is the slowest.
- A SERVING write is in force about 14 cycles after the register changes, later while a new
  signature is formed or written; groups removed meanwhile use the signature in force before. The
  short-groups benches leave the interference bytes within 30 cycles of a write out of their map
  check.
- Sign-off's mutant check stands at its bar (26 of 30 caught in the whole draw): one more survivor
  in a later draw fails it. Its draws follow the RTL; the last two RTL changes each drew anew.
- The SRAM clock feeds are chosen on placement estimates with a delay model fitted on two points
  (runs 042 and 044); the routed balance can raise an early SRAM pin but not lower a late one.
- The netlist mode-switch run observes the array's ready register, but no delay;
  scan capture is neither timed nor simulated, and the scan shift simulation covers no shift timing.
- The reset simulations judge lost and duplicated beats per symbol at the ports, and a reset gap
  excuses whole symbols (about half of those sent in the crossing run).

## Building and testing

The test command is `make ci`. It runs the model's checks and the tests of the project's layout
scripts, `signoff run` for lock, design, bench, coverage and mutants, the mode-switch, reset and
four-state simulations, the directed run of short last groups and its mutant (`make group-latency`,
`make group-latency-mutant`), the directed runs of short groups sent quickly and their mutant
(`make short-groups`, `make short-groups-mutant`), the directed runs at the full ingress rate and
their mutants (`make short-groups-full`, `make short-groups-full-mutants`), the testbench at `PAIRS` = 1 to 5, the group slot check on every testbench
run (`make group-slot-check`), the proofs of the gated units (`make gating-proofs`), the flow at full size through detailed routing, the eco stage, fill
and GDS, the floorplan check, `signoff run --early` on the placed design, equivalence of the placed
and final netlists, and on the routed layout sign-off's placement, macros, grid, routing, antenna,
parasitics, slack, sdc, constrained and exceptions checks, the clock, utilization and scan chain
checks, the scan shift simulation and the netlist mode-switch simulation. A miss passes only while
`signoff/pending` lists it.

`make signoff` builds the level from a clean checkout to GDS, builds the hand-off views, then runs
a whole `signoff run signoff/wimble_cli.toml` and every check of the project's own, the power
breakdown of that run (`make power-breakdown`) and the toggle count (`make power-toggles`) included,
and fails at the end if any of them failed. `make handoff` builds the hand-off views into `build/handoff`, `make
handoff-views` and `make handoff-timing-views` copy the built LEF, pin order, models and
constraints into `views/`, and `make handoff-check` checks them against the layout. `make
path-classes` and `make clock-check-signoff` read a whole sign-off run's output (`SIGNOFF_OUT`, by
default `build/signoff/wimble_cli`). Other targets: `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco`, `make final`, `make image`, `make check-floorplan`, `make
clock-check`, `make check-utilization`, `make check-scan`, `make function`, `make mode-switch`,
`make xcheck`, `make resets`, `make group-latency`, `make group-latency-burst`, `make short-groups`, `make short-groups-probe`, `make short-groups-full`, `make pairs`, `make scan-shift`, `make mode-switch-netlist`, `make
early`, `make equiv`, `make mutant-proofs`, `make gating-proofs`, `make power-breakdown` and `make
power-toggles`. `build/` holds every result and can be emptied.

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
- `doc/releases.rst`: each release's commit, change and figures, and how it rebuilds.
- `doc/integration.rst`: integration notes for the chip: pins, clocks and balancing, port budgets,
  resets, mode switch, scan, supplies, spare cells and the hand-off views.
- `views/`: the committed hand-off views (LEF, timing models, stand-alone constraints, pin order),
  generated by `make handoff-views` and `make handoff-timing-views`.
- `runs/README.rst`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the figures of the last whole sign-off run.
