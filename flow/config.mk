# Judith-BSF in OpenROAD-flow-scripts

export BSF_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export BSF_ROOT := $(abspath $(BSF_FLOW)/..)

export DESIGN_NAME = judith_bsf
export DESIGN_NICKNAME = judith_bsf
export PLATFORM = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(BSF_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BSF_FLOW)/judith_bsf.sdc
# Speed grade: the clk_f period in ns, which the constraints and synthesis
# read (Judith-BSF specification, Speed grades); 5.682 gives the 176 MHz grade
export CLK_F_PERIOD ?= 5.000
# The flow drops SDC_FILE after synthesis, and the clock-tree hook reads the
# constraints again under this name
export BSF_SDC = $(SDC_FILE)

# Stripe buffer SRAM
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners: the stock flow repairs one corner unless given both
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
# Each unit is mapped against its own budget, the tightest relation its paths
# meet after the capture clock's setup uncertainty, in ps (Judith-BSF
# clocking, Timing budgets, and the port budgets; the floorplan document's
# Synthesis section gives each unit's relation). The bitmap input meets the
# bm_valid port relation (6,523), the stripe buffer the write enables'
# rising-to-falling launch (5,341), the estimator the clk_h to clk_q events
# that clear its registers (10,682): in r19 (variants G2 against F) these cost
# 0.9% of the area and took the bitmap input's worst slack at synthesis from
# 1.16 to 2.63 ns. flow/synth.tcl maps each group with flow/abc_target.script,
# whose map, upsize and dnsize read the target: the flow's own area and speed
# scripts never read a delay target (r18, variant B gave the same netlist as A).
export SYNTH_SCRIPT = $(BSF_FLOW)/synth.tcl
export SYNTH_ABC_TARGET_SCRIPT = $(BSF_FLOW)/abc_target.script
# The relations follow the speed grade's clk_f period (CLK_F_PERIOD, ns; the
# constraints read the same variable): clk_h to clk_q events and their clears
# 2P - 0.682, the bitmap port 2P - 4.5 - 0.341, the stripe buffer's and the
# groups' half periods P - 0.341, the stage error 2P - 0.341, the register
# file's clk_h crossing bound 2P, the packer and clock unit P - 0.171.
BSF_P := $(shell awk 'BEGIN { printf "%d", $(CLK_F_PERIOD) * 1000 + 0.5 }')
export SYNTH_UNIT_PERIODS := u_estimator=$(shell expr 2 \* $(BSF_P) - 682) \
	u_bitmap=$(shell expr 2 \* $(BSF_P) - 4841) u_buffer=$(shell expr $(BSF_P) - 341) \
	u_group*=$(shell expr $(BSF_P) - 341) u_skew=$(shell expr 2 \* $(BSF_P) - 341) \
	u_config=$(shell expr 2 \* $(BSF_P) - 682) u_regs=$(shell expr 2 \* $(BSF_P)) \
	u_packer=$(shell expr $(BSF_P) - 171) u_clock=$(shell expr $(BSF_P) - 171)
# The flow's area script maps what no entry names (the top level's own cells)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(BSF_P)
# With Yosys's generic ABC pass: in r18 it removed 16% of the cells (variant C
# against A) and, with the targeted mapping, 20% (E2: 40,072 cells, 572,782
# um2 against 49,879 and 670,406). Yosys's own script for that pass took about
# an hour (3,868 s against 118 s), nearly all of it in SAT sweeping
# (&fraig -x) of the estimator; flow/abc_generic.script leaves that step out
# and gives a smaller netlist in 71 s (r19: 40,122 cells, 565,048 um2). The
# 64 registers that the pass merged in u_regs were the delay fields' top bits,
# zero at every clamped value; the RTL now stores DELAY_WIDTH bits.
# Booth encoding makes the estimator's three products 13% smaller.
export SYNTH_GENERIC_ABC_SCRIPT = $(BSF_FLOW)/abc_generic.script
export SYNTH_ARGS = -booth
# The floorplan step resizes and swaps gates for setup rather than removing
# the mapping buffers (r04: clk_h -0.905 ns placed without it)
export REMOVE_ABC_BUFFERS = 0
# Modules are kept, so that equal registers of different groups are not
# merged and every cell keeps its unit's name
export SYNTH_HIERARCHICAL = 1

