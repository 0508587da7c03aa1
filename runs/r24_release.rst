=========================================================
r24 release run: release 3.0 from an empty build folder
=========================================================

What was run
============

Commit d75052e (release 3.0's design with the ECO's SRAM output check
mended after r23), cloned into a new folder with no build folder, beside the
lock of the workplace, and ``make signoff THREADS=8`` as one command with an
empty ``HOME``. Started 04:40 (UTC); ``make signoff`` exited with status 0 at
06:11. In the same clone, with the same empty ``HOME``: ``make views``,
started once sign-off's extraction was written, and ``signoff run
signoff/judith_bsf.toml --release`` with its own output folder. ``make
hold-count``, ``make power-groups`` and the idle runs of
``tests/power/run_idle_power.sh`` ran on its final database afterwards.

The run repeats r23 up to the ECO's functional round, whose long-net
buffering now reads each SRAM output's load from ``report_net``. Its rounds
put a buffer on 20 SRAM outputs in all (r23: 6), ``u_group2``'s odd
``B_DOUT[15]``, the pin that failed r23, among them.

Sign-off
========

``SIGNOFF PASS judith_bsf: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with ``lock`` and ``record`` included. The tool's lines,
notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  crossings    11 of 11 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 229 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  corners      12 of 12 items passed, 230 s
    PASS  slack        39 of 39 items passed, 230 s
    PASS  routing      6 of 6 items passed, 235 s
    PASS  macros       7 of 7 items passed, 235 s
    PASS  placement    3 of 3 items passed, 237 s
    PASS  power        4 of 4 items passed, 345 s
    PASS  bench        17 of 17 items passed, 347 s
    PASS  constrained  19 of 19 items passed, 368 s
    PASS  clocks       19 of 19 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 368 s
    PASS  sdc          22 of 22 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  gatesim      24 of 24 items passed, 405 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  lvs          10 of 10 items passed, 509 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1370 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s

Every own check passed: the crossing report at both corners
(``runs/r24_crossings_slow.txt``, ``runs/r24_crossings_fast.txt``: 1,725
pairs, none over the limit, 20 gate enables listed apart), the floorplan
check, the scan shift (``SCAN PASS: 4721 flops on 8 chains, 847 cycles``),
the four-state simulation, and the clock alignment on the RTL and on the
routed netlist at both corners.

``make views`` wrote and read back every view (``views: LEF and Liberty
read-back passed``, ``views: GDS 2259.84 x 1515.78 um, 357 pins, 245
cells``). The LEF's outline is release 2.0's. The release step printed ``SIGNOFF PASS
judith_bsf: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Before and after
================

Release 2.0 is r20 (r21 for its power split and idle runs). Power is
sign-off's, on the workload at the typical corner, in mW.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r20
     - r24
   * - Power on the workload (target 68.0)
     - 72.40
     - 60.52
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
     - 7.91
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
     - 7.01, 7.00, 7.02, 7.14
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
     - 36,220, 43,744
   * - Cell area (um2)
     - 743,866
     - 704,708
   * - Hold buffers, tree stage (func slow, func fast, shift slow, shift fast)
     - 8, 67, 386, 76
     - 45, 476, 89, 340
   * - Hold buffers, ECO (func, shift), final
     - 3, 105, 644
     - 10, 326, 1,286
   * - Setup, hold (ns)
     - +0.144, +0.060
     - +0.338, +0.050
   * - Insertion at slow, ``clk_f`` / ``clk_h`` / ``clk_q`` (ns)
     - 2.723 / 3.185 / 3.214
     - 2.771 / 3.254 / 3.133
   * - Insertion at fast (ns)
     - 1.185 / 1.375 / 1.380
     - 1.211 / 1.363 / 1.309
   * - Skew at slow (ns)
     - 0.367 / 0.385 / 0.184
     - 0.438 / 0.527 / 0.338
   * - Skew at fast (ns)
     - 0.159 / 0.228 / 0.110
     - 0.231 / 0.260 / 0.161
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
     - 2,335,622

The gated flops, and the leaf buffers whose place the gates took, account
for 12 mW of the saving: the clock network and the flops' clock pins fell
from 37.47 to 25.44 mW. Skew within each domain rose but stays inside
0.6 ns, since the gated registers hang on feeds from the tree roots and are
padded below their gates.

The tree stage's estimate read the routed trees late, so the ECO delayed the
branch roots instead of trimming them (``clk_h`` by 0.086 ns, ``clk_q`` by
0.274 ns, as in r22).

What failed or went unchecked
=============================

- Nothing in sign-off or the own checks. The release step leaves out the
  kit's extra DRC rules at this size, and the full run passed DRC with them.
- The hold buffers doubled, and the clock estimate's error is moved, not
  removed (``runs/r22_release_3_0.rst``).
