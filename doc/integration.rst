===============================
Judith-BSF integration notes
===============================

Judith-BSF is delivered as a hardened block with its GDS, LEF, Liberty,
netlist, SPEF and SDC. The chip carries 16 copies, one per 32 beamlet columns.
These notes say what the chip must provide around each copy and how to time
it. The ports themselves are specified in *Judith-BSF interface*, and the
clocks and resets inside in *Judith-BSF clocking and resets*.

Figures for release 4.3 come from its release run r39 where they say so (section
Release 4.3 at the boundary), for release 4.2 from its release run r36 (section
Release 4.2 at the boundary), for release 4.1 from its release run r32
(section Release 4.1 at the boundary), for release 4.0 from its release run
r29 (section Release 4.0 at the boundary), and for release 3.1 from its release
run r25 (section Release 3.1 at the boundary); the rest come from release 2.0's run r19 (the flow of commit 87c917a,
the record of eaf1c7c), which its release run r20 repeats from an empty
build folder; release 1.4's were those of run r17 (commit 23c9ce8).
They were taken from its final database and from its sign-off results; the
views are those that ``make views`` writes from the release run's database.


Outline and pins
================

The block is a rectangle of 2,259.84 x 1,515.78 um (release 2.0; release 1.4
was 2,292.48 x 1,538.46 um), with its origin at the lower left corner. Every signal pin is a
0.20 x 0.72 um rectangle that touches the die edge. South pins are on Metal2
at a pitch of at least 0.96 um (two Metal2 tracks of 0.48 um), and west and
east pins are on Metal3 at a pitch of at least 0.84 um (two Metal3 tracks of
0.42 um). Within its range each pin is placed by the flow next to the logic
it serves, so the exact positions are those of the LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Ports
     - Edge
     - Layer
     - Range along the edge (um from the lower left corner)
   * - ``bm_data``, ``bm_valid``, ``bm_ready``, ``bm_phase``
     - west
     - Metal3
     - anywhere
   * - ``lnk_data``, ``lnk_valid``, ``lnk_sof``
     - east
     - Metal3
     - anywhere
   * - ``stg_*``, ``dfl_*``
     - south
     - Metal2
     - 0 to 733
   * - ``rst_n``, ``phase_sync``, ``scan_*``
     - south
     - Metal2
     - 773 to 1,487
   * - ``clk_f``
     - south
     - Metal2
     - within 10 um of 1,130
   * - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - south
     - Metal2
     - 1,527 to 2,260

Inside the block, signals use Metal2 to Metal5 and the supply grid uses
Metal1, Metal5 and TopMetal1. The LEF therefore blocks the whole outline on
Metal1 to Metal5. TopMetal1 carries nothing but the block's supply straps,
which are its supply pins, and the chip may route over the block on
TopMetal1 between them and on TopMetal2 anywhere.


Clocks
======

``clk_f`` comes from the chip PLL at 200 MHz (releases 4.0 and 4.1; 176 MHz for
release 3.1) and must reach the ``clk_f``
port of every formatter and of every neighbour that shares a port with one,
with matched arrival. Inside, the block balances ``clk_f`` to 2.7 ns from its
port and its own ``clk_h`` and ``clk_q`` to 3.2 ns, with at most 0.6 ns of
skew, at the slow corner. Its port budgets count from those mean arrivals. A
neighbour that balances its own trees to the same targets therefore sees each
port between the two blocks like a path inside one tree.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Clock (run r24)
     - Target at slow (ns)
     - Mean insertion at slow (ns)
     - Mean insertion at fast (ns)
   * - ``clk_f``
     - 2.70
     - 2.771
     - 1.211
   * - ``clk_h``
     - 3.20
     - 3.254
     - 1.363
   * - ``clk_q``
     - 3.20
     - 3.133
     - 1.309

Insertion counts from the ``clk_f`` port to the register and SRAM clock pins,
and the divided clocks include their divider. Each Liberty model also gives
the earliest and latest ``clk_f`` arrival at that corner (its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs). The earliest
``clk_f`` sinks are the two root dividers, which hang on the clock root ahead
of the tree and are no port registers.

