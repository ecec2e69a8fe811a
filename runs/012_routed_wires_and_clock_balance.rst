012 to 017: extracted wires, names, scan reset and the clock balance
=====================================================================

Run 012 repeated run 011 with nets renamed and gave identical figures.
Its netlist was the first that sign-off read whole, in a whole run on run 011's layout (below).

Wires in the timer
------------------

The routed-layout reports of runs 010 and 011 called the extractor, but the timer never received its result, so the
figures recorded there as extracted carry no wire delay.
From run 012 on the scripts hand the extraction to the timer (``extract_for_timing`` in the tool hooks).
On run 011's layout the clock figures then read:

.. code-block:: text

   mode        clock      sinks  first_ns  last_ns  skew_ns
   func_w      hclk       12169     3.154    4.056    0.901
   func_w      clk_w       3631     2.779    3.238    0.459
   scan_shift  scan_clk   15807     3.808    5.472    1.664

and the four shift hold misses of run 011 turn into +0.224 ns of slack: they came from the missing wire delay.

Whole sign-off run on run 011
-----------------------------

``signoff run signoff/wimble_cli.toml`` on run 011 passed lock, design, size, bench, coverage, mutants, placement,
grid, macros, routing, antenna, slack (72 of 72 items), corners, sdc, constrained, exceptions, drc and lvs.
It could not run gatesim, equiv, rtl, structure, crossings, power and ir:

.. code-block:: text

   ERROR: Failed to detect width for identifier \u_estimator.u_signature.u_macro_addr0_1_driver!
   fail ss_100C_1v60: 96 of 106900 loaded nets have no or partial parasitics: hclk_balance_15_1, ...
   fail slew/func_w/ss_100C_1v60: 155 pins over; worst raw_w_copy_nand_1/B 2.906 ns (at most 1)
   fail slew/func_w/tt_025C_1v80: 624.52 ps (at most 150), u_ingress.u_select_w.u_want_sync.stage[1]$_DFF_PP0_/CLK

The flow named 287 nets after the cell that drives them (SRAM address buffers, trunk and balance buffers), which a
Verilog reader takes as one identifier twice; the nets now end in ``_net``.
The 2.9 ns slew is on the inverted ``test_mode`` net, which reaches every scan mux and reset bypass across the die
unbuffered, because case analysis holds it constant in every mode and repair sees no edge on it; the flow now frees
``test_mode`` and ``scan_en`` for the design repairs (``flow/resize_setup.tcl``, ``flow/route_repair.tcl``) and
repairs slew and capacitance with margins of 25% and 20%.
The 625 ps clock slew is at the raw-root registers, which a NAND2 copy of their mux drove over the distance placement
left; a ``clkbuf_4`` at their centre now drives them.

Scan reset
----------

The new scan shift simulation failed the four ingress-root chains on run 012's netlist:
``u_ingress.u_writer.reset_q``, the register after the writer's reset synchronizer, sits in chain 2 and drives the
asynchronous reset of 233 writer registers, so shifting a 0 through it cleared them.
``test_mode`` now selects the synchronizer's bypass for that reset too (RTL change, commit dbc3290), and every chain of
run 016 shifts its pattern unchanged.

Clock balance
-------------

Run 013 replaced the fixed ``clkbuf_8`` steps of the trunk balance by delay cells chosen from measured delays, over
the whole window of each tap's and gate's sinks, and balanced the three roots in shift at their scan mux inputs
instead of a fixed delay on the west ``scan_clk`` branch.
The balance still rests on placement estimates, which put the long west ``scan_clk`` branch 0.4 ns early, so run 014
added a stage on the routed database (``flow/route_eco.tcl``): the balance again on extracted wires, then the design
and timing repairs, placing only added and resized cells and rerouting their nets.
Run 014's first guesses for the delay cells were low (``clkbuf_1`` 0.12 ns against a measured 0.26 ns), so groups
overshot and hclk insertion rose to 4.14 ns; runs 015 and 016 start from the measured delays.

.. list-table:: Clock figures on extracted wires, slow corner with the derates (``make clock-check``)
   :header-rows: 1

   * - Run
     - hclk insertion / skew (ns)
     - ingress (clk_w) insertion / skew (ns)
     - shift insertion / skew (ns)
   * - 011
     - 4.056 / 0.901
     - 3.238 / 0.459
     - 5.472 / 1.664
   * - 013 (balance at the tree only)
     - 3.877 / 0.609
     - 3.238 / 0.459
     - 4.914 / 0.981
   * - 014 (with the eco stage)
     - 4.138 / 0.437
     - 3.298 / 0.510
     - 4.883 / 0.503
   * - 015
     - 3.748 / 0.436
     - 3.299 / 0.505
     - 4.615 / 0.657
   * - 016
     - 3.788 / 0.346
     - 3.309 / 0.525
     - 4.674 / 0.556

