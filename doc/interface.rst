======================
Judith-BSF interface
======================

This document specifies what is seen at the ports and registers of
``judith_bsf``. Every output comes straight from a register, and no path runs
combinationally from an input to an output. The design behind it is described
in *Judith-BSF specification* and the clocks in *Judith-BSF clocking and
resets*.


Ports
=====

Budgets are the external delays at the port in the functional mode, counted
from the mean clock arrival at the block's registers, with minimum delays of
zero. Port registers use the rising edge of their clock. The edge column gives
the side of the block. In the shift mode every data input (``scan_in`` and
``phase_sync`` included) and every output has a budget of 0 to 8 ns against
``scan_clk`` instead, a fifth of the scan period, which is left to test
control.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns) and notes
   * - ``clk_f``
     - in
     - 1
     -
     - south
     - 200 MHz from the chip PLL (176 MHz in release 3.1, *Judith-BSF specification*, Speed grades)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``phase_sync``
     - in
     - 1
     - ``clk_f``
     - south
     - input 3.1, starts the dividers
   * - ``bm_data``
     - in
     - 128
     - ``clk_h``
     - west
     - input 4.5, column ``c`` in bits ``4c+3`` to ``4c``
   * - ``bm_valid``
     - in
     - 1
     - ``clk_h``
     - west
     - input 4.5
   * - ``bm_ready``
     - out
     - 1
     - ``clk_h``
     - west
     - output 4.5
   * - ``bm_phase``
     - out
     - 1
     - ``clk_f``
     - west
     - output 3.1
   * - ``lnk_data``
     - out
     - 64
     - ``clk_f``
     - east
     - output 3.1
   * - ``lnk_valid``, ``lnk_sof``
     - out
     - 1
     - ``clk_f``
     - east
     - output 3.1
   * - ``stg_pos``
     - in
     - 32
     - ``clk_q``
     - south
     - input 11.4, interferometer counts, unsigned, wrapping
   * - ``stg_valid``
     - in
     - 1
     - ``clk_q``
     - south
     - input 11.4
   * - ``stg_phase``
     - out
     - 1
     - ``clk_f``
     - south
     - output 3.1
   * - ``dfl_track``
     - out
     - 16
     - ``clk_q``
     - south
     - output 10.2, signed counts with 8 fraction bits
   * - ``dfl_valid``
     - out
     - 1
     - ``clk_q``
     - south
     - output 10.2
   * - ``dfl_phase``
     - out
     - 1
     - ``clk_f``
     - south
     - output 3.1
   * - ``pclk``
     - in
     - 1
     -
     - south
     - 50 MHz, asynchronous to ``clk_f``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - input 8, byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - input 8
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - input 8
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - output 8
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - output 8
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - south
     - output 8, level, active high
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 25 MHz in the shift mode
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - south
     - held at 0 in the functional mode
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south
     - no budget in the functional mode
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south
     - no budget in the functional mode


Clock phase
===========

``bm_phase`` tells a neighbour the phase of the block's ``clk_h``, and ``stg_phase``
and ``dfl_phase`` (which are equal) the phase of the block's ``clk_q``. Each is a
``clk_f`` register that leads its divided clock by one ``clk_f`` cycle. In
the ``clk_f`` cycle that ends at edge ``n + 1``, the phase output equals the
level that the divided clock takes at edge ``n + 1``. A neighbour that
registers the phase output on the rising edge of ``clk_f`` therefore holds
exactly the block's ``clk_h`` or ``clk_q`` level, changing on the same ``clk_f`` edges
as the block's, from the first divided edge on.

With ``s`` the ``clk_f`` edge that samples ``phase_sync`` at 1, the levels
are as follows (divided clock levels at the divider output, before the tree).

===================  =========  ============  =========  ===========================
``clk_f`` cycle      ``clk_h``  ``bm_phase``  ``clk_q``  ``stg_phase``, ``dfl_phase``
===================  =========  ============  =========  ===========================
before ``s+1``       0          0             0          0
``s+1`` to ``s+2``   0          1             0          1
``s+2`` to ``s+3``   1          0             1          1
``s+3`` to ``s+4``   0          1             1          0
``s+4`` to ``s+5``   1          0             0          0
``s+5`` to ``s+6``   0          1             0          1
===================  =========  ============  =========  ===========================

