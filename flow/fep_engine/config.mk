export DESIGN_NAME     = fep_engine
export DESIGN_NICKNAME = fep_engine
export PLATFORM        = asap7

TILE_VIEWS ?= build/views
ENGINE_DIR  = flow/fep_engine

# DESIGN
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv macros/*.sv))
export SDC_FILE      = constraints/fep_engine_func.sdc
export FEP_SDC_FILE  = $(SDC_FILE)

# The flow's stages leave scan_en free, so that hold repair sees the scan
# paths. Calls that write hand-off constraints or timing models set
# FEP_SIGNOFF_SDC, so they read the constraints as sign-off does.
ifndef FEP_SIGNOFF_SDC
export FEP_SCAN_FREE = 1
endif

# MACROS
# The tile enters as its abstract and its timing models, one per corner.
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/fep_tile.lef
export ADDITIONAL_LIBS = $(BANK_LIB) $(TILE_VIEWS)/fep_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/fep_tile.gds
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_VIEWS)/fep_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_VIEWS)/fep_tile_fast.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export SYNTH_OPT_HIER          = 1
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export POST_SYNTH_TCL          = $(ENGINE_DIR)/synth.tcl

# FLOORPLAN
# Over the tiles only M7 is free. M8 and M9 carry the supply.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
# The outline follows from the tile's side, so outline.tcl sets DIE_AREA and
# CORE_AREA before the flow draws the die.
export PRE_FLOORPLAN_TCL   = $(ENGINE_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(ENGINE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(ENGINE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(ENGINE_DIR)/pdn.tcl

# PLACEMENT
# Ports are buffered in mouths.tcl, ahead of the fences.
export PRE_GLOBAL_PLACE_TCL  = $(ENGINE_DIR)/mouths.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_DIR)/scan.tcl
export FEP_SCAN_CHAINS       = 16 clk 17 clk 18 clk 19 clk 20 reg_clk
export POST_DETAIL_PLACE_TCL = $(ENGINE_DIR)/place.tcl
export FEP_MAX_WIRE_LENGTH   = 60
# The tile's outputs showed that repair judges transitions short of the
# extraction, so the top repairs them with the tile's 30% margin.
export SLEW_MARGIN           = 30
export DONT_BUFFER_PORTS     = 1
export PLACE_DENSITY         = 0.55
# The spine's logic fills about a fifth of it, and global routing of the
# placed top finds no overflow. Routability mode only inflated the cells by
# 30 to 40%, and once diverged (GPL-0305).
export GPL_ROUTABILITY_DRIVEN = 0


# CLOCK TREE
# The tiles' clock pins are sinks whose views carry the tile's own insertion,
# so the tree reaches them early by that much. Repair after the tree and after
# global routing judges wires by estimate, which the routed top found 31 ps
# optimistic for setup and 18 ps for hold. Setup is repaired to 40 ps. Hold
# stays at 10 ps, because 20 ps took the hold buffers from 4.8% to 8.6% of
# the cell area, over the 8% of the second stepping, and the route repair
# fixes the few paths left on extracted wires.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(ENGINE_DIR)/cts_post.tcl
export FEP_CLOCK_PIN_SLEW     = 75
# Clock pins farther than this from their net's driver get a buffer of their
# own too (flow/fep_engine/clock_pins.tcl): in release-1 three registers sat
# 65 to 70 um out and every other sink within 48 um.
export FEP_CLOCK_PIN_DISTANCE = 55
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 40
export HOLD_SLACK_MARGIN      = 10

# GLOBAL ROUTING

# DETAILED ROUTING
# The last setup, hold and clock pin fixes are made on the routed top, on
# extracted wires, by the route repair (flow/eco.mk, variant repair).

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis.
export PRE_FINAL_REPORT_TCL = $(ENGINE_DIR)/final.tcl

# VIEWS
# The hand-off views include a typical corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_VIEWS)/fep_tile_typical.lib

# ECO
# Both the first stepping's route repair and the second stepping's ECO run
# flow/common/eco.tcl on the routed top. The margins cover the gap between
# the estimate on the changed nets and the extraction after the new route,
# which routes every signal net again in both variants. On the copy of
# release-1's routed top repaired with 10 ps (top-repair-margin), the hold
# slack at FF of the 5,230 endpoints that had 10 to 50 ps before the repair
# moved by 0.4 ps on average after the new route, with a spread of 2.7 ps and
# a worst loss of 10.2 ps; apart from the flop behind the repair's own
# clock-pin buffer, the worst endpoint came out at +4.7 ps. A clock pin that
# the repair buffers is the failure that the tree's distance rule above
# removes (runs/top_closure.rst, section Clock pins far from their driver).
# Both variants therefore keep a 10 ps hold target. In run release-2 the ECO
# kept 5 ps: its estimate put u_link_rx/rx_data[77] SI at +5.1 ps at FF and
# sign-off after the new route at -0.2 ps (runs/eco.rst, section Top ECO on
# the first stepping of release-2).
export FEP_ECO_SETUP_MARGIN = 10
export FEP_ECO_HOLD_MARGIN  = 10
# The route repair (flow variant repair) takes 15 ps. With 10 ps, the worst
# hold at FF after its new route was +2.3 ps in run release-5 and -0.5 ps in
# run window-1, on the same endpoints (u_link_rx/word_valid SI, behind the
# repair's own clock-pin buffer, and u_queue/g_entry[2].data[28] D), in line
# with the worst loss of 10.2 ps above; 15 ps leaves 5 ps over it. The pair
# link's inputs, which have no setup to give, are repaired apart (below).
# The second stepping's ECO keeps 10 ps over its 10 ps hold uncertainty.
ifeq ($(FLOW_VARIANT),repair)
export FEP_ECO_HOLD_MARGIN  = 15
endif
export FEP_ECO_SLEW_MARGIN  = 10
# A data net whose wire's part of the transition is 15 ps or more, and whose
# driver transition plus twice that part exceeds the bar less the margin,
# gets a buffer for its farther loads: the new route grew the wire's part
# of three long nets of the top by 1.45 to 2.0 times, by 11 to 25 ps
# (flow/common/eco.tcl, split_wire_nets).
export FEP_ECO_WIRE_FACTOR  = 2
export FEP_ECO_WIRE_MIN     = 15
# A net is split only where its driver has 80 ps of setup slack or more:
# the buffer of such a split took 67.6 ps at SS on the top in run
# release-11, and the setup margin adds 10 ps (flow/common/eco.tcl,
# split_wire_nets).
export FEP_ECO_SPLIT_SLACK  = 80
# A data net whose driver sets its transition and which is over the bar less
# 20% has its driver take the next size: the new route took such a net of
# the top (u_link_rx/_061_) from 114.7 to 142.6 ps, 1.24 times, and 130 ps
# divided by 1.24 is 104.8 ps, the bar less 19.4% (flow/common/eco.tcl,
# DRIVER-BOUND NETS).
export FEP_ECO_DRIVER_MARGIN = 20
# The pair link's inputs lie in a window: the port budget's -min, less the
# flat lead, sets their hold at FF and its -max their setup at SS, and both
# count from a register whose clock path shares only the clock port's
# buffers with the link's flops, so the 5% derates take about 50 ps at SS
# and 30 ps at FF from the window. In run release-5 the route repair raised
# their hold at FF from 19.5 ps and more to 37 ps and more, and the new route
# took their setup at SS 6 to 20 ps below the repair's estimate, to -3.4 ps
# at sign-off. Their hold is repaired first with a setup margin of the 10 ps
# plus that 20 ps (flow/common/eco.tcl, PORT WINDOWS).
export FEP_ECO_WINDOW_PORTS         = pair_valid pair_data*
export FEP_ECO_WINDOW_SETUP_MARGIN  = 30
