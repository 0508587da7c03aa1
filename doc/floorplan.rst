=====================
Judith-BSF floorplan
=====================

The floorplan follows the data flow from west to east. Rows come in on the
west edge, are written into the eight SRAMs, read into the lanes in the two
channels between the SRAMs, and leave through the skew FIFOs and the packer
towards the link pins on the east edge. The estimator, the clock root, the
packer and the APB registers lie in a band along the south edge, each next to
its pins.

::

   west                                                                  east
   +---------------------------------------------------------------------+
   | west    |  [g0 even  R0     ]    [g1 even  R0     ]  | east         |
   | column  |   channel A: g0 lanes     g1 lanes         | column       |
   |         |  [g0 odd   MX     ]    [g1 odd   MX     ]  |              |
   | bitmap  |  [g2 even  R0     ]    [g3 even  R0     ]  | skew FIFOs   |
   | input   |   channel B: g2 lanes, buffer control      | config port  |
   | bm_* -> |  [g2 odd   MX     ]    [g3 odd   MX     ]  |              |
   | south band: estimator      clock root         packer, APB registers | -> lnk_*
   +---------------------------------------------------------------------+
     south pins: stg_* dfl_*   scan_* phase_sync rst_n clk_f   pclk apb_* irq

The macros, keep-outs, pins and power grid are placed by the flow's own
floorplan scripts, which find the SRAMs by their master and take each one's
group and row parity from its instance name. Everything else is placed freely
by the placer.


Outline
=======

The core is a 3:2 rectangle, wider than tall, sized for 56% utilization. The
utilization counts the standard-cell area of the scan netlist plus the macro
area, over the core area.

Release 2.0 derives the outline from the netlist that its synthesis settings
give (see Synthesis below), placed through the floorplan stage on a trial
outline, where scan replacement has swapped every flop for its scan twin and
every tied pin has a tie cell of its own.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Result
   * - Standard cells of the synthesized netlist (40,130 cells, 4,721 flops)
     - 569,945 um\ :sup:`2`
   * - The scan netlist at the floorplan stage, with 4,474 tie cells
       (44,445 cells)
     - 669,789 um\ :sup:`2`
   * - Eight SRAMs of 685.49 x 219.77 um
     - 1,205,201 um\ :sup:`2`
   * - Core area for 56%
     - 3,348,196 um\ :sup:`2`
   * - Core, 3:2, snapped to 395 rows of 3.78 um and 4,666 sites of 0.48 um
     - 2,239.68 x 1,493.10 um, 56.1%
   * - Die, with 10.08 um on each side and 11.34 um at the top and bottom
     - 2,259.84 x 1,515.78 um (3,425,420 um\ :sup:`2`)

Global placement shares the tie cells (about half of them go), and placement
repair adds buffers, so the placed utilization is expected within a point of
the figure above; the floorplan check accepts 56 +/- 2% on the placed
database. The die is 2.9% smaller than release 1.4's, whose outline (core
2,272.32 x 1,515.78 um, die 2,292.48 x 1,538.46 um) was derived in the same
way from its first synthesis without Yosys's generic ABC pass. The SRAMs are
65% of the macro and cell area, so a smaller netlist shrinks the outline by
much less than the cells.

Release 3.0 keeps this outline. Its clock gates take the place of 1,955
feedback multiplexers, and the gated scan netlist places at 54.9% in this
core (631,925 um\ :sup:`2` of cells, run r22), inside 56 +/- 2%, so the LEF,
the pins and the chip's floorplan stay as they are. Deriving the outline
again for 56% would have taken 1.9% off the core area, about 1% off each side.

``SKEW_DEPTH`` stays at 6, the end of its legal range nearest the 31,000
cells that the requirements plan: a deeper FIFO only adds registers and tap
multiplexers (256 flops a row of depth). The planned size is corrected to the
measured count in the specification.


Synthesis
=========

