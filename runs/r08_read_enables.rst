==============================================================
r08 registered read enables, clean rebuild, ECO and sign-off
==============================================================

The second run of the committed flow from synthesis to GDS, and the first
from an empty build folder with the ECO rounds and the clock trims taken
from the routed database. Its RTL is a4d8ab5, the frozen RTL with one change
that r07's sign-off report called for. Runs used 8 threads.

The stages were those of ``make signoff``, run one at a time: ``make
routed-timing`` from an empty build folder, ``make eco`` (its functional and
shift rounds), the setup round by hand with the same script and arguments
before it joined ``make eco``, then ``signoff run`` with ``--record`` and
``make -k own-checks``.

RTL change after freeze
=======================

r07's sign-off missed setup at the slow corner on two half-cycle paths::

   fail setup/func/slow_1p08V_125C: -0.30868 ns (at least 0), u_buffer/slot_row$_DFF_PN0_/Q to u_group3/launch_read_odd$_DFF_NN0_/D; 2 of 9395 endpoints miss, by 0.5822 ns in all

``slot_row`` drove the row counters and the window logic of the stripe
buffer as well as the read enables of all four groups across the die. Its
path to the falling-edge enable of group 3 spent 2.26 ns in three fanout
buffers and 1.51 ns in a ``nand4_1`` driving a long wire, against a budget
of half a ``clk_h`` cycle. a4d8ab5 forms each group's read enables with the
window comparisons a cycle ahead, for a row written at the slot's edge and
not, so that the falling-edge launch sees only ``row_written`` and the row
parity behind registers, and ``slot_row`` no longer leaves the stripe
buffer ahead of the launch. Slot timing and latency are unchanged. The bench
passed all 17 items and coverage was unchanged before the bench additions
of this run's commits.

Synthesis and placement
=======================

