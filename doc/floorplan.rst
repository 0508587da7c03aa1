=====================
Judith-BSF floorplan
=====================

The floorplan follows the data flow from west to east. Rows come in on the
west edge, are written into the eight SRAMs, read into the lanes in the two
channels between the SRAMs, and leave through the skew FIFOs and the packer on
the east edge. The estimator and the clock root lie in a band along the south
edge, and the APB registers in the south-east corner, each next to its pins.

::

   west                                                               east
   +------------------------------------------------------------------+
   |       |  [g0 even  R0     ]    [g1 even  R0     ]  |            |
   | input |   channel A: g0 lanes     g1 lanes         | skew FIFOs |
   | regs  |  [g0 odd   MX     ]    [g1 odd   MX     ]  | staging    |
   |       |  [g2 even  R0     ]    [g3 even  R0     ]  | packer     |
   | bm_*  |   channel B: g2 lanes     g3 lanes         | CRC        |
   |  ->   |  [g2 odd   MX     ]    [g3 odd   MX     ]  |  -> lnk_*  |
   |        estimator, C     clock root, dividers      | APB regs   |
   +------------------------------------------------------------------+
       south pins: stg_* dfl_*   clk_f rst_n phase_sync scan_*   apb_* irq


Outline
=======

The core is a 3:2 rectangle, wider than tall. It is sized for 56% utilization,
counted as the standard-cell area of the scan netlist plus the macro area,
over the core area. The eight macros take 1.205 mm\ :sup:`2` (685.49 x
219.77 um each). With the planning estimate of about 0.4 mm\ :sup:`2` of cells
the core comes to about 2,070 x 1,380 um. The exact outline is computed from
the cell area of the first synthesis of the full design, and is then frozen
with the RTL.


Macros
======

The SRAMs stand in two columns of two pairs. Each pair is one group, with its
even SRAM in R0 above a channel and its odd SRAM mirrored about the x axis
(MX) below it, so both face their pins into the channel. Because mirroring
keeps x, bit ``i`` of both read ports lies at the same x, and each lane is
placed under its own bits. Groups 0 and 1 share channel A, and groups 2 and 3
share channel B. No SRAM is rotated.

From north to south the stack is a 40 um halo to the core edge, the even row of
groups 0 and 1, channel A, their odd row, a 40 um gap between the macro backs,
the even row of groups 2 and 3, channel B, their odd row, a 40 um halo, and
the south band. A channel is 32 cell rows (121 um) high, and the gap between
the backs carries only the power grid and is blocked for placement. From west
to east the row is the input column (140 um), a 40 um halo, the column of
groups 0 and 2, an 80 um gap, the column of groups 1 and 3, a 40 um halo, and
the east column. Halos keep every cell at least 40 um from a macro side and
from the core edge where there are no pins, and one cell row along each pin
edge is left free for pin access.


Regions
=======

The block as a whole is sparse, with the cells covering about a quarter of the
area that the macros and their halos leave free. The channels are the dense
part, because every SRAM input register and read capture flop has to sit
beside its pin. The densities below are planned ceilings, from an estimate of
each unit's cells, and the sizes follow from the planned outline. Both are
checked on the placement density map of the first placed database, at the
chosen ``SKEW_DEPTH``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Region
     - Size (um)
     - Contents
     - Planned density
   * - West column
     - 140 x 1,240
     - Bitmap input registers, skid buffer, row counters, write bus fan-out
     - 30%
   * - Channel A, channel B
     - 1,450 x 121 each
     - SRAM input registers (falling edge), read capture, swap, eight lanes
       per group
     - 40%
   * - East column
     - 400 x 1,380
     - Skew FIFOs and taps, staging register, packer capture on the delayed
       ``clk_f`` branch, CRC, link output registers, and at its foot the APB
       registers, the snapshot and the ``clk_h`` configuration port
     - 45% at depth 8, 50% at depth 12
   * - South band
     - 1,670 x 140
     - Estimator and its configuration port, capture register ``C``, buffer
       control and address add, clock root and dividers, reset synchronizers
     - 55%

The skew FIFOs stay out of the channels. There they would push the channel
density to 54 to 60% at depth 8 and 85 to 95% at depth 12, before hold cells
and clock buffers. The estimator, with its three multipliers, is the largest
unit of the south band. It sits at the west end next to the stage pins and
may extend north into the foot of the west column, which has room to spare.


Pins
====

The bitmap port and ``bm_phase`` are on the west edge next to the input
column. The link port is on the east edge next to the packer. Everything else is on the south edge: the stage and deflector
ports at the west end near the estimator, the clock, reset, ``phase_sync`` and
scan pins in the middle next to the clock root, and the APB port and ``irq`` at
the east end near the register file.


Power grid and routing
======================

Signals route on Metal2 to Metal5. The grid has Metal1 rails along the cell
rows, Metal5 straps that cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and TopMetal1 straps that carry the block's supply
pins. TopMetal2 is left to the chip. Static IR drop is at most 3% on each rail,
measured from the TopMetal1 supply pins, and this is the block's share of the
chip's budget.

The 256-bit read from the eight SRAMs is the most crowded part of the routing,
which is why each lane sits under its own bits and the read data runs only
from the pin to the capture flop below it.
