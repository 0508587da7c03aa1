================================================
r26: where the time goes at 200 MHz
================================================

What was run
============

Before any change for the 200 MHz grade (*Judith-BSF specification*, Speed
grades), two readings of the block as it stood at commit dbe51a0 with the
constraints of the grade:

1. Release 3.1's final database (run r25) timed at the 200 MHz constraints
   with sign-off's extraction, one mode and corner a session::

       signoff run signoff/judith_bsf.toml --only parasitics,slack,clocks \
           -D run=<r25 build>/flow/results/ihp-sg13g2/judith_bsf/eco1 --out build/signoff/r26 -j 8

   then ``scripts/timing_breakdown.tcl`` on the same database and SPEF for
   setup and hold, in both modes at both corners. The excerpt is
   ``runs/r26_timing.txt``: failing endpoints by clock and unit, WNS and TNS
   by clock, the worst slack of each clock, every failing endpoint, and the
   20 worst setup paths of
   each clock in the functional mode at the slow corner, each with its
   stages, their delays and the distance between them, and where it starts
   and ends on the floorplan.
2. The current RTL synthesized at 200 MHz (``make synth`` with the derived
   unit budgets) and timed by ``scripts/synth_timing.tcl``, ideal clocks and
   no wires, at the slow corner.

Sign-off's reading of the database
==================================

``slack`` passed 38 of its 39 items. The one miss is setup in the
functional mode at the slow corner: -1.480 ns, 107 of 10,131 endpoints, by
59.97 ns in all. Setup at the fast corner, hold at both corners and both
items of the shift mode pass (worst hold +0.050 ns, functional, fast corner,
as at 176 MHz). ``clocks`` passed.

.. list-table:: Functional mode, slow corner, setup
   :header-rows: 1

   * - Clock
     - Failing endpoints
     - WNS (ns)
     - TNS (ns)
     - By unit
   * - ``clk_f``
     - 5
     - -0.257
     - -0.414
     - ``u_packer`` 4, ``u_clock`` 1
   * - ``clk_h``
     - 37
     - -1.026
     - -18.651
     - ``u_buffer`` 36, ``u_bitmap`` 1
   * - ``clk_q``
     - 65
     - -1.480
     - -40.909
     - ``u_estimator`` 65
   * - ``pclk``
     - 0
     - +5.789
     -
     -

Classes of failing path and their causes
========================================

Each class below is named from the paths in ``runs/r26_timing.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Class
     - Worst (ns)
     - Path
     - Cause
   * - Estimator error
     - -1.480
     - ``position`` to ``stage_error`` and ``track_value``, 91 to 95
       stages, 3,100 to 3,300 um along the path, ends in the middle channel
       (y = 250 to 540 um)
     - Logic depth: in one ``clk_q`` cycle a subtraction of the full 48-bit
       position, a saturation, the row product and the tracking product. The
       subtraction of the nominal can be formed beside the loop update.
   * - Estimator loop
     - -1.175
     - ``position`` to ``position`` and ``velocity``, 104 to 111 stages, 3,500 to 3,700 um
       along the path, within the south band
     - A one-cycle recurrence (prediction, innovation, saturation, gain
       product, three-input sum), which no pipeline stage may cut without
       changing the loop. Its wire follows the estimator's spread over
       1,400 um of the south band.
   * - Stripe buffer window
     - -1.026
     - ``row_lead`` and ``slot_row`` to ``read_window``, 35 to 44 stages,
       1,100 to 1,750 um along the path, from x = 1,439 to x = 610 um in the
       middle channel
     - Logic depth: the lead's floor (a 25-bit compare and a multiplexer)
       ahead of the add, the subtraction of each group's offset, the clamp
       and the compare with the error. The floor is a function of a register
       and can be a register itself.
   * - Bitmap port
     - -0.158
     - ``bm_valid`` to ``bm_ready``'s register, 21 stages
     - A port with 5.159 ns inside the block: ``bm_valid`` passes the
       accepted-row count's increment and its compare with the stripe
       limit. Both compares can be made from registers, with ``bm_valid``
       choosing between them.
   * - ``phase_sync`` port
     - -0.257
     - ``phase_sync`` to ``phase_sync_sampled``, a hold delay cell
       (0.831 ns) and 394 um of wire
     - A port with 1.729 ns inside the block: the tree stage's hold repair at
       the fast corner put a delay cell on the input, and the register lies
       568 um from its pin. Placement and hold repair are to keep it at the
       pin with a buffer, not a delay cell.
   * - Packer CRC term
     - -0.098
     - ``u_clock/capture_phase`` to ``crc_term``, 10 to 14 stages, of which
       556 to 664 um is one wire from the clock generator in the south band
       to the packer
     - A wire that the floorplan makes long: the word select of the CRC term
       comes from the replica divider beside the clock root. A copy of that
       register beside the packer takes the wire off the path.

No failing endpoint is an SRAM pin, a clock gate's enable or a ``pclk``
crossing; the excerpt lists all 107 (``read_window`` 36, the estimator's
``velocity`` 21, ``stage_error`` 16, ``position`` 15, ``track_value``,
``track_sign`` and ``track_rail`` 13, ``crc_term`` 4, ``phase_sync_sampled``
and ``bm_ready`` one each). No class comes from a clock tree's skew: the
trees do not depend on the period, and ``clocks`` passed.

Synthesis at 200 MHz
====================

``scripts/synth_timing.tcl`` on the synthesized netlist of the current RTL
(36,193 cells), ideal clocks, no wires, slow corner::

    unit               worst (ns)    failing
    (top level)             1.150          0
    u_bitmap                1.760          0
    u_buffer              -13.440          5
    u_clock                 1.490          0
    u_config              -19.540        106
    u_estimator             5.510          0
    u_group*                2.400          0
    u_packer              -13.480          7
    u_regs                  8.350          0
    u_skew                  7.990          0

The three negative figures are not logic: they are paths from a reset
synchronizer's bypass multiplexer, which drives 903 loads unbuffered before
placement (19.2 ns), through a clock gate's enable (``u_config``), or into
registers of ``u_buffer`` and ``u_packer``. The same netlist at the 176 MHz
constraints reads -12.07, -18.17 and -12.12 ns for them. The script leaves
out the asynchronous group, but not data paths that start at the bypass
multiplexer. Every unit's logic meets the grade at synthesis; the estimator,
+5.51 ns with no wires, is the unit that routing costs most (7 ns more on its
loop in r25's layout).

The plan that follows
=====================

From the classes above, and nothing else:

- RTL: the estimator's error register formed beside the loop update; the
  lead's floor registered in the stripe buffer; the bitmap's stripe-limit
  compares made from registers; a copy of the capture phase in the packer.
  Each keeps every port's cycle, the throughput and the latency.

  The last three landed (871a8c4). The estimator's error register passed the
  bench, and a one-cycle induction proved it equal to the position less the
  nominal in every reachable state, but the proof that the estimator's
  outputs stay those of release r11 (``make estimator-equivalence``) did not
  finish: the signal correspondence that takes 11 s without the change left
  the error's adder identity undecided after 23 minutes, and again with the
  invariant as a constraint and 100,000 conflicts a node. An estimator
  change without that proof was not taken. The error class is left to the
  timing repair of the new implementation: at its global route (trial t1,
  previous RTL) the class started at -1.797 ns and repair brought every
  estimator endpoint inside the period.
- Implementation: a new implementation at 200 MHz, whose timing repair after
  the tree sees the grade, with the ``phase_sync`` register at its pin.
- The estimator loop stays a one-cycle recurrence. Its figure at the tree
  stage of the new implementation decides whether it needs more.
