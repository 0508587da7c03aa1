===========================================================
r20 release run: release 2.0 from an empty build folder
===========================================================

What was run
============

Commit eaf1c7c (release 2.0's design with the record renewed from r19),
cloned into a new folder with no build folder, beside the lock of the
workplace, and ``make signoff THREADS=8`` as one command with an empty
``HOME``. Started 21:41 (UTC); routed database 22:06; ``make signoff``
exited with status 0 at 23:17, after 1 h 36 min. In the same clone afterwards:
``make views`` and ``signoff run signoff/judith_bsf.toml --release`` (with
its own output folder), side by side.

The run repeats r19: its synthesized netlist and its ``5_2_route.odb`` are
byte-identical to r19's, and its ECO printed the same trims, the same hold
buffer counts and the same slack after every session.

The final database is byte-identical to r19's (``6_final.odb``), and of the
91 figures of sign-off's report only the bench's run time differs. The
crossing reports of both corners are identical to r19's excerpts
(``runs/r19_crossings_slow.txt``, ``runs/r19_crossings_fast.txt``).

Sign-off
========

The tool's lines, notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  electrical   19 of 19 items passed, 72 s
    PASS  corners      12 of 12 items passed, 72 s
    PASS  slack        39 of 39 items passed, 73 s
    PASS  crossings    11 of 11 items passed, 141 s
    PASS  placement    3 of 3 items passed, 156 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  clocks       19 of 19 items passed, 221 s
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  sdc          22 of 22 items passed, 221 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  routing      6 of 6 items passed, 282 s
    PASS  bench        17 of 17 items passed, 283 s
    PASS  power        4 of 4 items passed, 304 s
    PASS  macros       7 of 7 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  lvs          10 of 10 items passed, 375 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 572 s
    PASS  drc          3 of 3 items passed, 1149 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS judith_bsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` was judged: the lock of the workplace lay beside the checkout. The
notes name what the checks leave out, as in r19: ``lvs`` and ``drc`` treat
the SRAM as a black box, ``drc`` did not check density, ``rtl`` compares
only with ``scan_en`` at 0 and rests 135 of 16,769 compare points on 20,000
random cycles, power activity comes from a run without cell delays, and the
two mutant survivors are the ones ``make mutant-proofs`` proves harmless.

Every own check passed: the crossing report at both corners (1,879 pairs,
none over the limit), the floorplan check (utilization 55.9%), scan shift
(4,721 flops on 8 chains, 847 cycles), the four-state simulation and the
clock alignment on the RTL and on the routed netlist with the SDF of each
corner.

Views and release step
======================

``make views`` (exit 0, 23:19 to 23:31) wrote GDS, LEF, the netlists,
SPEF for three corners and Liberty and SDC for each mode and corner into
``build/views``, and read each back: the LEF and Liberty read-back passed,
the netlist and Liberty read-back passed in both modes, and the GDS reads
2,259.84 x 1,515.78 um with 357 pins. The LEF's macro is ``SIZE 2259.84 BY
1515.78``, its supply pins are on TopMetal1 and its obstructions cover
Metal1 to Metal5.

The release step, ``signoff run signoff/judith_bsf.toml --release`` on the
same database in its own output folder, printed::

    SIGNOFF PASS judith_bsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``drc`` left out the kit's extra rules (``note: the kit's extra rules
were not run: this is a release of over 10,000 cells``); the full run in
``make signoff`` passed ``drc`` with them.

What failed or went unchecked
=============================

Nothing failed. Unchecked, as the tools' notes say: the inside of the SRAM
macros in DRC and LVS, DRC density, ``scan_out`` and the scan enable high in
``equiv`` and ``rtl``, 135 compare points of ``rtl`` proved only by random
simulation, glitch power, and the capture mode (no constraints or views).
``.ci/run`` passed in a clean clone of commit 27991cc beside this run
(410 s); CI itself has not run it.


Before and after
================

Release 1.4's record run r17 against this run. Unit areas are the final
databases' standard-cell area by unit (``scripts/cells_by_unit.tcl``); the
full count by unit and kind is in *Judith-BSF floorplan* (Cells by unit).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r17 (release 1.4)
     - r20 (release 2.0)
   * - Synthesized cells
     - 49,879 (670,406 um\ :sup:`2`)
     - 40,130 (569,945 um\ :sup:`2`)
   * - Final standard cells
     - 56,643 (811,157 um\ :sup:`2`)
     - 47,546 (743,866 um\ :sup:`2`)
   * - ``u_estimator``, final um\ :sup:`2`
     - 160,335
     - 128,831
   * - ``u_skew``
     - 90,486
     - 85,353
   * - ``u_regs``
     - 79,422
     - 74,768
   * - ``u_config``
     - 72,607
     - 67,077
   * - ``u_packer``
     - 59,068
     - 56,629
   * - ``u_buffer``
     - 58,467
     - 53,681
   * - ``u_group0`` to ``u_group3``, each
     - 32,835 to 32,873
     - 28,577 to 28,617
   * - ``u_bitmap``
     - 29,613
     - 28,421
   * - Clock tree, repair buffers, tie cells, hold buffers
     - 60,394; 42,755; 15,887; 6,238
     - 62,512; 41,929; 15,684; 10,516
   * - Core
     - 2,272.32 x 1,515.78 um (3,444,337 um\ :sup:`2`)
     - 2,239.68 x 1,493.10 um (3,344,066 um\ :sup:`2`)
   * - Die
     - 2,292.48 x 1,538.46 um (3,526,889 um\ :sup:`2`)
     - 2,259.84 x 1,515.78 um (3,425,420 um\ :sup:`2`)
   * - Utilization, placed scan netlist with the SRAMs
     - 56.5%
     - 55.9%
   * - Wire length
     - 2,758,660 um
     - 2,504,655 um
   * - Power on the workload, typical corner
     - 72.22 mW
     - 72.40 mW
   * - Worst setup slack (functional, slow)
     - +0.227 ns
     - +0.144 ns
   * - Worst hold slack (fast)
     - +0.090 ns
     - +0.060 ns
   * - Hold buffers
     - 382
     - 644
   * - Skew ``clk_f`` / ``clk_h`` / ``clk_q``, slow
     - 0.317 / 0.543 / 0.224 ns
     - 0.367 / 0.385 / 0.184 ns
   * - Skew, fast
     - 0.197 / 0.230 / 0.116 ns
     - 0.159 / 0.228 / 0.110 ns
   * - Mean insertion, slow (targets 2.7 and 3.2)
     - 2.716 / 3.270 / 3.209 ns
     - 2.723 / 3.185 / 3.214 ns
   * - Worst crossing pair, slow
     - -0.423 ns (``clk_h`` to ``clk_q``, buffer to estimator)
     - -0.444 ns (``clk_h`` to the packer capture)
   * - Worst crossing pair, fast
     - -0.205 ns
     - -0.201 ns
   * - Static IR drop ``VDD`` / ``VSS``
     - 0.101% / 0.157%
     - 0.128% / 0.110%

Power is 0.25% higher on the same workload. The SRAMs (21.06 mW) and the
clock network (23.73 mW) make up 62% of it in this run; what moved the total
was not analyzed. Setup slack is 0.08 ns smaller: each unit is now mapped
only as fast as its budget needs, and placement repair and the ECO size the
rest.