``pclk`` is asynchronous to ``clk_f`` and needs no balancing against it.
``scan_clk`` drives every flop in the shift mode.

Clock gates
-----------

Release 3.0 gates the clocks of the registers that load only on a write, a
commit, an apply, an overhead slot or a stripe start, 1,955 flops behind 253
gates (``bsf_clock_gate`` around ``sg13g2_slgcp_1``), so that they take an
edge only while they load. The gates are internal: they add no port, and the
views time them like any other clock cell. Each gate's test enable is
``scan_en``, so every gated flop shifts in the shift mode, and test control
needs nothing more. *Judith-BSF clocking*, section Clock gates, lists the
banks, their enables and their place in each tree.

=========  =====  ==========================================================
Clock      Gates  Banks
=========  =====  ==========================================================
``pclk``   91     register file, snapshot, count bases
``clk_q``  63     pending configuration, running ``clk_q`` configuration
``clk_h``  83     running ``clk_h`` configuration and its ``clk_q`` stage,
                  second skid-buffer entry, skew taps, header fields, frame
                  counts, count bases
``clk_f``  16     the packer's capture payload, on the capture branch
=========  =====  ==========================================================

Each gate and its leaf buffer stand among its registers and take their clock
from the root of their tree through a feed buffer shared with up to seven
other gates. The insertion figures above include them.

Neighbours on a divided clock
-----------------------------

The decompressor (bitmap port, ``clk_h``), the stage metrology (stage port,
``clk_q``) and the deflector driver (deflector port, ``clk_q``) run on divided
clocks, and no divided clock leaves the block. Each neighbour derives its own
divided clock from ``clk_f`` and the block's phase output (``bm_phase``, ``stg_phase``
or ``dfl_phase``) and balances it to the same 3.2 ns insertion target. Its
port timing then counts from the divided clock's mean arrival, as the block's does.

Registered on ``clk_f``, each phase output gives exactly the level of the block's
divided clock, so the neighbour's divided edges fall on the same ``clk_f``
edges as the block's. The 3.1 ns output budget is met against a register on the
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
and timed like any ``clk_f`` input (3.1 ns budget, minimum delay zero). Inside,
it goes to one ordinary flop on the ``clk_f`` tree, never straight into the
root dividers. Each formatter starts at the first ``clk_f`` edge ``s`` after
its own reset release that samples it at 1, and ignores it afterwards.
``clk_h`` and ``clk_q`` then rise first at edge ``s + 2``, and ``clk_h`` rises
again at every second edge and ``clk_q`` at every fourth. Two ways of driving
it work.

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


Port budgets and clocks
=======================

Each input is driven in sign-off by ``sg13g2_buf_4``, and each output drives
the load below. The external delay is the time the chip and the neighbour may
use, counted from the mean clock arrival of the port's clock, with a minimum
of zero. A port on ``clk_h`` or ``clk_q`` belongs to the ``clk_f`` edges on
which that clock rises, which the phase outputs mark. With ``s`` the edge that
started the dividers, these are the edges ``s + 2 + 2k`` for ``clk_h``, which
end a ``clk_f`` cycle in which ``bm_phase`` is high, and ``s + 2 + 4k`` for
``clk_q``, which end the first of two cycles in which ``stg_phase`` is high.

=================================  ==========  ====================  =========  ===========
Ports                              Clock       ``clk_f`` edges       Load (fF)  External
                                                                                delay (ns)
=================================  ==========  ====================  =========  ===========
``bm_data``, ``bm_valid`` (in)     ``clk_h``   ``s + 2 + 2k``                   4.5
``bm_ready``                       ``clk_h``   ``s + 2 + 2k``        10         4.5
``bm_phase``                       ``clk_f``   every                 20         3.1
``lnk_data``, ``lnk_valid``,       ``clk_f``   every                 20         3.1
``lnk_sof``
``stg_pos``, ``stg_valid`` (in)    ``clk_q``   ``s + 2 + 4k``                   11.4
``stg_phase``, ``dfl_phase``       ``clk_f``   every                 20         3.1
``dfl_track``, ``dfl_valid``       ``clk_q``   ``s + 2 + 4k``        20         10.2
``phase_sync`` (in)                ``clk_f``   every                            3.1
APB outputs                        ``pclk``                          10         8.0
``irq``                            ``pclk``                          20         8.0
APB inputs                         ``pclk``                                     8.0
=================================  ==========  ====================  =========  ===========

