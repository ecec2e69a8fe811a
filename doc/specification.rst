Wimble-CLI specification
========================

Wimble-CLI is the TDD pattern and cross-link interference analyzer of a 5G NR drive-test scanner
baseband. For every symbol of the carrier it measures the power and the interference in each group
of 12 resource blocks, keeps the last frame of these figures in a map that the host reads over
AHB-Lite, and infers the cell's TDD pattern slot by slot. It is one flat block, ``wimble_cli``, on
sky130hd with eleven SRAM macros, closed at 100 MHz in three modes (W, N and scan shift) on one
layout.

The block takes one beat per hclk cycle. A beat carries two FFT bins from each of four antennas.
A 100 MHz carrier at 30 kHz spacing (mode W) has 273 RB, so a symbol is 1,638 beats and uses
1,638 of the 3,571 hclk cycles that it lasts. A 40 MHz carrier (mode N) has 106 RB, 636 beats a
symbol.

Ports, registers and report records are specified in the Wimble-CLI interface description. This
document gives the function, the clocking, the budgets and the floorplan.

Units
-----

Beats enter on the ingress clock, cross into hclk through a flop FIFO and flow west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Function
   * - ``wimble_ingress``
     - ingress root, hclk
     - Captures ``ing_*``, writes the 16-entry FIFO, reads it in hclk. Holds the glitch-free clock
       mux, the mode switch and the FIFO's reset handshake.
   * - ``wimble_alignment``
     - hclk
     - Frame, slot and symbol counters. Applies SSB link transfers, marks SSB symbols and the SSB's
       groups, and gives each symbol its map address.
   * - ``wimble_covariance``
     - hclk
     - Antenna powers and ``PAIRS`` cross products for each bin, bin sums, group accumulation in
       two banks.
   * - ``wimble_estimator``
     - hclk
     - Power and interference bytes, signature learning and removal, symbol level.
   * - ``wimble_map``
     - hclk
     - Eight map banks, estimator writes and AHB reads.
   * - ``wimble_tracker``
     - hclk
     - Symbol classes, the Viterbi step over 128 hypotheses, traceback and slot reports.
   * - ``wimble_regs``
     - hclk
     - AHB-Lite slave with configuration, status, counters, tables and the map window.
   * - ``wimble_report``
     - hclk
     - Queue of 64-bit records to the DMA over valid/ready.

Macros, clock cells and synchronizers sit behind the wrappers ``wimble_sram_512x32``,
``wimble_sram_256x32``, ``wimble_clock_gate``, ``wimble_clock_mux2``, ``wimble_sync`` and
``wimble_reset_sync``, each instantiated by hand with a fixed instance name.

Ingress
-------

The ingress captures ``ing_valid``, ``ing_sym_start`` and ``ing_data`` on every edge of the
ingress root and writes each valid beat into a 16-entry flop FIFO with 5-bit Gray pointers and one
clock gate per entry. The reader moves one entry an hclk cycle into the output register, which is
the first stage of the latency chain, in a cycle in which the covariance array asserts
``beat_ready_next`` and the register is empty or its beat is being taken. ``beat_ready_next`` is the
array's promise to take that beat at the next edge (``beat_ready`` is the same signal registered),
so a beat never waits in the output register, and while the array cannot take beats they wait in
the FIFO.

.. list-table:: FIFO entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 191:0
     - beat data
   * - 192
     - symbol start
   * - 208:193
     - beats lost to overflow just before this beat, saturating (nonzero marks a loss)
   * - 210:209
     - switch-window close token

A beat that finds the FIFO full is dropped. When the next written beat is read, the overflow flag
is set, the overflow count grows by the number lost, an OVERFLOW record is sent and the beat is
delivered as the first beat of a new stream. ``beat_gap`` is asserted in the first cycle in which
the first beat of a new stream is valid: after a reset, a window close or a loss.

A symbol start at the pins reaches the output register 4 to 8 hclk cycles after the ingress edge
that captured it (4 to 7 in mode W, 5 to 8 in mode N, derived from the capture edge, the write, two
synchronizer stages and the read). The covariance array adds the cycles in which it withholds
``beat_ready_next``, up to 12 at a time (see Ingress FIFO depth).

Mode switch
~~~~~~~~~~~

A write to MODE that differs from the mode in force opens the switch window at once and sends a
WINDOW_OPEN record. The glitch-free mux then moves. Each gate enable is synchronized in its own raw
clock and opens only after that side has seen the other gate closed, and the select changes only
from a settled mux. The host moves the front end to the new clock at any time before it writes
CONFIRM. A CONFIRM that arrives earlier is held, and one with no switch in progress is
ignored. The window closes at the first symbol-start beat written after the confirm has reached the
writer. Then the new mode is in force, GROUPS takes the new mode's defaults, and a WINDOW_CLOSE
record is sent. The closing beat is held one cycle in the output register and then delivered as
the first of a new stream, so that the new GROUPS (or a host write of GROUPS in that cycle) is in
force when the covariance array takes it. No entry is read from the FIFO in that cycle.

Every entry read while the window is open is dropped and counted, including entries written before
the MODE write. Beats presented while the muxed clock is stopped are not captured and not counted.
A MODE write during a switch stays pending and is applied after the window closes, unless it
equals the mode then in force, when it does nothing. Both ingress
clocks must run while a switch is in progress. In simulation without delays the muxed clock never
shows a pulse shorter than the half period of ``clk_w``.

Resets
~~~~~~

``ahb_hresetn`` is the AHB reset, asserted and released synchronously to hclk. It resets the AHB
slave's own registers directly and the rest of the hclk domain through a two-stage reset
synchronizer (``core_rst_n``). The slave holds ``ahb_hreadyout`` low in every data phase until
``core_rst_n`` is released, so a transfer in the first cycle after reset is waited, not lost. An
hclk reset returns the mode to W, clears alignment, the tracker and the report queue, and empties
the FIFO: the writer takes its reset from both resets.

``fe_rst_n`` is asynchronous. It resets the ingress domain through a reset synchronizer in each
ingress clock and empties the FIFO. The hclk domain stays out of reset, sees a stream gap and loses
alignment.

The FIFO is one reset island. Each side steps through the phases RUN, STOP, CLEAR and READY, kept
in Gray code and read by the other side through a synchronizer. A side stops on its own reset or
when it sees the other side stopped. It clears its own pointer, synchronously, only after it has
seen the other side in STOP or CLEAR, so no pointer changes while it is being read. It becomes
READY when it is out of reset and sees the other side in CLEAR or READY, and it runs when the other
side is READY or running and the other side's pointer reads zero. So the writer accepts beats only
after the reader is out of reset. No pointer has an asynchronous reset, and the writer takes its
reset through one more register, so an asynchronous assertion never reaches a pointer or an entry
enable within a cycle. Beats that arrive while either side is in reset or restarting are dropped
and not counted as overflow. Either reset also stops both gates of the glitch-free mux, which then
restarts on the mode in force.

After ``fe_rst_n`` alone, the first beat taken is the one captured on the 16th edge of ``clk_w``
after the release in mode W, and on the 15th or 16th edge of ``clk_n`` in mode N, counted at the
pins in simulation without delays. Five edges restart the glitch-free mux (its reset synchronizer,
its request synchronizer and the gate enable), three release the writer (its reset synchronizer and
reset register), and four take the writer through CLEAR to READY. The reader's move to READY then
comes back through its hclk synchronizer and the writer's synchronizer, which takes four edges of
``clk_w``, or three or four of ``clk_n`` depending on the phase of hclk. Beats on earlier edges are
dropped. A synchronizer stage that resolves late in silicon adds an edge.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum
     - Reason and clocks
   * - ``fe_rst_n``
     - 21.7 ns
     - One ``clk_n`` period puts an edge of every raw clock inside the pulse, so the reset
       synchronizers of both raw roots and of the ingress root see it. No clock needs to run
       during the reset, but a stopped ingress clock must rest low. After release, hclk and the
       clock in force must run for the mux restart and the handshake.
   * - ``ahb_hresetn``
     - 3 hclk cycles
     - ``core_rst_n`` is taken by hclk registers, and 30 ns exceed one ``clk_n`` period for the
       raw-side synchronizers of the mux restart. hclk must run during the reset, ``clk_w`` after
       release, and ``clk_n`` before a switch. A stopped ingress clock must rest low.

STATUS bit ``ingress up`` shows that the writer runs and the reader has seen it. It falls within
three hclk cycles of ``fe_rst_n`` going low, with no ingress clock needed, because the phase that
the reader follows is cleared directly by the writer's reset synchronizer. From then on the reader
discards what is left in the FIFO. The bit rises again only when the ingress accepts beats: 359 ns
after the release of ``fe_rst_n`` alone in mode W, in the testbench. ``test_mode`` bypasses every reset synchronizer.

Data path
---------

Beat
~~~~

Field ``k = 4 * bin + antenna`` of ``ing_data`` (bin 0 or 1, antenna 0 to 3) is
``ing_data[24k+23:24k]``. Its low 12 bits are I and its high 12 bits are Q, in two's complement.
``ing_sym_start`` marks the first beat of a symbol.

Products and sums
~~~~~~~~~~~~~~~~~

For each bin and antenna a, with x = I + jQ, the antenna power is p = I² + Q². The correlated
pairs are taken in the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), and the first ``PAIRS`` of
them are formed. The cross product of pair (a, b) is x_a conj(x_b), with real part
I_a I_b + Q_a Q_b and imaginary part Q_a I_b - I_a Q_b. Each bin needs 8 + 4 ``PAIRS`` real
products of 12 by 12 bits, so a beat needs 64 at ``PAIRS`` = 6. The two bins of a beat are added.

Groups
~~~~~~

Beats are counted from 0 at a symbol start. With G groups a symbol (register, 1 to 23) and L beats
in the last group (register, 1 to 72), group g < G - 1 holds beats 72g to 72g + 71 and group G - 1
holds L beats. A symbol is 72(G - 1) + L beats long: G = 23 and L = 54 in mode W, G = 9 and L = 60
in mode N.

A group's 16 values are the sums over its beats of the four antenna powers (unsigned, 32 bits,
which cannot overflow at 72 beats) and of the real and imaginary parts of each pair (signed, 32
bits). Value v is P_v for v < 4, the real part of pair k for v = 4 + 2k and the imaginary part for
v = 5 + 2k. Values of pairs that ``PAIRS`` leaves out are zero.

G and L are limited to 1 to 23 and 1 to 72 when written, so a 0 gives 1. Beats after
the end of a symbol and before the next symbol start are ignored and counted. A symbol
start that comes before the symbol is complete discards the open group and counts a short symbol.
Groups already closed stand, and no symbol-done record is sent for a short symbol. After reset and
after a stream gap, beats are ignored until the next symbol start and are not counted in
EXTRA_BEATS. Both counters saturate at
0xFFFF.

