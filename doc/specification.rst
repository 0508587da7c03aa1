=========================
Judith-BSF specification
=========================

Judith-BSF is one beamlet stream formatter of the writer's data path chip. It
takes bitmap rows of 32 four-bit doses from the decompressor and holds them in
a stripe buffer of eight SRAMs. Each group of eight columns is read at its own
row offset for the coarse stagger of the aperture plate, and the two adjacent
rows are interpolated by the measured stage error. Each column is then delayed
by its own fine skew, and the rows are packed into 256-row frames for the
chip's serializer. The chip carries 16 of these blocks, each serving 32 beamlet
columns.

This document describes the design. The clocks, resets and timing budgets are
in *Judith-BSF clocking and resets*, the placement of the units in
*Judith-BSF floorplan*, and everything seen at the ports and registers in
*Judith-BSF interface*.


Data flow
=========

A bitmap row arrives as 128 bits on ``clk_h`` (column ``c`` in bits
``4c+3`` to ``4c``) and is written into the stripe buffer. The buffer keeps the
last 1,024 rows of the stripe. Meanwhile the stage-error estimator follows the
interferometer position on ``clk_q`` and reports, for every ``clk_q`` cycle,
how far the stage is ahead of or behind its nominal position, in rows with a
6-bit fraction.

The output runs in slots of one ``clk_h`` cycle. A frame is 257 slots, one
overhead slot followed by 256 row slots. In the row slot for link row ``j``,
group ``g`` reads rows ``r_g`` and ``r_g + 1`` with::

    r_g = j + e_int + offset_g

where ``e_int`` is the integer part of the stage error. The 32 interpolator
lanes blend the two rows by the fraction, the skew FIFOs delay each column, and
the link packer sends the row as two 64-bit words on ``clk_f``. The overhead
slot carries the previous frame's trailer and the next frame's header. The
link thus sends 514 words per frame on 514 ``clk_f`` cycles, which is exactly
256 rows in 257 ``clk_h`` cycles and 11.264 Gb/s.

::

    bm_data --> bitmap in --> stripe buffer (8 SRAMs) --> 4 groups, 32 lanes
                 (clk_h)       W rows written              |
                                                           v
    stg_pos --> estimator --> e_int, f, stamp ------> skew FIFOs --> packer --> lnk_data
                 (clk_q)        (to clk_h)              (clk_h)      (clk_f)
                    |
                    +--> dfl_track

The beamlet drivers downstream expose link row ``j`` at a uniform period of
257/256 ``clk_h`` cycles, and the stage is driven at one row pitch per row
period. The estimator's nominal position therefore moves linearly in time,
without a step at the overhead slot. The stage error is then smooth, and a
stage exactly on its nominal line reads row ``j + offset_g`` in link row ``j``.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 52

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_clock``
     - ``bsf_clock_gen``
     - ``clk_f``
     - Root and replica dividers, scan clock muxes, phase outputs, reset
       synchronizers
   * - ``u_bitmap``
     - ``bsf_bitmap_in``
     - ``clk_h``
     - Valid/ready with a registered ready and a two-entry skid buffer, rows
       taken against ``STRIPE_ROWS``
   * - ``u_buffer``
     - ``bsf_stripe_buffer``
     - ``clk_h``
     - Slot sequencer, capture register ``C``, rows written (``W``), read and
       write addressing, readable window, writer limit, underrun, stale and
       late-start detection
   * - ``u_group0`` to ``u_group3``
     - ``bsf_group``
     - ``clk_h``
     - Two SRAMs with their falling-edge input registers, read capture, even
       and odd swap, eight interpolator lanes
   * - ``u_skew``
     - ``bsf_skew``
     - ``clk_h``
     - 32 column FIFOs of ``SKEW_DEPTH`` rows and their delay taps
   * - ``u_estimator``
     - ``bsf_estimator``
     - ``clk_q``
     - Tracking loop, nominal position, stage error in rows, tracking word,
       stripe start
   * - ``u_packer``
     - ``bsf_link_packer``
     - ``clk_h``, ``clk_f``
     - Staging register, header, stamp, CRC-32, trailer, 128 to 64 bits
   * - ``u_regs``
     - ``bsf_apb_regs``
     - ``pclk``
     - APB3 register file, snapshot and commit, status copies, interrupt
   * - ``u_config``
     - ``bsf_config_port``
     - ``clk_q``, ``clk_h``
     - Commit handshake, pending, staged and running configuration of both core domains

SRAMs, clock muxes, clock gates and synchronizers are used only through
their wrapper modules (``bsf_sram_2p512x32``, ``bsf_clock_mux``,
``bsf_clock_gate``, ``bsf_sync2``, ``bsf_reset_sync`` and ``bsf_clear_sync``),
which instantiate kit cells.


Stripe buffer
=============

Banking
-------

The buffer is eight two-port 512 x 32 SRAMs. SRAM ``[g][p]`` holds group ``g``
(columns ``8g`` to ``8g+7``, column ``8g+i`` in bits ``4i+3`` to ``4i``) for
the rows of parity ``p``, at address ``row[9:1]``. The buffer therefore holds
1,024 rows, and rows ``r`` and ``r + 1024`` share an address. Port A writes and
port B reads, both on ``clk_h``.

