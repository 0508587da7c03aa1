=======================================================
r13 ECO hold one corner a session: trial and record run
=======================================================

Why
===

The ECO of r11 and r12 repaired hold with both corners loaded in each round,
where a divided clock takes the slow corner's latency up to its divider at
the fast corner too. A list of fast-corner-alone slacks (``hold_endpoints.tcl``)
left out only the misses with 0.15 ns or more there; the functional round also
ran with ``scan_en`` free.

Measured on r11's databases, counting instances named ``hold*`` against the
routed database: the ECO added 378 hold buffers in its functional round, none
in the shift round and 321 in its last round (the tool's
``[INFO RSZ-0032]`` lines, 24 and 119, count only the repair's last pass).
Timing r11's final database one corner a session with sign-off's extraction
and sign-off's constraints, and taking away each buffer's delay from the
paths through it (up to 40 paths a buffer under 1.5 ns of slack):

.. list-table::
   :header-rows: 1

   * - Buffers
     - Functional round (378)
     - Last round (321)
   * - Needed: hold misses without them
     - 22, all on ``stg_pos`` into ``u_estimator.sample_position``
       (worst -0.020 ns func fast, -0.050 ns shift slow)
     - 0 (worst +0.064 ns without them)
   * - Needed for the 0.05 ns margin
     - 33
     - 0
   * - Met by 0.05 ns or more in every one-corner view, missed only with both
       corners loaded
     - 257
     - 317
   * - Met even in the two-corner view of the final database
     - 91
     - 4

Ten functional-round buffers have their worst path ending on a scan pin, and
six have no hold path in sign-off's views; all sixteen missed only with both
corners loaded. Why the 91 and the 4 were added was not settled; they may have
been added against the round's own view before its later edits.

The change (commit 2b8411d)
===========================

- A round's edits and its setup, slew and capacitance repair keep both
  corners loaded and repair no hold. Sign-off's extraction and timing of
  the edited database follow (``ECO_TIMING`` in the Makefile), then hold is
  repaired in one session a corner, fast then slow (``ECO_HOLD``), with
  ``scan_en`` held low in the functional constraints. The slow session first
  repairs setup if the slow corner misses it, since the fast session cannot
  see slow setup. Every session routes its own cells, repairs antennas and
  fails on an unrouted net.
- The false-path list is gone. The last round still reads the fast-corner
  list before it removes a hold buffer from a path that misses setup.
- ``flow/corner_session.tcl`` loads libraries, database, RC, constraints and
  parasitics for ``eco.tcl``, ``hold_repair.tcl`` and ``hold_endpoints.tcl``.
  It reads the extraction before the constraints and again after them: with
  the constraints first, fast hold on the stage inputs read 0.103 ns where
  sign-off reads 0.083 ns; in this order it reads 0.0833 ns.

Trial on r11's routed database
==============================

The whole ECO sequence at 3 to 4 threads, from r11's routed database and
r11's routed extraction (the clock trims came out as r11's), judged by
``signoff run --only parasitics,slack,clocks,electrical,routing,antenna`` on
the result (no GDS was written):

.. list-table::
   :header-rows: 1

   * - Round
     - r11 hold buffers
     - Trial hold buffers
     - Trial time
   * - Functional
     - 378
     - 30 (fast 30, slow 0)
     - 31 min 38 s
   * - Shift
     - 0
     - 50 (fast, on ``lnk_data``, for the round's 0.10 ns margin; they met
       hold by 0.016 ns before)
     - 29 min 59 s (an antenna repair and a second detailed route)
   * - Last
     - 321
     - 0 (its edits changed nothing)
     - 7 min 42 s

.. list-table::
   :header-rows: 1

   * - Mode / corner
     - Setup, trial (r11) ns
     - Hold, trial (r11) ns
   * - func slow
     - +0.1735 (+0.1597)
     - +0.2756 (+0.2136)
   * - func typ
     - +1.3671 (+1.4861)
     - +0.1509 (+0.1121)
   * - func fast
     - +1.7432 (+1.8202)
     - +0.0833 (+0.0548)
   * - shift slow
     - +9.1058 (+9.0996)
     - +0.2381 (+0.1969)
   * - shift typ
     - +9.7939 (+9.7876)
     - +0.1400 (+0.1026)
   * - shift fast
     - +10.1673 (+10.1625)
     - +0.0794 (+0.0548)

Electrical passed 19 of 19 items; clocks, routing and antenna passed. The
sequence ran with the constraints read before the extraction; with the
final order only the functional round's fast session was run again (the same
30 buffers, sign-off hold +0.0564 ns and setup +0.1729 ns on its output). The
slow session's setup repair and the last round's buffer removal did not run,
since nothing missed setup. ``hold_repair.tcl`` through the shared loader, on
a copy of r11's tree database (func, fast, 0.05 ns margin), inserted 32
buffers and took hold from 0.04 to 0.05 ns.

Record run
==========

Commit 15ce892 (the change, and the record renewed from r12), cloned into a
new folder with no build folder, ``make signoff THREADS=8`` as one command,
started 20:13.