The first stage forms the products of each bin and adds the two terms of each value, registering
two bin sums of 25 bits a value. The next stage adds the two bins (25 bits for a power, 26 bits
signed for a cross value). The accumulator adds each beat value to a 32-bit bank, and the first beat
of a group loads it. The closing beat writes its sum into the accumulating bank, where the power
path reads it, and straight into the hold bank with the group index, the last-group flag and the
symbol context, and ``grp_valid`` rises two edges after that beat is accepted. The context is captured in the cycle after the symbol's start beat is accepted and
moves with that beat through the stages, so a symbol's last group closes with its own context when
the next symbol starts in the following cycle. The estimator reads the hold bank four words (eight values) a
cycle, and between these passes it turns the bank (``grp_rotate``). At each turn value register v
takes value (v + 8) mod (4 + 2 ``PAIRS``), so the ring holds only the values that ``PAIRS`` builds,
and in pass p the first four words of the bank present words 4p to 4p + 3. The estimator reads the
removal operands and the sums from those words, with no selection across the bank. A position past
the last word (4p + l of 2 + ``PAIRS`` or more) is multiplied by zero and adds to no sum. The value
registers take their own gated clock, enabled by a transfer or a turn. The group index, the flag
and the context do not turn.

If the hold bank is still full when a group closes, the group waits in the accumulating bank and
moves to the hold bank at the release. A beat that reached the accumulating bank while it holds a
waiting group would overwrite it, so a beat is taken only if none can. A beat taken at the next
edge reaches the bank two edges later, and by then the groups in the two banks and the closes in
the two stages ahead of the bank must leave the accumulating bank free. ``beat_ready_next`` is
asserted when the groups that the two banks will hold in the next cycle, plus the closes in flight,
are at most one, or at most two if the estimator promises (``release_soon``) to release the group
in the hold bank within two cycles. The estimator asserts ``release_soon`` while a group is in its
passes and not in its last cycle, and when no wait will hold in the next cycle, and the array counts
it only when the hold bank holds a group in the next cycle: that group is then in its passes or
starts them in that cycle, and is released within two. A waiting group's power byte does not wait.

A group of passes takes two cycles at every ``PAIRS`` (one pass below ``PAIRS`` = 3, since each
group needs two map writes). An unaligned group needs no removal and writes no map word. When
another group closes behind it (a close in the value stage or at the accumulating bank, or a group
waiting there) and no group of passes is in the removal pipeline, the estimator takes it and releases
the hold bank in the same cycle, and its entry, which only a symbol's last group needs, goes to the
removal queue at once. Otherwise it takes the passes like an aligned group, so that the entries stay
in group order and a symbol's record keeps the latency of an aligned symbol's when groups are far
apart. One-beat unaligned groups sent back to back are therefore taken as fast as the FIFO delivers
them.

Log scale
~~~~~~~~~

Powers are mapped to bytes by log8. For an unsigned x, log8(x) is 0 when x = 0. Otherwise, with e
the position of the leading one and m the three bits below it (zeros shifted in when e < 3),
log8(x) = 8e + m. One step is 3.01 / 8 = 0.376 dB, and the byte covers 32-bit values.

The group power is T = P_0 + P_1 + P_2 + P_3 and its byte is log8(T / 4), with T / 4 saturated to
32 bits.

Serving-cell signature
~~~~~~~~~~~~~~~~~~~~~~

A signature is learned for each SSB index i (0 to 7), only on SSB symbols (see Alignment) and only
in the groups that the SSB covers. With first RB r, these are groups r / 12 to (r + 19) / 12, the
last limited to G - 1.

* At sub-symbol 0 of an SSB occurrence, in its first group, the sums S_i are cleared.
* Every learning group adds each of its values, arithmetically shifted right by 4, to S_i.
* After sub-symbol 3, in the last group, the trace t = S_i[0] + S_i[1] + S_i[2] + S_i[3] is
  formed. If t = 0 the signature of i is marked invalid. Otherwise
  s_i[v] = sign(S_i[v]) min(floor(|S_i[v]| 2^14 / t), 32767) for every value v, a 16-bit signed
  number with 14 fraction bits, and i is marked valid. The limit binds only for a near-zero trace.

An occurrence is opened by a learning group at sub-symbol 0 in the first SSB group. A later learning
group continues it only if it has the same index and is the next (sub-symbol, group) in order. Any
other learning group in its place, or any group that is not aligned, abandons it. A signature is
formed only at the last group of an unbroken occurrence, and it replaces the old one of its index
from the next group that the estimator processes on. Sums of an abandoned occurrence are never
used, and the old signature stays.

An occurrence is opened only at sub-symbol 0 and abandoned by any other learning group in its
place, so at most one occurrence is open, and its sums are one bank of registers, set by the
opening group. The signature memory holds the signature of index i in words 32i + 16 on, two values
a word (value 2w in bits 15:0 and value 2w + 1 in bits 31:16), and its other words are not used.
The validity flags are registers, and the signature in force is held in a register cache, from which
the removal reads it. The quotients of a formation go to a write buffer, which writes them to the
memory one word a cycle, and to the cache when they belong to the index written to SERVING or the
one in force; a cached copy of any other index is dropped. After a SERVING write that selects an
index with a valid signature, the signature is read from the memory into the write buffer while the
buffer is free, and copied to the cache in a cycle in which no group is between its passes. From the
next group on that index is in force. A formation takes the buffer first and the read starts again
after it. The groups never wait for a SERVING write, and they wait for a formation only when it
forms the index written or the one in force, from the cycle after its last group until its
quotients reach the cache.

Interference
~~~~~~~~~~~~

The serving index j is the one in force (see Serving-cell signature). If s_j is valid, the serving
power in a group is

  alpha = ( sum over a of P_a s_j[a] + 2 sum over pairs k of (CR_k s_j[4+2k] + CI_k s_j[5+2k]) ) >> 14

with the sum formed exactly and the shift rounding down. The interference is I = T - alpha,
limited below at 0. If s_j is not valid, I = T. The interference byte is log8(I / 4), with I / 4
saturated to 32 bits.

For a serving cell of rank one, P h hᴴ with unit h, plus noise of power n on each antenna, the
signature learned on the SSB symbols contains the noise too: s = (P h hᴴ + n I) / (P + 4n). Then
alpha = (P² + 2nP + 4n²) / (P + 4n) and I = 6n (P + 2n) / (P + 4n), which is 3n with no serving
cell and approaches 6n, 3 dB above 3n, at high SNR. An interferer with another spatial signature
stays in I.

Map words
~~~~~~~~~

A symbol at position q in the frame (q = 14 slot + symbol, 0 to 279) starts at map word
B = q W, with W = (G + 1) / 2 words a symbol (12 in mode W, 5 in mode N). Group g is in word
B + g / 2. Byte 2(g mod 2) holds its power and byte 2(g mod 2) + 1 its interference. A frame in
mode W takes 3,360 of the 4,096 words.

The power byte is written first, within the latency budget, and the interference byte follows in a
second byte-masked write. Writes are made only for aligned symbols. The symbol level is the largest
power byte of its groups.

The power path takes T, the group index and the map base from the accumulating bank one edge after
each group closes, whether the group went to the hold bank or waits, forms the power byte one edge
later and offers the power write at the third edge. A power write takes the map port ahead of an
interference write, which waits for the next cycle without one.

The estimator takes a group from the hold bank in the cycle in which ``grp_valid`` rises, unless a
wait holds. A group of passes (every aligned group, and an unaligned one as Groups gives) is read in
passes of four words a cycle, two at ``PAIRS`` = 3 to 6 and one at 1 and 2, and releases the bank in
its second cycle, since each group takes two map writes. Eight two-part 33 by 16 multipliers take the
eight values of a pass against the cached signature, and a 54-bit accumulator adds the sixteen parts
of each pass to those before. The open occurrence's sums take each value in its pass. T and the
symbol level are formed when the group is taken. The interference byte is formed two edges after the
last pass and goes to a three-entry removal queue, in which a group of passes reserves its entry when
it starts. An entry waits there for a cycle without a power write, and a symbol's last entry for the
record path as well; an entry pushed into the empty queue may leave in the same cycle. The
interference write leaves one cycle after the power write while the estimator is free. An unaligned
group taken in one cycle pushes an entry only if it is its symbol's last.

A group of passes waits in the hold bank while a formation of the index written to SERVING or of the
one in force is under way, while the dividers still hold another formation's quotients, and while its
removal entry finds no room. The estimator takes SERVING one cycle after the register changes, so
that its promise for the next cycle knows the index, and a group samples the index in force, its
validity flag and the cache once, when it starts. With L the cycle of the last pass of an
occurrence's last group, the dividers take the sums at L + 1 and the quotients are ready at L + 10.
If the index is the one written or in force, the next group starts at L + 11; with a zero trace the
flag is cleared at L + 1 and the next group starts at L + 2. After a SERVING write that selects an
index with a valid signature, its 2 + ``PAIRS`` words are read from port 1 of the signature memory
into the write buffer while the buffer is free, or taken from the buffer while it writes that
index's new quotients, and copied to the cache in a cycle in which no group is between its passes.
From the next group on that index is in force. A formation's quotients take the buffer first, and
the read starts again after them.

At the last group of an occurrence, the dividers, one for each value, take the trace and the sums
in the cycle after the group's last pass, while the next group may already change the sums. Each
forms two quotient bits a cycle, so the quotients are ready 8 cycles later. They go to a write
buffer, which writes the 2 + ``PAIRS`` words of the signature through port 0 in as many cycles, to
the cache when the index is the one written or in force, and the validity flag is set. An
occurrence takes four groups, at least 8 cycles, so a second formation finds the dividers busy for
at most two cycles, in which every group of passes waits (see Ingress FIFO depth).

After the interference of a symbol's last group, the estimator sends the SYMBOL record and hands the
level to the tracker. Every complete symbol gives a record, aligned or not. The groups field of the
record is the number of groups, G as taken.

Alignment
---------

The position is frame (0 to 1023), slot (0 to 19) and symbol (0 to 13), with half frame
h = slot / 10. The counters reset to zero, and each symbol start read from the FIFO advances them
by one symbol, so the first symbol after reset is at frame 0, slot 0, symbol 1. Symbol starts
dropped in a switch window do not advance the counters and do not take a waiting transfer, which
the close cancels. In the cycle after a
symbol start is accepted the unit presents that symbol's context (position, aligned, map base and
SSB marks), which stays stable until the next symbol start.

