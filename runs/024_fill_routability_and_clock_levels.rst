Run 024: metal fill, routability-driven placement, ingress and SRAM clock levels
===============================================================================

Starting point: run 023 (commit 6636e5e). Global routing ended 52 tracks over the adjusted capacity on 51
gcell edges after repair, no metal fill was inserted, and shift kept 60 ps of insertion margin and 51 ps of
skew margin. Run 024 is the layout of commit 6678278, built with ``make final`` at ten threads; a whole
sign-off run was made on it (below).

Global routing overflow
-----------------------

The congestion reports of run 023 put the edges over the adjusted capacity in three places: around the
estimator's operand selection at about (1,000, 1,280) um, where the 512 hold registers of the covariance
accumulators converge (21 edges in one 100 um bin), in the covariance array's product and sum logic, and in
the tracker tables in front of map channel B. Most are met2 edges with one track too many.

The router ends its rounds once no edge is short of tracks. It stopped after the sixth extra round in every
try, whatever ``-congestion_iterations`` or effort was given, and an incremental reroute of the nets on the
overflowing edges left them as they were (52 edges before and after). Routing first to a reserve 5% larger
and then measuring at the flow's reserve gave 79 edges instead of 49: the hot spots are full, not badly
routed. So the variants below change placement. Each was run from the placement of run 023's synthesis and
floorplan; the figures are gcell edges over the adjusted capacity after the repair in global routing, and
hclk setup slack there.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Variant
     - Edges after repair
     - Setup at GR (ns)
     - Kept
   * - run 023 (placer seed 1)
     - 51
     - +0.101
     - reference
   * - placer seeds 2 and 3
     - 35, 69
     - +0.069, +0.129
     - no
   * - placement density 0.45, 0.50, 0.65, 0.70
     - 82, 150, 70, 111
     - +0.170, +0.072, +0.138, +0.094
     - no
   * - four sites of padding on each reader of a hold register
     - 41
     - +0.038
     - no
   * - the same, and two sites on each reader of the tracker tables
     - 56
     - +0.073
     - no
   * - routability-driven, target 0.90 of the adjusted capacity
     - 13
     - +0.109
     - no
   * - routability-driven, target 0.90, with the padding
     - 36
     - +0.052
     - no
   * - routability-driven, target 0.80
     - 17
     - +0.147
     - no
   * - routability-driven, target 0.85, placer seeds 1, 2, 3
     - 8, 16, 25
     - +0.165, +0.148, +0.061
     - yes

A lower density spreads the accumulators and lengthens the hold bus, and a higher one packs the array
tighter; both made more overflow. Padding the selection moved the hot spots without removing them. The
placer's routability mode at the default target of 1.0 had come out as without it (variant ``rd1`` of run
019). At a target of 0.85 of the adjusted capacity the count fell to a third over three seeds, so the flow
now places that way (commit 6678278). The remaining edges are mostly still around the operand selection.

Metal fill
----------

The flow's density fill ran on met1 to met4 (met5 left to chip assembly), from a run-time copy of the
platform's fill rules. Streamed with the platform's settings, the fill landed on layers 5/28 to 13/28, which
the stream step numbers for itself and which neither the kit's density rules nor its Magic technology read;
a run-time copy of the stream settings now names each metal's fill layer (36/28, 41/28, 34/28, 51/28 for met1
to met4), and the fill cell that the stream writes is moved into the top cell (commit 8edc968). On run 023's
routing, 685,880 fill shapes went in (met1 18,111, met2 218,433, met3 209,031, met4 240,305) and the flow's
own extracted timing moved by at most 2 ps. Sign-off's antenna, parasitics and slack checks then passed on
that filled layout (slack 66 of 66); its drc and lvs on it did not finish, because the sign-off process was
stopped by the machine's memory limit while four placement variants ran beside it.

Clock levels
------------

With the routability-driven placement and run 023's clock scripts (variant ``r85``) shift skew was 0.617 ns
against 0.6: the ingress root's ungated tap arrived about 0.4 ns ahead of its sixteen FIFO entry gates, whose
trees differed by up to 0.3 ns among themselves (clk_w skew 0.49 ns). The tap and each gate are now balanced
after the hclk trunks like the trunk chains (commit fa2664f). Repeated on the routed database, that balance
moved the ingress root's latest centre 0.09 to 0.2 ns later over its rounds, since the delay of cells added
there cannot be measured, so it runs after the tree only.

