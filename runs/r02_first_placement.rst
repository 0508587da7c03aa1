=====================
r02 first placement
=====================

Synthesis, floorplan and placement of the RTL at ``SKEW_DEPTH`` 8 in the new
outline, on 8 threads, in 12 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Buffers, ties, flops
     - Cell area (um2)
   * - Synthesis
     - 51,584
     - 3,074, 31, 4,887
     - 671,326
   * - Floorplan
     - 52,821
     - 0, 4,732, 4,790
     - 647,066
   * - Placement
     - 56,842
     - 4,021, 4,732, 4,790
     - 679,226

Utilization was 55.8% at the floorplan and 56.7% after placement, with flops
counted at their scan twin's area. Worst setup slack with ideal clocks was
+0.80 ns on ``clk_f`` (the CRC), -0.31 ns on ``clk_h``, +3.95 ns on ``clk_q``
and +5.61 ns on ``pclk``. The ``clk_h`` path is the half-cycle launch of
``u_group0`` read address from ``u_buffer``, where an ``o21ai_1`` drives a long
wire with a 1.48 ns slew. Sizing after the tree is expected to cover it, so the
RTL was left alone.

The placer's own congestion estimate flagged a quarter of its tiles, while
global routing of the same placement overflowed nowhere (Metal2 36%, Metal3
37%, Metal4 9%, Metal5 11% used). Routability-driven placement was therefore
switched off, which saves two minutes in CI.

Region densities (DR-9), standard-cell area over unblocked area: channel A
36.3%, channel B 45.5%, east column 35.3%, west column 20.8%, south band
39.8%. Groups 1 and 3 put about 2,200 and 2,800 cells into the east column,
where their lane outputs go.

The 56,842 placed cells are far from the 31,000 of the plan. ``SKEW_DEPTH`` was
therefore set to 6, the end of its range nearest that figure, which removes
about 260 flops and their taps. The rest of the gap is the estimator's
arithmetic (about 19,000 cells) and 4,732 tie cells (one per tied pin, most of
them the reset pins of flops without reset and the SRAMs' unused BIST pins).
