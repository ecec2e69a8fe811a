Wimble-CLI integration notes
============================

Wimble-CLI (``wimble_cli``) is the TDD pattern and cross-link interference analyzer of the
drive-test scanner baseband. It takes two FFT bins of four antennas in each beat from the front
end, measures the power and the interference of each group of 12 resource blocks, keeps the last
frame of these figures in a map that the host reads over AHB-Lite, and sends slot formats and
symbol records to the DMA on a report stream. The block is flat, 3,100 by 2,220 um on sky130hd, and
contains eleven SRAM macros. The eight map banks stand in two columns in the east half, and the
three smaller macros in a row along the north edge of the west half. Signals are routed on met1 to
met4, and met5 carries only the block's supply straps. One layout serves the modes ``func_w``
(100 MHz carrier), ``func_n`` (40 MHz carrier) and ``scan_shift``.

The block is delivered as a merged GDS, a LEF abstract, Liberty models for each mode, the routed
netlist, SPEF and stand-alone constraints for each mode, with a pin table (see Hand-off views).
Registers, map words, report records and the rules of each port are specified in the Wimble-CLI
interface.

The figures in these notes are those of run 059, the layout of release 1.3's work: release 1.2's
function with four repairs (the FIFO's write side takes the hclk reset too, every group's power byte
is formed from its close, a beat is read from the FIFO only when the covariance array will take it,
and the estimator takes groups at the ingress rate and holds none for a SERVING write), with clock
gates on every SRAM port in use and on the report unit's record store, on a new layout of release
1.2's outline, pins and pin order. A whole sign-off run on it is recorded in ``runs/signoff.csv``.
Release 1.2 (run 029, commit 41fdcca) was an eco on release 1.1's layout (run 028); its views are
under ``views/release_1_2/`` at that commit. The views under ``views/`` are run 059's.

.. list-table:: Block summary
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - (0, 0) to (3,100, 2,220) um, 6.882 mm²
   * - Core rows
     - (10.12, 10.88) to (3,089.82, 2,208.64) um
   * - SRAM macros
     - 8 ``sky130_sram_2kbyte_1rw1r_32x512_8`` (``u_map.u_bank_0`` to ``u_map.u_bank_7``), 3
       ``sky130_sram_1kbyte_1rw1r_32x256_8`` (``u_tracker.u_metrics``, ``u_tracker.u_survivors``,
       ``u_estimator.u_signature``)
   * - Signal layers
     - met1 to met4
   * - Supply pins
     - ``VDD`` and ``VSS``, horizontal met5 straps
   * - Modes
     - ``func_w``, ``func_n``, ``scan_shift``
   * - Corners
     - ``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``

Pins
----

The block has 418 signal pins, on the west, south and east edges, and none on the north edge.
West and east pins are met3 shapes of 0.8 um (into the die) by 0.3 um, and south pins are met2
shapes of 0.14 um by 0.49 um (into the die). Positions are the pin centres from run 059's routed
DEF, measured along the edge: from the south on the west and east edges, and from the west on the
south edge. A bus is given in one row in the order of position, and ``ing_data[0:95]`` has bit 0
at the first position. Empty slots of the pitch separate the groups. The committed pin table under
``views/pins/`` lists the pins one by one.

.. list-table:: West edge, from the south (197 pins)
   :header-rows: 1
   :widths: 28 10 10 18 18 16

   * - Pins
     - Dir
     - Layer
     - First y (um)
     - Last y (um)
     - Pitch (um)
   * - ``ing_data[0:95]``
     - in
     - met3
     - 827.22
     - 1,085.62
     - 2.72
   * - ``ing_sym_start``
     - in
     - met3
     - 1,088.34
     -
     -
   * - ``ing_valid``
     - in
     - met3
     - 1,091.06
     -
     -
   * - ``clk_w``
     - in
     - met3
     - 1,104.66
     -
     -
   * - ``clk_n``
     - in
     - met3
     - 1,118.26
     -
     -
   * - ``fe_rst_n``
     - in
     - met3
     - 1,131.86
     -
     -
   * - ``ing_data[96:191]``
     - in
     - met3
     - 1,134.58
     - 1,392.98
     - 2.72