The pattern then repeats every four cycles. ``bm_phase`` is high in every
cycle that ends with a ``clk_h`` rising edge. ``stg_phase`` is high in the
cycle that ends with a ``clk_q`` rising edge and in the cycle after it. All
three are low while ``rst_n`` is low and until ``phase_sync`` starts the
dividers.

``phase_sync`` is sampled on every ``clk_f`` rising edge once the ``clk_f``
domain has left reset. The first edge that samples it at 1 starts the
dividers through a capture flop, so ``clk_h`` and ``clk_q`` rise first two
edges later, at ``s + 2`` (see *Judith-BSF clocking and resets*, section
Start by phase_sync). Later values are ignored until the next ``rst_n``.


Resets
======

No port accepts a transfer while the logic behind it is in reset. The table
gives the ports' state during each reset alone, with the other reset high.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - ``rst_n`` low
     - ``presetn`` low
   * - Bitmap
     - ``bm_ready`` 0, ``bm_phase`` 0
     - unaffected
   * - Stage
     - samples ignored, ``stg_phase`` 0
     - unaffected
   * - Deflector
     - ``dfl_valid`` 0, ``dfl_track`` 0, ``dfl_phase`` 0
     - unaffected
   * - Link
     - ``lnk_valid`` 0, ``lnk_sof`` 0, ``lnk_data`` 0
     - unaffected
   * - APB
     - transfers served, ``COMMIT`` writes held (see `Commit and snapshot`_)
     - no transfer completes, ``apb_pready`` 0, ``apb_pslverr`` 0,
       ``apb_prdata`` 0, ``irq`` 0 (see `APB port in reset`_)
   * - ``phase_sync``
     - ignored
     - unaffected

A core reset (``rst_n``) stops the divided clocks and clears the datapath and
the running configuration. A stripe in progress is cut without a trailer or
an end header. The register file and the snapshot are kept. When the core
leaves reset it reloads the last committed snapshot with the enable forced to
0, so ``bm_ready`` stays low and nothing streams until a new commit sets the
enable. Before the first commit the snapshot holds no defined values, and only
its enable, forced to 0, matters until a commit is made.

An APB reset (``presetn``) returns every register to its reset value and
clears ``IRQ_STATUS`` and ``IRQ_ENABLE``. It leaves the snapshot, the commit
handshake, the running configuration and the core alone, so a stripe in
progress goes on unchanged and no commit is made.

APB port in reset
-----------------

The APB port is in reset from the fall of ``presetn`` until its reset
synchronizer releases it, at the second ``pclk`` rising edge after ``presetn``
rises, or the third when the synchronizer resolves the release one edge late.
In ``scan_mode`` the synchronizer is bypassed and the port is in reset exactly
while ``presetn`` is low. The master may drive any transfer at any time, and
while the port is in reset:

* no transfer completes: ``apb_pready`` is 0 within 2.6 ns of the fall of
  ``presetn`` (slow corner), ``apb_pslverr`` and ``irq`` within 3.2 ns and
  ``apb_prdata`` within 4.8 ns;
* no register is written, and no write to ``COMMIT`` starts a commit, at any
  edge that sees the fall of ``presetn`` (below), including the edge at which
  the synchronizer releases the port;
* a read has no side effect (no register of the map has one at any time).

``presetn`` is asynchronous, and its fall reaches the logic that starts a
commit through the synchronizer and the reset tree. A ``pclk`` edge sees it
there when ``presetn`` falls at least 4.8 ns before the edge at the slow
corner (1.9 ns at the fast corner). A ``COMMIT`` write whose first access
cycle ends at an edge closer than that to the fall of ``presetn`` may still
start a commit, and the snapshot may then hold reset values for some
registers, since the register file's reset reaches the snapshot's inputs
sooner. The master or the system's reset control must not let ``presetn``
fall in that window before the edge at which a ``COMMIT`` write takes effect
(the end of its first access cycle, or of its wait). Release 4.3 measures
4.270 ns at the slow corner and 1.757 ns at the fast corner, and
``apb_pready`` 2.261 ns (run r39, ``make presetn-window``).

