Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time by reading the plan against the requirements. The clock structure of release 1.1
got the same review, and so did the estimator's new rate (last two tables). Each row gives a failing case that
was worked through the plan, its severity, the fix now in the specification, and the test or run
that covers it. A cover marked "planned" does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The SSB spans 20 RB, so 2 or 3 of the 23 groups. Learning in every group of an SSB symbol
       takes an uplink interferer in another group for the serving cell and removes it from every
       later symbol.
     - serious
     - Learning runs only in the groups that the SSB covers (first RB register), with one
       signature for each SSB index. The serving signature is removed from every group.
     - bench run ``test=interferer``
   * - DR-2
     - The glitch-free mux's own flops are clocked about 2.5 ns before the ingress flops, and SRAM
       clock pins on tap nets bypass the local trees by about 1.0 ns.
     - serious
     - Delay cells bring the raw-root flops to the ingress root's insertion. Every SRAM clock pin
       is a leaf of a local tree. All roots are balanced in shift.
     - insertion and skew script (``make clock-check``): skew within 0.6 ns in every mode on the
       routed layout of run 024 (0.29 ns hclk, 0.31 ns ingress root, 0.40 ns in shift)
   * - DR-3
     - A symbol start needs 5 to 8 cycles from the pins to the FIFO read, so "the next symbol at the
       ingress" is ambiguous in hclk and a transfer can label the symbol already under way.
     - serious
     - A transfer applies to the first symbol start read from the FIFO after its acceptance. The
       interface gives the least and greatest pin-to-read latency.
     - bench run ``test=ssb_sweep``
   * - DR-4
     - With the FIFO's sides on separate resets, one reset alone replays stale entries or lets the
       writer overwrite unread ones, and a release order fills the FIFO while the reader is held.
     - serious
     - The FIFO is one reset island. Either reset empties it, and the writer accepts beats only
       once it has seen the reader out of reset.
     - bench runs ``test=reset_alone`` and ``test=reset_min``
   * - DR-5
     - A second mode write soon after the first enables both gates of the glitch-free mux and
       gives a 1.7 ns low pulse.
     - serious
     - A new mode is taken only after the previous switch has completed. A write during a switch
       stays pending and status shows it.
     - mode-switch simulation
   * - DR-6
     - Mux2 and OR cells delay falling edges more than rising ones at ss, so a delay-annotated
       simulation shows a 7.0 to 7.7 ns low phase on the muxed ``clk_w`` with no switch at all.
     - minor
     - The OR and scan muxes are built from matched inverting stages. The 8.1 ns rule is checked
       without delay annotation, since it concerns the switching. No pulse-width constraint is
       added (half of ``clk_w`` leaves 38 ps over 8.1 ns). The cells' own pulse-width limits are
       signed off.
     - mode-switch simulation, clock phase report (planned)
   * - DR-7
     - A master starts a transfer right after the AHB reset while the logic behind a two-stage
       reset pipeline is still in reset, and the transfer is lost.
     - serious
     - ``ahb_hresetn`` resets the slave's own flops directly. The slave holds ``ahb_hreadyout``
       low in a data phase until the logic behind it is out of reset.
     - bench run ``test=reset_alone``
   * - DR-8
     - The flow repaired only the functional modes. In shift, ``scan_in`` and paths between roots
       miss hold by up to 3 ns.
     - serious
     - The flow times and repairs every mode from the sign-off SDC files, with a shift-mode hold
       repair after the tree.
     - sign-off slack in ``scan_shift``, with the eco stage's repair on extracted wires (run 016)
   * - DR-9
     - With ``scan_clk`` at a channel end its trunk to the centre is 1,914 um and shift insertion
       reaches 4.13 ns with the derate.
     - serious
     - ``scan_clk`` stands on the east edge level with the centre. Its 1,620 um trunk gives about
       3.9 ns with the derate. As built, the trunk to the centre and the trunk west to the ingress
       root start from buffers of their own at the pin, and the root muxes drive their trunks
       without a buffer behind them.
     - insertion script in shift: 3.97 ns on run 024 (4.67 ns on run 016, with one trunk chain for
       both branches and a buffer behind each root mux)
   * - DR-10
     - The macros' typical view limits address and mask transitions to 0.04 ns, which no
       sky130hd cell meets at ss.
     - serious
     - A ``buf_12`` beside each such pin, the SDC's own limit that it meets, a run-time copy of the
       view without the 0.04 ns limit for the flow, and the pins listed with the reason.
     - sign-off electrical check (planned)
   * - DR-11
     - Two map columns and their gap need 1,426.2 um, and the planned start left 1,426.0 um, so
       the east column stood outside the core.
     - minor
     - The map block starts at x 1,650 um.
     - floorplan check in CI
   * - DR-12
     - At one beat per cycle the short last group of a W symbol closes 54 cycles after the one
       before it, not 72.
     - minor
     - The estimator finishes a group within 54 cycles.
     - bench run ``test=stress``
   * - DR-13
     - A 12-beat backlog clears in 31 cycles, not 25, and ingress inputs need 2.2 ns of hold delay.
     - minor
     - Figures corrected.
     - placed and routed hold at ss on the ingress ports (planned)
   * - DR-14
     - The ACS recursion has about 0.26 ns of margin at ss, and the metrics macro's read port
       faced away from the tracker.
     - minor
     - The metrics macro is mirrored so that its read port faces the tracker. Its write port takes
       a pipeline register.
     - placed timing on the ACS path, first run record
   * - DR-15
     - Physically exclusive clock groups in a merged SDC would cut the crossings between the raw
       roots.
     - minor
     - The flow reads the sign-off SDC files of every mode, with no clock groups.
     - ``signoff run --early`` in CI (passes on the placed design)
   * - DR-16
     - The report stream had no policy for a DMA that holds ``rpt_ready`` low.
     - minor
     - A record that finds the queue full is dropped and counted, and the next record sent carries
       the count.
     - bench run ``test=report_drops``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With a 20 ms SSB period only one half frame in four carries SSBs, but the same symbols were
       marked in every half frame, so the estimator learned other traffic, or the interferer.
     - serious
     - SSB period, half-frame offset and mask registers. A symbol is an SSB symbol only in the half
       frames that the period and offset select.
     - bench run ``test=interferer``
   * - SR-2
     - No port tells the front end when the block switches, so the window could close on a beat
       launched by the old clock and sampled by the new one.
     - serious
     - The host moves the front end and then writes CONFIRM. The window closes at the first symbol
       start written on the new clock after the confirm has reached the writer.
     - mode-switch simulation, bench run ``test=mode_n``
   * - SR-3
     - An asynchronous clear of one FIFO side changes pointers and valid in mid-cycle for logic
       that stays out of reset.
     - serious
     - The side that stays out of reset is stopped synchronously in its own clock before any
       pointer it reads changes. No pointer is cleared asynchronously while the other side can read
       it.
     - bench run ``test=reset_min``
   * - SR-4
     - After an ingress gap the open group was completed with beats of a later symbol, and the
       symbol count ran behind with no indication.
     - serious
     - After any gap the open group is discarded and intake resumes at a symbol start. Alignment is
       invalid, and map writes, learning and tracking stop until a new SSB transfer.
     - bench run ``test=reset_alone``
   * - SR-5
     - An SSB transfer held through a long AHB reset was accepted after it and labelled a later
       symbol.
     - serious
     - A transfer whose ``ssb_valid`` was already high when the reset ended is accepted and
       discarded, and counted.
     - bench run ``test=reset_alone``
   * - SR-6
     - In shift the raw-root flops, behind delay cells sized for the functional root, reach about
       4.6 ns with the derate, and shift skew is about 1.1 ns.
     - serious
     - The raw-root registers are clocked by a copy of the raw scan mux, with the delay ahead of
       its functional input, so the glitch-free gates stay on the original mux; in shift the raw
       roots are balanced at the copy's scan input.
     - insertion and skew script in shift: shift skew 0.40 ns on run 024