An SSB link transfer gives the position of the first symbol start read from the FIFO after the
cycle in which the transfer is accepted. A symbol start taken in that same cycle does not count.
Alignment is then valid from that symbol on, and an ALIGN record is sent. One transfer is held at
a time: ``ssb_ready`` comes from a register and is low in reset, while a transfer waits for its
symbol start, and while its ALIGN record waits for the report stream. A transfer whose slot or symbol is out of range is
accepted, discarded and counted. A transfer whose ``ssb_valid`` is high at the second hclk edge after the
first edge that samples ``ahb_hresetn`` high is accepted, discarded and counted, because it was
prepared for a symbol that has passed; one raised later waits as usual.

Alignment is lost at reset and at every stream gap (a reset of either FIFO side, the close of a mode
switch window, a beat lost to overflow). A gap also cancels a transfer that waits for its symbol
start, and counts it as discarded. A transfer accepted in the gap's own cycle still waits, and a
symbol start in the gap's cycle is not aligned. Counters go on counting, but no map write, learning or
tracking is done until a new transfer is applied.

A symbol is SSB symbol u (0 to 3) of index i when it is aligned, the half frame is selected by the
period and offset ((2 frame + h) mod P = offset mod P, with P = 2^c half frames for period code c,
which the register limits to 0 to 5),
bit i of the SSB mask is set, and its symbol number in the half frame is the position of SSB i plus
u. The lowest such i is taken.

Pattern tracker
---------------

Each aligned symbol is classed from its level: downlink (2) at or above THR_D, uplink (1) at or
above THR_U, quiet (0) below. The tracker collects the 14 classes of a slot. A symbol that did not
arrive has no class and costs nothing.

A hypothesis h (0 to 127) names a pattern (0 to 7) and a timing offset (0 to 19 slots). A pattern
gives a format code (0 to 15) for each of 20 slots, and a format gives the expected class of each of
the 14 symbols, where code 3 accepts any class. For slot n the expected format of h is
FMT[PAT[pattern][(n + offset) mod 20]], and its branch metric is the number of symbols whose class
differs from a class other than 3.

Symbols that are not aligned are ignored. A slot closes at its symbol 13, or when an aligned
symbol of another slot arrives, and its step runs then. An aligned symbol of the open slot whose
symbol number the slot already holds (after a jump back by a new transfer) replaces that symbol's
class, and the slot still closes at its symbol 13. Closed slots wait in a queue of two places.
The first holds the slot being stepped until its SLOT record is issued, when the second moves up in
the same cycle (taken_0 and taken_1 are the places taken after that move), and a closing takes the
first free place. close_open is the closing of the open slot by an aligned symbol of another slot,
and close_merged the closing of a slot at its symbol 13. Both come in one cycle when symbol 13 of a
new slot arrives while another slot is open: the open slot takes a place first, so with one place
free the new slot is lost. A cycle loses a slot when three or more of close_open, close_merged,
taken_0 and taken_1 hold. The tracker raises ``slot_lost`` in each cycle that loses one or two slots, and the
report unit counts that cycle as a drop (see the interface description's Report stream section). A
cycle counts once in REPORT_DROPS and the drop field, whatever it loses, so the count is a lower
bound on the records lost. The estimator offers
a SYMBOL record in the cycle in which it hands that symbol to the tracker. While the tracker clears
metric bank 0 after reset, steps wait and closed slots queue, and a loss is counted as at any other
time. After ``fe_rst_n`` alone, no slot closes until alignment returns. PEN and DEPTH are taken
when a step starts.
For every h, with d = old(h) - min(old):

* if d <= PEN the path stays (survivor bit 0), else it comes from the best old hypothesis
  (survivor bit 1);
* new(h) = min(d, PEN) + bm(h), saturated to 16 bits.

The new minimum and the lowest hypothesis that reaches it are kept. Metrics are 16 bits and reset
to zero. The survivor bits of each step and its best old hypothesis are stored for 32 steps. Steps
are counted from 1 after reset, and the traceback goes back Dd = min(DEPTH, steps - 1) steps from
the best new hypothesis. The SLOT record reports the slot Dd slots before the step's slot (counted
as 20 frame + slot - Dd, modulo 20,480), the hypothesis reached and that slot's format for it. After
a jump in position this names the slot by arithmetic, not the slot that was stepped Dd steps back.

The 128 hypotheses are taken one a cycle through a five-stage pipeline that reads the three tables
and counts mismatches. Old metrics are read from port 1 of the metrics memory in the bank of the
step's parity, counted from 0 for step 1, and registered. The add, compare, select and running minimum take one cycle, using a
carry-save compare and one 18-bit carry chain, and the new metric goes to port 0 of the other bank
through a pipeline register. The traceback takes three cycles for each slot it goes
back. A queued step's SLOT record follows the one before it by 144 + 3 Dd cycles, or 143
when Dd = 0. A lone step's SLOT record leaves 145 + 3 Dd cycles after the SYMBOL record of the
symbol that closed its slot, or 144 when Dd = 0. After reset the tracker clears metric bank 0 in 128 cycles, and STATUS shows it
busy meanwhile. The tables reset to zero.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - Clock
     - Period
     - Setup uncertainty
     - Source
     - Reaches
   * - ``hclk``
     - 10.000 ns
     - 0.30 ns
     - fabric PLL, south pin
     - every hclk register and all eleven SRAMs
   * - ``clk_w``
     - 16.276 ns
     - 0.50 ns
     - front end, west pin
     - ingress root in mode W
   * - ``clk_n``
     - 21.701 ns
     - 0.65 ns
     - front end, west pin
     - ingress root in mode N
   * - ``scan_clk``
     - 40.000 ns
     - 1.00 ns
     - test pin, east
     - every root in shift

Hold uncertainty is 0.05 ns on every clock. The three functional clocks are asynchronous to one
another, and ``clk_n`` runs at 3:4 of ``clk_w``, so no clock enable can derive it.

Clock roots
~~~~~~~~~~~

``clk_w`` and ``clk_n`` each pass a scan mux, giving the raw roots, which clock only the
glitch-free mux's own registers. The glitch-free mux is two ``dlclkp`` gates whose enables are
synchronized in their own raw clock and interlocked through the other side's enable, followed by an
OR built from two clock inverters and a NAND2. Its output passes a second scan mux and becomes the
ingress root. The hclk scan mux stands at the die centre, and in the layout its output nand has a
copy on the same inputs (see Clock tree as built). Every scan mux is a matched NAND2 structure, held
to its functional input by ``test_mode`` = 0.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Mode
     - Case analysis
     - Clocks
   * - ``func_w``
     - ``test_mode`` = 0, ``scan_en`` = 0, the N input of the OR held at its non-controlling value
     - ``hclk``, ``clk_w``, ``clk_n``
   * - ``func_n``
     - ``test_mode`` = 0, ``scan_en`` = 0, the W input of the OR held
     - ``hclk``, ``clk_w``, ``clk_n``
   * - ``scan_shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk``

Crossings between ``hclk``, ``clk_w`` and ``clk_n`` are bounded by maximum delays with hold cut.
No clock groups are used.

Constraints
~~~~~~~~~~~

Each mode has its own constraint file, read alike by synthesis, the layout flow and sign-off, from
the project root: ``func_w`` and ``func_n`` set their ingress clock, the ingress budget and the OR
input that holds the other branch, then read a file that both functional modes share. Port groups,
drivers, loads, derates and the transition limit are common to all three modes. Every input is
driven by ``sky130_fd_sc_hd__buf_4`` and every port carries 10 fF. Cell and net delays are derated
by 5% early and late, and the SRAMs, which have only a typical view, by 10%.

The SRAMs have only a typical timing view, and no power view. Every figure that rests on them is
an estimate: setup and hold through the SRAM pins (the read half cycle and the address, data and
mask inputs) at the slow and fast corners, the block's power, in which each SRAM is taken at 4 mW,
and the IR drop computed from that power.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Mode
     - Case analysis
     - Port budgets
   * - ``func_w``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``u_ingress.u_or_nand/B`` = 1
     - ingress valid 7.3 ns after the ``clk_w`` edge at the pin, held 1.0 ns
   * - ``func_n``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``u_ingress.u_or_nand/A`` = 1
     - ingress valid 9.8 ns after the ``clk_n`` edge at the pin, held 1.0 ns
   * - ``scan_shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, both resets released
     - scan ports 16.0 ns each way against the ``scan_clk`` edge at the pin, held 0 ns

In the functional modes the AHB-Lite (5.5 ns in, 5.0 ns out), SSB link (4.0 ns) and report stream
(4.5 ns) budgets count from the mean hclk arrival at the registers, and ``ahb_hresetn`` is timed as
an AHB input.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 16 40 44

   * - Mode
     - Exception
     - Reason
   * - functional
     - ``fe_rst_n`` bounded to 5.0 ns, hold cut
     - asynchronous pin that reaches only the reset synchronizers
   * - functional
     - between ``hclk`` and either ingress clock, both ways, bounded to 10.0 ns, hold cut
     - Gray pointers, phase and token handshakes and mux enables pass synchronizers, and FIFO words
       are read only once the synchronized pointer shows them
   * - functional
     - between ``clk_w`` and ``clk_n``, bounded to 16.276 ns, hold cut
     - the interlock of the glitch-free mux's gate enables, each behind a synchronizer
   * - functional
     - ``scan_in`` and ``scan_out`` bounded to 10.0 ns, hold cut
     - scan data is neither shifted nor observed
   * - ``scan_shift``
     - functional inputs and outputs bounded to 40.0 ns, hold cut
     - no register captures them and no output is observed while shifting

No clock groups, full false paths or generated clocks are used. The SRAM address and mask pins are
held to the design-wide transition limit of 1.0 ns in place of their own 0.04 ns, which no
sky130hd cell meets at the slow corner, and a ``buf_12`` beside each such pin drives it. The flow
reads each mode's file again after the clock tree is built, so that the hclk port budgets take the
tree's mean arrival.

Budgets
-------

Ingress FIFO depth
~~~~~~~~~~~~~~~~~~

The depth follows the method of the case study "Asynchronous FIFO Overflow With Bounded Read
Stalls" (its first question): the stall's backlog plus the synchronization latency in each
direction, because the writer cannot be throttled.

* The writer stores at most one beat per ``clk_w`` cycle (16.276 ns), the faster ingress clock.
* The reader pops one beat per hclk cycle and stalls while both group banks are full and the
  estimator cannot promise a release. With no wait the estimator starts a group of passes every
  second cycle and takes an unaligned group in the cycle it closes, so the reader stalls only for
  single cycles, while aligned one-beat groups follow one another. The estimator waits only for a
  formation. A formation of the index written to SERVING or the one in force holds the groups from
  the cycle after its occurrence's last group until its quotients reach the cache: one cycle for
  the request, eight for the dividers and one for the hand-over, 10 cycles. If the dividers are still
  busy with the formation of another index, the groups also wait for them. An occurrence has at
  least four groups, which take at least 8 cycles after the previous one's last group, so that
  formation hands over at most 2 cycles after the next request, and the longest wait is 12 cycles.
  The removal queue holds a group's entry from its start and delays a start only while the map port
  takes power writes, one a group, or the report queue takes another source's record. SERVING writes
  hold no group. The reader therefore stalls for at most 12 cycles, and 120 ns of stall admit 8
  beats.
