==========================
r01 first synthesis
==========================

The first synthesis of the full RTL used the stock ORFS script with ABC mapping
for delay at the ``clk_f`` period. ABC alone took 509 seconds, and the whole
step about nine and a half minutes. Yosys reported::

   Chip area for module '\bsf_estimator$judith_bsf.u_estimator': 170811.358200
   Chip area for top module '\judith_bsf': 1869474.560000
     of which used for sequential elements: 239996.131200 (12.84%)

Without the eight SRAMs (1,205,201 um2) that is about 0.66 mm2 of standard
cells and 51,500 cells, where the plan assumed 0.4 mm2 and 31,000. The
estimator with its three multipliers is a quarter of it.

Two things followed. Synthesis now runs with ``SYNTH_ARGS = -noabc -booth``,
which takes about a minute and makes the estimator 13% smaller
(183,000 to 159,000 um2 at the same RTL). The core outline was derived again
from this netlist for 56% utilization (*Judith-BSF floorplan*), which moved it
from the plan's 2,070 x 1,380 um to 2,272.32 x 1,515.78 um.
