===========================================
r32: release 4.1, the 200 MHz grade
===========================================

What was run
============

Commit da4e519 from a clean clone into an empty build folder, with the lock
beside the checkout and an empty ``HOME``, as one command::

    make signoff THREADS=8

It rebuilt release 3.0's final database from commit d75052e's committed
files in the background (``make start``, the frozen check's reference), ran
the whole implementation of the current RTL at ``clk_f`` 5.000 ns and the
ECO of *r31 hold cells* (trial t7), the full sign-off of
``signoff/judith_bsf.toml`` and then the project's own checks. It took
7,008 s (1 h 57 min) on the new build machine, beside trial t7's own checks
and views and, once its ECO had ended, its own 176 MHz timing, and exited
with status 0. Sign-off's ``drc`` took 1,379 s of it.

Its flow up to the routed database is release 4.0's, and its ECO trial t7's.
Its final database is byte-identical to t7's (MD5
``48f6a5df9602f7f6d293c7ee34f6ad94``); the record (``runs/signoff.csv``)
stays t5's, and every figure lies within 2% of it.

Results
=======

- ``start: PASS``: the rebuilt database repeats release 3.0's digest.
- Sign-off::

      SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults

  with ``lock``, ``frozen`` (0 changes of ports, pins, pin order and
  outline against release 3.0's database) and ``record`` (every figure
  within 2% of the record, t5's) among the 31.
- Own checks, every one passed: ``crossing-report`` (slow and fast: 1,725
  pairs, none over the limit; the summaries are ``runs/r32_crossings_slow.txt``
  and ``runs/r32_crossings_fast.txt``), ``floorplan-check``, ``scan-shift``
  (4,734 flops on 8 chains, 848 cycles), ``xcheck``, ``clock-alignment`` and
  ``clock-alignment-routed``, ``gate-edges``, ``reset-ports``,
  ``presetn-netlist`` and ``presetn-window`` (4.706 ns slow and 1.890 ns
  fast against the interface's 4.8 and 1.9 ns, ``apb_pready`` 2.589 ns
  against 2.6).

After the run, on the same database and build folder:

- ``make views`` (7 min 30 s, run beside the release step and
  ``make power-idle``) wrote and read back every view of r32's database:
  ``views: LEF and Liberty read-back passed``, ``views: netlist and Liberty
  read-back passed`` in both modes, ``views: GDS 2259.84 x 1515.78 um, 357
  pins, 244 cells``. Each timing view is written in a session of its own
  mode and corner; the fast corner's functional Liberty gives ``lnk_data[0]``
  a clock-to-output of 1.384 ns at its first table point against the slow
  corner's 3.218 ns.
- ``make lef-compare``: ``lef_abstract: build/views/judith_bsf.lef equals
  tests/cases/release_3_1_lef_abstract.txt: outline and 357 pins``.
- The release step, ``signoff run signoff/judith_bsf.toml --release --out
  build/signoff/release``: ``SIGNOFF PASS judith_bsf: 31 passed; not
  applicable: rebuilt, levels, faults``.
- ``signoff run signoff/judith_bsf.toml --only timing -D clk_f_period=5.682
  --out build/signoff/grade_176``: ``parasitics``, ``electrical``,
  ``corners``, ``slack``, ``constrained``, ``clocks`` and ``exceptions``
  passed, setup +0.801 ns and hold +0.008 ns; ``sdc`` failed only on
  ``target/clk_f`` (5.682 ns against design.json's target of 5.000 ns).
  Release 4.1's database therefore meets the 176 MHz grade's timing.
- ``make power-idle``: 36.299 mW enabled with no stripe open and 6.173 mW
  held in reset (release 4.0: 36.711 and 6.175 mW).
- ``make floorplan-image``: ``runs/images/r32_floorplan.png``.
- ``signoff lock`` in a clone of 4150c0d (release 4.0) beside the lock:
  ``LOCK PASS``.

Before and after
================

Release 3.1 is run r25 (``runs/r25_release_3_1.rst``) at 176 MHz (``clk_f``
5.682 ns), release 4.0 run r29 and release 4.1 run r32 at 200 MHz
(5.000 ns). Slacks are sign-off's; the per-clock rows are the functional
mode's, timed one corner a session with sign-off's extraction
(``scripts/timing_breakdown.tcl``); insertion, skew and the crossing pairs
are the project's crossing report; power is sign-off's on the workload at
the typical corner; idle power is ``make power-idle``; vias are counted on
the final database's signal wires (r29's count repeats on r31's database).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 3.1 (r25)
     - Release 4.0 (r29)
     - Release 4.1 (r32)
   * - ``clk_f`` period (ns)
     - 5.682
     - 5.000
     - 5.000
   * - Setup, func slow / fast (ns)
     - +0.338 / +1.591
     - +0.078 / +1.075
     - +0.119 / +1.093
   * - Setup, shift slow / fast (ns)
     - +9.046 / +10.134
     - +9.169 / +10.211
     - +9.180 / +10.218
   * - Hold, func slow / fast (ns)
     - +0.245 / +0.050
     - +0.242 / +0.070
     - +0.106 / +0.021
   * - Hold, shift slow / fast (ns)
     - +0.207 / +0.084
     - +0.206 / +0.048
     - +0.137 / +0.008
   * - Worst setup at slow, ``clk_f`` / ``clk_h`` / ``clk_q`` / ``pclk`` (ns)
     - +0.425 / +0.338 / +1.246 / +4.448
     - +0.170 / +0.078 / +0.708 / +4.127
     - +0.119 / +0.132 / +0.708 / +5.280
   * - Worst hold at fast, ``clk_f`` / ``clk_h`` / ``clk_q`` / ``pclk`` (ns)
     - +0.070 / +0.050 / +0.116 / +0.064
     - +0.093 / +0.091 / +0.070 / +0.094
     - +0.021 / +0.026 / +0.026 / +0.034
   * - WNS, TNS (every clock, mode and corner)
     - 0, 0
     - 0, 0
     - 0, 0
   * - Insertion at slow, ``clk_f`` / ``clk_h`` / ``clk_q`` (ns)
     - 2.771 / 3.254 / 3.133
     - 2.780 / 3.312 / 3.211
     - 2.820 / 3.174 / 3.269
   * - Insertion at fast (ns)
     - 1.211 / 1.363 / 1.309
     - 1.205 / 1.389 / 1.346
     - 1.222 / 1.341 / 1.360
   * - Skew at slow (ns)
     - 0.439 / 0.527 / 0.338
     - 0.582 / 0.575 / 0.294
     - 0.508 / 0.564 / 0.294
   * - Skew at fast (ns)
     - 0.231 / 0.260 / 0.161
     - 0.314 / 0.355 / 0.171
     - 0.282 / 0.322 / 0.172
   * - Worst crossing pair, slow and fast (ns)
     - +0.516, +0.236 (``clk_q`` to ``clk_h``)
     - -0.534 (``clk_h`` to the ``clk_f`` capture branch), +0.233
       (``clk_q`` to ``clk_h``)
     - -0.399 (``clk_h`` to the ``clk_f`` capture branch), +0.169
       (``clk_h`` to ``clk_q``)
   * - ECO clock trims, ``clk_f`` leaves / ``clk_h`` / ``clk_q`` (ns)
     - (the patch of release 3.0)
     - -0.194 / +0.067 / -0.075
     - -0.111 / none / none
   * - Register clock pins given an edge buffer by the ECO
     - (the patch of release 3.0)
     - 73
     - 21
   * - Synthesized cells, placed standard cells
     - 36,190, 43,745
     - 36,250, 44,207
     - 36,250, 44,207
   * - Hold buffers, tree stage (func slow, func fast, shift slow, shift fast)
     - 45, 476, 89, 340
     - 25, 157, 0, 54
     - 25, 157, 0, 54
   * - Hold buffers, ECO (func, shift), final
     - 10, 326, 1,286
     - 206, 367, 809
     - 33, 125, 394
   * - Spare cells
     - none
     - 492 (41 clusters, 6,769.5 um2)
     - 492 (41 clusters, 6,769.5 um2)
   * - Standard-cell area (um2)
     - 704,717
     - 710,882
     - 702,824
   * - Utilization, placed (scan netlist); final
     - 54.9%; not recorded
     - 55.3%; 57.30%
     - 55.3%; 57.06%
   * - Wire length (um), vias
     - 2,335,656, 286,234
     - 2,339,856, 287,461
     - 2,335,400, 285,556
   * - Power on the workload, typical (mW)
     - 60.52
     - 70.09
     - 69.59 (target at most 77.3)
   * - Idle, enabled with no stripe open; held in reset (mW)
     - 30.76; 5.72 (r24)
     - 36.71; 6.18
     - 36.30; 6.17
   * - Static IR drop, VDD
     - 2.453 mV, 0.204%
     - 2.084 mV, 0.174%, at (2247.56, 906.88) um
     - 2.09 mV, 0.174%, at (2247.56, 906.88) um
   * - Release run time
     - 94 min 56 s (the patch of release 3.0)
     - 120 min (the whole implementation)
     - 117 min (the whole implementation, on the new build machine)

The ECO's hold cells by round and corner are in *r31 hold cells* (t7); the
ECO column counts the functional round's and the last round's functional
cells (32 and 1) as func and the shift round's and the last shift
session's (123 and 2) as shift. Hold slack is smaller than release 4.0's
because the ECO now repairs to 0.02 ns where it repaired to 0.05 and
0.10 ns; every mode and corner passes. The worst VDD drop lies at the
core's east edge at the hold cell ``hold20825``, where release 4.0's was
(``hold20877`` there); no fix was tried, at 0.174% against the 3% limit.
