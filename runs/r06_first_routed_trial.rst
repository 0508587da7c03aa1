==============================================
r06 clock trees, routing and a first sign-off
==============================================

A trial of the back end on the RTL of the r02 era (``SKEW_DEPTH`` 8, before
scan was stitched), to learn what the tree plan and routing need before the
frozen RTL goes through. Its figures belong to that netlist, not to the present
commit.

Clock trees
===========

The tree plan is a hook ahead of the tree builder. The three root divider flops
and the divided clocks' muxes are moved to the ``clk_f`` mux and hang on its
output net. Four branch roots follow it: the ``clk_f`` leaves, the packer's
capture registers, and one after each divided-clock mux. After the tree a
second hook balances the ``clk_h`` leaves within a 0.45 ns window and pads each
branch root with delay cells until its mean reaches its target.

The first tree read 2.975 ns on ``clk_f`` against 2.7, because 131 of the 271
registers sit on the 3.0 ns capture branch and count in the domain's mean. The
second run aims the leaf branch at 2.51 ns so that the domain's mean is 2.7.
Own check on the routed database with sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_f`` mean / skew
     - ``clk_h`` mean / skew
     - ``clk_q`` mean / skew
     - Worst crossing pair
     - Result
   * - slow, max RC
     - 2.597 / 0.280
     - 3.007 / 0.485
     - 3.311 / 0.205
     - -0.416 (``clk_q`` to ``clk_h``)
     - FAIL, ``clk_h`` insertion 6% short
   * - fast
     - 1.146 / 0.142
     - 1.391 / 0.234
     - 1.414 / 0.115
     - -0.212 (``clk_h`` to ``clk_f``)
     - PASS

Extraction gives less clock delay than the placement estimate that the
padding used (``clk_h`` 3.18 to 3.01 ns), so the ``clk_h`` root needs about
0.2 ns more.

Routing
=======

Global routing took 470 s with no overflow (Metal2 36.8%, Metal3 37.6%, Metal4
8.9%, Metal5 12.3%, 3.216 m of wire). Detailed routing took 32.5 minutes on 8
threads::

   iteration 0 5,506 violations, 1st 2,212, ..., 5th 3, 6th 0

Eight nets broke the antenna rule after routing and were repaired with diodes
and routed again (57, 15, 9, 0 violations).

Sign-off
========

``signoff run`` in full on this database passed lock, design, size, equiv,
placement, antenna, grid, parasitics, corners, routing (no marker, open or
short), coverage, macros, drc (with the extra rules, 65 minutes on this
3.5 mm2 die), lvs, exceptions, constrained and sdc. What failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, func, slow
     - -0.662 ns, 7 endpoints
     - half-cycle path from ``C`` to the groups' falling-edge read address
       registers, +0.080 at global route, the rest from max RC
   * - hold, shift, all corners
     - -1.322 ns slow, 370 endpoints
     - ``pclk`` crossings and the packer capture, which functional repair
       never sees
   * - output hold, shift
     - -0.715 ns
     - APB outputs against ``scan_clk``
   * - slew and capacitance
     - 25 and 16 pins
     - long nets after repair, one SRAM output at 84.5 fF
   * - clock slew, typical
     - 265 ps at one pin
     - a leaf buffer left 580 um from its register
   * - crossings
     - 385 unlisted in func, 2,858 in shift
     - the configuration's ``[[crossing]]`` entries were not written yet
   * - gatesim, power, ir, rtl
     - runs fail
     - the netlist has ``SKEW_DEPTH`` 8, the bench and model 6

The shift-mode hold misses are the reason for the ECO stage (``flow/eco.tcl``):
a hold repair with the shift constraints alone on the routed database, which
places only the new cells and routes their nets incrementally.

The first ECO round added 1,155 hold buffers and 0.11 ns at the ``clk_h``
root. Shift hold went from -1.322 ns to +0.003 ns in every mode, and routing
stayed clean (sign-off of the timing, layout, equivalence and LVS checks, DRC
left out for time). Setup at the slow corner stayed at -0.668 ns, standard-cell
area grew from 747,450 to 766,330 um2, and one new miss appeared: in shift, a
``pclk`` register lies 1.253 ns from the ``scan_clk`` mean (limit 1.2), since
``pclk`` had no insertion target. The flow now pads ``pclk`` to 2.7 ns as well.
The own clock check passes at both corners on the ECO database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_f`` mean / skew
     - ``clk_h`` mean / skew
     - ``clk_q`` mean / skew
     - Worst crossing pair
   * - slow
     - 2.609 / 0.300
     - 3.161 / 0.485
     - 3.314 / 0.205
     - -0.517 (``clk_h`` to ``clk_f``)
   * - fast
     - 1.139 / 0.151
     - 1.413 / 0.216
     - 1.389 / 0.111
     - -0.243 (``clk_h`` to ``clk_f``)

A second round, with functional repair of slew, capacitance and the leaf
buffers left far from their registers, stalled in detailed routing with 130
violations, 126 of them Metal4 shorts. It had moved four buffers that clock the
SRAMs to the mean of the SRAMs' corners, into the keep-outs. The ECO and the
leaf balancing now leave SRAM clock leaves alone and place by pin positions,
which has not been run yet.

.. image:: images/r06_routed.png
   :width: 600

The routed base database: both channels and the east and south regions are
densely routed, and the west column and the north-east corner hold mostly
filler.