Synthesis took 99 s and gave 48,611 cells with the SRAMs (Yosys's count).
The floorplan check on the placed database::

   PASS utilization  55.9% (target 56 +/- 2), cells 721070 um2 (0 flops at scan area), macros 1205201 um2, core 3444337 um2
   PASS aspect       core 2272.32 x 1515.78 um, ratio 1.499 (target 1.5)
   PASS chains       lengths 562 562 562 562 562 562 562 562, 3 lockup latches

With ideal clocks at the slow corner the worst setup slack was +0.36 ns on
``clk_f`` (the packer's CRC terms) and +0.48 ns on ``clk_h``
(``u_buffer/read_window[21]``).

Clock trees
===========

The tree step took 8.3 minutes. After balancing and root padding it reported,
from the placement estimate::

   clock branch  clk_f_leaf       141 sinks, mean latency 2.559 ns (target 2.514), 2.519 to 2.617 ns
   clock branch  clk_f_capture    131 sinks, mean latency 2.910 ns (target 2.900), 2.899 to 2.923 ns
   clock branch  clk_h           2818 sinks, mean latency 3.158 ns (target 3.200), 2.917 to 3.442 ns
   clock branch  clk_q            592 sinks, mean latency 3.226 ns (target 3.200), 3.025 to 3.297 ns
   clock branch  pclk             830 sinks, mean latency 2.824 ns (target 2.700), 2.682 to 2.859 ns
   clock repair: clknet_0_clk_h_region_net17564 drove 32 loads, now 8 buffers
   clock repair: clknet_0_u_packer/clk_f_capture17297 drove 16 loads, now 4 buffers

Timing repair after the tree ended at +0.022 ns setup (flow constraints,
``scan_en`` paths aside) and inserted 115 hold buffers.

Routing
=======

Global routing took 10.5 minutes with no overflow (Metal2 40.1%, Metal3
41.1%, Metal4 10.5%, Metal5 13.7%, 3.561 m), and its repair ended at
+0.004 ns setup on ``u_buffer/read_window[32]``.

Detailed routing took 30.1 minutes, with antenna repair::

   violations by iteration  11,149  2,298  1,898  9  0
   after antenna diodes         46      4      1  0

Sign-off timing of the routed database
======================================

``make routed-timing`` on the routed database::

   fail setup/func/slow_1p08V_125C: -0.94016 ns (at least 0), u_buffer/slot_row$_DFF_PN0_/Q to u_buffer/read_window[33]$_DFF_PN0_/D; 26 of 9428 endpoints miss, by 9.91 ns in all
   fail hold/shift/slow_1p08V_125C: -0.71448 ns (at least 0), u_packer/underrun_count_gray[9]$_DFF_PN0_/Q to u_regs/u_sync_underruns/g_bit[9].u_stage1/D; 146 of 9422 endpoints miss, by 35.57 ns in all
   fail slew/func/typ_1p20V_25C: 150.87 ps (at most 150), u_estimator/stage_error[48]$_DFF_PN0_/CLK; 1 of 4499 pins over
   fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_buffer/place15838/X 416.1 fF (at most 300), place16113/X 416 fF (at most 300)

No half-cycle read-enable path is among the 30 worst setup paths. The worst
is again the full-cycle path from ``slot_row`` through the window limits to
the registered comparisons, as in r07 before its ECO.

The project's clock check on the same database and parasitics, slow corner:

::

   domain  sinks      min      max     skew    mean   target  result
   clk_f     272    2.438    2.673    0.235   2.558    2.700  FAIL insertion
   clk_h    2818    2.596    3.168    0.572   2.873    3.200  FAIL insertion
   clk_q     592    3.046    3.321    0.275   3.209    3.200  PASS

   launch capture  pairs  min diff  max diff     worst  fails
   clk_h  clk_f     131    -0.236    -0.011    -0.236      0
   clk_h  clk_q     398    +0.203    +0.546    +0.546      0
   clk_q  clk_h     867    -0.617    -0.032    -0.617      1

The ``clk_h`` mean came out 0.33 ns short of its target. The tree step had
read 3.158 ns from the placement estimate, and the same estimate on the
routed database reads 3.096 ns; the extracted wires read 0.22 ns less on
average, from 0.08 to 0.38 ns by area of the core. The ``clk_h`` trees run
long wires from the region repeaters, which the estimate gives more delay
than the extraction does. r07 had not shown this (3.206 ns routed). The ECO's
trims had covered only the ``clk_f`` branches, so the first ECO run of r08
was stopped after its trims were printed, and the skew report now trims each
domain root to its target and the capture branch after them (commit of this
run). It also leaves out paths into scan pins: the ``clk_f`` to ``clk_q``
pair at +0.839 ns was a lockup latch feeding the next chain segment, a shift
path that is no crossing.

The second ECO run was stopped in its functional round's antenna repair, once the
clock slew miss above was traced to a register hung 487 um from its driver on
an upper ``clk_q`` tree level; the ECO now buffers such clock pins.

ECO
===

The third ECO run, ``make eco`` as committed in 20547c4 with the
clock-edge buffers, ran both rounds to the end for the first time (48
minutes). The skew report on the routed database asked for the trims, and
the functional round printed::

   eco: clk_f_leaf trimmed by 0.185 ns with sg13g2_dlygate4sd1_1 (asked 0.142)
   eco: clk_f_capture trimmed by 0.066 ns with sg13g2_buf_4 (asked 0.063)
   eco: clk_h trimmed by 0.275 ns with sg13g2_dlygate4sd2_1 (asked 0.327)
   eco: clk_q not trimmed (asked 0.000)
   eco: u_buffer/error_stamp[8]$_DFF_PN0_/CLK behind a clock buffer halfway from clkbuf_4_8_0_clk_h_region_net17560_regs/X
   eco: u_estimator/stage_error[48]$_DFF_PN0_/CLK behind a clock buffer halfway from clkbuf_4_15__f_clk_q17299/X
   eco: 263 new, resized or moved cells, 793 nets routed again

It put 23 buffers beside drivers of nets over the slew or capacitance limit,
repaired setup to +0.058 ns in its own view and inserted 47 hold buffers;
antenna repair took two rounds (8 and then 1 violation). The shift round
started from a worst hold slack of -0.37 ns on 316 endpoints, inserted 14
hold buffers, and routed 374 nets with no antenna violation left.

Sign-off of the two-round database
==================================

``signoff run signoff/judith_bsf.toml -D run=build/flow/results/ihp-sg13g2/judith_bsf/eco -j 8 --record``
on the database of the functional and shift rounds passed every check it
reached but two, and was stopped during DRC once the setup miss was
understood (LVS, clocks, electrical, gatesim, crossings, power and IR drop
had passed)::

   FAIL  antenna      1 of 2 items passed, 288 s
           fail pending/*: nothing fails under the pending row judith_bsf:antenna: remove the row
   PASS  electrical   19 of 19 items passed, 564 s
   FAIL  slack        38 of 40 items passed, 573 s
           fail pending/hold/shift/*: nothing fails under the pending row judith_bsf:slack:hold/shift/*: remove the row
           fail setup/func/slow_1p08V_125C: -0.084361 ns (at least 0), u_buffer/row_lead[2]$_DFF_PN0_/Q to u_buffer/read_window[33]$_DFF_PN0_/D; 1 of 9428 endpoints miss, by 0.08436 ns in all
   PASS  clocks       19 of 19 items passed, 1087 s
   PASS  lvs          10 of 10 items passed, 1121 s

The shift round had closed hold in the shift mode, the antenna rule held,
and the clock-edge buffers had brought every clock pin under 150 ps. The one
setup miss is the full-cycle path from the row counters through the window
limits to group 2's new registered read enable, and it ended in a
``dlygate4sd3_1`` hold buffer (``u_buffer/hold17970``, 0.56 ns at the slow
corner). Timed alone at the fast corner, that endpoint had 0.815 ns of hold
slack in both modes: the buffer was one the flow had added while timing both
corners in one session, where a divided clock takes the slow corner's latency
up to its divider at the fast corner too.

Last ECO round
==============

The setup round (``ECO_MODE=setup``, commit a214752) ran on the shift
round's database with that sign-off run's parasitics of the same database;
``make eco`` now extracts them itself with ``signoff run --only
parasitics,slack`` on the shift round's database, which read the same
-0.084361 ns when tried. The round printed::

   worst slack max -0.08
   eco: hold buffer u_buffer/hold17970 removed, hold slack through it 0.432 ns
   [INFO RSZ-0032] Inserted 4 hold buffers.
   worst slack max 0.22
   eco: 9 new, resized or moved cells, 24 nets routed again

and routed with no antenna violation; the round took 13 minutes.

The first sign-off of the final database (10 minutes in) still read the
pending list of r07, whose three rows no longer failed, and reported them for
removal while every check of the design passed. The list was emptied and the
run started again.

Full sign-off
=============

``signoff run signoff/judith_bsf.toml -D run=build/flow/results/ihp-sg13g2/judith_bsf/eco -j 8 --record``
on the database of all three rounds, with an empty pending list, took 66
minutes, most of it DRC::

   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  placement    3 of 3 items passed, 183 s
   PASS  grid         7 of 7 items passed, 214 s
   PASS  macros       7 of 7 items passed, 262 s
   PASS  bench        17 of 17 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   19 of 19 items passed, 321 s
   PASS  crossings    11 of 11 items passed, 322 s
   PASS  slack        39 of 39 items passed, 322 s
   PASS  corners      12 of 12 items passed, 323 s
   PASS  constrained  19 of 19 items passed, 714 s
   PASS  clocks       19 of 19 items passed, 714 s
   PASS  exceptions   3 of 3 items passed, 714 s
   PASS  sdc          22 of 22 items passed, 714 s
   PASS  coverage     3 of 3 items passed, 724 s
   PASS  routing      6 of 6 items passed, 726 s
   PASS  power        4 of 4 items passed, 785 s
   PASS  gatesim      24 of 24 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 1111 s
   PASS  lvs          10 of 10 items passed, 1239 s
   PASS  drc          3 of 3 items passed, 3986 s
   figures: bench_frame_cycles=257 synth_cells=48603 die_area_um2=3.5269e+06 core_area_um2=3.4443e+06 cell_area_um2=7.8202e+05 wire_length_um=2.6885e+06 power_mw=67.895 period_ns=5.682 setup_slack_ns=0.214 hold_slack_ns=0.042296 timed_endpoints=23277 exceptions=20 excepted_endpoints=6434 max_delays_ns=77.046
   SIGNOFF PASS judith_bsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop was 0.11% on ``VDD`` and 0.14% on ``VSS``. The two surviving mutants
are u_buffer.header_last inverted and the reset of one ``pclk`` synchronizer's
first stage stuck at 1. By the bench's reasoning neither can reach a port: the
inverted register toggles back before the packer reads it three edges later,
and the synchronizer's first stage is cleared through its input before its
second stage leaves reset. Neither is proven.

The project's own checks
========================

``make -k own-checks`` on the same database and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``skew-slow``
     - FAIL: ``clk_h`` skew 0.616 ns (2.928 to 3.544, mean 3.210); ``clk_f``
       0.077 (mean 2.722), ``clk_q`` 0.275 (mean 3.214); crossing pairs worst
       -0.526 (``clk_h`` to the packer capture)
   * - ``skew-fast``
     - PASS: skew 0.045 / 0.321 / 0.153; crossing pairs worst -0.229
   * - ``floorplan-check``
     - PASS (placed database, as in synthesis and placement above)
   * - ``scan-shift``
     - PASS: 4496 flops on 8 chains, 818 cycles
   * - ``xcheck``
     - PASS: 658 ``clk_q`` edges, 1208 link words
   * - ``clock-alignment``
     - PASS: 698 ``clk_h`` and 350 ``clk_q`` edges
   * - ``clock-alignment-routed``
     - PASS at both corners: every divided edge of 254 cycles within 0.731 ns
       (slow) and 0.387 ns (fast) of a ``clk_f`` register edge, no crossing miss

The ``clk_h`` skew misses by 0.016 ns. Its latest pins are group 1's
falling-edge launch registers (3.544 ns) and its earliest the SRAM clock pins
of group 0 (2.928 ns). The routed database read 0.572 ns before the ECO, whose
trims delay all of ``clk_h`` alike, so the rerouting of the ECO's rounds moved
the spread by 0.044 ns. The miss stands in ``signoff/pending`` under
``skew-slow``. ``make own-checks-negative`` on r08's routed database showed
each check failing on its bad input.

Views
=====

``make views THREADS=4`` wrote every hand-off view of the final database in
8.3 minutes.