The port keeps no state of a transfer that ``presetn`` cuts before its
``apb_pready``. A transfer whose first access cycle ended before ``presetn``
fell has already taken effect at that edge: its register write is then undone
by the reset, and its ``COMMIT`` write goes on to the core, since the commit
handshake belongs to the core reset, though the master never sees its
``apb_pready``. A ``COMMIT`` write that waits for a busy commit takes effect
at the edge that ends its wait instead, and one that ``presetn`` cuts before
that edge makes no commit.

An access phase that is on the bus when the port leaves reset is served from
the first edge after the release as a new transfer, with its first access
cycle then, so its ``apb_pready`` comes one cycle later than usual when the
synchronizer resolves the release one edge late. An APB3 master returns to its
idle state in reset, and a transfer that starts on the first ``pclk`` edge
after ``presetn`` is released completes as usual. A master that instead holds
``apb_psel`` and ``apb_penable`` high through the reset has the transfer on
the bus served again once the port is out of reset: a held register write is
made then, and a held ``COMMIT`` write commits the registers as they are then,
their reset values unless written since, which clears ``ENABLE`` and ends a
stripe in progress at the next frame boundary. This holds too when the
``COMMIT`` write had already started a commit before ``presetn`` fell: it then
commits twice.

The other ports meet the same rule under the reset of their own domain, as
the table above gives: the bitmap, stage, deflector and link ports and
``phase_sync`` under ``rst_n``, each through its domain's synchronizer, as a
directed simulation shows (``make reset-ports``, run r25).

Bitmap port
===========

A row is transferred at every ``clk_h`` rising edge at which ``bm_valid`` and
``bm_ready`` are both high. ``bm_ready`` is a register and does not depend on
``bm_valid`` in the same cycle. The source may raise and drop ``bm_valid`` at
any edge and need not hold a row that was not taken. Rows are numbered from 0
in the order of transfer, starting with the first row taken after an enable.

A two-row skid buffer stands behind the port. After each edge, ``bm_ready`` is
high exactly when all of the following hold.

* A stripe is open (an enable has taken effect and no disable has yet).
* The skid buffer holds at most one row.
* ``STRIPE_ROWS`` is 0 or fewer than ``STRIPE_ROWS`` rows have been taken.

The oldest row in the skid buffer is written into the stripe buffer at the
next edge unless the writer limit holds it (see *Judith-BSF specification*,
section Writer limit). Once ``STRIPE_ROWS`` rows have been taken, ``bm_ready``
stays low until the next enable, or until a commit raises ``STRIPE_ROWS``
above the rows taken or sets it to 0. When a disable takes effect, ``bm_ready``
falls and rows left in the skid buffer are dropped.


Stage port
==========

``stg_pos`` and ``stg_valid`` are sampled at every ``clk_q`` rising edge. There
is no handshake, and a sample with ``stg_valid`` low is a missing sample. The
metrology launches samples on its own ``clk_q``, derived from ``stg_phase``
(see `Clock phase`_). Samples are used from the enable on and ignored while
the estimator is idle or in reset.


Deflector port
==============

``dfl_track`` is the part of the stage error that the interpolator leaves,
and ``dfl_valid`` marks it. The interpolator moves the data by the integer row
and the 6-bit fraction of the error, so the deflector applies only the rest,
which is less than one fraction LSB (``ROW_PITCH / 64`` counts). The driver
moves the beam as it would for a stage error of that many counts. It must
not add the integer row or the fraction again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Format
     - Signed two's complement, counts with 8 fraction bits (LSB 1/256
       count, about 0.0039 count)
   * - Sign
     - That of the stage error ``e = pos - nominal``. Positive means that
       the stage is ahead of (has a larger ``stg_pos`` than) the position for
       which the rows and fraction were chosen.
   * - Inside the window
     - ``floor(256 * r * ROW_PITCH)``, where ``r`` is the error in rows below
       the fraction's LSB, kept to 2\ :sup:`-20` row, and ``ROW_PITCH`` is
       kept to 2\ :sup:`-6` count. The word lies from 0 to just under
       ``ROW_PITCH / 64`` counts (0x0000 to 0x03FF at a pitch of 256) and is
       never negative, because the fraction is rounded down.
   * - Error saturated (``ERR_SAT``)
     - 0x7FFF above the window, 0x8000 below it

