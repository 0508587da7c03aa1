=====================================================
r25: release 3.1, functional ECO 1 of release 3.0
=====================================================

What was run
============

Commit e7d34fb from a clean clone into an empty build folder, with the lock
beside the checkout and an empty ``HOME``, as one command::

    make signoff THREADS=8

It rebuilt release 3.0's final database from commit d75052e's committed
files (``make start``), derived the patch plan again from it and compared it
with the committed one (``make eco1-plan``), synthesized the corrected RTL,
applied the patch (``make eco1``), ran the full sign-off of
``signoff/judith_bsf_eco1.toml`` and then the project's own checks. After it,
``make views`` wrote the hand-off views of the patched database,
``make lef-compare`` compared the LEF with release 3.0's, and
``signoff run signoff/judith_bsf_eco1.toml --release`` ran with its own
``--out``.

The run took 94 min 56 s and exited with status 0: the start 57 min, the
patch through its GDS 11 min, sign-off 20 min (``drc`` 1,171 s of it) and
the own checks 7 min.

Before the release run, the patch was tried on release 3.0's own database
(run r24's build) in four trials, which decided the router's handling below.
Then ``make eco1`` ran on that database, and sign-off of its result (every
check but the bench's in one run, the bench's in another) gave the record of
``runs/signoff.csv`` for ``judith_bsf_eco1``. The reviewer's cases
(*Judith-BSF design review*, Release 3.1 review) were worked on the second
trial's database.

The change
==========

*Judith-BSF design review*, CG-5: a ``COMMIT`` write while ``presetn`` was low
started a commit. The specification's text came first (commit f546575,
*Judith-BSF interface*, Resets, APB port in reset), then the RTL
(``runs/r25_eco1_change.rst``): ``commit_start`` gains the term
``reset_n``, the ``pclk`` synchronizer's output of ``presetn``. The master no
longer has to hold ``apb_psel`` low in reset. The patch's targets were
written into *Judith-BSF specification*, Functional ECO 1, before the first
trial ran.

Every other port was checked against the same rule under its own domain's
reset by a directed RTL simulation (``make reset-ports``,
``runs/r25_reset_ports.txt``): the bitmap, stage, deflector and link ports,
``phase_sync``, the scan ports in the functional mode and the APB port under
``rst_n`` alone, driven through each reset and at each synchronizer's
release edge and the edge before it. None accepts a transfer in reset, and
three planted faults each fail it (``make reset-ports-negative``). The
Python model has no APB port: it takes the registers as committed and models
no transfer timing or ``presetn``, so it needs no change.

The start
=========

``make start`` exports d75052e's tree into ``build/start/d75052e`` and runs
its flow to its ECO's final database at 8 threads. The rebuilt database
repeats release 3.0's exactly: its digest (``scripts/db_digest.py``: every
cell with its place, every connection, every wire shape, the supply shapes,
the outline and pins) equals the one committed from r24's database::

    start: PASS, build/start/d75052e/build/flow/results/ihp-sg13g2/judith_bsf/eco/6_final.odb repeats the committed digest
    cells 145778 dfdb325d4fe95a72fb3a7561b1faf0d6
    connections 434968 3d8763a7827d661891ae20585beee3c6
    wires 43788 0e118c350cf82c25b6996863b84e3d40
    supplies 55951 c5286c96e1d63c61988875032404446d
    outline 416 d5e4b7d4d780dd0bac3924283d0dd326

The plan derived from it equals the committed ``eco/eco1/plan.tcl``.

The patch
=========

``eco/eco1/derivation.rst`` gives which nets carry the changed signal and
why. The plan (``eco/eco1/plan.tcl``, made by ``eco/eco1/derive.py`` from the
start and compared again in the release run) puts one sg13g2_and2_1,
``u_regs/eco1_commit_start_reset``, on two fillers (``FILLER_65_3743``,
``FILLER_65_3747``, a fill_4 and a fill_1) at (1806.72, 257.04) um, 4.3 um
from the median of its pins. The AND4 ``u_regs/_1565_`` now drives
``u_regs/eco1_commit_start_unreset``; the AND2 takes it and
``u_regs/net15934``, a net of ``pclk_reset_n``'s buffer tree with seven
loads, and drives ``u_regs/commit_start``.