That left shift insertion at 4.023 ns (variant ``v2``), at the map registers of tap 13 in map channel B. The
SRAM clock pins of that region had their own ``clkbuf_8`` fed two inverters up the tree, and arrived at about
3.50 ns against 3.77 ns for the registers of the same tap. That drew the tap's window centre early, and the
balance on the routed database put a ``clkbuf_1`` at its trunk head, making its registers the latest of the
hclk tree. A far SRAM pin's own driver is now fed from the input of its leaf's driver, a ``clkinv_8`` behind
an inverting leaf (commit fa2664f).

A tree built with ``CTS_MAX_SKEW`` = 0.1 instead of 0.2 (variant ``v3``) was not kept: shift insertion rose
to 4.245 ns, and no rising clock arrived at one SRAM clock pin (``u_map.u_bank_3.u_macro/clk1``). That variant
still fed a far pin's own ``clkbuf_8`` two stages above an inverting leaf, assuming a buffer there, but its tree
had a ``clkinv_8`` at the first level, so the pin was clocked on the falling edge of hclk. The clock check,
which fails on any sink that it cannot measure on the rising edge, caught it. The committed rule (the leaf
driver's own input, with a cell of the leaf driver's polarity) keeps the pin's polarity whatever the tree
builder puts above the leaf.

Run 024 figures
---------------

Flow figures, extracted wires, every mode: setup +0.120 ns (hclk), hold +0.230 ns; global routing 7 edges
over the adjusted capacity before repair and 4 edges (4 tracks) after, none short of tracks; router
violations 0 after routing, both eco rounds and antenna repair; 678,352 fill shapes; area 4,018,424 um2 (59%).
The own checks all pass (``make`` model-test, mode-switch, xcheck, check-floorplan, clock-check,
check-utilization, check-scan, scan-shift, mode-switch-netlist, and equiv with ``EQUIV_STAGE=final``).

``make clock-check``, extracted wires, slow corner with the derates of the constraints:

.. code-block:: text

   mode        clock       sinks   srams  first_ns   last_ns  skew_ns
   func_w      clk_w        3631       0     2.842     3.149    0.307
   func_w      hclk        12169      22     3.446     3.731    0.285
   func_n      clk_n        3631       0     2.867     3.144    0.278
   scan_shift  scan_clk    15807      22     3.579     3.974    0.395
   limits: insertion 4.0 ns, skew 0.6 ns
   failures: 0

Against run 023, shift skew fell from 0.55 to 0.40 ns and clk_w skew from 0.43 to 0.31 ns; shift insertion
rose from 3.94 to 3.97 ns, so shift keeps 26 ps of insertion margin, the least of any limit. The scan
chains are as before (4 x 906 and 12 x 1,012 to 1,013, 10.6% apart).

Whole sign-off run on run 024
-----------------------------

``signoff run signoff/wimble_cli.toml --record -j 8`` at commit 6678278 (43 minutes, DRC the longest), which
wrote ``runs/signoff.csv``. The DRC now runs the kit's density rules on the filled GDS, and LVS extracts the
fill with it:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  slack        66 of 66 items passed, 741 s
   PASS  power        5 of 5 items passed, 789 s
   PASS  gatesim      22 of 22 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1022 s
           note: static, with ideal supplies: VDD over its 80 pin shapes on met5; VSS over its 81 pin shapes on met5
   PASS  clocks       21 of 21 items passed, 1089 s
   PASS  rtl          7 of 7 items passed, 1283 s
           note: not a full proof: 2261 of 48057 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1303 s
   PASS  lvs          11 of 11 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 2070 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   figures: bench_symbol_cycles=2694 synth_cells=75109 cell_area_um2=1.1074e+06 power_mw=176.17
            setup_slack_ns=0.10478 hold_slack_ns=0.2108
   SIGNOFF PASS wimble_cli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's setup slack rose from +0.015 ns (run 023) to +0.105 ns, against the flow's own +0.120 ns. The kit's
density deck has only upper bounds over the whole die, so it judges neither minimum density nor windows; the
fill follows the platform's rules, and chip assembly's own density check stays needed. IR drop (0.047%) still
takes the supplies as ideal on the met5 pin shapes.

Fresh clones at commits c9ffb97 and ebc2102 (the second with the bench's held AHB transfers) ran ``.ci/run``
with an empty HOME to the end (exit 0, 26 and 27 minutes on six threads) and rebuilt run 024's routed DEF and
netlist byte for byte (the same md5 sums). With that bench, sign-off's bench, coverage and mutants checks pass
with the same figures (17 of 17 items, 97.8% of lines, 94.9% of branches, 28 of 30 and 18 of 20 mutants).

A second whole run, ``signoff run signoff/wimble_cli.toml -j 8`` at commit 03a53c0 (the same layout, with the
bench's held AHB transfers), ended ``SIGNOFF PASS wimble_cli: 30 passed``: its record check compared the 16
figures with ``runs/signoff.csv`` and found them equal.
