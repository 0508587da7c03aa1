# Judith-BSF

Judith-BSF is the beamlet stream formatter of a multi-beam wafer writer's data path chip, one of sixteen on
the chip, each serving 32 beamlet columns. Bitmap rows of 32 four-bit doses arrive on the west edge and are
held in a stripe buffer of eight two-port 512x32 SRAMs. Every eight-column group reads its rows at its own
offset, a 32-lane interpolator blends adjacent rows by the stage error that a second-order tracking loop
estimates from the interferometer, per-column skew FIFOs add the fine delay, and a link packer sends 256-row
frames with a stamp, header and CRC-32 as 64-bit words on the east edge. The block runs on `clk_f` (200 MHz in
release 4.3, 176 MHz in release 3.1) with `clk_h` and `clk_q` divided on the block, and has APB3 registers. It is implemented flat in IHP SG13G2
with OpenROAD-flow-scripts.

![Placed cells by unit](runs/images/r39_floorplan.png)

The picture is the final database of release 4.3 (run r39), drawn by `scripts/floorplan_image.py`
(`make floorplan-image`): standard cells coloured by unit, without the power grid, beside the eight SRAMs in
two columns of pairs facing their channels. The input column is on the west, the skew FIFOs, packer and APB
registers on the east, and the estimator and clock root in the south band. Release 4.2's final database (run r36)
is `runs/images/r36_floorplan.png`, and its earlier ones are
`runs/images/r34_floorplan.png` (run r34) and `runs/images/r35_floorplan.png` (run r35). Release 4.1's final database
(run r32) is `runs/images/r32_floorplan.png`. Release 4.0's final database
(run r29) is `runs/images/r29_floorplan.png`, with the same placement. Release 3.1's final database
(run r25) is `runs/images/r25_floorplan.png`, and its routed layout `runs/images/r25_routed.png`
(`scripts/layout_image.py` with signal routing).

## Targets and results

The targets are those of *Judith-BSF specification*, Speed grades. The results are release 4.3's run r39
(`runs/r39_release_4_3.rst`: `make signoff THREADS=8` of commit b7e9083 from a clean checkout into an
empty build folder, with the lock beside it, and the release step on its database). Release 4.2's figures
(run r36) are beside them in that record.

| Target | Specification (200 MHz grade) | Release 4.3 (r39) | Where |
|---|---|---|---|
| Period | `clk_f` 5.000 ns | constraints at 5.000 ns; design.json's target 5.000, the bench at 4.950 | `flow/judith_bsf.sdc` |
| Setup, both modes | 0 ns at every corner | +0.186 ns (functional, slow, port `phase_sync` to `u_clock/phase_sync_sampled`) | sign-off `slack` |
| Hold, both modes | 0 ns at every corner | +0.020 ns (shift, fast; functional +0.022 ns) | sign-off `slack` |
| Hold buffers | at most 644 | 400 (tree stage 255, ECO 145), and 31 delay cells beside pins (r36: 318 and seven) | `make hold-count` |
| Insertion and skew | 2.7 / 3.2 / 3.2 ns within 5%; 0.6 ns | `clk_f` 2.790, `clk_h` 3.219, `clk_q` 3.231 ns (slow); skew 0.504 / 0.479 / 0.268 ns (slow), 0.267 / 0.309 / 0.231 ns (fast); the routed trees placed `clk_f` at 2.790 ns and the ECO trimmed no branch | own check `crossing-report` |
| Worst crossing pair | within 0.6 ns | 1,725 pairs, none over the limit at either corner | own check `crossing-report` |
| Ports, pins, order, outline | release 3.1's | 0 changes | sign-off `frozen` |
| Spare cells | every site within 250 um | 41 clusters, 492 cells, 6,769.5 um2, 249.6 um | `scripts/spare_report.tcl` |
| Power | at most 77.3 mW | 70.55 mW (workload, typical); idle 37.20 mW enabled, 6.12 mW in reset | sign-off `power`, `make power-idle` |
| IR drop | at most 3% | 0.240% (2.9 mV) | sign-off `ir` |
| Clock slew | 150 ps at typical | 137.57 ps (`u_group2/odd_word[29]`) | sign-off `clocks` |
| Throughput, latency | 257 `clk_h` cycles a frame; 5 `clk_q` cycles | 257; by construction | sign-off `bench` |
| Antennas, electrical, crossings, equivalence, structure, DRC, LVS | clean | passed | sign-off |
| Antennas on the GDS, with the SRAMs' gates and wires | clean (Metal 200, vias 20) | no marker (520 s); 2,774 diodes beside the SRAMs' pins and the gates they drive | own check `antenna-strict` |