An incoming row is written into the four SRAMs of its parity. In every row
slot all eight SRAMs are read, so each group gets rows ``r_g`` and ``r_g + 1``
together, 256 bits in all. For an even ``r_g`` both SRAMs read address
``r_g >> 1``. For an odd ``r_g`` the odd SRAM reads ``r_g >> 1`` and the even
SRAM reads ``(r_g + 1) >> 1``, and the two words are swapped so that ``a`` is
always row ``r_g`` and ``b`` row ``r_g + 1``.

Readable window
---------------

The buffer counts the rows written in the stripe (``W``, 24 bits, from 0 at the
enable). A row is written when it leaves the skid buffer for the SRAMs. Row
``r`` is readable only while::

    W - 1024 + B <= r < W

where ``B`` is the back margin that the window uses. It equals
``BACK_MARGIN``, except after a commit that raises ``BACK_MARGIN`` once the
stripe has opened (in the prefill too). The writer limit takes the new value at once, but the rows between
the old and the new bottom of the window are still intact. The window's ``B``
therefore keeps the old value and rises by one in each cycle in which
``W - j`` falls (a row slot with no row written), until it reaches
``BACK_MARGIN``. While the writer falls back, the bottom of the window stays
where it was relative to the read row, and no intact row turns stale. A
commit that lowers ``BACK_MARGIN`` lowers the window's ``B`` at once. A slot
of group ``g`` is checked for its pair of rows.

* If ``r_g + 1 >= W``, the rows have not arrived. The group sends zero doses in
  this slot, and the slot counts one underrun (once per slot, whichever groups
  underran) and sets the sticky ``UNDERRUN`` bit.
* Otherwise, if both rows lie below 0, the group sends zero doses with no
  SRAM read and no flag.
* Otherwise, if the lowest of the pair's rows at 0 or above is below the
  window, the rows may already have been overwritten. The group sends zero
  doses and sets the sticky ``STALE`` bit.

Rows below 0 lie before the stripe and read as zero doses, with no SRAM read
for them. Row -1 thus blends zero into row 0, and row 0 is still checked
against the window. This happens routinely in the first slots, because the
rounded ``STEP`` lets the nominal run ahead of an exact stage by a fraction of
a count, which makes ``e_int = -1`` with ``f = 63``.

A read outside the window is not issued at all (``B_MEN`` and ``B_REN`` low).
The macro has no conflict handling, so this rule is what keeps a read and a
write off one address in one cycle. The window uses ``W`` as held in the
slot's address cycle, and the write that meets the slot's read at the SRAM
clock is row ``W`` itself, which shares its address with row ``W - 1024``.
``B`` must therefore be at least 1. A row written at one edge can be read by a
slot whose address cycle begins at that edge.

Writer limit
------------

The writer must never overwrite a row that a slot can still need. Let ``k`` be
the link row of the slot in its address cycle and ``e_int`` the integer stage
error held then. In an overhead slot ``k`` is the next row's index, and before
the first overhead slot both are taken as 0. The oldest row in the skid buffer is
written only while::

    W + 1 <= k + e_int + 1024 - 2 B

so the bottom of the window stays at least ``B`` rows below ``k + e_int``. The
limit is taken with offset 0, the lowest row any group could need, so lowering
an offset at a commit never finds its rows overwritten. When the limit holds
the writer back, ``bm_ready`` falls once the skid buffer is full.

Before streaming the writer can prefill up to ``1024 - 2B`` rows. With the
writer at its limit, the read row can step back by up to ``B`` rows below that
of an earlier slot and still find its rows. A larger step back is flagged
stale. Such steps are rarer than they look, because ``k`` advances by one row
in every row slot while ``e_int`` changes only every second slot, so a stage
that merely slows down never steps back.

Margins
-------

In one slot the four groups need rows ``k + e_int + offset_g`` and the row
above, so at the widest offset spread (offsets 0 and 511) a slot spans 513
rows. The other 511 rows of the buffer are all the slack there is, and they
are shared as follows.

* The back margin takes ``2B`` rows, ``B`` readable rows behind the read row
  for a backward step and ``B`` rows that the window keeps away from the
  overwrite point. ``B`` must be at least 1 (see `Readable window`_). Over the
  reference trajectories of the model the read row steps back by at most one
  row, so the reset value of 16 leaves room for disturbances beyond them.
  A raise of ``BACK_MARGIN`` after the enable takes its rows from the rest of
  the slack: a writer at its limit stops until ``k + e_int`` has advanced by
  twice the increase, and the window's margin rises as ``W - j`` falls (see
  `Readable window`_), so every row that a slot reads is still sent.
* The start margin is the number of rows, beyond those of the first slot, that
  the buffer must hold when streaming starts. A source at exactly 256 rows per
  257 cycles never builds any margin after the start, so the start margin is
  all that covers a stage running ahead of its nominal line after the start,
  and any stall of the source. Over the reference trajectories the integer
  error rises by at most 24 rows after the start. The reset value of 32 covers
  that and leaves 8 rows, about 80 ns at 200 MHz (91 ns at 176 MHz), for
  stalls of the source.
