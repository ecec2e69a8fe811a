Wimble-CLI interface
====================

This document gives what is seen at the ports and registers of ``wimble_cli``: the ports and their
timing, the register map, the report records, the rules of the SSB link and the mode switch, and
the outcome wherever two requests can meet on one address or resource.

Ports
-----

Every output comes from a register. Port budgets on hclk interfaces count from the mean clock
arrival at the registers. Ingress and scan budgets count from the clock edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk_w``
     - in
     - west
     - mode W ingress clock, 61.44 MHz
   * - ``clk_n``
     - in
     - west
     - mode N ingress clock, 46.08 MHz
   * - ``fe_rst_n``
     - in
     - west
     - front-end reset, asynchronous, active low
   * - ``ing_valid``
     - in
     - west
     - a beat is present
   * - ``ing_sym_start``
     - in
     - west
     - first beat of a symbol, with ``ing_valid``
   * - ``ing_data[191:0]``
     - in
     - west
     - two bins of four antennas, 12-bit I and Q (see Beat format)
   * - ``hclk``
     - in
     - south
     - main clock, 100 MHz
   * - ``ahb_hresetn``
     - in
     - south
     - AHB reset, active low, asserted and released synchronously to hclk
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - south
     - AHB-Lite slave inputs (``ahb_hburst`` and ``ahb_hprot`` are not used)
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - south
     - AHB-Lite slave outputs
   * - ``ssb_valid``, ``ssb_frame[9:0]``, ``ssb_slot[4:0]``, ``ssb_symbol[3:0]``
     - in
     - south
     - SSB timing from the cell searcher
   * - ``ssb_ready``
     - out
     - south
     - SSB transfer accepted when high with ``ssb_valid``
   * - ``rpt_valid``, ``rpt_data[63:0]``
     - out
     - south
     - report stream to the DMA
   * - ``rpt_ready``
     - in
     - south
     - the DMA takes the record when high with ``rpt_valid``
   * - ``scan_clk``
     - in
     - east
     - shift clock, 25 MHz
   * - ``test_mode``
     - in
     - east
     - 1 selects ``scan_clk`` at every root and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - east
     - shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - east
     - scan chains

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Reference
     - Budget
   * - Ingress (``ing_*``)
     - clock edge at the pin
     - valid 7.3 ns (W) or 9.8 ns (N) after the edge, held 1.0 ns
   * - AHB-Lite (``ahb_*``)
     - mean clock arrival
     - inputs 5.5 ns, outputs 5.0 ns
   * - SSB link (``ssb_*``)
     - mean clock arrival
     - 4.0 ns each way
   * - Report stream (``rpt_*``)
     - mean clock arrival
     - 4.5 ns each way
   * - Scan (``scan_in``, ``scan_out``)
     - ``scan_clk`` edge at the pin
     - 16.0 ns each way, held 0 ns

Every port is driven by a ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF. In the functional
modes the scan outputs are not observed, and in shift the functional outputs are not.

Beat format
-----------

Field ``k = 4 * bin + antenna`` of ``ing_data`` is bits 24k + 23 to 24k. Bits 11 to 0 of a field
are I and bits 23 to 12 are Q, two's complement. A beat may come in every ingress clock cycle, and
the ingress cannot be stalled.

Registers
---------

The AHB-Lite slave accepts 32-bit aligned word transfers. An unmapped address, any other
``hsize``, an unaligned address or a write to the map gets the two-cycle ERROR response (one wait
state with ``ahb_hresp`` high, then ``ahb_hreadyout`` high with ``ahb_hresp`` high). Writes to
read-only registers are ignored with an OKAY response. ``ahb_hburst`` and ``ahb_hprot`` are not
used, and bursts are taken as single transfers.

