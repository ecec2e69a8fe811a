Run 029: the release 1.2 eco
============================

Starting point: run 028 (release 1.1), rebuilt byte for byte by ``make final`` from commit 392eaaf in
a clean build folder, and again from commit 3787881 for the sign-off run below (``6_final.def`` md5 18ab6af1..., ``6_final.v`` edfaecf3...). Run 029 is the
eco layout that ``make eco-layout`` makes from it, with the plan of ``scripts/eco_plan.py``: the
lost-slot count and the ID revision of release 1.2 (the specification's Pattern tracker and Release
1.2 eco sections, the interface description's Report stream). It is not a metal-only change: one
buffer was needed, as below.

.. image:: ../doc/eco_release_1_2.png
   :alt: the eco's region of run 029, 880 to 1500 um by 260 to 700 um, its cells and rerouted nets highlighted

The eco's region (``doc/eco_release_1_2.png``, made by ``make eco-image`` from run 029): group 1_3
at the lower left with the buffer above it and the drop path's inverter below, groups 2_4 and 2_5
at the top; every other net is hidden.

Cells used
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Cell
     - Group
     - Grid point (um)
     - Inputs, existing nets by function
   * - ``spare_1_3_nor2_0``, ``spare_1_3_nand2_0``
     - 1_3
     - 950.0, 389.8
     - ``_007299_`` (complement of close_merged), ``_028840_`` (complement of taken_1)
   * - ``spare_1_3_nand2_1``, ``spare_1_3_inv_0``
     - 1_3
     - 950.0, 389.8
     - ``_029008_`` (close_open and taken_0)
   * - ``spare_1_3_mux2``
     - 1_3
     - 950.0, 389.8
     - the buffered close_open or taken_0, the gates above
   * - ``spare_1_3_inv_1``, ``spare_1_3_nor2_1``
     - 1_3
     - 950.0, 389.8
     - ``_019855_`` (complement of a record offered to a full queue); output to ``rebuffer6749/A``
   * - ``eco_buffer_open_or_taken_0`` (new ``buf_4``)
     - none
     - 990.38, 456.96 (its origin)
     - ``_028869_`` (close_open or taken_0), in place of ``FILLER_164_2131`` and ``FILLER_164_2135``
   * - ``spare_2_4_inv_0``
     - 2_4
     - 1190.0, 629.8
     - ``_021579_`` (complement of word address 0)
   * - ``spare_2_5_nand2_0``, ``spare_2_5_mux2``, ``spare_2_5_tie`` (HI)
     - 2_5
     - 1430.0, 629.8
     - ``_038287_`` (register read data load), ``_055093_`` (old D of ``ahb_hrdata[1]``); output to
       its D pin

Group 1_3 is used whole, so its tie net keeps only its driver. The plan proved ``_007299_``,
``_028840_``, ``_019855_``, ``_038287_`` and ``_021579_`` over all their input patterns (6 to 14
inputs); ``_029008_`` and ``_028869_`` depend on 44 inputs and were matched by simulation only. The
equivalence checks prove the whole change: the patched synthesis against the patched RTL
(EQUIVALENT in 20 s) and the eco layout's netlist against the patched RTL (EQUIVALENT in 22 s).

Nets and layers
---------------

The stage routed 23 nets again, every other net held as a special net meanwhile: the 12 new ones,
the eight existing nets that gained or lost a pin, and the tie nets of the three groups. Sign-off's
frozen check counts 24 nets rerouted. The new wires lie on met1 to met3, with via pads on li1; the
layers changed are li1, mcon, met1, via, met2, via2 and met3, and via3, met4, via4 and met5 are
unchanged (held by the frozen check). met3 is used because ``_007299_`` and ``_021579_`` already ran
on met3, and on met1 and met2 alone the router left one spacing violation at a walled-in pin of the
read data load (trial t5 below). 69 fill shapes within 3 um of the new wires were left out, of
690,150.

Frozen check (the whole sign-off run below): ports, pins, pin order, outline, placement, clock
tree and the four held layers unchanged (10 of 10 items); cells_added 1, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 24. The base layers change only at the buffer and the
two fillers that it replaces, so ``base_layers`` is not kept.

Sign-off
--------

``signoff run signoff/wimble_cli_eco.toml --record -j 9`` on run 029, at commit 3787881 (the layout
rebuilt in a clean build folder: ``make final`` reproduced run 028, ``make eco-layout`` gave the DEF
and netlist above), ended SIGNOFF PASS with 31 checks passed in 34 minutes; levels, faults and
record were not applicable, and the run wrote 14 figures to ``runs/signoff.csv`` under
``wimble_cli_eco``. Excerpt:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Run 029 (release 1.2)
   * - slack, 66 items
     - setup +0.019 ns, hold +0.196 ns
   * - frozen, goals
     - 10 of 10, 9 of 9
   * - equiv (patched synthesis), rtl (patched sources)
     - 6 of 6, 7 of 7
   * - gatesim, bench
     - 24 of 24, 18 of 18 (``symbol_cycles`` 2,694)
   * - coverage, mutants
     - lines 98.1%, branches 95.4%; 29 of 30 and 19 of 20 (survivors 9 and 109, as in release 1.1)
   * - DRC with density, LVS, antenna
     - 3 of 3, 11 of 11, 1 of 1
   * - IR drop, power
     - 0.047% (0.853 mV, VSS), 178.41 mW
   * - size, rebuilt
     - 74,649 synthesized cells; 18 of 18

Run 028's figures in the same terms: setup +0.082 ns, hold +0.196 ns, ``symbol_cycles`` 2,694,
74,599 synthesized cells, IR drop 0.047%, power 178.41 mW (``runs/signoff.csv``).

The project's checks on run 029 (``make eco-checks``, ``make eco-handoff-check`` and ``make
eco-equiv``, in the same build folder): floorplan and spare cells pass with the eleven spares in use;
the clock check gives run 028's figures (hclk 3.248 to 3.646 ns, skew 0.399 ns; shift 3.495 to
3.895 ns, skew 0.399 ns; failures 0); utilization 59.2%; scan chains 16 of 16 (12 x 1,012 to 1,013,
4 x 906) and the scan shift of every chain pass; the netlist mode switch passes at 8.138 ns; the
hand-off check passes (port slacks within 11.4 ps of flat timing, insertion within 2 ps, LEF and pin
order match); the eco netlist and the patched synthesis are EQUIVALENT to the patched RTL.

