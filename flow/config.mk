# Flow settings

# Design
export DESIGN_TOP := sldc_enc
export LOOKAHEAD_DEPTH ?= 8
export FLOW_DIR ?= build/flow
export SDC_FILE ?= constraints/func.sdc
export THREADS := 8

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME := RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export LEF_FILES := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export SLOW_LIB_FILES := $(SLOW_LIB) $(SRAM_SLOW_LIB)
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export FAST_LIB_FILES := $(FAST_LIB) $(SRAM_FAST_LIB)
export TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIB := $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export TYP_LIB_FILES := $(TYP_LIB) $(SRAM_TYP_LIB)
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl
# Wire model per corner: corner, routing detour over the Steiner length, capacitance scale
export RC_CORNERS := slow 1.12 1.12 fast 1.12 0.88
# Cut resistances of the technology LEF, in ohms
export RC_CUT_OHMS := Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2

# Synthesis
export SYNTH_ABC_SCRIPT := flow/abc.script
export SYNTH_ABC_PERIOD_PS := 7500
export SYNTH_ABC_DRIVER := sg13g2_buf_4
export SYNTH_ABC_LOAD := 6.0
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_dl*

# Floorplan
export FLOOR_MACRO_MASTER := $(SRAM_NAME)
export FLOOR_SITE := CoreSite
export FLOOR_UTILIZATION := 0.52
export FLOOR_ASPECT := 1.5
# Outline frozen with the RTL: the die that the frozen netlist gives at 52% and 1.5:1
export FLOOR_DIE_WIDTH := 2275.68
export FLOOR_DIE_HEIGHT := 1523.34
export FLOOR_MARGIN_SITES := 16
export FLOOR_MARGIN_ROWS := 2
export FLOOR_SIGNAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
export FLOOR_MIN_ROUTING_LAYER := Metal2
export FLOOR_SPINE_SHARE := 0.30
export FLOOR_MIDDLE_GAP := 150
export FLOOR_MIN_SIDE_MARGIN := 60
export FLOOR_HALO_X := 10
export FLOOR_HALO_Y := 10
export FLOOR_MOUTH_DEPTH := 20
export FLOOR_SIDE_CROSSING := 60

# Scan
export SCAN_PLAIN_FLOP := sg13g2_dfrbpq?_[12]
export SCAN_ENABLE_PORT := scan_en
export SCAN_CORE_CHAINS := 0 1 2 3 4 5 6
export SCAN_FMT_CHAINS := 7
export SCAN_CORE_CLOCK := clk_core
export SCAN_FMT_CLOCK := clk_fmt
export SCAN_BAND_HEIGHT := 60

# Pins
export PIN_LAYER := Metal3
export PIN_PITCH_TRACKS := 2
export PIN_DEPTH := 0.8

# Placement
# The placer raises the density to the least that fits the free area, about 0.74 on the full RTL.
export PLACE_DENSITY := 0.60
export PLACE_TIMING_DRIVEN := 1
export PLACE_ROUTABILITY_DRIVEN := 1
export PLACE_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export PLACE_REPAIR_TIMING := 1
export PLACE_GAIN_BUFFERING ?= 1
export PLACE_REPAIR_TNS := 100
export PLACE_MAX_REBUFFER_CHAIN := 8

# Clock tree
# Leaves of 8 at most, because the kit's fanout limit of 8 binds clock nets too.
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFERS := sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 50
# Buffers every 400 um on the upper layers keep the binary tree at 6 or 7 levels.
export CTS_BUFFER_DISTANCE := 400
export CTS_PIN_BUFFER_INSET := 12
# A tree buffer this close to an SRAM row, in um, is moved to the row's other side when most of its
# pins lie there
export CTS_ROW_BAND := 60
export CTS_GATE_CELL := sg13g2_slgcp_1
export CTS_GATE_BUFFER := sg13g2_buf_16
# Clock nets route on Metal4 and Metal5, whose resistance is a third to a half of Metal2 and Metal3.
export CLOCK_MIN_ROUTING_LAYER := Metal4
export CTS_WIRE_LAYERS := Metal4 Metal5
export CTS_SETUP_MARGIN := 0.0
export CTS_HOLD_MARGIN := 0.05
export CTS_REPAIR_TNS := 100

