# TOP LEVEL FLOW
FLOW_HOME ?= /opt/orfs/flow
ENGINE_CORES ?= 8

ENGINE_CONFIG = flow/fep_engine/config.mk
ENGINE_WORK ?= build/fep_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/fep_engine/base
ENGINE_LOGS = $(ENGINE_WORK)/logs/asap7/fep_engine/base
ENGINE_RTL = $(sort $(wildcard rtl/*.sv macros/*.sv))

# ORFS runs the goals of one call in order only without a job server, so a
# parallel caller must not lend it jobs.
ENGINE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_CONFIG) \
  WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(ENGINE_CORES) TILE_VIEWS=$(TILE_VIEWS) MAKE_TRACKS=$(TRACKS)

engine_stage = $(call flow_stage,fep_engine,$(ENGINE_RESULTS),$(ENGINE_LOGS),$(ENGINE_CONFIG),$(ENGINE_ORFS),$(1),$(2),$(3),$(4),$(5))

.PHONY: tile-abstract engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-final engine-image engine-route-image

# TILE VIEWS
# The views come from the tile's final database once there is one, else from
# its clock tree or placed database. TILE_RESULTS and TILE_ORFS are the
# tile flow's, so this file is read after flow.mk.
TILE_VIEWS ?= build/views
TILE_VIEW_DB ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/4_cts.odb) $(TILE_RESULTS)/3_place.odb)
TILE_VIEW_FILES = $(TILE_VIEWS)/fep_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/fep_tile_$(corner).lib)

tile-abstract: $(TILE_VIEW_FILES)

$(TILE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory tile-place

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from a copy of the constraints without it.
define write_views
	@mkdir -p $(3)
	sed '/set_driving_cell/d' $(4) > $(3)/$(1)_views.sdc
	for corner in slow typical fast; do \
	  $(2) CORNERS=$$corner LOG_DIR=$(3) RUN_LOG_NAME_STEM=views_$$corner FEP_SIGNOFF_SDC=1 \
	    FEP_VIEWS=$(3) FEP_VIEW_DB=$(5) FEP_VIEW_SDC=$(3)/$(1)_views.sdc \
	    RUN_SCRIPT=flow/common/views.tcl run >/dev/null || exit 1; \
	done
	if [ -f $(dir $(5))6_final.gds ]; then cp $(dir $(5))6_final.gds $(3)/$(1).gds; fi
endef

$(TILE_VIEW_FILES) &: $(TILE_VIEW_DB) constraints/fep_tile_func.sdc flow/common/views.tcl
	$(call write_views,fep_tile,$(TILE_ORFS),$(TILE_VIEWS),constraints/fep_tile_func.sdc,$(TILE_VIEW_DB))

# SYNTHESIS
# As for the tile, the elaborated RTL stands for the source files.
# One call at a time, as for the tile (flow/flow.mk, tile-synth).
engine-synth: $(TILE_VIEW_FILES)
	@mkdir -p $(ENGINE_WORK)
	@flock $(ENGINE_WORK)/synth.lock $(MAKE) --no-print-directory engine-synth-locked

.PHONY: engine-synth-locked
engine-synth-locked:
	@$(ENGINE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize >/dev/null
	$(call engine_stage,1_synth,$(ENGINE_RESULTS)/1_1_yosys_canonicalize.rtlil constraints/fep_engine_func.sdc \
	  flow/fep_engine/synth.tcl flow/common/checks.tcl $(TILE_VIEW_FILES),do-yosys do-1_synth,FLOORPLAN,$(TILE_SYNTH_DONT_USE))

engine-floorplan: engine-synth
	$(call engine_stage,2_floorplan,$(ENGINE_RESULTS)/1_synth.hash flow/common/scan_swap.tcl flow/common/pin_tracks.tcl $(TRACKS) \
	  $(addprefix flow/fep_engine/,geometry.tcl outline.tcl pins.tcl floorplan.tcl macros.tcl pdn.tcl),do-floorplan,PLACEMENT,$(TILE_DONT_USE))

engine-place: engine-floorplan
	$(call engine_stage,3_place,$(ENGINE_RESULTS)/2_floorplan.hash flow/common/scan_stitch.tcl \
	  $(addprefix flow/fep_engine/,mouths.tcl mouths_release.tcl scan.tcl place.tcl),do-place,CLOCK TREE,$(TILE_DONT_USE))

engine-cts: engine-place
	$(call engine_stage,4_cts,$(ENGINE_RESULTS)/3_place.hash constraints/fep_engine_func.sdc flow/common/cts_pre.tcl flow/common/cts_post.tcl \
	  flow/fep_engine/cts_post.tcl flow/fep_engine/clock_pins.tcl,do-cts,GLOBAL ROUTING,$(TILE_DONT_USE))

engine-grt: engine-cts
	$(call engine_stage,5_1_grt,$(ENGINE_RESULTS)/4_cts.hash,do-5_1_grt,DETAILED ROUTING,$(TILE_DONT_USE))

engine-route: engine-grt
	$(call engine_stage,5_route,$(ENGINE_RESULTS)/5_1_grt.hash,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,FINISHING,$(TILE_DONT_USE))

engine-final: engine-route
	$(call engine_stage,6_final,$(ENGINE_RESULTS)/5_route.hash flow/fep_engine/final.tcl,do-finish do-gds,VIEWS,$(TILE_DONT_USE))

engine-image: engine-place
	IMAGE_DB=$(ENGINE_RESULTS)/3_place.odb IMAGE_FILE=$(ENGINE_WORK)/fep_engine_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/layout_image.tcl

engine-route-image: engine-final
	IMAGE_RESOLUTION=0.5 IMAGE_DB=$(ENGINE_RESULTS)/6_final.odb IMAGE_FILE=$(ENGINE_WORK)/fep_engine_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/layout_image.tcl
