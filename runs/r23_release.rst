=========================================================
r23 release run: release 3.0 from an empty build folder
=========================================================

What was run
============

Commit 1918f74 (release 3.0's design, with r22's fixes and the record
renewed from r22), cloned into a new folder with no build folder, beside the
lock of the workplace, and ``make signoff THREADS=8`` as one command with an
empty ``HOME``. Started 03:19 (UTC); sign-off ended at 04:49 and the own
checks after it. ``make hold-count``, ``make power-groups`` and the idle runs
of ``tests/power/run_idle_power.sh`` ran on its final database afterwards.
``make views`` and the release step were not run, since sign-off failed.

The run repeats r22 up to the ECO's last edit round, where its long-net
buffering, new in 24352fa, added one buffer (``electrical: net19130, 8 loads
behind a buffer``), so its final database differs from r22's by that cell.

Sign-off
========

``SIGNOFF FAIL judith_bsf (not signed off): 29 passed; failed: electrical;
not applicable: frozen, rebuilt, levels, faults``. The tool's lines, notes
left out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 31 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  macros       7 of 7 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 164 s
    FAIL  electrical   17 of 19 items passed, 166 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_group2/u_sram_odd/u_macro/B_DOUT[15] 64.85 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_group2/u_sram_odd/u_macro/B_DOUT[15] 64.85 fF (at most 64)
    PASS  corners      12 of 12 items passed, 166 s
    PASS  slack        39 of 39 items passed, 167 s
    PASS  crossings    11 of 11 items passed, 185 s
    PASS  routing      6 of 6 items passed, 220 s
    PASS  bench        17 of 17 items passed, 341 s
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  power        4 of 4 items passed, 359 s
    PASS  lvs          10 of 10 items passed, 399 s
    PASS  constrained  19 of 19 items passed, 419 s
    PASS  clocks       19 of 19 items passed, 419 s
    PASS  sdc          22 of 22 items passed, 419 s
    PASS  exceptions   3 of 3 items passed, 419 s
    PASS  gatesim      24 of 24 items passed, 422 s
    PASS  ir           2 of 2 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 581 s
    PASS  drc          3 of 3 items passed, 1200 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

r22's fix of the electrical failure did not take. The ECO's own session gives
that net 64.8 fF in ``report_net`` with sign-off's slow extraction, but its
``report_check_types -max_capacitance`` flagged nothing, and the pin limit of
85% that 24352fa set through ``sta::set_pin_capacitance_limit`` did not
change that either; no violator was listed, so no buffer went in. Commit
d75052e reads every SRAM output's load from ``report_net`` and buffers the
net above 85% of 64 fF. On r23's final database it picks that net and eight
more. Run r24 repeats the release run with it.

Every own check passed: the crossing report at both corners
(``runs/r23_crossings_slow.txt``, ``runs/r23_crossings_fast.txt``), the
floorplan check, the scan shift (``SCAN PASS: 4721 flops on 8 chains, 847
cycles``), the four-state simulation and the clock alignment on the RTL and
on the routed netlist at both corners.

Before and after
================

Release 2.0 is r20 (r21 for its power split and idle runs), release 3.0's
candidate is r23. Power is sign-off's, on the workload at the typical
corner, in mW.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r20
     - r23
   * - Power on the workload (target 68.0)
     - 72.40
     - 60.51
   * - Clock tree, muxes and pads
     - 23.73
     - 16.50
   * - Flops' clock pins
     - 13.74
     - 8.94
   * - Registers, the rest
     - 5.56
     - 5.81
   * - Combinational logic
     - 8.01
     - 7.90
   * - Hold buffers
     - 0.30
     - 0.31
   * - SRAMs
     - 21.06
     - 21.06
   * - Top level (clock trees, ports), ``u_clock``
     - 23.05, 0.49
     - 15.59, 0.21
   * - ``u_regs``, ``u_config``
     - 1.84, 2.41
     - 0.65, 0.92
   * - ``u_estimator``, ``u_bitmap``, ``u_buffer``
     - 1.56, 1.73, 1.49
     - 1.64, 1.37, 1.33
   * - ``u_group0`` to ``u_group3``
     - 6.99, 6.96, 7.00, 7.17
     - 7.01, 7.00, 7.01, 7.14
   * - ``u_skew``, ``u_packer``
     - 5.44, 6.27
     - 5.11, 5.54
   * - Idle, enabled with no stripe open
     - 41.03
     - 30.76
   * - Idle, held in reset
     - 10.33
     - 5.72
   * - Flops, clock gates
     - 4,721, 0
     - 4,721, 253
   * - Synthesized cells, final cells
     - 40,130, 47,546
     - 36,220, 43,731
   * - Cell area (um2)
     - 743,866
     - 704,383
   * - Hold buffers, tree stage (func slow, func fast, shift slow, shift fast)
     - 8, 67, 386, 76
     - 45, 476, 89, 340
   * - Hold buffers, ECO (func, shift), final
     - 3, 105, 644
     - 10, 326, 1,286
   * - Setup, hold (ns)
     - +0.144, +0.060
     - +0.342, +0.050
   * - Insertion at slow, ``clk_f`` / ``clk_h`` / ``clk_q`` (ns)
     - 2.723 / 3.185 / 3.214
     - 2.771 / 3.253 / 3.133
   * - Insertion at fast (ns)
     - 1.185 / 1.375 / 1.380
     - 1.211 / 1.363 / 1.310
   * - Skew at slow (ns)
     - 0.367 / 0.385 / 0.184
     - 0.438 / 0.534 / 0.338
   * - Skew at fast (ns)
     - 0.159 / 0.228 / 0.110
     - 0.231 / 0.260 / 0.170
   * - Worst crossing pair, slow and fast (ns)
     - -0.444, -0.201
     - +0.516, +0.236 (``clk_q`` to ``clk_h``)
   * - Utilization, placed (scan netlist)
     - 55.9%
     - 54.9%
   * - Static IR drop
     - 0.128%
     - 0.204%
   * - Wire (um)
     - 2,504,655
     - 2,335,547

The gated flops and the leaf buffers that the gates replaced took 12 mW off
the clock network and the flops' clock pins. The skew within each domain rose
but stays inside 0.6 ns: the gated registers hang on feeds from the tree
roots and are padded below their gates, and the routed trees came out earlier
than the fitted estimate, so the ECO delayed the ``clk_h`` and ``clk_q``
roots (0.086 and 0.274 ns).

What failed or went unchecked
=============================

- Sign-off's electrical check, on one SRAM output, so release 3.0 is not
  signed off by this run.
- ``make views`` and the release step were not run.
- The hold buffers doubled (``runs/r22_release_3_0.rst``, Hold buffers).
