==================================================
r35: release 4.2 again, clk_f inside its window
==================================================

What was run
============

Release 4.2's first implementation (run r34) ended with ``clk_f``'s mean
insertion at 2.835 ns at the slow corner, on the edge of its window (2.565 to
2.835 ns), and its sign-off came from a database that a stage run by hand had
finished. Sign-off's extraction of each of r34's ECO databases
(``runs/r35_clock_insertion.txt``, ``scripts/clock_branch_means.tcl``) shows
where the insertion moved:

.. list-table::
   :header-rows: 1

   * - r34 database
     - clk_f mean (ns)
     - leaves (141)
     - packer capture (132)
     - leaf root input
   * - routed
     - 2.862
     - 2.673
     - 3.064
     - 1.911
   * - functional round's edits (the trim)
     - 2.835
     - 2.619
     - 3.066
     - 1.866
   * - each later round, to the last
     - 2.835
     - 2.619
     - 3.066
     - 1.866

No stage after the trim moves it (by less than 0.001 ns). The trim fell short
for two reasons:

- The clock check asked the domain's whole shift (-0.067 ns, to 0.04 ns
  inside the window) of the leaf branch alone, which holds 141 of ``clk_f``'s
  273 registers, so the mean moved by about half of what the leaves moved.
  Commit b0e7dec gives both ``clk_f`` branches the domain's trim, so that the
  mean moves by the trim and the domain's skew stays.
- The ECO timed the delay cell that it put ahead of the leaf root with no
  wire on the new net, expecting -0.112 ns at the root where the extraction
  gave -0.046 ns: a weak delay cell drives the root buffer over the 23 um that
  legalisation put between them. The cell is now legalised at once and its
  nets estimated as two-pin clock nets after each change of master; it then
  expects -0.062 ns.

The last round now also takes the clock check's trims from the shift round's
database, which are zero unless a domain is still outside its window there.
On r34's routed database the functional round's edits of b0e7dec, run alone
(four threads), gave an extracted ``clk_f`` mean of 2.796 ns against the
aim of 2.795 ns.

r35 is ``make signoff THREADS=8`` of b0e7dec from a clean clone into an
empty build folder, with the lock beside the checkout and an empty ``HOME``.
Its synthesis netlist differs from r34's only in the source attributes of
``bsf_clear_sync``, now in a file of its own, and its tree stage and routed
databases are byte-identical to r34's. The ECO trimmed both ``clk_f``
branches (leaves -0.062 ns, capture -0.082 ns by swaps of its pad cells), and
the clock check on the shift round's database asked no further trim
(``clk_f`` 2.796, ``clk_h`` 3.282, ``clk_q`` 3.318 ns).

The run stopped after 8,631 s in the last round's fast hold session:
``eco: 1 nets without a route, u_packer/crc_term_restart``. One functional
and shift hold endpoint, ``u_packer/crc_term_restart`` to
``captured_first/SCD``, had stayed at -0.009 ns through every hold session
since the functional round. In that session ``repair_timing`` counted it as
met (+0.02 ns) once it had taken the wire off the net, changed no cell, and
so no detailed route ran. Two commits mend the hold sessions: 85e9b4c routes
any net without a wire again, and 7b237ff puts a delay cell
(``sg13g2_dlygate4sd1_1``) beside the pin of any endpoint below zero against
the extraction that the session reads, before the repair.

The rest of r35 was run by hand on its build folder, from the same
checkout brought forward to those commits, with the Makefile's own recipes
(an extra makefile that includes the project's and calls its macros): with
85e9b4c, the last round's hold sessions, fast and slow (``eco_setup.odb``),
and its extraction; with 7b237ff, the last shift session at the fast corner
(which put the delay cell beside ``captured_first/SCD``), ``make
eco-edges``, the full ``signoff run signoff/judith_bsf.toml -j 8`` and
``make -k own-checks``. The rounds before the last are those of the clean
run.

Results
=======

The full sign-off of r35's final database, ``signoff run
signoff/judith_bsf.toml -j 8`` from the checkout at 7b237ff with the lock
beside it and an empty ``HOME``, printed::

    SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults

with ``lock``, ``frozen``, ``record`` (every figure within 2% of the
record) and the bench's twelve runs in RTL and gate simulation.

- setup +0.159 ns (functional, slow, ``u_buffer/lead_floor[0]`` to
  ``read_window[35]``); hold +0.020 ns (shift, fast,
  ``u_regs/snapshot_h[138]`` to ``u_config/pending_h[138]``), functional
  hold at the fast corner +0.022 ns;
- clock slew 131.15 ps at the typical corner
  (``u_buffer/read_window[31]``);
- power 70.41 mW at the typical corner on the workload; IR drop 0.242%
  (2.9 mV);
- cell area 709,020 um2, wire 2,380,300 um, 36,335 cells after synthesis.

Hold cells (``make hold-count``): 255 after the tree stage and 324 in the
final database (r34: 370), and one ``hold_pin`` delay cell beside
``u_packer/captured_first/SCD``.

``make crossing-report`` (the own check, run on its own as well as in
``make -k own-checks``): ``clk_f`` 2.796, ``clk_h`` 3.282 and ``clk_q``
3.318 ns at the slow corner, all inside their windows; domain skew 0.461,
0.485 and 0.190 ns (slow), 0.254, 0.288 and 0.160 ns (fast); 1,725 pairs,
none over the limit; PASS at both corners.

The other own checks (``make -k own-checks THREADS=4`` on the same
database): ``floorplan-check``, ``scan-shift`` (4,752 flops on 8 chains, 850
cycles), ``xcheck``, ``clock-alignment`` and ``clock-alignment-routed``,
``gate-edges``, ``reset-ports``, ``presetn-netlist`` and ``presetn-window``
(4.212 ns slow and 1.738 ns fast against the interface's 4.8 and 1.9 ns,
``apb_pready`` 2.242 ns against 2.6) passed; the command ended with exit
status 0.

After the sign-off, on the same database: ``make views`` wrote and read
back every view (``views: LEF and Liberty read-back passed``, ``views:
netlist and Liberty read-back passed`` in both modes, ``views: GDS 2259.84
x 1515.78 um, 357 pins, 244 cells``); ``make lef-compare``:
``lef_abstract: build/views/judith_bsf.lef equals
tests/cases/release_3_1_lef_abstract.txt: outline and 357 pins``;
``signoff run signoff/judith_bsf.toml --only timing -D
clk_f_period=5.682 --out build/signoff/grade_176``: setup +0.875 ns, hold
+0.020 ns, every check passed but ``sdc``, on ``target/clk_f`` alone
(5.682 ns against design.json's 5.000); ``make floorplan-image``:
``runs/images/r35_floorplan.png``.

Not run on this database: ``make power-idle``, the spare cell report and
the release step (``--release``).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - Setup (ns)
     - +0.163
     - +0.159
   * - Hold, shift / functional, fast (ns)
     - +0.007 / +0.021
     - +0.020 / +0.022
   * - Hold cells
     - 370
     - 324 and one delay cell
   * - Insertion clk_f / clk_h / clk_q, slow (ns)
     - 2.835 / 3.280 / 3.322
     - 2.796 / 3.282 / 3.318
   * - clk_f skew, slow (ns)
     - 0.541
     - 0.461
   * - Power (mW)
     - 70.45
     - 70.41
   * - IR drop
     - 0.243%
     - 0.242%
   * - Clock slew, typical (ps)
     - 127.95
     - 131.15
   * - Cell area (um2)
     - 709,770
     - 709,020
