# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = fep_tile
export DESIGN_NICKNAME = fep_tile

TILE_RTL ?= rtl/fep_pkg.sv $(filter-out rtl/fep_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = constraints/fep_tile_func.sdc
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ORFS drops SDC_FILE after synthesis, and the hooks still need it.
export FEP_SDC_FILE = $(SDC_FILE)

# The flow's stages leave scan_en free, so that hold repair sees the scan
# paths. Calls that write hand-off constraints or timing models set
# FEP_SIGNOFF_SDC, so they read the constraints as sign-off does.
ifndef FEP_SIGNOFF_SDC
export FEP_SCAN_FREE = 1
endif

# MACROS
TILE_MACROS = fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
TILE_MACRO_LIBS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(TILE_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_MACRO_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# Constants cross module ports only with this, and a register loaded with a
# constant through a port is otherwise left as an unconstrained endpoint.
export SYNTH_OPT_HIER = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export POST_SYNTH_TCL = flow/fep_tile/synth.tcl

# FLOORPLAN
# The side is a whole number of rows and sites, so mirrored copies keep both
# grids. The core sits four rows in from the die edge.
export DIE_AREA = 0 0 116.37 116.37
export CORE_AREA = 1.08 1.08 115.29 115.29
export FOOTPRINT_TCL = flow/fep_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/fep_tile/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/fep_tile/macros.tcl
export PDN_TCL = flow/fep_tile/pdn.tcl
export POST_PDN_TCL = flow/fep_tile/pdn_checks.tcl

# TIMING REPAIR
# Repair at global routing judged the read-data outputs inside 180 ps, and
# extraction found them at up to 248 ps, so transitions are repaired with a
# 30% margin.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 30

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export FEP_SCAN_CHAINS = 0 clk 1 clk 2 clk 3 clk
export POST_DETAIL_PLACE_TCL = flow/fep_tile/place.tcl
export FEP_MAX_WIRE_LENGTH = 60
export FEP_PLACE_SETUP_MARGIN = 25

# CLOCK TREE
# Level balancing keeps the branches behind clock gates as deep as the free
# ones. Without it the gated flops came two levels late, and hold repair of
# the scan links ran out of buffers (RSZ-0060, 6,153 buffers at -76 ps).
# Timing is repaired once the constraints have been read again after the tree.
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
# so hold is repaired to 10 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = flow/common/cts_pre.tcl
export POST_CTS_TCL = flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTING

# DETAILED ROUTING

# FINISHING

# VIEWS
# Sign-off of the top reads a typical view of the tile too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_MACRO_LIBS)

# ECO
# The second stepping repairs the routed tile against its own constraints
# (flow/common/eco.tcl). The margins cover the gap between the estimate on the
# changed nets and the extraction after the new route.
export FEP_ECO_SETUP_MARGIN = 10
export FEP_ECO_HOLD_MARGIN  = 5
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
