=========================================
r19: release 2.0 development run (area)
=========================================

The flow of release 2.0 run stage by stage in one build folder at eight
threads: synthesis with each unit mapped at its budget and the generic ABC
pass, the outline derived from that netlist, then placement, the tree,
routing, the ECO and sign-off. Each section gives what was run and read.

Synthesis
=========

Syntheses of the RTL of commit e95af6d (delay fields stored at tap
width), each the flow's synthesis step alone (``scripts/synth_diagnosis.sh``,
two threads), counted by ``scripts/cells_by_unit.tcl`` and timed by
``scripts/synth_timing.tcl`` (slow corner, ideal clocks, no wires):

- A: release 1.4's settings (``-noabc -booth``, the flow's area script, one
  target), 63 s.
- F: each unit mapped at the budget of its own clock by
  ``flow/abc_target.script``, with the generic ABC pass run by
  ``flow/abc_generic.script``, 71 s.

After the plan's review (*Judith-BSF design review*, AR-2 to AR-4), two more:

- G: F with the bitmap input at its port relation (6,523 ps) and the stripe
  buffer at the write launch (5,341 ps), 62 s.
- G2: G with the estimator at the events relation (10,682 ps), 64 s. These
  are the settings of ``flow/config.mk``; the flow's own synthesis in the
  run's build folder gave a byte-identical netlist.

G2 against F: ``u_bitmap`` 1,368 cells and 24,478 um\ :sup:`2` (+89),
``u_buffer`` 4,350 and 52,844 (+2,344), ``u_estimator`` 12,585 and 137,662
(+2,464), every other unit the same; 40,130 cells and 569,945
um\ :sup:`2` in all (+0.9%). Worst slack at synthesis: bitmap input 2.63 ns
(1.16 in F), buffer 4.67, estimator 7.57, the rest as in F. G alone gave the
same as G2 but for the estimator.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Unit
     - A cells / um\ :sup:`2`
     - F cells / um\ :sup:`2`
     - Flops (A and F)
     - Worst slack A / F (ns)
   * - ``u_estimator``
     - 16,689 / 176,095
     - 12,585 / 135,198
     - 273
     - 8.37 / 7.51
   * - ``u_skew``
     - 5,433 / 86,707
     - 4,850 / 75,581
     - 870
     - 9.45 / 9.13
   * - ``u_buffer``
     - 5,001 / 58,458
     - 4,350 / 50,500
     - 330
     - 4.74 / 4.22
   * - ``u_regs``
     - 3,355 / 67,256
     - 3,392 / 63,880
     - 856
     - 9.02 / 8.53
   * - ``u_config``
     - 3,312 / 62,397
     - 2,024 / 56,005
     - 820
     - 9.12 / 8.88
   * - ``u_packer``
     - 3,280 / 53,888
     - 2,885 / 50,524
     - 530
     - 2.50 / 2.09
   * - ``u_group0`` to ``u_group3``, each
     - 2,690 / 31,077
     - 2,148 / 26,866
     - 179
     - 2.75 / 2.75
   * - ``u_bitmap``
     - 1,500 / 25,725
     - 1,360 / 24,389
     - 307
     - 4.35 / 1.16
   * - Clock unit, tie and top-level cells
     - 86 / 1,555
     - 84 / 1,508
     - 19
     - 2.17 / 2.17
   * - Total
     - 49,416 / 656,388
     - 40,122 / 565,048
     - 4,721
     -

No endpoint fails in either. F has 19% fewer cells and 14% less area than A.
Both have 4,721 flops: with the delay fields stored at tap width, the generic
pass merges no register (r18's variant C merged 64 in ``u_regs``, the top bit
of each delay field and of its snapshot). ``u_config`` has 64 flops fewer
than in r18 because the ``clk_h`` copy of the delays is narrower too. The
bitmap input's slack falls to 1.16 ns at synthesis, where ``map`` sized its
paths against the 11.023 ns target; placement repair sizes them against the
wires.

Why the generic pass took an hour
---------------------------------

In the first attempt of this run the flow's synthesis ran Yosys's own script
for the generic pass. After 14 minutes it was still in the estimator, the
ninth module. Its ABC input (16,044 gates) was run by hand in
``yosys-abc``: the same script without ``&fraig -x`` and ``scorr`` mapped it
in 4 s (12,178 gates), and ``&fraig -x`` alone had not finished after 9
minutes when it was stopped. ``scorr`` acts only on registers, of which the
pass's input has none. ``flow/abc_generic.script`` is therefore the script
without those two steps, and the stopped synthesis was not used.

Equivalence
-----------

With F's netlist as ``files.synth`` and the floorplan stage's scan netlist
standing in for the final database, sign-off's ``equiv`` passed 6 of 6 items
and ``rtl`` 7 of 7 (137 of 16,769 compare points, read bits of
``u_buffer``, rest on 20,000 random cycles, as the tool notes; functional mode
only, ``scan_out`` not compared). ``make test`` passed on the RTL.