* The write pointer reaches the reader after one ``clk_w`` launch and two hclk stages, about 36 ns
  or 3 beats.
* The read pointer reaches the writer after one hclk launch and two ``clk_w`` stages, about 43 ns
  or 4 beats with sampling.

The worst occupancy after one stall from an empty FIFO is 15 beats, so the FIFO has 16 entries and
5-bit Gray pointers. After a stall the estimator takes the backlog's groups faster than they come as
long as the groups need no more than the map port's one write a cycle: aligned groups of two beats or
more clear at up to 0.39 beats a cycle, aligned one-beat groups in mode N (one every 2.17 cycles)
at 0.04, and unaligned groups at the reader's rate. Formations of the serving index come at most
once a half frame, 140 symbols apart. Aligned one-beat groups sent back to back in mode W close every
1.63 cycles and need a power and an interference write each, 1.23 writes a cycle against the port's
one, so the array cannot take them at the ingress rate: the FIFO fills and the beats lost are counted
and reported as any overflow. Without losses the directed runs measure at most 6 cycles of stall and
11 beats captured at the pins and not yet taken (``make short-groups``, ``make short-groups-full``).

Group latency
~~~~~~~~~~~~~

A group's power is written to the map at most 10 hclk cycles after its last beat leaves the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - FIFO read into the ingress output register
   * - 2
     - products and the sums of their terms, for each bin
   * - 3
     - bin sums
   * - 4
     - group accumulation, hold bank loaded
   * - 5, 6
     - total power and log8
   * - 7
     - transport to the map
   * - 8
     - map write request register
   * - 9
     - SRAM write edge

The power path forms every group's byte from its close, and the reader reads a beat only when the
array takes it at the next edge, so every group's power reaches the bank pins 8 cycles after its
last beat's FIFO read and the macro writes it at the end of the ninth, one cycle inside the bound.
An assertion in the RTL checks the bound for every aligned group in every simulation of the RTL,
counting any cycle that a last beat waits in the output register.

Estimator rate
~~~~~~~~~~~~~~

The estimator starts an aligned group every two cycles at every ``PAIRS``, and takes an unaligned
group in one cycle while groups close back to back. At one beat per ingress clock cycle a group of L
beats closes every 1.63 L hclk cycles in mode W and 2.17 L in mode N, so every group is taken as fast
as it comes except aligned one-beat groups sent back to back in mode W, which need more map writes
than the port takes (see Ingress FIFO depth).

Throughput
~~~~~~~~~~

The workload runs mode W at the real clock rates and reports ``symbol_cycles``, the largest count
of hclk cycles from a symbol's first beat at the ingress port to its symbol-done record. It must not
exceed the 3,571 cycles that a symbol lasts.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 4.0 ns at the slow corner with the sign-off derates, from each clock pin
to every register and SRAM clock pin, in every mode. Skew is at most 0.6 ns in each domain, and in
shift every register is in one ``scan_clk`` domain. The insertion handed to the neighbouring blocks
is aimed at 3.90 ns or less, and skew at 0.45 ns or less.

The budget below is measured, not estimated. ``make clock-breakdown`` traces the latest and the
earliest sink of every root in every mode back to its clock pin, stage by stage, on a whole sign-off
run's layout and slow-corner parasitics. The table gives the latest sinks of run 027 (release 1.0)
and the earliest hclk sink. A wire figure runs from the driver's output to the stage's input, and
the first one includes the port's driving cell.

.. list-table:: Insertion by stage on run 027, sign-off's slow-corner parasitics (ns)
   :header-rows: 1
   :widths: 28 14 14 15 15 14

   * - Stage
     - hclk, latest (``func_w``)
     - hclk, earliest (``func_w``)
     - hclk root in shift, latest
     - ingress root in shift, latest
     - ``clk_w``, latest
   * - Pin to first cell
     - 0.081
     - 0.081
     - 0.124
     - 0.124
     - 0.098
   * - Trunk from the pin (cells and wire)
     - 0.459, one ``clkbuf_16``
     - 0.459
     - 0.548, one ``clkbuf_16``
     - 1.381, two ``clkbuf_16``
     - none
   * - Scan mux, or the raw mux, glitch-free gate, OR and scan mux
     - 0.564
     - 0.564
     - 0.612
     - 0.674
     - 1.165
   * - Trunk chain head
     - 0.544
     - 0.492
     - 0.549
     - none
     - none
   * - Chain repeater
     - none
     - 0.483
     - none
     - none
     - none
   * - Clock gate or tap
     - 0.451, gate
     - 0.344, tap
     - 0.451, gate
     - 0.457, FIFO entry gate
     - 0.454, FIFO entry gate
   * - Local tree
     - 1.714, five levels
     - 0.828, four levels
     - 1.714, five levels
     - 1.289, four levels
     - 1.289, four levels
   * - Sink wire
     - 0.002
     - 0.002
     - 0.002
     - 0.003
     - 0.003
   * - Insertion
     - 3.816
     - 3.254
     - 4.001
     - 3.929
     - 3.010

The latest hclk sink belongs to the covariance array's value gate, whose 425 registers lie up to
784 um from it behind a local tree of five levels. That chain has no delay cell, and the trunk
balance holds every other chain to it. Its third tree level alone, a ``clkbuf_16`` driving a long
branch, took 0.51 ns. The same chain read 3.61 ns on the placement estimates at which the tree stage
balanced it, so it gained 0.20 ns on the routed wires, the most of any chain (the median was 0.09
ns). The next four
chains each carry a delay cell that the tree stage had sized on those estimates, and each ended
within 0.05 ns of the latest:

.. list-table:: hclk chains with the latest sinks, run 027, sign-off's parasitics
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Clock gate
     - Registers
     - Tree levels
     - Farthest register (um)
     - Delay cells
     - Latest (ns)
     - Latest in shift (ns)
   * - value gate
     - 425
     - 5
     - 784
     - 0
     - 3.816
     - 4.001
   * - product gate of word 5
     - 192
     - 3
     - 422
     - 1
     - 3.797
     - 3.982
   * - half gate of word 1
     - 288
     - 5
     - 586
     - 1
     - 3.792
     - 3.977
   * - half gate of word 6
     - 288
     - 3
     - 419
     - 1
     - 3.782
     - 3.966
   * - half gate of word 4
     - 288
     - 3
     - 350
     - 1
     - 3.772
     - 3.957

The earliest hclk sinks are a map bank's registers behind a region tap whose window spans 0.24 ns.
In shift the hclk root ends 0.185 ns later than in mode W. The ``scan_clk`` pin's driving cell sees
two trunk buffers where hclk's sees one (0.043 ns), the centre trunk runs 1,530 um against 1,110 um
(0.051 ns in the buffer and 0.038 ns in the wire), and the slower edge reaches the scan mux (0.048
ns). The ingress root in shift is held by its 3,030 um trunk west, 1.38 ns in two stages, whose
second stage drove 351 fF through 605 ohm in 0.72 ns.

On run 028 (release 1.1) the same trace gives these latest sinks, on sign-off's parasitics:

.. list-table:: Insertion by stage on run 028, sign-off's slow-corner parasitics (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - hclk, latest (``func_w``)
     - hclk root in shift, latest
     - ingress root in shift, latest
   * - Pin to the scan mux's input (pin, trunk and wire)
     - 0.535, one ``buf_16``
     - 0.719, one ``clkbuf_16``
     - 1.455, ``clkbuf_16`` and ``buf_16``
   * - Scan mux
     - 0.475
     - 0.535
     - 0.661
   * - Delay cells and chain head
     - 1.100, two cells and a ``clkbuf_8`` head
     - 1.104
     - none
   * - Clock gate
     - 0.457
     - 0.457
     - 0.455, FIFO entry gate
   * - Local tree and sink wire
     - 1.079, four levels
     - 1.080
     - 1.306, four levels
   * - Insertion
     - 3.646
     - 3.895
     - 3.877

The doubled output nand takes 0.25 ns where one took 0.36 ns with 39 chains, the value gate's
registers now sit behind the gate and one clone, with trees of four and three levels, and hclk's
sinks span 0.40 ns, against 0.56 ns on run 027. The hclk root still ends 0.25 ns later in shift than in mode W.

Run 052, the layout of the estimator's first rework (RTL of commit 4517707), ended hclk at 3.511 to
3.975 ns and shift at 3.666 to 4.129 ns, behind the covariance array's word gates at the west edge.
Run 059, the layout of the full-rate rework (RTL of commit 2d5abfb), ends hclk at 3.431 to 3.816 ns
(skew 0.385), the ingress root with its raw-root registers at 3.143 to 3.421 ns in mode W (skew 0.277)
and 3.164 to 3.442 ns in mode N (skew 0.277), and shift at 3.702 to 4.292 ns (skew 0.589), on the
flow's extraction as sign-off extracts. Shift misses the 4.0 ns limit by 0.292 ns and is listed in
``signoff/pending``, and its skew stands 0.139 ns over the 0.45 ns aim. The latest sinks in every
ingress mode and in shift are registers of the ingress FIFO. The array's smaller placement lets the
FIFO's entries spread over 407 um in x (10 to 90% of them) against 222 um on run 052, the entry gates'
trees grow with them, and behind the 1.33 ns ``scan_clk`` trunk west the ingress root sets shift.
Run 059's placement gave 26 gate clones, 13 region taps and 62 chains. The run records of runs 030 to
039, 040 to 046, 048 to 054 and 055 to 059 give the builds that missed on the way.

The flow's own extraction read 5 to 9% more capacitance than sign-off's with the same rules, so it put
shift at 4.053 ns on run 027 against sign-off's 4.001 ns. The router's extractor counts the cells' own
li1 and met1 under a wire (about 4.5 points of the 7 on the clock nets), the metal fill (about 0.5
points) and larger via pads, none of which sign-off's extractor counts, and reads long met3 and met4
runs under sparse crossings lower. Clock nets came out 1.070 times sign-off's in sum (leaf nets 1.150,
the hclk trunk 0.849, the centre ``scan_clk`` trunk 1.096), and the other nets 1.092. No setting of
the router's extractor came within 2% of sign-off's, so the clock balance on the routed database and
the clock check extract the layout with OpenROAD's extractor, as sign-off does; its parasitics then
equal sign-off's on run 027's layout.

Port hold
~~~~~~~~~