Each step saved a database (``build/eco1/steps``); the times are those of
the release run:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Time
     - Database and what it holds
   * - 1, new cell placed
     - 0.6 s
     - ``1_place.odb``: the AND2 on its site, joined to its three nets,
       every start cell locked
   * - 2, fillers removed
     - 0.9 s
     - ``2_fillers.odb``: the two fillers under it removed; placement legal
   * - 3, incremental global route
     - 0.5 s
     - ``3_grt.odb``: wires destroyed on ``u_regs/commit_start`` and
       ``u_regs/net15934`` only
   * - 4, detailed route, antennas, fill
     - 150.5 s
     - ``4_route.odb``: routed with no violation, no antenna violation, no
       filler placed; 86 clock nets' wires and rules as the start has them
   * - 5, changed paths
     - 185 s (six sessions)
     - ``5_timing.odb``, equal to step 4: no miss, nothing repaired

The trials on release 3.0's database decided step 4:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - 1: plain detailed route
     - 342 Metal1 and Metal2 spacing flags at the first pass, all on nets
       with a non-default rule; 57 nets came out with other wires: the three
       of the patch, 52 clock nets and two of their neighbours
   * - 2: rules off the 86 clock nets for the route, back on after it
     - the same shapes for every net but the patch's three, but the 86
       nets' segments were written back as TAPER segments, and the frozen
       check counted 89 nets rerouted
   * - 3: as 2, with each such net's own wire kept and put back after the
       route
     - three nets rerouted, one cell added, none moved; the release's
       method
   * - 4: as 3, with the clock rule on the patch's own nets
     - one more net moved (``u_regs/_0475_``); not used (EC-5)

Release 3.0 has no spare cells, so this ECO adds a cell and changes the base
layers: it is not a metal-only ECO. A metal-only ECO of this kind would have
needed one spare two-input AND (or a NAND2 and an inverter) with its inputs
tied, within reach of the commit start's driver. This release adds no
spares.

Step 5 times the paths through the AND4's output, the new cell and every
load of the reset copy, each mode and corner in a session of its own, with
sign-off's extraction of step 4. None misses, so nothing was repaired:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst endpoints
   * - func, slow
     - +5.789
     - +1.054
     - a snapshot gate's enable; ``request``
   * - func, fast
     - +9.347
     - +0.304
     - the same
   * - shift, slow
     - +24.780
     - +1.217
     - the same
   * - shift, fast
     - +28.590
     - +0.378
     - the same

It also times ``presetn`` as a ``pclk`` input with the clear arcs on (EC-1):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow
     - Fast
   * - ``presetn`` ahead of the edge, seen at every one of the 45 commit
       loads
     - 4.016 ns
     - 1.699 ns
   * - ahead of the edge, seen at none below
     - 2.662 ns
     - 1.194 ns
   * - ``presetn`` to ``apb_pready``, ``apb_pslverr``, ``apb_prdata``,
       ``irq`` cleared
     - 2.222, 2.076, 4.711, 3.192 ns
     - 0.878, 0.784, 1.817, 1.188 ns

*Judith-BSF interface*, APB port in reset, rounds these up to 4.1 and
1.8 ns and to 2.3, 3.2 and 4.8 ns.

Sign-off
========