.. list-table:: South edge, from the west (186 pins)
   :header-rows: 1
   :widths: 28 10 10 18 18 16

   * - Pins
     - Dir
     - Layer
     - First x (um)
     - Last x (um)
     - Pitch (um)
   * - ``ssb_valid``
     - in
     - met2
     - 643.77
     -
     -
   * - ``ssb_ready``
     - out
     - met2
     - 648.37
     -
     -
   * - ``ssb_frame[0:9]``
     - in
     - met2
     - 652.97
     - 694.37
     - 4.6
   * - ``ssb_slot[0:4]``
     - in
     - met2
     - 698.97
     - 717.37
     - 4.6
   * - ``ssb_symbol[0:3]``
     - in
     - met2
     - 721.97
     - 735.77
     - 4.6
   * - ``rpt_valid``
     - out
     - met2
     - 758.77
     -
     -
   * - ``rpt_ready``
     - in
     - met2
     - 763.37
     -
     -
   * - ``rpt_data[0:63]``
     - out
     - met2
     - 767.97
     - 1,057.77
     - 4.6
   * - ``ahb_hresetn``
     - in
     - met2
     - 1,080.77
     -
     -
   * - ``ahb_hsel``
     - in
     - met2
     - 1,085.37
     -
     -
   * - ``ahb_hready``
     - in
     - met2
     - 1,089.97
     -
     -
   * - ``ahb_htrans[0:1]``
     - in
     - met2
     - 1,094.57
     - 1,099.17
     - 4.6
   * - ``ahb_hwrite``
     - in
     - met2
     - 1,103.77
     -
     -
   * - ``ahb_hsize[0:2]``
     - in
     - met2
     - 1,108.37
     - 1,117.57
     - 4.6
   * - ``ahb_hburst[0:2]``
     - in
     - met2
     - 1,122.17
     - 1,131.37
     - 4.6
   * - ``ahb_hprot[0:3]``
     - in
     - met2
     - 1,135.97
     - 1,149.77
     - 4.6
   * - ``ahb_haddr[0:15]``
     - in
     - met2
     - 1,154.37
     - 1,223.37
     - 4.6
   * - ``ahb_hwdata[0:31]``
     - in
     - met2
     - 1,227.97
     - 1,370.57
     - 4.6
   * - ``ahb_hreadyout``
     - out
     - met2
     - 1,375.17
     -
     -
   * - ``ahb_hresp``
     - out
     - met2
     - 1,379.77
     -
     -
   * - ``ahb_hrdata[0:31]``
     - out
     - met2
     - 1,384.37
     - 1,526.97
     - 4.6
   * - ``hclk``
     - in
     - met2
     - 1,549.97
     -
     -

.. list-table:: East edge, from the south (35 pins)
   :header-rows: 1
   :widths: 28 10 10 18 18 16

   * - Pins
     - Dir
     - Layer
     - First y (um)
     - Last y (um)
     - Pitch (um)
   * - ``scan_in[0:7]``
     - in
     - met3
     - 634.78
     - 672.86
     - 5.44
   * - ``scan_out[0:7]``
     - out
     - met3
     - 678.30
     - 716.38
     - 5.44
   * - ``scan_clk``
     - in
     - met3
     - 1,182.18
     -
     -
   * - ``test_mode``
     - in
     - met3
     - 1,195.78
     -
     -
   * - ``scan_en``
     - in
     - met3
     - 1,209.38
     -
     -
   * - ``scan_in[8:15]``
     - in
     - met3
     - 1,676.54
     - 1,714.62
     - 5.44
   * - ``scan_out[8:15]``
     - out
     - met3
     - 1,720.06
     - 1,758.14
     - 5.44

The ingress pins are centred on the west edge with the three clock and reset pins in the middle of
the group. ``hclk`` stands below the die centre. The two scan groups face the ends of the map
channels, and ``scan_clk`` stands in the gap between the second and third map rows, near the
height of the die centre. ``ahb_hburst`` and ``ahb_hprot`` are not used by the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 16 34

   * - Clock
     - Pin
     - Period (ns)
     - Setup uncertainty (ns)
     - Modes
   * - ``hclk``
     - south, x 1,549.97
     - 10.000
     - 0.30
     - ``func_w``, ``func_n``
   * - ``clk_w``
     - west, y 1,104.66
     - 16.276
     - 0.50
     - ``func_w``, ``func_n``
   * - ``clk_n``
     - west, y 1,118.26
     - 21.701
     - 0.65
     - ``func_w``, ``func_n``
   * - ``scan_clk``
     - east, y 1,182.18
     - 40.000
     - 1.00
     - ``scan_shift``

