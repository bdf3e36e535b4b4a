# sussex_dmc flow settings, by stage

# Design
ifndef PROJECT_ROOT
  export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
export DESIGN_NAME = sussex_dmc
export DESIGN_NICKNAME = sussex_dmc
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_ROOT)/constraints/sussex_dmc.sdc
export FLOW_DIR = $(PROJECT_ROOT)/flow

# SRAM views
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners
# Repair sees the slow corner for setup and the fast one for hold, with wire capacitance
# scaled as sign-off extracts them.
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export CORNER_WIRE_SCALE = slow 1.12 fast 0.88
# The rules file with which sign-off extracts, for estimates that foretell its extraction
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Synthesis
# The netlist comes from the project's own synthesis (tools/flow.mk).
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# The outline is frozen with the RTL. It is the one that the outline script computed for
# 52% of cells and macros over the core, which it keeps computing when DIE_AREA is unset.
export DIE_AREA = 0 0 1463 2926
export CORE_AREA = 10.08 11.34 1452.96 2914.38
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 2
export OUTLINE_MARGIN = 10
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1

# Pins
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export PIN_WEST_LAYER = Metal3
export PIN_WEST_TRACK = 0.42
export PIN_NORTH_LAYER = Metal4
export PIN_NORTH_TRACK = 0.48
export PIN_EDGE_MARGIN = 20

# Scan flops
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SCE

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_COLUMN = u_wbuf_lane0 u_wbuf_lane1 u_wbuf_lane2 u_wbuf_lane3 u_wbuf_lane4 \
  u_wtag u_rtag u_rbuf_word0 u_rbuf_word1 u_rbuf_word2 u_rbuf_word3
export MACRO_SOUTH_BAND = 450
export MACRO_CHANNEL = 50
export MACRO_NORTH_BAND = 100
export MACRO_EAST_CORRIDOR = 25
export MACRO_HALO = 40
export MACRO_PLACE_HALO = 0 0

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_TM1_WIDTH = 2.2
export PDN_TM1_PITCH = 75.6
export PDN_TM1_OFFSET = 13.6
export PDN_SRAM_M5_WIDTH = 2.0
export PDN_SRAM_M5_PITCH = 20.0
export PDN_SRAM_M5_OFFSET = 4.0

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Cells swell where global routes would use over 90% of the tracks, which leaves room for
# the clock tree and for the repairs after placement.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_padding.tcl
export PLACE_PAD_UNITS = u_scheduler.* u_timing.*
export PLACE_PAD_SITES = 2

# Spare cells
# Groups of spare cells for metal-only changes, about SPARE_SHARE percent of the cells, on
# a grid of SPARE_TILE micron tiles that gives more groups to tiles with more logic. They
# are placed after global placement, ahead of the scan chains, and fixed after
# legalization. The mix follows the netlist's use of functions (specification, Spare
# cells). Gates and ties are dont_touch; the flops stay free for the clock tree builder
# and the reset tree, and are kept from repair while it runs (cts_post.tcl).
export SPARE_NAMES = spare_*
export SPARE_SHARE = 1
export SPARE_TILE = 200
export SPARE_MIX = flop sg13g2_sdfrbpq_1 2 a22oi sg13g2_a22oi_1 1 o21ai sg13g2_o21ai_1 1 \
  nand2 sg13g2_nand2_1 1 nor2 sg13g2_nor2_1 1 a21oi sg13g2_a21oi_1 1 mux2 sg13g2_mux2_1 2 \
  xor2 sg13g2_xor2_1 1 inv sg13g2_inv_1 2 buf4 sg13g2_buf_4 1 delay sg13g2_dlygate4sd3_1 2 \
  diode sg13g2_antennanp 2
export SPARE_SKIP_MASTERS = ^sg13g2_(fill|decap|antenna|tie)
export SPARE_TIE_LOW = sg13g2_tielo
export SPARE_TIE_LOW_PIN = L_LO
export SPARE_TIE_LOW_COUNT = 4
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_TIE_HIGH_PIN = L_HI
export SPARE_TIE_FANOUT = 8
export SPARE_ROW_WIDTH = 30
export SPARE_WEST_CLEARANCE = 30
export SPARE_PIN_FRONT = 50
export SPARE_CLOCK = clk
export SPARE_CTL_CLOCK = clk_ctl
export SPARE_CTL_GROUPS = 2
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares_fix.tcl

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export SCAN_CHAINS = 8
export SCAN_STRIP = 20
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_DATA_PIN = SCD
export SCAN_CLOCK_PIN = CLK
export SCAN_LOCKUP_MASTER = sg13g2_dllrq_1
export SCAN_LOCKUP_DATA_PIN = D
export SCAN_LOCKUP_CLOCK_PIN = GATE_N
export SCAN_LOCKUP_RESET_PIN = RESET_B
export SCAN_LOCKUP_OUT_PIN = Q
export SCAN_OUT_BUFFER = sg13g2_buf_2
export SCAN_OUT_BUFFER_IN = A
export SCAN_OUT_BUFFER_OUT = X
export SCAN_TIE_HIGH_MASTER = sg13g2_tiehi
export SCAN_TIE_HIGH_PIN = L_HI
export SCAN_REMOVABLE_DRIVERS = ^sg13g2_(tielo|tiehi|buf_[0-9]+)$$
export SCAN_END_AVOID = *u_core_reset* *u_ctl_reset* *u_control_reset_core* *sync*
export SCAN_END_RESET_PIN = RESET_B
export SCAN_TIE_CELLS = sg13g2_tie*