* The rest is headroom. A source faster than the row rate fills it, up to the
  writer limit, and it then covers a stage running ahead by that many rows.

The start check (see `States and stripe start`_) needs
``W >= max_g(offset_g) + e_int + 2 + START_MARGIN`` while the writer limit
allows at most ``1024 - 2B`` rows before streaming. Software must therefore
keep the largest offset plus ``START_MARGIN`` plus twice ``BACK_MARGIN`` at or
below 1,021 rows, which is 1,022 less the integer error of at most one row
that the start itself leaves. The defaults use 64 of the 511 rows at the
widest spread.

End of stripe
-------------

``STRIPE_ROWS`` gives the number of rows in the stripe (0 means no limit). Once
that many rows have been accepted, ``bm_ready`` stays low until the next
enable, or until a commit raises ``STRIPE_ROWS`` above the rows taken or sets
it to 0, so the first rows of the following stripe stay in the decompressor. A
slot that needs a row beyond the end underruns and sends zero doses.


Stage-error estimator
=====================

Loop
----

The estimator is a second-order tracking loop on the 32-bit interferometer
position (``stg_pos``, unsigned counts that wrap modulo 2\ :sup:`32`). It runs
one update per ``clk_q`` cycle::

    pred  = pos + vel
    innov = sample - pred
    pos   = pred + floor(Kp * innov)
    vel   = vel + floor(Ki * innov)

``pos`` is unsigned and wraps, so the stage may cross the counter's wrap
point. ``innov`` is the difference taken modulo the position's range, read as
a signed value and saturated to its width, and ``vel`` saturates too.
``floor`` is an arithmetic right shift, so it rounds toward minus infinity.
``innov`` and ``e`` keep fewer fraction bits than ``pos``, and drop the rest
by an arithmetic right shift (floor), like the gain products.
``Kp`` and ``Ki`` are the ``GAIN_P`` and ``GAIN_I`` registers. Without a valid
sample the loop coasts (``pos = pred`` and ``vel`` is kept). The formats of
every word are listed under `Word widths`_.

Nominal position
----------------

While streaming, the nominal position advances by ``STEP`` counts on every
``clk_q`` cycle. ``STEP`` is the row pitch times 512/257, rounded to the
register's LSB. That rounding would add up over a stripe into a growing error
in the read row, so the nominal is re-anchored every 257 ``clk_q`` cycles,
which is exactly two frames or 512 rows. With ``n`` counting ``clk_q`` cycles
from the start cycle::

    nominal = A_m + (n - 257 m) * STEP      for 257 m <= n < 257 (m + 1)
    A_0     = STRIPE_START
    A_m+1   = A_m + 512 * ROW_PITCH

Between anchors the nominal departs from the exact line by at most 128 LSBs
of ``STEP`` (0.002 counts), and the departure never accumulates. A ``STEP``
committed while streaming changes the advance from the ``clk_q`` change on,
with no step in the nominal, and a ``ROW_PITCH`` changes the next re-anchor,
which adds 512 of the running ``ROW_PITCH`` to the last anchor.
``STRIPE_START`` is read only until the start cycle.
``STRIPE_START`` is in whole counts, and ``STEP`` and ``ROW_PITCH`` share the
position's fraction.

Error, rows and tracking word
-----------------------------

A second ``clk_q`` stage forms ``e = pos - nominal`` (signed counts with a
fraction) and its product with ``ROWS_PER_COUNT`` (unsigned, rows per count).
The result ``e_rows`` gives the integer row and the 6-bit fraction::

    e_int = floor(e_rows), saturated to -256 .. 255
    f     = the 6 bits of e_rows below the binary point, rounded down

When ``e_int`` saturates, ``f`` is set to 0 at -256 and to 63 at 255, and a
row slot that uses such a value sets the sticky ``ERR_SAT`` bit. The error register also carries the stamp,
which is the integer part of ``pos``.

The interpolator already moves the data by ``e_int + f/64`` rows, so the
deflector must apply only the error that is left. A driver that applied the
whole error would pull the beam back as well, and the pattern would land off
by the whole error. The tracking word ``dfl_track`` is therefore the rest of
``e_rows`` below the fraction's LSB, turned back into counts::

    r         = e_rows - e_int - f/64, kept to 2^-20 row
    dfl_track = floor(256 * r * ROW_PITCH), ROW_PITCH kept to 2^-6 count

The word is signed, in counts with 8 fraction bits. Because ``f`` is rounded
down, ``r`` lies in [0, 1/64) row and the word runs from 0 to just under
``ROW_PITCH / 64`` counts, that is 0.125 to 4 counts over the supported
pitches. Whole counts would read 0 nearly all the time at small pitches, which
is why the word keeps 8 fraction bits. The two truncations lose less than
2\ :sup:`-11` count, so the word is the exact rest rounded down or one LSB
below it. While ``e_int`` saturates the rest is not known, and the word is
0x7FFF above the window and 0x8000 below it. The multiply by ``ROW_PITCH``
follows the row product in the same cycle, so the word still leaves with the
row and fraction.