Ingress data is held 1.0 ns after the pin edge while the capture registers' clock arrives about
2.9 ns after it at the slow corner, so each ingress input needs about 2.2 ns of delay there. Scan
inputs are held 0 ns against an arrival of about 3.8 ns and need about 3.5 ns. Hold repair inserts
both, and the setup budgets leave room for them.

Size
~~~~

The block was planned at about 86,000 cells, with ``PAIRS`` to be set within 1 to 6 at the first
synthesis to come nearest that figure. The first synthesis of the whole block (slow corner, mode W
constraints, registers kept) gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``PAIRS``
     - Cells
     - Registers
     - Cell area (um²)
     - Without buffers and ties
   * - 6
     - 76,442
     - 15,782
     - 814,001
     - 75,117
   * - 1
     - 45,334
     - 11,952
     - 522,180
     - 45,085

``PAIRS`` = 6 stays below the planned size, so ``PAIRS`` is 6 and the planned size is corrected to
about 76,000 cells. The size check's ceiling of 172,000 cells is twice the first plan, because
synthesis settings alone move the count by half, and the check allows 1.5 times the ceiling. The
estimator is larger than its first estimate (about 9,000 cells) because it starts a group every two
cycles: eight two-part 33 by 16 multipliers, 4 + 2 ``PAIRS`` dividers of two bits a cycle, and
registers for the open occurrence's sums, the serving signature's cache and the write buffer. The
tracker (about 9,800 against 7,000) is larger because its tables take 2,112 registers. The RTL of
commit 2d5abfb synthesizes to 95,423 cells with 14,316 registers (93,737 and 17,233 at commit
4517707, 74,562 and 15,864 before the estimator's first rework); the covariance array's first stage
registers two bin sums a value (800 registers) where the first rework registered four half products and
four products (3,840).

Floorplan
---------

The macros' LEF sizes are 683.1 by 416.54 um for the 512x32 banks and 479.78 by 397.5 um for the
256x32 macros, 2.85 mm² together. With 0.95 mm² of cells at 56% starting utilization the core is
(2.85 + 0.95) / 0.56 = 6.78 mm², 3,080 by 2,200 um at 1.4 to 1. With a 10 um margin the die is
3,100 by 2,220 um, 6.88 mm², within 7 mm².

The west part (x 0 to 1,594 um) holds the logic. The ingress pins sit at the middle of the west
edge, with the capture registers, their hold padding and the FIFO in a strip next to them. The
covariance array is directly east of the FIFO, and the estimator east of the array, next to the
map. The tracker sits in the north-west under its two SRAMs. Alignment, registers, report stream
and the map's read path run along the south edge beside their pins.

The three 256x32 macros stand in a row along the north edge of the west part, 60 um apart, with a
40 um channel above them: path metrics (mirrored, so that its read port faces the tracker),
survivors, signature.

The map fills the east part from x 1,650 um in two columns of four banks, 60 um apart
(2 x 683.1 + 60 = 1,426.2 um). From north to south the rows are: row 1 (R0, pins south), channel A
(150 um), row 2 (MX, pins north), a 60 um gap, row 3 (R0), channel B (150 um), row 4 (MX), and a
170 um strip along the south edge, 2,196.2 um in all. Every bank's port-0 pins face a channel, and
the bank logic is placed in the channels.

As built, the core rows run from (10.12, 10.88) um to (3,089.82, 2,208.64) um, 808 rows of 6,695
sites, 6.768 mm² at 1.40 to 1. With 0.798 mm² of synthesized cells the starting utilization is
(0.798 + 2.848) / 6.768 = 53.9%, and 57% after the scan flop swap, taps and port buffers. Every SRAM
has a 10 um keep-out with no rows in it. Each SRAM's top edge stands 0.8 um above a multiple of the
6.9 um routing-cell pitch nearest its planned place, so the map channels are 149.10 and 149.26 um,
the gap between rows 2 and 3 is 59.56 um and the south strip 173.68 um. The path-metrics macro is
flush with the core's west edge, since rows narrower than 14 um beside it would get no taps. Soft
placement blockages cover the gaps in the tracker row, the gap between the map columns and the gap
between map rows 2 and 3, and the area 100 um deep in front of the west mouths of channels A and B,
reaching 60 um beyond each mouth along the SRAM edges, where the bank logic's nets enter and global
routing had run over (runs 017 and 025). Every SRAM read-data register and every
address and mask buffer is held in the row nearest its pin. Global placement swells cells where the
routes that it foresees take more than 85% of the tracks that global routing leaves for detailed
routing: the covariance accumulators' 512 hold registers converged on the estimator's operand
selection and ran met2 full there (run 024), until the hold bank was made to turn (run 025).
Routing uses met1 to met4; the global router leaves 30%, 25%, 10% and 10% of their tracks to detailed
routing. Timing and antenna repair work on the flow's own global routes, which end with single
gcell edges over that capacity (7 on runs 025 and 026, each with free tracks). The final global route
of the repaired placement is OpenROAD's global router's, with the same adjustments, which ends with
no overflow (run 026), and detailed routing follows its guides (``flow/route_open.tcl``).

Utilization targets: the starting utilization (synthesized cells with the scan flops and the SRAMs,
taps not counted, over the core) lies within one point of 56%, and the final utilization of the
routed layout (cells, taps and SRAMs, fillers not counted) stays at or below 70%, the most that
routing on met1 to met4 is planned for. ``make check-utilization`` holds both.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit dbc3290; a later RTL change needs a reason from a report, a review or a
failing test. At commit d4443b3 a read of a reserved pattern word waits three cycles like every
table read, as the bench's back-to-back AHB checks required. In run 025 the hold bank turns under
the estimator's reads, because the global-routing congestion reports of runs 023 and 024 put their
tightest gcells where all 512 hold registers converged on the estimator's two selections, and the
covariance array's product stages take a gate for each word, because the clock check of the first
layout with the turning bank measured 4.248 ns of shift insertion behind the single gate of the half
products. Release 1.2 added the count of lost tracker slots, the work towards release 1.3 gated the
SRAM ports and the report store for the power goal, commit ff1d8a3 mended the FIFO's write-side
reset and the short last groups' power after failing reset and latency runs, commit 4517707
reworked the estimator after the failing directed runs of short groups, and commits 8785713 and
2d5abfb reworked it and the array again after the failing directed runs at the full ingress rate. At the floorplan of runs 014 to 017, with the scan flops
swapped in, the standard cells take
903,420 um² (75,820 cells, taps not counted) and the SRAMs 2,848,445 um². At 56% starting
utilization the core is (903,420 + 2,848,445) / 0.56 = 6,699,759 um², and at 1.4 to 1 it is
3,062.6 by 2,187.6 um. The core's height is a whole number of 2.72 um rows, and its top edge must
lie within 0.3 um of a 6.9 um routing-cell line plus 0.8 um, so that the north map row is flush with
it. The two heights near 2,187.6 um that meet both are 2,184.16 um, which leaves the map's south
strip at 159.9 um and the map columns 51.5 um apart against 170 and 60 um, and 2,197.76 um. The core
is therefore 3,079.70 by 2,197.76 um (1.40 to 1), 6,768,441 um², at 55.4% starting utilization, and
the die 3,100 by 2,220 um, 6,882,000 um², within 7 mm². After the RTL change the floorplan of run 023
holds 896,624 um² of standard cells, 55.3% (893,992 um² and 55.3% on run 025), and the routed design
of run 026 is at 59.4% with taps, repair and clock buffers, fillers left out
(``make check-utilization``).

The estimator's first rework (RTL of commit 4517707) brought the floorplan's standard cells to
1,053,415 um², 57.6% starting utilization, 0.6 points over the tolerance of one point about 56%.
The RTL of commit 2d5abfb, with the array's shorter pipeline, brings them to 977,634 um², 56.5%
(runs 057 and 058), and the routed design is at 61.7% with taps, repair and clock buffers, fillers
left out (``make check-utilization``).

Pins
~~~~

The ingress pins are on met3 at the middle of the west edge at a 2.72 um pitch, with ``clk_w``,
``clk_n`` and ``fe_rst_n`` in the centre of the group. The SSB, report and AHB pins are on met2
along the south edge at a 4.6 um pitch, ending at ``hclk`` at x 1,550 um, below the die centre. The
scan pins are on met3 on the east edge: bits 8 to 15 of ``scan_in`` and ``scan_out`` at the end of
channel A, bits 0 to 7 at the end of channel B, and ``scan_clk`` at y 1,182.2 um in the gap between
map rows 2 and 3, followed by ``test_mode`` and ``scan_en``. The ``scan_clk`` trunk to the centre is
1,550 + 72 = 1,622 um. The layout flow writes the pin order for the hand-off from the placed ports.

Power grid
~~~~~~~~~~

Standard cells get met1 rails on every row. Vertical met4 straps 1.6 um wide repeat every 27.14 um,
VDD and VSS alternating, and horizontal met5 straps 1.6 um wide every 27.2 um across the whole die,
SRAMs included. The met5 straps are the block's supply pins. Each SRAM's ``vccd1`` and ``vssd1``
ring on met4 is joined by vias to the met5 straps that cross it. Signals route on met1 to met4.

Metal fill
~~~~~~~~~~

After routing, the flow fills met1 to met4 with the platform's fill rules (squares of 0.3 to 2 um,
3 um from any other shape and 70 um from the die edge) and streams each metal's fill to the kit's
fill layer for it (datatype 28), in the block's top cell. met5 is not filled: its straps are the
block's supply pins, and chip assembly fills met5 together with the top's own straps. The kit's
density rules are part of sign-off's DRC (``[decks] density``). ``scripts/fill_views.py`` writes the
run-time copies of the fill rules and of the stream settings that this needs.

Spare cells
~~~~~~~~~~~

Spare gates are spread over the logic so that a metal-only ECO finds one within a few hundred um of
any point. The tracker row and the map block hold none, so a gate for the tracker's own logic lies
about 100 um or more from it. They are added by ``flow/spare_cells.tcl`` after global placement and the design repair that
follows it, and before detailed placement legalizes them. Each group contains one tie cell and seven gates:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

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

Every gate input is on the tie cell's low output (net ``spare_<row>_<column>_tie_lo``), and every
gate output is left open. The cells and the tie net are dont_touch, so that the repairs after the
tree, at global routing and in the eco stage neither resize, buffer nor remove them. The tie cell
is padded by one site on each side like every other ``conb_1``, because it breaks npc.2 beside some
cells.

The groups stand on a square grid of 240 um pitch, centred on the core (12 columns by 9 rows).
Row and column count from 0 at the south-west, and each group stands in one cell row, centred on its
grid point. A grid point takes a group when it lies at least 20 um inside the core, outside the box
around the tracker row and the box around the map block, each grown by 25 um (the 10 um keep-out
and 15 um more), and at least 10 um from every soft placement blockage. The channels, the SRAM halos and the channel mouths therefore stay free, and 48 points
remain: 42 in the west part and 6 in the map's south strip. Sized at about 0.5% of the 74,599
synthesized cells (373 cells, 47 groups of eight), the grid gives 48 groups and 384 cells, 336 of
them gates. The grid point and the instance names are enough to find a group in the layout.

