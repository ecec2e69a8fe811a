008: designed hclk trunk, ingress root and raw roots
====================================================

``flow/clock_tree.tcl`` now builds the structure and leaves only the trees below the taps and gates to the tree builder.

* hclk: one ``clkbuf_16`` at the south pin drives the centre mux.
  A ``clkbuf_16`` root beside the mux drives 25 chains of ``clkbuf_16``, one to each of fourteen region taps (k-means over the 3,363 ungated hclk registers) and one to each of the eleven hclk clock gates.
  A chain to a tap has a head at the centre and a repeater halfway out, a chain to a gate only the head, because a gate and its tree take longer than a tap's tree.
  Each gate is first moved to the middle of its flops.
* After the trees are built (``flow/clock_finish.tcl``) every group whose registers are reached at least 0.2 ns before the latest group gets one more ``clkbuf_8`` ahead of its tap or gate, round by round.
* The 22 SRAM clock pins leave the root net before the tree is built and join the ungated leaf net whose driver is nearest.
  A pin more than 150 um from every leaf driver gets a ``clkbuf_8`` of its own, fed one level up; 16 pins needed one.
* Ingress: a ``clkbuf_16`` beside the ingress scan mux drives the sixteen FIFO entry gates and one tap for the ungated ingress registers.
* Raw roots: the raw flops take their clock from a copy of their raw scan mux (three ``nand2_4``) whose functional input passes two ``clkdlybuf4s50_2``; the glitch-free gate stays on the original mux.
  A delay ahead of the original mux would also delay the gate, the OR and the ingress root, and could not bring the raw flops level with the ingress registers.
* scan_clk: ``clkbuf_16`` at the east pin and halfway to the centre (routed on met4), two more to the west edge, and one ``clkdlybuf4s25_2`` ahead of the three ingress scan muxes.

Placement estimates, slow corner, late arrivals with the derates:

.. list-table::
   :header-rows: 1

   * - Clock (mode)
     - Run 007 first to last (ns)
     - Run 008 first to last (ns)
     - Skew (ns)
   * - hclk (func_w, func_n)
     - 4.00 to 7.25
     - 3.32 to 4.07
     - 0.76
   * - clk_w with raw flops (func_w)
     - 2.20 to 5.21
     - 2.77 to 3.11
     - 0.34
   * - scan_clk (scan_shift)
     - 3.74 to 8.04
     - 3.88 to 5.34
     - 1.46

The balance rounds stop at 3.80 to 3.98 ns over the tap and gate groups.
What is left of the hclk skew is SRAM clock pins (``u_map.u_bank_7.u_macro/clk0`` first) and the registers of the tap beside the path-metrics SRAM (``u_tracker.u_metrics.rdata1[*]`` last).
In shift the ingress FIFO is latest, behind the west delay cell.

Timing after the tree, repaired in all three modes from the sign-off constraints (placement estimates):

.. code-block:: text

   func_w      hclk      setup slow   0.318    hold fast  0.099
   func_n      hclk      setup slow   0.318    hold fast  0.099
   scan_shift  scan_clk  setup slow  12.645    hold fast  0.099

Not met: hclk insertion (4.07 ns) and skew, and shift insertion and skew, on placement estimates.
Run 011 gives the figures on the routed layout.