``rst_n`` and ``presetn`` are asynchronous. They go only to reset
synchronizers, which the block's constraints bound to one ``clk_f`` and one
``pclk`` period from the pin, and their release needs no timing from the
chip. The scan ports carry no budget in the functional mode.

The bitmap port abuts the decompressor on the west edge. The link port faces
the serializer, which is far, on the east edge, and the stage and deflector
ports reach far blocks from the south edge, which is why their budgets
differ.

Timing the block in the chip
----------------------------

The chip can time a formatter flat, from its netlist, SPEF and SDC, which
keeps every path and the generated clocks inside. It can also time it from
the Liberty model of each corner. The model has an arc for every port that
carries a signal, and the arcs of the ports on ``clk_h`` and ``clk_q`` refer
to the block's ``clk_f`` pin, since no divided clock comes out of it.

Each of those arcs counts from the ``clk_f`` edge on which the divided clock
rises. Liberty cannot say which edge that is, so the chip's SDC must give
these ports the same multicycle relation that its own divided clocks have.
For a neighbour on a divided clock that is generated from ``clk_f`` in phase
with the block's, the setup check falls on the next divided edge and the hold check
on the launching edge:

.. code-block:: tcl

   # Formatter u_bsf_0: ports on clk_h (2 clk_f cycles) and clk_q (4)
   set bsf_h_in  [get_pins {u_bsf_0/bm_data[*] u_bsf_0/bm_valid}]
   set bsf_h_out [get_pins u_bsf_0/bm_ready]
   set bsf_q_in  [get_pins {u_bsf_0/stg_pos[*] u_bsf_0/stg_valid}]
   set bsf_q_out [get_pins {u_bsf_0/dfl_track[*] u_bsf_0/dfl_valid}]
   set_multicycle_path 2 -setup -end -to $bsf_h_in
   set_multicycle_path 1 -hold -end -to $bsf_h_in
   set_multicycle_path 2 -setup -start -through $bsf_h_out
   set_multicycle_path 1 -hold -start -through $bsf_h_out
   set_multicycle_path 4 -setup -end -to $bsf_q_in
   set_multicycle_path 3 -hold -end -to $bsf_q_in
   set_multicycle_path 4 -setup -start -through $bsf_q_out
   set_multicycle_path 3 -hold -start -through $bsf_q_out

An input's setup and hold values are the data delay from the pin to the
register, less the capture clock's latency from the ``clk_f`` pin through its
divider, plus the register's own check. An output's delay runs from the
``clk_f`` pin through the divider and tree to the register and on to the pin.
It is a table over the whole net's capacitance, in which the output pin's
capacitance in the model stands for the wire and pins inside, as in the
tables that ``write_timing_model`` writes for the ports on ``clk_f``. These
numbers are measured the way that command measures its own, in the session
that writes the model, with that corner alone loaded. A register on a falling
edge of a divided clock is counted from the rising edge after it, so every
arc refers to a rising edge. In the functional mode only the scan chain heads
are such registers (``scan_in``).

The arcs include the block's own clock tree, so the chip must time the block
with a propagated clock at its ``clk_f`` pin. With an ideal clock there,
OpenSTA takes the pin's latency as the registers' latency and subtracts the
model's clock tree delay (``macro clock tree delay`` in its reports), which
moves the checks of the block's ports by up to the whole ``clk_f`` insertion,
about 2.7 ns at the slow corner.


Power
=====

The block has two supply nets, ``VDD`` and ``VSS``, with the SRAM array supply
tied to ``VDD`` inside. Its supply pins are the 29 ``VDD`` and 30 ``VSS``
straps of its TopMetal1 grid, 2.2 um wide and upright, at a pitch of
75.6 um. The ``VDD`` straps are centred at x = 61.48 + 75.6 i um (i = 0 to
28) and the ``VSS`` straps at x = 23.68 + 75.6 i um (i = 0 to 29). The
``VDD`` straps run from y = 11.12 um to 1,505.07 um and the ``VSS`` straps
from y = 10.71 um to 1,504.66 um (release 2.0; release 1.4 had 30 of each,
to y = 1,527.75 and 1,527.34 um). They are joined to the cell rails by via stacks
and to the Metal5 straps over the SRAMs. TopMetal2 is left entirely to the
chip, whose straps on it connect down to those pins.

