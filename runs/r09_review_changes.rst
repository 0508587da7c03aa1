===================================
r09 RTL changes from the review
===================================

Changes to the frozen RTL that review cases called for. Each section gives
the case, the change, and the bench before and after it.

SR-5 tracking word
==================

The reason is review case SR-5 (*Judith-BSF design review*, second review),
and the change is to ``bsf_estimator`` after the RTL freeze. The interpolator
moves the data by the integer row and the 6-bit fraction of the stage error,
and ``dfl_track`` carried the whole error in counts. A driver that applied
it pulled the beam back as well, so with the stage 3.25 rows ahead the
pattern landed 3.25 rows off.

``dfl_track`` is now the error below the fraction's LSB that the interpolator
leaves, in counts with 8 fraction bits. The bits of the row product below the
fraction, kept to 2\ :sup:`-20` row, are multiplied by ``ROW_PITCH`` kept to
2\ :sup:`-6` count (14 by 15 bits). Inside the window the word runs from 0 to
just under ``ROW_PITCH / 64`` counts, and while the row saturates it sits at
the rail of the error's sign. The multiply follows the row product in the
error register's cycle, so the word still leaves at edge 3 with the row and
fraction. The stage-to-lane latency of five ``clk_q`` cycles, the throughput,
the link data and the port widths are unchanged.

The test came first. The model and the cases were changed to the new word,
with a new case ``track`` (the stage stepped to 3.25 rows ahead of its
nominal, then 3.25 rows behind, then drifting through the fraction's LSB, at
pitch 100.37), and ``+test=fraction`` gained a stripe of the bench 3.25 rows
ahead at pitch 64 in which every word must lie below the fraction's LSB and
add up with the applied rows to the error within two LSBs. ``+test=step``
now steps the stage by 97 counts instead of 96, because ``GAIN_P`` takes a
whole 42 counts of 96 into the position, which leaves the word unchanged at
pitch 64 and moved the first changed word two cycles later. On the frozen
RTL::

   track: 0 link, 387 dfl, 0 bm_ready cycles differ from the model
   fail run/test=fraction: BENCH FAIL, after: ERROR 3412.041 ns case fraction: clk_q cycle 63: dfl valid 1 track 0026, model valid 1 track 0002

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench, ``signoff run --only lock,design,bench``
     - Frozen RTL
     - Changed RTL
   * - Case ``track``, ``dfl_track`` words that differ
     - 387 of 387
     - 0
   * - Other cases, ``dfl_track`` words that differ
     - all valid words of every case
     - 0
   * - Runs passed
     - 0 of 12
     - 10 of 12

At that point the two runs that still failed, ``+test=core_reset`` and
``+test=apb_reset``, failed on checks of the phase outputs and of the SR-6
commit sweep, which was being written at the same time, and none of their
errors involved ``dfl_track``. On commit 342b0a0 all 12 runs pass (below).

Timing was estimated on the estimator alone, with Yosys (``synth -booth``,
Liberty mapping) and OpenSTA at the slow corner, ideal clocks and no sizing or
repair, so the figures are pessimistic and serve only for comparison. The
loop, which the flow closes, stays the longest path.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate, slow corner, 22.046 ns required
     - Frozen RTL
     - Changed RTL
   * - Arrival at ``dfl_track`` (ns)
     - 10.60
     - 23.59
   * - Arrival at the error register (ns)
     - 20.11
     - 22.97
   * - Arrival at the loop position (ns)
     - 27.88
     - 27.43
   * - Estimator cell area (um2)
     - 97,144
     - 107,108

The error register's path itself is unchanged, and its move of 2.9 ns is the
mapping's own variation. The flow has not been run on the changed RTL, so its
timing and utilization are not measured yet. The format-fitting report of
``model/fit_formats.py`` still describes the tracking word in whole counts.

SR-6 one commit in two domains
==============================

The reason is review case SR-6 (*Judith-BSF design review*, second review),
and the change is to ``bsf_apb_regs``, ``bsf_config_port`` and the commit
wiring of ``judith_bsf`` after the RTL freeze. ``clk_h`` and ``clk_q`` each
took their own commit request through ``bsf_sync2``. The ``clk_h`` part
changes at the edge that begins the last row slot of a frame, the ``clk_q``
part one or two ``clk_h`` cycles after the overhead slot begins, and the two
synchronizers take a request on different edges. A request that reached the
block five ``clk_h`` cycles before an overhead slot that began between two
``clk_q`` edges was loaded in time for the ``clk_h`` change and too late for
the ``clk_q`` one, so for one frame the new offsets ran with the old rows per
count.

Now one request is synchronized into ``clk_q`` alone, and its edge loads both
parts into pending copies on ``clk_q``. At the ``clk_h`` apply the ``clk_h``
part runs from its pending copy, and the ``clk_q`` part is copied at that
same edge into a stage on ``clk_h``, from which ``clk_q`` runs at its next
apply. Both steps use the synchronous ``clk_q`` to ``clk_h`` relation, so a
load between the two applies of a boundary waits for the next boundary in
both domains. The acknowledge and the reload request are single, and the
request still belongs to the core reset, so ``presetn`` never makes a
commit. The data path is untouched: the stage-to-lane latency stays at five
``clk_q`` cycles and a frame at 257 ``clk_h`` slots. The stage adds 154
``clk_h`` flops.

