Run 026: the final global route from OpenROAD's global router
=============================================================

Starting point: run 025 (commit 91ac36a). Global routing ended 7 gcell edges (8 tracks) over the
capacity that the layer adjustments leave for detailed routing, none short of tracks, scattered over
the covariance array, the FIFO and the tracker tables; detailed routing ended clean. Run 026 is the
layout of commit 0376e77, built with ``make final`` at ten threads from a clean synthesis; the
synthesized netlist is byte for byte that of run 025, and placement, clock tree and repair are run
025's.

Why the router stops
--------------------

The flow's router ends its rip-up rounds once no gcell edge is short of real tracks. On run 025's
repaired placement it stopped in the sixth round whether 30 or 100 were allowed, also with
``-early_end 0``. Further tries on that placement, each a probe script on the saved database:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Try
     - Edges over the adjusted capacity
   * - fresh routes with the router's random draw, seeds 0 to 11
     - 4 to 9
   * - route again, incrementally, every net that crosses such an edge (eight rounds)
     - unchanged (9 and 4 on two draws)
   * - the same with the clock nets' spacing rule taken off those nets
     - 5 and 4 (from 9 and 4), with no rule left to take off
   * - cut the capacity in a box around each edge, then route its nets again
     - 64 (from 7), 38 and 21 (from 3 and 2)
   * - higher layer adjustments (0.35/0.3/0.15/0.15 and 0.4/0.35/0.2/0.2 on met1 to met4)
     - 87 to 95 and 298 to 326
   * - clock nets that reach no register kept to met3 and met4
     - unchanged: those nets already ran there

