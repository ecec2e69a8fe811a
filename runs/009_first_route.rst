009 to 011: routing and GDS
===========================

The routed figures below were taken without wire delay: the scripts extracted the layout but did not hand the
result to the timer, which run 012 found and mended (see the record of runs 012 to 016). With the wires in, run 011
has 0.90 ns of hclk skew and no shift hold miss.

Global routing takes the layer adjustments of ``flow/route_setup.tcl``.
``flow/route_repair.tcl`` then repairs setup and hold in all three modes on the global routes, reroutes the moved nets and repairs antennas (``repair_antennas -ratio_margin 30``).
Detailed routing, filler cells, the KLayout merge with the SRAM GDS and the copy of pin shapes from datatype 16 to 20 (``scripts/gds_pins.py``) follow.

Run 009 (met1 0.45, met2 0.35, met3 and met4 0.1) left 622 tracks of overflow against the reduced capacity, on 539 gcell edges, all with free tracks, 393 of them on met2.
Run 010 lowered met1 to 0.3 and met2 to 0.25, and the overflow fell to 73 tracks on 61 edges, again all with free tracks.
The detailed router finished with no violation in both, in about 25 s.

.. code-block:: text

   [INFO GRT-9010] 67 gcell edges exceed the adjusted capacity by 74 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

With extracted wires, run 010 met setup in every mode but missed hold at the fast corner in both functional modes (-0.064 ns, 28 hclk endpoints) and in shift (-0.241 ns, 30 endpoints).
Run 011 raised the hold margin of the repairs from 0.1 to 0.3 ns.

.. list-table:: Extracted timing of the final layout (setup slow, hold at both corners)
   :header-rows: 1

   * - Mode
     - Run 010 setup / hold (ns)
     - Run 011 setup / hold (ns)
   * - func_w
     - 0.686 / -0.064
     - 0.620 / 0.006
   * - func_n
     - 0.686 / -0.064
     - 0.620 / 0.006
   * - scan_shift
     - 15.903 / -0.241
     - 17.402 / -0.241

The four shift endpoints left are ``u_ingress.u_control.u_gate_sync.stage[0][0..3]/D``, launched by ``u_ingress.u_select_w.enable`` and ``u_select_n.enable`` through the raw-root copies.
On global routes no shift endpoint had less than 0.298 ns of hold slack, so the repair left them; the extracted clock of the raw roots arrives about 0.5 ns earlier than estimated.
They need delay on those four D pins in a routed-database repair.

Clock figures on the extracted layout (project script, slow corner):

.. code-block:: text

   mode        clock      sinks  first_ns  last_ns  skew_ns
   func_w      clk_w       3631     2.161    2.498    0.338
   func_w      hclk       12169     2.209    3.254    1.045
   scan_shift  scan_clk   15807     1.983    3.506    1.523

Insertion is within 4.0 ns everywhere once the wires are extracted, but the balance was made on placement estimates: the SRAM pins on leaf buffers of their own (``u_map.u_bank_0.u_macro/clk1`` at 2.21 ns) and the raw-root flops in shift (1.98 ns) now lead.
The balance should be repeated on the routed clock, with the SRAM pins counted in their groups.

Not done: metal density fill (``USE_FILL``), KLayout DRC and LVS, the sign-off run.
