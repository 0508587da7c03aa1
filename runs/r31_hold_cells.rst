==============
r31 hold cells
==============

Where release 4.0's 809 hold cells came from, and the ECO change that took
them to 394 (trials t6 to t8). Figures are at the fast corner for hold and
the slow corner for setup and insertion; "sign-off's timing" is
``signoff run signoff/judith_bsf.toml --only parasitics,slack`` (with
``clocks,electrical`` on the routed database) of the database named.

r31: release 4.0 rebuilt on a new build machine
===============================================

The build machine was replaced before this work, and no build folder was
left. Commit 7ce14a2 (release 4.0's flow; the commits after 4150c0d change
records only) ran as a release run does: a clean clone, an empty build
folder, the lock beside it, an empty ``HOME`` and ``make signoff
THREADS=8``. Its start rebuilt release 3.0's final database and repeated its
digest (``start: PASS``). Its final database is byte-identical to r29's and
r30's (MD5 ``5f2a17cc40f3492b56b1cac89cf5b112``), so the new machine repeats
release 4.0 exactly. The run was stopped during its sign-off, once the
final database had been compared, to free its threads for the trials below;
every figure of release 4.0 is r29's and r30's.

Where the hold cells came from
==============================

``make hold-count`` on r29 gave 236 hold cells from the tree stage and 573
from the ECO. r31's databases, read stage by stage:

- After the tree stage (``4_cts.odb``, wires estimated as the tree stage
  estimates them, ``scripts/hold_classes.tcl``): with the tree stage's
  margin of zero, 113 shift endpoints lay under 0.03 ns of hold slack, 372
  under 0.08 ns and 1,278 under 0.15 ns; 116 functional endpoints lay under
  0.08 ns (with ``scan_en`` free, as the tree stage times them). The largest class, ``clk_q`` gated registers into ``clk_h``
  registers of the configuration snapshot (``pending_q`` and ``pending_h``
  into ``staged_q`` and ``config_h``), has a direct wire as its data path
  (0.14 to 0.17 ns) against a capture clock 0.19 to 0.23 ns later than the
  launch clock.
