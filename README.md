# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (176 MHz)
with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Placed cells by unit](runs/images/r24_floorplan.png)

The picture is the final database of release 3.0 (run r24), drawn by `scripts/floorplan_image.py`
(`make floorplan-image`): standard cells coloured by unit, without the power grid, beside the eight SRAMs in
two columns of pairs facing their channels. The input column is on the west, the skew FIFOs, packer and APB
registers on the east, and the estimator and clock root in the south band. The routed layout of the same
database is `runs/images/r24_routed.png`.

## Targets and results

Figures come from the release run r24 (`runs/r24_release.rst`): commit d75052e from a clean checkout into an
empty build folder, with the lock beside it, `make signoff` as one command at 8 threads, which exited with
status 0. Release 2.0's figures are in `runs/r20_release.rst`.

| Target | Specification | Measured in r24 | Where |
|---|---|---|---|
| Throughput | 256 rows in 257 `clk_h` cycles | 257 cycles a frame | bench `+test=workload` |
| Stage sample to lane result | at most 5 `clk_q` cycles | 5, by construction | bench `+test=step` |
| Power | release 3.0: at most 68.0 mW on the workload, typical corner | 60.52 mW (release 2.0: 72.40) | sign-off `power` |
| Idle power | | 30.76 mW enabled with no stripe, 5.72 mW in reset (release 2.0: 41.03, 10.33) | `make power-idle` |
| Setup, both modes | 0 ns at every corner | +0.338 ns worst | sign-off `slack` |
| Hold, both modes | 0 ns at every corner | +0.050 ns worst (functional, fast) | sign-off `slack` |
| Insertion delay, slow | 2.7 ns `clk_f`, 3.2 ns divided, within 5% | 2.771 `clk_f`, 3.254 `clk_h`, 3.133 `clk_q` ns | own check `crossing-report` |
| Skew within a domain | 0.6 ns at both corners | 0.438 / 0.527 / 0.338 ns slow, 0.231 / 0.260 / 0.161 ns fast (`clk_f` / `clk_h` / `clk_q`) | own check `crossing-report` |
| Skew at crossing registers | 0.6 ns at both corners | 1,725 pairs; worst +0.516 ns slow, +0.236 ns fast (`clk_q` to `clk_h`) | own check `crossing-report` |
| Divided edges on `clk_f` edges | every edge after reset, `phase_sync` and `rst_n` alone | passed on the RTL and on the whole routed netlist with SDF at both corners | own checks `clock-alignment`, `clock-alignment-routed` |
| Utilization | 56% in a 3:2 core | 54.9% placed (scan netlist) in release 2.0's core of 2,239.68 x 1,493.10 um | own check `floorplan-check` |
| Cells | about 31,000 placed | 36,220 synthesized, 43,744 standard cells final (704,708 um2), 1,286 of them hold buffers: 12,744 (41%) above the plan, see below | sign-off `size`; *Judith-BSF floorplan*, Cells by unit |
| Die area | at most 3,526,889 um2 (release 1.4's die) | 3,425,420 um2 (2,259.84 x 1,515.78 um) | sign-off `goals` |
| Static IR drop | 3% per rail | 0.204% | sign-off `ir` |
| Electrical limits | slew, capacitance, fanout | within every limit | sign-off `electrical` |
| DRC (with the extra rules), LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 27 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS in both modes at all corners | `SIGNOFF PASS judith_bsf: 30 passed`, `lock` and `record` included; every own check passed; release step passed | `make signoff`: sign-off, full run; own checks |

The cell count stays 41% above the plan's 31,000. The estimator's loop, error and tracking arithmetic is the
largest unit, and the flow adds the clock tree with its leaf pads and gate feeds, placement repair buffers,
tie cells and hold buffers. `SKEW_DEPTH` is 6, the end of its legal range nearest the plan; the
specification states the measured count as the planned size.

## Releases

**Release 3.0** (power recovery) is the design of commit d75052e: release 2.0's function with 253 clock
gates on the 1,955 flops that load only on a write, a commit, an apply, an overhead slot or a stripe start
(*Judith-BSF specification*, Power), a tree stage that feeds each gate from its tree's root and pads the
`clk_h` regions to one mean, a scan clock balance before the tree stage's hold sessions, a clock estimate
fitted to r19's routed trees, and an ECO that holds the SRAM outputs to 85% of their limit. Its power
target, set before the change from the baseline of run r21 (`runs/r21_power_baseline.rst`), is 68.0 mW on
the sign-off workload at the typical corner; it draws **60.52 mW** (release 2.0: 72.40), 30.76 mW enabled
with no stripe open and 5.72 mW in reset (41.03 and 10.33). `make signoff` of commit d75052e from a clean
checkout into an empty build folder, with the lock beside it (run r24, `runs/r24_release.rst`), printed
`SIGNOFF PASS judith_bsf: 30 passed; not applicable: frozen, rebuilt, levels, faults`, `lock` and `record`
included, and every own check passed. `make views` wrote and read back every view of r24's database, with
release 2.0's outline (LEF 2,259.84 x 1,515.78 um), and the release step `signoff run --release` printed
`SIGNOFF PASS judith_bsf: 30 passed; not applicable: frozen, rebuilt, levels, faults`. **Release 3.0 is
signed off** and replaces release 2.0. The first release run, r23 (commit
1918f74, `runs/r23_release.rst`), failed sign-off's electrical check on one SRAM output, which the ECO did
not see; d75052e mends that check. Commits after d75052e change documents only.

**Release 2.0** (area recovery) is the design of commit eaf1c7c: the same function and RTL but for the
delay fields, stored at tap width, with each unit mapped against its own budget and Yosys's generic ABC pass
(*Judith-BSF floorplan*, Synthesis), a core for 56% of the new netlist, 2.9% smaller than release 1.4's,
and an ECO that also takes delay out of a clock branch that routing made late. Against release 1.4 (r17) it
has 20% fewer synthesized cells (40,130 against 49,879), 16% fewer final cells (47,546 against 56,643), 8%
less cell area and 9% less wire; setup +0.144 ns (r17 +0.227), hold +0.060 ns (r17 +0.090), 72.40 mW
(r17 72.22). `make signoff` of commit eaf1c7c from a clean checkout into an empty build folder, with the
lock beside it (run r20, `runs/r20_release.rst`), printed `SIGNOFF PASS judith_bsf: 30 passed; not
applicable: frozen, rebuilt, levels, faults`, `lock` and `record` included, and every own check passed.
`make views` wrote and read back every view of r20's database (GDS, LEF of 2,259.84 x 1,515.78 um, Liberty
at three corners for each mode, netlists, SPEF at three corners, SDC for each mode), and the release step
`signoff run --release` printed the same line. Release 2.0 was signed off and is replaced by release 3.0.
To build it: `git checkout eaf1c7c`, then `make signoff THREADS=8` and
`make views` from an empty build folder, with the lock beside the checkout. It met every target of its own
table (`runs/r20_release.rst`) but the planned cell count; the release step leaves out the kit's extra DRC
rules at this size, and the full run passed DRC with them.

