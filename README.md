# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (176 MHz)
with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Placed cells by unit](runs/images/r11_floorplan.png)

The picture is the signed-off database of the release run r11 (commit 342b0a0), drawn by
`scripts/floorplan_image.py` (`make floorplan-image`): standard cells coloured by unit, without the power
grid, beside the eight SRAMs in two columns of pairs facing their channels. The input column is on the west,
the skew FIFOs, packer and APB registers on the east, and the estimator and clock root in the south band.
The routed layout of the same database is `runs/images/r11_routed.png`.

## Targets and results

Figures come from the release run r11 (`runs/r11_release.rst`): commit 342b0a0 from a clean checkout into an
empty build folder, `make signoff` as one command at 8 threads, then `make views` and `signoff run --release`.

| Target | Specification | Measured in r11 | Where |
|---|---|---|---|
| Throughput | 256 rows in 257 `clk_h` cycles | 257 cycles a frame | bench `+test=workload` |
| Stage sample to lane result | at most 5 `clk_q` cycles | 5, by construction | bench `+test=step` |
| Setup, both modes | 0 ns at every corner | +0.160 ns worst (functional, slow) | sign-off `slack` |
| Hold, both modes | 0 ns at every corner | +0.055 ns worst (fast) | sign-off `slack` |
| Insertion delay, slow | 2.7 ns `clk_f`, 3.2 ns divided, within 5% | 2.714 `clk_f`, 3.199 `clk_h`, 3.242 `clk_q` ns | own checks `skew-slow`, `crossing-report` |
| Skew within a domain | 0.6 ns at both corners | 0.350 / 0.419 / 0.298 ns slow, 0.168 / 0.246 / 0.160 ns fast (`clk_f` / `clk_h` / `clk_q`) | own checks `skew-slow`, `skew-fast` |
| Skew at crossing registers | 0.6 ns at both corners | 1,880 pairs; worst -0.523 ns slow, -0.253 ns fast (`clk_h` staging to the packer capture) | own check `crossing-report` |
| Divided edges on `clk_f` edges | every edge after reset, `phase_sync` and `rst_n` alone | every edge of 254 `clk_f` cycles through reset, a reset of `rst_n` alone and two `phase_sync` pulses, within 0.456 ns (slow) and 0.251 ns (fast) of a `clk_f` register edge, on the whole routed netlist with SDF | own checks `clock-alignment`, `clock-alignment-routed` |
| Utilization | 56% in a 3:2 core | 56.4% placed (scan netlist) | own check `floorplan-check` |
| Cells | about 31,000 placed | 49,979 synthesized, 57,428 standard cells final (823,360 um2) | sign-off `size`; *Judith-BSF floorplan*, Cells by unit |
| Static IR drop | 3% per rail | 0.119% `VDD`, 0.168% `VSS` | sign-off `ir` |
| Power | | 72.7 mW on the workload, typical corner | sign-off `power` |
| DRC (with the extra rules), LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS in both modes at all corners | SIGNOFF FAIL: 27 passed, `rtl` and `record` failed (below) | sign-off, full run |

## Release 1.0

Release 1.0 is commit 342b0a0: the RTL, model, bench, flow, constraints and checks of run r11, and the
hand-off views that `make views` builds from its signed-off database (GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners, SDC for each mode; *Judith-BSF integration notes* says how to use them).
Its `make signoff` did not print SIGNOFF PASS, since `rtl` and `record` failed (below). The release step,
after a run that renewed `runs/signoff.csv`, printed `SIGNOFF FAIL judith_bsf (not signed off): 28 passed;
failed: rtl`, so **release 1.0 is not signed off**; the record is in `runs/r11_release.rst`.

## Status

**RTL freeze** is at commit 6b66124. Every later RTL change has its reason in `runs/`: a4d8ab5 registers the
stripe buffer's read enables (`runs/r08_read_enables.rst`), and 342b0a0 answers the review cases SR-5 (the
tracking word is the error the interpolator leaves), SR-6 (one commit request for both divided domains) and
the counter case (counts that never jump) (`runs/r09_review_changes.rst`).

**Outline**, fixed at freeze: core 2,272.32 x 1,515.78 um in a die of 2,292.48 x 1,538.46 um, a 3:2
rectangle (derivation in *Judith-BSF floorplan*, Outline).

**Sign-off.** The design is **not signed off**. In r11 every check of `signoff` passed in both modes at every
corner but two. `rtl` fails on two synthesis merges that hold only in states reachable from reset, which
`make merge-proofs` proves; it stands in `signoff/pending` as a `tool:` row, with that proof as the smallest
own check standing in. `record` failed in `make signoff` because `runs/signoff.csv` still held r08's figures;
a run of its own renewed them, and the release step's `record` passed. Every own check passed: skew at both
corners, the crossing report, the floorplan, scan shift, the four-state and both clock alignment
simulations.

