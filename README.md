# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (176 MHz)
with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Placed layout](doc/images/judith_bsf_placed.png)

The picture is the placed database of the CI flow at commit 510d940: the eight SRAMs in two columns of
pairs facing their channels, the input column on the west, the skew, packer and APB column on the east, and
the estimator and clock root in the south band.

## Targets and results

The design is **not signed off**. The committed flow has been run through placement with scan (run r05). A
routed trial of an earlier netlist without scan (run r06) went through the planned clock trees, routing, GDS,
a first ECO and a full `signoff` run: routing, antenna, DRC, LVS and equivalence passed there, while setup
missed by 0.668 ns on one half-cycle path and electrical, clock and crossing items stayed open. Every known
miss stands in `signoff/pending`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 256 rows in 257 `clk_h` cycles | 257 cycles a frame | bench `+test=workload` |
| Stage sample to lane result | at most 5 `clk_q` cycles | 5, by construction; 26 `clk_f` cycles to the link | bench `+test=step` |
| `clk_f` setup, slow corner | 5.682 ns period | +0.217 ns worst slack, placed, ideal clocks | run r05 |
| `clk_h` setup, slow corner | 11.364 ns period | +0.551 ns worst slack, placed, ideal clocks | run r05 |
| `clk_q` setup, slow corner | 22.728 ns period | +1.435 ns worst slack, placed, ideal clocks | run r05 |
| Hold, fast corner | 0 ns after 50 ps uncertainty | +0.099 ns worst, placed, ideal clocks | run r05 |
| Skew within and between domains | 0.6 ns | domains within 0.49 ns, worst crossing pair -0.52 ns (slow) | run r06 after ECO, earlier netlist |
| Insertion delay | 2.7 ns `clk_f`, 3.2 ns divided, within 5% | 2.61 `clk_f`, 3.16 `clk_h`, 3.31 `clk_q` ns (slow) | run r06 after ECO, earlier netlist |
| Utilization | 56% in a 3:2 core | 56.0%, core 2,272.32 x 1,515.78 um | run r05 |
| Cells | about 31,000 placed | 54,725 placed standard cells | run r05 |
| Static IR drop | 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS in both modes at both corners | lock, design, bench (12 of 12 runs), mutants (27 of 30, 20 of 20 control) and the early checks pass | CI |

The cell count is far above the plan's estimate. The estimator's loop and error arithmetic alone is about
19,000 cells, and there is one tie cell for every tied pin. `SKEW_DEPTH` is set to 6, the end of its legal
range nearest the planned count. The specification's locked planned size for the sign-off size check is
62,000 cells.

## What is open

- Three of the thirty drawn mutants survive. Each is argued in the bench's notes to change no port, but the
  tool's equivalence proof did not finish on any of them.
- The committed flow with scan has not yet been taken past placement, so no routed database, sign-off run,
  skew report, IR drop figure or hand-off view exists for it. `make signoff` runs that whole chain.
- Setup at the slow corner on the half-cycle read-address path (-0.668 ns in r06). Its logic is the
  address add behind the crossing capture, and moving that add ahead of the capture register is the next
  RTL change.
- Extraction gave 0.17 ns less `clk_h` insertion than the flow's estimate (r06), which the ECO trimmed, and
  the crossings of the configuration and status have no `[[crossing]]` entries yet.
- Synthesis runs without ABC, because ABC took over eight minutes on the estimator's products. A plain Yosys
  mapping with ABC gives about 29,500 cells and 0.50 mm2 where the flow's netlist has 52,000 cells and
  0.72 mm2, so the flow's synthesis script is the largest lever on the cell count and the outline.
- RTL freeze has not been declared. The outline above follows the present netlist and is fixed at freeze.

## Using it

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

The test command, which CI runs, is

    make test

It checks that the model's test cases regenerate unchanged, runs the four-state simulation and the clock
alignment simulation in Icarus, and runs `signoff` on the lock, the design description, the bench and the mutants. CI then
runs `make ci-flow`, synthesis through placement with the floorplan and scan checks, and `signoff --early` on
the placed database.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `judith_bsf` |
| `tb/` | self-checking top-level testbench |
| `model/` | word sizing by format fitting, bit-exact reference model, case generator |
| `tests/` | generated cases, four-state, clock alignment and scan shift benches |
| `flow/` | ORFS configuration, constraints by mode, floorplan, pins, grid, scan and clock-tree hooks |
| `scripts/` | floorplan and scan check, scan shift simulation, layout picture, clock skew report |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, clocking, floorplan, integration notes, design review |
| `runs/` | table of flow runs and a record of each run that decided something |