**Release 1.4** was commit 23c9ce8, run r17 (`runs/r17_record.rst`), with the record renewed from r17's
database in commit 78abac1: core 2,272.32 x 1,515.78 um in a die of 2,292.48 x 1,538.46 um, 56,643 cells.
`make signoff` from a clean checkout printed `SIGNOFF PASS judith_bsf: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults`, `record` included, every own check passed, and the release step passed.
To build it: `git checkout 78abac1` (the commit of 23c9ce8's design with r17's record), then
`make signoff THREADS=8` and `make views` from an empty build folder; the flow repeats exactly at 8 threads.
r17 ran with no lock beside its checkout, so `lock` was not applicable then.

Release 1.3 was commit 5f5c85d (run r16), release 1.2 commit d6ef371 with the record of aea3b52 (run r15),
release 1.1 commit 15ce892 (run r13, whose `clk_h` skew at the slow corner was 0.775 ns against 0.6), and
release 1.0 commit 342b0a0 (run r11, whose release step failed `rtl`).

## Status

**Power recovery (release 3.0).** Run r21 split release 2.0's 72.40 mW: a third is the clock tree and a
fifth the flops' clock pins, and most configuration and status registers load rarely (`make bank-duty`).
Every bank of eight or more flops whose enable is low in at least half of its clock's cycles is gated but
the estimator's anchor, one gate for every eight flops with `scan_en` as test enable. The plan was reviewed
before its first placement (*Judith-BSF design review*, CG-1 to CG-8). Release 2.0's outline stays: the
gated netlist places at 54.9%, inside 56 +/- 2%, so the LEF and the pins are unchanged.

