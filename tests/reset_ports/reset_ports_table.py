"""Result table of tests/reset_ports/run_reset_ports.sh --record, from the clean run's log and the faults' lines"""

import re
import sys

log, bad, record, clean_status, revision = sys.argv[1:]
text = open(log).read()
rows = dict(re.findall(r"^ROW (.+): (\d+ checks, \d+ errors)$", text, re.M))
resets = [line.split(" | ") for line in re.findall(r"^RESET \d+ \| .*$", text, re.M)]
command = "tests/reset_ports/run_reset_ports.sh"


def result(name):
    figures = rows.get(name, "not run")
    passed = figures.endswith(" 0 errors") and clean_status == "0"
    return ("PASS" if passed else "FAIL") + f", {figures}"


def table(header, body):
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in body]


ports = [
    ("bitmap", "clk_h_reset_n; bm_phase clk_f_reset_n",
     "bm_valid 1, new bm_data every clk_f cycle",
     "bm_ready 0, bm_phase 0; skid buffer empty to clk_h edge 2; no row before the enable; first row written is the first taken",
     result("bitmap")),
    ("stage", "clk_q_reset_n; stg_phase clk_f_reset_n",
     "stg_valid 1, stg_pos far off the stage",
     "sample register empty to clk_q edge 2; estimator idle at 0 until the stripe opens; first stamp on the stage; stg_phase 0",
     result("stage")),
    ("deflector", "clk_q_reset_n; dfl_phase clk_f_reset_n",
     "(outputs only)",
     "dfl_valid 0, dfl_track 0 to clk_q edge 2 and whenever dfl_valid is 0; none before the enable; dfl_phase 0",
     result("deflector")),
    ("link", "clk_f_reset_n (staging clk_h_reset_n)",
     "(outputs only) rst_n in mid-frame",
     "all 0 to clk_f edge 2; sof and data 0 with valid 0; no word before the enable; first word the frame 0 header",
     result("link")),
    ("phase_sync", "clk_f_reset_n",
     "random in reset, three patterns at edges 1 to 9",
     "no start from edges 1 and 2; clk_h and clk_q first rise at s + 2; phase outputs as in Clock phase",
     result("phase_sync")),
    ("scan, func mode", "none (scan_out tied 0)",
     "scan_in random, scan_clk at 25 MHz",
     "scan_out 0",
     result("scan")),
    ("APB, rst_n alone", "pclk_core_reset_n",
     "reads, writes, COMMIT; reads at pclk edges 1 and 2",
     "one wait state; STATUS, UNDERRUNS, FRAMES 0; IRQ_STATUS, irq kept; COMMIT reads 1, a COMMIT write waits for the reload",
     result("APB under rst_n")),
    ("synchronizers", "u_reset_f, _h, _q, _pc, _p",
     "(all of the above)",
     "each 0 in reset and 1 from its clock's edge 2 after rst_n rises; presetn's stays 1",
     result("synchronizers")),
]

lines = [
    "Ports of judith_bsf under the core reset, directed RTL simulation",
    f"# Written by {command} --record {record}",
    f"# Icarus, kit SRAM model, functional kit cells; rtl/ of commit {revision}. Four resets of rst_n with presetn high,",
    "# the first from power-up and three in mid-frame. Inputs are driven through each reset, at the release edge of",
    "# the port's synchronizer and at the edge ahead of it. Edges are counted from the rise of rst_n.",
    "",
]
lines += table(["port", "reset held by", "driven in reset", "checked", "result", "command"],
               [list(row) + [command] for row in ports])

faults = []
for line in open(bad).read().splitlines():
    match = re.match(r"^FAULT (FOUND|NOT FOUND) (\S+) \((.*?)\)", line)
    if match:
        verdict = "bench FAIL, found" if match.group(1) == "FOUND" else "bench PASS, not found"
        faults.append([match.group(2), match.group(3), verdict, command + " --bad"])
lines.append("")
lines += table(["planted fault", "change to a copy of rtl/", "result", "command"], faults)

lines += [
    "",
    "Edges of each reset: the synchronizers' release edges (clk_f clk_h clk_q pclk), the clk_f edge s that took",
    "phase_sync, the first clk_f edge after which clk_h is high, the COMMIT's wait states and its last pclk edge,",
    "and the first row taken (clk_h edge), link word (clk_f edge) and dfl_valid (clk_q edge).",
]
lines += table(["reset", "case", "releases", "s", "clk_h", "COMMIT waits", "pclk", "row", "link", "dfl_valid"],
               [[fields[0].split()[1]] + fields[1:] for fields in resets])
open(record, "w").write("\n".join(lines) + "\n")
