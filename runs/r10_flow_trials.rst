=======================================
r10 flow trials: ties, hold and slews
=======================================

Two trial runs on an empty build folder of the flow with the changes below,
judged at the tree and after routing, before the release run. Trial 1 ran the
frozen RTL of r08 to the routed database. Trial 2 ran the same flow on the RTL
with the review changes of r09 (the commit and counter changes still in
progress when it was synthesized) to the routed database and through the ECO.
Neither is a sign-off run; the figures after routing are sign-off's
extraction and timing (``signoff run --only parasitics,slack,clocks,electrical``
on the flow's database).

Tie cells
=========

The flow's tie repair gave every tied pin a tie cell of its own::

    [INFO RSZ-0042] Inserted 1528 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 2946 tie sg13g2_tiehi instances.

Tie cells are now shared after global placement among the pins of a 20 um
bin, at most eight to a cell. Trial 1::

    [INFO FLW-9301] tie cells shared: 4469 before, 1655 after (bins of 20 um, fanout at most 8)

Trial 1 binned each pin by its cell's middle, which put all the BIST pins of
an SRAM into one bin, eight to a tie cell along the macro's edge. After
routing one BIST pin broke the slew limit at the typical and fast corners::

    slew/func/typ_1p20V_25C  1 pins over; worst u_group3/u_sram_odd/u_macro/B_BIST_BM[2] 0.5582 ns (at most 0.476)

Pins are now binned by their own place, and SRAM pins share at most four to
a tie cell. On the placement of the RTL with the review changes::

    [INFO FLW-9301] tie cells shared: 4469 before, 2149 after (bins of 20 um, fanout at most 8, 4 on SRAM pins)

Utilization of that placement is 56.4% (floorplan check, target 56 +/- 2%).

Hold repair one corner at a time
=================================

With both corners in one session a divided clock takes the slow corner's
latency up to its divider at the fast corner too. On trial 1's tree database
before any hold repair, counted with ``find_timing_paths``:

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints under 0.03 ns of hold slack at the fast corner
   * - Both corners loaded
     - 347
   * - Fast corner alone
     - 203

The tree stage now repairs setup only, and hold is repaired on the tree
database in one session per corner and mode (``flow/hold_repair.tcl``).
Trial 1, functional constraints, the slow corner's session and then the
fast corner's::

    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO RSZ-0032] Inserted 168 hold buffers.

Global routing's two-corner repair gets a hold margin of -10 ns, under which
it repairs nothing::

    repair_timing -setup_margin 0 -hold_margin -10 -repair_tns 100 -verbose
    [INFO RSZ-0033] No hold violations found.

The ECO rounds keep both corners loaded for their setup repair. Each
functional round first lists the hold slack of every endpoint at the fast
corner alone on its input (``flow/hold_endpoints.tcl``) and leaves out of its
hold repair the fast-corner misses that the list shows 0.1 ns above the
margin. Trial 2's functional round::

    eco: 554 fast-corner hold misses left out as met at the fast corner alone, 279 repaired

The first form of this step set the exceptions while it walked the search's
path ends, which frees them, and the round stopped with a segmentation fault
(``Signal 11 received``). The names and slacks are now taken first.

Routed timing of trial 2
========================

Before the ECO, sign-off's timing of trial 2's routed database::

    setup/func/slow_1p08V_125C -2.0568 ns (at least 0), u_buffer/rows_written[0]$_DFF_PN0_/Q to u_group0/launch_write_odd$_DFF_NN0_/D; 20 of 9944 endpoints miss, by 13.78 ns in all
    hold/shift/slow_1p08V_125C -0.37003 ns (at least 0), u_packer/frame_total_gray[4]$_DFF_PN0_/Q to u_regs/u_sync_frames/g_bit[4].u_stage1/D; 100 of 9938 endpoints miss, by 14 ns in all
    slew/func/slow_1p08V_125C 17 pins over; worst u_buffer/_7044_/A 2.663 ns (at most 2.507), u_buffer/_6914_/A 2.643 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C 26 pins over; worst u_buffer/place16606/X 396.7 fF (at most 300), place16608/X 380.5 fF (at most 300)

Every one of the 20 setup misses passed an edge of 1.4 to 2.7 ns. The worst
path leaves ``rows_written[0]`` through three single-strength buffers, each
driving 0.18 to 0.32 pF with an edge of 1.1 to 2.0 ns. The flow repaired
transitions against the Liberty limit of 2.5 ns at the slow corner less its
20% margin, so these edges stood. Of all driver pins, 545 had an edge over
0.8 ns and 310 over 1.0 ns. The flow's sessions now hold data transitions to
1.0 ns (``FLOW_MAX_SLEW``), less the same margin; sign-off and the ECO keep
the Liberty limit.

The shift-mode hold misses are paths from one clock tree to another, such
as a synchronizer's first stage, which only the shift mode times. They are
now repaired after the tree in the shift constraints, one corner a session.

Clock skew
==========

The leaf balancing window went from 0.45 to 0.25 ns and the least pad from
0.15 to 0.10 ns. At the tree, trial 2's clk_h spread was 3.124 to 3.403 ns
by the placement estimate. After routing, sign-off's extraction at the slow
corner::

    clk_h    2840    3.032    3.556    0.524   3.162    3.200  PASS
      clk_h earliest 3.032 u_skew/g_column[4].history[23]$_DFFE_PP_
      clk_h latest   3.556 u_group3/launch_write_address[4]$_DFF_N_

r08's routed database read 0.572 ns with the old window.
