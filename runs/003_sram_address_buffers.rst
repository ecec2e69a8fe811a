005: buffers at the SRAM address and mask pins
==============================================

The typical view of the SRAMs limits the transition at their address and mask pins to 0.04 ns.
The flow reads a copy of that view without the limit, and the constraints hold the pins to their own limit, but the plan still puts a ``buf_12`` beside each such pin, so that the pins see the fastest edge that a kit cell gives.
Run 005 adds these buffers in ``flow/place_setup.tcl``, before global placement, on the 152 address and mask pins that are not tied (port 1 of the map banks and the masks of the three 256x32 SRAMs are tied).
Each buffer is held in the row nearest its pin through global placement and kept with ``set_dont_touch``.
Capture flops are held the same way, now in the row nearest their pin rather than the row across from it.

Half of the address pins lie on the west edge of each macro, not on the edge with the data pins.
The path-metrics SRAM is flush with the core's west edge, so its seven row-address pins have no row beside them, and their buffers stand in the nearest row above or below.

.. list-table::
   :header-rows: 1

   * - Transition at a driven pin, ss (placement estimate)
     - Pins
   * - 0.05 to 0.08 ns
     - 145
   * - 0.12 to 0.143 ns (``u_tracker.u_metrics.u_macro/addr0[1..7]``)
     - 7

.. list-table::
   :header-rows: 1

   * - Run
     - hclk WNS (ns)
     - Farthest capture flop (um)
     - Area (um2)
   * - 004
     - 0.241
     - 37
     - 3,860,856
   * - 005
     - 0.275
     - 34
     - 3,863,518

Not checked: the transitions after routing, and the sign-off electrical check, which needs a routed layout.