After sign-off, on r39's database: `make views` wrote and read back every view, `make lef-compare` found the
LEF equal to release 3.1's in outline and all 357 pins, and sign-off's timing at the 176 MHz grade
(`-D clk_f_period=5.682`) passed setup (+0.868 ns) and hold (+0.020 ns), with only `sdc`'s check of the
design's 5.000 ns target failing.

## Releases

**Release 4.3** (the 200 MHz grade, antenna diodes) is commit b7e9083 (run r39), with r39's record in
commit 167e404. It is release 4.2's RTL, implemented again with an `sg13g2_antennanp` diode of its own
beside every SRAM input pin and every gate that an SRAM output drives, placed at the tree stage and kept by
every ECO session (*Judith-BSF floorplan*, Antenna diodes), and the project's own check `antenna-strict`
judges the final GDS with the SRAMs' gates and wires. `make signoff THREADS=8` of b7e9083 from a clean
checkout into an empty build folder, with the lock beside it and an empty `HOME` (run r39,
`runs/r39_release_4_3.rst`), rebuilt release 3.0's database for the frozen check (`start: PASS`), ran the
whole implementation and printed `SIGNOFF FAIL judith_bsf (not signed off): 30 passed; failed: record`:
the diodes' 14,980 um2 took the cell area 2.1% above the record (725,842 against 710,784 um2), and the
excepted endpoints came out six fewer (6,222). Every own check passed, `antenna-strict` with no marker. The
record was renewed from r39's database (167e404), and the release step on the same database, `signoff run
signoff/judith_bsf.toml --release` from 167e404, printed
**`SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults`**, with `lock`, `frozen`
and `record` included. After r39, `make views` wrote and read back every view, `make lef-compare` found the
LEF equal to release 3.1's, `make power-idle` gave 37.20 mW enabled and 6.12 mW in reset, and the same
database meets the 176 MHz grade's timing (setup +0.868 ns). **Release 4.3 is signed off** and replaces
release 4.2. To build it: `git checkout 167e404`, then `make signoff THREADS=8` and `make views` from an
empty build folder, with the lock beside the checkout. Runs r37 and r38 of earlier commits stopped in the
tree stage's and the ECO's diode checks (`runs/r39_release_4_3.rst`).

**Release 4.2** (the 200 MHz grade, functional repairs) is commit ef8ab9c (run r36). It mends three faults
of release 4.1's RTL (see Status) and is implemented again from the RTL, with an ECO that trims both
`clk_f` branches into the insertion window and puts a delay cell beside any hold endpoint still below zero
before the hold repair. `make signoff THREADS=8` of ef8ab9c from a clean checkout into an empty build
folder, with the lock beside it and an empty `HOME` (run r36, `runs/r36_release_4_2.rst`), rebuilt release
3.0's database for the frozen check (`start: PASS`), ran the whole implementation and printed
**`SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults`**, with `lock`, `frozen`
and `record` included, and every own check passed (`crossing-report` with `clk_f` at 2.796 ns, and
`presetn-window` at 4.212 and 1.738 ns). After r36, `make views` wrote and read back every view, `make
lef-compare` found the LEF equal to release 3.1's, the release step (`signoff run signoff/judith_bsf.toml
--release`) printed the same SIGNOFF PASS line, `make power-idle` gave 37.19 mW enabled and 6.12 mW in
reset, and the same database meets the 176 MHz grade's timing (setup +0.875 ns). **Release 4.2 was signed
off**, replaced release 4.1 and is replaced by release 4.3: a stricter antenna check of its GDS, made outside
the project's flow with the SRAMs' gates and wires and a driver counted only from the metal that joins it,
found one SRAM input net over the limit (`u_group3/u_sram_odd/u_macro/B_ADDR[5]`, 240 on Metal4 against
200), which neither sign-off's antenna check nor the kit's own deck sees. The project's `antenna-strict`
was not run on release 4.2's GDS. To build it: `git checkout ef8ab9c`, then `make signoff
THREADS=8` and `make views` from an empty build folder, with the lock beside the checkout. Its earlier
runs are r34 (`runs/r34_release_4_2.rst`, `clk_f` on its window's edge) and r35
(`runs/r35_release_4_2.rst`, stopped in the ECO's last round and finished by hand).

**Release 4.1** (the 200 MHz grade, hold cells) is commit da4e519 (run r32): release 4.0's RTL, placement and
routed trees, with an ECO that repairs hold to 0.02 ns in every round and ends with a shift session at the
fast corner, trims a clock root only where its domain lies outside its insertion window, and buffers a
register clock pin only above 0.175 ns of slew at the slow corner (`runs/r31_hold_cells.rst`). It has 394
hold cells, against release 4.0's 809 and the grade's target of 644. `make signoff THREADS=8` of da4e519
from a clean checkout into an empty build folder, with the lock beside it and an empty `HOME` (run r32,
`runs/r32_release_4_1.rst`), rebuilt release 3.0's database for the frozen check (`start: PASS`), ran the
whole implementation and printed **`SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults`**, with `lock`, `frozen` (ports, pins, pin order and outline
unchanged) and `record` included, and every own check passed, `presetn-window` among them (4.706 and
1.890 ns against the interface's 4.8 and 1.9 ns). After r32, `make views` wrote and read back every view,
`make lef-compare` found the LEF equal to release 3.1's in outline and all 357 pins, the release step
(`signoff run signoff/judith_bsf.toml --release`) printed `SIGNOFF PASS judith_bsf: 31 passed; not
applicable: rebuilt, levels, faults`, and `make power-idle` gave 36.30 mW enabled and 6.17 mW in reset. The
same database timed at the 176 MHz grade passes setup (+0.801 ns) and hold; only `sdc`'s check of the
design's 5.000 ns target fails, so release 4.1 also meets the 176 MHz grade's timing. **Release 4.1 was signed off**, replaced release
4.0 and is replaced by release 4.2; its RTL breaks three rules of the interface and specification, which release 4.2 mends; it meets every target of the 200 MHz grade in the table above. To build it: `git checkout da4e519`,
then `make signoff THREADS=8` and `make views` from an empty build folder, with the lock beside the
checkout.

**Release 4.0** (the 200 MHz grade) is commit 4150c0d (run r30; first run r29 of 71c93b5): release 3.1's function, ports, pins and outline,
implemented again from the RTL at `clk_f` 5.000 ns with three RTL changes, spare cells and the clock changes
described under Status. `make signoff THREADS=8` of 71c93b5 from a clean checkout into an empty build
folder, with the lock beside it and an empty `HOME` (run r29, `runs/r29_release_4_0.rst`), rebuilt release
3.0's database for the frozen check (`start: PASS`), ran the whole implementation and printed
**`SIGNOFF PASS judith_bsf: 31 passed; not applicable: rebuilt, levels, faults`**, with `lock`, `frozen`
(ports, pins, pin order and outline unchanged) and `record` included. Every own check passed but one:
`presetn-window` failed against release 3.1's figures in *Judith-BSF interface* (APB port in reset), since
the new implementation's window is 4.767 ns at the slow corner (stated 4.1), 1.898 ns at the fast corner
(1.8) and `apb_pready` clears in 2.594 ns (2.3). The interface now states release 4.0's figures (4.8 and
1.9 ns, 2.6 ns), which the check reads from 4150c0d on. r30, the same clean `make signoff` of 4150c0d, printed the same
SIGNOFF PASS line with every own check passing, and its final database is byte-identical to r29's. After r29, `make views` wrote and read back every view,
`make lef-compare` found the LEF equal to release 3.1's in outline and all 357 pins, and the release step
(`signoff run signoff/judith_bsf.toml --release`) printed `SIGNOFF PASS judith_bsf: 31 passed; not
applicable: rebuilt, levels, faults`; `make power-idle` gave 36.71 mW enabled and 6.18 mW in reset.
The same database timed at the 176 MHz grade (`-D clk_f_period=5.682`) passes setup (+0.852 ns), hold,
clocks and electrical; only `sdc`'s check of the design's 5.000 ns target fails, so release 4.0 also meets
the 176 MHz grade's timing. Release 4.0 was signed off by sign-off and replaced release 3.1 as the
current design, but missed the grade's hold buffer target (809 against 644); release 4.1 replaces it. The
build machine was replaced after it, and r31, the same clean run of 7ce14a2 (release 4.0's flow) on the new
machine, gave a final database byte-identical to r29's (`runs/r31_hold_cells.rst`). To build it:
`git checkout 4150c0d`, then `make signoff THREADS=8` and `make views` from an empty build folder, with the
lock beside the checkout. The attempts before it are recorded: r28 (stopped in its ECO,
`runs/r28_release_attempt.rst`) and trials t1 to t5 (`runs/r27_grade_trials.rst`).

**Release 3.1** (functional ECO 1) is the 176 MHz release, replaced by release 4.0 and then 4.1: release 3.0 with one function mended
(*Judith-BSF design review*, CG-5): while the APB port is in reset no transfer completes and no `COMMIT`
write starts a commit (*Judith-BSF interface*, APB port in reset). Release 3.0's routed database was patched
rather than implemented again: one AND2 on the sites of two fillers, three nets routed again
(`eco/eco1/derivation.rst`). `make signoff` of commit e7d34fb from a clean checkout into an empty build
folder, with the lock beside it (run r25, `runs/r25_release_3_1.rst`), printed `SIGNOFF PASS
judith_bsf_eco1: 31 passed; not applicable: rebuilt, levels, faults`, with `frozen` and `record` included,
and every own check and the release step passed. **Release 3.1 stays signed off for the 176 MHz grade.**
It is built from its commit: `git checkout e7d34fb`, then `make signoff THREADS=8` and `make views` from an
empty build folder with the lock beside the checkout. Its configuration, `signoff/judith_bsf_eco1.toml`,
and the `eco1` targets are not in the current tree: they re-synthesize the current RTL, which is release
4.0's, so they no longer sign off release 3.1; the patch's scripts stay in `eco/eco1/` as its record.

`signoff lock` against the current lock (the bench locked for release 4.2) gives, for each older release
checked out in a folder beside the lock (run beside r36; release 4.2's beside r39):

| Release | Commit | `signoff lock` |
|---|---|---|
| 4.2 | ef8ab9c | LOCK PASS |
| 4.1 | da4e519 | LOCK FAIL: `tb/judith_bsf_tb.sv` differs (release 4.2's bench includes `tb/tb_added_tests.svh`, with `frames_restart` and `back_margin_raise`) |
| 4.0 | 4150c0d | LOCK FAIL: the same file |
| 3.1 | e7d34fb | LOCK FAIL: the same file |
| 3.0 | d75052e | LOCK FAIL: `tb/judith_bsf_tb.sv`, `tb/tb_apb_master.sv`, `tb/tb_presetn_tests.svh` differ (also release 3.1's `presetn_traffic` test) |
| 2.0 | eaf1c7c | LOCK FAIL: the same three files |

Each older release passed `lock` against the lock of its own time, in its own release run.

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

**Antenna diodes (release 4.3).** The antenna rule counts a driver or a diode only from the metal layer that
first joins it to the gate, and the gates and wires inside the SRAMs count too: an SRAM input's own wire
takes up to 41% of the limit. Sign-off's antenna check does not see the SRAMs' insides, and the kit's deck
counts a driver on every layer once any layer joins it, so release 4.2's one net over the limit passed both.
Every SRAM input pin and every gate that an SRAM output drives now has a diode of its own within 40 um
(2,774 in r39, the farthest 33.05 um from its pin at the tree stage), and `make antenna-strict` runs a copy
of the kit's deck, made at run time, that counts a layer until a diffusion joins the gate on it or below.
On the flow's own final GDS of trial t9 (before the ECO) it found no marker, and on the same GDS with every
antenna diode taken out, 56 gates at ratios from 212 to 967 (`runs/r39_release_4_3.rst`).

**Functional repairs (release 4.2).** Three faults of release 4.1's RTL broke rules of *Judith-BSF
interface* and *Judith-BSF specification*, and one RTL change (bc75dab) mends them: each slot now carries its
stripe's epoch to the link packer, which counts trailers and underruns only for slots of the running
stripe, so `FRAMES` and `UNDERRUNS` no longer take the previous stripe's last slots into a stripe that opens
while they are on their way; the window's back margin follows a raise of `BACK_MARGIN` only as the writer
falls back, so no intact row turns stale (*Judith-BSF specification*, Readable window); and the `pclk`
copies of the core's status and counts are cleared by the core reset taken into `pclk` as data
(`bsf_clear_sync`), between two `pclk` edges, so a core reset raises no interrupt and no read returns a
mix of a cleared and an uncleared register. Each fault has a test that fails on release 4.1's RTL and passes
on the mended one: the bench runs `frames_restart` and `back_margin_raise`, and `make core-reset-skew`,
which delays one clear by 0.3 ns since a zero-delay simulation cannot order them
(`runs/r34_repair_tests.txt`). The design was implemented again from the RTL (runs r34 to r36).

**Hold cells (release 4.1).** Release 4.0 missed the grade's hold buffer target after three attempts at the
clock trees (809 against 644). Its databases, rebuilt on the new build machine (r31) and read stage by stage
(`scripts/hold_classes.tcl`, `make hold-classes`: hold endpoints by pair of clock branches), showed the cause
outside the trees: the routed database had one functional and seven shift hold misses, and the ECO's hold
margins of 0.05 and 0.10 ns took 220 and 377 endpoints that the tree stage had met at zero, 573 of the 809
cells. The ECO also moved clocks that the tree stage's hold repair had met: it trimmed every branch root to
its target, where only `clk_f` lay outside its window, and put a clock buffer beside 73 register clock pins
where sign-off's limit (150 ps at the typical corner) broke on eight. Trials t6 to t8 from r31's routed
database (`runs/r31_hold_cells.rst`) led to release 4.1's ECO: a margin of 0.02 ns, a last shift session,
trims only outside the window and edge buffers above 0.175 ns at the slow corner (21 pins). Its final
database has 394 hold cells.

**The 200 MHz grade (release 4.0).** The grade went into *Judith-BSF specification* (Speed grades) and
*Judith-BSF clocking and resets* first, with its periods, the kept uncertainties, the time left inside the
block for every port, the crossing bounds and its targets; the constraints derive every period, bound and
exception from one variable, `CLK_F_PERIOD` (5.000 by default; 5.682 gives the 176 MHz grade). Run r26
(`runs/r26_where_the_time_goes.rst`, excerpt `runs/r26_timing.txt`) timed release 3.1's database at
200 MHz: 107 endpoints missed setup at the slow corner, worst -1.480 ns, in six classes with their causes.
Three RTL changes followed from them (871a8c4: the bitmap port's stripe-limit compares, the stripe buffer's
lead floor as a register, the packer's own copy of the capture phase); a fourth, the estimator's error as a
register, passed the bench but its equivalence proof did not finish, and was not taken (`runs/r27_grade_trials.rst`).
An independent review of the grade and the changes worked seven cases through before the first routed
trial of the current RTL and found RV-1 to RV-8 (*Judith-BSF design review*, Release 4.0 review). The clock
trees took four changes from an analysis of release 3.0's trees, spare cells went in after global placement
(*Judith-BSF specification*, Spare cells), and trials t1 to t5 (`runs/r27_grade_trials.rst`) led to the
release flow. t3's sign-off found four faults, each mended at its cause before t4: the pins are placed
where release 3.0 has them (`flow/pins_release_3_0.txt`, `make pin-positions`), the `phase_sync` delay cell
joins the supplies before `dont_touch`, the antenna split's buffer lost a stray bracket in its name that
kept its nets out of the extraction, and the packer's capture gates got enable buffers of their own, so that
their hold delay stays off the CRC word select. t4 added a tree stage with no hold margin and a corrected
clock estimate, and showed a divider put first on a scan chain (port skew); t5 mended the stitch and showed
two ECO faults (a late branch that no pad swap trims, a clock buffer too far from its register), which the
release commit mends.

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

- In r39 the routed trees placed `clk_f` at 2.790 ns at the slow corner, inside its window (2.565 to
  2.835 ns), and the ECO trimmed no branch; in release 4.2 (r36) they left it at 2.862 ns and the ECO's
  trim brought it inside. No change aimed at the trees: the diode stage's legalization and the stages
  after it moved them (not traced further), so the target of routed trees within 5% without a clock
  delay ECO is met in r39 by 0.045 ns but not held by any rule of the flow. The tree stage's estimate lay
  within 0.045 ns of release 4.1's routed trees; the rest arises inside the tree stage after its padding
  passes, where legalization and the hold sessions move cells (`runs/r31_hold_cells.rst`).
- In r35 one hold endpoint (`u_packer/crc_term_restart` to `captured_first/SCD`, -0.009 ns) stayed below
  zero through every ECO hold session, since `repair_timing` counted it as met once it had taken the wire
  off the net. The hold sessions now put a delay cell beside the pin of every endpoint below zero before
  the repair (31 in r39). The cause inside `repair_timing` was not found.
- Hold margin: the ECO repairs hold to 0.02 ns, and sign-off reads +0.020 ns (shift) and +0.022 ns
  (functional) at the fast corner (r39). The views carry no on-chip variation, so a top that times the block flat
  or with derates of its own may find less hold margin inside the block; the integration notes say so.
- The core reset's clear of the `pclk` copies is ordered by the design only once it is taken into `pclk`:
  the clock-domain sources (the `clk_h` status and Gray counts) clear at the fall of `rst_n`, and a value
  that their synchronizers catch part-cleared is held off the counts because it reaches the second stage no
  earlier than the clear. That rests on the path from `rst_n` through the `clk_h` reset tree being longer
  than the one into `u_clock.u_clear_pc`, which no check of the project times. `make core-reset-skew`
  forces the core's outputs and delays only the synchronizers' and bases' clear; it does not simulate the
  reset trees.
- `frames_restart` judges from the ports whether a restart hit the window in which the old end slot is
  still on its way (the first rise of `bm_ready` within five `clk_h` cycles of the end slot); four of its 15
  attempts hit it on release 4.1's RTL. Sign-off's bench takes twelve runs at most, so `timebase` and
  `step`, and `start` and `fraction`, each run as one run (`timebase_step`, `start_fraction`).
- The mutant run's survivors are those of release 3.0 (`runs/r22_release_3_0.rst`): the `pclk` scan mux's
  select stuck at 0, `stripe_start` and `reload_done` never reset (the last proved), and two gate enables
  stuck open, which `make gate-edges` covers.
- The stripe buffer's written-row flag kept through idle (its clear in the idle branch left out) changes no
  output of sign-off's bench. `make stripe-restart` (in `make test`) finds it at the ports, and
  `stripe-restart-negative` builds it and fails. The fault shows only after a disable in the prefill with a
  row written in the prefill's last cycle: after a disable while streaming the writer closes at the edge
  that begins the end slot, so the flag is already clear, and a disable with the writer held at its limit or
  in a gap of the source leaves it clear too. The check sees the fault at the top of the read window (25 link
  words off the model and `UNDERRUNS` 313 against 314); its effect on the bottom of the window and on the
  writer limit is not exercised. The disabled prefill stripe is judged against the interface's rules, not the
  model, which has no disable in the prefill; the bench runs without delays, at one phase of `pclk` against
  `clk_f`.
- The estimator's error register (r26's worst class) was not taken: its equivalence with release r11's
  estimator did not finish in bounded time (`runs/r27_grade_trials.rst`); the class is closed by timing
  repair instead.
- The bench's clock: the locked bench drives `pclk` at 20 ns, so at exactly 5.000 ns `clk_q`'s period
  equals `pclk`'s and `apb_reset`'s commit sweep reached 11 of its 22 request phases; at 4.990 ns the
  crossing injection's `apb_reset` run at seed 2 found no `pclk` edge in one sweep window. The bench and
  power run at 4.950 ns (design.json), where everything passes; power then reads about 1% high.
- `presetn` is asynchronous: a `COMMIT` write that takes effect less than the interface's window
  (4.8 ns slow, 1.9 ns fast; release 4.3 measures 4.270 and 1.757 ns, run r39) after `presetn` falls may still start
  a commit (review finding EC-1; `make presetn-window`, `runs/r32_release_4_1.rst`). Closing it needs a
  bench change, and the bench is locked. The 200 MHz releases' window is wider than
  release 3.1's (4.8 against 4.1 ns at the slow corner).
- Review findings left as they are (*Judith-BSF design review*, Release 4.0 review): the link outputs'
  registers stay on the plain `clk_f` leaves (RV-4), the packer's capture-phase copy lies by the clock
  generator, not by the packer (RV-6; its setup miss is mended at its cause), `bm_phase`'s register stays
  2.2 mm from its west pin (RV-7), and the `phase_sync` register is not at its pin (RV-2).
- Two mutants on clock-gate enables survive sign-off's mutant run (`epoch_synced` stuck at 1 in the count
  bases' enable, `!clk_h_reset_n` stuck at 1 in one header gate's enable). Each opens a gate more often than
  needed and loads values that are held still then, so no output of the bench changes. `make gate-edges`
  (in `make test`) counts every gated edge against the bank's load condition and catches both;
  `make gate-edges-negative` builds the header mutant and fails, with the bench passing.
- The routed netlist runs of `presetn_traffic` (`make presetn-netlist`) are without delays: Icarus cannot
  compile the bench and Verilator reads no SDF.
- The cell count stays above the plan's 31,000 (see above).
- The crossing injection delays only the first stage of each synchronizer, by at most one edge. Captures
  that a synchronized bit qualifies (the configuration snapshot, the counter bases) are taken without
  delay and rest on the crossings' maximum delay (`runs/crossing_injection.rst`).
- The mutant run counts the control mutant `u_config.reload_done` never reset as a survivor, since its own
  proof does not finish on the whole block. `make mutant-proofs` proves on the parts involved that it
  changes no output; the proof models the synchronizers' kit cells as ideal flops.
- The bench at `SKEW_DEPTH` 8 and 12 runs on a copy of the package with the depth changed and on small
  models of four kit cells, since Verilator does not simulate the kit's flop models correctly.
- Sign-off's `rtl` check rests some compare points (read bits of `u_buffer`) on 20,000 random cycles, not a
  proof.
- The Liberty views carry no on-chip variation, the LEF no antenna areas, and there are no views of the
  capture mode (*Judith-BSF integration notes*).
- The IR drop figure assumes a chip TopMetal2 grid at the block's own strap pitch over the block.
- The routed clock alignment leaves out the SDF timing checks, per-bit SRAM bus delays and the wires into
  output ports, and it holds every clock gate open.
- The OpenSTA power model charges a flop's clock energy twice when its data does not change
  (`runs/r21_power_baseline.rst`); sign-off's figures, the target and the results all carry it.
- Spare flops are on no scan chain. In release 4.1 none of them has a clock edge buffer (in release 4.0 four
  did, of 73 registers).
- The last round's shift session at the fast corner repairs shift hold after the setup repair, but no
  functional session follows it: a hold cell it adds is checked for functional setup only by sign-off. In
  release 4.1 it added two cells, and sign-off's setup passed.
- CI: `.ci/run` runs the test command and the flow through placement side by side. `.ci/run` in a clean clone of c85e86c with an empty `HOME` passed in 408 s on an otherwise idle build machine (ba126ad's tree took 581 s beside run r38); the test command runs its thirteen checks three at a time.
- Antenna diodes: each SRAM pin's diode lies within 40 um of it, and the router decides on which layer the
  diode joins the pin's route; the flow does not force it below the layer at which the route leaves, so
  `antenna-strict` judges the result on the GDS (520 s in r39). Release 4.2's fault (240 on Metal4) was
  measured outside the project; its build folder was not at hand, and `antenna-strict` was not run on it.
- Hold cells rose from 318 (r36) to 400 (r39), 127 of them in the ECO's shift round at the fast corner;
  the cause was not traced. The target is at most 644.
- The record's excepted endpoints came out six fewer in r39 than in r36 (6,222 against 6,228); which six
  was not looked into.
- `signoff/pending` lists the project's own misses with their figures.

## Using it

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command,
which judges every result; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout,
Magic and Netgen (which `signoff` runs), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

The test command, which CI runs, is

    make test

It runs thirteen checks, three at a time (`TEST_JOBS`), each with `THREADS` build jobs, and prints each
check's output whole when it ends. It checks that the model's test cases and the IR drop feed points regenerate unchanged, checks every clock
gate's edges against its bank's load condition on the bench (`gate-edges`), runs the reset rule's bench on
every port but APB (`reset-ports`), runs the four-state
simulation and the clock alignment simulation in Icarus, runs the top-level bench built at `SKEW_DEPTH` 8 and
12 (DR-8) and its crossing runs with random capture delay at every synchronizer (four seeds), proves that
the `reload_done` mutant changes no output and that the estimator equals r11's at every
output, runs the register file across a core reset with one clear 0.3 ns late (`core-reset-skew`), runs a stripe of the
reference model again without a reset, after a disable in the prefill and after one while streaming, against the
model in every cycle (`stripe-restart`), and runs `signoff` on the lock, the design description, the bench,
coverage and the mutants (`function-signoff`). CI
runs `make ci-flow` beside it: synthesis through placement with the floorplan and scan checks, and
`signoff --early` on the placed database.

| Target | What it does |
|---|---|
| `make signoff` | release 4.3 from an empty build folder in one command: the full implementation at 200 MHz (synthesis to the ECO's database) beside `make start`, then the full `signoff run` of `signoff/judith_bsf.toml` and the project's own checks |
| `make start` | release 3.0's final database rebuilt from commit d75052e's committed files in `build/start`, and its digest checked against r24's (`eco/eco1/start_digest.txt`); the frozen check holds release 4.3's ports, pins, pin order and outline to it |
| `make views` | hand-off views of the signed-off database, each read back: GDS, LEF, netlists, SPEF for each corner, Liberty for each corner and SDC for each mode |
| `make lef-compare` | the hand-off LEF's outline and pins against release 3.1's abstract (`tests/cases/release_3_1_lef_abstract.txt`, from `scripts/lef_abstract.py`); `lef-compare-negative` moves one pin and must fail |
| `make own-checks` | the project's own checks on the signed-off database (below) |
| `make own-checks-negative` | each own check on a bad input made at run time; fails unless every check fails |
| `make floorplan-image` | the picture of placed cells by unit beside the SRAMs |
| `make region-density` | standard-cell density of each floorplan region in a placed database, by unit |
| `make synth-diagnosis` | synthesis variants side by side, counted by unit and timed (runs r18 and r19) |
| `make power-groups`, `power-idle` | power of the final database by group and unit on sign-off's workload activity, and idle power (enabled with no stripe, and in reset) from short netlist runs, typical corner |
| `make bank-duty` | every register bank's enable duty on the workload, from release 2.0's RTL (run r21) |
| `make hold-count` | hold buffers by mode and corner, from the tree stage's sessions and the ECO's databases |
| `make hold-classes` | hold endpoints under `HOLD_CLASS_SLACK` (0.05 ns) of an ECO database at the fast corner, by pair of clock branches, in each mode |
| `make place`, `cts`, `route`, `final`, `eco` | one stage of the flow and what it needs |
| `make eco-edges` | the ECO's last stage alone, on the rounds' database (`eco_last.odb`) |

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
| `presetn` window | `presetn-window` | how far ahead of a `pclk` edge `presetn` must fall for the edge to see it at the commit's 45 loads, and how soon the APB outputs clear, at both corners against the interface's figures; `presetn-window-negative` must fail |
| Antennas on the GDS | `antenna-strict` | the antenna rule on the final GDS with the gates and wires inside the SRAMs, a driver or diode counting only from the metal layer that joins it to the gate (Metal 200, vias 20), on a copy of the kit's deck made at run time; any marker fails (about a quarter of an hour). `antenna-strict-negative` runs it on a gate under a Metal4 plate without a diode and with a diode joined only on Metal5 and on the final GDS with every antenna diode taken out, which must all fail (the kit's own deck passes the second), and on the small gate with its diode on Metal1, which must pass |
| Floorplan | `floorplan-check` | utilization of the scan netlist and SRAMs at 56 +/- 2%, the 3:2 outline, macros, keep-outs, pins, layers, supplies, chain lengths |
| Scan shift | `scan-shift` | a pattern through every chain of the routed netlist to `scan_out` |
| Bench at other depths | `skew-depth` | the top-level bench at `SKEW_DEPTH` 8 and 12 |
| Crossing injection | `crossing-injection` | `registers`, `core_reset` and `apb_reset` with each synchronizer's first stage taking a changed bit one edge late at random, bit by bit, seeds 1 to 4 (in `make test`); `crossing-injection-negative` runs `core_reset` on RTL whose commit request `presetn` resets, which must fail |
| Mutant proofs | `mutant-proofs` | `reload_done` never reset changes no output for any order of the clocks and resets, and of the clock gates' latches (pdr and k-induction), and the same check with a reset of its own on the `pclk` side of the handshake fails. Release 2.0's proof for `header_last` is retired with the hold path it was about |
| Core reset skew | `core-reset-skew` | the whole top with the core's outputs forced, `rst_n` falling before, after and between `pclk` edges, and the clear of the status and count synchronizers and of the count bases 0.3 ns late: `IRQ_STATUS` stays clear, `irq` low, every read of `UNDERRUNS` and `FRAMES` the value before the reset or 0, and 0 from the third edge (in `make test`); on release 4.1's RTL it fails |
| Stripe restart | `stripe-restart` | a stripe of the reference model whose `STRIPE_ROWS` ends its rows, so that every group reads up to the last row written and then underruns, enabled again without a reset after a disable in the prefill while a row is written in every cycle and after a disable while streaming with rows offered up to the end slot, and once on a block fresh from reset: every link word, tracking word and `bm_ready` cycle, `STATUS`, `UNDERRUNS` and `FRAMES` against the model (in `make test`); `stripe-restart-negative` runs it on a stripe buffer that keeps its written-row flag through idle, which must fail |
| Estimator equivalence | `estimator-equivalence` | the estimator of r11 and the current one give the same outputs and register contents in every cycle from reset (in `make test`); the same check against a wrong partner bit fails |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `judith_bsf` |
| `tb/` | self-checking top-level testbench |
| `model/` | word sizing by format fitting, bit-exact reference model, case generator |
| `tests/` | generated cases, four-state, clock alignment, scan shift, stripe restart and other-depth benches with their shared port wiring and clocks, the crossing injection, the mutant proofs, the antenna check's layouts, negative runs of the own checks |
| `flow/` | ORFS configuration, constraints by mode, floorplan, pins, grid, scan, tie-sharing, hold-repair and clock-tree hooks, ECO |
| `eco/eco1/` | functional ECO 1 (release 3.1, at e7d34fb): its derivation, the plan's generator and the plan, the steps, release 3.0's digest and LEF checksum |
| `scripts/` | floorplan check, scan shift simulation, clock skew and crossing report, SDF and view writers, IR drop feed points, cells by unit, layout pictures |
| `signoff/` | the 200 MHz configuration, the settings that configurations of the block share, the grade's goals, locked limits, pending list |
| `doc/` | specification, interface, clocking, floorplan, integration notes, design review |
| `runs/` | table of flow runs and a record of each run that decided something |