For example, at a pitch of 64 counts a stage 208.4 counts (3.256 rows) ahead
of its nominal reads ``e = 208.398`` counts, so ``e_int = 3``, ``f = 16``, and
``dfl_track`` is 0x0066 (0.398 counts). At -160.3 counts, ``e_int = -3``,
``f = 31`` and the word is 0x00B3 (0.699 counts).

States and stripe start
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - ``IDLE``
     - No stripe is open. ``pos``, ``vel`` and the error register are 0,
       ``dfl_valid`` is 0 and ``dfl_track`` is 0.
   * - ``ACQUIRE``
     - Entered when a stripe opens, that is when an enable takes effect. The
       first valid sample registered at or after the first ``clk_q`` edge
       after the stripe opens (one ``clk_h`` edge after the enable is taken)
       sets ``pos`` to the sample and ``vel`` to ``STEP``.
   * - ``TRACK``
     - The loop runs and the nominal is held at ``STRIPE_START``. The buffer
       prefills meanwhile.
   * - ``STREAM``
     - The nominal advances, ``dfl_valid`` is 1 and the slots run.

The start cycle is the ``clk_q`` cycle in ``TRACK`` whose error update sees
``pos - STRIPE_START >= 0`` (signed difference of the integer parts). The
estimator is in ``STREAM`` from the next cycle, and a start flag travels with
that error value into ``clk_h``. At the start the integer error is 0 or 1 row,
because ``pos`` has passed ``STRIPE_START`` by less than one cycle's travel,
which is just under two rows at nominal speed.

If the buffer does not then hold rows 0 to ``max_g(offset_g + e_int) + 1 +
START_MARGIN``, the sticky ``LATE_START`` bit is set. Streaming starts anyway
at the right time, and slots whose rows are missing send zero doses and count
as underruns until the rows arrive.


Slots and frames
================

The ``clk_q`` edge ``n`` falls together with ``clk_h`` edge ``2n``. A capture
register on ``clk_h`` (``C``) takes the integer error, fraction, stamp, start
flag and saturation bit on every ``clk_h`` edge. Because the error register
changes only on ``clk_q`` edges, ``C`` takes each new value at ``clk_h`` edge
``2n + 1``, in the middle of the ``clk_q`` cycle. No ``clk_q`` net runs to the
groups.

The first cycle in which ``C`` holds the start flag is the first slot of the
stripe. It is an overhead slot, which sends the header of frame 0 and no
trailer. Then come 256 row slots for link rows 0 to 255, an overhead
slot with the trailer of frame 0 and the header of frame 1, 256 row slots for
rows 256 to 511, and so on. Each row slot uses the ``C`` value that is current
in its address cycle, so two consecutive slots share one error value.

A disable takes effect at the next overhead slot, which sends the last
trailer and an end header and closes the stripe. The sequencer is idle from
the edge that ends the end slot's address cycle, so a commit loaded by then
takes effect at the next edge. The estimator returns to ``IDLE``, and rows
still in the skid buffer are dropped.


Interpolator and skew FIFOs
===========================

Each group has eight lanes. With ``a`` from row ``r_g`` and ``b`` from row
``r_g + 1``, a lane computes::

    d = (64 a + (b - a) f + 32) >> 6

which is exact and rounds half up to four bits. For example ``a = 0``,
``b = 15`` gives ``d = 7`` at ``f = 31`` and ``d = 8`` at ``f = 32``. The
fraction and the row parity travel with their slot through every stage, so a
lane always blends the pair that was read for it.

Every column has a FIFO of ``SKEW_DEPTH`` stages. Stage 0 takes the lane result
once per row slot (never in an overhead slot), and the column sends stage
``min(delay_c, SKEW_DEPTH - 1)``, where ``delay_c`` is the column's 4-bit
delay. Column ``c`` of link row ``j`` therefore carries the lane result of row
slot ``j - delay_c``. All stages are cleared to zero doses when streaming
starts, so the first rows of a stripe carry zeros in delayed columns and
nothing from the previous stripe. ``SKEW_DEPTH`` is a parameter, legal from 6
to 12, and changes no throughput. The block is built at depth 6, the end of the
range nearest the planned cell count (see *Judith-BSF floorplan*).

The planned size is corrected to the measured count: 36,220 cells from
synthesis and 43,744 standard cells in the final database of release 3.0's
release run (r24), with the eight SRAMs, against the requirements' estimate
of about 31,000 (*Judith-BSF floorplan*, Cells by unit). Release 2.0 (run r19)
had 40,130 and 47,546. The estimator's arithmetic and the cells that the flow
adds (the clock tree with its gate feeds, repair and hold buffers and shared
tie cells) make up most of the difference. The sign-off size check's
limit is 62,000 cells.


Power
=====

Release 2.0 draws 72.40 mW on the sign-off workload at the typical corner
(run r20). Every enabled register there took every clock edge and held its
value through a feedback multiplexer, and the clock network and the flops'
clock pins made up about a third of the total (*r21 power baseline*). Most
configuration and status registers load only on a write, a commit, an apply
or a stripe start, so release 3.0 gates their clocks.

