Runs 055 to 059: the estimator and array at the full ingress rate
=================================================================

Starting point: run 052 (layout of commit 4154cbd, RTL of commit 4517707). The estimator took a
group every three cycles and held every group while a SERVING write loaded its signature cache, and
its removal queue of two entries could be full at a push at ``PAIRS`` = 1. The directed runs of
``make short-groups-full`` (commit 76d9da1) show each fault on the RTL of commit 4517707:

.. list-table:: make short-groups-full on the RTL before and after
   :header-rows: 1
   :widths: 46 27 27

   * - Settings
     - RTL of 4517707
     - RTL of 2d5abfb
   * - one-beat unaligned symbols back to back, 30, 60 and 120, modes W and N, ``PAIRS`` = 6 and 1
     - 5 of 12 fail: 13 and 40 beats lost in mode W at ``PAIRS`` = 6, 3 and 19 in mode N, 10 at ``PAIRS`` = 1
     - pass, no beat lost
   * - aligned one-beat bursts of 80, 200 and 479 symbols at ``PAIRS`` = 1, each after a transfer
     - 2 of 2 fail: "removal queue full at a push" twice, records skip positions
     - pass; 105 and 110 beats lost and counted, records in order
   * - SERVING written 1 to 4 times under two-beat symbols, unaligned and aligned
     - 7 of 10 fail: 1 to 8 beats lost
     - pass, no beat lost
   * - aligned one-beat symbols back to back in mode N (``PAIRS`` = 6 with and without SSB learning, 1)
     - 3 of 3 fail: 42 and 45 beats lost, interference writes missing at ``PAIRS`` = 1
     - pass, no beat lost
   * - a cached signature dropped when its index forms again (``cache_drop``)
     - not run
     - pass

The mends
---------

* An unaligned group needs no removal. While another group closes behind it and no group of passes
  is in the pipeline, the estimator takes and releases it in one cycle.
* The estimator reads four words of the hold bank a cycle (eight multipliers), so an aligned group
  takes two cycles at every ``PAIRS``. Aligned one-beat groups in mode N (one every 2.17 cycles) are
  taken as they come. In mode W they close every 1.63 cycles and need 1.23 map writes a cycle against
  the port's one, so they still lose beats, counted.
* A SERVING write holds no group. The new signature is read into the write buffer and copied to the
  cache between groups.
* A group of passes reserves its removal entry when it starts, so that a push always finds room.
* The array's first stage forms the products and the sums of their terms together, so a beat reaches
  the accumulating bank two edges after it is taken. The 1,536 product registers go, and the array's
  admission rule needs no case for unaligned runs.

The first layout (run 055) carried, in place of the last two changes, a fourth pipeline stage, a
queue of four entries and an admission rule of its own for unaligned runs. The rule's path from the
report unit's ready to the reader's gate enable closed the eco at +0.005 ns, and the starting
utilization came out at 57.2% (run 056, the same RTL with a fifth queue entry).

Layout runs
-----------

.. list-table:: make clock-check (OpenROAD's slow-corner extraction) and make check-utilization
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change
     - hclk (ns)
     - clk_w (ns)
     - Shift (ns)
     - Start
   * - 055
     - RTL of 8785713 (four stages, fast admission, four queue entries), run 052's flow
     - 3.777 in the eco
     - not measured
     - 4.162 in the eco
     - not measured
   * - 056
     - 055 with a fifth queue entry (uncommitted RTL, built by the utilization check)
     - not measured
     - not measured
     - not measured
     - 57.2%
   * - 057
     - RTL of 2d5abfb
     - 3.434-3.822
     - 3.143-3.421
     - 4.116-4.559
     - 56.5%
   * - 058
     - 057 with a tap for each cluster of the ungated ingress registers
     - stopped
     - stopped
     - stopped
     - 56.5%
   * - 059
     - 057 with the routed shift balance's target kept through its rounds
     - 3.431-3.816
     - 3.143-3.421
     - 3.702-4.292
     - 56.5%

Run 057 meets the starting utilization (977,634 um² of cells, 56.5%) and the scan chain balance
(4 ingress chains of 906 registers and 12 hclk chains of 889 or 890, 1.4% over the even split), and
hclk ends at 3.822 ns. Shift insertion came out at 4.559 ns. The routed shift balance took each
round's latest root as its target: round 0 aimed the hclk root at the ingress root's 4.228 ns, and
its delay cell ahead of the hclk scan mux took 0.46 ns against a guess under 0.24 ns; round 1 then
aimed the ingress root at hclk's 4.451 ns, and the roots ended at 4.59 ns on the eco's extraction.

The ingress root is the latest in shift because it is the latest in every mode: 3.421 ns in mode W
against 3.212 ns on run 052, behind 1.33 ns of ``scan_clk`` trunk west in shift. The array's smaller
placement lets the FIFO's sixteen entries spread over 407 um in x (10 to 90% of the registers)
against 222 um on run 052, and the entry gates' trees grow with them. Run 058 gave each cluster of
the ungated ingress registers a tap of its own; the four taps on the root's output nand brought the
entry gates 0.6 ns later on placement estimates (3.60 to 3.87 ns), so it was stopped after the tree
stage. Run 059 keeps the first round's target, less a reserve of 0.10 ns: only the raw roots take
delay, hclk and the ingress root keep their arrivals, and shift ends at 4.292 ns with a skew of
0.589 ns. The miss stays listed in ``signoff/pending``.

Run 059 (commit a13b753)
------------------------

A whole ``signoff run signoff/wimble_cli.toml --record -j 8`` on run 059, at commit ea59566 (55
minutes, DRC the longest):

.. code-block:: text

   PASS  slack        66 of 66 items passed, 1426 s
   PASS  power        5 of 5 items passed, 1119 s
   PASS  ir           2 of 2 items passed, 1945 s
   PASS  lvs          11 of 11 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 2212 s
   PASS  drc          3 of 3 items passed, 3282 s
   figures: ... power_mw=114.55 period_ns=10 setup_slack_ns=0.029683 hold_slack_ns=0.20599 ...
   SIGNOFF PASS wimble_cli: 30 passed; not applicable: frozen, levels, faults, record

The power breakdown of that run (``make power-breakdown``) equals sign-off's total; the registers fall
from 30.58 to 22.21 mW and the clock network from 26.73 to 23.64 mW against run 052.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 052
     - Run 059
   * - Synthesized cells, registers
     - 93,726, 17,233
     - 95,423, 14,316
   * - Starting and final utilization
     - 57.6%, 62.4%
     - 56.5%, 61.7%
   * - Longest scan chain over the even split
     - 12.2%
     - 1.4%
   * - hclk, clk_w, shift insertion (ns)
     - 3.975, 3.212, 4.129
     - 3.816, 3.421, 4.292
   * - Shift skew (ns)
     - 0.462
     - 0.589
   * - Power (mW), setup and hold (ns), sign-off
     - 126.78, +0.042, +0.193
     - 114.55, +0.030, +0.206
   * - Hand-off models against flat timing
     - within 7.2 ps
     - up to 28.3 ps at ss on ``ahb_hrdata`` (limit 20 ps)

The hand-off check (``make handoff-check``) fails on run 059: the models' port slacks at the slow
corner lie up to 28.3 ps below flat timing on the AHB read data outputs (11.3 ps at the fast corner),
against 20 ps, while insertion matches within 3 ps. The cause was not found.
