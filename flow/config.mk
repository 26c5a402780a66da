export DESIGN_NAME = dce
export DESIGN_NICKNAME = dce
export PLATFORM = ihp-sg13g2

DCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DCE_FLOW = $(DCE_ROOT)/flow

# the copy without the withdrawn macro, made by the top Makefile
export PLATFORM_DIR = $(DCE_ROOT)/build/platform/ihp-sg13g2

# sources, in the order that sign-off reads them
DCE_SOURCES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DCE_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(DCE_ROOT)/,$(DCE_SOURCES))
export SDC_FILE = $(DCE_FLOW)/dce.sdc
export DCE_SDC = $(SDC_FILE)

# macros, with their views at both corners
DCE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(DCE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(DCE_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(DCE_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(DCE_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(DCE_MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# synthesis, mapped against the slow corner
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export LIB_FILES = $(SLOW_LIB_FILES)
export REMOVE_ABC_BUFFERS = 1

# floorplan
include $(DCE_FLOW)/outline.mk
export DCE_UTILIZATION = 0.52
export MAKE_TRACKS = $(DCE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(DCE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(DCE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DCE_FLOW)/macros.tcl
export DCE_CHANNEL_X = 350
export DCE_COLUMN_GAP = 50
export DCE_HALO = 20
# the full-band multiplier's registers and the gates between them, fenced in channel X (flow/fences.tcl)
export DCE_FENCE_REGISTERS = u_fb_correlator.g_lane*
export DCE_FENCE_WEST = 34
export DCE_FENCE_EAST = 734
export DCE_FENCE_HEIGHT = 240
export DCE_FENCE_DENSITY = 0.45
export DCE_FENCE_TYPE = INCLUSIVE
export POST_MACRO_PLACE_TCL = $(DCE_FLOW)/pins.tcl
export TAPCELL_TCL = $(DCE_FLOW)/rows.tcl
export PDN_TCL = $(DCE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DCE_CLOCK_TOP_LAYER = TopMetal1

# placement, with the chains stitched after global placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DCE_FLOW)/scan_stitch.tcl
export DCE_SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(DCE_FLOW)/supplies.tcl

# clock tree, repaired once the port budgets follow it
export CTS_CLUSTER_SIZE = 8
# local trees repeated inside the 300 um that sg13g2_buf_8 drives on the platform's clock wire within 0.08 ns of
# slew at the slow corner (make repeater-distance, runs/excerpts/repeater-distance.txt)
export CTS_BUF_DISTANCE = 290
# core clock trunk (flow/clock_trunk.tcl): nodes as name x y parent in um, the root R fed by the clk pin, junctions
# J..., and taps with their regions, split at the rows of channel X and the south band
export DCE_TRUNK_BUFFER = sg13g2_buf_16
export DCE_TRUNK = R 1006 1318 - JXW 1006 960 R JXE 1006 960 R JSW 1006 380 R JSE 1006 380 R JSO 1006 380 R \
    XW 450 846 JXW XE 1550 960 JXE XC 1006 940 JXE SW 450 230 JSW SE 1550 250 JSE SC 1006 230 JSE MS 1006 650 JSE \
    SO 1714 408 JSO
export DCE_TRUNK_TAPS = XW north XE north XC north SW south SE south SC south MS spine SO south
export DCE_TRUNK_NORTH_Y = 793
export DCE_TRUNK_SOUTH_Y = 462
export PRE_CTS_TCL = $(DCE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCE_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05

# tree buffers sized to their loads by slew at the slow corner, then balanced by buf_2 chains of about 0.13 ns
# a stage (measured median 0.114 ns driving a buffer, more driving registers). Leaves from sg13g2_buf_2 at 0.15 ns
# and branches from sg13g2_buf_4 at 0.12 ns, against buf_4 at 0.10 ns and buf_8 at 0.08 ns in release 1.2: the
# tree's buffers took 5.9 to 6.3 mW in place of 7.7 mW at the tree stage (trials t41, t45 and t49); sign-off
# allows 150 ps of clock slew at the typical corner, which run9's views read as about 0.31 ns at the slow corner
export DCE_CLOCK_LEAF_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export DCE_CLOCK_LEAF_SLEW = 0.15
export DCE_CLOCK_TREE_SIZES = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export DCE_CLOCK_TREE_SLEW = 0.12
export DCE_CLOCK_DELAY_BUFFER = sg13g2_buf_2
export DCE_CLOCK_CHAIN_BUFFER = sg13g2_buf_1
export DCE_CLOCK_DELAY_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export DCE_CLOCK_DELAY_STAGE = 0.13
export DCE_CLOCK_BALANCE_PASSES = 5
# the core clock's registers end no earlier on average than this, at the slow corner, for the macros' advance
# (macro branch up to about 1.1 ns at the tree stage, 0.85 ns of advance, and 0.35 ns at the fast corner at a
# fast-to-slow ratio of about 0.43); what it asks beyond the target goes in once, at the trunk root's input
export DCE_CLOCK_MEAN_FLOOR = 2.1
# branches are raised to at most this percentile of the registers' arrivals before balancing: at 100, the
# latest register's arrival as the tree builder left it, so that chains that come out long do not raise the
# target from pass to pass (trials t41 and t49, runs/trials_1_3.rst)
export DCE_CLOCK_TARGET_PERCENTILE = 100
export DCE_CLOCK_TRIM = 0.035
export DCE_CLOCK_TRIM_ROUNDS = 2
export DCE_CLOCK_TRIM_SLEW = 0.15
# clock drivers hold to the Liberty's fanout limit; a tree builder's driver over it gets its loads split
# (flow/clock_fanout.tcl)
export DCE_CLOCK_FANOUT = 8
export DCE_CLOCK_FANOUT_BUFFER = sg13g2_buf_8

# Hold repair leaves room for the slack that routing takes from the placement estimate at the fast corner. On
# run4's routed base, endpoints repaired under 0.20 ns lost at most 0.103 ns on scan hops and 0.089 ns on
# functional paths, so one margin of 0.11 ns covers both groups. Slews and loads estimated before routing rose
# up to 18% and 25% past their limits once routed.
export HOLD_SLACK_MARGIN = 0.11
export SLEW_MARGIN = 20
export CAP_MARGIN = 25

# routing, then decap beside the clock buffers and the macros' pin rows, then fill cells
export PRE_GLOBAL_ROUTE_TCL = $(DCE_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DCE_FLOW)/post_global_route.tcl
# an antenna diode beside each macro input and each gate that a macro output drives (flow/macro_diodes.tcl),
# within DCE_DIODE_REACH um of a gate's pin and DCE_DIODE_MACRO_REACH um beyond the halo from a macro pin. The
# rows in front of the macros' address and control pins are full, and the nearest free sites there lay up to
# 30 um beyond the halo (run14's tree database: 64 of 1,700 macro-pin diodes beyond 15 um, the farthest at 50 um
# from its pin, with every other cell held in place or free to move alike)
export DCE_DIODE_CELL = sg13g2_antennanp
export DCE_DIODE_REACH = 15
export DCE_DIODE_MACRO_REACH = 35
export POST_DETAIL_ROUTE_TCL = $(DCE_FLOW)/supplies.tcl
export PRE_DETAIL_ROUTE_TCL = $(DCE_FLOW)/pre_detail_route.tcl
export PRE_FILLCELL_TCL = $(DCE_FLOW)/decap.tcl
export DCE_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DCE_DECAP_REACH = 10
export DCE_DECAP_PIN_BAND = 8
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