- Routed, before the ECO (sign-off's timing): one functional hold miss
  (``u_packer/crc[5]`` to ``captured_payload[111]``'s scan input,
  -0.015 ns), seven shift misses (worst -0.016 ns, ``pending_h[27]`` to
  ``config_h[27]``) and 31 of the 130 output ports in shift (worst
  -0.022 ns). Routing moved few paths below zero.
- The ECO's first hold session found 220 functional endpoints under its
  margin of 0.05 ns, and its shift round's first session 377 under 0.10 ns.
  Those margins, not routing, took the 573 cells: every path that the tree
  stage had met at zero and that lay under the ECO's margin got a cell.
  *r27: trials of the 200 MHz grade* (t4) and release 4.0's README read the
  ``pending_q`` to ``staged_q`` cells as paths that missed hold once routed;
  r31's routed database shows that most of them lay above zero and under
  the ECO's margin.

The ECO also moved clocks after the tree stage's hold repair had met them:

- Clock trims. The clock check asked each branch root to its insertion
  target: ``clk_f`` leaves -0.155 ns (the domain at 2.855 ns, over its
  window of 2.565 to 2.835 ns), ``clk_h`` +0.025 ns and ``clk_q``
  -0.073 ns (3.175 and 3.273 ns, both inside 3.04 to 3.36 ns). The cells
  gave -0.194, +0.067 and -0.075 ns, so the ``clk_q`` to ``clk_h`` paths of
  the snapshot lost 0.142 ns of hold slack at the slow corner.
- Clock edge buffers. Every register clock pin over 0.13 ns of slew at the
  slow corner got a buffer beside it: 73 pins. Sign-off limits clock slew at
  the typical corner only (150 ps), where eight pins were over (worst
  ``u_buffer/read_row[26]``, 179.3 ps). On r31's routed database the
  typical corner's slew of a register clock pin was 0.79 of the slow
  corner's (0.1793 against 0.2258 ns on the worst pin), so 150 ps at typical
  is 0.190 ns at the slow corner. Pins over each threshold at the slow
  corner on the routed database, before the ECO's edits: 72 over 0.13 ns, 54 over 0.15, 36 over 0.16, 28 over 0.17 and 14
  over 0.18.

Trials
======

Each trial copied r31's build folder up to the routed database and its
sign-off timing and ran ``make eco -o routed-timing THREADS=8`` from the
working tree named; trials ran side by side with r31 and each other.

t6: trims to the window, fewer edge buffers
-------------------------------------------

The clock check asks a trim only of a domain outside its window, and then
0.04 ns inside the near edge; the ECO takes only choices that bring the
domain into the window; edge buffers go on pins over 0.175 ns (138 ps at
typical). Hold margins unchanged.

- Trims: ``clk_f`` leaves asked -0.060 ns, given -0.111 ns
  (``clk_f_leaf_pad20305`` made an ``sg13g2_dlygate4sd2_1`` and an
  ``sg13g2_dlygate4sd1_1`` ahead of the root); ``clk_h`` and ``clk_q`` not
  trimmed. 21 clock edge buffers (r31: 73).
- The first functional hold session found 161 endpoints under 0.05 ns
  (r31: 220). Sign-off's timing of the first edits' database: one
  functional hold miss, 18 shift misses and 51 output ports in shift.
- Hold slack there, endpoints under each figure (functional with
  ``scan_en`` held low, then shift): under 0: 1 and 66; under 0.02 ns: 34
  and 155; under 0.03 ns: 84 and 229; under 0.05 ns: 159 and 381; under
  0.10 ns: 369 and 646.

The trims and edge buffers took a quarter of the functional round's
endpoints; the margins held the rest. t6 was stopped in its functional
round's hold session, to free its threads for t7 and t8.

t7: t6 with a hold margin of 0.02 ns and a last shift session
-------------------------------------------------------------

t6, and every ECO hold session repairs to 0.02 ns. The shift round's margin
of 0.10 ns had been kept because the last round's setup repair sees only
the functional constraints (r10 trial 2: one shift path from 0.10 to
-0.002 ns); the last round now ends with a shift hold session at the fast
corner on its own extraction. Commit da4e519 is this flow.

- First sessions: 36 functional endpoints under 0.02 ns (r31: 220 under
  0.05), 129 shift endpoints (r31: 377 under 0.10).
- Sign-off's timing after the last round's functional sessions: setup
  +0.119 ns, hold +0.008 ns, every item passing; the last shift session
  found 6 endpoints under 0.02 ns and added 2 cells.
- ``make hold-count``:

  ============  ======  ======  =====
  Stage         Mode    Corner  Added
  ============  ======  ======  =====
  tree          func    slow       25
  tree          func    fast      157
  tree          shift   slow        0
  tree          shift   fast       54
  eco func      func    fast       32
  eco func      func    slow        0
  eco shift     shift   fast      123
  eco shift     shift   slow        0
  eco setup     func    fast        1
  eco setup     func    slow        0
  eco setup     shift   fast        2
  ============  ======  ======  =====

  394 hold cells in the final database (r29: 809), against the grade's
  target of 644.

t8: t7 without the last shift session
-------------------------------------

The same, ending with the setup round's slow session as release 4.0's flow
does. Its final database is t7's database before that session, byte for
byte: 392 hold cells, and on sign-off's timing hold +0.020 ns (functional)
and +0.008 ns (shift) at the fast corner. It shows that the last
shift session was not needed on this database; it stays in the flow, since
the setup round's repair can still take a shift path below the margin.

The clock estimate, read again
==============================

The pending row on the tree stage's estimate compares the tree stage's own
log (``clk_f`` leaves 2.557 ns, capture 2.925 ns, the domain at 2.734 ns)
with the routed trees (2.855 ns). Read on r31's tree-stage database
(``4_cts.odb``, after legalization and the hold sessions) with the hold
sessions' clock wire estimate and the same measure as the clock check (mean
rising arrival at the slow corner, late derate, dividers left out), the
estimate is within 0.045 ns of the routed database for every clock:

========  ==========================  ===============
Clock     Tree-stage database (ns)    Routed (ns)
========  ==========================  ===============
clk_f     2.810                       2.855
clk_h     3.179                       3.175
clk_q     3.255                       3.273
========  ==========================  ===============

So of ``clk_f``'s 0.121 ns between the tree stage's log and the routed
tree, 0.076 ns arise inside the tree stage after its padding passes have
timed the branches, and 0.045 ns is routing. The stage's later steps move
cells: legalization of the pads, the scan clock balance and the hold
sessions each end with a detailed placement (in t3, legalization alone
moved the ``clk_f`` leaves by +0.066 ns and the capture branch by
+0.114 ns). This split was not measured step by step here. On one ``clk_f`` leaf register
(``u_packer/lnk_data[0]``) the routed clock path is 0.025 ns later than the
estimate, spread over the tree's lower levels. The padding passes were not
changed here: t3's trial of legalizing before each pass left the branches
0.05 to 0.19 ns over their targets (*r27: trials of the 200 MHz grade*).