# Clock tree
# The tree's own flags replace the flow's cluster settings, so the fanout limit of 8 is
# repeated here. The tree builder sizes each cell by its load from buf_4 up. buf_2 leaves
# saved 1.2 mW with a 130 ps slew aim, but the flow's estimates misjudge them at the slow
# corner, and clk skew, the clk_ctl balance and the pick loop's setup came out 0.03 to
# 0.3 ns worse on extraction than the flow saw (run 024). The SRAM clock pins get their
# own branch (cts_pre.tcl, cts_post.tcl).
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
# Clock gates whose registers' median lies farther than this (um, Manhattan) are moved there
# before the tree is built (cts_pre.tcl)
export CLOCK_GATE_REACH = 150
export CLOCK_GATE_OUTPUT = GCLK
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SRAM_CLOCK_PORT = clk
export SRAM_CLOCK_PINS = A_CLK B_CLK
export SRAM_CLOCK_NET = sram_clock_pins
export SRAM_CLOCK_BUFFER = sg13g2_buf_16
export SRAM_CLOCK_BUFFER_IN = A
export SRAM_CLOCK_BUFFER_OUT = X
export SRAM_CLOCK_FANOUT = 8
export SRAM_CLOCK_REPEAT = 900
export SRAM_CLOCK_LEAD_AIM = 0.6
export SRAM_CLOCK_LEAD_MAX = 12
export CLOCK_BALANCE_CLOCK = clk_ctl
export CLOCK_BALANCE_PORT = clk_ctl
export CLOCK_BALANCE_REFERENCE = clk
export CLOCK_BALANCE_BUFFER = sg13g2_buf_2
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_BALANCE_MAX = 24

# Timing repair
# Repair runs after the tree with the constraints read again, which the flow's own step
# would skip, and passes the SDC under its own name because SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_KEEP_PATTERNS = s_axi_* s_axil_* dfi_*
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/sussex_dmc.sdc
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.03
# The trunks above the clock leaves route with double spacing (clock_spacing.tcl).
export CLOCK_TRUNK_RULE = clock_trunk
export CLOCK_TRUNK_SPACING = Metal2:Metal5 *2

# Signal trees
# scan_en and the synchronized resets are rebuilt as buffer trees before global routing.
# Each net has SIGNAL_TREE_FANOUT loads at most, wires longer than SIGNAL_TREE_REPEAT
# microns get repeaters, and repair leaves the trees alone. The clock gates' scan enables
# (SIGNAL_TREE_EARLY_CELLS) get a shorter branch of their own.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/signal_trees.tcl
export SIGNAL_TREE_PORTS = scan_en
export SIGNAL_TREE_SYNCHRONIZERS = u_core_reset u_ctl_reset
export SIGNAL_TREE_PASS_CELLS = ^sg13g2_(buf|inv)_[0-9]+$$
export SIGNAL_TREE_INVERTERS = ^sg13g2_inv_
export SIGNAL_TREE_EARLY_CELLS = sg13g2_slgcp_*
export SIGNAL_TREE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SIGNAL_TREE_START_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16
export SIGNAL_TREE_BUFFER_IN = A
export SIGNAL_TREE_BUFFER_OUT = X
export SIGNAL_TREE_FANOUT = 8
export SIGNAL_TREE_REPEAT = 800
export SIGNAL_TREE_SLEW = 0.3

# Routing
# Fill without decap cells, which break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# clk leaf buffers whose registers come more than CLOCK_LEAF_LATE after the mean on the
# global routes are sized up after global routing (grt_post.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export CLOCK_LEAF_CLOCK = clk
export CLOCK_LEAF_SIZES = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_LATE = 0.1
export CLOCK_LEAF_ROUNDS = 3
export CLOCK_LEAF_INPUT = A

# Own checks
# Targets of the specification that the sign-off command does not measure
export CHECK_CLOCKS = clk clk_ctl
export CHECK_CLOCK_GATES = sg13g2_*lgcp*
export CHECK_SRAM_CLOCK_PINS = *u_macro/A_CLK *u_macro/B_CLK
export CHECK_CLOCK_SKEW = 0.25
export CHECK_CLOCK_INSERTION = 2.5
export CHECK_SRAM_LEAD = slow {0.3 0.8} fast {0.0 0.8}
export CHECK_CLOCK_BALANCE = 0.1
export CHECK_FILL_CELLS = sg13g2_fill_*
export CHECK_HOLD_BUFFER_NAMES = hold*
export CHECK_HOLD_BUFFER_SHARE = 6.0

# Signal tree checks
# Settle time of scan_en from its port and release time of each reset from its
# synchronizer's clock edge, in ns at the slow corner
export CHECK_TREE_SETTLE = scan_en 3.5 u_core_reset 6.0 u_ctl_reset 13.3
export CHECK_TREE_TRANSITION = 0.75
export CHECK_TREE_DEPTH = 12
export CHECK_TREE_FANOUT = 8