Hold uncertainty is 0.05 ns on all four clocks. ``hclk``, ``clk_w`` and ``clk_n`` are
asynchronous to one another, and the constraints define no generated clocks and no clock groups.
The ingress root carries ``clk_w`` in mode W and ``clk_n`` in mode N through a glitch-free mux. The
other ingress clock still clocks its side of that mux (seven registers, the raw root). Both ingress
clocks must therefore run whenever a switch is in progress. An ingress clock that is stopped must
rest low: each gate of the glitch-free mux is a latch without reset that holds its enable while its
clock is high, so a clock stopped high with its gate open holds the ingress root high through any
reset until it toggles again. In shift, ``test_mode`` puts ``scan_clk`` on all roots.

Insertion delay
~~~~~~~~~~~~~~~

Insertion delay is measured from the clock pin to the registers and SRAM clock pins, at the slow
corner with the derates of the constraints. It is measured twice, on the flow's own extraction
with the kit's slow-corner rules (make clock-check) and on sign-off's slow-corner SPEF (make
clock-check-signoff). The limits are the specification's 4.0 ns of insertion and 0.6 ns of skew in
each domain.

.. list-table:: Insertion and skew, first to last sink (run 059)
   :header-rows: 1
   :widths: 14 22 16 48

   * - Mode
     - Clock
     - Clock pins (SRAM)
     - Insertion (ns), the flow's extraction and sign-off's SPEF alike
   * - ``func_w``
     - ``hclk``
     - 10,704 (22)
     - 3.431 to 3.816, skew 0.385
   * - ``func_w``
     - ``clk_w``, ingress root
     - 3,631 (0)
     - 3.143 to 3.421, skew 0.277
   * - ``func_w``
     - ``clk_n``, raw root
     - 7 (0)
     - 3.343 to 3.434, skew 0.091
   * - ``func_n``
     - ``hclk``
     - 10,704 (22)
     - 3.431 to 3.816, skew 0.385
   * - ``func_n``
     - ``clk_n``, ingress root
     - 3,631 (0)
     - 3.164 to 3.442, skew 0.277
   * - ``func_n``
     - ``clk_w``, raw root
     - 7 (0)
     - 3.284 to 3.396, skew 0.111
   * - ``scan_shift``
     - ``scan_clk``
     - 14,342 (22)
     - 3.702 to 4.292, skew 0.589

Skew is within 0.6 ns in every domain, and insertion within 4.0 ns in modes W and N. Shift
insertion reaches 4.292 ns, 0.292 ns over the limit, and is listed in ``signoff/pending`` (see Open
items). hclk and the ingress domains stay within the 3.90 ns that the fabric and the cell searcher may
take as the block's figure. The 22 SRAM clock pins stand behind their own clock gates (see the
specification's Power section). The earliest hclk sink is the port 0 pin of map bank 3, and the latest
are registers of the tracker's traceback. The latest sinks of all are registers of the ingress FIFO,
whose entry gates' trees span the FIFO's 407 um of width: the ingress root ends at 3.42 ns in modes W
and N and, behind the 1.33 ns ``scan_clk`` trunk west, at 4.29 ns in shift. The flow extracts the
clock trees with OpenROAD's extractor, as sign-off does, so both checks read the same figures.

Balancing
~~~~~~~~~

The hclk port budgets count from the mean clock arrival at the hclk registers. The chip's hclk
tree must therefore clock the fabric's and the cell searcher's port registers at that arrival, which
stays within the specification's insertion limit of 4.0 ns. The ingress and scan budgets count from
the clock edge at the pin, so the front end and the tester need no balancing with the block.

.. list-table:: Late arrival at the register nearest the mean (hand-off views, run 059)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Mode
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``hclk``
     - ``func_w``, ``func_n``
     - 3.665
     - 2.026
     - 1.348
   * - ``clk_w``
     - ``func_w``
     - 3.276
     - 1.768
     - 1.170
   * - ``clk_n``
     - ``func_n``
     - 3.298
     - 1.778
     - 1.176
   * - ``scan_clk``
     - ``scan_shift``
     - 3.989
     -
     - 1.469

These are the arrivals that the timing models give as the block's insertion, and that the
stand-alone constraints write as numbers for the hclk budgets. They lie within 3 ps of flat timing
of the routed block on the same parasitics (make handoff-check, run 059).

Port budgets
------------