Turning hold bank
-----------------

The change that makes the estimator turn the hold bank (run 025) was reviewed against the requirements
and the plan alone. An SSB group, a group without SSB, a group waiting on a full bank, the last group of
an occurrence with its division after the release, an hclk reset in mid-pass, scan shift and capture,
``PAIRS`` = 1 and the latency rule were worked through it, and each held. The faults found were in the
plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - The plan's bank of 16 values turned two places at a time reads as a ring of eight words.
       With ``PAIRS`` = 1 the signature pass would then leave the bank three words on, and the sum
       pass would add the zero values of the pairs left out.
     - moderate
     - The ring holds only the 4 + 2 ``PAIRS`` values that are built: value v takes value
       (v + 2) mod (4 + 2 ``PAIRS``), as the RTL does.
     - RTL assertions on the bank's position at each group and release, in every bench run, and
       ``ssb_sweep``, ``interferer`` and ``workload`` at ``PAIRS`` = 1 (``make pairs``)
   * - TR-2
     - The plan said every value is read from the first word, but T adds values 0 to 3 one edge
       after ``grp_valid``.
     - minor
     - T is taken from the first two words before the first turn, about six edges after
       ``grp_valid``.
     - every bench run checks the power bytes
   * - TR-3
     - The clock-tree text still counted eleven hclk clock gates and 26 trunk chains.
     - minor
     - The counts are taken from the run that built the tree (run 025: 13 taps, 26 gates).
     - clock tree log of run 025
   * - TR-4
     - The change to the frozen RTL was not recorded with its reason, and the floorplan text still
       named the operand selection as the hot spot.
     - minor
     - The RTL freeze section records the change and its reason, the floorplan text says that the
       bank turns now, and a whole sign-off run was made on run 025.
     - run 025 record