A bank is one group of registers with one clock and one load condition. Every
bank of eight or more flops whose enable is low in at least half of the
workload's cycles is gated, except the one named below. The duty is the share
of its clock's edges with the enable high, from run r21.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 14 32

   * - Bank
     - Flops
     - Clock
     - Duty
     - Enable
   * - Register file, one bank a register
     - 330
     - ``pclk``
     - 0.06% each
     - A write to the register's address
   * - Snapshot
     - 331
     - ``pclk``
     - 0.12%
     - Commit start
   * - Counts at the stripe start, ``pclk`` copies
     - 32
     - ``pclk``
     - 0.06%
     - Synchronized epoch changed
   * - Pending configuration
     - 331
     - ``clk_q``
     - 0.20%
     - Synchronized request edge
   * - Running ``clk_q`` configuration
     - 154
     - ``clk_q``
     - 23.9%
     - ``clk_q`` apply
   * - Running ``clk_h`` configuration and ``clk_q`` stage
     - 331
     - ``clk_h``
     - 23.7%
     - ``clk_h`` apply
   * - Second skid-buffer entry
     - 128
     - ``clk_h``
     - 0.03%
     - Row accepted while the head is held
   * - Skew FIFO taps
     - 96
     - ``clk_h``
     - 0.33%
     - Overhead slot
   * - Header and trailer fields
     - 38
     - ``clk_h``
     - 0.33%
     - Overhead slot
   * - Frame number and underrun count
     - 24
     - ``clk_h``
     - 0.33%
     - Overhead slot, or an underrun slot below 255
   * - Counts at the stripe start
     - 32
     - ``clk_h``
     - 0.03%
     - Stripe start
   * - Packer capture payload
     - 128
     - ``clk_f``
     - 49.8%
     - Capture phase

The estimator's anchor (39 flops on ``clk_q``, duty 23.5%) is left ungated.
It saves about 0.06 mW, and the estimator is proven equal to release r11's
by a single-clock formal model, which a gate inside it would take away.

Each gate drives at most eight flops, the Liberty fanout limit, so a bank has
one gate for every eight flops, all on the bank's enable. *Judith-BSF
clocking*, section Clock gates, gives their timing and their place in the
trees.

The release's power target is 68.0 mW on the same workload at the typical
corner. The flops of the gated banks draw 4.86 mW in release 2.0, and the
packer's capture payload, gated after the plan's review (CG-3 in *Judith-BSF
design review*), is not counted. With the gates the flops take an edge only
while their enable is high, which leaves 0.37 mW (the two running
configurations at their duty of about 24%), so 4.49 mW comes off, and
72.40 - 4.49 = 67.91 mW. The gates take the place of about as many leaf
buffers as there are gates, and the saving on the tree above them is not
counted, so the target rounds up to 68.0 mW.

Speed grades
============

The block has two speed grades, which differ only in the ``clk_f`` period.
Release 3.1 is the 176 MHz grade. Release 4.0 is the 200 MHz grade: the
chip's next grade runs the serializer, and with it ``clk_f``, at 200 MHz. Release
4.0 keeps the function, the ports, the pin positions and the outline of
release 3.1, so that it takes release 3.1's place on the chip, and it is
implemented again from the RTL for the shorter period. Release 4.1 is
release 4.0 with the hold repair of its ECO redone, and takes its place.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - 176 MHz (ns)
     - 200 MHz (ns)
     - Derivation
   * - ``clk_f``
     - 5.682
     - 5.000
     - The serializer's word rate.
   * - ``clk_h``
     - 11.364
     - 10.000
     - ``clk_f`` / 2, rising on every second ``clk_f`` rising edge.
   * - ``clk_q``
     - 22.728
     - 20.000
     - ``clk_f`` / 4, rising together with ``clk_h``.
   * - ``pclk``
     - 20.000
     - 20.000
     - The chip's APB clock, unchanged.
   * - ``scan_clk``
     - 40.000
     - 40.000
     - Test control's shift clock, unchanged.

Setup uncertainty stays at the 176 MHz values, 0.171, 0.341 and 0.682 ns on
``clk_f``, ``clk_h`` and ``clk_q`` (3.4% of the new periods, where 3% would
give 0.150, 0.300 and 0.600 ns). The sign-off limits hold these values as the
least allowed. The uncertainty stands for the PLL's jitter and for the
variation of the trees that the timing does not model, and neither shrinks
with the period. Hold uncertainty stays at 0.050 ns.

The neighbours do not change, so each port's outside delay stays as the
interface gives it, and the shorter period comes off the time left inside
the block: the period less the outside delay and the capture clock's setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 16 16

   * - Ports
     - Clock
     - Outside (ns)
     - Inside at 176 MHz (ns)
     - Inside at 200 MHz (ns)
   * - ``bm_data``, ``bm_valid``, ``bm_ready``
     - ``clk_h``
     - 4.5
     - 6.523
     - 5.159
   * - ``stg_pos``, ``stg_valid``
     - ``clk_q``
     - 11.4
     - 10.646
     - 7.918
   * - ``dfl_track``, ``dfl_valid``
     - ``clk_q``
     - 10.2
     - 11.846
     - 9.118
   * - ``lnk_*``, ``*_phase``, ``phase_sync``
     - ``clk_f``
     - 3.1
     - 2.411
     - 1.729
   * - APB and ``irq``
     - ``pclk``
     - 8.0
     - 11.400
     - 11.400

