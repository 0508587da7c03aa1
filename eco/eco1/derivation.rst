===================================
Functional ECO 1: how it is derived
===================================

The change
==========

The corrected RTL (``bsf_apb_regs``) changes one signal::

    assign commit_start = complete && commit_write && reset_n;

where ``reset_n`` is the ``pclk`` synchronizer's output of ``presetn``
(``pclk_reset_n`` at the top). *Judith-BSF design review*, finding CG-5, gives
the fault and *Judith-BSF interface*, section APB port in reset, the rule.

Which nets carry the changed signal
===================================

In release 3.0's netlist the signal keeps its RTL name: ``u_regs/commit_start``
is one net, with one driver and five loads:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Cell
     - Pin
     - Role
   * - ``u_regs/_1565_`` (sg13g2_and4_1)
     - X, driver
     - ``apb_pwdata[0]`` (net4486), ``complete``, ``apb_pwrite`` (net4518)
       and the ``COMMIT`` address decode (``u_regs/_0475_``): the RTL's
       ``complete && commit_write``
   * - ``u_regs/place13810``, ``place13812``, ``place13816`` (sg13g2_buf_1)
     - A
     - Buffers to the snapshot's clock gates
   * - ``u_regs/g_snapshot_h_gate[5].u_gate/u_cell`` (sg13g2_slgcp_1)
     - GATE
     - One snapshot gate
   * - ``u_regs/_1641_`` (sg13g2_nor2_1)
     - B
     - The request's and reload's next state

No other net carries the commit start: the snapshot gates' enables and the
request's next state are all behind this net, and nothing else reads the
AND4's inputs in a way that the change touches (``complete`` also drives
``apb_pready``'s next state, whose function does not change). So the patch
cuts the AND4's output from the net and puts the new term between them:

* the AND4's X moves to a new net, ``u_regs/eco1_commit_start_unreset``;
* a new sg13g2_and2_1, ``u_regs/eco1_commit_start_reset``, takes that net on
  A and a copy of ``reset_n`` on B, and drives ``u_regs/commit_start`` on X.

Every load of ``commit_start`` then sees ``complete && commit_write &&
reset_n``, as the corrected RTL has it, and every other net keeps its
function. The patch copies no cone of the register file and resynthesizes
nothing.

The copy of reset_n
-------------------

``pclk_reset_n`` is the output of the synchronizer's scan bypass multiplexer
(``u_clock/u_reset_p/u_bypass``) and reaches the register file through a tree
of sg13g2_buf_1 cells, so every net of that tree carries ``reset_n`` itself.
The plan takes the net of that tree nearest the new cell that has at most
seven loads, so that its driver stays within Liberty's fanout limit of 8 with
the new load.

The site
--------

The new cell goes on a run of whole fillers in one row whose widths add up to
its own (five sites), so that only those fillers come out and no filler goes
in. Of such runs within twelve rows of the median of the pins that the new
cell joins (the AND4's output and ``commit_start``'s loads), the plan takes
the nearest under which no signal wire has a Metal1 or Via1 shape and at most
one Metal2 shape crosses.

``eco/eco1/derive.py`` makes ``eco/eco1/plan.tcl`` from the start database,
and ``make eco1-plan`` derives it again from the rebuilt start and compares
it with the committed plan.

The steps
=========

``make eco1`` applies the plan to a copy of the start database
(``eco/eco1/apply.tcl``, one session, a database after each step, then
``eco/eco1/timing.tcl``):

1. The new cell on its site and joined to its nets, every start cell locked.
2. The plan's fillers under it removed, and no other; the placement is
   checked legal.
3. Incremental global route; wires are destroyed only on
   ``u_regs/commit_start`` (new driver) and the reset copy (new load); the
   new net has none.
4. Detailed route, antenna check and repair, fill. The router takes every net
   with a non-default rule whose wires lie closer to their neighbours than the
   rule as a violation and routes it again, which moved 52 clock nets of the
   start and two of their neighbours in a first trial on release 3.0's
   database. Those wires meet the technology's rules, so the rules come off
   the 86 nets that carry one for the detailed route. The router still writes
   every net's wire back, and without their rule those nets' segments came
   out as TAPER segments in a second trial, the same shapes, which the frozen
   check counts as 89 nets rerouted. So each such net's wire is kept as the
   start has it in a wire of the block that belongs to no net, and after the
   route it takes the router's place and the rule goes back on the net. The
   patch's own three nets are routed at the technology's spacing: with the
   clock rule on them, a third trial moved one more net (``u_regs/_0475_``).
5. Setup and hold on the paths through the AND4's output, the new cell and
   every load of the reset copy, in each mode at each corner alone, against
   sign-off's extraction of step 4. With no miss the step changes nothing; a
   miss stops it. It also reports, at both corners, how far ahead of a
   ``pclk`` edge ``presetn`` must fall for the edge to see it at the commit's
   loads, timing ``presetn`` as a ``pclk`` input with the clear arcs on, and
   how soon after its fall the port's outputs are cleared.

Spare cells
===========

Release 3.0 has no spare cells, so this ECO adds a cell and changes the base
layers: it is not a metal-only ECO. A metal-only ECO of this kind needs, within
reach of the commit start's driver, one spare two-input AND (or a NAND2 and
an inverter, or an AOI/OAI that can be tied to an AND) with its inputs tied,
placed after global placement and kept from optimization. This release adds
none.
