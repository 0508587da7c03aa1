==================================================
r39: release 4.3, antenna diodes at the SRAMs
==================================================

Why
===

A stricter antenna check of release 4.2's GDS (run r36), made outside the
project's flow with the metal and gates inside the SRAMs and a driver or a
diode counted only from the metal that joins it to the gate, found one net
over the limit: ``u_group3/u_sram_odd/u_macro/B_ADDR[5]`` at 240 on Metal4
against 200. Sign-off's ``antenna`` check (OpenROAD's ``check_antennas``)
sees neither the SRAM's own metal nor its gates, and the kit's own antenna
deck counts a net's diffusion on every layer once any layer joins it, so both
passed. r36's build folder is not on this machine, and the project's own
check was not run on release 4.2's GDS.

What changed
============

- ``flow/macro_diodes.tcl`` and ``flow/macro_diode_stage.tcl``: after the
  tree is built and before the scan clock balance and hold sessions, every
  SRAM input pin on a net and every gate that an SRAM output drives get an
  ``sg13g2_antennanp`` of their own within 40 um; pins and diodes of a net
  are paired nearest first, and a pin that legalization leaves without one
  gets another, legalized with every other cell held (*Judith-BSF
  floorplan*, Antenna diodes).
- ``flow/eco.tcl``: every ECO session places the diodes that its own edits
  leave missing, in the same way, before it routes.
- ``make antenna-strict`` (in ``make own-checks``): the antenna rule on the
  final GDS with the SRAMs' gates and wires, on a copy of the kit's deck made
  at run time in which a layer counts until a diffusion joins the gate on it
  or below; any marker fails. ``make antenna-strict-negative`` runs it on
  small layouts made at run time (``tests/antenna/antenna_cases.py``) and on
  the final GDS with every antenna diode taken out.

Earlier runs of these commits
=============================

- r37 (40d8cce) was stopped in synthesis once trial t9 (below) showed that
  its tree stage would stop: at 25 um, five SRAM pins had no diode within
  reach after legalization.
- r38 (ba126ad, 40 um) stopped in the ECO's functional round: setup repair
  had put new nets at 20 SRAM pins, and after their diodes were legalized
  two pins (``u_group0/u_sram_odd`` ``A_ADDR[8]``, ``u_group2/u_sram_even``
  ``A_ADDR[6]``) had no diode of their own within 40 um. ``A_ADDR[8]`` is
  one net on both SRAMs of a pair, and each pin took the nearest free diode
  in the order the pins came. b7e9083 pairs pins and diodes nearest first
  and adds diodes in rounds. r38's ECO, run again at 4 threads on its routed
  database with b7e9083's scripts, ended with every pin served, and
  ``antenna-strict`` passed on its GDS (535 s).
- Trial t9 (commit c84748a's message calls it t6, a name that r31's trials
  already use): the tree database of an 8-thread build of 9040771's flow, then
  ba126ad's diode stage, the hold sessions, routing and the flow's own final
  GDS at 4 threads, before any ECO. Global routing had no overflow.
  ``antenna-strict`` passed on its GDS in 737 s; the same GDS with its 2,827
  antenna diodes taken out (``tests/antenna/strip_diodes.py``) failed in
  972 s with 222 markers, 56 gates at ratios from 212 to 967 on the
  cumulative TopMetal2 step.

What was run
============

r39 is ``make signoff THREADS=8`` of commit b7e9083 from a clean clone into
an empty build folder, with the lock beside the checkout and an empty
``HOME``. The command ended with exit status 2 after 9,026 s, on the
sign-off's ``record`` alone (below): synthesis to the routed database in 43
minutes, routed timing and the ECO in 64, sign-off in 25 (DRC 1,373 s) and
the own checks in 19.

The diode stage placed 2,752 diodes (2,496 SRAM input pins and 256 gates
driven by SRAM outputs); legalization moved them 3.71 um on average and
20.14 um at most, the farthest diode lies 33.05 um from its pin, and none
was added after legalization::

    [INFO FLW-9420] macro diodes: 8 SRAMs, 2496 input pins and 256 gates they drive, 0 served already, 2752 diodes added
    [INFO FLW-9421] macro diodes: 8 SRAMs, 2496 input pins and 256 gates they drive, 2752 with a diode within 40.0 um (the farthest 33.05 um), 0 without

In the ECO the functional round's edits added 20 diodes, at SRAM pins that
setup repair had put on new nets, and the last round's edits 2; no other
session added one, and none needed a second round.

The routed trees placed ``clk_f`` at 2.790 ns at the slow corner, inside
its window of 2.565 to 2.835 ns, and the ECO trimmed no branch::

    clk_f     273    2.562    3.062    0.500   2.790    2.700  PASS
    eco: clk_f_leaf not trimmed (asked 0.000)

Results
=======

