# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (176 MHz)
with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Placed cells by unit](runs/images/r19_floorplan.png)

The picture is the final database of release 2.0 (runs r19 and r20, byte-identical), drawn by `scripts/floorplan_image.py`
(`make floorplan-image`): standard cells coloured by unit, without the power grid, beside the eight SRAMs in
two columns of pairs facing their channels. The input column is on the west, the skew FIFOs, packer and APB
registers on the east, and the estimator and clock root in the south band. The routed layout of the same
database is `runs/images/r19_routed.png`.

## Targets and results

Figures come from the release run r20 (`runs/r20_release.rst`): commit eaf1c7c from a clean checkout into an
empty build folder, with the lock beside it, `make signoff` as one command at 8 threads, which exited with
status 0. Its final database is byte-identical to that of the development run r19 (`runs/r19_release_2_0.rst`).

| Target | Specification | Measured in r20 | Where |
|---|---|---|---|
| Throughput | 256 rows in 257 `clk_h` cycles | 257 cycles a frame | bench `+test=workload` |
| Stage sample to lane result | at most 5 `clk_q` cycles | 5, by construction | bench `+test=step` |
| Setup, both modes | 0 ns at every corner | +0.144 ns worst (functional, slow) | sign-off `slack` |
| Hold, both modes | 0 ns at every corner | +0.060 ns worst (functional, fast) | sign-off `slack` |
| Insertion delay, slow | 2.7 ns `clk_f`, 3.2 ns divided, within 5% | 2.723 `clk_f`, 3.185 `clk_h`, 3.214 `clk_q` ns | own check `crossing-report` |
| Skew within a domain | 0.6 ns at both corners | 0.367 / 0.385 / 0.184 ns slow, 0.159 / 0.228 / 0.110 ns fast (`clk_f` / `clk_h` / `clk_q`) | own check `crossing-report` |
| Skew at crossing registers | 0.6 ns at both corners | 1,879 pairs; worst -0.444 ns slow, -0.201 ns fast (`clk_h` to the packer capture) | own check `crossing-report` |
| Divided edges on `clk_f` edges | every edge after reset, `phase_sync` and `rst_n` alone | passed on the RTL and on the whole routed netlist with SDF at both corners | own checks `clock-alignment`, `clock-alignment-routed` |
| Utilization | 56% in a 3:2 core | 55.9% placed (scan netlist) in a core of 2,239.68 x 1,493.10 um | own check `floorplan-check` |
| Cells | about 31,000 placed | 40,130 synthesized, 47,546 standard cells final (743,866 um2), 644 of them hold buffers: 16,546 (53%) above the plan, see below | sign-off `size`; *Judith-BSF floorplan*, Cells by unit |
| Die area | at most 3,526,889 um2 (release 1.4's die) | 3,425,420 um2 (2,259.84 x 1,515.78 um) | sign-off `goals` |
| Static IR drop | 3% per rail | 0.128% `VDD`, 0.110% `VSS` | sign-off `ir` |
| Power | | 72.40 mW on the workload, typical corner | sign-off `power` |
| DRC (with the extra rules), LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS in both modes at all corners | `SIGNOFF PASS judith_bsf: 30 passed`, `lock` and `record` included; every own check passed; release step passed | `make signoff`: sign-off, full run; own checks |

The cell count stays 53% above the plan's 31,000. The estimator's loop, error and tracking arithmetic is the
largest unit (11,679 cells), and the flow adds 9,700: the clock tree with its leaf pads, placement repair
buffers, tie cells shared on the reset pins of flops without a reset and the SRAMs' unused pins, and hold
buffers. `SKEW_DEPTH` is 6, the end of its legal range nearest the plan; the specification states the
measured count as the planned size.

## Releases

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
`signoff run --release` printed the same line. **Release 2.0 is signed off** and replaces release 1.4. It
meets every target of the table above but the planned cell count; the release step leaves out the kit's
extra DRC rules at this size, and the full run passed DRC with them. Commits after eaf1c7c change documents
and one script outside the flow (`scripts/power_sources.py`, whose output is unchanged) only.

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

- The tree stage's placement estimate read `clk_h` 0.17 ns and `clk_q` 0.07 ns earlier than sign-off's
  extraction of the routed database (r19); the ECO now trims such a branch back by swapping the pad cells
  ahead of its root, which is a correction after routing, not a better estimate.
- Release 2.0 has 644 hold buffers against release 1.4's 382; its tree stage's hold sessions inserted 537
  (386 in the shift mode at the slow corner), and why was not analyzed.
- The route-stage antenna hook proposed in r15 was not written: r19's detailed routing left no antenna
  violation, so there was no case to act on.
- The ECO repairs hold one corner a session. Its functional round's edits can leave a setup miss that the
  slow corner's session mends with no margin (-0.316 ns in r15 to r17; none in r19).
- The crossing injection delays only the first stage of each synchronizer, by at most one edge. Captures
  that a synchronized bit qualifies (the configuration snapshot, the counter bases) are taken without
  delay and rest on the crossings' maximum delay (`runs/crossing_injection.rst`).
- The mutant run counts two mutants as survivors, `header_last` inverted and the control mutant
  `u_config.reload_done` never reset, since its own proof does not finish on the whole block.
  `make mutant-proofs` proves on the parts involved that neither changes an output. The second proof
  models the synchronizers' kit cells as ideal flops, with a crossing's change taken at a `pclk` edge or
  the next.
- The bench at `SKEW_DEPTH` 8 and 12 runs on a copy of the package with the depth changed and on small
  models of three kit cells, since Verilator does not simulate the kit's flop models correctly.
- Sign-off's `rtl` check rests 135 of 16,769 compare points (read bits of `u_buffer`) on 20,000 random
  cycles, not a proof.
- The Liberty views carry no on-chip variation, the LEF no antenna areas, and there are no views of the
  capture mode; the divided-clock port arcs against `clk_f` are measured, not written by the model writer
  (*Judith-BSF integration notes*).
- The IR drop figure assumes a chip TopMetal2 grid at the block's own strap pitch over the block.
- The routed clock alignment leaves out the SDF timing checks, per-bit SRAM bus delays and the wires into
  output ports.
- CI time: the last CI run on record took 1,796 s against a budget of about 20 minutes, with the test command
  and the flow through placement one after the other. They now run side by side: `.ci/run` in a clean clone
  of commit 27991cc with an empty `HOME` took 410 s on the build machine, beside the release run, and
  passed. CI itself has not run it yet.

## Using it

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command,
which judges every result; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout,
Magic and Netgen (which `signoff` runs), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

The test command, which CI runs, is

    make test

It checks that the model's test cases and the IR drop feed points regenerate unchanged, runs the four-state
simulation and the clock alignment simulation in Icarus, runs the top-level bench built at `SKEW_DEPTH` 8 and
12 (DR-8) and its crossing runs with random capture delay at every synchronizer (four seeds), proves that
the `header_last` and `reload_done` mutants change no output and that the estimator equals r11's at every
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
| `make place`, `cts`, `route`, `final`, `eco` | one stage of the flow and what it needs |

`signoff` is the project's sign-off. The project's own checks cover what it does not measure:

| Check | Target | What it checks |
|---|---|---|
| Clock skew and insertion | `skew-slow`, `skew-fast` | every functional crossing register pair within 0.6 ns (paths into scan pins are shift paths and are left out), skew within each domain, mean insertion against 2.7 and 3.2 ns within 5% (slow corner); `make own-checks` runs these rules inside `crossing-report` (r11 ran both) |
| Crossing report | `crossing-report` | the same at both corners as a report: every crossing register pair with its launch and capture arrivals, a summary by crossing class, the worst pairs, each domain's skew and insertion, and the pairs left out with the reason |
| Clock alignment, RTL | `clock-alignment` | every `clk_h` and `clk_q` rising edge on a `clk_f` rising edge after reset, after each `phase_sync` pulse and after a reset of `rst_n` alone, for the replica and the root dividers |
| Clock alignment, routed | `clock-alignment-routed` | the same at every register clock pin of the routed netlist, annotated whole with the SDF of each corner (the SDF's timing checks and each bus's per-bit delays are left out), within 1.1 ns of a `clk_f` register edge and 0.6 ns on each crossing pair |
| Four-state simulation | `xcheck` | no control output unknown while reset is held or after it |
| Floorplan | `floorplan-check` | utilization of the scan netlist and SRAMs at 56 +/- 2%, the 3:2 outline, macros, keep-outs, pins, layers, supplies, chain lengths |
| Scan shift | `scan-shift` | a pattern through every chain of the routed netlist to `scan_out` |
| Bench at other depths | `skew-depth` | the top-level bench at `SKEW_DEPTH` 8 and 12 |
| Crossing injection | `crossing-injection` | `registers`, `core_reset` and `apb_reset` with each synchronizer's first stage taking a changed bit one edge late at random, bit by bit, seeds 1 to 4 (in `make test`); `crossing-injection-negative` runs `core_reset` on RTL whose commit request `presetn` resets, which must fail |
| Mutant proofs | `mutant-proofs` | `header_last` inverted changes no output (k-induction), and the same check with the enable free fails. `reload_done` never reset changes no output for any order of the clocks and resets (pdr and k-induction), and the same check with a reset of its own on the `pclk` side of the handshake fails |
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
