===================================
r05 setup repair at the floorplan
===================================

Two changes to the r04 flow, both read from r04's paths and the scan
engineer's trial runs:

* ``REMOVE_ABC_BUFFERS = 0``, so that the floorplan step resizes and swaps gates
  for setup. Synthesis runs without ABC, so there were no mapping buffers to
  remove in r04 and no setup repair before placement at all.
* The scan chains are stitched on the final global placement
  (``POST_GLOBAL_PLACE_TCL``) instead of the skip-io placement, where the flops
  had not found their places yet. A trial run had shown 0.10 m of scan wire
  against 0.27 m.

``make ci-flow`` ran on 6 threads in 13.2 minutes, and every floorplan check and
the early sign-off passed. Utilization is 56.0% and the placed database holds
54,725 standard cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - r04 setup, slow (ns)
     - r05 setup, slow (ns)
     - r05 hold, fast (ns)
   * - ``clk_f``
     - +0.176
     - +0.217
     - +0.149
   * - ``clk_h``
     - -0.905
     - +0.551
     - +0.125
   * - ``clk_q``
     - +1.432
     - +1.435
     - +0.099
   * - ``pclk``
     - +5.864
     - +6.055
     - +0.129

Slack is with ideal clocks, placement parasitics and the 5% derates of the
functional constraints. Placed timing therefore meets every clock at the slow
corner before the tree, which the first pass needed before clock tree
synthesis. The ``clk_f`` margin is small, and the packer crossing and the
``clk_q`` to ``clk_h`` capture depend on the tree's skew, which r03 showed to be
the real risk.