The block's IR drop figure assumes a chip TopMetal2 grid of horizontal
straps at the same 75.6 um pitch over the block, ``VDD`` centred at
y = 62.74 + 75.6 k um and ``VSS`` at y = 24.94 + 75.6 k um (k = 0 to 19),
with TopVia2 cuts wherever a chip strap crosses a block strap of the same
net. Those crossings, 580 of ``VDD`` and 600 of ``VSS``, are the feed
points of the sign-off drop analysis (``scripts/power_sources.py`` writes
them from the core of ``flow/config.mk``), and the chip's real crossings replace them once its floorplan
is known. A chip grid at a coarser pitch, or with fewer vias, raises the
drop inside the block.

Static IR drop is at most 3% of the supply on each rail, counted from the
chip's supply to any cell. The drop inside the block, measured from its
TopMetal1 pins, and the drop of the chip's grid down to those pins add. The
3% is therefore shared out. The block takes at most 1%, and the chip's bumps,
package and grid get the other 2% at every block supply pin. The block's own
figure is 0.204% at most (run r24; release 2.0: 0.128% on ``VDD`` and 0.110%
on ``VSS``).
The chip may use whatever part of the block's share the block leaves,
provided the two drops together stay within 3% at every pin.


SRAM test pins
==============

The eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros sit behind the wrapper
``bsf_sram_2p512x32``, which ties their test and option pins. None of them
reaches a block port, so the SRAMs have no built-in self-test access from the
chip, and scan covers the logic around them but not the arrays.

==================================================  ====================
Macro pins, for port A and port B alike             Tied to
==================================================  ====================
``A_DLY``, ``B_DLY``                                1, as the datasheet
                                                    requires
``A_BM``, ``B_BM`` (bit masks)                      all ones
``*_BIST_EN``, ``*_BIST_CLK``                       0
``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``      0
``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``      0
==================================================  ====================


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


Release 3.1 at the boundary
===========================

Release 3.1 is release 3.0 with one cell added by a functional ECO
(*Judith-BSF specification*, Functional ECO 1). For the chip:

* The outline, the pins, their order and the LEF are unchanged: the LEF that
  ``make views`` writes equals release 3.0's byte for byte (``make
  lef-compare``, run r25). The placement, the clock trees and every wire but
  three nets inside the register file are release 3.0's.
* The APB master no longer has to hold ``apb_psel`` low while ``presetn`` is
  low. While the APB port is in reset no transfer completes and no
  ``COMMIT`` write starts a commit (*Judith-BSF interface*, APB port in
  reset).
* ``presetn`` must not fall in the 4.1 ns (slow corner; 1.8 ns at the fast
  corner) before the ``pclk`` edge at which a ``COMMIT`` write takes effect
  (the end of its first access cycle, or of its wait), or that commit may
  still start, with some registers at their
  reset values. A reset controller that drives ``presetn`` from a register
  on ``pclk`` meets this, since its fall then follows a ``pclk`` edge by its
  clock-to-output delay and comes nearly a period ahead of the next edge.
* The timing views are written again from the patched database. Against
  release 3.0's, the setup constraints of the APB inputs that reach the
  commit start (``apb_psel``, ``apb_penable``, ``apb_pwrite``,
  ``apb_pwdata[0]`` and address bits) grow by up to 0.187 ns at the slow
  corner and 0.067 ns at the fast; the largest is now 2.36 ns (slow),
  against the 12.0 ns that their 8.0 ns input budget leaves of the 20 ns
  ``pclk`` period. In the
  shift views ``presetn``'s setup to ``scan_clk`` grows by up to 1.07 ns.
  Every other table moves by 5 ps at most (``runs/r25_liberty_compare.txt``).


Release 4.3 at the boundary
===========================