The link and phase outputs keep 1.9 ns of the 5.0 ns period, less the
uncertainty, for the register's clock-to-output, the wire to the pin and the
output buffer, measured from the ``clk_f`` mean arrival. The link pins are on
the east edge, ``stg_phase``, ``dfl_phase`` and ``phase_sync`` on the south
edge, and ``bm_phase`` on the west edge, beside the bitmap port, about
2.2 mm from the clock generator's phase registers, which makes it the
narrowest of them.

The bounds on the ``pclk`` crossings follow the periods (*Judith-BSF
clocking*, section Crossings): to and from ``clk_h`` the bound is one ``clk_h``
period, 10.000 ns, and to and from ``clk_q`` one ``pclk`` period, 20.000 ns,
the shorter of the two periods in each case. ``rst_n``'s assertion is bounded
by one ``clk_f`` period, 5.000 ns, and ``presetn``'s by one ``pclk`` period. The
commit's snapshot is loaded on ``clk_q`` at least two ``clk_q`` periods after
it changes, which is 40 ns at 200 MHz against the bound of 20 ns on its
delay, so the argument holds with 20 ns in hand (45.456 ns and 25.456 ns at
176 MHz). The counts at the stripe start are taken on ``pclk`` two ``pclk``
edges after they change, 40 ns, against their new bound of 10 ns.

The constraints take the grade from one variable, the ``clk_f`` period
(``CLK_F_PERIOD``, 5.000 by default), and derive every period, bound and
exception from it, so that one set of constraints serves both grades.

The 200 MHz grade's targets:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Figure
     - Target
     - Derivation
   * - ``clk_f`` period
     - 5.000 ns
     - The grade, met in both modes at every corner with the uncertainties
       above and 5% on-chip variation.
   * - Power on the sign-off workload, typical corner
     - at most 77.3 mW
     - Release 3.0's target of 68.0 mW (section Power) scaled by 200/176. The
       workload takes the same cycles, so each net toggles as often per
       cycle and dynamic power grows with the clock rate; leakage does not,
       so the scaling is a bound rather than an estimate.
   * - Hold buffers
     - at most 644
     - Release 2.0's count, before the clock gates. Release 3.0 took 1,286,
       because tree padding by delay cells shrinks less at the fast corner
       than the buffers it is matched against, and gated branches arrive late
       at the fast corner. Trees whose matched branches use the same cell
       types hold their skew at both corners, and then need no more hold
       repair than release 2.0's trees.
   * - Insertion delay at the slow corner
     - 2.7 ns on ``clk_f``, 3.2 ns on the divided clocks, within 5%
     - Unchanged: the neighbours balance to the same targets, and the port
       budgets count from the mean arrival, so the targets cost no port time.
   * - Skew
     - 0.6 ns within each domain and at every crossing register, at both
       corners
     - Unchanged.
   * - Divided edges
     - every ``clk_h`` and ``clk_q`` edge on a ``clk_f`` edge
     - On the RTL and on the routed netlist with SDF at both corners,
       unchanged.
   * - Static IR drop, DRC, LVS, antennas, electrical limits
     - 3% a rail; clean
     - The sign-off limits, unchanged. The higher rate raises the current by
       at most the power's ratio.
   * - Throughput and latency
     - 257 ``clk_h`` cycles a frame; stage sample to lane result within 5
       ``clk_q`` cycles
     - Counted in cycles, so unchanged by the period.
   * - Coverage and mutants
     - the sign-off limits
     - The bench and the function do not change.

Release 3.1's cell, area and utilization figures remain the reference for the
outline: the die and core stay those of release 3.1, and the cell limit stays
62,000.

Spare cells
-----------

A later functional change should be possible as a metal-only ECO, which
needs gates already placed near any logic it may touch. After global
placement the flow (``flow/spare_cells.tcl``) places clusters of spare cells
over the core, each with the common patch kinds:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Cell
     - A cluster
     - Use
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - one each
     - Qualifying or widening a condition, as functional ECO 1's AND2 did.
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - one each
     - Inversions and the other two-input functions with an inverter.
   * - ``sg13g2_mux2_1``
     - one
     - A selection, or a hold path on an enable.
   * - ``sg13g2_xor2_1``
     - one
     - Parity and compare terms.
   * - ``sg13g2_sdfrbpq_1``
     - one
     - A register, on ``clk_h``, where most of the logic lies.
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - three and one
     - The cluster's own input ties, at most eight pins a tie cell (the
       Liberty fanout limit), so that a patch rewires only spare nets.

The clusters start from a grid of 280 by 215 um over the core; a point that
falls on an SRAM or its keep-out moves to the nearest free pair of rows, and
a point that lands within 107 um of a cluster already placed is dropped. The
rule is that every standard-cell site lies within 250 um (Manhattan) of a
cluster. Every input is tied, gates and tie cells are
``dont_touch`` so that repair leaves them, and outputs are open. The spare
flops are left free: the tree builder takes them as sinks on ``clk_h``
(a ``dont_touch`` flop stops it), their data and scan inputs are tied low and
their reset high, and they are on no scan chain.