Outline
=======

The floorplan stage of F's netlist on release 1.4's outline read 664,892
um\ :sup:`2` of standard cells (the scan netlist, 4,474 tie cells among
them), 54.3% of that core with the SRAMs. For 56% in 3:2 the core is
2,239.68 x 1,493.10 um (395 rows, 4,666 sites), in a die of 2,259.84 x
1,515.78 um; the floorplan stage on it read 55.9%. G2's scan netlist reads
669,789 um\ :sup:`2` (44,445 cells), which gives the same rows and sites,
and 56.1%. The floorplan check passed utilization, aspect, macros, legality,
keep-outs, layers and supplies (pins and chains are placed later). The derivation is in *Judith-BSF
floorplan* (Outline).

Placement
=========

``make place`` at eight threads, then ``make floorplan-check`` and
``make region-density`` on ``3_place.odb`` (and the latter on the global
placement, ``3_3_place_gp.odb``, after tie sharing).

- Floorplan check: every item passed. Utilization 55.9% (665,705
  um\ :sup:`2` of cells), pins west 131, east 66, south 158, ``clk_f`` 9 um
  from the middle; eight chains of 590 or 591 flops, three lockup latches.
- Placement repair resized 40 instances and inserted 183 buffers on 161
  nets.
- Setup at the slow corner, ideal clocks, wires estimated from placement
  (``estimate_parasitics -placement``, a session of its own): worst -0.13 ns,
  total -0.34 ns, all on ``u_packer/crc_term`` (``clk_f``); ``clk_h``
  +0.44 ns (``u_bitmap/bm_ready``), ``clk_q`` +0.92 ns
  (``u_estimator/stage_error``), ``pclk`` +5.35 ns. The tree stage's repair
  acts on these next.

.. list-table:: Region densities, standard-cell area over free area
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - Free (um\ :sup:`2`)
     - Planned
     - Global placement
     - Detailed placement
   * - West column
     - 247,968
     - 20%
     - 19.4%
     - 19.6%
   * - Channel A
     - 165,065
     - 42%
     - 36.1%
     - 36.3%
   * - Channel B
     - 165,065
     - 53%
     - 43.0%
     - 44.2%
   * - East column
     - 631,165
     - 34%
     - 36.7%
     - 36.7%
   * - South band
     - 558,755
     - 43%
     - 43.6%
     - 43.7%

The planned figures count a tie cell on every tied pin; the placed ones
follow the tie sharing at the end of global placement, which took channel B
from the plan's 53% to 43.0%. 8,185 um\ :sup:`2` of cells lie outside the
five regions, at the channels' two ends, beside the SRAMs' side keep-outs
(x 210 to 250 um and 1,701 to 1,741 um), which no region includes.

Clock tree and routing
======================

``make route`` at eight threads, from the placed database: the tree stage
(2 min 23 s) and its hold repair one corner a session (67, 8, 76 and 386
hold buffers in the functional fast and slow and the shift fast and slow
sessions), global routing (3 min 4 s), detailed routing (13 min 1 s) and
fill.

- Global routing: no overflow on any layer, 3,305,354 um of wire; usage
  Metal2 39.2%, Metal3 42.5%, Metal4 9.0%, Metal5 13.2%. Its setup repair
  took the worst slack from -0.132 ns (``u_bitmap/bm_ready``) to +0.021 ns.
- Detailed routing: no violation after the last pass; ``check_antennas``
  found no net or pin violation and ``drt_antennas.log`` is empty, so the
  route-stage antenna hook proposed in r15 had no case to act on and was not
  written.
- The tree stage's estimate at placement gave mean insertions of 2.512 and
  2.887 ns (``clk_f`` leaf and capture branches), 3.205 (``clk_h``), 3.213
  (``clk_q``) and 2.985 ns (``pclk``), with 80 ``clk_h`` leaves padded by
  139 cells.

Sign-off's timing of the routed database (``make routed-timing``, before the
ECO): setup -0.563 ns at the slow corner (27 of 9,877 endpoints, -6.979 ns
in all, ``u_buffer/slot_row`` to ``read_window``), hold -0.044 ns at the
fast corner on the output ``scan_out[4]`` in the functional mode and
-0.005 ns on ``u_buffer/row_index[23]``, and three SRAM read data pins over
the 64 fF capacitance limit (``u_group2`` even ``B_DOUT[12]`` 78.5 fF).
The project's clock check at the slow corner read ``clk_h`` at a mean of
3.372 ns, against 3.2 +/- 5% (3.040 to 3.360), and the ``clk_h`` to packer
capture pairs at -0.643 ns before the trim.

First ECO and sign-off
======================

The ECO of commit 4042f58 (positive clock trims only): the
packer capture branch trimmed by 0.187 ns (asked 0.143), 7 hold buffers in
the functional round and 36 in the shift round, none in the setup round.
Sign-off's timing after it: setup +0.208 ns, hold +0.057 ns.

The full sign-off of that database gave ``SIGNOFF FAIL judith_bsf: 28
passed; failed: ir, record``:

