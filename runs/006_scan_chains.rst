006: scan chains and hand-placed clock cells
============================================

The chains are stitched by ``flow/scan_stitch.tcl`` right after global placement, before the placement repair, so that repair buffers the long chain and port nets.
Each scan flop is traced back through buffers and clock gates to its root.
The hclk root holds 12,147 scan flops and the ingress root 3,624, and the fourteen raw-root flops of ``u_ingress.u_select_w`` and ``u_select_n`` stay plain.
Chains are shared out in proportion (4 ingress, 12 hclk), each is a band of flops by height walked as a loop that leaves and comes back on the east side, and the bands are given to ``scan_in[i]`` and ``scan_out[i]`` from south to north, as the ports stand on the east edge.
No chain ends on a synchronizer stage.
The tie cell that the RTL puts on each ``scan_out`` gives way to a ``buf_2`` behind the last flop.
The chain list and the full order go to ``build/flow/handoff/wimble_cli.scan_chains`` and ``wimble_cli.scan_order``.

.. code-block:: text

   [INFO FLW-0954] 16 scan chains, 4 in the ingress root, 906 to 1013 flops (10.6% apart)
   chain  length  root     first ...
   2      906     ingress  ...
   0      1012    hclk     ...

The lengths miss the 10% bound of the specification by 0.6 points.
The bound cannot be met while every chain stays within one root: with 4 ingress chains they hold 906 flops against 1,012 or 1,013 for hclk, and with 3 or 5 the spread is wider.
Every chain is within 8.1% of the mean (985.7).

The same run places the hand-placed clock cells before global placement (``flow/clock_cells.tcl``): the hclk scan mux at the die centre, and the raw scan muxes, the glitch-free mux and the ingress scan mux beside the ``clk_w`` and ``clk_n`` pins.
They are held through global placement and marked dont_touch, because placement had resized ``u_ingress.u_gate_n`` to ``dlclkp_1`` and ``u_or_inv_n`` to ``inv_1``.

``scan_en`` is buffered by the placement repair: 1,276 buffers and inverters, 22 levels, at most 34 loads a net, reaching all 15,798 SCE pins with the right polarity.

.. list-table::
   :header-rows: 1

   * - Run
     - hclk WNS (ns)
     - Failing endpoints
     - Area (um2)
   * - 005
     - 0.275
     - 0
     - 3,863,518
   * - 006
     - -0.063
     - 1 (``u_regs.ahb_hreadyout``, from ``ahb_haddr``)
     - 3,863,883

The scan flop's longer setup (0.69 ns for ``sdfstp_1``) takes the margin of the AHB decode path with ideal clocks.
The repair after the clock tree meets it (runs 008 and later).