The sign-off inside ``make signoff`` printed::

    start: PASS, build/start/d75052e/build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb repeats the committed digest
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  drc          3 of 3 items passed, 1373 s
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL judith_bsf (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` failed on two figures: the cell area, 725,842 um2 against the
recorded 710,784 (the bound is 2%; the diodes are 14,980 um2 of it), and
the excepted endpoints, 6,222 against 6,228 (which six differ was not
looked into). Every other check passed, ``lock``, ``frozen`` (ports, pins,
pin order and outline unchanged) and the bench's twelve runs in RTL and gate
simulation among them. The record was renewed from r39's database
(``signoff run --only placement,routing,parasitics,slack,power,constrained,exceptions,size
--record -D run=...``, commit 167e404), and the release step then ran on
the same database (below).

- Setup +0.186 ns (functional, slow, port ``phase_sync`` to
  ``u_clock/phase_sync_sampled``). Hold +0.020 ns (shift, fast,
  ``u_regs/snapshot_h[42]`` to ``u_config/pending_h[42]``), and +0.022 ns
  functional at the fast corner (``apb_pwdata[28]`` to ``u_regs``).
- Clock slew 137.57 ps at the typical corner
  (``u_group2/odd_word[29]``).
- Power 70.55 mW at the typical corner on the workload. IR drop 0.240%
  (2.9 mV).
- Cell area 725,842 um2, wire 2,393,097 um, 36,335 cells after synthesis,
  47,060 placed cells.

Own checks (``make -k own-checks``):

- ``crossing-report``: ``clk_f`` 2.790, ``clk_h`` 3.219 and ``clk_q``
  3.231 ns at the slow corner, all inside their windows. Domain skew is
  0.504, 0.479 and 0.268 ns (slow), 0.267, 0.309 and 0.231 ns (fast), and
  none of the 1,725 pairs is over the limit at either corner.
- ``floorplan-check``, ``scan-shift`` (4,752 flops on 8 chains, 850
  cycles), ``xcheck``, ``clock-alignment`` and ``clock-alignment-routed``,
  ``gate-edges`` and ``reset-ports``.
- ``presetn-netlist`` (5,143 link words, 10 frames, 130 APB transfers, 0
  errors).
- ``presetn-window``: 4.270 ns slow and 1.757 ns fast against the
  interface's 4.8 and 1.9 ns, ``apb_pready`` 2.261 ns against 2.6.
- ``antenna-strict``: no marker in any of the deck's 31 categories, 520 s::

      antenna-strict: build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.gds (top cell judith_bsf), 520 s
      antenna-strict: PASS, no marker in 31 categories

After the run
=============

On r39's database and build folder, from its checkout at b7e9083 unless
named:

- The release step, ``signoff run signoff/judith_bsf.toml --release -D
  run=... -D start=... -j 8 --out build/signoff/release``, from a checkout at
  167e404 (b7e9083 with r39's record; its other changes are the negative
  run of the antenna check and documents): ``SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt,
  levels, faults`` (DRC 590 s), ``record`` and ``lock`` included.
- ``make hold-count``: 255 hold cells after the tree stage and routing and
  400 in the final database (the ECO's functional round 16, shift round 127,
  last round 2), with 31 delay cells beside pins (``hold_pin``) besides.
- The final database holds 2,849 antenna diodes: 2,774 beside the SRAMs'
  pins and the gates they drive, 75 from OpenROAD's antenna repair.
- ``make views`` wrote and read back every view (``views: LEF and Liberty
  read-back passed``, ``views: netlist and Liberty read-back passed`` in both
  modes, ``views: GDS 2259.84 x 1515.78 um, 357 pins, 244 cells``).
- ``make lef-compare``: ``lef_abstract: build/views/judith_bsf.lef equals
  tests/cases/release_3_1_lef_abstract.txt: outline and 357 pins``.
- ``signoff run signoff/judith_bsf.toml --only timing -D
  clk_f_period=5.682 --out build/signoff/grade_176``: setup +0.868 ns, hold
  +0.020 ns, every check passed but ``sdc``, on ``target/clk_f`` alone
  (5.682 ns against design.json's 5.000).
- ``make power-idle``: 37.203 mW enabled with no stripe open and 6.122 mW
  held in reset.
- ``scripts/spare_report.tcl``: 492 spare cells in 41 clusters, 6,769.5 um2,
  every site within 249.6 um of a cluster; the ECO 1 spare
  ``spare_0_6_and2`` lies 97.9 um from the commit start's driver.
- ``make floorplan-image``: ``runs/images/r39_floorplan.png``.
- ``make antenna-strict-negative ANTENNA_GDS=...`` on r39's GDS, from the
  checkout at 167e404: both small bad layouts failed (4 markers each, ratio
  256.08), the small good one passed, and r39's GDS with its 2,849 antenna
  diodes taken out failed in 522 s with 194 markers, 50 gates at ratios from
  212 to 967 on the cumulative TopMetal2 step.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (release 4.2)
     - r39 (release 4.3)
   * - Setup (ns)
     - +0.159
     - +0.186
   * - Hold, shift / functional, fast (ns)
     - +0.021 / +0.021
     - +0.020 / +0.022
   * - Hold cells
     - 318 and seven delay cells
     - 400 and 31 delay cells
   * - Insertion clk_f / clk_h / clk_q, slow (ns)
     - 2.796 / 3.282 / 3.318 (clk_f trimmed from 2.862)
     - 2.790 / 3.219 / 3.231 (no trim)
   * - clk_f skew, slow / fast (ns)
     - 0.461 / 0.253
     - 0.504 / 0.267
   * - Power (mW)
     - 70.41
     - 70.55
   * - IR drop
     - 0.242%
     - 0.240%
   * - Clock slew, typical (ps)
     - 131.15
     - 137.57
   * - Cell area (um2)
     - 709,008
     - 725,842
   * - Wire (um)
     - 2,380,320
     - 2,393,097
   * - presetn window, slow / fast (ns)
     - 4.212 / 1.738
     - 4.270 / 1.757
   * - antenna-strict
     - not run (one net at 240 against 200 by the outside check)
     - no marker

Not checked here: which six endpoints left the exceptions' count; whether
the router joins each diode to its pin below the layer at which the pin's
own route leaves (``antenna-strict`` judges the result, not the intent); the
hold cells rose from 318 to 400, mostly in the shift round's fast session
(127), which was not traced to a cause.