Two more groups stand beside control logic that the grid does not reach: ``spare_tracker`` at the
centre of the registers of the tracker's slot queue (``u_tracker.u_slots``), and ``spare_report`` at
the centre of the report unit's registers. Release 1.2's eco found its nearest grid group about
100 um from the tracker's late nets and missed setup for want of a nearer one. Each holds the grid
mix and two flip-flops (``sky130_fd_sc_hd__dfxtp_2``, ``spare_<unit>_flop_<n>``) whose data inputs
are on the group's tie net and whose clock pins are sinks of the local hclk tree, placed with the
group before the tree is built. The flip-flops are not dont_touch, since the tree builder stops at a
dont_touch register, and they are not scan flip-flops, so no chain passes them.

``make check-floorplan`` holds the spare cells on the placed DEF: a group on every one of the 48
grid points and no other, the cell mix above, every cell placed with its centre within 25 um of its
grid point in x and in y, every gate input on its own group's tie net, no other cell on that net,
and no output with a load. On an eco's layout it reads the list of spares in use: their inputs must
be off the tie net and their outputs loaded. The two groups beside control logic must each hold the
mix and their two flip-flops, every cell within 60 um of the centre of the registers it serves, every
data input on the group's tie net, each flip-flop's clock on a clock net of the design, and no
output with a load. The DEF does not show the dont_touch flag.

Power
-----

Power is sign-off's figure for mode W at the typical corner, with the activity of the testbench's
``workload`` run simulated on the final netlist, each SRAM's Liberty power and a fixed 4 mW for each
SRAM. Release 1.2 (run 029) took 178.41 mW. ``make power-breakdown`` splits a sign-off run's figure
by group, unit, clock domain, SRAM pin and clock gate, with the same layout, parasitics, activity,
corner and mode, and its total equals sign-off's. Run 029 splits so:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Group
     - mW
     - Share
   * - SRAM Liberty power, all on the 22 clock pins
     - 55.87
     - 31.3%
   * - SRAM fixed allowance, 11 x 4 mW
     - 44.00
     - 24.7%
   * - Registers, their clock pins included
     - 31.79
     - 17.8%
   * - Clock network: trunks 3.64, taps 0.35, local trees 6.16, leaf drivers 11.88, gates, muxes and
       delay cells 0.78
     - 22.81
     - 12.8%
   * - Logic 10.83, data buffers 9.96, hold buffers 3.15
     - 23.94
     - 13.4%

Leakage (0.17 mW) is within the groups. The SRAMs' Liberty charges 13.8 pJ (2 KB) or 9.6 pJ (1 KB) on each edge of a clock pin, whether the
port is selected or not, and every clock pin ran at hclk, although the map banks were selected in
under 2% of cycles and their second port in none. The 4 mW allowance does not depend on the enables
and cannot be reduced. Of the registers, 3,230 are clocked in every cycle and change in under 1% of
them (15.1 mW), the largest sets being the report unit's record store (392 registers, 1.9 mW) and
the map's request registers (360, 1.8 mW). The covariance array's gates are off in 54.8% of the workload's cycles,
the share of its cycles without a beat, and a count of toggles in the RTL's workload run
(``make power-toggles``) finds 2.8% of the datapath's toggles in cycles with no beat at their
stage, half in the ingress capture register (random idle data from the testbench) and half in the
hold bank's turns.

SRAM clocks
~~~~~~~~~~~

Every SRAM port in use takes its clock through its own clock gate, enabled by the port's select (the
net whose complement drives its ``csb`` pin) or by a park register that holds the select of the cycle
before:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - SRAM
     - Port
     - Select
   * - ``u_map.u_bank_0`` to ``u_bank_7``
     - 0 (read and write)
     - the bank's registered select ``bank_cs``
   * - ``u_estimator.u_signature``
     - 0 (write), 1 (read)
     - ``write_enable``, decoded from the write buffer's count register, and ``read_enable``, a register
   * - ``u_tracker.u_metrics``
     - 0 (write), 1 (read)
     - ``metric_write`` (a register), the branch unit's third-stage valid (a register)
   * - ``u_tracker.u_survivors``
     - 0 (write), 1 (read)
     - ``survivor_write``, ``traceback_read``

The gate's latch takes its enable while hclk is low, so a port sees the rising edge at which it
registers a selected cycle and the falling edge after it, at which it writes or reads. The park
register gives the port one more edge, in the cycle after, at which it registers its deselect, so
that no port ever waits with an access registered and its clock low, since the macro's word line and
sense or write enables are levels taken from its registered select and its low clock phase. Then the
gate closes until the next access. The park registers are set by the unit's reset, so that every port
registers a deselect while the reset lasts, after power-up and after an access that the reset cut
short. An assertion in each wrapper checks that every edge that registers a select is followed by
another in the next cycle. The read data stay at the macro's outputs after a read until the macro's
next edge, and the capture register in the wrapper, still clocked in every cycle, takes them on the
rising edge after the access as before.

Port 1 of each map bank is unused: its select is tied high (deselected) and its address low, and
its clock pin takes the same edges as port 0, through a second gate with port 0's enable beside the
port 1 pin on the far side of the macro, so that it too registers its deselect at every edge that
port 0 takes. One gate driving both pins took 1.04 ns into the 480 um of wire between them (run
032). Ports 0 of the three 1 KB SRAMs only write.

The gates are ``sdlclkp`` with the test enable on ``scan_en``, so in shift every port in use sees
the shift clock with the selects, write enables and addresses that the shifting registers give, and
reads and writes at random, as in release 1.2. The map's contents after a shift are therefore
undefined. Each gate stands beside its clock pin and drives it alone, with no tree below it. Its
clock comes from a stage above the nearest leaf of the ungated tree, through a driver of its own
(see Clock tree as built), so that the gate's delay is taken out of the tree: fed from the leaf
itself, the pins came about 0.4 ns after the leaf's registers.

The Liberty charges each edge alike, so the saving in sign-off's figure rests on that model. A port
that is deselected costs less in silicon than a selected one, so the saving there is smaller.

Register gates
~~~~~~~~~~~~~~

The report unit's record store (seven entries of 56 bits) loads only when a record is pushed into it,
and it takes a clock gate of its own with the test enable on ``scan_en``, enabled by that push: the
accepted push (``store_push``), the same net that advances the write pointer. The entry written is
still chosen by the write pointer, and the store has no reset. The push is 0 while the report unit
is in reset.

The map's request registers (address, mask and write data of every bank, 360 registers, 1.8 mW)
were not given a gate. One gate for all eight banks would drive a tree across the whole map, which
on run 025 set the balance of every hclk branch, and a gate for each bank would add eight trunk
chains for about 0.2 mW each. The record registers and the tracker's slot and step registers, each
set worth 0.3 mW or less, were left for the same reason.

Clock tree and scan
-------------------

The hclk tree starts at the centre mux as a balanced trunk to about 16 taps, each feeding a local
tree. Every SRAM clock pin in use takes its clock from a gate beside it whose clock input is a leaf
of the local tree of its nearest tap. Clock gates are ``sdlclkp`` with the test enable on
``scan_en``, one for each unit enable, one for each FIFO entry, one for the report unit's record
store and one for each SRAM port in use. The covariance array's two product stages take one gate for each word of two values, since
a single gate for each stage drove up to 2,313 registers through the deepest tree of hclk, which
set the balance for every other branch and left shift insertion over 4.0 ns (run 025). Sixteen scan chains are stitched by location, each
within one clock root. The few registers of the two raw roots stay out of the chains. No chain ends
on a synchronizer's first stage. ``scan_en`` gets a buffer tree.

Trial clock tree
~~~~~~~~~~~~~~~~

A first tree was built by the stock tree builder on the placed design, before the designed trunk,
and measured by the project's insertion and skew script at the slow corner with the sign-off
derates (``make clock-insertion``, commit 20644b9):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Clock
     - Largest insertion (ns)
     - Skew (ns)
   * - ``func_w``
     - ``hclk``
     - 7.25
     - 3.25
   * - ``func_w``
     - ``clk_w``
     - 5.21
     - 3.01
   * - ``func_n``
     - ``clk_n``
     - 5.22
     - 3.02
   * - ``scan_shift``
     - ``scan_clk``
     - 8.04
     - 4.30

Every figure misses the 4.0 ns and 0.6 ns limits. The latest sinks sit behind the covariance
array's clock gates, which each drive thousands of registers, so the designed trunk with its taps
and a local tree behind each gate are needed before the outline is frozen.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The hclk pin drives the centre scan mux through one ``buf_16``. The mux's two input nands are
``nand2_8`` in the layout, and its output nand (``nand2_8``) has three copies on the same inputs.
Together the four outputs drive one chain to each region tap and each hclk clock gate, each output
the chains of one quarter of the endpoints in order of x, 62 chains in all on run 059 (73 on run
052). Two outputs of 36 chains each took 0.31 to 0.36 ns (run 048), and four in place of two cut
every hclk path by about 0.09 ns (runs 050 and 052). The regions are found by clustering the ungated
hclk registers (13 taps on run 059). A gate chain is one head at the
centre. A tap chain adds a repeater halfway out, and the tap itself, both ``buf_16``, which drives
0.1 to 0.35 pF about 0.06 ns sooner than a ``clkbuf_16`` at the slow corner. A head is a
``clkbuf_16``, whose input loads the mux about half as much as a ``buf_16``'s, unless the balance
weakens it or the routed stage strengthens it (below).