For example, at a pitch of 64 counts (``ROW_PITCH`` 0x0040_0000) a stage
error of 208.398 counts gives row 3, fraction 16 and ``dfl_track`` 0x0066,
that is 0.398 counts. An error of -160.301 counts gives row -3, fraction 31
and 0x00B3. The exact arithmetic is given in *Judith-BSF specification*,
section Error, rows and tracking word.

A new word comes on every ``clk_q`` cycle from the start cycle's error value
until the estimator returns to idle. Both are 0 at all other times. The word
is registered together with the error that goes to the interpolator, three
``clk_q`` edges after the sample's launch.


Link port
=========

Frames
------

While streaming, the packer sends one 64-bit word on every ``clk_f`` cycle. A
frame is 514 words: the overhead slot's two words, which are the trailer of the
previous frame and the header of this one, then 256 rows of two words each.
``lnk_valid`` is 1 on every word, with one exception. The first overhead slot
of a stripe has no previous frame, so its trailer word has ``lnk_valid`` at 0.
``lnk_data`` is 0 whenever ``lnk_valid`` is 0. ``lnk_sof`` is 1 on every
header word, the end header included, and 0 on every other word.

A row is sent as the low word (row bits 63 to 0, columns 0 to 15) followed by
the high word (row bits 127 to 64, columns 16 to 31). In either word, column
``c`` of the word's 16 occupies bits ``4c+3`` to ``4c``. Column ``c`` of link
row ``j`` carries the interpolated dose of row slot ``j - delay_c``, and zero
while ``j < delay_c``.

When a disable takes effect, the next overhead slot sends the last trailer and
an end header, and ``lnk_valid`` falls after it. An end header is followed by
no rows and no trailer.

Header
------

=========  ===========  =====================================================
Bits       Field        Value
=========  ===========  =====================================================
63 to 52   sync         ``0xB5F``
51 to 48   type         1 for a frame, 2 for the end header
47 to 32   frame        Frame number, 0 for the first frame of a stripe,
                        wrapping at 2\ :sup:`16`. The end header carries the
                        number the next frame would have had.
31 to 0    stamp        Integer part of the estimated stage position, from the
                        error value that the overhead slot uses
=========  ===========  =====================================================

Trailer
-------

=========  ============  ====================================================
Bits       Field         Value
=========  ============  ====================================================
63 to 52   sync          ``0xB5F``
51 to 48   type          3
47 to 40   underruns     Row slots of this frame in which any group underran,
                         saturating at 255
39         ERR_SAT       Stage error saturated in any row slot so far
38         STALE         Stale read in any row slot so far
37         LATE_START    Late start of this stripe
36         UNDERRUN      Underrun in any row slot so far
35 to 32   reserved      0
31 to 0    CRC           CRC-32 of the frame
=========  ============  ====================================================

The flags cover the stripe from its start up to the end of the frame.

CRC-32
------

The CRC is the IEEE 802.3 CRC-32, the one computed by zlib's ``crc32``. It
covers the frame's header word and its 512 row words, 4,104 bytes in all,
with each word taken least significant byte first. It does not cover the
trailer word itself or the end header.

===================  ===================================================
Property             Value
===================  ===================================================
Polynomial           ``0x04C11DB7`` (``0xEDB88320`` in reflected form)
Bit order            Reflected, least significant bit of each byte first
Initial value        ``0xFFFFFFFF``
Final XOR            ``0xFFFFFFFF``
Check value          ``0xCBF43926`` for the ASCII bytes ``123456789``
===================  ===================================================

For example, frame 0 with stamp ``0x00012345`` has the header
``0xB5F1000000012345``. With all 512 row words zero, its CRC is
``0x85A6986B``.


Timing relations
================