Release 4.3 is release 4.2's RTL, implemented again with an antenna diode
beside every SRAM input pin and every gate that an SRAM output drives (run
r39). For the chip:

* The ports, pins, their order and the outline are release 4.2's: sign-off's
  frozen check finds no change against release 3.0's database, and
  ``make lef-compare`` finds the LEF that ``make views`` writes from release
  4.3's database equal to release 3.1's in outline and all 357 pins.
* The final GDS passes the antenna rule with the SRAMs' gates and wires,
  counting a driver or a diode only from the metal that joins it
  (``make antenna-strict``). The LEF still has no antenna areas (section
  Views).
* Every view is written again from release 4.3's database (run r39). Hold
  slack inside the block is +0.020 ns in shift and +0.022 ns functional at
  the fast corner; ``clk_f``'s insertion is 2.790 ns at the slow corner
  (release 4.2: 2.796 ns), ``clk_h`` 3.219 ns (3.282) and ``clk_q``
  3.231 ns (3.318), so a top balanced to release 4.2's views sees the
  divided clocks' ports about 0.06 to 0.09 ns earlier. Power on the
  sign-off workload is 70.55 mW at the typical corner. The same database
  meets the 176 MHz grade's timing (setup +0.868 ns, hold +0.020 ns at
  5.682 ns).
* The ``presetn`` window holds (run r39): 4.270 ns at the slow corner and
  1.757 ns at the fast corner against the stated 4.8 and 1.9 ns,
  ``apb_pready`` 2.261 ns against 2.6.


Release 4.2 at the boundary
===========================

Release 4.2 mends three rules of *Judith-BSF interface* and *Judith-BSF
specification* in the RTL and is implemented again from it (run r36). For
the chip:

* The ports, pins, their order and the outline are release 4.1's: sign-off's
  frozen check finds no change against release 3.0's database, and
  ``make lef-compare`` finds the LEF that ``make views`` writes from release
  4.2's database equal to release 3.1's in outline and all 357 pins.
* Software sees three changes. ``FRAMES`` and ``UNDERRUNS`` count each slot
  in its own stripe, so a stripe enabled again just after an end slot no
  longer counts the previous stripe's last trailer. A commit that raises
  ``BACK_MARGIN`` after the enable, in the prefill too, no longer turns
  intact rows into zero doses. At a core reset, ``STATUS``, ``UNDERRUNS`` and ``FRAMES`` keep their
  values until the third ``pclk`` edge after ``rst_n`` falls and read 0
  from then, and the reset sets no ``IRQ_STATUS`` bit (*Judith-BSF
  interface*, Order rules).
* The ``presetn`` window holds (run r36): 4.212 ns at the slow corner and 1.738 ns at
  the fast corner against the stated 4.8 and 1.9 ns, ``apb_pready``
  2.242 ns against 2.6.
* Every view is written again from release 4.2's database (run r36).
  Hold slack inside the block is +0.021 ns in shift and +0.021 ns
  functional at the fast corner; ``clk_f``'s insertion is 2.796 ns at the
  slow corner (release 4.1: 2.820 ns), ``clk_h`` 3.282 ns and ``clk_q``
  3.318 ns, so a top balanced to release 4.1's views is balanced again.
  Power on the sign-off workload is 70.41 mW at the typical corner. The
  same database meets the 176 MHz grade's timing (setup +0.875 ns, hold
  +0.021 ns at 5.682 ns).


Release 4.1 at the boundary
===========================

Release 4.1 is release 4.0 with 394 hold cells where release 4.0 has 809:
the same RTL, placement and routed clock trees, and an ECO that repairs hold
to 0.02 ns and trims only ``clk_f``'s leaves (*r31 hold cells*). For the
chip:

* The outline, the pins and their order are release 3.1's and release
  4.0's: ``make lef-compare`` finds the LEF that ``make views`` writes from
  release 4.1's database equal to release 3.1's in outline and all 357 pins
  (run r32), and sign-off's frozen check finds no change of ports, pins,
  pin order or outline against release 3.0's database.