Lower placement density and a lower routability target were tried on new placements (three placer
seeds each, routed with the flow's repair; edges after repair, hclk setup in mode W at global routing):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Placement
     - Edges after repair, seeds 1, 2, 3
     - Setup at GR (ns)
   * - run 025 (density 0.60, target 0.85)
     - 7, 2, 2
     - +0.126, +0.084, +0.105
   * - target 0.80
     - 1, 2, 0
     - +0.163, +0.055, +0.109
   * - density 0.55
     - 0, 2, 3
     - +0.179, +0.066, +0.062
   * - density 0.55, target 0.80
     - 1, 0, 4
     - +0.115, +0.091, +0.071
   * - density 0.50, target 0.80
     - 0, 0, 2
     - +0.057, +0.093, +0.125
   * - density 0.45, target 0.80
     - 0, 1, 4
     - +0.079, +0.050, +0.075

No setting cleared every seed, and the spread costs clock insertion: density 0.50 with seed 1 ended
shift insertion at 4.016 ns before the eco stage, and the full layout of seed 2 missed setup by 48 ps
(hclk) with shift insertion at 3.994 ns. None was kept.

OpenROAD's global router, given run 025's repaired placement as DEF with the same layer adjustments
and layers (``flow/route_setup.tcl``), went on to its 18th rip-up round and ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            776177        230616           29.71%             0 /  0 /  0
   met2            778538        252906           32.48%             0 /  0 /  0
   met3            705047        117673           16.69%             0 /  0 /  0
   met4            446292         71041           15.92%             0 /  0 /  0
   Total          2706054        672236           24.84%             0 /  0 /  0

The two routers count resources a little differently: OpenROAD's leaves 705,047 met3 and 776,177
met1 tracks after the adjustments where the flow's router leaves 633,967 and 811,282, and it puts
more of the demand on met1. It routes without timing weights. Detailed routing on its guides ended
with no violation after the same number of passes as on the flow's own guides.

Change
------

``flow/route_open.tcl`` (commit 0376e77), sourced at the end of the global-routing hook after timing
and antenna repair, writes the placement as DEF, routes it with OpenROAD's global router
(``flow/global_route_open.tcl``, without ``-allow_congestion``, so that any edge left over the
capacity ends the route in an error), checks that the last congestion table ends with zero overflow
and that guides were written, and reads the guides back; detailed routing follows them. The flow's
own router still makes the global routes on which timing and antenna repair work, and still ends 7
edges over on this placement.

The hook was seen to fail on three bad inputs, each a copy of the two scripts and of
``flow/route_setup.tcl`` run as the hook on run 025's saved database after repair: layer adjustments
of 0.5/0.5/0.35/0.35 with one rip-up round and ``-allow_congestion`` (the route ends, and the hook
stops with ``open global route: overflow 12 / 15 / 16177``); the same adjustments with one round and
without that option (OpenROAD's router stops with ``GRT-0116``, and the hook with ``open global route
failed``); and the committed adjustments with the guides left unwritten (``open global route: no
guides``). Each route took 11 to 13 seconds. A log without any congestion table was not tried.

Run 026 figures
---------------

Flow figures, extracted wires, every mode: setup +0.085 ns (hclk), hold +0.262 ns; the flow's own
global route ends 10 edges over the adjusted capacity before repair and 7 after, and OpenROAD's final
global route 0; router violations 0 after detailed routing, the eco stage and antenna repair; 682,828
fill shapes; area 4,019,211 um2; starting utilization 55.3%, final 59.4% (fillers left out). The own
checks all pass (check-utilization, check-scan, check-floorplan, scan-shift 16 of 16 chains,
mode-switch-netlist with a shortest ingress clock phase of 8.138 ns, clock-check, and equiv with
``EQUIV_STAGE=final``: the synthesized and the final netlists equivalent to the RTL).

``make clock-check``, extracted wires, slow corner with the derates of the constraints (the raw-root
rows of seven registers left out):

.. code-block:: text

   mode        clock       sinks   srams  first_ns   last_ns  skew_ns
   func_w      clk_w        3631       0     2.827     3.078    0.251
   func_w      hclk        12169      22     3.348     3.656    0.308
   func_n      clk_n        3631       0     2.830     3.082    0.251
   scan_shift  scan_clk    15807      22     3.579     3.888    0.309
   limits: insertion 4.0 ns, skew 0.6 ns (slow corner, late arrivals, derates of the constraints)
   failures: 0

Against run 025, shift insertion fell from 3.914 to 3.888 ns (112 ps of margin, was 86 ps) and the
latest hclk, clk_w and clk_n sinks by 23, 74 and 73 ps; placement and clock tree are run 025's, so
the change comes from the routes of the new guides, which were not traced net by net. The scan chains are as before (4 x 906 and 12 x 1,012 to 1,013, 10.6% apart).

Whole sign-off run on run 026
-----------------------------

``signoff run signoff/wimble_cli.toml --record -j 8`` at commit 0376e77 (35 minutes, DRC the longest),
which wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  antenna      1 of 1 items passed, 249 s
   PASS  placement    4 of 4 items passed, 340 s
   PASS  grid         7 of 7 items passed, 630 s
   PASS  slack        66 of 66 items passed, 668 s
   PASS  power        5 of 5 items passed, 713 s
   PASS  ir           2 of 2 items passed, 990 s
           note: static, with ideal supplies: VDD over its 80 pin shapes on met5; VSS over its 81 pin shapes on met5
   PASS  rtl          7 of 7 items passed, 1032 s
           note: not a full proof: 2266 of 48079 compare points rest on 20000 random cycles
   PASS  gatesim      22 of 22 items passed, 1171 s
   PASS  routing      6 of 6 items passed, 1301 s
   PASS  lvs          11 of 11 items passed, 1319 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 2064 s
   figures: bench_symbol_cycles=2694 synth_cells=74599 cell_area_um2=1.1081e+06
            wire_length_um=4.7055e+06 power_mw=178.51 setup_slack_ns=0.15331 hold_slack_ns=0.23214
   SIGNOFF PASS wimble_cli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's setup slack is +0.153 ns against the flow's own +0.085 ns (run 025: +0.127 and +0.065), and
hold +0.232 ns (was +0.200). Coverage is 97.7% of lines and 94.9% of branches; 28 of 30 mutants and 19
of 20 control mutants are caught, and the three survivors (two registers without reset, the group slot
taken in every cycle) were read in the RTL but not proved to change no output. IR drop stays 0.047% with ideal supplies; power 178.51 mW at tt.
The slacks of paths through SRAM pins, the power and the IR drop are estimates: the SRAMs have a
typical timing view only, derated by 10% at ss and ff, and no power view, so each is taken at 4 mW.
Wire length rose 0.1% (4.7006 to 4.7055 m).

A fresh clone at commit e79024b (run 026's inputs, with this record) ran ``.ci/run`` with an empty HOME
to the end (exit 0, 31 minutes on six threads) and rebuilt run 026's routed DEF, netlist and
OpenROAD's guides byte for byte (md5 50e68666..., e51e8f5c..., ac745e49...), so the final global route
repeats on another thread count.

A fresh clone at commit 8dda931 (documents only after e79024b) ran ``make signoff`` on eight threads
to the end (exit 0, 53 minutes): the layout again byte for byte, then a whole sign-off run without
``--record``, whose record check compared the 16 figures of ``runs/signoff.csv`` and found them
unchanged, and every check of the project's own:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2916 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wimble_cli: 30 passed; not applicable: frozen, rebuilt, levels, faults
   every check passed

Not done: the scan chains stay 10.6% apart against 10%, as on every run since the chains were
stitched.