**Area recovery (release 2.0).** The synthesis diagnosis (`runs/r18_synthesis_diagnosis.rst`,
`make synth-diagnosis`) found that the flow's ABC scripts ignore any delay target and that Yosys's generic
ABC pass removes 16% of the cells; its own script spent an hour in SAT sweeping, which
`flow/abc_generic.script` leaves out (71 s). The 64 register-file registers that the pass merged were the
delay fields' constant top bits, and the RTL now stores only the bits a clamped delay can use. The new
plan was reviewed once before its first placement (*Judith-BSF design review*, AR-1 to AR-4): three units
are mapped at a tighter relation than their clock's, and the region densities count the tie cells.

**RTL freeze** is at commit 6b66124. Every later RTL change has its reason in `runs/`: a4d8ab5 registers the
stripe buffer's read enables (`runs/r08_read_enables.rst`), 342b0a0 answers the review cases SR-5, SR-6 and
the counter case (`runs/r09_review_changes.rst`), d72e266 stores the estimator's anchor without its nine
zero bits and the tracking word's rail bits once (`runs/r12_record.rst`; `make estimator-equivalence`
proves that it alters no output), and e95af6d stores the column delays at tap width (`runs/r19_release_2_0.rst`;
`make test` and sign-off's `rtl` pass).

**Outline**: core 2,239.68 x 1,493.10 um in a die of 2,259.84 x 1,515.78 um, a 3:2 rectangle derived from
release 2.0's scan netlist (*Judith-BSF floorplan*, Outline).

## What is open

- Hold buffers: release 3.0 has 1,286 against release 2.0's 644 (`make hold-count`, r22 and r23 alike by
  mode and corner in `runs/r22_release_3_0.rst`). The scan clock balance removed the cause of the shift-mode
  ones at the slow corner (386 to 89 in the tree stage), but at the fast corner the shift mode gained (340 in
  the tree stage, 326 in the ECO), and so did the functional mode (476), where gated registers clock later
  than the leaves they were balanced against at the slow corner. Neither was analyzed further.
- The tree stage's clock estimate, fitted to r19's trees, now reads the trees later than routing makes them:
  the ECO delays `clk_h` by 0.086 ns and `clk_q` by 0.274 ns (r19: it took 0.17 ns out of `clk_h`). The
  gate feeds, estimated as default-rule wires, are the likeliest cause, and the error is moved, not removed.
- Two mutants on clock-gate enables survive sign-off's mutant run (`epoch_synced` stuck at 1 in the count
  bases' enable, `!clk_h_reset_n` stuck at 1 in one header gate's enable). Each opens a gate more often than
  needed and loads values that are held still then, so no output of the bench changes. `make gate-edges`
  (in `make test`) counts every gated edge against the bank's load condition and catches both;
  `make gate-edges-negative` builds the header mutant and fails, with the bench passing. The check watches
  at least one gate of every gated bank, and every gate of the header fields and of the count bases.
- The four-state simulation passes, but with a monitor module that reads `u_skew.taps` added to it, Icarus
  reported unknown control outputs for 50 ns after the first commit while printing them all as known. The
  cause was not found.
