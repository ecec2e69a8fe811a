Run 025: turning hold bank, channel mouth corners and product gates by word
===========================================================================

Starting point: run 024 (commit 6678278). Global routing ended 4 gcell edges over the adjusted capacity
after repair, and over three placer seeds that configuration had left 8 to 25. Two of run 024's four
edges, and 21 of run 023's 51, lay where the 512 hold registers of the covariance accumulators converge
on the estimator's operand selection and its sum-increment selection, each of which read every hold
register. Shift insertion kept 26 ps of margin. Run 025 is the layout of commit 91ac36a, built with
``make final`` at ten threads.

Hold bank
---------

Merging the two selections into one 8-to-1 word selection (variant ``mux``) halved their inputs but
left 7 of 11 edges before repair on the hold registers' nets, since all 512 nets still met at one
place. The estimator now turns the hold bank instead: after each read that used its first word, every
value register takes the value two places on, so the operands and the increments always come from the
first word and no selection spans the bank (commit 6d73cbe). Each pass turns the bank by a whole turn,
which RTL assertions check at every new group and release. Synthesis gave 74,385 cells against 75,120.
On the first placement with the turning bank (variant ``rot``) no overflowing edge carried a hold
net, but 13 of 23 edges sat at the south-west corner of map bank 4, beside the west mouth of channel B,
where the tracker tables' 2,144 registers were packed up to the 60 um soft blockage in front of the
mouth.

Channel mouths
--------------

The tightest gcell of every placement tried lay at x = 1,642 um, in the column of gcells just west of
the map, either at a mouth's upper corner (run 024, ``rot``) or below a mouth (``pad``). Nets from the
north and south run down the SRAM's west edge to enter the channel there. The soft blockage in front of
each mouth now reaches 100 um deep and 60 um beyond the mouth along the SRAM edge on either side
(commit 91ac36a). Over three placer seeds no overflowing edge was left near a mouth.

Variants
--------

Each row is one placement from the same synthesis and floorplan, routed globally with the flow's
repair; edges are gcell edges over the adjusted capacity before and after the repair, and the setup
slack is hclk's at global routing.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Variant
     - Edges before, after repair
     - Setup at GR (ns)
     - Kept
   * - run 024 (seed 1)
     - 7, 4
     - not kept
     - reference
   * - merged word selection (``mux``)
     - 11, 6
     - not kept
     - no
   * - ``mux`` with one site of padding on every cell in global placement
     - 0, 0
     - +0.160
     - no
   * - run 024's RTL with that padding (``pad``)
     - 28, 23
     - +0.106
     - no
   * - turning hold bank (``rot``)
     - 23, 15
     - +0.117
     - yes
   * - ``rot`` with the padding
     - 10, 8
     - not kept
     - no
   * - ``rot`` and the mouth corners, placer seeds 1, 2, 3
     - 11, 7; 3, 4; 7, 6
     - +0.211, +0.095, +0.166
     - yes
   * - the same with the padding, seeds 1, 2, 3
     - 1, 1; 9, 7; 13, 10
     - +0.057, +0.055, +0.051
     - no
   * - ``rot`` and the mouth corners, tree nets with a non-default rule at the root only
     - 6, 3
     - +0.081
     - no
   * - run 025 (the above with product gates by word, seed 1)
     - 10, 7
     - +0.126
     - yes
   * - run 025's configuration, placer seeds 2, 3
     - 0, 2; 3, 2
     - +0.084, +0.105
     - no
   * - run 025's configuration with the rule at the root only, seeds 1, 2, 3
     - 3, 3; 2, 0; 3, 1
     - +0.142, +0.088, +0.168
     - no

The padding's single clean result did not repeat over seeds and cost setup slack, so it was not kept.
A non-default rule on the tree's root nets only, in place of the tree builder's rule on half the
levels, lowered the count on every placement on which it was tried, since many overflowing edges are
crossed by the middle levels of the gated trees that overlap in the covariance array and the FIFO.
Seed 2 then routed with no edge over, but its full layout missed insertion (hclk 4.046 ns in func_w
and func_n, shift 4.433 ns, against 3.679 and 3.914 ns with the rule on half the levels), so the
rule stays as the tree builder sets it. Padding the cells
around each overflowing edge by two sites and routing again, three rounds on seven of these
placements, lowered the count on one placement (12 to 3), left one at 1 and raised it on the other
five. A fresh global route of a repaired placement gave 1 to 12 edges where the flow's incremental
one had given 1 to 10. What remains after the two structural fixes is one
track over on scattered met2 and met3 edges in the covariance array, the FIFO and the tracker tables,
every one with free tracks, and the count moves by several edges between seeds.

