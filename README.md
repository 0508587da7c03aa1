# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (176 MHz)
with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Routed layout](runs/images/r08_routed.png)

The picture is the routed database of run r08 after its ECO: the eight SRAMs in two columns of pairs facing
their channels, the input column on the west, the skew, packer and APB column on the east, and the
estimator and clock root in the south band. The `clk_h` trees by region, as run r07 built them, are in
`runs/images/r07_clk_h_tree.png`.

## Status

**RTL freeze** is declared at commit 6b66124. Any later RTL change needs a reason from a report, a review or
a failing test, recorded in `runs/`. One such change followed: a4d8ab5 registers each group's read enables in
the stripe buffer, for the setup miss of run r07 (reason and report lines in `runs/r08_read_enables.rst`).
Run r08 used the RTL of a4d8ab5.

**Outline**, fixed at freeze: core 2,272.32 x 1,515.78 um in a die of 2,292.48 x 1,538.46 um, a 3:2
rectangle in which the scan netlist of the frozen RTL and the eight SRAMs fill 56.0% of the core (derivation
in *Judith-BSF floorplan*, Outline).

The design is **signed off**: the full `signoff run` of run r08's ECO database printed SIGNOFF PASS, with
every check passed in both modes at every corner, DRC with the extra rules and LVS among them, and
nothing of sign-off's in `signoff/pending`. The project's own checks on the same database pass but one: the
`clk_h` skew at the slow corner is 0.616 ns against 0.6, which stands in `signoff/pending` under `skew-slow`.

## Targets and results

Figures come from run r08 (`runs/r08_read_enables.rst`): the RTL of a4d8ab5 through the flow, ECO and
sign-off configuration of a214752, unless the row says otherwise.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 256 rows in 257 `clk_h` cycles | 257 cycles a frame | bench `+test=workload` |
| Stage sample to lane result | at most 5 `clk_q` cycles | 5, by construction; 26 `clk_f` cycles to the link | bench `+test=step` |
| Setup, functional mode | 0 ns at every corner | +0.214 ns worst, met at every corner | sign-off `slack` |
| Hold, functional mode | 0 ns at every corner | met at every corner | sign-off `slack` |
| Setup and hold, shift mode | 0 ns at every corner | met at every corner; +0.042 ns worst hold over both modes | sign-off `slack` |
| Insertion delay, slow | 2.7 ns `clk_f`, 3.2 ns divided, within 5% | 2.722 `clk_f`, 3.210 `clk_h`, 3.214 `clk_q` ns | own check `skew-slow` |
| Skew within a domain | 0.6 ns at both corners | 0.077 / **0.616** / 0.275 ns slow, 0.045 / 0.321 / 0.153 ns fast (`clk_f` / `clk_h` / `clk_q`); `clk_h` misses at slow | own checks `skew-slow`, `skew-fast` |
| Skew at crossing registers | 0.6 ns at both corners | worst -0.526 ns slow, -0.229 ns fast (`clk_h` staging to the packer capture) | own checks `skew-slow`, `skew-fast` |
| Divided edges on `clk_f` edges | every edge after reset | all edges of 254 cycles at every register clock pin, within 0.731 ns slow and 0.387 ns fast of a `clk_f` register edge | own check `clock-alignment-routed` |
| Utilization | 56% in a 3:2 core | 55.9% placed (scan netlist), 57.7% with the tree, repair and ECO cells | own check `floorplan-check` |
| Cells | about 31,000 placed; 62,000 planned for sign-off | 48,603 synthesized with the SRAMs, 56,917 standard cells final (782,017 um2) | sign-off `size` |
| Static IR drop | 3% per rail | 0.11% `VDD`, 0.14% `VSS` | sign-off `ir` |
| Power | | 67.9 mW on the workload, typical corner | sign-off `power` |
| Sign-off | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 29 checks passed | sign-off, full run |

The cell count is far above the requirements' estimate. The estimator's loop and error arithmetic alone is
about 19,000 cells, and there is one tie cell for every tied pin. `SKEW_DEPTH` is 6, the end of its legal range
nearest the planned count. The specification's planned size for the sign-off size check is 62,000 cells.

