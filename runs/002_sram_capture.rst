002 and 003: SRAM capture flops
===============================

With the second RTL version (74,334 cells) placement met every clock with ideal clocks, and hclk had 0.191 ns of slack.
The floorplan check failed 29 times on the SRAM read data, whose flops must stand within 150 um of the macro's pins because the macros drive the data after the falling edge:

.. code-block:: text

   FAIL u_tracker.u_metrics.rdata1\[11\]$_DFF_P_ captures u_tracker.u_metrics.u_macro/dout1[11] 171 um away
   FAIL u_tracker.u_metrics.rdata1\[12\]$_DFF_P_ captures u_tracker.u_metrics.u_macro/dout1[12] 162 um away
   sram read data: 157 capture flops, the farthest 467 um from its pin
   floorplan check: 29 failures

Timing-driven global placement draws each capture flop towards the logic that reads it and buffers the long wire from the SRAM while it places.
Moving the flops after global placement left those buffers behind, so the fix holds the flops before it: ``flow/place_setup.tcl`` puts each flop into the first row outside its SRAM's keep-out, across from its pin, with status FIRM, and ``flow/place_release.tcl`` frees them for legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Capture flops found
     - Farthest (um)
     - Over 150 um
     - hclk WNS (ns)
   * - 002
     - 157
     - 467
     - 29
     - 0.191
   * - 003
     - 336
     - 37
     - 0
     - 0.238

Every SRAM output in use now drives its flop directly, with no buffer between.
Mode N (``func_n``) gives the same hclk figure and 9.876 ns on clk_n, the ingress clock of that mode.