Each gate is placed at the middle of the registers it clocks. A gate whose registers lie more than
400 um from that middle is cloned: its registers are clustered (k-means, up to six clusters, until
every register lies within 400 um of its cluster's centre), and each further cluster gets a copy of
the gate on the same enable and test enable, at the cluster's centre, with a chain of its own. On
run 028 the covariance array's value, turn and accumulator gates (the last with four clones), the
ingress reader's output gate and the product and half gates of covariance word 1 were cloned, 9
clones in all, for 35 gates and 48 chains. At 500 um the placement of the estimator's rework left
two covariance word gates in two clones each, within 480 um of their registers, and their trees of
four levels set the hclk target (runs 048 and 049). At 400 um run 052 has 27 clones: the covariance
array's value, turn and accumulator gates, the product and half gates of words 1, 3, 6 and 7, the
estimator's divider gate and its three sum gates, and the ingress reader's output gate. Run 059 has
26: the value, turn and accumulator gates, the bin gates of words 0, 1, 3 and 7, the estimator's
multiplier, divider and two sum gates, the tracker's hypothesis table gate and the ingress reader's
output gate (six clusters within 485 um, the most the clustering takes). A radius of 300 um gave 98
chains and a later shift (run 053). The tree builder makes the local trees below the
taps and gates.

The clock input of every SRAM clock gate has a driver of its own, fed from one to four stages above
the nearest leaf of the ungated tree (``SRAM_GATE_LEVELS``): a ``clkbuf`` where those stages keep the
clock's sense, a ``clkinv`` where they invert it. Of those stages the tree stage takes, on placement
estimates, the one whose arrival plus the driver and the gate (0.55 ns and 0.40 ns a mm from the stage
to the gate, fitted on runs 042 and 044) comes nearest 0.15 ns ahead of the leaf's own arrival. A driver more
than 300 um from its stage stands beside the stage as a ``_16`` cell; nearer, it stands beside the gate
as an ``_8`` cell. On the routed database each of these drivers is a balance group of its own after the
trunk chains: an early pin gets delay cells ahead of its driver up to 0.15 ns short of the chains' last
target, and sets no target itself. Two stages for every gate, with each driver beside its gate, had
left stages that drove long wires to two to five gates at 0.50 to 0.72 ns and SRAM pins 0.4 ns after
their leaves' registers in a placement with deeper trees, and hclk at 4.003 ns (run 040). Until release 1.3 the SRAM
clock pins themselves were leaves: a pin more than 150 um from every leaf driver had a driver of its
own, fed from the input of that leaf driver. Fed two inverters up, such pins had come 0.27 ns ahead of their leaves' registers (run
024).

The ingress root mux's output stage, likewise a ``nand2_8``, feeds the sixteen FIFO entry gates and
one ``clkbuf_16`` tap for the ungated ingress registers. Behind a ``nand2_4`` each root had a
``clkbuf_16`` of its own, which cost 0.2 to 0.3 ns more on every path of the root (runs 017 and
018). The ingress path keeps clock buffers, whose rise and fall delays lie closer together than a
``buf_16``'s. The glitch-free gates sit behind the raw scan muxes, so a delay ahead of a raw mux would
delay the gates too. The fourteen raw-root registers are therefore clocked by a copy of their raw
scan mux whose functional input passes two ``clkdlybuf4s50_2``, while the gate stays on the original
mux. Placement keeps each reset synchronizer by its mux and the other raw-root registers about 680
um away by the hclk logic, so each group of them has a ``clkbuf_4`` of its own. On the routed
database a copy whose net reaches more than 300 um gets a ``nand2_8`` output stage: the ``nand2_4``
drove 520 um to the far group's buffer with a 1.014 ns edge, over the 1.0 ns limit, and left the
raw roots 0.4 ns after the ingress root (run 034). With the stronger copy the ingress domains span
0.19 ns on run 039 and 0.32 to 0.39 ns on run 052.

Two ``clkbuf_16`` beside the east pin start the two ``scan_clk`` trunks. One drives the 1,530 um
trunk to the centre mux on met4 in one stage. The other drives the trunk west to the ingress scan
muxes, with a ``buf_16`` near the centre, on met3 and met4. On met4 alone that trunk crossed the
grid's met4 straps by stepping down at each of them and took 1,600 um of wire for 1,050 um of way.
Two stages reach the west edge sooner than three (1.46 ns in run 021).

In capture, ``test_mode`` stays 1 and ``scan_en`` is 0, so ``scan_clk`` clocks every root and each
clock gate, its clones included, follows its functional enable. Capture is neither timed nor
simulated.

The trees are balanced twice. After the tree builder, each trunk chain gets delay cells
(``clkdlybuf4s15_1`` to ``clkdlybuf4s50_1``, ``clkbuf_1`` and ``clkbuf_2``) at its head until the
centre of the window of its sinks' arrivals meets the latest centre. A gap smaller than the fastest
delay cell but at least 0.075 ns is taken by a weaker head, a ``clkbuf_8``, taken to arrive 0.15 ns
later. The ingress root's tap and its sixteen FIFO entry gates are balanced in the same way at their
inputs. In shift the hclk, ingress and raw roots are balanced at their scan mux inputs, which only
shift uses, until the latest registers of every root meet. A cell is chosen only where it does not
overshoot, from delays measured at the slow corner, and each round is timed again before the next.