Each unit is mapped for the tightest relation that its own paths meet, by
``flow/synth.tcl`` (``SYNTH_UNIT_PERIODS`` in ``flow/config.mk``). The
relations are the budgets of *Judith-BSF clocking* (Timing budgets), and for
a unit that drives or reads a port, the time the port's budget leaves inside
the block. ABC maps each group of modules with ``flow/abc_target.script``,
whose ``map``, ``upsize`` and ``dnsize`` take the group's target; the flow's
own scripts read no target. ABC sees a module's inputs arrive at its clock
edge, so a target that a port's external delay shortens is given as the time
left. Placement repair, the tree stage and the ECO then size the gates where
the wires are known.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Units
     - Tightest relation
     - Target (ps)
   * - ``u_estimator``
     - ``clk_h`` to ``clk_q`` events: ``stripe_open`` clears its registers
       and ``frame_toggle`` enters ``config_apply``; its loop and error
       (``clk_q`` to ``clk_q``, 22,046) are looser
     - 10,682
   * - ``u_bitmap``
     - ``bm_valid`` to ``bm_ready`` and the row registers, ``clk_h`` less the
       4.5 ns input delay
     - 6,523
   * - ``u_buffer``
     - write enables, ``clk_h`` rising to the falling-edge SRAM launch
       registers in the groups
     - 5,341
   * - ``u_skew``
     - ``clk_h`` to ``clk_h``
     - 11,023
   * - ``u_group0`` to ``u_group3``
     - address add, ``clk_h`` rising to falling, and the SRAM inputs
     - 5,341
   * - ``u_config``
     - events, ``clk_h`` to ``clk_q``
     - 10,682
   * - ``u_regs``
     - ``pclk`` less the APB port delays (11.4 ns), and the crossings' bound
       of one ``clk_h`` period
     - 11,364
   * - ``u_packer``, ``u_clock``
     - packer input, ``clk_h`` to ``clk_f``, and ``clk_f`` logic
     - 5,511

The estimator's outputs to ``clk_h`` are registers, so the stage error's path
into ``clk_h`` lies in the units that capture it (the buffer, and the lanes'
fraction broadcast in the groups at 5,341 ps); ``config_apply`` is the one
combinational output, on the events relation above. The tighter targets of the
bitmap input, the buffer and the estimator cost 0.9% of the area against
mapping each at its own clock alone (r19, variants G2 and F).

Yosys's generic ABC pass runs before the Liberty mapping, with
``flow/abc_generic.script``: the pass's own script spends about an hour in SAT
sweeping on the estimator, and without that step the netlist comes out
smaller (run r19). Modules are kept, so every cell keeps its unit's name and
equal registers of different groups stay apart; no register is merged
(4,721 flops, the same with and without the generic pass).


Cells by unit
=============

The requirements plan about 31,000 placed cells. The table counts standard
cells and their area (cells / um\ :sup:`2`) by unit in the synthesized
netlist and in the final database after the ECO, without fill cells and
SRAMs (``scripts/cells_by_unit.tcl``): release 1.4's record run r17 (commit
23c9ce8) and release 2.0's run r19. The cells that the flow adds are counted
by kind wherever the hierarchy put them.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Unit or kind
     - r17 synthesis
     - r17 final
     - r19 synthesis
     - r19 final
   * - ``u_bitmap``
     - 1,500 / 25,725
     - 1,423 / 29,613
     - 1,368 / 24,478
     - 1,293 / 28,421
   * - ``u_buffer``
     - 4,910 / 58,393
     - 4,488 / 58,467
     - 4,350 / 52,844
     - 3,976 / 53,681
   * - ``u_group0`` to ``u_group3``, each
     - 2,690 / 31,077
     - 2,679 / 32,873
     - 2,148 / 26,866
     - 2,138 / 28,600
   * - ``u_skew``
     - 5,433 / 86,736
     - 5,051 / 90,486
     - 4,850 / 75,581
     - 4,438 / 85,353
   * - ``u_packer``
     - 3,227 / 53,586
     - 3,003 / 59,068
     - 2,885 / 50,524
     - 2,668 / 56,629
   * - ``u_estimator``
     - 16,689 / 176,095
     - 15,588 / 160,335
     - 12,585 / 137,662
     - 11,679 / 128,831
   * - ``u_config``
     - 3,582 / 71,745
     - 3,121 / 72,607
     - 2,024 / 56,005
     - 1,908 / 67,077
   * - ``u_regs``
     - 3,692 / 72,264
     - 3,370 / 79,422
     - 3,392 / 63,880
     - 3,165 / 74,768
   * - ``u_clock``
     - 47 / 1,272
     - 46 / 1,549
     - 45 / 1,225
     - 44 / 1,499
   * - Tie cells
     - 31 / 225
     - 2,189 / 15,887
     - 31 / 225
     - 2,161 / 15,684
   * - Clock tree
     - 0 / 0
     - 1,915 / 60,394
     - 0 / 0
     - 1,890 / 62,512
   * - Hold buffers
     - 0 / 0
     - 382 / 6,238
     - 0 / 0
     - 644 / 10,516
   * - Repair buffers
     - 0 / 0
     - 5,167 / 42,755
     - 0 / 0
     - 5,005 / 41,929
   * - Scan lockup latches
     - 0 / 0
     - 3 / 87
     - 0 / 0
     - 3 / 87
   * - Other top-level cells
     - 8 / 58
     - 181 / 2,825
     - 8 / 58
     - 120 / 2,502
   * - Total
     - 49,879 / 670,406
     - 56,643 / 811,157
     - 40,130 / 569,945
     - 47,546 / 743,866

