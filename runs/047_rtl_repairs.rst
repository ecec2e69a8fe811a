Runs 040 to 047: the RTL repairs laid out again
===============================================

Starting point: run 039 (commit 8268ec9), rebuilt byte for byte by ``make final`` from commit 30b95a2
in a clean build folder (``6_final.def`` md5 6473a62d..., ``6_final.v`` e3ef51eb...). Two faults of its
RTL were mended, and the block was laid out again with both; run 047 is the result.

The faults
----------

Write side of the FIFO after ``ahb_hresetn`` alone. The writer's phase, its registered copy and its
capture registers took their reset only from ``fe_rst_n``, and the write pointer has none. From a
power-up state with ``fe_rst_n`` never asserted, the handshake could take the writer through CLEAR
and READY to RUN with its pointer still nonzero, and the reader then waited in READY for ever. The
writer now takes its reset synchronizer's input from both resets, as the mux's enable synchronizers
already did. The reset simulation's random-start part now applies ``ahb_hresetn`` alone first, from
power-up. Before the mend it failed at seeds 66 and 118 (ingress still down at 460 ns, no beat
taken); after it, seeds 1 to 4, 66 and 118 pass, and over seeds 1 to 200 the RTL before the mend
failed 9 and the mended RTL 1 (seed 100, see below).

Short last groups. A group that closed while the estimator still held the hold bank waited in the
accumulating bank, and its power byte with it: a last group of 1 to 10 beats after a 72-beat group
was written 12 to 27 cycles after the array accepted its last beat. The latency assertion in
``wimble_cli.sv`` armed only for groups that closed into a free hold bank, away from another close,
and not for a first group under 5 beats, so it could not see that. A power path
(``wimble_estimator_power``) now forms every group's byte from the accumulating bank one edge after
the close, whether the group went to the hold bank or waits, and offers the write at the third edge,
as the estimator did for a group in the hold bank; a power write takes the map port ahead of an
interference write, which follows a cycle later. The assertion is armed for every aligned group, and
adds the cycles that a last beat waited in the ingress output register. ``make group-latency`` (short
last groups of 1 to 10 beats after 72-beat groups, G 2 to 5, 140 groups with their map bytes)
failed before the mend with the assertion in every one of its 40 symbols, and passes after it.