- ``ir`` could not run: ``power.sources: ['TopMetal1', 2253.88, 62.74] lies
  on no wire of VDD``. The feed points had been written for release 1.4's
  core, one column beyond the new core's last ``VDD`` strap.
- ``record`` failed on the figures that release 2.0 changes: cell area
  743,990 against 811,157 um\ :sup:`2`, core and die area, synthesized cells
  40,130 against 49,879, wire length 2,504,400 against 2,758,660 um, and
  6,812 excepted endpoints against 6,946.
- Every other check passed, ``drc`` with the extra rules (1,252 s) and
  ``rtl`` (135 of 16,769 compare points on random cycles) among them.
  Power on the workload 72.41 mW.

Of the project's own checks, scan shift (4,721 flops on 8 chains),
four-state simulation and both clock alignments passed, and the floorplan
check passed every item. The crossing report failed at the slow corner on
one item: ``clk_h``'s mean insertion, 3.390 ns against at most 3.360. Its
1,879 crossing pairs were all within 0.6 ns (worst -0.441 ns, ``clk_h`` to
the packer capture branch), but the capture trim had taken the ``clk_f``
domain's skew to 0.572 ns.

Cause and change
----------------

The routed ``clk_h`` branch came out 0.17 ns later than the tree stage's
placement estimate (``clk_q`` 0.07 ns, ``clk_f`` 0.01 ns), and the flow
could only add delay to a branch after routing. The clock report now gives
a branch more than 0.05 ns past its target a negative trim, and the ECO
swaps the pad cells that the tree stage put ahead of that branch's root
for the combination that takes out the delay nearest it. Tried on this
routed database in a session of its own: ``clk_h`` -0.198 ns for -0.172
asked (the root's ``dlygate4sd3`` became a ``dlygate4sd1`` and its
``buf_1`` a ``dlygate4sd2``). With ``clk_h`` earlier, the capture branch
needs no trim. The feed points now follow the core in ``flow/config.mk``.
Both changes are in commit 87c917a; the ECO and sign-off ran again on
the same routed database.

Second ECO and sign-off
=======================

``make eco`` again on the same routed database with commit 87c917a's flow,
then ``signoff run --record`` on its result and ``make -k own-checks``.

::

    clock trims: clk_f_leaf 0.000 clk_f_capture 0.000 clk_h -0.172 clk_q -0.081
    eco: clk_h trimmed by -0.198 ns, clk_h_pad19529 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, clk_h_pad19536 from sg13g2_buf_1 to sg13g2_dlygate4sd2_1 (asked -0.172)
    eco: clk_q trimmed by -0.081 ns, clk_q_pad19530 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, clk_q_pad19531 from sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1, clk_q_pad19537 from sg13g2_dlygate4sd1_1 to sg13g2_buf_4 (asked -0.081)

The functional round left setup at +0.144 ns and four shift-mode hold misses
at the slow corner (worst -0.053 ns, ``apb_pwdata[31]`` into
``u_regs/delay``), which the shift round mended with 14 hold buffers at the
fast corner and 1 at the slow corner. Sign-off's timing after the last
round: setup +0.144 ns, hold +0.060 ns.

Sign-off's lines, notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  ir           2 of 2 items passed, 523 s
    PASS  lvs          10 of 10 items passed, 556 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  drc          3 of 3 items passed, 1313 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS judith_bsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: the crossing report at both corners (1,879 pairs,
none over the limit; excerpts ``runs/r19_crossings_slow.txt`` and
``runs/r19_crossings_fast.txt``), the floorplan check, scan shift (4,721
flops on 8 chains), the four-state simulation and both clock alignments.

.. list-table:: Clock domains at the slow corner, after the ECO (ns)
   :header-rows: 1

   * - Domain
     - Skew slow / fast
     - Mean insertion (target)
   * - ``clk_f``
     - 0.367 / 0.159
     - 2.723 (2.7)
   * - ``clk_h``
     - 0.385 / 0.228
     - 3.185 (3.2)
   * - ``clk_q``
     - 0.184 / 0.110
     - 3.214 (3.2)

The worst crossing pair is ``clk_h`` to the packer capture branch:
-0.444 ns at the slow corner and -0.201 ns at the fast corner.

Final database: 47,546 standard cells (743,866 um\ :sup:`2`), 644 of them
hold buffers; wire 2,504,655 um; static IR drop 0.128% on ``VDD`` and 0.110%
on ``VSS``; 72.40 mW on the workload at the typical corner. Region densities
of the final database: west column 21.6%, channel A 39.7%, channel B 48.1%,
east column 41.7%, south band 48.8% (``make region-density``). Pictures:
``runs/images/r19_floorplan.png`` and ``runs/images/r19_routed.png``.

``make own-checks-negative`` on r19's placed and final databases, with the
changed clock report: every own check failed on its bad input.

What was not done in r19: the flow did not run as one command from an empty
build folder (that is the release run), and no view was written.