- A commit write driven while `presetn` is low still starts a commit (review case CG-5), as in release 2.0;
  the interface requires the APB master to hold `psel` low in reset.
- The cell count stays above the plan's 31,000 (see above).
- The ECO repairs hold one corner a session. Its functional round's edits can leave a setup miss that the
  slow corner's session mends with no margin (-0.316 ns in r15 to r17; none in r19 or r22).
- The crossing injection delays only the first stage of each synchronizer, by at most one edge. Captures
  that a synchronized bit qualifies (the configuration snapshot, the counter bases) are taken without
  delay and rest on the crossings' maximum delay (`runs/crossing_injection.rst`).
- The mutant run counts the control mutant `u_config.reload_done` never reset as a survivor, since its own
  proof does not finish on the whole block. `make mutant-proofs` proves on the parts involved that it
  changes no output; the proof models the synchronizers' kit cells as ideal flops, with a crossing's change
  taken at a `pclk` edge or the next.
- The bench at `SKEW_DEPTH` 8 and 12 runs on a copy of the package with the depth changed and on small
  models of four kit cells, since Verilator does not simulate the kit's flop models correctly.
- Sign-off's `rtl` check rests some compare points (read bits of `u_buffer`) on 20,000 random cycles, not a
  proof.
- The Liberty views carry no on-chip variation, the LEF no antenna areas, and there are no views of the
  capture mode; the divided-clock port arcs against `clk_f` are measured, not written by the model writer
  (*Judith-BSF integration notes*).
- The IR drop figure assumes a chip TopMetal2 grid at the block's own strap pitch over the block.
- The routed clock alignment leaves out the SDF timing checks, per-bit SRAM bus delays and the wires into
  output ports, and it holds every clock gate open.
- The OpenSTA power model charges a flop's clock energy twice when its data does not change (the kit's
  unconditioned clock-pin table on top of the state tables; `runs/r21_power_baseline.rst`). Sign-off's
  figures, the target and the results all carry it; counted once, the flops' clock pins draw 8.12 mW in
  release 2.0 instead of 13.74.
- CI: `.ci/run` runs the test command and the flow through placement side by side. The last CI run on
  record passed in 419 s; `.ci/run` in a clean clone of 8dc5654 with an empty `HOME` passed in 523 s on the
  build machine, with the gate edge check now in the test command.
- `signoff/pending` lists the two misses that are the project's own (hold buffers, clock estimate), with
  their figures.

## Using it

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command,
which judges every result; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout,
Magic and Netgen (which `signoff` runs), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

The test command, which CI runs, is

    make test

It checks that the model's test cases and the IR drop feed points regenerate unchanged, checks every clock
gate's edges against its bank's load condition on the bench (`gate-edges`), runs the four-state
simulation and the clock alignment simulation in Icarus, runs the top-level bench built at `SKEW_DEPTH` 8 and
12 (DR-8) and its crossing runs with random capture delay at every synchronizer (four seeds), proves that
the `reload_done` mutant changes no output and that the estimator equals r11's at every
output, and runs `signoff` on the lock, the design description, the bench, coverage and the mutants. CI
runs `make ci-flow` beside it: synthesis through placement with the floorplan and scan checks, and
`signoff --early` on the placed database.

