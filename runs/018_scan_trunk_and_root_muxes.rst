018 to 023: the scan clock trunks, the root muxes and the channel mouths
========================================================================

Run 017 (the layout of commit 1e4a54a, rebuilt byte for byte at the start of these runs) met every clock limit but
shift insertion: 4.707 ns against 4.0 ns. Its paths, read at the slow corner with extracted wires
(``make clock-check`` and ``report_checks -format full_clock_expanded`` on the routed database), showed where the time
went:

.. code-block:: text

   shift, latest register u_map.u_bank_5.u_macro/clk0 (hclk root)
     scan_clk (in)                 0.086
     scan_clk_trunk_0  clkbuf_16   0.348   at the pin, 757 um to the next
     scan_clk_trunk_1  clkbuf_16   0.508   drives the centre branch and the whole west branch, 0.297 pF
     shift_eco_delay   clkbuf_2    0.384   shift balance: the ingress root was later still
     u_hclk_mux        2 x nand2   0.210
     hclk_root         clkbuf_16   0.327
     ... trunk chain, tap and local tree to 4.707
   shift, ingress root: the west branch reached the ingress scan mux at 2.136 ns, and the root, gate and
   local tree added 2.0 to 2.45 ns (4.118 to 4.586 ns)

So the west branch and the extra ``clkbuf_16`` behind each root mux set the figure, and the balance lifted the hclk
root to the ingress root.

Runs
----

- Run 018: two ``clkbuf_16`` beside the ``scan_clk`` pin. One drives the centre trunk (1,630 um on met4) in one
  stage; the other starts a west trunk of three stages about 1,000 um apart. Soft blockages keep global placement
  out of the 60 um in front of the west mouths of map channels A and B. Shift insertion 4.351 ns (hclk root 3.970 to
  4.351, ingress root 3.900 to 4.273); the west trunk still took 1.73 ns, its last net 1,600 um of wire (1,328 um on
  met4, 271 on met3) for 1,050 um of way, since on met4 alone it stepped down at each met4 strap. Global routing
  ended 13 tracks over the adjusted capacity on 12 edges (from 43 on 38), none near the channel mouths.
- Variant ``c50`` (not kept): tree clusters of 50 sinks within 120 um instead of 30 within the tool's default, to
  take a level out of the local trees. Every tree became slower (hclk latest centre 3.95 against 3.67 ns, shift 4.37
  ns), since the leaf buffers drive larger loads.
- Variant ``d55`` (not kept): placement density 0.55 instead of 0.60 against the remaining overflow. Global routing
  ended 38 tracks over on 36 edges, worse than run 018, and the hclk tree 0.25 ns later.
- Run 019: the root muxes' output nands become ``nand2_8`` and drive their trunks, without the ``clkbuf_16`` that
  followed each (``hclk_root``, ``ingress_root``); the west trunk may use met3 and met4. The whole clock limits are
  met (below). Global routing ended 27 tracks over the adjusted capacity on 25 gcell edges, in the covariance and
  FIFO logic, none short of tracks.
- Run 020: 100 rounds of congestion removal in global routing instead of the flow's 30. The router stops by itself
  once no gcell edge is short of tracks (it ended after its sixth extra round, as in run 019), so the layout came out
  byte for byte the same; the setting was taken out again.
- Run 021: run 019 rebuilt from the committed files (commit 5c9f5a5), byte for byte the same. A whole sign-off run
  was started on it and stopped after 17 checks had passed, because the bench's new back-to-back AHB checks
  found the reserved pattern word answered after one wait state instead of three (RTL change, commit d4443b3).
- Variant ``fill`` (not kept): the flow's metal fill on run 021 (800,023 shapes on met1 to met5 in 1.3 s, the DEF
  and GDS each 50 MB larger). The block's met5 straps are its supply pins and the top routes and straps over it,
  so metal fill is left to chip assembly, as for other hard blocks on this kit.
- Variants ``rd1`` (routability-driven global placement) and ``pad1`` (one site of padding on each side in global
  placement), not kept: the first came out the same as run 019 (27 tracks over on 25 edges), the second worse
  (32 on 32) with shift insertion 0.18 ns later at the tree.
- Run 022: the changed RTL. Synthesis and placement came out different throughout, and shift insertion rose to
  4.038 ns: the three-stage west trunk took 1.46 ns, and the shift balance, which brought the centres of the
  roots' windows together, lifted the ingress root (window 0.44 ns wide) past the hclk root.
- Run 023: the west trunk in two stages (a ``clkbuf_16`` drives 1,600 um in about 0.46 ns, and each repeater adds
  about 0.3 ns of its own), and the shift balance brings the roots' latest registers together instead of their
  centres. Every clock limit is met (below). This is the layout of the whole sign-off run at commit 6636e5e.
- Variant ``adj`` (not kept): global routing of run 023 with 20% instead of 25% of met2 held back. It ended 20
  tracks over on 20 edges, and the tightest area rose from 107% to 109% of what detailed routing can fill, so the
  reserve stays.

