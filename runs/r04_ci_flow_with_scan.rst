==========================
r04 CI flow with scan
==========================

``make ci-flow`` at commit 67568f6, on 6 threads in 16.6 minutes: synthesis,
floorplan with scan replacement, placement with the chains stitched, the
floorplan check and the early sign-off. Every floorplan item passed::

   PASS utilization  55.9% (target 56 +/- 2), cells 721184 um2 (0 flops at scan area), macros 1205201 um2, core 3444337 um2
   PASS chains       lengths 567 567 567 567 566 566 566 566, 3 lockup latches
   PASS  constrained  19 of 19 items passed, 100 s
   PASS  sdc          22 of 22 items passed, 100 s

Worst slack per clock with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``clk_f``
     - +0.176
     - +0.163
   * - ``clk_h``
     - -0.905
     - +0.166
   * - ``clk_q``
     - +1.432
     - +0.110
   * - ``pclk``
     - +5.864
     - +0.168

The ``clk_h`` miss is the half-cycle path from the capture register ``C`` in
``u_buffer`` to a group's falling-edge read address register::

   0.642    0.642 ^ u_buffer/error_row[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.316    0.958 ^ place16807/X (sg13g2_buf_8)
   0.389    1.348 ^ place16806/X (sg13g2_buf_4)
   ...
   0.183    5.875 v u_group3/_4928_/Y (sg13g2_xnor2_1)
  -0.905   slack (VIOLATED)

About 0.7 ns of it is the broadcast of the error to the four groups and the
rest is the 10-bit address add. Since synthesis runs without ABC, the floorplan
step had removed (nonexistent) mapping buffers instead of repairing setup. The
next run keeps ``REMOVE_ABC_BUFFERS = 0``, so the floorplan step resizes and
swaps gates for setup before placement.

Scan replacement cost 11% of standard-cell area (the scan twin of every flop)
and three lockup latches. Against r02 the ``clk_f`` slack fell from +0.80 to
+0.18 ns, mostly from the scan flop's longer setup, and the ``clk_q`` worst path
is now a scan path through a lockup latch that sign-off's case analysis removes.