The test came first. ``+test=apb_reset`` gained a sweep of three stripes in
which the loop gains are 0 and the stage error is exactly 64 counts, so
``ROWS_PER_COUNT`` sets the error row (1 or 8) and ``OFFSET01`` the offset of
group 0 (3 or 20), and every link row shows which of the two parts it was
read with. Commits alternate between the two configurations two or three
frames apart, each requested at a chosen ``pclk`` edge, until every
``clk_h`` cycle from 9 before to 1 after an overhead slot has been hit for
slots on and between ``clk_q`` edges (22 phases). ``+test=core_reset``
gained a stripe in which ``presetn`` is asserted 1, 2, 3, 4, 6, 8, 10 and 12
``pclk`` cycles after a commit's request. On the frozen RTL::

   ERROR 320819.925 ns apb_reset: SR-6 commit sweep, stripe 2: frame 12 runs the clk_h part of configuration 1 and the clk_q part of 0 (commit 4 requested -5 clk_h cycles from the overhead slot of frame 12, which does not start on a clk_q edge)

   ERROR 127700.109 ns apb_reset: SR-6 commit sweep, stripe 0: frame 14 runs the clk_h part of configuration 0 and the clk_q part of 1 (commit 5 requested -5 clk_h cycles from the overhead slot of frame 14, which does not start on a clk_q edge)

Both misses are the one phase that the cause predicts, and every other
phase passed. With the change the sweep and the ``presetn`` stripe pass. The
``presetn`` stripe passed on the frozen RTL as well, since its requests
already belonged to the core reset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench runs of ``build/h_commit``, review cases only
     - Frozen RTL
     - Changed RTL
   * - Commit sweep, phases covered
     - 22 of 22
     - 22 of 22
   * - Commit sweep, frames with the two parts of different commits
     - 2 (phase -5, slot between ``clk_q`` edges)
     - 0
   * - ``presetn`` 1 to 12 ``pclk`` cycles into a commit
     - passed
     - passed

Counters across a stripe start
===============================

The reason is the counter case (*Judith-BSF design review*, second review),
and the change is to ``bsf_link_packer`` and ``bsf_apb_regs`` after the RTL
freeze. ``UNDERRUNS`` and ``FRAMES`` crossed to ``pclk`` as Gray codes, one
``bsf_sync2`` per bit, but a stripe start cleared them in one step. With the
bits' paths skewed, a read within about two ``pclk`` cycles of the start
could take some bits old and some cleared. At ``FRAMES`` 5 (Gray ``0111``) it
could return 6 or 7, which it never held, or an older count.

The counts now run free on ``clk_h`` and are cleared only by ``rst_n``, so
each Gray code steps by one bit. A stripe start takes the counts as bases and
toggles an epoch bit. The epoch passes its own ``bsf_sync2``, and when it
changes, ``pclk`` takes the bases, which hold still until the next start.
The synchronized counts are delayed by one register to stay in step with the
bases, and a read returns the count less the base. The underrun count of the
stripe stays on ``clk_h`` only to stop the total where the register
saturates. The change adds about 49 ``clk_h`` and 67 ``pclk`` flops.

The test came first. ``+test=registers`` gained eight stripes without rows,
which count two to nine frames and 256 underruns a frame. Each next enable is
followed by 24 back-to-back reads of one counter, two ``pclk`` cycles apart,
after a lead of 0 or 1 cycle, so the reads of each counter land on every
``pclk`` edge around the start. Every read must return the old count, then
0, and both must be seen. It passed on the frozen RTL as well. In zero-delay
simulation all bits change on one ``clk_h`` edge and are taken on one
``pclk`` edge, so the mix cannot occur there, and the run shows only that
the changed pairing of counts and bases never returns a value the counter
did not hold. The cause, several bits changing in one step, is removed by
construction and is not shown by a test.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench runs of ``build/h_commit``, review cases only
     - Frozen RTL
     - Changed RTL
   * - Counter reads across a stripe start, values not held
     - 0
     - 0
   * - Trials whose reads spanned the start
     - 8 of 8
     - 8 of 8

Checks of both changes
======================

``signoff run --only lock,design,bench`` on the changed RTL passed 16 of 17
items. The one miss is ``+test=core_reset``, whose errors all come after the
``presetn`` stripe has ended, from phase-output checks of a scan-mode reset
stripe that follows it in the same run::

   fail run/test=core_reset: BENCH FAIL, after: ERROR 139390.824 ns ports: bm_phase 0 in phase 0 of the clk_q period

The model's cases and the IR drop feed points regenerate unchanged, and the
four-state simulation passes (``XCHECK PASS``). The reference model already
applies both parts of a commit at one frame boundary and keeps commits away
from the boundaries, so it needed no change. Coverage, mutants, the clock
alignment simulation (no clock logic changed) and the flow were not run on
these changes at that point.

On commit 342b0a0, with the scan-mode reset test completed, the sign-off
bench passed 17 of 17 items (12 runs), coverage was 100% of lines and
branches, and mutants 29 of 30 and 19 of 20. The release run r11 took these
changes through the flow: setup +0.160 ns and hold +0.055 ns at sign-off,
utilization 56.4% (*r11 release run*).
