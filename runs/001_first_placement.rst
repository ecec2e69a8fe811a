001: first placement at full size
=================================

The first synthesis of the complete RTL gave 76,442 cells (15,782 registers) at ``PAIRS`` = 6, and the flow placed it on the planned floorplan without a change to the outline.
After the scan swap, taps and port buffers the placed area was 3,869,361 um2, 57% of the core.
Setup at the slow corner failed on two hclk endpoints; every other clock and all hold checks passed with ideal clocks.

.. code-block:: text

   clock      check      wns_ns       tns_ns    failing
   clk_n      setup      19.771        0.000          0
   clk_w      setup       6.742        0.000          0
   hclk       setup      -0.426       -0.444          2
   hclk       hold        0.147        0.000          0

   u_regs.rd_req$_DFFE_PN0P_/D                          8.99    9.42   -0.43 (VIOLATED)
   u_estimator.u_odd_multiplier.low_part[39]$_DFF_P_/D  9.22    9.24   -0.02 (VIOLATED)

The worst path starts at ``ahb_haddr[12]``, which arrives 5.5 ns after the clock, and decodes the address through three ``or4_4`` stages of about 0.9 ns each into ``u_regs.rd_req``.
It is an RTL path, not a placement one: the address phase is decoded in the cycle in which it arrives.
The second path is the estimator's time-shared multiplier, which forms its partial products in one cycle.
The next RTL version met both (runs 002 and 003); in run 003 ``u_regs.rd_req`` keeps 0.24 ns.

Not checked in this run: clock tree, routing, scan shift mode (chains not yet stitched), IR drop.
