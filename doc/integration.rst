===============================
Judith-BSF integration notes
===============================

Judith-BSF is delivered as a hardened block with its GDS, LEF, Liberty,
netlist, SPEF and SDC. The chip carries 16 copies, one per 32 beamlet columns.
These notes say what the chip must provide around each copy. The ports
themselves are specified in *Judith-BSF interface*.


Clocks
======

``clk_f`` comes from the chip PLL at 176 MHz and must reach the ``clk_f``
port of every formatter and of every neighbour that shares a port with one,
with matched arrival. Inside, the block balances ``clk_f`` to 2.7 ns from its
port and its own ``clk_h`` and ``clk_q`` to 3.2 ns, with at most 0.6 ns of
skew. Its port budgets count from those mean arrivals. A neighbour that
balances its own trees to the same targets therefore sees each port between
the two blocks like a path inside one tree.

``pclk`` is asynchronous to ``clk_f`` and needs no balancing against it.
``scan_clk`` drives every flop in the shift mode.

Neighbours on a divided clock
-----------------------------

The decompressor (bitmap port, ``clk_h``), the stage metrology (stage port,
``clk_q``) and the deflector driver (deflector port, ``clk_q``) run on divided
clocks, and no divided clock leaves the block. Each neighbour derives its own
divided clock from ``clk_f`` and our phase output (``bm_phase``, ``stg_phase``
or ``dfl_phase``) and balances it to the same 3.2 ns insertion target. Its
port timing then counts from the divided clock's mean arrival, as ours does.

Registered on ``clk_f``, each phase output gives exactly the level of our
divided clock, so the neighbour's divided edges fall on the same ``clk_f``
edges as ours. The 3.1 ns output budget is met against a register on the
neighbour's ``clk_f`` tree. A register at the neighbour's clock root, whose
clock arrives about 2 ns before its leaves, has only about 1 ns left for the
wire and its setup time. The neighbour can either place its divider flop so
that this holds, or capture the phase at a ``clk_f`` leaf and derive its root
divider's next state from the captured value, which gives that path most of a
``clk_f`` period.

The phase outputs are low, and the neighbours' divided clocks stop, while the
formatter is in reset and until ``phase_sync`` starts it. A neighbour shared by
several formatters, such as the stage metrology, should take its phase from a
formatter that is never reset alone, or from the chip's own phase reference
described below.


phase_sync
==========

``phase_sync`` starts the dividers, and it is what keeps every formatter's
``clk_q`` on the same ``clk_f`` edges when they share one stage metrology. It
is one net to all 16 formatters, launched by a ``clk_f`` register of the chip
and timed like any ``clk_f`` input (3.1 ns budget). Each formatter starts at
the first ``clk_f`` edge after its own reset release that samples it at 1, and
ignores it afterwards. Two ways of driving it work.

* Hold it low until every formatter's ``rst_n`` has been released for at least
  three ``clk_f`` cycles, raise it on one ``clk_f`` edge and keep it high.
  Every formatter then starts on the same edge. A formatter that is reset
  alone later starts on an arbitrary phase.
* Drive it as a pulse that is high for one ``clk_f`` cycle in every four, from
  a free-running counter of the chip. Every formatter then starts on the same
  phase modulo four whenever it leaves reset, so one formatter can be reset
  alone without losing alignment. The same counter serves as the chip's phase
  reference for shared neighbours. With the pulse high in the cycle that ends
  at edge ``s``, every formatter's ``clk_q`` rises at edges ``s + 2 + 4k``, and
  its ``stg_phase`` is high in the second and third cycles after each pulse.

A chip with a single formatter ties ``phase_sync`` to 1.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both may be asserted
asynchronously and are synchronized inside, each domain releasing on its own
clock. ``clk_f`` must run while ``rst_n`` is released, and ``pclk`` while
``presetn`` is released. The core releases its ``clk_f`` domain two ``clk_f``
edges after ``rst_n`` rises, then waits for ``phase_sync``, and the divided
domains leave reset two of their own edges after the dividers start.