## What is open

`signoff/pending` holds the one miss of the project's own checks:

- `clk_h` skew at the slow corner is 0.616 ns against 0.6 (own check `skew-slow`). Group 1's falling-edge
  launch registers are the latest pins (3.544 ns) and group 0's SRAM clock pins the earliest (2.928 ns); the
  routed database read 0.572 ns before the ECO's rounds rerouted it.

Beyond that:

- `make signoff` has been run stage by stage in r08 (routed timing, the ECO, sign-off and the own checks,
  with the ECO's last round run by hand before it joined `make eco`), not yet as one command from a clean
  checkout.
- Two of the thirty drawn mutants survive: `u_buffer.header_last` inverted and the reset of one `pclk`
  synchronizer's first stage stuck at 1. By reasoning neither can reach a port, but that is not proven.
- The flow times both corners in one session, where a divided clock takes the slow corner's latency up to its
  divider at the fast corner too, so it adds hold buffers that sign-off does not need. The ECO's last round
  removes them only on paths that miss setup.
- The Liberty views carry no arcs for the ports timed by `clk_h` and `clk_q`, which are declared on the block's
  own clock muxes, and no on-chip variation; the integration notes say how the chip times them.
- The IR drop figure assumes a chip TopMetal2 grid at the block's own strap pitch over the block.
- The routed clock alignment simulation annotates delays on the clock network and the registers only; other
  gates and the SRAM read arcs run without delay.
- Synthesis runs without ABC, because ABC took over eight minutes on the estimator's products. A plain Yosys
  mapping with ABC gives about 29,500 cells where the flow's netlist has 49,000, so synthesis is the largest
  lever on the cell count and the outline for a later revision.
- A counter read within about two `pclk` cycles of a stripe start can mix old and cleared bits, since the
  Gray-coded counters clear in one step. The interface document tells software to read them after
  `STREAMING` has risen; the design does not prevent it.
- DR-8 at `SKEW_DEPTH` 12 cannot be run, because the bench may not override parameters.

## Using it

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command,
which judges every result; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout,
Magic and Netgen (which `signoff` runs), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

The test command, which CI runs, is

    make test

It checks that the model's test cases and the IR drop feed points regenerate unchanged, runs the four-state
simulation and the clock alignment simulation in Icarus, runs the top-level bench built at `SKEW_DEPTH` 8 and
12 (DR-8), proves that the `header_last` mutant changes no output, and runs `signoff` on the lock, the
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
| Clock skew and insertion | `skew-slow`, `skew-fast` | every functional crossing register pair within 0.6 ns (paths into scan pins are shift paths and are left out), skew within each domain, mean insertion against 2.7 and 3.2 ns within 5% (slow corner) |
| Crossing report | `crossing-report` | the same at both corners as a report: every crossing register pair with its launch and capture arrivals, a summary by crossing class, the worst pairs, each domain's skew and insertion, and the pairs left out with the reason |
| Clock alignment, RTL | `clock-alignment` | every `clk_h` and `clk_q` rising edge on a `clk_f` rising edge after reset, after each `phase_sync` pulse and after a reset of `rst_n` alone, for the replica and the root dividers |
| Clock alignment, routed | `clock-alignment-routed` | the same at every register clock pin of the routed netlist, annotated whole with the SDF of each corner (the SDF's timing checks and each bus's per-bit delays are left out), within 1.1 ns of a `clk_f` register edge and 0.6 ns on each crossing pair |
| Four-state simulation | `xcheck` | no control output unknown while reset is held or after it |
| Floorplan | `floorplan-check` | utilization of the scan netlist and SRAMs at 56 +/- 2%, the 3:2 outline, macros, keep-outs, pins, layers, supplies, chain lengths |
| Scan shift | `scan-shift` | a pattern through every chain of the routed netlist to `scan_out` |
| Bench at other depths | `skew-depth` | the top-level bench at `SKEW_DEPTH` 8 and 12 |
| Mutant proof | `mutant-proofs` | `header_last` inverted changes no output (k-induction), and the same check with the enable free fails |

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
