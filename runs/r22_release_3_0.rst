==============================================
r22: release 3.0 development run, clock gates
==============================================

What was run
============

Commits 4cf5744 (RTL with 253 clock gates) and cecd2e4 (tree stage, scan
clock balance, clock estimate) through ``make signoff THREADS=8`` in the
working build folder, synthesis to sign-off and the own checks. Before it,
the tree stage was tried eight times from the same placement (below). After
it, sign-off with the corrected constraints (``--only constrained,sdc,exceptions``),
the crossing report and the routed clock alignment with the corrected own
checks, and ``make hold-count``, ``make power-groups`` and ``make power-idle``
ran on its final database.

A trial of the flow that started before the plan's review reached global
placement and was stopped there; nothing of it was kept or judged. The
review's findings (CG-1 to CG-8 in *Judith-BSF design review*) came before
the first placement that was.

Synthesis and placement
=======================

Synthesis gives 36,220 cells (sign-off's count; release 2.0: 40,130) with 253
gates and 4,721 flops. The gates take the place of the 1,955 feedback
multiplexers of the gated banks. Placed utilization on release 2.0's outline
is 54.9%, inside 56 +/- 2%, so the outline, the LEF and the pins stay::

    PASS utilization  54.9% (target 56 +/- 2), cells 631925 um2 (0 flops at scan area), macros 1205201 um2, core 3344066 um2

Tree stage
==========

The review's plan moved each gate up the builder's tree. The trials of it,
all from the same placement, and what they gave (``clk_h`` leaves padded by
the leaf balancing, with the cells it took):

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Gates in the tree
     - ``clk_h`` leaves padded
     - Cells
   * - Two levels up, nets over the fanout limit split
     - 477 of 522
     - 1,034
   * - Up to two levels, only onto nets with room (125 gates stay on a leaf)
     - 460
     - 777
   * - Up to three levels, the rest on feed buffers one level higher
     - 464
     - 779
   * - Fed from their tree's root, gates still on the builder's nets
     - 463
     - 811
   * - The same, leaf window with the builder's wire values
     - 294
     - 529
   * - Gates off the builder's nets, fed from the roots afterwards
     - 416
     - 669
   * - The same, leaf window with the builder's wire values
     - 255
     - 353
   * - The same, ``clk_h`` regions padded to one mean first (kept)
     - 77
     - 93

Three causes came out of them. A gate one level up is still about 0.12 ns
late (gate and leaf buffer against one tree buffer), and the nets two levels
up are often full. The builder took each gate for a macro and put its
registers below one more buffer (``clkbuf_regs_*``), 0.45 ns later than r19
before padding. And one ``clk_h`` region whose tree had a split level set the
window for the leaves of all the others; release 2.0 had 80 padded leaves
for the same reason. The fitted clock wire values spread the leaves wider
than the builder's own, which matched r19's routed skew, so they serve the
branch means only. The kept tree stage printed::

    clock repair: 253 clock gates on 40 feed buffers from 9 tree roots
    clock leaves  clk_h           2840 sinks in  522 leaves,   77 padded with   93 cells, latency 2.866 to 3.166 ns
    clock leaves  clk_q            765 sinks in  113 leaves,   66 padded with   84 cells, latency 2.834 to 3.003 ns
    clock branch  clk_h           2840 sinks, mean latency 3.153 ns (target 3.200), 3.009 to 3.331 ns
    clock branch  clk_q            765 sinks, mean latency 3.250 ns (target 3.200), 3.191 to 3.439 ns
    scan clock  u_mux_h  2587 registers, shift mean 3.334 -> 4.086 ns (target 4.044) with 3 cells

Hold buffers
============

``make hold-count`` on r22 and on r19 (release 2.0):

.. list-table::
   :header-rows: 1

   * - Stage, mode, corner
     - r19
     - r22
   * - Tree stage, func, slow
     - 8
     - 45
   * - Tree stage, func, fast
     - 67
     - 476
   * - Tree stage, shift, slow
     - 386
     - 89
   * - Tree stage, shift, fast
     - 76
     - 340
   * - ECO, func, fast and slow
     - 3
     - 10
   * - ECO, shift, fast and slow
     - 105
     - 326
   * - Final database
     - 644
     - 1,286

The scan clock balance removed the cause of the shift-mode hold buffers at
the slow corner (386 to 89): the four trees now reach the same shift-mode
mean there. The fast corner gained instead. The balance pads at the slow
corner with delay cells, which shrink less than the trees' buffers at the
fast corner, so the trees spread again there (340 and 326). In the
functional mode at the fast corner, 483 endpoints into gated registers
missed the tree stage's 0.05 ns margin (the second skid entry from the
``bm_data`` ports, the packer's capture payload, the running configuration),
worst -0.092 ns: a gated register's clock, through a feed, a gate and a leaf
buffer, comes later at the fast corner than the builder's buffers it was
balanced against at the slow one. Neither was analyzed further in this
release.

Clock estimate and trims
========================

With the fitted clock wire values the tree stage now reads the trees later
than routing makes them, and the ECO delays the branch roots instead of
trimming them::

    eco: clk_f_leaf trimmed by 0.055 ns with sg13g2_buf_2 (asked 0.025)
    eco: clk_f_capture trimmed by 0.061 ns with sg13g2_buf_2 (asked 0.035)
    eco: clk_h trimmed by 0.086 ns with sg13g2_buf_1 (asked 0.110)
    eco: clk_q trimmed by 0.274 ns with sg13g2_dlygate4sd2_1 (asked 0.362)

In r19 the ECO took 0.17 ns out of ``clk_h``. The values were fitted to r19's
trees, which had no gate feeds; the feed nets of ``clk_q`` (63 gates) are
estimated as default-rule wires and the largest error is there. The
estimate's error is therefore not removed, only moved, and the ECO's trim
still corrects it.

Sign-off
========

``make signoff`` ended with ``SIGNOFF FAIL judith_bsf (not signed off): 27
passed; failed: electrical, constrained, record``::

    FAIL  electrical   17 of 19 items passed, 117 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_group2/u_sram_odd/u_macro/B_DOUT[15] 64.85 fF (at most 64)
    FAIL  constrained  18 of 19 items passed, 356 s
            fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
    FAIL  record       9 of 16 items passed, 0 s

The scan clock balance's pad cells are inserted in the clock-mux modules, and
the constraints declared ``clk_h`` and ``clk_q`` on every output there, so the
pads became sources of the divided clocks (``STA-1062``, missing paths from
the master clock) and ``scan_clk`` reached a clock source. The constraints now
name the mux cells, and sign-off's ``constrained``, ``sdc`` and
``exceptions`` pass on r22's database with them. The SRAM output read 64.85 fF
in sign-off and under 57.6 fF in the ECO's own session, and no round saw a
violation; the ECO now holds the SRAM outputs to 85% of their limit and
buffers long nets in its last edit round too. The record moved with the
design and was renewed from r22 (``--record``).

Every other check passed: DRC, LVS, antenna, equivalence, the RTL and gate
simulations, crossings, coverage (100% and 100%) and mutants (27 of 30 and
18 of 20). The mutant survivors: ``u_clock.u_mux_f.scan_mode`` stuck at 0 at
the pclk mux, ``u_regs.stripe_start`` never reset, ``u_config.reload_done``
never reset (proved in *Judith-BSF design review*), and two on gate enables,
``epoch_synced`` stuck at 1 in the count bases' enable and ``!clk_h_reset_n``
stuck at 1 in the header fields' enable. Both enable mutants open a gate more
often than needed, which loads values that are held still then, so no output
of the bench changes. ``make gate-edges`` now counts every gated edge against
its bank's load condition on the bench's workload, registers, core_reset and
apb_reset runs (all banks pass, no edge with the condition low), and with the
header mutant built in (``make gate-edges-negative``) it reports 72,547 such
edges while the four bench runs pass.

Own checks
==========

The floorplan check, the scan shift (``SCAN PASS: 4721 flops on 8 chains,
847 cycles``), the four-state simulation and the RTL clock alignment passed.
Two own checks failed on faults of their own, and passed on r22's database
once corrected. The crossing report judged the 20 pairs from the frame toggle
to the gates of the ``clk_q`` configuration against the 0.6 ns limit (-0.985
ns), though a gate's clock pin stands ahead of its registers by design; those
pairs are now listed apart. The routed clock alignment expected one load on
the ``clk_f`` port net, which now also carries an antenna diode.

``make own-checks-negative`` on r22's ECO database, with its slow
extraction, gave ``own-checks-negative: every check failed on its bad input``
(the four-state simulation, the clock alignment, the floorplan check, the
skew check, the crossing report and the scan shift).

Power
=====

Sign-off reads 60.51 mW on the workload at the typical corner (release 2.0:
72.40), against the target of 68.0 mW. By group (``make power-groups``): clock
tree 16.50 mW (23.73), flop clock pins 8.94 (13.74), the rest of the
registers 5.81 (5.56), logic 7.90 (8.01), hold buffers 0.31 (0.30), SRAMs
21.06 (21.06). Idle (``make power-idle``): 30.77 mW enabled with no stripe
open (41.03), 5.72 mW in reset (10.33).
