==================================================
r36: release 4.2 from a clean checkout
==================================================

What was run
============

Run r35 stopped in the ECO's last round, and the rest of its ECO, its
sign-off and its own checks were run by hand on its build folder with the
mended hold sessions (``runs/r35_release_4_2.rst``). That left release 4.2
without a clean ``make signoff`` of its final commit.

r36 is ``make signoff THREADS=8`` of commit ef8ab9c from a clean clone into
an empty build folder, with the lock beside the checkout and an empty
``HOME``. The flow is that of 7b237ff; the later commits share the clock
report's arrival procedures between two scripts and change documents only.
The command ended with exit status 0 after 13,565 s: synthesis to the routed
database in 53 minutes, the ECO in 89, sign-off in 52 (DRC 2,921 s) and the
own checks in 32.

Its placed, tree and routed databases are byte-identical to r35's
(``5_2_route`` digest ``bdbf4645f43d95f0373c``). The ECO then differs from
r35's only where the hold sessions of 7b237ff act. Every endpoint below zero
against the extraction that a hold session reads now gets a delay cell
(``sg13g2_dlygate4sd1_1``) beside its pin ahead of ``repair_timing``. The
functional round's fast session placed six, on scan data pins of
``u_packer`` and ``u_buffer`` at -0.027 to -0.001 ns, and the shift round's
fast session one, on ``u_config/config_h[30]/D`` at -0.032 ns::

    eco: u_packer/captured_first$_DFFE_PN0P_/SCD at -0.010 ns hold slack takes a delay cell beside it
    eco: u_config/config_h[30]$_DFF_PN0_/D at -0.032 ns hold slack takes a delay cell beside it

No net was left without a wire in any session (``0 nets without a wire
routed again``). The trims were those of r35: both ``clk_f`` branches in the
functional round, and no further trim in the last round::

    clk_f     273    2.590    3.050    0.461   2.796    2.700  PASS
    clock trims: clk_f_leaf 0.000 clk_f_capture 0.000 clk_h 0.000 clk_q 0.000 ...

Results
=======

The sign-off inside ``make signoff`` printed::

    start: PASS, build/start/d75052e/build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb repeats the committed digest
    PASS  drc          3 of 3 items passed, 2921 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults

with ``lock``, ``frozen`` (ports, pins, pin order and outline unchanged),
``record`` and the bench's twelve runs in RTL and gate simulation included.

- Setup +0.159 ns (functional, slow, ``u_buffer/lead_floor[0]`` to
  ``read_window[35]``). Hold +0.021 ns (shift, fast,
  ``u_regs/snapshot_h[138]`` to ``u_config/pending_h[138]``), and +0.021 ns
  functional at the fast corner.
- Clock slew 131.15 ps at the typical corner (``u_buffer/read_window[31]``).
- Power 70.41 mW at the typical corner on the workload. IR drop 0.242%
  (2.9 mV).
- Cell area 709,008 um2, wire 2,380,320 um, 36,335 cells after synthesis,
  44,194 placed cells.

Every own check that the recipe runs passed (``make -k own-checks``):

- ``crossing-report``: ``clk_f`` 2.796, ``clk_h`` 3.282 and ``clk_q``
  3.318 ns at the slow corner, all inside their windows. Domain skew is
  0.461, 0.485 and 0.190 ns (slow), 0.253, 0.288 and 0.160 ns (fast), and
  none of the 1,725 pairs is over the limit at either corner.
- ``floorplan-check``, ``scan-shift`` (4,752 flops on 8 chains, 850 cycles),
  ``xcheck``, ``clock-alignment`` and ``clock-alignment-routed``,
  ``gate-edges`` and ``reset-ports``.
- ``presetn-netlist`` (5,143 link words, 10 frames, 130 APB transfers, 0
  errors).
- ``presetn-window``: 4.212 ns slow and 1.738 ns fast against the
  interface's 4.8 and 1.9 ns, ``apb_pready`` 2.242 ns against 2.6.

After the run, on the same database and build folder:

- ``make hold-count``: 255 hold cells after the tree stage and routing and
  318 in the final database, with the seven delay cells beside pins
  (``hold_pin``) besides.
- ``make views`` wrote and read back every view (``views: LEF and Liberty
  read-back passed``, ``views: netlist and Liberty read-back passed`` in both
  modes, ``views: GDS 2259.84 x 1515.78 um, 357 pins, 244 cells``).
- ``make lef-compare``: ``lef_abstract: build/views/judith_bsf.lef equals
  tests/cases/release_3_1_lef_abstract.txt: outline and 357 pins``.
- ``signoff run signoff/judith_bsf.toml --only timing -D
  clk_f_period=5.682 --out build/signoff/grade_176``: setup +0.875 ns, hold
  +0.021 ns, every check passed but ``sdc``, on ``target/clk_f`` alone
  (5.682 ns against design.json's 5.000).
- ``make power-idle``: 37.193 mW enabled with no stripe open and 6.123 mW
  held in reset.
- ``scripts/spare_report.tcl``: 492 spare cells in 41 clusters, 6,769.5 um2,
  every site within 249.6 um of a cluster; the ECO 1 spare
  ``spare_0_6_and2`` lies 97.9 um from the commit start's driver.
- ``make floorplan-image``: ``runs/images/r36_floorplan.png``.
- The release step, ``signoff run signoff/judith_bsf.toml --release -j 4
  --out build/signoff/release``, from the same checkout at ef8ab9c: ``SIGNOFF
  PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults``
  (DRC 2,711 s).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (ECO's last round by hand)
     - r36 (clean run)
   * - Setup (ns)
     - +0.159
     - +0.159
   * - Hold, shift / functional, fast (ns)
     - +0.020 / +0.022
     - +0.021 / +0.021
   * - Hold cells
     - 324 and one delay cell
     - 318 and seven delay cells
   * - Insertion clk_f / clk_h / clk_q, slow (ns)
     - 2.796 / 3.282 / 3.318
     - 2.796 / 3.282 / 3.318
   * - clk_f skew, slow / fast (ns)
     - 0.461 / 0.254
     - 0.461 / 0.253
   * - Power (mW)
     - 70.41
     - 70.41
   * - IR drop
     - 0.242%
     - 0.242%
   * - Clock slew, typical (ps)
     - 131.15
     - 131.15
   * - Cell area (um2)
     - 709,020
     - 709,008
   * - presetn window, slow / fast (ns)
     - 4.212 / 1.738
     - 4.212 / 1.738

Not checked here: the cause inside ``repair_timing`` that made it count an
endpoint as met once it had taken the wire off the net (r35) was not
found; the delay cells now mend such endpoints before the repair runs.