The cycle numbers below count edges from the first ``clk_h`` and ``clk_q``
rising edge, so ``clk_q`` edge ``n`` is ``clk_h`` edge ``2n`` and ``clk_f``
edge ``4n``. A slot is named by its address cycle, the ``clk_h`` cycle that
begins at edge ``a``.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Event
     - Timing
   * - Stage sample
     - Launched at ``clk_q`` edge ``i``, registered at ``i + 1``, loop at
       ``i + 2``, error and ``dfl_track`` at ``i + 3``, taken into ``clk_h`` at
       ``clk_h`` edge ``2(i + 3) + 1``
   * - Row slot use of the error
     - A row slot uses the error value held during its address cycle
   * - First overhead slot
     - The start error value from ``clk_q`` edge ``m`` is taken into ``clk_h``
       at edge ``2m + 1``, and that cycle is the first overhead slot
   * - Row slots
     - Row ``j`` has its address cycle at ``a0 + 1 + j + floor(j / 256)``,
       and the overhead slot of frame ``F`` at ``a0 + 257 F``, where ``a0`` is
       the first overhead slot
   * - Link words of a slot
     - The first word is on ``lnk_data`` after ``clk_f`` edge ``2a + 12`` and
       the second after ``2a + 13``
   * - Stage to link
     - A sample launched at ``clk_q`` edge 0 first changes the link word after
       ``clk_f`` edge 26, or 27 when the first slot to use it is an overhead
       slot
   * - Bitmap row to SRAM
     - A row taken at ``clk_h`` edge ``k`` can be written at edge ``k + 1``
       at the earliest, and can be read by a slot whose address cycle begins
       at the edge of its write

Row slot ``j`` reads rows ``r_g = j + e_int + offset_g`` and ``r_g + 1`` for
group ``g`` and interpolates them as the specification describes, with rows
below 0 read as zero doses. The window, the writer limit and the start check
use the rows written (``W``) as held in the slot's address cycle.


Registers
=========

Access
------

The register file is an APB3 slave on ``pclk``. Every transfer has exactly one
wait state. In the first access cycle (``apb_psel`` and ``apb_penable`` high)
the read data is registered, and ``apb_pready`` rises in the second access
cycle, so a transfer takes three ``pclk`` cycles from its setup phase. A write
changes its register at the edge that ends the first access cycle. The address
is decoded on ``apb_paddr[11:2]``, and bits 1 and 0 are ignored. While the
APB port is in reset no transfer completes (see `APB port in reset`_).

An address outside the map returns ``apb_pslverr`` 1 with ``apb_pready``, reads
0 and ignores a write. A write to a read-only register is ignored without an
error, and so is a write of 0 to ``COMMIT``. A ``COMMIT`` write that must wait
for a previous commit holds ``apb_pready`` low for longer (see `Commit and
snapshot`_). Reads never wait.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 9 17 17 9 13 35

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Content
   * - 0x000
     - ``CTRL``
     - [0] ``ENABLE``
     - rw
     - 0
     - Stream enable
   * - 0x004
     - ``COMMIT``
     - [0]
     - w, r
     - 0
     - Write 1 to commit. Reads 1 while a commit is busy.
   * - 0x008
     - ``STATUS``
     - [4:0]
     - r
     - 0
     - [0] ``STREAMING``, [1] ``LATE_START``, [2] ``STALE``, [3] ``ERR_SAT``,
       [4] ``UNDERRUN``
   * - 0x00C
     - ``IRQ_STATUS``
     - [4:1]
     - w1c
     - 0
     - Set when the ``STATUS`` bit of the same position rises
   * - 0x010
     - ``IRQ_ENABLE``
     - [4:1]
     - rw
     - 0
     - ``irq`` is high while any enabled ``IRQ_STATUS`` bit is set
   * - 0x014
     - ``UNDERRUNS``
     - [15:0]
     - r
     - 0
     - Row slots with an underrun in this stripe, saturating
   * - 0x018
     - ``FRAMES``
     - [15:0]
     - r
     - 0
     - Trailers sent in this stripe, wrapping
   * - 0x01C
     - ``ID``
     - [31:0]
     - r
     - 0x42530001
     - Block identity
   * - 0x020
     - ``PARAMS``
     - [3:0]
     - r
     - ``SKEW_DEPTH``
     - Skew FIFO depth of this build
   * - 0x040
     - ``STRIPE_START``
     - [31:0]
     - rw
     - 0
     - Stage position of link row 0, in whole counts
   * - 0x044
     - ``STEP``
     - [31:0]
     - rw
     - 0
     - Nominal counts per ``clk_q`` cycle, unsigned 16.16
   * - 0x048
     - ``ROW_PITCH``
     - [31:0]
     - rw
     - 0
     - Counts per row, unsigned 16.16
   * - 0x04C
     - ``ROWS_PER_COUNT``
     - [25:0]
     - rw
     - 0
     - Rows per count, unsigned with 26 fraction bits. Bits 31 to 26 read 0.
   * - 0x050
     - ``GAIN_P``
     - [15:0]
     - rw
     - 0
     - Position gain, unsigned with 16 fraction bits
   * - 0x054
     - ``GAIN_I``
     - [15:0]
     - rw
     - 0
     - Velocity gain, unsigned with 16 fraction bits
   * - 0x058
     - ``MARGINS``
     - [9:0], [25:16]
     - rw
     - 0x00100020
     - ``START_MARGIN`` in [9:0], ``BACK_MARGIN`` in [25:16], in rows
   * - 0x05C
     - ``STRIPE_ROWS``
     - [23:0]
     - rw
     - 0
     - Rows in the stripe, 0 for no limit
   * - 0x060
     - ``OFFSET01``
     - [8:0], [24:16]
     - rw
     - 0
     - Row offset of group 0 in [8:0] and group 1 in [24:16]
   * - 0x064
     - ``OFFSET23``
     - [8:0], [24:16]
     - rw
     - 0
     - Row offset of group 2 in [8:0] and group 3 in [24:16]
   * - 0x070 to 0x07C
     - ``DELAY0`` to ``DELAY3``
     - [31:0]
     - rw
     - 0
     - ``DELAYi`` holds column ``8i + k`` in bits ``4k+3`` to ``4k``, in rows