# Routing
export ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_SETUP_MARGIN := 0.0
# Hold repair on the global routes may not take a path's setup slack below this. In run 30 it put
# 1.78 ns of delay cells on channel 3's request word, which then missed setup by 0.356 ns once
# routed; hold left by this bar is repaired on the extracted wires.
export ROUTE_HOLD_SETUP_MARGIN := 0.3
# Hold repaired 0.05 ns over the limit on global routes left -0.031 ns at the fast corner after
# detailed routing in run 24, so the margin covers that difference twice.
export ROUTE_HOLD_MARGIN := 0.1
export ROUTE_SLEW_MARGIN := 20
export ROUTE_CAP_MARGIN := 20
export ROUTE_REPAIR_TNS := 100
export ROUTE_DIODE := sg13g2_antennanp
export ROUTE_ANTENNA_MARGIN := 30
# A diode this close to an SRAM pin, or to a gate that an SRAM output drives, in um, protects it
export ROUTE_MACRO_DIODE_REACH := 50
export ROUTE_ANTENNA_ROUNDS := 3
export ROUTE_END_ITERATION := 64
export ROUTE_SEED := 7

# Repair on the routed layout
# Margins as on the global routes; hold keeps 0.08 ns over the limit for the parasitics of the new routes.
export REPAIR_INPUT ?= 5_2_route
export REPAIR_OUTPUT ?= 5_3_repair
export REPAIR_SLEW_MARGIN := 10
export REPAIR_CAP_MARGIN := 10
export REPAIR_HOLD_MARGIN := 0.08
# Hold repair on the routed layout may not take a path's setup slack below this. With no margin, the
# ECO of run 58 put a delay cell on s_axis_tdata[18] ahead of all its loads, and the setup slack of
# u_config_decoder.ctrl_write went from +0.099 ns on the repair's estimate to -0.207 ns extracted.
export REPAIR_HOLD_SETUP_MARGIN := 0.3
# Setup is repaired past zero, since the routes that the repair makes and the antenna diodes after
# it took run 30 from +0.006 ns on the repair's estimate to -0.356 ns extracted.
export REPAIR_SETUP_MARGIN := 0.15
# A clock buffer's sinks may spread this far, half-perimeter in um, before the buffer is split;
# 0 splits none. At 100 um the closure run split 598 leaf buffers, which put 127 tree nets over the
# fanout limit and moved the gated registers' clock arrival, so the split is off.
export REPAIR_CLOCK_SPAN := 0
# Hold delay cells behind the input ports become this buffer before hold is repaired again
export REPAIR_PORT_BUFFER := sg13g2_buf_1
export REPAIR_PORT_HOLDS := 1

# scan_mode, held at 0 by case analysis and so left unbuffered by the tools, is repeated on the routed
# layout: a buffer at the port, one every 400 um and one at its loads.
export STATIC_PORT := scan_mode
export STATIC_REPEATER := sg13g2_buf_8
export STATIC_REPEATER_DISTANCE := 400
# After repair_design, nets with a pin over this fraction of the slew limit on the extracted wires
# get this cell as their driver or beside it
export REPAIR_SLEW_FRACTION := 0.8
export REPAIR_SLEW_DRIVER := sg13g2_buf_8
# SRAM outputs whose extracted load passes this, in pF, get this cell beside the pin; the macro pins
# allow 0.064 pF, and 0.058 pF leaves room for the kit update's 10% more wire capacitance.
export REPAIR_MACRO_CAP_LIMIT := 0.058
export REPAIR_MACRO_DRIVER := sg13g2_buf_4
# Buffers that repair_design may not use on the routed layout; without the delay cells on this list it
# took sg13g2_dlygate4sd3_1 as its fanout buffer, three in series on one path (2.9 ns)
export REPAIR_WEAK_BUFFERS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*
# The frozen layout keeps the plan's margin for the kit update. Setup is repaired at a third corner too,
# the slow one with Metal2 to Metal5 capacitance times this scale (1 turns the corner off), and each
# endpoint of a path through an XOR2, XNOR2 or MUX4 cell is repaired against this much more setup
# uncertainty per such cell on the path, plus this share of the path's net delay.
export REPAIR_MARGIN_CAP_SCALE := 1.1
export REPAIR_KIT_CELL_MARGIN := 0.15
export REPAIR_KIT_WIRE_SHARE := 0.05
export REPAIR_KIT_BANNED_CELLS := sg13g2_mux4_1 sg13g2_xor2_1 sg13g2_xnor2_1
# Delay buffers of the tree builder whose every clk_core sink arrives later than this on the routed
# layout, in ns, are taken out (0 keeps them); the plan keeps 2.55 ns of insertion on the frozen
# layout, so that the kit update's capacitance stays within the 2.7 ns limit.
export REPAIR_CLOCK_LATE_BAR := 2.55
# Closing rounds after the two repair rounds: each extracts the last layout and repairs it again only
# when it misses a target, and the last of them only reads it. Each round's mode is set by the Makefile.
export REPAIR_CLOSING_ROUNDS := 3
export REPAIR_CLOSING := off

# Finish and stream
export FINISH_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Own checks
export CHECK_UTILIZATION_TOLERANCE := 0.01