A budget is the part of the cycle that the neighbour takes. For an input, the maximum is the time
after the reference edge at which the data is valid, and the minimum the time until which it is
held. For an output, the maximum is the time that the neighbour needs before the next edge, and the
minimum the hold that it needs. All outputs come from registers. In the constraints each input is
driven by a ``sky130_fd_sc_hd__buf_4`` and each port carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 20 14 14

   * - Interface
     - Ports
     - Modes
     - Reference
     - Inputs, max / min (ns)
     - Outputs, max / min (ns)
   * - Ingress
     - ``ing_valid``, ``ing_sym_start``, ``ing_data``
     - ``func_w``
     - ``clk_w`` edge at the pin
     - 7.3 / 1.0
     -
   * - Ingress
     - ``ing_valid``, ``ing_sym_start``, ``ing_data``
     - ``func_n``
     - ``clk_n`` edge at the pin
     - 9.8 / 1.0
     -
   * - AHB-Lite
     - ``ahb_*``, ``ahb_hresetn`` included
     - ``func_w``, ``func_n``
     - mean ``hclk`` arrival at the registers
     - 5.5 / 0.0
     - 5.0 / 0.0
   * - SSB link
     - ``ssb_*``
     - ``func_w``, ``func_n``
     - mean ``hclk`` arrival at the registers
     - 4.0 / 0.0
     - 4.0 / 0.0
   * - Report stream
     - ``rpt_*``
     - ``func_w``, ``func_n``
     - mean ``hclk`` arrival at the registers
     - 4.5 / 0.0
     - 4.5 / 0.0
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``scan_shift``
     - ``scan_clk`` edge at the pin
     - 16.0 / 0.0
     - 16.0 / 0.0

The ingress inputs are held only 1.0 ns after the pin edge, and the scan inputs 0 ns, while the
capture clock arrives about 2.9 ns and 3.8 ns after the pin edge (see Balancing). The hold delay
that this needs is inside the block.

.. list-table:: Other ports
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Constraint
     - Reason
   * - ``fe_rst_n``
     - at most 5.0 ns to the reset synchronizers, hold not checked
     - asynchronous
   * - ``test_mode``, ``scan_en``
     - 0 in ``func_w`` and ``func_n``, 1 in ``scan_shift``
     - static in each mode
   * - ``ahb_hresetn``, ``fe_rst_n`` in ``scan_shift``
     - held at 1
     - the tester keeps both resets released while it shifts
   * - ``scan_in``, ``scan_out`` in ``func_w`` and ``func_n``
     - at most 10.0 ns, hold not checked
     - not shifted or observed
   * - functional ports in ``scan_shift``
     - at most 40.0 ns, hold not checked
     - not captured or observed

``scan_out`` toggles in the functional modes and must not be used there.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 26 32

   * - Reset
     - Kind
     - Minimum
     - Clocks
     - Effect of this reset alone
   * - ``ahb_hresetn``
     - AHB reset, asserted and released synchronously to hclk, timed as an AHB input
     - 3 hclk cycles
     - hclk during the reset, ``clk_w`` after the release, ``clk_n`` before a switch; a stopped
       ingress clock must rest low
     - All registers to their reset values and the mode to W, alignment lost, tracker cleared,
       report queue and FIFO emptied (both sides of the FIFO take this reset). The map keeps its
       words. The glitch-free mux restarts on ``clk_w``.
   * - ``fe_rst_n``
     - asynchronous, active low
     - 21.7 ns
     - none during the reset, hclk and the ingress clock in force after the release; a stopped
       ingress clock must rest low
     - The ingress domain and the FIFO. The hclk side sees a stream gap, so alignment is lost and
       the open group is discarded. Registers, mode, signatures, path metrics and the map keep
       their contents.

The two resets can be asserted together and released in either order. No port accepts a transfer
while the logic behind it is in reset:

* AHB-Lite holds ``ahb_hreadyout`` low in each data phase until the core is out of reset. A
  transfer in the first cycle after ``ahb_hresetn`` is waited and then completed. After
  ``fe_rst_n`` alone the slave serves at once.
* ``ssb_ready`` is low during ``ahb_hresetn``.
* The ingress drops beats until STATUS bit 7 (ingress up) is set again, and does not count them
  as overflow. The bit falls within three hclk cycles of ``fe_rst_n`` going low, with no ingress
  clock needed.

Because an hclk reset returns the block to mode W, the front end must deliver mode W traffic on
``clk_w`` after ``ahb_hresetn``, or the host must switch the mode again.

Mode switch
-----------

The host switches the ingress between W and N with the front end as follows.

1. The host writes the new mode to MODE (0x004). The switch window opens at once, a WINDOW_OPEN
   record is sent, and STATUS shows switch busy (bit 1) and window open (bit 3).
