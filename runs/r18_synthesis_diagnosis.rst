=====================================
r18: synthesis diagnosis (cell count)
=====================================

Five syntheses of the release 1.4 RTL (``SKEW_DEPTH`` 6), side by side, to
find where the 49,879 synthesized cells come from before any setting changes.
Each was the flow's synthesis step alone, run as ``scripts/synth_diagnosis.sh``
defines its variant, then ``scripts/cells_by_unit.tcl`` and
``scripts/synth_timing.tcl`` (slow corner, ideal clocks, no wires, scan
enable held low, reset recovery left out) on its database. Two more variants
(E and E2) are given only in the last section.

Variants
========

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Settings
     - Synthesis time
   * - A
     - ``flow/config.mk`` as it is: ``-noabc -booth``, the flow's area
       script, one ``-D 5682`` for every module
     - 118 s
   * - B
     - A, mapped unit by unit through ``flow/synth.tcl`` with each unit's
       budget as ``-D`` (estimator 22,046 ps, ``clk_h`` units 11,023,
       groups 5,341, configuration port 10,682, register file 11,364,
       packer and clock unit 5,511)
     - 128 s
   * - C
     - B with Yosys's generic ABC pass back (``SYNTH_ARGS = -booth``)
     - 3,868 s
   * - D
     - B with the flow's speed script (``ABC_AREA = 0``)
     - 274 s
   * - E3
     - B with each unit mapped by ``flow/abc_target.script`` at 75% of its
       budget: ``map``, ``upsize`` and ``dnsize`` given the target
     - 124 s

Cells, area and flops by unit
=============================

Standard cells of the synthesized netlist; flops counts flip-flops and
latches.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Unit
     - A (= B)
     - C
     - D
     - E3
     - Flops A / C
   * - ``u_estimator``
     - 16,689 / 176,095
     - 12,865 / 138,014
     - 18,575 / 195,023
     - 16,689 / 175,530
     - 273 / 273
   * - ``u_skew``
     - 5,433 / 86,736
     - 5,321 / 86,293
     - 3,047 / 78,333
     - 4,518 / 74,383
     - 870 / 870
   * - ``u_buffer``
     - 4,910 / 58,393
     - 4,324 / 52,140
     - 5,934 / 70,774
     - 4,910 / 58,393
     - 330 / 330
   * - ``u_regs``
     - 3,692 / 72,264
     - 3,277 / 63,773
     - 2,941 / 69,169
     - 3,495 / 69,114
     - 920 / 856
   * - ``u_config``
     - 3,582 / 71,745
     - 3,582 / 71,745
     - 1,876 / 62,635
     - 2,166 / 60,363
     - 884 / 884
   * - ``u_packer``
     - 3,227 / 53,586
     - 2,874 / 50,458
     - 2,771 / 52,369
     - 2,885 / 50,662
     - 530 / 530
   * - ``u_group0`` to ``u_group3``, each
     - 2,690 / 31,077
     - 2,068 / 26,566
     - 2,840 / 35,707
     - 2,690 / 31,077
     - 179 / 179
   * - ``u_bitmap``
     - 1,500 / 25,725
     - 1,387 / 24,710
     - 1,332 / 25,360
     - 1,406 / 24,872
     - 307 / 307
   * - Clock unit, tie and top-level cells
     - 86 / 1,555
     - 87 / 1,562
     - 79 / 1,517
     - 82 / 1,502
     - 19 / 19
   * - Total (cells / um\ :sup:`2`)
     - 49,879 / 670,406
     - 41,989 / 594,962
     - 47,915 / 698,009
     - 46,911 / 639,128
     - 4,849 / 4,785

Worst setup slack at synthesis (ns)
===================================

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Unit
     - A (= B)
     - C
     - D
     - E3
   * - ``u_estimator``
     - 8.37
     - 7.68
     - 7.88
     - 8.45
   * - ``u_group*``
     - 2.83
     - 2.43
     - 2.45
     - 2.83
   * - ``u_packer``
     - 2.44
     - 2.14
     - 2.56
     - 2.25
   * - ``u_bitmap``
     - 4.35
     - 2.87
     - 3.75
     - 2.87
   * - ``u_buffer``
     - 4.81
     - 4.67
     - 3.53
     - 4.81
   * - ``u_skew``
     - 9.45
     - 9.46
     - 9.48
     - 9.13

No endpoint fails in any variant. The clock unit (2.17 ns) and the top level
(1.83 ns) are the same in all five.

What it shows
=============

- The delay target is not a cause. The flow's area and speed scripts never
  read ABC's ``-D``: B, with every unit given its own budget, gave the same
  cells and area in every unit as A, and the same slack. The estimator's
  160 ``buf_16`` and 250 ``buf_8`` are there with or without a target.
- Sizing against a target is not the cause either. E3 gives ``upsize`` and
  ``dnsize`` the target explicitly: the estimator, the buffer and the groups
  come out as in A (the estimator's worst path, 13.45 ns, is already inside
  its target, so the sizing steps leave it). E3's savings lie in the
  multiplexer-heavy units, ``u_config`` and ``u_skew``, where ``map`` with a
  target picks smaller gates.
- The generic ABC pass is the largest single cause: without it the estimator
  keeps 3,824 more cells (1,302 ``nand2_2`` in A against 440 in C, 160
  ``buf_16`` against 58), each group 622, and the block 7,890 (16%) and
  75,444 um\ :sup:`2` (11%). It costs about an hour of synthesis (3,868 s
  against 118 s): not hours, as the flow's settings said.
- The generic pass also merges 64 registers of ``u_regs`` (920 flops against
  856). Whether they are equal only in states reachable from reset is not
  checked yet; such a merge is to be handled at its cause in the RTL with a
  proof before C's setting is taken.
- The speed script (D) maps the multiplexers of ``u_config`` and ``u_skew``
  into half the cells, but the arithmetic units grow, and in total it gives
  4% more area and less slack in the estimator, the groups, the bitmap input
  and the buffer. This supports the flow's use of the area script for the
  block as a whole, not for every unit.
- Even the smallest netlist here (C, 41,989 cells) lies far above the 31,000
  that the requirements plan, before placement, the tree, scan and repair add
  about 14% (r17: 49,879 synthesized, 56,643 final).

Not run or not judged
=====================

- Variants E and E2 (the generic pass with the targeted script at 75% and
  100% of the budgets) finished after the tables were written. E2 gave
  40,072 cells and 572,782 um\ :sup:`2` (u_estimator 12,865, u_skew 4,856,
  u_config 2,160), with the bitmap input's worst slack down to 0.51 ns at
  synthesis and no failing endpoint; E's figures are not read yet.
- No variant was placed: the slack above has no wires and ideal clocks.
- No variant other than A was checked by ``equiv``, the bench or the mutants.