Run 016 meets skew in every mode and insertion in both functional modes.
In shift the latest registers are the FIFO entries: ``scan_clk`` enters on the east edge and crosses the die to the
ingress scan mux on the west edge (about 3.0 ns to the mux) before the ingress root, gate and local tree add 1.6 ns.
The balance can only delay the other roots to meet them, so shift insertion stays at 4.67 ns against 4.0 ns; a
``scan_clk`` pin nearer the ingress root, or a scan clock of its own for the ingress root, would be needed.
The eco stage's own measurement of the delay cells it adds reads no arrival on their new, unextracted nets, so it
keeps the first guesses with a 5% margin; a residual gap under one ``clkbuf_2`` (0.22 ns) is left unbalanced.

Whole sign-off run on run 016
-----------------------------

``signoff run signoff/wimble_cli.toml --record`` on run 016 (commit 581cc72, 84 minutes, DRC the longest) passed lock, design, size, structure,
bench, coverage, placement, equiv, grid, antenna, parasitics, slack (66 of 66 items), corners, power, macros, rtl, ir,
gatesim (22 of 22), exceptions, constrained, sdc, routing, mutants and lvs. Three checks failed:

.. code-block:: text

   fail unlisted/func_w: 2 crossings with no [[crossing]] entry: u_ingress.u_writer.write_phase[1] (clk_w) to
        u_ingress.u_reader.u_phase_sync.stage[0][1] (hclk)
   fail slew/func_w/ss_100C_1v60: 2 pins over; worst u_map.u_bank_1.u_macro/addr1[1] 0.125 ns (at most 0.04)
   fail slew/func_w/tt_025C_1v80: 402.7 ps (at most 150), u_ingress.u_select_w.u_reset_sync.stage_1$_DFF_PN0_/CLK;
        14 of 15785 pins over

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5031 s
   PASS  lvs          11 of 11 items passed, 3385 s
   PASS  gatesim      22 of 22 items passed, 1949 s
   PASS  ir           2 of 2 items passed, 1939 s
   figures: bench_symbol_cycles=2694 synth_cells=75517 power_mw=176.09 setup_slack_ns=0.18079 hold_slack_ns=0.15279
   SIGNOFF FAIL wimble_cli (not signed off): 26 passed; failed: crossings, clocks, electrical

The IR drop (0.047%) takes the supplies as ideal at every met5 strap end, because no bump plan is given.
The first two failures were the configuration's: synthesis no longer merges the writer's phase register with its phase state
since the writer reset changed, and the map's read address pins were missing from ``[[timing.macro_pin]]``.
The third was the layout's: the raw-root registers stand in two groups 680 um apart, by the mux and by the hclk logic,
and one ``clkbuf_4`` at their common centre drove both. Run 017 gives each group a buffer of its own.

Run 017 differs from run 016 from the clock tree on (its placement is identical).
``signoff run signoff/wimble_cli.toml -D layout=r017 --only`` structure, equiv, placement, crossings, antenna, grid,
macros, parasitics, electrical, slack, routing, exceptions, clocks, constrained and sdc passed all 15 on it; drc, lvs,
power, ir, gatesim and the function checks were not run again on run 017.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 248 s
   PASS  electrical   28 of 28 items passed, 982 s
   PASS  slack        66 of 66 items passed, 984 s
   PASS  clocks       21 of 21 items passed, 1897 s
   figures: ... setup_slack_ns=0.14221 hold_slack_ns=0.2517 timed_endpoints=1.11e+05 exceptions=26 ...

.. list-table:: Run 017 on extracted wires (``make clock-check``)
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Skew (ns)
   * - hclk
     - 3.429 to 3.787
     - 0.358
   * - clk_w / clk_n (ingress root)
     - 2.778 to 3.246 / 2.800 to 3.268
     - 0.468 / 0.468
   * - scan_clk
     - 4.118 to 4.707
     - 0.589

Run 016, on which the whole sign-off run was made (commit 581cc72 apart from the tool-hook wrapper of the
extraction, which changes no result):

.. code-block:: text

   clock      check  scene        wns_ns   (func_w, own extraction with the flow's rules)
   hclk       setup  slow          0.068
   hclk       hold   fast          0.251
   scan_clk   hold   scan_shift_fast  0.251
   [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 4015462 um^2 59% utilization.