2. The block moves its glitch-free mux to the new ingress clock. Both ingress clocks must run.
   The host moves the front end to the new clock at any time before CONFIRM: every entry is
   dropped until the window closes, and a CONFIRM is held until the mux has moved.
3. The host writes 1 to CONFIRM (0x008). The window closes at the first symbol start written on the
   new clock after the confirm reaches the ingress.

At the close a WINDOW_CLOSE record carries the number of beats dropped, the new mode is in force,
GROUPS takes the new mode's defaults (23 groups with 54 beats in the last in W, 9 and 60 in N), and
alignment is lost until the next SSB transfer.

Every beat read from the FIFO while the window is open is dropped and counted in WINDOW_DROPS
(0x044), including beats written before the MODE write. Beats presented while the muxed clock is
stopped are not captured and not counted. A CONFIRM written before the mux has moved is held until
it has, and one with no switch in progress is ignored. A MODE write during a switch stays pending
(STATUS bit 2) and starts a new switch when the window closes, unless it equals the mode then in
force, when it does nothing; STATUS bit 2 still shows it until the close.

.. list-table:: Mode switch (make mode-switch and make mode-switch-netlist, run 059)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - Shortest phase of the muxed ingress clock, without delays
     - 8.1 ns
     - 8.138 ns
   * - Beats lost or duplicated outside the windows
     - 0
     - 0

SSB link after a reset
----------------------