Worst paths through the new wires
---------------------------------

The setup loss against run 028 is 63 ps, more than 20 ps, and comes from a path that release 1.1
does not have. Sign-off's worst path, the same in modes W and N at the slow corner (+0.0195 ns),
starts at the tracker's ``state[0]``, passes the nine gates of the head's release to the late net
close_open or taken_0 (8.25 ns), then ``eco_buffer_open_or_taken_0`` (0.37 ns), ``spare_1_3_mux2``
(0.60 ns) and ``spare_1_3_nor2_1`` (0.54 ns, 34 fF of wire to ``rebuffer6749``), and ends through
the report unit's drop counter increment at ``u_report.pending_drops[4]``: the lost slot now adds to
the drop count in the cycle that it is lost, behind the whole release chain. Run 028's worst path
(the covariance product, ``high_part[16]``) is unchanged at +0.082 ns and is the run's second worst.
Hold is unchanged at +0.196 ns; no hold path through a new cell is among sign-off's reported paths.

``make eco-paths`` times every output of the eco's cells on the sign-off run's layout and
parasitics (``runs/029_eco_paths.txt``, generated by that target). The timer puts the worst setup
path 19 ps higher than sign-off does (+0.038 ns; the capture clock's mux output is timed
faster by sign-off); the path-class tables of earlier runs found the timer within 18 ps of sign-off. Sign-off's figure
is the one that holds. In mode W, in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Output
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - ``spare_1_3_nor2_0/Y``
     - 0.620
     - 2.698
     - 6.888
     - 0.765
   * - ``spare_1_3_nand2_0/Y``
     - 0.714
     - 2.879
     - 6.959
     - 0.805
   * - ``spare_1_3_nand2_1/Y``, ``spare_1_3_inv_0/Y``
     - 0.106
     - 2.879
     - 6.748
     - 0.805
   * - ``eco_buffer_open_or_taken_0/X``
     - 0.038
     - 2.647
     - 6.741
     - 0.792
   * - ``spare_1_3_mux2/X``
     - 0.038
     - 2.647
     - 6.741
     - 0.765
   * - ``spare_1_3_inv_1/Y``
     - 2.722
     - 2.862
     - 7.569
     - 0.732
   * - ``spare_1_3_nor2_1/Y``
     - 0.038
     - 2.647
     - 6.741
     - 0.732
   * - ``spare_2_4_inv_0/Y``
     - 3.312
     - 3.424
     - 7.837
     - 1.049
   * - ``spare_2_5_nand2_0/Y``
     - 3.114
     - 3.424
     - 7.603
     - 1.049
   * - ``spare_2_5_mux2/X``
     - 1.314
     - 2.104
     - 7.026
     - 0.580

