# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
# Thread counts stay fixed, so that a rebuild repeats the recorded runs.
TILE_CORES ?= 6

TILE_CONFIG = flow/fep_tile/config.mk
TILE_WORK ?= build/fep_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/fep_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/fep_tile/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin and must not be mapped.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC maps for delay alone and gave 45% SLVT cells against a cap of 35%.
# Synthesis therefore maps to LVT and RVT, and the timing repairs of the later
# stages take SLVT only where a path needs it.
TILE_SYNTH_DONT_USE = $(TILE_DONT_USE) *_ASAP7_75t_SL

# The platform sets MAKE_TRACKS with '=' as well. Tile and top share one track
# grid, so it goes on the command line of both.
TRACKS = flow/common/tracks.tcl

# ORFS runs the goals of one call in order only without a job server, so a
# parallel caller must not lend it jobs.
TILE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_CORES) MAKE_TRACKS=$(TRACKS)

TILE_COMMON = constraints/fep_tile_func.sdc flow/common/checks.tcl

# ORFS rebuilds by date. Each stage here keeps the hash of its inputs beside its
# database, and runs again only when that hash changes. A stage's inputs are its
# files, the hash of the stage before it, and the settings of config.mk above
# the section of the next stage. Arguments: level, results, logs, config, ORFS
# call, stage, input files, ORFS goals, next section, dont-use list.
define flow_stage
	@mkdir -p $(2) $(3)
	@hash=$$( { sha256sum $(7); sed '/^# $(9)$$/q' $(4); echo '$(10)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(2)/$(6).odb ] && [ "$$hash" = "$$(cat $(2)/$(6).hash 2>/dev/null)" ]; then \
	  echo "$(1) $(6): inputs unchanged"; \
	else \
	  rm -f $(2)/$(6).hash; \
	  start=$$(date +%s); \
	  $(5) DONT_USE_CELLS='$(10)' $(8) && echo $$hash > $(2)/$(6).hash && \
	  echo "$(1) $(6): $$(( $$(date +%s) - start )) s" | tee $(3)/$(6).time; \
	fi
endef

tile_stage = $(call flow_stage,fep_tile,$(TILE_RESULTS),$(TILE_LOGS),$(TILE_CONFIG),$(TILE_ORFS),$(1),$(2),$(3),$(4),$(5))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-image tile-route-image

# The elaborated RTL stands for the source files, so that edits to modules
# outside the tile leave its synthesis alone.
# The canonical RTL is written again on every call, and make signoff's steps
# enter a level's chain side by side: in run release-6 two of them rewrote
# the top's at once, one hashed a half-written file, and synthesis ran again
# under the other's feet. A lock on the level's work folder makes the calls
# take turns.
tile-synth:
	@mkdir -p $(TILE_WORK)
	@flock $(TILE_WORK)/synth.lock $(MAKE) --no-print-directory tile-synth-locked

.PHONY: tile-synth-locked
tile-synth-locked:
	@$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize >/dev/null
	$(call tile_stage,1_synth,$(TILE_COMMON) $(TILE_RESULTS)/1_1_yosys_canonicalize.rtlil flow/fep_tile/synth.tcl,do-yosys do-1_synth,FLOORPLAN,$(TILE_SYNTH_DONT_USE))

tile-floorplan: tile-synth
	$(call tile_stage,2_floorplan,$(TILE_COMMON) $(TILE_RESULTS)/1_synth.hash flow/common/scan_swap.tcl flow/common/pin_tracks.tcl $(TRACKS) \
	  $(wildcard flow/fep_tile/pins.tcl flow/fep_tile/floorplan.tcl flow/fep_tile/macros.tcl flow/fep_tile/pdn*.tcl),do-floorplan,PLACEMENT,$(TILE_DONT_USE))

tile-place: tile-floorplan
	$(call tile_stage,3_place,$(TILE_COMMON) $(TILE_RESULTS)/2_floorplan.hash flow/common/scan_stitch.tcl flow/fep_tile/place.tcl,do-place,CLOCK TREE,$(TILE_DONT_USE))

tile-cts: tile-place
	$(call tile_stage,4_cts,$(TILE_COMMON) $(TILE_RESULTS)/3_place.hash flow/common/cts_pre.tcl flow/common/cts_post.tcl,do-cts,GLOBAL ROUTING,$(TILE_DONT_USE))

tile-grt: tile-cts
	$(call tile_stage,5_1_grt,$(TILE_COMMON) $(TILE_RESULTS)/4_cts.hash $(wildcard flow/fep_tile/grt*.tcl),do-5_1_grt,DETAILED ROUTING,$(TILE_DONT_USE))

tile-route: tile-grt
	$(call tile_stage,5_route,$(TILE_RESULTS)/5_1_grt.hash $(wildcard flow/fep_tile/route*.tcl),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,FINISHING,$(TILE_DONT_USE))

tile-final: tile-route
	$(call tile_stage,6_final,$(TILE_RESULTS)/5_route.hash $(wildcard flow/fep_tile/final*.tcl),do-finish do-gds,VIEWS,$(TILE_DONT_USE))

# The picture is drawn without a display, on Qt's offscreen platform.
tile-image: tile-place
	IMAGE_DB=$(TILE_RESULTS)/3_place.odb IMAGE_FILE=$(TILE_WORK)/fep_tile_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/layout_image.tcl

tile-route-image: tile-final
	IMAGE_RESOLUTION=0.25 IMAGE_DB=$(TILE_RESULTS)/6_final.odb IMAGE_FILE=$(TILE_WORK)/fep_tile_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/layout_image.tcl
