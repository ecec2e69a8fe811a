Runs
====

Synthesis
---------

Cells of the synthesized netlist (mode W constraints, slow corner), counted from the synthesis report.
Standard cells exclude the 11 SRAMs; the last columns leave out buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - ``PAIRS``
     - Cells
     - Standard cells
     - Area (um2)
     - Registers
     - Without buffers and ties
     - Their area (um2)
   * - 6 (first RTL)
     - 76,442
     - 76,431
     - 814,001
     - 15,782
     - 75,117
     - 798,082
   * - 6
     - 74,334
     - 74,323
     - 798,052
     - 15,782
     - 73,534
     - 787,547
   * - 1
     - 45,334
     - 45,323
     - 522,180
     - 11,952
     - 45,085
     - 518,569
   * - 6 (estimator's rework, 4517707)
     - 93,737
     - 93,726
     - 951,389
     - 17,233
     - 92,776
     - 937,792
   * - 6 (full-rate rework, 2d5abfb)
     - 95,423
     - 95,412
     - 897,648
     - 14,316
     - 94,070
     - 881,057

At ``PAIRS`` = 6 the block stayed below the first plan of 86,000 cells (about 76,000 after the first synthesis), and ``PAIRS`` = 1 is 39% smaller. The estimator's first rework, which took a group every three cycles, brought ``PAIRS`` = 6 to 93,737 cells; the full-rate rework, with eight multipliers and the array's shorter pipeline, gives 95,423 cells with 3,000 registers fewer.

Layout
------

Each row is one run of the flow at full size (``PAIRS`` = 6) from a clean stage.
Timing is that of mode W (``func_w``) at ss, 1.60 V, 100 C for setup and at ff, 1.95 V, -40 C for hold, with the 5% derates of the constraints.
Before the clock tree all clocks are ideal, so placed figures show the logic and the wires only.
Area is the placed area of cells, taps and SRAMs, and utilization is that area over the core (6.768 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - `001 <001_first_placement.rst>`_
     - detailed placement
     - -0.426 (hclk)
     - -0.444
     - 0.147
     - not routed
     - not routed
     - 3,869,361 (57%)
   * - `002 <002_sram_capture.rst>`_
     - detailed placement
     - 0.191 (hclk)
     - 0
     - 0.147
     - not routed
     - not routed
     - not kept
   * - `003 <002_sram_capture.rst>`_
     - detailed placement
     - 0.238 (hclk)
     - 0
     - 0.147
     - not routed
     - not routed
     - 3,860,958 (57%)
   * - 004
     - detailed placement
     - 0.241 (hclk)
     - 0
     - 0.147
     - not routed
     - not routed
     - 3,860,856 (57%)
   * - `005 <003_sram_address_buffers.rst>`_
     - detailed placement
     - 0.275 (hclk)
     - 0
     - 0.148
     - not routed
     - not routed
     - 3,863,518 (57%)
   * - `006 <006_scan_chains.rst>`_
     - detailed placement, chains stitched
     - -0.063 (hclk)
     - -0.063
     - 0.147
     - not routed
     - not routed
     - 3,863,883 (57%)
   * - `007 <007_first_clock_tree.rst>`_
     - clock tree
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
   * - `008 <008_designed_trunk.rst>`_
     - clock tree, all modes repaired
     - 0.318 (hclk)
     - 0
     - 0.099
     - not routed
     - not routed
     - not kept
   * - `009 <009_first_route.rst>`_
     - GDS
     - 0.194 (hclk, global routes)
     - 0
     - 0.101 (global routes)
     - 622 tracks, 539 edges
     - 0
     - 3,941,304 (58%)
   * - `010 <009_first_route.rst>`_
     - GDS
     - 0.686 (hclk, extracted)
     - 0
     - -0.241 (scan_clk, extracted)
     - 73 tracks, 61 edges
     - 0
     - 3,932,977 (58%)
   * - `011 <009_first_route.rst>`_
     - GDS
     - 0.620 (hclk, extracted)
     - 0
     - -0.241 (scan_clk, extracted); 0.006 in func_w and func_n
     - 74 tracks, 67 edges
     - 0
     - 4,022,600 (59%)

   * - `012 <012_routed_wires_and_clock_balance.rst>`_
     - GDS, nets renamed
     - 0.620 (hclk, wires left out)
     - 0
     - 0.006 (wires left out)
     - 74 tracks, 67 edges
     - 0
     - 4,022,600 (59%)
   * - `013 <012_routed_wires_and_clock_balance.rst>`_
     - GDS, balance at the tree
     - 0.126 (hclk, extracted)
     - 0
     - 0.237 (extracted)
     - 47 tracks, 41 edges
     - 0
     - 4,028,402 (60%)
   * - `014 <012_routed_wires_and_clock_balance.rst>`_
     - GDS, eco stage
     - 0.051 (hclk, extracted)
     - 0
     - 0.238 (extracted)
     - not kept
     - 0
     - not kept
   * - `015 <012_routed_wires_and_clock_balance.rst>`_
     - GDS, eco stage
     - 0.103 (hclk, extracted)
     - 0
     - 0.252 (extracted)
     - not kept
     - 0
     - not kept
   * - `016 <012_routed_wires_and_clock_balance.rst>`_
     - GDS, eco stage
     - 0.068 (hclk, extracted)
     - 0
     - 0.251 (extracted)
     - 38 tracks, 34 edges
     - 0
     - 4,015,462 (59%)
   * - `017 <012_routed_wires_and_clock_balance.rst>`_
     - GDS, eco stage, raw-root buffers by group
     - 0.051 (hclk, extracted)
     - 0
     - 0.258 (extracted)
     - 42 tracks, 39 edges
     - 0
     - 4,024,186 (59%)
   * - `018 <018_scan_trunk_and_root_muxes.rst>`_
     - GDS, scan trunks split, channel mouths kept free
     - 0.106 (hclk, extracted)
     - 0
     - 0.241 (extracted)
     - 13 tracks, 12 edges
     - 0
     - not kept
   * - `019, 021 <018_scan_trunk_and_root_muxes.rst>`_
     - GDS, root muxes drive the trunks
     - 0.070 (hclk, extracted)
     - 0
     - 0.241 (extracted)
     - 27 tracks, 25 edges
     - 0
     - 4,028,106 (60%)
   * - `022 <018_scan_trunk_and_root_muxes.rst>`_
     - GDS, RTL change
     - 0.082 (hclk, extracted)
     - 0
     - not kept
     - 53 tracks, 53 edges (before the eco stage)
     - 0
     - not kept
   * - `023 <018_scan_trunk_and_root_muxes.rst>`_
     - GDS, two-stage west trunk, shift balance on the latest registers
     - 0.095 (hclk, extracted)
     - 0
     - 0.220 (extracted)
     - 52 tracks, 51 edges
     - 0
     - 4,016,960 (59%)
   * - `024 <024_fill_routability_and_clock_levels.rst>`_
     - GDS with metal fill, routability-driven placement, ingress and SRAM clock levels
     - 0.120 (hclk, extracted)
     - 0
     - 0.230 (extracted)
     - 4 tracks, 4 edges
     - 0
     - 4,018,424 (59%)
   * - `025 <025_turning_hold_bank_and_word_gates.rst>`_
     - GDS with metal fill, turning hold bank, channel mouth corners, product gates by word
     - 0.065 (hclk, extracted)
     - 0
     - 0.233 (extracted)
     - 8 tracks, 7 edges
     - 0
     - 4,019,103 (59%)
   * - `026 <026_open_global_route.rst>`_
     - GDS with metal fill, final global route by OpenROAD's global router
     - 0.085 (hclk, extracted)
     - 0
     - 0.262 (extracted)
     - 0 (the flow's own routes, which repair works on: 8 tracks, 7 edges)
     - 0
     - 4,019,211 (59%)
   * - `027 <027_release_layout.rst>`_
     - GDS with metal fill, spare cells, input port buffers at the pins, clock balance on the kit's extraction
     - 0.099 (hclk, extracted)
     - 0
     - 0.242 (extracted)
     - 0 (the flow's own routes, which repair works on: 2 edges)
     - 0
     - 4,011,653 (59%)
   * - `028 <028_clock_structure.rst>`_
     - GDS with metal fill, cloned clock gates, doubled hclk mux output, trim on the routed database
     - 0.052 (hclk, extracted)
     - 0
     - 0.213 (extracted)
     - 0 (the flow's own routes, which repair works on: 2 edges)
     - 0
     - 4,008,849 (59%)
   * - `029 <029_release_1_2_eco.rst>`_
     - release 1.2 eco on run 028: spare gates and one buffer, 23 nets routed again
     - 0.052 (hclk, extracted)
     - 0
     - 0.213 (extracted)
     - no global route of its own
     - 0
     - 4,008,857 (59%)
   * - `030 <039_power_recovery.rst>`_
     - GDS, release 1.2's function from the sources with release 1.1's flow; hclk insertion 4.292 ns
     - 0.158 (hclk, extracted)
     - 0
     - 0.22 (extracted)
     - 0
     - 0
     - not counted
   * - `034 <039_power_recovery.rst>`_
     - GDS, SRAM and record store clock gates, SRAM gates at their pins, shift reserve, spare groups
       by the control logic; power 122.82 mW
     - 0.11 (hclk, extracted)
     - 0
     - 0.23 (extracted)
     - 0
     - 0
     - 4,025,908 (59%)
   * - `039 <039_power_recovery.rst>`_
     - run 034 with the port eco on the routed database (26 port buffers, stronger raw-root copies)
     - 0.11 (hclk, extracted)
     - 0
     - 0.23 (extracted)
     - 0
     - 0
     - 4,026,092 (59%)
   * - `040 to 045 <047_rtl_repairs.rst>`_
     - GDS, the repaired RTL; SRAM clock feeds tried in five ways, each missing a clock limit
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - not counted
   * - `046 <047_rtl_repairs.rst>`_
     - GDS, SRAM feeds chosen by arrival and balanced on the routed database; sign-off's electrical
       check failed at ``fe_rst_n``
     - 0.048 (hclk, extracted)
     - 0
     - 0.217 (extracted)
     - 0
     - 0
     - 4,024,466 (59%)
   * - `047 <047_rtl_repairs.rst>`_
     - run 046 with a port buffer on ``fe_rst_n``
     - 0.048 (hclk, extracted)
     - 0
     - 0.217 (extracted)
     - 0
     - 0
     - 4,024,473 (59%)
   * - `048 to 051 <048_estimator_rate.rst>`_
     - GDS, the estimator's rework; the routed clock stage changed in three ways, each missing hclk and
       shift insertion
     - -0.064 to -0.007 (hclk, router's extraction)
     - not recorded
     - not recorded
     - 0
     - 0
     - not counted
   * - `052 <048_estimator_rate.rst>`_
     - GDS, four hclk mux outputs, gate clones within 400 um; shift insertion missed (4.129 ns)
     - 0.042 (hclk, extracted)
     - 0
     - 0.193 (extracted)
     - 0
     - 0
     - 4,160,600 (62%)
   * - `053, 054 <048_estimator_rate.rst>`_
     - clones within 300 um (stopped in the eco), the centre scan trunk on met3 as well
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not counted
   * - `055 to 057 <055_full_rate.rst>`_
     - GDS, the full-rate RTL (055 and 056 on intermediate RTL); shift insertion missed (4.559 ns on 057)
     - +0.005 (055), +0.028 (057), in the eco
     - not recorded
     - 0.221 (057, in the eco)
     - 0
     - 0
     - not counted
   * - `058 <055_full_rate.rst>`_
     - clock tree, a tap for each cluster of ungated ingress registers (stopped in global routing)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not counted
   * - `059 <055_full_rate.rst>`_
     - GDS, the routed shift balance's target kept; shift insertion missed (4.292 ns)
     - 0.030 (extracted)
     - 0
     - 0.206 (extracted)
     - 0
     - 0
     - 4,178,360 (62%)

Runs 010 and 011 were timed without wire delay, as the record of runs 012 to 016 explains; from run 012 on the
routed figures carry the extracted wires.
From run 008 on, timing is the worst over the three modes (``func_w``, ``func_n``, ``scan_shift``), each read from its own constraints.
Overflow counts tracks over the capacity left by the layer adjustments of the global router; every such edge still had free tracks. From run 026 on it is that of the final global route, by OpenROAD's global router, whose guides detailed routing follows.

``signoff.csv`` is generated: ``signoff run signoff/wimble_cli.toml --record`` wrote its ``wimble_cli`` rows on run 059 (commit ea59566, layout of a13b753), and sign-off's record check compares each later whole run's main figures with them; the ``wimble_cli_eco`` rows are release 1.2's (run 029).
