# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (176 MHz)
with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Placed cells by unit](runs/images/r25_floorplan.png)

The picture is the final database of release 3.1 (run r25), drawn by `scripts/floorplan_image.py`
(`make floorplan-image`): standard cells coloured by unit, without the power grid, beside the eight SRAMs in
two columns of pairs facing their channels. The input column is on the west, the skew FIFOs, packer and APB
registers on the east, and the estimator and clock root in the south band. The routed layout of the same
database is `runs/images/r25_routed.png` (`scripts/layout_image.py` with signal routing).

## Targets and results

Figures come from the release run r25 of release 3.1 (`runs/r25_release_3_1.rst`): commit e7d34fb from a
clean checkout into an empty build folder, with the lock beside it, `make signoff` as one command at 8
threads, which rebuilt release 3.0, applied functional ECO 1 and exited with status 0. Release 3.0's figures
(run r24, `runs/r24_release.rst`) are the same but where this table gives both; release 2.0's are in
`runs/r20_release.rst`.

| Target | Specification | Measured in r25 | Where |
|---|---|---|---|
| Throughput | 256 rows in 257 `clk_h` cycles | 257 cycles a frame | bench `+test=workload` |
| Stage sample to lane result | at most 5 `clk_q` cycles | 5, by construction | bench `+test=step` |
| Power | release 3.0: at most 68.0 mW on the workload, typical corner | 60.52 mW (release 2.0: 72.40) | sign-off `power` |
| Idle power | | release 3.0 (r24): 30.76 mW enabled with no stripe, 5.72 mW in reset (release 2.0: 41.03, 10.33); not run on release 3.1 | `make power-idle` |
| Setup, both modes | 0 ns at every corner | +0.338 ns worst | sign-off `slack` |
| Hold, both modes | 0 ns at every corner | +0.050 ns worst (functional, fast) | sign-off `slack` |
| Insertion delay, slow | 2.7 ns `clk_f`, 3.2 ns divided, within 5% | 2.771 `clk_f`, 3.254 `clk_h`, 3.133 `clk_q` ns | own check `crossing-report` |
| Skew within a domain | 0.6 ns at both corners | 0.439 / 0.527 / 0.338 ns slow (release 3.0: 0.438 for `clk_f`), 0.231 / 0.260 / 0.161 ns fast (`clk_f` / `clk_h` / `clk_q`) | own check `crossing-report` |
| Skew at crossing registers | 0.6 ns at both corners | 1,725 pairs; worst +0.516 ns slow, +0.236 ns fast (`clk_q` to `clk_h`) | own check `crossing-report` |
| Divided edges on `clk_f` edges | every edge after reset, `phase_sync` and `rst_n` alone | passed on the RTL and on the whole routed netlist with SDF at both corners | own checks `clock-alignment`, `clock-alignment-routed` |
| Utilization | 56% in a 3:2 core | 54.9% placed (scan netlist) in release 2.0's core of 2,239.68 x 1,493.10 um | own check `floorplan-check` |
| Cells | about 31,000 placed | 43,745 standard cells final (704,717 um2; release 3.0: 43,744 and 704,708), 1,286 of them hold buffers: 12,745 (41%) above the plan, see below; the corrected RTL synthesizes to 36,190 (release 3.0: 36,220) | sign-off `size`; *Judith-BSF floorplan*, Cells by unit |
| Die area | at most 3,526,889 um2 (release 1.4's die) | 3,425,420 um2 (2,259.84 x 1,515.78 um) | sign-off `goals` |
| Static IR drop | 3% per rail | 0.204%, at the east end of a VDD rail past its last strap, under two `clk_f` buf_16 (`runs/r25_ir_drop.txt`; release 2.0: 0.128%) | sign-off `ir` |
| Electrical limits | slew, capacitance, fanout | within every limit | sign-off `electrical` |
| DRC (with the extra rules), LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 27 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS in both modes at all corners | `SIGNOFF PASS judith_bsf_eco1: 31 passed`, `lock`, `frozen` and `record` included; every own check passed; release step passed | `make signoff`: sign-off, full run; own checks |
| ECO 1 targets | 1 cell added, at most 2 removed (fillers only), 0 moved, at most 3 nets rerouted | 1 added, 0 removed (the figure counts no fillers; 2 came out), 0 moved, 3 rerouted; ports, pins, outline, placement and clock trees frozen | sign-off `frozen`, `goals` |
| APB port in reset | no transfer completes, no commit starts | bench `presetn_traffic` passes on release 3.1 and fails on release 3.0 | sign-off `bench`; `make presetn-netlist` |

The cell count stays 41% above the plan's 31,000. The estimator's loop, error and tracking arithmetic is the
largest unit, and the flow adds the clock tree with its leaf pads and gate feeds, placement repair buffers,
tie cells and hold buffers. `SKEW_DEPTH` is 6, the end of its legal range nearest the plan; the
specification states the measured count as the planned size.

## Releases

**Release 3.1** (functional ECO 1) is release 3.0 with one function mended (*Judith-BSF design review*,
CG-5): while the APB port is in reset no transfer completes and no `COMMIT` write starts a commit
(*Judith-BSF interface*, APB port in reset), so the master no longer has to hold `psel` low in reset. The
RTL's commit start gains the `pclk` synchronizer's output of `presetn` (`runs/r25_eco1_change.rst`), and
release 3.0's routed database, which is in chip integration, is patched rather than implemented again: one
AND2 on the sites of two fillers, three nets routed again, its placement, clock trees and every other wire
kept (`eco/eco1/derivation.rst`). The bench's new `presetn_traffic` test fails on release 3.0's RTL and
routed netlist and passes on release 3.1 (`runs/r25_presetn_test.txt`). `make signoff` of commit
e7d34fb from a clean checkout into an empty build folder, with the lock beside it (run r25,
`runs/r25_release_3_1.rst`), rebuilt release 3.0's final database from d75052e and found it identical to
r24's, applied the patch and printed `SIGNOFF PASS judith_bsf_eco1: 31 passed; not applicable: rebuilt, levels, faults`, with `frozen` and `record` included, and every own
check passed. `make views` wrote and read back every view of the patched database, its LEF equal to release
3.0's (`make lef-compare`), and the release step printed the same line. **Release 3.1 is signed off** and
replaces release 3.0. `signoff/judith_bsf_eco1.toml` signs off release 3.1 (the patched database);
`signoff/judith_bsf.toml` is the configuration of a full implementation of the current RTL
(`make signoff-full`), with which release 3.0 was signed off. Commits after e7d34fb change documents, one
test cell model (`presetn_traffic` still fails on release 3.0's routed netlist and passes on 3.1's) and the
loop of the ECO's step 5, after which `make eco1` on release 3.0's database gave the same step 5 lines and a
database with the same digest as r25's.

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
`SIGNOFF PASS judith_bsf: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Release 3.0 was
signed off, replaced release 2.0, and is replaced by release 3.1. The first release run, r23 (commit
1918f74, `runs/r23_release.rst`), failed sign-off's electrical check on one SRAM output, which the ECO did
not see; d75052e mends that check. To build it: `git checkout d75052e`, then `make signoff THREADS=8` and
`make views` from an empty build folder, with the lock beside the checkout; in the current tree,
`make start` rebuilds its final database from d75052e's committed files into `build/start` and checks it
against r24's digest (the flow repeats exactly at 8 threads).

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

**Functional ECO 1 (release 3.1).** The specification's text for the APB port in reset came first, then
the one-term RTL change, the new bench test, the patch plan derived from release 3.0's database and its
targets; an independent review of the text, the RTL change and the plan found EC-1 to EC-6 (*Judith-BSF design review*, Release
3.1 review), and the text, step 5 and the test took them in before the release run. Every other port was
checked against the same rule under its own reset (`make reset-ports`, `runs/r25_reset_ports.txt`).
Release 3.0's four-state case was an Icarus fault (`runs/r25_release_3_1.rst`, The four-state case).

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
- `presetn` is asynchronous: a `COMMIT` write whose first access cycle ends less than 4.1 ns (slow corner;
  1.8 ns fast) after `presetn` falls may still start a commit, with some registers at their reset values
  (review finding EC-1, figures from step 5 of `make eco1`, run r25). The specification states the window
  and requires the system to keep `presetn` out of it; a later RTL change can close it (one `pclk` flop
  that asserts the register file's reset an edge late and blocks the commit start). A gate-level
  simulation with delays that sweeps `presetn` across that edge was not run.
- Two wires of the patch run beside clock nets at the technology's spacing, not the clock nets' double
  spacing (EC-5): giving the patch's nets that rule moved one more net in a trial, against the target of
  three rerouted nets. The coupling is in sign-off's extraction.
- The routed netlist runs of `presetn_traffic` (`make presetn-netlist`) are without delays: Icarus cannot
  compile the bench and Verilator reads no SDF.
- Release 3.0's four-state case is resolved as an Icarus fault (`$isunknown` of a concatenation reads stale
  bits; `make icarus-case`); the four-state bench checks a net of the outputs instead.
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
  record passed in 515 s; `.ci/run` in a clean clone of 69e227e with an empty `HOME` passed in 428 s on the
  build machine, with the reset rule's bench now in the test command.
- `signoff/pending` lists the three misses that are the project's own (hold buffers, clock estimate, the
  `presetn` window of EC-1), with their figures.

## Using it

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command,
which judges every result; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout,
Magic and Netgen (which `signoff` runs), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

The test command, which CI runs, is

    make test

It checks that the model's test cases and the IR drop feed points regenerate unchanged, checks every clock
gate's edges against its bank's load condition on the bench (`gate-edges`), runs the reset rule's bench on
every port but APB (`reset-ports`), runs the four-state
simulation and the clock alignment simulation in Icarus, runs the top-level bench built at `SKEW_DEPTH` 8 and
12 (DR-8) and its crossing runs with random capture delay at every synchronizer (four seeds), proves that
the `reload_done` mutant changes no output and that the estimator equals r11's at every
output, and runs `signoff` on the lock, the design description, the bench, coverage and the mutants. CI
runs `make ci-flow` beside it: synthesis through placement with the floorplan and scan checks, and
`signoff --early` on the placed database.

| Target | What it does |
|---|---|
| `make signoff` | release 3.1 from an empty build folder in one command: `make start`, `make eco1`, the full `signoff run` of `signoff/judith_bsf_eco1.toml` and the project's own checks on the patched database |
| `make start` | release 3.0's final database rebuilt from commit d75052e's committed files in `build/start`, and its digest checked against r24's (`eco/eco1/start_digest.txt`) |
| `make eco1` | functional ECO 1 on a copy of the start: the plan derived again and compared with `eco/eco1/plan.tcl`, the corrected RTL synthesized, steps 1 to 4 (`eco/eco1/apply.tcl`), sign-off's extraction, step 5 (`eco/eco1/timing.tcl`), the final report and GDS; a database after each step in `build/eco1/steps` |
| `make signoff-full` | synthesis to GDS of the current RTL, the routed database's ECO, the full `signoff run` of `signoff/judith_bsf.toml` and the own checks on it (how release 3.0 was signed off) |
| `make views` | hand-off views of the signed-off database, each read back: GDS, LEF, netlists, SPEF for each corner, Liberty for each corner and SDC for each mode |
| `make lef-compare` | the hand-off LEF against release 3.0's checksum |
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
| Four-state simulation | `xcheck` | no control output unknown while reset is held or after it; `icarus-case` shows the Icarus fault that its check avoids |
| Gate edges | `gate-edges` | every clock gate's edges against its bank's load condition on the bench; `gate-edges-negative` fails on a header gate held open |
| Reset rule on the ports | `reset-ports` | every port but APB under `rst_n`, driven through the reset and at each synchronizer's release edge, accepts nothing in reset; `reset-ports-negative` plants three faults that must each fail |
| Bench on the routed netlist | `presetn-netlist` | the bench's `presetn_traffic` on the signed-off routed netlist, without delays |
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
| `eco/eco1/` | functional ECO 1: its derivation, the plan's generator and the plan, the steps, release 3.0's digest and LEF checksum |
| `scripts/` | floorplan check, scan shift simulation, clock skew and crossing report, SDF and view writers, IR drop feed points, cells by unit, layout pictures |
| `signoff/` | sign-off configurations (release 3.1's ECO, a full implementation, and the settings they share), locked limits, pending list |
| `doc/` | specification, interface, clocking, floorplan, integration notes, design review |
| `runs/` | table of flow runs and a record of each run that decided something |