A transfer gives the position (frame, slot, symbol) of the first symbol start read from the FIFO
after the cycle in which it is accepted. A symbol start is read from the FIFO on the 5th or 6th
hclk edge after the ingress edge that captured it at the pins in mode W, and on the 6th or 7th in
mode N. These ranges were measured without delays over 100 symbol starts in each mode (testbench run
``restart``, in sign-off's bench of the run 059 sign-off, on the RTL of commit 2d5abfb), and a
synchronizer stage that resolves late in silicon adds one edge. The cell searcher should therefore send in the middle of the symbol before
the one that it names.

After ``ahb_hresetn`` the position counters restart and the block is not aligned. ``ssb_ready`` is
low during the reset. The cell searcher must raise ``ssb_valid`` for a new transfer only after the
reset has ended. A transfer whose ``ssb_valid`` is high at the second hclk edge after the first
edge that samples ``ahb_hresetn`` high is accepted, discarded and counted in SSB_DISCARDS, because it
was prepared for a symbol that has passed. A transfer raised later waits as usual.

After ``fe_rst_n`` alone, at the close of a mode-switch window and after a beat lost to overflow,
the stream has a gap. Alignment is lost, and a transfer that waits for its symbol start is
cancelled and counted as discarded. In all these cases the map is not written, no signature is
learned and the tracker does not step until a new transfer has been applied, which the ALIGN
record reports.

Scan
----

Scan shift runs ``scan_clk`` at 25 MHz with ``test_mode`` and ``scan_en`` at 1 and both resets
held released. ``test_mode`` puts ``scan_clk`` on all clock roots through the scan muxes and
bypasses the reset synchronizers. In test mode the reset pins therefore act on the registers
directly.

.. list-table:: Test pins
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - Functional modes
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_clk``
     - not used
     - 25 MHz
     - capture pulses
   * - ``ahb_hresetn``, ``fe_rst_n``
     - functional use
     - 1
     - 1, unless a pattern tests the resets

``scan_en`` also drives the test enable of the clock gates. In capture the gates follow their
functional enables. Capture is not a sign-off mode, so its timing has not been checked. The scan
shift simulation does not cover it either.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by location, each
within one clock root, and each starts and ends on the east side. No chain ends on a synchronizer
stage.

.. list-table:: Scan chains (make check-scan on run 059)
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Root
     - Registers
   * - 0
     - hclk
     - 889
   * - 1
     - hclk
     - 890
   * - 2
     - ingress
     - 906
   * - 3
     - hclk
     - 890
   * - 4
     - ingress
     - 906
   * - 5 to 7
     - hclk
     - 890
   * - 8
     - hclk
     - 889
   * - 9
     - ingress
     - 906
   * - 10, 11
     - hclk
     - 890
   * - 12
     - ingress
     - 906
   * - 13 to 15
     - hclk
     - 890

The chains hold 14,302 registers (the park registers of the SRAM wrappers and their assertion
registers included), 3,624 in four ingress chains and 10,678 in twelve hclk chains. The longest
chain has 906, 1.4% over the even split, and a pattern takes 906 shift cycles, 36.24 us at 25 MHz.
The scan shift simulation passed on all 16 chains of the routed netlist (make scan-shift, run 059).

The fourteen registers of the two raw roots are in no chain. They are the glitch-free mux's
registers, clocked ahead of the mux, and scan does not observe them.

.. list-table:: Registers in no chain
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Registers
   * - ``u_ingress.u_select_w``
     - ``enable``, ``u_other_sync.stage[0]``, ``u_other_sync.stage[1]``,
       ``u_reset_sync.stage_0``, ``u_reset_sync.stage_1``, ``u_want_sync.stage[0]``,
       ``u_want_sync.stage[1]``
   * - ``u_ingress.u_select_n``
     - the same seven

Power
-----

The supply pins are the horizontal met5 straps, 1.6 um wide, which run across the core from
x 10.12 um to x 3,089.82 um. ``VSS`` and ``VDD`` alternate, so neighbouring straps are 13.6 um
apart and each net repeats every 27.2 um. The vertical met4 straps below them, 1.6 um wide at a
27.14 um pitch, are not pins.

.. list-table:: Supply pins (run 059's routed DEF, as on run 028)
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Net
     - Straps
     - Lowest centre y (um)
     - Highest centre y (um)
     - Pitch (um)
   * - ``VSS``
     - 81
     - 24.48
     - 2,200.48
     - 27.2
   * - ``VDD``
     - 80
     - 38.08
     - 2,186.88
     - 27.2

.. list-table:: Power and IR drop (sign-off, run 059)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Measured
   * - Power, workload in ``func_w`` at ``tt_025C_1v80``
     - at most 160.5 mW
     - 114.55 mW (estimate); release 1.2 took 178.41 mW, run 052 126.78 mW
   * - Static IR drop, ``VDD``
     - 3%
     - 0.029%, 0.513 mV (estimate)
   * - Static IR drop, ``VSS``
     - 3%
     - 0.033%, 0.590 mV (estimate)

.. list-table:: Power by group (make power-breakdown on the same run, mW)
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power
   * - SRAM fixed allowance, 11 x 4 mW
     - 44.00
   * - Registers, their clock pins included
     - 22.21
   * - Logic 10.68, data buffers 11.98, hold buffers 1.71
     - 24.37
   * - Clock network: trunks and taps 7.11, local trees and leaf drivers 14.58, gates, muxes, delay cells and other clock cells 1.95
     - 23.64
   * - SRAM Liberty power
     - 0.34
   * - Total (sign-off 114.55)
     - 114.55

The SRAMs have no power view, so sign-off takes each at its Liberty power, which sits on the clock
pins and is charged on every edge whether or not the port is selected, plus a fixed 4 mW. Every
SRAM port in use takes its clock through a gate on its select, with one park edge after each access,
so the Liberty part fell from 55.9 mW on release 1.2 to under 1 mW; the 44 mW allowance stays. The
saving in silicon is smaller, since a deselected edge costs less than a selected one. The activity
comes from a simulation without cell delays, so glitch power is left out. The IR drop was computed
with ideal supplies at each met5 strap end, because no bump or pad plan was given. Sign-off states it
as follows:

.. code-block:: text

   static, with ideal supplies: VDD over its 80 pin shapes on met5; VSS over its 81 pin shapes on met5

The drop in the chip's grid down to the met5 straps adds to these figures.

Metal fill
----------

met1 to met4 are filled in the block with the platform's fill rules (571,428 shapes on run 059),
streamed to the kit's fill layer of each metal in the block's top cell. No fill lies within 70 um
of the die edge. met5 is not filled, because its straps are the block's supply pins. Chip assembly
fills met5 together with the top's own straps. The kit's density deck has only upper bounds, over
the whole die, and the block's filled GDS passed sign-off's DRC with it (run 059).

Spare cells
-----------

Spare gates for metal-only ECOs are placed in 48 groups of eight cells, 384 cells in all, on a
square grid of 240 um pitch centred on the core. Rows and columns count from the south-west, so the
grid point of group (row, column) lies at x = 229.97 + 240 × column um and y = 149.76 + 240 × row
um. Grid points in the channels, the SRAM halos and the channel mouths take no group. 42 groups
stand in the west part (rows 0 to 6, columns 0 to 5) and 6 in the map's south strip (row 0,
columns 6 to 11). Each group is placed in one cell row around its grid point, and on run 059 the
farthest cell lies 14.8 um from its point (make check-floorplan).

.. list-table:: Cells of a group
   :header-rows: 1
   :widths: 40 40 20

   * - Instance
     - Cell
     - Count
   * - ``spare_<row>_<column>_tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 1
   * - ``spare_<row>_<column>_nand2_<n>``
     - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - ``spare_<row>_<column>_nor2_<n>``
     - ``sky130_fd_sc_hd__nor2_2``
     - 2
   * - ``spare_<row>_<column>_inv_<n>``
     - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - ``spare_<row>_<column>_mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - 1

Every gate input is tied low on the group's net ``spare_<row>_<column>_tie_lo``, and every output
is left open. The cells and the tie nets are dont_touch.

Two more groups, ``spare_tracker`` and ``spare_report``, stand at the centre of the registers of the
tracker's slot queue and of the report unit (within 26.6 and 20.8 um on run 059), where release 1.2's
eco found no spare within 100 um. Each holds the cells above and two flip-flops
``spare_<unit>_flop_<n>`` (``sky130_fd_sc_hd__dfxtp_2``), data on the group's tie net, clocked by a
leaf of the local hclk tree, outside the scan chains, and not dont_touch.

On release 1.2's layout (run 029), its eco used the whole of group 1_3, ``spare_2_4_inv_0``, and ``spare_2_5_nand2_0``,
``spare_2_5_mux2`` and the HI output of ``spare_2_5_tie``, and adds ``eco_buffer_open_or_taken_0``
(a ``buf_4``) at 990.38, 456.96 um in place of two fillers. At its commit, ``make eco-floorplan``
holds the rest of the groups as above and the used cells as connected. The tracker row holds no group, so logic of
the tracker lies about 100 um from the nearest spare.

Hand-off views
--------------

``make handoff`` builds the views from the routed layout into ``build/handoff/``. The LEF abstract,
the Liberty models, the constraints and the pin table are also committed under ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - View
     - Content
     - Committed
   * - GDS
     - merged with the SRAM macros, met1 to met4 filled
     -
   * - LEF abstract
     - outline, signal pins, met5 straps as ``VDD`` and ``VSS`` pins
     - ``views/lef/``
   * - Liberty
     - ``func_w`` and ``func_n`` at ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``,
       ``scan_shift`` at ``ss_100C_1v60`` and ``ff_n40C_1v95``
     - ``views/lib/``
   * - Netlist
     - routed, with and without supply pins
     -
   * - SPEF
     - at the three corners
     -
   * - Constraints
     - stand-alone, one for each mode and corner, with the port budgets that count from the mean
       clock arrival written as numbers for that corner
     - ``views/sdc/``
   * - Pin table
     - all signal pins by edge and order, with direction, layer and position
     - ``views/pins/``

``make handoff-check`` checks the views against the layout. The LEF and the pin table are compared
with the routed DEF. Each Liberty model is read in a top that holds the block as one cell. Its port
slacks must lie within 20 ps of the flat timing of the routed block on the same parasitics, and its
slow-corner clock insertion within 20 ps of the late arrival that ``make clock-check`` measures at
the sink nearest the mean. The SPEF of each corner is extracted by OpenROAD from the routed DEF, as
sign-off extracts it. On run 059 the LEF and the pin order match the routed DEF and every insertion
lies within 3 ps, but the port slacks of the slow-corner functional models lie up to 28.3 ps below
the flat block's on the AHB read data outputs (``ahb_hrdata[25]`` setup in mode N at ss_100C_1v60),
11.3 ps at the fast corner, so the check fails (7.2 ps on run 052; see Open items). The LEF's pin shapes, layers and
order equal release 1.2's; only the antenna figures of the pins differ, since they follow the new
routing behind each pin.

The timing models leave out the constraints' 5% derates on the arcs from a clock pin to the outputs,
so a top must apply the design-wide derates to the block's cell as it does to its own cells. Port
budgets that the constraints give as a maximum delay regardless of clock latency cannot be
expressed relative to a clock in the models and are not compared by the check (33 port checks in
each functional model and 378 in each shift model, on run 059).

At release 1.2's commit (41fdcca), its views are built the same way from its layout by ``make
eco-handoff`` into ``build/handoff_release_1_2/`` and committed under ``views/release_1_2/``. Its LEF and pin table
equal release 1.1's byte for byte. Its timing models and constraints differ from release 1.1's by
the buffer's area and by up to about 1 ps in some arcs, and ``make eco-handoff-check`` passes on
them: port slacks within 11.4 ps of flat timing (``scan_in[1]`` setup in shift at ss_100C_1v60), insertion within 2 ps.

Every input port is buffered by a cell placed beside its pin. The 272 buffers are moved there after
global placement, so the pin capacitance in the models is one cell input and a short wire. The
repairs after placement may remove such a buffer, so on the routed database every input port whose
nearest cell stands more than 50 um from its pin, or that meets logic with no buffer, inverter or
delay cell between, gets a dont_touch ``buf_4`` beside it (31 ports on run 059). Without it a model of run 034 stood 22 ps off flat
timing on ``scan_in[3]``.

Estimates and open items
------------------------

The SRAMs have only a typical timing view, derated by 10% at the slow and fast corners, and no
power view. These figures rest on them and are estimates:

* setup and hold slacks of paths through SRAM pins (the read half cycle and the address, data and
  mask inputs)
* the block's power, with each SRAM taken at its Liberty power and 4 mW
* the IR drop computed from that power

The SRAM address and mask pins are held to the design's transition limit of 1.0 ns in place of
their own 0.04 ns, which no sky130hd cell meets at the slow corner (236 pins, sign-off on run 059).

.. list-table:: Open items (run 059)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - met5 fill
     - Left to chip assembly, which fills met5 with the top's own straps. The kit's density deck
       has no minimum and no windows, so the fill's density is judged only by the platform's fill
       rules.
   * - Supply entry
     - IR drop taken with ideal supplies at every met5 strap end, because no bump or pad plan was
       given.
   * - Clock insertion
     - Shift insertion is 4.292 ns against the specification's 4.0 ns, at the ingress FIFO's
       registers. hclk ends at 3.816 ns and the ingress root at 3.421 ns in modes W and N, within
       the limit. Listed in ``signoff/pending``.
   * - Hand-off timing models
     - Port slacks of the slow-corner functional models lie up to 28.3 ps below flat timing on the
       AHB read data outputs, against 20 ps; the cause was not found.
   * - Scan capture
     - Not timed and not simulated.
   * - Timing models
     - Port budgets given as maximum delays regardless of clock latency cannot be expressed, and
       the arcs from a clock pin to the outputs carry no on-chip variation.
   * - Extraction
     - The router's extractor gives 5 to 9% more net capacitance than sign-off's with the same kit
       rules. The clock checks, the eco and the hand-off SPEF use OpenROAD's extractor, as sign-off
       does; the flow's own final reports still use the router's.
   * - Spare cells
     - No ECO has been tried on the layout of run 059.
   * - SRAM clock gating
     - Not proved by the equivalence checker, which compares the macros as black boxes at their
       pins; simulated in every testbench run, with a park edge after each access asserted.
   * - Closed tracker slots
     - Two are queued; a third closing meanwhile is lost and counted once a cycle.
   * - Aligned one-beat groups in mode W
     - Sent back to back they need 1.23 map writes a cycle against the port's one, so the FIFO
       overflows and the beats lost are counted and reported (make short-groups-full, the bursts).
       Unaligned one-beat groups, and aligned ones in mode N, are taken at the ingress rate.
   * - Verification
     - Four mutants survive sign-off's whole draw on the current RTL, and four its control draw.
       Mutant 1 (the dividers' run left
       out of the estimator's wait for a new serving signature) is caught by the directed runs of
       short groups (make short-groups, make short-groups-mutant). For mutant 9 (the tracker
       queue's frame field without reset) the equivalence checker proved the tracker's ports equal
       on release 1.1's tracker and gave no answer on the current one; it is proved equal on the
       slot queue with the head's frame shown only while the head is valid, as the tracker reads
       it (make mutant-proof-9_framed). Mutant 11 (the map bank
       select without reset) adds only reads in reset, whose data no output uses; it is proved
       equal on the map with its read data shown only with ``rd_done`` and a two-word memory
       model in place of each SRAM (make mutant-proof-11). Mutant 28 (the power path's word
       address loaded outside a close) is caught by the directed run of short last groups (make
       group-latency-mutant). Mutants 102, 103 and 104 of the control draw (a cached signature of a
       reformed index kept, a removal queue entry written at other pushes, a reloaded signature never
       copied) are caught by the directed runs at the full ingress rate (make
       short-groups-full-mutants). Mutant 108 (a new slot's classes taken from the old slot) is proved
       equal at the slot queue's ports with the classes masked by presence.