The two resets are independent. A core reset keeps the register file and
always leaves the block stopped, so streaming resumes only when software
commits an enable. An APB reset leaves a running stripe alone. In scan mode
both resets pass straight from their ports.


Port budgets and loads
======================

Each input is driven in sign-off by ``sg13g2_buf_4``, and each output drives
the load below. The external delay is the time the chip and the neighbour may
use, counted from the mean clock arrival, with a minimum of zero.

=================================  ==========  ==========  ===================
Ports                              Clock       Load (fF)   External delay (ns)
=================================  ==========  ==========  ===================
``bm_data``, ``bm_valid`` (in)     ``clk_h``               4.5
``bm_ready``                       ``clk_h``   10          4.5
``bm_phase``                       ``clk_f``   20          3.1
``lnk_data``, ``lnk_valid``,       ``clk_f``   20          3.1
``lnk_sof``
``stg_pos``, ``stg_valid`` (in)    ``clk_q``               11.4
``stg_phase``, ``dfl_phase``       ``clk_f``   20          3.1
``dfl_track``, ``dfl_valid``       ``clk_q``   20          10.2
``phase_sync`` (in)                ``clk_f``               3.1
APB outputs, ``irq``               ``pclk``    10          8.0
APB inputs                         ``pclk``                8.0
=================================  ==========  ==========  ===================

The bitmap port abuts the decompressor on the west edge. The link port faces
the serializer, which is far, on the east edge, and the stage and deflector
ports reach far blocks from the south edge, which is why their budgets
differ.


Outline and pins
================

The block is a 3:2 rectangle, wider than tall, derived from the first
synthesis and frozen with the RTL. Its present size and the pin ranges are
given in *Judith-BSF floorplan*. The bitmap pins are on the west edge, the
link pins on the east, and every other pin on the south edge, with ``clk_f``
in the middle of it. Signals inside the block use Metal2 to Metal5.


Power
=====

The block has two supply nets, ``VDD`` and ``VSS``, with the SRAM array supply
tied to ``VDD`` inside. Its supply pins are the TopMetal1 straps of its grid.
TopMetal2 is left entirely to the chip, whose straps on it connect down to
those pins.

Static IR drop inside the block is at most 3% on each rail, measured from its
TopMetal1 pins. Drops in the block and in the chip grid above it add, so this
3% is the block's share of the chip's budget, and the chip grid must deliver
the supply to the pins within what remains.

The block's figure assumes that the chip's TopMetal2 straps run across the
block at the pitch of its own TopMetal1 straps, 75.6 um, with ``VDD`` and
``VSS`` half a pitch apart, and feed every TopMetal1 strap of the same net
where they cross it. The feed points are generated from those figures, and
the chip's real crossings replace them once its floorplan is known.


Views
=====

``make views`` writes the hand-off views of the signed-off database: the GDS,
an abstract LEF, the netlist with and without supply pins, SPEF at each corner,
and a Liberty timing model and SDC for each mode and corner. Each Liberty model
is written in a timing session of its own, with only that corner loaded, and
from constraints without the input drivers, which the chip provides.

The timing models have limits that the chip must allow for.

* Arcs exist only for clocks declared on ports. ``clk_h`` and ``clk_q`` are
  declared on the block's own clock-mux outputs, so the ports that they time
  (the bitmap, stage and deflector ports, and ``scan_in`` and ``scan_out`` in
  the functional mode) carry no arcs in the functional models. The chip times
  those ports from the netlist and SPEF, flat, or by the port budgets above.
* The models carry no on-chip variation. The chip applies the 5% early and
  late derate of the block's constraints to the block's arcs itself.
* The supply pins appear as plain input pins.
* The LEF abstract carries no antenna values, so the chip's router cannot
  judge the antenna ratio of a net that enters the block.