Clock insertion
---------------

The first full layout with the turning bank and the mouth corners missed shift insertion:

.. code-block:: text

   scan_shift  scan_clk    15807      22     3.857     4.248    0.391    0.758
   failures: 1
     scan_shift scan_clk: insertion 4.248 ns over 4.0 ns at u_ingress.u_fifo.g_entry[11].entry[188]$_DFF_P_/CLK

The one hclk branch that the balance left without a delay cell, and so the branch that set its target,
was the tree of the covariance array's half-product gate: 2,313 registers, five levels, 1.75 ns from
the gate's output to its leaves at (724, 673) um, against about 1.1 ns below a region tap. Its latest
registers reached 3.76 ns in func_w, and shift adds about 0.27 ns to every hclk sink. The two product
stages now take one gate for each word of two values (16 gates for 3,858 registers; commit 6d73cbe),
and the balance target fell from 3.777 to 3.626 ns.

Run 025 figures
---------------

Flow figures, extracted wires, every mode: setup +0.065 ns (hclk, a product register into a sum
register of value 11, with a hold delay cell on the path), hold +0.233 ns; global routing 10 edges over
the adjusted capacity before repair and 7 edges (8 tracks) after, none short of tracks; router
violations 0 after routing, both eco rounds and antenna repair; 683,182 fill shapes; area 4,019,103 um2
(59.4%); starting utilization 55.3%. The own checks all pass (``make`` model-test, mode-switch,
xcheck, check-utilization, check-scan, scan-shift, mode-switch-netlist, clock-check, and equiv with
``EQUIV_STAGE=final``).

``make clock-check``, extracted wires, slow corner with the derates of the constraints:

.. code-block:: text

   mode        clock       sinks   srams  first_ns   last_ns  skew_ns
   func_w      clk_w        3631       0     2.872     3.152    0.279
   func_w      hclk        12169      22     3.360     3.679    0.318
   func_n      clk_n        3631       0     2.876     3.155    0.279
   scan_shift  scan_clk    15807      22     3.586     3.914    0.328
   limits: insertion 4.0 ns, skew 0.6 ns
   failures: 0

Against run 024, shift insertion fell from 3.974 to 3.914 ns (86 ps of margin) and shift skew from
0.40 to 0.33 ns; hclk setup slack fell from +0.120 to +0.065 ns. The scan chains are as before
(4 x 906 and 12 x 1,012 to 1,013, 10.6% apart).

Whole sign-off run on run 025
-----------------------------

``signoff run signoff/wimble_cli.toml --record -j 8`` at commit 91ac36a (39 minutes, DRC the longest),
which wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  slack        66 of 66 items passed, 761 s
   PASS  power        5 of 5 items passed, 984 s
   PASS  gatesim      22 of 22 items passed, 1180 s
   PASS  clocks       21 of 21 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1264 s
           note: static, with ideal supplies: VDD over its 80 pin shapes on met5; VSS over its 81 pin shapes on met5
   PASS  rtl          7 of 7 items passed, 1341 s
           note: not a full proof: 2266 of 48079 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1514 s
   PASS  lvs          11 of 11 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 2311 s
   figures: bench_symbol_cycles=2694 synth_cells=74599 cell_area_um2=1.108e+06 power_mw=178.65
            setup_slack_ns=0.12698 hold_slack_ns=0.20015
   SIGNOFF PASS wimble_cli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's setup slack is +0.127 ns against the flow's own +0.065 ns (run 024: +0.105 and +0.120), and
hold +0.200 ns. Coverage is 97.7% of lines and 94.9% of branches; 28 of 30 mutants and 19 of 20 control
mutants are caught, and the three survivors are the unreset registers and the held group context that
change no output. IR drop is 0.047% (0.85 mV) with ideal supplies, power 178.65 mW at tt.

A fresh clone at commit 91ac36a ran ``.ci/run`` with an empty HOME to the end (exit 0, 31 minutes on six
threads) and rebuilt run 025's routed DEF and netlist byte for byte (md5 bfb02570... and 3a26652e...).

Not done: global routing still ends 7 edges over the adjusted capacity, so the routing target of no
overflow is not met.