* ``clk_f`` is 200 MHz (5.000 ns). The same database also meets the
  176 MHz grade's timing (setup +0.801 ns, hold +0.008 ns at 5.682 ns,
  run r32), so a chip that keeps 176 MHz can take release 4.1.
* The ``presetn`` window of *Judith-BSF interface* (APB port in reset)
  holds: 4.706 ns at the slow corner and 1.890 ns at the fast corner
  against the stated 4.8 and 1.9 ns, ``apb_pready`` 2.589 ns against 2.6.
* Every view is written again from release 4.1's database; the timing
  views, netlist and SPEF are not release 4.0's. Hold slack inside the
  block is smaller (+0.008 ns in shift and +0.021 ns functional at the fast
  corner, against +0.048 and +0.070 ns; a top that times the block flat
  or with derates of its own may keep less of it), and the clock latencies that the
  views give differ by up to 0.14 ns at the slow corner (``clk_h`` 3.174
  against 3.312 ns): a top balanced to release 4.0's views is balanced
  again to release 4.1's. Power on the sign-off workload is 69.59 mW at the
  typical corner.
* The spare cells are release 4.0's: 492 in 41 clusters.


Release 4.0 at the boundary
===========================

Release 4.0 is the 200 MHz grade (*Judith-BSF specification*, Speed grades),
implemented again from the RTL. For the chip:

* The outline, the pins and their order are release 3.1's: ``make
  lef-compare`` finds the LEF that ``make views`` writes from release 4.0's
  database equal to release 3.1's in outline and all 357 pins (run r29), and
  sign-off's frozen check finds no change of ports, pins, pin order or
  outline against release 3.0's database.
* ``clk_f`` is 200 MHz (5.000 ns). The same database also meets the
  176 MHz grade's timing (setup +0.852 ns, hold +0.048 ns at 5.682 ns,
  run r29), so a chip that keeps 176 MHz can take release 4.0.
* ``presetn`` must not fall in the 4.8 ns (slow corner; 1.9 ns at the fast
  corner) before the ``pclk`` edge at which a ``COMMIT`` write takes effect
  (the end of its first access cycle, or of its wait; release 3.1: 4.1 and
  1.8 ns), and ``apb_pready`` clears
  within 2.6 ns of its fall (*Judith-BSF interface*, APB port in reset).
* Every view is written again from release 4.0's database; the timing
  views, netlist and SPEF are not release 3.1's. Power on the sign-off
  workload is 70.09 mW at the typical corner (release 3.1: 60.52 mW at
  176 MHz).
* The block carries 492 spare cells in 41 clusters for metal-only ECOs
  (*Judith-BSF specification*, Spare cells).


Software
========

Software programs the block through its APB registers and makes the
configuration active with a commit. The register map and the exact cycles
are in *Judith-BSF interface*, sections Registers and Commit and snapshot.

Commit
------

A write of 1 to ``COMMIT`` copies every configuration register into a
snapshot, and the core loads the whole snapshot over one handshake, which is
synchronized into ``clk_q``. ``COMMIT`` reads 1 from that write until the
handshake has returned to rest, about 11 ``pclk`` cycles after the write and
at most 16 (*Judith-BSF interface*, Commit and snapshot), and a further
``COMMIT`` write waits with ``apb_pready`` low until then. Writes to other
registers are served meanwhile and go into the next commit.

While streaming, the ``clk_h`` and ``clk_q`` parts of one commit always change
at the same overhead slot, so the offsets, delays, gains and enable of one
commit take effect in one frame. A commit whose write ends at least 128
``clk_h`` cycles before an overhead slot takes effect at that slot. One that
ends later takes effect at that slot or the next, in both domains together.
While the block is stopped, a commit takes effect as soon as it is loaded.
Two commits within one frame leave only the later one in effect.

Counters
--------

``UNDERRUNS`` and ``FRAMES`` count from the start of the stripe, and every
read returns a value that the count held, a few ``pclk`` cycles old. Software
may therefore read them at any time, and needs no retry. For two or three
``pclk`` cycles after a stripe starts, a read still returns the count of the
previous stripe, and then 0. At a core reset ``STATUS`` and the counters
keep their values until the third ``pclk`` edge after ``rst_n`` falls (the
fourth when their synchronizer resolves the fall late), and read 0 from then
while ``rst_n`` is low.