# Floorplan
# Core of 56% utilization: scan-netlist cell area plus SRAM area over the
# core area, in a 3:2 rectangle (derivation in the floorplan document)
export CORE_WIDTH = 2239.68
export CORE_HEIGHT = 1493.10
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
	$(shell echo "$(CORE_MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "$(CORE_MARGIN_Y) + $(CORE_HEIGHT)" | bc)
export DIE_AREA = 0 0 \
	$(shell echo "2 * $(CORE_MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT)" | bc)
export MAKE_TRACKS = $(BSF_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(BSF_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(BSF_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BSF_FLOW)/macro_place.tcl
export PDN_TCL = $(BSF_FLOW)/pdn.tcl

# Clock gates
# The RTL instantiates the kit's test-enabled gate, one for every eight
# registers at most. The platform lists the cell as dont_use, so synthesis
# and repair never add or resize one (the kit has one size). Repair may
# buffer a gate's enable, which dont_touch on the gate would forbid
# (RSZ-3006 in global placement), and it removes only buffers. Sign-off's
# equivalence check proves every gate's enable and test enable. The tree
# stage places each gate by its registers, gives it a leaf buffer and feeds
# it from its tree's root (flow/clock_tree.tcl, flow/clock_repair.tcl).
export CLOCK_GATE_CELL = sg13g2_slgcp_1

# Scan replacement, before the power grid
export POST_FLOORPLAN_TCL = $(wildcard $(BSF_FLOW)/scan_replace.tcl)
# Chains are stitched on the final global placement, where the flops lie,
# and tie cells are shared there among the pins of a bin of 20 um, at most
# eight pins a cell (the Liberty fanout limit)
export POST_GLOBAL_PLACE_TCL = $(BSF_FLOW)/post_global_place.tcl
export TIE_SHARE_BIN = 20
export TIE_SHARE_FANOUT = 8
export TIE_SHARE_MACRO_FANOUT = 4
# Spare cells for metal-only ECOs. A grid of 8 x 7 points over the core gives
# 41 clusters once the points inside the SRAM stack have moved to free rows
# and merged, and every standard-cell site lies within 250 um (Manhattan) of
# one. Their flops are clocked by clk_h.
export SPARE_PITCH_X = 280
export SPARE_PITCH_Y = 215
export SPARE_MIX = sg13g2_and2_1 sg13g2_or2_1 sg13g2_nand2_1 sg13g2_nor2_1 \
	sg13g2_inv_2 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1
export SPARE_CLOCK = u_clock/u_mux_h/u_cell

# Placement
# The placer's own congestion estimate overflows a quarter of its tiles, where
# global routing of the same placement overflows none, so its routability
# passes only cost time.
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# The Liberty fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
# With a buffer every 100 um clk_h took fifteen levels and came out later
# than its insertion target before any padding; 250 um gives eight or nine
export CTS_BUF_DISTANCE = 250
export PRE_CTS_TCL = $(BSF_FLOW)/clock_tree.tcl
# clk_h is split into regions, each with a tree of its own, fed from its root
# buffer by repeaters. Eight keeps the root within the fanout limit.
export CLK_H_REGIONS = 8
export CLOCK_REPEATER_SPACING = 600
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BSF_FLOW)/post_cts.tcl
# Mean insertion delay from the clk_f port at the slow corner, in ns. The
# packer's capture branch sits between clk_f and clk_h.
export CLK_F_INSERTION = 2.70
export CLK_F_CAPTURE_INSERTION = 2.90
export DIVIDED_INSERTION = 3.20
# pclk has no target of its own, but in scan shift its registers share
# scan_clk with the core, whose port registers must lie near one mean
export PCLK_INSERTION = 2.70
# Leaf balancing: a leaf whose earliest register lies more than the window
# and the least pad below the domain's latest is delayed to 0.05 ns inside
# the window, so a domain's skew at placement stays within window plus least
# pad. r08 balanced to 0.45 plus 0.15 and its clk_h skew read 0.572 ns routed
# and 0.616 after the ECO, against the 0.6 limit; 0.25 plus 0.10 keeps the
# estimate 0.25 ns inside the limit.
export CLOCK_LEAF_WINDOW = 0.25
export CLOCK_LEAF_MIN_PAD = 0.10
export HOLD_SLACK_MARGIN = 0.03

# Repair margins
# Extraction at sign-off reads longer nets than the flow's estimate (r06: 25
# slew and 16 capacitance pins over the limits after routing)
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# Data transition limit of the flow's repairs, in ns (the constraints read it)
export FLOW_MAX_SLEW = 1.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Decap cells break the kit's Metal1 spacing rule next to some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Reports
# Once port delays refer to pins behind the clock muxes, the stage reports'
# path searches do not end
export SKIP_REPORT_METRICS = 1