Fields with a range are limited to it when written: G 1 to 23, L 1 to 72, first RB 0 to 272, period
code 0 to 5, SSB positions 0 to 139.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - [31:16] 0x5743, [15:8] version, [7:0] revision: 0x5743_0102 in releases 1.2 and 1.3, which
       are the same to software (1.3 changes only power), 0x5743_0100 in releases 1.0 and 1.1
   * - 0x004
     - MODE
     - RW
     - [0] requested mode, 0 for W and 1 for N (0). See Mode switch.
   * - 0x008
     - CONFIRM
     - WO
     - writing 1 to [0] confirms that the front end runs on the new clock. Reads 0.
   * - 0x00C
     - STATUS
     - RO, W1C
     - [0] mode in force, [1] switch busy, [2] switch pending, [3] window open, [4] aligned,
       [5] FIFO overflow (sticky, write 1 to clear), [6] tracker busy, [7] ingress up,
       [8] report drop (sticky, write 1 to clear), set by a record dropped at the report queue
       and by a tracker slot lost (from release 1.2)
   * - 0x010
     - GROUPS
     - RW
     - [4:0] G (23), [14:8] L (54). Loaded with 23 and 54 (W) or 9 and 60 (N) when a switch
       completes. A write in the same cycle takes precedence.
   * - 0x014
     - THRESH
     - RW
     - [7:0] THR_D (0x60), [15:8] THR_U (0x30)
   * - 0x018
     - SSB_CFG
     - RW
     - [8:0] first RB (0), [18:16] period code c, period 2^c half frames (2, 20 ms),
       [28:24] half-frame offset (0)
   * - 0x01C
     - SSB_MASK
     - RW
     - [7:0] SSB indices in use (0x01)
   * - 0x020
     - SSB_POS0
     - RW
     - byte i: first symbol of SSB i in the half frame, i = 0 to 3 (2, 8, 16, 22)
   * - 0x024
     - SSB_POS1
     - RW
     - byte i: SSB 4 + i (30, 36, 44, 50)
   * - 0x028
     - SERVING
     - RW
     - [2:0] serving SSB index (0)
   * - 0x02C
     - TRACK
     - RW
     - [15:0] switch penalty PEN (4), [20:16] traceback depth DEPTH (4)
   * - 0x030
     - SIG_VALID
     - RO
     - [7:0] a valid signature for each SSB index
   * - 0x034
     - POSITION
     - RO
     - [3:0] symbol, [8:4] slot, [18:9] frame of the last symbol start, [31] aligned
   * - 0x040
     - OVERFLOW_COUNT
     - RO
     - [15:0] beats lost to FIFO overflow, saturating. Beats lost to overflow just before
       ``fe_rst_n`` are not counted.
   * - 0x044
     - WINDOW_DROPS
     - RO
     - [15:0] beats dropped in switch windows, saturating. It counts the entries captured while
       the window is open, so a beat sent on the old clock after the mux has moved may count more
       than once or not at all.
   * - 0x048
     - SHORT_SYMBOLS
     - RO
     - [15:0] symbols cut short by the next symbol start, saturating. A symbol cut by a stream gap
       is not counted.
   * - 0x04C
     - EXTRA_BEATS
     - RO
     - [15:0] beats after the end of a symbol, saturating
   * - 0x050
     - SSB_DISCARDS
     - RO
     - [15:0] SSB transfers discarded, saturating
   * - 0x054
     - REPORT_DROPS
     - RO
     - [15:0] cycles in which a report record was dropped or a tracker slot was lost (from release
       1.2), saturating (0)
   * - 0x400 to 0x5FC
     - HYP
     - RW
     - hypothesis h at 0x400 + 4h: [4:0] timing offset in slots (0 to 19), [10:8] pattern (0).
       An offset of 20 to 31 is stored as written and used modulo 20.
   * - 0x600 to 0x67C
     - PAT
     - RW
     - pattern p, word w (0 to 2) at 0x600 + 16p + 4w: slot 8w + n in bits 4n + 3 to 4n, a format
       code (0). Word 3 reads 0, with a table read's wait states, and ignores writes.
   * - 0x700 to 0x73C
     - FMT
     - RW
     - format f at 0x700 + 4f: symbol n's expected class in bits 2n + 1 to 2n, 0 quiet, 1 uplink,
       2 downlink, 3 any (0)
   * - 0x4000 to 0x7FFC
     - MAP
     - RO
     - word A at 0x4000 + 4A (see Map)

Counters clear only at reset.

.. list-table:: AHB wait states
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Wait states
   * - write to a register or table
     - 0
   * - register read
     - 1
   * - table read
     - 3
   * - map read
     - 4, plus 1 for each cycle in which an estimator write to the same bank is offered when the
       read would issue
   * - any transfer while the core is in reset
     - ``ahb_hreadyout`` stays low until the core is out of reset

