007: first clock tree
=====================

The first tree put region taps (k-means over the hclk sinks, fourteen regions) under a trunk that the tree builder made from the centre mux, and left every clock gate as a leaf of its region's tree.
The project's insertion script (``make clock-insertion``) measured it at the slow corner with the derates of the constraints, on placement estimates:

.. code-block:: text

   mode        clock       sinks  first_ns   last_ns  skew_ns
   func_w      hclk        12169     4.000     7.246    3.247
   func_w      clk_w        3631     2.197     5.205    3.008
   scan_shift  scan_clk    15807     3.736     8.040    4.304

Two faults made most of it.
Most hclk registers sit behind eleven clock gates whose flops spread over a whole unit (``u_covariance.u_gate_half`` clocks 2,313 flops over 1,000 by 1,070 um), and placement leaves each gate at one edge of its spread.
A gate at a leaf of its region's tree, followed by a five-level gated tree, arrived about 2 ns after the ungated registers of the same region.
The tree builder's own trunk also took about 0.45 ns a level for 200 to 300 um a level, five levels from the centre to a tap.

Trials on copies of the placed database, judged with the same script (hclk, func_w):

.. list-table::
   :header-rows: 1

   * - Trial
     - First (ns)
     - Last (ns)
   * - tree builder alone from the centre mux, gates balanced by it
     - 5.25
     - 5.64
   * - the same with the gates moved to the middle of their flops
     - 5.40
     - 5.70
   * - the same with gate copies allowed
     - 6.23
     - 6.53
   * - region taps and gates on a built trunk, 500 um between buffers
     - 3.88
     - 5.63
   * - own trunk of clkbuf_16 chains to taps and gates
     - 3.39
     - 4.71

The tree builder balances by padding every branch to the slowest, so its trees stayed late.
The own trunk (run 008) was taken.