Release 2.0 synthesizes 40,130 cells, 20% fewer than release 1.4, and its
final database holds 47,546, 16% fewer (743,866 um\ :sup:`2`, 8% less). The
synthesis settings account for all of it: each unit mapped against its own
budget, and Yosys's generic ABC pass, which release 1.4 left out
(*Judith-BSF floorplan*, Synthesis; run r18 and r19). The estimator alone
lost 4,104 cells at synthesis.

The final count still lies 16,546 cells (53%) above the plan. The estimator's
loop, error and tracking arithmetic (11,679 cells) is the largest unit, and
the cells that the flow adds come to 9,700: the clock tree with its leaf pads
(1,890), repair buffers (5,005), shared tie cells (2,161, on the reset pins of
flops without a reset and the SRAMs' unused pins) and hold buffers (644).
``SKEW_DEPTH`` is 6, the end of its legal range nearest the plan, so no depth
comes nearer 31,000; the planned size in the specification is corrected to
the measured count. Release 2.0 has 262 more hold buffers than release 1.4. Its tree stage's
hold sessions reported 537 inserted (386 of them in the shift mode at the
slow corner; r17's 307 in all) and its ECO 15; why the tree stage needs more
was not analyzed.

Two kinds of cell that served no function were removed in earlier releases.
The flow's tie repair gave every tied pin a tie cell of its own (4,469 in
release 1.0); after global placement the pins of each tie kind now share a
tie cell within a bin of 20 um, at most eight pins to a cell and four on
SRAM pins (``flow/tie_share.tcl``). Hold buffers that sign-off does not need
came from repairing hold with both corners in one session, where a divided
clock takes the slow corner's latency up to its divider at the fast corner
too; hold is now repaired one corner a session after the tree, global
routing repairs no hold, and each ECO round repairs hold in sessions of one
corner each against sign-off's extraction of the round's own database
(``flow/hold_repair.tcl``, ``flow/eco.tcl``, ``flow/corner_session.tcl``;
runs r11 to r17).


Macros
======

The SRAMs stand in two columns of two pairs. Each pair is one group, with its
even SRAM in R0 above a channel and its odd SRAM mirrored about the x axis
(MX) below it, so both face their pins into the channel. Because mirroring
keeps x, bit ``i`` of both read ports lies at the same x, and each lane can be
placed under its own bits. Groups 0 and 1 share channel A, and groups 2 and 3
share channel B. No SRAM is rotated, and all eight are locked in place.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Instance
     - Orientation
     - Lower left x (um)
     - Lower left y (um)
   * - ``u_group0/u_sram_even/u_macro``
     - R0
     - 250.08
     - 1,243.62
   * - ``u_group0/u_sram_odd/u_macro``
     - MX
     - 250.08
     - 902.89
   * - ``u_group1/u_sram_even/u_macro``
     - R0
     - 1,015.20
     - 1,243.62
   * - ``u_group1/u_sram_odd/u_macro``
     - MX
     - 1,015.20
     - 902.89
   * - ``u_group2/u_sram_even/u_macro``
     - R0
     - 250.08
     - 642.60
   * - ``u_group2/u_sram_odd/u_macro``
     - MX
     - 250.08
     - 301.87
   * - ``u_group3/u_sram_even/u_macro``
     - R0
     - 1,015.20
     - 642.60
   * - ``u_group3/u_sram_odd/u_macro``
     - MX
     - 1,015.20
     - 301.87

Coordinates are in the die of release 2.0, as the floorplan stage of run r19
placed them. The script derives them from the core and the macro size. The west column of SRAMs starts 240 um from the core's west edge,
which leaves a 200 um input column and a 40 um keep-out, and the east column
of SRAMs follows after twice the keep-out. The top pair hangs 40 um below the
core's north edge, each channel is 32 rows (120.96 um) high, and the lower
pair follows after a 40 um gap between the macro backs. Each position is
snapped down to the site and row grid, so some gaps come out a little wider.

Keep-outs are hard placement blockages.

* 40 um on both sides of every SRAM, over its height.
* 40 um behind every SRAM back. This fills the gap between the two pairs, the
  strip along the north core edge and the strip below the lowest pair.
* One 3.78 um row along each SRAM's pin edge, over the SRAM's width, so the
  router can reach the pins from the channel.

Between the two columns of SRAMs the side keep-outs leave no room, except in
the channels, which run unbroken from the west column to the east column.

Antenna diodes
--------------

Every SRAM input pin on a net, and every gate that an SRAM output drives, has
an ``sg13g2_antennanp`` diode beside it. The antenna rule counts a driver or a
diode only from the metal layer that first joins it to the gate, and the gates
and wires inside the SRAM count too: an input's own wire takes up to 41% of
the limit (82.44 of 200 for ``A_ADDR[7]`` and ``B_ADDR[7]``, the SRAM LEF's
cumulative ratio on Metal2), and a
route from a distant driver can climb to Metal4 or Metal5 before it joins the
driver. OpenROAD's antenna check and repair do not see the metal and gates
inside the SRAM. The tree stage's database takes the diodes before its hold
sessions (``flow/macro_diode_stage.tcl``): each input pin's diode goes into
the channel just beyond the pin-access row, each gate's beside the gate. Each
pin has a diode of its own on its net within 40 um, pins and diodes paired
nearest first; a pin that legalization leaves without one gets another,
legalized with every other cell held, and the stage fails if three such
rounds leave one. Every ECO session adds a diode wherever its own edits left
a pin without one, in the same way (``flow/macro_diodes.tcl``). The project's own
check ``antenna-strict`` judges the final GDS, with the SRAMs' gates and
wires, by this rule.


Regions
=======

The channels are the densest part of the block by plan, because every SRAM
input register and read capture flop has to sit beside its pin. Each region's
planned density is the scan-netlist area of the units planned for it, at the
floorplan stage of r19 (``SKEW_DEPTH`` 6), with a tie cell on every tied pin
as global placement finds them, over its area outside the keep-outs.
The measured density is standard-cell area over the same area in a placed
database, by cell centre (``scripts/region_density.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 16 17 43 12 12

   * - Region
     - Size (um)
     - Planned contents (um\ :sup:`2`)
     - Planned density
     - Measured density
   * - West column
     - 200 x 1,243
     - Bitmap input and skid buffer (28,845) and the buffer's write side
       (about 18,000), with their tie cells
     - 20%
     - see r19
   * - Channel A
     - 1,451 x 121
     - Groups 0 and 1 (58,928: SRAM input registers, read capture, swap,
       lanes) and their 1,358 tie cells (9,856)
     - 42%
     - see r19
   * - Channel B
     - 1,451 x 121
     - Groups 2 and 3 (58,928), their tie cells (9,856) and the buffer's
       read control (about 18,000)
     - 53%
     - see r19
   * - East column
     - 509 x 1,243
     - Skew FIFOs (88,209), ``clk_h`` configuration port (67,908), the rest
       of the buffer and part of the register file (about 50,000), with their
       tie cells
     - 34%
     - see r19
   * - South band
     - 2,240 x 251
     - Estimator (139,161), packer (58,217), the rest of the register file
       (about 38,000), clock root and dividers (1,502), with their tie
       cells
     - 43%
     - see r19

Channel B lies above the global placement's target density of 0.50, so
some of its cells are expected in the columns beside it until tie sharing,
after global placement, removes about half of its tie cells (*Judith-BSF
design review*, AR-1). The figures are from the netlist of variant F; the
mapping of G2 adds 4,897 um\ :sup:`2`, most of it in the estimator and the
buffer.

The columns span the core from the south band to the north edge, and the
south band spans the core's width below the keep-out under the lowest pair.
The outline keeps the arrangement of release 1.4, whose routed databases had
no overflow and whose channels carried the 256-bit read: the macro stack
(1,241 um with its keep-outs) is fixed by the SRAMs, so the smaller core
takes 33 um from the east column and 23 um from the south band, the two
regions that the smaller netlist empties most (the estimator, the skew FIFOs
and the configuration port synthesize to about 68,000 um\ :sup:`2` less
than in r17). The west column keeps its 200 um, which the bitmap pins and the
input registers need no more of, but which also holds the spill of the
channels.

The skew FIFOs stay out of the channels, where they would crowd the SRAM
input registers (see *Judith-BSF design review*, DR-9).


Pins
====

The die's width is split into thirds along the south edge, with 20 um left
clear at each boundary. The ranges below are for release 2.0's die of
2,259.84 um.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Ports
     - Edge
     - Range along the edge
   * - ``bm_data``, ``bm_valid``, ``bm_ready``, ``bm_phase``
     - west
     - anywhere
   * - ``lnk_data``, ``lnk_valid``, ``lnk_sof``
     - east
     - anywhere
   * - ``stg_*``, ``dfl_*``
     - south
     - 0 to 733 um
   * - ``rst_n``, ``phase_sync``, ``scan_*``
     - south
     - 773 to 1,487 um
   * - ``clk_f``
     - south
     - within 10 um of the middle (1,130 um)
   * - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - south
     - 1,527 to 2,260 um

South pins are on Metal2 and west and east pins on Metal3. Within its range
each pin is placed by the flow next to the logic it serves. In the first
placement the link pins gathered at the foot of the east edge, next to the
packer in the south band.


Power grid and routing
======================

The block has one ``VDD`` and one ``VSS`` net and no ring. The SRAMs'
``VDD!`` and ``VDDARRAY!`` pins join ``VDD``, and ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Layer
     - Width (um)
     - Use
   * - Metal1
     - 0.44
     - Rails along the cell rows
   * - Metal5
     - 2.0
     - Straps over each SRAM in ``VDD`` and ``VSS`` pairs 2 um apart, at a
       16 um pitch, joined to the SRAM's Metal4 supply pins below and to
       TopMetal1 above
   * - TopMetal1
     - 2.2
     - Vertical straps at a 75.6 um pitch, joined to the rails by via
       stacks. They are the block's supply pins.

The SRAM's ``VDD!`` pin covers only the 47 um next to its pin edge, and the
16 um pitch keeps at least two ``VDD`` straps across it in either
orientation. TopMetal2 is left to the chip, whose straps on it connect down to
the TopMetal1 pins. Static IR drop is at most 3% on each rail, measured from
those pins, and this is the block's share of the chip's budget. It has not
been measured yet.

Signals route on Metal2 to Metal5. The routing tracks of Metal1 to Metal5 are
laid on the cells' grid (0.48 um across and 0.42 um up), because the kit's
default tracks miss the cell sites. The 256-bit read from the eight SRAMs is
the most crowded part of the routing, which is why each lane sits under its
own bits and the read data runs only from the pin to the capture flop below
it.