Bits not listed read 0 and ignore writes. ``STATUS``, ``UNDERRUNS`` and
``FRAMES`` are copies of the core's values, synchronized to ``pclk``, and lag
them by a few ``pclk`` cycles. ``STREAMING`` is high from the first overhead
slot of a stripe to its end slot. The other ``STATUS`` bits are sticky, and
they, ``UNDERRUNS`` and ``FRAMES`` clear when an enable takes effect.
``UNDERRUNS`` and ``FRAMES`` count from the stripe start, and every read
returns a value that the count held. The core's counts run free and cross to
``pclk`` in Gray code, one bit per count, and are never cleared except by
``rst_n``. A stripe start takes them as a base, which ``pclk`` takes over when
the start has passed its synchronizer, and a read returns the count less the
base. For two or three ``pclk`` cycles after the start a read still returns
the count of the previous stripe, then 0. Each slot counts in its own stripe:
the previous stripe's last trailer, when it is sent after the start, counts
in neither. If a status bit rises in the same
cycle as a write of 1 clears it in ``IRQ_STATUS``, the bit stays set.

A delay field is stored clamped to ``SKEW_DEPTH - 1`` and reads back clamped.
At depth 6, for example, a written 15 reads back as 5.

Programming
-----------

For a row pitch of ``P`` counts, with ``P`` from 8 to 256, the estimator
registers are::

    ROW_PITCH      = round(P * 2^16)
    STEP           = round(512 * ROW_PITCH / 257)
    ROWS_PER_COUNT = round(2^42 / ROW_PITCH)

At a pitch of 64 counts these are ``0x00400000``, ``0x007F8080`` and
``0x00100000``. The loop gains set the loop's bandwidth. ``GAIN_P`` of
``0x7000`` with ``GAIN_I`` of ``0x1000`` gives a critically damped loop with
both poles at 0.75, and the testbench uses these values.

The largest offset plus ``START_MARGIN`` plus twice ``BACK_MARGIN`` must not
exceed 1,021 rows, and ``BACK_MARGIN`` must be at least 1. The reasons are
given in the specification, section Margins.


Commit and snapshot
===================

The register file is not the running configuration. A write of 1 to
``COMMIT`` copies every configuration register (``CTRL`` and 0x040 to 0x07C)
into a snapshot, and the core loads the whole snapshot over one handshake on
``clk_q``. ``COMMIT`` reads 1 from that write until the core has acknowledged
and the handshake has returned to rest: the acknowledge rises at the third
``clk_q`` edge after the write, the request falls at the third ``pclk`` edge
after that, the acknowledge falls at the third ``clk_q`` edge after that, and
``COMMIT`` reads 0 from the third ``pclk`` edge after that. Each of the four
synchronizers adds one edge when it resolves a change one edge late. With
``clk_q`` and ``pclk`` near 20 ns the handshake returns to rest about 11
``pclk`` cycles after the write, and at most 16.