Scan
====

Scan has eight chains, stitched by placement, between ``scan_in[7:0]`` and
``scan_out[7:0]``. In the shift mode ``scan_mode`` and ``scan_en`` are held at
1 and every flop runs on ``scan_clk`` at 25 MHz, with the dividers and the
reset synchronizers bypassed. In the functional mode both are held at 0.
Falling-edge flops lead their chains. A chain that passes from one clock tree
to another gets a lockup latch, and no chain ends on the first stage of a
synchronizer. Every clock gate passes its clock while ``scan_en`` is high, so
the gated flops shift like the others. In the capture cycles, with
``scan_en`` low, a gate passes an edge only where its enable is high. In run
r24 the chains are 590 or 591 flops long (4,721 flops), with 3 lockup latches.

The shift mode has its own constraints and views. Test control drives every
data input and samples every output on ``scan_clk`` with 0 to 8 ns outside
the block, a fifth of the scan period, and holds ``rst_n`` and ``presetn``
still while it shifts. There is no capture-mode constraint set. Capture with
``scan_en`` at 0 runs on ``scan_clk`` at the same 25 MHz, and its timing is
not checked separately.


Views
=====

``make views`` writes the hand-off views of the signed-off database into
``build/views`` and reads each one back. ``VIEWS_RUN``, ``VIEWS_OUT`` and
``PARASITICS`` choose the database, the folder and the extraction to reuse,
and a fresh extraction is made when the reused one is older than the
database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``judith_bsf.gds``
     - Layout with the cells and the SRAMs merged in
   * - ``judith_bsf.lef``
     - Abstract: outline, signal pins on their edges, ``VDD`` and ``VSS`` as
       the TopMetal1 straps, obstructions over the outline on Metal1 to Metal5
   * - ``judith_bsf.v``, ``judith_bsf_power.v``
     - Netlist without filler cells, and the same with supply connections
   * - ``judith_bsf_CORNER.spef``
     - Parasitics at each corner
   * - ``judith_bsf_MODE_CORNER.lib``
     - Timing model of each mode at each corner, written in a session of its
       own with only that corner loaded
   * - ``judith_bsf_MODE_CORNER.sdc``
     - The block's constraints of each mode, as the model was timed

The modes are ``func`` and ``shift``, and the corners ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each view is read back before
``make views`` passes. OpenROAD reads the LEF with the kit's technology LEF
and checks the outline, the pin edges and layers, the supply pins and the
obstructions. It reads every Liberty model, checks its ports against the LEF
and checks that the ``clk_f`` (or ``scan_clk``) insertion falls from slow to
fast. It links the netlist with the kit's libraries, reads the slow SPEF, in
which only drivers of nothing may be left without wires, and each mode's SDC,
and checks that the
mode's models have an arc on every port except the ones the mode holds
constant, its unused clock inputs and the inputs that drive nothing
(``apb_paddr[1:0]``). KLayout reads the GDS and checks its outline against
the LEF, that every cell placed in it has layout, and that every LEF pin has a
pin shape and a label there.

The views leave out the following, which the chip must allow for.

* On-chip variation. The models carry no derate, and the chip applies the 5%
  early and late derate of the block's SDC to the block's arcs.
* The edge relation of the ports on ``clk_h`` and ``clk_q``, which the chip's
  SDC gives with the multicycle paths above.
* The effect of the input slew on setup and hold, and of anything but the
  load on an output's delay. Setup and hold are single values, and the
  output tables are taken at the slew that the block's own port driver sees.
* Early delays. Each output arc has one delay, the latest, and each setup and
  hold value is the worst of the port's registers. A hold check of the chip
  against a block output is therefore optimistic by the block's spread
  between its early and late clock paths, unless the chip's early derate
  covers it. Flat timing has no such limit.
* Power, noise and antenna data. The LEF has no antenna areas, so the chip's
  antenna check cannot judge a net that enters the block. The chip should
  place an antenna diode beside each block input and each gate that a block
  output drives.
* The SDC of each mode and corner names registers inside the block as the
  reference of its port budgets, so it serves only flat timing.
