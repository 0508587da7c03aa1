# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (176 MHz)
with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Placed cells by unit](runs/images/r17_floorplan.png)

The picture is the final database of the record run r17 (commit 23c9ce8), drawn by
`scripts/floorplan_image.py` (`make floorplan-image`): standard cells coloured by unit, without the power
grid, beside the eight SRAMs in two columns of pairs facing their channels. The input column is on the west,
the skew FIFOs, packer and APB registers on the east, and the estimator and clock root in the south band.
The routed layout of the same database is `runs/images/r17_routed.png`.

## Targets and results

Figures come from the record run r17 (`runs/r17_record.rst`): commit 23c9ce8 from a clean checkout into an
empty build folder, `make signoff` as one command at 8 threads, which exited with status 0. Its RTL and
constraints are those of r15 and r16, and its flow theirs but for the ECO's hold sessions, each of which now
reads the extraction of the database it loads.

| Target | Specification | Measured in r17 | Where |
|---|---|---|---|
| Throughput | 256 rows in 257 `clk_h` cycles | 257 cycles a frame | bench `+test=workload` |
| Stage sample to lane result | at most 5 `clk_q` cycles | 5, by construction | bench `+test=step` |
| Setup, both modes | 0 ns at every corner | +0.227 ns worst (functional, slow) | sign-off `slack` |
| Hold, both modes | 0 ns at every corner | +0.090 ns worst (fast) | sign-off `slack` |
| Insertion delay, slow | 2.7 ns `clk_f`, 3.2 ns divided, within 5% | 2.716 `clk_f`, 3.270 `clk_h`, 3.209 `clk_q` ns | own check `crossing-report` |
| Skew within a domain | 0.6 ns at both corners | 0.317 / 0.543 / 0.224 ns slow, 0.197 / 0.230 / 0.116 ns fast (`clk_f` / `clk_h` / `clk_q`) | own check `crossing-report` |
| Skew at crossing registers | 0.6 ns at both corners | 1,879 pairs; worst -0.423 ns slow, -0.205 ns fast (`clk_h` to `clk_q`) | own check `crossing-report` |
| Divided edges on `clk_f` edges | every edge after reset, `phase_sync` and `rst_n` alone | passed on the RTL and on the whole routed netlist with SDF at both corners | own checks `clock-alignment`, `clock-alignment-routed` |
| Utilization | 56% in a 3:2 core | 56.5% placed (scan netlist) | own check `floorplan-check` |
| Cells | about 31,000 placed | 49,879 synthesized, 56,643 standard cells final (811,157 um2), 382 of them hold buffers | sign-off `size`; *Judith-BSF floorplan*, Cells by unit (r17) |
| Static IR drop | 3% per rail | 0.10% `VDD`, 0.16% `VSS` | sign-off `ir` |
| Power | | 72.2 mW on the workload, typical corner | sign-off `power` |
| DRC (with the extra rules), LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS in both modes at all corners | `SIGNOFF PASS judith_bsf: 29 passed`, `record` included, with `signoff/pending` empty; every own check passed | `make signoff`: sign-off, full run; own checks |

## Releases

**Release 1.4** is commit 23c9ce8, run r17 (`runs/r17_record.rst`), with the record renewed from r17's
database: the RTL, model, bench, flow, constraints and checks of that commit, and the hand-off views that
`make views` built from r17's final database (GDS, LEF, Liberty at three corners for each mode, netlists, SPEF
at three corners, SDC for each mode, each read back; *Judith-BSF integration notes* says how to use them and
gives r17's figures). `make signoff` from a clean checkout printed `SIGNOFF PASS judith_bsf: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults`, `record` included, and every own check passed. The
release step `signoff run --release` on the same database printed the same line. **Release 1.4 is signed
off**, and meets every target of the table above but the planned cell count. The release step leaves out the
kit's extra DRC rules at this size; the full run in `make signoff` passed DRC with them.

Release 1.3 was commit 5f5c85d, run r16 (`runs/r16_record.rst`): the design and databases of r15, signed off
by `make signoff` as one command and by its release step, before the ECO change of release 1.4.

Release 1.2 was commit d6ef371 with the record of commit aea3b52 (run r15, `runs/r15_record.rst`): the same
design and databases, signed off by the release step after the record was renewed, since its own
`make signoff` failed `record` alone.

Release 1.1 was commit 15ce892 (run r13, `runs/r13_eco_hold.rst`): its release step printed SIGNOFF PASS,
but skew within `clk_h` at the slow corner was 0.775 ns against the specification's 0.6. Release 1.0 was
commit 342b0a0 (run r11), whose release step failed `rtl`.

## Status

**Area recovery (release 2.0)** is open; release 1.4 (run r17) stays the signed-off design. Only the
synthesis diagnosis has landed (`runs/r18_synthesis_diagnosis.rst`, `make synth-diagnosis`): the flow's ABC
scripts ignore the delay target, so per-unit targets alone change nothing; Yosys's generic ABC pass removes
16% of the synthesized cells in about an hour of synthesis, and merges 64 register-file registers not yet
proved safe. No new setting, `SKEW_DEPTH`, outline or floorplan has been chosen or placed yet, and the
synthesized count (at best 40,072 in r18) is still above the 31,000 planned.