What stays missed: ``make group-latency-burst``, a probe outside CI, sends one-beat groups faster than
the estimator takes groups. A one-beat group that closes while both banks are full (the third of
three groups within the estimator's time for the first) waits in the ingress output register and
reaches the bank pins 29 to 30 cycles after its FIFO read, 42 in an SSB group. Runs of one-group
symbols of 2 to 12 beats are not late but stall the reader for 18 to 33 cycles and lose beats to
overflow. This is listed in ``signoff/pending``.

Sign-off's mutant draw changed with the RTL. Of its survivors, 9 and 11 are those of run 039 (the
proof of 9 on the current tracker ended with no answer after 2,911 s on three threads and 2,932 s
on four; it had passed in 729 s on release 1.1's tracker), 16 is equivalent, mutant 28 (the power path's word address loaded in every cycle but that of a close)
fails ``make group-latency`` (``make group-latency-mutant``), and mutant 106 (a slot opened by
another slot's symbol takes the old classes but not their presence bits) is proved equivalent on the
slot queue with its classes masked by presence (``make mutant-proof-106``, 2 s; the same edit on the
presence bits fails in 1 s).

Layout runs
-----------

.. list-table:: hclk and shift insertion on sign-off's extraction (``make clock-check``)
   :header-rows: 1
   :widths: 8 46 14 14 18

   * - Run
     - Change
     - hclk (ns)
     - Shift (ns)
     - Miss
   * - 040
     - the mended RTL with run 039's flow
     - 3.548-4.003
     - 3.778-4.233
     - insertion, hclk and shift
   * - 041
     - an SRAM gate's driver beside its stage when the gate stands over 300 um away
     - 3.361-3.992
     - 3.561-4.194
     - skew 0.631, shift insertion
   * - 042
     - the feed stage chosen by arrival on placement estimates
     - 3.144-3.775
     - 3.406-4.037
     - skew 0.631, shift insertion
   * - 043
     - feeds aimed 0.15 ns early; each SRAM driver a balance group beside the trunk chains
     - stopped
     - stopped
     - the routed balance ran away
   * - 044
     - SRAM drivers balanced after the chains, to the chains' last target
     - 3.492-3.830
     - 3.649-4.032
     - shift insertion
   * - 045
     - the driver and gate delay taken as 0.55 ns plus 0.40 ns a mm
     - 3.407-3.851
     - 3.585-4.029
     - shift insertion
   * - 046
     - SRAM drivers raised to 0.15 ns short of the chains' target
     - 3.375-3.729
     - 3.554-3.908
     - sign-off's electrical check, at ``fe_rst_n``
   * - 047
     - the port eco also buffers a port that meets logic
     - 3.375-3.729
     - 3.554-3.908
     - none

Run 040 moved the placement enough that the hclk tree found 13 region taps (15 on run 039), with
deeper trees below them. Each SRAM gate took its clock two stages above its nearest leaf, through a
driver beside the gate, so the stage drove the wire to the gate: stages with such wires to two to
five gates took 0.50 to 0.72 ns on sign-off's extraction, against 0.13 to 0.38 ns for the other
stages (0.29 to 0.39 ns on run 039), and in the deeper trees two stages took less than the driver and
the gate. The tree stage's balance, on placement estimates, aligned every chain to 3.837 ns, the
centre of the map's tap 11 (3.638 ns on run 039), which came out 0.15 ns later on routed wires; the
routed balance then raised every chain to 3.99 ns. The tracker's metrics SRAM, at the die's corner,
had its port 0 pin at 4.003 ns.

Run 041 put each driver more than 300 um from its stage beside the stage, as a ``_16`` cell. The
stages took 0.41 to 0.45 ns, but the metrics pin stayed at 3.992 ns: the driver took 0.39 ns into
800 um and the gate 0.37 ns behind it, and the map's pins came out early (skew 0.631 ns).

Run 042 chose each gate's stage, one to four above the leaf, by its arrival on placement estimates
plus a fixed delay for the driver and the gate (0.55 ns, 0.70 ns for a driver beside its stage). hclk
ended at 3.775 ns, but pins fed from a region tap came up to 0.37 ns ahead of their registers (map
bank 7 at 3.144 ns), and shift ended at 4.037 ns behind the latest SRAM pins.

Run 043 aimed the feeds 0.15 ns ahead of their leaves and made each SRAM driver a group of the routed
balance, beside the trunk chains. Since a pin behind a chain moves with it, each round raised the
target again (3.84, 4.16, 4.50, 4.90 and 5.20 ns); the run was stopped in the eco stage.

Run 044 balanced the SRAM drivers after the chains, each towards the chains' last target and never
past it, setting no target of their own. hclk ended at 3.830 ns, at the metrics pin, fed from its
tap's first stage through a ``clkbuf_16`` into 1,100 um: the driver and the gate took 0.99 ns against
the 0.70 ns taken for them, and shift reached 4.032 ns.

Run 045 took the driver and the gate as 0.55 ns plus 0.40 ns a mm from the stage to the gate, the two
points of runs 042 and 044. The routed SRAM pins then lay up to 0.51 ns ahead of the target, but a delay cell ahead of a
driver took up to a third more than its guess, since its slow edge slows the driver and the gate too,
and one pin ended 0.14 ns past the target (map bank 4, port 1, at 3.851 ns; shift 4.029 ns).

Run 046 raises the early pins to 0.15 ns short of the chains' target (``SRAM_FEED_RESERVE_NS``). The
routed balance aligned the chains at 3.708 ns and added 9 delay cells ahead of SRAM drivers; hclk ends
at 3.375 to 3.729 ns (skew 0.354), the ingress root with the raw roots at 2.851 to 3.237 ns in mode W
(skew 0.387), and shift at 3.554 to 3.908 ns (skew 0.354), 8 ps over the 3.90 ns aim. The flow's
final reports give setup +0.048 ns and hold +0.217 ns in mode W on the router's extraction. Its whole
sign-off run passed 29 checks and failed one, electrical: ``fe_rst_n`` met logic with no buffer
between, since its only load became the gate that joins the two resets, and the port eco buffered
only ports whose nearest cell stood over 50 um away. The port eco now also buffers a port that meets
logic with no buffer, inverter or delay cell between; counted as logic, the ports' hold delay cells
had drawn 232 buffers in a first try, which was stopped.

Run 047 is run 046 with that buffer: 35 port buffers in place of 34, the same clock balance (hclk
3.375 to 3.729 ns, ingress 2.851 to 3.239 ns with skew 0.388, shift 3.554 to 3.908 ns). It was built
by ``make final`` in a clean build folder from commit f1a7b2a (``6_final.def`` md5 0dccef30...,
``6_final.v`` 5445f1cc...). A whole ``signoff run signoff/wimble_cli.toml --record``
in that folder ended SIGNOFF PASS with 30 checks passed (frozen, levels, faults and record not
applicable) and wrote the ``wimble_cli`` rows of ``runs/signoff.csv``: power 125.13 mW (122.83 mW on
run 039; the goal is at most 160.5 mW), setup +0.106 ns, hold +0.222 ns, IR drop 0.025%, DRC and LVS
clean, line and branch coverage 98.0% and 95.1%, mutants 27 of 30 and 19 of 20. The project's own
checks on it pass: the clock check, the hand-off check (port slacks within 10.1 ps of flat timing,
insertion within 3 ps; LEF pins and pin order equal to release 1.2's, only the pins' antenna figures
differ), equivalence of the final netlist with the RTL, scan shift on all 16 chains, the netlist
mode switch (shortest phase 8.138 ns), and the floorplan, scan and utilization checks.

Power by group (``make power-breakdown`` on that run, total equal to sign-off's within 0.002%):

.. list-table:: mW
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - Run 039
     - Run 047
     - Change
   * - Clock network
     - 23.86
     - 25.46
     - +1.60
   * - Registers, their clock pins included
     - 29.98
     - 30.21
     - +0.23
   * - Logic, data and hold buffers
     - 24.49
     - 24.96
     - +0.47
   * - SRAM Liberty power and fixed allowance
     - 44.50
     - 44.50
     - 0
   * - Total
     - 122.83
     - 125.13
     - +2.30

The clock network grew with the placement's deeper trees, 19 gate clones and 106 balance delay cells;
the registers and logic with the power path (15,864 registers, 65 more than on run 039) and its adder
and log8.

Cells and area: 74,551 synthesized cells, 73,766 without buffers and ties (75,240 and 74,204 on run
039), utilization 55.3% starting and 59.5% final. The clock eco added 47 delay cells.

Weaknesses seen on the way
--------------------------

- The feed choice rests on placement estimates and on a delay model fitted on two points; the routed
  balance can raise an early pin but not lower a late one.
- The random-start reset run fails at seed 100 on the mended RTL: the random start sets the core
  reset low from time 0 with no falling edge, and since the ingress clock is gated off in reset, the
  writer's reset synchronizer, which the RTL model clears only on a falling edge, is never cleared. In
  silicon the asynchronous clear acts on the level. The seed stays out of the default list.
- The writer's reset register has no reset and its clock stops in reset, so at the first ingress edge
  after a release the writer acts once on its old state before the reset takes hold (the pointer moved
  from 19 to 10 at seed 172); the handshake clears the pointer afterwards, and no run showed a fault.
- The assertion's wait counter stops at 15 cycles, so for a longer wait it reports 15.
