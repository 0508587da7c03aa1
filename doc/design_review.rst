==========================
Judith-BSF design review
==========================

The plan was checked before design work by working concrete cases through it
step by step and recomputing its budgets. Every fault below was shown with a
failing case, and the plan was fixed before the RTL was written. The second
table holds the faults found when the fixed plan was checked again, which
changed the architecture in four places, and the third the two changes that
followed later. The release 2.0 table holds the faults found in the area
release's synthesis and floorplan plan before its first placement.

Tests are runs of the top-level testbench, named by their ``+test`` plusarg.
Most runs play one or more cases of the reference model and compare every
cycle against it, and then a stripe of their own against the bench's own
reference. Where a run is named with a case, the case is what covers the
fault. Checks on the layout are named by their flow run.

Every bench run passes on the RTL of commit 342b0a0 (sign-off's bench, 12
runs), ``+test=clocks`` among them, and so do the same runs built at
``SKEW_DEPTH`` 8 and 12 (``make skew-depth``).


First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The nominal position advanced one pitch per row sent, so it stood still
       in the overhead slot while the stage moved on. At a lag of 7 slots,
       row slots 1 to 7 of every frame were read 0.97 row off, and the
       tracking word stepped by one pitch every frame.
     - high
     - Link rows are exposed at a uniform period of 257/256 ``clk_h`` cycles,
       the nominal moves linearly in time from the stripe start, row ``j`` is
       read at ``j + e + offset_g``, and the skew FIFOs shift once per link
       row.
     - ``+test=timebase``, a constant-velocity stage off its nominal across
       four frame boundaries (case ``timebase`` and the run's own stripe),
       with every link word and ``dfl_track`` compared and ``dfl_track``
       checked for a step at the frame rate
   * - DR-2
     - Nothing anchored the stripe, and streaming began when the buffer had
       filled. With offsets up to 384 the fill took 4.4 us, the stage moved
       384 rows meanwhile, and every slot underran for the whole stripe.
     - high
     - A stripe start register sets the nominal, the buffer prefills, the
       row slots start when the estimate reaches the start, and a late
       prefill sets a sticky bit.
     - ``+test=start``, a stage ramp through the start with the prefill done
       early and late (cases ``start_early`` and ``start_late``), and a source
       that begins only after the start
   * - DR-3
     - Only rows not yet written were flagged. Lowering an offset from 200 to
       0 read rows written 1,024 rows later, a negative error at the start
       read a never-written address, and a backward step with the writer at
       its limit put a read and a write on one SRAM address.
     - high
     - Rows written are counted over the stripe, only rows in
       ``W - 1024 + B <= r < W`` are read, a read below the window is
       flagged stale, and the writer is limited against the lowest row that
       offset 0 could need (its margin was corrected by AR-1).
     - ``+test=window``, the writer at its limit with backward steps of the
       error, one of them below row 0, and an offset lowered from 200 to 0
       at a commit (case ``window`` and the run's own stripe), and a stripe
       in which one group reads row -1 while row 0 lies below the window,
       which must raise the stale flag. Gate
       simulation from random memory contents has not been run yet.
   * - DR-4
     - The lanes took the fraction from a register that had moved on, so at
       each integer crossing of the error a column blended the wrong pair
       (0 printed instead of 15). The integer row also wrapped beyond its
       width.
     - high
     - The fraction and the row parity travel with their slot, and the error
       saturates to the window range with a sticky bit and an interrupt.
     - ``+test=fraction``, error crossing integers with doses 0 and 15 in
       alternate rows, then a 300-row stage jump (case ``fraction`` and the
       run's own stripe, which also checks the interrupt), and a stage
       faster than the velocity word holds (case ``velocity``)
   * - DR-5
     - With read data registered in the setup phase, a transfer that started
       on the first ``pclk`` edge after ``presetn`` found the slave still in
       reset, and returned the reset value or hung.
     - high
     - One wait state on every transfer, read data registered in the first
       access cycle, ``apb_pready`` registered and low in reset.
     - ``+test=apb_reset``, a read and a write from the first edge after the
       release, for both synchronizer outcomes
   * - DR-6
     - The commit strobe held nothing. A write 40 ns after a commit was loaded
       as committed, ``presetn`` after an odd number of commits looked like a
       commit of the defaults, a write at the ``rst_n`` release could load a
       mix of old and new bits, and a status read waited on a core whose
       clocks had stopped.
     - high
     - A commit copies the registers into a snapshot without reset, a
       four-phase handshake per core domain loads it (one handshake for both
       since SR-6), the next commit waits for both acknowledges, the core
       reloads the snapshot the same way after its reset, and status is read
       from ``pclk``-side copies.
     - ``+test=registers`` with writes after a commit and the commit stall,
       ``+test=core_reset`` with a write on the ``rst_n`` release edge and a
       status read during ``rst_n``, and ``+test=apb_reset`` with ``presetn``
       in mid-stream after an odd number of commits
   * - DR-7
     - A commit waited for a frame boundary that only streaming makes, so the
       first enable never took effect. A disable dropped the last frame's CRC
       or sent a header for a frame that never came.
     - high
     - A commit applies at once while stopped, the first overhead slot sends
       no trailer, and a disable ends with the last trailer and an end
       header.
     - ``+test=enable``, an enable from reset, a disable in mid-frame and a
       second enable without reset (cases ``enable_a`` and ``enable_b`` and
       the run's own stripes)
   * - DR-8
     - The skew FIFOs kept the previous stripe's rows across a disable, so a
       column with delay 7 printed seven old rows. Delays past
       ``SKEW_DEPTH - 1`` could be written at depths 6 and 12 and selected
       taps that do not exist.
     - medium
     - The FIFOs clear when streaming starts, and each delay field is clamped
       and reads back clamped.
     - ``+test=enable``, a second enable without reset at delays 7 and 15
       (case ``enable_b`` and the run's own second stripe), and
       ``+test=registers``, delays written as 15 and read back clamped. Both
       run at depth 6, the depth of the build, and
       ``tests/skew_depth/run_skew_depth.sh`` runs every bench run again at
       depths 8 and 12 against the model's cases of each depth.
   * - DR-9
     - The group logic (352 flops with their reset ties, 512 SRAM tie cells,
       the swap, 8:1 FIFO taps and eight lanes) filled 54 to 60% of a 120 um
       channel before hold cells, clock leaves and repair, and 85 to 95% at
       ``SKEW_DEPTH`` 12, while the block averaged 24%.
     - high
     - The skew FIFOs move to the east column beside the staging register,
       and the floorplan states each region's planned density.
     - Region densities of run r02 (first placement) at depth 8, and of
       run r19 at depth 6 (placed and final databases, channels 36 to 48%),
       in *Judith-BSF floorplan* and r19's record.
   * - DR-10
     - SRAM input hold is 0.94 to 1.01 ns at the slow corner and 0.38 ns at
       the fast corner, so a rising-edge address register beside the macro
       missed hold by 0.63 ns, and about 250 nets needed delay cells in the
       channels.
     - medium
     - Every SRAM input is launched by a falling-edge ``clk_h`` register
       beside its pin.
     - Hold at both corners on every SRAM input pin: sign-off's timing of
       run r17 at both corners and in both modes, every endpoint with hold
       slack of +0.090 ns or more, SRAM input pins among them; in release
       2.0's run r19, +0.060 ns or more. That no delay
       cell lies on those nets is not checked by any run yet.
   * - DR-11
     - With a copy of the error in each group and a rising-edge address
       register, a sample reached the lanes six ``clk_q`` cycles after its
       launch, one more than allowed.
     - medium
     - The copy is dropped, the address add follows the crossing capture and
       the address is launched on the falling edge, which gives exactly five
       cycles counted from the metrology's launch edge.
     - ``+test=step``, a stage step in mid-frame whose first changed link
       word gives the exact latency (case ``step`` and the run's own stripe)
   * - DR-12
     - The phase outputs copied the root dividers, whose clock arrives about
       2.1 ns before the ``clk_f`` port registers. This broke the 0.6 ns skew
       inside ``clk_f`` and needed hold delay on a net that also feeds a
       clock mux.
     - medium
     - The phase outputs and the packer's capture enable come from replica
       dividers on the ``clk_f`` tree.
     - Skew on the phase registers at both corners: the ``clk_f`` domain of
       run r17's crossing report (every ``clk_f`` register but the root
       dividers; 0.317 ns at the slow corner and 0.197 ns at the fast corner,
       in the run's report excerpts; r19: 0.367 and 0.159 ns). Hold on them
       at both corners: sign-off's timing of r17 and r19. Both read the routed database after the ECO, not the tree stage.
       Also ``+test=clocks`` with the phase outputs in the alignment check,
       and the clock alignment simulation of ``bsf_clock_gen``.
   * - DR-13
     - A decompressor that launched bitmap data on ``clk_f`` would launch
       about 0.5 ns before the block's ``clk_h`` capture, and timing from the
       ``clk_h`` mean would overstate hold.
     - medium
     - None in the block. A neighbour on a divided clock derives it from
       ``clk_f`` and the block's phase output and balances it to the same 3.2 ns,
       which is what the balancing targets require, and the phase convention
       is stated exactly.
     - The interface specification (Clock phase) and the integration notes
       (Neighbours on a divided clock)
   * - DR-14
     - Streaming started with no rows of margin, and a source at exactly 256
       rows per 257 cycles never builds any, so a stage error that rose by one
       row after the start underran every slot.
     - medium
     - Start and back margins are registers, derived in the specification
       from the 511 rows that the widest offset spread leaves.
     - ``+test=start``, error rising by one row after the start with the
       source at the exact rate (case ``margin``)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The nominal step is the row pitch times 512/257, rounded to its LSB.
       Added up on every ``clk_q`` cycle, the rounding grew into a read-row
       error that kept rising over the stripe.
     - high
     - A ``ROW_PITCH`` register holds the exact pitch, and the nominal is
       re-anchored every 257 ``clk_q`` cycles to exactly 512 pitches past the
       previous anchor. The rounded step is used only in between.
     - ``+test=timebase`` at a pitch of 100.37 counts, whose step rounds,
       and ``+test=workload``, both over several anchor periods (cases
       ``timebase`` and ``workload``)
   * - SR-2
     - The bitmap port had no end of stripe. Once a stripe had all its rows,
       the decompressor's first rows of the next stripe were taken into the
       current one and lost.
     - high
     - A ``STRIPE_ROWS`` register. After that many rows ``bm_ready`` stays low
       until the next enable.
     - ``+test=flow``, a source that offers rows beyond ``STRIPE_ROWS``, in
       the run's own stripe
   * - SR-3
     - Formatters that share one stage metrology started their dividers on
       whichever ``clk_f`` edge their reset happened to release, so their
       ``clk_q`` phases differed and the shared samples missed the timing of
       some of them.
     - high
     - A ``phase_sync`` input, common to all formatters, starts the dividers
       at the first ``clk_f`` edge that samples it high.
     - ``+test=clocks``, the divided edges, the phase outputs and the link
       timing for every release cycle, with ``phase_sync`` tied high and
       pulsed, and the clock alignment simulation of ``bsf_clock_gen``
   * - SR-4
     - After a core reset the block reloaded the last snapshot with the
       enable set, and restarted streaming by itself on a stage and a source
       that had not been set up again.
     - medium
     - The reload that follows a core reset always loads the enable as 0, so
       only a new commit starts a stripe.
     - ``+test=core_reset``, ``rst_n`` in mid-stream, an access in the first
       cycle after the release, and no stripe until a new commit
   * - SR-5
     - The interpolator already moves the data by the integer row and the
       fraction of the stage error, and ``dfl_track`` carried the whole
       error, so a driver that applied it moved the beam back as well. With
       the stage 3.25 rows ahead at offset 0, the beam was pulled back to
       row ``j``, which received the dose of row ``j + 3.25``.
     - high
     - ``dfl_track`` is the error below the fraction's LSB that the
       interpolator leaves, in counts with 8 fraction bits (0 to
       ``ROW_PITCH / 64`` counts inside the window). It is formed in the same
       cycle as the row and fraction and leaves with them.
     - ``+test=fraction``: case ``track``, a stage stepped to 3.25 rows ahead
       and then behind its nominal and drifting through the fraction's LSB
       at pitch 100.37, and a stripe of the bench 3.25 rows ahead at pitch 64
       whose every word must lie below the fraction's LSB and add up with the
       applied rows to the error. Every case and stripe compares
       ``dfl_track`` word by word.
   * - SR-6
     - ``clk_h`` and ``clk_q`` each synchronized their own commit request.
       A request that reached ``clk_h`` in the fifth cycle before an
       overhead slot that began between two ``clk_q`` edges was loaded in
       time for the ``clk_h`` change of that boundary and too late for the
       ``clk_q`` one, so the offsets changed one frame before the rows per
       count. On the frozen RTL the sweep below found two such frames, both
       at that phase.
     - high
     - One request, synchronized into ``clk_q`` alone, loads both parts. The
       ``clk_h`` part runs from its pending copy at the ``clk_h`` apply, the
       ``clk_q`` part is staged on ``clk_h`` at that same apply and runs from
       the stage at the next ``clk_q`` apply, so both change at one overhead
       slot. Latency and throughput are unchanged.
     - ``+test=apb_reset``: commits requested at each ``clk_h`` cycle from 9
       before to 1 after an overhead slot, on and between ``clk_q`` edges,
       with each link row showing which part it was read with.
       ``+test=core_reset``: ``presetn`` asserted 1 to 12 ``pclk`` cycles
       into a commit, which still takes effect at one slot and commits no
       reset value. Both also run with crossing injection
       (``make crossing-injection``). On the RTL before the change the sweep
       split the parts at phase -5 without injection and at -5 to -7 with
       it, in every seed. The ``presetn`` stripe passed there too, since that
       RTL already kept the request on the core reset, and it fails when
       ``presetn`` resets the request
       (``make crossing-injection-negative``, *Crossing injection runs*).
   * - Counters
     - ``UNDERRUNS`` and ``FRAMES`` cross in Gray code, but a stripe start
       cleared them in one step, which changes several bits at once. A read
       within about two ``pclk`` cycles of the start could take some bits
       old and some cleared (``FRAMES`` 5, Gray ``0111``, could read 6 or 7,
       which it never held, or an older count).
     - medium
     - The Gray counts run free and are never cleared. A stripe start takes
       them as a base and toggles an epoch bit, and ``pclk`` takes the base
       over when the synchronized epoch changes and subtracts it from the
       synchronized count, delayed to stay in step.
     - ``+test=registers``: reads of each counter on every ``pclk`` cycle
       around a stripe start, each of which must be the old count or 0.
       In zero-delay simulation every bit changes on the same edge, so the
       run passed on the RTL before the change as well. With crossing
       injection, where each bit may be taken one ``pclk`` edge late, that
       RTL read values it never held in 7 of 8 seeds (``FRAMES`` 3 after 2,
       ``UNDERRUNS`` 1023 after 768). The current RTL passes
       (*Crossing injection runs*).


Changes from the reference model
================================

Running the reference model against the plan's rules found two more faults,
and both fixes changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - The plan's writer limit, ``W < k + e_int + 1024 - B``, put the bottom
       of the readable window exactly at the current read row once the writer
       reached it. Any backward step of the error then read stale rows,
       whatever ``BACK_MARGIN`` was.
     - high
     - The writer limit is ``W < k + e_int + 1024 - 2B``, so the window's
       bottom stays ``B`` rows below the read row.
     - ``+test=window``, where a 10-row backward step inside the margin reads
       its rows and a 24-row step beyond it sets ``STALE`` (case ``window``)
   * - AR-2
     - At zero stage error the rounded ``STEP`` gives ``e_int = -1`` with
       ``f = 63`` in the first slots. A group at offset 0 then read row -1
       and set ``STALE`` on every clean start.
     - high
     - Rows below 0 read as zero doses and are not stale. Row 0 is still
       checked against the window.
     - ``+test=workload`` and ``+test=start``, clean starts that end with
       ``STATUS`` 0 (cases ``workload`` and ``start_early``)


Release 2.0 review
==================

Release 2.0 changed the synthesis settings, the outline and the region sizes
(*Judith-BSF floorplan*, Outline, Synthesis, Regions). That plan was checked
once before its first placement, from the requirements and the plan alone,
by counting in the floorplan-stage database and working the budgets through
the RTL. The outline, the macro positions, the pin counts per edge and range,
the channel tracks and the crossing budgets were recomputed and held. Four
faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - The planned region densities left out the tie cells, which stand one
       a tied pin until global placement shares them: 679 a group
       (4,928 um\ :sup:`2`), 512 of them on SRAM pins. With them, channel A
       reads 41.7% and channel B 52.6% of 165,101 um\ :sup:`2`, not 38%
       and 47%, so global placement at a target density of 0.50 pushes
       about 4,300 um\ :sup:`2` of channel B out of the channel.
     - medium
     - The region table counts the tie cells. No fence is added: the
       placer keeps each group's registers at their pins by their nets,
       and in release 1.4 the same spill routed without overflow.
     - Region densities of r19's global and detailed placement
       (``scripts/region_density.tcl``), in *Judith-BSF floorplan*
       (Regions), and r19's global-route overflow
   * - AR-2
     - ``u_bitmap`` was to be mapped at 11,023 ps, but ``bm_valid`` reaches
       ``bm_ready`` through the accept gate, a 24-bit increment and compare,
       and drives the load of 256 row flops: 6.523 ns inside the block after
       the 4.5 ns input delay. ABC sees the input arrive at the clock edge.
       At synthesis the unit's worst slack was 1.16 ns.
     - medium
     - ``u_bitmap`` is mapped at 6,523 ps; the floorplan's synthesis table
       gives port relations. Worst slack at synthesis 2.63 ns.
     - r19 synthesis (variant G2) and sign-off's timing of r19 at both
       corners
   * - AR-3
     - ``u_buffer`` was to be mapped at 11,023 ps, but its ``write_go``
       (``row_valid`` and the writer's window compare) feeds every group's
       falling-edge write launch registers, a 5.341 ns relation, up to
       1,375 um away in the east SRAM column.
     - medium
     - ``u_buffer`` is mapped at 5,341 ps (+2,344 um\ :sup:`2`). The RTL is
       unchanged; placement repair buffers the long net.
     - Sign-off's timing of r19 at both corners, SRAM write enables among
       the endpoints
   * - AR-4
     - ``u_estimator`` was to be mapped at its loop's 22,046 ps, but
       ``stripe_open`` from ``clk_h`` clears about 200 of its ``clk_q``
       registers and ``frame_toggle`` passes through ``config_apply`` into
       ``u_config``: paths of the 10.682 ns events relation, through the
       south band to the east column.
     - low
     - ``u_estimator`` is mapped at 10,682 ps (+2,464 um\ :sup:`2`, 1.8% of
       the unit), and the floorplan's statement that its paths end at the
       ``clk_q`` budget is corrected.
     - r19 synthesis (variant G2) and sign-off's timing of r19 at both
       corners


Mutants that change no output
=============================

Mutants that the mutant run draws and that change no output under any
input are listed here with a proof instead of a test, since the run's own
proof does not finish on the whole block and counts them as survivors.
Release 2.0 had two, ``u_buffer.header_last`` inverted and
``u_config.reload_done`` never reset. In release 3.0 the header fields are a
gated bank without a hold path, the run no longer draws the first (run r22),
and its proof is retired with the hold path it was about.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Mutant
     - Why no output changes
     - Proof
   * - ``u_config.reload_done`` never reset (configuration port)
     - ``reload_done`` feeds only the ``pclk`` synchronizer ``u_sync_reload``,
       which ``rst_n`` clears together with the core. The mutant differs only
       from a core reset until the first load after it, where the design
       holds 0 and the mutant keeps 1. That load needs the ``pclk`` side's
       request, which rises at the first ``pclk`` edge after that side leaves
       reset, while the synchronized copy still reads 0 in both, and stays
       high until the acknowledge of that same load returns. The copy is
       read only beside the request and the synchronized acknowledge.
       ``COMMIT`` reads busy while either is high, a new reload request
       needs both low, and the design's copy reads 1 before the synchronized
       acknowledge falls again. No read or transfer can see the difference.
     - ``make mutant-proofs`` runs ``tests/formal/reload_done_mutant.sby``
       on a copy of the configuration port that
       ``tests/formal/make_reload_done_mutant.sh`` writes without the reset.
       The register file and the configuration port, once as written and
       once with the mutant, share the reset synchronizers of
       ``bsf_clock_gen``, start from all zeros and take the same free inputs,
       the core's among them. ``clk_h``, ``clk_q`` and ``pclk`` may each rise
       in any step, ``rst_n``, ``presetn`` and ``scan_mode`` may change in
       any step, and the acknowledge and ``reload_done`` may each reach their
       synchronizer one ``pclk`` edge late. The proof rests on the design's
       own wiring, in which ``rst_n`` clears the ``clk_q`` domain and the
       ``pclk`` side of the handshake together (*Judith-BSF clocking and
       resets*, Resets). Task ``control`` proves with pdr that ``COMMIT``'s
       busy bit, the request and the reload mark are equal in every step.
       Task ``outputs`` assumes that and proves by 3-induction that
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``,
       ``config_h``, ``config_q`` and every other register pair are equal.
       Task ``separate_resets``, with a reset of its own on the ``pclk``
       side of the handshake, must fail, and fails at step 13, where a
       ``COMMIT`` read after a core reset alone gives busy in the design
       only. Task ``difference`` must fail too, and fails at step 10, where
       the mutant's value has reached the register file.


Release 3.0 review
==================

Release 3.0 gates the clocks of the configuration and status banks
(*Judith-BSF specification*, Power, and *Judith-BSF clocking*, Clock gates).
The plan (the gating list, the gates in the trees, the enable timing and the
scan mode) was checked once before its first placement, from the
requirements and the plan alone, with small OpenSTA and Icarus runs of the
kit's gate. The gate's clock-to-output delay at the slow corner is 0.224 to
0.355 ns with eight scan flops and 0 to 30 fF of wire, its enable setup time
0.189 ns, and its hold time -0.071 ns (slow) and -0.027 ns (fast). Enable
setup held with at least 5.77 ns to spare (the second-entry load from
``bm_valid``) before logic, hold at the gate with +0.20 ns, and the crossings
with a gate at either end kept at least 0.41 ns of the 0.6 ns limit in the
arrivals of release 2.0. OpenSTA passes the gated clock with the test enable
held at 1 as long as the enable is not held constant too. Eight faults were
shown.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - A gate's eight flops are chosen by logic, not by place, and the kit's
       gate has one drive strength. Eight scan flops allow about 10.7 fF of
       wire within the 0.150 ns clock slew limit at the typical corner; eight
       skid-entry bits beside their pins span about 80 um (16 fF, 0.167 ns).
     - high
     - Each gate gets a leaf buffer (``sg13g2_buf_8``) at the middle of its
       registers, so the gate drives one short net.
     - Sign-off ``clocks`` and ``electrical`` of the release run
   * - CG-2
     - Moving a gate up its tree adds a load to the net it moves onto, and
       the Liberty fanout limit of 8 binds clock nets: eight leaf buffers
       and three gates make eleven.
     - medium
     - The gates leave the tree builder's nets before the tree and are fed
       from the root of their tree afterwards, through feed buffers of at
       most eight gates each. Every clock buffer over the limit then has its
       loads split behind buffers of its own (all buffer sizes, not only the
       strongest), and leaf balancing runs after the split. Moving gates up
       a level, as planned, left gates late or needed splits that put whole
       groups of leaves a buffer later (r22's tree trials).
     - The tree stage's log (feeds, splits, padded leaves) and sign-off
       ``electrical``
   * - CG-3
     - The packer's capture payload was left ungated for "about 0.25 mW",
       but 128 flops at 176 MHz closed half the time save about 0.49 mW, and
       its late branch already carries 0.375 ns of padding, more than the
       gate's excess over a leaf buffer.
     - medium
     - The payload is gated, 16 gates on the capture branch, enabled by the
       capture phase from the replica divider. The branch root's padding
       takes up the gate's delay.
     - Sign-off ``power``, the crossing report's ``clk_h`` to capture class
       at both corners
   * - CG-4
     - The frame number and the frame underrun count share gates with an OR
       of their load conditions, so the frame number takes edges in underrun
       slots and would change unless its next value holds it.
     - low
     - No change: the shared next value keeps the frame number in underrun
       slots and the header's frame number is 0 in a stripe's first slot
       whatever the register holds.
     - The bench's ``flow`` and ``workload`` runs (every link word against
       the model, underruns included)
   * - CG-5
     - A bus that drives a commit write while ``presetn`` is low starts a
       commit, since the commit handshake belongs to ``rst_n``: the snapshot
       gate opens and the core loads what the snapshot holds.
     - low
     - Not changed in release 3.0, which changes no function. The same
       commit happened in release 2.0 without gates. Release 3.1 blocks the
       commit start with the ``pclk`` synchronizer's output of ``presetn``
       (functional ECO 1; *Judith-BSF interface*, APB port in reset).
     - Bench ``presetn_traffic``, failing on release 3.0's RTL and routed
       netlist and passing on release 3.1 (run r25)
   * - CG-6
     - The crossing report pairs launch and capture registers, so the 154
       pairs from the frame toggle into ``config_q`` become paths into 20
       gate enables and drop out of the report.
     - low
     - The report takes each gate's clock pin as the capture point of the
       crossings into its enable and lists those pairs apart. They are not
       judged against the 0.6 ns limit, since a gate's clock pin stands a
       feed, a gate and a leaf buffer ahead of its registers by design (r22:
       -0.985 ns for the frame toggle into the ``clk_q`` configuration's
       gates), and sign-off's setup and hold judge the enables.
     - ``make crossing-report`` at both corners, and sign-off ``slack``
   * - CG-7
     - The help's warning: OpenSTA passes no edge through a gate whose test
       enable and enable are both held constant, and the flow's shift
       sessions would leave its registers untimed.
     - low
     - The shift constraints hold no enable constant (``scan_mode`` and
       ``scan_en`` only), which the plan now says.
     - Sign-off ``constrained`` in the shift mode
   * - CG-8
     - The specification's Units section still said that the block has no
       clock gate, and its list of wrappers left out ``bsf_clock_gate``.
     - low
     - Units section corrected.
     - This document set


Release 3.1 review
==================

Release 3.1 mends CG-5 by functional ECO 1: the commit start also needs the
``pclk`` synchronizer's output of ``presetn``, patched into release 3.0's
routed database as one AND2 (*Judith-BSF specification*, Functional ECO 1).
The specification's text (*Judith-BSF interface*, APB port in reset), the RTL
change and the patch plan were read once, after a first trial of the patch
on release 3.0's database and before the release run, by a reviewer who had
no part in the change. The reviewer worked six cases through them with a
small Verilator bench of the register file, its reset synchronizers and the
core's configuration receiver, and with OpenSTA on the trial database and an
extraction of its own. They hold as follows.

* ``presetn`` falling in a transfer's first access cycle: a register write
  and a read are cleared by the asynchronous reset; a ``COMMIT`` write starts
  no commit and leaves the snapshot alone, outside the window of EC-1.
  Release 3.0's register file in the same bench starts the commit (CG-5).
* ``presetn`` falling in the ``apb_pready`` cycle, with the master dropping
  the transfer: the commit goes on with the written values, and the master
  sees no ``apb_pready``.
* ``presetn`` rising with the access phase held: no commit at the release
  edge, with either synchronizer outcome; the held write completes one edge
  later.
* A ``COMMIT`` write right after the release while the core is busy: the
  busy term comes only from the core reset side, so the write waits (9 and
  20 access cycles in two cases), then commits.
* The synchronizer's output into the new cell: setup and hold through its B
  input, the recovery and removal of the reset copy's other loads, the reset
  copy's fanout (8, the limit) and the new cell's output slew all pass at
  both corners in the review's timing; step 5 of ``make eco1`` times the
  same paths in the release run (``runs/r25_release_3_1.rst``).
* Shift mode: the new term has no function there (the gates pass the clock
  through their test enable, and the request and reload registers shift), and
  the shift constraints bound it by their 40 ns maximum delay from
  ``presetn``. Capture mode has no constraints of its own, like every bypassed
  reset path.

Six findings:

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - ``presetn`` is asynchronous, and its fall reaches the commit's 45 loads
       through the synchronizer's clear, the bypass multiplexer and six
       levels of the reset tree. A ``COMMIT`` write whose first access cycle
       ends less than 4.0 ns after ``presetn`` falls (slow corner; 1.7 ns
       fast) can still start a commit at some loads, and the snapshot can
       then hold reset values for some registers, whose reset reaches the
       snapshot's inputs sooner. No constraint, check or simulation saw it:
       the constraints bound ``presetn`` only to the synchronizer, OpenSTA
       leaves clear arcs out, and the benches have no delays.
     - medium
     - The specification states the window with its figures and requires
       the system not to let ``presetn`` fall in it before the edge that ends
       a ``COMMIT`` write's first access cycle. Step 5 of ``make eco1`` times
       ``presetn`` as a ``pclk`` input with the clear arcs on and reports the
       window at both corners. No tap of the reset tree closes it (the root
       still leaves about 2 ns at the slow corner). A later RTL change can:
       one flop on ``pclk`` that both asserts the register file's reset an
       edge late and blocks the commit start. Listed as open in the README.
     - Step 5 of ``make eco1``, run r25. A gate-level simulation with delays
       that sweeps the fall of ``presetn`` across the edge was not run.
   * - EC-2
     - A master that holds ``apb_psel`` and ``apb_penable`` high through
       ``presetn``: the text said both that a cut transfer is abandoned and
       that a held one is served after the reset, and gave no outcome. A held
       ``COMMIT`` write commits the registers' reset values after the
       release, which clears ``ENABLE`` and ends the stripe, and commits twice
       when its first access cycle had ended before ``presetn`` fell.
     - medium
     - The text now says that the port keeps no state of a cut transfer,
       serves an access phase on the bus after the release as a new
       transfer, and gives both outcomes.
     - Bench ``presetn_traffic``, held ``COMMIT`` case
   * - EC-3
     - "``apb_pready`` is 0 from the fall of ``presetn``" has no figure: the
       port's outputs clear 2.2 ns (``apb_pready``) to 4.7 ns
       (``apb_prdata``) after it at the slow corner.
     - low
     - The text gives the bound of each output.
     - Step 5 of ``make eco1``, run r25
   * - EC-4
     - Access said "while ``presetn`` is low no transfer completes", but the
       port stays in reset for two or three edges after ``presetn`` rises.
     - low
     - "While the APB port is in reset", which APB port in reset defines.
     - Bench ``apb_reset`` (early and late release)
   * - EC-5
     - The patch's nets are routed at the technology's spacing while the
       clock nets' double-spacing rules are off for the detailed route, so
       two new Metal3 wires run beside clock nets at 0.22 um where the clock
       nets' rule asks 0.42 um: the reset copy for 12 um beside
       ``clock_split_net17902``, the AND4's new output for 24 um beside
       ``clock_gate_feed_net17892``. Release 3.0 had no such wire. The
       technology's rules hold.
     - low
     - Kept. With the clock rule on the patch's nets (a trial on release
       3.0's database) the router also moved a neighbour,
       ``u_regs/_0475_``, against the target of three rerouted nets. The
       coupling is in sign-off's extraction, so the clock checks and the
       crossing report include it.
     - Sign-off ``slack``, ``clocks``; ``make crossing-report``
   * - EC-6
     - The constraints' comments on ``presetn`` did not say that its
       assertion now decides the commit start, in either mode.
     - low
     - One line in each.
     - This document set


Release 4.0 review
==================

Release 4.0 is the 200 MHz speed grade (*Judith-BSF specification*, Speed
grades): ``clk_f`` at 5.000 ns, ``clk_h`` at 10.000 ns and ``clk_q`` at
20.000 ns, with the ports, pins and outline of release 3.1 and three RTL
changes from r26's classes of failing path (the bitmap port's stripe-limit
compares, the stripe buffer's registered lead floor and the packer's own copy
of the capture phase). The grade's text in the specification, *Judith-BSF
clocking and resets*, *Judith-BSF interface*, the constraints with
``CLK_F_PERIOD`` at 5.000 and the RTL changes were read once, before the
first routed trial of the current RTL, by a reviewer who had no part in
them. The reviewer worked seven
cases through them with three kinds of reading:

* OpenSTA sessions (``flow/corner_session.tcl``, functional mode, one corner a
  session) on release 3.1's routed database with r26's sign-off extraction,
  on the tree-stage databases of the 200 MHz trial of the previous RTL (t1)
  and of the trial of the current RTL with spare cells (t2), before
  (``4_1_cts.odb``) and after (``4_cts.odb``) the tree stage's hold repair,
  with wires estimated from placement;
* ``scripts/clock_skew_report.tcl`` and ``scripts/timing_breakdown.tcl`` on the
  same trial databases, and the trials' hold logs (``4_2_hold_*.log``);
* a Yosys equivalence proof (``equiv_make``, ``equiv_simple``,
  ``equiv_induct``) of the bitmap port and of the stripe buffer against their
  RTL at commit dbe51a0, with the clock gate wrapper as a black box. Both are
  proven (352 and 962 ``$equiv`` cells). The packer's copy of the capture phase
  has the replica divider's next value, clock and reset, so the two registers
  always hold the same value.

Figures from the trials are tree-stage estimates, not sign-off figures. No
database of the current RTL was routed or extracted for this review.

Case 1: link, phase and ``phase_sync`` ports
--------------------------------------------

Each port has 1.729 ns inside the block at 5.0 ns, counted from the ``clk_f``
mean arrival: the register's clock offset from the mean and its
clock-to-output, then wire and buffers to the pin. Hold is checked at the fast
corner against a minimum external delay of zero.

.. list-table:: Worst slack of each port group (ns), setup at the slow corner, hold at the fast corner
   :header-rows: 1

   * - Ports
     - Release 3.1 routed, setup
     - Release 3.1 routed, hold
     - t2 tree stage, setup
     - t2 tree stage, hold
   * - ``lnk_*`` (66)
     - +0.572
     - +0.070
     - +0.712
     - +0.063
   * - ``bm_phase`` (west)
     - +0.193
     - +0.434
     - +0.289
     - +0.647
   * - ``stg_phase``, ``dfl_phase``
     - +0.574, +0.551
     - +0.283, +0.289
     - +0.624, +0.615
     - +0.431, +0.433
   * - ``phase_sync``
     - -0.257
     - +0.455
     - -0.241
     - +0.416

On release 3.1's database the worst link output (``lnk_data[26]``) reaches
its register's output 0.235 ns after the mean, then passes a hold delay cell
(``sg13g2_dlygate4sd3_1``, 0.709 ns) and the output buffer (0.210 ns). The
worst link hold (``lnk_data[5]``) leaves its register 0.036 ns after the mean
and reaches the pin 0.083 ns later, 0.070 ns over the 0.050 ns uncertainty.
``bm_phase`` leaves its register 0.521 ns after the mean and crosses 2,253 um
of the core to the west edge through three buffers (1.015 ns). ``phase_sync``
passes a delay cell of 0.831 ns. In t2 before the hold repair, ``phase_sync``
had +0.547 ns of setup and +0.114 ns of hold, and the link outputs' hold was
-0.031 ns at worst with a median of 0.000 ns. Findings RV-2, RV-4 and RV-7.

Case 2: clock gate enables
--------------------------

The gating check on the ``GATE`` pin of each of the 253 ``sg13g2_slgcp_1``
was read as the pin's worst setup slack at the slow corner and worst hold
slack at the fast corner, grouped by bank.

.. list-table:: Worst enable slack by bank (ns)
   :header-rows: 1

   * - Bank
     - Clock
     - Gates
     - Release 3.1 routed, setup
     - Release 3.1 routed, hold
     - t2, setup
     - t2, hold
   * - ``u_bitmap/g_second_data_gate``
     - ``clk_h``
     - 16
     - +0.859
     - +0.807
     - +2.207
     - +0.509
   * - ``u_buffer/g_header_gate``
     - ``clk_h``
     - 5
     - +5.628
     - +0.528
     - +5.442
     - +0.714
   * - ``u_config/g_config_h_gate``
     - ``clk_h``
     - 23
     - +4.544
     - +0.498
     - +5.032
     - +0.675
   * - ``u_config/g_staged_q_gate``
     - ``clk_h``
     - 20
     - +4.578
     - +0.641
     - +4.961
     - +0.647
   * - ``u_packer/g_frame_gate``, ``g_frame_base_gate``, ``g_underrun_base_gate``
     - ``clk_h``
     - 7
     - +3.543
     - +0.493
     - +4.236
     - +0.484
   * - ``u_skew/g_tap_gate``
     - ``clk_h``
     - 12
     - +7.447
     - +0.475
     - +7.023
     - +0.623
   * - ``u_config/g_config_q_gate``
     - ``clk_q``
     - 20
     - +5.675
     - +0.512
     - +5.017
     - +0.539
   * - ``u_config/g_pending_h_gate``, ``g_pending_q_gate``
     - ``clk_q``
     - 43
     - +15.917
     - +0.578
     - +15.053
     - +0.585
   * - ``u_packer/g_captured_gate``
     - ``clk_f``
     - 16
     - +2.382
     - +0.240
     - +2.867
     - +0.239
   * - ``u_regs`` (14 banks)
     - ``pclk``
     - 91
     - +5.789
     - +0.338
     - +5.399
     - +0.344

The narrowest enable is the second-entry load, which comes from ``bm_valid``
with 5.159 ns inside the block. The capture-phase gates keep 2.4 to 2.9 ns of
the 5 ns ``clk_f`` period, also in t2, where the enable comes from the
packer's new copy. No finding.

Case 3: SRAM read into the capture registers
--------------------------------------------

The worst path through every SRAM's read data was timed at the slow corner
(setup, 10 ns) and at the fast corner (hold). On release 3.1's database the
worst is group 3's even SRAM into ``even_word[0]``, +1.513 ns: the read data
leaves the macro at 10.141 ns, two wire repeaters and a buffer add 0.768 ns,
and the capture clock arrives at 3.219 ns. Groups 0 and 1 have +2.15 to
+2.17 ns, group 2 +1.86 ns. In t2 the worst is +1.659 ns, with the SRAM
clock at 3.017 ns and the data at 10.010 ns: the macro's arc counts 6.993 ns,
its Liberty value with the 5% late derate. Hold is +2.16 ns or more at the
fast corner in both. The budget holds; its text leaves out the derate
(RV-8).

Case 4: dividers and muxes at 200 MHz
-------------------------------------

Liberty gives a minimum pulse width for the flops' clock pins
(``sg13g2_sdfrbpq_1`` 0.121 ns high and 0.208 ns low at the slow corner and
the smallest input slew) and for the gate's clock pin (``sg13g2_slgcp_1``
0.362 ns high, 0.160 ns low, 0.85 ns at 0.52 ns of slew), and none for
``sg13g2_mux2``, a combinational cell whose pulse shows at the flops below
it. The worst pulse-width check in t2 is the low phase of ``clk_f`` at
``u_clock/replica_run``: 2.43 ns against 0.53 ns at the slow corner (+1.90 ns),
+2.03 ns at the fast corner. Sign-off's report of r26 reads +2.133 ns at
``u_clock/capture_phase``. The root dividers are clocked at 0.52 ns (slow
corner), and the divided clocks reach their registers at 2.79 to 3.20 ns in
t2, among the ``clk_f`` leaves (2.72 to 3.29 ns) that take the same edge, so
every divided edge lies 2 ns or more inside half a ``clk_f`` period of the
edge that made it. No
finding on pulse width or edge alignment. The dividers' output nets are the
subject of RV-1.

Case 5: ``pclk`` crossings
--------------------------

On release 3.1's database at the slow corner, ``pclk`` to ``clk_q`` has 332
endpoints with +17.709 ns or more against the 20 ns bound, the snapshot's
paths take 0.34 to 1.92 ns from the launching clock pin (0.36 to 1.46 ns in
t2), and the request's 0.43 to 4.01 ns. ``pclk`` to ``clk_h`` has only two
endpoints, both scan outputs, and ``clk_h`` to ``pclk`` has 71 endpoints, the
worst a scan path into a snapshot's scan input (+4.632 ns), so the 10 ns
bound holds with the functional paths well inside it. The commit start sets
the request and loads the snapshot at the same ``pclk`` edge. The request
passes both ``bsf_sync2`` flops on ``clk_q``, and the load enable that
follows opens the pending registers' gates for the third ``clk_q`` edge, at
least 40 ns after the snapshot changed. The snapshot settles within 1.9 ns of
its edge, 38 ns before that load and 18 ns inside its bound. At 200 MHz
``clk_q`` and ``pclk`` have the same nominal frequency, so their phase drifts
slowly, but the handshake does not depend on the phase, and each
synchronizer still has a full 20 ns period to resolve. No finding.

Case 6: hold at the fast corner
-------------------------------

The grade changes no hold check except the half-period paths: the
falling-edge SRAM input registers now have 5.0 ns against about 1 ns of macro
hold. The new RTL adds the 12 lead-floor registers beside the window logic
and the packer's copy of the capture phase, whose enable reaches the
capture-branch gates with +0.239 ns of hold in t2. On release 3.1's database
at the 200 MHz constraints hold passes at +0.050 ns (functional, fast corner).
The tree stage's hold repair took:

.. list-table:: Hold cells at the tree stage
   :header-rows: 1

   * - Run
     - func slow
     - func fast
     - shift slow
     - shift fast
     - Total
   * - Release 3.0 (r24), 176 MHz
     - 45
     - 476
     - 89
     - 340
     - 950 (1,286 after the ECO)
   * - t1, previous RTL
     - 6
     - 327
     - 78
     - 181
     - 592
   * - t2, current RTL and spare cells
     - 12
     - 508
     - 2
     - 108
     - 630

In t2 they feed ``captured_payload`` (142), ``u_config/staged_q`` (98), the
link outputs (65), ``config_h`` (44), the stage input registers (32), and the
``pclk`` crossings' registers and synchronizer first stages (about 110, in
the shift sessions). Findings RV-1 to RV-5.

Case 7: power and IR drop
-------------------------

Release 3.1's sign-off reads 60.52 mW at the typical corner on the workload
(internal 48.66, switching 11.85, leakage 0.012 mW; clock 16.93, macros
21.06, sequential 14.75, combinational 7.79 mW) at 5.682 ns. The workload
takes the same cycles at the new period, so dynamic power scales by
5.682/5.000 to 68.78 mW, or by 5.682/4.990 to 68.92 mW at the bench's clock,
8.4 mW (11%) below the 77.3 mW target. The 41 spare flops on ``clk_h`` add
about 0.1 mW of clock-pin power (0.011 pJ an edge) and perhaps as much again
in the clock wire that reaches them. The static drop of 0.204% (2.45 mV, the
``clk_f`` leaf buffers at the east end of a rail, *r25 IR drop*) scales with
the current to 0.233% (2.79 mV) against 3% a rail. The estimate rests on
three things: the new implementation's switched capacitance within 12% of
release 3.1's, the same grid and sources, and a current map that keeps its
peaks. The peak moved and grew by 59% between releases 2.0 and 3.0, and even
three times the scaled figure stays under 0.8%. No power or IR run was made.
No finding.

Findings
--------

Eight findings:

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The root divider flops are scan flops on the chains, so their outputs,
       which are the sources of ``clk_h`` and ``clk_q`` ahead of the muxes,
       also drive a scan input. In t2 ``u_clock/divider_q`` drives
       ``u_packer/captured_payload[97]``'s scan input 1,140 um away (Manhattan)
       and ``divider_h`` drives ``u_clock/u_reset_f/u_stage1``'s, 375 um away.
       The tree stage balances with that load. The functional hold repair then
       puts a delay cell on each scan branch, which takes the wire off the
       clock source: the ``clk_h`` mux output moves from 1.651 to 1.292 ns and
       the ``clk_q`` mux output from 1.755 to 1.296 ns at the slow corner,
       after the trees were balanced (mean 3.341 to 2.986 ns for ``clk_h``,
       below its window of 3.040 to 3.360 ns). The rest of that session repairs
       the crossings as they are after the move. In t1 ``clk_q`` moved 0.28 ns,
       and release 3.1 has the same delay cell on ``divider_q``, which is
       consistent with the ECO's 0.274 ns ``clk_q`` trim of r24
       (own:clock_estimate). *Judith-BSF clocking and resets*, section
       Dividers, says that the dividers drive nothing but the clock muxes.
     - high
     - Every load of a divider's output but the clock mux and its own logic
       goes behind a buffer beside the divider before the tree is built
       (``flow/clock_tree.tcl``), so the divider's load is final when the
       tree is balanced; on r24's placement ``clk_q`` then read 3.199 ns
       before the hold sessions and 3.193 ns after them. The dividers stay
       on the chains. *Judith-BSF clocking and resets*, Dividers, now names
       the scan load.
     - ``make crossing-report`` (insertion and crossing classes),
       ``make hold-count``, sign-off ``clocks``. In t4 scan stitching put
       ``divider_h`` first on a chain, behind ``scan_in``, where sign-off's
       port skew failed it (2.16 ns); the stitch now moves a divider off
       either end of a chain (``flow/scan_stitch.tcl``), and t5 passed
   * - RV-2
     - ``phase_sync`` misses setup by 0.257 ns on release 3.1's database at
       5.0 ns (r26) and by 0.241 ns in t2: the tree stage's hold repair puts
       a ``sg13g2_dlygate4sd3_1`` (0.76 to 0.83 ns at the slow corner) on the
       input. In t2 the shift session at the fast corner inserts it for
       -0.067 ns of hold at ``phase_sync_sampled``'s data input, which
       carries nothing while ``scan_en`` is 1. The functional constraints
       needed none (+0.114 ns of hold before the repair). In t1 the
       functional session at the slow corner inserted it. The register lies
       419 um from its pin in t2, so the plan after r26 (the register at its
       pin) is not yet in place.
     - high
     - A fixed ``sg13g2_dlygate4sd2_1`` (about 0.16 ns fast, 0.36 ns slow)
       ahead of the register, ``dont_touch``, inserted after the tree's
       setup repair (``flow/post_cts.tcl``), covers the shift-mode hold, so
       no session adds the larger cell. No hold exception: sign-off keeps a
       clocked port's hold check. The register is not placed at its pin.
     - Sign-off ``slack`` (setup, functional, slow corner);
       ``make hold-count``
   * - RV-3
     - *Judith-BSF clocking and resets*, section Packer crossing, says that
       the staging register's launch arrives after the capture, so hold at
       the fast corner gains. At the fast corner the two arrive together:
       capture minus launch is -0.05 to +0.10 ns in t1, -0.03 to +0.06 ns in
       t2 before the hold repair (+0.13 to +0.22 ns after RV-1's move), and
       -0.12 to +0.01 ns in release 3.0. Every payload bit then needs hold
       delay: 134 cells in t1 and 143 in t2.
     - medium
     - The text now states the hold cost. The tree stage's hold sessions
       estimate clock wires by the tree stage's classes
       (``flow/hold_repair.tcl``); on r24's placement 118 of these cells
       were needed only at the single wire value the sessions took before.
       The branch itself is not moved.
     - ``make crossing-report`` (fast corner), ``make hold-count``
   * - RV-4
     - The link registers hang on the plain ``clk_f`` leaves, which arrive
       before the ``clk_f`` mean because the capture branch holds 131 of its
       273 sinks about 0.3 ns later. An output with a minimum external delay
       of zero from the mean is then within a few hundredths of a nanosecond of its hold
       check at the fast corner (+0.070 ns routed in release 3.1, -0.031 ns
       in t2 before repair), and a delay cell that fixes it costs 0.71 to
       0.75 ns of the 1.729 ns setup budget. t2 has 65 such cells on
       ``lnk_*``, t1 none, release 3.1 some (``lnk_data[26]``).
     - medium
     - Not changed in the trees. The release's hold repair on sign-off's
       extraction decides which link outputs need a cell; their setup and
       hold are in the release record.
     - Sign-off ``slack`` (hold at the fast corner, setup at the slow
       corner) on ``lnk_*``; ``make hold-count``
   * - RV-5
     - The grade's target is at most 644 hold buffers. t2 has 630 after the
       tree stage alone, and release 3.0 added 336 after it. RV-1, RV-3 and
       RV-4 account for about 210 of them, and about 110 come from the shift
       sessions on data inputs of the ``pclk`` crossings' registers and
       synchronizers, which capture nothing in the shift mode.
     - medium
     - The fixes of RV-1 to RV-3 and the scan clock balance held at its
       target (``flow/scan_clock_balance.tcl``); on r24's placement the tree
       stage's hold cells fell from 950 to 454. The release record counts
       them by mode and corner. Release 4.0 still had 809, 573 of them from
       the ECO's hold margins of 0.05 and 0.10 ns over paths that the tree
       stage had met at zero; release 4.1's ECO repairs to 0.02 ns and has
       394 (*r31 hold cells*).
     - ``make hold-count``; runs r29 and r32
   * - RV-6
     - The packer's copy of the capture phase is meant to lie beside the
       capture enables and the word select, but in t2 the placer put it at
       (1884, 323) um, beside the clock generator that feeds it, and the
       word select still crosses 571 um to the packer. The CRC-term path
       keeps +0.261 ns at the tree stage, where r26 read -0.098 ns routed on
       the old RTL.
     - medium
     - The register is not moved. In t3 the path missed setup by 0.136 ns
       routed, and the cause was a hold delay cell on the register's output
       ahead of every load, put there for the capture payload gates'
       enables. The tree stage now gives those enables two buffers of their
       own before hold repair (``flow/post_cts.tcl``), and t4 and t5 passed
       setup on ``crc_term``.
     - Sign-off ``slack`` (setup, functional, slow corner) on
       ``u_packer/crc_term``; ``scripts/timing_breakdown.tcl`` on the routed
       database
   * - RV-7
     - The grade's text gives the link and phase outputs "the wire to the
       east or south pin", but ``bm_phase`` is on the west edge, 2.25 mm
       from its register in ``u_clock``. It is the narrowest ``clk_f``
       output: +0.193 ns routed (release 3.1 at 5.0 ns), +0.071 ns in t1 and
       +0.289 ns in t2 at the tree stage, where 176 MHz would leave about
       0.68 ns more.
     - low
     - The specification (Speed grades) now names the west edge and the
       distance. The register is not moved.
     - Sign-off ``slack`` (setup, functional, slow corner) on ``bm_phase``
   * - RV-8
     - *Judith-BSF clocking and resets*, section SRAM timing, leaves
       3.04 ns of the read budget for wire, capture setup and skew after the
       macro's 6.62 ns. Sign-off applies the 5% late derate to the macro's
       arc too (6.99 ns in t2), which takes 0.33 ns of it.
     - low
     - *Judith-BSF clocking and resets*, SRAM timing, now states the
       derated figure, 2.71 ns. The path keeps +1.51 ns (release 3.1
       routed) and +1.66 ns (t2).
     - This document set; sign-off ``slack``
