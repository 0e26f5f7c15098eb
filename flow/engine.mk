# TOP LEVEL FLOW
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

ENGINE_CONFIG = flow/fep_engine/config.mk
ENGINE_WORK ?= build/fep_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/fep_engine/base
ENGINE_LOGS = $(ENGINE_WORK)/logs/asap7/fep_engine/base
ENGINE_RTL = $(sort $(wildcard rtl/*.sv macros/*.sv))

# ORFS runs the goals of one call in order only without a job server, so a
# parallel caller must not lend it jobs.
ENGINE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) \
  WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(NUM_CORES) TILE_VIEWS=$(TILE_VIEWS) MAKE_TRACKS=$(TRACKS)

# Runs ORFS steps of the top and records the time they took.
define engine_stage
	@mkdir -p $(ENGINE_LOGS)
	@start=$$(date +%s); \
	$(ENGINE_ORFS) DONT_USE_CELLS='$(3)' $(2) && \
	echo "fep_engine $(1): $$(( $$(date +%s) - start )) s" | tee $(ENGINE_LOGS)/$(1).time
endef

.PHONY: tile-abstract engine-synth engine-floorplan engine-place engine-image

# TILE VIEWS
# The views come from the tile's clock tree database once there is one, and
# from its placed database until then. TILE_RESULTS and TILE_ORFS are the
# tile flow's, so this file is read after flow.mk.
TILE_VIEWS ?= build/views
TILE_VIEW_DB ?= $(firstword $(wildcard $(TILE_RESULTS)/4_cts.odb) $(TILE_RESULTS)/3_place.odb)
TILE_VIEW_FILES = $(TILE_VIEWS)/fep_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/fep_tile_$(corner).lib)

tile-abstract: $(TILE_VIEW_FILES)

$(TILE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory tile-place

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from a copy of the tile's constraints without it.
$(TILE_VIEW_FILES) &: $(TILE_VIEW_DB) constraints/fep_tile_func.sdc flow/fep_engine/tile_views.tcl
	@mkdir -p $(TILE_VIEWS)
	sed '/set_driving_cell/d' constraints/fep_tile_func.sdc > $(TILE_VIEWS)/fep_tile_views.sdc
	for corner in slow typical fast; do \
	  $(TILE_ORFS) CORNERS=$$corner LOG_DIR=$(TILE_VIEWS) RUN_LOG_NAME_STEM=views_$$corner \
	    FEP_VIEWS=$(TILE_VIEWS) FEP_TILE_DB=$(TILE_VIEW_DB) FEP_VIEW_SDC=$(TILE_VIEWS)/fep_tile_views.sdc \
	    RUN_SCRIPT=flow/fep_engine/tile_views.tcl run >/dev/null || exit 1; \
	done

# SYNTHESIS
engine-synth: $(ENGINE_RESULTS)/1_synth.odb

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_RTL) constraints/fep_engine_func.sdc $(ENGINE_CONFIG) \
    flow/fep_engine/synth.tcl flow/common/checks.tcl $(TILE_VIEW_FILES)
	$(call engine_stage,1_synth,do-yosys-canonicalize do-yosys do-1_synth,$(TILE_SYNTH_DONT_USE))

# FLOORPLAN
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb flow/common/scan_swap.tcl $(TRACKS) \
    $(addprefix flow/fep_engine/,geometry.tcl outline.tcl pins.tcl floorplan.tcl macros.tcl pdn.tcl)
	$(call engine_stage,2_floorplan,do-floorplan,$(TILE_DONT_USE))

# PLACEMENT
engine-place: $(ENGINE_RESULTS)/3_place.odb

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/2_floorplan.odb \
    flow/fep_engine/mouths.tcl flow/fep_engine/mouths_release.tcl flow/fep_engine/place.tcl
	$(call engine_stage,3_place,do-place,$(TILE_DONT_USE))

engine-image: $(ENGINE_RESULTS)/3_place.odb
	IMAGE_DB=$< IMAGE_FILE=$(ENGINE_WORK)/fep_engine_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/layout_image.tcl