::

    SIGNOFF PASS judith_bsf_eco1: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` (16 of 16 figures within 2% of ``runs/signoff.csv``)
were among the 31, and ``goals`` passed all seven of its items: the die area
and the patch's four targets, each with its bounds.

``frozen`` passed with every item, ports, pins, pin order, outline,
placement and clock trees unchanged, and its figures meet the patch's goals:
cells added 1, removed 0 (the figure does not count the two fillers), resized
0, moved 0, nets rerouted 3. ``equiv`` proved the patched netlist against the
corrected RTL's synthesized netlist (compare points with ``scan_en`` at 0,
scan outputs not compared), and ``rtl`` against the RTL, with 134 of 16,769
compare points on 20,000 random cycles (read bits of ``u_buffer``), as in
release 3.0.

The own checks on the patched database all passed: the crossing report at
both corners (1,725 pairs, none over the limit), the floorplan check, scan
shift (4,721 flops on 8 chains), the four-state simulation, clock alignment
on the RTL and on the routed netlist at both corners, the gate edges, the
reset rule on the ports and ``presetn_traffic`` on the routed netlist.
Before the run, ``make own-checks-negative`` on the database of a ``make
eco1`` on release 3.0's own database saw every own check fail on its bad
input.

The new test
============

``git diff d75052e -- tb/`` shows additions only: 331 lines added in three
files (4 in ``tb/judith_bsf_tb.sv``, 26 in ``tb/tb_apb_master.sv`` and the new
``tb/tb_presetn_tests.svh``), and no line removed or changed. The test runs
alone with ``+test=presetn_traffic`` and at the end of the ``apb_reset`` run,
since a thirteenth run in the design description breaks sign-off's limit of
twelve.

``presetn_traffic`` (``tb/tb_presetn_tests.svh``, run alone and at the end of
``apb_reset``) fails on release 3.0's RTL and on its routed netlist and
passes on release 3.1's RTL; ``runs/r25_presetn_test.txt`` holds the lines.
On release 3.0's RTL::

    ERROR 11469.117 ns presetn_traffic: presetn traffic: the stripe ended after 2 trailers
    ERROR 11469.117 ns presetn_traffic: presetn traffic: 1029 link words received, expected at least 2056
    ERROR 35394.300 ns presetn_traffic: COMMIT held through presetn: apb_pready 6 pclk edges after presetn rose, expected 3

and the same lines at the same times on release 3.0's routed netlist, which
runs without delays (Verilator, the kit's combinational models and four
sequential cell models of the test's own). In the release run the bench
passed every run in sign-off's ``bench``, and ``make presetn-netlist`` passed
on the patched routed netlist.

The four-state case
===================

Release 3.0 listed a four-state simulation whose result depended on an added
monitor. The cause is Icarus's ``$isunknown`` of a concatenation, which reads
a result buffer shared by all system calls whose bits above the
concatenation's width keep an earlier call's contents: after a ``$display``
or a ``$monitor`` the check reported known outputs unknown until some call
read a named signal. ``tests/xcheck/icarus_case`` shows it in a case of 90 lines
(``make icarus-case``): Icarus reports a known concatenation unknown, while
Verilator, ``$countbits``, a net of the same bits and a reduction all say
known. The four-state bench now joins its control outputs into a net before
the check; in a probe with unknowns forced on ``irq`` and ``scan_out`` it
reported exactly those windows, and ``make own-checks-negative`` still runs
it on a bad input. The commit path is not the cause, and the
design is not changed for it.

Release 3.0 against release 3.1
===============================

Release 3.0 is run r24 (``runs/r24_release.rst``), release 3.1 run r25; both
from sign-off's figures and the project's crossing report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (r24)
     - Release 3.1 (r25)
   * - Placed standard cells
     - 43,744
     - 43,745
   * - Synthesized cells (of the RTL that ``equiv`` compares with)
     - 36,220
     - 36,190
   * - Standard-cell area (um2)
     - 704,708
     - 704,717
   * - Setup, func slow / fast (ns)
     - +0.338 / +1.591
     - +0.338 / +1.591
   * - Setup, shift slow / fast (ns)
     - +9.046 / +10.134
     - +9.046 / +10.134
   * - Hold, func slow / fast (ns)
     - +0.245 / +0.050
     - +0.245 / +0.050
   * - Hold, shift slow / fast (ns)
     - +0.207 / +0.084
     - +0.207 / +0.084
   * - Insertion at slow, ``clk_f`` / ``clk_h`` / ``clk_q`` (ns)
     - 2.771 / 3.254 / 3.133
     - 2.771 / 3.254 / 3.133
   * - Insertion at fast (ns)
     - 1.211 / 1.363 / 1.309
     - 1.211 / 1.363 / 1.309
   * - Skew at slow (ns)
     - 0.438 / 0.527 / 0.338
     - 0.439 / 0.527 / 0.338
   * - Skew at fast (ns)
     - 0.231 / 0.260 / 0.161
     - 0.231 / 0.260 / 0.161
   * - Worst crossing pair, slow and fast (ns)
     - +0.516, +0.236 (``clk_q`` to ``clk_h``)
     - +0.516, +0.236 (the same pair)
   * - Power on the workload, typical (mW)
     - 60.52
     - 60.52
   * - Static IR drop
     - 2.453 mV, 0.204%
     - 2.453 mV, 0.204%
   * - Wire length (um), vias
     - 2,335,622, 286,232
     - 2,335,656, 286,234
   * - Nets rerouted
     - none (the start)
     - 3

The slacks differ from release 3.0's by at most 0.0003 ns, which the patch's
three nets make through coupling and load. The synthesized count is that of
the corrected RTL's synthesis, which ``equiv`` compares with; the layout keeps
release 3.0's netlist with one cell added.

Static IR drop
==============

The patched database's drop map is release 3.0's: worst VDD drop 2.453 mV
(0.204%) at (2243.5, 771.1) um, at the east end of the VDD rail at
y 771.12 um, 71.5 um past the last VDD TopMetal1 strap (x 2178.28 um), and
worst VSS drop 1.924 mV at (2232.0, 767.3) um (``scripts/ir_hotspot.tcl`` and
``scripts/ir_hotspot.py`` on the release run's database and sign-off ``ir``
maps). Release 2.0's worst point (1.54 mV) lay under the ``clk_h`` root
buffers in the south. It moved and rose because the ``clk_f`` tree that
clocks the link registers followed the link pins, which the unchanged pin
script let fall at y 696 to 879 um in release 3.0 (release 2.0: y 8 to
127): its two level-2 buffers, sg13g2_buf_16 of 75.8 and 74.2 uW, abut over
that last strap, and the via stack under them carries 93.3 uA, the block's
largest (release 2.0: 80.7 uA). That stack's drop is about 18 ohm times its
current, and the unfed rail end adds 0.73 mV. The grid, the feed points and
the IR check's workload are the same in both releases, and the mean drop
fell from 0.261 to 0.208 mV with the power. ``runs/r25_ir_drop.txt`` has the
comparison; the drop is 0.204% against the 3% limit, and no fix was tried.

Views and the release step
==========================

``make views`` wrote and read back every view of the patched database in
7 min (GDS, LEF, netlists, SPEF at three corners, Liberty at three corners
for each mode, SDC for each mode), and ``make lef-compare`` printed
``judith_bsf.lef: OK``: the LEF equals release 3.0's byte for byte.

The Liberty views against release 3.0's (``scripts/liberty_compare.py``,
``runs/r25_liberty_compare.txt``): of 1,395 tables in each functional view,
31 at the slow corner and 25 at the fast moved by more than 5 ps, all of them
setup constraints of the APB inputs that reach the commit start (``psel``,
``penable``, ``pwrite``, ``pwdata[0]``, the address bits), by up to 0.187 ns
at the slow corner and 0.067 ns at the fast, which the new AND2 adds to
those paths; every other table moved by 4.9 ps at most. The shift views also
move ``presetn``'s setup to ``scan_clk`` by 1.069 ns (slow) and 0.367 ns
(fast), since ``presetn`` now reaches the commit's loads through the bypass.

The release step, ``signoff run signoff/judith_bsf_eco1.toml --release
--out build/signoff/release`` with an empty ``HOME``, took 9 min 24 s and
printed::

    SIGNOFF PASS judith_bsf_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its ``drc`` left out the kit's extra rules at this size (a release of over
10,000 cells), and the full run passed ``drc`` with them. Neither run checked
density, as its note says.

Open
====

* EC-1: a ``COMMIT`` write whose first access cycle ends less than 4.0 ns
  (slow) after ``presetn`` falls can still start a commit; the specification
  states the window and the system must keep ``presetn`` out of it. A later
  RTL change can close it. A gate-level simulation with delays across that
  edge was not run.
* EC-5: two new wires run beside clock nets at the technology's spacing
  rather than the clock nets' rule.
* The routed netlist runs of ``presetn_traffic`` are without delays.