While the sequencer is idle, which covers the time before an enable, the
prefill and the wait for the stripe start, a loaded configuration becomes the
running one at the next edge of its domain's clock. While streaming, the
``clk_h`` configuration changes at the edge that begins the last row slot of a
frame. Offsets, margins and the enable apply from the following overhead slot,
and ``STRIPE_ROWS`` governs ``bm_ready`` from the edge after the one that
begins that slot. Delays apply from the first link row of the new frame. The ``clk_q``
configuration changes at the first ``clk_q`` edge after the edge that begins
the overhead slot, and values registered at that edge still use the old one.
Both parts of one commit always change at the same overhead slot, whatever the
phase of the commit, the first overhead slot of a stripe included. A commit loaded after the ``clk_h`` change of a boundary
waits for the next boundary in both domains.

A commit whose write ends at least 128 ``clk_h`` cycles before an overhead
slot's address cycle takes effect in both domains at that slot.

An enable that takes effect clears the rows written and the skid buffer, the
sticky status bits, ``UNDERRUNS`` and ``FRAMES``, and starts the prefill and
the estimator. A disable that takes effect while streaming turns the next
overhead slot into the end slot described under `Frames`_. The estimator
returns to idle at the first ``clk_q`` edge after that slot begins, and
``bm_ready`` is 0 from the next ``clk_h`` edge. A disable before the first
overhead slot, or at the edge that begins it, stops the prefill at once and
sends nothing on the link.


Order rules
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two writes to one register before a commit
     - The register holds the later value, and the commit takes it. The
       snapshot is copied at the ``COMMIT`` write, so writes after it wait for
       the next commit, even while the first is still busy.
   * - A commit in mid-frame
     - Nothing changes in the frame in flight. The new configuration applies
       from the next overhead slot, or from the one after it when the commit
       lands close to a frame boundary.
   * - Two commits within one frame
     - The later one replaces the earlier before the boundary, and only the
       later configuration takes effect. An enable that is cleared and set
       again within one frame never stops the stripe.
   * - A ``COMMIT`` write while a commit is busy
     - The write waits with ``apb_pready`` low until the busy commit has
       finished, then makes its own copy and completes. Writes to other
       registers are served meanwhile.
   * - A commit close to a frame boundary
     - Both parts apply at that boundary or both at the next; which of the
       two is free.
   * - An offset change
     - Applies from the first row slot of the next frame. Lowering an offset
       is always safe, because the writer limit assumes offset 0. Raising one
       can ask for rows not yet written, which then underrun.
   * - A delay change
     - Applies from the first link row of the next frame. The column then
       shows the row of the new tap, so rows can repeat or be skipped once.
   * - A read and a write on one SRAM address
     - Never issued. Rows ``r`` and ``r + 1024`` share an address, and the
       write that meets a slot's read is row ``W``. The readable window keeps
       every read at least ``B`` rows above ``W - 1024``, and a slot outside
       the window issues no read.
   * - A status read during a core reset
     - Served with the usual wait state, never waiting on the core.
       ``STATUS``, ``UNDERRUNS`` and ``FRAMES`` read their values from before
       the reset, then 0 from the third ``pclk`` edge after ``rst_n`` falls
       (the fourth when the synchronizer resolves the fall one edge late)
       while ``rst_n`` is low: their ``pclk``-side copies are cleared by the
       core reset as taken into ``pclk``, all between two edges. A read
       returns either value, never a mix. ``IRQ_STATUS`` keeps its bits, and
       the clear raises none.
   * - A ``COMMIT`` write during a core reset
     - ``COMMIT`` reads busy from ``rst_n`` low until the reload after the
       reset has finished. A ``COMMIT`` write in that time waits with
       ``apb_pready`` low, then makes its own copy and is loaded as usual, so
       its enable takes effect. Polling ``COMMIT`` first avoids the wait.
   * - A write on the edge at which ``rst_n`` is released
     - The reload after the reset loads the snapshot as it was at the last
       ``COMMIT``, whole, with the enable at 0. Register writes never reach the
       core without a commit.
   * - An APB reset in mid-stream
     - The stripe goes on with the running configuration. Registers read their
       reset values, and a ``COMMIT`` after it commits those values unless
       they are written again. A commit in flight completes.
   * - An APB reset while status bits are set
     - ``IRQ_STATUS`` is cleared and is set again only when a ``STATUS`` bit
       rises anew. A ``STATUS`` bit that rises while the APB port is in reset
       sets no ``IRQ_STATUS`` bit.