The tree stage balances on placement estimates, and the routed wires move the chains apart again: on
run 027 they lengthened the chains by 0.09 ns at the median and the value gate's by 0.20 ns. The
hclk trunk and shift balances are therefore repeated on the routed database, before the last design
and timing repair, with the layout extracted as sign-off extracts it (OpenROAD's extractor with the
kit's slow-corner rules and resistance per via cut). The router's own extractor read the clock nets
7% heavier than sign-off's (see Insertion delay and skew). First the latest chain is lowered, one
step at a time: its last delay cell is swapped for the next faster kind in the balance's list or,
with none left, its head is made stronger (``clkbuf_8`` to ``clkbuf_16`` to ``buf_16``), until the
latest chain has neither step left. The tree stage weakens a head or adds a delay cell where a chain
comes out early on placement estimates, and on routed wires such chains can end latest of all (run
048: the latest twenty chains were behind a ``clkbuf_8`` head or a delay cell and came out 0.25 to
0.39 ns later than estimated). Then a trim: a chain behind delay cells whose latest sink lies more
than the tolerance (0.04 ns) past the latest sink of the chains without them gets the same steps, up
to three a chain. The balance then brings chains up towards the latest window centre that the routed
chains give before it adds a cell, and keeps that target through its rounds, never past the latest
sink. A delay cell on routed wires takes more than its guess, so a target taken again in each round
rose with every overshoot (run 048: 4.08 to 4.47 ns in ten rounds). On run 052 the balances left 68
of the 73 heads as ``clkbuf_8`` and five as ``buf_16``. The shift trim and balance follow. The shift
balance keeps the latest root's arrival after the trim as its target through its rounds and raises
the other roots to 0.10 ns short of it (``SHIFT_ECO_RESERVE``): a delay cell ahead of a scan mux input
took up to twice its guess on routed wires, and with a new target in each round the roots raised one
another from 4.23 to 4.59 ns (run 057). On run 059 only the raw roots take delay there. The
ingress balance is not repeated: there the delay of the cells it adds cannot be measured, and its
rounds moved the root's latest centre 0.09 to 0.2 ns later (run 024). The design and timing repair
that follows is timed on the same extraction.

.. list-table:: Insertion and skew on run 028, sign-off's slow-corner parasitics with the derates (``make clock-check-signoff``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock
     - Insertion (ns)
     - Skew (ns)
     - Run 027 (ns)
   * - ``hclk`` (``func_w``, ``func_n``)
     - 3.248 to 3.646
     - 0.399
     - 3.254 to 3.816, skew 0.562
   * - ingress root with the raw-root registers, ``clk_w``
     - 2.757 to 3.052
     - 0.295
     - 2.654 to 3.058, skew 0.405
   * - ingress root with the raw-root registers, ``clk_n``
     - 2.767 to 3.040
     - 0.273
     - 2.663 to 3.033, skew 0.370
   * - ``scan_clk`` (``scan_shift``)
     - 3.495 to 3.895
     - 0.399
     - 3.439 to 4.001, skew 0.562

Insertion is within 4.0 ns and within the 3.90 ns aim in every mode, and skew within 0.45 ns. Shift
has the least margin: the hclk root ends 0.249 ns later in shift than in mode W, and the ingress root
in shift, behind its 1.38 ns trunk west, ends close to it. The latest hclk sinks are behind the tracker's
pattern table gate (chain 41, 3.646 ns) and a half gate of covariance word 7 (chain 7, 3.640 ns),
both behind delay cells. The trim took chain 7's delay cell and head as far as its steps go, still
0.16 ns past the latest chain without a delay cell (3.480 ns), and the balance then brought other
chains up towards it. With delays, the muxed ingress clock is 7.74 ns high and 7.98 ns low on
``clk_w`` at ss (8.01 and 8.06 ns at ff) and 10.52 and 10.62 ns on ``clk_n`` at ss. The
requirements' 8.1 ns rule applies to the mode-switch simulation, which is judged without delays
(8.138 ns on the RTL and the routed netlist, run 028).

A first tree from the stock tree builder reached 7.25 ns on hclk and 8.04 ns in shift, because the
latest registers sit behind the covariance array's clock gates, each driving thousands of registers,
which led to the designed trunks. Release 1.1 changed them from the measured budget in Insertion
delay and skew. Four structural attempts were built on run 027's placement and judged on routed
wires (runs record 028):

* Cloning at a radius of 300 um with a chain for each clone gave 79 chains, whose heads slowed the
  mux output to 0.60 ns on placement estimates; with the clones sharing their gate's chain instead,
  the chains' windows widened by up to 0.27 ns. Neither was kept.
* Twice the width and spacing on met3 and met4 for the three trunks, measured on the router's
  extraction only, gave the west trunk's second stage 0.80 ns and 0.27 ns of wire (0.72 and 0.11 ns
  on run 027's sign-off parasitics) and shift 4.36 ns. It was not kept and not measured on sign-off's
  extraction.
* A single output nand took 0.48 ns with 48 chains on it against 0.36 ns with 39 on run 027, at
  the slow corner with the derates on sign-off's extraction, which led to the copy.
* As a ``buf_16`` the centre ``scan_clk`` trunk's buffer loaded the shared pin more and took 0.50 ns
  with 0.14 ns before it, against 0.48 and 0.12 ns as a ``clkbuf_16``.

Scan chains
~~~~~~~~~~~

Sixteen scan chains are stitched by location after global placement, each within one clock root,
and each root takes chains in proportion to its registers. On run 059 four chains in the ingress
root hold 906 registers each and twelve in the hclk root 889 or 890. Each chain is a band of
registers taken in a loop that starts and ends on the east side. The fourteen raw-root registers are
in no chain, no chain ends on a synchronizer stage, and ``scan_en`` is distributed by a buffer tree
(1,229 nets on run 059, at most 31 loads on each).

Shift time is set by the longest chain. Within a root the chain lengths differ by at most one
register, and the longest chain is at most 5% longer than an even split of all chained registers
over the sixteen chains. Run 026's chains met both rules: the even split of 15,771 registers was
986, and the longest chain of 1,013 was 2.8% over it. Chains that cross roots behind lockup latches
would then have saved under 3% of shift time and are not built. ``make check-scan`` holds both
rules. Run 052's chains missed the second: the estimator's first rework brought the hclk root to
13,595 chained registers against the ingress root's 3,624, and no split of sixteen single-root chains
came within 5%. The full-rate rework leaves 10,678 in the hclk root, so the even split of 14,302 is
893.9 and the longest chain, 906 registers in the ingress root, is 1.4% over it (run 059).

The scan shift simulation (``make scan-shift``) shifts a marker and a 1,024-bit pattern through
every chain of the routed netlist and passes on run 059. ``make check-scan`` traces the chains from
the routed DEF on its own: sixteen chains, each in one root, every scan flop in one chain, no chain
ending on a synchronizer stage, ``scan_en`` through a buffer tree of at most 64 loads a net, and the
flow's chain listing matches. On the first routed netlists it failed the
four ingress-root chains: the register after the writer's reset synchronizer was in chain 2 and
drove the asynchronous reset of 233 writer registers. ``test_mode`` now takes that reset from the
pin, as every reset synchronizer's bypass does.

Verification
------------

The reference model (``model/wimble_model.py``) computes, in integers only, the products, group
sums, log8 bytes, signature learning and removal, map words, alignment, SSB marking, records and
the Viterbi tracker, as this specification defines them. It takes a configuration, a list of beats
and the SSB transfers, each tied to the symbol it applies to, and returns the map with the byte
lanes written, the SYMBOL, SLOT and ALIGN records and the counters. The test cases in
``tests/cases`` are generated by ``model/gen_cases.py`` from fixed seeds and rebuild byte for byte.
The model's own checks hold hand-computed examples and every committed case.

The top-level testbench drives the block from the cases and checks every SYMBOL, SLOT and ALIGN
record, the map words that each case writes, and the counters. Every run has a watchdog and stops
with BENCH FAIL and a reason at the first mismatch. ``ahb_hready`` follows ``ahb_hreadyout`` except
in the data phases of another slave, which the ``registers`` run places on the bus with 0 to 4
wait states.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``workload``
     - mode W at the real clock rates, a symbol every 3,571 hclk cycles, 16 symbols of 1,638 beats;
       prints ``symbol_cycles``; gives the activity for power
   * - ``mode_n``
     - switch W to N with a pending MODE write and CONFIRM, N traffic, switch back to W
   * - ``reset_alone``
     - each reset alone in mid-traffic, an AHB write and read in the first cycle after each reset,
       the SSB transfer held through the reset, re-alignment
   * - ``reset_min``
     - both resets at their minimum lengths, alone and together, in both release orders, started
       at offsets across an ingress clock period; no false overflow, no stale beat (two seeds)
   * - ``restart``
     - ``fe_rst_n`` alone at its minimum length with a beat on every ingress edge, released at 24
       phases of the ingress clock in W and in N: the first beat taken. SSB transfers accepted on the
       hclk edges around the pin-to-read latency, 100 in each mode: the latency, printed as a range
   * - ``ssb_sweep``
     - SSB transfers accepted on both sides of the pin-to-read latency, an out-of-range transfer
   * - ``interferer``
     - an interferer outside the SSB's groups and in half frames without an SSB; map reads that
       meet map writes on one word
   * - ``report_drops``
     - ``rpt_ready`` held low past the queue's depth. Since release 1.2 the run ``slot_loss``
       takes its place (sign-off takes at most 12 runs): the same rounds, then short
       symbols that fill the tracker's queue, with one and two slots lost in a cycle, losses while
       the report queue is full (counted once) and around a write of 1 to STATUS[8] on both sides
       of the rule; it checks ID, every drop field, REPORT_DROPS and STATUS[8] against the model
   * - ``stress``
     - one beat per hclk cycle, no loss
   * - ``tracker``
     - several slots of a TDD pattern at an offset, SLOT records
   * - ``registers``
     - register reset values, ERROR responses, W1C bits, a forced overflow and back-to-back
       transfers. Writes, reads, IDLE, HSEL low and ERROR addresses presented while another slave
       holds ``ahb_hready`` low for 1 to 4 cycles, each taken once in the first cycle with it high

The testbench runs at ``PAIRS`` = 6. ``make pairs`` also runs ``ssb_sweep``, ``interferer`` and
``workload`` at each size from ``PAIRS`` = 1 to 5, each on a copy of the RTL whose package default
is that size (the testbench does not override the block's parameters), against cases that the
model generates at that size under ``build/``, so that the hold bank's rings of six to fourteen
values and the learning and removal of signatures with fewer pairs are simulated. The other runs
below ``PAIRS`` = 6 and the netlists below ``PAIRS`` = 6 are not. A planted ring taken modulo 16
rather than 4 + 2 ``PAIRS`` leaves the three runs passing at ``PAIRS`` = 6 and fails all three at
each size from 1 to 5, and a changed expected map word fails its run.

The group-power latency of every aligned group is checked by an assertion in the RTL in every
simulation of the RTL, and ``make group-latency`` runs short last groups of 1 to 10 beats after
72-beat groups. ``make short-groups`` runs 62 settings of short groups sent quickly, each from its own
power-up, against cases that the model generates from a seed under ``build/``: three one-beat
symbols on consecutive ``clk_w`` edges, one-beat symbols every 16 edges through SSB 0 and its
formation, 40 symbols back to back with SSB marks on every index (G 1 with L 2 to 27, G 2 and G 3 with
L 1 to 10, and G 1 with L 2 to 12 at ``PAIRS`` = 1), and two SERVING writes during two-beat symbols. Each
setting checks that no beat is lost or waits in the ingress output register, that every aligned
group's power is at the bank pins at most 8 cycles after the array takes its last beat (7 on the
RTL of commit 2d5abfb), and every map byte and SYMBOL record against the model; it fails on the RTL
before the estimator's first rework in every setting (52 of them with beats lost), and with two
registers added before the map. ``make short-groups-probe`` reports longer runs outside CI.
``make short-groups-full`` runs 28 settings at the full ingress rate in phases (transfers, waits for
SIG_VALID, register writes, an ``fe_rst_n`` pulse and SERVING writes): one-beat unaligned symbols, 30,
60 and 120 back to back in modes W and N at ``PAIRS`` = 6 and 1; aligned one-beat bursts of 80, 200
and 479 symbols at ``PAIRS`` = 1, each after its own transfer, whose losses are counted and whose
records and map writes are checked against the symbols kept; SERVING written 1 to 4 times, 20 to 100
cycles apart, during 200 two-beat symbols, aligned and after an ``fe_rst_n`` pulse; aligned one-beat
symbols back to back in mode N; and a cached signature dropped when its index forms again. Every
setting but the bursts must lose no beat. Every run of the bench checks that each group's
interference byte is written once. On the RTL of commit 4517707, 17 of the first 27 settings fail.
``make short-groups-full-mutants`` runs it on three survivors of sign-off's draw, each of which must
fail. The mode-switch
simulation runs W to N, N to W to N with the second MODE write four cycles after the first, and N to
W with a late CONFIRM, in four-state simulation. It measures every phase of the muxed ingress clock
against 8.1 ns and follows each beat by a serial number in its data. The same bench runs on the
routed netlist without delays (``make mode-switch-netlist``), with the PDK's functional cell models
and ``test_mode``, ``scan_en`` and ``scan_in`` held at 0. There the muxed clock is observed at the
output NAND of the ingress root mux, and the stream and the array's ready at their registers, which
the run script finds by name and fails without. The netlist run checks no delay. The four-state
simulation checks that no control output is unknown once reset has acted.

The reset simulations (``make resets``) run on the RTL in three parts, each at the minimum reset
lengths. In the first, each reset alone and both together are asserted 0 to 3 destination cycles
after a source register of a crossing changes, in mid-traffic of one-group symbols of 40 beats. The
crossings are the two FIFO pointers, the two FIFO phases, the switch token, the mux want, each gate
enable into the other side, and the gate enables and sightings into hclk. The phases, enables and
sightings are stepped from each of their first changes after a preceding reset of either kind, and
the token, want and gate enables from their changes in a W to N switch. All 336 trials are judged at
the ports. Every symbol clear of a reset gap must give one SYMBOL record, in order and with its own
level, and no OVERFLOW record may appear, nor any change of OVERFLOW_COUNT, SHORT_SYMBOLS or
EXTRA_BEATS. STATUS must show ingress up again, and a switch must end in W after an hclk reset and in
N after a front-end reset. A gap runs from 12 hclk cycles before a front-end reset, or 200 before an
hclk reset (which empties the report queue), until STATUS shows ingress up, and over a whole switch.
GROUPS is written in the first hclk cycle after every hclk reset and read back, and a symbol starts
in the first front-end cycle after every front-end reset (it was dropped in all 345 cases, as beats
before ingress up are). In the second part every register of the block starts from a random two-state
value (seeds 1 to 4, 66 and 118). ``fe_rst_n`` stays high from power-up, and ``ahb_hresetn`` alone is
held low from power-up for 8 to 11 hclk cycles; the ingress must then come up in mode W, with its first
beat at the core within 336.7 ns of the release and STATUS ingress up read within 439 ns, and that
beat must be one that was sent. Seeds 66 and 118 start with the write side holding a pointer that
only a reset of the writer clears. The bench holds the RTL's assertions off with ``$assertoff``
until this first reset has acted, because from random values they can fire at the first hclk edge.
Both resets are then applied together and each alone, STATUS, THRESH and the
counters are checked, and the ``reset`` case is played: its 13 SYMBOL records, 2 ALIGN records and 6
map words must match the model. In the third part the mode-switch bench (``+reset_steps``) applies
each reset kind in five steps of a switch in both directions (MODE written, mux moving, window open
before CONFIRM, close armed and window closed), 30 trials. There every phase of the muxed clock must
be at least 8.1 ns, no beat may be lost outside the windows and reset gaps or delivered twice, and
the mode after the trial must be the new one after a front-end reset and W after an hclk reset.
Planted faults in copies of the RTL were seen to fail. A FIFO side that no longer stops when the
other stops fails the first part, and a write completed while the core is in reset fails the first
and the second. The mode register left without reset fails the second at seed 3 only. A write side reset by ``fe_rst_n`` alone
fails the second at seeds 66 and 118. An ingress gate
output cut by either reset fails the third, while the mode-switch run without resets passes on it.

The scan shift simulation runs the routed netlist with the PDK's functional cell models, without
delays, and the SRAM models. It holds ``test_mode`` and ``scan_en`` at 1, both resets released, the
functional clocks stopped and the functional inputs low, and runs ``scan_clk`` at 40 ns. The chain
lengths are read from the chain list that the layout flow writes, and the run fails if that list is
missing, does not give exactly 16 chains or has a line that cannot be read. From an unknown start
every chain is flushed with zeros, a single one is shifted in as a marker to measure each chain's
length, and a 1,024-bit pattern (runs of ones and zeros, single toggles and a pseudo-random sequence
seeded by the chain number) is then compared bit by bit at ``scan_out`` after exactly the listed
length. Capture, shift timing and the raw-root registers, which are in no chain, are not covered.
Three planted faults (a chain listed one register too long, one scan input tied low, two scan
inputs exchanged between chains) each make it fail.