Global routing of run 023 ends 52 tracks over the adjusted capacity on 51 gcell edges, one or two tracks each,
in the covariance array and in front of map channel B; no edge is short of tracks, and detailed routing ends with
no violation. Between runs that change nothing near them these counts moved between 13 and 53, so they are listed,
not chased further.

Clock figures of run 019
------------------------

``make clock-check``, extracted wires, slow corner with the derates of the constraints:

.. code-block:: text

   mode        clock       sinks   srams  first_ns   last_ns  skew_ns
   func_w      clk_w        3631       0     2.716     3.071    0.355
   func_w      hclk        12169      22     3.314     3.671    0.357
   func_n      clk_n        3631       0     2.725     3.080    0.355
   scan_shift  scan_clk    15807      22     3.562     3.983    0.421
   not measured: 0
   failures: 0

The latest register in shift is now a FIFO entry of the ingress root (``u_ingress.u_fifo.g_entry[13]``):

.. code-block:: text

   scan_clk (in)                       0.123
   scan_clk_west_0..2  3 x clkbuf_16   1.460   (0.401, 0.469, 0.590)
   u_root_mux nand2_4 + nand2_8        0.615
   FIFO entry gate sdlclkp_4           0.539
   local tree, four levels             1.244   3.981 at the register

Shift insertion is met with 17 ps to spare; the FIFO entry trees, whose gates stand together at the FIFO's
centre and whose registers spread over the whole FIFO, are the deepest part of it. The hclk root ends at 3.919 ns
in shift, 0.25 ns after its 3.671 ns in the functional modes, because the ``scan_clk`` trunk to the centre is about
500 um longer than the hclk pin's and its pin port arrives later.

Clock figures of run 023
------------------------

.. code-block:: text

   mode        clock       sinks   srams  first_ns   last_ns  skew_ns
   func_w      clk_w        3631       0     2.726     3.152    0.427
   func_w      hclk        12169      22     3.423     3.705    0.282
   func_n      clk_n        3631       0     2.731     3.158    0.427
   scan_shift  scan_clk    15807      22     3.391     3.940    0.549
   not measured: 0
   failures: 0

.. list-table:: Shift insertion and skew, extracted wires, slow corner (``make clock-check``)
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Skew (ns)
     - Latest registers
   * - 017
     - 4.707
     - 0.589
     - hclk root, behind the shift balance's delay
   * - 018
     - 4.351
     - 0.45
     - hclk root, behind the shift balance's delay
   * - 019 and 021
     - 3.983
     - 0.421
     - ingress root, FIFO entries
   * - 022 (RTL change)
     - 4.038
     - 0.442
     - ingress root, FIFO entries
   * - 023
     - 3.940
     - 0.549
     - hclk root

Run 018's figures were read by the same arrival query over every sink of each root on its routed database, not
by ``make clock-check``.

In run 023 the hclk root ends last in shift, 0.24 ns after its functional 3.705 ns, because the ``scan_clk``
trunk to the centre is about 500 um longer than the hclk pin's. Shift insertion keeps 60 ps and shift skew 51 ps
of margin; both rest on the flow's own extraction. The ingress root's FIFO entry trees, four levels under gates that
stand together at the FIFO's centre, are the deepest part of the ingress root.

Timing of run 023 on extracted wires, worst over the modes: setup +0.095 ns (hclk), hold +0.220 ns at ff;
detailed routing ends with no violation; 4,016,960 um² of cells and SRAMs, 59% of the core.

Whole sign-off run on run 023
-----------------------------

``signoff run signoff/wimble_cli.toml --record`` at commit 6636e5e (about 43 minutes on eight threads, DRC the
longest), which wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  slack        66 of 66 items passed, 553 s
   PASS  clocks       21 of 21 items passed, 875 s
   PASS  gatesim      22 of 22 items passed, 953 s
   PASS  ir           2 of 2 items passed, 1044 s
           note: static, with ideal supplies: VDD over its 80 pin shapes on met5; VSS over its 81 pin shapes on met5
   PASS  rtl          7 of 7 items passed, 1126 s
           note: not a full proof: 2265 of 48057 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1192 s
   PASS  lvs          11 of 11 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 2077 s
           note: density was not checked
   figures: bench_symbol_cycles=2694 synth_cells=75109 cell_area_um2=1.1059e+06 power_mw=176
            setup_slack_ns=0.014631 hold_slack_ns=0.19835
   SIGNOFF PASS wimble_cli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The IR drop (0.047%) takes the supplies as ideal on the met5 pin shapes, since no bump plan is given, and the
SRAMs are the kit's black boxes in DRC and LVS. Sign-off's setup slack (+0.015 ns) is 80 ps below the flow's own
(+0.095 ns), which extracts with the flow's rules.

A fresh clone at the same commit ran ``.ci/run`` with an empty HOME to the end (exit 0) on six threads beside this
run and rebuilt the routed DEF and netlist byte for byte (the same md5 sums).
