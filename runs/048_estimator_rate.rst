Runs 048 to 054: the estimator's new rate laid out
=================================================

Starting point: run 047 (commit f1a7b2a, signed off at 52c061c). The RTL of commit 4517707 mends the
estimator's rate: a group that closed while the estimator held the hold bank (18 cycles a group, 29 in
an SSB group, more after an occurrence's last group) waited in the accumulating bank with
``beat_ready`` low. A one-beat group then waited in the ingress output register past the 10-cycle
group latency, and symbols with short last groups sent back to back lost beats to FIFO overflow.

The fault and the mend
----------------------

``make short-groups`` (commit 4818910) sends three one-beat symbols on consecutive ``clk_w`` edges,
one-beat symbols every 16 edges through SSB 0 and its formation, 40 symbols back to back with SSB marks
on every index (G 1 with L 2 to 27, G 2 and G 3 with L 1 to 10, and G 1 with L 2 to 12 at ``PAIRS`` = 1),
and a case with two SERVING writes during the traffic. On the RTL before the mend 52 of its 62 settings
overflow (up to 95 beats), and the RTL's latency assertion fires in the first two families.

The estimator now reads the hold bank three words a cycle against a register cache of the serving
signature, with six two-part multipliers, so a group holds the bank three cycles at ``PAIRS`` = 6. The
sums of the open occurrence are registers, the dividers form two bits a cycle into a write buffer, and
the interference bytes wait for the map port in a two-entry queue. The array asserts
``beat_ready_next`` only while the banks and the closes in flight leave the accumulating bank free,
counting the release that the estimator promises, and the reader reads a FIFO entry only under it, so
no beat waits in the output register. On 4517707 all 62 settings pass: no overflow, every map byte
and SYMBOL record as the model's, and every group's power at the bank pins 8 cycles after the array
takes its last beat. The RTL's latency assertion had allowed two cycles more than the bound; it now
fails with one register added before the map.

What stays: the estimator takes a group every three cycles, so one-group symbols of one beat sent back
to back (one every 1.63 cycles in mode W) fill the FIFO and lose beats from the 27th on, and two
SERVING writes 20 cycles apart during two-beat symbols lose 5 beats (``make short-groups-probe``).

Size: 93,737 synthesized cells against 74,562, 17,233 registers against 15,864. The floorplan starts
at 57.6% utilization against 55.3%, 0.6 points over the specification's tolerance of one point about
56%; the die is at the locked limit, so the outline cannot grow.

Layout runs
-----------

.. list-table:: hclk and shift insertion on OpenROAD's extraction (``make clock-check``)
   :header-rows: 1
   :widths: 8 46 14 14 18

   * - Run
     - Change
     - hclk (ns)
     - Shift (ns)
     - Miss
   * - 048
     - the reworked RTL, with a clock gate on each of the estimator's slots and queue entries, and
       run 047's flow
     - 4.218-4.694
     - 4.546-5.021
     - insertion, hclk and shift
   * - 049
     - slot and queue entries on enables; the routed balance keeps its first target, and the latest
       chains' heads are made stronger before it
     - 3.499-4.040
     - 3.751-4.293
     - insertion, hclk and shift
   * - 050
     - gate clones within 400 um; the latest chain's delay cell is made faster before its head
     - 3.576-4.066
     - 3.736-4.227
     - insertion, hclk and shift
   * - 051
     - a second lowering on re-extracted wires, with the fastest delay cells removed
     - 3.576-4.082
     - 3.735-4.243
     - insertion, hclk and shift
   * - 052
     - run 050 with four hclk mux outputs
     - 3.511-3.975
     - 3.666-4.129
     - shift insertion
   * - 053
     - gate clones within 300 um
     - stopped
     - stopped
     - 98 chains; shift 4.455 ns in the eco's own timing
   * - 054
     - run 052 with the centre ``scan_clk`` trunk on met3 as well
     - 3.514-3.959
     - 3.714-4.159
     - shift insertion