| Target | What it does |
|---|---|
| `make signoff` | synthesis to GDS, sign-off's timing of the routed database, the ECO, the full `signoff run` and the project's own checks, from an empty build folder in one command |
| `make views` | hand-off views of the ECO database, each read back: GDS, LEF, netlists, SPEF for each corner, Liberty for each corner and SDC for each mode |
| `make own-checks` | the project's own checks on the signed-off database (below) |
| `make own-checks-negative` | each own check on a bad input made at run time; fails unless every check fails |
| `make floorplan-image` | the picture of placed cells by unit beside the SRAMs |
| `make region-density` | standard-cell density of each floorplan region in a placed database, by unit |
| `make synth-diagnosis` | synthesis variants side by side, counted by unit and timed (runs r18 and r19) |
| `make power-groups`, `power-idle` | power of the final database by group and unit on sign-off's workload activity, and idle power (enabled with no stripe, and in reset) from short netlist runs, typical corner |
| `make bank-duty` | every register bank's enable duty on the workload, from release 2.0's RTL (run r21) |
| `make hold-count` | hold buffers by mode and corner, from the tree stage's sessions and the ECO's databases |
| `make place`, `cts`, `route`, `final`, `eco` | one stage of the flow and what it needs |

`signoff` is the project's sign-off. The project's own checks cover what it does not measure:

| Check | Target | What it checks |
|---|---|---|
| Clock skew and insertion | `skew-slow`, `skew-fast` | every functional crossing register pair within 0.6 ns (paths into scan pins are shift paths and are left out; pairs into a clock gate's enable are listed apart, since sign-off times them), skew within each domain, mean insertion against 2.7 and 3.2 ns within 5% (slow corner); `make own-checks` runs these rules inside `crossing-report` (r11 ran both) |
| Crossing report | `crossing-report` | the same at both corners as a report: every crossing register pair with its launch and capture arrivals, a summary by crossing class, the worst pairs, each domain's skew and insertion, and the pairs left out with the reason |
| Clock alignment, RTL | `clock-alignment` | every `clk_h` and `clk_q` rising edge on a `clk_f` rising edge after reset, after each `phase_sync` pulse and after a reset of `rst_n` alone, for the replica and the root dividers |
| Clock alignment, routed | `clock-alignment-routed` | the same at every register clock pin of the routed netlist, annotated whole with the SDF of each corner (the SDF's timing checks and each bus's per-bit delays are left out), within 1.1 ns of a `clk_f` register edge and 0.6 ns on each crossing pair |
| Four-state simulation | `xcheck` | no control output unknown while reset is held or after it |
| Floorplan | `floorplan-check` | utilization of the scan netlist and SRAMs at 56 +/- 2%, the 3:2 outline, macros, keep-outs, pins, layers, supplies, chain lengths |
| Scan shift | `scan-shift` | a pattern through every chain of the routed netlist to `scan_out` |
| Bench at other depths | `skew-depth` | the top-level bench at `SKEW_DEPTH` 8 and 12 |
| Crossing injection | `crossing-injection` | `registers`, `core_reset` and `apb_reset` with each synchronizer's first stage taking a changed bit one edge late at random, bit by bit, seeds 1 to 4 (in `make test`); `crossing-injection-negative` runs `core_reset` on RTL whose commit request `presetn` resets, which must fail |
| Mutant proofs | `mutant-proofs` | `reload_done` never reset changes no output for any order of the clocks and resets, and of the clock gates' latches (pdr and k-induction), and the same check with a reset of its own on the `pclk` side of the handshake fails. Release 2.0's proof for `header_last` is retired with the hold path it was about |
| Estimator equivalence | `estimator-equivalence` | the estimator of r11 and the current one give the same outputs and register contents in every cycle from reset (in `make test`); the same check against a wrong partner bit fails |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `judith_bsf` |
| `tb/` | self-checking top-level testbench |
| `model/` | word sizing by format fitting, bit-exact reference model, case generator |
| `tests/` | generated cases, four-state, clock alignment, scan shift and other-depth benches with their shared port wiring and clocks, the crossing injection, the mutant proofs, negative runs of the own checks |
| `flow/` | ORFS configuration, constraints by mode, floorplan, pins, grid, scan, tie-sharing, hold-repair and clock-tree hooks, ECO |
| `scripts/` | floorplan check, scan shift simulation, clock skew and crossing report, SDF and view writers, IR drop feed points, cells by unit, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, clocking, floorplan, integration notes, design review |
| `runs/` | table of flow runs and a record of each run that decided something |
