===========================================
r34: release 4.2, the functional repairs
===========================================

What was run
============

r33, ``make signoff THREADS=8`` of bc75dab (the mended RTL) from a clean
clone into an empty build folder, with the lock beside the checkout and an
empty ``HOME``, stopped in the tree stage: ``post_cts`` removed a placement
buffer whose net several capture gates shared, and then named the removed
net (``has no loads left``). Commit 51ec794 removes such a net's other
entries with it.

r34 is the same command on 51ec794. It rebuilt release 3.0's database for
the frozen check (``start: PASS``), ran the whole implementation of the
mended RTL at ``clk_f`` 5.000 ns, and its sign-off failed one check,
``clocks``: ``spare_1_5_sdfrbpq/CLK`` at 156.79 ps at the typical corner
against 150, in both modes. The spare flop has no timing path, so the tree
builder takes it for no sink (CTS-0179) and it stays on the net it was hung
on, here an upper level of ``clk_h`` (``clkbuf_4_4_0``), some 370 um from its
driver; the ECO's clock edge pass takes its pins from ``all_registers`` and
never saw it. The run was stopped in its sign-off (DRC and the own checks
had not ended).

Commit 04bb301 adds the ECO's last stage, ``make eco-edges``: the last shift
session writes ``eco_last.odb``, which is extracted and takes one session in
the mode ``edges`` (the clock edge pass alone, both corners, with the spare
flops' clock pins), then the flow's final report and GDS. It ran on r34's
build from r34's own ``eco_last.odb`` (the shift session's output, MD5
``5841a9eecc3f93a360ce236563cd3a4c``): one buffer beside the spare's pin, 2
cells new or moved, 6 nets routed again. The rounds before it are
unchanged, so a clean ``make signoff`` of a later commit repeats r34 up to
that database and then runs the stage itself.

A sign-off of 04bb301 with ``--release`` on that database passed every
check but ``record``: the mended design moves the setup slack (+0.163 ns
against the record's +0.042) and the excepted endpoints (6,228 against
6,186). Commit d9b7cde renews the record from r34 (``signoff run ... --only
slack,exceptions --record``).

Results
=======

The release step, ``signoff run signoff/judith_bsf.toml --release --out
build/signoff/release`` of commit d9b7cde on r34's final database, with the
lock beside the checkout and an empty ``HOME``, took about 1,400 s and
printed::

    SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults

with ``lock``, ``frozen`` (0 changes of ports, pins, pin order and outline
against release 3.0's database), ``record`` (the renewed one) and the bench's
twelve runs, ``frames_restart`` and ``back_margin_raise`` among them, in RTL
and gate simulation.

Sign-off of 04bb301 on r34's final database (``--release``; every check
passed but ``record``, as above):

- setup +0.163 ns (functional, slow, ``u_buffer/lead_floor[0]`` to
  ``read_window[35]``), hold +0.007 ns (shift, fast,
  ``u_packer/staged_payload[21]`` to ``captured_payload[21]``), functional
  hold at the fast corner +0.021 ns;
- clock slew 127.95 ps at the typical corner (``u_buffer/read_row[24]``);
- power 70.45 mW at the typical corner on the workload; IR drop 0.243%
  (2.91 mV);
- cell area 709,770 um2, wire 2,380,500 um, 36,335 cells after synthesis.

Hold cells (``make hold-count``): 255 after the tree stage (functional 48
slow and 108 fast, shift 6 slow and 93 fast) and 370 in the final database
(release 4.1: 394).

Own checks (``make -k own-checks`` on that database): ``floorplan-check``,
``scan-shift`` (4,752 flops on 8 chains, 850 cycles), ``xcheck``,
``clock-alignment`` and ``clock-alignment-routed``, ``gate-edges``,
``reset-ports``, ``presetn-netlist`` and ``presetn-window`` (4.212 ns slow and
1.738 ns fast against the interface's 4.8 and 1.9 ns, ``apb_pready``
2.242 ns against 2.6) passed. ``crossing-report`` failed at the slow corner:
1,725 pairs, none over the limit, but ``clk_f``'s mean insertion is
2.835 ns against its window's 2.565 to 2.835 ns (``clk_h`` 3.280, ``clk_q``
3.322 ns, both inside; skew 0.541, 0.486 and 0.190 ns). The routed trees had
``clk_f`` at 2.862 ns, and the ECO trimmed its leaves by -0.067 ns (release
4.1's routed trees: 2.855 ns, trimmed by -0.111 ns to 2.820). At the fast
corner it passed.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (r32)
     - Release 4.2 (r34)
   * - Setup (ns)
     - +0.119
     - +0.163
   * - Hold, shift / functional, fast (ns)
     - +0.008 / +0.021
     - +0.007 / +0.021
   * - Hold cells
     - 394
     - 370
   * - Insertion clk_f / clk_h / clk_q, slow (ns)
     - 2.820 / 3.174 / 3.269
     - 2.835 / 3.280 / 3.322
   * - Power (mW)
     - 69.59
     - 70.45
   * - IR drop
     - 0.174%
     - 0.243%
   * - Clock slew, typical (ps)
     - 135.3
     - 127.95
   * - Cell area (um2)
     - 702,824
     - 709,770
   * - presetn window, slow / fast (ns)
     - 4.706 / 1.890
     - 4.212 / 1.738

The tests of the three repairs, on release 4.1's RTL and on the mended one,
are in ``runs/r34_repair_tests.txt``.

After the sign-off, on the same database: ``make views`` wrote and read back
every view (``views: LEF and Liberty read-back passed``, ``views: netlist and
Liberty read-back passed`` in both modes, ``views: GDS 2259.84 x 1515.78 um,
357 pins, 244 cells``); ``make lef-compare``: ``lef_abstract:
build/views/judith_bsf.lef equals tests/cases/release_3_1_lef_abstract.txt:
outline and 357 pins``; ``make power-idle``: 37.19 mW enabled and 6.12 mW
in reset; ``scripts/spare_report.tcl``: 492 spare cells in 41 clusters,
6,769.5 um2, every standard-cell site within 249.6 um of a cluster.

Not run on this database: the 176 MHz timing.