On release 4.1's final database (run r32) the rule gives 41 clusters, 492
cells (328 gates and flops, 164 tie cells) and 6,769.5 um2: 0.20% of the
core and 0.96% of the standard-cell area (702,824 um2; utilization 57.06%
with the spares, 56.85% without), with every site within 248.5 um of a
cluster. Release 4.0's (run r29) had the same spares and placement, in
710,882 um2 of cells. The spares count in every cell, area and utilization figure.
Functional ECO 1's AND2 would have been ``spare_0_6_and2``, 111.6 um
(Manhattan) from the commit start's driver there (``u_regs/_1588_``).

Functional ECO 1
================

Release 3.1 corrects one function of release 3.0 (CG-5 in *Judith-BSF design
review*): a ``COMMIT`` write while ``presetn`` is low started a commit. In the
corrected RTL the commit start also needs the ``pclk`` synchronizer's output
of ``presetn`` (*Judith-BSF interface*, section APB port in reset). Release
3.0 is in chip integration, so its placement, clock trees and routing stay,
and the change is made as a patch to its routed database, not as a new
implementation.

In release 3.0's netlist the commit start is one net, driven by one AND4 and
read by three buffers, one clock gate and the request's next-state logic. The
patch moves the AND4's output onto a new net and adds one AND2, which takes
that net and a copy of the synchronized reset and drives the commit start net
again, so that every load sees the new function and no other net changes its
function. The copy of the reset is the nearest net of the reset's buffer tree
that has room for one more load under Liberty's fanout limit of 8. The new
cell goes on a run of whole filler cells next to the median of its pins,
whose widths add up to its own, with no signal wire on Metal1 over it, so
that only those fillers come out and no new filler goes in. The plan that
``eco/eco1/derive.py`` makes from release 3.0's database names them.

The patch's targets, which ``signoff/judith_bsf_eco1.toml`` holds as goals:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - 1
     - The AND2. The commit start keeps its loads and the AND2 drives about
       what the AND4 drove, so no buffer is needed, and the two nets that
       change are short enough to need no antenna diode.
   * - ``cells_removed``
     - at most 2
     - Fillers only, those under the AND2: its five sites are covered by
       whole fillers, and the plan's run is a fill_4 and a fill_1.
   * - ``cells_moved``
     - 0
     - Every start cell is locked through the patch.
   * - ``nets_rerouted``
     - at most 3
     - The commit start net (new driver), the reset copy (new load) and the
       AND4's new output net.

The frozen check holds the ports, pin shapes and order, the outline, the
placement of every start cell and the clock trees, with no exception: the
fillers that come out are not counted as start cells there.

Link packer
===========

A staging register on ``clk_h`` next to the packer holds each slot's 128-bit
row, or an overhead marker, with its tags. A ``clk_f`` register captures it in
the middle of the ``clk_h`` period, enabled from the replica divider. The
packer then sends the low word (columns 0 to 15) and the high word (columns 16
to 31) on two ``clk_f`` cycles. In an overhead slot it sends the trailer, with
the CRC-32 it has accumulated over the frame, and the next header. The word
formats and the CRC are specified in *Judith-BSF interface*.


Pipeline
========

Stage to lane
-------------

A stage sample must reach the interpolator within five ``clk_q`` cycles. Edges
count from the ``clk_q`` edge at which the metrology launches the sample (edge
0), and ``clk_q`` edge numbers are used throughout, so ``clk_h`` edges fall on half
numbers and falling ``clk_h`` edges on quarter numbers.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Clock
     - Register and the logic in front of it
   * - 0
     - metrology
     - Sample launched by the stage interface
   * - 1
     - ``clk_q``
     - Input register (``stg_valid``, ``stg_pos``)
   * - 2
     - ``clk_q``
     - Loop state ``pos`` and ``vel`` (prediction, innovation, both gains)
   * - 3
     - ``clk_q``
     - Error register (``e``, rows, integer, fraction, saturation, stamp,
       tracking word)
   * - 3.5
     - ``clk_h`` rising
     - Capture register ``C``
   * - 3.75
     - ``clk_h`` falling
     - SRAM read address and enables (address add and window check in front)
   * - 4
     - ``clk_h`` rising
     - SRAM clock
   * - 4.5
     - ``clk_h`` rising
     - Read capture below the macro
   * - 5
     - ``clk_h`` rising
     - Lane result (swap and interpolation in front)

This is exactly five, so no stage can be added anywhere on the path. The
tracking word leaves on ``dfl_track`` from the error register at edge 3.

Slot pipeline
-------------

Every slot passes the same stages, one ``clk_h`` cycle each, so the pipeline
takes a slot on every cycle and never stalls. With ``a`` the ``clk_h`` edge
that begins the slot's address cycle:

==========================  ==========================================================
Edge                        Register
==========================  ==========================================================
``a``                       Slot state, row bases, window and writer limits, ``C``
``a + 0.5`` (falling)       SRAM address and enables, write row and data
``a + 1``                   SRAM clock (read, and the write of the row issued with it)
``a + 2``                   Read capture
``a + 3``                   Lane result
``a + 4``                   Skew FIFO shift (row slots only)
``a + 5``                   Staging register next to the packer
``clk_f`` edge ``2a + 11``  Packer capture, in the middle of the ``clk_h`` period
``clk_f`` edge ``2a + 12``  First link word (low half, or the trailer)
``clk_f`` edge ``2a + 13``  Second link word (high half, or the header)
==========================  ==========================================================