**RTL freeze** is at commit 6b66124. Every later RTL change has its reason in `runs/`: a4d8ab5 registers the
stripe buffer's read enables (`runs/r08_read_enables.rst`), 342b0a0 answers the review cases SR-5 (the
tracking word is the error the interpolator leaves), SR-6 (one commit request for both divided domains) and
the counter case (counts that never jump) (`runs/r09_review_changes.rst`), and d72e266 stores the estimator's
anchor without its nine zero bits and the tracking word's rail bits once, which sign-off's `rtl` check
called for (`runs/r12_record.rst`); `make estimator-equivalence` proves that this last change alters no
output.

**Outline**, fixed at freeze: core 2,272.32 x 1,515.78 um in a die of 2,292.48 x 1,538.46 um, a 3:2
rectangle (derivation in *Judith-BSF floorplan*, Outline).

**Sign-off.** r16 and r17 each ran `make signoff` as one command from a clean checkout into an empty build
folder, at 8 threads: r16 of commit 5f5c85d, r17 of commit 23c9ce8, the ECO change after it. In each,
sign-off printed `SIGNOFF PASS judith_bsf: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults`, in both modes at every corner, with `rtl` and `record` passing and `signoff/pending` empty, and
every own check passed. Before them, r12, r13 and r15 each passed every check of `signoff` but `record`,
which compares the main figures with the last run's and failed each time on a figure the run's own change had
moved; the record was renewed from each database after its run. r15 (the clock trunk change,
`runs/r14_clock_trunk_trial.rst`) was the first in which every own check passed: skew within `clk_h` at the
slow corner is 0.543 ns (r13 0.775). The flow repeats exactly at 8 threads: r12 and r13 routed
byte-identical databases, r16 repeats r15's from synthesis to the ECO's final database, and r17 r16's up to
the ECO. Commits after 23c9ce8 change tests, scripts outside the flow and documents only.

## What is open

- A change that moves a main figure beyond the record's tolerance (r15 failed it with 6,946 excepted
  endpoints against 6,942) fails sign-off's `record` in its first run, until the record is renewed from
  that run's database; a `make signoff` that passes as one command then needs a second run of the renewed
  commit, as r16 was of r15's. r17's ECO change moved no figure that far. The record holds r17's figures.
- The ECO repairs hold one corner a session (commit 2b8411d): 75 hold buffers in r17, 76 in r15 and r16, 96 in r13, where
  r12's ECO added 494 and r11's 699 (of which 22 were needed). The functional round's edits can leave a
  setup miss (-0.451 ns in r13, -0.316 ns in r15 to r17) that the slow corner's session mends with no margin
  before the last round adds it. Up to r16 the later hold sessions of a round read an extraction that the
  earlier sessions' changes no longer matched (608 OpenSTA warnings); since 23c9ce8 (r17) each reads its own
  database's extraction, and none warns.
- The detailed routing of r15 to r17 left one antenna violation (`u_buffer/net16986`, ratio 466 against 200 on a Metal2
  run of 497 um). The flow's repair after detailed routing can only add diodes, and the router joined each of
  them to that run through Metal3 only; the ECO mended it by splitting the net for fanout. A route-stage hook
  that reroutes such a net below Metal5 is proposed, not tried (`runs/r15_antenna.rst`).
- The tree stage's last latency reading lies 0.05 to 0.09 ns below a new session's on the same database,
  and its hold repair moves `clk_q`'s source latency 0.14 ns earlier (`runs/r14_clock_trunk_trial.rst`).
- 56,643 cells (r17) against a plan of about 31,000. Synthesis without ABC gives 49,879, the estimator a third of
  them; synthesis settings that would shrink it would also shrink the fixed outline and were not tried.
- The crossing injection delays only the first stage of each synchronizer, by at most one edge. Captures
  that a synchronized bit qualifies (the configuration snapshot, the counter bases) are taken without
  delay and rest on the crossings' maximum delay. The `presetn` stripe of SR-6 passes on the RTL before
  the change even with injection, since that RTL already kept the commit request on the core reset
  (`runs/crossing_injection.rst`).
- The mutant run counts two mutants as survivors, `header_last` inverted and the control mutant
  `u_config.reload_done` never reset, since its own proof does not finish on the whole block.
  `make mutant-proofs` proves on the parts involved that neither changes an output. The second proof
  models the synchronizers' kit cells as ideal flops, with a crossing's change taken at a `pclk` edge or
  the next.
- The bench at `SKEW_DEPTH` 8 and 12 runs on a copy of the package with the depth changed and on small
  models of three kit cells, since Verilator does not simulate the kit's flop models correctly.
- The Liberty views carry no on-chip variation, the LEF no antenna areas, and there are no views of the
  capture mode; the divided-clock port arcs against `clk_f` are measured, not written by the model writer
  (*Judith-BSF integration notes*).
- The IR drop figure assumes a chip TopMetal2 grid at the block's own strap pitch over the block.
- The routed clock alignment leaves out the SDF timing checks, per-bit SRAM bus delays and the wires into
  output ports; 120 cells of the database that its netlist does not hold (r17) were not looked into.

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
then runs `make ci-flow`, synthesis through placement with the floorplan and scan checks, and
`signoff --early` on the placed database.

| Target | What it does |
|---|---|
| `make signoff` | synthesis to GDS, sign-off's timing of the routed database, the ECO, the full `signoff run` and the project's own checks, from an empty build folder in one command |
| `make views` | hand-off views of the ECO database, each read back: GDS, LEF, netlists, SPEF for each corner, Liberty for each corner and SDC for each mode |
| `make own-checks` | the project's own checks on the signed-off database (below) |
| `make own-checks-negative` | each own check on a bad input made at run time; fails unless every check fails |
| `make floorplan-image` | the picture of placed cells by unit beside the SRAMs |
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