## What is open

`signoff/pending` holds the two items of sign-off's `rtl` check, as `tool:` rows:

- Outputs `dfl_track[11]` to `[13]` and the next states of `u_estimator.nominal[0..6,8]` "differ from the
  RTL". Synthesis merged `u_estimator.dfl_track[14:11]` into one flop and `u_estimator.anchor[8:0]` into
  another. Both merges hold in every state reachable from reset, which `make merge-proofs` proves by
  k-induction; the check starts the RTL's bits apart. Gate-level simulation passes its 24 runs. An RTL that
  stores the tracking word's top bits once and does not store `anchor[8:0]` would remove the items; that
  needs a new run.

Also open:

- The ECO still adds hold buffers that sign-off does not need: 378 in its functional round and 321 in its
  last round of r11, on a database whose sign-off timing met hold at every corner. Its rounds keep both
  corners loaded for setup, and only misses with 0.15 ns or more at the fast corner alone are left out;
  the functional round also times shift paths with `scan_en` free. The flow's own hold repair is one corner
  a session and added none of these.
- `make signoff` failed sign-off's `record` check because `runs/signoff.csv` held r08's figures. The
  release step cannot record (`SIGNOFF ERROR: CI and releases compare figures with the record`), so the
  clone's record was renewed in a run of its own before it; that file is the one difference between the
  release step's working copy and commit 342b0a0.
- 57,428 cells against a plan of about 31,000. Synthesis without ABC gives 49,979, the estimator a third of
  them; synthesis settings that would shrink it would also shrink the fixed outline and were not tried.
- The counter test reads around a stripe start at every `pclk` phase but passed on the old RTL too, since
  zero-delay simulation changes every bit on one edge; the fix removes the cause by design. The `presetn`
  test of SR-6 passed on the old RTL as well.
- One control mutant survives, `u_config.reload_done` never reset; the design review gives an argument
  that no output can show it, which no tool checks. `header_last` inverted is proved to change no output.
- The bench at `SKEW_DEPTH` 8 and 12 runs on a copy of the package with the depth changed and on small
  models of three kit cells, since Verilator does not simulate the kit's flop models correctly.
- The Liberty views carry no on-chip variation, the LEF no antenna areas, and there are no views of the
  capture mode; the divided-clock port arcs against `clk_f` are measured, not written by the model writer
  (*Judith-BSF integration notes*).
- The IR drop figure assumes a chip TopMetal2 grid at the block's own strap pitch over the block.
- The routed clock alignment leaves out the SDF timing checks, per-bit SRAM bus delays and the wires into
  output ports; 95 cells of the database that its netlist does not hold were not looked into.

## Using it

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command,
which judges every result; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout,
Magic and Netgen (which `signoff` runs), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

The test command, which CI runs, is

    make test

It checks that the model's test cases and the IR drop feed points regenerate unchanged, runs the four-state
simulation and the clock alignment simulation in Icarus, runs the top-level bench built at `SKEW_DEPTH` 8 and
12 (DR-8), proves that the `header_last` mutant changes no output and that the estimator's merged bits stay
equal, and runs `signoff` on the lock, the
design description, the bench, coverage and the mutants. CI then runs `make ci-flow`, synthesis through
placement with the floorplan and scan checks, and `signoff --early` on the placed database.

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
| Mutant proof | `mutant-proofs` | `header_last` inverted changes no output (k-induction), and the same check with the enable free fails |
| Merge proof | `merge-proofs` | `u_estimator.anchor[8:0]` stay 0 and `dfl_track[14:11]` stay equal in every state reachable from reset (k-induction), which stands in for sign-off's two `rtl` items; each widened by one changing bit fails |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `judith_bsf` |
| `tb/` | self-checking top-level testbench |
| `model/` | word sizing by format fitting, bit-exact reference model, case generator |
| `tests/` | generated cases, four-state, clock alignment, scan shift and other-depth benches with their shared port wiring and clocks, the mutant proof, negative runs of the own checks |
| `flow/` | ORFS configuration, constraints by mode, floorplan, pins, grid, scan, tie-sharing, hold-repair and clock-tree hooks, ECO |
| `scripts/` | floorplan check, scan shift simulation, clock skew and crossing report, SDF and view writers, IR drop feed points, cells by unit, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, clocking, floorplan, integration notes, design review |
| `runs/` | table of flow runs and a record of each run that decided something |