The sequencer computes the next slot's row bases and limits from the running
configuration one cycle ahead, which is why a configuration change is loaded
in the last row slot of a frame and used from the overhead slot on.


Configuration and commit
========================

The configuration covers the enable, the stripe start, the nominal step, the
row pitch, rows per count, the loop gains, the start and back margins, the
stripe length, the four group offsets (9 bits, 0 to 511) and the 32 column
delays. Software writes it into the APB register file on ``pclk``, and a write
to ``COMMIT`` makes it active.

A commit copies every configuration register into a snapshot, which has no
reset. It then raises one four-phase request, which ``bsf_sync2`` takes into
``clk_q`` alone. The configuration port (``u_config``, module
``bsf_config_port``) loads the whole snapshot, both domains' parts, into
pending copies on ``clk_q`` at the synchronized request edge and acknowledges.
The snapshot is held still from the copy until the acknowledge has returned,
so the core always loads one whole configuration, and a further ``COMMIT``
waits (``apb_pready`` low) until then.

The pending copies become the running configuration when the sequencer says
so. While it is idle, which covers the time before an enable, the prefill and
the wait for the stripe start, that is on every cycle. While streaming it is
once per frame, so a configuration never changes inside a frame. The ``clk_h``
part is taken from its pending copy at the sequencer's apply, and at that same
edge the ``clk_q`` part is copied into a stage on ``clk_h``. The ``clk_q``
domain follows a frame toggle from the sequencer and runs from the stage at
its next apply. Both parts cross between ``clk_q`` and ``clk_h`` on their
synchronous relation, so a load that lands between the ``clk_h`` apply and the
``clk_q`` apply of one boundary waits for the next boundary in both domains,
and the two parts always change at the same overhead slot (review case SR-6).
Both domains share one enable, the running enable of ``clk_h``, which the
estimator follows for its idle state. The exact cycles are given in *Judith-BSF interface*, section
Commit and snapshot.

An enable that takes effect starts a new stripe from an empty buffer, and
the interface specification lists everything it clears. Status flows the other way through synchronized
copies held on the ``pclk`` side, so a status read never waits for the core.


Word widths
===========

The estimator's words are sized by the format-fitting method of *Custom
Floating-Point Formats* (section 5) and *New Number Formats for FFT IP Cores in
Optical OFDM Transceivers* (sections III and V), applied in fixed point. The
format-fitting study in ``model/`` profiles every internal value of an
unquantized loop over seven reference trajectories (constant speed,
acceleration, ramp, vibration, noise, missing samples and a counter wrap) at
pitches of 8, 64, 100.37 and 256 counts per row, for 6,000 ``clk_q`` cycles
each. Each word gets the integer bits for twice its largest value, unless the
window or the interface needs more. Each then gets the fewest fraction bits
that keep its own share of the row error under 1/1024 row, and all of them
together under a quarter of the fraction's LSB (1/256 row).

In the table, a format ``i.f`` has ``i`` integer bits, sign included where
the word is signed, and ``f`` fraction bits. The position's unit is one
interferometer count.

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 36

   * - Word
     - Format
     - Largest value
     - Reason
   * - ``pos``, nominal, anchor
     - unsigned 32.16, wrapping
     -
     - 14 fraction bits would do. 16 let ``pos``, ``STEP`` and ``ROW_PITCH``
       share one format. The anchor starts at a whole count and moves by 512
       pitches, so its nine lowest bits are always 0 and are not stored.
   * - ``STEP``, ``ROW_PITCH``
     - unsigned 16.16
     -
     - Register format, same fraction as ``pos``
   * - ``vel``
     - signed 12.16, saturating
     - 520.4
     - Profile
   * - ``innov``
     - signed 12.8, saturating
     - 858.6
     - Profile
   * - ``GAIN_P``, ``GAIN_I``
     - unsigned 0.16
     -
     - Register format
   * - ``e``
     - signed 18.8, saturating
     - 6,587.7
     - Window: 256 rows at a pitch of 256 counts
   * - ``ROWS_PER_COUNT``
     - unsigned 0.26
     -
     - Its rounding moves a row by at most 0.0005 at the window's edge
   * - ``e_int``
     - signed 9.0
     - 25.8
     - Window range, -256 to 255 rows
   * - ``f``
     - unsigned 0.6
     -
     - Interpolator
   * - ``dfl_track``
     - signed 8.8
     - below 4
     - Interface. At most one fraction LSB, ``ROW_PITCH / 64``, inside the
       window. Eight fraction bits keep the word off 0 at a pitch of 8.

The products of the gains and the innovation (largest values 375.7 and 53.7)
are not stored. With these formats the largest row error against the
unquantized loop is 0.0012 row over all 28 runs, against the budget of
0.0039 row. Of 156,121 fractions, 832 differ by one LSB from the unquantized
loop's, all at a rounding boundary. The supported row pitch is 8 to 256
counts. The formats are parameters of the RTL package.
