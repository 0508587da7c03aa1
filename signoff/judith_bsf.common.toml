# Judith-BSF sign-off settings that every configuration of the block shares:
# macros, port budgets beyond the specification's, inserted scan, allowed
# structures and crossings. Each configuration gives its modes, which carry its
# speed grade (Judith-BSF specification, Speed grades).
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the phase_sync input postdates the locked budgets; it is timed like the link side of clk_f
[[timing.port]]
name = ["phase_sync"]
modes = ["func"]
input_ns = [0.0, 3.1]

# scan shift at 25 MHz: test control launches and captures within a fifth of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# test control holds the scan ports still in the functional mode; a nominal 1 ns keeps them timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches join chain pieces of different clock trees"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "one reset synchronizer per domain, asynchronous assertion and synchronous release"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode every reset synchronizer is bypassed by its port, and test control holds both resets inactive while it shifts"

# configuration commit, pclk to clk_q
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "one four-phase commit request for both core domains, a pclk register level taken into clk_q by bsf_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_h", "u_regs.snapshot_q", "u_regs.reload"]
to = ["u_config.pending_h", "u_config.pending_q"]
reason = "the snapshot and its reload mark change only at the pclk edge that raises the request, and only while the handshake rests, so they stay still until the acknowledge returns. clk_q loads both parts on the synchronized request, at least two clk_q periods after they change, and the SDC bounds their delay to one pclk period. The parts then reach clk_h on the synchronous clk_q to clk_h relation."

# acknowledges, status and counters, clk_h and clk_q to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.reload_done"]
reason = "handshake levels from clk_q registers, each taken into pclk by bsf_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.streaming", "u_buffer.late_start", "u_buffer.stale", "u_buffer.err_sat", "u_buffer.underrun"]
gated_by = ["u_clock.u_clear_pc.u_stage2"]
reason = "four sticky status bits and the streaming level from clk_h registers, each taken into pclk by bsf_sync2. The synchronizers, the interrupt edge detector's previous copy and the count registers behind them are cleared by the core reset as u_clock.u_clear_pc takes it into pclk as data, so the clear falls just after a pclk edge and reaches them all before the next: no edge sees the status copy cleared and its previous copy not, or one of a count's two registers cleared and the other not. The clk_h sources clear at the fall of rst_n; a part-cleared value that their synchronizers catch reaches the second stage no earlier than the clear, which then holds it."

[[crossing]]
scheme = "synchroniser"
from = ["u_packer.underrun_total_gray", "u_packer.frame_total_gray", "u_packer.underrun_total[15]", "u_packer.frame_total[15]", "u_packer.stripe_epoch"]
gated_by = ["u_clock.u_clear_pc.u_stage2"]
reason = "free-running Gray-coded clk_h counts, never cleared but by rst_n, so each steps by one bit, and the epoch level that a stripe start toggles, one bsf_sync2 per bit. The top bit of each Gray count equals that of its binary count, so synthesis keeps one register for both. The synchronizers and the totals and bases behind them are cleared together by the core reset taken into pclk (u_clock.u_clear_pc), as for the status bits."

[[crossing]]
scheme = "qualified"
from = ["u_packer.underrun_base", "u_packer.frame_base"]
to = ["u_regs.underrun_base_held", "u_regs.frame_base_held"]
reason = "the counts at the stripe start change only with the epoch toggle and hold still until the next stripe start, which is at least two commit handshakes later. pclk takes them when the synchronized epoch changes, two pclk edges after they change, and the SDC bounds their delay to one clk_h period."

# scan outputs in the functional mode
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "chains are stitched by placement, and those that end on a pclk register (in the register file or its reset synchronizers) drive scan_out, which the functional constraints give a nominal budget on clk_h. Test control samples scan_out only in the shift mode, when every register runs on scan_clk."