Run 048 found 72 chains on the hclk trunk, 13 more than run 047, since the estimator's new gates of
under a hundred registers each took a chain, and the grown estimator spread its registers over up to
470 um. The two mux output nands drove 36 chain heads each and took 0.31 to 0.36 ns (0.25 ns on run
047). The tree stage aligned the chains at 3.71 ns on placement estimates, and on routed wires they
came out 0.25 ns later at the median and up to 0.39 ns later; the latest twenty were plain chains
behind a ``clkbuf_8`` head, which the tree stage had weakened. The routed balance then took the latest
centre again in each round, and every round's delay cells came out slower than their guess, so the
target ran from 4.077 to 4.466 ns in ten rounds.

Run 049 put the slots and the queue entries on enables (59 chains) and kept the routed balance's
first target; before the balance the latest chain's head is made stronger, step by step. The balance
then aligned the chains at 3.838 ns, but region tap 0 ended latest behind two delay cells of the tree
stage (0.87 ns) whose head had been made stronger. Run 050 lowers the latest chain by its delay cell
first, and clones gates within 400 um, which gave 27 clones and 73 chains: the covariance word gates'
clones, whose trees had set the target, came out earlier, and the extra chains loaded the mux outputs
as much. Run 051 lowered the latest chains a second time on re-extracted wires and removed the fastest
delay cells; each stronger head loaded its mux output, and the latest sink ended 16 ps later, so the
pass was left out.

Run 052 made the mux's output nand four, 16 to 19 chain heads each, and cut every hclk path by 0.07
to 0.09 ns: hclk ends at 3.511 to 3.975 ns (skew 0.464), the ingress root at 2.895 to 3.212 ns, and
shift at 3.666 to 4.129 ns. The latest sinks are registers behind the covariance word gates at the
west edge, 1,200 to 1,600 um from the centre mux, and ``scan_clk`` reaches the centre 0.15 ns later
than hclk. Clones within 300 um (run 053) gave 98 chains and were later in shift; the centre scan
trunk on met3 as well (run 054) put shift 0.03 ns later. The shift miss of 0.129 ns stays listed in
``signoff/pending``. The flow's final reports give setup +0.020 ns in mode W on the router's
extraction.

Run 052 was built again by ``make final`` at commit 4154cbd, after the flow's changes were committed,
and came out equal byte for byte (``6_final.def`` md5 27fddaf2..., ``6_final.v`` d888b9e7...).

Sign-off
--------

A whole ``signoff run signoff/wimble_cli.toml --record`` on run 052, at commit f003d9c:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 891 s
   PASS  power        5 of 5 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  lvs          11 of 11 items passed, 1797 s
   PASS  mutants      2 of 2 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 2841 s
   figures: ... power_mw=126.78 period_ns=10 setup_slack_ns=0.042638 hold_slack_ns=0.1931 ...
   SIGNOFF PASS wimble_cli: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Run 047 against run 052 (sign-off and the project's checks)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 047
     - Run 052
   * - Synthesized cells, registers
     - 74,551, 15,864
     - 93,726, 17,233
   * - Power (mW)
     - 125.13
     - 126.78
   * - Setup, hold (ns)
     - +0.106, +0.222
     - +0.042, +0.193
   * - Insertion hclk, shift (ns)
     - 3.729, 3.908
     - 3.975, 4.129
   * - Coverage, lines and branches
     - 98.0%, 95.1%
     - 96.8%, 94.0%
   * - Mutants caught, whole draw and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Utilization, starting and final
     - 55.3%, 59.5%
     - 57.6%, 62.4%
   * - IR drop
     - 0.025%
     - 0.024%

The project's own checks on run 052: the clock check on the flow's extraction and on sign-off's SPEF
gives the same figures, and passes with the shift miss listed; utilization and scan chains pass with
their misses listed; the floorplan, scan shift (16 of 16), netlist mode switch (8.138 ns), final
equivalence, hand-off (port slacks within 7.2 ps, insertion within 2 ps) and power breakdown (equal
to sign-off's) checks pass, as do the RTL's simulations and proofs.

Not checked here: scan capture, and the SRAM paths beyond their typical view, as for every run.