The slave takes an address phase only in a cycle with ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` high, so a transfer held behind another slave's wait states is taken once, in the
first cycle with ``ahb_hready`` high. Outside its own data phases, in reset too, the slave holds
``ahb_hreadyout`` high and ``ahb_hresp`` low.

Map
---

Word A of the map (0 to 4,095) holds two groups of one symbol: byte 0 the power and byte 1 the
interference of an even group, bytes 2 and 3 those of the next odd group. A symbol at position
q = 14 slot + symbol starts at word q W, W = (G + 1) / 2, and group g is in word q W + g / 2.
Bytes are log8 values, 0.376 dB a step. Words are written only for aligned symbols and keep the
last frame's values. Their content after power-up is undefined.

Report stream
-------------

Records are 64 bits: [63:60] type, [59:52] the count of drops since the previous record entered the
port register (saturating at 255, see below), [51:0] payload. ``rpt_data`` is held while ``rpt_valid`` is high and
``rpt_ready`` is low. The queue holds 8 records, the one on the port included. A record that finds
it full is dropped and counted in REPORT_DROPS and STATUS. The queue counts as full in any cycle in
which it holds 8 records, even if the record on the port leaves in that cycle. The sources offer
one record a cycle in the order given below, and a source that does not get the queue holds its
record, so at most one record is dropped a cycle. The drop count goes into the next record that
enters the port register, so the record already waiting keeps its own field. The count does not
show where in the stream the gap lies.

The tracker keeps up to two closed slots: the slot being stepped, until its SLOT record is issued,
and the next one (see the specification's Pattern tracker section). A slot that closes and finds
no place is counted as a drop (from release 1.2; releases 1.0 and 1.1 did not count it). Its step is never run, so one SLOT record fewer is
sent, and the next records are named by arithmetic as after a jump in position. REPORT_DROPS,
STATUS[8] and the drop field count a lost slot as they count a record dropped at the queue. A cycle
counts once, however much it loses: a dropped record and a lost slot in one cycle, or two slots
lost in one cycle (symbol 13 of a new slot while another slot is open and no place is free), add
one. REPORT_DROPS and the drop field therefore count cycles with a loss, a lower bound on the
records lost. Each count saturates on its own. In releases 1.0 and 1.1 a lost slot leaves no trace.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Type
     - Name
     - Payload
   * - 1
     - SLOT
     - [49:40] frame, [39:35] slot, [34:28] hypothesis, [27:0] format of the decided slot
   * - 2
     - SYMBOL
     - [49:40] frame, [39:35] slot, [34:31] symbol, [30] aligned, [29] SSB symbol, [28:26] SSB
       index, [25:18] level, [17:16] class (from the level and THRESH, for a symbol that is not
       aligned too), [4:0] groups
   * - 3
     - WINDOW_OPEN
     - [1] old mode, [0] new mode
   * - 4
     - WINDOW_CLOSE
     - [31:16] beats dropped in the window (saturating), [0] mode now in force
   * - 5
     - OVERFLOW
     - [15:0] beats lost since the previous OVERFLOW record offered, sent or dropped (saturating)
   * - 6
     - ALIGN
     - [49:40] frame, [39:35] slot, [34:31] symbol given to the symbol that took the transfer

Unused payload bits are zero. When two sources offer a record in one cycle, the ingress goes first,
then the alignment, the tracker and the estimator. An OVERFLOW record is sent when the beat after
the loss is read, so it can leave ahead of the SYMBOL records of symbols whose beats came before the
loss.

SSB link
--------

``ssb_valid`` and ``ssb_ready`` follow the usual valid/ready rule: the searcher holds valid and the
payload until the cycle in which ready is high. A transfer gives the position (frame, slot,
symbol) of the first symbol start read from the FIFO after the cycle of acceptance. A symbol start
is read on the 5th or 6th hclk edge after the ingress clock edge that captured it at the pins in
mode W, and on the 6th or 7th in mode N. These ranges were measured by the testbench run
``restart`` without delays, over 100 symbol starts in each mode, and a synchronizer stage that
resolves late in silicon adds one edge. So a transfer accepted 9 or more cycles before a symbol's
first beat is at the pins applies to that symbol, and one accepted after the symbol's first beat
has been read applies to the next. The searcher should send in the middle of the symbol before the
one it names.

``ssb_ready`` is low during reset, while a transfer waits for its symbol start, and while its ALIGN
record waits. The following transfers are accepted, discarded and counted in SSB_DISCARDS:

* a slot above 19 or a symbol above 13;
* a transfer whose ``ssb_valid`` is high at the second hclk edge after the first edge that samples
  ``ahb_hresetn`` high (prepared for a symbol that has passed, so the searcher must send a fresh
  position); a transfer raised later waits as usual;
* a transfer waiting for its symbol start when the stream breaks.

Mode switch
-----------

The host switches the ingress between W and N as follows.

1. Write MODE with the new mode. The switch window opens at once, a WINDOW_OPEN record is sent,
   STATUS shows switch busy and window open, and beats are dropped and counted from here on.
2. Move the front end to the new clock, at any time before CONFIRM: every entry is dropped until
   the window closes, and a CONFIRM is held until the mux has moved. Both ingress clocks must run.
3. Write CONFIRM. The window closes at the first symbol start written on the new clock after the
   confirm reaches the ingress. A WINDOW_CLOSE record carries the number of dropped beats, the new
   mode is in force, GROUPS takes its defaults, and alignment is lost until the next SSB transfer.

A CONFIRM written before the mux has moved is held until it has. A CONFIRM with no switch in
progress is ignored. A MODE write during a switch stays pending (STATUS switch pending, the last
write wins) and starts a new switch when the window closes, unless it equals the mode then in force,
when it does nothing; STATUS switch pending still shows it until the close. A MODE write equal to the mode in force
with no switch in progress does nothing.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum
     - Effect
   * - ``ahb_hresetn``
     - 3 hclk cycles
     - Every register to its reset value, mode W, alignment lost, tracker cleared (busy for 128
       cycles), report queue emptied, FIFO emptied. The map keeps its words; a write not yet made
       when the reset is asserted is lost. ``ssb_ready`` is low. Data phases are held
       with ``ahb_hreadyout`` low until the core is out of reset, so a transfer in the first cycle
       after the reset is waited and then completed.
   * - ``fe_rst_n``
     - 21.7 ns
     - The ingress domain and the FIFO. The hclk side sees a stream gap: alignment is lost, the
       open group is discarded, intake resumes at a symbol start. Registers, signatures, metrics
       and the map keep their contents. Beats are dropped until STATUS shows ingress up, and they
       are not counted as overflow.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AHB read of a map word and an estimator write of that word in the same cycle
     - The write is done first. The read returns the new data.
   * - AHB read of a map word while estimator writes take its bank
     - The read waits one cycle for each write offered to that bank.
   * - AHB read of a map word between a group's power write and its interference write
     - The read returns the new power byte and the interference byte of the frame before. The
       interference write follows the power write by 1 cycle while the estimator is free, by up to 4
       while groups come back to back, and by up to 12 while the estimator waits for a new signature
       of the serving index in force.
   * - AHB write to a table entry while the tracker evaluates a step
     - The write takes effect at once. The step uses the old or the new entry, depending on whether
       it has evaluated that hypothesis yet: the order is free. STATUS tracker busy shows a step.
   * - AHB read of a register or a table entry written in the previous data phase
     - The read returns the new value.
   * - MODE write during a switch
     - Pending, applied when the window closes.
   * - CONFIRM before the mux has moved
     - Held until it has.
   * - SSB transfer near a symbol start
     - As the SSB link section: at least 9 cycles before the first beat at the pins applies to that
       symbol, after its first beat was read to the next, in between either.
   * - Write to GROUPS, THRESH, SSB_*, SERVING or TRACK while traffic flows
     - GROUPS and the SSB registers are taken at each symbol start, THRESH as each SYMBOL record is
       offered to the report queue, SERVING at each group's removal, TRACK at the start of each
       step. A write within a few cycles of that moment is taken at it or at the next one: the order
       is free. A SERVING write that selects an index with no valid signature is in force at once. One
       that selects an index with a valid signature is in force once that signature has been read
       into the estimator's cache, about 14 cycles after the write, and later while a new signature
       is formed or written; the groups removed meanwhile use the signature in force before. No group
       waits for it.
   * - GROUPS write in the cycle a switch completes
     - The write takes precedence over the mode's defaults.
   * - Record offered while the report queue is full
     - Dropped and counted. The next record sent carries the count.
   * - Record dropped at the report queue and tracker slot lost in the same cycle
     - Counted once, in REPORT_DROPS and in the drop field. Two slots lost in one cycle also count
       once.
   * - Record dropped or slot lost in the cycle a record enters the port register
     - The entering record carries the count before this cycle, and the loss is counted in the
       field of the record after it. REPORT_DROPS counts it at once.
   * - Slot lost while the report queue is empty
     - The count waits in the pending field until the next record enters the port register.
   * - Record dropped or slot lost while REPORT_DROPS is 0xFFFF or the pending field is 255
     - The saturated count stays; the other count still counts. STATUS[8] is set.
   * - Write of 1 to STATUS[8] and a record dropped or slot lost
     - The clear takes effect in the cycle after the write's data phase. A loss in that cycle or
       later leaves the bit set. A loss in an earlier cycle, the data phase included, is cleared
       with it, although REPORT_DROPS keeps it.
   * - Read of REPORT_DROPS or STATUS in the cycle of a loss
     - The read data is taken at the end of the data phase's wait state. A loss in that cycle shows
       in the next read.
   * - First AHB access after either reset
     - After ``ahb_hresetn``, waited until the core is out of reset, then completed. After
       ``fe_rst_n`` alone, served at once.