Clock structure of release 1.1
------------------------------

The revised clock tree section (Clock tree as built) was reviewed by one reviewer who had only the
requirements and that section, and who worked insertion at the slow corner in each mode, skew, hold at
the fast corner, the glitch-free mux and the raw roots, scan shift and the balance procedure through it
with the kit's Liberty data. The reviewer found no fault in the raw roots' delay, the interlock of the
glitch-free gates, the scan muxes under ``test_mode``, the cloned gates and the doubled mux output in
shift, hold between the two mux outputs and between a cloned gate and its original, or the chain
counts. The section was revised after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The section said the ingress path keeps its high and low phases to 8.1 ns. With delays at the
       slow corner a single ``clkdlybuf4s50_1`` shortens the high phase by 69 to 82 ps, and
       ``clk_w``'s half period leaves 38 ps over 8.1 ns, so the phases at the registers fall below
       8.1 ns.
     - serious
     - The sentence is withdrawn. The requirements' 8.1 ns rule applies to the mode-switch
       simulation of the muxed clock, which is judged without delays; the phases with delays are
       reported by the clock check at both corners (7.74 ns high and 7.98 ns low on ``clk_w`` at ss, run 028).
     - ``make mode-switch`` and ``make mode-switch-netlist`` (shortest pulse 8.138 ns, run 028); ``make
       clock-check-signoff``, run 028
   * - CR-2
     - Shift on the hclk root exceeds the functional figure by the east trunk's extra delay (about
       0.12 ns), and no step of the balance can take it out, so an hclk root at the 3.90 ns aim in
       mode W gives 3.98 to 4.08 ns in shift.
     - serious
     - The aim is judged in shift, on the as-built layout: hclk 3.646 ns, shift 3.895 ns on sign-off's
       parasitics. The centre ``scan_clk`` trunk's buffer stays a ``clkbuf_16``, which loads the
       shared pin less.
     - ``make clock-check-signoff``, run 028
   * - CR-3
     - The routed trim acts only on chains behind delay cells, so the latest chain without one sets
       the insertion and is never made faster. Routing lengthened chains by 0.09 ns at the median.
     - serious
     - No fix. The latest chain without a delay cell (3.480 ns on run 028) is the floor, and two
       chains behind delay cells ended 0.16 ns above it; the insertion is measured on the routed
       layout and meets the aim. Listed as a weakness.
     - ``make clock-check-signoff``, run 028
   * - CR-4
     - A trim step can overshoot (``clkdlybuf4s50_1`` to ``clkdlybuf4s25_1`` takes 0.32 ns), and gaps of
       about 0.075 to 0.27 ns on a lightly loaded head fall between the fastest delay cell and the
       weaker head, so windows can open up again.
     - moderate
     - The balance after the trim measures again and adds back; the windows are measured on the
       final layout. Finer steps were not added. Listed as a weakness.
     - ``make clock-check-signoff``, run 028 (skew 0.399 ns)
   * - CR-5
     - Each delay cell put in front of a head takes load off the mux output, so the balance moves
       every chain of that output while it runs; convergence is not shown.
     - moderate
     - Each round is timed again before the next, and the rounds stop when none adds a cell (ten
       at most). The logs of run 028 show the rounds converging.
     - balance rounds (FLW-0984) in the tree and eco logs of run 028
   * - CR-6
     - Aligning centres at the tree stage can lift a wide window's latest sink past the latest sink
       of all chains.
     - moderate
     - No change at the tree stage: bounding it there raised shift to 4.30 ns (run 027). The routed
       balance never lifts a chain past the latest sink.
     - runs 027 and 028
   * - CR-7
     - The mux output figures (0.36, 0.48 and 0.60 ns) are not the Liberty figures for 39, 48 and 79
       ``clkbuf_16`` inputs at the slow corner (0.55, 0.67 and 1.07 ns).
     - moderate
     - The figures are measured on the layout, where most heads stand behind delay cells with a
       smaller input. The section now names the parasitics and the stage of each.
     - clock breakdown of runs 027 and 028
   * - CR-8
     - The ingress root's window is not balanced again on the routed wires, and the section gave no
       routed figure for it.
     - moderate
     - The ingress windows are measured on the final layout in both functional modes and in shift.
     - ``make clock-check-signoff``, run 028 (``clk_w`` 2.757 to 3.052 ns, skew 0.295)
   * - CR-9
     - The centre ``scan_clk`` trunk is routed on met4 alone, against met4's vertical direction.
     - minor
     - No change. Its wire is measured: 0.083 ns on run 028.
     - clock breakdown, run 028
   * - CR-10
     - The wider trunk wires were judged on the router's extraction against run 027's sign-off
       parasitics, two different extractors.
     - minor
     - The section says so; the trial was not repeated on sign-off's extraction. Listed as a
       weakness.
     - run record 028
   * - CR-11
     - Two sentences contradicted the design: each output driving every chain, and the heads always
       ``clkbuf_16``.
     - minor
     - Reworded.
     - this section
   * - CR-12
     - The section did not say how capture is clocked.
     - minor
     - It now does: ``test_mode`` stays 1 in capture. Capture is neither timed nor simulated, a
       listed weakness.
     - none
   * - CR-13
     - The section opened with history and kept its results in prose.
     - minor
     - The design comes first, the results are a table and the history follows them.
     - this section