Mode N gives the same figures. In scan shift the worst setup through the new cells is +29.3 ns at
the slow corner and the worst hold +0.580 ns at the fast corner. The worst hold of every group ends
at ``u_report.drop_sticky`` or at ``ahb_hrdata[1]``'s register. The tie cell's outputs are constants.

What failed on the way
----------------------

Each trial below is the eco on run 028's routed database, timed by sign-off's slack check at the slow
corner in mode W (mode N gives the same figures), unless marked as the router's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Trial
     - Arrangement
     - Setup (ns)
     - Other
   * - t1
     - first plan: the late close_open/taken_0 nets on the mux select, the drop combined behind
       them; every net on held layers rerouted freely
     - -0.004 (router's)
     - 36 nets rerouted, 16 of them neighbours moved by the router
   * - t3
     - the other nets made special while routing
     - as t1
     - only the touched nets change
   * - t5
     - routes on met1 and met2 only
     - not timed
     - 1 met1 spacing violation, a pin walled in
   * - t8
     - gain-only nets keep their wires (met1 to met3)
     - -0.004 (router's)
     - routed clean
   * - t9
     - word address decode taken from a net that matched by simulation only (``_021580_``)
     - not timed
     - layout NOT EQUIVALENT at ``ahb_hrdata[1]``; the plan now proves every small net over all inputs
   * - t10
     - late nets on the mux select and a NAND
     - -0.159
     - word decode driver over its load (72.6 fF, slew 1.684 ns)
   * - t11
     - late nets on mux data inputs, select from the early pair; inverter beside the word decode
     - -0.076
     - electrical clean
   * - t12
     - the early pair in group 2_3
     - -0.006 (router's)
     - the long wire made taken_1 later
   * - t13
     - the drop's inverter pair bypassed for the increment logic
     - -0.179
     - a held met4 via removed
   * - t14
     - a strong inverter of close_open or taken_0 from the tracker
     - -0.258 (router's)
     - it stands behind a ``buf_1``, later still
   * - t15
     - t11 with a ``buf_4`` beside both late drivers
     - +0.023
     - two new cells
   * - run 029
     - t11 with a ``buf_4`` beside the driver of close_open or taken_0 only
     - +0.019
     - one new cell

The late nets arrive about 8.5 ns into the period at the slow corner: the head's release (the record
state and the report unit's ready) passes nine gates of the tracker before it reaches them, and
their drivers are a ``nand2_1`` and a ``nor2_1``. Group 1_3, the nearest with seven free gates, lies
about 100 um away, since the tracker row holds no spare group. With that wire on a ``nand2_1``, the
edge into the ``mux2_2``'s data input had a slew of 0.53 ns and the mux took 0.81 ns; no arrangement
of the seven gates kept both late nets off the mux without an eighth gate. The buffer beside the
driver gives the mux a sharp edge, and the path then meets setup.

Release
-------

Release 1.2 is commit 41fdcca (tag ``v1.2``). ``signoff run signoff/wimble_cli_eco.toml --release``
at that commit ended SIGNOFF PASS with 32 checks passed, the record check finding the 16 figures of
the ``wimble_cli_eco`` rows unchanged (43 minutes on eight threads, beside a CI run). A fresh clone
of 41fdcca ran ``.ci/run`` with an empty HOME to the end (exit 0, 44.5 minutes on six threads beside
that sign-off run). A fresh clone of 41fdcca ran ``make signoff`` on eight threads to the end (113
minutes, exit 0): run 028 rebuilt byte for byte (``6_final.def`` 18ab6af1..., ``6_final.v``
edfaecf3...), run 029 as well (9d7a0a20..., 1209dcc4...), ``signoff/wimble_cli.toml`` SIGNOFF PASS
with 31 checks passed and ``signoff/wimble_cli_eco.toml`` SIGNOFF PASS with 32, both records
unchanged, every check of the project's own passed on both layouts, and ``make eco-paths`` gave
``runs/029_eco_paths.txt`` unchanged.
With CI's eco part beside the routed layout's checks (commit 642af32, after the release), a fresh
clone ran ``.ci/run`` alone on the machine with CI=true, an empty HOME and the default eight threads
in 31.5 minutes (exit 0); the same CI of the release commit beside a whole sign-off run had taken
44.5 minutes, and 39 minutes with the change beside ``make signoff``.