Release 1.2 function and eco
----------------------------

The release 1.2 change was reviewed by one reviewer who had only the requirements and the sections
that define it (the interface description's Registers, Report stream and Requests that meet, and the
specification's Pattern tracker, Spare cells and Release 1.2 eco), before its sign-off run. The
reviewer worked both queues full in one cycle, a loss at counter saturation, a loss in the cycle a
record leaves the port register, a loss during and after a core reset, the ID read, the timing of
the new wires and scan shift over the touched cells. Found sound: one count for both queues full
with one or two slots closing, saturation with STATUS[8] set, the count carried when a record enters
the port register in the same cycle, the ID value and its single changed bit, at most two closings
a cycle, and the shift argument for mux-scan registers. The sections were revised after the review.
The covers that name the eco's targets or its sign-off configuration are those of release 1.2's
commit (41fdcca); the eco's files left the repository when the change was applied to the sources.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The queue was not defined far enough to predict a loss: when the head is released, whether two
       closings enter in one cycle, and which slot is lost with one place free.
     - serious
     - The Pattern tracker section now says that the first place holds the slot being stepped until
       its SLOT record is issued, that the open slot takes a place before a new symbol-13 slot, and
       when a cycle loses a slot.
     - ``slot_loss`` run (one and two slots lost in a cycle), the reference model's queue
   * - RR-2
     - close_open, close_merged, taken_0 and taken_1 were used in the eco section and defined nowhere.
     - moderate
     - Defined in the Pattern tracker section, with the loss rule of three or more of the four.
     - this section
   * - RR-3
     - The spare-gate table could not be built from the gates listed, since two of its inputs come
       from existing nets that it did not name.
     - moderate
     - The table says which inputs are existing nets and their polarity; the run record names them.
     - run record 029, equivalence of the eco netlist
   * - RR-4
     - REPORT_DROPS and the drop field count cycles with a loss but were described as counting
       records; how many records can be dropped a cycle was not stated; "since the previous record
       sent" contradicted "the next record that enters the port register".
     - moderate
     - Reworded: cycles with a loss, a lower bound; one record offered a cycle, so at most one dropped;
       "entered the port register"; the field does not show where the gap lies.
     - ``slot_loss`` run (REPORT_DROPS 20 where counting twice gives 22)
   * - RR-5
     - "Its SLOT record will never be sent" was inexact: a lost slot removes a step, and the later
       records are named by arithmetic.
     - moderate
     - Reworded in the Report stream section.
     - ``slot_loss`` run (every SLOT record against the model)
   * - RR-6
     - A full queue while a record leaves the port, and a slot lost while the queue is empty, had no
       stated outcome.
     - moderate
     - The queue counts as full in a cycle in which it holds 8; a new row holds the count in the
       pending field until the next record.
     - ``report_drops`` rounds within ``slot_loss``
   * - RR-7
     - A read of REPORT_DROPS or STATUS in the cycle of a loss had no row in Requests that meet.
     - moderate
     - Row added: the read data is taken at the end of the wait state, and a loss in that cycle shows
       in the next read.
     - not tested by a run of its own; listed as a weakness
   * - RR-8
     - A loss in the data phase of a STATUS[8] clear is erased before software can see the bit.
     - minor
     - Behaviour kept (it is release 1.0's for a record dropped at the queue) and stated, with
       REPORT_DROPS keeping the loss.
     - ``slot_loss`` run (losses 1 cycle before to 2 cycles after the data phase)
   * - RR-9
     - Reset values and domains of the counts, steps during the bank clear after reset, and losses
       under ``fe_rst_n`` alone were not stated.
     - moderate
     - REPORT_DROPS gives its reset value; the Pattern tracker section says that steps wait and slots
       queue during the clear and that no slot closes after ``fe_rst_n`` alone until alignment
       returns.
     - ``reset_alone`` and ``reset_min`` runs of the patched testbench; losses during the clear are
       not simulated (a weakness)
   * - RR-10
     - Step 1 read the bank of its parity, which was not the bank cleared (existing text).
     - moderate
     - The parity counts from 0 for step 1, as the RTL has it; text only.
     - ``tracker`` run
   * - RR-11
     - No slack for the new paths in any mode or corner, the loads added to late tracker nets, the
       claim that a spare lies within a short wire of any point, and whether the port timing changed.
     - moderate
     - The Spare cells section gives the distance from the tracker; the eco section says the ports
       are those of release 1.1 and the views are rebuilt; the slacks by mode and corner, on the
       eco's parasitics, are in the run record.
     - sign-off run of the eco configuration; ``make eco-handoff-check``
   * - RR-12
     - Antenna risk on the new long nets, with no diode allowed.
     - moderate
     - The router's antenna repair runs on the routed nets (metal jumpers only); the result is in the
       run record.
     - sign-off antenna check of the eco configuration
   * - RR-13
     - The scan argument depended on an unstated scan style, and the shift simulation was not said
       to be repeated.
     - minor
     - The eco section names the ``sdfrtp`` mux-scan registers and ``make eco-checks``.
     - ``make eco-checks`` (scan trace and 16 chains shifted on the eco netlist)
   * - RR-14
     - Software cannot tell release 1.0 from 1.1.
     - minor
     - Stated: they are the same to software.
     - ``registers`` and ``slot_loss`` runs (ID)
   * - RR-15
     - The saturation row did not say which count or whether the other still counts.
     - minor
     - Reworded.
     - not tested with lost slots; listed as a weakness
   * - RR-16
     - The drop net's polarity, the grid's first index and a misleading parenthesis on two lost slots.
     - minor
     - Reworded.
     - this section

Release 1.3 clock gating
------------------------

The clock gating of release 1.3 (the specification's Power section, with its SRAM clocks and
Register gates) was reviewed before the RTL was changed, by one reviewer who had only the
requirements and the new and changed sections of the specification. The reviewer worked through the
first access after an idle stretch, a mode switch, each reset alone and together in the middle of
an access, AHB accesses to gated state, and scan shift and capture. The first text gated each SRAM
port on its select alone, tied port 1 of the map banks off, and gave the map's request registers one
gate. The sections and the RTL were revised after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PG-1
     - After its last access a port gated on its select alone waits with that access registered and
       its clock low for the whole idle stretch, and so does a port whose access a reset cut short.
       The macro's word line and sense or write enables are levels taken from those.
     - serious
     - Each port's gate is also enabled by a park register that holds the select of the cycle
       before and is set in reset, so the port registers its deselect at the next edge, in reset and
       after power-up as well.
     - the wrapper assertion in every testbench run and netlist simulation
   * - PG-2
     - Port 1 of the map banks, with its clock tied, would keep its power-up select for ever; the
       first text also called the tie of its select low.
     - serious
     - Its select is tied high, and its clock pin takes port 0's gated clock, so it registers a
       deselect at every edge of port 0.
     - the RTL; equivalence of the final netlist with the RTL
   * - PG-3
     - The gate enables were named as strobes, not as the nets on the ``csb`` pins, and the ports of
       the 1 KB SRAMs were not said to be write-only or read-only.
     - moderate
     - Each gate is enabled by the same net that drives its port's ``csb`` (and the park register);
       the table names them, and ports 0 of the 1 KB SRAMs only write.
     - the wrapper RTL; the testbench runs
   * - PG-4
     - The gate puts each SRAM clock pin its delay later than its leaf, which the half-cycle read
       path, insertion and skew must absorb, and the text gave no figure.
     - serious
     - Stated in the SRAM clocks section; the arrivals at the SRAM pins and the read paths' slack are
       measured on the new layout.
     - sign-off slack in every mode and corner; the clock check; the run record
   * - PG-5
     - The later SRAM clock adds to the hold needed at the macro inputs.
     - moderate
     - Hold repair pads those paths; the hold buffers' count and power are in the run record.
     - sign-off slack (hold at ff and ss); ``make power-breakdown``
   * - PG-6
     - One gate for the map's 360 request registers would drive a tree across all eight banks, the
       structure that set the balance of every hclk branch on run 025.
     - moderate
     - That gate was dropped; the request registers stay on hclk (see Register gates).
     - the clock check
   * - PG-7
     - The text did not say which gate enables come from registers and which from logic.
     - moderate
     - The SRAM enables are registers; the record store's push is logic. Sign-off times every gate
       enable with the clock-gating checks on.
     - sign-off slack (gating checks)
   * - PG-8
     - A reset asserted asynchronously can move an enable inside the gate latch's window and give a
       runt pulse at a gated pin.
     - moderate
     - Not mended: the hazard is that of every gate of release 1.2 whose enable comes from a register
       with an asynchronous reset. The SRAM contents survive each reset as before.
     - ``make resets`` on the RTL (no delays); listed as a weakness
   * - PG-9
     - A record store gated on the offered record rather than the accepted push could overwrite the
       oldest unread entry of a full store.
     - minor
     - The gate is enabled by the accepted push, the net that advances the write pointer.
     - ``report_drops`` case and ``slot_loss`` run (full queue)
   * - PG-10
     - In shift every SRAM port in use reads and writes at random, which the text did not state.
     - minor
     - Stated, as in release 1.2; the map's contents after a shift are undefined.
     - the specification
   * - PG-11
     - Text errors: a deselected edge does not do nothing, the tie of port 1, the shares, the 54.8%
       as a measured figure, the number of pins.
     - minor
     - Corrected.
     - this section
   * - PG-12
     - The power claim had no figure after the change and was not marked as resting on the Liberty.
     - minor
     - The saving is marked as resting on the SRAM Liberty; the figure of the new layout is in its
       run record.
     - ``make power-breakdown`` on the new run
   * - PG-13
     - In a netlist simulation without delays the gated SRAM clock comes after the registers that
       launch the macro's inputs.
     - minor
     - Not mended: the netlist runs have no delays.
     - sign-off's gatesim on the final netlist; listed as a weakness

Estimator rate
--------------

The revised sections (the estimator taking a group every three cycles, the signature cache, the sums in
registers, the dividers and write buffer, the removal queue, the array's ``beat_ready_next`` rule with the
estimator's release promise, and the reader's read under it) were reviewed against the requirements by a
reviewer who had only those and the plan, with a cycle model of the plan's text. The later revision (four
words a pass, unaligned groups taken in one cycle, SERVING without a hold, reserved removal entries and the
array's shorter pipeline) has had no such review; the fixes below say where it changed them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - One-beat symbols at the ``clk_w`` rate: with the hold bank empty in the next cycle and two closes
       in flight, a promise read as "no wait holds" lets a third beat in, which overwrites a group
       waiting in the accumulating bank.
     - serious
     - The plan now states that the array counts the promise only when the hold bank holds a group in
       the next cycle, which is then in its passes or starts them in that cycle; the RTL forms it so.
     - ``make short-groups`` (bursts of three one-beat symbols, no group lost, map and records against
       the model); an assertion in the array on a beat that meets a waiting group
   * - ER-2
     - A SERVING write seen in the cycle after a promise makes the promised group wait for the cache.
     - serious
     - The estimator takes SERVING one cycle after the register, so the promise for the next cycle
       knows the index. Since the later revision no group waits for a SERVING write: the new
       signature is staged in the write buffer and copied to the cache between groups (stated).
     - ``make short-groups`` setting ``f_g1_l03`` and ``make short-groups-full`` (SERVING written 1 to
       4 times under traffic)
   * - ER-3
     - A SERVING write during the serving index's division: the cache could take part of the old
       index's load and part of the new quotients.
     - serious
     - A load now goes to the write buffer, and the cache takes it whole between groups. A division's
       result goes to the cache only for the index written or the one in force, and a cached copy of
       any other index that forms again is dropped (stated; the RTL does so).
     - ``make short-groups`` and ``make short-groups-full`` (map bytes against the model around SERVING
       writes, setting ``cache_drop``), ``make short-groups-full-mutants``
   * - ER-4
     - A SERVING write just after the serving index's formation adds a load to its wait: a stall of
       about 20 cycles, beyond the FIFO's depth with groups of under three beats back to back.
     - minor
     - Mended in the later revision: a SERVING write holds no group, so a formation's wait (at most
       12 cycles, derived in Ingress FIFO depth) is the reader's longest stall.
     - ``make short-groups-full`` (SERVING written 1 to 4 times, 20 to 100 cycles apart, during
       two-beat symbols, aligned and not, with no beat lost)
   * - ER-5
     - The last pass's third position at ``PAIRS`` = 6 presents word 0 again, which would count the
       powers twice.
     - minor
     - Stated: a position past the last word is multiplied by zero and adds to no sum.
     - ``make short-groups`` and ``make pairs`` (map bytes against the model at ``PAIRS`` = 1 to 6)
   * - ER-6
     - The power path reads the accumulating bank, but the text had the closing beat write the hold
       bank only.
     - minor
     - Stated: the closing sum goes to both banks.
     - ``make group-latency``, ``make short-groups``
   * - ER-7
     - Back-to-back symbols: one context register would give a symbol's last group the next symbol's
       map base.
     - minor
     - Stated: the context moves with the start beat through the stages.
     - ``make short-groups`` (map words of back-to-back symbols)
   * - ER-8
     - A zero trace had no timing for the flag and the next group.
     - minor
     - Stated: the flag clears at L + 1 and the next group starts at L + 2.
     - the model's signature checks; not simulated at the block
   * - ER-9
     - An AHB read between a group's power write and its interference write sees a half-new word.
     - minor
     - Stated in the interface's Requests that meet, with the gap.
     - not simulated
   * - ER-10
     - The Size section still gave two multipliers.
     - minor
     - Corrected from the synthesis of the reworked RTL.
     - the specification's Size section
